# Almaty-HIC transmit-harmonic canceller

`hic` removes the second or third harmonic of the LTE uplink from the NR downlink samples of a dual-connectivity handset transceiver. The feedback receiver's capture of the PA output is equalized by an adaptive 8-tap FIR, stored in a 2,048-sample history, aligned to the RX stream by a coarse delay, a 4-tap fractional-delay interpolator and a complex gain, raised to its square and cube, shifted to the receive carrier by two table NCOs and filtered by an adaptive canceller with 6 taps per term. The estimate is subtracted from each RX sample. One LMS engine adapts both FIRs, and a calibration loop retunes the alignment from two capture memories.

The block is implemented flat in ASAP7 at 1,228.8 MHz (mode A), with mode B (983.04 MHz) and scan shift on the same layout. It holds about 80,000 cells and six `fakeram_256x64` macros. It is not signed off yet: the design has been taken through placement and a trial clock tree, and routing, GDS and the full sign-off are the next work.

![Placement of hic](doc/images/hic_place.png)

Placement of run 5 (commit 8c1f7b6): flops coloured by unit (equalizer blue, history cyan, interpolator green, basis olive, canceller red, LMS engine orange, calibration purple, registers and bridge brown, sequencer pink), other cells grey, macros outlined. The history macros are on the west side and the capture memories in the south-east corner. The picture is drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py`.

## Targets and results

Figures name the run that made them. Timing is at SS (0.63 V, 100 C) with 5% OCV and the clock's uncertainty, hold at FF. Placement timing uses ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, mode A | 1,228.8 MHz (813.8 ps) | placed WNS −0.2 ps, TNS −0.2 ps | run 6, `build/hic/place_func_A.rpt` |
| Clock, mode B | 983.04 MHz (1,017.3 ps) | placed WNS +112.8 ps | run 6 |
| Scan shift | 100 MHz | placed WNS +665.6 ps | run 6 |
| Throughput, mode A | 5 cycles a sample | 5.00 | bench `workload` |
| Throughput, mode B | 8 cycles a sample | 8.00 | bench `mode_b` |
| RX in to RX out latency | 5 cycles | 4 | bench `workload` |
| Coefficient step in use | 7 cycles after the residual | 4 (s+3 to s+7, by construction; bit-exact at slot spacings 5 to 8) | bench `backpressure` |
| Clock insertion delay | 350 ps | 343.7 ps func_A, 341.1 ps func_B (trial tree, before repair) | run 6 |
| Skew within the core clock | 80 ps | 71.3 ps (trial tree) | run 6 |
| Mode difference at port registers | 25 ps | 2.7 ps (trial tree) | run 6 |
| Shortest phase of the muxed clock, A to B to A | 400 ps | 406 ps (zero-delay cell models, so only the ideal half period of CLK_A) | `make sim-clock-switch`, commit dabb739 |
| SLVT share | 32% of cells | 0.1% (42 of 80,150) after placement | run 6 |
| Outline | aspect ≤ 1.4, 54% utilization | 192.46 x 160.38 um core, aspect 1.20, 53.5% placed | run 6 |
| Static IR drop | 3% per rail | not measured yet | |
| Setup and hold in all modes, routed | slack ≥ 0 | func_A −6.9 ps setup, func_B +116.9 ps, scan_shift hold −6.0 ps (flow's extracted report, not sign-off) | run 8 |
| Cells | planned 50,000 | 79,531 at 6 taps (the plan is corrected) | run 3 |
| Cancellation depth (model) | | 30.9 dB square, 25.9 dB cube | `python3 model/depth.py` |

The synthesis and placement figures come from the commits named in `runs/index.rst`; the bench figures from `signoff run signoff/hic.toml --only bench` on commit 521464d.

## Status

Closed: the specification and interface, the review table, the bit-exact model and its cases, the RTL at full size, the bench (11 runs, all passing, lines and branches 100% covered, 28 of 30 mutants caught), the constraints for the three modes, and the flow through placement and a trial clock tree, held to the floorplan and scan targets by `scripts/check_floorplan.tcl`.

In progress: the first routed database and GDS exist (run 8), with func_A setup −6.9 ps and scan_shift hold −6.0 ps after extraction and 2 routing markers beside the history SRAMs. A whole sign-off run was started on it and had not finished; of its checks, structure and crossings failed on missing entries, which are now listed, and slack and routing are in `signoff/pending`. The routed clock report, the hand-off views and RTL freeze are open. The locked limits give `scan_in` an input delay only in scan shift, which `signoff/pending` lists.

## Use

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the model's self-test, regenerates the cases and tables and checks them against the committed ones, runs `signoff run signoff/hic.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, `signoff run signoff/hic.toml --early build/hic/place.odb` and the three simulations below, and ends with a line `N passed, N failed`.

| Target | What it does |
|---|---|
| `make vectors` | writes `tests/cases/` and the two ROM tables in `rtl/` from the model |
| `make synth floorplan pdn place cts` | the flow's stages, each from the previous checkpoint in `build/hic/`, rerun when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make bench` | the sign-off's function checks on the RTL |
| `make early` | the sign-off's early checks on the placed database |
| `make sim-clock-switch` | A to B to A under traffic with the kit's model of the select gate; checks every phase of the core clock against 400 ps and the output bit-exactly |
| `make sim-four-state` | Icarus from an unknown start: no control output unknown after each reset |
| `make sim-scan-shift` | shifts through every chain of the placed netlist and checks its length and inversion |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file; `hic_sine_table.sv` and `hic_interp_table.sv` are generated by `model/tables.py` |
| `tb/` | the self-checking bench and the behavioural SRAM model |
| `model/` | the reference model, stimulus and case generator |
| `tests/cases/` | generated bench cases (written by `model/gen_cases.py`; do not edit) |
| `constraints/` | SDC for func_A, func_B, scan_shift, and the flow's merged SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan check, layout picture, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of the runs that decided something |
