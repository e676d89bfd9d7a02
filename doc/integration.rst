Integration notes
=================

The replay engine is one flat hard macro, ``replay_engine``, 234.09 x 181.44 um
(42,474 um2) from release 1.9 (232.79 x 179.28 um in releases 1.2 to 1.8), placed once
for each 400GbE port of the replay ASIC. It takes
its data over an AXI4 read port on its west edge and sends packets on a 320-bit MAC client
bus on its east edge, and software reaches it over an AHB-Lite slave on its north edge.
From release 1.7 it comes in two outlines, this 1.3:1 block, which stays the main product,
and a 1:1.3 portrait derivative of 180.41 x 233.28 um (Portrait derivative).
This note gives the chip team what it needs to place it, connect it and time it. The ports
and registers themselves are in the Replay engine interface.

Release 1.2 keeps release 1.1's RTL and lays it out again on a smaller outline, with a
core of 648 rows of 4,231 sites (228.47 x 174.96 um) and 2.16 um between the core and the
die edge for the pins. Release 1.1's die was 241.27 x 185.76 um. The pins therefore move,
and the views of release 1.1 do not fit the new block. Release 1.3 keeps release 1.2's
RTL, outline, pins and straps, lays the cells out again around the ring row, and adds the
capture mode with its views (Scan test).

Release 1.4 keeps that outline, those pins and straps, and adds 1,541 spare cells to the
base layout. Its product is ECO 1's layout, which changes the base's metal and vias only
(M2 to M7, V1 to V6) and reads version 2 in INFO; ZERO_COUNT and LATE_COUNT stop at
0xFFFF (interface specification, Layout revisions). ``make handoff`` writes the views of
ECO 1's layout. A chip that took release 1.3's views must take release 1.4's again, since
the cells were placed anew around the spares.

Release 1.5 keeps release 1.4's base and ECO 1's function and lays ECO 1's wiring again
so that it changes four masks of the base, V1, M2, V2 and M3, against release 1.4's
twelve. Its product is that ECO 1 layout. Its cells, pins, ports, timing arcs and function
are release 1.4's ECO 1, so a chip that took release 1.4's views can take release 1.5's
in their place; only the block's wiring on M2 and M3 and its parasitics differ. The spares
left unused stay tied and can serve a later metal-only change; their names start with spare\_, and the plan's Spare
cells section gives their mix and grid.

Release 1.8 changes the RTL where it did not meet the interface, and INFO reads version 3
(interface specification, Layout revisions). Both outlines are laid out again on release
1.7's outlines, pins and straps, so the pin positions below still hold, but the cells,
timing arcs and parasitics are new and a chip must take release 1.8's views of its outline.
At power-up the chip must hold ahb_hreset_n low for three hclk cycles while rst_n is low
(Resets), and a push or APPLY written for a replay that ends before it crosses has no
effect (Starting a replay and changing the rate).

Release 1.9 changes the RTL again where it did not meet the interface, and INFO reads
version 4. A push or APPLY now belongs to the replay that the last read of STATUS showed
(Starting a replay and changing the rate). The block's core is derived again from the
larger netlist, so its die grows to 234.09 x 181.44 um and its pins move (Pins). The
portrait keeps its outline. A chip must take release
1.9's views of either outline.

Pins
----

Every signal pin sits on the die edge on M4 to M7, 4.32 um or more from a corner. The
west and east pins start above the ring macros' keep-out. The positions below are measured
from the die's lower left corner in the block's final DEF of the release 1.9 run (Release
1.9 runs), and the LEF of the same layout gives every pin exactly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Position (um)
   * - West
     - axi_* (AXI4 read master)
     - 584
     - y = 91.60 to 177.04, on M4 and M6
   * - East
     - mac_* (MAC client transmit)
     - 340
     - y = 91.60 to 150.54, on M4 and M6
   * - North, centre (24 um span, x = 105.05 to 129.05)
     - clk400, clk200, hclk, scan_clk, replay_clk, rst_n, test_mode, scan_en
     - 8
     - x = 105.10 to 105.42, and replay_clk at 124.33, on M5 and M7
   * - North, centre (64 um span, x = 85.05 to 149.05)
     - ahb_* and irq
     - 88
     - x = 85.07 to 149.01, on M5 and M7
   * - North, spread over the core
     - scan_in[15:0] and scan_out[15:0]
     - 32
     - x = 8.84 to 225.23, on M5

