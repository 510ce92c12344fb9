# Almaty-HIC transmit-harmonic canceller

`hic` removes the second or third harmonic of the LTE uplink from the NR downlink samples of a dual-connectivity handset transceiver. The feedback receiver's capture of the PA output is equalized by an adaptive 8-tap FIR, stored in a 2,048-sample history, aligned to the RX stream by a coarse delay, a 4-tap fractional-delay interpolator and a complex gain, raised to its square and cube, shifted to the receive carrier by two table NCOs and filtered by an adaptive canceller with 6 taps per term. The estimate is subtracted from each RX sample. One LMS engine adapts both FIRs, and a calibration loop retunes the alignment from two capture memories. A shadow mode (`CTRL.SHADOW`) passes the RX samples through unchanged while the canceller trains and calibrates in the background.

The block is implemented flat in ASAP7 at 1,228.8 MHz (mode A), with mode B (983.04 MHz) and scan shift on the same layout, from about 81,000 synthesized cells and six `fakeram_256x64` macros. The current release is 2.0, run 18 (`runs/release_2_0_mend.rst`, `doc/release.rst`): release 1.1's RTL with three faults mended, laid out by one `make signoff` from an empty build folder at commit c42966a, whose sign-off step was given `--record` and `--release` together, which `signoff` refuses, and was stopped. `make signoff SIGNOFF_FLAGS=--record` at commit f17d582 (the committed views added, no stage run again) ended `SIGNOFF PASS hic: 30 passed; not applicable: frozen, antenna, levels, record` in func_A, func_B and scan_shift, and every own check passed; `signoff run signoff/hic.toml --release` on the same build at commit d922301 ended `SIGNOFF PASS hic: 31 passed; not applicable: frozen, antenna, levels`. `signoff/pending` is empty.

![Routed layout of hic](doc/images/hic_layout.png)

Routed database of run 18 (`make signoff` at commit c42966a): flops coloured by unit (equalizer blue, history cyan, interpolator green, basis olive, canceller red, LMS engine orange, calibration purple, registers and bridge brown, sequencer pink), other cells grey, macros outlined; fillers and taps are not drawn. The history macros are on the west side and the capture memories in the south-east corner. Drawn by `make picture` (`scripts/layout_picture.tcl` and `scripts/layout_picture.py`). Release 1.0's and 1.1's pictures are `doc/images/hic_layout_1_0.png` and `doc/images/hic_layout_1_1.png`.

## Targets and results

Figures name the run that made them. Timing is at SS (0.63 V, 100 C) with 5% OCV and the clock's uncertainty, hold at FF, as `signoff run` reads them on the routed database. Paths and clock pins through the SRAMs rest on their typical-only abstract model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, mode A | 1,228.8 MHz (813.8 ps) | setup WNS +30.7 ps at SS | run 18, `signoff run` |
| Clock, mode B | 983.04 MHz (1,017.3 ps) | setup WNS +128.6 ps at SS | run 18, `signoff run` |
| Scan shift | 100 MHz | setup WNS +129.3 ps at SS | run 18, `signoff run` |
| Hold, every mode | slack ≥ 0 at SS, TT, FF | +2.8 ps at FF, +9.6 ps at TT, +17.9 ps at SS | run 18, `signoff run` |
| Throughput, mode A | 5 cycles a sample | 5.00 | bench `workload`, run 18's sign-off |
| Throughput, mode B | 8 cycles a sample | 8.00 | bench `mode_b`, run 18's sign-off |
| RX in to RX out latency | 5 cycles | 4 | bench `workload`, run 18's sign-off |
| Coefficient step in use | 7 cycles after the residual | 4: residual in s+3, step held in s+7 and read by every later product (checked in the 11 runs of `hic_step_tb`, bit-exact at slot spacings 5 to 8) | function checks of the RTL |
| Clock insertion delay | 350 ps | 325.6 ps func_A, 327.7 ps func_B, at the equalizer's delay line registers | run 18, `make insertion-report`, `make clock-report` |
| Skew within the core clock | 80 ps | 43.2 ps | run 18, `make clock-report` |
| Mode difference at port registers | 25 ps | 2.0 ps | run 18, `make clock-report` |
| Shortest phase of the muxed clock, A to B to A | 400 ps | static timing with 5% OCV: func_A high 401.5 / 401.5 / 401.2 ps and low 403.6 / 404.1 / 404.5 ps at SS / TT / FF, func_B at least 500.4 ps; SDF simulation of the routed clock path: 401.5 ps at worst (FF, high phase); zero-delay switch under traffic and `clk_sel` returns: 406 ps | run 18, `make clock-duty`, the two scripts of `make sim-clock-switch-sdf` run one by one; `make sim-clock-switch` |
| SLVT share | 32% of cells | 3.1% (2,668 of 85,493) | run 18, `make check-routed` |
| Outline | aspect ≤ 1.4, 54% utilization | core 192.402 x 160.38 um, aspect 1.20, fixed at RTL freeze; 56.5% routed (cells, taps and macros, without fillers), within the floorplan check's band of 54 ± 3% | run 18, `make check-routed`, `signoff run` |
| Routing | no violation, signals on M1 to M7 | 0 router violations; sign-off routing, DRC (68 of 340 windows) and LVS pass | run 18 |
| Static IR drop | 3% per rail | VDD 1.78%, VSS 2.06% (estimate: 4 mW per SRAM, abstract model) | run 18, `signoff run`, ir |
| Power, mode A workload | | 100.0 mW at TT (estimate for the SRAMs) | run 18, `signoff run`, power |
| Cells | planned 50,000 | 80,991 synthesized at 6 taps (the plan is corrected), 85,493 routed | run 18, `signoff run`, size and placement |
| Cancellation depth (model) | | 30.9 dB square, 25.9 dB cube | `python3 model/depth.py` |

