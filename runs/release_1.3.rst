Release 1.3 runs
================

Release 1.3 was built from a fresh clone of commit ba31f3f with an empty build folder and
an empty HOME. The clone ran ``make signoff SIGNOFF_ARGS=--record``, whose recorded
figures commit d6166d6 adds to runs/signoff.csv. The clone was then brought to d6166d6
(the commits between add a run record and a report script and target that no check or
layout stage reads), and ran ``make handoff``, ``make handoff-check-bad`` and ``make
own-capture-bad`` beside ``signoff run signoff/replay_engine.toml --release``. The final
DEF is identical to that of trial layout R7 (Ring row routing for release 1.3).

make signoff
------------

Synthesis and the layout stages rebuilt the layout from the RTL (the stages took 11.4 minutes at 8 threads), and
the own checks (with the capture simulation), both mux simulations and the sign-off
command followed, 85 minutes in all. The flow's global route ended with 2 gcell edges
over capacity (``FLOW-ROUTE 11_groute overflow on 2 gcell edges``) and the detailed
router with none.

.. code-block:: text

   PASS utilization: 55.88% (target 56%, band 55% to 57%)
   PASS slvt: 3.77% of 59078 cells (limit 28%)
   PASS clock func400 ss: insertion 305.9 ps (limit 380), skew 58.5 ps (limit 80), replay_clk +2.0 ps (limit 30)
   PASS clock func400 ff: insertion 194.9 ps (limit 380), skew 32.7 ps (limit 80), replay_clk -1.7 ps (limit 30)
   PASS clock func200 ss: insertion 304.8 ps (limit 380), skew 58.5 ps (limit 80), replay_clk +2.0 ps (limit 30)
   PASS clock func200 ff: insertion 194.3 ps (limit 380), skew 32.7 ps (limit 80), replay_clk -1.7 ps (limit 30)
   SCAN PASS 16 chains
   CAPTURE PASS zero ss
   CAPTURE PASS zero ff
   PASS  slack        96 of 96 items passed, 641 s
   PASS  power        6 of 6 items passed, 1010 s
   PASS  ir           2 of 2 items passed, 1403 s
   PASS  mutants      2 of 2 items passed, 1742 s
   PASS  clocks       26 of 26 items passed, 3194 s
   SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=41735 core_area_um2=39974 cell_area_um2=10400 ... power_mw=135.64 period_ns=0.8 setup_slack_ns=0.012666 hold_slack_ns=0.009756

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Global route, gcell edges over capacity after repair (ring row)
     - 296 (285)
     - 2 (1)
   * - Utilization after routing (own check)
     - 56.04%
     - 55.88%
   * - Power on the workload, TT
     - 137.6 mW
     - 135.6 mW
   * - Cells' power (power less the macros' 98.5 mW)
     - 39.1 mW
     - 37.2 mW
   * - Setup slack, func400 SS / TT / FF
     - +19.7 / +117.9 / +166.1 ps
     - +12.7 / +122.2 / +177.5 ps
   * - Setup slack, func200 SS, shift SS, capture SS
     - +355.2, +587.0 ps, not a mode
     - +347.0, +599.6, +599.6 ps
   * - Hold slack, worst
     - +10.1 ps (FF, every mode)
     - +9.8 ps (FF, every mode, capture too)
   * - Port registers about their mean, clk400 SS
     - 14.0 ps
     - 11.7 ps
   * - Clock pin slew, TT
     - 37.8 ps
     - 37.0 ps
   * - Static IR drop, worst rail
     - 1.59% (11.1 mV)
     - 1.48% (10.4 mV)
   * - Hold buffers (scripts/repair_census.py)
     - 3,476
     - 3,404
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.8%, 98.8%
     - 98.8%, 98.8%
   * - Cells, synthesized and placed
     - 48,408, 60,997
     - 48,408, 59,078

The DRC deck ran on 87 of the die's 432 windows and found nothing beyond the 15 rules
that stock blocks break. scan_en reaches its latest test enable 1,615.7 ps after the port
at SS and 781.7 ps at FF (``make scan-enable-report`` on the release layout).

Worst paths
-----------

scripts/worst_paths.py on the run's output folder (build/signoff/full), each path's
slack equal to report.json's:

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Startpoint to endpoint
     - Slack
     - What sets it
   * - func400, setup SS
     - axi_rdata[404] to u_ingest.beat_data[404]
     - +12.7 ps
     - The 440 ps input delay from the reference register, and a hold buffer (61.0 ps)
       on the data path, which axi_rdata's minimum input delay of 0 asks for
   * - func200, setup SS
     - axi_rdata[404] to u_ingest.beat_data[404]
     - +347.0 ps
     - The same path against 880 ps of input delay
   * - shift and capture, setup SS
     - u_replay_ctrl.rate_200g to u_rate_mux.u_sync_rate200.u_stage1
     - +599.6 ps
     - The 800 ps bound from scan_clk into the rate mux's synchronizer, on a path of
       165.0 ps
   * - Every mode, hold FF
     - u_ring.g_lane[2] ... g_entry[1].entry_word[74] to g_entry[2].entry_word[74] (scan
       input)
     - +9.8 ps
     - A scan hop between two waiting entries of lane 2 whose capture clock arrives 31.7
       to 34.8 ps after the launch clock, with the repair's 10 ps hold margin

