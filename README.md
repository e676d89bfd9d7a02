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

**Release 1.8 is signed off in both outlines.** It mends six faults of the RTL (paced
packets closer than three cycles, line rate at some packet sizes, a gap before a block
released one cycle late, an extent or an APPLY that crossed after its replay had ended,
and the status snapshot after a one-cycle ahb_hreset_n), and INFO reads version 3. Both
outlines are laid out again from the new netlist. The block's figures come from
`make signoff SIGNOFF_ARGS=--record` on a fresh clone of 3ef8dae (empty build folder and
HOME), which ended SIGNOFF PASS for the block in func400, func200, shift and capture with
every own check passing. The portrait's core was then derived again from the larger
netlist (d292ca3), and its figures come from the same steps of make signoff on a fresh
clone of 01144ba, which also judges the capture simulation's out-of-range pacer index
correctly; it ended SIGNOFF PASS for the portrait in the same four modes with every own check passing. Nothing that the block's stages read changed after
3ef8dae. `make handoff` built both layouts' views with their checks passing, and the three
bad-input checks failed every bad input on each. `signoff run --release` was not run in
this release. CI passed on a clean clone of fae73f8 (the recorded figures) in 21 minutes with nothing else running, and on d292ca3 in 23 minutes beside the portrait's checks; the commits after fae73f8 change documents only. The run record is Release 1.8 runs under [runs/](runs/), and
the Release notes say how to rebuild earlier releases.

Every figure below comes from the release's make signoff runs named above unless it names
another run.

