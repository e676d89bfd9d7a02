Release notes
=============

Release 1.9
-----------

Release 1.9 mends four faults of the RTL and lays both outlines out again. The walker's
aligner has a grid position for every segment start in its three beats, so a short
segment that starts 176 to 191 bytes into the window carries its bytes. A packet starts
only when its next three words can follow one a cycle, so a packet behind zero-length
records has no gap after its first word. A push or APPLY carries the epoch of the replay
that the last read of STATUS showed, so one written after a read that showed a replay
running or stopping never reaches the next replay (interface, Extents). The pacer parks a
first word that is not yet due and can pass one packet a cycle, so short paced packets
close together leave within the Pacing rule (plan, Pacer waiting packets). INFO reads
version 4. The block's core is derived again from the larger netlist, 656 rows of 4,255
sites (die 234.09 x 181.44 um), so its pins move. The interface also states the outcome of
an APPLY while stopping, which STATUS fields come from the snapshot, the pacing base while
pacing is off, the walker's rate over zero-length records and the bound for a port held
by earlier packets. Run record: Release 1.9 runs. After the release, and with the same
RTL, the plan's Throughput gives the walker's rate for every record (the most of two
cycles, its packet's words and 1.5 cycles for every 64 bytes of the record, and two cycles
for a zero-length record) and the interface's Pacing a bound for packets that come faster
than the walker, counted with the same figure. The resets run also writes a push or APPLY
right after the first read of STATUS that shows a replay reset over, and the interface
states that such a request is for the next replay (interface, Crossings while one side is
in reset).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of e8babb7, empty build
       folder and HOME
     - Both layouts built side by side, every own check, the routed netlists'
       equivalence and both mux simulations passing for each, then SIGNOFF PASS for the
       block and for the portrait (28 checks passed each), in 2 hours 0 minutes
   * - ``make handoff`` and the three bad-input checks in the same clone
     - Every view built. Block: 0 of 538,688 endpoint slacks differ, the views alone give
       hold +5.01 ps at FF and setup +22.59 ps at SS, every port within 0.67 ps but rst_n's
       setup (waived). Portrait: 0 of 538,688 differ, hold +7.68 ps at FF, setup +14.27 ps
       at SS, every port within 0.55 ps but rst_n's setup (waived). handoff-check-bad,
       handoff-liberty-bad and handoff-views-bad failed every bad input on each outline
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 1,047 s on a clean clone of 29773eb beside the hand-off, and in 1,252 s
       on a clean clone of 84953cf with nothing else running; the commits after it change
       documents only

``signoff run --release`` was not run in this release. What changed at the ports is in
the interface specification (Layout revisions). Against release 1.8's figures: the
block's setup at SS +23.5 ps (+27.2), hold at FF +4.9 ps (+1.3), 1,663 hold buffers
(1,484), 6 gcell edges over capacity in a fresh global route (14), power 135.8 mW (135.5),
IR drop 1.51% (1.65%), die 42,473 um2 (41,735 um2); the portrait's setup at SS +14.5 ps
(+15.7), hold at FF +7.7 ps (+4.0), 1,529 hold buffers (1,940), 2 gcell edges (none),
power 135.2 mW (134.8), IR drop 1.83% (1.83%).

To rebuild release 1.8, check out commit 7d2724b and run ``make signoff``.

Release 1.8
-----------

