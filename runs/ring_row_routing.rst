Ring row routing for release 1.3
================================

Release 1.2's global route left 296 gcell edges over capacity, and the plan (Floorplan,
Ring row routing) asks release 1.3 to start detailed routing from none, on the same die
and at the same utilization. We rebuilt release 1.2's layout from its netlist (layout R0),
found where and why the row overflows, and tried fixes in layouts R1 to R8, each built
from the netlist to global routing, at 3 to 8 threads. The netlist and the RTL are release
1.2's. Every layout has the capture mode in its constraints, and R0 reproduced release 1.2
exactly: the same congestion report, the same FLOW-TIMING lines and the same 3,476 hold
buffers.

The congestion figures come from scripts/congestion_map.py, which reads the global
router's final congestion report, the DEF of the routed stage and the route guides, counts
the overflowing gcell edges by region, and draws them over the ring macros. The ring row
is everything below the macros' top edge (86.16 um). A gap is the stretch between two
pairs or between a pair and the core edge, a channel the stretch between the two macros of
one lane, and the strip below the row is the 2.16 um margin between the die edge and the
macros, which stand flush with the core edge. The layers come from the guides of the nets
through each overflowing gcell, so they count nets, not tracks.

Cause
-----

Every overflowing edge of R0 is horizontal, and 285 of the 296 lie in the ring row, 245 of
them within 20 um of the south edge:

.. code-block:: text

   region       horizontal  vertical   all
   channel              19         0    19
   gap                  22         0    22
   over macro          170         0   170
   below row            74         0    74
   above row            10         0    10
   elsewhere             1         0     1

Over a macro the only way west or east is M6, because the fakeram LEF blocks M1 to M4 over
the whole macro and M5 and M7 run north to south. The guides agree: 1,174 net
crossings on M6 over the macros and none on any other layer. The only other way past a
macro is the strip below the row, and it is full on M2, M4 and M6 alike (763, 635 and 500
crossings). The M6 straps (pairs of 0.288 um at 5.4 um) also run over the macros and take
part of that one layer.

The wires that need this way come from the placement, not from the ring's buses. The
placer treats the rows in the gaps and channels as ordinary rows and fills them at the
band's density. In R0 they held 21,044 of the 60,997 cells (14,895 in the channels and
6,149 in the gaps). Besides unnamed logic these were 2,347 cells of the walker's read
queue and 374 of its aligner, against 1,683 of the lanes' own, while lane 2's write queue
(1,032 registers) stood above the row. Of the 906 nets through the row's overflowing
edges, 610 join a cell in a gap to one in a channel, 151 join two channels and 78 join
gaps. Only 17 have a pin above the row, and only 31 touch a macro pin. The read data pins
add to this, because in R0 and MY they take the lower 37 um of each macro's pin edge (y
0.05 to 36.6 um in the LEF), so the lane read registers and the walker logic that they
feed settle at the bottom of the row.

The lane's own buses do not overflow anything. The 7.71 um between the pairs leaves 5.55
um of rows inside the halos, and nothing but straps and a few crossing nets needs the gaps
once they hold no cells.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Edges over capacity (in the ring row)
     - Setup func400 SS after global routing
     - Hold FF after global routing
     - Hold buffers
   * - R0
     - release 1.2 rebuilt
     - 296 (285)
     - +12.0 ps
     - +12.0 ps
     - 3,476
   * - R1
     - rows cut in the gaps and at the row's ends
     - 11 (0)
     - +24.2 ps
     - +11.0 ps
     - 4,144
   * - R2
     - R1 with both banks flipped north to south (bank 0 R180, bank 1 MX); not routable
     - 7 (0)
     - +30.5 ps
     - +10.6 ps
     - 4,129
   * - R3
     - R2 with placement density 0.65 and a density cap at the west edge; not routable
     - 1 (0)
     - +19.9 ps
     - +12.1 ps
     - 5,232
   * - R4
     - R1 with the west edge cap alone
     - 36 (2)
     - +24.9 ps
     - +12.2 ps
     - 3,964
   * - R5
     - R1 with the global placer's routability mode
     - 11 (0), the placement of R1
     - +24.2 ps
     - +11.0 ps
     - 4,144
   * - R6
     - R1 with placement density 0.65
     - 22 (0)
     - +21.9 ps
     - +10.9 ps
     - 3,524
   * - R7
     - R1 with placement density 0.65 and the west edge cap
     - 2 (1)
     - +20.7 ps
     - +11.7 ps
     - 3,404
   * - R8
     - R7 with the channels capped at 50% in global placement
     - 8 (0)
     - +20.2 ps
     - +10.4 ps
     - 3,191

