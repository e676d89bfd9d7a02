Capture mode for release 1.3
============================

Release 1.3 signs off stuck-at capture (test_mode 1, scan_en 0, scan_clk at 10 ns) as a
fourth mode (plan, Test, Stuck-at capture). This record holds the runs that brought it in:
the new constraints timed on release 1.2's layout, the flow with the mode added, and the
capture simulation, first on release 1.2's layout and then on the release layout.

Constraints on release 1.2's layout
-----------------------------------

constraints/replay_engine_capture.sdc was first timed on release 1.2's final layout,
unchanged, by sign-off's timing groups and its crossings check with the mode added to the
configuration (``signoff run signoff/replay_engine.toml --only timing,crossings``, in a
copy of the release 1.2 run's folder, 45 minutes):

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 479 s
   PASS  electrical   25 of 25 items passed, 480 s
   PASS  corners      17 of 17 items passed, 481 s
   PASS  slack        96 of 96 items passed, 483 s
   PASS  exceptions   3 of 3 items passed, 2689 s
   PASS  constrained  33 of 33 items passed, 2690 s
   PASS  clocks       26 of 26 items passed, 2690 s
   PASS  sdc          41 of 41 items passed, 2691 s

.. list-table::
   :header-rows: 1

   * - Capture, release 1.2 layout
     - SS
     - TT
     - FF
   * - Setup slack
     - +587.0 ps
     - +664.9 ps
     - +704.6 ps
   * - Hold slack
     - +30.2 ps
     - +19.0 ps
     - +10.1 ps

Capture's worst setup is the rate register's bounded path into the rate mux's
synchronizer, as in shift, and its worst hold a scan hop, as in every mode. The
crossings between hclk and the replay domain, timed here setup and hold as paths of
scan_clk, set neither. Their own worst slacks were not listed separately. The commit that brought the
constraints in (64480f6) quotes +691.9 ps of setup at SS, which is the worst slack of one
path group in the report, not the mode's.

The flow with the mode added
----------------------------

The layout flow reads the constraints of every mode in the settings, so with capture
added it times and repairs four modes. On release 1.2's netlist and settings the whole
flow with capture gave a final DEF byte for byte equal to release 1.2's: the capture
mode asked for no repair that the other three had not made. Its FLOW-TIMING lines equal
shift's at every stage.

Capture simulation
------------------

tests/capture (its notes give the method) was built on release 1.2's layout and then run
within the release run on the release 1.3 layout. Both gave no mismatch in any pattern, at
zero delay, at SS and at FF.

.. list-table::
   :header-rows: 1

   * - Layout
     - Patterns
     - Scan flops compared each
     - Equal
     - Unknown with reason
     - Mismatching
     - Timing check hits
   * - Release 1.2
     - 4
     - 15,788
     - 15,070 to 15,473
     - 315 to 718
     - 0
     - 0 at SS and FF
   * - Release 1.3
     - 4
     - 15,788
     - 15,347 to 15,475
     - 313 to 441
     - 0
     - 0 at SS and FF

The counts differ between the layouts because their chains are stitched in another order,
so the same seed loads other registers with each bit. ``make own-capture-bad`` failed all
three bad inputs on both layouts: on the release 1.3 layout the gate of the pacer's word
queue entry 1 forced open gave mismatches in that entry's word alone, the flipped bit of
u_walker.u_parse.p1_caplen[5] failed as that bit alone in all four patterns, and scan_en
falling with the capture edge gave 36 timing check hits at SS within 5 ns of the edge.

Not run
-------

No pattern generator or fault simulator was run, so no stuck-at coverage is claimed.
The capture simulation holds rst_n high, and the capture of the replay reset that the
integration notes allow was not simulated.
