Hold buffers in release 1.4
===========================

Release 1.4's base layout is release 1.3's flow with the spare stage added after the scan
stitch (run record Spare cells for release 1.4). It carries 4,518 hold buffers in 2,688
chains against release 1.3's 3,404 in 1,869, which is 1,114 buffers and 85 um2 more. This
record finds the paths that took them and why. Nothing in the layout was changed.

Both layouts come from the same synthesized netlist, and their global placement and scan
stitch are the same files (6_place.def and 7_scan_stitch.def have equal digests). The spare
stage's legalization moved 3,104 of the 54,910 cells, 2,978 of them by less than 1 um, no
register by more than 1.35 um and no clock gate by more than 0.05 um (8_resize.def of both).
From the tree stage on, each layout has a tree and repairs of its own.

The layouts are the final DEFs of the release 1.3 clone (d6166d6) and of the release 1.4
base clone (69d010e), as their ``make signoff`` runs left them.

Where the buffers are
---------------------

scripts/repair_census.py on each final DEF with its sign-off power table, by the class of
each chain's loads:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3 chains / buffers
     - Release 1.4 chains / buffers
   * - Flop D
     - 943 / 2,169
     - 1,494 / 2,609
   * - Logic input
     - 613 / 719
     - 684 / 1,017
   * - Flop SI (scan hops)
     - 262 / 320
     - 380 / 488
   * - Input port buffer
     - 36 / 115
     - 57 / 206
   * - Macro input
     - 14 / 14
     - 66 / 76
   * - Several classes
     - 1 / 2
     - 7 / 16
   * - All
     - 1,869 / 3,404
     - 2,688 / 4,518

