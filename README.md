# Replay engine

The replay engine plays one 400GbE port's recorded traffic out of an HBM staging tier.
It prefetches 512-byte blocks over an AXI4 read port into a 32 KB ring of eight SRAM
macros, releases them in stream order, parses the capture records that run through them
and sends each packet on a 320-bit MAC client bus at the time its timestamp gives. Software
drives it over an AHB-Lite slave. A glitch-free mux selects a 1.25 GHz or 625 MHz replay
clock. The block is one flat level, `replay_engine`, on ASAP7, with about 60,000 cells and
nine macros, and it is signed off in the modes func400, func200 and shift.

![Routed layout](runs/layout_routed.png)

The specification is the [Replay engine plan](doc/plan.rst) with the
[Replay engine interface](doc/interface.rst) (ports, registers and behaviour). The
[Design review](doc/design_review.rst) keeps the review's findings and their tests, the
[Integration notes](doc/integration.rst) tell a chip team how to place, connect and time
the block, the [Release 1.0 notes](doc/release.rst) list what the release holds, and the
run records are in [runs/](runs/).

## Status

**Release 1.0, signed off, at commit 9d0de62.** On a fresh clone of that commit with an
empty build folder, `make signoff` rebuilt layout E of the frozen RTL (f32f383) and ended
SIGNOFF PASS (29 checks passed, five not applicable, signoff/pending empty), with the own
checks and both mux simulations passing before it. `make handoff` then built every view
and its constraints check passed, and `signoff run signoff/replay_engine.toml --release`
ended SIGNOFF PASS with nothing open (29 passed, 38 minutes). CI (.ci/run with an empty
HOME) passed on a clean clone of the same commit. The runs are recorded in Release 1.0 runs under [runs/](runs/), and
later commits change documents and run records only. Open items are listed below the
table. The layout's final DEF is the same as that of the third whole sign-off (commit
e844e59). The RTL stays frozen, and a later change needs a reason from a report, a
review or a failing test.

Every figure below comes from the release's `make signoff` (commit 9d0de62) unless it
names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | sign-off bench |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 98.8%, 98.8% | sign-off coverage |
| Cells | about 50,000 placed, an estimate (limit 100,000) | 59,014 synthesized, 72,508 placed, at 32 ring slots | sign-off size, placement |
| Setup slack, func400 SS / TT / FF | at least 0 | +17.6 / +134.0 / +180.3 ps | sign-off slack |
| Setup slack, func200 SS | at least 0 | +376.2 ps | sign-off slack |
| Setup slack, shift SS | at least 0 | +580.4 ps | sign-off slack |
| Hold slack, worst mode and corner | at least 0 | +8.9 ps (FF) | sign-off slack |
| Clock insertion, SS | 380 ps | 295.9 ps func400, 295.4 ps func200 | own clock check |
| Clock skew, SS / FF | 80 ps | 28.3 / 26.0 ps | own clock check |
| Port registers about their mean, SS | 40 ps (clk400), 80 ps (clk200) | 11.7 ps | sign-off clocks |
| replay_clk against the port registers' mean | 30 ps | -1.2 ps SS, -4.4 ps FF, both rates | own clock check |
| Clock pin slew, TT | 60 ps | 50.3 ps | sign-off clocks |
| Utilization after routing | 56% | 55.00% | own utilization check |
| SLVT share | at most 28% | 3.76% | own SLVT check |
| Static IR drop | 3% per rail | 1.83% | sign-off ir |
| Power on the workload, TT | reported | 153.5 mW (98.5 mW in the macros) | sign-off power |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes, 0 | sign-off routing, drc, lvs |
| Mux pulses, 20 switches each way, no delays | none under 400 ps | shortest 400 ps | mux simulation |
| Mux pulses, routed clock path with SDF, SS / FF | none under 400 ps | no runt, but the steady low phase is 393.7 / 398.7 ps at the mux output and 376.0 / 389.0 ps at replay_clk (open) | timed mux simulation |
| Scan shift, 16 chains | every chain flushes | 16 of 16 | own scan simulation |
| Resolved constraints against the project's, every mode at SS and FF | within 0.1 ps | 0 of 399,840 endpoint slacks differ | hand-off check (make handoff) |
| Die, core | at most 44,820 um2, 1.3:1 | 241.27 x 185.76 um (44,819 um2), core 236.95 x 181.44 um | sign-off goals, placement |

Open items, each with its reason:

- In the timed mux simulation the clock path passes a rising edge a little faster than a
  falling one, so the steady 400G low phase is 393.7 ps at the mux output and 376.0 ps
  at replay_clk at SS (398.7 ps and 389.0 ps at FF). No pulse is shorter than its node's
  steady width by more than 1 ps, and the simulation without delays holds the strict
  400 ps, but the timed run does not show 400 ps.
- Three mutants survive, with their reasons in the testbench notes (Mutants). The
  pacer's entry 3 is never loaded, because at most three packets wait between the
  pacing gate and the port. That bound was seen by a probe, not proved.
- A source edge that meets a mux enable inside the gate latch's setup and hold window
  while rst_n falls can leave a short pulse on replay_clk within 0.6 ns of the fall. The
  specification allows it, because the same fall resets every replay flop (plan,
  Clocking). The timed mux run saw the gate latch's setup check fire while rst_n was low
  in 3 of about 105 resets at FF over seeds 1 to 5 (8 of 908 over seeds 6 to 30), and
  the cell models do not turn such a hit into a short pulse, so it is not simulated.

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
