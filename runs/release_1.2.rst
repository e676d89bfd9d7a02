Release 1.2 runs
================

Release 1.2 was built from a fresh clone of commit 4933b39 with an empty build folder
and an empty HOME. The clone ran ``make signoff SIGNOFF_ARGS=--record``, whose recorded
figures commit 02ac121 adds to runs/signoff.csv, and then, with that file in place,
``make handoff`` and ``make handoff-check-bad`` beside
``signoff run signoff/replay_engine.toml --release``. The tree of 02ac121 is the clone's
tree at that point. Commits after 02ac121 change documents and run records only. The
final DEF is identical to that of trial layout A5 (Area recovery for release 1.2).

make signoff
------------

The layout stages rebuilt the layout from the RTL in about 12 minutes at 8 threads, and
the own checks, both mux simulations and the sign-off command followed, 48 minutes in
all.

.. code-block:: text

   PASS utilization: 56.04% (target 56%, band 55% to 57%)
   PASS slvt: 4.06% of 60997 cells (limit 28%)
   PASS clock func400 ss: insertion 294.3 ps (limit 380), skew 49.7 ps (limit 80), replay_clk +10.3 ps (limit 30)
   PASS clock func400 ff: insertion 188.0 ps (limit 380), skew 31.1 ps (limit 80), replay_clk +5.9 ps (limit 30)
   PASS clock func200 ss: insertion 294.8 ps (limit 380), skew 49.7 ps (limit 80), replay_clk +10.3 ps (limit 30)
   PASS clock func200 ff: insertion 188.2 ps (limit 380), skew 31.1 ps (limit 80), replay_clk +5.9 ps (limit 30)
   SCAN PASS 16 chains
   PASS  slack        72 of 72 items passed, 754 s
   PASS  power        6 of 6 items passed, 1126 s
   PASS  ir           2 of 2 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1736 s
   PASS  clocks       21 of 21 items passed, 2073 s
   SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=41735 core_area_um2=39974 cell_area_um2=10465 ... power_mw=137.58 period_ns=0.8 setup_slack_ns=0.019746 hold_slack_ns=0.010087

The die and the layout moved, so the run wrote its figures as the new record, and the
release run compared against it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Die
     - 44,819 um2
     - 41,735 um2
   * - Utilization after routing (own check)
     - 53.01%
     - 56.04%
   * - Power on the workload, TT
     - 138.4 mW
     - 137.6 mW
   * - Cells' power (power less the macros' 98.5 mW)
     - 40.0 mW
     - 39.1 mW
   * - Setup slack, func400 SS / TT / FF
     - +17.7 / +132.3 / +186.7 ps
     - +19.7 / +117.9 / +166.1 ps
   * - Setup slack, func200 SS, shift SS
     - +367.5, +587.1 ps
     - +355.2, +587.0 ps
   * - Hold slack, worst
     - +4.7 ps (func200 FF)
     - +10.1 ps (FF, every mode)
   * - Port registers about their mean, clk400 SS
     - 10.5 ps
     - 14.0 ps
   * - Clock pin slew, TT
     - 27.0 ps
     - 37.8 ps
   * - Static IR drop, worst rail
     - 1.95%
     - 1.59% (11.1 mV)
   * - Hold buffers
     - 8,301
     - 3,476
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.8%, 98.8%
     - 98.8%, 98.8%
   * - Cells, synthesized and placed
     - 48,408, 65,417
     - 48,408, 60,997

The DRC deck ran on 87 of the die's 432 windows and found nothing beyond the 14 rules
that stock blocks break. The placed layout holds 55.4% of the core with its taps (make
floorplan-check, band 50% to 56%).

Mux simulations
---------------

The simulation without delays (``make mux``, seeds 1 to 5) gave no pulse under 400 ps at
the mux output or at replay_clk. The timed run (``make mux-timed``, seeds 1 to 5 at SS
and FF on the clock path of the routed netlist) passed all ten runs, and both timed
faults failed at both corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Mux output, steady high / low
     - replay_clk, steady high / low
   * - Good clock path, SS
     - 404.5 / 395.5 ps
     - 415.8 / 380.4 ps
   * - Good clock path, FF
     - 401.0 / 399.0 ps
     - 408.7 / 389.0 ps

