# Replay engine

The replay engine plays one 400GbE port's recorded traffic out of an HBM staging tier.
It prefetches 512-byte blocks over an AXI4 read port into a 32 KB ring of eight SRAM
macros, releases them in stream order, parses the capture records that run through them
and sends each packet on a 320-bit MAC client bus at the time its timestamp gives. Software
drives it over an AHB-Lite slave. A glitch-free mux selects a 1.25 GHz or 625 MHz replay
clock. The block is one flat level, `replay_engine`, on ASAP7, with about 48,000 cells and
nine macros, and it is signed off in the modes func400, func200 and shift.

![Routed layout](runs/layout_routed.png)

The specification is the [Replay engine plan](doc/plan.rst) with the
[Replay engine interface](doc/interface.rst) (ports, registers and behaviour). The
[Design review](doc/design_review.rst) keeps the review's findings and their tests, the
[Integration notes](doc/integration.rst) tell a chip team how to place, connect and time
the block, the [Release notes](doc/release.rst) list what each release holds, and the
run records are in [runs/](runs/).

## Status

**Release 1.1, signed off, at commit 895480c.** Release 1.1 gates the clock of five rarely
loaded register groups (51 clock gates, plan, Clocking) and brings the cells' power on the
sign-off workload from 55.0 mW to 40.0 mW, 27% less, with every target of release 1.0
held. On a fresh clone of commit 36b0781 with an empty build folder and an empty HOME,
`make signoff SIGNOFF_ARGS=--record` rebuilt the layout from the RTL and ended SIGNOFF
PASS (28 checks passed, six not applicable, record among them since the run wrote the
figures, signoff/pending empty), with the own
checks and both mux simulations passing before it. Commit 895480c adds the figures that
run recorded (runs/signoff.csv) and nothing else. `make handoff` then built every view
and its check passed, and `signoff run signoff/replay_engine.toml --release` ended
SIGNOFF PASS with nothing open (29 passed, 38 minutes). CI (.ci/run with an empty HOME)
passed on a clean clone of 895480c. The runs are recorded in Release 1.1 runs under
[runs/](runs/), and later commits change documents and run records only. The power work
is in the run records Power baseline of release 1.0 and Power recovery for release 1.1.

Release 1.0 stays at commit 9d0de62. `git checkout 9d0de62` and `make signoff` in an
empty build folder rebuild it (layout E) and its sign-off, as its notes (Release notes)
describe.

Every figure below comes from the release's `make signoff` unless it names another run.

