# Replay engine

The replay engine plays one 400GbE port's recorded traffic out of an HBM staging tier.
It prefetches 512-byte blocks over an AXI4 read port into a 32 KB ring of eight SRAM
macros, releases them in stream order, parses the capture records that run through them
and sends each packet on a 320-bit MAC client bus at the time its timestamp gives. Software
drives it over an AHB-Lite slave. A glitch-free mux selects a 1.25 GHz or 625 MHz replay
clock. The block is one flat level, `replay_engine`, on ASAP7, with about 60,000 cells and
nine macros, and it is signed off in the modes func400, func200 and shift.

![Placed layout](runs/layout_placed.png)

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst)
(ports, registers and behaviour). The design review's findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the run records in [runs/](runs/).

## Status

**Not signed off.** The RTL, the testbench and the flow through placement are in place
and pass CI. Routing, the whole sign-off run and RTL freeze are open; see the table below
and signoff/pending.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput, 64-byte packets | 1000 words per 1000 cycles | 1000.0 | 87b9665, bench workload |
| Latency, last beat west to first byte east | at most 14 cycles | 13 | 87b9665, bench latency |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 87b9665, sign-off mutants |
| Cells | about 50,000 (limit 150,000) | 57,961 at 32 slots, 59,961 at 64 | first synthesis, before 9931f1f |
| Placed WNS, func400, SS | within about 40 ps of 0.8 ns | open | |
| Placed WNS, func200, SS | met | open | |
| Clock insertion, skew (tree trial) | 380 ps, 80 ps | 276 to 315 ps, 39 ps | 6751888, layout cts trial |
| Port registers about their mean | 40 ps | 4.5 ps | 6751888, layout cts trial |
| Utilization after routing | 56% | 54.3% placed | 6751888, layout place |
| SLVT share | at most 28% | 6.7% placed | 6751888, layout place |
| Mux pulses, 20 switches each way | none under 400 ps | shortest 400 ps | a1e1015, mux simulation |
| Static IR drop | 3% per rail | open (estimate 1.8% after the tree trial) | 6751888 |
| Sign-off in all three modes | SIGNOFF PASS | open | |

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
| `make resize`, `make cts` | The layout through placement, or through the clock tree trial |
| `make model` | The Murphi models of the slot protocol (outside CI, needs rumur) |
| `make signoff` | The whole flow from a clean checkout, then the sign-off command |
