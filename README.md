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

**Release 1.3, signed off, at commit d6166d6.** Release 1.3 keeps release 1.2's RTL,
netlist and outline. It adds stuck-at capture as a fourth mode (plan, Test, Stuck-at
capture): constraints/replay_engine_capture.sdc times the crossings between hclk and the
replay domain as the one scan_clk that they are in capture, the flow repairs it with the
other three modes on one routed database, the hand-off has its Liberty at SS and FF and
its resolved constraints, and a capture simulation on the routed netlist compares every
captured flop with the RTL. The ring row's rows between the macro pairs are cut and
global placement runs at a lower density with the west edge capped (plan, Floorplan, Ring
row routing), which takes the global route from 296 gcell edges over capacity to 2. On a
fresh clone of commit ba31f3f with an empty build folder and an empty HOME, `make signoff
SIGNOFF_ARGS=--record` rebuilt the layout from the RTL and ended SIGNOFF PASS (28 checks
passed, six not applicable, record among them since the run wrote the figures), with the
own checks, the capture simulation and both mux simulations passing before it. Commit
d6166d6 adds the figures that run recorded; the commits between ba31f3f and d6166d6 add a
run record and a report script and target (scan_en's arrival) that no check or layout
stage reads. `make handoff` then built every view, capture's among them, and its check passed, and `make handoff-check-bad` failed all three bad inputs. `signoff run signoff/replay_engine.toml --release` at d6166d6 in the same folder ended SIGNOFF PASS with release true and nothing open, and CI passed on a clean clone of ba31f3f. Later commits change documents and run records only. The runs are recorded in Release 1.3 runs, Capture mode for release 1.3, Ring
row routing for release 1.3 and Setup at TT and FF in func400 under [runs/](runs/).

Release 1.2 stays at commit 02ac121, release 1.1 at 895480c and release 1.0 at 9d0de62.
`git checkout` of one of them and `make signoff` in an empty build folder rebuild that
release's layout and run its sign-off, as the Release notes describe. Each keeps the
limits file that was locked at its time, so against today's locked limits its lock check
fails: release 1.2's limits give scan_clk and the scan ports to shift alone (today's add
capture), and releases 1.0 and 1.1 also predate the die goal of 42,480 um2, which their
44,819 um2 die would miss.

