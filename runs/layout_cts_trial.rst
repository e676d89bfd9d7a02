Placement and clock tree trial
==============================

This run took the netlist that tools/synth.tcl makes from the RTL of the commit that
pipelines the pacer and walker (60,665 cells, 15,881 registers, RING_SLOTS 32) through
every stage up to a first clock tree, with the gaps between the ring pairs. Timing is at
the slow corner with the scan flops, the clock gates, 5% derates and the constraints'
uncertainties, on estimated wires. There is no setup repair after global placement and no
hold repair yet. The same run at 4 and at 8 threads gave the same figures.

Floorplan and placement
-----------------------

The netlist's cells take 9,471 um2 by their LEF outlines, and the 15,754 scan flops add
1,149 um2. With 15% growth for taps, the tree, hold buffers and repair, and the
11,938 um2 of the nine macros, 56% asks for a core of about 43,100 um2. In whole sites and
a multiple of eight rows that is 236.79 x 181.44 um (672 rows of 4,385 sites), which plans
56.2%, in a die of 241.11 x 185.76 um. The 16 chains hold 348 (the hclk domain) to 1,028
flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - func400
     - func200
   * - Worst setup slack after placement
     - -117.8 ps
     - +459.1 ps
   * - Total negative slack after placement
     - -3,583.8 ps
     - 0
   * - Cells, cell area, utilization
     - 68,617, 11,396 um2, 54.3%
     -
   * - SLVT cells
     - 6.7%
     -
   * - Trial route
     - will route; the tightest gcell asks 120%, 3% of the die is over 100%
     -

Five endpoint groups fail in func400, all in the walker's header parser and the pacer:

.. code-block:: text

   slack   end                          start                           logic  buffer  wire  distance
   -117.8  u_pacer.delta                u_walker.u_parse.p1_ts[37]      604.5    0.0   169.1   81 um
    -54.8  u_walker.u_parse.p1_caplen   u_walker.u_parse.hdr_coarse[7]  337.8  111.0   265.4   43 um
    -48.8  u_walker.u_parse.p1_ts       u_walker.u_parse.hdr_coarse[7]  333.1  111.0   263.6   11 um
     -3.5  u_walker.u_parse.p1_wirelen  u_walker.u_parse.hdr_coarse[6]  347.1  120.5   183.1   38 um
     -2.5  u_walker.u_parse.hdr_coarse  u_walker.u_parse.p1_caplen[26]  418.3    0.0   212.8   43 um

The first is the 64-bit timestamp difference, 20 gates deep in one cycle. The next three
are the header select, whose few bits fan out to the whole captured header. Neither is a
floorplan matter, and the RTL owns both.

Clock tree
----------

The tree is built once, from the output of each test mux, with BUFx12f, BUFx16f and
BUFx24 SLVT buffers and clock wires estimated on M5. The front end from the clock port
through the clock gate, the OR and the test mux was 107 ps in RVT on an earlier netlist;
the flow swaps those four cells to SLVT before the tree, which brought it to 70 ps. The
macros' clock pins are taken off before the tree and each one joins the nearest leaf of
the register tree afterwards (2 to 8 um away for the ring macros, 29 um for the extent
queue).

.. list-table::
   :header-rows: 1

   * - Replay tree, slow corner
     - Budget
     - func400
     - func200
   * - Front end, port to test mux output
     - 90 ps
     - 70.7 ps
     - 70.1 ps
   * - Insertion, earliest and latest sink
     - 380 ps
     - 276.0 to 315.5 ps
     - 275.4 to 314.8 ps
   * - Tree after the test mux
     - 260 ps
     - 244.8 ps
     - 244.7 ps
   * - Skew over all sinks
     - 80 ps
     - 39.4 ps
     - 39.4 ps
   * - Registers on AXI and MAC paths (909), from their mean
     - 40 ps
     - 279.4 ps, within 4.5 ps
     - 278.7 ps, within 4.5 ps

The figures are late arrivals, 5% derate included. The extent queue macro is the latest
sink at 315.5 ps; the flops end at 298.3 ps and the ring macros at 290.6 to 295.7 ps, so
without the queue the skew would be 22.3 ps. The hclk tree has 352 sinks at 114.8 to
116.3 ps.

After the tree, with no repair, func400 has a worst setup slack of -128.5 ps and a total
of -5,587.0 ps, func200 +379.8 ps. Hold misses by up to 53.5 ps in func400 and 54.1 ps in
func200, before any hold repair. Setup and hold repair after the tree belong to the next
stage and were not run.

Power grid estimate
-------------------

The same reports solve the static drop of each supply from the M9 straps, with 8 mW on
each ring macro and 3 mW on the extent queue and an activity of 0.2 on every cell. On an
earlier netlist (122 mW in all) the worst VDD drop was 2.46% until the rails that end in
the channels were fed at their ends (pdngen -feed_rail_ends), and 1.75% after. The
activity is our assumption, so this is an estimate ahead of sign-off's run on the
workload's activity. In this run the total came to 116 mW and the worst drop to 1.81% on
VDD and 1.85% on VSS, against the 3% limit.

Run times
---------

At 8 threads: floorplan 7 s, macros and pins 2 s, power grid 1 s, scan swap 6 s, global
placement with its checks 51 s, stitch 2 s, resize 20 s, so the CI target (through resize,
with the floorplan check and its failing case) took 1 min 36 s, and about 1 min 55 s in a
second run from a clean folder while other jobs ran. The clock tree took 56 to 74 s, and
a report of one mode takes a few seconds.

Runs table
----------

.. list-table::
   :header-rows: 1

   * - Stage reached
     - WNS func400 / func200
     - TNS func400
     - Hold
     - Overflow
     - DRC
     - Cell area
   * - placement (resize)
     - -117.8 / +459.1 ps
     - -3,583.8 ps
     - not timed (ideal clocks)
     - trial route completes, 3% of the die over 100%
     - not run
     - 11,396 um2, 54.3%
   * - clock tree trial
     - -128.5 / +379.8 ps
     - -5,587.0 ps
     - -53.5 / -54.1 ps
     - trial route completes, 3% of the die over 100%
     - not run
     - 11,503 um2, 54.6%
