Release 1.9 runs
================

Release 1.9 mends four faults of the RTL, derives the block's core again from the larger
netlist and lays both outlines out again with release 1.8's constraints, scripts and
settings. Every run named here is in ``make test`` unless it says otherwise.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Run, before and after
   * - A segment of up to 16 bytes that started 176 to 191 bytes into the walker's window
       left as zero bytes (a 10-byte packet behind eight zero-length records)
     - The aligner's one-hot grid had 22 eight-byte positions (offsets 0 to 175), while
       the planner places a segment anywhere in the three beats
     - 24 grid positions for both segments
     - zero_records 41: "10-byte packet behind 8 zero-length records at 400G: bytes at the
       port differ from the stream"; 38 of 455 cases failed at 32 slots, 36 at 64; after,
       0 of 455 at both
   * - A packet behind three or more zero-length records could have a gap after its first
       word with every byte in the ring
     - Starts checked only the first word or segment against the bytes in reach, while
       zero-length records move the head on faster than the beat queue refills
     - A packet starts, alone or in a pair word, only when its next three words will find
       their bytes one cycle after another, counting the reads already issued
     - zero_records 41: "gap inside packet 2 (62 bytes at stream byte 461, 3 zero-length
       records before it)"; after, no gap
   * - A push or APPLY written right after a STATUS read that showed running could be taken
       by the next replay
     - Requests took the epoch of the snapshot current at the write, which can be newer
       than the one that software read
     - Requests take the epoch that the last read of STATUS returned (plan, Crossings)
     - push_at_stop 21: 32, 37 and 37 pushes kept for the next replay (error, DONE and
       abort stops); apply_at_stop 22: 29 of 251 APPLYs started a replay; after, 0 and 0
   * - Short paced packets close together left one cycle later per packet than the Pacing
       rule allows (1 ns apart: R+2, R+4, R+6 against R+1, R+2, R+3)
     - A packet waiting for the departure report passed the gate at the earliest in the
       report cycle, and no packet could pass in the cycle after a pass
     - A first word that is not due is parked in the output word and tested one port
       cycle earlier, and a second delta register forms the next release sum a cycle
       ahead (plan, Pacer waiting packets)
     - pacing_groups 24: 20 of 64 groups outside the rule at 3, 14 and 40 bytes; after,
       0. The unit bench's pacequads: 26, 26, 26 and 4 groups before, 0 after

The tests are written from the specification, and each was seen to fail on release
1.8's RTL (commit 7d2724b). The clock-gate unit bench's reference of the delta queue and its scan run
were changed for the new pacer (testbench notes of tests/unit/gates). The pacer proof
counts a parked output word as not passed; it passes in 66 s and the bad MAC stage still
fails it at step 4.

Layouts
-------

On release 1.2's block core the new netlist placed at 56.27% at 4 threads, over the 56%
that CI's floorplan check allows a placed layout, and the floorplan stage planned 56.9%
after routing. The core was derived again (plan, Core and die): 656 rows of 4,255 sites,
the width held to the die goal. On it the placed layout read 55.27% with func400 at -36.4
ps after placement, against -95.4 ps on the old core. The portrait placed at 55.87% on its
own core and keeps it.

Both layouts come from ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of e8babb7
(empty build folder and HOME), the block at 8 threads and the portrait at 6, which took
2 hours in all. Both ended SIGNOFF PASS with every own check passing.

.. code-block:: text

   SIGNOFF PASS replay_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS replay_engine_portrait: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   goals die_area_um2 42473 (at most 42480)
   PASS utilization: 55.75% (target 56%, band 55% to 57%)
   PASS utilization: 56.23% (target 56%, band 55% to 57%)

The block's first global route has 15 gcell edges over capacity and a fresh route of its
final placement 6 (release 1.8: 26 and 14); the portrait's has none and 2. Their places
were not traced. The router leaves no violation in either.

Before and after
----------------

Sign-off figures in ps unless given otherwise; release 1.8 from its make signoff.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block 1.8
     - Block 1.9
     - Portrait 1.8
     - Portrait 1.9
   * - Synthesized cells
     - 50,882
     - 51,274
     - 50,882
     - 51,274
   * - Die (um2)
     - 41,735
     - 42,473
     - 42,087
     - 42,087
   * - Setup func400 SS / TT / FF
     - +27.2 / +130.5 / +177.1
     - +23.5 / +120.0 / +165.4
     - +15.7 / +129.7 / +174.0
     - +14.5 / +119.5 / +163.6
   * - Hold, worst FF / SS
     - +1.3 / +21.8
     - +4.9 / +32.4
     - +4.0 / +19.9
     - +7.7 / +30.0
   * - Insertion and skew, SS (own check)
     - 310.7, 55.2
     - 318.2, 64.3
     - 311.0, 46.4
     - 310.9, 55.3
   * - Power, cells' power (mW)
     - 135.5, 37.0
     - 135.8, 37.4
     - 134.8, 36.3
     - 135.2, 36.8
   * - Utilization after routing
     - 56.18%
     - 55.75%
     - 55.89%
     - 56.23%
   * - Hold buffers
     - 1,484
     - 1,663
     - 1,940
     - 1,529
   * - Gcell edges, fresh route (first)
     - 14 (26)
     - 6 (15)
     - 0 (0)
     - 2 (0)
   * - Static IR drop, VDD / VSS
     - 1.65% / 1.61%
     - 1.51% / 1.35%
     - 1.76% / 1.83%
     - 1.77% / 1.83%
   * - Timed mux, replay_clk low SS / FF
     - 380.6 / 389.7
     - 378.0 / 387.3
     - 379.1 / 388.5
     - 379.6 / 389.3
   * - Mutants
     - 28/30, 19/20
     - 29/30, 19/20
     - 28/30, 19/20
     - 29/30, 19/20

Hand-off views
--------------

``make handoff`` in the same clone, with the three bad-input checks for each outline:
every one of the 538,688 endpoint slacks of the four modes agrees within 0.1 ps between
the resolved and the project's constraints, the views alone give hold +5.01 ps at FF and
setup +22.59 ps at SS (block) and +7.68 ps and +14.27 ps (portrait), and the port check
reads every port within 0.67 ps (block) and 0.55 ps (portrait) of the flat slack but
rst_n's setup, which is waived (block up to 53.7 ps above, portrait up to 142.2 ps).
Every bad input failed.

What was not run or not met
---------------------------

- ``signoff run --release`` was not run on either configuration.
- Gcell edges over capacity remain (block 6, portrait 2, target none).
- No run holds paced packets behind zero-length records to the Pacing rule's allowance
  of two cycles a record.
- The walker's look-ahead covers a packet's next three words; later words and the early
  start's fourth word rest on the read throttle and on sweeps, not on a proof.
- The pacer's delta queue bound of ten is checked by the unit bench's assertion only.
