Third whole sign-off
====================

The third whole run is the first made by one ``make signoff SIGNOFF_ARGS=--record`` on a
fresh clone of commit e844e59, with an empty build folder. It synthesized the frozen RTL
(f32f383, netlist sha256 6755d858, 59,014 cells), built layout E with the flow at 8
threads, ran the own checks and the mux simulation, and then the sign-off command at
``-j 8``. It ended SIGNOFF PASS with signoff/pending empty.

Layout E differs from layout C in the flow alone. The outline is fixed in the settings,
the hclk chain keeps scan pair 4 and that pair is timed against hclk, replay_clk's buffer
taps the tree where the port meets the port registers' mean, design repair runs with
scan_en free, and the ECO stage runs after antenna repair (it changed nothing on this
layout). A rehearsal of the same command at 07cca54 had failed lock, gatesim (an empty
pending row), electrical (9 pins of the scan_en tree at up to 342 ps against 320 ps), sdc
(scan pair 4 took the AHB budget, not half the hclk period) and record. Each was fixed in
the commits before e844e59.

.. list-table::
   :header-rows: 1

   * - Check
     - Second run (layout C)
     - Third run (layout E)
   * - crossings
     - ``u_ahb_if.phase_index[6] (hclk) to scan_out[4]``, open on its pending row
     - pass
   * - gatesim
     - synthesized netlist, resets seed 6, second random start, open on its pending row
     - pass on both netlists from every start (24 items)
   * - goals
     - no outline goal in the limits
     - pass, die 44,819 um2 against at most 44,820
   * - mutants
     - 27 of 30, 18 of 20 in control
     - 28 of 30, 19 of 20 in control
   * - record
     - written
     - written (15 figures)
   * - every other check
     - pass
     - pass

The whole command took about 52 minutes, of which the sign-off command's last check ended
at 2,404 s. The report closed with:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 888 s
   PASS  gatesim      24 of 24 items passed, 1316 s
   PASS  drc          3 of 3 items passed, 1482 s
   PASS  sdc          32 of 32 items passed, 2404 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack in ps, TNS zero everywhere
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF, layout C
     - Setup SS / TT / FF, layout E
     - Hold SS / TT / FF, layout E
   * - func400
     - 30.1 / 126.9 / 174.1
     - 17.6 / 134.0 / 180.3
     - 32.6 / 19.8 / 8.9
   * - func200
     - 369.8 / 461.4 / 508.7
     - 376.2 / 468.2 / 514.8
     - 31.7 / 19.8 / 8.9
   * - shift
     - 580.6 / 657.3 / 698.9
     - 580.4 / 657.1 / 698.7
     - 35.1 / 19.8 / 8.9

The worst setup path at SS is in u_pacer (ds_head to late_next) at 17.6 ps, and the
worst hold is a path into a scan input in the walker's read queue at FF (8.9
ps, 10.2 on layout C). The flow's own extraction read 11.5 ps and 9.2 ps there.

.. list-table:: Other figures of the run
   :header-rows: 1

   * - Figure
     - Layout C
     - Layout E
   * - Die, core
     - 44,819 um2, 42,993 um2
     - 44,819 um2, 42,993 um2
   * - Cell area, placed cells
     - 11,761.5 um2
     - 11,705.8 um2, 72,508 cells
   * - Wire length
     - 648,433 um
     - 651,883 um
   * - Clock pin slew, TT
     - 50.0 ps
     - 50.3 ps
   * - Port registers about their mean, SS
     - within 11 ps
     - within 11.7 ps (938 registers)
   * - Power on the workload, TT
     - 153.8 mW
     - 153.5 mW (98.5 mW of it the macros' stated power)
   * - Static drop, worst rail
     - 1.80%
     - 1.83% (12.8 mV on VSS)
   * - Coverage, lines and branches
     - pass
     - 98.8% and 98.8%
   * - DRC markers beyond the stock classes
     - 0 (95 of 475 windows)
     - 0 (95 of 475 windows, 62,469 markers in 16 stock classes)

The own checks before the sign-off command passed: utilization 55.00%, SLVT 3.76% of
72,508 cells, clock insertion 295.9 ps at SS and 196.8 ps at FF with skew 28.3 and 26.0 ps,
replay_clk 1.2 ps (SS) and 4.4 ps (FF) before the port registers' mean in both rates, and
the scan shift simulation through all 16 chains. The mux simulation gave no pulse under
400 ps over seeds 1 to 5.

Repeat at 572020e
-----------------

After the layout tool's own options moved behind the hook procedures, one plain ``make
signoff`` on a fresh clone of 572020e rebuilt the same layout (its final DEF equals layout
E's) and ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its 15 figures equal those recorded above, so the record check compared and passed. The
own checks and the mux simulation before it gave the same figures as the first run.

Still not checked by the run: the DRC deck's other 380 windows, the fakeram macros'
own timing and power (typical views only, derated 10%), and glitch power.