The repair after the tree made 2,233 of release 1.3's buffers and 2,953 of release 1.4's,
and the repair on the global route 1,171 and 1,565 (the stages' logs). Buffers are numbered
in the order they were made, so each chain can be given to its stage. In release 1.3 the
repair's buffers run from hold11805 to hold14037 and the global route's from hold14045, and
in release 1.4 up to hold15225 and from hold15226.

scripts/hold_chain_paths.tcl times the worst hold path through each chain at FF in func400,
shift and capture, on the final DEF and the flow's final SPEF, and
scripts/hold_chain_groups.py sorts the chains by that path's endpoint and keeps each
chain's worst mode. The groups that grew:

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Buffers on their worst paths
     - Chains made by
   * - Walker beat queue D (entry k+1 into entry k)
     - 423 to 764
     - 424 to 765
     - global route repair, 421 to 734
   * - Ring lane write register D (bank_word)
     - 2 to 215
     - 2 to 215
     - global route repair, 2 to 215
   * - Logic in front of the ring macros' wd_in
     - 479 to 582
     - 500 to 876
     - repair after the tree, 444 to 580
   * - Ring and extent queue macro inputs
     - 18 to 73
     - 26 to 97
     - repair after the tree, 10 to 65
   * - Scan inputs
     - 263 to 385
     - 322 to 503
     - repair after the tree 112 to 241, global route 151 to 144
   * - Ahead of the axi_rdata and ahb_hwdata input buffers (census, DEF)
     - 33 to 53
     - 107 to 193
     - repair after the tree

The census counts a chain by all its loads and this table by its worst path, so the two
differ by a few chains.

Hold is judged at FF. The final layouts keep 36.1 and 35.1 ps of hold slack at SS against
9.8 and 9.4 ps at FF (flow's final timing), so SS is not discussed. Below, a path's skew is
the capture clock's late arrival less the launch clock's early arrival and the common path
credit, its data term the delay from the launch clock to the capturing pin without hold
buffers, and its bare slack the hold slack without the hold buffers. Times are in ps after
the clk400 port, func400 at FF, on the final SPEF. Where the tree stage is named, 9_cts.def
was timed with the placement estimate (M5 for the clock wires). Its worst hold slack in
func400 at FF is -42.8 and -43.9 ps against the flow's own -43.0 and -41.1 ps there.

Ring macros
-----------

The census's logic input and macro input classes took 360 more buffers (+298 and +62), most
of them on the ring macros' write data. Their launching registers, the lanes' write registers, kept
their clock while the macro clocks came later:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock, 1.3 / 1.4
     - Write register launch, 1.3 / 1.4
     - Tree stage lead over its leaf, 1.3 / 1.4
     - Hold buffers on wd_in paths, 1.3 / 1.4
   * - Lane 0 bank 0
     - 172.8 / 191.1
     - 170.3 / 170.8
     - 30.3 / 18.6
     - 103 / 217
   * - Lane 0 bank 1
     - 177.2 / 187.4
     - 167.2 / 168.6
     - 25.9 / 21.2
     - 151 / 129
   * - Lane 1 bank 0
     - 172.8 / 181.3
     - 166.3 / 166.6
     - 28.9 / 33.4
     - 21 / 30
   * - Lane 1 bank 1
     - 172.9 / 184.4
     - 164.1 / 163.6
     - 30.6 / 25.3
     - 0 / 20
   * - Lane 2 bank 0
     - 170.6 / 196.1
     - 166.3 / 166.5
     - 26.8 / 14.0
     - 1 / 71
   * - Lane 2 bank 1
     - 170.8 / 196.0
     - 165.7 / 165.3
     - 28.9 / 27.4
     - 0 / 31
   * - Lane 3 bank 0
     - 176.0 / 187.1
     - 172.9 / 171.8
     - 34.0 / 22.3
     - 119 / 208
   * - Lane 3 bank 1
     - 178.0 / 191.9
     - 171.4 / 168.5
     - 30.2 / 21.7
     - 118 / 250

Over the 1,024 wd_in pins the mean skew went from -7.7 to +5.2 ps with the data term at
73.4 and 73.3 ps, and the pins under 10 ps of bare slack from 413 to 615. At the tree stage,
where the repair that made these chains worked, the macros sat at 198.0 ps against 217.4 ps
and the pins under 10 ps went from 461 to 669. The fakeram inputs ask 50 ps of hold, so each
ps that a macro loses on its write register is paid on every data pin. Lane 2 lost most
(25.5 ps), but its write data paths are long (90 to 105 ps against 57 ps in lanes 0 and 3),
so lanes 0 and 3 took most of the buffers. The extent queue went the other way (95 to 67
hold buffers on its input paths), because its clock came 6.2 ps nearer its write registers
(skew 10.0 to 3.8 ps).

The tree stage hangs each macro's clock buffer on the tree net nearest a 30 ps lead over the
macro's leaf, among its leaf's parent and the eleven nearest nets (plan, Clocking, Hold
buffers). The table's lead is that stage's own estimate at SS, from its log. Release 1.4's
tree has another shape above the leaves. Its named levels are 1, 3 and 4 with 111 leaf nets,
against 1, 2, 3, 5 and 6 with 118 leaf nets, and the root buffer feeds one BUFx24
(clkbuf_leaf_0) that drives 18 nets over 206 um of wire. In release 1.3 five ring macros hung
on the upper nets clknet_leaf_8, 9 and 11, 36.5 to 65.3 um away, which gave 25.9 to 30.6 ps.
In release 1.4 the candidates near the ring are mostly level-3 nets. For lane 2 bank 0 the
three nearest gave -6.6, 10.9 and 14.0 ps, and it took clknet_3_4_0 at (127.5, 132.7) um,
from where its clock runs 58.8 um down to the macro. scripts/clock_sink_paths.tcl on the own
check's SPEF at SS gives::

   release 1.3   u_ring.g_lane[2].u_lane.u_ram_bank0.u_macro  247.3  44.8 ahead of mean  37.4 ahead of leaf_69
   release 1.4   u_ring.g_lane[2].u_lane.u_ram_bank0.u_macro  269.7  20.9 ahead of mean  17.0 ahead of leaf_57

The ring macros lead their leaves by 17.0 to 33.4 ps at SS, against 31.3 to 38.8 ps. This is
also why the own clock check's skew fell from 58.5 to 44.0 ps, since the earliest macro
stands 30.7 ps ahead of the register mean against 44.8 ps (run record Clock skew of release
1.3).

No spare cluster stands in the way. The macro clock buffers stand 6.8 to 14.3 um from the
nearest cluster, and 100 tree buffers of release 1.3 and 101 of release 1.4 lie within 5 um
of a cluster's site.

Walker beat queue
-----------------

The beat queue shifts entry k+1 into entry k, 512 bits an entry behind a clock gate each.
734 of release 1.4's 764 chains here come from the repair on the global route, which also
pads ends that meet the 10 ps margin narrowly. In the final layouts nearly all padded beat
queue ends keep 10 to 20 ps of bare slack and nearly all the others 15 ps or more, so the
ends under 20 ps follow the chains:

.. list-table::
   :header-rows: 1

   * - Hop
     - Skew, 1.3 / 1.4
     - Data, 1.3 / 1.4
     - Ends under 20 ps bare, 1.3 / 1.4
     - Hold buffers, 1.3 / 1.4
   * - Entry 5 into 4
     - 13.9 / 17.2
     - 51.9 / 51.9
     - 210 / 350
     - 251 / 326
   * - Entry 4 into 3
     - 12.6 / 17.3
     - 50.9 / 51.0
     - 133 / 335
     - 62 / 237
   * - Entry 3 into 2
     - 14.6 / 17.0
     - 52.6 / 52.5
     - 107 / 260
     - 86 / 178
   * - Other hops and read data
     - 5.9 to 25.3 / 14.4 to 17.7
     - 76 to 82 / 75 to 80
     - 22 / 36
     - 26 / 28
   * - All 3,072 ends
     - 13.8 / 16.7
     - 64.8 / 63.6
     - 472 / 981
     - 425 / 769

The tree stage shows the same shift (skew 14.3 to 18.7 ps on its estimate, ends under 10 ps
from 12 to 107). The skew grew in the gated branches. The six entry gates hang three buffers
below the test mux against four, their gated clocks leave at 129.2 to 130.0 ps against 119.3
to 124.4 ps, and the flops of entries 2 to 5 are clocked at 201.9 to 202.9 ps (late)
against 198.2 to 200.0 ps, while their launches moved from 170.8 to 173.0 ps to 172.7 to
173.3 ps. Of the 4.7 ps that hop 4 into 3 gained, 2.5 ps is capture against launch and
2.2 ps less common path credit.

1,190 of the 3,072 beat queue flops stand in the ring channels and 849 within 10 um of a
channel cluster, but the spare stage moved 191 of them by 0.81 um at most, and the gates,
6.9 to 10.6 um from the nearest cluster, did not move. The added chains follow the new
branch timing, not a cluster.

Ring lane write registers
-------------------------

The new chains sit on the write register's load from waiting entry 2, in bank 1 of lane 0
(104 chains), lane 2 (104) and lane 1 (9), all from the repair on the global route. In the
final layouts those hops changed little:

.. list-table::
   :header-rows: 1

   * - Bank 1 of
     - Launch, 1.3 / 1.4
     - Capture, 1.3 / 1.4
     - Skew, 1.3 / 1.4
     - Bare slack, 1.3 / 1.4
     - Ends under 20 ps, 1.3 / 1.4
     - Hold buffers, 1.3 / 1.4
   * - Lane 0
     - 166.7 / 172.0
     - 193.6 / 201.2
     - 15.4 / 16.6
     - 20.8 / 20.5
     - 68 / 73
     - 2 / 104
   * - Lane 2
     - 164.0 / 169.2
     - 193.7 / 197.4
     - 14.4 / 15.6
     - 22.4 / 20.7
     - 14 / 58
     - 0 / 104
   * - Lane 1
     - 165.2 / 168.5
     - 192.0 / 195.5
     - 11.5 / 14.5
     - 30.9 / 27.7
     - 0 / 3
     - 0 / 9
   * - Lane 3
     - 174.9 / 176.3
     - 199.0 / 198.2
     - 8.8 / 9.3
     - 26.2 / 25.9
     - 0 / 0
     - 0 / 0

Lane 0's 68 ends under 20 ps were left unpadded in release 1.3 and its 73 padded in release
1.4, so the final figures do not separate the releases. Nor does the tree stage's estimate,
on which lane 0 went from 17.1 to 19.5 ps of bare slack and lane 3, which took no chain,
from 26.6 to 19.2 ps. 448 of the 1,024 write register flops stand in the channels and 240
within 10 um of a channel cluster. The spare stage moved 54 of them by 1.08 um at most, and
their data term (47 to 53 ps on these hops) did not change.

The repair on the global route works on a view of its own, in which 10_repair.odb is routed
globally and timed on the global routes' parasitics, the clock nets' included.
scripts/hold_groute_paths.tcl builds that view as flow/groute.tcl does, in the layout tool,
and times these hops before any padding. It gives each stage's first timing report exactly
(worst hold at FF 7.3 and 4.1 ps, the 11_groute_first lines of the stage logs) and the same
congestion report digest, and a scratch copy of the stage's commands on release 1.4's
10_repair.odb made the same 1,562 hold buffers and padded the same 217 write registers. Both
stages ran the same script with the same 10 ps margin and the same build of the layout tool.
In this view the hops of lanes 0 to 2 gained 6.4 to 7.6 ps of skew against release 1.3,
where the placement estimate of 10_repair.odb and the routed layout keep the two releases
within 3 ps. That estimate reads the worst hold at FF 0.4 ps under the repair stage's own
report (9.7 and 9.4 ps against 10.1 and 9.8 ps), and the routed view gives the flow's final
9.8 and 9.4 ps. Figures are means over the 128 bits, func400 at FF, and the least slack is
bare:

.. list-table::
   :header-rows: 1

   * - Bank 1 of
     - View
     - Launch, 1.3 / 1.4
     - Capture, 1.3 / 1.4
     - Skew, 1.3 / 1.4
     - Least slack, 1.3 / 1.4
   * - Lane 0
     - placement estimate
     - 169.3 / 174.6
     - 197.5 / 204.1
     - 16.8 / 17.0
     - 15.3 / 16.0
   * - Lane 0
     - global routes
     - 169.2 / 171.7
     - 194.1 / 205.1
     - 13.5 / 21.1
     - 18.9 / 12.9
   * - Lane 0
     - routed
     - 166.7 / 172.1
     - 193.4 / 201.1
     - 15.4 / 16.6
     - 16.9 / 16.2
   * - Lane 2
     - placement estimate
     - 164.9 / 171.2
     - 194.8 / 198.9
     - 14.7 / 15.3
     - 17.3 / 16.5
   * - Lane 2
     - global routes
     - 165.2 / 168.3
     - 194.6 / 201.3
     - 14.3 / 20.7
     - 17.2 / 11.1
   * - Lane 2
     - routed
     - 164.0 / 169.2
     - 193.4 / 197.2
     - 14.4 / 15.6
     - 18.5 / 13.0
   * - Lane 1
     - global routes
     - 166.2 / 168.8
     - 193.1 / 199.8
     - 11.9 / 18.7
     - 21.4 / 14.6
   * - Lane 1
     - routed
     - 165.2 / 168.5
     - 191.8 / 195.4
     - 11.5 / 14.5
     - 21.6 / 19.1
   * - Lane 3
     - global routes
     - 174.4 / 178.2
     - 198.5 / 200.4
     - 9.0 / 9.9
     - 22.5 / 21.8

The data term is 47.1 to 53.8 ps in every view and moved by 0.3 ps at most between the
releases, and the clock gates of these registers and entries stand where they stood. The term
that moved is the clock of the write register's gate (u_word_gate). For lanes 0 to 2 the
global routes read its clock pin at 146.9 to 147.0 ps against 143.1 to 143.3 ps routed, and
the entry 2 gates at 120.4 to 120.6 ps against 120.6 ps. In release 1.3 they read the write
gates between 0.5 ps early and 0.9 ps late and the entry 2 gates 1.0 to 1.3 ps late. So that
view put release 1.3's skew on these hops 1.9 ps under to 0.4 ps over the routed layout's,
and release 1.4's 4.2 to 5.1 ps over it.

The difference comes from where the new tree hangs these gates. In release 1.4 the write
gates of lanes 0 to 2 hang on clknet_leaf_1__016888_, a BUFx16f at (63.8, 102.6) um with 18
loads (16 clock gates and two buffers, one of them 78 um south). That buffer's input ends a
branch about 40 um long of clknet_leaf_0__016888_, the BUFx24 at (102.6, 109.1) um that
drives 18 loads over 206 um of routed wire. The edge at that input is slow (72.7 ps routed,
late at FF), so the wire's resistance counts. The global routes give both nets the wire
capacitance of the routed layout (28.1 and 15.0 fF against 28.4 and 14.1 fF), but more
resistance on the way to the write gates: 880 ohm from the BUFx24 to the BUFx16f's input
against 775 ohm, and a wire Elmore delay of 1.04 ps from the BUFx16f to the write gates
against 0.57 ps (wire capacitance only). The global route view thus has that input 2.4 ps
late with a 78.4 ps edge, and the write gates 3.8 ps late. The entry 2 gates hang on
clknet_leaf_2__016888_, where both read alike. In release 1.3 the lane 0 write gate is
reached over four nets with at most 13.0 fF of wire and edges of 6 to 27 ps, where the
global routes read within 1 ps of the routed layout.

In both releases the global routes keep the tree nets above the ring gates that reach only
buffers on M5 and M6 and lay the nets that reach clock gates on M2 to M7. The two nets above
went mostly on M3 and M4 (113 of 225 um and 84 of 133 um), where the router later took M6
and M7 (181 of 206 um and 94 of 113 um). That is not the cause. With the six tree nets that
reach clock gates but no register held to M5 and M6 in a scratch global route, the lane 0
write gate still read 147.1 ps.

The repair pads every end under 16 ps in its view and some up to 19.2 ps, against its 10 ps
margin. By each write register's least hold slack in that view, over every mode:

.. list-table::
   :header-rows: 1

   * - Slack before the repair
     - Release 1.3 ends / padded
     - Release 1.4 ends / padded
   * - Under 10 ps
     - 0 / 0
     - 0 / 0
   * - 10 to 16 ps
     - 0 / 0
     - 134 / 134
   * - 16 to 19.5 ps
     - 12 / 2
     - 127 / 83
   * - 19.5 ps and more
     - 1,012 / 0
     - 763 / 0

So the 217 chains (104 in lane 0, 9 in lane 1 and 104 in lane 2) come from the global route
view's parasitics on the new tree. It reads the write gates of lanes 0 to 2 about 4 ps late,
which puts 261 write register ends between 10 and 19.5 ps against 12 in release 1.3. No end
missed the margin in that view (least 11.1 ps), and on the routed layout the bare slack of
these hops is 13.0 ps at least.

Fix for a later base. The repair on the global route should leave ends that meet the margin
unpadded, as the ECO stage's hold repair does, so that an error of a few ps in that view
costs no buffers while the 10 ps margin still covers it. A scratch copy of the stage's
commands on release 1.4's 10_repair.odb with that rule made 35 hold buffers against 1,562,
none at the write registers, and kept the view's worst hold at FF at 10.0 ps. The 1,527
buffers that it left out were not counted by group. The routed layout was not made with the
rule, so its final hold at FF (9.4 ps with the padding) is unchecked. The tree stage could
also keep clock gates off slow branches of its large nets, which was not tried.

The figures above come from these runs, on each clone (CLONE) with PNR the layout tool as the
flow's make rules name it. Each run takes one to two minutes at three threads.

.. code-block:: text

   # the global route stage's view, the repair stage's estimate and the routed layout
   HOLD_DB=$CLONE/build/flow/10_repair.odb HOLD_VIEW=groute FLOW_SDC_DIR=$CLONE/constraints \
   HOLD_OUT=$OUT/$NAME.groute $PNR -threads 3 -no_init -exit scripts/hold_groute_paths.tcl
   ... HOLD_VIEW=placement HOLD_OUT=$OUT/$NAME.placement ...
   HOLD_DB=$CLONE/build/flow/final.odb HOLD_VIEW=routed HOLD_SPEF=$CLONE/build/flow/final.spef ...

   # hold buffers in front of each write register before and after the stage
   HOLD_DB=$CLONE/build/flow/10_repair.odb HOLD_VIEW=buffers HOLD_OUT=$OUT/$NAME.10 ...
   HOLD_DB=$CLONE/build/flow/11_groute.odb HOLD_VIEW=buffers HOLD_OUT=$OUT/$NAME.11 ...

   python3 scripts/hold_groute_compare.py \
       --view r13.placement=$OUT/r13.placement r13.groute=$OUT/r13.groute r13.routed=$OUT/r13.routed \
              r14.placement=$OUT/r14.placement r14.groute=$OUT/r14.groute r14.routed=$OUT/r14.routed \
       --padded r13.groute=$OUT/r13.10.buffers.tsv,$OUT/r13.11.buffers.tsv \
                r14.groute=$OUT/r14.10.buffers.tsv,$OUT/r14.11.buffers.tsv

The nets' resistance and Elmore delays were read from the parasitics that
``estimate_parasitics -spef_file`` writes in each view, and from final.spef. The run with the
tree nets held to M5 and M6, the stage copies with and without the changed padding rule and
those readings were scratch scripts that were not kept.

Scan hops
---------

The chains are stitched the same in both layouts, and a hop sees skew only where its two
flops hang on different leaf nets. The new tree put 3,479 hops across leaves against 3,449,
with a mean skew of 7.0 ps against 6.4 ps. Those hops' ends under 10 ps of bare slack went
from 185 to 329 and the hold buffers on them from 258 to 435, while hops on one leaf have
none in either layout. The added chains came from the repair after the tree (112 to 241).
These figures time the scan inputs in func400, which checks their hold on the same tree
below the test mux. In shift the gated flops got no clock arrival in our OpenROAD runs, so
9,261 of the 15,788 scan inputs had no timed path there.

Input port buffers
------------------

The repair put more of the port hold buffers ahead of the input buffers and fewer behind
them. The ports did not take more:

.. list-table::
   :header-rows: 1

   * - Ports
     - Ahead of the input buffer, 1.3 / 1.4
     - Behind it, 1.3 / 1.4
     - All, 1.3 / 1.4
   * - axi_rdata
     - 52 / 88
     - 1,426 / 1,343
     - 1,478 / 1,431
   * - ahb_*
     - 61 / 114
     - 85 / 40
     - 146 / 154

On axi_rdata the input delay counts from the register nearest the mean arrival, which moved
from 162.3 to 168.4 ps, and ingest's beat registers moved with it from 195.9 to 201.7 ps. The
skew stayed at 33.6 and 33.3 ps and the ends under 10 ps at 407 and 413. The AHB chains are
timed in shift and capture. In shift the reference register moved from 148.0 to 153.2 ps
while the hclk registers stayed at about 189 to 190 ps, so their need fell by about 5 ps.
Why the repair now puts the buffers ahead of the input buffers was not traced.

Cause and fix
-------------

The spare clusters moved no launching or capturing register of these groups by more than
1.35 um, and the cells in the ring channels by 0.25 um on average (763 of 11,369). The added
buffers came with the tree, which the builder made anew and with another shape. The ring
macros' clocks came 8.5 to 25.5 ps later at FF against their write registers' 3 ps or less,
the beat queue's gates hang one level higher, and 30 more scan hops cross leaves. The setup repair after the tree also took another
course (19,750 cells resized and 1,787 buffers added, against 11,908 and 1), but the data
terms of these groups moved by 1.2 ps or less. The write registers' chains came with the
tree through the global route's view, which reads the clock of their gates about 4 ps late
on the new tree's large nets (Ring lane write registers).

Two levers follow, and only the second had a trial. The tree stage accepted a lead of 14.0 ps for
lane 2 bank 0 where it aims at 30 ps, so it could widen its search, or fail, when no
candidate comes within 5 ps of the aim. And the repair on the global route pads ends that
already meet the margin, which gave the beat queue and the write registers about 950 chains
whose ends keep 10 to 25 ps of bare slack in the final layout. Running that repair without
padding, as the ECO stage's hold repair does, made 35 hold buffers against 1,562 in a scratch
copy of the stage (Ring lane write registers), and the final hold at FF (9.4 ps) would then
need checking.

How it was traced
-----------------

Run on each clone in turn (CLONE), with LEF the platform's lef folder, OUT a scratch folder
and NAME a tag for the layout. A chain run takes 9 to 14 minutes at one thread, an endpoint run about 3 minutes, and
an endpoint report is about 250 MB of JSON. The pin lists hold every D, SI and macro input
pin of the registers and macros that both layouts share (16,999 D and macro pins, 15,788 SI
pins), written from the sink tables that the script leaves beside its reports.

.. code-block:: text

   python3 scripts/repair_census.py $CLONE/build/flow/final.def $CLONE/build/signoff/full/power/instances.tsv \
       $LEF/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $LEF/fakeram_256x128.lef $LEF/fakeram_256x64.lef

   # chains, once for each of func400, shift and capture
   LAYOUT_DEF=$CLONE/build/flow/final.def LAYOUT_SPEF=$CLONE/build/flow/final.spef \
   FLOW_SDC_DIR=$CLONE/constraints HOLD_MODE=func400 HOLD_CORNER=ff HOLD_OUT=$OUT/$NAME.final.func400 \
   openroad -threads 1 -no_init -exit scripts/hold_chain_paths.tcl

   # every listed pin, on the final layout, or on the tree stage with
   # LAYOUT_DEF=$CLONE/build/flow/9_cts.def LAYOUT_SPEF=estimate
   ... HOLD_ENDPOINTS=d_pins.txt HOLD_OUT=$OUT/$NAME.final.func400.d openroad ... scripts/hold_chain_paths.tcl

   python3 scripts/hold_chain_groups.py --before func400=$OUT/r13.final.func400.heads.json \
       shift=$OUT/r13.final.shift.heads.json capture=$OUT/r13.final.capture.heads.json --after ...
   python3 scripts/hold_chain_groups.py --before func400=$OUT/r13.final.func400.d.endpoints.json \
       --after func400=$OUT/r14.final.func400.d.endpoints.json --under 20 \
       --detail 'g_queue\[\d\]|g_lane\[\d\]\.u_lane\.g_bank\[\d\]\.(g_entry\[\d\]|bank_word)|g_lane\[\d\]\.u_lane\.u_ram_bank\d'

   LAYOUT_DEF=$CLONE/build/flow/final.def LAYOUT_SPEF=$CLONE/build/own/clock/replay_engine.spef \
   FLOW_SDC_DIR=$CLONE/constraints CLOCK_TREE_LOG=$CLONE/build/flow/logs/cts.log CLOCK_MODE=func400 \
   CLOCK_SINKS='u_ring.g_lane[2].u_lane.u_ram_bank0.u_macro u_ring.g_lane[2].u_lane.g_bank[0].bank_word[0]$_DFF_P_' \
   openroad -threads 1 -no_init -exit scripts/clock_sink_paths.tcl

The port buffers ahead of and behind the input buffers, the cells' moves, the tree's levels
and the distances to the clusters were counted on the DEFs, and the spread of the padded
ends' bare slack and the beat queue gates' arrivals read from the same reports, with short
scratch scripts that were not kept.

Not traced
----------

- Why the tree builder made a tree of another shape from sinks that moved by 1.35 um at
  most, and whether the spare stage's moves alone cause it. A tree stage on release 1.3's
  placement with the spares added would tell.
- The beat queue and the scan inputs in the global route stage's view. That view is now
  built in the layout tool from 10_repair.odb (Ring lane write registers) and was timed for
  the write registers only. A global route made again by OpenROAD on 11_groute.def had read
  the clock of beat queue entry 1 about 230 ps late (worst hold slack -161 ps), so the beat
  queue's padded band of about 20 ps is read off the final layouts.
- Why the global routes give the branch to clkbuf_leaf_1__016888_ 105 ohm more than the
  routed wire. The estimate's own construction from the routes was not followed.
- The routed layout and its sign-off with the global route repair's padding left out.
- The tree stage's estimate takes the platform's RC script with M5 for the clock wires, not
  the layout tool's extraction rules, so it is 0.2 and 2.8 ps off the flow's worst hold.
- Scan inputs in shift, for the reason given above. func200 was not run. At SS only a first
  chain run in func400 was made (not kept), in which release 1.3's beat queue chains had 57
  to 67 ps of bare slack. Sign-off's timing was not compared path by path.
- Why the repair places more port hold buffers ahead of the input buffers.
