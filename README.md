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

**Release 1.4 at commit 281c9c1: the base layout with spare cells and ECO 1, a metal-only
change on it, each signed off in all four modes.** Release 1.4 freezes release 1.3's RTL,
which the specification's lock now holds, and adds 1,541 spare cells in 67 clusters to
the base layout (plan, Floorplan, Spare cells). ECO 1 then makes ZERO_COUNT and
LATE_COUNT stop at 0xFFFF and INFO's version read 2 (interface specification, Layout
revisions) by wiring 24 of those spares on the base's routed database and rerouting the
91 nets that the change touches (plan, Floorplan, ECO 1). Its RTL, reference model and
bench changes are patches in eco/eco1 that make applies to a copy; its own configuration,
signoff/replay_engine_eco1.toml, has a frozen table that starts from the base's final
layout and goals of no cell added, removed, moved or resized. ECO 1's layout is the
product of the release, and `make handoff` writes its views.

On a fresh clone of commit 69d010e with an empty build folder and an empty HOME, `make
signoff SIGNOFF_ARGS=--record` built the base to GDS and ended SIGNOFF PASS for it (28
checks passed, six not applicable), then built ECO 1 on it. ECO 1's sign-off there passed every check but mutants, which stopped before its first mutant on the sign-off command's own error (``Text file busy`` when starting a bench), and the run recorded its figures at 281c9c1. The own checks, the
capture simulation, both mux simulations and the spare report passed on both layouts,
both proofs of ECO 1's equivalence passed, the rerouted-net and mask checks passed and
failed their bad inputs. At 281c9c1 in the same folder, `signoff run --release` ended SIGNOFF PASS with release true and nothing open for ECO 1 (30 checks passed, its mutants among them) and for the base (29 passed), and `make handoff` built ECO 1's views and its check passed. CI passed on a clean clone of 69d010e (21 minutes).
The runs are in Release 1.4 runs, Spare cells for release 1.4, ECO 1, Hold buffers in
release 1.4 and Clock skew of release 1.3 under [runs/](runs/).

Release 1.3 stays at commit d6166d6, release 1.2 at 02ac121, release 1.1 at 895480c and
release 1.0 at 9d0de62. `git checkout` of one of them and `make signoff` in an empty build
folder rebuild that release's layout and run its sign-off, as the Release notes describe.
Each keeps the limits file that was locked at its time. Release 1.3's lock check passes
only while the lock holds nothing that it lacks, and today's lock also holds rtl/ and the
ECO's limits, which release 1.3 does not have, so its lock check fails; its figures
stand in its column below and in the Release notes. The figures of releases 1.0 to 1.2
have moved to the Release notes.

Every figure below comes from the release's `make signoff` unless it names another run.

