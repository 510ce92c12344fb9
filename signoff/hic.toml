include = "signoff/hic.limits.toml"
design = "design.json"
patience = 8

[vars]
# the flow's build folder; -D layout=FOLDER judges a saved copy of a run
layout = "build/hic"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func_A"
sdc = ["constraints/hic_func_A.sdc"]

[[mode]]
name = "func_B"
sdc = ["constraints/hic_func_B.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/hic_scan_shift.sdc"]

# the committed hand-off views (make handoff-views) equal the ones that make views rebuilds
[[rebuilt]]
committed = "views/hic.lef"
built = "$layout/views/hic.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$layout/views/*.lib"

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

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "only word accesses are served, so the byte address bits are unused, and the slave treats NONSEQ and SEQ alike"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
reason = "clk_sel is asynchronous; each clock's falling-edge chain and the core's switch detector take it through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.request", "u_clock_mux.token_a", "u_clock_mux.token_b"]
reason = "the bridge's four-phase request and acknowledge, and each clock-mux token seen by the other clock, cross through two-stage synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func_A", "func_B"]
reason = "rst_n asserts asynchronously and is released through the core, bridge and clock-mux synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_data", "u_bridge.held_write", "u_bridge.held_address", "u_bridge.response_data", "u_bridge.response_error"]
reason = "held stable while the request or acknowledge is up, and sampled only after that signal's synchronizer"

# the A-B-A switch and the switches that return within 5 ns, with the probe on the core clock select, where
# a cross-enable fault shows
[[extra_bench]]
top = "clock_switch"
files = ["tests/clock_switch/clock_switch.sv", "tb/hic_tb.sv"]
plusargs = [
  "+test=switch",
  "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
  "+test=resets +mode=b +verilator+rand+reset+2 +verilator+seed+7",
  "+test=switch_back +clock_b_phase_ps=0",
  "+test=switch_back +mode=b +clock_b_phase_ps=0",
]

# the main bench's runs again, with the coefficient step timing checked inside the canceller
[[extra_bench]]
top = "hic_step_tb"
files = ["tb/hic_step_check.sv", "tb/hic_tb.sv"]
plusargs = [
  "+test=workload",
  "+test=mode_b +mode=b",
  "+test=switch",
  "+test=training",
  "+test=calibration",
  "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
  "+test=backpressure +spacing=random +backpressure=30 +seed=3",
  "+test=underrun",
  "+test=fullscale",
  "+test=late_obs +mode=b +obs_lag=3",
  "+test=shadow",
]

[[fault]]
patch = "tests/faults/late_step.patch"
fails = "bench"

# the shadow select and its register bit
[[fault]]
patch = "tests/faults/shadow_select_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_wrong_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_read_zero.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_half_select.patch"
fails = "bench"

# the switch point of a SHADOW write, the samples in the output buffer, and the resets it meets
[[fault]]
patch = "tests/faults/shadow_late_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_early_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_late_sample.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_buffer_select.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_bus_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/shadow_request_after_reset.patch"
fails = "bench"

# coefficients read whole, STATUS showing BUSY or DONE, and the token of the clock mux
[[fault]]
patch = "tests/faults/canceller_live_coefficient.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/equalizer_live_tap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/training_done_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/calibration_busy_early.patch"
fails = "bench"

# the switch-back runs of the project's clock-switch simulation catch this one
[[fault]]
patch = "tests/faults/clock_mux_enable_race.patch"
command = "make sim-clock-switch"
says = "en_a and en_b both high"
