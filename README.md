# Almaty-HIC transmit-harmonic canceller

`hic` removes the second or third harmonic of the LTE uplink from the NR downlink samples of a dual-connectivity handset transceiver. The feedback receiver's capture of the PA output is equalized by an adaptive 8-tap FIR, stored in a 2,048-sample history, aligned to the RX stream by a coarse delay, a 4-tap fractional-delay interpolator and a complex gain, raised to its square and cube, shifted to the receive carrier by two table NCOs and filtered by an adaptive canceller with 6 taps per term. The estimate is subtracted from each RX sample. One LMS engine adapts both FIRs, and a calibration loop retunes the alignment from two capture memories.

The block is implemented flat in ASAP7 at 1,228.8 MHz (mode A), with mode B (983.04 MHz) and scan shift on the same layout. It holds about 80,000 synthesized cells and six `fakeram_256x64` macros. Release 1.0 is run 14 (`runs/insertion.rst`, `doc/release.rst`): `make views` on commit cbf0b5c in a clean clone, 12 threads, and `make signoff SIGNOFF_FLAGS=--record` on its build at commit a97799b, which adds only the committed views, reports and records; its whole sign-off ends SIGNOFF PASS and the project's own checks pass, and `signoff run signoff/hic.toml -j 12 --release` on the same build, in a clean checkout of commit f1c3ade, ends SIGNOFF PASS (31 checks passed; frozen, antenna and levels do not apply). Every requirement is met there, the duty cycle of the muxed clock with 0.9 ps to spare.

Release 1.1 adds a shadow mode (`CTRL.SHADOW`): the RX output carries the RX input samples unchanged while the canceller, its adaptation, training and calibration run, so software can train and calibrate in the background and then switch the canceller into the path. It is a functional ECO on release 1.0's routed database (run 15, `runs/shadow_eco.rst`): the RTL, model and bench changes are patches in `eco/shadow/`, release 1.0 still builds from the unchanged sources, and `signoff run signoff/hic_shadow.toml` ends SIGNOFF PASS in func_A, func_B and scan_shift.

![Routed layout of hic](doc/images/hic_layout.png)

Routed database of run 14 (commit cbf0b5c): flops coloured by unit (equalizer blue, history cyan, interpolator green, basis olive, canceller red, LMS engine orange, calibration purple, registers and bridge brown, sequencer pink), other cells grey, macros outlined; fillers and taps are not drawn. The history macros are on the west side and the capture memories in the south-east corner. Drawn by `make picture` (`scripts/layout_picture.tcl` and `scripts/layout_picture.py`).

## Targets and results

Figures name the run that made them. Timing is at SS (0.63 V, 100 C) with 5% OCV and the clock's uncertainty, hold at FF, as `signoff run` reads them on the routed database. Paths through the SRAMs rest on their typical-only abstract model and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, mode A | 1,228.8 MHz (813.8 ps) | setup WNS +26.9 ps at SS | run 14, `signoff run`, slack |
| Clock, mode B | 983.04 MHz (1,017.3 ps) | setup WNS +134.0 ps at SS | run 14, `signoff run` |
| Scan shift | 100 MHz | setup WNS +195.0 ps at SS | run 14, `signoff run` |
| Hold, every mode | slack ≥ 0 at SS, TT, FF | +3.8 ps at FF, +9.4 ps at TT, +17.8 ps at SS | run 14, `signoff run` |
| Throughput, mode A | 5 cycles a sample | 5.00 | bench `workload`, run 14's sign-off |
| Throughput, mode B | 8 cycles a sample | 8.00 | bench `mode_b`, run 14's sign-off |
| RX in to RX out latency | 5 cycles | 4 | bench `workload`, run 14's sign-off |
| Coefficient step in use | 7 cycles after the residual | 4: residual in s+3, step held in s+7 and read by every later product (checked in the 11 runs of `hic_step_tb`, bit-exact at slot spacings 5 to 8) | function checks of the bus-reset RTL |
| Clock insertion delay | 350 ps | 325.5 ps func_A, 328.1 ps func_B (latest pin an SRAM clock pin, an estimate; registers alone at most 317.5 ps and 320.0 ps) | run 14, `make insertion-report`, `make clock-report` |
| Skew within the core clock | 80 ps | 53.8 ps | run 14, `make clock-report` |
| Mode difference at port registers | 25 ps | 2.6 ps | run 14, `make clock-report` |
| Shortest phase of the muxed clock, A to B to A | 400 ps | static timing on the routed, extracted database: func_A high 401.7 / 401.3 / 400.9 ps and low 405.2 / 405.2 / 405.0 ps at SS / TT / FF, func_B 500.7 ps; SDF simulation of the routed clock path: 401.1 ps at worst (FF); zero-delay switch under traffic: 406 ps | run 14, `make clock-duty`, `make sim-clock-switch-sdf`; `make sim-clock-switch` |
| SLVT share | 32% of cells | 2.9% (2,487 of 85,733) | run 14, `make check-routed` |
| Outline | aspect ≤ 1.4, 54% utilization | core 192.402 x 160.38 um, aspect 1.20; 55.7% routed (cells, taps and macros, without fillers) | run 14 |
| Routing | no violation, signals on M1 to M7 | 0 router violations; sign-off routing and DRC pass (68 of 340 windows) | run 14 |
| Static IR drop | 3% per rail | VDD 1.37%, VSS 2.06% (estimate: 4 mW per SRAM, abstract model) | run 14, `signoff run`, ir |
| Power, mode A workload | | 99.4 mW at TT (estimate for the SRAMs) | run 14, `signoff run`, power |
| Cells | planned 50,000 | 79,528 synthesized at 6 taps (the plan is corrected), 85,733 routed | run 14, `signoff run`, size and placement |
| Cancellation depth (model) | | 30.9 dB square, 25.9 dB cube | `python3 model/depth.py` |