Release 1.8 mends six faults of the RTL and lays both outlines out again. Paced packets
closer than three cycles now leave at their release cycles, so line rate can be paced
(plan, Pacer waiting packets). The header copy reads a fourth beat, so every packet size
from 64 bytes up reaches line rate. An early packet start waits until its third beat is in
flight, so a packet never has a gap before a block released one cycle late. Every APPLY
and extent push carries the replay epoch of the last status snapshot, so one written for
a replay that has ended has no effect and never starts or feeds the next (plan,
Crossings). ahb_hreset_n alone no longer touches a crossing's handshake, so the snapshot
is never loaded while its data changes; at power-up the two resets must overlap (interface,
Resets). INFO reads version 3. The portrait's core is derived again from the larger
netlist, 848 rows of 3,261 sites (die 180.41 x 233.28 um). The capture simulation judges a
flop whose RTL value depends on an index loaded past its last entry as unknown. The pacing
run of the bench also cuts words at the aligner's grid 13. Run record: Release 1.8 runs.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 3ef8dae, empty build
       folder and HOME
     - Both layouts built side by side, every own check, the routed netlists' equivalence
       and both mux simulations passing for each, then SIGNOFF PASS for the block (28
       checks passed). The portrait's routed layout reached 56.99% utilization against the
       57% band and CI's floorplan check failed its placed layout, so its sign-off was
       stopped and the core derived again (d292ca3). The block's figures are recorded in
       runs/signoff.csv by the commit that adds this release's record
   * - The same steps for the portrait (synthesis, mux simulation, layout, its checks and
       ``signoff run --record``) on a fresh clone of d292ca3, the checks and sign-off again
       at 01144ba
     - The capture simulation failed two of four patterns at d292ca3, in which the pacer's
       queue index was loaded past its last entry (56 and 57 pacer flops differed from an
       RTL that branches on an unknown entry). 01144ba judges such flops as unknown with
       that reason, and the checks then passed. SIGNOFF PASS for the portrait (28 checks
       passed), its sign-off 55 minutes
   * - ``make handoff`` (each outline's views and checks) and the bad-input checks, in the
       two folders
     - Every view built. Block: 0 of 536,768 endpoint slacks differ, the views alone give
       hold +1.28 ps at FF and setup +27.21 ps at SS, every port within 0.40 ps but rst_n's
       setup (waived). Portrait: 0 of 536,768 differ, hold +4.03 ps at FF, setup +15.67 ps
       at SS, every port within 0.62 ps but rst_n's setup (waived). handoff-check-bad,
       handoff-liberty-bad and handoff-views-bad failed every bad input on each outline
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 1,367 s on a clean clone of d292ca3 beside the portrait's layout checks
       and both hand-offs. On 8e01f63 it failed on the portrait's placed utilization, as
       above. Exit 0 in about 1,250 s on a clean clone of fae73f8 with nothing else
       running; the commits after it change documents only

``signoff run --release`` was not run in this release. What changed against release 1.7
at the ports is in the interface specification (Layout revisions). Against release 1.7's
figures: the block's setup at SS +27.2 ps (+25.4), hold at FF +1.3 ps (+4.1), 1,484 hold
buffers (1,774), 14 gcell edges over capacity in a fresh global route (2), power 135.5 mW
(134.5), IR drop 1.65% (1.48%); the portrait's setup at SS +15.7 ps (+23.7), hold at FF +4.0 ps (+2.8), 1,940 hold buffers
(2,060), no gcell edge over capacity (none), power 134.8 mW (134.1), IR drop 1.83% (2.76%),
die 42,087 um2 (41,310 um2).

To rebuild release 1.7, check out commit 8a9d387 and run ``make signoff``; its block's final
DEF is release 1.6's.

Release 1.7
-----------

Release 1.7 keeps release 1.6's RTL, netlist, constraints and block layout, and adds the
portrait derivative: the same design in a 1:1.3 outline, with the height over the width,
laid out by the same scripts with the outline's own settings (OUTLINE=portrait) and
signed off with its own configuration (signoff/replay_engine_portrait.toml, which takes the
locked portrait limits and the modes, macros and crossings that both outlines share). The
ring stands in two rows of two pairs, the north pairs at the corners, so that the clock
pins have rows beneath them (plan, Portrait outline). The global-route stage's overflow is
now taken from a fresh global route of the final placement, since its incremental update
stores no congestion markers of its own. It is built from commit aefad44; the figures
were recorded at 1b791b5. Run records: Portrait outline for release 1.7, Clock
findings on release 1.6.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of aefad44, empty
       build folder and HOME
     - Both layouts built side by side (block at 8 threads, the same final DEF as release
       1.6, 605f21d7...; portrait at 6 threads, 0c7e239c...), every own check, the routed
       netlists' equivalence and both mux simulations passing for each, then SIGNOFF PASS
       for the block (28 checks passed) and for the portrait (28 passed).
       2 hours 7 minutes. Commit 1b791b5 adds the figures that the runs recorded
   * - ``signoff run --release`` on each configuration in the same folder, at 1b791b5
     - SIGNOFF PASS as a release with nothing open on both: the block's configuration 29 checks passed and five not applicable (frozen, antenna, rebuilt, levels, faults), 52 minutes; the portrait's 29 passed and the same five not applicable, 43 minutes
   * - ``make handoff`` and the bad-input checks in the same folder
     - Every view of both layouts built from their final layouts. Block: 0 of 529,992 endpoint slacks differ between the resolved and the project's constraints, the views alone give hold +4.09 ps at FF and setup +15.36 ps at SS, and every port of each Liberty view reads within 0.51 ps of the flat timing but rst_n's setup (waived). Portrait: 0 of 529,992 differ, hold +2.76 ps at FF, setup +23.38 ps at SS, every port within 0.60 ps but rst_n's setup (waived, up to 119.6 ps above the flat timing at SS). handoff-check-bad, handoff-liberty-bad and handoff-views-bad failed every bad input on each outline
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 797 s (13.3 minutes) on a clean clone of e0fdd66 with nothing else running. On 871e6af it failed: both outlines' placed-netlist proofs ran the shared proof of the synthesized netlist side by side in one folder, and one removed it under the other; e0fdd66 runs that proof once before the two flows. Exit 0 in 1,476 s on 8d501ae beside the release runs and make handoff. The commit after e0fdd66 changes documents only

What changed against release 1.6:

- The portrait: die 178.74 x 231.12 um (41,310 um2), utilization 56.24%, func400 setup at
  SS +23.7 ps against the block's +25.4 ps, hold +2.8 ps at FF and +30.6 ps at SS, insertion 305.7 ps and
  skew 56.0 ps at SS, cells' power 35.6 mW, block 134.1 mW, IR drop 2.65% on VDD and 2.76% on VSS, 2,060 hold
  buffers, no gcell edge over capacity in a fresh route of its final placement.
- The block's gcell figure is now 2 edges (a fresh route of release 1.6's final
  placement); release 1.6 gave 3, which was its first route's count.
- make signoff and make handoff build and check both outlines; CI places both and holds
  each to its own floorplan rules, the floorplan check holding every macro pin to the M4
  tracks.
- The README's target for the timed mux simulation is now a low-phase budget of 80 ps
  derived from the loads' minimum pulse widths (plan, Verification), in place of release
  1.0's measured 389.0 ps.

To rebuild release 1.6, check out commit 01ff11e and run ``make signoff``; its final DEF
is the same as release 1.7's block.

Release 1.6
-----------

