Area recovery for release 1.2
=============================

Release 1.1's routed cells and macros filled 53.01% of the core that release 1.0 had
sized for 56%. Release 1.2 takes the two hold-buffer fixes that release 1.1 left out and
lays the block out again on a core derived for 56% (plan, Floorplan, and Power, Hold
buffers). The RTL and netlist are release 1.1's (commit 296fde6, 48,408 cells). Each
layout below was built by ``make signoff-flow`` at 8 threads into a build folder of its
own, and its figures are the flow's own after the final stage unless a check is named.

The narrower band
-----------------

The own utilization check now fails more than 1 point under the target. On release
1.1's routed layout it reads::

    FAIL utilization: 53.01% (target 56%, band 55% to 57%)

and ``make own-bad`` shows it failing on a planted layout at 53.75%, which the old band
passed.

Layouts
-------

The outline (648 rows of 4,231 sites) and the scan stripes ordered by gate branch are the
same in every layout. They differ in how each macro's clock buffer is chosen and in the
delay cells at the hclk test mux.

.. list-table::
   :header-rows: 1

   * - Layout
     - Macro clock and scan_clk delay
     - Hold buffers
     - Utilization
     - Setup func400 SS
     - Skew SS / FF (own clock check)
     - Outcome
   * - A1
     - buffer hung one tree level after another above the leaf, beside the level's
       driver, 40 ps target, at most 55 ps, timed on the estimate; 8 RVT BUFx2 at the
       hclk test mux
     - 2,743
     - 55.97%
     - +16.2
     - 109.2 / 63.7 ps
     - skew over 80 ps at SS
   * - A2
     - the twelve nearest tree nets with room for the lead, each timed in place, 40 ps
       target, at most 55 ps; 12 SLVT BUFx2
     - 2,999
     - 56.04%
     - +16.9
     - 79.4 / 49.0 ps
     - skew 0.6 ps under the limit
   * - A3
     - as A2 with the clock layer's resistance on every wire while the macros are
       tried, 30 ps target, at most 40 ps
     - 3,432
     - 56.20%
     - +12.0 (OpenROAD extraction), +14.6 (the layout tool's)
     - 55.4 / 34.6 ps
     - whole sign-off passed but for lock (below); the cells drew 40.66 mW on the workload
   * - A4
     - A3 with each half stripe taking the next branch from its nearer end
     - 3,321
     - 56.07%
     - +17.3
     - 64.0 / 39.0 ps
     - the cells drew 40.06 mW
   * - A5
     - A4 with the tree's leaves aimed at 50 ps of slew at SS
     - 3,476
     - 56.04%
     - +19.4
     - 49.7 / 31.1 ps
     - the cells drew 39.09 mW; taken for release 1.2

In A1 the level above a leaf was often far from the macro. The flow had estimated
leads of -2 to 49 ps over the leaves, and the routed macros sat 47 to 109 ps ahead of the
latest register at SS. A2 timed only the nets nearest the macro, and its estimated
leads of 5 to 47 ps came to 43 to 67 ps after routing (macro arrival against the
registers' median at SS, flow timing on the extracted layout). The estimate of A2's routed layout showed why::

    macro clock arrival at SS, ps (nine macros, extent queue first)
    estimate, platform RC      304.0 283.0 271.5 270.2 267.1 272.6 267.9 265.9 259.8
    estimate, M5 on every wire 269.9 268.3 261.2 259.2 254.5 273.2 257.8 260.3 250.1
    extracted                  248.6 254.3 249.1 243.4 239.1 262.5 243.9 250.6 238.3

The new macro clock nets are not clock nets to the estimate, which gave them the signal
layers' resistance and read the macros 20 to 55 ps late. With M5's resistance on every
wire the estimate reads 3 to 14 ps late, once the 7 to 9 ps by which it reads the tree
itself late is taken off. A3 therefore tries the macros with M5's resistance on every
wire and a target of 30 ps under a 40 ps cap, which the plan derives from the skew
budget. A trial of the tree stage alone that took only nets within 30 um of the macro,
with the leaf's parent net as a fallback, left five macros 9 to 24 ps behind their
leaves, because the parent's driver was 38 to 44 um away, and was not taken further.

A3's macros lead their leaves by 7.6 ps (the extent queue, whose nearest early net is
60 um off) and 17.3 to 34.0 ps (the ring macros) at the tree stage::

    FLOW-TREE u_ring.g_lane\[2\].u_lane.u_ram_bank0.u_macro clock from clknet_2_2_0__016888_, 2.4 um away, 34.0 ps ahead of leaf clknet_leaf_16__016888_
    FLOW-TREE u_ring.g_lane\[1\].u_lane.u_ram_bank1.u_macro clock from clknet_leaf_9__016888_, 43.5 um away, 17.3 ps ahead of leaf clknet_leaf_57__016888_
    FLOW-TREE scan_clk delayed by 12 buffers at the hclk test mux, hclk registers +1.1 ps from the replay registers in shift

Routed, the own clock check reads insertion 315.6 ps and skew 55.4 ps at SS (205.5 and
34.6 ps at FF), the macros at 260.2 to 275.7 ps against registers up to 315.6 ps, and
replay_clk +8.4 ps (SS) and +2.7 ps (FF) from the port registers' mean.

Global routing ended with 486 gcell edges over capacity (release 1.1: 54), and the
detailed router left no violation on any of the three layouts. By the global router's
congestion report, 471 of A3's edges lie in the ring row (below y = 55 um), 462 of them
horizontal and 366 within 20 um of the south edge, against 48 of release 1.1's 54. The
pairs stand 7.71 um apart instead of 9.41 um, so the wires between lanes cross the row
in less room. The logic band above the ring row, which the design review's H7 was
concerned about, has 15 of them.

Area by kind
------------

scripts/area_by_kind.py on each final DEF:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 (R)
     - Release 1.2 plan
     - A3
   * - Logic
     - 31,941 cells, 3,577.8 um2
     -
     - 31,868 cells, 3,569.8 um2
   * - Registers
     - 15,821, 5,766.3
     -
     - 15,821, 5,766.3
   * - Clock tree, gates and wrapper cells
     - 860, 232.3
     -
     - 829, 222.0
   * - Repair
     - 7,474, 519.6
     -
     - 7,414, 595.7
   * - Hold buffers
     - 8,301, 676.8
     -
     - 3,432, 290.8
   * - Port buffers
     - 1,020, 80.1
     -
     - 1,019, 82.3
   * - All cells
     - 65,417, 10,853.1
     - 10,445
     - 60,383, 10,526.9
   * - Utilization
     - 53.01% of 42,992.6 um2
     - 56.0% of 39,973.8 um2
     - 56.20% of 39,973.8 um2

The fixes removed 4,869 hold buffers (386 um2). The repair cells grew by 76 um2
(rebuffers 40, load cells 22 and remap cells 13 um2), whose cause was not traced, so the
cells came 82 um2 over the plan, 0.2 points.

The ring paths at SS in func400 (flow timing of A3's extracted layout against release
1.1's): the write paths into the macros have 250.4 ps of setup slack at ce_in (150.6 ps),
since fewer hold buffers sit on them than the lead takes, and the read paths from the
macros to the lane read registers 282.8 ps (282.4 ps). Hold at the macro inputs at FF is
11.8 ps (17.6 ps), with the repair's 10 ps margin.

What was not checked
--------------------

A1 and A2 were not signed off. A1's skew and A2's skew are our own clock check's, and
their power was not measured. A3's global route was read from its congestion report, not
drawn as a map.