Run 14 is `make views` on commit cbf0b5c in a clean clone, 12 threads: synthesis and placement from an empty build folder at commit a938692, whose flow inputs are the same (its placed database equals run 13's byte for byte), and the stages from the clock tree on at cbf0b5c. `make signoff SIGNOFF_FLAGS=--record` on its build at commit a97799b ran the whole sign-off and the own checks, which passed; `signoff run signoff/hic.toml -j 12 --release` on the same build, in a clean checkout of commit f1c3ade, ends SIGNOFF PASS (31 checks passed; frozen, antenna and levels do not apply) (`doc/release.rst`). The bench figures (5.00, 8.00 and 4 cycles), coverage and mutants are from the same sign-off.

## Release 1.1: shadow mode

`eco/shadow/rtl.patch` adds the SHADOW bit, its read-back and a 32-bit select between the residual register and the RX output buffer. `eco/shadow/eco.tcl` makes the same change on release 1.0's routed database (`build/hic/final.odb`): 39 cells by name (the register on scan chain 6, clocked from CAL_TERM's register-tree leaf, its write and read-back gates, the select inverter and 32 `AO22x1`), a repair round, and a detailed route of the changed nets alone. Release 1.0's cells keep their places. The sign-off configuration `signoff/hic_shadow.toml` includes the same locked limits, names the patched RTL and bench (`eco/shadow/design.json`), proves the ECO's netlist against the patched RTL's synthesis, and holds the layout to release 1.0's with a `[frozen]` table (ports, pins, pin order, outline, placement). The bench gains the run `shadow`, and the register-map checks of `registers` move into it, since release 1.0's case reads CTRL bit 2 as 0.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, mode A | 813.8 ps | setup WNS +13.5 ps at SS | run 15, `make signoff-shadow` (`signoff run signoff/hic_shadow.toml --record`) |
| Clock, mode B | 1,017.3 ps | setup WNS +135.1 ps at SS | run 15, same |
| Scan shift | 100 MHz | setup WNS +192.7 ps at SS | run 15, same |
| Hold, every mode | slack ≥ 0 | +3.9 ps at FF, +9.4 ps at TT, +17.8 ps at SS | run 15, same |
| Throughput and latency | 5 and 8 cycles, 5 cycles | 5.00, 8.00, 4 | run 15, bench `workload`, `mode_b` |
| Clock insertion delay | 350 ps | 325.5 ps func_A, 328.0 ps func_B (SRAM clock pin, estimate) | run 15, `make shadow-clock-report`, `doc/release_1.1/insertion_delay.rst` |
| Skew, mode difference | 80 ps, 25 ps | 53.8 ps, 2.6 ps | run 15, `make shadow-clock-report` |
| Shortest phase of the muxed clock | 400 ps | func_A high 401.7 / 401.3 / 400.9 ps at SS / TT / FF, func_B 500.8 ps | run 15, `make shadow-clock-duty` |
| Cells added (goal: twice the estimate of 80) | 160 | 45 | run 15, sign-off `frozen` |
| Nets rerouted (goal: 5% of the signal nets) | 4,300 | 252 (132 routed by the ECO, the rest moved by the router around them) | run 15, sign-off `frozen` |
| Released cells moved or removed | 0 | 0; 4 swapped to SLVT in place | run 15, sign-off `frozen` |
| Routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | run 15 |
| Static IR drop | 3% per rail | VDD 1.37%, VSS 2.06% (estimate) | run 15 |
| Coverage, mutants | 90%, 85% | 100% of lines and branches; 29 of 30 mutants, 28 by the bench alone; the draw's one mutant in the new lines is caught; four planted faults in the new lines fail the bench | run 15 |

