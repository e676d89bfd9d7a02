Release 1.4 runs
================

Release 1.4 was built from a fresh clone of commit 69d010e with an empty build folder and
an empty HOME. The clone ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``,
whose recorded figures commit 281c9c1 adds to runs/signoff.csv. The clone was then
brought to 281c9c1 (the commits between change run records and documents only) and ran
the two release runs one after the other, with ``make handoff`` and ``make
handoff-check-bad`` beside them. The base's final DEF has the digest that
runs/base_def.sha256 holds, which the trial base had too, so the trial figures quoted in
Spare cells for release 1.4 and ECO 1 are this layout's.

Base
----

Synthesis and the layout stages rebuilt the base from the RTL. The flow's global route
ended with 1 gcell edge over capacity (``FLOW-ROUTE 11_groute overflow on 1 gcell
edges``) and the detailed router with none.

.. code-block:: text

   PASS utilization: 56.43% (target 56%, band 55% to 57%)
   PASS slvt: 3.45% of 62444 cells (limit 28%)
   PASS clock func400 ss: insertion 303.9 ps (limit 380), skew 44.0 ps (limit 80), replay_clk +6.8 ps (limit 30)
   PASS clock func400 ff: insertion 201.0 ps (limit 380), skew 30.5 ps (limit 80), replay_clk +2.4 ps (limit 30)
   SCAN PASS 16 chains
   CAPTURE PASS zero ss
   CAPTURE PASS zero ff
   SPARES PASS good layout and 7 refusals
   PASS  slack        96 of 96 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 1286 s
   PASS  clocks       26 of 26 items passed, 2363 s
   SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO 1
-----

.. code-block:: text

   PASS base: build/flow/final.def is the released base
   FAIL base: build/eco/bad/base_moved.def is not the released base (9da4943003d2...)
   FLOW-ECO 24 spares used, 91 nets touched
   Verdict: EQUIVALENT (exit 0) ... mode replace ...     (patched synthesis against the patched RTL)
   Verdict: EQUIVALENT (exit 0) ... mode settled ...     (ECO 1's netlist against that synthesis)
   PASS rerouted: 91 nets rerouted, all of them listed
   FAIL rerouted: 1 nets changed that the ECO does not list
   changed masks: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   run_bad: PASS
   SCAN PASS 16 chains
   CAPTURE PASS zero ss
   CAPTURE PASS zero ff
   PASS  frozen       7 of 7 items passed, 351 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR mutants      0 of 1 items passed, 190 s
           error run: the bench did not start: prlimit: failed to execute .../mutants/bench0/test=reorder,seed=1.sh: Text file busy
   SIGNOFF FAIL replay_engine_eco1 (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

The mutant check stopped before its first mutant, when the sign-off command could not
start a bench script that it had just written (Text file busy), with 12 cores given to
the run. Every other check passed, and the figures were recorded. The same check had
passed under the ECO's configuration at 4 cores while the bench was written, and it ran
again in the release run.

Release runs
------------

.. code-block:: text

   signoff run signoff/replay_engine_eco1.toml --release      (at 281c9c1, 38 minutes)
   PASS  frozen       7 of 7 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 1440 s
           93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
   PASS  clocks       26 of 26 items passed, 2180 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/replay_engine.toml --release           (at 281c9c1, 35 minutes)
   PASS  mutants      2 of 2 items passed, 1030 s
   PASS  clocks       26 of 26 items passed, 2051 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first ECO release run stopped at its rtl check with ``OSError(28, 'No space left on
device')``; scratch folders of earlier trials were removed and the run was repeated.
``make handoff`` built every view from ECO 1's layout: 0 of 533,576 endpoint slacks differ
between the resolved and the project's constraints, the views alone give no negative slack
(hold +9.39 ps at FF, setup +10.55 ps at SS), and ``make handoff-check-bad`` failed all
three bad inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 base
     - Release 1.4 ECO 1
   * - Setup slack, func400 SS / TT / FF
     - +12.7 / +122.2 / +177.5 ps
     - +20.3 / +123.8 / +174.6 ps
     - +15.0 / +123.8 / +174.0 ps
   * - Setup slack, func200 SS, shift SS, capture SS
     - +347.0, +599.6, +599.6 ps
     - +354.6, +594.7, +594.7 ps
     - +354.8, +594.2, +594.2 ps
   * - Hold slack, worst (FF) and at SS
     - +9.8, +36.1 ps
     - +9.4, +35.1 ps
     - +9.4, +35.1 ps
   * - Port registers about their mean, clk400 SS
     - 11.7 ps
     - 8.2 ps
     - 8.2 ps
   * - Clock pin slew, TT
     - 37.0 ps
     - 36.1 ps
     - 36.1 ps
   * - Static IR drop, worst rail
     - 1.48%
     - 1.59%
     - 1.59%
   * - Cells' power, block power, TT
     - 37.2, 135.6 mW
     - 37.1, 135.6 mW
     - 37.2, 135.6 mW
   * - Hold buffers (scripts/repair_census.py)
     - 3,404
     - 4,518
     - 4,518
   * - Cells, synthesized and placed
     - 48,408, 59,078
     - 48,408, 62,444 (1,541 spares)
     - 62,444; the patched RTL synthesizes to 48,168

Worst paths
-----------

scripts/worst_paths.py on each run's output folder. The base's worst setup at SS in
func400 is axi_rdata[391] into ingest's beat_data[391] (+20.3 ps), an input port path
as in release 1.3. ECO 1's is the zero-length decode into ZERO_COUNT, from
u_walker.u_parse.room_bad[14] to u_replay_ctrl.zero_count[9] (+15.0 ps), through the
decode OR4's spare twin. Both layouts' worst hold at FF (+9.4 ps) is the extent queue's
address into its macro in capture, and their worst setup in shift and capture is the
rate register's bounded path into the rate mux synchronizer (+594.7 and +594.2 ps).

Not run or not checked
----------------------

The DRC deck ran on sign-off's sampled windows, as in earlier releases. The timed mux
simulation's steady low phase at replay_clk reads 377.2 ps at SS and 386.8 ps at FF, inside
the simulation's own limits (376.2 and 385.8 ps) but 2.2 ps under release 1.0's 389.0 ps at
FF.