The north edge's centre is at x = 117.05 um. Each scan pair stands over its chain's stripe
of the core, with scan_out[n] 0.96 um east of scan_in[n]. scan_in[0] to scan_in[15] are at
x = 8.84, 23.24, 31.98, 52.86, 66.30, 80.65, 95.00, 109.40, 123.76, 138.11, 152.46,
166.81, 181.21, 195.56, 209.92 and 224.27 um. The pairs follow their stripes, except pairs
2 and 3, which stand to the west and to the east of the extent queue macro at the north
edge.

The pin sides, spans and layers are those of release 1.2, but release 1.9's die is 1.30 um
wider and 2.16 um taller, so every pin has moved. Up to release 1.8 the north edge's centre
was at x = 116.40 um and the side pins' region ended at y = 174.96 um.

The supply pins are the vertical M9 straps described under Power grid.

Clocks
------

Connect clk400 and clk200 to the port PLL's 1.25 GHz and 625 MHz outputs, hclk to the
200 MHz AHB fabric clock and scan_clk to the tester's shift clock. The PLL outputs need no
phase relation, because the rate mux synchronizes each side's request and enable.

The engine selects the replay clock itself. The AXI bridge and the MAC client interface
must clock their port registers from the engine's replay_clk output, never from their own
copy of clk400, or a beat is counted twice at 200G. replay_clk carries the replay clock
as the engine's own port registers see it: its rising edge leaves within 30 ps of the mean
clock arrival at the engine's AXI and MAC port registers, at SS and FF and at both rates.
On the release 1.3 layout it leaves 2.0 ps after that mean at SS and 1.7 ps before it at
FF, at either rate, by the own clock check of the release 1.3 run (Release 1.3 runs). On
release 1.2 it left 10.3 ps and 5.9 ps after it, on release 1.8's block 9.0 ps after
it at SS and 0.2 ps after it at FF, and on release 1.9's block 6.5 ps and 3.0 ps after it
(own clock check of the release 1.9 run). The bridge's and the MAC's own
clock tree below replay_clk counts against the port budgets below, so a bridge whose
registers see replay_clk 80 ps late has 80 ps less of each AXI budget. Treat replay_clk
as a generated clock of the selected PLL output (divide by 1), as the block's constraints
do.

With the layout's delays (the timed mux simulations of the release 1.9 runs, seeds 1 to 5
at each corner), the clock path passes a rising edge faster than a falling one, so at 400G
replay_clk is not quite symmetric:

.. list-table::
   :header-rows: 1

   * - Layout
     - High / low at SS
     - High / low at FF
   * - Block
     - 418.2 / 378.0 ps
     - 410.5 / 387.3 ps
   * - Portrait
     - 416.5 / 379.6 ps
     - 408.5 / 389.3 ps

The flops and clock gates inside the block need a low pulse of at most 78.8 ps at SS and
77.6 ps at FF at their pins' slew, and the plan's budget for the low phase is 80 ps (plan,
Verification). The bridge's and the MAC's flops must accept the low phase above, which
leaves them about 300 ps over a pulse width of the same order.

Port budgets
------------

Budgets are the share of the clock period that the chip may use outside the block. They
count from the mean clock arrival at the block's port registers, which the block's
constraints name as the register clock pin nearest that mean. An input must arrive by the
budget, and an output is taken from it. Hold is timed against 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - func400 (replay period 800 ps)
     - func200 (replay period 1600 ps)
     - shift and capture (scan_clk 10 ns)
   * - AXI inputs
     - 440 ps (55%)
     - 880 ps (55%)
     - 3.0 ns
   * - AXI outputs
     - 400 ps (50%)
     - 800 ps (50%)
     - 3.0 ns
   * - MAC input (mac_tx_ready)
     - 400 ps (50%)
     - 800 ps (50%)
     - 3.0 ns
   * - MAC outputs
     - 360 ps (45%)
     - 720 ps (45%)
     - 3.0 ns
   * - AHB inputs and outputs, irq
     - 2.0 ns of the 5 ns hclk period
     - 2.0 ns
     - 3.0 ns
   * - scan_in and scan_out, pair 4 (hclk chain)
     - 2.5 ns (half the hclk period)
     - 2.5 ns
     - 3.0 ns
   * - scan_in and scan_out, other pairs
     - 400 ps
     - 800 ps
     - 3.0 ns

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output with a 5 fF load.
rst_n has no input delay, because it is asserted at any time, and its arrival at every
clear pin is bounded by one clk400 period. test_mode and scan_en are held constant in each
mode. Tie the bridge's ARSIZE to 6 (64-byte beats) and ARBURST to INCR, which are not
ports. Every read is one aligned 512-byte block with ARLEN 7, so no read crosses a 4 KB
boundary.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - rst_n
     - 40 ns low
     - The replay domain, the rate mux and the replay domain's settings. The rate
       returns to 400G, the ring and the extent queue are emptied, and no AXI or MAC
       transfer is accepted until the replay domain leaves reset.
   * - ahb_hreset_n
     - 1 hclk cycle, released synchronously to hclk
     - The hclk domain: the registers return to their reset values. A running replay,
       its rate and its settings are unchanged, and a transfer in flight in a crossing
       completes.

