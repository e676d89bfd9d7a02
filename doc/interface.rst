Replay engine interface
=======================

The replay engine plays one 400GbE port's recorded traffic. Software pushes a list of
extents into the engine, sets the pacing scale and the rate, and enables it. The engine
reads the stream in 512-byte blocks over its AXI4 read port, puts the blocks back in
order, splits the capture records out of the byte stream and sends each packet on the
320-bit MAC client bus at the time that its timestamp gives. This page gives everything
that is seen at the ports and in the registers. The Replay engine plan gives the
implementation.

The engine has three clock domains. The replay domain runs on the output of the rate
mux (clk400 or clk200) and contains everything but the registers. The hclk domain holds
the AHB-Lite slave and its registers. The mux's own flops run on clk400 and clk200.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Values
     - Meaning
   * - RING_SLOTS
     - 32 or 64
     - Ring slots. A slot holds 32768 / RING_SLOTS bytes, that is 1 or 2 blocks.
   * - ID_WIDTH
     - log2(RING_SLOTS)
     - Width of axi_arid and axi_rid.

The released design uses RING_SLOTS = 32, so a slot holds two blocks, axi_arid and
axi_rid are 5 bits wide and INFO.RING_SLOTS reads 32. A build with RING_SLOTS = 64 has
one-block slots and 6-bit IDs and is otherwise the same at the ports and registers. Only
the 32-slot build is laid out and signed off.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - clk400
     - in
     - 1
     - 1.25 GHz source of the replay clock at 400G.
   * - clk200
     - in
     - 1
     - 625 MHz source of the replay clock at 200G.
   * - hclk
     - in
     - 1
     - 200 MHz AHB clock, asynchronous to clk400 and clk200.
   * - scan_clk
     - in
     - 1
     - 100 MHz shift clock, used only when test_mode is high.
   * - rst_n
     - in
     - 1
     - Replay domain and rate mux reset, active low, asserted asynchronously.
   * - test_mode
     - in
     - 1
     - Selects scan_clk for every clock domain. Held low in functional use.
   * - scan_en
     - in
     - 1
     - Shift enable of the scan chains. It also opens every register clock gate, so that
       every scan flop shifts. Held low in functional use.
   * - scan_in
     - in
     - 16
     - Scan chain inputs. Chain 4 holds the hclk domain's flops, and the other chains the
       replay domain's.
   * - scan_out
     - out
     - 16
     - Scan chain outputs.
   * - replay_clk
     - out
     - 1
     - The replay clock as the engine's registers see it (after the rate mux and the
       test mux). The AXI bridge and the MAC client interface run on this clock.

