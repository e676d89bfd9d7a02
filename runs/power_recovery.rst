Power recovery for release 1.1
==============================

Release 1.0 drew 55.0 mW in its cells on the workload (Power baseline of release 1.0).
Release 1.1 gates the clock of five rarely loaded register groups, 51 gates in all
(plan, Clocking, Clock gating), and then closes the layout again at the same outline.
Each layout below was built by ``make signoff-flow`` from an empty build folder with
THREADS between 6 and 12, from the netlist of commit 78115f1 (48,417 cells, against
59,014 for release 1.0). Slacks are the flow's own after the ECO stage, in ps, unless a
sign-off run is named.

First gated layout
------------------

Building the gated nets in the same call as the tree left each gate's branch 200 ps
late, because the tree builder treats a gate as a plain sink unless its branch already
stands: insertion 496 ps and skew 217 ps at the tree stage. Building the 51 branches
first and the tree from the test muxes after it hangs each gate early by its branch's
delay (CTS-0927 reports a gate 143 to 193 ps ahead of its last register): skew 41 ps and
insertion 352 ps at the tree stage with the SLVT ICGx4 as the gate. Layout F1 (commit
da5192e) went to GDS in 5.5 minutes, and a partial sign-off run gave these lines::

    PASS  power        6 of 6 items passed, 458 s
    PASS  slack        72 of 72 items passed, 584 s
    PASS  ir           2 of 2 items passed, 749 s
    FAIL  clocks       18 of 21 items passed, 1877 s
        fail slew/func400/TT: 64.901 ps (at most 60), u_ring.g_lane[1].u_lane.port_addr[1][2]$_DFF_P_/CLK; 39 of 15821 pins over
    figures: power_mw=137.82 period_ns=0.8 setup_slack_ns=0.027177 hold_slack_ns=0.006424

