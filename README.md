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

**Release 1.5 at commit 1247a36: release 1.4's base and ECO 1 with its wiring laid again on
four masks (V1, M2, V2 and M3, against twelve), both signed off in all four modes from one
`make signoff`.** The base is release 1.4's, rebuilt by make with the released digest.
ECO 1 keeps its function (ZERO_COUNT and LATE_COUNT stop at 0xFFFF, INFO reads version 2)
and its 24 spares, and now cuts the vias onto the pins that leave a net and branches each
new pin to its net's nearest kept wire on M2 or M3 (plan, Floorplan, ECO 1); sign-off's
frozen table holds V3 and every layer above it. ECO 1's layout is the product, and
`make handoff` writes its views. On a fresh clone of
commit 18a0055 with an empty build folder and an empty HOME, `make signoff
SIGNOFF_ARGS=--record` rebuilt the base and ended SIGNOFF PASS for it (28 checks passed),
then built ECO 1 on it and ended SIGNOFF PASS for ECO 1 (29 passed, mutants among them);
the own checks, the capture simulation, both mux simulations and the spare report passed
on both layouts, and 1247a36 records the figures. At 1247a36 in the same folder, `signoff
run --release` ended SIGNOFF PASS with release true and nothing open for ECO 1 (30
passed) and for the base (29 passed), and `make handoff` built ECO 1's views and its
check passed. CI passed on a clean clone of 939ff00 in 14 minutes, beside the release's make. The runs are in Release 1.5 runs and ECO 1 on the lower masks under
[runs/](runs/).

Earlier releases stay at their commits (1.4 at 281c9c1, 1.3 at d6166d6, 1.2 at 02ac121,
1.1 at 895480c, 1.0 at 9d0de62); the Release notes say how to rebuild each and hold the
figures of releases 1.0 to 1.3.

Every figure below comes from the release's `make signoff` unless it names another run.

