Release 1.8 runs
================

Release 1.8 mends six faults of the RTL and lays both outlines out again from the new
netlist with release 1.7's constraints, scripts and settings. The faults and their mends
are below, each with the run that showed it and the run that shows it gone. Every run
named here is in ``make test`` unless it says otherwise.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Run, before and after
   * - Paced packets closer than three cycles left three cycles apart, so line rate could
       not be paced (at PACE_SCALE 0x4000, 64-byte packets 2 ns apart left one every
       three cycles and LATE_COUNT read 4)
     - The gate passed a packet with a non-zero delta only in the cycle that reported the
       departure of the packet ahead, three cycles before it could reach the port, and
       release_ready was cleared after every departure report
     - A packet may pass while one packet waits ahead of it when its delta's whole cycles
       are no more than the words sent since that packet's first word; the newest release
       sum changes only at a late departure (plan, Pacer waiting packets)
     - close_pacing: "packet 4 ... left in cycle 2926, 3 cycles after its release cycle
       2923 (at most 2 ...)"; after, one packet every 2.000 cycles, each at its release
       cycle, LATE_COUNT 0
   * - 14 packet sizes from 121 to 1481 bytes stayed under line rate (176 bytes: 5.000
       cycles a packet against 4.9)
     - The next header could lie up to 203 bytes past the window base when the packet's
       last segment left, beyond the three beats that the header copy could reach
     - The header copy also reads the queue's fourth beat
     - line_rate (64 to 320 bytes, 481 to 9000): "121-byte packets ... 98.90% of 400GbE
       line rate"; after, every size at or above line rate
   * - A packet started early could stop after two words when its next bytes were in a
       block released the cycle before
     - The early start took a third beat as certain whenever two were in the window
     - The early start needs three beats among the window and the two beats landing next
     - late_block: "gap inside packet 22"; after, no gap with block 5 at its set cycles
       or moved either way
   * - An extent pushed while a replay ran could cross after the return to idle and be
       played first by the next replay
     - Nothing told a push for the stopped replay from one for the next
     - Each push and APPLY carries the replay epoch of the last snapshot, and the replay
       side takes it only in the same epoch (plan, Crossings)
     - push_at_stop: "EXT_FREE 255 once idle, so the push outlived its replay"; after,
       EXT_FREE 256 after every stop and the next replay reads only its own blocks
   * - An APPLY that changed the settings of a running replay could start a new one that
       never ended
     - As above, for APPLY
     - As above
     - apply_at_stop: "STATE 1 after the stream ended, so the APPLY started a new replay";
       after, STATE returns to idle in each of 33 offsets
   * - After a one-cycle ahb_hreset_n the snapshot was loaded every second hclk cycle on an
       acknowledge of an earlier request, while the replay side reloaded its registers
     - The reset cleared the free-running request, adding two transitions to its loop
     - ahb_hreset_n alone touches no request and no holding register; requests are cleared
       only while both domains are in reset, as at power-up
     - snapshot_reset: "the PKT_COUNT copy changed twice within 2 hclk cycles"; the unit
       bench (make unit-ctrl): "load at 277.500 ns, 0.400 ns after the replay side
       reloaded"; after, 33,440 loads at 1.6 ns with the closest 10.2 ns after a reload

The sweep sizes of the line-rate runs were chosen from the specification (every size from
64 bytes up to a few hundred, and the large sizes of the plan). The walker's mend was also
tried outside the project on sizes 321 to 700 bytes, where 19 sizes had missed line rate
before it and none after.

Layouts
-------

Both outlines were laid out again from release 1.8's netlist, the block at 8 threads and
the portrait at 6, with release 1.7's constraints, scripts and settings. The block's
layout comes from ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of 3ef8dae
(empty build folder and HOME), which ended SIGNOFF PASS for the block with 28 checks
passed. In that same run the portrait's routed layout reached 56.99% utilization against
the 57% band, and CI's floorplan check failed its placed layout at 56.6% against 56%. The
floorplan stage's own derivation from the new netlist planned 57.1% on release 1.7's
portrait core, since the netlist had grown by 3,117 cells (the header copy's fourth beat
and the pacer's early pass; 47,765 to 50,882 synthesized cells). The portrait's signoff
in that run was stopped, and commit d292ca3 derives the portrait's core again from the
netlist: 848 rows of 3,261 sites, die 180.41 x 233.28 um (42,087 um2, the limit 42,480
um2). The portrait's layout comes from the same steps of ``make signoff`` (synthesis, the
mux simulation, the layout, its checks and the sign-off with --record) on a fresh clone of
d292ca3. Its final DEF (c64f1750...) equals that of a trial at 6 threads run before the
commit. Nothing that the block's stages read changed between the two commits.

