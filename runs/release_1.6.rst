Release 1.6 runs
================

Release 1.6 is a new base on all layers. Its RTL is the lock's (ECO 1's function: ZERO_COUNT
and LATE_COUNT stop at 0xFFFF, INFO reads version 2) with the pacer's entry 3 removed. The
flow changes three things against release 1.4's base: the hold repair on the global routes
pads only ends that miss the margin, every hold repair takes the kit's delay cells, and
the legalizer keeps the eight- and nine-input cells a site apart. The outline, the modes and
the constraints are release 1.5's.

``git diff --no-index --stat`` of rtl/ against release 1.5's patched copy (ECO 1's
rtl.patch applied to commit 3e69c73's RTL in a scratch folder) shows the pacer alone:

.. code-block:: text

   {r15/rtl => rtl}/pacer.sv | 30 +++++++++++++++++-------------
   1 file changed, 17 insertions(+), 13 deletions(-)

The pend_self, pend_inherit, pend_release and pend_deadline arrays go from four entries to
three, the write loop from i < 4 to i < 3, the shift from i < 3 to i < 2 with the index
(i + 1) % 3, later_plain and its assertion from three bits to two, and a comment says why
three entries are enough.

Layout trials
-------------

Three layouts were judged at global route and after the first detailed route before any
sign-off run. Each ran the whole flow from synthesis at 8 threads. Slacks are the flow's
own timing in ps (setup func400 SS, hold worst FF). The second trial's final DEF has the
same digest as the release run's (605f21d7...), so its figures are the release's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers (after the tree + global route)
     - Edges over capacity
     - Setup / hold, global route
     - Setup / hold, final
   * - A
     - lock RTL, global-route repair only where the margin is missed
     - 3,407 + 22 = 3,429
     - 5
     - +10.2 / +10.0
     - +14.5 / +3.0
   * - B
     - A, pacer entry 3 removed, delay cells for hold, eight- and nine-input cells a site apart
     - 1,744 + 30 = 1,774
     - 3
     - +23.4 / +10.1
     - +18.3 / +4.1
   * - C
     - B, each data input's port buffer held at its pin
     - 2,038 + 34 = 2,072
     - 9
     - +12.9 / +10.1
     - stopped in the ECO stage
   * - Release 1.4 base
     - (for comparison)
     - 2,953 + 1,565 = 4,518
     - 1
     - not recorded
     - +29.2 / +9.8 (ECO stage)

In trial A the global-route repair padded 22 ends instead of release 1.4's 1,565, and the
routed layout still met hold (+3.0 ps at FF by the final extraction), but the repair after
the tree alone made 3,407 buffers on the new netlist and tree. Those are real misses in
that stage's view (-41 ps at FF before it). The repair then had BUFx2 and BUFx4 only,
because the platform bars every cell whose drive is below x1 and the kit's delay cells
(HB1xp67 to HB4xp67) fall under that bar. A hold buffer drives one pin close by, so the
bar's reason (weak cells on long nets and crowded pins) does not apply to it. With the
delay cells freed for each hold repair alone, the same stage made 1,941 buffers on trial
A's tree (a scratch run of the stage, against 3,407) and 1,744 on trial B's, and setup
after it stayed within 0.1 ps.

Trial C tried to take the cause of the views' AXI hold error out of the layout (see Views
below). It cost 17 ps of setup after routing, 298 more hold buffers and 6 more gcell
edges, and the Vt recovery then stopped on the held buffers (ODB-0368). It was dropped.

Hold buffers
------------

scripts/repair_census.py on the final DEF of release 1.4's base (release 1.5's clone) and
of release 1.6, each with its sign-off power table, by the class of each chain's loads:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4 chains / buffers
     - Release 1.6 chains / buffers
   * - Flop D
     - 1,494 / 2,609
     - 706 / 956
   * - Logic input
     - 684 / 1,017
     - 32 / 40
   * - Flop SI (scan hops)
     - 380 / 488
     - 208 / 211
   * - Input port buffer
     - 57 / 206
     - 16 / 18
   * - Macro input
     - 66 / 76
     - 525 / 540
   * - Several classes
     - 7 / 16
     - 3 / 3
   * - All
     - 2,688 / 4,518 (378.4 um2, 0.791 mW)
     - 1,490 / 1,774 (135.3 um2, 0.236 mW)