At TT the worst func400 path is the same axi_rdata[404] path (+122.2 ps) and at FF
axi_arready into the issuer's AR registers (+177.5 ps), the classes that set release 1.2's
figures at those corners (Setup at TT and FF in func400).

Capture simulation
------------------

``make own-capture`` ran the capture simulation on the release layout's netlist within
``make signoff``: without delays, then with SDF at SS and at FF side by side (592 s and
581 s). Four random patterns, 15,788 scan flops compared in each through the unload and
the 33 unscanned flops in place, against the RTL put in the same state:

.. code-block:: text

   ss: pattern 0: compared 15788, equal 15472, X with reason 316, mismatching 0, unexplained X 0
   ss: pattern 1: compared 15788, equal 15347, X with reason 441, mismatching 0, unexplained X 0
   ss: pattern 2: compared 15788, equal 15475, X with reason 313, mismatching 0, unexplained X 0
   ss: pattern 3: compared 15788, equal 15404, X with reason 384, mismatching 0, unexplained X 0
   ss: CAPTURE PASS 4 patterns
   ss: timing check violations: 0 within 5 ns of a capture edge, 0 in the whole run
   ff: CAPTURE PASS 4 patterns
   ff: timing check violations: 0 within 5 ns of a capture edge, 0 in the whole run

The zero-delay and FF runs gave the same counts. Every X has a named source: a macro
output that was idle, written or read from an unknown word in the last load cycle (the
lane read registers, 128 bits a lane, and 57 bits of the issuer behind the extent
queue), the pacer's queue pointer loaded past its five entries (pattern 0), and the
rate mux's eight synchronizer flops, whose clocks do not run in test.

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
     - 415.5 / 380.7 ps
   * - Good clock path, FF
     - 401.2 / 398.8 ps
     - 407.2 / 390.6 ps

The steady low phases are no shorter than release 1.0's (393.7 and 376.0 ps at SS, 398.7
and 389.0 ps at FF). replay_clk rises 287.5 ps after clk400 at SS and 185.0 ps at FF. The
latest replay_clk rise after rst_n fell was 523.5 ps (limit 0.6 ns). Six timing checks of
the rate mux fired while rst_n was low, in 4 of the 10 runs, one of them at a clock gate,
which the run accepts.

Hand-off
--------

``make handoff`` and ``make handoff-check-bad`` built every view and ran the check beside
the release run. The hand-off now holds the capture mode's Liberty at SS and FF and its
resolved constraints, and the check times all four modes:

.. code-block:: text

   mode     corner  setup source  setup resolved  hold source  hold resolved  setup alone  hold alone  setup views  hold views
   func400  ss           14.4430         14.4430      36.0910        36.0910      13.4002     36.0910      14.4430     36.0910
   func400  ff          176.9820        176.9820       9.7829         9.7829     176.9780      9.7829     176.9820      9.7829
   func200  ss          348.7684        348.7684      36.0910        36.0910     347.7257     36.0910     348.7684     36.0910
   func200  ff          511.5432        511.5432       9.7829         9.7829     511.5392      9.7829     511.5432      9.7829
   shift    ss          599.5840        599.5840      36.0911        36.0911     599.5840     36.0911     599.5840     36.0911
   shift    ff          702.4174        702.4174       9.7830         9.7830     702.4174      9.7830     702.4174      9.7830
   capture  ss          599.5840        599.5840      36.0911        36.0911     599.5840     36.0911     599.5840     36.0911
   capture  ff          702.4174        702.4174       9.7830         9.7830     702.4174      9.7830     702.4174      9.7830
   capture: 133124 endpoint slacks compared (corner, check, path group), 0 differ
   source and resolved agree within 0.1 ps in every mode, corner and endpoint
   the hand-off views alone give no negative slack in any mode or corner

The views read func400's worst setup at SS as +14.44 ps, where sign-off gave +12.67 ps,
and the worst hold at FF as +9.78 ps, as sign-off. ``make handoff-check-bad`` failed all
three bad inputs: the dropped hold exception and the AXI hold delay lowered by 1 ps moved
endpoint slacks (1,115 of them for the delay), and lowered by 100 ps it gave -81.14 ps
of hold at FF on the views.

Release run
-----------

``signoff run signoff/replay_engine.toml --release`` ran in the same folder at d6166d6,
after the record was written, beside ``make handoff``, and took 36 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 934 s
   PASS  clocks       26 of 26 items passed, 2177 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report says release true, with nothing open and no check left out. CI (.ci/run with
an empty HOME) passed on a clean clone of ba31f3f in 15 minutes, beside the release's
``make signoff``; it ran the placement checks and ``signoff run --early`` with the
capture mode among the four.
