Integration notes
=================

These notes are for the team that places the replay engine in the replay ASIC, one
engine per 400GbE port. The ports and registers are in doc/interface.rst.

Clocks and resets
-----------------

Connect clk400 and clk200 to the port PLL's two outputs, hclk to the AHB fabric clock and
scan_clk to the tester's shift clock. The engine selects the replay clock itself, so the
AXI bridge and the MAC client interface must run on the engine's replay_clk output. It
carries the replay clock as the engine's port registers see it, at either rate, and the
port budgets below count from that edge. Its rising edge leaves within 30 ps of the mean
clock arrival at the AXI and MAC port registers, at SS and FF in both rates. On layout E
(commit e844e59, third whole sign-off) it leaves 1.2 ps before that mean at SS and 4.4 ps
before it at FF, in both rates, by the own clock check. A bridge or MAC on its own copy of
clk400 would count a beat twice at 200G.

rst_n resets the replay domain and the rate mux. Share it with the AXI bridge and the MAC
client interface, and hold it low for at least 40 ns. ahb_hreset_n is the fabric's reset,
released synchronously to hclk. Either reset can be used alone: an hclk reset leaves a
running replay and its rate unchanged.

Hold test_mode and scan_en low in functional use.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
   * - AXI4 read master
     - west
     - inputs arrive by 55% of the replay period, outputs are taken from 50%
   * - MAC client transmit
     - east
     - mac_tx_ready arrives by 50%, outputs are taken from 45%
   * - AHB-Lite slave, irq
     - north
     - 2.0 ns in and out of the 5 ns hclk period
   * - Clocks, resets, test, scan
     - north
     - scan ports 3.0 ns in shift. In functional use scan_in[4] and scan_out[4] (the hclk
       chain) take half the hclk period and the other pairs half the replay period.

Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output with a 5 fF load.
Tie the bridge's ARSIZE to 6 (64-byte beats) and ARBURST to INCR, which are not ports.
Every read is one 512-byte block, aligned, with ARLEN 7, so no read crosses a 4 KB
boundary.

Software
--------

A replay is started as follows:

1. Wait for STATUS.STATE to read idle.
2. Write PACE_SCALE (1.25 in 2.14 fixed point, 0x5000, replays at the recorded rate at
   400G), PACE_SLACK, MAX_CAPLEN and AXI_ATTR.
3. Push the extents: for each, write EXT_LO and then EXT_HI, and wait for
   STATUS.PUSH_BUSY to fall. Set EOS and LAST_M1 in the last one.
4. Write CTRL with ENABLE, the rate and APPLY set.
5. Take the DONE or ERROR interrupt, read ERR_CAUSE and the counters, and clear
   IRQ_STATUS.

Further extents can be pushed while the replay runs, as long as EXT_FREE allows. A rate
change is taken only while the engine is idle. Clear ENABLE with APPLY to abort a replay.

Power and layout
----------------

The supply pins are the vertical M9 straps. Signals use M1 to M7. The design's own IR
drop figures assume 8 mW in each ring macro and 3 mW in the extent queue, with the
supply fed at the M9 straps. The macro views are typical only, so timing figures that
rest on them are estimates.