Release 1.6's hold buffers are HB3xp67 (615), HB1xp67 (564), HB2xp67 (405) and 190 others.
The groups that fell are those that the global-route repair padded in release 1.4 (the
walker's beat queue and the ring's write registers, in Flop D) and the long chains that
BUFx2 needed where one delay cell now serves. The macro inputs grew from 66 to 525 chains:
368 of them end at the write data of three ring macros (lane 3 bank 0 and bank 1, lane 1
bank 0, 114 to 127 each) and 64 at the extent queue. Hold buffers in release 1.4 gave the
cause of its ring macro group: the tree stage clocks a macro ahead of its leaf by a lead
that it picks on estimated parasitics, and a macro clocked later against its write
registers asks for hold buffers on its write data. The same cause is likely here but was
not traced on this layout. Each such chain is one delay cell.
The ECO stage on the routed layout added no cell (hold +4.8 ps at FF before it), so no end
needed a buffer that the routed layout alone asked for.

Gcell edges over capacity
-------------------------

Release 1.6's global route ends with 3 edges, each one track over the router's adjusted
capacity, against release 1.4's 1. The router's own report says every such edge still
has free tracks, and the detailed router left no violation. scripts/congestion_map.py:

.. code-block:: text

   gcell edges over capacity: 3
   over macro            1         0     1
   above row             2         0     2

The edge over lane 2 bank 0 (136.2, 76.4 um, capacity 6 on M6) carries two root nets of
the clock gates of the walker's read queue entries 0 and 4, which the tree builder routes
with its double-width, double-spacing rule, and one write data net of that macro. The two
above the ring row lie in clusters of 7 and 9 scan flops (SDFHx1) with OA331x1 and OA22x2
cells.

Three attempts did not clear them:

#. More rounds of congestion removal (-congestion_iterations 50, on trial A): the router
   still stopped after six rounds with 21 edges, the same as without. It ends its rounds
   once every edge over the adjusted capacity has free tracks left.
#. Keeping the eight- and nine-input cells a site apart, after trial A's five edges lay in
   clusters of 10 to 18 OA332x1 within 2.4 um: trial B ended with 3 (with the netlist
   change of the pacer beside it). It is kept.
#. Rerouting only the 89 nets through the overflowing edges after a full route of trial
   B (each net's pin taken off and put back inside an incremental session, three rounds):
   the router put every net back on the same route, and the report was byte-equal.

A probe of the router's 25% reserve (0.20 and 0.22 on trial A) also left 2 edges. It was not
taken, since it changes what the report measures and not the routes.

Views
-----

Release 1.5's views were read to find why the AXI inputs' hold on them read above
sign-off. The hand-off check's own columns time the netlist, SPEF and resolved constraints,
and on that layout they read the AXI inputs within 0.35 ps of sign-off (func400) and 0.86
ps (func200); the 1.4 ps of the integration notes came from release 1.2's layout. The
Liberty views themselves read hold up to 8 ps above the flat timing at FF (14 ps at SS) at
114 AXI inputs whose port nets carry 5 fF or more of wire. The layout tool writes each
input pin's capacitance as the whole port net, so the chip's driver reaches the lumped
load later than the routed net, whose resistance shields it (axi_rdata[428] at FF: 15.0
ps into 21.8 fF lumped, about 4 ps less into the routed net).

The fix lies in the views. scripts/views_effective_cap.py takes each data input's driver
delay from OpenSTA on the routed net and writes the capacitance that gives the same delay
in the driver's table at the low end of the pin's range, which hold reads. Written at both
ends it read setup at SS up to 9.9 ps above the flat timing on release 1.5, because the
view's arcs time the port wire from an ideal ramp, so the high end stays lumped. Trial C
tried the cause on the layout side instead, and was dropped (Layout trials).

make handoff now times every port through each view against the flat layout. On the
second trial's layout (the release layout), before and after the rewrite, largest amount
by which a view reads above the flat slack:

.. list-table::
   :header-rows: 1

   * - Check
     - Lumped views
     - Effective capacitance
   * - Hold, func400 FF, AXI inputs
     - +7.54 ps, 112 ports over 1 ps
     - +0.23 ps, none over
   * - Every port, func400, func200 and capture at SS and FF, setup and hold
     - (not run)
     - within 0.51 ps but rst_n's setup, +33.8 ps FF and +49.8 ps SS (waived)

rst_n's bound reads above the flat timing because its set_max_delay
-ignore_clock_latency drops the clock latency that the view's arc on rst_n has already
taken off. Its flat slack is 733 ps at SS. The waiver is listed as open, and the check
fails on a waiver that a run no longer needs. The bad inputs of both scripts failed
(handoff-liberty-bad: 20 fF more on axi_rdata[427] read its hold 12.5 ps above the flat
slack; handoff-views-bad: six refused inputs).

Release runs
------------

A fresh clone of commit 01ff11e with an empty build folder and an empty HOME ran
``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=10`` in 1 hour 34 minutes. Its
synthesized netlist and final DEF have the digests of trial B's (0d585891... and
605f21d7...). Commit 884c254 adds the figures it recorded to runs/signoff.csv.

