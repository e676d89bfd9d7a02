Release 1.5 runs
================

Release 1.5 was built from a fresh clone of commit 18a0055 with an empty build folder and
an empty HOME. The clone ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` (2
hours 23 minutes), whose recorded figures commit 1247a36 adds to runs/signoff.csv. The
clone was then brought to 1247a36 (the commits between change run records, documents and
the layer list of the branch table) and ran the two release runs one after the other, with
``make handoff`` and ``make handoff-check-bad`` beside the base's. The base's final DEF
has the digest in runs/base_def.sha256, and ECO 1's final DEF has the same digest
(7d2d7c3c...) as the trial layout in the working build, so the trial figures quoted in
ECO 1 on the lower masks are this layout's.

One make signoff
----------------

.. code-block:: text

   FLOW-ROUTE 11_groute overflow on 1 gcell edges
   PASS utilization: 56.43% (target 56%, band 55% to 57%)
   PASS clock func400 ss: insertion 303.9 ps (limit 380), skew 44.0 ps (limit 80), replay_clk +6.8 ps (limit 30)
   SCAN PASS 16 chains
   CAPTURE PASS zero ss
   CAPTURE PASS zero ff
   SPARES PASS good layout and 7 refusals
   SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS base: build/flow/final.def is the released base
   FLOW-ECO 24 spares used, 91 nets touched, branches on M2 M3
   91 touched nets: 75 cuts, 50 branches, 24 new nets, 5 nets with stubs (27.66 um)
   router markers: 179 where a branch meets its own net's wiring, 0 others
   PASS cut and branch: 91 touched nets are their base wiring less the cuts plus their branches, and the other 63138 nets are unchanged
   75 cuts, 37 stub pieces trimmed next to them, 50 branches (380.24 um), new nets 312.86 um, stubs on 5 nets (27.66 um)
   run_bad: every altered case refused
   PASS rerouted: 91 nets rerouted, all of them listed
   changed masks: M2 M3 V1 V2
   SCAN PASS 16 chains
   CAPTURE PASS zero ss
   CAPTURE PASS zero ff
   SPARES PASS good layout and 7 refusals
   PASS  frozen       19 of 19 items passed, 305 s
   PASS  routing      5 of 5 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1424 s
   PASS  mutants      2 of 2 items passed, 1535 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS replay_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both steps of our own equivalence proof (the patched synthesis against the patched RTL,
and ECO 1's netlist against that synthesis) ended equivalent. The ECO's mutant check, which stopped on the sign-off command's own ``Text file busy`` in
release 1.4's record run, passed (28 of 30 and 19 of 20 caught). The project's make runs
its steps one after another, so nothing of it ran beside either sign-off. Both DRC runs
list the same 56,203 markers of the stock classes (sorted files equal) on the windows that
sign-off draws; whether those windows take in ECO 1's changed areas was not checked.

Sign-off's antenna check is not applicable on this kit. OpenROAD's check_antennas was run
by hand on both final DEFs of the working build (the same digests) with the kit's LEFs and
reported 0 net and 0 pin violations on each. The kit's LEFs carry no antenna areas, so
that run cannot report a violation, and it counts as no check. No antenna check was made
on release 1.5.

Release runs
------------

.. code-block:: text

   signoff run signoff/replay_engine_eco1.toml --release      (at 1247a36, 38 minutes)
   PASS  frozen       19 of 19 items passed, 250 s
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  routing      5 of 5 items passed, 1287 s
   PASS  mutants      2 of 2 items passed, 1446 s
   PASS  clocks       26 of 26 items passed, 2283 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/replay_engine.toml --release           (at 1247a36, 35 minutes)
   PASS  mutants      2 of 2 items passed, 1326 s
   PASS  clocks       26 of 26 items passed, 2065 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff``, beside the base's release run, first laid ECO 1 out again, since the
branch table's script had changed after 18a0055; the new final DEF has the same digest
(7d2d7c3c...). It then built every view from ECO 1's layout: 0 of 533,576 endpoint slacks
differ between the resolved and the project's constraints in the four modes at SS and FF,
the views alone give no negative slack (func400 hold +9.37 ps at FF, setup +7.91 ps at SS,
as the flow's own timing reads it; capture +593.94 and +9.37 ps), and ``make
handoff-check-bad`` failed all three bad inputs (an exception, a delay and a hold).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 base (release 1.5's)
     - Release 1.4 ECO 1
     - Release 1.5 ECO 1
   * - Setup slack, func400 SS / TT / FF
     - +20.3 / +123.8 / +174.6 ps
     - +15.0 / +123.8 / +174.0 ps
     - +12.3 / +125.0 / +175.1 ps
   * - Setup slack, func200 SS, shift SS, capture SS
     - +354.6, +594.7, +594.7 ps
     - +354.8, +594.2, +594.2 ps
     - +353.7, +593.9, +593.9 ps
   * - Hold slack, worst (FF) and at SS
     - +9.4, +35.1 ps
     - +9.4, +35.1 ps
     - +9.4, +35.1 ps
   * - Port registers about their mean, clk400 SS; clock pin slew, TT
     - 8.2 ps; 36.1 ps
     - 8.2 ps; 36.1 ps
     - 8.2 ps; 36.1 ps
   * - Cells' power, block power, TT
     - 37.1, 135.6 mW
     - 37.2, 135.6 mW
     - 37.1, 135.6 mW
   * - Wire length; vias
     - 555,799 um; 718,924
     - 556,393 um; not recorded
     - 556,488 um; 719,568
   * - Masks changed from the base
     - -
     - 12
     - 4

Release 1.5's base figures are those of release 1.4's base (same digest); this run's base
sign-off gave them again.

Worst paths
-----------

ECO 1's worst setup at SS in func400 is still the zero-length decode into ZERO_COUNT, from
u_walker.u_parse.room_bad[14] to u_replay_ctrl.zero_count[9] (+12.3 ps), through the
decode OR4's spare twin spare_26_or41, whose output net eco1_zero_count_event_n now loads
it with 4.26 fF on M2 and M3 (sign-off's report of the trial layout). Its worst hold is the
base's (+9.4 ps at FF).
