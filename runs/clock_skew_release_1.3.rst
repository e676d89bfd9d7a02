Clock skew of release 1.3
=========================

The replay clock leaves the test mux and reaches 15,455 registers and 9 macro clock pins,
and the specification allows 80 ps of skew among them at the slow corner. Our own clock
check (scripts/check_clock_tree.tcl, run by ``make signoff``) read 49.7 ps on release
1.2's layout and 58.5 ps on release 1.3's. This record finds the sinks that set both
figures and why the skew rose by 8.8 ps. Nothing in the layout was changed.

Where the figures come from
---------------------------

Both figures are the own check's, from build/own/clock/func400.ss.log of each release's
clone (run records Release 1.2 runs and Release 1.3 runs). The check takes the late
arrival of the rising source edge, with the 5% OCV derate of the constraints, on the SPEF
that it extracts from the final DEF itself (build/own/clock/replay_engine.spef):

.. code-block:: text

   release 1.2
   latest            294.3 ps at u_ring.g_lane[3].u_lane.g_bank[0].g_entry[0].entry_word[29]$_DFF_P_
   earliest          244.6 ps at u_ring.g_lane[1].u_lane.u_ram_bank1.u_macro
   PASS clock func400 ss: insertion 294.3 ps (limit 380), skew 49.7 ps (limit 80), replay_clk +10.3 ps (limit 30)

   release 1.3
   latest            305.9 ps at u_walker.u_read.g_queue[2].beat[18]$_DFF_P_
   earliest          247.3 ps at u_ring.g_lane[2].u_lane.u_ram_bank0.u_macro
   PASS clock func400 ss: insertion 305.9 ps (limit 380), skew 58.5 ps (limit 80), replay_clk +2.0 ps (limit 30)

func200 at SS gives the same skew with the same four sinks, since both rates share one
tree. The sign-off report's clock_skew_ns (268.8 ps in release 1.3, 258.3 ps in release
1.2) is a different figure. It spans the registers that sign-off's timing run lists under
the source clock, the rate mux's own flops at about 23 ps among them, and no macro, so it
is not used here.

Sinks that set the skew
-----------------------

Arrivals in ps after the clk400 port, func400 at SS, from scripts/clock_sink_paths.tcl on
each final DEF with the own check's SPEF. It gives the own check's figures to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Sink
     - Release 1.2
     - Release 1.3
   * - u_walker.u_read.g_queue[2].beat[18] (latest in 1.3)
     - 278.7
     - 305.9
   * - u_ring.g_lane[3].u_lane.g_bank[0].g_entry[0].entry_word[29] (latest in 1.2)
     - 294.3
     - 302.4
   * - u_ring.g_lane[2].u_lane.u_ram_bank0.u_macro (earliest in 1.3)
     - 253.1
     - 247.3
   * - u_ring.g_lane[1].u_lane.u_ram_bank1.u_macro (earliest in 1.2)
     - 244.6
     - 251.5
   * - Test mux output, common to all
     - 76.0
     - 80.6
   * - Mean of the registers
     - 278.6
     - 292.2

Cause
-----

The registers did not spread. Alone they span 27.7 ps in release 1.2 and 26.2 ps in
release 1.3, and the latest register stands 15.7 and 13.7 ps above their mean. The rise is
on the early side, in the macros. Each ring macro has a clock buffer of its own, which the
tree stage hangs on the tree net that clocks the macro nearest 30 ps (and never more than
40 ps) ahead of the leaf nearest it, judged on the placement estimate (plan, Clocking,
Clock gating). In release 1.2 the nets that it found gave 16.2 to 28.5 ps on that
estimate, and in release 1.3 25.9 to 34.0 ps. The routed layouts then read 20.7 to 26.3 ps
and 31.3 to 38.8 ps, so the estimate fell short by up to 4.5 ps in release 1.2 and by up
to 10.6 ps in release 1.3. The earliest macro moved from 34.1 ps to 44.8 ps ahead of the
register mean, and with the 2.0 ps that the late side lost this gives the 8.8 ps within
rounding.

Bank 0 of lane 2 shows both effects. Its buffer hangs on clknet_leaf_11, the net of the
fifth tree buffer below the test mux, and stands beside that buffer at (83.6, 74.7) um,
with 64.2 um of wire (22.7 ps) to the macro. The tree stage estimated it 26.8 ps ahead of
its leaf (clknet_leaf_69), and the routed layout has it 37.4 ps ahead. In release 1.2 the
same macro hung on clknet_leaf_7, 20.7 ps ahead of its leaf, and bank 1 of lane 1 was
earliest at 25.4 ps ahead of its own (27.4 um of wire from a buffer on clknet_leaf_5).

