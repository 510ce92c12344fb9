#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

work=build/sims/four_state
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p $work/cells
start=$SECONDS

fail() {
  echo "sim-four-state FAIL: $1"
  exit 1
}

# design files
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#design[@]} -gt 0 ] || fail "no design files in design.json"
files=("${design[@]}")
out=$work/design

# a file given on the command line stands in for the design file of the same name, in the simulation only
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "no $replacement"
  found=0
  for index in "${!files[@]}"; do
    if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
      files[$index]=$replacement
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "$replacement replaces no design file"
  out=$work/replaced
done

# registers cleared by the core reset, from the design as written
yosys -q -l $work/registers.log -p "
  read_liberty -lib $lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
  read_liberty -lib $lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
  read_liberty -lib $lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
  read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty -lib $lib/fakeram_256x64.lib
  read_slang --threads 3 --top hic ${design[*]}
  hierarchy -top hic
  proc
  flatten
  opt_clean
  opt_dff
  opt_clean
  write_json $work/registers.json
" > /dev/null 2>&1 || fail "yosys, see $work/registers.log"
python3 tests/four_state/core_registers.py $work/registers.json $work/core_registers.svh || fail "no register list"

# kit cells under the names that the RTL instantiates
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $kit/asap7sc7p5t_$file.v > $work/cells/${file}_SL.v
done

# build and run each order of resets
mkdir -p $out
iverilog -g2012 -o $out/four_state.vvp -s four_state_tb -I $work tests/four_state/four_state_tb.sv \
  tb/models/fakeram_256x64.sv "${files[@]}" $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $work/cells/*.v > $out/build.log 2>&1 || fail "iverilog, see $out/build.log"
failed=0
for order in both core_first ahb_first; do
  vvp -n $out/four_state.vvp +order=$order > $out/$order.log 2>&1 || true
  grep -E '^(four_state|FOUR_STATE)' $out/$order.log | head -12
  if ! grep -q '^FOUR_STATE PASS' $out/$order.log || grep -q '^FOUR_STATE FAIL' $out/$order.log; then
    failed=$((failed + 1))
  fi
done

seconds=$((SECONDS - start))
registers=$(awk '/^localparam/ { print $5 }' $work/core_registers.svh | tr -d ';')
if [ $failed -eq 0 ]; then
  echo "sim-four-state PASS: 3 reset orders, $registers core registers and every control output known after each reset, ${seconds} s"
else
  fail "$failed of 3 reset orders failed, logs in $out"
fi
