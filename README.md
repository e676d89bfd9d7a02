# Replay engine

The replay engine plays one 400GbE port's recorded traffic out of an HBM staging tier.
It prefetches 512-byte blocks over an AXI4 read port into a 32 KB ring of eight SRAM
macros, releases them in stream order, parses the capture records that run through them
and sends each packet on a 320-bit MAC client bus at the time its timestamp gives. Software
drives it over an AHB-Lite slave. A glitch-free mux selects a 1.25 GHz or 625 MHz replay
clock. The block is one flat level, `replay_engine`, on ASAP7, with about 48,000 cells and
nine macros, and it is signed off in the modes func400, func200, shift and capture (stuck-at
capture on scan_clk). From release 1.7 the same design is also laid out in a portrait
outline, 1:1.3 with the height over the width, for a space on a die that is taller than it
is wide; the 1.3:1 block stays the main product.

![Routed layout](runs/layout_routed.png)

The specification is the [Replay engine plan](doc/plan.rst) with the
[Replay engine interface](doc/interface.rst) (ports, registers and behaviour). The
[Design review](doc/design_review.rst) keeps the review's findings and their tests, the
[Integration notes](doc/integration.rst) tell a chip team how to place, connect and time
the block, the [Release notes](doc/release.rst) list what each release holds, and the
run records are in [runs/](runs/).

## Status

**Release 1.7 is signed off in both outlines, built from commit aefad44, its figures
recorded at 1b791b5.** The block keeps release 1.6's layout (the same final DEF,
605f21d7...), and the portrait derivative is laid out from the same RTL, netlist,
constraints and scripts with its own outline settings (plan, Portrait outline). On a fresh
clone with an empty build folder and an empty HOME, one `make signoff SIGNOFF_ARGS=--record`
built both layouts and ended SIGNOFF PASS for each in func400, func200, shift and capture,
with every own check passing, and `signoff run --release` in the same folder ended SIGNOFF
PASS with release true and nothing open for both configurations. `make handoff` built both layouts' views in the same folder with its checks passing, and the three bad-input checks failed every bad input on each. CI passed
on a clean clone of e0fdd66 in 13 minutes with nothing else running. The run records are Portrait outline for release 1.7 and
Clock findings on release 1.6 under [runs/](runs/). The Release notes say how to rebuild
earlier releases.

Every figure below comes from the release's `make signoff` unless it names another run.
The block's figures equal release 1.6's, since its layout is the same, but for the global
route's overflow, which is now taken from a fresh route of the final placement.