The block's first global route has 26 gcell edges over capacity and a fresh route of its
final placement 14, each one track over (release 1.7: 3 and 2). They lie in four groups
in the band above the ring row (near x = 121, 153 to 159, 141 and 45 um), where the
header copy's new fourth-beat inputs and the pacer's new flops add wires. The router
leaves no violation. Two trials were judged at the global route and not taken. On the
RTL before the pacer's last change, routability-driven global placement at 8 threads gave
18 edges in the first route against 14 without it. On the release RTL a placement density
of 0.60 at 4 threads gave 17 edges, against 26 for the release layout at 8 threads and
0.65, with setup at SS down to +9.5 ps at that stage. The thread counts differ, so that
comparison is not clean. The portrait has no edge over capacity in either route.

Capture simulation
------------------

In the portrait's checks at d292ca3 the zero-delay capture simulation failed patterns 0
and 1 of four. Both had loaded u_pacer.queue_rd with 6 and 7, past the last of its five
entries, and 56 and 57 flops of the pacer differed from the RTL (release_last, ds_head,
ds_count, ds_rd, pend_count, late_ready, words_since); patterns 2 and 3 matched. The RTL
reads an unknown entry there, and a branch on it takes one arm in simulation, so its known
values were no reference. Commit 01144ba judges a flop whose RTL value changes once the
index is put back in range as unknown with that reason. On the same results every pattern
then passed, and the gate, flip and late faults of own-capture-bad still failed on the
block's layout.

Before and after
----------------

Sign-off figures in ps unless given otherwise; release 1.7 from its make signoff.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.7
     - Block 1.8
     - Portrait 1.7
     - Portrait 1.8
   * - Synthesized cells
     - 47,765
     - 50,882
     - 47,765
     - 50,882
   * - Setup func400 SS / TT / FF
     - +25.4 / +129.5 / +180.6
     - +27.2 / +130.5 / +177.1
     - +23.7 / +137.0 / +182.1
     - +15.7 / +129.7 / +174.0
   * - Hold, worst FF / SS
     - +4.1 / +35.1
     - +1.3 / +21.8
     - +2.8 / +30.6
     - +4.0 / +19.9
   * - Insertion and skew, SS (own check)
     - 304.0, 62.6
     - 310.7, 55.2
     - 305.7, 56.0
     - 311.0, 46.4
   * - Power, cells' power (mW)
     - 134.5, 36.0
     - 135.5, 37.0
     - 134.1, 35.6
     - 134.8, 36.3
   * - Utilization after routing
     - 55.51%
     - 56.18%
     - 56.24%
     - 55.89%
   * - Hold buffers
     - 1,774
     - 1,484
     - 2,060
     - 1,940
   * - Gcell edges, fresh route (first)
     - 2 (3)
     - 14 (26)
     - 0 (2)
     - 0 (0)
   * - Static IR drop, VDD / VSS
     - 1.48% / 1.44%
     - 1.65% / 1.61%
     - 2.65% / 2.76%
     - 1.76% / 1.83%
   * - Timed mux, replay_clk low SS / FF
     - 378.5 / 386.8
     - 380.6 / 389.7
     - 381.3 / 389.0
     - 379.1 / 388.5
   * - Mutants
     - 28/30, 19/20
     - 28/30, 19/20
     - 28/30, 19/20
     - 28/30, 19/20

From ``signoff run --record`` (block at 3ef8dae, portrait at 01144ba):

.. code-block:: text

   SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS replay_engine_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir drop/VSS 1.8323 % (at most 3), 12.8 mV at u_ring.g_lane[3].u_lane.u_ram_bank1.u_macro (169.854, 189.192)
   port_skew/func400/SS/clk400 0.0092752 ns (at most 0.04) ... 0 of 938 port registers over

The mutant draw of the block's sign-off left three survivors: the push request
synchronizer's second stage, parse_done without p1_valid (both explained in the testbench
notes) and bit 7 of segment 0's offset stuck in the aligner's grid-13 compare. Commit
7cd8db1 adds a section to the pacing run that cuts words there; the sign-off's function
checks alone on that commit caught 29 of 30 and 19 of 20. The whole sign-offs ran the
bench before that section.

Hand-off views
--------------

``make handoff`` for each outline in its own folder, with the three bad-input checks:
every one of the 536,768 endpoint slacks of the four modes agrees within 0.1 ps between
the resolved and the project's constraints, the views alone give hold +1.28 ps at FF and
setup +27.21 ps at SS (block) and +4.03 ps and +15.67 ps (portrait), and the port check
reads every port within 0.40 ps (block) and 0.62 ps (portrait) of the flat slack but
rst_n's setup, which is waived (block up to 52.3 ps above, portrait up to 145.9 ps). Every
bad input failed.

What was not run or not met
---------------------------

- ``signoff run --release`` was not run on either configuration.
- The block's gcell edges over capacity (14, target none) and its FF hold margin of
  +1.3 ps are open.
- Groups of four short paced packets due within a few cycles can leave later than the
  Pacing rule allows (27 of 64 groups in a unit-bench probe); a third of them cannot meet
  the rule as written.
- A probe outside the project saw paced short packets behind runs of zero-length records
  leave 17 cycles after their release cycle with the port free; not traced.
- The walker's bound on where segment 0 can start, behind the grid-13 test, comes from
  reading the RTL, not from a proof.
