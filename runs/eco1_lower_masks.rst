ECO 1 on the lower masks (release 1.5)
======================================

Release 1.4's ECO 1 wired 24 spares and routed its 91 touched nets again on M2 to M4. The
router laid the touched nets' unchanged parts anew and their old wiring went, so twelve
masks changed (M2 to M7, V1 to V6), five of them (M5 to M7, V4 to V6) only by removed
wiring. Release 1.5 keeps ECO 1's function, spares and base and redoes its wiring by cut
and branch (plan, ECO 1): a touched net keeps every shape that it still needs, loses the
V1 vias onto the pins that leave it, and gets a branch from each new pin to a tap on its
nearest kept shape. The base is release 1.4's (its final DEF has the digest in
runs/base_def.sha256), and its flow scripts did not change.

Method
------

The stage runs in five steps, each saving its file under build/eco/flow:

1. Connect (flow/eco1.tcl, 1_connect.def): as in release 1.4, but no wiring is removed. The
   stage lists the 91 touched nets, every pin of them with its box, and the branch layers
   (flow/eco1_settings.tcl).
2. Cut and hold (scripts/eco_branch.py hold, 2_held.def and plan.json): lost and gained
   pins come from the base's and the connected netlists. Each lost pin loses its V1 vias;
   stub wiring over a freed pin is trimmed on M2, and a stub may not end in a bare via or
   a piece under 144 nm on the branch layers. Each gaining net gets one tap on its nearest
   kept wire on a branch layer. The scratch DEF holds all wiring as fixed special wiring,
   with each tap laid as a pin on its net's wire.
3. Route (flow/eco1_route.tcl, 3_route.def): global and detailed route of the 50 branches
   and 24 new nets on the branch layers only.
4. Splice (scripts/eco_branch.py splice, 4_splice.def): the router's markers are sorted,
   and any marker that does not lie at a tap fails the stage. The cut wiring replaces the
   old, and the branches and new nets are added.
5. Load and final (flow/eco1_load.tcl, flow/final.tcl): the base's final stage, which
   extracts the parasitics and writes the DEF, netlist and GDS.

scripts/eco_branch.py verify then rebuilds each touched net from the base's wiring less the
cuts plus its branch and compares it with the finished layout, and checks that the other
63,138 nets did not change (make eco-branch-verify). tests/eco_branch/run_bad.sh runs the
steps on nine altered inputs, and each is refused: a marker between two nets away from the
taps, an unreadable marker, a branch left unrouted, a lost pin that no via reaches, branch
layers that include M1, a connected DEF whose wiring is not the base's, the finished layout
with a tie net's M3 wire moved by a track, and with an untouched net's wire moved.

Attempts
--------

Figures from the flow's final timing (func400 at SS, extracted) unless sign-off is named.
The trial layouts were built in /var/cache scratch folders from the commits named, on
release 1.4's base.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Branch layers; held by sign-off
     - Router
     - Setup func400 SS
     - Masks changed
     - Outcome
   * - Release 1.4 (for comparison)
     - whole nets on M2 to M4; none
     - 0 markers
     - +10.6 ps (sign-off +15.0)
     - 12: M2 to M7, V1 to V6
     - released
   * - 1: V1 cut only, 72 nm taps with a 60 nm gap cut in the kept wire around each
     - M2 to M4
     - stopped: no access point for spare_56_or41/A, whose tie net's M2 still crossed
       the pin after its V1 went
     - not reached
     - not reached
     - stubs over freed pins trimmed on M2
   * - 2: with the trim
     - M2 to M4
     - 60 markers: at the taps' ends and the gaps' cut ends, shorts where a 72 nm tap
       on M4 overlapped the end of its wire, and minimum area at three trimmed stubs
       that ended in a bare via
     - not reached
     - not reached
     - taps placed 100 nm inside their wire and clear of the net's vias, the tap pin
       filling the cut in the kept wire, a stub's bare via and short end trimmed too
   * - 3: the rules of the plan
     - M2 to M4; V4 to M9 and M1
     - 0 markers besides 199 at taps
     - +11.4 ps
     - 6: V1, M2, V2, M3, V3, M4
     - sign-off frozen failed on layer M1 only: it counts the landing of each V1 via as
       M1 (88 changes, such as a VIA12 added at 69.741 146.727 um on _012847_), and
       every pin that changes net gains or loses one. M1 left out of the frozen layers;
       our GDS comparison holds the M1 mask. The rest of that sign-off run was stopped
       for attempt 4.
   * - 4: M4 and V3 held as well
     - M2 and M3; V3 to M9
     - 0 markers besides 179 at taps
     - +7.9 ps
     - 4: V1, M2, V2, M3
     - released; sign-off's frozen, routing, DRC, LVS, IR and power checks passed on the
       trial layout at 18a0055's code (sign-off --only logic,layout,decks, 14 passed)

