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

Global routing ended with 486 gcell edges over capacity on A3 (release 1.1: 54), and
the detailed router left no violation on any layout. By the global router's congestion
report, 471 of A3's edges lie in the ring row (below y = 55 um), 462 of them horizontal
and 366 within 20 um of the south edge, against 48 of release 1.1's 54. The pairs stand
7.71 um apart instead of 9.41 um, so the wires between lanes cross the row in less room.
The logic band above the ring row, which the design review's H7 was concerned about, has
15 of them. A5, the release layout, has 296 (282 in the ring row, 14 above it).

The first whole run
-------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 9516ec3 rebuilt A3 (the final
DEF identical to the trial's) and passed every check but lock::

    FAIL  lock         2 of 3 items passed, 0 s
        fail files: 1 of 12 locked files are missing or changed: signoff/replay_engine.limits.toml
    SIGNOFF FAIL replay_engine (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=139.16 period_ns=0.8 setup_slack_ns=0.022948 hold_slack_ns=0.009954

The project's limits file equals the locked one. The clone compared it with a reference
copy of the locked files on this machine that predated release 1.2's limits, and with
that copy renewed ``signoff lock`` passed in the same clone. The run also showed the
cells drawing 40.66 mW on the workload (139.16 mW less the macros' 98.49 mW), over
release 1.1's 40.0 mW, which the next two layouts address.

Scan order and the cells' power
-------------------------------

scripts/power_groups.py on each layout's sign-off power (``signoff run --only power``
for A4 and A5), in mW at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - R (release 1.1)
     - A3
     - A4
     - A5
   * - Registers
     - 19.21
     - 19.25
     - 19.12
     - 19.07
   * - Clock network
     - 7.97
     - 7.90
     - 8.08
     - 6.80
   * - Repair and port buffers
     - 7.23
     - 7.85
     - 7.33
     - 7.64
   * - Other logic
     - 5.55
     - 5.67
     - 5.53
     - 5.57
   * - Cells
     - 39.96
     - 40.66
     - 40.06
     - 39.09

A3's extra 0.7 mW sat in the rebuffers and slew buffers on the walker's beat queue, the
ring's read registers and the aligner's byte selects. Every flop's output also drives
the next flop's scan input, so a scan wire loads a functional net. The half-perimeter of
the scan nets had risen from 113.4 mm (R) to 141.7 mm, most of it on the gated groups
(ring waiting entries +7.3 mm, lane write registers +7.2, beat queue +5.9, pacer word
queue +5.5), and the routed wire from 620 to 679 mm. Each half stripe ran every branch
from the same end, so each branch began with a hop back across the stripe's height.
A4 enters each next branch from its nearer end. Its scan nets have 129.8 mm, the routed
wire 636 mm, and the cells 40.06 mW. A layout with stripes in plain height order and
the macro lead (same outline, not a candidate) had 115.2 mm of scan nets, 5,872 hold
buffers and cells at 39.82 mW, so the branch order costs about 0.2 mW there for 2,551
fewer hold buffers.

A4's clock network drew 8.08 mW in 791 tree buffers. The tree builder had aimed its
leaves at 33 ps of slew at SS, which gave 27 ps at TT in release 1.1 against sign-off's
60 ps. A5 aims them at 50 ps: 648 tree buffers, 6.80 mW, and the insertion at SS fell
from 318.9 ps (A4) to 294.3 ps with 49.7 ps of skew. ``signoff run --only clocks`` on
A5 passed (21 of 21 items), and so did the clock slew item at TT.

Area by kind
------------

scripts/area_by_kind.py on each final DEF:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 (R)
     - Release 1.2 plan
     - A5 (release 1.2)
   * - Logic
     - 31,941 cells, 3,577.8 um2
     -
     - 31,899 cells, 3,572.2 um2
   * - Registers
     - 15,821, 5,766.3
     -
     - 15,821, 5,766.3
   * - Clock tree, gates and wrapper cells
     - 860, 232.3
     -
     - 718, 192.2
   * - Repair
     - 7,474, 519.6
     -
     - 8,064, 552.1
   * - Hold buffers
     - 8,301, 676.8
     -
     - 3,476, 300.5
   * - Port buffers
     - 1,020, 80.1
     -
     - 1,019, 81.9
   * - All cells
     - 65,417, 10,853.1
     - 10,445
     - 60,997, 10,465.1
   * - Utilization
     - 53.01% of 42,992.6 um2
     - 56.0% of 39,973.8 um2
     - 56.04% of 39,973.8 um2

The fixes removed 4,825 hold buffers (376 um2), and the tree lost 142 cells (40 um2).
The repair cells grew by 33 um2 (slew buffers and remapped gates), whose cause was not
traced, so the cells came 20 um2 over the plan.

By buffer kind (scripts/repair_census.py with each release's sign-off power, mW at TT):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1: count, um2, mW
     - A5: count, um2, mW
   * - Hold buffers
     - 8,301, 676.8, 0.893
     - 3,476, 300.5, 0.663
   * - Rebuffers
     - 6,982, 472.5, 5.108
     - 7,478, 495.8, 5.752
   * - Slew and load buffers
     - 192, 15.8, 0.398
     - 207, 18.3, 0.348
   * - Remapped gates
     - 300, 31.3, 0.064
     - 379, 38.0, 0.106
   * - Input and output port buffers
     - 1,017, 79.7, 0.771
     - 1,016, 81.5, 0.775
   * - Clock tree buffers
     - 792, 213.2, 7.849
     - 648, 173.0, 6.669

The hold buffers that remain end at flop D pins (2,017 in 1,097 chains), at logic ahead
of the macros' write data (757), at scan inputs (436), at input buffers (177) and at
macro inputs (51). At the D pins, 502 chains end at the walker's beat queue entries,
launched from the walker's control and the ring's read pipe, whose gated branches still
lag their launchers at FF, and 465 at ingest's beat registers behind axi_rdata, whose
minimum input delay of 0 asks for them. Ahead of the macros they sit mostly on lane 0's
two banks and the extent queue. At A5's tree stage the ring macros lead their leaves by
16.2 to 28.5 ps (lane 0 by 18.8 and 21.4 ps), and the extent queue by -0.2 ps, since no
tree net near it is early enough. At scan inputs they mark the hops between branches that remain.

The ring paths at SS in func400 (flow timing of A5's extracted layout against release
1.1's): the write paths into the macros have 175.0 ps of setup slack at ce_in (150.6
ps), because fewer hold buffers sit on them than the lead takes, and the read paths from
the macros to the lane read registers 292.3 ps (282.4 ps). Hold at the macro inputs at
FF is 14.4 ps (17.6 ps), with the repair's 10 ps margin.

What was not checked
--------------------

A1, A2 and A4 were not signed off. A1's and A2's skew are our own clock check's, and
their power was not measured. A4's and A5's power before the release run is sign-off's
power check alone, and the plain-order layout was built only to measure the branch
order's cost. A3's global route was read from its congestion report, not
drawn as a map.