Share rst_n with the AXI bridge and the MAC client interface, so that no transfer spans a
replay reset. The 40 ns covers the last clk200 pulse, the mux handshake and three hclk
cycles. replay_clk may give one more rising edge within 0.6 ns of the fall of rst_n, and
then stays low until the replay domain leaves reset, within 40 ns after rst_n rises. Either
reset can be used alone, but at power-up hold ahb_hreset_n low for at least three hclk
cycles while rst_n is low. What each crossing does while one side is in reset is in the
Replay engine interface (Resets).

Hold test_mode and scan_en low in functional use. In shift both are high, scan_clk clocks
every scanned flop, and the sixteen chains run from scan_in[n] to scan_out[n]. Stuck-at
test is in Scan test, below.

Chain 4 holds the hclk registers, which take scan_clk through the hclk test mux. In
release 1.1 scan_clk reached them 110 to 160 ps ahead of the replay registers (Replay
engine plan, Power, Hold buffers), and every path from them into the replay domain needed
hold buffers in shift. Release 1.2 delays scan_clk at the test mux's scan input with 11
SLVT BUFx2 cells, which by the tree stage's estimate in the release 1.2 run brings the hclk
registers' mean arrival to 2.3 ps after the replay registers' at SS. Chain 4 therefore
captures scan_in[4] and launches scan_out[4] later after each scan_clk edge than in
release 1.1, by about the lead that it had there. Its shift budgets stay 3.0 ns, and the
shift timing of sign-off and of the views includes the delay. No functional clock passes
it. The routed offset in shift was not measured on its own.

Scan test
---------

The block offers stuck-at test through sixteen scan chains and two modes, shift and
capture, both on scan_clk at 10 ns. It has no on-chip clock controller, so it offers no
at-speed (transition) capture (Replay engine plan, Test, Stuck-at capture).

.. list-table::
   :header-rows: 1

   * - Phase
     - test_mode
     - scan_en
     - scan_clk
   * - Set-up: rst_n low for 40 ns or more, then high for the whole test
     - 1
     - 1
     - stopped low
   * - Load: as many pulses as the longest chain has flops
     - 1
     - 1
     - 10 ns or slower
   * - Capture: one pulse
     - 1
     - 0, changed while scan_clk is low, one period or more from the pulse
     - one pulse
   * - Unload, overlapping the next load
     - 1
     - 1
     - 10 ns or slower

- test_mode stays high for the whole test, and changes only while scan_clk, the PLL
  outputs and hclk are low or stopped, since the test muxes are not glitch-free.
- scan_en reaches its latest test enable 1,615.7 ps after the port at SS and 781.7 ps at
  FF on the release 1.3 layout (``make scan-enable-report``). No mode times its edges, so
  change it while scan_clk is low and at least that long before the next rising edge;
  one scan_clk period from the capture pulse, as in the table, leaves over 8 ns.
- rst_n may instead fall at least one period before a capture pulse and rise after it,
  with scan_clk low both times, to capture the replay reset. The capture simulation ran
  with rst_n high only.
- clk400 and clk200 reach only the rate mux's own flops in test. They may run or stop;
  patterns need not depend on them. hclk is not used while test_mode is high.
- ahb_hreset_n and every data input are pattern inputs in capture, timed against the
  registers' mean scan_clk arrival with 3.0 ns either way, like the outputs.
- The reset synchronizers and the replay side's rate and acknowledge flops are not
  scanned. With rst_n high they hold 0 after four load pulses, and the rest are unknown to
  a pattern generator. The first stages of the crossing synchronizers are not scanned
  either.
- The macros are clocked on every shift pulse with enables from shifting flops, so their
  contents are random after a load. Model each macro as a black box with unknown outputs,
  and mask the ring lanes' and the extent queue's read registers at unload.
- The clock gates follow their functional enables in capture. Their test enable is scan_en.
- In capture the crossings between hclk and the replay domain are paths of scan_clk and
  are timed setup and hold; the views replay_engine_capture_ss.lib and
  replay_engine_capture_ff.lib and sdc/replay_engine_capture.sdc carry the mode.

Starting a replay and changing the rate
---------------------------------------

A replay is started as follows:

1. Wait for STATUS.STATE to read idle.
2. Write PACE_SCALE (1.25 in 2.14 fixed point, 0x5000, replays at the recorded rate at
   400G), PACE_SLACK, MAX_CAPLEN and AXI_ATTR.