The cells drew 39.3 mW (137.82 less the macros' 98.48). The 39 slow pins all sat on one
leaf, which two ring macros had joined. The timed mux run on F1 also showed the steady
400G low phase at 393.6 ps at the mux output and 373.9 ps at replay_clk (SS), under
release 1.0's 393.7 and 376.0 ps, because the deeper tree adds buffers between the test
mux and the replay_clk tap.

Fixes
-----

Each macro now has a BUFx12f of its own beside its nearest leaf, driven from the leaf's
parent net. With it the worst register clock slew at TT fell from 65.7 to 40.0 ps (an
openroad run of ours on the routed layout, which read 0.8 ps above sign-off on F1).
Giving each macro a leaf of its own left one pin at 60.7 ps, too close to the limit.

The duty cycle comes from the cells between the source and each node, which pass a
rising edge faster than a falling one. From the SDF at SS:

.. list-table::
   :header-rows: 1

   * - Cell
     - Rise, fall (ps)
     - Low phase lost (ps)
   * - clock port buffer, BUFx4 SLVT (F1)
     - 26.3, 29.1
     - 2.7
   * - clock port buffer, BUFx6f SLVT
     - 17.4, 19.0
     - 1.6
   * - OR2x2 SLVT (kept)
     - 16.6, 19.3
     - 2.7
   * - OR2x4 SLVT (tried)
     - 21.9, 27.1
     - 5.2
   * - replay_clk buffer, BUFx4 RVT from the RTL (F1)
     - 37.7, 42.9
     - 5.2
   * - replay_clk buffer, BUFx6f SLVT
     - 18.2, 20.9
     - 2.7

The clock port buffers are BUFx6f now and the layout swaps the replay_clk buffer for an
SLVT BUFx6f. The tap search tries sixteen nets instead of eight, because with the new
buffer the best of eight lay 22 ps from the port registers' mean. The Vt recovery first
also swapped buffers of the scan_en tree, which the modes hold constant, and the stage
failed on 8 slew misses with scan_en freed. It now leaves that tree alone.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Hold buffers
     - Utilization
     - Setup func400 SS
     - Timed mux low phase, SS (mux output, replay_clk)
     - Outcome
   * - F1
     - gates, branches built first
     - 9,710
     - 53.20%
     - +22.6 (sign-off +27.2)
     - 393.6, 373.9
     - clock slew 64.9 ps, phases short
   * - F2
     - F1 with each stripe of a scan chain taking one gate's flops after another
     - 6,775
     - 52.79%
     - +12.5
     - not run
     - under the 53% floor
   * - F3
     - F2 with setup repaired to 15 ps
     - 6,788
     - 52.82%
     - +17.2
     - not run
     - under the 53% floor
   * - F4
     - F1 with each macro clocked 50 ps ahead of its leaf and scan_clk delayed at the
       hclk test mux (trial on copies of the flow)
     - 7,105
     - 52.66%
     - +16.9
     - not run
     - under the 53% floor
   * - F5
     - F1 with one macro per leaf
     - 9,710
     - 53.14%
     - +15.8
     - not run
     - clock slew 60.3 ps (our run)
   * - F6
     - F5 with BUFx6f port buffers, OR2x4 and the SLVT BUFx6f replay_clk buffer
     - not counted
     - not measured
     - not recorded
     - 393.2, 376.0
     - mux output worse
   * - F7
     - F6 without the OR2x4, sixteen tap nets
     - not counted
     - 53.09%
     - +14.4
     - 395.7, 378.7
     - clock slew 60.7 ps (our run)
   * - F8
     - F7 with a clock buffer for each macro, Vt recovery off the scan_en tree
     - 8,678
     - 53.02%
     - +15.5
     - 395.7, 378.8
     - sign-off failed on its net names
   * - R
     - F8 with the macro clock buffers and their nets named apart (032df82) and each gated
       entry a register of its own in the RTL (296fde6), the release 1.1 layout
     - 8,301
     - 53.01%
     - +7.6
     - 395.5, 377.3
     - SIGNOFF PASS (Release 1.1 runs)

F8's first whole sign-off failed on names: each macro clock buffer and its net were both
called macro_clock_N, so the timer took the buffer's output pin for a node of the net
(9 nets without parasitics) and Yosys refused the netlist (``Cannot add cell
`\macro_clock_0' because a signal with the same name was already created``). Its rtl
check also failed, because the gated arrays, written on several clocks, read as memories
that its memory mapping refuses. The new names moved no cell. The RTL change gave a new
netlist of the same function (48,408 cells), and R is its layout.

On R the own checks passed: insertion 304.3 ps and skew 24.2 ps at SS (198.4 and 18.6 ps
at FF), replay_clk +8.4 ps (SS) and +3.6 ps (FF) from the port registers' mean, SLVT
4.10%, utilization 53.01%, and 16 of 16 scan chains. The timed mux run passed every seed
at both corners, with the FF low phases at 399.0 ps (mux output) and 389.9 ps
(replay_clk).

Threshold voltage
-----------------

The ECO stage's Vt recovery swapped 2,164 cells of R to RVT (1,624 LVT and 529 SLVT
logic cells, 11 LVT flops) and undid 4,175 swaps that took a path under the 25 ps margin;
the worst setup and hold per scene did not change by more than 0.1 ps (+7.5 to +7.6 ps
func400 SS). The same stage without the recovery, run on a copy of R's antenna-stage
database, gives the before figures. scripts/leakage.py on both DEFs:

.. list-table::
   :header-rows: 1

   * - Cells of R
     - TT uW
     - SS uW
   * - Before the Vt recovery
     - 58.8
     - 404.3
   * - After it (release 1.1)
     - 54.2
     - 374.0
   * - Release 1.0
     - 41.3
     - 302.9

The recovery takes 8% off the cells' leakage. Release 1.1 still leaks more than 1.0,
because the gated branches added clock buffers (801 clock tree and macro clock cells
against 382), all SLVT for the insertion budget, and SLVT cells carry 47 of the 54 uW
at TT. Leakage is a tenth of a mW at TT either way, so it hardly moves the workload
figure.

Repair buffers
--------------

The gates changed what asks for hold buffers. Release 1.0's 4,671 ended at logic inputs
ahead of the ring macros' write data (826 chains), at flop D pins behind axi_rdata
(561), at macro inputs (285) and at scan inputs (229). On F1 the 9,710 hold buffers end
at scan inputs in 3,925 chains, nearly all between flops of different gate branches that
sit side by side in a chain (ring waiting entries, walker and pacer queue entries). Two
branches can be skewed by tens of ps at FF, and a scan path has no logic to cover that.
A census on the release 1.0 netlist (copies of the flow, run through the repair stage)
gave the other causes: the fakeram inputs' 50 ps of hold against a macro clock that
lands 20 to 40 ps after the registers that launch into it (1,482 buffers), axi_rdata
with a minimum input delay of 0 into beat_data (1,054), and hclk-to-replay paths in
shift, where scan_clk reaches the hclk registers 110 to 160 ps ahead of the replay
registers (641).

Two fixes at those causes worked. Ordering each scan stripe by gate branch (F2) removed
2,935 hold buffers. Clocking each macro 50 ps ahead of its leaf and delaying scan_clk at
the hclk test mux (F4) removed 2,605 on the gated netlist, and on the release 1.0
netlist it took the hold buffers at the repair stage from 3,764 to 1,352 and the ring
read paths' setup slack at SS from 251 to 327 ps. Neither is in release 1.1. The outline
stays at 241.27 x 185.76 um, and the own utilization check allows 53% to 57%. With the
hold muxes gone F1's cells cover 10,932 um2 against release 1.0's 11,706 um2, which left
53.2%, and either fix takes the layout under the floor (52.79% and 52.66%). Both wait for the next change of the
outline. A setup margin of 15 ps instead of 5 ps (F3) added only 12 um2.

The setup and design repair cells (rebuffer and the others) follow the netlist. About
960 of them buffer scan_en, and the rest split high fanout registers (the aligner's
cut_grid and the R data register) and long wires. The rebuffer cells fell from 7,794 in
release 1.0 to 6,915 on F1 and 7,124 on F8.

What was not checked
--------------------

F2 to F7 were not signed off, and their mux runs, clock slews and utilizations are our
own runs'. F4's patch was tried by the repair stage on the release 1.0 netlist and to
GDS on the gated one, and neither was signed off. The power of F2 to F8 was not measured
by sign-off. The release's sign-off figures are in the Release 1.1 runs record.
