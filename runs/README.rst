Layout runs
===========

Every layout run that decided something, with the netlist it started from. Slacks are
in ps, setup at the slow corner (func400 / func200) and hold as the worst of every mode
and corner that the run timed. Area is the cell area without taps and fill, and
utilization counts cells, taps and macros over the core. Each run has a record beside
this page.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - RTL and netlist
     - Stage reached
     - WNS
     - TNS func400
     - Hold
     - Overflow
     - DRC
     - Area, utilization
   * - Ring row arrangements, 18 draws (Ring row and port placement)
     - before 371cb31, 69,630 and 59,961 cells
     - placement
     - func400 -83.7 to +28.0
     - -1,430.4 to 0
     - not timed
     - trial route 2 to 6% of the die over capacity
     - not run
     - not recorded
   * - Clock tree trial, placement (Placement and clock tree trial)
     - 371cb31, 60,665 cells
     - placement
     - -117.8 / +459.1
     - -3,583.8
     - not timed (ideal clocks)
     - trial route 3% of the die over 100%
     - not run
     - 11,396 um2, 54.3%
   * - Clock tree trial, tree (Placement and clock tree trial)
     - 371cb31, 60,665 cells
     - clock tree
     - -128.5 / +379.8
     - -5,587.0
     - -54.1
     - trial route 3% of the die over 100%
     - not run
     - 11,503 um2, 54.6%
   * - Routed trial A (First routed layouts)
     - 371cb31 and the pacer handover fix, netlist sha256 ace390cb, 58,820 cells
     - GDS
     - +13.0 / +376.9
     - 0
     - +9.3
     - 7 gcell edges
     - router 0
     - 11,915.6 um2, 55.57% (at global route)
   * - Routed layout B (First routed layouts, First whole sign-off)
     - f32f383, netlist sha256 6755d858, 59,023 cells
     - GDS, whole sign-off
     - +19.5 / +380.7 (sign-off +29.4 / +380.7)
     - 0
     - +5.5 (sign-off +9.3)
     - 74 gcell edges
     - router 0, deck 0 beyond the stock classes
     - 11,941.4 um2, 55.54%
   * - Routed layout C, clock ports buffered (First routed layouts, Second whole sign-off)
     - f32f383, netlist sha256 6755d858, 59,023 cells
     - GDS, whole sign-off (open on two items)
     - +20.5 / +369.0 (sign-off +30.1 / +369.8)
     - 0
     - +10.5 (sign-off +10.2)
     - 53 gcell edges
     - router 0, deck 0 beyond the stock classes
     - 12,002.2 um2, 55.68%
   * - Trial layout D, replay_clk tap and hclk scan pair (Third whole sign-off, rehearsal)
     - f32f383, netlist sha256 6755d858, 59,014 cells
     - GDS, whole sign-off (fail: electrical, sdc)
     - +11.7 / +368.6 (sign-off +17.6 / +376.2)
     - 0
     - +9.3 (sign-off +8.9)
     - 33 gcell edges
     - router 0, deck 0 beyond the stock classes
     - 11,706 um2, 55.0%
   * - Layout E, fresh clone of e844e59 (Third whole sign-off, ECO stage on layout C)
     - f32f383, netlist sha256 6755d858, 59,014 cells
     - GDS, whole sign-off, SIGNOFF PASS
     - +11.5 / +368.6 (sign-off +17.6 / +376.2)
     - 0
     - +9.2 (sign-off +8.9)
     - 33 gcell edges
     - router 0, deck 0 beyond the stock classes
     - 11,705.8 um2, 55.00%
   * - Layout E again, fresh clone of 9d0de62 (Release 1.0 runs)
     - f32f383, netlist sha256 6755d858, 59,014 cells
     - GDS, whole sign-off and release, SIGNOFF PASS both
     - +11.5 / +368.6 (sign-off +17.6 / +376.2)
     - 0
     - +9.2 (sign-off +8.9)
     - 33 gcell edges
     - router 0, deck 0 beyond the stock classes
     - 11,705.8 um2, 55.00% (final DEF identical to layout E's)
   * - Layout F1, first gated layout (Power recovery for release 1.1)
     - 78115f1, 48,417 cells
     - GDS, partial sign-off (fail: clocks, register clock slew 64.9 ps)
     - +22.6 / +360.8 (sign-off +27.2 / not read)
     - 0
     - +6.7 (sign-off +6.4)
     - 94 gcell edges
     - router 0, deck not run
     - 10,932 um2, 53.20%
   * - Release 1.1 layout R, fresh clone of 36b0781 (Release 1.1 runs)
     - 296fde6, 48,408 cells
     - GDS, whole sign-off and release, SIGNOFF PASS
     - +7.6 / +364.9 (sign-off +17.7 / +367.5)
     - 0
     - +3.3 (sign-off +4.7)
     - 54 gcell edges
     - router 0, deck 0 beyond the stock classes
     - 10,853 um2, 53.01%
   * - Layouts A1 to A4, release 1.2 outline (Area recovery for release 1.2)
     - 296fde6, 48,408 cells
     - GDS; A3 whole sign-off (fail: lock only), A1, A2 and A4 not signed off
     - +12.0 to +17.3 / not recorded (flow)
     - 0
     - +8.5 to +9.4 (flow)
     - 205 to 486 gcell edges
     - router 0; A3 deck 0 beyond the stock classes
     - 10,434 to 10,527 um2, 55.97% to 56.20%
   * - Release 1.2 layout A5, fresh clone of 4933b39 (Release 1.2 runs)
     - 296fde6, 48,408 cells
     - GDS, whole sign-off and release, SIGNOFF PASS
     - +19.4 / +362.8 (sign-off +19.7 / +355.2)
     - 0
     - +10.1 (sign-off +10.1)
     - 296 gcell edges
     - router 0, deck 0 beyond the stock classes
     - 10,465 um2, 56.04%
   * - Layouts R0 to R8, ring row (Ring row routing for release 1.3)
     - 296fde6, 48,408 cells
     - global route; R1 and R7 GDS, R1 sign-off slack, power and IR only, R2 stopped in
       detailed routing
     - +12.0 to +30.5 / not recorded (flow, global route)
     - 0
     - +10.4 to +12.2 (flow, global route)
     - 1 to 296 gcell edges
     - R1 and R7 router 0; deck not run
     - R1 56.04%, R7 55.88%, others not recorded
   * - Release 1.3 layout R7, fresh clone of ba31f3f (Release 1.3 runs, Capture mode for release 1.3)
     - 296fde6, 48,408 cells
     - GDS, whole sign-off in four modes and release, SIGNOFF PASS
     - +22.2 / +356.5 (sign-off +12.7 / +347.0)
     - 0
     - +9.8 (sign-off +9.8)
     - 2 gcell edges
     - router 0, deck 0 beyond the stock classes
     - 10,400 um2, 55.88%
   * - Spare grids, three layouts to global route (Spare cells for release 1.4)
     - 296fde6, 48,408 cells
     - global route, from one stitched placement
     - +16.8 to +26.5 / not recorded (flow, global route)
     - 0
     - +26.8 to +36.0 at SS, +11.6 to +12.1 at FF (flow, global route)
     - 1 to 6 gcell edges
     - not run
     - not recorded
   * - Release 1.4 base, fresh clone of 69d010e (Release 1.4 runs, Spare cells for release 1.4)
     - 296fde6, 48,408 cells, 1,541 spares
     - GDS, whole sign-off in four modes, SIGNOFF PASS
     - +22.4 / +356.7 (sign-off +20.3 / +354.6)
     - 0
     - +9.4 (sign-off +9.4)
     - 1 gcell edge
     - router 0, deck 0 beyond the stock classes
     - 10,619 um2, 56.43%
   * - ECO 1 on the release 1.4 base (ECO 1, Release 1.4 runs)
     - patched RTL (eco/eco1); the base's cells, 24 spares wired
     - GDS, whole sign-off in four modes; the record run failed mutants on the sign-off
       command's own error, the release run followed
     - +10.6 / +356.7 (sign-off +15.0 / +354.8)
     - 0
     - +9.4 (sign-off +9.4)
     - the base's; 91 nets routed in a scratch layout
     - router 0, deck 0 beyond the stock classes
     - 10,619 um2, 56.43%
   * - ECO 1 by cut and branch, M2 to M4 (ECO 1 on the lower masks, attempt 3)
     - patched RTL (eco/eco1); release 1.4's base, 24 spares wired
     - GDS; sign-off's logic checks only (frozen failed on M1, which it counts with each
       V1 via's landing), then stopped
     - +11.4 / not recorded (flow)
     - 0
     - +9.4 (flow)
     - the base's; 50 branches and 24 new nets routed in a scratch layout, 0 markers but
       199 at taps
     - not run; masks changed 6 (V1 to M4)
     - 10,619 um2, 56.43%
   * - Release 1.5 ECO 1, cut and branch on M2 and M3, fresh clone of 18a0055 (ECO 1 on
       the lower masks, Release 1.5 runs)
     - patched RTL (eco/eco1); release 1.4's base, 24 spares wired
     - GDS, whole sign-off in four modes, SIGNOFF PASS
     - +7.9 / +356.7 (sign-off +12.3 / +353.7)
     - 0
     - +9.4 (sign-off +9.4)
     - the base's; 50 branches and 24 new nets routed in a scratch layout, 0 markers but
       179 at taps
     - router 0, deck 0 beyond the stock classes; masks changed 4 (V1, M2, V2, M3)
     - 10,619 um2, 56.43%
   * - Release 1.6 trial A, lock RTL with the global-route hold rule (Release 1.6 runs)
     - lock RTL (ECO 1's function, four pacer entries), 48,177 cells synthesized
     - GDS, flow only
     - +14.5 / +351.2 (flow)
     - 0
     - +3.0 (flow)
     - 5 gcell edges
     - router 0, deck not run
     - not recorded
   * - Release 1.6 trial C, port buffers held at their pins (Release 1.6 runs)
     - release 1.6 RTL, 47,774 cells
     - detailed route; stopped in the ECO stage's Vt recovery
     - +13.7 at the ECO stage (flow)
     - 0
     - +7.8 at the ECO stage (flow)
     - 9 gcell edges
     - router 0, deck not run
     - not recorded
   * - Release 1.6, fresh clone of 01ff11e (trial B's layout, the same final DEF; Release
       1.6 runs)
     - release 1.6 RTL (ECO 1's function, three pacer entries), 47,765 cells (sign-off)
     - GDS, whole sign-off in four modes, SIGNOFF PASS
     - +18.3 / +352.5 (sign-off +25.4 / +359.6)
     - 0
     - +4.1 (sign-off +4.1)
     - 3 gcell edges
     - router 0, deck 0 beyond the stock classes
     - 10,252 um2, 55.51%
   * - Portrait arrangement A, north pairs about the row's middle (Portrait outline for
       release 1.7)
     - release 1.6 RTL, 47,774 cells
     - global route
     - +22.1 / +362.8 (flow)
     - 0
     - +10.2 (flow)
     - 4 gcell edges on the first route, 5 on a fresh route; insertion 408.6 ps at the tree stage
     - not run
     - 10,139.5 um2 placed, 55.81%
   * - Portrait arrangements C (two free sites beside the eight- and nine-input cells) and D
       (macro leads against their writers) (Portrait outline for release 1.7)
     - release 1.6 RTL, 47,774 cells
     - global route
     - +22.6 and +22.7 (flow)
     - 0
     - +10.1 and +10.0 (flow)
     - C 3 / 2, D 0 / 0 gcell edges (first / fresh route)
     - not run
     - not recorded
   * - Release 1.7 portrait, arrangement B, fresh clone of aefad44 (Portrait outline
       for release 1.7)
     - release 1.6 RTL, 47,765 cells (sign-off)
     - GDS, whole sign-off in four modes, SIGNOFF PASS
     - +17.9 (flow; sign-off +23.7 / +379.6)
     - 0
     - +3.9 (sign-off +2.8)
     - 0 gcell edges on a fresh route (first route 2)
     - router 0, deck 0 beyond the stock classes
     - 10,308 um2, 56.24%
   * - Release 1.7 block, fresh clone of aefad44 (release 1.6's final DEF; Release
       1.6 runs)
     - release 1.6 RTL, 47,765 cells (sign-off)
     - GDS, whole sign-off in four modes, SIGNOFF PASS
     - +18.3 / +352.5 (sign-off +25.4 / +359.6)
     - 0
     - +4.1 (sign-off +4.1)
     - 2 gcell edges on a fresh route (first route 3)
     - router 0, deck 0 beyond the stock classes
     - 10,252 um2, 55.51%
   * - Release 1.8 block, fresh clone of 3ef8dae (Release 1.8 runs)
     - release 1.8 RTL, 50,882 cells (sign-off)
     - GDS, whole sign-off in four modes, SIGNOFF PASS
     - +26.6 / +361.5 (flow; sign-off +27.2 / +361.8)
     - 0
     - +4.5 (sign-off +1.3)
     - 14 gcell edges on a fresh route (first route 26)
     - router 0, deck 0 beyond the stock classes
     - 10,520 um2, 56.18%
   * - Release 1.8 portrait, 848 rows of 3,261 sites, fresh clones of d292ca3 and 01144ba
       (Release 1.8 runs)
     - release 1.8 RTL, 50,882 cells (sign-off)
     - GDS, whole sign-off in four modes, SIGNOFF PASS
     - +14.0 / +363.6 (flow; sign-off +15.7 / +359.2)
     - 0
     - +4.0 (sign-off +4.0)
     - 0 gcell edges on a fresh route (first route 0)
     - router 0, deck 0 beyond the stock classes
     - 10,594 um2, 55.89%
   * - Release 1.8 trials: routability-driven placement (block, 8 threads, RTL before the
       pacer's last change), placement density 0.60 (block, 4 threads) (Release 1.8 runs)
     - release 1.8 RTL
     - global route
     - +19.7 and +9.5 (flow)
     - 0
     - +32.9 and +31.0 (flow, SS)
     - 18 and 17 gcell edges (first route)
     - not run
     - not recorded
   * - Release 1.9 placement trials: the block on release 1.2's core and on the core
       derived again, the portrait (4 threads each) (Release 1.9 runs)
     - release 1.9 RTL, 51,283 cells (trial synthesis)
     - placement
     - block -95.4 and -36.4, portrait -9.7 (func400, flow)
     - -1,457.2, -189.0 and -9.7
     - +4.7, +4.6 and +5.0 (flow)
     - not routed
     - not run
     - 56.27% (over the 56% of a placed layout), 55.27% and 55.87% placed
   * - Release 1.9 block, 656 rows of 4,255 sites, fresh clone of e8babb7 (Release 1.9
       runs)
     - release 1.9 RTL, 51,274 cells (sign-off)
     - GDS, whole sign-off in four modes, SIGNOFF PASS
     - +23.6 / +357.9 (flow; sign-off +23.5 / +357.8)
     - 0
     - +5.0 (sign-off +4.9)
     - 6 gcell edges on a fresh route (first route 15)
     - router 0, deck 0 beyond the stock classes
     - 10,750 um2, 55.75%
   * - Release 1.9 portrait, fresh clone of e8babb7 (Release 1.9 runs)
     - release 1.9 RTL, 51,274 cells (sign-off)
     - GDS, whole sign-off in four modes, SIGNOFF PASS
     - +14.3 / +366.4 (flow; sign-off +14.5 / +363.5)
     - 0
     - +4.3 (sign-off +7.7)
     - 2 gcell edges on a fresh route (first route 0)
     - router 0, deck 0 beyond the stock classes
     - 10,735 um2, 56.23%