Hold buffers are the sum of the repair's RSZ-0032 lines in the repair and global route
stages. The edges are counted in the congestion report of the route after the global
route stage's repair, with the router's layer adjustment of 25% on M2 to M7 as in
release 1.2, by scripts/congestion_map.py. R1 to R3 were judged on the utilization
check as well (56.04%, 55.86% and 56.14% of the core on the global route).

R1, rows cut between the pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We first kept the cells out of the gaps and the row's ends with placement blockages, but
the legalizer's check then failed on the 3,160 taps and endcaps that lay under them. The
macro stage now cuts the rows there instead, from the core edge to the first macro,
between the pairs and from the last macro to the core edge, up to the macros' top edge and
halo (316 rows cut). The taps and endcaps follow the remaining rows. The ring row's
overflow went from 285 edges to none. The 11 edges left lie above the row, eight at the
west edge beside the AXI pins (x 7.4 to 13.1 um) and three in the walker's part of the
band. Eight of them lie in a gcell column that holds an M5 strap pair, whose stacked vias
down to the M2 rails take horizontal tracks, and their capacity reads 14 to 21 tracks.
Release 1.2 has the same west edge spot (9 of its 11 edges above the row, 10 of the 11 in
strap columns).

The hold buffers rose by 668. Counted by the register that starts each chain, those from
the lanes' write registers (g_bank, bank_word) to the macros' write data pins went from
498 to 1,150, and they follow the registers into the row. In R0, 337 of the 1,024
registers stood in the row and took 350 of the 498 buffers (324 of them for lane 0's 200).
In R1, lane 3's registers moved into the row (209 against 43) and took 416. From the band,
the wire down the channel gives most of the delay that the macros' 50 ps input hold asks
for. The row's channels still held 1,260 cells of the walker's read queue.

R2, macros flipped north to south
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With bank 0 in R180 and bank 1 in MX the pins still face each other across the channel,
but the read data pins take the top 37 um of the edge, next to the band, and the address,
enables and clock pins the bottom 5 um. The walker's read queue left the channels (14
cells in them), which now hold the lanes' own logic (4,065 named lane cells against 2,220
in R1), and setup gained another 6 ps. Seven edges are left, none in the ring row, two at
the west edge and five in the band above lanes 1 and 2, all seven in M5 strap columns.

The layout cannot be routed, though. We ran R2's whole flow, and the detailed router
stopped at its first step, with no access point for 2,136 macro pins, every signal pin of
the eight ring macros in both flipped orientations. The fakeram pins sit at 0.06 + 0.288k
um from the macro's lower edge, and with the macro flush with the core edge at 2.16 um
they land on the M4 tracks (which start at 0.012 um with a 0.048 um step). Flipped north
to south they sit 0.024 um, half a pitch, off every track. Putting them back on the tracks
would lift the macros 0.024 um off the core edge, which the plan (Floorplan) and the
floorplan check rule out, so we dropped the flip.

The flip also cost hold. The macros' clock pins lie 84 um below the band, the clock tree
stage found its taps for them 32 to 80 um away, and the macros led their leaves by only
4.2 to 34.5 ps (20.7 to 32.5 ps in R1, target 30 ps).

R3, lower placement density and a cap at the west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R3 was built on R2 before R2's detailed routing had been tried, so it has the same flipped
macros and cannot be routed either. It was not run past global routing. What it showed
still holds for the next layout.

The west edge spot is the AXI input registers with their port buffers and hold buffers,
which fill 93% to 99% of the first 5.4 um of rows beside the pins in R0 and R1. R3 gives
the global placer a 40% cap on the 16.2 um next to the west edge above the row, as a
partial blockage that is removed again before legalization, because the legalizer takes
any blockage as a full one (a test on R0's placement emptied a channel under a 30% cap).
It also lowers the placement density from 0.70 to 0.65 for the band's strap columns. The
west edge cleared (29% in the first 5.4 um after global placement, against 49% in R2), and
one edge is left, above lane 1's pair at x 99.2 um, again in an M5 strap column. The lower
density cost 10 ps of setup, and with the macros' clock leads down to -21.2 ps the write
data hold buffers rose to 2,224.

R4 to R8, the band above the row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the rows in the gaps cut, what was left lay in the band above the row, in single
edges one track over the adjusted capacity (the router reports that each still has free
tracks), most of them in gcell columns that hold an M5 strap pair, whose via stacks down
to the M2 rails take horizontal tracks, and beside the AXI pins, where the input
registers, their port buffers and the hold buffers behind axi_rdata fill the rows. We
tried the two levers that R3 had combined, one at a time and together, on R1's unflipped
macros.

- R4, the west edge cap alone, cleared the AXI spot but moved the cells that it pushed out
  into the band next to it: 36 edges, 34 above the row.
- R5 asked the global placer to spread cells by its own route estimate. The estimate
  stayed under the placer's trigger (its worst 1% of gcells at 1.06 of the target), so
  the placement was R1's exactly.
- R6, density 0.65 alone, spread the band but left the AXI spot: 22 edges, all above the
  row.
- R7, both together, left 2 edges: one vertical in lane 2's channel (24 nets on 23
  tracks), one horizontal above the row near the core's centre. It also needs 740 fewer
  hold buffers than R1, and 72 fewer than release 1.2, because the lanes' write registers
  spread back up the channels, whose wires give the macros' write data its hold.