Every figure below comes from the release's `make signoff` unless it names another run.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | 1000 | 1000 | 1000 | sign-off bench |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | 13 | 13 | 13 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 98.8%, 98.8% | 98.8%, 98.8% | 98.8%, 98.8% | 98.8%, 98.8% | sign-off coverage |
| Cells | about 50,000 placed, an estimate (limit 100,000) | 59,014 synthesized, 72,508 placed | 48,408 synthesized, 65,417 placed | 48,408 synthesized, 60,997 placed | 48,408 synthesized, 59,078 placed | sign-off size, placement |
| Cells' power on the workload, TT | at most 46.7 mW for release 1.1, at most release 1.1's 40.0 mW from release 1.2 | 55.0 mW | 40.0 mW | 39.1 mW | 37.2 mW | sign-off power |
| Power on the workload, TT | at most 145.2 mW | 153.5 mW (98.5 mW in the macros) | 138.4 mW (98.5 mW in the macros) | 137.6 mW (98.5 mW in the macros) | 135.6 mW (98.5 mW in the macros) | sign-off power |
| Setup slack, func400 SS / TT / FF | at least 0 | +17.6 / +134.0 / +180.3 ps | +17.7 / +132.3 / +186.7 ps | +19.7 / +117.9 / +166.1 ps | +12.7 / +122.2 / +177.5 ps | sign-off slack |
| Setup slack, func200 SS | at least 0 | +376.2 ps | +367.5 ps | +355.2 ps | +347.0 ps | sign-off slack |
| Setup slack, shift SS | at least 0 | +580.4 ps | +587.1 ps | +587.0 ps | +599.6 ps | sign-off slack |
| Capture mode, setup SS and hold FF | at least 0 | not a mode | not a mode | not a mode | +599.6 ps, +9.8 ps | sign-off slack |
| Hold slack, worst mode and corner | at least 0 | +8.9 ps (FF) | +4.7 ps (FF) | +10.1 ps (FF) | +9.8 ps (FF, every mode) | sign-off slack |
| Clock insertion, SS | 380 ps | 295.9 ps func400, 295.4 ps func200 | 304.3 ps func400, 304.7 ps func200 | 294.3 ps func400, 294.8 ps func200 | 305.9 ps func400, 304.8 ps func200 | own clock check |
| Clock skew, registers and macros, SS / FF | 80 ps | 28.3 / 26.0 ps | 24.2 / 18.6 ps | 49.7 / 31.1 ps (macros clocked ahead) | 58.5 / 32.7 ps | own clock check |
| Port registers about their mean, SS | 40 ps (clk400), 80 ps (clk200) | 11.7 ps | 10.5 ps | 14.0 ps | 11.7 ps | sign-off clocks |
| replay_clk against the port registers' mean | 30 ps | -1.2 ps SS, -4.4 ps FF | +8.4 ps SS, +3.6 ps FF | +10.3 ps SS, +5.9 ps FF | +2.0 ps SS, -1.7 ps FF | own clock check |
| Clock pin slew, TT | 60 ps | 50.3 ps | 27.0 ps | 37.8 ps | 37.0 ps | sign-off clocks |
| Utilization after routing | 56% (own check's band 55% to 57% from release 1.2, 53% to 57% before) | 55.00% | 53.01% | 56.04% | 55.88% | own utilization check |
| Hold buffers | none given | 4,671 | 8,301 | 3,476 | 3,404 | scripts/repair_census.py |
| SLVT share | at most 28% | 3.76% | 4.10% | 4.06% | 3.77% | own SLVT check |
| Static IR drop | 3% per rail | 1.83% | 1.95% | 1.59% | 1.48% | sign-off ir |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes, 0 | 0, 0 beyond stock classes, 0 | 0, 0 beyond stock classes, 0 | 0, 0 beyond stock classes, 0 | sign-off routing, drc, lvs |
| Global route, gcell edges over capacity after repair | 0 from release 1.3 | not recorded | 54 | 296 | 2 (open) | flow groute log, scripts/congestion_map.py |
| Mux pulses, 20 switches each way, no delays | none under 400 ps | shortest 400 ps | shortest 400 ps | shortest 400 ps | shortest 400 ps | mux simulation |
| Mux pulses, routed clock path with SDF, steady low phase at SS / FF | no shorter than release 1.0 | 393.7 / 398.7 ps at the mux output, 376.0 / 389.0 ps at replay_clk | 395.5 / 399.0 ps at the mux output, 377.3 / 389.9 ps at replay_clk | 395.5 / 399.0 ps at the mux output, 380.4 / 389.0 ps at replay_clk | 395.5 / 398.8 ps at the mux output, 380.7 / 390.6 ps at replay_clk | timed mux simulation |
| Scan shift, 16 chains | every chain flushes | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | own scan simulation |
| Capture simulation against the RTL, 4 patterns, no delays and SDF at SS and FF | no mismatch, every X explained | not run | not run | not run | 0 mismatches of 15,788 flops in each pattern | own capture simulation |
| Resolved constraints against the project's, every mode at SS and FF | within 0.1 ps | 0 of 399,840 endpoint slacks differ | 0 of 400,452 endpoint slacks differ | 0 of 400,452 endpoint slacks differ | 0 of 533,576 endpoint slacks differ (four modes) | hand-off check (make handoff) |
| Hand-off views timed alone, one corner a session | no negative slack | not checked | not checked (AXI hold at FF -1.17 ps on the block's SPEF) | no negative slack: hold +10.09 ps at FF, setup +19.41 ps at SS, AXI hold at FF +17.6 ps | no negative slack in four modes: hold +9.78 ps at FF, setup +14.44 ps at SS, capture +599.58 ps at SS and +9.78 ps at FF | hand-off check (make handoff) |
| Die, core | die at most 42,480 um2 from release 1.2 (44,820 before), 1.3:1 | 241.27 x 185.76 um, core 236.95 x 181.44 um | the same | 232.79 x 179.28 um (41,735 um2), core 228.47 x 174.96 um | the same as release 1.2 | sign-off goals, placement |

Power on the workload by group, in mW at TT (sign-off's per-instance power of each
release's `make signoff`, summed by scripts/power_groups.py):

| Group | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|
| Registers (15,821 flops) | 28.9 | 19.2 | 19.1 | 19.5 |
| Clock network (tree, clock gates, clock port buffers) | 10.6 | 8.0 | 6.8 | 6.6 |
| Repair and port buffers | 9.2 | 7.2 | 7.6 | 5.8 |
| Other logic | 6.3 | 5.5 | 5.6 | 5.3 |
| Cells | 55.0 | 40.0 | 39.1 | 37.2 |
| Macros (31.5 from their views, 67.0 stated by the specification) | 98.5 | 98.5 | 98.5 | 98.5 |
| Block | 153.5 | 138.4 | 137.6 | 135.6 |

Open items, each with its reason:

- The global route ends with 2 gcell edges over capacity, each one track over the
  adjusted capacity (one in lane 2's channel, one above the ring row), against 296 in
  release 1.2; the ring row's own 285 are gone. Eight layouts were tried (Ring row
  routing for release 1.3); each lever that moved cells out of one crowded spot moved them
  into another, and the last two edges were not cleared. The router ended with no
  violation.
- Setup at SS in func400 fell from +19.7 to +12.7 ps. The worst path is axi_rdata[404]
  into ingest's beat_data[404], whose data path carries a hold buffer (61.0 ps) that
  axi_rdata's minimum input delay of 0 asks for, against a fixed input delay of 440 ps.
  The same hold buffers set release 1.2's lower TT and FF setup (Setup at TT and FF in
  func400).
- 3,404 hold buffers remain: 1,523 load ingest's beat registers behind axi_rdata at the
  west edge, and most of the rest sit at the walker's beat queue and the scan hops.
- Skew at SS rose from 49.7 to 58.5 ps, inside the 80 ps limit; which sinks set it was not
  traced.
- The capture simulation compares four random patterns, with no fault list and no
  coverage figure; no pattern generator was run on the block, and the macros and the
  unscanned acknowledge and synchronizer flops are unknowns to one (plan, Test,
  Stuck-at capture). It runs with rst_n high only. At-speed capture is not offered.
- With the same SPEF, the hand-off views read the AXI inputs' worst hold at FF slightly
  above sign-off (1.4 ps in release 1.2). The cause was not found.
- In the timed mux simulation the clock path passes a rising edge a little faster than a
  falling one, so the steady 400G low phase is 395.5 ps at the mux output and 380.7 ps
  at replay_clk at SS. No pulse is shorter than its node's steady width by more than
  1 ps, and the simulation without delays holds the strict 400 ps, but the timed run
  does not show 400 ps.
- Three mutants survive, with their reasons in the testbench notes (Mutants). The
  pacer's entry 3 is never loaded, because at most three packets wait between the
  pacing gate and the port. That bound was seen by a probe, not proved.
- A source edge that meets a mux enable inside the gate latch's setup and hold window
  while rst_n falls can leave a short pulse on replay_clk within 0.6 ns of the fall. The
  specification allows it, because the same fall resets every replay flop (plan,
  Clocking). The timed mux run of release 1.3 saw 6 timing checks of the rate mux fire
  while rst_n was low, in 4 of its 10 runs, one of them at a clock gate, and the cell
  models do not turn such a hit into a short pulse, so it is not simulated.

Known limits of these figures:

- Figures that rest on the fakeram views are estimates, because the views are typical
  only (derated 10%), and the macros' power is their views' own plus the
  specification's stated figure.
- The DRC deck ran on 87 of the die's 432 windows in the release 1.2 and 1.3 runs (95 of 475 in release 1.1), as sign-off draws them.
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
| `make ci` | The test command: everything CI runs |
| `make test` | Bench at both slot sizes, four-state check, unit benches, mux simulation and its faults |
| `make sim`, `make sim64` | The bench in the RTL simulator at 32 and 64 slots |
| `make synth` | Synthesis at the slow corner |
| `make resize`, `make cts`, `make signoff-flow` | The layout through placement, through the tree, or to GDS |
| `make own-checks` | Utilization, SLVT share, clock insertion and skew, scan shift and the capture simulation on the layout |
| `make mux-timed`, `make mux-timed-bad` | The mux simulation on the routed clock path with SDF at SS and FF, and its faults |
| `make handoff` | GDS, LEF, DEF, database, netlist, one SPEF, Liberty for four modes at SS and FF, and resolved constraints by mode under build/handoff, with the check that the constraints time as the project's own and that the views alone give no negative slack |
| `make model` | The Murphi models of the slot protocol (outside CI, needs rumur) |
| `make signoff` | The whole flow from a clean checkout, the own checks, both mux simulations, then the sign-off command |