AXI4 read master (west edge, replay_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - axi_arvalid
     - out
     - 1
     - Read address valid.
   * - axi_arready
     - in
     - 1
     - Read address ready.
   * - axi_araddr
     - out
     - 40
     - Byte address of a 512-byte block, bits 8:0 zero.
   * - axi_arid
     - out
     - ID_WIDTH
     - Ring slot of the read.
   * - axi_arlen
     - out
     - 8
     - Always 7 while axi_arvalid is high (eight 64-byte beats).
   * - axi_arcache
     - out
     - 4
     - AXI_ATTR.ARCACHE.
   * - axi_arprot
     - out
     - 3
     - AXI_ATTR.ARPROT.
   * - axi_rvalid
     - in
     - 1
     - Read data valid.
   * - axi_rready
     - out
     - 1
     - Read data ready.
   * - axi_rdata
     - in
     - 512
     - Read data. Byte i of a beat is bits 8i+7:8i.
   * - axi_rid
     - in
     - ID_WIDTH
     - Read ID.
   * - axi_rresp
     - in
     - 2
     - Read response. Any value other than OKAY (0) or EXOKAY (1) marks the block bad.
   * - axi_rlast
     - in
     - 1
     - Last beat of a burst. The engine counts beats itself and does not use it.

ARSIZE is 6 (64-byte beats) and ARBURST is INCR for every read. They are not ports and
the bridge must tie them. While axi_arvalid is low, axi_araddr, axi_arid and axi_arlen
are zero.

MAC client transmit (east edge, replay_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - mac_tx_valid
     - out
     - 1
     - The word on the bus is valid.
   * - mac_tx_ready
     - in
     - 1
     - The MAC takes the word in this cycle.
   * - mac_tx_data
     - out
     - 320
     - Two 20-byte segments. Segment s byte j is bits 160s+8j+7:160s+8j.
   * - mac_tx_seg_valid
     - out
     - 2
     - Segment s carries packet bytes.
   * - mac_tx_sop
     - out
     - 2
     - Segment s holds the first byte of a packet.
   * - mac_tx_eop
     - out
     - 2
     - Segment s holds the last byte of a packet.
   * - mac_tx_empty
     - out
     - 10
     - Bits 5s+4:5s give the unused bytes at the end of segment s (0 to 19) when its
       eop is set, and are zero otherwise.
   * - mac_tx_error
     - out
     - 2
     - With eop, the packet ending in segment s is aborted.

AHB-Lite slave and interrupt (north edge, hclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ahb_hreset_n
     - in
     - 1
     - Synchronous reset of the hclk domain, active low.
   * - ahb_hsel
     - in
     - 1
     - Slave select.
   * - ahb_haddr
     - in
     - 12
     - Byte address.
   * - ahb_htrans
     - in
     - 2
     - Transfer type. NONSEQ and SEQ start a transfer.
   * - ahb_hwrite
     - in
     - 1
     - Write.
   * - ahb_hsize
     - in
     - 3
     - Transfer size. Only word transfers (2) are supported.
   * - ahb_hwdata
     - in
     - 32
     - Write data, in the data phase.
   * - ahb_hready
     - in
     - 1
     - The previous transfer on the bus has ended.
   * - ahb_hreadyout
     - out
     - 1
     - Always high. The slave has no wait states.
   * - ahb_hrdata
     - out
     - 32
     - Read data, in the data phase.
   * - ahb_hresp
     - out
     - 1
     - Always OKAY (0).
   * - irq
     - out
     - 1
     - Level interrupt, high while IRQ_STATUS and IRQ_ENABLE share a set bit.

A transfer is taken when ahb_hsel, ahb_hready and ahb_htrans[1] are high at a rising
edge of hclk. Byte and halfword transfers are taken as word transfers to the word that
holds the address, and a write stores all 32 bits of ahb_hwdata. Reads of an
address that is not in the register map return zero, and writes to it are ignored.

Registers
---------

All registers are 32 bits wide. Unlisted bits read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - INFO
     - RO
     - see fields
     - 7:0 RING_SLOTS, 15:8 version (Layout revisions)
   * - 0x004
     - CTRL
     - RW
     - 0
     - 0 ENABLE, 1 RATE (0 for 400G on clk400, 1 for 200G on clk200), 31 APPLY (write 1
       to send the settings, reads 0)
   * - 0x008
     - STATUS
     - RO
     - 0
     - 1:0 STATE (0 idle, 1 running, 2 stopping), 2 ACTIVE_RATE, 3 APPLY_BUSY,
       4 PUSH_BUSY, 5 RATE_REFUSED, 6 REPLAY_RESET
   * - 0x00C
     - PACE_SCALE
     - RW
     - 0
     - 15:0 replay clocks per ns, unsigned with 14 fraction bits. Zero turns pacing off.
   * - 0x010
     - PACE_SLACK
     - RW
     - 256
     - 15:0 cycles that a packet may leave late and keep the schedule
   * - 0x014
     - MAX_CAPLEN
     - RW
     - 9600
     - 13:0 longest captured length that is accepted
   * - 0x018
     - AXI_ATTR
     - RW
     - 0x3
     - 3:0 ARCACHE, 6:4 ARPROT
   * - 0x020
     - EXT_LO
     - RW
     - 0
     - 31:0 extent bits 31:0
   * - 0x024
     - EXT_HI
     - RW
     - 0
     - 31:0 extent bits 63:32. A write pushes {EXT_HI, EXT_LO} into the extent queue.
   * - 0x028
     - EXT_FREE
     - RO
     - 256
     - 8:0 free entries in the extent queue
   * - 0x030
     - IRQ_STATUS
     - W1C
     - 0
     - 0 DONE, 1 ERROR, 2 PUSH_LOST
   * - 0x034
     - IRQ_ENABLE
     - RW
     - 0
     - 2:0 enables for the IRQ_STATUS bits
   * - 0x038
     - ERR_CAUSE
     - RO
     - 0
     - 0 LENGTH, 1 RESPONSE, 2 TRUNCATED
   * - 0x040
     - PKT_COUNT
     - RO
     - 0
     - 31:0 packets sent in this replay (aborted ones included)
   * - 0x044
     - ZERO_COUNT
     - RO
     - 0
     - 15:0 records with a captured length of zero, skipped in this replay
   * - 0x048
     - LATE_COUNT
     - RO
     - 0
     - 15:0 packets that left more than PACE_SLACK cycles after their release time

CTRL, PACE_SCALE, PACE_SLACK, MAX_CAPLEN and AXI_ATTR are held in the hclk domain and have
no effect until CTRL.APPLY is written. STATUS.STATE, STATUS.ACTIVE_RATE, EXT_FREE,
ERR_CAUSE and the counters are a snapshot of the replay domain that is renewed
continuously, about every 12 hclk cycles, so a value read can be that many cycles old.
STATUS.APPLY_BUSY, PUSH_BUSY, RATE_REFUSED and REPLAY_RESET are current values of the hclk
side. All three counters are cleared when a replay
starts, and ERR_CAUSE is too. PKT_COUNT wraps. How ZERO_COUNT and LATE_COUNT end depends
on the layout, as the next section says.

Layout revisions
----------------

Release 1.4 has two layouts of one placement. The base layout is the frozen design, and
ECO 1 changes its metal only. Release 1.5 keeps both behaviours; its ECO 1 layout changes
fewer masks of the same base and reads as release 1.4's. Release 1.6 is a new layout on
all masks whose RTL carries ECO 1's behaviour, so it reads as the ECO 1 layout in every
row below. Release 1.7 keeps release 1.6's RTL. Releases 1.8 and 1.9 change the RTL
where it did not meet this specification, so they read versions 3 and 4. Software tells
the behaviours apart by INFO's version field, which names the behaviour, not the layout:
release 1.5's ECO 1 layout, release 1.6 and release 1.7 all read version 2 and act alike
at every port.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Base layout of releases 1.4 and 1.5 (version 1)
     - ECO 1 layout, releases 1.6 and 1.7 (version 2)
     - Release 1.8 (version 3)
     - Release 1.9 (version 4)
   * - INFO bits 15:8
     - 0x01
     - 0x02
     - 0x03
     - 0x04
   * - ZERO_COUNT, LATE_COUNT
     - wrap from 0xFFFF to 0
     - stop at 0xFFFF until the next replay start clears them
     - as version 2
     - as version 2
   * - PKT_COUNT
     - wraps
     - wraps
     - wraps
     - wraps
   * - Paced packets closer than three cycles
     - leave at least three cycles apart
     - as version 1
     - leave at their release cycle, or up to two cycles later (Pacing)
     - as version 3
   * - Packets of some sizes between 121 and 1481 bytes
     - under line rate
     - as version 1
     - at line rate
     - at line rate
   * - A packet that starts while its next block's beats are still on their way
     - can have a gap
     - as version 1
     - no gap
     - no gap
   * - An APPLY or push written for a replay that ends before it crosses
     - can start or feed the next replay
     - as version 1
     - has no effect, a push sets PUSH_LOST (Extents, Replay control)
     - as version 3
   * - A one-cycle ahb_hreset_n during a crossing
     - can leave the snapshot loaded while its data changes
     - as version 1
     - leaves every handshake running
     - as version 3
   * - Groups of one-word paced packets due within a few cycles
     - leave at least three cycles apart
     - as version 1
     - can leave one cycle later per packet than the Pacing rule allows
     - within the Pacing rule
   * - A packet of up to 16 bytes whose bytes start 176 to 191 bytes into the walker's
       window, behind zero-length records
     - sent as zero bytes
     - as version 1
     - as version 1
     - sent with its bytes
   * - A packet behind three or more zero-length records, its bytes in the ring
     - can have a gap after its first word
     - as version 1
     - as version 1
     - no gap
   * - A push or APPLY written after a read of STATUS that showed a replay running, when
       the snapshot turns idle before the write
     - can start or feed the next replay
     - as version 1
     - as version 1
     - belongs to the replay that the read showed (Extents)

At line rate with 64-byte packets (625 Mpps), LATE_COUNT can wrap in about 105 us, so on
the base layout software that polls every millisecond cannot tell a clean replay from one
with 65,536 late packets. On the ECO 1 layout a reading of 0xFFFF means at least 65,535
events. A counter that stops still counts nothing else: the record is skipped and the
packet is sent exactly as on the base layout. A replay start clears both counters in the
same cycle as before, whatever their value.

Extents
-------

An extent names a run of consecutive 512-byte blocks in the staging memory. The stream
is the concatenation of the extents' blocks in the order in which they were pushed,
starting at byte 0 of the first block.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 30:0
     - BLOCK
     - Address bits 39:9 of the first block.
   * - 47:32
     - COUNT_M1
     - Number of blocks minus one (1 to 65536 blocks).
   * - 56:48
     - LAST_M1
     - With EOS, the number of stream bytes in the extent's last block minus one.
   * - 63
     - EOS
     - The stream ends in this extent's last block.

Bits 31 and 62:57 are reserved and ignored. Block addresses wrap at 2^40. The stream
ends at byte LAST_M1 of the last block of the EOS extent. Extents that are pushed behind
the EOS extent are discarded when the replay stops.

A push is taken in the idle and running states. A push that finds the queue full, or
that arrives while the engine is stopping, is dropped and sets IRQ_STATUS.PUSH_LOST. A
write to EXT_HI while STATUS.PUSH_BUSY is high is also dropped and sets PUSH_LOST.
A push belongs to the replay that the last read of STATUS before the write to EXT_HI
showed, the running one if STATE read running or stopping and the next one if it read
idle. Reads of other registers, EXT_FREE among them, do not count. Until STATUS is read
after power-up or a replay reset, a push belongs to the next replay. A push that reaches
the replay domain after its replay has returned to idle is dropped and sets PUSH_LOST, so
it never reaches the next replay.
PUSH_BUSY is high from the write to EXT_HI until the replay domain has taken the entry,
which is at most 10 hclk cycles when the replay clock runs. The extent queue holds 256
entries.

Capture records
---------------

The stream is a sequence of capture records with no padding between them. A record is
a 16-byte header and then the packet's bytes. Multi-byte fields are little-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 7:0
     - TIMESTAMP
     - Capture time in ns.
   * - 11:8
     - CAPLEN
     - Bytes of the packet in the record.
   * - 15:12
     - WIRELEN
     - Length of the packet on the wire when it was captured.

A record may straddle any block, slot or extent boundary.

The walker checks each header in this order:

1. If the header runs past the end of the stream, the replay stops with
   ERR_CAUSE.TRUNCATED.
2. If a byte of the header lies in a bad block, the replay stops with
   ERR_CAUSE.RESPONSE, whatever the header's fields hold.
3. If CAPLEN is zero, the record is skipped and ZERO_COUNT is incremented. Its timestamp
   is not used for pacing.
4. If CAPLEN is above WIRELEN or above MAX_CAPLEN, the replay stops with
   ERR_CAUSE.LENGTH.
5. If the packet runs past the end of the stream, the replay stops with
   ERR_CAUSE.TRUNCATED.
6. If the packet's first byte lies in a bad block, the replay stops with
   ERR_CAUSE.RESPONSE and nothing of the packet is sent. If a later byte does, the
   packet is sent up to that point and ended as described under "The MAC client side".

A stream that ends exactly at the end of a record finishes normally. Bytes of the
stream's last block after the end byte are never looked at.

The AXI read side
-----------------

Each ring slot is given to the issuer as a credit. The issuer takes slots in order
0, 1, ... RING_SLOTS-1, 0, ... and for each slot reads the next 32768 / RING_SLOTS bytes of
the stream, as one or two 512-byte reads (ARLEN 7) that both carry ARID = slot. When the
stream ends inside a slot of two blocks, only the first read is made. The issuer never
has more than RING_SLOTS slots outstanding, and a slot's credit returns when the walker
has read the slot's last block out of the ring.

Read data may return in any order across IDs and may interleave beats of different IDs.
Beats of one ID return in the order of the reads, as AXI4 requires. A beat whose ID has
no outstanding read is taken and dropped. In the stopping state every outstanding read is
still taken to its last beat, and its data is dropped. axi_rready falls in the cycle
after either ring bank has fewer than two of its four write places free (the write
register and three queue entries, counting the beat just taken). While the walker reads
at its full rate it reads the two banks alternately, so each bank can take a write at
least every other cycle. Beats that alternate banks, as the beats of one ID do, are then
never held back, but a run of interleaved beats that all fall in one bank is throttled to
that rate. A block whose eight beats include one with an error response is marked bad.

The MAC client side
-------------------

A word is transferred in each cycle in which mac_tx_valid and mac_tx_ready are both
high. While mac_tx_valid is high and mac_tx_ready is low, every mac_tx_ output holds its
value. While mac_tx_valid is low, every other mac_tx_ output is zero.

Each packet starts at a segment boundary, and its segments are consecutive, with no idle
segment between its first and its last. Segment 0 of a word comes before segment 1 in
the stream. A word may hold the end of one packet in segment 0 and the start of the
next in segment 1. A valid word always has seg_valid[0] set, and seg_valid[1] only
with seg_valid[0]. Bytes after the last byte of a packet in its eop segment are zero, and
so is the data of a segment whose seg_valid is clear.

mac_tx_valid stays high from a packet's first segment to its last in every cycle in
which mac_tx_ready is high, so no packet has a gap. To keep that rule, the walker starts a
packet only when all of its bytes have been released from the ring. A packet is therefore
never cut short by a late staging read.

A packet is aborted in two cases: a block that holds its bytes is bad, or software
clears ENABLE while it is being sent. The walker then ends the packet on the next segment
that it sends, with eop and error set. For a bad block this is the segment that would
hold the first byte of the bad block. The data and empty field of that segment are not
specified. Every aborted packet counts in PKT_COUNT. Packets that the walker had already
completed before an error or abort stop are sent in full, without pacing.

Pacing
------

Pacing is off while PACE_SCALE is zero, and every packet is due as soon as it is ready.
Each packet n has a release time R(n) in replay cycles, kept with 14 fraction bits. Let
T(n) be the cycle in which its first segment is transferred and S the PACE_SCALE value
divided by 2^14.

* The first packet of a replay, and every packet sent while PACE_SCALE is zero, is due at
  once: R(n) = T(n). A packet sent while pacing is off is therefore the base of the next
  packet's release time when pacing is turned on.
* The delta D(n) is TIMESTAMP(n) minus TIMESTAMP(n-1) over the records that are sent,
  taken as zero when it is negative and as 2^32 - 1 when it is larger.
* If T(n-1) is more than PACE_SLACK cycles after the integer part of R(n-1), the
  packet left late. Then R(n) = T(n-1) + D(n) x S. Otherwise R(n) = R(n-1) + D(n) x S.
* LATE_COUNT counts every packet that left late in this sense, the last packet of a
  replay included. It stays zero while pacing is off. A packet that passes the pacing
  gate after an error or abort stop is not counted, while packets that passed it before
  the stop keep their deadlines.
* Packet n is not transferred before the cycle given by the integer part of R(n). When
  its bytes wait in the ring and mac_tx_ready is high, it is transferred in that cycle, or
  up to two cycles later when packet n-1 left fewer than three cycles before it. If
  packet n-1 is still being transferred in the cycle R(n), or the packets before it hold
  the port then, packet n is transferred within three cycles after the last word of
  packet n-1.
* The walker skips one zero-length record every two cycles, so either bound grows by two
  cycles for each zero-length record between packet n-1 and packet n.
* When packets come faster than the walker, packet n may instead be transferred up to
  three cycles after the later of T(m) + 2 and E(m) + 1, plus the walker's cycles for the
  records between packets m and n: for each, the most of two cycles, its packet's words
  and 1.5 cycles for every 64 bytes of the record (header included), and two cycles for a
  zero-length record. E(m) is the cycle of packet m's last word, and m is the last packet
  before n that was transferred within the other bounds.

When packet n is not due, a word that holds the end of packet n-1 in segment 0 is sent
with segment 1 idle, so that the pacing hold never delays the end of a packet.

The walker computes D(n) x S when it parses packet n's header, which can be up to 16
packets ahead of the port. A new PACE_SCALE that is applied while running therefore
applies to the packets whose headers are parsed after the APPLY reaches the replay
domain. A packet passes the pacing gate when it is due and its first word moves towards
the port, and it takes the PACE_SLACK then in force for LATE_COUNT. A packet close behind
the one before can pass while that one still waits for the port. If that one then leaves
late, the packet's release time follows from that departure as above. A new PACE_SLACK applies to the
packets that pass the gate after the APPLY reaches the replay domain. At most three
packets can be past the gate and not yet transferred at that time, and they keep the
slack in force when they passed it, so from the fourth packet transferred after the APPLY
on, every packet is judged with the new slack.

Replay control
--------------

The replay domain is in one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - idle
     - Nothing is issued or sent. The ring, the credits, the pointers and the walker are
       clear.
   * - running
     - Reads are issued for each free slot, and records are parsed and sent.
   * - stopping
     - No read is issued. Outstanding reads are accepted and their data discarded, and
       an open packet is ended as described above.

A replay starts when an APPLY with ENABLE set reaches the replay domain in the idle state
and belongs to the next replay. An APPLY belongs to a replay as a push does (Extents), by
the last read of STATUS before the write to CTRL. One written after STATUS read running or
stopping, and that arrives after that replay has returned to idle, has no effect. It starts nothing, changes no setting, and sets
RATE_REFUSED if it asks for another rate, so an APPLY that changes the settings of a
running replay can never start the next one.
It moves to stopping when the last word of the stream has been transferred (the done
case), when a header check or a bad block stops it (the error case), or when an APPLY
with ENABLE clear arrives (the abort case). In the done case IRQ_STATUS.DONE is set, and
in the error case IRQ_STATUS.ERROR is set with the cause in ERR_CAUSE. When the stream's
last record holds a packet, the done case begins in the third replay clock cycle after the
one in which the last word is transferred, the cycle in which LATE_COUNT counts a late
packet whose first segment is in that word, and DONE reaches STATUS and IRQ_STATUS with the
first status snapshot taken from that cycle on. The engine returns
to idle once no read is outstanding and no packet is open, and it then clears the ring,
the credits, the pointers and the extent queue. The replay domain's own copy of ENABLE is
cleared when the engine leaves the running state, so a new replay needs a new APPLY.

APPLY and the rate change
~~~~~~~~~~~~~~~~~~~~~~~~~

An APPLY moves CTRL.ENABLE, CTRL.RATE, PACE_SCALE, PACE_SLACK, MAX_CAPLEN and AXI_ATTR
into the replay domain as one set. It takes the values that the registers hold in the
cycle of the write to CTRL, with ENABLE and RATE from that write. STATUS.APPLY_BUSY is high until the replay domain has
taken it, at most 10 hclk cycles when the replay clock runs. An APPLY written while
APPLY_BUSY is high is ignored, but the write still sets CTRL.ENABLE and CTRL.RATE.

The replay domain takes a rate change only in the idle state. An APPLY that asks for a
new rate in any other state leaves the rate as it is, takes the other settings and sets
STATUS.RATE_REFUSED, which the next APPLY clears. An accepted rate change switches the
replay clock through the glitch-free mux. The replay clock stops low for at most 4 cycles
of the old clock and 4 of the new one, and then runs at the new rate, with no pulse
shorter than 400 ps in between. STATUS.ACTIVE_RATE gives the rate in use. An APPLY with a
new rate and ENABLE set starts the replay on the new clock.

Interrupts
~~~~~~~~~~

IRQ_STATUS bits are set by their event and cleared by writing 1. A DONE or ERROR event
that happens while ahb_hreset_n is asserted is not lost: its bit is set by the first
status snapshot after the reset ends. irq is high while
(IRQ_STATUS & IRQ_ENABLE) is not zero, and follows a change of either within two hclk
cycles.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - rst_n
     - The replay domain and the rate mux. The rate returns to 400G.
     - 40 ns low
   * - ahb_hreset_n
     - The hclk domain. The running replay and its settings are unchanged, and a
       transfer in flight in a crossing completes.
     - 1 hclk cycle, released synchronously to hclk

rst_n clears both mux enables asynchronously, and each clock gate finishes the pulse in
flight. A clk400 or clk200 rising edge that reaches its gate before the cleared enable
does, up to about 0.28 ns after rst_n falls at the slow corner, still passes as one full
pulse. replay_clk can therefore rise once, within about 0.6 ns of the fall of rst_n, and
then stays low until the replay domain leaves reset. In a simulation without cell delays
that pulse starts in the same time step as the fall of rst_n, and no other rise is
allowed. An edge that meets the falling enable inside the gate latch's setup and hold
window can leave a shorter pulse in the same 0.6 ns. The same fall of rst_n asserts every
replay reset asynchronously, so whatever such a pulse clocks is cleared or written again
before the replay domain leaves reset.

While rst_n is low and until the replay domain leaves reset, axi_arvalid, axi_rready
and mac_tx_valid are held low, so no AXI or MAC transfer is accepted. The other AXI and
MAC outputs are not specified during that time. An APPLY that is in flight when the
replay domain leaves reset is taken then, so the rate can change right after the reset.
After rst_n rises the clk400 enable rises through the mux handshake, and the replay
domain leaves reset within 40 ns. The AXI bridge and the MAC interface share rst_n, so no
transfer spans a replay reset. The 40 ns covers the last clk200 pulse, the mux handshake
and the hclk domain's view of the reset (three hclk cycles).

ahb_hreset_n is the hclk domain's synchronous reset. An AHB transfer in the first cycle
after it ends is served as usual. While it is low ahb_hreadyout is high and no transfer
is taken. Either reset can be used alone, but at power-up ahb_hreset_n must be low for at
least three hclk cycles while rst_n is low, since only the two together clear the
crossings' requests.

Crossings while one side is in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - hclk domain in reset
     - Replay domain in reset
   * - APPLY
     - An APPLY in flight is taken, and STATUS.APPLY_BUSY reads high again after the
       reset until it has been. The replay domain never takes a mix of old and new
       settings.
     - An APPLY in flight is taken after the reset ends as one written for the next
       replay. STATUS.APPLY_BUSY stays high.
   * - Extent push
     - As for APPLY.
     - A push in flight is taken after the reset ends as one written for the next
       replay.
   * - Status snapshot
     - The registers return to their reset values and the next snapshot refills them.
       The handshake runs on, so every snapshot is loaded only after its acknowledge. A
       push or APPLY written after a read of STATUS in that time belongs to the replay
       that the last snapshot before the reset showed.
     - STATUS.REPLAY_RESET is set and no DONE or ERROR event is raised by the reset. The
       other snapshot fields keep their last values until the first snapshot after the
       reset, and APPLY_BUSY and PUSH_BUSY stay high while a transfer waits. A push or
       APPLY written after the reset is for the next replay, whichever read of STATUS
       came before it, one ahead of that first snapshot included.

No AHB transfer waits for the replay domain, in reset or not.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Walker read and ingest write in one ring bank in the same cycle
     - The read is served. The write waits in the bank's write queue. axi_rready falls
       once fewer than two of the bank's four write places are free.
   * - Extent push and issuer read of the extent queue in the same cycle
     - The issuer's read is served and the push is written in the next free cycle.
   * - Credit return and block completion on one slot in the same cycle
     - Both take effect. A slot's credit returns only after its blocks were read, and a
       completion can only be for an outstanding read, so they never concern the same
       lap of a slot.
   * - APPLY while running
     - MAX_CAPLEN and AXI_ATTR take effect at once, and the pacing settings as the
       Pacing section gives. A rate change is refused. ENABLE clear aborts the replay.
   * - APPLY while stopping
     - The settings are taken, a new rate is refused, and no replay starts, whatever
       ENABLE holds.
   * - Write to EXT_HI while PUSH_BUSY, or a push to a full queue
     - The push is dropped and PUSH_LOST is set.
   * - Write to IRQ_STATUS in the cycle of a new event
     - The event's bit is set, whatever was written to it.
   * - APPLY and ahb_hreset_n in the same cycle
     - The APPLY is lost.
   * - Snapshot turning idle between a read of STATUS that showed running or stopping
       and a push or APPLY written after it
     - The push or APPLY belongs to the replay that the read showed.
   * - APPLY or push written for a replay that has returned to idle before it arrives
     - It has no effect. A push is dropped and sets PUSH_LOST. An APPLY starts nothing
       and changes no setting.