Release 1.6 is a new base on all layers. Its RTL is the lock's, which carries ECO 1's
function (ZERO_COUNT and LATE_COUNT stop at 0xFFFF, INFO reads version 2), with the
pacer's never-loaded entry 3 removed after a formal proof that three entries are enough
(plan, How a replay runs, Pacer waiting packets). The flow pads hold on the global routes
only where the margin is missed, every hold repair takes the kit's delay cells, and the
legalizer keeps the eight- and nine-input cells a site apart (plan, Power, Hold buffers).
ECO 1's patches, stage, scratch route, splice, checks and configuration have left the main
line. The hand-off Liberty views take their data inputs' effective capacitance, and make
handoff times them at the ports against the layout. The outline, the modes and the
constraints are release 1.5's. It is built from commit 01ff11e; the figures were recorded
at 884c254. Run records: Release 1.6 runs.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 01ff11e, empty build
       folder and HOME
     - SIGNOFF PASS, 28 checks passed and six not applicable (frozen, antenna, rebuilt,
       levels, faults, record), with the routed netlist's equivalence, the own checks, the
       capture simulation, the spare report and both mux simulations passing before it.
       1 hour 34 minutes. Commit 884c254 adds the figures that the run recorded
   * - ``signoff run signoff/replay_engine.toml --release`` in the same folder, at 884c254
     - SIGNOFF PASS as a release, with nothing open: 29 checks passed and five not applicable (frozen, antenna, rebuilt, levels, faults), 54 minutes
   * - ``make handoff``, ``make handoff-check-bad``, ``make handoff-liberty-bad`` and
       ``make handoff-views-bad`` in the same folder
     - Every view built from the final layout; 0 of 529,992 endpoint slacks differ between the resolved and the project's constraints, the views alone give no negative slack (hold +4.09 ps at FF, setup +15.36 ps at SS), every port of each Liberty view reads within 0.51 ps of the flat timing but rst_n's setup (waived), and every bad input of the three checks fails
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 22 minutes (1,330 s) on a clean clone of e52bd56, beside the release run; the later commits change documents and run records only

What changed against release 1.5's product (release 1.4's base with ECO 1):

- func400 setup at SS +25.4 ps against +12.3 (the base +20.3); hold at FF +4.1 ps against
  +9.4, since the repair on the global routes no longer pads ends that meet its margin.
- Hold buffers 1,774 (135.3 um2, 0.24 mW) against 4,518 (378.4 um2, 0.79 mW); cells'
  power 36.0 mW against 37.1 mW, block 134.5 mW against 135.6 mW.
- 47,765 cells synthesized and 58,614 placed against 48,408 and 62,444; utilization
  55.51% against 56.43%, inside the band, so the outline stays.
- Gcell edges over capacity after global routing 3 against 1, each one track over.
- 1,472 spares in 64 clusters on release 1.4's grid, against 1,541 in 67, since the grid
  follows the placement.
- INFO reads version 2, as on release 1.5's ECO 1 layout.

Rebuilding release 1.5 or an earlier release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release builds from its own commit: clone the repository, check out the commit, and
run ``make signoff`` with an empty build folder (release 1.5 at 3e69c73, which rebuilds
the base with its released digest and then ECO 1; 1.4 at 281c9c1; 1.3 at d6166d6; 1.2 at
02ac121; 1.1 at 895480c; 1.0 at 9d0de62). The sign-off command's lock check compares the
project with the lock of today, not of the release. From release 1.6 the lock holds ECO
1's RTL, model and bench, so at 3e69c73 ``signoff lock`` fails on the six files that
release 1.6 took from ECO 1 (model/replay_model_pkg.sv, rtl/regs.sv, rtl/replay_ctrl.sv
and three bench files; seen on a worktree of 3e69c73), and every other check runs as it
did for the release.

Release 1.5
-----------

Release 1.5 keeps release 1.4's base (its final DEF has the released digest) and ECO 1's
function, patches and spares, and lays ECO 1's wiring again by cut and branch (plan,
Floorplan, ECO 1): a touched net keeps its wiring, loses only the V1 vias onto the pins
that leave it, with stub pieces trimmed on M2 next to a freed pin, and each new pin
branches to a tap on its net's nearest kept wire. Branches and new nets run on M2 and M3,
so ECO 1 changes four masks of the base (V1, M2, V2, M3) against release 1.4's twelve, and
sign-off's frozen table holds V3 and every layer above. ECO 1's layout is the product. It
is built from commit 18a0055; the figures were recorded at 1247a36. The plan's new ECO 1
wiring came at d05954a, the stage and its checks at 521010e and fa3f840, the make rules at
6e521e0, and the design review L1 to L10 at 18a0055. The lock now also holds eco/eco1,
which equals the project's copy, so nothing was copied. Run records: ECO 1 on the lower
masks, Release 1.5 runs, and Hold buffers in release 1.4, which now gives the cause of
the ring write registers' 217 chains. Release 1.4 stays buildable from 281c9c1, whose lock
check passes with today's lock (``signoff lock`` on a worktree of 281c9c1).

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 18a0055, empty build
       folder and HOME
     - Base: SIGNOFF PASS, 28 checks passed and six not applicable (record among them),
       with the own checks, the capture simulation, the spare report and both mux
       simulations passing before it. ECO 1: the base's digest matched the released one,
       the patched copy synthesized, the stage wired 24 spares with 75 cuts, 50 branches
       and 24 new nets on M2 and M3, the cut and branch check passed and refused its nine
       bad inputs, both equivalence proofs ended EQUIVALENT, the rerouted-net and mask
       checks passed (masks V1, M2, V2, M3) and failed their bad inputs, the own checks
       and both mux simulations passed on its layout, and its sign-off ended SIGNOFF PASS,
       29 passed (mutants 28 of 30 and 19 of 20). 2 hours 23 minutes. Commit 1247a36 adds
       the figures that the run recorded
   * - ``signoff run signoff/replay_engine_eco1.toml --release`` in the same folder, at
       1247a36
     - SIGNOFF PASS as a release, with nothing open: 30 checks passed (frozen 19 of 19 with
       layers V3 to M9 unchanged, goals 8 of 8 with cells added, removed, moved and resized
       0 and 91 nets rerouted) and four not applicable (antenna, rebuilt, levels, faults),
       38 minutes
   * - ``signoff run signoff/replay_engine.toml --release`` in the same folder, at
       1247a36
     - SIGNOFF PASS as a release, with nothing open: 29 checks passed and five not
       applicable (frozen, antenna, rebuilt, levels, faults), 35 minutes
   * - ``make handoff`` and ``make handoff-check-bad`` in the same folder
     - Every view built from ECO 1's layout; 0 of 533,576 endpoint slacks differ between
       the resolved and the project's constraints, the views alone give no negative slack
       (hold +9.37 ps at FF, setup +7.91 ps at SS; capture +593.94 and +9.37 ps), and the
       check fails all three of its bad inputs
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 14 minutes on a clean clone of 939ff00, beside the release's make; the later
       commits change the recorded figures, run records, documents and the layout picture

