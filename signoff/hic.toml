include = "signoff/hic.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/hic/synth.v"
odb = "build/hic/final.odb"
gds = "build/hic/final.gds"

[[mode]]
name = "func_A"
sdc = ["constraints/hic_func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/hic_func_B.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hic_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gates are added by the placement stage after synthesis"

[power]
workload = "test=workload"