Every figure above meets its limit.

## Releases

| Release | Content | Layout | Status |
|---|---|---|---|
| 1.0 | first release | run 14, full run | signed off at commit f1c3ade |
| 1.1 | `CTRL.SHADOW` | run 15, ECO on run 14 (`eco/shadow/`) | signed off at commit 7565e21 |
| 1.2 | spare cells and a metal-programmable revision field | ECO on run 15 (`eco/release_1.2/`), six trials of run 16 | not built: the ECO's detailed route did not end |
| 2.0 | release 1.1's RTL with three faults mended: coefficients read whole during traffic, STATUS never without BUSY or DONE, and a clock mux whose enables stay apart when `clk_sel` returns within a few ns | run 18, one `make signoff` from an empty build folder (run 17, the first layout, missed two own checks) | signed off: `make signoff` at commit f17d582 and `signoff run --release` at commit d922301 pass, with every own check |

The sources in `rtl/`, `model/` and `tb/` are release 2.0's. The ECO scripts and patches of releases 1.1 and 1.2 stay in `eco/`, with their sign-off configurations (`signoff/hic_shadow.toml`, `signoff/hic_1_2.toml`), their planted faults (`tests/faults/r12_*.patch`), cases (`tests/cases/release_1.2/`) and checks (`scripts/spare_map.tcl`, `tests/spare_map/`, `tests/eco_guard/`). Release 2.0's layout needs none of them, and neither `make` nor CI runs them now. They run at the commits that built them: `eco/shadow/` with `make shadow-views` and `make signoff-shadow` at commit 7565e21 (its records are `runs/shadow_eco.rst` and `doc/release.rst`), and `eco/release_1.2/` with `make release-1.2` at commit 5ea1fe5, where its route does not end (`runs/release_1_2_eco.rst`). Run 17's final-stage swap of the delay line gate's driver (`flow/duty.tcl`, with its hold-buffer swaps) was taken out of the flow at commit a2a8fd1, and run 18 needs no such change; it runs at commit 8cfbce0 (`runs/release_2_0.rst`). Release 1.0's and 1.1's hand-off views and reports are kept in `views/release_1.0/`, `views/release_1.1/`, `doc/release_1.0/` and `doc/release_1.1/`.

`ID` reads 0x48494301 in every release, so software cannot tell release 2.0 from 1.1; reading back `CTRL.SHADOW` tells 1.1 and 2.0 from 1.0.

## Status

Closed: the specification and interface, the review table (cases 1 to 37), the bit-exact model and its cases, the RTL at full size, the bench (12 runs, all passing; with the clock-switch and step-timing benches, all 1,545 lines and 710 branches covered and 29 of 30 mutants caught, 28 by the bench alone; 16 planted faults caught), the constraints for the three modes, the flow from synthesis to the GDS and the hand-off views, and release 2.0's sign-off: run 18, built by one `make signoff` from an empty build folder, passes `signoff run` (30 checks) and every own check. Its clock meets the insertion, skew, mode-difference and phase limits in static timing and in the SDF simulation of its routed clock path, the routed utilization is within the floorplan band, and the clock-spacing check finds no signal wire too close to a clock wire.

Open:

