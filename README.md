# Replay engine

The replay engine plays one 400GbE port's recorded traffic out of an HBM staging tier.
It prefetches 512-byte blocks over an AXI4 read port into a 32 KB ring of eight SRAM
macros, releases them in stream order, parses the capture records that run through them
and sends each packet on a 320-bit MAC client bus at the time its timestamp gives. Software
drives it over an AHB-Lite slave. A glitch-free mux selects a 1.25 GHz or 625 MHz replay
clock. The block is one flat level, `replay_engine`, on ASAP7, with about 60,000 cells and
nine macros, and it is signed off in the modes func400, func200 and shift.

![Routed layout](runs/layout_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst)
(ports, registers and behaviour). The design review's findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the run records in [runs/](runs/).

## Status

**Not signed off.** The whole sign-off run on the routed layout of the RTL of commit
f32f383 (layout C, run record runs/signoff_second.rst) ends SIGNOFF OPEN: 26 checks pass
and two items stay open in signoff/pending. The RTL is frozen at f32f383, with the die
and core below; a later RTL change needs a reason from a report, a review or a failing
test.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000 | f32f383, sign-off bench |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | f32f383, sign-off bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 87b9665, sign-off mutants |
| Coverage, lines and branches | 90% | passes | f32f383, sign-off coverage |
| Cells | about 50,000 (limit 150,000) | 59,014 synthesized, 72,931 placed | f32f383, sign-off |
| Placed WNS, func400 / func200, SS | within about 40 ps of 0.8 ns | +5.8 / +426.1 ps, TNS 0 | ee98138 (RTL f32f383), CI place report |
| Setup slack, func400 SS / TT / FF | at least 0 | +30.1 / +126.9 / +174.1 ps | f32f383, layout C, sign-off |
| Setup slack, func200 SS | at least 0 | +369.8 ps | f32f383, layout C, sign-off |
| Setup slack, shift SS | at least 0 | +580.6 ps | f32f383, layout C, sign-off |
| Hold slack, worst mode and corner | at least 0 | +10.2 ps (FF) | f32f383, layout C, sign-off |
| Clock insertion, SS | 380 ps | 258.0 ps func400, 257.2 ps func200 | f32f383, layout C, sign-off |
| Clock skew, SS (own check, routed) | 80 ps | 25.1 ps | f32f383, routed layout, own check |
| Port registers about their mean | 30 ps (sign-off) | within 11 ps | f32f383, layout C, sign-off |
| Clock pin slew, TT | 60 ps | 50.0 ps | f32f383, layout C, sign-off |
| Utilization after routing | 56% | 55.68% | f32f383, layout C, sign-off |
| SLVT share | at most 28% | 3.67% | f32f383, routed layout, own check |
| Static IR drop | 3% per rail | 1.80% | f32f383, layout C, sign-off |
| Router violations, DRC, LVS | none | 0, 0 beyond stock classes, 0 | f32f383, layout C, sign-off |
| Mux pulses, 20 switches each way | none under 400 ps | shortest 400 ps | a1e1015, mux simulation |
| Scan shift, 16 chains | every chain flushes | 16 of 16 | f32f383, routed layout, own check |
| Die, core | 1.3:1 | 241.27 x 185.76 um (44,819 um2), core 236.95 x 181.44 um | f32f383, layout C |

Open items:

- gatesim: the synthesized netlist fails the resets run from one random start (replay_clk
  rose while rst_n was low); the final netlist passes every run. Not yet diagnosed.
- crossings: the hclk scan chain ends at a scan output that the functional constraints
  time against the replay clock, so the timer sees an hclk to replay path there. The chain
  needs a fixed port pair timed against hclk.
- The replay_clk output leaves 64 ps after the registers' mean clock arrival (own clock
  check), which the AXI bridge and the MAC must allow for until the tree taps it earlier.
- Figures that rest on the fakeram views are estimates, because the views are typical
  only.

## Building

The tools the project needs are the sign-off command `signoff` (the project's sign-off;
only its SIGNOFF PASS counts), Verilator, Yosys, OpenROAD and KLayout, and the team's
synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst).
Every product goes under `build/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: everything CI runs |
| `make test` | Bench at both slot sizes, four-state check, unit benches, mux simulation |
| `make sim`, `make sim64` | The bench in the RTL simulator at 32 and 64 slots |
| `make synth` | Synthesis at the slow corner |
| `make resize`, `make cts`, `make signoff-flow` | The layout through placement, through the tree, or to GDS |
| `make own-checks` | Utilization, SLVT share, clock insertion and skew, scan shift on the layout |
| `make handoff` | GDS, LEF, Liberty per mode and corner, netlist, SPEF and SDC under build/handoff |
| `make model` | The Murphi models of the slot protocol (outside CI, needs rumur) |
| `make signoff` | The whole flow from a clean checkout, then the sign-off command |