What changed against release 1.4's ECO 1:

- Masks changed from the base: 4 (V1, M2, V2, M3) against 12 (M2 to M7, V1 to V6).
- func400 setup at SS +12.3 ps against +15.0 ps, on the same zero-length path through the
  spare twin of the decode OR4, whose new net now runs on M2 and M3; every other mode and
  corner within 1.2 ps, hold unchanged (+9.4 ps at FF, +35.1 ps at SS).
- 75 V1 cuts, 37 trimmed stub pieces, 50 branches of 380.2 um, 24 new nets of 312.9 um,
  and stubs on five nets (27.7 um), whose capacitance is in the extracted parasitics.
- Sign-off's frozen table does not hold M1, since it counts each V1 via's landing as M1;
  the GDS comparison holds the M1 mask.
- In the record run the ECO's mutant check passed; the sign-off command's ``Text file
  busy`` of release 1.4's record run did not come back, with nothing of the project's
  make running beside the sign-off.

Release 1.4
-----------

Release 1.4 freezes release 1.3's RTL and adds two things: spare cells in the base layout
(plan, Floorplan, Spare cells) and ECO 1, a metal-only change on that base that makes
ZERO_COUNT and LATE_COUNT stop at 0xFFFF and INFO's version read 2 (plan, Floorplan,
ECO 1; interface specification, Layout revisions). ECO 1's layout is the product. It is
built from commit 69d010e; the figures were recorded at 281c9c1. The lock gained rtl/ and
ECO 1's limits at 007786f, the specification of the change at 236b9b4, the spare stage
at d919b4e, the ECO's patches at 9db552b, its layout stage and configuration at e94f5f7
(the structure taken at 8a054d8, the goal on rerouted nets at e174f83), and its make rules
at 4e27623 and 4992223. The message of e94f5f7 says 23 spares; the stage as released
wires 24.
The Release 1.4 runs record holds the reports' lines; Spare cells for release 1.4, ECO 1,
Hold buffers in release 1.4 and Clock skew of release 1.3 hold the layouts and analyses
that led to it.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 69d010e, empty build
       folder and HOME
     - Base: SIGNOFF PASS, 28 checks passed and six not applicable (record among them),
       with the own checks, the capture simulation, the spare report and both mux
       simulations passing before it. ECO 1: the base's digest matched the released one,
       the patched copy synthesized, the ECO stage wired 24 spares and rerouted 91 nets,
       both equivalence proofs ended EQUIVALENT, the rerouted-net, mask and base checks
       passed and failed their bad inputs, the own checks and both mux simulations passed
       on its layout, and its sign-off passed 28 checks and failed one: mutants stopped at
       ``prlimit: failed to execute .../bench0/test=reorder,seed=1.sh: Text file busy``,
       the sign-off command's own error when starting a bench, before any mutant ran.
       Commit 281c9c1 adds the figures that the run recorded
   * - ``signoff run signoff/replay_engine_eco1.toml --release`` in the same folder, at
       281c9c1
     - SIGNOFF PASS as a release, with nothing open: 30 checks passed (mutants 28 of 30 and
       19 of 20 on the patched RTL, frozen 7 of 7, goals 8 of 8 with cells added, removed,
       moved and resized 0 and 91 nets rerouted) and four not applicable (antenna,
       rebuilt, levels, faults), 38 minutes. A first attempt stopped when the disk
       filled during its rtl check; scratch folders were removed and the run repeated
   * - ``signoff run signoff/replay_engine.toml --release`` in the same folder, at
       281c9c1
     - SIGNOFF PASS as a release, with nothing open: 29 checks passed and five not
       applicable (frozen, antenna, rebuilt, levels, faults), 35 minutes
   * - ``make handoff`` and ``make handoff-check-bad`` in the same folder
     - Every view built from ECO 1's layout, Liberty for the four modes at SS and FF among
       them. The resolved constraints time as the project's own in every mode at SS and
       FF (0 of 533,576 endpoint slacks differing), the views timed alone one corner a
       session give no negative slack (hold +9.39 ps at FF, setup +10.55 ps at SS; capture
       +594.28 and +9.39 ps), and the check fails on all three of its bad inputs
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 21 minutes on a clean clone of 69d010e, beside the release's make

Release 1.3
-----------

