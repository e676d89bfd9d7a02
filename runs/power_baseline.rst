Power baseline of release 1.0
=============================

These figures describe the release 1.0 layout (commit 9d0de62) as the sign-off run of the
release's clean build measured it, before any RTL change. That run draws 153.5 mW on the
workload (``+test=workload``, mode func400, TT corner). Cell figures come from the
sign-off's per-instance power table (``build/signoff/full/power``), whose activity was
recorded on the final netlist over the same workload run. Register load rates come from the
RTL bench at commit dabfacd, whose RTL, bench and models are those of 9d0de62.

Totals and the macro figure
---------------------------

The per-instance table sums to 86.5 mW, and the macros in it draw 31.5 mW. The sign-off's
``macro_power_mw`` is 98.5 mW because the sign-off adds the power that the limits file
states for the macros (``power.macro_mw``: 8.0 mW for each of the eight ring macros and
3.0 mW for the extent queue, 67.0 mW in all) to what their Liberty views give. The report
says as much in its power notes ("the power of fakeram_256x64, fakeram_256x128 is only what
Liberty and power.macro_mw state"), and 98.476 - 31.476 is exactly 67.000.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - mW
   * - power_mw
     - 153.49
   * - macro_power_mw (Liberty 31.48 and stated 67.00)
     - 98.48
   * - cells (power_mw - macro_power_mw)
     - 55.02
   * - sequential_power_mw
     - 28.89
   * - combinational_power_mw (logic and repair buffers)
     - 15.52
   * - clock_power_mw
     - 10.61
   * - leakage_power_mw (cells and macros)
     - 1.22

Power by group
--------------

``python3 scripts/power_groups.py build/signoff/full/power/instances.tsv`` (mW, TT,
func400). The clock network is the clock tree buffers, the clock port buffers, the two
clock gates of the rate mux and the cells of the RTL's clock wrappers. It comes to
10.603 mW against the sign-off's 10.608 mW, and the registers match its sequential figure.

.. code-block:: text

   group                 count  internal switching   leakage     total
   clock tree buffers      379     3.852     6.713     0.016    10.581
   clock port buffers        3     0.005     0.006     0.000     0.011
   clock gates               2     0.002     0.000     0.000     0.002
   clock wrapper cells       7     0.006     0.003     0.000     0.009
   registers             15821    26.007     2.881     0.004    28.892
   combinational         42534     2.662     3.595     0.019     6.276
   macros                    9    30.144     0.171     1.160    31.476
   hold buffers           4671     0.696     0.276     0.001     0.972
   rebuffer               7794     0.792     6.557     0.018     7.367
   split                     0     0.000     0.000     0.000     0.000
   gate_sizing               0     0.000     0.000     0.000     0.000
   wire                      0     0.000     0.000     0.000     0.000
   max_*                     0     0.000     0.000     0.000     0.000
   load_slew                56     0.018     0.104     0.000     0.121
   remap                   250     0.021     0.060     0.001     0.082
   input port buffers      554     0.117     0.263     0.000     0.380
   output port buffers     437     0.094     0.231     0.000     0.325
   physical cells       612388     0.000     0.000     0.000     0.000
   all                   72517    64.415    20.861     1.219    86.494

By module, from the first part of the instance name. Cells that synthesis left unnamed
(``_N_``) and the buffers that the layout tools named carry no module.

.. code-block:: text

   module                   count  internal switching   leakage     total
   u_ring                    4791    34.449     0.855     1.032    36.337
   (layout tools)           14144     5.594    14.209     0.036    19.839
   u_walker                  4461     7.974     1.522     0.001     9.497
   u_pacer                   3817     6.150     0.290     0.001     6.441
   (synthesized, unnamed)   42524     2.662     3.595     0.019     6.276
   u_issuer                   328     3.822     0.003     0.129     3.954
   u_mac_out                  682     1.418     0.157     0.000     1.575
   u_ingest                   759     1.300     0.223     0.000     1.523
   u_slot_tracker             330     0.494     0.001     0.000     0.495
   u_replay_ctrl              291     0.430     0.001     0.000     0.431
   u_ctrl_fsm                 214     0.052     0.000     0.000     0.052

The register part is internal power almost entirely, that is, the clock pins of the
flops. Every flop of the replay clock costs about 1.5 uW whether it loads or not, and a
flop that loads every cycle costs 2 to 2.8 uW (see the load rates below).

Register load rates
-------------------

``scripts/load_rate.sh build/signoff/full/power/instances.tsv <work folder> <source>``
generates a probe from the table's register names (``scripts/load_rate.py probe``), binds
it into the bench, builds the bench with the simulator and runs ``+test=workload
+period_ns=0.8``. The probe samples every register bit at each falling edge of
``replay_clk`` and counts the cycles in which any bit of a group (or of one entry) differs
from the cycle before. The replay clock does not run while ``rst_n`` is low, so the whole
run and the window after reset are the same 17,759 cycles (14.2 us). Registers of hclk
(``u_regs``, ``u_ctrl_fsm``) are also counted on the replay clock. Power is the sum of the
group's flops in the table. The bench run printed BENCH PASS.

.. code-block:: text

   group                                                       bits entries  load %       mW  uW/bit
   u_walker.u_read.queue[*]                                    3072       6   84.49    6.326    2.06
   u_ring.g_lane[*].u_lane.queue_word[*][*]                    3072      24    0.13    4.496    1.46
   u_pacer.queue[*]                                            1690       5   84.46    2.860    1.69
   u_ring.g_lane[*].u_lane.wr_word[*]                          1024       8   53.80    2.150    2.10
   u_ring.g_lane[*].u_lane.rd_word                              512       4   84.45    1.356    2.65
   u_walker.u_align.sel_bytes[*]                                432       2   84.48    1.192    2.76
   u_ingest.beat_data                                           512       1   52.80    1.156    2.26
   u_walker.u_align.word_data                                   320       1   84.48    0.874    2.73
   u_pacer.pace_data                                            320       1   84.48    0.814    2.54
   u_mac_out.skid_word                                          339       1   84.48    0.796    2.35
   u_mac_out.out_word                                           339       1   84.48    0.771    2.28
   u_pacer.ds_body[*]                                           384       8    0.00    0.576    1.50
   u_pacer.pend_release[*]                                      248       4   84.46    0.385    1.55
   u_pacer.pend_deadline[*]                                     192       4    0.00    0.288    1.50
   u_pacer.held                                                 169       1    0.00    0.254    1.50
   u_pacer.part[*]                                              144       4    0.00    0.216    1.50
   u_ingest.beat_count[*]                                       128      32   52.80    0.194    1.51
   u_slot_tracker.complete_map                                  128       1   13.15    0.192    1.50
   u_ring.g_lane[*].u_lane.port_addr[*]                          64       8   85.59    0.132    2.06
   u_walker.u_parse.p1_ts                                        64       1   42.25    0.097    1.51
   u_pacer.ts_last                                               64       1   42.24    0.096    1.50
   u_slot_tracker.bad_map                                        64       1    0.00    0.096    1.50
   u_slot_tracker.last_map                                       64       1    0.01    0.096    1.50
   u_pacer.late_next                                             62       1   99.98    0.096    1.55
   u_slot_tracker.release_ptr                                    64       1    6.61    0.096    1.50
   u_replay_ctrl.push_data                                       64       1    0.06    0.095    1.49
   u_issuer.u_extent_queue.pend_data                             64       1    0.06    0.095    1.49
   u_issuer.u_extent_queue.port_wdata                            64       1    0.06    0.095    1.49
   u_walker.u_align.sel_keep[*]                                  40       2   84.47    0.095    2.38
   u_pacer.release_last                                          62       1   42.23    0.094    1.52
   u_pacer.release_next                                          62       1   42.23    0.093    1.50
   u_ingest.issued_map                                           64       1   13.09    0.091    1.41
   u_pacer.clock_sent                                            48       1   99.98    0.076    1.59
   u_pacer.clock_now                                             48       1   99.98    0.076    1.59
   u_pacer.step_deadline                                         48       1   99.99    0.076    1.58
   u_pacer.clock_gate                                            48       1   99.98    0.076    1.58
   u_walker.u_align.cut_grid[*]                                  44       2   84.48    0.073    1.65
   u_pacer.ds_head                                               48       1    0.00    0.073    1.51
   u_ring.queue_row[*][*]                                        48       6    0.13    0.070    1.46
   u_walker.u_parse.queue_len[*]                                 45       3    0.03    0.068    1.51
   u_pacer.delta                                                 32       1   84.48    0.051    1.58
   u_pacer.ts_last_high_next                                     33       1    0.00    0.050    1.50
   u_walker.u_parse.p1_caplen                                    32       1    0.03    0.049    1.53
   u_replay_ctrl.pkt_count                                       32       1   42.23    0.048    1.51
   u_ingest.block_error                                          32       1    0.00    0.048    1.50
   u_walker.u_parse.p1_wirelen                                   32       1    0.03    0.048    1.50
   u_replay_ctrl.replay_pkt_count                                32       1    2.27    0.046    1.45
   u_ctrl_fsm.hold_extent                                        64       1    0.06    0.015    0.24
   u_ctrl_fsm.snap_pkt_count                                     32       1    2.27    0.008    0.24
   u_regs.ext_lo                                                 32       1    0.06    0.008    0.24
   u_regs.ext_hi                                                 32       1    0.06    0.008    0.24
   all groups of 32 bits or more                              14653                   27.229

Entries of the arrays, where they differ (the full list is in the script's output):

.. list-table::
   :header-rows: 1

   * - Entries
     - Bits each
     - Load %
     - mW each
   * - ``u_walker.u_read.queue[0]`` to ``[2]``
     - 512
     - 52.8
     - 1.19 to 1.25
   * - ``u_walker.u_read.queue[3]``
     - 512
     - 73.9
     - 1.13
   * - ``u_walker.u_read.queue[4]``, ``[5]``
     - 512
     - 0.02, 0.00
     - 0.77
   * - ``u_pacer.queue[0]``
     - 338
     - 84.5
     - 0.83
   * - ``u_pacer.queue[1]`` to ``[4]``
     - 338
     - 0.00
     - 0.51
   * - ``u_ring.g_lane[0..3].u_lane.queue_word[bank][entry]`` (24)
     - 128
     - 0.02 to 0.03
     - 0.18 to 0.19
   * - ``u_ring.g_lane[0..3].u_lane.wr_word[0]`` / ``[1]``
     - 128
     - 45.8 / 46.0
     - 0.26 to 0.28
   * - ``u_ring.g_lane[0..3].u_lane.rd_word``
     - 128
     - 84.5
     - 0.32 to 0.36
   * - ``u_walker.u_align.sel_bytes[0]``, ``[1]``
     - 216
     - 84.5
     - 0.59, 0.60
   * - ``u_pacer.pend_release[0]`` / ``[1]`` / ``[2]``, ``[3]``
     - 62
     - 42.3 / 84.4 / 0.00
     - 0.09 to 0.11
   * - ``u_pacer.ds_body[0]`` to ``[7]``, ``pend_deadline``, ``part``
     - 48, 48, 36
     - 0.00
     - 0.05 to 0.07
   * - ``u_ingest.beat_count[0]`` to ``[31]``
     - 4
     - 1.6 to 1.7
     - 0.006
   * - ``u_ring.g_lane[0..3].u_lane.port_addr[0]`` / ``[1]``
     - 8
     - 64.7 / 72.3
     - 0.015 to 0.018
   * - ``u_walker.u_align.sel_keep[0]`` / ``[1]``
     - 20
     - 0.01 / 84.5
     - 0.03 / 0.07

About 6.7 mW of flop power sits in groups that load in less than 1 % of the cycles: the
ring wait queue (``queue_word``, 4.5 mW), the unused entries of the walker and pacer
queues, and the pacer's ``ds_body``, ``pend_deadline``, ``held`` and ``part``.

Leakage at SS and TT
--------------------

``python3 scripts/leakage.py build/flow/final.def`` counts the masters in the layout's
DEF and takes each one's leakage from the kit's SS and TT Liberty files, as the mean of
the leakage_power values over the input states that they list. The macros have one
typical view, which serves both corners. The corners are 0.63 V and 100 C (SS) and 0.7 V
and 25 C (TT), from the Liberty headers. A first script that asked the timer for every
instance's power did not finish in 20 minutes on the DEF's 684,905 instances and was
replaced by this one.

.. code-block:: text

   flavour     cells      SS uW      TT uW   SS/TT
   RVT         65390       75.2        5.5   13.70
   LVT          4390       29.0        3.0    9.74
   SLVT         2728      198.7       32.9    6.04
   macro           9     1160.1     1160.1    1.00
   cells       72508      302.9       41.3    7.33

The cells leak 0.04 mW at TT and 0.30 mW at SS, two thirds of it in the SLVT clock tree
and clock front end. The sign-off's TT figure, 1.219 mW, is almost all the macros'
1.160 mW. The timer, with its own state probabilities, gives the cells 0.051 mW at TT and
0.384 mW at SS on the same layout (a run of the Vt recovery script on a copy of the
routed database).

Repair census
-------------

``python3 scripts/repair_census.py build/flow/final.def build/signoff/full/power/instances.tsv``
with the three cell LEFs and the two macro LEFs of the kit. Hold chains are followed
through the added buffers to the pins they end at, and through plain logic to the
registers, macros and ports behind and ahead of them. The layout has no split*,
gate_sizing*, wire* or max_* buffers.

.. code-block:: text

   kind          count  area um2  power mW  masters
   hold           4671     407.5     0.972  BUFx2_R 2374, BUFx4_R 2296, BUFx2_L 1
   rebuffer       7794     556.2     7.367  INVx1_R 2201, BUFx2_R 899, INVx2_R 858
   load_slew        56       4.7     0.121  BUFx2_R 25, BUFx3_R 14, BUFx2_SL 4
   remap           250      24.7     0.082  OR2x2_SL 23, OR2x2_R 16, INVx1_R 16
   input           554      48.8     0.380  BUFx4_R 277, BUFx2_R 227, BUFx2_L 27
   output          437      32.1     0.325  BUFx2_R 418, BUFx2_L 9, BUFx4_R 8
   clock tree      379     101.4    10.581  BUFx12f_SL 353, BUFx16f_SL 22, BUFx24_SL 4
   clock port        3       0.3     0.011  BUFx4_SL 3

   hold buffers by tile (6x6, row 0 at the bottom, column 0 at the west)
     row 5:    12   690   277     5     0     0
     row 4:    16     2   275    64    37    12
     row 3:   919   173   122   147    63    17
     row 2:   283   208   235   167    70   127
     row 1:   187   129   116   119    44   142
     row 0:     0     6     0     5     1     1

   rebuffer buffers by tile (6x6, row 0 at the bottom, column 0 at the west)
     row 5:     0    49    94    27     0     0
     row 4:    29    40   257   191   171   180
     row 3:   230   432   502   686   680   295
     row 2:   171   136   198   397   274   144
     row 1:    56    37   283   388   149   170
     row 0:    69   216   404   419   266   154

The 4671 hold buffers form 2020 chains. Most of them guard the write side of the
macros and the AXI read data.

.. list-table::
   :header-rows: 1

   * - Chain ends at
     - Chains
     - Buffers
     - Main launch points
     - Main capture points
   * - logic input
     - 826
     - 1703
     - ``wr_word`` of the ring lanes (666), ``u_extent_queue.port_wdata`` (64), ring ``port_addr`` (48)
     - ring macro ``wd_in`` through the write-data logic (525 in the five largest entries), extent queue ``wd_in`` (64)
   * - flop D
     - 561
     - 1874
     - ``axi_rdata`` (392), ``u_replay_ctrl.clear`` (119), the push handshake of ``u_replay_ctrl`` (64 each)
     - ``u_ingest.beat_data`` (418), ``u_replay_ctrl.push_data`` (64)
   * - macro input
     - 285
     - 486
     - ``wr_word`` of the ring lanes (267)
     - ring macro ``wd_in`` (lanes 2 and 3 most), ``addr_in`` (8)
   * - flop SI
     - 229
     - 270
     - not listed
     - not listed
   * - input port buffer
     - 63
     - 166
     - not listed
     - not listed
   * - output port
     - 32
     - 71
     - not listed
     - not listed
   * - output port buffer
     - 23
     - 56
     - not listed
     - not listed

Rebuffers split the nets of unnamed logic (2574), ``scan_en`` (941) and the wide data
registers: ``u_walker.u_read.queue`` (875), ``u_ingest.beat_data`` (731),
``u_walker.u_align.cut_grid`` (512), ``rd_word`` of the ring lanes (511),
``u_walker.u_align.word_data`` (467) and ``sel_bytes`` (269). The nets they drive have
fanouts of 1 (1509), 2 to 4 (989), 5 to 16 (2823) and more than 16 (2473), and
half-perimeters under 10 um (1806), 10 to 50 um (4496) and 50 to 200 um (1492). Their
7.4 mW is almost all switching power, the fanout trees of registers that load in 84 % of
the cycles.

Checks of the scripts
---------------------

Every script stops with a non-zero exit on a missing file or an unparsed line. Each was
run once on a bad input: a copy of the power table cut after 5,000,000 bytes
(``power_groups.py``, ``load_rate.py report`` and ``repair_census.py`` all exit 1 at
line 98730), a bench log without its last 20 lines (``load_rate.py report``, 17 groups or
entries without counts) and a log with a made-up ``LOADS`` line (unparsed line).
``leakage.py`` exits 1 on a missing layout, on a DEF cut short (349,486 of 684,905
components read) and on a folder without the kit's Liberty files.

What was not checked
--------------------

The load rates come from the RTL, not the final netlist, and count a load only when the
value changes, so a register that reloads its own value counts as idle. Registers of
hclk are counted on replay-clock cycles. The power table has no glitch power, and its
macro figures are only those of the Liberty views. Leakage depends on the pin states, and
``leakage.py`` takes every listed state as equally likely rather than the workload's
probabilities. The remap* and
load_slew* kinds are counted with the repair buffers, though the layout tools may add
them for other reasons than timing.
