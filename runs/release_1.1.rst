Release 1.1 runs
================

Release 1.1 was built from a fresh clone of commit 36b0781 with an empty build folder
and an empty HOME. The clone ran ``make signoff SIGNOFF_ARGS=--record``, whose recorded
figures commit 895480c adds to runs/signoff.csv, and then, with that file in place,
``make handoff`` and ``make handoff-check-bad`` beside
``signoff run signoff/replay_engine.toml --release``. The tree of 895480c is the clone's
tree at that point. Commits after 895480c change documents and run records only.

make signoff
------------

The layout stages rebuilt the layout from the RTL in about 12 minutes at 8 threads, and
the own checks, both mux simulations and the sign-off command followed, 45.3 minutes in
all.

.. code-block:: text

   PASS utilization: 53.01% (target 56%, band 53% to 57%)
   PASS slvt: 4.10% of 65417 cells (limit 28%)
   PASS clock func400 ss: insertion 304.3 ps (limit 380), skew 24.2 ps (limit 80), replay_clk +8.4 ps (limit 30)
   PASS clock func400 ff: insertion 198.4 ps (limit 380), skew 18.6 ps (limit 80), replay_clk +3.6 ps (limit 30)
   PASS clock func200 ss: insertion 304.7 ps (limit 380), skew 24.2 ps (limit 80), replay_clk +8.4 ps (limit 30)
   PASS clock func200 ff: insertion 198.5 ps (limit 380), skew 18.6 ps (limit 80), replay_clk +3.6 ps (limit 30)
   SCAN PASS 16 chains
   PASS  power        6 of 6 items passed, 840 s
   PASS  mutants      2 of 2 items passed, 1516 s
   PASS  clocks       21 of 21 items passed, 2102 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=138.44 setup_slack_ns=0.017718 hold_slack_ns=0.004745

The sign-off figures moved with the RTL, so the run wrote them as the new record instead
of comparing them, and the release run compared against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power on the workload, TT
     - 153.5 mW
     - 138.4 mW
   * - Cells' power (power less the macros' 98.5 mW)
     - 55.0 mW
     - 40.0 mW
   * - Setup slack, func400 SS / TT / FF
     - +17.6 / +134.0 / +180.3 ps
     - +17.7 / +132.3 / +186.7 ps
   * - Setup slack, func200 SS, shift SS
     - +376.2, +580.4 ps
     - +367.5, +587.1 ps
   * - Hold slack, worst
     - +8.9 ps
     - +4.7 ps (func200 FF)
   * - Clock pin slew, TT
     - 50.3 ps
     - 27.0 ps
   * - Static IR drop, worst rail
     - 1.83%
     - 1.95% (VSS, 13.6 mV)
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.8%, 98.8%
     - 98.8%, 98.8%
   * - Cells, synthesized and placed
     - 59,014, 72,508
     - 48,408, 65,417

Mux simulations
---------------

The simulation without delays (``make mux``, seeds 1 to 5) gave no pulse under 400 ps at
the mux output or at replay_clk. The timed run (``make mux-timed``, seeds 1 to 5 at SS
and FF on the clock path of the routed netlist) passed all ten runs, and the timed faults
failed at both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Mux output, shortest high / low
     - replay_clk, shortest high / low
   * - Good clock path, SS
     - 404.5 / 395.5 ps (the steady widths)
     - 418.8 / 377.3 ps (the steady widths)
   * - Good clock path, FF
     - 401.0 / 399.0 ps (the steady widths)
     - 407.8 / 389.9 ps (the steady widths)
   * - Fault 1 (no interlock), SS / FF
     - low 33.6 / 40.3 ps
     - low 29.9 / 31.3 ps
   * - Fault 2 (reset sets the clk400 enable), SS / FF
     - low 20.6 / 24.3 ps
     - low 121.5 / 30.4 ps

The steady low phases are no shorter than release 1.0's (393.7 and 376.0 ps at SS, 398.7
and 389.0 ps at FF). The latest replay_clk rise after rst_n fell was 549.0 ps at SS
(limit 0.6 ns, release 1.0 471.5 ps). Six timing checks of the rate mux fired while
rst_n was low, in 5 of the 10 runs, 2 of them at a gate latch, which the run accepts.
The first attempt at this run stopped in ``make mux-timed-bad``: the layout had named a
tie cell after the clk400 enable flop, and the fault script found two candidates. Commit
36b0781 makes it take only flops.

Hand-off
--------

``make handoff`` built every view and ran its check in 2 minutes 15 seconds. The check
timed every mode at SS and FF with the project's constraints and with the resolved ones,
both corners in one session, and with the project's alone, one corner a session:

.. code-block:: text

   mode     corner  setup source  setup resolved  hold source  hold resolved  setup alone  hold alone
   func400  ss            7.5913          7.5913      25.6047        25.6047       7.5913     24.6752
   func400  ff          184.1454        184.1454       1.0524         1.0524     182.2284     -0.6295
   func200  ss          372.0847        372.0847      24.7534        24.7534     371.2709     23.8239
   func200  ff          518.6039        518.6039       0.5108         0.5108     516.6868     -1.1711
   shift    ss          583.2917        583.2917      26.6906        26.6906     583.2917     25.8312
   shift    ff          704.3127        704.3127       1.1689         1.1689     704.3127      0.7108
   func400: 133664 endpoint slacks compared (corner, check, path group), 0 differ
   func200: 133664 endpoint slacks compared (corner, check, path group), 0 differ
   shift: 133124 endpoint slacks compared (corner, check, path group), 0 differ

The resolved constraints time exactly as the project's. The columns timed alone are not
compared, and at FF they read the AXI inputs' hold under zero (-1.17 ps at
axi_rdata[333] into beat_data[333] in func200), where sign-off's own extraction gives
that endpoint +5.1 ps. The flow's SPEF reads these port paths about 6 ps worse than
sign-off's, against 0.4 ps in release 1.0, and the cause was not found. It is listed in
the README and the integration notes. ``make handoff-check-bad`` then failed both bad
inputs: the dropped hold exception gave eight endpoints a hold check that the project's
constraints do not have, and the lowered AXI hold delay moved the worst hold at SS from
25.60 to 24.60 ps.

Release run
-----------

``signoff run signoff/replay_engine.toml --release`` ran in the same folder after the
record was written, beside ``make handoff``, and took 38.5 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 561 s
   PASS  clocks       21 of 21 items passed, 2288 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report says release true, with nothing open and no check left out. CI (.ci/run with
an empty HOME) passed on a clean clone of 895480c in 15 minutes, beside it.