3. Push the extents: for each, write EXT_LO and then EXT_HI, and wait for
   STATUS.PUSH_BUSY to fall. Set EOS and LAST_M1 in the last one.
4. Write CTRL with ENABLE, the rate and APPLY set.
5. Take the DONE or ERROR interrupt, read ERR_CAUSE and the counters, and clear
   IRQ_STATUS.

Further extents can be pushed while the replay runs, as long as EXT_FREE allows. Clear
ENABLE with APPLY to abort a replay, or keep it set to change the settings of the running
replay. A push or APPLY belongs to the replay that the last read of STATUS showed, the
running one if STATE read running or stopping. If that replay ends before the push or
APPLY crosses, it has no effect (a push then sets PUSH_LOST), so a new replay is always
started from step 1, whose read of STATUS gives the steps after it to the new replay.
Reads of EXT_FREE do not count, so a refill loop that reads only EXT_FREE feeds the
running replay and never the next one.

The rate changes only while the engine is idle:

1. Wait for STATUS.STATE to read idle (abort a running replay first).
2. Write CTRL with the new RATE and APPLY set, with ENABLE set to start a replay at once
   or clear to change the rate alone.
3. Wait for STATUS.APPLY_BUSY to fall and check that STATUS.RATE_REFUSED is clear, then
   read STATUS until ACTIVE_RATE shows the new rate. ACTIVE_RATE comes from the status
   snapshot, so it can show the old rate for a few reads after APPLY_BUSY falls.

During the switch replay_clk stops low for at most four cycles of the old clock and four
of the new one, with no pulse shorter than the new clock's steady phases above (400 ps in
the RTL simulation without delays). An APPLY that asks for a new rate while
the engine is running or stopping keeps the old rate, takes the other settings and sets
RATE_REFUSED.

Power
-----