Holding M2 or V2 as well was not tried: M2 runs one way only, so branches without M3
could join a pin only to a wire on the same track. The first router fallback (no tap
clear of the net's vias) is used by no branch in attempt 4; the stage prints each tap.

Cuts, branches and stubs
------------------------

Attempt 4, as released. 75 V1 cuts on 20 nets (17 that only lose pins: 16 spare tie nets and
the zero-length decode OR4's output _040683_; three that lose one pin and gain another:
_015596_, net9316 and net9317). Next to the freed pins, 37 stub pieces were trimmed
on M2. 50 branches, 380.2 um of wire in all, with taps 0.26 to 15.4 um from their new pins
(median 5.6 um; 36 taps on M2, 14 on M3). 24 new nets, 312.9 um. Stubs stay on five nets,
27.7 um in all:

.. list-table::
   :header-rows: 1

   * - Net
     - Stub (um)
     - Vias left on it
     - Pieces trimmed
     - Wire capacitance, base / ECO (fF)
   * - net9316 (left ahb_hrdata[8]'s buffer)
     - 11.66
     - 5
     - 1
     - 1.34 / 3.59
   * - net9317 (left ahb_hrdata[9]'s buffer)
     - 14.52
     - 5
     - 2
     - 1.90 / 2.90
   * - spare_26_low0
     - 0.77
     - 0
     - 11
     - 1.54 / 1.45
   * - spare_63_low1
     - 0.20
     - 0
     - 3
     - 0.77 / 0.67
   * - spare_66_low0
     - 0.50
     - 1
     - 6
     - 1.43 / 1.47

The capacitances are the D_NET totals in the final SPEF of the base and of ECO 1, so the
stubs are in the extracted parasitics (net9316 and net9317 also gained a branch). The
whole table of the 91 nets, with each branch's length, vias, layers and tap and each net's
cuts, is written by ``make eco-branch-verify`` to build/eco/branches.rst
(scripts/eco_branch.py report).

Masks
-----

scripts/gds_layer_diff.py compares both GDS layer by layer (region XOR) and the top cell's
instances (make eco-masks). Release 1.4's figures are from the run record ECO 1 (7 shapes
on M5, 3 on M6 and 1 on M7, and 12, 4 and 2 vias on V4 to V6, all removed); release
1.5's are the polygons of the XOR's tiles where the layouts differ, base / ECO:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.4
     - Release 1.5
   * - V1
     - changed
     - changed, 65 / 89
   * - M2
     - changed
     - changed, 22 / 339
   * - V2
     - changed
     - changed, 12 / 632
   * - M3
     - changed
     - changed, 8 / 309
   * - V3, M4
     - changed
     - same
   * - V4 to V6, M5 to M7
     - changed (removed wiring only)
     - same
   * - M1, V0, front end, V7, V8, M8, M9, cells
     - same
     - same

Release 1.5 changes four masks (V1, M2, V2, M3) against release 1.4's twelve, and
sign-off's frozen table holds V3 to M9.
