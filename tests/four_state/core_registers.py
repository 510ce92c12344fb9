import json
import re
import sys

source, target = sys.argv[1:3]
module = json.load(open(source))["modules"]["hic"]

names = {}
for name, net in module["netnames"].items():
    if net.get("hide_name"):
        continue
    for bit in net["bits"]:
        if isinstance(bit, int):
            names.setdefault(bit, []).append(name)

# a register with a synchronous reset on the core reset net, as yosys maps it after proc and opt_dff
reset_bits = set(module["netnames"]["reset"]["bits"])
registers = set()
for cell in module["cells"].values():
    if not cell["type"].startswith("$sdff"):
        continue
    if cell["connections"]["SRST"][0] not in reset_bits:
        continue
    for bit in cell["connections"]["Q"]:
        if bit not in names:
            sys.exit(f"core_registers.py: a register bit driven by {cell['type']} has no name")
        registers.add(min(names[bit], key=len))

if not registers:
    sys.exit("core_registers.py: no register is reset by the core reset")
for name in registers:
    if not re.fullmatch(r"[A-Za-z_][\w.\[\]]*", name):
        sys.exit(f"core_registers.py: {name} cannot be named from the bench")

with open(target, "w") as output:
    output.write("// written by tests/four_state/core_registers.py\n")
    output.write("task automatic check_core_registers(input string when);\n")
    for name in sorted(registers):
        if len(module["netnames"][name]["bits"]) == 1:
            output.write(f"  if (^dut.{name} === 1'bx) fail($sformatf(\"%s: {name} is %b\", when, dut.{name}));\n")
            continue
        # one loop serves a vector and an unpacked array alike, since its name alone does not tell them apart
        output.write(f"  for (int index = $low(dut.{name}); index <= $high(dut.{name}); index++)\n")
        output.write(f"    if (^dut.{name}[index] === 1'bx) fail($sformatf(\"%s: {name}[%0d] is %h\", when, index, dut.{name}[index]));\n")
    output.write("endtask\n")
    output.write(f"localparam int CORE_REGISTERS = {len(registers)};\n")
print(f"core_registers.py: {len(registers)} registers cleared by the core reset")
