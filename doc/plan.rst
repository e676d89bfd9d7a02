Replay engine plan
==================

The replay engine prefetches a recorded packet stream from the HBM staging tier over an
AXI4 read port into a 32 KB ring, releases the ring's blocks in stream order, parses the
capture records that run through them and sends the packets on a 320-bit MAC client bus,
each at the time that its timestamp gives. What is seen at the ports and registers is in the
Replay engine interface. This page describes how the block is built: its units, the pipeline,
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

How a replay runs
-----------------

Software pushes extents and writes CTRL with ENABLE set and then APPLY. The settings
cross into the replay domain as one set, and the run state machine in replay_ctrl
moves to running.

The issuer holds one credit for each ring slot. For each credit it reads the next
slot's worth of the stream as one or two 512-byte AXI reads, all tagged with the slot
number as ARID. Slots are allocated strictly in sequence, so slot order is stream order.
Beats of one ID come back in order, which is why two reads of one slot can share an ID.

Ingest registers each R beat at the west edge and counts beats per ID over the whole
slot. Beat k of slot s is global beat g = s x beats_per_slot + k, and goes to bank g[0],
row g[8:1]. When all eight beats of a 512-byte block are safely in the macros, ingest
sends a completion for that block, marked bad if any of its beats had an error response.

The slot tracker keeps one complete bit per block. Its release loop tests the bit at
the release pointer, clears it and advances the pointer in one cycle, so a block that
completes in order is released on the next cycle. When the walker has read both blocks
of a two-block slot (or the one block of a one-block slot) out of the ring, the slot's
credit goes back to the issuer.

The walker reads released blocks beat by beat into a byte window, alternating banks. It
parses each 16-byte header, checks it, and passes the packet's bytes to the aligner,
which places them on two 20-byte segments so that each packet starts on a segment
boundary. A packet starts only once its last byte has been released. The pacer holds a
packet's first segment until its release time, and the MAC output stage presents the
words on the port.

Packet start rule
~~~~~~~~~~~~~~~~~

The architecture first sent packets cut-through and ended a packet with an error when the
ring ran dry inside it. That loses packets at the start of a replay even when every
staging read returns within 600 ns: with an empty ring, a 1500-byte packet whose first
block returns after 200 ns and whose second block returns after 500 ns would start at
once and run dry after 496 bytes. We therefore start a packet only when all of its bytes
have been released. The ring holds 32 KB and MAX_CAPLEN is at most 16383, so the packet's
last block is always within the prefetch window and the rule cannot deadlock. An underrun
inside a packet cannot occur, so the engine has no underrun counter. The rule costs no
throughput once the ring runs ahead of the walker, and it leaves the latency of the
latency table unchanged for a packet that ends in the block that releases it.

Pacer waiting packets
~~~~~~~~~~~~~~~~~~~~~

The pacer keeps a small table of the packets that its gate has passed and that have not
yet left the port, oldest first, each with its release time, its deadline for the late
count and whether it takes its base from the packet before. A packet counts from the
cycle its gate fires to the cycle after its first word is taken. At any cycle it is
therefore in the pacer's output word, the MAC stage's skid word while that word is owed,
the word on the port or the word taken in the cycle before. A parked output word (below)
has not passed the gate and is not counted. The skid word is owed only
after a cycle of mac_tx_ready low, in which no word was taken, and out_ready keeps the
gate shut while it is owed, so the four places never hold four first words at once and
the table never holds more than three packets. For example, with mac_tx_ready low from
reset, the gate passes a packet in the first cycle and another in the second, the skid
word is owed from the third, and the gate then waits with two packets in the table until
a word is taken.

To pace packets closer than three cycles, the gate does not wait for the departure of
the packet ahead. A packet with a non-zero delta may pass while one packet still waits in
the table, when it is due by the release time that the packet ahead gives it and its
delta's whole cycles are no more than the words sent since that packet's first word.
Words leave the port in order and at most one a cycle, so even if the packet ahead then
leaves late, the packet cannot reach the port before the release time that the late
departure gives it. It waits in entry 1 with its delta and the slack in force when it
passed, and when the packet ahead leaves, its release time and deadline either stand or
are formed again from that departure. The release sum of the newest packet changes only
at a late departure, so a packet that becomes due in the cycle after a departure report
passes at once. For example, at 400G with PACE_SCALE 0x4000, 64-byte packets 2 ns apart
pass one every two cycles and leave at their release cycles, one word a cycle.

A first word that is not due while packets wait for their departure reports is loaded
into the output word with its valid low (parked). The gate tests it against the port
cycle one earlier, so a packet that waits for a report reaches the port two cycles after
that departure. The release sum of the packet behind one just passed is formed a cycle
ahead from a second delta register, so the gate can pass one packet a cycle. A parked
packet has returned its word credit but not popped its delta, so the delta queue holds
ten entries. For example, 14-byte packets 1 ns apart leave at R+1, R+2 and R+3, and 2 ns
apart at R+2, R+4 and R+6.

Releases 1.0 to 1.5 carried a fourth entry that was never loaded. From release 1.6 the
table has three entries. An unbounded proof on the pacer and the MAC stage together
(tests/formal/pacer, ``make pacer-proof``) shows that the count always equals the number
of first words in those four places, a parked output word not counted, that it never exceeds three and that every write
lands in entries 0 to 2. It holds for any mac_tx_ready, settings and timestamps, given the
walker's guarantees for its word stream (whole packets, each starting with its first
segment, at most five words not yet taken, and word_valid only while walk_busy is high)
and the replay control's rule that clear comes only in the cycle after one with
packet_open low. The same proof fails on a MAC stage that leaves the gate open while the
skid is full (``make pacer-proof-bad``).

Latency
-------

Cycle 0 is the cycle in which the last beat of the block at the release pointer is taken
at the west port. The first byte of that block must be valid at the east port by cycle 14
when there is no bank conflict, MAC back-pressure or pacing hold. A step's cycle is the
cycle in which its register holds the value.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - R input register
     - 1
   * - Write register beside the lane's macros, completion registered
     - 2
   * - Macro write, block-complete bit set, release loop tests it
     - 3
   * - Release pointer advanced, read address formed
     - 4
   * - Read address registered at the macros
     - 5
   * - Macro read (data 218 ps after the edge)
     - 6
   * - Lane read register
     - 7
   * - Walker window register
     - 8
   * - Segment offset select
     - 9
   * - Aligner, two stages
     - 10 to 11
   * - Pacer gate and segment phase
     - 12
   * - Output register, first byte at the port
     - 13

That leaves one cycle. A stage added later is paid for here. The testbench measures the
figure (latency_cycles) over blocks that start with a record header and arrive while the
walker waits.

Throughput
----------

The engine sends one 40-byte word a cycle. A 64-byte packet fills four segments (20, 20,
20 and 4 bytes), so it takes two words, and its 80-byte record is consumed in two cycles.
That is 625 Mpps at 1.25 GHz against the 595 Mpps of 400GbE with 20 bytes of preamble and
gap. The walker takes at most, for each record, the most of two cycles, its packet's words
and 1.5 cycles for every 64 bytes of the record (header included), and two cycles for a
zero-length record. That count holds over a run of records: between two packets the walker
may take up to three cycles more than its sum for the records between them. Packets of up
to 74 bytes take two cycles, so 64-byte packets keep line rate, and longer ones keep it as
well, since a word can end one packet and start the next (the bench's line_rate runs, 64
to 320 bytes and seven larger sizes). Line rate needs at most 40 bytes of records a cycle.
So at line rate a 512-byte slot lasts at least 12.8 cycles and a slot must return to the
issuer within 64 x 12.8 = 819 cycles, or 655 ns, of its issue. At 600 ns of staging
latency the round trip is about 624 ns (latency, eight beats, release, 12.8 cycles of
consumption and the credit return), and about 641 ns with 32 slots, so both sizes hold
line rate with little to spare. The banks give two accesses a cycle against 1.25 needed on
average (one write and 0.625 reads of 64 bytes).

The specification's throughput goal asks for 1000 words per 1000 cycles in the workload
run, so there must be no bubble at all in steady state with 64-byte packets.

Ring slots
~~~~~~~~~~