| Target | Specification | Block (release 1.8) | Portrait (release 1.8) | Source |
|---|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | 1000 | sign-off bench |
| Line rate over packet sizes | at least 400GbE line rate from 64 bytes up | every size from 64 to 320 bytes and 481 to 9000 bytes | the same RTL | make sim, line_rate runs |
| Paced packets, close together | at R(n), or up to R(n)+2 when n-1 left fewer than 3 cycles before | one packet every 2.000 cycles at PACE_SCALE 0x4000, LATE_COUNT 0 | the same RTL | make sim, close_pacing |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | 13 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 98.8%, 98.9% | 98.8%, 98.9% | sign-off coverage |
| Cells | about 50,000 placed, an estimate (limit 100,000) | 50,882 synthesized, 61,403 placed (1,449 spares) | 50,882 synthesized, 62,045 placed (2,093 spares) | sign-off size, placement |
| Cells' power on the workload, TT | at most 40.0 mW | 37.0 mW | 36.3 mW | sign-off power |
| Power on the workload, TT | at most 145.2 mW | 135.5 mW | 134.8 mW | sign-off power |
| Setup slack, func400 SS / TT / FF | at least 0 | +27.2 / +130.5 / +177.1 ps | +15.7 / +129.7 / +174.0 ps | sign-off slack |
| Setup slack, func200 SS, shift SS, capture SS | at least 0 | +361.8, +597.2, +597.2 ps | +359.2, +610.3, +610.3 ps | sign-off slack |
| Hold slack, worst FF and worst SS | at least 0 | +1.3 ps, +21.8 ps | +4.0 ps, +19.9 ps | sign-off slack, every mode |
| Clock insertion and skew, SS; replay_clk against the port registers | 380 ps, 80 ps; 30 ps | 310.7 ps, 55.2 ps; +9.0 ps SS, +0.2 ps FF | 311.0 ps, 46.4 ps; +9.6 ps SS, +5.1 ps FF | own clock check |
| Port registers about their mean, clk400 SS; clock pin slew, TT | 40 ps; 60 ps | 10.7 ps; 39.8 ps | 9.3 ps; 34.8 ps | sign-off clocks |
| Utilization after routing | own band 55% to 57% | 56.18% | 55.89% | own utilization check |
| Die, core | die at most 42,480 um2, 1.3:1 (portrait 1:1.3) | 232.79 x 179.28 um (41,735 um2), core 228.47 x 174.96 um | 180.41 x 233.28 um (42,087 um2), core 176.09 x 228.96 um | sign-off goals, floorplan check |
| Hold buffers | at most 3,404 | 1,484 (105.3 um2) | 1,940 (141.9 um2) | scripts/repair_census.py |
| Gcell edges over capacity after global routing | none | 14 (fresh route; the stage's first route 26) | 0 (first route 0) | flow log, make groute-check |
| SLVT share; static IR drop | at most 28%; 3% per rail | 3.75%; 1.65% VDD, 1.61% VSS | 2.99%; 1.76% VDD, 1.83% VSS | own SLVT check, sign-off ir |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes (59,005 stock markers), 0 | 0, 0 beyond stock classes (56,075 stock markers), 0 | sign-off routing, drc, lvs |
| Mux simulations: no delays; routed clock path with SDF, steady low phase at replay_clk SS / FF | none under 400 ps; low phase at least 80 ps (plan, Verification) | 400 ps; 380.6 / 389.7 ps (mux output 395.4 / 398.7 ps) | 400 ps; 379.1 / 388.5 ps (mux output 395.7 / 399.0 ps) | mux and timed mux simulations |
| Scan shift; capture simulation, 4 patterns | every chain flushes; no mismatch | 16 of 16; 0 mismatches | 16 of 16; 0 mismatches (two patterns with the pacer's queue index loaded past its last entry, 56 and 57 flops judged unknown for it) | own scan and capture simulations |
| Equivalence of the routed netlist | proved | sign-off equiv; our proof of the routed netlist against the synthesized one | the same | sign-off equiv, make signoff |
| Spare cells | the block's grid rule | 63 clusters, 1,449 cells | 91 clusters (54 on the 20 um grid, 16 in the channels, 21 over the control units), 2,093 cells | own spare report |
| Pacer: waiting packets | (no entry that is never loaded) | three entries, proved (PDR) | the same RTL | make pacer-proof, pacer-proof-bad |
| Hand-off views: resolved constraints; views alone; Liberty views at the ports | within 0.1 ps; no negative slack; own bound 1 ps | 0 of 536,768 differ; hold +1.28 ps FF, setup +27.21 ps SS; every port within 0.40 ps but rst_n's setup (waived) | 0 of 536,768 differ; hold +4.03 ps FF, setup +15.67 ps SS; every port within 0.62 ps but rst_n's setup (waived) | make handoff |

Open items, each with its reason:

- The block's global route ends with 14 gcell edges one track over the adjusted capacity in a fresh route of its final placement (26 in the stage's first route; release 1.7 had 2 and 3), in four groups in the band above the ring row where the header copy's fourth-beat inputs and the pacer's new flops add wires. The router leaves no violation. Routability-driven placement and a lower placement density were tried at global route and not taken (Release 1.8 runs).
- The block's hold slack at FF is +1.3 ps (func200), against release 1.7's +4.1 ps.
- The pacer still lets groups of four short packets due within a few cycles of one another leave later than the Pacing rule allows (27 of 64 groups of 3-byte packets at PACE_SCALE 0x4000 with deltas of 0 to 3 ns, in a probe on the unit bench): in a third the port is busy whatever the design, so the rule cannot be met as written; a third needs a second early packet; a third would need a word held back after the gate.
- The bench's departure check holds a packet to the pacing rule only where its own estimate says that the walker must already hold it; that estimate is the bench's, not the specification's. A probe outside the project with paced short packets behind runs of up to 8 zero-length records saw packets leave 17 cycles after their release cycle with the port free, which the bench's 16-cycle margin fails; whether the walker or the estimate is at fault was not traced.
- At power-up ahb_hreset_n must be low for three hclk cycles while rst_n is low, since only the two resets together clear the crossings' requests (interface, Resets).
- The top-level snapshot run judges the snapshot loop's rate only; the unit bench of the crossing times each load against the replay side's reload.
- The runs at the end of a replay forgive an APPLY or push whose STATUS reads before and after the write disagree, since software could not tell which replay it was written for.
- The aligner's grid-13 survivor of release 1.8's mutant draw is caught by a section added to the pacing run after the sign-off runs: the sign-off's function checks alone (`--only design,bench,coverage,mutants`) on 7cd8db1 caught 29 of 30 and 19 of 20, but the whole sign-offs above ran the bench before it. The pacer proof assumes the walker's framing, credits and busy flag and the replay control's clear rule; those are not proved.
- The views read rst_n's setup 33 to 52 ps (block) and 72 to 146 ps (portrait) above the flat timing, waived in the port check; a chip must time rst_n with the netlist and SPEF.
- The views' effective input capacitance serves only a timer that reads capacitance ranges, and only for the limits' driver.
- The portrait carries 2,093 spares against the block's 1,449 on the same rule, since its control units spread over a box twice the block's.
- The spare flop has no scan input (design review K6, M9).
- The capture simulation runs four random patterns with rst_n high, with no fault list, pattern generator or coverage figure.
- Two other mutants survive, with their reasons in the testbench notes (Mutants).
- A source edge inside the mux gate latch's window while rst_n falls can leave a short replay_clk pulse within 0.6 ns of the fall, which the specification allows; the timed runs were not counted for it.
- The kit's LEFs carry no antenna areas, so no antenna check can report a violation on this kit; none was made.
- No ECO scripts or patches of earlier metal changes are in the tree: ECO 1's left main in release 1.6 and run at commit 3e69c73 (Release notes).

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