| Target | Specification | Block (release 1.6's layout) | Portrait (release 1.7) | Source |
|---|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | 1000 | sign-off bench |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | 13 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 98.8%, 98.8% | 98.8%, 98.8% | sign-off coverage |
| Cells | about 50,000 placed, an estimate (limit 100,000) | 47,765 synthesized, 58,614 placed (1,472 spares) | 47,765 synthesized, 59,214 placed (2,139 spares) | sign-off size, placement |
| Cells' power on the workload, TT | at most 40.0 mW | 36.0 mW | 35.6 mW | sign-off power |
| Power on the workload, TT | at most 145.2 mW | 134.5 mW | 134.1 mW | sign-off power |
| Setup slack, func400 SS / TT / FF | at least 0 | +25.4 / +129.5 / +180.6 ps | +23.7 / +137.0 / +182.1 ps | sign-off slack |
| Setup slack, func200 SS, shift SS, capture SS | at least 0 | +359.6, +572.3, +572.3 ps | +379.6, +598.4, +598.4 ps | sign-off slack |
| Hold slack, worst FF and worst SS | at least 0 | +4.1 ps, +35.1 ps | +2.8 ps, +30.6 ps | sign-off slack, every mode |
| Clock insertion and skew, SS; replay_clk against the port registers | 380 ps, 80 ps; 30 ps | 304.0 ps, 62.6 ps; +1.9 ps SS, -0.8 ps FF | 305.7 ps, 56.0 ps; +0.8 ps SS, -2.7 ps FF | own clock check |
| Port registers about their mean, clk400 SS; clock pin slew, TT | 40 ps; 60 ps | 13.8 ps; 37.6 ps | 19.2 ps; 35.1 ps | sign-off clocks |
| Utilization after routing | own band 55% to 57% | 55.51% | 56.24% | own utilization check |
| Die, core | die at most 42,480 um2, 1.3:1 (portrait 1:1.3) | 232.79 x 179.28 um (41,735 um2), core 228.47 x 174.96 um | 178.74 x 231.12 um (41,310 um2), core 174.42 x 226.80 um | sign-off goals, floorplan check |
| Hold buffers | at most 3,404 | 1,774 (135.3 um2) | 2,060 (149.4 um2); only the macro inputs grew by more than a tenth (540 to 844) | scripts/repair_census.py |
| Gcell edges over capacity after global routing | none | 2 (fresh route; the stage's first route 3) | 0 (first route 2) | flow log, make groute-check |
| SLVT share; static IR drop | at most 28%; 3% per rail | 3.64%; 1.48% VDD, 1.44% VSS | 3.64%; 2.65% VDD, 2.76% VSS | own SLVT check, sign-off ir |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes (56,193 stock markers), 0 | 0, 0 beyond stock classes (52,103 stock markers), 0 | sign-off routing, drc, lvs |
| Mux simulations: no delays; routed clock path with SDF, steady low phase at replay_clk SS / FF | none under 400 ps; low phase at least 80 ps (plan, Verification) | 400 ps; 378.5 / 386.8 ps (mux output 395.4 / 398.7 ps) | 400 ps; 381.3 / 389.0 ps (mux output 395.4 / 399.0 ps) | mux and timed mux simulations |
| Scan shift; capture simulation, 4 patterns | every chain flushes; no mismatch | 16 of 16; 0 mismatches | 16 of 16; 0 mismatches | own scan and capture simulations |
| Equivalence of the routed netlist | proved | sign-off equiv; our proof of the routed netlist against the synthesized one | the same | sign-off equiv, make signoff |
| Spare cells | the block's grid rule | 64 clusters, 1,472 cells | 93 clusters (49 on the 20 um grid, 16 in the channels, 28 over the control units), 2,139 cells | own spare report |
| Pacer: waiting packets | (no entry that is never loaded) | three entries, proved (PDR) | the same RTL | make pacer-proof, pacer-proof-bad |
| Hand-off views: resolved constraints; views alone; Liberty views at the ports | within 0.1 ps; no negative slack; own bound 1 ps | 0 of 529,992 differ; hold +4.09 ps FF, setup +15.36 ps SS; every port within 0.51 ps but rst_n's setup (waived) | 0 of 529,992 differ; hold +2.76 ps FF, setup +23.38 ps SS; every port within 0.60 ps but rst_n's setup (waived) | make handoff |

Open items, each with its reason:

- The block's global route ends with 2 gcell edges one track over the adjusted capacity in a fresh route of its final placement (target none); release 1.6's three attempts are in Release 1.6 runs, and the figure of 3 given there was its first route's.
- The portrait's hold buffers at the macro inputs grew from 540 to 844: its write registers stand close to their macros and no tree net runs earlier within the 40 ps lead cap; a rule that took the lead against the writers (arrangement D) gave 924 and was dropped.
- The block's three macros that took no lead in release 1.6 (368 chains) are traced (Clock findings on release 1.6) but the block's tree is unchanged, since the proposed rule did not help the portrait.
- The portrait's static IR drop is 2.65% on VDD and 2.76% on VSS (limit 3%, the block 1.48%), at lane 3's bank 1 macro in the north-east corner, which the last M9 straps (x = 157.36 and 160.56 um) barely reach, so a chip's grid may drop only 0.24% up to the portrait's straps; a strap offset or pitch of the portrait's own was not tried in this release.
- The portrait carries 2,139 spares against the block's 1,472 on the same rule, since its control units spread over a box twice the block's.
- A new mutant survivor, a deadline bit the pacer copies at a handover, is not reached by the locked sign-off bench; the unit testbench's pacecopy run catches it (testbench notes, Mutants).
- The pacer proof assumes the walker's framing, credits and busy flag and the replay control's clear rule; those are not proved.
- The views read rst_n's setup 34 to 50 ps (block) and 60 to 120 ps (portrait) above the flat timing, waived in the port check; a chip must time rst_n with the netlist and SPEF.
- The views' effective input capacitance serves only a timer that reads capacitance ranges, and only for the limits' driver.
- INFO reads version 2 on release 1.5's ECO 1 layout and on both release 1.7 layouts, so software cannot tell them apart.
- The spare flop has no scan input (design review K6, M9).
- The capture simulation runs four random patterns with rst_n high, with no fault list, pattern generator or coverage figure.
- Two other mutants survive, with their reasons in the testbench notes (Mutants).
- A source edge inside the mux gate latch's window while rst_n falls can leave a short replay_clk pulse within 0.6 ns of the fall, which the specification allows; the timed runs were not counted for it.
- The kit's LEFs carry no antenna areas, so no antenna check can report a violation on this kit; none was made.

Known limits of these figures: the fakeram views are typical only (derated 10%), so paths
and power through the macros are estimates; the DRC deck runs on a sample of the die's
windows, as sign-off draws them; the scan shift simulation checks connection and polarity,
not timing; the slot protocol's deep write queues are checked in an abstract queue model.

## Building

The tools the project needs are the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS counts), Verilator, Yosys, SymbiYosys with Z3, OpenROAD with
OpenSTA, and KLayout, and the team's
synthesis, layout, simulation and equivalence tools listed in the [Tools](tools/README.rst) notes.
Every product goes under `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything CI runs, with both outlines placed and held to their floorplan rules |
| `make test` | Bench at both slot sizes with the runs outside the sign-off list, four-state check, unit benches (the snapshot crossing's among them), mux simulation and its faults, the pacer proof and its bad copy |
| `make sim`, `make sim64` | The bench in the RTL simulator at 32 slots (the sign-off list, then close pacing, line rate over packet sizes, a late block, requests at the end of a replay and the snapshot across ahb_hreset_n) and at 64 |
| `make synth` | Synthesis at the slow corner |
| `make resize`, `make cts`, `make signoff-flow` | The layout through placement, through the tree, or to GDS; `OUTLINE=portrait` builds the portrait derivative into build/flow_portrait instead of the block into build/flow |
| `make groute-check` | A fresh global route of the final placement, for its gcell edges over capacity |
| `make own-checks` | Utilization, SLVT share, clock insertion and skew, scan shift, the capture simulation and the spare report on the layout |
| `make mux-timed`, `make mux-timed-bad` | The mux simulation on the routed clock path with SDF at SS and FF, and its faults |
| `make pacer-proof`, `make pacer-proof-bad` | The proof that the pacer holds at most three waiting packets, and the same proof failing on a bad copy of the MAC stage |
| `make handoff` | For each outline, GDS, LEF, DEF, database, netlist, one SPEF, Liberty for four modes at SS and FF, and resolved constraints by mode under build/handoff (build/handoff_portrait) from the final layout, with the checks that the constraints time as the project's own, that the views alone give no negative slack, and that each Liberty view reads every port within 1 ps of the layout's own timing (rst_n's setup waived); `make handoff-check-bad`, `handoff-liberty-bad` and `handoff-views-bad` feed each check bad inputs |
| `make model` | The Murphi models of the slot protocol (outside CI, needs rumur) |
| `make signoff` | The whole flow from a clean checkout for both outlines side by side, each routed netlist's equivalence, the own checks and both mux simulations, then the sign-off command on signoff/replay_engine.toml and signoff/replay_engine_portrait.toml one after the other |