On the sign-off workload (the bench's workload run at 1.25 GHz, mode func400, TT corner)
the block draws 135.6 mW in the release 1.3 run (Release 1.3 runs). The macros account for
98.5 mW of it: the specification's stated 8 mW for each of the eight ring macros and 3 mW
for the extent queue (67 mW), which sign-off adds to the 31.5 mW that the macros' own
typical views give. The cells draw 37.2 mW. Summed by scripts/power_groups.py from
sign-off's power of each instance, that is 19.5 mW in the registers, 6.6 mW in the clock
network, 5.8 mW in the repair and port buffers and 5.3 mW in the other logic. Release 1.2's
cells drew 39.1 mW, release 1.1's 40.0 mW, 8.0 mW of it in the clock network, and release 1.0's 55.0 mW. Release
1.1 moved rarely loaded register groups behind clock gates, and release 1.2 aims the
clock tree's leaves at a higher slew, which needs fewer leaf buffers. The macro figures
are estimates, because the macro views are typical only.

Power grid
----------

The supply pins are eleven VDD and eleven VSS straps on M9, vertical, 1.6 um wide and
177.14 um long (y = 2.15 to 179.29 um), on a 21.6 um pitch. The VDD straps are centred at
x = 9.36 + 21.6k um and the VSS straps 3.2 um to their left, at x = 6.16 + 21.6k um (k = 0
to 10, from the die's lower left corner), in the block's final DEF of the release 1.9 run.
These are the x positions of releases 1.1 to 1.8. The straps are 2.16 um longer than
those of releases 1.2 to 1.8, and the last VDD strap's centre lies 8.73 um from the east
edge. Below them the grid runs on M8 (horizontal), M7, M6 and M5 straps down to the M1
and M2 rails, and M5 straps cross the macros' M4 supply bars.

The chip's grid must feed every M9 strap, from the chip's bumps or from straps that
continue the block's along the same x positions beyond its north and south edges. The
block's own static drop is 1.51% on VDD (10.5 mV) and 1.35% on VSS (9.4 mV) with every M9
strap held at the supply, by sign-off's ir check in the release 1.9 run, so the chip's
grid may drop at most 1.49% up to the straps for the total to stay within the
specification's 3% per rail (release 1.8: 1.65% on VDD; release 1.3: 1.48%; release 1.2: 1.59%). Release 1.1's block dropped 1.95% (13.6 mV on VSS), which
left the chip 1.05%.

Portrait derivative
-------------------

From release 1.7 the same design is also built in a portrait outline, 1:1.3 with the
height over the width, by the same scripts with ``OUTLINE=portrait``. The block,
234.09 x 181.44 um, fits a space on the die that is wider than it is tall, and the
portrait, 180.41 x 233.28 um, fits one that is taller than it is wide. Both have the same
RTL, function, ports, port timing budgets and modes. The pins, the macros and the supply
straps move, and the figures that the sections above measured on a layout (replay_clk's
offsets, scan_en's delay, the power, the drop and the views' slacks) are the block's.
``make handoff`` writes the portrait's views into build/handoff_portrait, beside the
block's in build/handoff and under the same file and cell names, so a chip takes the views
of the outline that it places.

The figures in this section were measured from the die's lower left corner on the routed
portrait layout of release 1.8. The die is 180.41 x 233.28 um (42,087 um2). The core is
848 rows of 3,261 sites, 176.09 x 228.96 um, with 2.16 um between it and the die edge on
every side, as in the block.

One row of four ring pairs would be wider than this core, so the ring stands in two rows
of two pairs. Lanes 0 and 1 stand along the south edge about its middle, 7.55 um apart,
which leaves a strip of about 36.8 um without macros at each side. Lanes 2 and 3 stand
along the north edge in the north-west and north-east corners, flush with the core's
sides, and the extent queue stands flush with the north edge in the column between them.
Each pair is a lane's bank 0 and bank 1 macros on either side of a 14.04 um channel of
cells. The macros block M1 to M4 over their outlines, and the layout keeps 1.08 um around
each of them as its keep-out. A band from y = 87.24 to 146.02 um, between the rows'
keep-outs, crosses the whole core with no macro. The abstract (replay_engine.lef) is
written as the block's is, with every layer that the block uses blocked over the whole
outline.

.. list-table::
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
   * - Ring, lane 0, banks 0 and 1
     - 38.93 to 55.65 and 69.69 to 86.41
     - 2.16 to 86.16
   * - Ring, lane 1, banks 0 and 1
     - 93.96 to 110.68 and 124.72 to 141.44
     - 2.16 to 86.16
   * - Ring, lane 2, banks 0 and 1
     - 2.16 to 18.88 and 32.92 to 49.64
     - 147.10 to 231.10
   * - Ring, lane 3, banks 0 and 1
     - 130.73 to 147.45 and 161.49 to 178.21
     - 147.10 to 231.10
   * - Extent queue
     - 111.83 to 128.55
     - 189.12 to 231.12

The pins keep the block's edges and layers, and every signal pin is 4.32 um or more from a
corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Position (um)
   * - West
     - axi_* (AXI4 read master)
     - 584
     - y = 4.33 to 141.61, on M4 and M6
   * - East
     - mac_* (MAC client transmit)
     - 340
     - y = 84.24 to 141.61, on M4 and M6
   * - North, centre (24 um span, x = 78.21 to 102.21)
     - clk400, clk200, hclk, scan_clk, replay_clk, rst_n, test_mode, scan_en
     - 8
     - x = 91.60 to 94.19, replay_clk at 86.60 and scan_en at 78.22, on M5 and M7
   * - North, centre (64 um span, x = 58.21 to 122.21, cut at the extent queue)
     - ahb_* and irq
     - 88
     - x = 58.26 to 110.74, on M5 and M7
   * - North, spread over the core
     - scan_in[15:0] and scan_out[15:0]
     - 32
     - x = 7.16 to 173.24, on M5

The side pins use the stretch of each edge that has no macro within 12 um of it, counting
the keep-out, and stay 4.32 um from its ends. In the block the ring row runs along the
south edge to within 12 um of both sides, so that stretch starts above the row, and on the
block's release 1.6 layout the AXI pins span y = 91.60 to 174.92 um and the MAC pins
y = 91.60 to 143.12 um. In the portrait the south pairs stand well in from the sides, and
the north pairs stand at the north corners, so the stretch runs from the south corner up
to the north row's keep-out at y = 146.02 um. The AXI pins fill it, and the MAC pins take
its upper 57 um.

The north edge's centre is at x = 90.21 um, and the north pins keep the block's rule,
clocks within 12 um and AHB-Lite within 32 um of it. The extent queue's keep-out starts at
x = 110.75 um, inside the AHB-Lite span, and the pin placer keeps the north pins clear of
the queue, so the AHB-Lite pins end there. Each scan pair stands over its chain's stripe
of the core, which is 11.01 um wide here against 14.28 um in the block, with scan_out[n]
0.96 um east of scan_in[n]. scan_in[0] to scan_in[15] are at x = 7.16, 18.20, 29.20,
40.19, 51.23, 62.22, 73.21, 84.20, 95.24, 106.24, 109.26, 130.14, 139.26, 150.25, 161.24
and 172.28 um. Pairs 10 and 11 stand to the west and to the east of the extent queue.

The supply pins are eight VDD and eight VSS straps on M9, vertical, 1.6 um wide and
228.98 um long (y = 2.15 to 231.13 um), on a 21.6 um pitch. The VDD straps are centred at
x = 9.36 + 21.6k um and the VSS straps at x = 6.16 + 21.6k um (k = 0 to 7), which are the
block's first eight positions. The last VDD strap's centre lies 19.85 um from the east
edge. The layout's PINS and SPECIALNETS sections give the same straps. As for the block,
the chip's grid must feed every M9 strap. The portrait's own static drop with every strap
held at the supply is 1.77% on VDD (12.4 mV) and 1.83% on VSS (12.8 mV), both at lane 3's
bank 1 macro in the north-east corner, east of the last straps (sign-off's ir check in the
release 1.9 run). The chip's grid may therefore drop at most 1.17% up to the portrait's
straps, against 1.49% for the block.

Views
-----

``make handoff`` writes the hand-off views into build/handoff from the final layout (in
releases 1.4 and 1.5, ECO 1's), and builds that layout first where it is missing. Every view below describes the same routed
database, and the figures in this section come from ``make handoff`` and ``make
handoff-check-bad`` on the release 1.2 layout, in the folder of the release 1.2 run
(Release 1.2 runs). In the release 1.3 run the same check covered the capture mode as
well: the resolved constraints gave every one of the 533,576 endpoint slacks of the four
modes within 0.1 ps, the views alone gave no negative slack (hold +9.78 ps at FF, setup
+14.44 ps at SS; capture +599.58 and +9.78 ps), and all three bad inputs failed (Release
1.3 runs). In the release 1.6 run the resolved constraints again gave all
529,992 endpoint slacks of the four modes (132,768 in func400 and in func200,
132,228 in shift and in capture) within 0.1 ps, the views alone gave no negative slack
(hold +4.09 ps at FF, setup +15.36 ps at SS), and the port check of the Liberty views
(Timing models) passed with rst_n's setup waived (Release 1.6 runs). On release 1.8's
layouts all 536,768 endpoint slacks of the four modes agree within 0.1 ps in both
outlines. The views alone give hold +1.28 ps at FF and setup +27.21 ps at SS for the block,
and hold +4.03 ps at FF and setup +15.67 ps at SS for the portrait, and the port check
reads every port within 0.40 ps (block) and 0.62 ps (portrait) of the flat slack, but
rst_n's setup (Release 1.8 runs). On release 1.9's layouts all 538,688 endpoint slacks
agree within 0.1 ps in both outlines, the views alone give hold +5.01 ps at FF and setup
+22.59 ps at SS for the block and +7.68 ps and +14.27 ps for the portrait, and the port
check reads every port within 0.67 ps (block) and 0.55 ps (portrait) of the flat slack,
but rst_n's setup (Release 1.9 runs).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Mode and corner
     - How it was written
   * - replay_engine.gds
     - The routed layout with the kit's standard-cell layouts merged in. The nine SRAM
       macros are empty cells of their own names, because the kit has no layout for
       them, so the chip's stream-out must merge the macros' own layouts.
     - all
     - KLayout streams it from the final DEF, and the hand-off copies it
   * - replay_engine.def
     - The routed database with taps and fill, in DEF
     - all
     - written by the final stage, before extraction
   * - replay_engine.odb
     - The same database in the layout tool's own format, which openroad cannot read
     - all
     - written by the final stage
   * - replay_engine.lef
     - The abstract: outline, pins, and every layer that the block uses blocked over the
       whole block
     - all
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - replay_engine.v
     - The netlist without taps, fill and decaps
     - all
     - ``write_verilog`` in the final stage
   * - replay_engine_typical.spef
     - Parasitics of the routed nets, extracted with the kit's one set of rules
       (rcx_patterns.rules), which describe the nominal interconnect
     - every mode, at SS and at FF
     - OpenROAD's ``extract_parasitics`` on the final DEF (flow/extract.tcl), called by
       the final stage
   * - replay_engine_func400_ss.lib, replay_engine_func400_ff.lib
     - Timing model of the block at 400G
     - func400, SS or FF
     - ``write_timing_model``, see below
   * - replay_engine_func200_ss.lib, replay_engine_func200_ff.lib
     - Timing model of the block at 200G
     - func200, SS or FF
     - ``write_timing_model``, see below
   * - replay_engine_shift_ss.lib, replay_engine_shift_ff.lib
     - Timing model of the block in scan shift
     - shift, SS or FF
     - ``write_timing_model``, see below
   * - replay_engine_capture_ss.lib, replay_engine_capture_ff.lib
     - Timing model of the block in stuck-at capture
     - capture, SS or FF
     - ``write_timing_model``, see below
   * - sdc/replay_engine_func400.sdc, sdc/replay_engine_func200.sdc,
       sdc/replay_engine_shift.sdc, sdc/replay_engine_capture.sdc
     - The mode's constraints, resolved to names and numbers
     - that mode, both corners
     - flow/write_sdc.tcl, see below

The kit has one set of extraction rules, so there is one SPEF, at the nominal
interconnect, and both the SS and the FF timing read it. The wire delays therefore do not
follow the corner, which is how the block was timed and signed off as well.

From release 1.2 the SPEF is extracted as sign-off extracts it. OpenROAD reads the final
DEF, gives the cuts the platform's via resistances, and keeps each wire one resistor with
its coupling at the far end. In the release 1.2 run the hand-off SPEF equals the SPEF that
sign-off extracted, line for line below the header (a comparison made outside make).
Release 1.1's SPEF came from the layout tool's own extraction, which splits each wire into
pieces of 50 ohm or less. On the long M6 runs behind the AXI input buffers that read hold
at FF about 6 ps worse than sign-off did.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own that reads only its corner's cell
libraries, with the SPEF annotated and every clock propagated. Its constraints are the
mode's own without ``set_driving_cell``, so that the arcs start at the pins and the chip's
own drivers count in its timing. The model is written with default conditions of 0.70 V
and 25 C at either corner, so the nominal conditions and the supply in its header are
taken over from the corner's cell libraries (0.63 V and 100 C at SS, 0.77 V and 0 C at FF).
The macro views are typical only, so every arc through a macro is an estimate.

The layout tool writes each input pin's capacitance as the whole port net, pin and wire
together. A chip's driver then reaches that lumped load later than the routed net, whose
wire resistance shields it, so on release 1.5's views the AXI inputs with 5 fF or more of
port wire read hold at FF up to 8 ps above the block's own timing (14 ps at SS), which is
optimistic. From release 1.6 the hand-off takes the driver's effective capacitance
instead. OpenSTA times the routed net with the limits' driver (BUFx4_ASAP7_75t_R) at each
input, and scripts/views_effective_cap.py finds the capacitance that gives that driver
the same delay in its own table and writes it at the low end of the pin's capacitance
range, which hold reads. The high end and the plain capacitance stay lumped, because at
SS the view's arcs time the port wire from an ideal ramp at the pin, and the effective
value there read setup up to 10 ps above the flat timing. A timer that reads only the
plain capacitance sees the lumped load, and the view's hold is then optimistic by the
figures above. The effective value holds for the limits' driver only.

``make handoff`` then times every port through each view in a one-instance wrapper (input
driven by BUFx4_ASAP7_75t_R, 5 fF on each output, the resolved constraints) against the
same port on the routed netlist and SPEF, one corner in each session, in func400, func200
and capture. A view may read a port's slack at most 1 ps above the flat slack. rst_n's
setup reads 34 to 50 ps above it on release 1.6, because its ``set_max_delay
-ignore_clock_latency`` drops the clock latency that the view's arc on rst_n has already
taken off. It is waived in the check and listed as open, so a chip must time rst_n with
the netlist and SPEF (its flat slack is 733 ps at SS). Shift is not compared, because
OpenROAD's timer disables the kit's clock gates with scan_en at 1.

Constraints
~~~~~~~~~~~

The project's constraints source a helper of the sign-off tool and use Tcl variables, so
they cannot be read without the project. The resolved files hold plain SDC commands
instead, with no ``source``, variable or procedure, and any SDC timer reads them with the
netlist, the SPEF and the kit's libraries. Each command carries the comment that stands
above it in the project's constraints, so every exception (``set_max_delay``,
``set_false_path``, ``set_case_analysis``, ``set_timing_derate`` and the generated clock)
keeps its reason. Times are in ps and loads in fF. The files end with
``set_propagated_clock`` on every real clock, because the layout is routed.

Port budgets count from the mean clock arrival at the registers. On the routed layout
each budget names, with ``-reference_pin``, the register clock pin nearest that mean at
both corners, and the file gives the mean and the pin's distance from it in a comment:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Reference pin
     - Mean arrival, SS / FF (ps)
     - Pin from the mean, SS / FF (ps)
   * - func400
     - clk400
     - u_walker.u_read.g_queue[0].beat[383]$_DFF_P_/CLK
     - 263.79 / 172.97
     - +0.12 / +0.02
   * - func200
     - clk200
     - u_walker.u_read.g_queue[0].beat[383]$_DFF_P_/CLK
     - 263.97 / 173.00
     - +0.12 / +0.02
   * - func400, func200
     - hclk
     - u_regs.ext_lo[11]$_SDFFE_PP0P_/CLK
     - 95.25 / 60.78
     - -0.01 / +0.03
   * - shift
     - scan_clk
     - u_pacer.g_queue[1].word[276]$_DFF_P_/CLK
     - 233.88 / 155.18
     - -0.01 / +0.03

``make handoff`` times every mode with the project's constraints and with the resolved
ones on the same layout and SPEF, both corners in one session, and fails on a difference
over 0.1 ps in the worst slack or in the slack of any endpoint. It also times the
project's constraints with one corner in each session, as sign-off reads them, where the
helper picks the pin nearest the mean at that corner alone (shown, not compared). And it
times the views as a chip reads them, the hand-off SPEF with the resolved constraints and
one corner in each session, and fails on any negative slack there. In the release 1.2 run
the project's and the resolved constraints agree exactly, and so do the 133,664 endpoint
slacks of func400 and of func200 and the 133,124 of shift (each endpoint in each path
group, for setup and hold at both corners):

.. list-table:: Worst setup slack in ps
   :header-rows: 1

   * - Mode
     - Corner
     - Project
     - Resolved
     - Project, one corner a session
     - Views
   * - func400
     - SS
     - 19.41
     - 19.41
     - 19.41
     - 19.41
   * - func400
     - FF
     - 165.32
     - 165.32
     - 165.23
     - 165.32
   * - func200
     - SS
     - 355.24
     - 355.24
     - 353.90
     - 355.24
   * - func200
     - FF
     - 499.70
     - 499.70
     - 499.62
     - 499.70
   * - shift
     - SS
     - 586.96
     - 586.96
     - 586.96
     - 586.96
   * - shift
     - FF
     - 704.62
     - 704.62
     - 704.62
     - 704.62

The worst hold slack is 30.23 ps at SS and 10.09 ps at FF in every mode and in all four
columns, on scan inputs in the pacer (SS) and in the ring (FF). Sign-off reads 30.22 ps
and 10.09 ps on the same endpoints.

Release 1.5's views were read to find why the AXI inputs' hold there read above sign-off.
The check's own columns time the netlist, SPEF and resolved constraints, not the Liberty,
and on that layout they read the AXI inputs within 0.35 ps of sign-off in func400 and
0.86 ps in func200; the 1.4 ps quoted earlier dates from release 1.2's layout. The Liberty
views themselves read hold up to 8 ps above at 114 AXI inputs, for the lumped port wire
(Timing models). On release 1.6's views with the effective capacitance, the port check
gives every port within 0.51 ps of the flat slack in func400, func200 and capture at
both corners, but rst_n's setup (waived, Timing models); the same views before the rewrite
read the AXI inputs' hold at FF up to 7.5 ps above at 112 ports (Release 1.6 runs).

``make handoff-check-bad`` failed all three bad inputs made from the resolved func400
file. A dropped hold exception moves no worst slack but gives eight endpoint slacks (four
synchronizer inputs at both corners) a hold check that they did not have. The AXI inputs'
hold delay lowered by 1 ps moves no worst slack either, because no AXI input sets the
worst hold on this layout, but it moves 1,073 endpoint slacks. Lowered by 100 ps and
timed as a view at FF, it gives a hold slack of -81.80 ps, which the views' rule fails.

The resolved func400 file of release 1.0 was also read once, outside make, in OpenSTA 3.1
with the netlist, the SPEF and the SS libraries, without a warning and with setup and
hold within 0.1 ps of the project's constraints read the same way. That was not repeated
on the files of release 1.1 or release 1.2.

What was not checked
--------------------

- The macro views are typical only and derated 10%, so every figure on a macro path and
  the macros' power are estimates.
- The DRC deck ran on the windows that sign-off draws (87 of the die's 432 in the
  release 1.2 run), not the whole die. The kit has no antenna rules.
- The rate mux's gate latch is not timed against the asynchronous clear of the mux
  enables at the fall of rst_n, because rst_n has no clock. An edge inside that window
  can leave a short pulse on replay_clk within 0.6 ns of the fall, which the same fall's
  reset makes harmless.
- The scan shift simulation checks each chain's connection and polarity, not its timing,
  which static timing covers in the shift mode.
- Current density is not judged, because the kit gives no limits.
- The views read rst_n's setup 35 to 54 ps (block) and 70 to 142 ps (portrait) above
  the flat timing on release 1.9's layouts (waived in the port check); time rst_n with the
  netlist and SPEF. The effective input capacitance helps only
  a timer that reads the capacitance ranges, and only for the limits' driver.
- The timing views were not compared with the block's timing in a chip context. The GDS
  holds the SRAM macros as empty cells, because the kit has no layout for them, and the
  database can be read only by the layout tool that wrote it.