Run 15 is `make shadow-views` at commit 3586eac on run 14's build, 12 threads, and `make signoff-shadow SIGNOFF_FLAGS=--record` at commit 0aeeefd, which adds only the committed views and reports; its own checks (clock report, clock duty, routed floorplan and scan check, scan shift through all 16 chains of the ECO's netlist, four-state and clock switch on the patched RTL) pass. The GDS and SPEF of release 1.1 carry no dates, so a rebuild gives the same bytes (`doc/release.rst`). `signoff run signoff/hic.toml -j 12` on release 1.0's database at commit bce52a3 passes as before (31 checks, record included). `signoff run signoff/hic_shadow.toml -j 12 --release` on run 15's build, in a clean checkout of commit 7565e21, ends `SIGNOFF PASS hic_shadow: 32 passed; not applicable: antenna, levels` (record 19 of 19): release 1.1 is signed off in func_A, func_B and scan_shift.

Open for release 1.1:

- Setup in func_A fell from +26.9 ps to +13.5 ps at SS. The worst path is release 1.0's own, from the core reset's last stage to `u_history.lead[23]`: the SHADOW register's hold gate joined the 45-pin reset net `net4480`, which was routed again. A later ECO should take the reset from a net with few pins near the register.
- `make release-1.1` (release 1.0's `make signoff`, then `make signoff-shadow`) was not run in one piece from a clean checkout. Run 15 ran the ECO and its sign-off on run 14's build. A one-piece run was started from an empty build folder at commit c197f01 and stopped after the global route, to give its memory to the release 1.2 trials.
- The shadow run of release 1.1 checks the whole-sample rule more loosely than the interface states: it accepts either value for every sample not yet taken when a write starts, samples already in the output buffer included. Release 1.2's bench holds it to the exact switch point (`doc/verification.rst`).

## Release 1.2: a base for metal-only changes (in preparation)

Release 1.2 is to prepare the block for fixes made in metal alone. As an ECO on release 1.1's routed database it adds 76 groups of spare cells, one in each square of a 10 by 8 grid over the core that holds a register (15 cells each: two scan flops, a 2:1 select, NAND2, NOR2, AOI22, OAI22, XOR2, two inverters, two buffers and a tie-high, every input on the group's own tie-low cell), makes the low byte of the ID register a revision field (0x48494302) whose bits come from tie-cell pairs, and takes the SHADOW hold gate off the reset net of func_A's worst path through a buffer of its own. The RTL, model and bench changes are patches in `eco/release_1.2/` on top of release 1.1's; `eco/release_1.2/eco.tcl` makes the change in the database, `signoff/hic_1_2.toml` is its sign-off configuration (`[frozen]` on release 1.1's database with ports, pins, pin order, outline and placement kept; goals nets_rerouted at most 4,300 and cells_added at most 2,400, twice the estimate of 1,200 in `runs/release_1_2_eco.rst`), and `doc/metal_eco.rst` is the guide to a later metal-only change.

**Release 1.2 is not built.** Run 16's six trials of the ECO (`runs/release_1_2_eco.rst`) place the 1,167 new cells with no released cell moved and repair setup to a flow estimate of +28.4 ps at SS (hold +3.9 ps at FF), but the incremental detailed route of the changed nets has not ended in any of them: the router's markers stood in the spare groups, or it stopped on a kept scan pin without an access point (DRT-1231). A copy of the script without the spare groups (reset fix and revision field alone) routes clean (178, 8, 3, 0 markers) with the reset path at +19.8 ps in the flow's routed timing, so the spare groups are what the route cannot yet close. So there are no release 1.2 database, views, spare-cell map, picture or sign-off figures yet, and `make release-1.2` and `make signoff-1.2` fail at the ECO stage.

What stands for release 1.2:

| Item | Result | Run |
|---|---|---|
| Bench on the patched RTL | 12 runs pass; 1,516 of 1,516 lines and 700 of 700 branches; 29 of 30 mutants (28 by the bench alone) | `make r12-bench`, in CI |
| Planted faults | all 12 fail the bench, among them a select one sample late, one cycle late, one cycle early, at the buffer's output, and the ID left at 0x01 | `signoff run signoff/hic_1_2.toml --only faults` |
| Net-name guard of each ECO | stops a copy in which a new net takes a cell's name, passes the unchanged copy | `make shadow-name-guard-test`, `make r12-name-guard-test` |
| Clock spacing, release 1.0 | no finding | `make clock-spacing` at 8a9b1c5 |
| Clock spacing, release 1.1 | 9 findings (0.024 um against 0.048 um, M4 and M5) on 5 of the 132 nets that its ECO routed | `make shadow-clock-spacing` at 8a9b1c5 |
| Spare reach | largest Manhattan distance from a register's centre to the nearest group 20.5 um, 4 registers beyond 20 um | trial 6 of run 16 (placement, before routing) |
| func_A setup after the reset fix and repair | +28.4 ps at SS, flow estimate with the changed nets unrouted (release 1.1: +13.5 ps at sign-off) | trial 6 of run 16 |

![Release 1.1 with the cells of its ECO marked](doc/images/hic_layout_1_1.png)

Release 1.1, run 15 (`make shadow-views` at 3586eac on run 14's build), with the 45 cells of its ECO marked in magenta over release 1.0's unit colours, each mark drawn at least 2 um square. Drawn by `make shadow-picture`.

## Status

Closed: the specification and interface, the review table, the bit-exact model and its cases, the RTL at full size (frozen), the bench (12 runs, all passing; with the clock-switch and step-timing benches, all lines and branches covered and 29 of 30 mutants caught, 28 by the bench alone), the constraints for the three modes, the flow from synthesis to the GDS and the hand-off views, and the timing closure: run 14's whole sign-off passes every check in all three modes, its clock report meets the insertion, skew and mode-difference limits, and its muxed clock keeps every phase at 400 ps or longer. `signoff/pending` has no rows.

Open:

- The duty-cycle margin is small: 0.9 ps on the high phase at FF (400.9 ps), at the delay line's registers, whose clock gate now hangs on the register tree behind an inverter (`runs/insertion.rst`). Static timing and the SDF simulation agree within 0.2 ps.
- Release 1.0 was built in two steps, not by one `make signoff` from an empty build folder: synthesis and placement at commit a938692, the rest at cbf0b5c, which changes only the tree stage and the Makefile's thread count (`doc/release.rst`).
- Release 1.0's ECO routes every net again along its guides, since routing only the changed nets left markers standing (`runs/closing.rst`). Their cause, the non-default rule of the kept clock nets, was found on release 1.1's ECO, which routes only the changed nets (`runs/shadow_eco.rst`).
- Hold is +3.8 ps at FF, the smallest margin of the sign-off.
- Mutant 6 (the bridge's capture held at 1) survives; `doc/verification.rst` gives the reason.
- Release 1.2 is not built: its ECO's incremental detailed route has not ended in six trials (`runs/release_1_2_eco.rst`), so it has no database, views, map, picture, clock-spacing result or sign-off, and `make release-1.2` has not run. Releases 1.0 and 1.1 are unchanged and stand as signed off.

RTL is frozen since commit e0f62e3: a later RTL change needs a reason from a report, a review or a failing test. Two have been made since. The first is for a protocol reading: the AHB-Lite protocol specification requires every slave to keep HREADYOUT high during reset, and the slave could hold `hreadyout` low in the first HCLK cycle of `hresetn` for a transfer taken just before it (commit 1693ef0). The second, the core clock select (commits 7e484ee and c2ad115), answers a report: `make clock-duty` on run 12 read phases of the muxed clock under 400 ps. The outline is fixed at a core of 192.402 x 160.38 um (die 196.722 x 164.70 um, aspect 1.20), from 54% utilization of the synthesized logic, the macros and the repair allowance.

## Use

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the model's self-test, regenerates the cases and tables and checks them against the committed ones, runs `signoff run signoff/hic.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan check, `signoff run signoff/hic.toml --early build/hic/place.odb` and the three simulations below, then the same model test, case check and bench checks for releases 1.1 and 1.2 on their patched copies (`make shadow-model-test shadow-vectors shadow-bench r12-model-test r12-vectors r12-bench`) and the clock-spacing check's own test (`make clock-spacing-test`), and ends with a line `N passed, N failed`.

`make signoff` rebuilds every stage from the checkout to the GDS and the hand-off views, runs `signoff run signoff/hic.toml` whole, and then the project's own checks (`clock-report`, `clock-duty`, `check-routed`, `sim-scan-shift-routed`, `sim-four-state`, `sim-clock-switch`); it fails when any of them fails. The Makefile pins 12 threads (`THREADS`), since placement and repair repeat exactly only at one thread count. On this machine at 12 threads, run 14 took 2 h 49 min in three pieces (34.8 GB peak): 21 minutes from synthesis to the placed database (`make place`), 113 minutes from the clock tree to the views (`make views`; 41 of them in detailed route and 39 in the ECO with its full route), and 35 minutes for `make signoff` on that build (the final timing reports, the sign-off run and the own checks).

| Target | What it does |
|---|---|
| `make vectors` | writes `tests/cases/` and the two ROM tables in `rtl/` from the model |
| `make synth floorplan pdn place cts shift-hold grt route eco finish` | the flow's stages, each from the previous checkpoint in `build/hic/`, rerun when the content of its inputs changes; `route` ends with the fill and the SPEF, `finish` streams the GDS |
| `make views` | LEF, netlists, SPEF, SDC per mode and a Liberty view per mode and corner, in `build/hic/views/` |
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
| `make shadow-src`, `make shadow-synth` | the patched copy of the RTL, model and bench in `build/hic_shadow/src/`, and its synthesis for the equivalence proof |
| `make shadow-views` | release 1.1: the ECO on `build/hic/final.odb`, fill, SPEF, GDS and the hand-off views in `build/hic_shadow/` |
| `make signoff-shadow` | `signoff run signoff/hic_shadow.toml` and the own checks on the ECO's database and the patched RTL |
| `make release-1.1` | `make signoff`, then `make signoff-shadow` |
| `make shadow-handoff-views`, `make shadow-insertion-report`, `make shadow-pin-order` | release 1.1's views in `views/release_1.1/`, and its reports in `doc/release_1.1/` |
| `make shadow-picture` | the picture of release 1.1 with its ECO's cells marked |
| `make clock-spacing`, `make shadow-clock-spacing` | signal wires beside a clock wire with a non-default rule closer than its spacing, in release 1.0 and 1.1 (`scripts/clock_spacing.py`) |
| `make r12-src`, `make r12-synth`, `make r12-model-test`, `make r12-vectors`, `make r12-bench` | release 1.2's patched copy in `build/hic_1_2/src/`, its synthesis, model test, cases and bench |
| `make r12-eco`, `make r12-finish`, `make r12-views`, `make signoff-1.2`, `make release-1.2` | release 1.2's ECO on `build/hic_shadow/final.odb`, fill, GDS, views, sign-off with its own checks (the clock-spacing check among them), and all three releases in one piece; the ECO does not yet finish its route |
| `make r12-handoff-views`, `make r12-spare-map`, `make r12-picture`, `make r12-insertion-report`, `make r12-pin-order` | release 1.2's views in `views/release_1.2/`, its spare-cell map and reports in `doc/release_1.2/`, and its picture |
| `make spare-map-test`, `make shadow-name-guard-test`, `make r12-name-guard-test` | the spare-cell map and the ECOs' net-name guards, each refusing a bad copy |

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
| `flow/` | Yosys and OpenROAD scripts, one per stage, the ECO stage and the hand-off views |
| `scripts/` | floorplan and clock checks, layout picture, CI steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `eco/shadow/` | release 1.1: the RTL, model and bench patches, the design description of the patched copy, and the ECO script |
| `eco/release_1.2/` | release 1.2: the patches on top of release 1.1's, the design description, the ECO script and its pin-blocker scan |
| `views/release_1.1/`, `doc/release_1.1/` | release 1.1's hand-off views and reports; release 1.0's stay in `views/` and `doc/` |
| `runs/` | the run table, the records of the runs that decided something, and `signoff.csv`, the figures that sign-off holds later runs to |