Release 1.3 is release 1.2's RTL, netlist and outline with stuck-at capture signed off as
a fourth mode (plan, Test, Stuck-at capture) and the ring row laid out again so that the
global route fits (plan, Floorplan, Ring row routing). It is built from commit d6166d6.
The limits changed at a1cc99a (scan_clk and the scan ports also in capture), the capture
constraints, the fourth mode and the flow's modes at 64480f6, the hand-off's modes at
9e0a4f2, the capture simulation at 771d14f, and the layout scripts at ba31f3f. The Release
1.3 runs record holds the reports' lines, and the run record Ring row routing for release
1.3 holds the layouts that led to it.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ba31f3f, empty build
       folder and HOME
     - SIGNOFF PASS, 28 checks passed and six not applicable (record among them, since it
       wrote the figures), with the own checks, the capture simulation and both mux
       simulations passing before it. Commit d6166d6 adds the figures it recorded
   * - ``make handoff`` and ``make handoff-check-bad`` in the same folder
     - Every view built, Liberty for the four modes at SS and FF among them. The resolved
       constraints time as the project's own in every mode at SS and FF (0 of 533,576
       endpoint slacks differing), the views timed alone one corner a session give no
       negative slack (hold +9.78 ps at FF, setup +14.44 ps at SS; capture +599.58 and
       +9.78 ps), and the check fails on all three of its bad inputs
   * - ``signoff run signoff/replay_engine.toml --release`` in the same folder, at d6166d6
     - SIGNOFF PASS as a release, with nothing open: 29 checks passed and five not
       applicable (frozen, antenna, rebuilt, levels, faults), 36 minutes
   * - ``make own-capture-bad`` in the same folder
     - The capture simulation failed on all three bad inputs: the open clock gate with
       mismatches in its gated group alone, the flipped bit as that bit alone, and scan_en
       falling at the capture edge with 36 timing check hits at SS
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 15 minutes on a clean clone of ba31f3f, beside the release's make
       signoff

What changed for the chip team:

- A fourth mode, capture (test_mode 1, scan_en 0, scan_clk at 10 ns), with its Liberty at
  SS and FF and its resolved constraints among the views, and the tester's sequence in
  the integration notes (Scan test).
- The outline, pins and M9 straps are release 1.2's. The cells are placed again: the rows
  in the ring row's gaps are cut, so no cell stands between the macro pairs.
- The cells draw 37.2 mW on the workload at TT against 39.1 mW, and the block 135.6 mW.
- replay_clk leaves 2.0 ps (SS) after and 1.7 ps (FF) before the port registers' mean, and
  the tree's skew counting the macros is 58.5 ps at SS.
- Setup at SS in func400 is +12.7 ps against +19.7 ps, set by an AXI input path that
  carries a hold buffer.

What was not checked, beyond the lists below:

- Routing started from a global route with 2 gcell edges over capacity, each one track
  over the adjusted capacity. The detailed router left no violation.
- The capture simulation runs four random patterns with rst_n high; no fault list,
  pattern generator or coverage figure.

Figures of release 1.3
----------------------

