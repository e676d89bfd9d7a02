Replay engine plan
==================

The replay engine prefetches a recorded packet stream from the HBM staging tier over an
AXI4 read port into a 32 KB ring, releases the ring's blocks in stream order, parses the
capture records that run through them and sends the packets on a 320-bit MAC client bus,
each at the time that its timestamp gives. What is seen at the ports and registers is in
doc/interface.rst. This page describes how the block is built: its units, the pipeline,
the clocking, the floorplan and the checks.

The block is one flat level, ``replay_engine``, laid out on ASAP7 with nine SRAM macros.
It is signed off in three modes: func400 (the main mode, replay clock from clk400 at
1.25 GHz), func200 (replay clock from clk200 at 625 MHz) and shift (scan_clk at 100 MHz).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
   * - Issuer
     - issuer, extent_queue (wrapper of one fakeram_256x64)
     - replay
   * - Ingest
     - ingest
     - replay
   * - Ring
     - ring, ring_ram (wrapper of one fakeram_256x128), eight of them
     - replay
   * - Slot tracker
     - slot_tracker
     - replay
   * - Walker
     - walker and its submodules
     - replay
   * - Pacer and MAC output
     - pacer, mac_out
     - replay
   * - Replay control
     - replay_ctrl (run state, settings copy, counters, crossing receivers)
     - replay
   * - Registers
     - ahb_if, regs, ctrl_fsm
     - hclk
   * - Clocking
     - rate_mux, reset_sync, clock_gate, clock_mux, clock_or, sync_cell
     - all

Unit interfaces
---------------

Every replay-domain module takes ``clk`` (the replay clock) and ``rst`` (the synchronous
reset from reset_sync, active high). ``clear`` is a one-cycle pulse from replay_ctrl when
the engine returns to idle; it resets pointers, maps, credits and queues as ``rst`` does.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - run
     - replay_ctrl
     - issuer, walker
     - The engine is running. The issuer issues only while it is high.
   * - stopping, abort
     - replay_ctrl
     - issuer, walker, pacer
     - The engine is stopping; abort is high with it when a packet must be ended early
       (error or software abort).
   * - clear
     - replay_ctrl
     - all replay units
     - One-cycle clear on the return to idle.
   * - max_caplen[13:0], pace_scale[15:0], pace_slack[15:0], arcache[3:0], arprot[2:0]
     - replay_ctrl
     - walker, pacer, issuer
     - Settings, stable except for one cycle at an APPLY.
   * - push_valid, push_data[63:0]
     - replay_ctrl
     - extent_queue
     - One-cycle push of an extent.
   * - push_result_valid, push_result_ok
     - extent_queue
     - replay_ctrl
     - One cycle after push_valid: the push was taken (ok) or dropped.
   * - ext_free[8:0]
     - extent_queue
     - replay_ctrl
     - Free entries.
   * - reads_idle
     - issuer
     - replay_ctrl
     - No read is outstanding and no read address is pending.
   * - issue_valid, issue_block[5:0], issue_last
     - issuer
     - slot_tracker
     - A read of ring block issue_block was accepted on the AR channel. issue_last marks
       the stream's last block.
   * - eos_last_m1[8:0]
     - issuer
     - walker
     - LAST_M1 of the EOS extent, valid from the issue of the stream's last block.
   * - complete_valid, complete_block[5:0], complete_bad
     - ingest
     - slot_tracker
     - All eight beats of a block are written, so a read issued in the next cycle or later
       sees them.
   * - rel_valid, rel_bad, rel_last
     - slot_tracker
     - walker
     - One block released, in stream order, registered (latency step 4).
   * - blk_read
     - walker
     - slot_tracker
     - The walker has read the oldest unread released block out of the ring.
   * - credit_return
     - slot_tracker
     - issuer
     - One slot's credit returns.
   * - rd_valid, rd_beat[8:0]
     - walker
     - ring
     - Read of ring beat rd_beat (bank rd_beat[0], row rd_beat[8:1]), formed
       combinationally in latency step 4.
   * - rd_data[511:0], rd_data_valid
     - ring
     - walker
     - Read data, exactly three cycles after the request (lane read register, step 7).
   * - wr_ready
     - ring
     - ingest
     - Both bank write queues can take a beat.
   * - stream_done, walk_error, err_cause[2:0], packet_open
     - walker and pacer
     - replay_ctrl
     - The last word of the stream was transferred; a header check or bad block stopped
       the replay; a packet is being sent.
   * - pkt_sent, zero_skip, late_pkt
     - walker and pacer
     - replay_ctrl
     - One-cycle counter events.

Ring addressing: global beat g = slot x beats_per_slot + beat within the slot, 0 to 511.
Bank = g[0], row = g[8:1]. Ring block b holds beats 8b to 8b+7, so rows 4b to 4b+3 of
both banks, and slot s holds blocks s x (64 / RING_SLOTS) onward.
