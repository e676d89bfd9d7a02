Ring row and port placement
===========================

The core is sized from the netlist, so it came out wider than the 190 um that the ring
row needs (four pairs of 16.72 um macros with a 14.04 um channel each). We tried four ways
of using the spare width, and two ways of placing the AHB pins, and judged them at
placement (stage resize, func400, slow corner, ideal clocks). Every arrangement was placed
with three seeds of the global placer, because one draw moved the worst slack by up to
70 ps.

Runs
----

The first set used the netlist of 69,630 cells (17,802 registers), core 244.35 x 187.92 um.
The second used the netlist of 59,961 cells (15,881 registers, RING_SLOTS 32), core
237.01 x 181.44 um. Slacks are WNS / TNS in ps.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Arrangement
     - Seed 1
     - Seed 2
     - Seed 3
   * - 69,630 cells
     - row centred, 27 um strips at both ends
     - -13.8 / -23.0
     - -40.2 / -230.7
     - +5.4 / 0
   * - 69,630 cells
     - equal gaps of 10.9 um between the pairs and at the ends
     - +14.2 / 0
     - -10.0 / -10.3
     - +17.2 / 0
   * - 69,630 cells
     - channels widened to 26.8 um, pairs abutting
     - -83.7 / -876.3
     - -79.5 / -716.6
     - -74.1 / -1422.2
   * - 69,630 cells
     - AHB pins anywhere on the north edge (row centred)
     - -0.3 / -0.3
     - -53.1 / -516.0
     - -5.5 / -5.5
   * - 59,961 cells
     - row centred
     - -35.2 / -478.7
     - +28.0 / 0
     - -48.9 / -1232.7
   * - 59,961 cells
     - equal gaps
     - -57.5 / -1430.4
     - -22.2 / -22.2
     - -56.7 / -237.3

On an earlier netlist (66,742 cells) a row flush with the west edge gave -28.1 / -1595.3
against -5.5 / -36.0 for the centred row in one draw, and its trial route put 6% of the die
over capacity against 2%. A region that held every pacer cell in the east half of the
logic band gave -427 ps after global placement and a trial route that would not complete,
so it was dropped.

Decision
--------

Wide channels lost 60 to 90 ps in every draw, and we dropped them without tracing the
cause. Gaps and a centred row differ by less than the spread between seeds, and the sign
of the difference changed with the netlist. We keep the gaps, because they leave no empty
strip in the south corners (about 2 x 27 x 84 um2 stood unused in the centred layout's
picture) and spread the rows beside the ring evenly over the four lanes. Every row piece
in a gap or a channel (8.3 and 11.9 um wide in the second layout) ends in a tap on both
sides, and no site lies more than 24.9 um from a tap in its own row.

The AHB pins made no difference beyond the seeds either. They stay within 32 um of the
north edge's centre, above the register file and the crossings, as the plan has it.

Worst paths
-----------

The paths that fail are the same in every arrangement, and none is decided by the
floorplan alone:

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Worst slack
     - Cause
   * - u_walker.u_read.queue
     - u_walker.u_parse.queue_start
     - -35.2 ps
     - 346 ps of logic, 174 ps of buffers, 164 ps of wire over 93 um (record loop back
       into the read queue)
   * - u_walker.u_parse.p1_ts
     - u_walker.u_read.queue
     - -35.0 ps
     - 263 ps of buffers and 178 ps of wire over 202 um (read queue to header parser)
   * - u_pacer.delta
     - u_walker.u_parse.p1_ts
     - -57.5 ps
     - 519 to 545 ps of logic (the 64-bit timestamp difference in one cycle)
   * - u_walker.u_align.word_data
     - u_walker.u_align.sel_bytes
     - -56.7 ps
     - 378 ps of buffers on the byte select's fanout over 156 um
   * - axi_rready (port)
     - u_ingest.axi_rready
     - -22.2 ps
     - 197 ps of wire over 105 um from the register to the west edge

Repair after the clock tree is still to come, so these figures are before any setup
repair beyond what global placement does. The second netlist came before the RTL that
pipelines the pacer and walker, and its figures are superseded by the run in the
clock tree trial's record.