- R8 added a 50% cap on the channels to R7, to move the walker's read queue cells out of
  them. The channels cleared, but the band above them took those cells and 8 edges, all
  above the row.

Decision
--------

Release 1.3 takes R7: the rows in the ring row's gaps and at its ends are cut, global
placement runs at a density of 0.65, and the 16.2 um beside the AXI pins are capped at 40%
during global placement. The ring row's own overflow, 285 edges in release 1.2, is gone
with the cut rows. The global route does not end at 0: R7 leaves 2 edges, each one track
over the adjusted capacity, which is the best of the eight layouts. What limits it is
the band's local density around the M5 strap columns and the channel of lane 2, where
each lever that moved cells out of one spot moved them into another (R4, R8). The release
run's own count is in the run record Release 1.3 runs.

Whole flows of R1 and R7
------------------------

R1 and R7 were also run to the GDS (R1 from a fresh build folder at 8 threads, R7 on from
its trial's global route at 6). The own checks ran on both final layouts, and sign-off's
slack, power and IR drop groups on R1's (``signoff run signoff/replay_engine.toml --only
slack,power,ir``, 16 minutes at 4 cores).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - R1
     - R7
   * - Router violations
     - 0
     - 0
     - 0
   * - Flow setup func400 SS, final stage
     - +19.4 ps
     - +22.0 ps
     - +22.2 ps
   * - Flow hold FF, final stage
     - +10.1 ps
     - +11.2 ps
     - +9.8 ps
   * - Utilization after routing (own check)
     - 56.04%
     - 56.04%
     - 55.88%
   * - Clock insertion and skew, func400 SS (own clock check)
     - 294.3, 49.7 ps
     - 304.3, 57.8 ps
     - 305.9, 58.5 ps
   * - SLVT share (own check)
     - 4.06%
     - 3.85%
     - 3.77%
   * - Scan shift simulation
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - Sign-off setup func400 SS, hold FF
     - +19.7, +10.1 ps
     - +20.7, +11.2 ps
     - not run
   * - Sign-off power on the workload, TT (cells)
     - 137.6 mW (39.1)
     - 135.7 mW (37.3)
     - not run
   * - Sign-off static IR drop, worst rail
     - 1.59%
     - 1.49%
     - not run

The skew at SS rose by 8 to 9 ps in both, inside the 80 ps limit; which sinks set it
was not traced.

Checks of the map script
------------------------

scripts/congestion_map.py fails with a FAIL line rather than printing a count it could not
read. We ran it on broken copies of R0's report and layout, and each was refused:

.. code-block:: text

   truncated report: ... entry without nets, capacity, box
   comment line without its congestion: ... no capacity, usage and congestion in 'comment: capacity:15 usage:18'
   gcell moved above the die: ... gcell (7.41, 296.33, 7.98, 296.9) lies outside the die
   DEF with an unplaced cell: ... unplaced or unparsed component '- _049528_ INVx1_ASAP7_75t_R ;'
   guides without one of the report's nets: ... 1 of the report's 1085 nets have no guide in ...
   missing report: no file /nonexistent.rpt

Not run
-------

On the trial layouts only sign-off's slack, power and IR drop groups ran, on R1's final
layout alone; the whole sign-off of the chosen layout is the release run's (run record
Release 1.3 runs). R2 to R6 and R8 were not run past global routing, except R2, whose
detailed routing stopped at the macros' pins. Other placement seeds were not tried. The
layers in the map count the nets whose guides pass through an overflowing gcell, which is
the router's plan before detailed routing.