| Target | Specification | Release 1.4 base (kept in 1.5) | Release 1.4 ECO 1 | Release 1.5 ECO 1 | Source |
|---|---|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | 1000 | 1000 | sign-off bench |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | 13 | 13 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (release run) | 28 of 30, 19 of 20 | sign-off mutants (the ECO's on the patched RTL) |
| Coverage, lines and branches | 90% | 98.8%, 98.8% | 98.8%, 98.8% | 98.8%, 98.8% | sign-off coverage |
| Cells | about 50,000 placed, an estimate (limit 100,000) | 48,408 synthesized, 62,444 placed (1,541 spares) | 62,444 placed, 24 spares wired | 62,444 placed, the same 24 spares | sign-off size, placement |
| Cells' power on the workload, TT | at most 40.0 mW | 37.1 mW | 37.2 mW | 37.1 mW | sign-off power |
| Power on the workload, TT | at most 145.2 mW | 135.6 mW | 135.6 mW | 135.6 mW | sign-off power |
| Setup slack, func400 SS / TT / FF | at least 0 | +20.3 / +123.8 / +174.6 ps | +15.0 / +123.8 / +174.0 ps | +12.3 / +125.0 / +175.1 ps | sign-off slack |
| Setup slack, func200 SS, shift SS, capture SS | at least 0 | +354.6, +594.7, +594.7 ps | +354.8, +594.2, +594.2 ps | +353.7, +593.9, +593.9 ps | sign-off slack |
| Hold slack, worst FF and worst SS | at least 0 | +9.4 ps (FF), +35.1 ps (SS) | +9.4 ps (FF), +35.1 ps (SS) | +9.4 ps (FF), +35.1 ps (SS) | sign-off slack, every mode |
| Clock insertion and skew, SS; replay_clk against the port registers | 380 ps, 80 ps; 30 ps | 303.9 ps, 44.0 ps; +6.8 ps SS, +2.4 ps FF | the base's tree | the base's tree | own clock check |
| Port registers about their mean, clk400 SS; clock pin slew, TT | 40 ps; 60 ps | 8.2 ps; 36.1 ps | 8.2 ps; 36.1 ps | 8.2 ps; 36.1 ps | sign-off clocks |
| Utilization after routing | own band 55% to 57% | 56.43% | 56.43% | 56.43% | own utilization check |
| Hold buffers | no more than 3,404 unless each added group's cause is given | 4,518, each added group's cause given (Hold buffers in release 1.4) | 4,518, none added | 4,518, none added | scripts/repair_census.py |
| SLVT share; static IR drop | at most 28%; 3% per rail | 3.45%; 1.59% | 3.45%; 1.59% | 3.45%; 1.59% | own SLVT check, sign-off ir |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes, 0 | 0, 0 beyond stock classes, 0 | 0, 0 beyond stock classes (56,203 stock markers, the base's same list), 0 | sign-off routing, drc, lvs |
| Mux simulations: no delays; routed clock path with SDF, steady low phase at replay_clk SS / FF | none under 400 ps; no shorter than release 1.0 | 400 ps; 377.2 / 386.8 ps | the same | 400 ps; 377.2 / 386.8 ps | mux and timed mux simulations |
| Scan shift; capture simulation, 4 patterns | every chain flushes; no mismatch | 16 of 16; 0 mismatches | 16 of 16; 0 against the patched RTL | 16 of 16; 0 against the patched RTL | own scan and capture simulations |
| Frozen: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most 91 | not an ECO | 0, 0, 0, 0; 91 | 0, 0, 0, 0; 91; V3 to M9 unchanged | sign-off frozen and goals |
| Masks changed from the base | nothing above M4 and V3 | not an ECO | 12: M2 to M7, V1 to V6 | 4: V1, M2, V2, M3 | scripts/gds_layer_diff.py, sign-off frozen layers |
| Equivalence with the patched RTL | proved | not an ECO | sign-off equiv; our two-step proof, both equivalent | sign-off equiv; our two-step proof, both equivalent | sign-off equiv, make eco-equivalence |
| Hand-off views: resolved constraints; views alone | within 0.1 ps; no negative slack | not the product | 0 of 533,576 differ; hold +9.39 ps FF, setup +10.55 ps SS | 0 of 533,576 differ; hold +9.37 ps FF, setup +7.91 ps SS | make handoff |
| Die, core | die at most 42,480 um2, 1.3:1 | 232.79 x 179.28 um, core 228.47 x 174.96 um | the same | the same | sign-off goals, placement |

Open items, each with its reason:

- M1 is not in sign-off's frozen layers, since that check counts each V1 via's landing as M1; our GDS comparison holds the M1 mask (run record ECO 1 on the lower masks).
- ECO 1's func400 setup at SS is +12.3 ps (release 1.4's ECO 1 +15.0, the base +20.3), on the zero-length decode through the spare twin, whose new net now runs on M2 and M3 only.
- The ECO route does not count its markers at the taps, where the scratch layout cuts its own net's wire (design review L2); sign-off's routing and DRC checks judge the finished layout, and no own DRC comparison was written.
- Hold buffers stay 4,518 against 3,404 in the base, which release 1.5 does not change; every added group now has its cause, and the fix for the ring write registers is written down, not applied (Hold buffers in release 1.4).
- The timed mux simulation's steady low phase at replay_clk is 386.8 ps at FF, 2.2 ps under release 1.0's 389.0; not traced.
- The spare flop has no scan input (design review K6); ECO 1 adds no state.
- The global route of the base ends with 1 gcell edge over capacity; the router leaves none.
- The capture simulation runs four random patterns with rst_n high, with no fault list, pattern generator or coverage figure.
- The hand-off views read the AXI inputs' worst hold at FF slightly above sign-off; the cause was not found.
- Three mutants survive, with their reasons in the testbench notes (Mutants).
- A source edge inside the mux gate latch's window while rst_n falls can leave a short replay_clk pulse within 0.6 ns of the fall, which the specification allows; release 1.4's and 1.5's timed runs were not counted for it.

Known limits of these figures: the fakeram views are typical only (derated 10%), so paths
and power through the macros are estimates; the DRC deck runs on 87 of the die's 432
windows, as sign-off draws them; the scan shift simulation checks connection and polarity,
not timing; the slot protocol's deep write queues are checked in an abstract queue model.

## Building

The tools the project needs are the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS counts), Verilator, Yosys, OpenROAD and KLayout, and the team's
synthesis, layout, simulation and equivalence tools listed in the [Tools](tools/README.rst) notes.
Every product goes under `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything CI runs, ECO 1's function checks and early sign-off on its synthesis among them |
| `make test` | Bench at both slot sizes, four-state check, unit benches, mux simulation and its faults |
| `make sim`, `make sim64` | The bench in the RTL simulator at 32 and 64 slots |
| `make synth` | Synthesis at the slow corner |
| `make resize`, `make cts`, `make signoff-flow` | The layout through placement, through the tree, or to GDS |
| `make own-checks` | Utilization, SLVT share, clock insertion and skew, scan shift, the capture simulation and the spare report on the layout |
| `make mux-timed`, `make mux-timed-bad` | The mux simulation on the routed clock path with SDF at SS and FF, and its faults |
| `make eco-src`, `make eco-sim`, `make eco-synth`, `make eco-layout` | ECO 1: the patched copy under build/eco/src, its bench, its synthesis, and its layout on the base's routed database |
| `make eco-signoff` | ECO 1 after the base: digest of the base, the cut and branch check and its refused inputs, both proofs of equivalence, rerouted nets, masks, own checks and timed mux on its layout, then its sign-off |
| `make handoff` | GDS, LEF, DEF, database, netlist, one SPEF, Liberty for four modes at SS and FF, and resolved constraints by mode under build/handoff from ECO 1's layout, with the check that the constraints time as the project's own and that the views alone give no negative slack |
| `make model` | The Murphi models of the slot protocol (outside CI, needs rumur) |
| `make signoff` | The whole flow from a clean checkout, the own checks, both mux simulations, then the sign-off command, for the base and then for ECO 1 |