The released design has 32 slots of 1 KB (RING_SLOTS = 32, the top's default), so each
credit covers two 512-byte reads on one ARID. The block was planned with 64 slots of 512
bytes, and any size from 32 to 64 was allowed once synthesis gave the area. The first
synthesis of the complete RTL, which set the default in commit 9931f1f, gave 57,961 cells
at 32 slots and 59,961 at 64. We took 32 because it came nearest the planned 50,000 cells
and gives up nothing that the specification measures.

The ring holds 32 KB at either size, and 40 bytes a cycle of 64-byte packets empty it in
819.2 cycles (655 ns). A 1 KB slot returns 16 beats and takes 25.6 cycles to consume,
which is why its round trip above is 641 ns against 624 ns for a 512-byte slot. With
600 ns staging reads, 32 slots keep 14 ns of margin and 64 slots keep 31 ns, so line rate
holds at 32 slots for reads of up to about 614 ns. The latency does not depend on the
size, because blocks complete and are released one at a time either way. The bench
measures 13 cycles at both sizes (Design review, R2), and 1000 words per 1000 cycles on
the workload at 32 slots (the sign-off bench of the Third whole sign-off).

The design came to about 60,000 synthesized cells and stayed there. The pipelining for
0.8 ns brought the netlist to 60,665 cells (Placement and clock tree trial), and the
frozen RTL synthesizes to 59,014. Layout E holds 72,508 placed cells, not counting fill,
decap and tap cells (Third whole sign-off). That is 45% above the specification's estimate
of about 50,000 placed cells and within its limit of 100,000. The 13,494 cells that the
layout adds take only about 10% more area (11,706 um2 after routing against 10,646 um2
after the scan swap), inside the 15% that the floorplan allows for the tree, repair and
hold buffers. The core is sized from the netlist, not from the estimate (Floorplan).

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
     - slot_tracker, ingest
     - A read of ring block issue_block was accepted on the AR channel. issue_last marks
       the stream's last block.
   * - eos_last_m1[8:0]
     - issuer
     - walker
     - LAST_M1 of the EOS extent, valid from the issue of the stream's last block.
   * - complete_valid[1:0], complete_block[1:0][5:0], complete_bad
     - ingest
     - slot_tracker, issuer
     - Bank b has written its last beat of a block (beat 6 in bank 0, beat 7 in bank 1), so
       a read issued in the next cycle or later sees them. complete_bad comes with bank 1's
       half and covers the whole block.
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

Slot protocol
-------------

The slot protocol was model-checked in Murphi before the issuer, ingest and slot tracker
were written (model/murphi, run by ``make model`` outside CI). The release pipeline
model follows the RTL register for register, and a third model runs the bank write
queues at their full depth with beats for either bank in any cycle. The pipeline model's
runs reach one waiting write a bank at most, so the deep-queue cases rest on the queue
model, which follows one block through both banks with filler beats around it. Neither
model has the walker's own throttle on its beat queue, and liveness is checked at the two
smallest pipeline sizes only. The models settled these rules, which the RTL follows.

* A block completes when its ID's beat count, kept over the whole slot, passes the
  block's last beat. RLAST is not used. A two-block slot completes block by block and
  holds its credit until both blocks have been read.
* The two bank write queues drain independently, so beat 7 of a block can reach its
  macro before beat 6. Each bank therefore reports its own half of a block, and the
  release loop tests both halves. The queue model checks this at the full depth of four
  places a bank. There a release on bank 1's half alone also passes, because a bank
  never holds more than three writes and the walker cannot read beat 6 until ten edges
  after beat 7's completion is registered, so the second half bit is margin.
* A completion is registered when the bank's last write of the block wins the bank. A
  write held back by a walker read waits in the write register and holds its completion
  with it.
* axi_rready is registered and falls in the cycle after a bank has fewer than two of its
  four places free, counting the R register's beat and the write register while a read
  holds it. With the walker reading the banks alternately, no more than two writes ever
  wait, so one of the three waiting entries of each bank is never needed. Two free places
  would be needed only by a walker that could read one bank twice in a row.
* blk_read is registered from the arrival of a block's last beat in the walker, four
  cycles after its read request, and the credit returns in the next cycle. The read has
  long passed the macro by then, so the slot is free in time. A credit returned at
  release would let the issuer overwrite a slot that a stalled walker has not read.
* A beat on an ID with no outstanding read is dropped. Ingest keeps an issued bit per
  block for this.
* While stopping, the issuer makes no new read and the walker stops, but ingest, the ring
  and the tracker run on, so outstanding beats are counted and written. reads_idle is
  high when no AR is pending and no block is issued.
* The clear on the return to idle empties the R register, the write queues, the
  completion registers, the bitmap, the beat counters, the pointers and the credits.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup / hold uncertainty
     - Drives
   * - clk400
     - clk400
     - 0.8 ns
     - 25 / 8 ps
     - replay domain in 400G
   * - clk200
     - clk200
     - 1.6 ns
     - 50 / 8 ps
     - replay domain in 200G
   * - hclk
     - hclk
     - 5.0 ns
     - 150 / 8 ps
     - registers, hclk side of the crossings
   * - scan_clk
     - scan_clk
     - 10 ns
     - 150 / 8 ps
     - every flop behind the test muxes, and the macros, in shift and capture

The replay clock is the output of a glitch-free mux (rate_mux). The rate request is a
replay-domain register. It is synchronized into each source domain, and each side's
enable is gated by the other side's synchronized enable, so the output stops low between
the last full pulse of one clock and the first full pulse of the other. Each source is
gated by a clock gate cell, whose latch lets the enable change only while that clock is
low, and the two gated clocks are ORed. A test clock mux after the OR selects scan_clk
when test_mode is high, and a second one does the same for hclk. The replay_clk output is
taken after the test mux, so the AXI bridge and the MAC interface run on exactly the
clock of the engine's port registers at either rate.

rst_n clears both enables asynchronously, so the replay clock stops without waiting for a
source edge. A source edge that reaches its gate before the cleared enable still passes
as one full pulse, and one that meets the enable inside the gate latch's setup and hold
window can leave a shorter pulse. Both come within 0.6 ns of the fall of rst_n at SS (215
to 269 ps from rst_n to the enables, 315 ps from a gate to the replay_clk port on layout
C), and the same fall asserts every replay reset, so such a pulse reaches no state that
outlives the reset. A synchronous clear would keep the clock running into the reset, so
we keep the asynchronous one. The latch window is not timed, since rst_n has no clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks timed
     - Held by case analysis
   * - func400 (main)
     - clk400 through the mux, clk200 on the mux's own flops, hclk
     - mux enables for 400G, test_mode 0, scan_en 0
   * - func200
     - clk200 through the mux, clk400 on the mux's own flops, hclk
     - mux enables for 200G, test_mode 0, scan_en 0
   * - shift
     - scan_clk, and the source clocks on the mux's own flops
     - test_mode 1, scan_en 1
   * - capture
     - scan_clk, and the source clocks on the mux's own flops
     - test_mode 1, scan_en 0

Insertion budget
~~~~~~~~~~~~~~~~

The replay clock must reach every replay flop and macro clock pin 380 ps after the clk400
or clk200 port, with at most 80 ps of skew, in both rates at the slow corner. At the slow
corner an RVT front end (clock gate, OR and test mux) costs about 140 ps and an RVT tree
about 385 ps, which is 145 ps over. We budget the front end at 90 ps, the tree at 260 ps
and keep 30 ps of margin. The mux cells and the tree's buffers are SLVT, the tree's wires
run on M5 and M6, and the mux sits at the core centre, near the centroid of the sinks.
Flops stay RVT or LVT. The tree is built once, from the test mux output, and serves both
rates, so all four modes are signed off on one routed database.

The tree builder aims the leaves at a slew at the register clock pins, 33 ps at SS by
the libraries' own figure, which left 27 ps at TT in release 1.1 against sign-off's 60
ps. Each leaf buffer costs about 10 uW of clock power on the workload, so from release
1.2 the leaves aim at 50 ps at SS. On the same netlist and outline that took 143 buffers
out of the tree and 1.3 mW out of the clock network's power, and the insertion at SS fell
from 318.9 to 294.3 ps (run record Area recovery for release 1.2).

Sign-off also holds the registers of every port path within 5% of the period or 30 ps of
the mean arrival. The AXI registers at the west edge and the MAC registers at the east
edge are about 200 um apart, so the tree balances the port registers against each other.

Clock gating
~~~~~~~~~~~~

Wide register groups that hold most of the time take their clock through a clock gate
(the clock_gate wrapper around the kit's ICGx1 cell), one gate per group. A gated group
has no hold mux, and its flops see no clock edge in a cycle in which the enable is low.
The gate's test enable is scan_en, so in shift every gate is open and every scan flop
shifts on scan_clk. In capture (test_mode high, scan_en low) the gates follow their
functional enables. The enable is sampled by the gate's latch while the clock is low, so
it has the same cycle as a flop's D input, less the gate's setup and the time by which
the gate's clock runs ahead of its flops.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Flops each
     - Enable
   * - Ring lane write register, one per lane and bank
     - 8
     - 128
     - the bank has no write held and has a write to issue (a waiting entry or a new
       beat), which is when the macros' next write word is chosen
   * - Ring lane waiting entry, one per lane, bank and entry
     - 24
     - 128
     - a beat for the bank is pushed into this entry of its write queue
   * - Walker beat queue entry
     - 6
     - 512
     - the window moves on (every entry but the last) or a read beat lands in this entry
   * - Pacer word queue entry
     - 5
     - 338
     - a word arrives from the walker and the write pointer is at this entry
   * - Pacer delta queue body entry
     - 8
     - 48
     - a scaled delta is pushed into the body at this entry

A lane's write register no longer loads in a cycle in which the bank has nothing to
write. Its value then differs from release 1.0's in such cycles, but the macros take it
only with their write enable, and the word of every write is loaded in the cycle in
which that write becomes the bank's next one. Every other group holds exactly the values
it held with its hold mux.

None of the gated groups has a reset, in release 1.0 as before. Their contents count
only after a write, which the queues' counts and valid bits (all reset) record, so a
gate that stays shut through a reset leaves nothing that is read.

The layout swaps each of these gates for the SLVT ICGx4, which drives the first level of
its branch. The tree builder balances only against branches that already stand, so the
51 gated branches are built first and the tree from the test mux then hangs each gate
early by its branch's delay (80 to 130 ps behind the gate at SS). The deeper tree costs
part of the budget's margin. The tree stage of the first gated layout estimated 352 ps of
insertion, and the routed release 1.1 layout measures 304.3 ps at SS against layout E's
295.9 ps, with 24.2 ps of skew (own clock check). The
replay_clk buffer may only tap a net that the test mux reaches through buffers, because
behind a gate replay_clk would stop with the gate. In shift every gate is open, and the
shift mode times the gated flops as plain ones. From release 1.3 the capture mode (test_mode
high, scan_en low) times each gate's enable against scan_clk, and the capture simulation
runs the gates on their functional enables (Test).

The deeper tree needed two more changes. Each macro's clock pin has a clock buffer of its
own, since two 25 fF macro pins on one leaf took its registers' clock slew to 65 ps at
TT, over sign-off's 60 ps. In release 1.1 that buffer hung on the leaf's parent net
beside the leaf. From release 1.2 it hangs higher in the tree, so that the macro is
clocked about 30 ps ahead of the leaf (Power, Hold buffers).
And every cell between a source and replay_clk passes a rising edge faster than a falling
one, so a longer path shortens the low phase. The replay_clk buffer is therefore an SLVT
BUFx6f in the layout (2.7 ps of difference at SS, against 5.2 ps in the RTL's RVT BUFx4),
and the clock port buffers are BUFx6f. The run record Power recovery for release 1.1 has
the figures.

Resets
------

rst_n resets the replay domain and the rate mux. It clears both mux enables
asynchronously and sets neither, so each clock gate finishes the pulse in flight and the
output stays low. The rate request is reset asynchronously to 400G, so after rst_n is
released the clk400 enable rises through the normal handshake. The replay domain's reset
synchronizer is asserted with rst_n and releases four replay clock edges after the clock
restarts, so every replay flop takes its synchronous reset on a running clock. Until that
release axi_arvalid, axi_rready and mac_tx_valid are forced low by the synchronizer's
output.

The minimum length of rst_n is 40 ns. The mux needs the last clk200 pulse to finish
(1.6 ns) and its enable synchronizers to clear, which the asynchronous reset does at
once. The hclk side must see the replay domain in reset through a two-flop synchronizer,
which takes at most three hclk cycles (15 ns). 40 ns covers both with room.

ahb_hreset_n is the AHB fabric's reset, released synchronously to hclk as AMBA requires.
It is the synchronous reset of the hclk domain with no synchronizer, so an AHB transfer in
the first cycle after it meets logic that is out of reset. Functional flops use
synchronous reset because ASAP7 has no scan flop with an asynchronous reset.

Crossings
---------

Every crossing between hclk and the replay domain is a four-phase request and acknowledge
handshake through two-flop synchronizers, with the data held stable in a register on the
sending side while the request is high.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Data
   * - APPLY
     - hclk to replay
     - ENABLE, RATE, PACE_SCALE, PACE_SLACK, MAX_CAPLEN, AXI_ATTR; the acknowledge
       returns RATE_REFUSED
   * - Extent push
     - hclk to replay
     - 64-bit extent; the acknowledge returns taken or dropped
   * - Status snapshot
     - replay to hclk, requested by hclk
     - state, active rate, EXT_FREE, ERR_CAUSE, the counters, the DONE and ERROR event
       counts and the epoch
   * - Replay reset
     - replay to hclk
     - the reset synchronizer's output, for STATUS.REPLAY_RESET

ahb_hreset_n alone touches neither a request nor a holding register, so every handshake
runs on through an hclk reset and each request still waits until the acknowledge of the
one before has fallen. The requests are cleared only while both domains are in reset, as
at power-up. A replay reset alone leaves a request in flight, and the replay side takes it
once it leaves reset. Events cross as wrapping counts in the snapshot rather than as
toggles, and the hclk side ignores them while it sees the replay domain in reset, so a
replay reset raises no interrupt.

Software cannot see exactly when a replay ends, so an APPLY or a push can be written for
a replay that has ended by the time it crosses. The replay side therefore counts its
returns to idle in a two-bit epoch, which the snapshot carries. The hclk side keeps the
epoch that the last read of STATUS returned, and each APPLY and push takes that one with
it. The replay side takes it only while its own epoch is the same. The newest snapshot's
epoch would not do, because the snapshot can turn idle between a read that showed a
replay running and the write that follows. An APPLY or push written after a read that
showed a replay running or stopping, and that crosses after that replay has returned to
idle, then has no effect, and it can never start or feed the next replay. Without a new
read at most one replay can start, so two bits never wrap. A replay reset clears the
epochs on both sides. rst_n is low for longer than the hclk side takes to see it, so the epoch of a
request still in flight is cleared there before the replay side leaves reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um, LEF)
     - Pins
   * - Ring, bank b lane l
     - fakeram_256x128
     - 8
     - 16.72 x 84.0
     - left edge, M4
   * - Extent queue
     - fakeram_256x64
     - 1
     - 16.72 x 42.0
     - left edge, M4

Together they cover 11,938 um2. Each ring bank is four macros side by side, 512 bits wide
and 256 rows deep, and the two banks give 32 KB. The macros are single-ported, so each
bank takes one access a cycle. A walker read wins over an ingest write in its bank, and
each bank has a write register and a three-entry write queue, and ingest lowers
axi_rready while fewer than two of those four places are free. The read data of lane l from both banks goes through a bank multiplexer beside the
pair and into a lane read register, so the 218 ps access, the bank select and the wire fit
in one 800 ps cycle. The views are typical only, so sign-off derates them by 10% and every
figure that rests on them is an estimate.

Power
-----

The specification measures power on the workload run (+test=workload, func400, TT) with
the final netlist's activity and parasitics. Release 1.0 drew 153.5 mW there. The macros
take 98.5 mW of it, 31.5 mW from their Liberty views and 67.0 mW that the specification
states for them, and the cells take 55.0 mW. Release 1.1 must bring the cells to 46.7 mW or
less (15% below 55.0 mW) and give up no other target. The baseline is in the run record
Power baseline of release 1.0.

.. list-table::
   :header-rows: 1

   * - Cells of release 1.0
     - Count
     - mW
   * - Registers
     - 15,821
     - 28.9
   * - Clock tree and clock port buffers
     - 382
     - 10.6
   * - Setup and design repair buffers (rebuffer and others)
     - 8,100
     - 7.6
   * - Hold buffers
     - 4,671
     - 1.0
   * - Port buffers
     - 991
     - 0.7
   * - Other logic
     - 42,534
     - 6.3

Most of the register power is the clock pin's. At TT a flop that never loads still draws
about 1.5 uW at 1.25 GHz and one that loads in most cycles 2 to 2.8 uW, so a flop behind a
closed gate saves about 1.5 uW, and the leaf buffers of its branch stop switching too. A
group is worth a gate when it holds in most cycles. We expect each gated group to save its
release 1.0 power times the share of cycles in which it holds, less about 2 uW for each
gate. The load rates come from the RTL workload run (scripts/load_rate.sh), which counts
the cycles in which any bit of a group changes.

.. list-table::
   :header-rows: 1

   * - Gated group
     - Flops
     - Load rate
     - Release 1.0 mW
     - Expected saving mW
   * - Ring lane waiting entries
     - 3,072
     - 0.13%
     - 4.50
     - 4.5
   * - Walker beat queue
     - 3,072
     - 52.8% (entries 0 to 2), 73.9% (3), 0% (4 and 5)
     - 6.33
     - 3.6
   * - Pacer word queue
     - 1,690
     - 84.5% (entry 0), 0% (1 to 4)
     - 2.86
     - 2.2
   * - Ring lane write registers
     - 1,024
     - 45.8%, about 26% with the new enable
     - 2.15
     - 1.6
   * - Pacer delta queue body
     - 384
     - 0%
     - 0.58
     - 0.6

These add up to about 12.5 mW in the registers, and the clock tree should lose a few mW
more, since more than half of its sinks sit behind gates. The hold muxes go as well (about
10,600 cells in synthesis). Groups that load with every word (the lane read registers, the
aligner's byte and word registers, the pacer's and MAC stage's word registers, 84% of the
cycles) have little to give. The R data register loads with every beat, and its enable
would be axi_rvalid, which arrives late from the port, so it stays ungated. The pacer's
deadline, held segment and multiplier registers never load on the workload, which runs
without pacing, but they load with every packet when pacing is on, and together they draw
only 0.8 mW.

Two more levers were planned. The layout adds repair buffers, and we remove those whose
cause we can change. The flops behind one gate share a branch of the tree, and two
branches can be skewed by tens of ps at FF, so the scan chains take a branch's flops one
after another to keep hold buffers off the scan inputs. After routing, cells go back from
LVT and SLVT to RVT wherever every scene's setup slack through them stays at 25 ps or
more. At TT the release 1.0 cells leak only 0.04 mW, so this lever is about SS, where
they leak 0.30 mW (scripts/leakage.py, the mean of each cell's Liberty leakage over its
states).

Release 1.1 measures 40.0 mW in the cells on the workload (Release 1.1 runs), 15.0 mW
under release 1.0. The registers gave 9.7 mW of the 12.5 mW expected. The load rates
count only the cycles in which a value changes, while a gate opens whenever its enable
is high, also for a word equal to the one held, and the flops' data pins still switch
with the shared data buses. The clock network gave 2.6 mW, from 10.6 to
8.0 mW, though it holds 854 cells against 391, because most of its leaves sit behind
closed gates. Repair and port buffers went from 9.2 to 7.2 mW and the other logic from
6.3 to 5.5 mW, mostly with the hold muxes.

The outline and the utilization band bounded the repair lever in release 1.1. The core
stayed at 241.27 x 185.76 um, the gated layout sat near the band's floor, and the two
fixes below would have taken it under 53%. Release 1.2 takes both and sizes the core for
the result (Floorplan).

Hold buffers
~~~~~~~~~~~~

Release 1.1 carries 8,301 hold buffers against release 1.0's 4,671. Most end at scan
inputs between flops of different gate branches, at the fakeram inputs and on paths
from hclk to replay registers in shift (run record Power recovery for release 1.1).

Each scan stripe runs down its west half and back up its east half. Within each half
the chain now takes the flops of one clock net after another, each net's flops sorted by
height, so neighbours in a chain share a gate branch wherever a branch has more than one
flop in the half. The chain starts with the branch of the half's first flop and goes on
to the branch whose nearer end lies closest, entered from that end. Every flop's output
drives the next one's scan input, so a longer scan wire loads a functional net. Running
every branch the same way made each return as long as the stripe's height, and the cells
then drew 0.6 mW more on the workload than with this order (run record Area recovery for
release 1.2).

The fakeram views ask 50 ps of hold and 50 ps of setup at every corner, about twice a
flop's clock to output, so each macro is clocked ahead of its nearest leaf. The lead has
three bounds, all read on release 1.1's layout at SS. The write paths into the macros
lose it (150.6 ps of setup slack, at a ring macro's ce_in), the read paths from the
macros gain it (282.4 ps), and the own clock check counts the macros as sinks within its
80 ps of skew. There the registers spread from 280.2 to 304.3 ps and the macros sat at
290.0 to 296.9 ps, so a macro L ahead of its leaf gives about 14.3 ps + L of skew
(304.3 less 290.0). The flow picks the lead on estimated parasitics, which read it up
to 14 ps short of the extracted layout, and the first layouts with a 40 ps target came
to 79.4 ps of skew at SS (run record Area recovery for release 1.2). We therefore take a
lead of 30 ps at SS and never more than 40 ps, so that 14.3 + 40 + 14 = 68 ps stays
under the 80 ps. The fakeram timing comes from typical-only views (50 ps of setup and
hold, a 25 fF clock pin), so these bounds are estimates.
The flow hangs each macro's clock buffer on a tree net from the test mux through
buffers alone, never behind a gate, and beside that net's driver, so that the upper net
carries only the buffer's pin. It times the leaf's parent net and the eleven nearest nets whose edge leaves room for
the lead, with the buffer in place and estimated parasitics, and keeps the one nearest
30 ps under the cap. On the release 1.2 layout that gave the ring macros 16 to 29 ps at
the tree stage, and the extent queue none, because no early net lies near it. At FF the tree is
about two thirds as slow (198.4 against 304.3 ps of insertion), so the lead is about 20
ps there, part of the hold time that the macros ask beyond the flops' own delay.

In shift, scan_clk reaches the hclk registers 110 to 160 ps ahead of the replay
registers, because the replay side adds the rate mux and a deeper tree. Every path from
an hclk register to a replay register then asks for hold buffers, which only shift
needs. The flow delays scan_clk at the hclk test mux's scan input with SLVT BUFx2 cells
until the hclk registers' mean arrival lies within 10 ps of the replay registers' (at
most 16 buffers), timed at SS. The tree is SLVT as well, so the two sides scale alike
to FF (an SLVT BUFx2 keeps 60% of its SS delay there and the tree 65%, where an RVT one
keeps 53%). No functional clock passes that input, so func400 and func200 are
unchanged, and shift's 10 ns period leaves the setup slack of those paths far above the
added delay.

The repair runs three times: after the tree, on the global routes, and in the ECO stage on
the routed layout. The first pads every end to the 10 ps margin, since the tree's timing has settled there. From release 1.6 the second pads only the ends
that miss the margin in its view. Release 1.4's global-route view read the ring's write
gates about 4 ps late on the tree's large nets, and the repair there padded 1,565 ends,
most of which met the margin already and kept 13 ps or more once routed (run record Hold
buffers in release 1.4). An end that misses the margin on the routed layout is padded by
the ECO stage, to 2 ps, with no cell moved. Sign-off asks for hold of at least 0 at FF
and SS, so the 10 ps of the first two repairs is the allowance for the estimates' errors,
and the ECO's 2 ps what is left for our extraction against sign-off's.

The kit's delay cells (HB1xp67 to HB4xp67) fall under the platform's bar on cells of
drive below 1, which keeps weak cells off long nets and crowded pins. Hold repair is the
exception. A hold buffer drives one nearby pin, and one delay cell gives the delay of two
or three BUFx2 in 0.8 to 1.4 times the area, so every hold repair frees them for its own
run and bars them again after it. On release 1.6's trial layout that took the buffers
after the tree from about 3,400 to about 1,750.

Cells with eight or nine inputs (OA332x1, AO332x1, OA333x1, AO333x1) are kept a site
apart by the legalizer. Synthesis makes about 5,000 of them for the walker's and ingest's
byte selects, and packed side by side they left single gcell edges one track over the
global router's capacity.

Test
----

Every functional flop is a scan flop except those in the table. Synthesis maps flops to
DFFHQN cells, and the layout flow swaps each of them for the SDFH scan flop after the
floorplan and stitches sixteen chains by location after the first global placement. In
shift, test_mode and scan_en are held high and scan_clk clocks every scanned flop through
the test muxes. The hclk domain's 348 flops form chain 4, on the port pair that the
functional constraints time against hclk, and the replay domain's flops the other
fifteen. No chain ends on a synchronizer stage, because the port behind it would then be
timed from a flop whose input crosses domains.

.. list-table::
   :header-rows: 1

   * - Flops
     - Why they are not scanned
   * - u_rate_mux: release400[1:0], release200[1:0], enable400, enable200
     - They run on clk400 and clk200 with rst_n as asynchronous reset, and must keep
       the mux glitch-free in every mode.
   * - u_rate_mux.u_sync_{rate400,enable200,rate200,enable400}.u_stage1 and u_stage2
     - The mux's own synchronizers, on the source clocks.
   * - u_reset_sync: hold[3:0] and port_hold[3:0]
     - Asynchronously asserted reset synchronizers; ASAP7 has no scan flop with an
       asynchronous reset.
   * - u_replay_ctrl: rate_200g, apply_ack, push_ack, snap_ack
     - Asynchronous reset, so that the rate returns to 400G and no acknowledge survives
       while rst_n stops the replay clock.
   * - u_ctrl_fsm.u_sync_{apply_ack,push_ack,snap_ack,replay_rst}.u_stage1 and
       u_replay_ctrl.u_sync_{apply_req,push_req,snap_req}.u_stage1
     - First stages of the crossing synchronizers.

Stuck-at capture
~~~~~~~~~~~~~~~~

The specification gives scan_clk at 100 MHz, for shift only, and names the modes 400G,
200G and scan shift. We read this as: scan_clk is no functional clock, and no pattern uses
it to launch and capture at the replay or hclk rate. From release 1.3 the specification's
limits give the scan_clk entry and the scan ports' budgets to the capture mode as well,
and capture is signed off as a fourth mode beside the three. A stuck-at
pattern still needs one capture edge with scan_en low, and this block has no other clock
that the tester controls, so that edge is a scan_clk pulse at the shift period. The capture
mode times it as the specification's scan_clk entry gives (10 ns, 150 ps of setup and 8 ps
of hold uncertainty, ports at 3.0 ns either way against the registers' mean arrival).

.. list-table::
   :header-rows: 1

   * - Phase
     - test_mode
     - scan_en
     - scan_clk
     - Other pins
   * - Set-up
     - 1
     - 1
     - stopped low
     - rst_n low for at least 40 ns, then high for the rest of the test. clk400 and
       clk200 may run or stop; hclk is not used.
   * - Load
     - 1
     - 1
     - one pulse a bit, as many as the longest chain has flops (1,030 in release 1.2)
     - scan_in driven, data inputs at the pattern's values
   * - Capture
     - 1
     - 0, falling and rising while scan_clk is low, at least one period before and
       after the pulse
     - one pulse
     - data inputs at the pattern's values, outputs strobed before the pulse
   * - Unload
     - 1
     - 1
     - as for load, overlapping the next pattern's load
     - scan_out strobed before each rising edge

In capture every flop behind the two test muxes takes scan_clk, whether scanned or not:
the reset synchronizers, the replay side's rate and acknowledge flops, both sides'
crossing synchronizers, the macros and every scan flop. Only the rate mux's own flops and
synchronizers run on clk400 and clk200, which the replay test mux does not pass in test.
The rate register's paths into those synchronizers keep the one-period bound of shift.
With rst_n high the reset synchronizers have shifted zeros through after four pulses of
the load, so capture meets the replay domain out of reset. A pattern may instead take rst_n
low at least one period before the capture pulse and raise it after the pulse, with
scan_clk low both times, to capture the replay reset: rst_n sets the synchronizers at
once, and every path from rst_n is bounded by one clk400 period in every mode. ahb_hreset_n
is a data input like any other in capture. The capture simulation runs with rst_n high
only.

The crossings between hclk and the replay domain are paths of one clock in capture, and
the capture mode times them as such, setup and hold, with no exception. The hclk test
mux's scan input is delayed to the replay registers' mean arrival (Clocking; flow stage
cts), which both shift and capture use. The 51 clock gates follow their functional
enables, and the mode times each enable against scan_clk. The gated flops of a gate whose
enable is low in the loaded state keep their loaded value through the capture pulse.

The macros are clocked on every shift pulse, and their chip select, write enable,
address and data come from scan flops that are shifting, so their contents after a load
are whatever the chain's contents wrote. A pattern generator should take each macro as a
black box whose outputs are unknown: the ring lanes' read registers and the extent
queue's read register then capture X and are masked at unload. The faults on the macros'
1,178 input pins (eight times 138 for the ring, 74 for the extent queue) can then be
observed only inside the macro, and the read registers' input cones are tested only from
their other inputs. The non-scanned flops (Test, above) are likewise unknown to the
generator except for the reset synchronizers, which hold 0 after a load with rst_n high.
The acknowledge flops and the synchronizers' first stages are not loaded, so the second
stages behind them, and whatever a crossing takes on their outputs, capture X unless a
pattern holds the same value over two captures. The fault coverage that this leaves is not
measured, since no pattern generator was run on the block.

scan_en reaches every scan flop's and clock gate's test enable through a buffered tree.
Both test modes hold it constant, so no mode times its edges; they must settle within
the scan_clk period around the capture pulse.

At-speed capture is not offered. It needs two functional pulses (launch and capture) of
clk400 or clk200 under tester control, which an on-chip clock controller gives: a small
pulse gate on each PLL output, armed by scan_en's fall and counting two edges, and a test
mux that passes the controller's output in capture instead of scan_clk. Its own flops
would run on the PLL outputs, its paths from scan_en would be crossings, and a transition
mode at 800 and 1600 ps would then be signed off beside stuck-at capture. The
specification asks for none of this, and the block has none.

The capture simulation (tests/capture) loads random patterns into the routed netlist's
chains, gives one capture pulse, unloads, and compares every captured flop with the
register bit that the RTL computes from the same state (macros by their models), without
delays and with SDF at SS and FF.

Verification
------------

The self-checking testbench (tb/) was written from this specification and
the Replay engine interface. It compares every word at the MAC port against the reference model
(model/replay_model_pkg.sv), checks the AXI protocol and every register read, and checks
the outputs that the specification defines while valid is low. Its runs, and which
review finding each covers, are listed in the Replay engine testbench notes. The sign-off command runs the
bench in Verilator and uses it for mutants and coverage. Our own targets also run it at
64 slots (``make sim64``), in the four-state simulator (``make sim-four-state``), and run the
four-state check that no control output is unknown after reset (``make xprop``).

Unit benches cover the front half (tests/unit/front) and the back half (tests/unit/back)
at a finer grain, and the rate mux has its own simulation (tests/mux). The protocol
models are in model/murphi.

.. list-table::
   :header-rows: 1

   * - Own check
     - What it measures
     - Target
   * - Mux simulation (``make mux``)
     - Every high and low pulse at the mux output and at replay_clk, over twenty rate
       switches in each direction and resets at random phases, five seeds, on the RTL
       with the cells' models and no delays
     - no pulse under 400 ps
   * - Timed mux simulation (``make mux-timed``)
     - The same, on the clock path cut from the routed netlist with the layout's SDF at
       SS and at FF
     - no pulse more than 1 ps under its node's steady 400G width, and none under 400 ps
       where that width is 400 ps or more
   * - Floorplan check (``make floorplan-check``)
     - Utilization, macro orientation and keep-outs, pin sides, routing layers and scan
       chains, on the placed layout and the flow's settings
     - 56% utilization and the floorplan rules of this page
   * - Pacer proof (``make pacer-proof``)
     - Packets passed by the pacer's gate and not yet sent, proved for every reachable
       state of the pacer and the MAC stage under the walker's and the replay control's
       guarantees
     - at most three, every write in entries 0 to 2

The clock path's cells pass a rising edge a little faster than a falling one, so with the
layout's delays the steady 400G low phase is 393.7 ps at the mux output and 376.0 ps at
replay_clk at SS (398.7 ps and 389.0 ps at FF, layout E). The timed run therefore looks
for runts against each node's own steady width. The Rate mux simulation notes give the
figures.

The low phase that counts is what replay_clk's loads need. Inside the block they are the
flops, the 51 clock gates (ICGx4 SLVT) and the nine macros. The kit's Liberty gives each
flop and gate a minimum pulse width on its clock pin as a table of the pin's slew, and for
a slow edge the width is the slew itself. At the worst pin slews of release 1.6 (78.2 ps at
the gates at SS, 48.0 ps at the flops) the gates need the longest low pulse, 78.8 ps at SS
and 77.6 ps at FF, and the flops at most 58.4 ps. The fakeram views give no pulse width,
only a minimum period of 157 ps, which 800 ps meets. The chip's AXI and MAC registers on
replay_clk need a pulse of the same order, set by their own pin slew. The budget for the
steady low phase is therefore 80 ps at replay_clk and at every clock pin inside the block,
in both corners, which the release's timed run meets with about 300 ps to spare (run record
Clock findings on release 1.6, scripts/clock_pulse_budget.py). Release 1.0's 389.0 ps at
FF was a measurement, not a budget: from release 1.4 the tap that brings replay_clk
nearest the port registers lies four buffers below the test mux, and each buffer passes a
fall a little later than a rise.

Layout checks of our own
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off does not measure utilization, the SLVT share or the replay clock's insertion
delay, and it does not shift the scan chains, so we check these ourselves.
``make own-checks`` runs every check on one layout, given as ``OWN_DEF``. It takes the
routed layout (build/flow/final.def) when it exists and the clock tree trial
(build/flow/9_cts.def) before that. Every check prints its figures and ends with a PASS
or FAIL line, and a missing file, a missing section or a line that cannot be read is a
FAIL. ``make own-bad`` shows each check failing on a bad input.

**Utilization** (scripts/check_utilization.tcl). openroad reads the DEF, and the check
divides the LEF area of the standard cells and the macros by the core, which is the
bounding box of the rows. Fill, decap and tap cells (LEF classes CORE SPACER and CORE
WELLTAP) are left out. The check fails above 57% and below 55%. The floorplan sizes the
core for 56% after routing, so a layout above 57% has a core smaller than planned, and
the 1 point covers the rounding of the die to whole rows and sites and the few cells
that the last repairs add. Below the target the layout costs area, and four engines
share a die. Release 1.0 allowed 3 points below, which let release 1.1 pass at 53.01%
with about 5% more core than it needed, so from release 1.2 the band is 1 point on
either side (400 um2 of cells). The check therefore belongs to the routed layout. On the
clock tree trial it only shows how far the layout still has to grow.

**SLVT share** (scripts/check_slvt.tcl). Every standard cell instance counts except the
fill, decap and tap cells, which have SLVT variants of their own (the routed layout holds
8,388 SLVT fillers). The macros do not count. A cell is SLVT when its master ends in
``_ASAP7_75t_SL``, and a master of no known family fails the check. The limit is 28%.

**Clock insertion and skew** (scripts/check_clock_tree.tcl, run by
scripts/check_clock_tree.sh). Four openroad runs time func400 and func200 at the SS and
FF corners, with the flow's libraries for each corner and the fakeram Liberty at both.
Each run reads the mode's constraints from the project root with ``::clock_tree_built``
set, and propagates every clock. A routed layout is extracted once with the platform's
rcx_patterns.rules, and every run reads that SPEF. A layout without signal wires is
estimated with ``estimate_parasitics -placement``, with the platform's RC and the clock
wires on M5. The sinks are found in the netlist: the check walks back from the nine macro
clock pins through buffers to the cell that drives them all (the test mux), and then
forward through every buffer, inverter and clock gate (clock pin to gated clock) to the
register and macro clock pins. A load of the tree that is none of these fails the check,
and so does a count other than eight fakeram_256x128 and one fakeram_256x64. Every
register of the layout must then be a sink of this tree, of the hclk tree or, for the
rate mux's own flops, of clk400 or clk200, walking back from its clock pin, so a branch
cut off from its gate fails. The replay_clk port must hang on a net that the test mux
reaches through buffers alone. At each sink the check takes the late arrival of
the rising edge of clk400 or clk200, measured from the port with the constraints' 5%
derate, and finds the insertion (the latest arrival) and the skew (the latest minus the
earliest). It fails over 380 ps of insertion or 80 ps of skew in any run. It also fails
when the arrival at the replay_clk port lies more than 30 ps from the mean arrival at the
registers on AXI and MAC port paths, the tolerance that sign-off applies between port
registers, because the bridge and the MAC launch and capture on that edge. The spread of
those registers is reported without a limit, since sign-off's clocks check holds it.

The tree builder hangs replay_clk's buffer on a leaf as if it were a register, and the
two buffers in front of the port then make replay_clk late by their delay (64 ps at SS on
the first routed layout). After the tree is built, the flow moves that buffer's input to
the tree net at which the port's edge comes nearest the port registers' mean, trying the
sixteen nets that the estimate ranks best. Only nets that the test mux reaches through
buffers are candidates, never one behind a clock gate.

**Clock-path slew**. The constraints set no ``set_max_transition -clock_path``, so the
requirement asks for no slew check on the clock paths and none is written.
``make own-clock-slew`` fails if the constraints come to set one.

**Scan shift** (tests/scan). openroad writes the netlist of the layout, and the simulator
shifts a walking one, a walking zero, an alternating burst and a pseudo-random burst through
all sixteen chains with the kit's cell models. A chain fails when the walking one comes
out after a number of cycles that differs from the stitch report, or when any bit
differs from the bit that went in that many cycles earlier, inverted once for each flop.
The Scan shift simulation notes give the details.

The figures below come from ``make own-checks`` in the third whole sign-off (a fresh
clone of commit e844e59, layout E of release 1.0) and in release 1.1's ``make signoff``
(Release 1.1 runs).

.. list-table::
   :header-rows: 1

   * - Check
     - Layout E
     - Release 1.1
     - Limit
   * - Utilization
     - 55.00%
     - 53.01%
     - 53% to 57%
   * - SLVT share
     - 3.76% of 72,508 cells
     - 4.10% of 65,417 cells
     - 28%
   * - Insertion, func400 SS / FF
     - 295.9 / 196.8 ps
     - 304.3 / 198.4 ps
     - 380 ps
   * - Insertion, func200 SS / FF
     - 295.4 / 196.3 ps
     - 304.7 / 198.5 ps
     - 380 ps
   * - Skew, SS / FF, both rates
     - 28.3 / 26.0 ps
     - 24.2 / 18.6 ps
     - 80 ps
   * - replay_clk against the port registers' mean, SS / FF, both rates
     - -1.2 / -4.4 ps
     - +8.4 / +3.6 ps
     - 30 ps
   * - Port registers, farthest from the sinks' mean, SS / FF
     - 9.2 / 7.3 ps
     - 11.8 / 8.8 ps
     - reported
   * - Scan chains passed
     - 16 of 16
     - 16 of 16
     - 16

On layout C, before the tap was moved, the same check gave replay_clk +61.4 ps (SS) and
+34.4 ps (FF) after the port registers' mean in func400, and fails there. The latest sink
is the extent queue macro in every run. Its clock pin joins a leaf of the tree some way
off, so it arrives about 20 ps after the registers' mean. The macros' clock pin loads come
from their typical-only views, so the macro arrivals are estimates.

Floorplan
---------

The core is sized so that standard cells and macros fill 56% of it after routing, fill
and taps excluded, at 1.3:1, wider west to east. Four engines share a die, so the block's
area is its cost, and the outline follows the routed cells of the last release rather
than an allowance on the netlist.

Release 1.0 sized the core from the frozen netlist with 15% of growth for the tree,
repair and hold buffers (43,181 um2, 672 rows of 4,388 sites). Release 1.1's gates took
about 1,000 um2 of hold muxes out of the netlist, and its routed cells and macros filled
53.01% of that core. Release 1.2 sizes the core again from release 1.1's routed layout
(scripts/area_by_kind.py on the release 1.1 final DEF):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Logic
     - 31,941
     - 3,577.8
   * - Registers
     - 15,821
     - 5,766.3
   * - Clock tree, clock gates and clock wrapper cells
     - 860
     - 232.3
   * - Repair (rebuffer, split, sizing and the others)
     - 7,474
     - 519.6
   * - Hold buffers
     - 8,301
     - 676.8
   * - Port buffers
     - 1,020
     - 80.1
   * - All standard cells
     - 65,417
     - 10,853.1
   * - Macros
     - 9
     - 11,938.1

Two repair fixes at their causes come into the flow with the new outline (Power, Hold
buffers). Both were tried on the first gated layout, F1, which differs from the release
1.1 layout only in its macro clock buffers and cell names (run record Power recovery for
release 1.1). Scan stripes ordered by gate branch removed 2,935 hold buffers there
(layout F2, 176 um2 of routed cells), and macros clocked ahead of their leaves with
scan_clk delayed at the hclk test mux removed 2,605 (layout F4, 232 um2). They act on
different paths, so we expect both together to remove 408 um2. That leaves 10,445 um2 of cells,
10.6% above the netlist with its scan flops (9,444 um2), which is the growth that the
floorplan settings now allow. With the macros the block holds 22,383 um2, and at 56% it
needs a core of 39,970 um2, or 227.95 x 175.35 um at 1.3:1. A multiple of eight rows
gives 648 rows (174.96 um), and 4,231 sites (228.47 um) then give 39,974 um2 at 1.306:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 and 1.1
     - Release 1.2
   * - Core
     - 236.95 x 181.44 um (42,992 um2), 672 rows of 4,388 sites
     - 228.47 x 174.96 um (39,974 um2), 648 rows of 4,231 sites
   * - Die, with a 2.16 um margin for the pins
     - 241.27 x 185.76 um (44,819 um2)
     - 232.79 x 179.28 um (41,735 um2)
   * - Gap between ring pairs
     - 9.41 um
     - 7.71 um
   * - West and east pin span above the ring row
     - 89.4 to 181.4 um
     - 89.4 to 175.0 um
   * - Ring channel
     - 14.04 um
     - 14.04 um
   * - Macro halo
     - 1.08 um on every side
     - 1.08 um on every side

The specification's die goal for release 1.2 is 42,480 um2, the die that 56% at 1.3:1
gives to release 1.1's routed cells and macros, and the new die stays 745 um2 under it.
Releases 1.0 and 1.1 were held to the earlier goal of 44,820 um2. One point of
utilization is 400 um2 of cells on the new core, about as much as both fixes together,
so the own check's band is narrowed to 55% to 57% (Layout checks of our own). A layout
over 57% means that the fixes removed less than planned or the other cells grew (with
neither fix it would sit at 57.02%), and one under 55% that they removed more than twice
the plan. The forecast can miss by that much, since release 1.0's 15% allowance came
out 537 um2 high. A routed layout outside the band therefore gets its outline derived
again from its own routed cells before it is signed off.

The eight ring macros stand in one row along the south edge, flush with the core edge, as
four mirrored pairs. Bank 0's macro of each lane is mirrored (MY) so that its pins face
those of bank 1's (R0) across the channel, which holds the lane's write register, bank
multiplexer and read register. The pairs are spaced evenly along the edge. The extent
queue macro is placed flush with the north edge in the north-west, near the issuer and
the AHB crossing that writes it.

The logic band above the macros runs west to east in the order of the data. The AXI pins
are on the west edge above the macro row and the MAC pins on the east edge, so ingest and
the output stage sit at their own edges. The AHB pins and irq lie within 32 um of the
north edge's centre, next to the registers, and the clocks, resets, test pins and
replay_clk within 12 um of it, above the rate mux and the test mux at the core centre.
replay_clk then leaves half-way between the bridge and the MAC. Signals route on M1 to M7.

The smaller core shortens the side edges above the ring row to 85.6 um. The 584 AXI pins
on M4 and M6 then use one track in five of that span, and the 340 MAC pins fewer, so the
pin sides and spans stay as they were. The north edge keeps the 24 um and 64 um spans at
its centre, and the 16 scan port pairs stand one over each chain's stripe of 14.3 um.

Ring row routing
~~~~~~~~~~~~~~~~

Release 1.2's global route left 296 gcell edges over capacity, 282 of them in the ring
row, where the four pairs stand 7.71 um apart (run record Area recovery for release 1.2).
The router cleared them, but detailed routing then starts from a route that does not fit,
and the row keeps no room for a later ECO where the ring's buses cross. Each ring macro is
16.72 x 84.0 um with its 267 signal pins on its channel edge on M4; its write data
(128 bits), read data (128 bits) and address and enables enter there, so every lane's
buses cross its channel west to east on M4 and M6 and leave it northward on M5 and M7,
above the row, towards the lane's write queue and the walker. The gaps between the pairs
carry only the power straps and the nets that pass from one lane's channel to the logic
band.

From release 1.3 the layout's global route must end with no edge over capacity, on the
same die (at most 42,480 um2 at 1.3:1) with utilization after routing between 55% and 57%
and signals on M1 to M7. The fix is taken at the cause that the router's congestion
report and a drawn map of the row show (which nets cross the row, in which direction and
on which layers, against the pairs' spacing, the macros' pin access, the lanes' buses and
the straps over the row), by the floorplan, macro spacing or orientation, pin and bus
planning or placement density, and not by layers above M7 or a larger die. The run
record Ring row routing for release 1.3 gives the counts by region before and after,
with the failed attempts.

The map showed that the row overflowed because the placer filled the rows in the gaps
and channels with the walker's logic, whose wires between a gap and a channel had only
M6 over the macros; the lanes' buses overflowed nothing. Release 1.3 therefore cuts the
rows in the gaps and at the row's ends in the macro stage, runs global placement at a
density of 0.65, and caps the 16.2 um beside the AXI pins at 40% during global placement.
Its global route ends with 2 edges over capacity, each one track over the adjusted
capacity, one in lane 2's channel and one above the row, against 296; the ring row's own
285 are gone. The two left are open.

Spare cells
~~~~~~~~~~~

From release 1.4 the base layout carries spare cells, so that a late functional change can
be made in the metal and via masks alone. A change to a control unit is most often a
condition with one more term, a compare that is wider or narrower, a counter that stops or
wraps differently, a select between two values, or one more state bit. Each cluster of
spares holds one mix for those cases, all in RVT, which keeps their leakage low and gives
a change the same speed as the logic around it.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - INVx1
     - 2
     - polarity, since every scan flop has only QN
   * - BUFx2
     - 2
     - a long wire, or hold delay (the kit's delay cells are barred from the flow)
   * - NAND2x1, NOR2x1
     - 2 each
     - one more term of a condition
   * - AND2x2, OR2x2, NAND3x1, NOR3x1
     - 1 each
     - an enable or a decode term
   * - AND4x1
     - 1
     - a compare of four bits, with an AND on the QN outputs for all zeros
   * - OR4x1
     - 2
     - a terminal count, with an OR on the QN outputs for "not all ones"
   * - AO21x1, OA21x2, AO22x1
     - 1 each
     - a gated term, and a two-way select
   * - XOR2x2
     - 1
     - a toggle or a counter bit
   * - DFFHQNx1
     - 1
     - a new state bit
   * - TIEHIx1
     - 1
     - a constant one for a change
   * - TIELOx1
     - 2
     - hold every input of the cluster low, at most 24 pins each

A cluster is 23 cells and 2.29 um2. The library gives TIELOx1 no capacitance limit and
the constraints set no fanout limit, so 24 pins a tie cell is our own choice, which keeps
each tie net inside its cluster. The spare flop's clock and data pins are tied low with
the rest, so it is no sink of any tree. It has no scan input. A change that uses it as a
state bit leaves that bit out of the chains unless the change also relinks a chain by
metal, which the change's own record must then show.

An x1 spare at SS costs 45 to 90 ps of gate delay and about 6 to 7 ps for each fF that it
drives, and 20 um of wire is 3.5 fF by the platform's average signal RC (32 ohm and
0.173 fF per um), so each 20 um between a spare and its load adds 20 to 25 ps. The
clusters stand on a grid derived from the floorplan. Above the ring row the grid has a
20 um pitch and starts half a pitch above the row, so that no cluster stands where the
lanes' buses turn north out of the channels. In the ring row a cluster stands on each
lane's channel centre line every 20 um, since the channels hold the lanes' write and read
control. The control units (replay_ctrl, ctrl_fsm, regs and ahb_if) share one region of
about 28 x 35 um next to the north pins, and there the grid is 10 um, taken from the box
of their registers after global placement. A cluster is placed only where a row lies
under its whole width, so the gaps between the pairs and the macros' halos get none. On
release 1.3's placement this gives 39 clusters on the coarse grid, 16 in the channels and
12 over the control units: 1,541 cells and 153.4 um2, which is 1.5% of the 10,400 um2 of
standard cells and 0.38% of the core, so utilization rises by about 0.4 points from
55.88%. A first grid that started in the row's mouths took the global route from 2 to 6
edges over capacity; this one gave 1.

The spares are made by a stage of their own between the scan stitch and the legal
placement, so the scan swap has already run and the chains never see them. Every spare
but the flop, each tie cell and each tie net is marked dont_touch, which keeps design
repair, timing repair and the Vt recovery away from them. The flops stay free, because a
held flop stops the tree builder; with their clock tied they have no timing path, so no
repair acts on them either. The own clock check and the floorplan check accept a flop
only as a spare when its name starts with spare\_ and its clock is driven by a tie cell.

ECO 1
~~~~~

ECO 1 made ZERO_COUNT and LATE_COUNT stop at 0xFFFF and INFO's version read 2 (interface
specification, Layout revisions) on release 1.4's frozen base, by metal alone. From
release 1.6 the RTL, the reference model and the testbench carry that function, and the
ECO's patches, stage, scratch route, splice, checks and configuration have left the main
line. They stay buildable at release 1.5's commit 3e69c73, where ``make signoff`` rebuilds
the base and the ECO and signs off both. The rest of this section describes ECO 1 as
released.

The frozen design's RTL, scripts and base layout stayed as they were. The change was a
patch to the RTL, the reference model and the testbench, which make applied to a copy, and
a stage on the base's routed database that wired it with spares. Its sign-off configuration has the block's limits, a frozen table that
starts from the base's final layout and keeps the ports, placement, base layers, clock
tree, pins, pin order and outline, and goals of no cell added, removed, moved or resized.
The ECO stage runs no filler removal, placement or repair. Since make rebuilds the base
from a clean checkout, the ECO first checks that the rebuilt base's DEF has the digest of
the released one.

In the netlist each counter's increment is an event net that feeds only that counter's D
logic, and a replay start clears the counter apart from the event. The stage finds the
event from the register names: the enable OR2 in front of bit 0's D mux has the clear,
which both counters share, and the event. It checks that the event reaches no register
but the counter's own. "Not all ones" is an OR4 of four OR4s on the counter's QN outputs,
and "full" its inverse, made next to where it is used (with a spare buffer across more
than 20 um). For LATE_COUNT the event is u_pacer.late_pkt through an inverter, and an OR2
of the inverter's input and "full" goes in front of the inverter. For ZERO_COUNT the
event is the walker's zero-length decode, whose last OR4 drives the inverter and arrives
late in the cycle: an OR2 there would cost the path about 60 ps, so a spare OR4 takes the
decode OR4's place at the inverter, with "full" joined to the input that has the most
slack. INFO is read combinationally from u_ahb_if.phase_index, so the stage decodes index 0
from the ten QN outputs (two AND4, an AND2 and a NAND3), clears bit 8 with an AND2 and
sets bit 9 with a NOR2 against read_phase and an OR2, ahead of the output buffers of
ahb_hrdata[8] and ahb_hrdata[9]. Each spare is the nearest free one of its type to the
pins that it joins.

The touched nets are the new nets, every net that gains or loses a pin (the QN outputs,
read_phase, the decode inputs, the hrdata nets) and the tie nets of the spares used. The
stage writes that list and each of their pins with its box. Release 1.4 routed all of them
again; the router then also laid their unchanged parts anew on M2 to M4 and removed their
old wiring up to M7, so that twelve masks changed. Release 1.5 keeps every shape that a
touched net still needs and changes only V1 to M3:

* Cut. A net that loses a pin (a spare's input leaving its tie net, the decode OR4's output
  leaving the event inverter, an hrdata net leaving its output buffer) loses the V1 vias
  onto that pin and nothing above them. Where the rest of the net then leaves wiring that
  leads to no pin (a stub) and that stub's M2 lies within 45 nm of the pin, the stub is cut
  back on M2 from that point outward, so that the pin's tracks are free for its new
  connection; a stub may not end in a bare via or in an M2 to M4 piece shorter than 144 nm,
  and such ends go too, on the branch layers and the vias below and between them only. A
  cut never touches a wire that still leads to a pin, nor anything on M1 or from V3 up,
  and what stays is one piece from the driver. A stub's remaining via
  stack therefore ends at least 45 nm from the pin, and the new connection reaches the pin
  on another track of it, with the router keeping its spacing to the stub, which it sees as
  fixed wiring.
* Branch. A net that gains a pin keeps all its wiring and gets a branch from the new pin to
  a tap on its nearest existing shape on a branch layer. The tap lies wholly on one of the
  net's wires, on a track of the layer across it, at least 100 nm inside the wire's end and
  120 nm from the net's own vias on that layer; a tap on the top branch layer counts 1 um
  farther, since it can be reached from below only. The spares' places and the nets' wiring
  put the taps 0.26 to 15.4 um from their new pins on M2 and M3 (median 5.6 um, 50
  branches); the stage prints each.
* New nets are routed whole on the branch layers.
* Order. The cut and its trim come first, and a tap is chosen only on wiring that stays.
* Scratch route. The router works on a scratch DEF: every net it does not route, the
  touched nets' kept wiring included, stands as fixed special wiring. Each branch is a net
  of its own, from its new pins to a tap pin laid on the kept wire; the kept wire is cut out
  under the tap, so that the scratch layout has the same metal there. The router's markers
  where a branch meets its own net's wiring (within 40 nm of the tap) are the scratch's
  own, since both become one net; any other marker fails the stage. The branches' wiring
  is then added to their nets in the base's database, the cut wiring replaces the old, and
  the new nets get theirs. Sign-off's routing and DRC checks judge the spliced layout.
* Layers. The branch layers are M2 and M3 (flow settings for ECO 1), after a first layout
  with M2 to M4 changed six masks (run record ECO 1 on the lower masks). Sign-off's
  frozen table holds V3 and every layer above it. It does not hold M1, since it counts
  the landing of a V1 via as M1 and every pin that changes net gains or loses one; our
  layer-by-layer GDS comparison holds the M1 mask and fails on a change outside V1 to M3
  or to a cell.
* Check. The finished layout's touched nets must each be the base's wiring less the cuts
  plus the branch, and no other net may differ from the base.

A check compares every net's wiring and pins in the base's and the ECO's DEF and fails on
a change to a net that is not on the list. Timing, slew and hold must be met with the
spares alone.

The equivalence of the ECO's netlist with the patched RTL is proved twice, by sign-off's
equiv check against a synthesis of the patched RTL and by a proof of our own in two steps
(that synthesis against the patched RTL, and the ECO's netlist against that synthesis).
The patched bench drives both counters past 0xFFFF, checks that they read 0xFFFF and that
the next start clears them, and reads INFO.

Later metal-only ECOs
~~~~~~~~~~~~~~~~~~~~~

Release 1.6's layout keeps the spare clusters of release 1.4's grid, and the spare report
lists them. A later change that must keep the base masks is made the way release 1.5 made
ECO 1 (commit 3e69c73): a patch to the RTL, the reference model and the testbench,
applied by make to a copy; a stage on the released database that wires the spares and
writes the touched nets and their pins; the cut and branch of the section above on M2 and
M3, routed in a scratch DEF that holds every other shape as fixed wiring and spliced back;
the check that every touched net is the base's wiring less the cuts plus its branch; a
layer-by-layer GDS comparison that allows only V1 to M3 and the cells to change; a digest
check that the rebuilt base is the released one; and a sign-off configuration with a
frozen table from the base's final layout. Those scripts can be taken from that commit and
pointed at release 1.6's final DEF. The spare flop has no scan input, so a change that
uses it must relink a chain by metal or list the bit as unscanned.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
   * - M5
     - vertical straps, and a denser macro grid over the ring
     - 0.12 at 5.4; 0.12 at 2.88 over the ring
   * - M6
     - horizontal straps
     - 0.288 at 5.4
   * - M7
     - sparse vertical straps, so that M8 reaches M6; they take 6.8% of the M7 tracks
     - 0.544 at 21.6
   * - M8
     - horizontal straps
     - 1.6 at 21.6
   * - M9
     - vertical straps, the block's supply pins
     - 1.6 at 21.6

The vias between M6 and M7 and between M7 and M8 are cut at a pitch of 0.078 um and those
between M8 and M9 at 0.114 um, because the default via arrays break the DRC deck's
spacing. IR drop must stay within 3% on each rail with 8 mW in each ring macro and 3 mW in
the extent queue. The flow's estimate after the tree trial was 1.8%. Sign-off's ir check
gives the figure that counts (1.95% on release 1.1).

The strap pitches stay for release 1.2. The drop follows the distance between the M9
straps and the current per unit area, and the smaller core keeps the first and raises the
second only by the cells' share of the block's power, about 4% of 140 mW. Each rail has
eleven M7 and M9 straps across the new core and eight M8 straps over it, against eleven
and nine before (counted in the grid stage's database), and the M5 and M6 grids keep
their 5.4 um pitch.

Portrait outline
----------------

Some dies have room for the engine only in a space taller than it is wide, so the same
design is also laid out in a portrait outline, 1:1.3 with the height over the width. It
has the same RTL, netlist, modes, constraints and limits as the block, the same pin edges
(AXI west, MAC east, AHB-Lite, irq, clocks, resets and test pins north) and its own
sign-off configuration. The 1.3:1 block stays the main product. One make variable
(OUTLINE, block or portrait) selects the outline's settings in flow/outline/, and every
layout script finds the macros, pins and rows by query, so the two outlines share every
script.

Core and die
~~~~~~~~~~~~

The floorplan stage derives the core from the netlist at every run: the netlist's cells,
their growth by the scan swap and the repairs, and the macros at 56% after routing. On
release 1.8's netlist that is 40,366 um2, or 176.21 x 229.08 um at 1:1.3. A multiple of
eight rows gives 848 rows (228.96 um), and 3,261 sites (176.09 um) then give 40,318 um2 at
1:1.3002, with a planned utilization of 56.1%. With the 2.16 um pin margin the die is
180.41 x 233.28 um (42,087 um2), 393 um2 under the specification's 42,480 um2. Release
1.9's netlist asks for 40,651 um2, which this core holds at a planned 56.5%.

The block's core of release 1.2 held release 1.9's netlist at a planned 56.9%, and its
placed layout at 56.3%, over the 56% that a placed layout may reach (Layout checks of our
own). Its core is therefore derived again in release 1.9. The 40,651 um2 are 229.88 x
176.83 um at 1.3:1, and a multiple of eight rows gives 656 rows (177.12 um). At 1.3:1
these would need 4,264 sites, a die of 42,561 um2, so the width is held to the die goal:
4,255 sites (229.77 um) give 40,697 um2 at 1.297:1, a planned utilization of 55.9%, and
with the pin margin a die of 234.09 x 181.44 um (42,474 um2).

Ring
~~~~

One row of the four mirrored pairs needs 4 x (2 x 16.72 + 14.04) = 189.9 um, 15.5 um more
than the core's width, and narrowing the channels would crowd the lanes' write and read
registers. The ring is therefore split into two rows of two pairs: lanes 0 and 1 along the
south edge and lanes 2 and 3 along the north edge. Inside a pair nothing changes: bank 0's
macro faces bank 1's across the 14.04 um channel that holds the lane's write register,
bank multiplexer and read register. The south pairs are MY and R0 as in the block, 7.56 um
apart about the middle of the row, with the rows in that gap cut as in the block's ring
row. The north pairs are R180 and MX, which turns them over, so that in both rows the
address, enable and clock pins at the macros' top end face the band between the rows.
They stand flush with the core's west and east edges, which leaves a column of 81.1 um
with its rows between them, from the north edge down to the band.

The macros' signal pins lie on a 0.288 um pitch from their edge. In the south row they
fall on the M4 tracks, but a macro flush with the north edge puts them half a track off,
so the macro stage moves each macro down by what its first pin lies above the nearest
track below it, 0.024 um for the north row. The floorplan check holds every macro pin to
the tracks.

The extent queue stands flush with the north edge at the east side of the column, against
lane 3's pair, with its pins facing west into the column.

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Portrait
   * - Core
     - 229.77 x 177.12 um, 656 rows of 4,255 sites
     - 176.09 x 228.96 um, 848 rows of 3,261 sites
   * - Die
     - 234.09 x 181.44 um (42,474 um2)
     - 180.41 x 233.28 um (42,087 um2)
   * - Ring
     - one south row of four pairs, 7.98 um apart and from the ends
     - south row of two pairs 7.56 um apart about its middle, north row of two pairs
       flush with the core's sides
   * - Logic
     - a band of 89.9 um above the ring row
     - a band of 58.8 um between the rows, strips of 36.8 um beside the south pairs, and
       a column of 81.1 um between the north pairs
   * - West and east pins
     - 89.4 to 175.0 um, above the ring row
     - 4.3 to 141.6 um, beside the south row and the band
   * - North pins
     - clocks within 12 um and AHB-Lite within 32 um of the centre
     - the same, above the column

Logic and pins
~~~~~~~~~~~~~~

The logic follows the data from west to east as in the block. The AXI input registers and
ingest take the west end of the band and the strip below it, the slot tracker the band's
centre, the walker the band's east half, and the pacer and MAC output stage the band's
east end and the strip below it. The column between the north pairs holds the registers
and crossings under their north pins, the rate mux and test muxes under the clock pins,
and the issuer beside the extent queue. The AXI and MAC pins use the stretch of each edge
with no macro within 12 um of it (the same rule keeps the block's side pins above its
ring row), which runs from the south corner to the north row, 135 um. The 584 AXI pins
then use about one track in eight of it. The 16 scan port pairs stand one over each
chain's stripe, which is 10.9 um wide in this core.

Budgets that the arrangement moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below use the platform's average signal RC (32 ohm and 0.173 fF per um), by
which 100 um of wire has 28 ps of Elmore delay before its driver's share, and about 40 ps
at SS once a repeater drives it.

- Ring read. The 800 ps cycle holds the macro's 218 ps access (240 ps with sign-off's 10%
  derate on the typical view), the bank select and the wire to the lane read register.
  All of it stays inside a pair and its channel, so the portrait moves nothing here: the
  farthest data pin is 84 um from the channel's mouth in both outlines, and the north
  row's turn-over keeps the address path as short as the south row's.
- The 512-bit write. Beat data goes from the R input register at the west edge to the
  write register in each lane's channel. In the block lane 3's channel lies about 200 um
  east of the west pins. In the portrait the farthest channel (lane 1's, in the south row)
  is about 117 um east of the west edge, and the north channels lie up to 90 um above the
  band's top. The path has a whole cycle with one register at each end.
- The release loop, from ingest's completion through the block-complete bitmap to the
  walker's release, lies inside the band in the portrait, within about 100 um, against up
  to about 150 um across the block's band.
- The aligner's path to the MAC pins. The output registers sit at the east edge next to
  their pins, which span the band and the strip below it, and the aligner lies in the
  band's east half, within about 60 um of them, inside one cycle with 45% of the period
  left for the outputs.

Power grid, clocks and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the block's layers, widths and pitches. The drop follows the distance
between the M9 straps, which stays 21.6 um, and the current per unit area, which rises by
1% with the 1% smaller core. The 67 mW of the nine macros (8 mW a ring macro, 3 mW the
extent queue, the specification's figures) lies in two rows at the south and north edges
instead of one, so each row carries half of the ring's current. We expected the drop near
release 1.6's 1.48%. Release 1.8's run measured 1.76% on VDD and 1.83% on VSS, at lane
3's bank 1 macro, which stands flush with the east edge in the north row: with the block's
offsets the last M9 straps fall at x = 157.36 and 160.56 um, west of the macro, and its
8 mW reach them through the macro grid and the M6 and M8 straps alone. Release 1.7's
narrower core, with the straps over the macro's west edge, measured 2.65% and 2.76% at the
same macro; why the wider core drops less was not traced. An offset or pitch of the
portrait's own that puts a strap pair over each corner pair was not tried.

The clock ports stay at the north centre, above the column, so the rate mux and test muxes
stand in rows a few um below them, as in the block, and the tree's root buffer drives a
trunk down the column, which has rows for its buffers. A first arrangement with the north
pairs about the middle put the clock pins over the gap between them. The mux then stood in
two channels 48 um apart, with its wires over the macros, and the front end took 135.6 ps
against the 90 ps budget (insertion 408.6 ps at SS after the tree stage; run record
Portrait outline for release 1.7). The farthest sinks, in the south corners, lie about
310 um from the clock pins along the wires, against about 300 um in the block.

The spare grid keeps the block's rule. The 20 um grid starts half a pitch above the south
ring row and steps both ways over the core, so the strips beside the south pairs get it
too, and it leaves out the pairs, their keep-outs and the cut gaps. The channels take a
cluster on each lane's centre line every 20 um, and the control units' registers get the
10 um grid.

Status
------

Release 1.0 froze the RTL at commit f32f383, and layout E passed the whole sign-off from
one ``make signoff`` on a fresh clone (run record Third whole sign-off). Release 1.1
changes the RTL once, at commit 78115f1, for the power baseline's reason: the clock gates
of the Clock gating section, in place of the hold muxes of five register groups. The
outline, the modes and the constraints are those of release 1.0. The release's runs are
in the Release 1.1 runs record.

Release 1.2 keeps release 1.1's RTL and netlist and changes the outline. The core is
derived again from release 1.1's routed cells for 56% (Floorplan), the hold buffers are
cut at their causes (Power, Hold buffers), and the final layout's parasitics come from
the same extraction as sign-off's. The modes and the constraints are unchanged. The
run records Area recovery for release 1.2 and Release 1.2 runs hold the layouts and the
release's sign-off.

Release 1.3 keeps release 1.2's RTL, netlist and outline. It adds the capture mode (Test,
Stuck-at capture) with its constraints, its views and a capture simulation, and changes
the layout of the ring row (Floorplan, Ring row routing). The run records Ring row routing
for release 1.3 and Release 1.3 runs hold the layouts and the release's sign-off. A later
RTL change again needs a reason from a report, a review or a failing test, named in its
commit.

Release 1.4 freezes release 1.3's RTL, which the specification's lock now holds, and adds
the spare cells to the base layout (Floorplan, Spare cells), the last change to the base
flow in this release. The functional change of the release is ECO 1 (Floorplan, ECO 1),
made on the base's routed layout with its own sign-off configuration. The run records
Spare cells for release 1.4, ECO 1 and Release 1.4 runs hold the layouts and the
release's sign-off.

Release 1.5 keeps release 1.4's base and ECO 1's function and lays ECO 1's wiring again by
cut and branch on M2 and M3 (Floorplan, ECO 1), so that it changes four masks of the base.
The base flow does not change. The run records ECO 1 on the lower masks and Release 1.5
runs hold the layouts and the release's sign-off.

Release 1.6 is a new base on all layers. Its RTL carries ECO 1's function and a pacer with
three waiting entries (How a replay runs, Pacer waiting packets), the repair on the global
routes pads only ends under the margin (Power, Hold buffers), and ECO 1's stage has left
the main line (Floorplan, ECO 1). The outline, the modes and the constraints are release
1.5's. The run record Release 1.6 runs holds the layout and the release's sign-off.

Release 1.7 keeps release 1.6's RTL, netlist, constraints and block layout, and adds the
portrait derivative (Portrait outline), built by the same scripts with its own outline
settings and signed off beside the block. The global-route stage's overflow figure is now
taken from a fresh global route of the final placement, since the incremental update after
the repair stores no congestion markers of its own. The run records Portrait outline for
release 1.7 and Clock findings on release 1.6 hold the arrangements tried, the release's
runs and the traces of release 1.6's clock figures.
