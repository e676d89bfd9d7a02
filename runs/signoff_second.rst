Second whole sign-off
=====================

The second whole run read routed layout C, which is layout B's netlist (f32f383) with a
buffer on every clock port that meets more than one cell (see First routed layouts). It
was started with ``--record`` and with the pending list cut down to the two items that
the first run had left outside the layout: the hclk chain's scan output and the resets
run of the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (B)
     - Second run (C)
   * - electrical, port_buffers
     - ``clk200, clk400, scan_clk`` unbuffered
     - pass
   * - clocks, tree
     - ``drives 7 registers with no tree between``
     - pass
   * - crossings
     - ``u_ahb_if.phase_index[6] (hclk) to scan_out[4]``
     - the same, open on its pending row
   * - gatesim
     - synthesized netlist, resets seed 6, second random start
     - the same, open on its pending row
   * - slack, corners, parasitics, drc, lvs, routing, grid, ir, power, rtl, equiv
     - pass
     - pass

The run took 51 minutes and ended with:

.. code-block:: text

   SIGNOFF OPEN replay_engine (not signed off): 26 passed; open: gatesim, crossings;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack in ps, TNS zero everywhere: func400 setup 30.1 / 126.9 / 174.1 (SS / TT / FF),
func200 369.8 / 461.4 / 508.7, shift 580.6 / 657.3 / 698.9, and hold 10.2 ps at FF in every
mode (16.8 ps at SS). Clock pin slew is 50.0 ps at most, power 153.8 mW and the static
drop 1.80%. The 15 figures were written to runs/signoff.csv.

The DRC deck again ran on 95 of the 475 windows, and 59,511 markers fell in 15 rule
classes that stock blocks break too.
