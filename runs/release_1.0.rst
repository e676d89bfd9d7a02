Release 1.0 runs
================

Release 1.0 was built from a fresh clone of commit 9d0de62 with an empty build folder
and an empty HOME. The clone ran ``make signoff``, then ``make handoff`` and
``make handoff-check-bad``, then ``signoff run signoff/replay_engine.toml --release``.
Commits after 9d0de62 change documents and run records only.

make signoff
------------

The layout stages took 657 s at 8 threads, beside a CI run, and rebuilt layout E: the
final DEF is byte for byte the one of the third whole sign-off (commit e844e59). The
own checks, both mux simulations and the sign-off command followed, 58.7 minutes in all.

.. code-block:: text

   PASS utilization: 55.00% (target 56%, band 53% to 57%)
   PASS slvt: 3.76% of 72508 cells (limit 28%)
   PASS clock func400 ss: insertion 295.9 ps (limit 380), skew 28.3 ps (limit 80), replay_clk -1.2 ps (limit 30)
   PASS clock func400 ff: insertion 196.8 ps (limit 380), skew 26.0 ps (limit 80), replay_clk -4.4 ps (limit 30)
   SCAN PASS 16 chains
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every sign-off figure equals the third whole sign-off's (runs/signoff.csv), so the record
check compared and passed without a new record.

Mux simulations
---------------

The simulation without delays (``make mux``, seeds 1 to 5) gave no pulse under 400 ps at
the mux output or at replay_clk. The timed run (``make mux-timed``, seeds 1 to 5 at SS
and at FF on the 45-cell clock path of the routed netlist) passed all ten runs, with 26 to
30 switches to 200G and 20 to 400G a seed, and the timed faults failed at both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Mux output, shortest high / low
     - replay_clk, shortest high / low
   * - Good clock path, SS
     - 406.3 / 393.7 ps (the steady widths)
     - 420.1 / 376.0 ps (the steady widths)
   * - Good clock path, FF
     - 401.3 / 398.7 ps (the steady widths)
     - 408.8 / 389.0 ps (the steady widths)
   * - Fault 1 (no interlock), SS / FF
     - low 35.2 / 40.3 ps
     - low 41.8 / 30.7 ps
   * - Fault 2 (reset sets the clk400 enable), SS / FF
     - low 19.2 / 24.3 ps
     - low 120.6 / 29.8 ps

The latest replay_clk rise after rst_n fell was 471.5 ps (limit 0.6 ns). The timing
checks that fired were hold checks of the release flops while rst_n was low, which the
run accepts.

Hand-off
--------

``make -j4 handoff PNR_THREADS=2`` built every view in 81 s. Its check timed every mode
at SS and FF with the project's constraints and with the resolved ones:

.. code-block:: text

   mode     corner  setup source  setup resolved  hold source  hold resolved
   func400  ss           11.5162         11.5162      34.4221        34.4221
   func400  ff          174.1738        174.1738       8.5364         8.5364
   func200  ss          366.5463        366.5463      33.6787        33.6787
   func200  ff          508.6956        508.6956       8.5364         8.5364
   shift    ss          580.3567        580.3567      35.6691        35.6691
   shift    ff          698.7193        698.7193       9.3199         9.3199
   func400: 133460 endpoint slacks compared (corner, check, path group), 0 differ
   func200: 133460 endpoint slacks compared (corner, check, path group), 0 differ
   shift: 132920 endpoint slacks compared (corner, check, path group), 0 differ

``make handoff-check-bad`` then failed both bad inputs: the dropped hold exception gave
eight endpoints a hold check that the project's constraints do not have, and the lowered
AXI hold delay moved the worst hold at SS from 34.4221 ps to 33.4221 ps.

Release bars
------------

``signoff run signoff/replay_engine.toml --release -j 8`` on the same clone, after the
hand-off, took 2,274 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1464 s
           note: the deck ran on 95 of the die's 475 windows; --seed draws others
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives release true and nothing left unrun, and signoff/pending is empty. The
release draws the same 95 DRC windows as a plain run.

Not checked
-----------

The DRC deck's other 380 windows, the fakeram macros' own timing and power (typical
views only, derated 10%), glitch power, and the scan chains' timing in simulation. In
the timed mux run the steady 400G low phase stays under 400 ps at both nodes, which is
listed as open in the README.
