First routed layouts
====================

These runs took the flow past the clock tree for the first time: repair of setup and
hold at both corners, global route with a second round of repair, detailed route,
antenna check, fill, the final database with its extracted parasitics, and the GDS.
Two netlists went through it. The first (A) is the one that synthesis wrote at 21:14
from the RTL of 371cb31 and the pacer's zero-delta handover fix, 58,820 cells and
sha256 ace390cb. The second (B) is the netlist of f32f383, which adds the split of the pacer's
timestamp difference and the departure test one cycle ahead, 59,023 cells (15,821
registers) and sha256 6755d858. Both were run with the committed constraints at 8
threads, and B is the layout that the first whole sign-off read.

Two faults found on the way
---------------------------

The first repair session read all three modes into one timer, and func200 showed a hold
miss of 274.8 ps at the slow corner on every port path, against 50.5 ps when the mode
was timed alone:

.. code-block:: text

   Startpoint: scan_in[2] (input port clocked by clk200)
      9.2    9.2 ^ clk200 (in)
      0.9   10.1 ^ u_rate_mux.enable200$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_R)
      0.0   10.1 v input external delay
   ...
     18.6  308.9   library hold time
   -274.8   slack (VIOLATED)

Behind the tree the port budgets ask the timer for the mean clock arrival while the
constraints are read. The func200 file was read while func400 was the current mode, in
which clk200 reaches only the rate mux's own flops, so the budget took one of those flops
(10 ps) as its reference instead of a replay register (about 270 ps). Hold repair would
have padded every port input by some 250 ps. Each mode and its scene are now made
current before their constraints are read, and func200 then reads -51.9 ps like func400.
The placement stages were rerun with the change and gave the same figures as before.

Fill first stopped with ``No fillers found for LVTN``: the repair swaps cells to LVT and
SLVT, and a gap beside such a cell takes a filler of that implant. The fillers of all
three threshold voltages are now offered.

Figures by stage
----------------

Slow corner (ss) for setup and both corners for hold, in ps. Up to global route the
wires are estimated, and the final figures are on the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Netlist B, stage
     - func400 WNS
     - func400 hold ss / ff
     - func200 WNS
     - func200 hold ss / ff
     - shift hold ss / ff
   * - clock tree, before repair
     - -17.9 (TNS -96.7)
     - -51.1 / -41.3
     - +391.6
     - -51.9 / -41.7
     - -67.4 / -68.7
   * - repair
     - +23.4
     - +23.0 / +10.1
     - +377.6
     - +22.2 / +10.0
     - +27.3 / +10.1
   * - global route, first
     - +24.3
     - +9.9 / +0.7
     - +388.3
     - +9.2 / +0.2
     - +14.0 / +2.5
   * - global route, after its repair
     - +23.5
     - +22.7 / +10.0
     - +380.3
     - +21.9 / +10.0
     - +27.1 / +10.2
   * - final, extracted
     - +19.5
     - +19.3 / +5.9
     - +380.7
     - +18.5 / +5.5
     - +23.7 / +7.8

The fast corner meets setup by 179.7 ps in func400. The repair added 3,714 hold buffers
and swapped 27,846 cells between threshold voltages, and the round at global route added
788 more hold buffers. Hold lost about 4 ps from global route to extraction, which the
10 ps margin covered.

For A the final figures were +13.0 ps in func400 and +376.9 ps in func200, with hold at
+9.3 ps (fast corner, func200). An earlier pass of A through the same scripts gave
+9.8 ps, but the CI targets were running the placement stages in the same folder at the
time, so we do not take that as a measure of repeatability. ``make signoff-flow`` from an
empty build folder, synthesis included, gave the netlist of C again (sha256 6755d858) and
every final figure of C to 0.1 ps, at 4 threads where C had 6.

.. list-table::
   :header-rows: 1

   * - Netlist B, final layout
     - Figure
   * - Core, die
     - 236.95 x 181.44 um, in a die of 241.27 x 185.76 um
   * - Cells (no taps or fill), cell area
     - 72,396, 11,941.4 um2
   * - Utilization (cells, taps and macros over the core)
     - 55.54%
   * - SLVT cells
     - 3.67%
   * - Global route overflow
     - 74 gcell edges over by one track each (A: 7), tightest area 107%
   * - Router violations, antenna violations
     - 0, 0 (the kit has no antenna rules)
   * - Replay tree, extracted (func400)
     - front end 68.9 ps, insertion 258.5 to 286.8 ps, skew 28.3 ps, port registers
       within 8.6 ps of their mean
   * - Static drop estimate at 117 mW (flat activity 0.2)
     - VDD 1.74%, VSS 1.83%

Clock port buffers (layout C)
-----------------------------

The first whole sign-off on B failed its clocks check (``clk200, clk400: drives 7
registers with no tree between``) and the port buffer item of its electrical check for
clk200, clk400 and scan_clk. The rate mux's own flops and clock gates sat right on the
ports, because buffer_ports leaves clock ports alone. The placement stage now puts a
buffer on every clock port that meets more than one cell, and the tree stage swaps it to
SLVT with the rest of the front end. Layout C is B's netlist with that change.

.. list-table::
   :header-rows: 1

   * - Final layout
     - B
     - C
   * - func400 WNS, slow corner
     - +19.5
     - +20.5
   * - Worst hold (fast corner)
     - +5.5
     - +10.5
   * - Replay front end (budget 90 ps)
     - 68.9 ps
     - 87.2 ps
   * - Insertion, skew
     - 258.5 to 286.8 ps, 28.3 ps
     - 272.7 to 298.3 ps, 25.6 ps
   * - Cells, cell area, utilization
     - 72,396, 11,941.4 um2, 55.54%
     - 72,931, 12,002.2 um2, 55.68%
   * - Global route overflow
     - 74 edges
     - 53 edges

The buffer costs the front end 18 ps, which leaves it 2.8 ps inside its budget.

Run time
--------

Stage times for B at 8 threads: floorplan to the tree 88 s, repair 109 s, global route
59 s, detailed route 26 s, antenna and fill 1 s, final 19 s, GDS 12 s, so about 5 min 15 s
from the netlist to the GDS. The clean rebuild at 4 threads took 137 s to the tree, 149 s
for the repair, 109 s for global route, 36 s for detailed route and 22 s to the final
database, about 7 min 45 s after synthesis. The detailed route was far shorter than we had planned for.
The hand-off views (abstract, four timing views, netlist, SPEF and constraints) take
another minute.

What was not checked here
-------------------------

The stage figures come from our own sessions, which load both corners at once. Sign-off
reads each mode and corner alone, and its figures are in the record of the first whole
sign-off run. The platform has one set of extraction rules, so the slow and the fast
SPEF of the hand-off are the same file. The static drop above uses a flat activity and
is only an estimate.
