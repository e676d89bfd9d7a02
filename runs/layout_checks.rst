Layout checks seen to fail
==========================

The global-placement stage stops before placing when a constraint of any mode matches
nothing, an endpoint is unconstrained, a macro is illegal or a supply pin is open. The
floorplan check holds the placed layout to the floorplan and scan targets. Each was run
once on an input that we broke on purpose, from the placed netlist of 69,630 cells
(17,802 registers) that synthesis wrote from this checkout.

Global placement stage
----------------------

Each bad input was a copy of the stage's database or of the constraints in a scratch
folder. Every run ended with exit code 1 before global placement.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the stage printed
   * - ``set_false_path -from [get_ports no_such_port]`` added to the func200 constraints
     - ``FLOW-CHECK 2 constraint commands of func200 match nothing``
   * - the MAC output delays taken out of the functional constraints
     - ``FLOW-CHECK 339 unconstrained endpoints in func400: {mac_tx_data[0]} ...``
       and the same line for func200
   * - ring macro of lane 0, bank 0 moved 15 um west, over the rows
     - ``FLOW-CHECK macro u_ring.g_lane\[0\].u_lane.u_ram_bank0.u_macro lies over row ROW_1_1``
   * - VDD pin of one scan flop disconnected
     - ``supply pin u_ahb_if.phase_index\[0\]$_DFFE_PP_/VDD is not on VDD`` and
       ``FLOW-CHECK 1 supply pins are not on their nets``

The same move of 5 um, which left the macro clear of the rows and of the other macros,
passed this stage. The floorplan check below fails it, because the lane's channel is no
longer 14.04 um.

The timer lists replay_clk as an unconstrained endpoint in every mode, because the port is
an output. It is the source of the generated clock replay_clk, and sign-off's constrained
check passed with it (below), so the stage leaves out ports that are clock sources and
fails on every other listed endpoint. It also fails when it cannot read as many endpoints
as the timer counted.

Floorplan check
---------------

``make floorplan-check-bad`` runs the check on a hand-written layout with planted misses
(tests/cases/floorplan_bad.def) and passes only when the check fails on each of them:

.. code-block:: text

   FAIL utilization: 24.6% of the core, held to 50 to 56%
   FAIL aspect: core 249.70 x 194.40 um, 1.284:1
   FAIL orientation: bank 0 MY, bank 1 R0, queue R0; wrong: ['g_lane[1].u_ram_bank0.u_macro']
   FAIL keep-out: halo 1.08 x 1.08 um around 9 macros, 1 cells inside: ['keepout_buffer']
   FAIL pin-side: 6 signal pins, 2 misplaced: ['axi_rdata[0] on the north edge at (10.00, 198.67)', "mac_tx_valid on ['M8']"]
   FAIL routing-layer: signals M2-M7, clocks M5-M6, 0 routed nets, 0 above the top layer, pins above it: ['mac_tx_valid']
   FAIL chains: 16 chains of 0 to 1 flops, 1 of 2 scan flops chained, ... ['chain 0 breaks after 1 flops (0 next flops)', 'scan_in[1] drives nothing', ...]
   FAILED: 7 checks failed

On the placed layout of the clock tree trial's run all twelve checks pass, with 16 chains
of 348 to 1,028 flops holding all 15,754 scan flops.

Early sign-off
--------------

``signoff run signoff/replay_engine.toml --early`` on the placed DEF of the same run gave
SIGNOFF PARTIAL with lock, placement (taps, by all 77,844 cells), exceptions, constrained
and sdc passing, in 5 min 12 s. It was run once by hand on the 69,630-cell netlist and is
not part of these stages.