The steady low phases are no shorter than release 1.0's (393.7 and 376.0 ps at SS, 398.7
and 389.0 ps at FF). replay_clk rises 280.0 ps after clk400 at SS and 182.7 ps at FF.
The latest replay_clk rise after rst_n fell was 531.6 ps (limit 0.6 ns). Six timing
checks of the rate mux fired while rst_n was low, in 4 of the 10 runs, none at a clock
gate, which the run accepts.

Hand-off
--------

``make handoff`` and ``make handoff-check-bad`` built every view and ran the check in
about 3.5 minutes. The final SPEF now comes from OpenROAD's extraction, as sign-off's
does (Final parasitics, in the Tools notes and the plan). The check timed every mode at
SS and FF with the project's constraints and with the resolved ones, both corners in one
session, the project's alone, one corner a session, and the hand-off views alone (their
SPEF and the resolved constraints, one corner a session), which must give no negative
slack:

.. code-block:: text

   mode     corner  setup source  setup resolved  hold source  hold resolved  setup alone  hold alone  setup views  hold views
   func400  ss           19.4137         19.4137      30.2314        30.2314      19.4137     30.2314      19.4137     30.2314
   func400  ff          165.3189        165.3189      10.0923        10.0923     165.2299     10.0923     165.3189     10.0923
   func200  ss          355.2410        355.2410      30.2314        30.2314     353.8992     30.2314     355.2410     30.2314
   func200  ff          499.7048        499.7048      10.0923        10.0923     499.6158     10.0923     499.7048     10.0923
   shift    ss          586.9608        586.9608      30.2314        30.2314     586.9608     30.2314     586.9608     30.2314
   shift    ff          704.6161        704.6161      10.0923        10.0923     704.6161     10.0923     704.6161     10.0923
   func400: 133664 endpoint slacks compared (corner, check, path group), 0 differ
   func200: 133664 endpoint slacks compared (corner, check, path group), 0 differ
   shift: 133124 endpoint slacks compared (corner, check, path group), 0 differ
   source and resolved agree within 0.1 ps in every mode, corner and endpoint
   the hand-off views alone give no negative slack in any mode or corner

The views read the worst hold at FF as +10.09 ps (a scan input of a ring waiting entry)
and the worst setup at SS as +19.41 ps, where sign-off gave +10.09 and +19.75 ps. The
AXI inputs' worst hold at FF on the views is +17.6 ps (func200, axi_rdata into
beat_data[428]), and axi_rdata[333] into beat_data[333], which release 1.1's views read
at -1.17 ps, now reads +33.9 ps. ``make handoff-check-bad`` failed all three bad
inputs: the dropped hold exception gave eight endpoints a hold check that the project's
constraints do not have, the AXI hold delay lowered by 1 ps moved 1,073 endpoint slacks,
and lowered by 100 ps it gave -81.80 ps of hold at FF on the views.

On release 1.1's layout (a copy of its final stage, before and after the extraction
change) the views' hold at FF moved from +1.05 to +5.60 ps in func400 and from +0.51 to
+5.06 ps in func200, against sign-off's +5.28 and +4.75 ps, and the endpoint
axi_rdata[333] timed alone from -1.17 to +5.62 ps against sign-off's +5.09 ps. The
layout tool's extraction splits each wire into pieces of at most 50 ohm and spreads its
coupling along them, and sign-off's keeps a wire one resistor with its coupling at the
far end. On the net from the input buffer to beat_data[333], two M6 runs of 630 and
676 ohm with 5.1 and 10.5 fF of coupling at their ends gave an Elmore delay of 24.2 ps
in sign-off's reading against 17.8 ps. Reading the SPEF again after the constraints
changed nothing in either session, and the port's driver, load, RC set and cut
resistances were the same.

Release run
-----------

``signoff run signoff/replay_engine.toml --release`` ran in the same folder after the
record was written, beside ``make handoff``, and took 37 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1053 s
   PASS  clocks       21 of 21 items passed, 2227 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report says release true, with nothing open and no check left out. CI (.ci/run with
an empty HOME) passed on a clean clone of 02ac121 in 18 minutes, beside it.
