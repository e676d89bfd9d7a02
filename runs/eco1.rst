ECO 1
=====

ECO 1 makes ZERO_COUNT and LATE_COUNT stop at 0xFFFF and INFO's version read 2
(interface specification, Layout revisions), as a metal-only change on release 1.4's base
layout (plan, Floorplan, ECO 1). The frozen RTL, bench and reference model stay as they
are; eco/eco1 holds three patches that make applies to a copy under build/eco/src.

The patch
---------

The RTL patch changes two conditions and one constant:

::

   -    end else if (zero_skip) begin
   +    end else if (zero_skip && !(&zero_count)) begin
   -    end else if (late_pkt) begin
   +    end else if (late_pkt && !(&late_count)) begin
   -  localparam logic [7:0] VERSION = 8'd1;
   +  localparam logic [7:0] VERSION = 8'd2;

The reference model's counts stop at 0xFFFF in the same way. The testbench patch, written
from the interface specification by someone other than the RTL patch's author, expects
version 2 wherever INFO is read, adds a saturation run to the registers run (65,594
zero-length records and 65,600 packets, 65,599 of them late), polls both counters while
they climb, checks 0xFFFF at the end and 0 after the next start, and caps the expected
LATE_COUNT. On the base RTL and model with only the bench patch applied, the run fails:

::

   BENCH FAIL at 336000 ps: read of 0x000 INFO gave 0x00000120, expected 0x00000220 (mask 0xffffffff)
   BENCH FAIL at 399396000 ps: ZERO_COUNT 0x00000013 after 0x0000ff68 while running
   BENCH FAIL at 399396000 ps: LATE_COUNT 0x00000014 after 0x0000ff75 while running
   BENCH FAIL at 400391000 ps: read of 0x044 ZERO_COUNT after 65594 zero-length records gave 0x0000003a, expected 0x0000ffff (mask 0xffffffff)
   BENCH FAIL at 400401000 ps: read of 0x048 LATE_COUNT after 65599 late packets gave 0x0000003f, expected 0x0000ffff (mask 0xffffffff)
   bench: 11 failures
   BENCH FAIL

On the patched copy the bench passes 18 of 18 runs, and mutants and coverage run on the
patched RTL under the ECO's configuration (figures in Release 1.4 runs).

Spares used
-----------

The stage (flow/eco1.tcl) reads the base's routed database and the base's timing in
func400 at SS, finds every object from the register names, and takes the nearest free
spare of each type. It uses 24 spares:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (x, y in um)
   * - ZERO_COUNT not all ones
     - spare_58_or41 (69.63, 156.47), spare_59_or40 (79.35, 156.74), spare_58_or40
       (69.25, 156.47), spare_59_or41 (79.73, 156.74), spare_56_or40 (79.19, 146.75)
   * - ZERO_COUNT full, carried 55 um to the decode
     - spare_56_buf0 (77.89, 146.21), spare_26_inv1 (132.44, 137.03)
   * - ZERO_COUNT gated decode
     - spare_26_or20 (134.14, 135.94), spare_26_or41 (134.32, 137.56), the twin of the
       decode's last OR4 (_073546_), which now drives the event inverter _073547_ alone
   * - LATE_COUNT not all ones
     - spare_55_or41 (69.69, 146.75), spare_56_or41 (79.57, 146.75), spare_55_or40
       (69.31, 146.75), spare_60_or40 (89.40, 156.74), spare_23_or41 (74.28, 137.84)
   * - LATE_COUNT full and gated event
     - spare_23_buf1 (72.33, 137.03), spare_60_inv1 (87.78, 156.19), spare_60_or20
       (90.18, 156.47), in front of the inverter _073602_ on u_pacer.late_pkt's QN
   * - INFO index 0
     - spare_63_and40 (88.75, 166.72), spare_66_and40 (89.45, 175.91), spare_66_and20
       (90.45, 175.91), spare_66_nand30 (87.51, 175.63)
   * - ahb_hrdata[8] cleared, ahb_hrdata[9] set
     - spare_65_and20 (79.97, 175.91), spare_66_nor20 (89.80, 175.63), spare_66_or20
       (90.77, 176.18)

For ZERO_COUNT the decode OR4's inputs had 53.5, 127.0, 107.8 and 49.4 ps of slack in the
base, so "full" joins the input with 127.0 ps and the twin takes the others in order of
slack, the least on its fastest pin (A).

Nets rerouted
-------------

The stage lists the 91 nets whose pins it changes: 24 new nets (eco1_*), the 32 counters'
QN nets and the ten phase_index QN nets that gain an input, read_phase's QN net, the two
hrdata nets and the decode nets that gain or lose a pin, and the tie nets of the clusters
whose spares it uses. It removes their wiring. scripts/eco_route_split.py writes a scratch
DEF in which the other 63,000 nets are special nets with their wiring as rectangles and
vias, the router lays the 91 on M2 to M4 there (flow/eco1_route.tcl), and the same script
splices their wiring back into the patched DEF. scripts/eco_rerouted.py then compares
every net of the base's and the ECO's final DEF:

::

   nets: 63205 in the base, 63229 in the ECO, 24 added, 0 removed, 67 changed, 91 listed by the ECO
   PASS rerouted: 91 nets rerouted, all of them listed

Masks
-----

scripts/gds_layer_diff.py compares the two GDS layer by layer (region XOR) and the top
cell's instances:

::

   changed masks: M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

The new wiring lies on M2 to M4 with V1 to V3. M5 to M7 and V4 to V6 change only where
touched nets lose their old wiring: 7 shapes on M5, 3 on M6 and 1 on M7, and 12, 4 and 2
vias, all of them removed (nothing added above M4). No front-end layer, M1, M8, M9 or cell
changed. Keeping those upper masks would need the gaining nets' old wiring kept and only a
branch added to the new pin, which this router does not do on its own; it was not tried.

Timing
------

Flow timing of the ECO's layout at func400 SS while the stage was written, on the trial
base that make rebuilds byte for byte (the same DEF digest):

.. list-table::
   :header-rows: 1

   * - Structure of the ZERO_COUNT gate
     - Worst setup, func400 SS
   * - AND2 after the event inverter, 5 loads
     - +5.7 ps (the AND2 costs 69.7 ps with its wire)
   * - NOR2 in place of the inverter
     - -60.1 ps (the NOR2x1 drives 5 loads 50 um away)
   * - OR2 in front of the inverter
     - -13.7 ps
   * - Twin of the decode OR4, full made next to the counter
     - +1.5 ps (full's inverter drove 55 um)
   * - Twin, full made at the decode with a buffer at the counter
     - +6.5 ps
   * - Twin with its inputs in order of slack (taken)
     - +10.6 ps

Sign-off's figures on the base and the ECO, and the rest of the before and after, are in
Release 1.4 runs.

On the way
----------

With the earlier NOR2 structure the splice failed on the two event nets that were left
with only their driver (``FAIL net _040684_ is not routed``); such a net is now written
without wiring and reported, and the structure taken leaves none. The first
stage read slacks in the wrong unit (``73788361000000.0``), which chose the right input by
chance; it now reads them as the timer gives them, in ps. The capture simulation stopped on
the spare flops (``67 flops of the layout have no RTL register``) until it learned to leave
out a flop named spare\_ with its clock tied, and it now takes the patched RTL for the ECO's
layout.