Each figure comes from release 1.3's ``make signoff`` (fresh clone of ba31f3f, recorded at
d6166d6) unless it names another run. Until release 1.5 the README kept them beside
release 1.4.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3
     - Source
   * - Throughput, 64-byte packets
     - 1000 words per 1000 cycles
     - 1000
     - sign-off bench
   * - Latency, last beat west to first byte east
     - at most 14 cycles
     - 13
     - sign-off bench
   * - Mutants caught
     - 26 of 30, 14 of 20 in control; the base's from release 1.4
     - 28 of 30, 19 of 20
     - sign-off mutants (the ECO's on the patched RTL)
   * - Coverage, lines and branches
     - 90%
     - 98.8%, 98.8%
     - sign-off coverage
   * - Cells
     - about 50,000 placed, an estimate (limit 100,000)
     - 48,408 synthesized, 59,078 placed
     - sign-off size, placement
   * - Spares
     - none given
     - none
     - flow spare stage, scripts/spare_report.py
   * - Cells' power on the workload, TT
     - at most 40.0 mW
     - 37.2 mW
     - sign-off power
   * - Power on the workload, TT
     - at most 145.2 mW
     - 135.6 mW
     - sign-off power
   * - Setup slack, func400 SS / TT / FF
     - at least 0
     - +12.7 / +122.2 / +177.5 ps
     - sign-off slack
   * - Setup slack, func200 SS, shift SS, capture SS
     - at least 0
     - +347.0, +599.6, +599.6 ps
     - sign-off slack
   * - Hold slack, worst FF and worst SS
     - at least 0
     - +9.8 ps (FF), +36.1 ps (SS)
     - sign-off slack, every mode
   * - Clock insertion and skew, SS, registers and macros
     - 380 ps, 80 ps
     - 305.9 ps, 58.5 ps (func400)
     - own clock check
   * - replay_clk against the port registers' mean
     - 30 ps
     - +2.0 ps SS, -1.7 ps FF
     - own clock check
   * - Port registers about their mean, clk400 SS
     - 40 ps
     - 11.7 ps
     - sign-off clocks
   * - Clock pin slew, TT
     - 60 ps
     - 37.0 ps
     - sign-off clocks
   * - Utilization after routing
     - own band 55% to 57%
     - 55.88%
     - own utilization check
   * - Hold buffers
     - no more than 3,404 unless each added group's cause is given
     - 3,404
     - scripts/repair_census.py
   * - SLVT share
     - at most 28%
     - 3.77%
     - own SLVT check
   * - Static IR drop
     - 3% per rail
     - 1.48%
     - sign-off ir
   * - Router violations, DRC, LVS
     - none
     - 0, 0 beyond stock classes, 0
     - sign-off routing, drc, lvs
   * - Global route, gcell edges over capacity after repair
     - no worse than release 1.3
     - 2
     - flow groute log
   * - Mux pulses, no delays
     - none under 400 ps
     - shortest 400 ps
     - mux simulation
   * - Mux pulses, routed clock path with SDF, steady low phase at SS / FF
     - no shorter than release 1.0
     - 395.5 / 398.8 ps at the mux output, 380.7 / 390.6 ps at replay_clk
     - timed mux simulation
   * - Scan shift, 16 chains
     - every chain flushes
     - 16 of 16
     - own scan simulation
   * - Capture simulation, 4 patterns, no delays and SDF at SS and FF
     - no mismatch, every X explained
     - 0 mismatches
     - own capture simulation (the ECO's against the patched RTL)
   * - Frozen: cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; at most 91
     - not an ECO
     - sign-off frozen and goals
   * - Masks changed from the base
     - as few metal and via masks as the router allows
     - not an ECO
     - scripts/gds_layer_diff.py
   * - Equivalence with the patched RTL
     - proved
     - not an ECO
     - sign-off equiv, make eco-equivalence
   * - Hand-off views, resolved constraints and views alone
     - within 0.1 ps, no negative slack
     - 0 of 533,576 differ; hold +9.78, setup +14.44 ps
     - hand-off check (make handoff)
   * - Die, core
     - die at most 42,480 um2, 1.3:1
     - 232.79 x 179.28 um (41,735 um2), core 228.47 x 174.96 um
     - sign-off goals, placement

Power on the workload by group, in mW at TT (sign-off's per-instance power of each
release's ``make signoff``, summed by scripts/power_groups.py). The spares' leakage is in
release 1.4's figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 1.4 base
     - Release 1.4 ECO 1
   * - Registers (15,821 flops, and 67 spare flops from release 1.4)
     - 19.5
     - 19.3
     - 19.3
   * - Clock network (tree, clock gates, clock port buffers)
     - 6.6
     - 6.5
     - 6.5
   * - Repair and port buffers
     - 5.8
     - 6.1
     - 6.1
   * - Other logic
     - 5.3
     - 5.2
     - 5.2
   * - Cells
     - 37.2
     - 37.1
     - 37.2
   * - Macros (31.5 from their views, 67.0 stated by the specification)
     - 98.5
     - 98.5
     - 98.5
   * - Block
     - 135.6
     - 135.6
     - 135.6

Figures of releases 1.0 to 1.2
-------------------------------

Each figure comes from that release's ``make signoff`` unless it names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Source
   * - Throughput, 64-byte packets
     - 1000 words per 1000 cycles
     - 1000
     - 1000
     - 1000
     - sign-off bench
   * - Latency, last beat west to first byte east
     - at most 14 cycles
     - 13
     - 13
     - 13
     - sign-off bench
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - sign-off mutants
   * - Coverage, lines and branches
     - 90%
     - 98.8%, 98.8%
     - 98.8%, 98.8%
     - 98.8%, 98.8%
     - sign-off coverage
   * - Cells
     - about 50,000 placed, an estimate (limit 100,000)
     - 59,014 synthesized, 72,508 placed
     - 48,408 synthesized, 65,417 placed
     - 48,408 synthesized, 60,997 placed
     - sign-off size, placement
   * - Cells' power on the workload, TT
     - at most 46.7 mW for release 1.1, at most release 1.1's 40.0 mW from release 1.2
     - 55.0 mW
     - 40.0 mW
     - 39.1 mW
     - sign-off power
   * - Power on the workload, TT
     - at most 145.2 mW
     - 153.5 mW (98.5 mW in the macros)
     - 138.4 mW (98.5 mW in the macros)
     - 137.6 mW (98.5 mW in the macros)
     - sign-off power
   * - Setup slack, func400 SS / TT / FF
     - at least 0
     - +17.6 / +134.0 / +180.3 ps
     - +17.7 / +132.3 / +186.7 ps
     - +19.7 / +117.9 / +166.1 ps
     - sign-off slack
   * - Setup slack, func200 SS
     - at least 0
     - +376.2 ps
     - +367.5 ps
     - +355.2 ps
     - sign-off slack
   * - Setup slack, shift SS
     - at least 0
     - +580.4 ps
     - +587.1 ps
     - +587.0 ps
     - sign-off slack
   * - Capture mode, setup SS and hold FF
     - at least 0
     - not a mode
     - not a mode
     - not a mode
     - sign-off slack
   * - Hold slack, worst mode and corner
     - at least 0
     - +8.9 ps (FF)
     - +4.7 ps (FF)
     - +10.1 ps (FF)
     - sign-off slack
   * - Clock insertion, SS
     - 380 ps
     - 295.9 ps func400, 295.4 ps func200
     - 304.3 ps func400, 304.7 ps func200
     - 294.3 ps func400, 294.8 ps func200
     - own clock check
   * - Clock skew, registers and macros, SS / FF
     - 80 ps
     - 28.3 / 26.0 ps
     - 24.2 / 18.6 ps
     - 49.7 / 31.1 ps (macros clocked ahead)
     - own clock check
   * - Port registers about their mean, SS
     - 40 ps (clk400), 80 ps (clk200)
     - 11.7 ps
     - 10.5 ps
     - 14.0 ps
     - sign-off clocks
   * - replay_clk against the port registers' mean
     - 30 ps
     - -1.2 ps SS, -4.4 ps FF
     - +8.4 ps SS, +3.6 ps FF
     - +10.3 ps SS, +5.9 ps FF
     - own clock check
   * - Clock pin slew, TT
     - 60 ps
     - 50.3 ps
     - 27.0 ps
     - 37.8 ps
     - sign-off clocks
   * - Utilization after routing
     - 56% (own check's band 55% to 57% from release 1.2, 53% to 57% before)
     - 55.00%
     - 53.01%
     - 56.04%
     - own utilization check
   * - Hold buffers
     - none given
     - 4,671
     - 8,301
     - 3,476
     - scripts/repair_census.py
   * - SLVT share
     - at most 28%
     - 3.76%
     - 4.10%
     - 4.06%
     - own SLVT check
   * - Static IR drop
     - 3% per rail
     - 1.83%
     - 1.95%
     - 1.59%
     - sign-off ir
   * - Router violations, DRC, LVS
     - none
     - 0, 0 beyond stock classes, 0
     - 0, 0 beyond stock classes, 0
     - 0, 0 beyond stock classes, 0
     - sign-off routing, drc, lvs
   * - Global route, gcell edges over capacity after repair
     - 0 from release 1.3
     - not recorded
     - 54
     - 296
     - flow groute log, scripts/congestion_map.py
   * - Mux pulses, 20 switches each way, no delays
     - none under 400 ps
     - shortest 400 ps
     - shortest 400 ps
     - shortest 400 ps
     - mux simulation
   * - Mux pulses, routed clock path with SDF, steady low phase at SS / FF
     - no shorter than release 1.0
     - 393.7 / 398.7 ps at the mux output, 376.0 / 389.0 ps at replay_clk
     - 395.5 / 399.0 ps at the mux output, 377.3 / 389.9 ps at replay_clk
     - 395.5 / 399.0 ps at the mux output, 380.4 / 389.0 ps at replay_clk
     - timed mux simulation
   * - Scan shift, 16 chains
     - every chain flushes
     - 16 of 16
     - 16 of 16
     - 16 of 16
     - own scan simulation
   * - Capture simulation against the RTL, 4 patterns, no delays and SDF at SS and FF
     - no mismatch, every X explained
     - not run
     - not run
     - not run
     - own capture simulation
   * - Resolved constraints against the project's, every mode at SS and FF
     - within 0.1 ps
     - 0 of 399,840 endpoint slacks differ
     - 0 of 400,452 endpoint slacks differ
     - 0 of 400,452 endpoint slacks differ
     - hand-off check (make handoff)
   * - Hand-off views timed alone, one corner a session
     - no negative slack
     - not checked
     - not checked (AXI hold at FF -1.17 ps on the block's SPEF)
     - no negative slack: hold +10.09 ps at FF, setup +19.41 ps at SS, AXI hold at FF +17.6 ps
     - hand-off check (make handoff)
   * - Die, core
     - die at most 42,480 um2 from release 1.2 (44,820 before), 1.3:1
     - 241.27 x 185.76 um, core 236.95 x 181.44 um
     - the same
     - 232.79 x 179.28 um (41,735 um2), core 228.47 x 174.96 um
     - sign-off goals, placement

Power on the workload by group, in mW at TT (sign-off's per-instance power of each
release's ``make signoff``, summed by scripts/power_groups.py):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - Registers (15,821 flops)
     - 28.9
     - 19.2
     - 19.1
   * - Clock network (tree, clock gates, clock port buffers)
     - 10.6
     - 8.0
     - 6.8
   * - Repair and port buffers
     - 9.2
     - 7.2
     - 7.6
   * - Other logic
     - 6.3
     - 5.5
     - 5.6
   * - Cells
     - 55.0
     - 40.0
     - 39.1
   * - Macros (31.5 from their views, 67.0 stated by the specification)
     - 98.5
     - 98.5
     - 98.5
   * - Block
     - 153.5
     - 138.4
     - 137.6

Release 1.2
-----------

Release 1.2 is release 1.1's RTL and netlist laid out again on an outline derived for
56% utilization after routing (plan, Floorplan), with the hold buffers cut at their
causes (plan, Power, Hold buffers) and the tree's leaves aimed at 50 ps of slew. It is
built from commit 02ac121. The limits changed at e454793, the plan at 2b8ed03, the own
utilization band at 1fef880, and the layout scripts at b44902a, 707d030, 57e900b and
11591c4. The Release 1.2 runs record holds the reports' lines, and the run record Area
recovery for release 1.2 holds the layouts that led to it.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 4933b39, empty build
       folder and HOME
     - SIGNOFF PASS, 28 checks passed and six not applicable (record among them, since it
       wrote the figures), with the own checks and both mux simulations passing before
       it. Commit 02ac121 adds the figures it recorded
   * - ``make handoff`` and ``make handoff-check-bad`` in the same folder
     - Every view built in about 3.5 minutes. The resolved constraints time as the
       project's own in every mode at SS and FF (0 of 400,452 endpoint slacks
       differing), the views timed alone one corner a session give no negative slack
       (hold +10.09 ps at FF, as sign-off), and the check fails on all three of its bad
       inputs
   * - ``signoff run signoff/replay_engine.toml --release`` in the same folder
     - SIGNOFF PASS as a release, with nothing open: 29 checks passed and five not
       applicable (frozen, antenna, rebuilt, levels, faults), 37 minutes
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 18 minutes on a clean clone of 02ac121, beside the release run

What changed for the chip team:

- The die is 232.79 x 179.28 um (41,735 um2) against 241.27 x 185.76 um. The pins keep
  their edges and spans, the west and east pins end lower, and the north edge's centre
  and the M9 straps move with the outline (Integration notes).
- The cells draw 39.1 mW on the workload at TT against 40.0 mW, and the block 137.6 mW.
- The macros are clocked about 16 to 29 ps ahead of their leaves at SS, so the tree's
  skew counting the macros is 49.7 ps at SS (24.2 ps before). replay_clk leaves 10.3 ps
  (SS) and 5.9 ps (FF) after the port registers' mean.
- In shift, scan_clk reaches the hclk registers through 11 delay cells at the hclk test
  mux, about as late as the replay registers, so scan pair 4 sees its clock later than
  in release 1.1.
- The hand-off SPEF is extracted as sign-off extracts, so the AXI inputs' hold read on
  the views agrees with sign-off's.

What was not checked, beyond the lists below:

- Routing started from a global route with 296 gcell edges over capacity, nearly all in
  the ring row. The detailed router left no violation.
- The remaining hold buffers' causes were traced by their end points, not removed.

Release 1.1
-----------

Release 1.1 is the replay engine with clock gates on five rarely loaded register groups
(plan, Clocking, Clock gating), laid out again at release 1.0's outline and signed off in
the modes func400, func200 and shift. It is built from commit 895480c. The RTL changed at
78115f1 (the gates) and 296fde6 (each gated entry a register of its own, same function),
and the layout scripts at da5192e, 11480c9 and 032df82. The Release 1.1 runs record holds
the reports' lines, and the run records Power baseline of release 1.0 and Power recovery
for release 1.1 hold the power work.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 36b0781, empty build
       folder and HOME
     - SIGNOFF PASS, 28 checks passed and six not applicable (record among them, since it
       wrote the figures), with the own checks and both mux simulations passing before
       it (45.3 minutes). Commit 895480c adds the figures it recorded
   * - ``make handoff`` in the same folder
     - Every view built, 2 minutes 15 seconds. The resolved constraints time as the
       project's own in every mode at SS and FF, 0 of 400,452 endpoint slacks differing,
       and the check fails on both of its bad inputs
   * - ``signoff run signoff/replay_engine.toml --release`` in the same folder
     - SIGNOFF PASS as a release, with nothing open: 29 checks passed and five not
       applicable (frozen, antenna, rebuilt, levels, faults), 38.5 minutes
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 15 minutes on a clean clone of 895480c, beside the release run

What changed for the chip team:

- The cells draw 40.0 mW on the workload at TT against 55.0 mW, and the block 138.4
  mW against 153.5 mW. The macros' share (98.5 mW) is unchanged.
- replay_clk leaves 8.4 ps (SS) and 3.6 ps (FF) after the port registers' mean clock
  arrival, against 1.2 and 4.4 ps before it in release 1.0, and rises 292.0 ps after
  clk400 at SS. Its steady low phase is 377.3 ps at SS (376.0 ps before).
- The ports, registers, outline, pins, power grid, modes and constraints are those of
  release 1.0. The cell count falls from 72,508 to 65,417 placed cells.

What was not checked, beyond release 1.0's list below:

- Capture (test_mode high, scan_en low) with the register gates on their functional
  enables is neither timed as a mode nor simulated.
- Two repair fixes that remove hold buffers were tried and left out, because the fixed
  outline's utilization would fall under the own check's floor.
- The block's SPEF reads the AXI inputs' hold at FF about 6 ps worse than sign-off's
  extraction (-1.17 ps against +5.1 ps at the worst endpoint, timed one corner a
  session), where release 1.0's readings were 0.4 ps apart. The cause was not found.
- The gated groups' values were checked against a reference in the unit bench of the
  gates and by the bench through the ports, not by an equivalence proof against release
  1.0's RTL.

Release 1.0
-----------

Release 1.0 of the replay engine is layout E of the frozen RTL, signed off in the modes
func400, func200 and shift. It is built from commit 9d0de62, and the runs below were made on a
fresh clone of that commit with an empty build folder. Later commits change documents
and run records only. The Release 1.0 runs record holds the reports' lines.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks passed and five not applicable, with the own checks and
       both mux simulations passing before it (58.7 minutes)
   * - ``make handoff``
     - Every view built (81 s). The resolved constraints time as the project's own in
       every mode at SS and FF, 0 of 399,840 endpoint slacks differing, and the check
       fails on both of its bad inputs
   * - ``signoff run signoff/replay_engine.toml --release``
     - SIGNOFF PASS as a release, with nothing open: 29 checks passed and five not
       applicable (frozen, antenna, rebuilt, levels, faults), 38 minutes
   * - CI (``.ci/run``, empty HOME)
     - Exit 0 in 17 minutes, beside the sign-off run

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL (27 modules), frozen at f32f383
     - rtl/
   * - Specification: interface, plan with floorplan and clocking, design review
     - doc/
   * - Testbench, reference model, unit benches, mux and scan simulations
     - tb/, model/, tests/
   * - Slot protocol models
     - model/murphi/
   * - Constraints for func400, func200 and shift
     - constraints/
   * - Synthesis, layout flow to GDS, ECO stage, hand-off views
     - tools/, flow/, scripts/
   * - Sign-off configuration and the specification's limits
     - signoff/
   * - Run records, layout picture, sign-off figures
     - runs/
   * - Hand-off views (GDS, LEF, DEF, database, netlist, SPEF, Liberty by mode and
       corner, resolved constraints by mode)
     - built by ``make handoff`` into build/handoff, described in the Integration notes
       (Views)

What was not checked
~~~~~~~~~~~~~~~~~~~~

- The SRAM macros are the kit's fakeram views, typical only. Timing through them is
  derated 10%, their power is the specification's stated figure added to their views'
  own, and the GDS holds them as empty cells.
- The DRC deck ran on 95 of the die's 475 windows, as sign-off draws them. The kit has
  no antenna rules and no current-density limits.
- In the timed mux simulation the clock path's rise and fall delays differ, so the
  steady 400G low phase is 393.7 ps at the mux output and 376.0 ps at replay_clk at SS
  (398.7 ps and 389.0 ps at FF). No pulse is shorter than its node's steady width by
  more than 1 ps, and the zero-delay run holds the strict 400 ps, but the timed run does
  not show 400 ps.
- The rate mux's gate latch is not timed against the asynchronous clear of the enables
  at the fall of rst_n. The timed run saw the latch's setup check fire while rst_n was
  low in 3 of about 105 resets at FF over seeds 1 to 5, and the cell models do not turn
  such a hit into a short pulse. The specification allows a short pulse there.
- The pacer's bound of three pending packets was seen by a probe over every bench run,
  not proved, so its entry-3 mutant survives. Two further mutants survive with their
  reasons in the testbench notes.
- The scan shift simulation checks connection and polarity, not timing.
- The slot protocol's deep write queues are checked in an abstract queue model, not in
  the cycle-accurate pipeline model, whose runs stay at one waiting write.
- The timing views were not compared with the block's timing in a chip context, and the
  layout database can be read only by the tool that wrote it.