| Target | Specification | Release 1.3 | Release 1.4 base | Release 1.4 ECO 1 | Source |
|---|---|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | 1000 | 1000 | sign-off bench |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | 13 | 13 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control; the base's from release 1.4 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (release run) | sign-off mutants (the ECO's on the patched RTL) |
| Coverage, lines and branches | 90% | 98.8%, 98.8% | 98.8%, 98.8% | 98.8%, 98.8% | sign-off coverage |
| Cells | about 50,000 placed, an estimate (limit 100,000) | 48,408 synthesized, 59,078 placed | 48,408 synthesized, 62,444 placed (1,541 spares) | 62,444 placed, the same cells; the patched RTL synthesizes to 48,168 | sign-off size, placement |
| Spares | none given | none | 67 clusters, 1,541 cells, 153.4 um2 (1.44% of the cells' area) | the base's; 24 wired: eleven OR4, three OR2, two each of AND4, AND2, BUFx2 and INVx1, one NAND3 and one NOR2 | flow spare stage, scripts/spare_report.py |
| Cells' power on the workload, TT | at most 40.0 mW | 37.2 mW | 37.1 mW | 37.2 mW | sign-off power |
| Power on the workload, TT | at most 145.2 mW | 135.6 mW | 135.6 mW | 135.6 mW | sign-off power |
| Setup slack, func400 SS / TT / FF | at least 0 | +12.7 / +122.2 / +177.5 ps | +20.3 / +123.8 / +174.6 ps | +15.0 / +123.8 / +174.0 ps | sign-off slack |
| Setup slack, func200 SS, shift SS, capture SS | at least 0 | +347.0, +599.6, +599.6 ps | +354.6, +594.7, +594.7 ps | +354.8, +594.2, +594.2 ps | sign-off slack |
| Hold slack, worst FF and worst SS | at least 0 | +9.8 ps (FF), +36.1 ps (SS) | +9.4 ps (FF), +35.1 ps (SS) | +9.4 ps (FF), +35.1 ps (SS) | sign-off slack, every mode |
| Clock insertion and skew, SS, registers and macros | 380 ps, 80 ps | 305.9 ps, 58.5 ps (func400) | 303.9 ps, 44.0 ps (func400; func200 303.5, 44.0) | the same (clock tree unchanged) | own clock check |
| replay_clk against the port registers' mean | 30 ps | +2.0 ps SS, -1.7 ps FF | +6.8 ps SS, +2.4 ps FF | the same | own clock check |
| Port registers about their mean, clk400 SS | 40 ps | 11.7 ps | 8.2 ps | 8.2 ps | sign-off clocks |
| Clock pin slew, TT | 60 ps | 37.0 ps | 36.1 ps | 36.1 ps | sign-off clocks |
| Utilization after routing | own band 55% to 57% | 55.88% | 56.43% | 56.43% | own utilization check |
| Hold buffers | no more than 3,404 unless each added group's cause is given | 3,404 | 4,518 (open: causes in Hold buffers in release 1.4, none found for the ring write registers' 213 new chains) | 4,518, none added | scripts/repair_census.py |
| SLVT share | at most 28% | 3.77% | 3.45% | 3.45% | own SLVT check |
| Static IR drop | 3% per rail | 1.48% | 1.59% | 1.59% | sign-off ir |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes, 0 | 0, 0 beyond stock classes, 0 | 0, 0 beyond stock classes, 0 | sign-off routing, drc, lvs |
| Global route, gcell edges over capacity after repair | no worse than release 1.3 | 2 | 1 | the base's; the ECO routes 91 nets in its own scratch route | flow groute log |
| Mux pulses, no delays | none under 400 ps | shortest 400 ps | shortest 400 ps | the same RTL | mux simulation |
| Mux pulses, routed clock path with SDF, steady low phase at SS / FF | no shorter than release 1.0 | 395.5 / 398.8 ps at the mux output, 380.7 / 390.6 ps at replay_clk | 395.5 / 398.9 ps at the mux output, 377.2 / 386.8 ps at replay_clk (open: 2.2 ps under release 1.0's 389.0 at FF) | the same | timed mux simulation |
| Scan shift, 16 chains | every chain flushes | 16 of 16 | 16 of 16 | 16 of 16 | own scan simulation |
| Capture simulation, 4 patterns, no delays and SDF at SS and FF | no mismatch, every X explained | 0 mismatches | 0 mismatches of 15,788 flops in each pattern, 67 spare flops left out | 0 mismatches against the patched RTL | own capture simulation (the ECO's against the patched RTL) |
| Frozen: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most 91 | not an ECO | not an ECO | 0, 0, 0, 0; 91 | sign-off frozen and goals |
| Masks changed from the base | as few metal and via masks as the router allows | not an ECO | not an ECO | M2 to M7 and V1 to V6 (above M4 only wiring removed) | scripts/gds_layer_diff.py |
| Equivalence with the patched RTL | proved | not an ECO | not an ECO | sign-off equiv pass; eqcheck: patched synthesis against the patched RTL and the ECO's netlist against that synthesis, both EQUIVALENT | sign-off equiv, make eco-equivalence |
| Hand-off views, resolved constraints and views alone | within 0.1 ps, no negative slack | 0 of 533,576 differ; hold +9.78, setup +14.44 ps | not the product | 0 of 533,576 differ; views alone no negative slack: hold +9.39 ps at FF, setup +10.55 ps at SS; capture +594.28 and +9.39 ps | hand-off check (make handoff) |
| Die, core | die at most 42,480 um2, 1.3:1 | 232.79 x 179.28 um (41,735 um2), core 228.47 x 174.96 um | the same | the same | sign-off goals, placement |

Power on the workload by group, in mW at TT (sign-off's per-instance power of each
release's `make signoff`, summed by scripts/power_groups.py). The spares' leakage is in the
base's and the ECO's figures.

| Group | Release 1.3 | Release 1.4 base | Release 1.4 ECO 1 |
|---|---|---|---|
| Registers (15,821 flops, and 67 spare flops from release 1.4) | 19.5 | 19.3 | 19.3 |
| Clock network (tree, clock gates, clock port buffers) | 6.6 | 6.5 | 6.5 |
| Repair and port buffers | 5.8 | 6.1 | 6.1 |
| Other logic | 5.3 | 5.2 | 5.2 |
| Cells | 37.2 | 37.1 | 37.2 |
| Macros (31.5 from their views, 67.0 stated by the specification) | 98.5 | 98.5 | 98.5 |
| Block | 135.6 | 135.6 | 135.6 |

Open items, each with its reason:

- Hold buffers rose from 3,404 to 4,518 in the base. The spares moved 3,104 cells by at
  most 1.35 um in the legal placement, and the tree came out with another shape. The
  record Hold buffers in release 1.4 gives the causes found: the ring macros are clocked
  8.5 to 25.5 ps later against their write registers (wd_in and macro inputs), the beat
  queue's entry gates hang one level higher, so the global route's repair pads more hops,
  and more scan hops cross leaf nets. The 213 new chains into the ring's write registers
  (bank_word) have no cause found, so this target is open for that group. ECO 1 adds no
  buffer.
- In the timed mux simulation the steady low phase at replay_clk is 386.8 ps at FF,
  2.2 ps under release 1.0's 389.0 ps (377.2 ps at SS, above release 1.0's 376.0). The
  simulation's own rule, each node's steady width less 1 ps, passes, and the simulation
  without delays holds 400 ps. The replay_clk buffer chain was rebuilt with the tree; the
  cause of the 2 ps was not traced.
- ECO 1 changes 12 masks, M2 to M7 and V1 to V6. Its new wiring lies on M2 to M4; M5 to M7
  and V4 to V6 change only where touched nets lose their old wiring. Keeping them would
  need the nets that only gain a pin to keep their wiring and get a branch, which the
  router does not do alone; that was not tried.
- ECO 1's func400 setup at SS is +15.0 ps against the base's +20.3 ps, on the zero-length
  decode into ZERO_COUNT, which now passes a spare twin of its last OR4.
- The spare flop has no scan input (design review K6): a change that uses it as a state
  bit must relink a chain by metal or list the bit as unscanned. ECO 1 adds no state.
- The global route ends with 1 gcell edge over capacity, one less than release 1.3; the
  router leaves none.
- ECO 1's record run failed its mutant check on the sign-off command's own error
  (``Text file busy`` when starting a bench, before any mutant ran); the release run at 281c9c1 then ran them: 28 of 30 and 19 of 20 caught, the three survivors of the base. The error was not seen again, and its cause inside the command was not looked for.
- The capture simulation compares four random patterns, with no fault list and no
  coverage figure; no pattern generator was run on the block, and the macros and the
  unscanned acknowledge and synchronizer flops are unknowns to one (plan, Test,
  Stuck-at capture). It runs with rst_n high only. At-speed capture is not offered.
- With the same SPEF, the hand-off views read the AXI inputs' worst hold at FF slightly
  above sign-off (1.4 ps in release 1.2). The cause was not found.
- Three mutants survive, with their reasons in the testbench notes (Mutants). The
  pacer's entry 3 is never loaded, because at most three packets wait between the
  pacing gate and the port. That bound was seen by a probe, not proved.
- A source edge that meets a mux enable inside the gate latch's setup and hold window
  while rst_n falls can leave a short pulse on replay_clk within 0.6 ns of the fall. The
  specification allows it, because the same fall resets every replay flop (plan,
  Clocking). The timed mux run of release 1.3 saw 6 timing checks of the rate mux fire
  while rst_n was low, in 4 of its 10 runs, one of them at a clock gate; release 1.4's
  runs were not counted.
- CI took 21 minutes on 69d010e, over its 20-minute aim, since it now runs ECO 1's
  function checks and early sign-off beside the base's.

Known limits of these figures:

- Figures that rest on the fakeram views are estimates, because the views are typical
  only (derated 10%), and the macros' power is their views' own plus the
  specification's stated figure.
- The DRC deck ran on 87 of the die's 432 windows in the release 1.2, 1.3 and 1.4 runs (95 of 475 in release 1.1), as sign-off draws them.
- The scan shift simulation checks connection and polarity, not timing.
- The slot protocol's deep write queues are checked in an abstract queue model. The
  cycle-accurate pipeline model's runs stay at one waiting write (Slot protocol models).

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
| `make eco-signoff` | ECO 1 after the base: digest of the base, both proofs of equivalence, rerouted nets, masks, own checks and timed mux on its layout, then its sign-off |
| `make handoff` | GDS, LEF, DEF, database, netlist, one SPEF, Liberty for four modes at SS and FF, and resolved constraints by mode under build/handoff from ECO 1's layout, with the check that the constraints time as the project's own and that the views alone give no negative slack |
| `make model` | The Murphi models of the slot protocol (outside CI, needs rumur) |
| `make signoff` | The whole flow from a clean checkout, the own checks, both mux simulations, then the sign-off command, for the base and then for ECO 1 |