| Target | Specification | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | 1000 | sign-off bench |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | 13 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 98.8%, 98.8% | 98.8%, 98.8% | sign-off coverage |
| Cells | about 50,000 placed, an estimate (limit 100,000) | 59,014 synthesized, 72,508 placed | 48,408 synthesized, 65,417 placed, at 32 ring slots | sign-off size, placement |
| Cells' power on the workload, TT | at most 46.7 mW (15% under release 1.0) | 55.0 mW | 40.0 mW | sign-off power |
| Power on the workload, TT | at most 145.2 mW | 153.5 mW (98.5 mW in the macros) | 138.4 mW (98.5 mW in the macros) | sign-off power |
| Setup slack, func400 SS / TT / FF | at least 0 | +17.6 / +134.0 / +180.3 ps | +17.7 / +132.3 / +186.7 ps | sign-off slack |
| Setup slack, func200 SS | at least 0 | +376.2 ps | +367.5 ps | sign-off slack |
| Setup slack, shift SS | at least 0 | +580.4 ps | +587.1 ps | sign-off slack |
| Hold slack, worst mode and corner | at least 0 | +8.9 ps (FF) | +4.7 ps (FF) | sign-off slack |
| Clock insertion, SS | 380 ps | 295.9 ps func400, 295.4 ps func200 | 304.3 ps func400, 304.7 ps func200 | own clock check |
| Clock skew, SS / FF | 80 ps | 28.3 / 26.0 ps | 24.2 / 18.6 ps | own clock check |
| Port registers about their mean, SS | 40 ps (clk400), 80 ps (clk200) | 11.7 ps | 10.5 ps | sign-off clocks |
| replay_clk against the port registers' mean | 30 ps | -1.2 ps SS, -4.4 ps FF | +8.4 ps SS, +3.6 ps FF | own clock check |
| Clock pin slew, TT | 60 ps | 50.3 ps | 27.0 ps | sign-off clocks |
| Utilization after routing | 56% (own check's band 53% to 57%) | 55.00% | 53.01% | own utilization check |
| SLVT share | at most 28% | 3.76% | 4.10% | own SLVT check |
| Static IR drop | 3% per rail | 1.83% | 1.95% | sign-off ir |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes, 0 | 0, 0 beyond stock classes, 0 | sign-off routing, drc, lvs |
| Mux pulses, 20 switches each way, no delays | none under 400 ps | shortest 400 ps | shortest 400 ps | mux simulation |
| Mux pulses, routed clock path with SDF, steady low phase at SS / FF | no shorter than release 1.0 | 393.7 / 398.7 ps at the mux output, 376.0 / 389.0 ps at replay_clk | 395.5 / 399.0 ps at the mux output, 377.3 / 389.9 ps at replay_clk | timed mux simulation |
| Scan shift, 16 chains | every chain flushes | 16 of 16 | 16 of 16 | own scan simulation |
| Resolved constraints against the project's, every mode at SS and FF | within 0.1 ps | 0 of 399,840 endpoint slacks differ | 0 of 400,452 endpoint slacks differ | hand-off check (make handoff) |
| Die, core | at most 44,820 um2, 1.3:1 | 241.27 x 185.76 um, core 236.95 x 181.44 um | the same | sign-off goals, placement |

Power on the workload by group, in mW at TT (sign-off's per-instance power of each
release's `make signoff`, summed by scripts/power_groups.py):

| Group | Release 1.0 | Release 1.1 |
|---|---|---|
| Registers (15,821 flops) | 28.9 | 19.2 |
| Clock network (tree, clock gates, clock port buffers) | 10.6 | 8.0 |
| Repair and port buffers | 9.2 | 7.2 |
| Other logic | 6.3 | 5.5 |
| Cells | 55.0 | 40.0 |
| Macros (31.5 from their views, 67.0 stated by the specification) | 98.5 | 98.5 |
| Block | 153.5 | 138.4 |

Open items, each with its reason:

- The repair buffers. The gates changed what asks for hold buffers, and release 1.1 has
  8,301 of them against release 1.0's 4,671, most at scan inputs between flops of
  different gate branches. Two fixes at their causes worked in trial layouts (scan
  chains ordered by gate branch, 2,935 fewer, and macros clocked 50 ps ahead of their
  leaves with scan_clk delayed at the hclk test mux, 2,605 fewer), but each takes the
  fixed outline's utilization under the own check's 53% floor (52.79% and 52.66%), so
  neither is in the release (Power recovery for release 1.1).
- The cells leak more than in release 1.0 (54.2 against 41.3 uW at TT, 374 against 303
  uW at SS), because the gated branches added SLVT clock buffers. The Vt recovery after
  the ECO took 8% off.
- In the timed mux simulation the clock path passes a rising edge a little faster than a
  falling one, so the steady 400G low phase is 395.5 ps at the mux output and 377.3 ps
  at replay_clk at SS. No pulse is shorter than its node's steady width by more than
  1 ps, and the simulation without delays holds the strict 400 ps, but the timed run
  does not show 400 ps.
- Three mutants survive, with their reasons in the testbench notes (Mutants). The
  pacer's entry 3 is never loaded, because at most three packets wait between the
  pacing gate and the port. That bound was seen by a probe, not proved.
- A source edge that meets a mux enable inside the gate latch's setup and hold window
  while rst_n falls can leave a short pulse on replay_clk within 0.6 ns of the fall. The
  specification allows it, because the same fall resets every replay flop (plan,
  Clocking). The timed mux run of the release saw 6 timing checks of the rate mux fire
  while rst_n was low, in 5 of its 10 runs (SS and FF, seeds 1 to 5), 2 of them at a
  gate latch, and the cell models do not turn such a hit into a short pulse, so it is
  not simulated.
- The block's SPEF reads the AXI inputs' hold at FF about 6 ps worse than sign-off's
  extraction. Timed one corner a session with it, the hand-off check reads -1.17 ps
  (func200) and -0.63 ps (func400) at axi_rdata into beat_data, where sign-off gives
  +4.7 ps at worst. In release 1.0 the two were 0.4 ps apart. The cause was not found,
  and the chip should time these ports with its own extraction (Integration notes).
- Capture (test_mode high, scan_en low) runs the register gates on their functional
  enables and is neither timed as a mode nor simulated.

Known limits of these figures:

- Figures that rest on the fakeram views are estimates, because the views are typical
  only (derated 10%), and the macros' power is their views' own plus the
  specification's stated figure.
- The DRC deck ran on 95 of the die's 475 windows, as sign-off draws them.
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
| `make own-checks` | Utilization, SLVT share, clock insertion and skew, scan shift on the layout |
| `make mux-timed`, `make mux-timed-bad` | The mux simulation on the routed clock path with SDF at SS and FF, and its faults |
| `make handoff` | GDS, LEF, DEF, database, netlist, one SPEF, Liberty for three modes at SS and FF, and resolved constraints by mode under build/handoff, with the check that the constraints time as the project's own |
| `make model` | The Murphi models of the slot protocol (outside CI, needs rumur) |
| `make signoff` | The whole flow from a clean checkout, the own checks, both mux simulations, then the sign-off command |