On the late side the latest sink changed, but not its distance from the mean. Release 1.3
cuts the rows in the ring row's gaps (plan, Ring row routing), so the walker's read queue
moved up into the band. beat[18] of entry 2 stood at (31.9, 8.0) um in the west gap and
now stands at (150.3, 91.9) um. The entry's clock gate hangs three buffers below the test
mux (167.5 ps) where it hung two below it (146.7 ps), and its branch of 512 flops takes
110.7 ps from the gate's output to beat[18], through a first buffer 45 um south of the
gate that drives 199 um of wire. Release 1.2's latest register, in lane 3's first waiting
entry of bank 0, has its gate at x = 63 um, about 135 um west of its flops at the east end
of the row, so its branch starts with 117 um of wire. That register reads 302.4 ps in
release 1.3, 3.5 ps under the walker's.

The front end adds 4.6 ps to every sink alike. The clock port buffer, the rate mux's gate,
its OR and the test mux now stand up to 8 um apart against 3 um, and the port buffer's net
and the OR's output are 15.9 and 5.1 um long against 6.7 and 0.5 um. This moves the
insertion (294.3 to 305.9 ps) but not the skew.

The skew stays 21.5 ps under the specification's limit, and the macros are early on
purpose, for their inputs' hold of about 50 ps, so the layout is left as it is. Should the
skew need to come down, the lever is the macro lead. The routed layout adds up to 10.6 ps
to the lead that the tree stage aims at and accepts.

.. list-table::
   :header-rows: 1

   * - Figure (func400, SS, own check's SPEF unless named)
     - Release 1.2
     - Release 1.3
   * - Skew over every sink
     - 49.7 ps
     - 58.5 ps
   * - Skew over the registers alone
     - 27.7 ps
     - 26.2 ps
   * - Latest register above the register mean
     - 15.7 ps
     - 13.7 ps
   * - Earliest macro ahead of the register mean
     - 34.1 ps
     - 44.8 ps
   * - Ring macros ahead of their leaf, tree stage estimate
     - 16.2 to 28.5 ps
     - 25.9 to 34.0 ps
   * - Ring macros ahead of their leaf, routed
     - 20.7 to 26.3 ps
     - 31.3 to 38.8 ps
   * - Skew at FF (own check)
     - 31.1 ps
     - 32.7 ps
   * - Skew over every sink, final SPEF
     - 51.4 ps
     - 60.0 ps

The flow's final SPEF gives the cuts resistance, as sign-off's extraction does, and puts
the register mean 7.9 ps (release 1.2) and 8.9 ps (release 1.3) later. Release 1.3's
extremes are then the same two sinks. In release 1.2 they are lane 2's entry 2 of bank 1
(entry_word[99], 302.9 ps) and the bank 0 macro of lane 1 (251.5 ps). At FF release 1.3's
earliest sink is again bank 0 of lane 2, and its latest a register of lane 3's entry 2 of
bank 1.

How it was traced
-----------------

scripts/clock_sink_paths.tcl reads the final DEF, the SS libraries, the mode's constraints
and a SPEF, walks the tree from the test mux to every register and macro, and prints the
register and macro extremes, each macro's lead on the register mean and on the leaf that
the tree stage named in its log, and then the path of each named sink from the clock port,
pin by pin, with each cell's place and each net's fanout and routed length. It was run
once for each release, with CLONE the release's clone, and again with the clone's
build/flow/final.spef as LAYOUT_SPEF (about 80 s a run):

.. code-block:: text

   LAYOUT_DEF=$CLONE/build/flow/final.def LAYOUT_SPEF=$CLONE/build/own/clock/replay_engine.spef \
   FLOW_SDC_DIR=$CLONE/constraints CLOCK_TREE_LOG=$CLONE/build/flow/logs/cts.log CLOCK_MODE=func400 \
   CLOCK_SINKS='u_walker.u_read.g_queue[2].beat[18]$_DFF_P_ u_ring.g_lane[2].u_lane.u_ram_bank0.u_macro
   u_ring.g_lane[3].u_lane.g_bank[0].g_entry[0].entry_word[29]$_DFF_P_ u_ring.g_lane[1].u_lane.u_ram_bank1.u_macro' \
   openroad -threads 4 -no_init -exit scripts/clock_sink_paths.tcl

Not traced
----------

We did not find why the placement estimate misses the routed lead by up to 10.6 ps in
release 1.3 against 4.5 ps in release 1.2, since the tree stage's database was not timed
beside the routed one. Nor did we compare the candidate nets that the tree stage tried for
each macro (they are in its log) to see why it came nearer its aim in release 1.3. func200
and the FF corner rest on the own check's lines alone, and sign-off's own arrivals were
not compared with these sink by sink.
