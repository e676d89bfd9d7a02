# Replay engine

The replay engine plays one 400GbE port's recorded traffic out of an HBM staging tier.
It prefetches 512-byte blocks over an AXI4 read port into a 32 KB ring of eight SRAM
macros, releases them in stream order, parses the capture records that run through them
and sends each packet on a 320-bit MAC client bus at the time its timestamp gives. Software
drives it over an AHB-Lite slave. A glitch-free mux selects a 1.25 GHz or 625 MHz replay
clock. The block is one flat level, `replay_engine`, on ASAP7, with about 51,000 cells and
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

**Release 1.9 is signed off in both outlines.** It mends four faults of the RTL (a short
segment late in the walker's window sent as zero bytes, a gap after the first word of a
packet behind zero-length records, a push or APPLY taken by the next replay after a STATUS
read that showed the replay running, and short paced packets leaving later than the
Pacing rule), and INFO reads version 4. The block's core is derived again from the larger
netlist (656 rows of 4,255 sites), and both outlines are laid out again. The figures come
from `make signoff SIGNOFF_ARGS=--record` on a fresh clone of e8babb7 (empty build folder
and HOME), which ended SIGNOFF PASS for the block and for the portrait in func400,
func200, shift and capture with every own check passing. `make handoff` built both
layouts' views in that clone with their checks passing, and the three bad-input checks
failed every bad input on each. `signoff run --release` was not run in this release. CI
passed on a clean clone of 29773eb (the same RTL, scripts and settings) in 1,047 s beside
the hand-off, and on a clean clone of 84953cf (the recorded figures) in 1,252 s with
nothing else running. After the release the bench's resets run gained a push or APPLY
written right after the first read of STATUS that shows rst_n over (testbench notes,
Coverage of the design review), with no change of RTL, and
CI passed on a clean clone of d301e80 in 1,217 s; the commits after it change documents
only. The run record
is Release 1.9 runs under [runs/](runs/), and the Release notes say how to rebuild
earlier releases.

Every figure below comes from the release's make signoff runs named above, except those
whose source is make sim, which come from the bench runs of that CI run.