.. code-block:: text

   FLOW-ROUTE 11_groute overflow on 3 gcell edges
   FLOW-ROUTE 12_route router violations 0
   FLOW-ECO cells added 0 resized 0 removed 0
   eqcheck exit 0                      (routed netlist against the synthesized one)
   PASS utilization: 55.51% (target 56%, band 55% to 57%)
   PASS slvt: 3.64% of 58614 cells (limit 28%)
   PASS clock func400 ss: insertion 304.0 ps (limit 380), skew 62.6 ps (limit 80), replay_clk +1.9 ps (limit 30)
   PASS clock func400 ff: insertion 203.3 ps (limit 380), skew 46.5 ps (limit 80), replay_clk -0.8 ps (limit 30)
   SCAN PASS 16 chains
   CAPTURE PASS zero ss
   CAPTURE PASS zero ff
   good: 1472 spares, report in 5135 ms
   replay_clk: shortest high 417.7 ps, low 378.5 ps in switches and resets     (SS)
   replay_clk: shortest high 411.0 ps, low 386.8 ps in switches and resets     (FF)
   SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after, release 1.5's product (release 1.4's base with ECO 1, from Release 1.5
runs) against release 1.6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Cells synthesized, placed
     - 48,408, 62,444
     - 47,765, 58,614
   * - Hold buffers (census)
     - 4,518 in 2,688 chains
     - 1,774 in 1,490 chains
   * - Cells' power, block power on the workload (TT)
     - 37.1 mW, 135.6 mW
     - 36.0 mW, 134.5 mW
   * - Setup func400 SS / TT / FF
     - +12.3 / +125.0 / +175.1 ps
     - +25.4 / +129.5 / +180.6 ps
   * - Setup func200 SS, shift SS, capture SS
     - +353.7, +593.9, +593.9 ps
     - +359.6, +572.3, +572.3 ps
   * - Hold, worst FF / worst SS (every mode)
     - +9.4 / +35.1 ps
     - +4.1 / +35.1 ps
   * - Gcell edges over capacity
     - 1
     - 3
   * - Timed mux steady low, replay_clk SS / FF; mux output SS / FF
     - 377.2 / 386.8 ps; not recorded
     - 378.5 / 386.8 ps; 395.4 / 398.7 ps
   * - Utilization (own check), SLVT, IR drop
     - 56.43%, 3.45%, 1.59%
     - 55.51%, 3.64%, 1.48%

The timed mux's low phase at replay_clk at FF did not move (386.8 ps, 2.2 ps under release
1.0's 389.0), so it was not traced again. Shift and capture setup fell by 21.6 ps, which
their 10 ns period leaves far above the limit.

Release runs
~~~~~~~~~~~~

.. code-block:: text

   signoff run signoff/replay_engine.toml --release      (at 884c254, 54 minutes)
   SIGNOFF PASS replay_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   make handoff                                            (beside it, in the same folder)
   source and resolved agree within 0.1 ps in every mode, corner and endpoint
   the hand-off views alone give no negative slack in any mode or corner
   every port reads within 1.0 ps of the flat slack through its view, in every mode and corner, but for 6 waived port checks

   make handoff-check-bad handoff-liberty-bad handoff-views-bad
   the check fails bad input exception / delay / hold
   the check fails the bad view at axi_rdata[427]
   the script fails bad input above / outside / slow / garbled / untimed / missing

CI (.ci/run with an empty HOME) passed on a clean clone of e52bd56 in 1,330 s, beside the
release run. The commits after e52bd56 change documents and this record only.