- Hold is the smallest timing margin of the sign-off (+2.8 ps at FF), and the shortest static phase of the muxed clock is 401.2 ps (high phase at FF), 1.2 ps over the limit.
- Figures through the SRAMs rest on their typical-only abstract model and are estimates, as are power and IR drop.
- Mutant 6 (the bridge's capture held at 1) survives; `doc/verification.rst` gives the reason. Mutant 14 of run 18's draw (`enable_b` inverted in the clock mux's token logic) is caught only by the clock-switch bench, so the release run, which counts the main bench alone, lists it as a survivor too (28 of 30, against a bar of 85%): no run of the main bench catches it.
- `ID` does not tell release 2.0 from 1.1.
- Releases 1.0 and 1.1 were not rebuilt in one piece.

RTL is frozen since commit e0f62e3: a later RTL change needs a reason from a report, a review or a failing test. Those made since are the AHB slave's `hreadyout` in reset (commit 1693ef0), the core clock select (commits 7e484ee and c2ad115), release 1.1's shadow mode (its patch, folded into the sources at commit 8cb53fd), and the three mends of design review cases 34 to 36 (commits 2a54370 and 1e98fd2). The outline is fixed at a core of 192.402 x 160.38 um (die 196.722 x 164.70 um, aspect 1.20).

## Use

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the model's self-test, regenerates the cases and tables and checks them against the committed ones, runs `signoff run signoff/hic.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, `signoff run signoff/hic.toml --early build/hic/place.odb`, the three simulations below and the clock-spacing check's own test (`make clock-spacing-test`), and ends with a line `N passed, N failed`.

`make signoff` rebuilds every stage from the checkout to the GDS and the hand-off views, runs `signoff run signoff/hic.toml` whole, and then the project's own checks (`clock-report`, `clock-duty`, `check-routed`, `clock-spacing`, `sim-scan-shift-routed`, `sim-four-state`, `sim-clock-switch`); it fails when any of them fails. The Makefile pins 12 threads (`THREADS`), since placement and repair repeat exactly only at one thread count. On this machine at 12 threads, run 18's `make signoff` from an empty build folder took 2 h 14 min to the hand-off views (35.5 GB peak, in the ECO stage): 21 minutes from synthesis to the placed database, 9 minutes for the tree, 38 minutes in detailed route, 40 minutes in the ECO stage with its full route, and 16 minutes for the views. The sign-off run then took 26 minutes and the own checks 10.

| Target | What it does |
|---|---|
| `make vectors` | writes `tests/cases/` and the two ROM tables in `rtl/` from the model |
| `make synth floorplan pdn place cts shift-hold grt route eco finish` | the flow's stages, each from the previous checkpoint in `build/hic/`, rerun when the content of its inputs changes; `route` ends with the fill and the SPEF, `finish` streams the GDS, and both write no dates, so that a rebuild gives the same bytes |
| `make views` | LEF, netlists, SPEF, SDC per mode and a Liberty view per mode and corner, in `build/hic/views/` |
| `make handoff-views`, `make view-checksums` | copy the small views into `views/`, and print the SHA-256 of the large ones |
| `make picture` | the layout picture above, from the routed database |
| `make check-floorplan`, `make check-routed` | hold the placed and the routed design to the floorplan, scan, SLVT and routing-layer targets |
| `make clock-report` | insertion delay, skew and mode difference of the core clock on the routed database |
| `make bench` | the sign-off's function checks on the RTL |
| `make early` | the sign-off's early checks on the placed database |
| `make sim-clock-switch` | A to B to A under traffic, and `clk_sel` pulses that return within 5 ns in both orders, with the kit's models of the select gates; checks every phase of the core clock against 400 ps, the two enables apart, the core clock back on the selected side and the output bit-exactly |
| `make sim-four-state` | Icarus from an unknown start: no control output unknown after each reset |
| `make sim-scan-shift` | shifts through every chain of the placed netlist and checks its length and inversion |
| `make sim-scan-shift-routed` | the same on the routed netlist |
| `make clock-duty` | rise and fall arrivals of the core clock and its shortest phases at SS, TT and FF |
| `make sim-clock-switch-sdf` | the routed clock path with SDF in Icarus, each corner |
| `make insertion-report`, `make pin-order` | write `doc/insertion_delay.rst` and `doc/pin_order.rst` from the routed database |
| `make check-views-sdc` | reads the stand-alone hand-off SDC files and compares their port slacks with the mode SDC |
| `make clock-spacing`, `make clock-spacing-test` | signal wires beside a clock wire with a non-default rule closer than its spacing (`scripts/clock_spacing.py`), and the check's own test on small databases |

`build/` may be a link to a cache folder; everything in it is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan, release record, and the reports of the current layout |
| `rtl/` | SystemVerilog, one module per file; `hic_sine_table.sv` and `hic_interp_table.sv` are generated by `model/tables.py` |
| `tb/` | the self-checking bench, the coefficient-step checker and the behavioural SRAM model |
| `model/` | the reference model, stimulus and case generator |
| `tests/cases/` | generated bench cases (written by `model/gen_cases.py`; do not edit) |
| `tests/` | the project's own simulations (clock switch, four-state, scan shift), the clock-spacing test, and planted faults in `tests/faults/` |
| `constraints/` | SDC for func_A, func_B, scan_shift, and the flow's merged SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO stage and the hand-off views |
| `scripts/` | floorplan and clock checks, layout picture, date fixing, CI steps |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `views/` | release 2.0's small hand-off views; `views/release_1.0/` and `views/release_1.1/` hold the earlier releases' |
| `eco/` | the ECO scripts and patches of releases 1.1 and 1.2, which run at commits 7565e21 and 5ea1fe5 |
| `runs/` | the run table, the records of the runs that decided something, and `signoff.csv`, the figures that sign-off holds later runs to |