| Target | Specification | Block (release 1.9) | Portrait (release 1.9) | Source |
|---|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | 1000 | sign-off bench |
| Line rate over packet sizes | at least 400GbE line rate from 64 bytes up | every size from 64 to 320 bytes and 481 to 9000 bytes | the same RTL | make sim, line_rate runs |
| Paced packets, close together | at R(n), or up to R(n)+2 when n-1 left fewer than 3 cycles before (Pacing, with its bounds for a busy port, for zero-length records and for packets that come faster than the walker) | 64-byte packets one every 2.000 cycles at PACE_SCALE 0x4000, LATE_COUNT 0; groups of four one-word packets, 0 of 64 outside the rule at 3, 14 and 40 bytes | the same RTL | make sim, close_pacing and pacing_groups |
| Recorded bytes and no gap behind zero-length records | every segment holds the packet's bytes; no gap inside a packet | 455 of 455 cases (32 slots), 455 of 455 (64 slots) | the same RTL | make sim, sim64, zero_records |
| Requests after a STATUS read that showed running or stopping | never taken by the next replay | 0 pushes kept and 0 replays started over the sweeps | the same RTL | make sim, push_at_stop and apply_at_stop |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | 13 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 98.9%, 98.9% | 98.9%, 98.9% | sign-off coverage |
| Cells | about 50,000 placed, an estimate (limit 100,000) | 51,274 synthesized, 62,100 placed (1,817 spares) | 51,274 synthesized, 62,980 placed (2,185 spares) | sign-off size, placement |
| Cells' power on the workload, TT | at most 40.0 mW | 37.4 mW | 36.8 mW | sign-off power |
| Power on the workload, TT | at most 145.2 mW | 135.8 mW | 135.2 mW | sign-off power |
| Setup slack, func400 SS / TT / FF | at least 0 | +23.5 / +120.0 / +165.4 ps | +14.5 / +119.5 / +163.6 ps | sign-off slack |
| Setup slack, func200 SS, shift SS, capture SS | at least 0 | +357.8, +591.6, +591.6 ps | +363.5, +602.4, +602.4 ps | sign-off slack |
| Hold slack, worst FF and worst SS | at least 0 | +4.9 ps, +32.4 ps | +7.7 ps, +30.0 ps | sign-off slack, every mode |
| Clock insertion and skew, SS; replay_clk against the port registers | 380 ps, 80 ps; 30 ps | 318.2 ps, 64.3 ps; +6.5 ps SS, +3.0 ps FF | 310.9 ps, 55.3 ps; +6.0 ps SS, -1.0 ps FF | own clock check |
| Port registers about their mean, clk400 SS; clock pin slew, TT | 40 ps; 60 ps | 13.4 ps; 39.1 ps | 17.1 ps; 36.6 ps | sign-off clocks |
| Utilization after routing | own band 55% to 57% | 55.75% | 56.23% | own utilization check |
| Die, core | die at most 42,480 um2, 1.3:1 (portrait 1:1.3) | 234.09 x 181.44 um (42,473 um2), core 229.77 x 177.12 um | 180.41 x 233.28 um (42,087 um2), core 176.09 x 228.96 um | sign-off goals, floorplan check |
| Hold buffers | at most 3,404 | 1,663 (119.9 um2) | 1,529 (111.6 um2) | scripts/repair_census.py |
| Gcell edges over capacity after global routing | none | 6 (fresh route; the stage's first route 15) | 2 (first route 0) | flow log, make groute-check |
| SLVT share; static IR drop | at most 28%; 3% per rail | 4.52%; 1.51% VDD, 1.35% VSS | 4.50%; 1.77% VDD, 1.83% VSS | own SLVT check, sign-off ir |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes (56,918 stock markers), 0 | 0, 0 beyond stock classes (55,286 stock markers), 0 | sign-off routing, drc, lvs |
| Mux simulations: no delays; routed clock path with SDF, steady low phase at replay_clk SS / FF | none under 400 ps; low phase at least 80 ps (plan, Verification) | 400 ps; 378.0 / 387.3 ps (mux output 395.5 / 398.7 ps) | 400 ps; 379.6 / 389.3 ps (mux output 396.1 / 399.2 ps) | mux and timed mux simulations |
| Scan shift; capture simulation, 4 patterns | every chain flushes; no mismatch | 16 of 16; 0 mismatches (patterns with the pacer's queue index loaded past its last entry judged as in release 1.8) | 16 of 16; 0 mismatches (the same) | own scan and capture simulations |
| Equivalence of the routed netlist | proved | sign-off equiv; our proof of the routed netlist against the synthesized one | the same | sign-off equiv, make signoff |
| Spare cells | the block's grid rule | 79 clusters, 1,817 cells | 95 clusters (51 on the 20 um grid, 16 in the channels, 28 over the control units), 2,185 cells | own spare report |
| Pacer: waiting packets | (no entry that is never loaded) | three entries, proved (PDR), a parked word not counted | the same RTL | make pacer-proof, pacer-proof-bad |
| Hand-off views: resolved constraints; views alone; Liberty views at the ports | within 0.1 ps; no negative slack; own bound 1 ps | 0 of 538,688 differ; hold +5.01 ps FF, setup +22.59 ps SS; every port within 0.67 ps but rst_n's setup (waived) | 0 of 538,688 differ; hold +7.68 ps FF, setup +14.27 ps SS; every port within 0.55 ps but rst_n's setup (waived) | make handoff |

Open items, each with its reason:

- The block's global route ends with 6 gcell edges one track over the adjusted capacity in a fresh route of its final placement (15 in the stage's first route), and the portrait's with 2 (none in its first route). The router leaves no violation in either. Where they lie was not traced in this release.
- The bench's departure check holds a packet to the pacing rule only where its own estimate says that the walker must already hold it; that estimate is the bench's, not the specification's. No run in the project holds paced packets to the Pacing rule's allowance for zero-length records or to its bound for packets that come faster than the walker (the walker's count of the plan's Throughput for the records between, plus three), and no run in the project measures the walker's rate against that count: it rests on probes outside the project, with packets of 1 to 400 bytes and up to three zero-length records after each. Other probes outside the project were not repeated: one saw packets leave 17 cycles after their release cycle behind up to 8 zero-length records, and three cases of short packets broke the rule's earlier wording by one to two cycles.
- A packet starts only when its next three words can follow one a cycle; that words after the fourth keep pace, and that the early start's fourth word does, rests on the read throttle's argument and on sweeps (zero_records and probes outside the project), not on a proof.
- The pacer's delta queue of ten entries is checked by the unit bench's assertion only, and the parked word's timing only in simulation. The pacer proof assumes the walker's framing, credits and busy flag and the replay control's clear rule; those are not proved.
- A read of STATUS within one snapshot period after ahb_hreset_n returns idle, the reset value, and a push or APPLY written after it belongs to the replay that the last snapshot before the reset showed (interface, Crossings while one side is in reset); an APPLY meant to start a replay then starts none until STATUS has been read again.
- At power-up ahb_hreset_n must be low for three hclk cycles while rst_n is low, since only the two resets together clear the crossings' requests (interface, Resets).
- The top-level snapshot run judges the snapshot loop's rate only; the unit bench of the crossing times each load against the replay side's reload.
- The views read rst_n's setup 35 to 54 ps (block) and 70 to 142 ps (portrait) above the flat timing, waived in the port check; a chip must time rst_n with the netlist and SPEF.
- The views' effective input capacitance serves only a timer that reads capacitance ranges, and only for the limits' driver.
- The portrait carries 2,185 spares against the block's 1,817 on the same rule, since its control units spread over a box twice the block's.
- The spare flop has no scan input (design review K6, M9).
- The capture simulation runs four random patterns with rst_n high, with no fault list, pattern generator or coverage figure.
- Two mutants survive in both sign-offs, the push request synchronizer's second stage and parse_done without p1_valid, with their reasons in the testbench notes (Mutants).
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
| `make sim`, `make sim64` | The bench in the RTL simulator at 32 slots (the sign-off list, then close pacing, groups of short paced packets, line rate over packet sizes, a late block, requests at the end of a replay, the snapshot across ahb_hreset_n and short packets behind zero-length records) and at 64 |
| `make synth` | Synthesis at the slow corner |
| `make resize`, `make cts`, `make signoff-flow` | The layout through placement, through the tree, or to GDS; `OUTLINE=portrait` builds the portrait derivative into build/flow_portrait instead of the block into build/flow |
| `make groute-check` | A fresh global route of the final placement, for its gcell edges over capacity |
| `make own-checks` | Utilization, SLVT share, clock insertion and skew, scan shift, the capture simulation and the spare report on the layout |
| `make mux-timed`, `make mux-timed-bad` | The mux simulation on the routed clock path with SDF at SS and FF, and its faults |
| `make pacer-proof`, `make pacer-proof-bad` | The proof that the pacer holds at most three waiting packets, and the same proof failing on a bad copy of the MAC stage |
| `make handoff` | For each outline, GDS, LEF, DEF, database, netlist, one SPEF, Liberty for four modes at SS and FF, and resolved constraints by mode under build/handoff (build/handoff_portrait) from the final layout, with the checks that the constraints time as the project's own, that the views alone give no negative slack, and that each Liberty view reads every port within 1 ps of the layout's own timing (rst_n's setup waived); `make handoff-check-bad`, `handoff-liberty-bad` and `handoff-views-bad` feed each check bad inputs |
| `make model` | The Murphi models of the slot protocol (outside CI, needs rumur) |
| `make signoff` | The whole flow from a clean checkout for both outlines side by side, each routed netlist's equivalence, the own checks and both mux simulations, then the sign-off command on signoff/replay_engine.toml and signoff/replay_engine_portrait.toml one after the other |
