ECO stage on layout C
=====================

The ECO stage (flow/eco.tcl) was run on a copy of layout C's routed and antenna-repaired
database (RTL f32f383), with the constraints of commit 4bf7547. Those constraints differ
from the ones layout C was routed with in one place: scan pair 4 now carries the hclk
chain and is timed against hclk. The stage extracts the layout, loads func400, func200
and shift at SS and FF as six scenes, and repairs all of them together.

Before the stage the new constraints give a hold miss of -18.4 ps at SS and -16.7 ps at
FF, from scan_in[4] to the SI pin of u_ctrl_fsm.hold_extent[58] (an input that now meets
hclk's zero minimum budget instead of the replay clock's). The stage added two hold
buffers on that net and changed nothing else. The two new cells were legalized with
every other cell locked, and the three nets they touch were routed again.

.. code-block:: text

   FLOW-ECO before setup_ps 20.5 hold_ps -18.4 slew 0 cap 0 fanout 0
   FLOW-ECO cells added 2 resized 0 removed 0
   FLOW-ECO nets rerouted 3
   FLOW-ROUTE 14_eco router violations 0
   FLOW-ANTENNA 14_eco violations 0
   FLOW-ECO after setup_ps 20.5 hold_ps 5.9 slew 0 cap 0 fanout 0

.. list-table:: Worst slack of each scene in ps, from the stage's own extraction
   :header-rows: 1

   * - Scene
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS func400
     - 20.5
     - 20.5
     - -18.4
     - 15.7
   * - FF func400
     - 174.3
     - 174.3
     - -16.7
     - 5.9
   * - SS func200
     - 369.0
     - 369.0
     - -18.4
     - 14.9
   * - FF func200
     - 508.8
     - 508.8
     - -16.7
     - 5.9
   * - SS shift
     - 579.8
     - 579.8
     - 33.5
     - 33.5
   * - FF shift
     - 698.6
     - 698.6
     - 10.9
     - 10.9

A DEF comparison of the result with the input showed exactly two new cells, two new nets
and one changed net. Run again on its own output, the stage printed "no cell changed" and
wrote a DEF identical to its input. Sign-off was not run on this copy, since layout C is
not rebuilt by the current flow. On the current flow's layouts the repair before routing
already meets the new constraints, and the stage changes nothing (the third whole
sign-off's record gives its lines).

Hold margin
-----------

The stage repairs hold to 2 ps. On layout C the stage's hold at the endpoints that
sign-off's second whole run reported was at most 1.7 ps better than sign-off's outside
the shift mode's input ports (an AHB input at SS: 52.3 against 50.6 ps), and 0.7 ps
better at sign-off's worst endpoint at FF (10.9 against 10.2 ps). In shift the stage
reads scan inputs 12.7 ps better, because it takes the port budget from a register
arrival 13 ps later than sign-off's, but shift's worst hold in the stage is 33.5 ps at SS
and 10.9 ps at FF, so the margin need not cover it. Setup is repaired to zero, because
the stage reads setup about 10 ps worse than sign-off (20.5 against 30.1 ps).
