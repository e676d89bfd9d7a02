First whole sign-off
====================

The first whole run of ``signoff run signoff/replay_engine.toml -j 8`` read routed layout B
(netlist of f32f383, see First routed layouts) and took 43 minutes. Its verdict:

.. code-block:: text

   SIGNOFF FAIL replay_engine (not signed off): 7 passed; failed: equiv, rtl, structure,
   placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
   slack, sdc, constrained, exceptions; open: gatesim, crossings, clocks, electrical,
   record; not applicable: frozen, rebuilt, levels, faults

Every check in the failed list failed on one item only, its pending row, because the
pending list still described a project with no layout (``nothing fails under the pending
row``). Their own items all passed. The rows were removed for the next run.

Timing
------

Worst slack from the run's extracted timing, in ps. TNS is zero everywhere.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
   * - func400
     - 29.4 / 132.6 / 181.2
     - 28.5 / 19.2 / 9.3
   * - func200
     - 380.7 / 467.0 / 515.6
     - 27.8 / 18.6 / 9.3
   * - shift
     - 581.8 / 659.2 / 698.9
     - 33.9 / 20.4 / 9.3

The clock pin slew is 51.5 ps at most (limit 60), and the registers on AXI and MAC paths
lie within 11.2 ps of their mean arrival (limit 40 ps at 400G, 80 ps at 200G). Power on
the workload is 153.6 mW, of which 98.5 mW is the macros' stated power, and the static
drop is 1.88% (13.1 mV). Router violations, DRC markers outside the stock classes and LVS
faults are all zero. The DRC deck ran on 95 of the die's 475 windows, and 57,982 markers
fell in the 14 rule classes that stock blocks break too.

What failed
-----------

.. list-table::
   :header-rows: 1

   * - Check, item
     - Report
     - Cause and next step
   * - clocks, tree in every mode
     - ``clk200, clk400: drives 7 registers with no tree between``
     - The rate mux's own flops hang on the clock ports with nothing between. The
       placement stage now gives every clock port with more than one load a buffer.
   * - electrical, port_buffers
     - ``3 ports meet logic with no buffer or pad between: clk200, clk400, scan_clk``
     - Same cause and fix as above.
   * - crossings, unlisted in func400 and func200
     - ``u_ahb_if.phase_index[6] (hclk) to scan_out[4] (clk400)``
     - The hclk chain ends at scan_out[4], and the functional constraints time every
       scan output against the replay clock. Its index follows the placement. The
       constraints must time the hclk chain's scan ports against hclk, which needs a
       fixed port pair for that chain.
   * - gatesim, synth/test=resets,seed=6
     - ``fails from seed2: BENCH FAIL at 77346000 ps: replay_clk rose while rst_n was low``
     - The synthesized netlist, from the second random start. The final netlist passed
       all its runs. The rate mux's behaviour from a random state is for the RTL, and
       the layout cannot change it.
   * - record
     - ``runs/signoff.csv has no row for replay_engine``
     - The next whole run is made with ``--record``.

Not checked here
----------------

The fakeram views are typical only, so every path and power figure that touches a macro
is an estimate. The DRC deck samples windows, so a marker outside the sample would not
have been seen. Five mutants survived the bench (pacer, MAC output, a synchronizer clock,
the header parser and the snapshot load), which the mutants check still passes at its
bars.
