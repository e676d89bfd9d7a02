# Replay engine

The replay engine plays one 400GbE port's recorded traffic out of an HBM staging tier.
It prefetches 512-byte blocks over an AXI4 read port into a 32 KB ring of eight SRAM
macros, releases them in stream order, parses the capture records that run through them
and sends each packet on a 320-bit MAC client bus at the time its timestamp gives. Software
drives it over an AHB-Lite slave. A glitch-free mux selects a 1.25 GHz or 625 MHz replay
clock. The block is one flat level, `replay_engine`, on ASAP7, with about 48,000 cells and
nine macros, and it is signed off in the modes func400, func200, shift and capture (stuck-at
capture on scan_clk).

![Routed layout](runs/layout_routed.png)

The specification is the [Replay engine plan](doc/plan.rst) with the
[Replay engine interface](doc/interface.rst) (ports, registers and behaviour). The
[Design review](doc/design_review.rst) keeps the review's findings and their tests, the
[Integration notes](doc/integration.rst) tell a chip team how to place, connect and time
the block, the [Release notes](doc/release.rst) list what each release holds, and the
run records are in [runs/](runs/).

## Status

**Release 1.6 is signed off: a new layout on all masks, built from commit 01ff11e, its
figures recorded at 884c254.** Its RTL carries ECO 1's function (ZERO_COUNT and
LATE_COUNT stop at 0xFFFF, INFO reads version 2) and a pacer with three waiting entries,
which a formal proof shows are enough, given the walker's and the replay control's
guarantees. On a fresh clone with an empty build folder and an
empty HOME, one `make signoff SIGNOFF_ARGS=--record` ended SIGNOFF PASS in func400,
func200, shift and capture with every own check passing, and `signoff run --release`
in the same folder at 884c254 ended SIGNOFF PASS with release true and nothing open (29 passed). `make handoff` built the views and its checks passed, and CI passed on a clean clone of e52bd56. The run records are Release 1.6 runs under [runs/](runs/).
Release 1.5 (release 1.4's base with ECO 1 on four masks, commit 3e69c73) was the product
until this release, and the Release notes say how to rebuild it and the earlier releases.

Every figure below comes from the release's `make signoff` unless it names another run.

| Target | Specification | Release 1.5: release 1.4's base with ECO 1 | Release 1.6 | Source |
|---|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | 1000 | sign-off bench |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | 13 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 98.8%, 98.8% | 98.8%, 98.8% | sign-off coverage |
| Cells | about 50,000 placed, an estimate (limit 100,000) | 48,408 synthesized, 62,444 placed | 47,765 synthesized, 58,614 placed (1,472 spares) | sign-off size, placement |
| Cells' power on the workload, TT | at most 40.0 mW | 37.1 mW | 36.0 mW | sign-off power |
| Power on the workload, TT | at most 145.2 mW | 135.6 mW | 134.5 mW | sign-off power |
| Setup slack, func400 SS / TT / FF | at least 0 | +12.3 / +125.0 / +175.1 ps (the base +20.3 at SS) | +25.4 / +129.5 / +180.6 ps | sign-off slack |
| Setup slack, func200 SS, shift SS, capture SS | at least 0 | +353.7, +593.9, +593.9 ps | +359.6, +572.3, +572.3 ps | sign-off slack |
| Hold slack, worst FF and worst SS | at least 0 | +9.4 ps, +35.1 ps | +4.1 ps, +35.1 ps | sign-off slack, every mode |
| Clock insertion and skew, SS; replay_clk against the port registers | 380 ps, 80 ps; 30 ps | 303.9 ps, 44.0 ps; +6.8 ps SS, +2.4 ps FF | 304.0 ps, 62.6 ps; +1.9 ps SS, -0.8 ps FF | own clock check |
| Port registers about their mean, clk400 SS; clock pin slew, TT | 40 ps; 60 ps | 8.2 ps; 36.1 ps | 13.8 ps; 37.6 ps | sign-off clocks |
| Utilization after routing | own band 55% to 57% | 56.43% | 55.51% | own utilization check |
| Hold buffers | at most 3,404 | 4,518 | 1,774 (135.3 um2, against 378.4) | scripts/repair_census.py |
| Gcell edges over capacity after global routing | none | 1 | 3, each one track over, after three attempts | flow log, scripts/congestion_map.py |
| SLVT share; static IR drop | at most 28%; 3% per rail | 3.45%; 1.59% | 3.64%; 1.48% | own SLVT check, sign-off ir |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes, 0 | 0, 0 beyond stock classes (56,193 stock markers), 0 | sign-off routing, drc, lvs |
| Mux simulations: no delays; routed clock path with SDF, steady low phase at replay_clk SS / FF | none under 400 ps; no shorter than release 1.0 | 400 ps; 377.2 / 386.8 ps | 400 ps; 378.5 / 386.8 ps (mux output 395.4 / 398.7 ps) | mux and timed mux simulations |
| Scan shift; capture simulation, 4 patterns | every chain flushes; no mismatch | 16 of 16; 0 mismatches | 16 of 16; 0 mismatches | own scan and capture simulations |
| Equivalence of the routed netlist | proved | sign-off equiv; our two-step proof | sign-off equiv; our proof of the routed netlist against the synthesized one | sign-off equiv, make signoff |
| Pacer: waiting packets | (no entry that is never loaded) | four entries, the fourth never loaded (argued, no proof) | three entries, proved (PDR, 41 to 68 s) | make pacer-proof, pacer-proof-bad |
| Hand-off views: resolved constraints; views alone; Liberty views at the ports | within 0.1 ps; no negative slack; own bound 1 ps | 0 of 533,576 differ; hold +9.37 ps FF, setup +7.91 ps SS; not checked | 0 of 529,992 differ; hold +4.09 ps FF, setup +15.36 ps SS; every port within 0.51 ps but rst_n's setup (waived) | make handoff |
| Die, core | die at most 42,480 um2, 1.3:1 | 232.79 x 179.28 um, core 228.47 x 174.96 um | the same | sign-off goals, placement |

Open items, each with its reason:

- The global route ends with 3 gcell edges one track over the adjusted capacity (target none); three attempts and their causes are in Release 1.6 runs.
- The hold buffers at three ring macros' write data (368 chains) are not traced on this layout; the likely cause is the tree stage's macro lead.
- A new mutant survivor, a deadline bit the pacer copies at a handover, is not reached by the locked sign-off bench; the unit testbench's pacecopy run catches it (testbench notes, Mutants).
- The pacer proof assumes the walker's framing, credits and busy flag and the replay control's clear rule; those are not proved.
- The views read rst_n's setup 34 to 50 ps above the flat timing, waived in the port check; a chip must time rst_n with the netlist and SPEF.
- The views' effective input capacitance serves only a timer that reads capacitance ranges, and only for the limits' driver.
- INFO reads version 2 on release 1.5's ECO 1 layout and on release 1.6, so software cannot tell the two layouts apart.
- The spare flop has no scan input (design review K6, M9).
- The capture simulation runs four random patterns with rst_n high, with no fault list, pattern generator or coverage figure.
- Two other mutants survive, with their reasons in the testbench notes (Mutants).
- A source edge inside the mux gate latch's window while rst_n falls can leave a short replay_clk pulse within 0.6 ns of the fall, which the specification allows; the timed runs were not counted for it.
- The kit's LEFs carry no antenna areas, so no antenna check can report a violation on this kit; none was made.

Known limits of these figures: the fakeram views are typical only (derated 10%), so paths
and power through the macros are estimates; the DRC deck runs on 87 of the die's 432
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
| `make ci` | The test command: everything CI runs |
| `make test` | Bench at both slot sizes, four-state check, unit benches, mux simulation and its faults, the pacer proof and its bad copy |
| `make sim`, `make sim64` | The bench in the RTL simulator at 32 and 64 slots |
| `make synth` | Synthesis at the slow corner |
| `make resize`, `make cts`, `make signoff-flow` | The layout through placement, through the tree, or to GDS |
| `make own-checks` | Utilization, SLVT share, clock insertion and skew, scan shift, the capture simulation and the spare report on the layout |
| `make mux-timed`, `make mux-timed-bad` | The mux simulation on the routed clock path with SDF at SS and FF, and its faults |
| `make pacer-proof`, `make pacer-proof-bad` | The proof that the pacer holds at most three waiting packets, and the same proof failing on a bad copy of the MAC stage |
| `make handoff` | GDS, LEF, DEF, database, netlist, one SPEF, Liberty for four modes at SS and FF, and resolved constraints by mode under build/handoff from the final layout, with the checks that the constraints time as the project's own, that the views alone give no negative slack, and that each Liberty view reads every port within 1 ps of the layout's own timing (rst_n's setup waived); `make handoff-check-bad`, `handoff-liberty-bad` and `handoff-views-bad` feed each check bad inputs |
| `make model` | The Murphi models of the slot protocol (outside CI, needs rumur) |
| `make signoff` | The whole flow from a clean checkout, the routed netlist's equivalence, the own checks, both mux simulations, then the sign-off command |
