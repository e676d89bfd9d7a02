Setup at TT and FF in func400, release 1.1 against release 1.2
==============================================================

Release 1.2 gained 2.0 ps of func400 setup slack at SS against release 1.1 but lost
14.4 ps at TT and 20.6 ps at FF. The loss comes from hold buffers that the repair stage
of the layout flow added to the AXI and MAC input cones. Those inputs carry a fixed input
delay, so they set the worst slack at TT and FF in both releases (Conclusion).

The macro clock lead and the larger clock skew of release 1.2 are not the cause. No macro
pin lies on any of the worst paths (the nearest macro path has 347 ps at TT), and on the
input paths the capture register now sits 2.8 to 7.5 ps later against the reference than
in release 1.1, which helps setup.

Runs read
---------

The release 1.1 run is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit
36b0781, whose figures commit 895480c records (run record Release 1.1 runs). The release
1.2 run is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 4933b39,
whose figures commit 02ac121 records (run record Release 1.2 runs). Both have verdict
PASS, and everything below reads sign-off's output folder build/signoff/full of each and
the clone that holds it. Each final DEF's hash equals the one in its report.json (release
1.1 sha256 e958c30d..., release 1.2 sha256 3f9ebc08...). The two report.json files list
the same synthesized netlist, design.json, RTL and constraints by hash and differ only in
final.def and final.gds, so every change below comes from the layout flow. The release
1.1 output folder was moved after sign-off, and its sta.tcl files still name the old
place.

.. table:: Setup slack of func400 in report.json, in ps

   ===============  =======  ========  ========
   Run              SS       TT        FF
   ===============  =======  ========  ========
   Release 1.1 run  +17.718  +132.324  +186.667
   Release 1.2 run  +19.746  +117.876  +166.061
   ===============  =======  ========  ========

Worst paths
-----------

The tables give the five worst paths of group clk400 in each run's
timing/func400/CORNER/setup.rpt, as ``scripts/trace/top_table.py REPORT 5`` prints them
(its parsing is that of scripts/worst_paths.py). The reference is the register nearest
the mean arrival, from which the constraints count the AXI and MAC input delays. Every
path below starts at an input port, so its launch clock is the reference's arrival. Data
is the data path delay after the input delay, and hold buffers are the cells named holdN
on it (count, then delay). All values are in ps.

Release 1.1 run, TT (axi_arready follows from the fifth path on):

====  =========================================  =====  =========  =======  =====  ============
Rank  Path                                       Slack  Reference  Capture  Data   Hold buffers
====  =========================================  =====  =========  =======  =====  ============
1     axi_rdata[490] to u_ingest.beat_data[490]  132.3  233.8      197.6    136.5  none
2     axi_rdata[389] to u_ingest.beat_data[389]  133.3  233.8      203.8    140.1  none
3     axi_rdata[434] to u_ingest.beat_data[434]  140.4  233.8      204.1    136.9  none
4     axi_rdata[446] to u_ingest.beat_data[446]  145.7  233.8      204.1    125.1  none
5     axi_arready to u_issuer.ar_block_addr[17]  146.7  233.8      194.4    128.3  1, 19.8
====  =========================================  =====  =========  =======  =====  ============

Release 1.2 run, TT:

====  =========================================  =====  =========  =======  =====  ============
Rank  Path                                       Slack  Reference  Capture  Data   Hold buffers
====  =========================================  =====  =========  =======  =====  ============
1     axi_arready to u_issuer.ar_len[0]          117.9  220.7      186.4    164.2  3, 57.9
2     axi_arready to u_issuer.ar_len[2]          117.9  220.7      186.4    164.2  3, 57.9
3     axi_arready to u_issuer.ar_len[1]          118.4  220.7      186.3    163.7  3, 57.9
4     axi_arready to u_issuer.ar_block_addr[18]  118.4  220.7      186.4    163.5  3, 57.9
5     axi_arready to u_issuer.ar_block_addr[16]  118.4  220.7      186.4    163.5  3, 57.9
====  =========================================  =====  =========  =======  =====  ============

At FF every one of the five is axi_arready into ar_block_addr in both runs. Release 1.1
has 186.7 to 187.2 ps with one hold buffer of 14.6 ps, reference 198.0 and data 99.6 to
100.2 ps. Release 1.2 has 166.1 to 166.4 ps with three hold buffers of 42.6 ps, reference
187.6 and data 121.7 to 124.7 ps.

The path class is the same everywhere: a west-edge AXI input into a register in group
clk400, with the 440 ps input delay, 25 ps of uncertainty and 15 to 35 ps of setup time.
The four worst of release 1.1 at TT are axi_rdata beats, whose three cells drive about
150 um of wire from the west edge to the ingest registers. The 41 endpoints whose worst
path starts at axi_arready lost 2.0 to 41.8 ps at TT and 3.4 to 31.8 ps at FF in release
1.2. The axi_rdata endpoints moved both ways, beat_data[490] by -2.1 ps at TT and
beat_data[389] by +32.3 ps.

Path classes
------------

``scripts/trace/compare_endpoints.py RUN_1.1 RUN_1.2 --corner CORNER`` reads every setup
endpoint of each run's timing/func400/CORNER/sta.tsv and groups it by the startpoint of
its worst path. Every input class lost slack at every corner, the worst register to
register path moved by -9.0 to +2.1 ps and the macro paths gained. An excerpt at SS:

.. code-block:: text

   worst slack by class, in ps
     class                    before    after   change       count
     register to register      +17.7    +19.8     +2.1 30494 30522
     mac_tx_ready in           +67.4    +19.7    -47.7   329   340
     axi_arready in            +67.6    +21.1    -46.5    41    41
     axi_rdata in              +33.3    +24.8     -8.5   512   512

.. table:: Worst setup slack of each class, release 1.1 then release 1.2, in ps (compare_endpoints.py)

   =======================================  ============  ============  ============
   Class                                    TT            FF            SS
   =======================================  ============  ============  ============
   axi_arready in (41 endpoints)            146.7, 117.9  186.7, 166.1  67.6, 21.1
   axi_rdata in (512)                       132.3, 121.5  187.4, 173.4  33.3, 24.8
   mac_tx_ready in (329 to 340)             159.6, 139.9  205.7, 194.3  67.4, 19.7
   Output ports (436)                       175.6, 166.3  232.9, 227.3  72.1, 56.4
   Register to register (30,242 to 30,522)  239.5, 236.2  347.6, 338.6  17.7, 19.8
   Into a macro (1,178)                     347.0, 354.5  451.4, 455.2  157.3, 174.9
   Out of a macro                           368.7, 379.8  415.9, 424.8  351.3, none
   =======================================  ============  ============  ============

The register to register class, which set SS in release 1.1, sits more than 100 ps above
the inputs at TT and FF, because its delays scale with the corner and the input budget
does not. At SS in release 1.2 three classes lie within 1.4 ps of one another
(mac_tx_ready into u_mac_out.out_word[180] at +19.7, u_pacer.ds_head[1] into
u_pacer.release_due at +19.8, axi_arready into u_issuer.ar_len[0] at +21.1 ps). No SS
endpoint of release 1.2 has its worst path from a macro output, so that row has no figure.

What changed along the path
---------------------------

The reports hold only five paths a group, so the endpoints of scripts/trace/endpoints.txt
were timed again with OpenROAD on each run's layout database (layout/final.odb), with
that run's SPEF, the Liberty files that sign-off's own session named and the func400
constraints of its clone, one corner a session. The command was
``scripts/trace/run_all.sh RUN_1.1 CHECKOUT_1.1 RUN_1.2 CHECKOUT_1.2 OUT``, which runs
scripts/trace/paths.tcl, and ``scripts/trace/retimed_summary.py OUT`` gives one line a path.
All 60 re-timed paths gave the slack that sign-off's sta.tsv gives for the endpoint,
within 0.05 ps. For example:

.. code-block:: text

   u_issuer.ar_block_addr[17]$_DFFE_PP_     max TT r11 slack   146.7 launch  233.8 capture  194.4 skew  -39.4 data  128.3 check -20.6 crpr   0.0 cells  6 hold 1  19.8 vt R 2, SL 4
   u_issuer.ar_block_addr[17]$_DFFE_PP_     max TT r12 slack   118.5 launch  220.7 capture  186.4 skew  -34.3 data  163.5 check -18.7 crpr   0.0 cells  8 hold 3  57.8 vt L 1, R 4, SL 3

The slack of an input path is the period (800 ps), less the uncertainty (25), the setup
time, the input delay and the data path, plus the capture register's arrival less the
reference's. The hold buffers are part of the data path, and the changes of capture less
reference, data and setup time add up to the change of slack. A negative change costs
slack.

.. table:: axi_arready to u_issuer.ar_block_addr[17], in ps (retimed_summary.py)

   =======  =======  =========  =======  =================  =====  ============  ==========
   Corner   Release  Reference  Capture  Capture less ref.  Data   Hold buffers  Setup time
   =======  =======  =========  =======  =================  =====  ============  ==========
   TT       1.1      233.8      194.4    -39.4              128.3  1, 19.8       20.6
   TT       1.2      220.7      186.4    -34.3              163.5  3, 57.8       18.7
   FF       1.1      198.0      166.5    -31.4              100.1  1, 14.6       16.8
   FF       1.2      187.6      159.0    -28.6              124.7  3, 42.6       15.3
   SS       1.1      300.9      247.8    -53.1              179.4  1, 29.3       34.9
   SS       1.2      287.0      239.2    -47.8              233.5  3, 85.2       30.2
   =======  =======  =========  =======  =================  =====  ============  ==========

The slack went from 146.7 to 118.5 ps at TT (-28.2), from 186.7 to 166.4 ps at FF (-20.3)
and from 67.6 to 23.4 ps at SS (-44.2). Of the data path's change (-35.2, -24.6 and
-54.1 ps) the hold buffers make -38.0, -28.0 and -55.9 ps, while capture less reference
gave back +5.1, +2.8 and +5.3 ps and the setup time +1.9, +1.5 and +4.7 ps.

.. table:: mac_tx_ready to u_mac_out.out_word[180] (input delay 400 ps), release 1.1 then 1.2, in ps

   ======  ============  =================  ============  ==============  ==========
   Corner  Slack         Capture less ref.  Data          Hold buffers    Setup time
   ======  ============  =================  ============  ==============  ==========
   TT      160.1, 139.9  -37.8, -30.3       156.2, 187.5  none; 3, 72.4   20.9, 17.3
   FF      206.3, 201.1  -30.8, -24.5       120.9, 142.0  none; 3, 51.3   17.0, 7.4
   SS      67.9, 19.7    -49.7, -43.9       222.2, 283.6  none; 3, 109.5  35.1, 27.8
   ======  ============  =================  ============  ==============  ==========

On axi_arready the cone is the same logic in both layouts. The input buffer drives a
NAND2 (_052202_), which feeds an AND3 (_052203_), whose output goes through a BUFx6f to
about 45 gates in front of the AR registers (AO32 for the address, AO21 for the length).
Release 1.1 has one hold buffer after the AND3 (hold15810). Release 1.2 has two between
the NAND2 and the AND3 (hold14583, hold14584) and one after the AND3 on each of its two
branches (hold14359, hold16449), all BUFx2 in RVT and placed within 1 um of the gates.
Without the hold buffers the rest of the path got slightly faster (105.7 against
108.5 ps at TT). ``scripts/trace/def_lookup.py DEF NAME...`` on each run's layout/final.def
shows why: the input net is shorter (17.0 um against 26.5 um, mostly M4) because the
NAND2 and AND3 are placed 8 um nearer the west edge (x = 18.5 um against 26.6 um). The
input buffer went from BUFx2 in SLVT to BUFx2 in RVT (24.1 against 17.4 ps at TT), and the
AND3 from x1 to x2. On mac_tx_ready, release 1.2 has two hold buffers in one branch of
the ready tree (hold13749 and hold13750, ahead of an INVx4 that drives 42 loads) and one
at the D pin of out_word[180] (hold16706). That register is now placed about 7 um from
the input buffer, where release 1.1 placed it about 53 um away.

The hold buffers were found by name in the flow's stage databases: hold14583, hold14584,
hold14359, hold13749 and hold13750 appear first in 10_repair.odb, and hold16449 and
hold16706 in 11_groute.odb. In the flow's own timing (the FLOW-TIMING lines of each
run's repair log) the FF setup of func400 fell at the repair stage in release 1.2 and not
in release 1.1:

.. code-block:: text

   release 1.1 run
   FLOW-TIMING 9_cts ff_func400 wns_ps 182.8 tns_ps 0.0 hold_ps -35.9
   FLOW-TIMING 10_repair ff_func400 wns_ps 179.0 tns_ps 0.0 hold_ps 9.9
   release 1.2 run
   FLOW-TIMING 9_cts ff_func400 wns_ps 182.2 tns_ps 0.0 hold_ps -43.5
   FLOW-TIMING 10_repair ff_func400 wns_ps 159.4 tns_ps 0.0 hold_ps 10.0

On the final layout these cones hold more than the 10 ps that the repair stage aims for
at FF (the flow's hold_margin). At FF the worst hold of the endpoints whose worst hold
path starts at axi_arready is +28.5 ps at issue_valid, on the other branch of the input
buffer, which has its own two hold buffers in both releases. At ar_block_addr[4], whose
path goes through hold14583, hold14584 and hold16449 (37.0 ps of them at FF), it is
+37.7 ps. For mac_tx_ready it is +36.1 ps. In release 1.1 the same classes had +25.5
and +24.1 ps.

Clocks
------

Release 1.2's tree is shorter, so the mean arrival at the registers fell by 12.1 ps at TT
(216.2 to 204.1 ps), 11.0 ps at FF and 14.4 ps at SS. The input delay counts from the
register nearest that mean, so the launch side of every input path moved earlier by
about as much as its capture register, and on the paths above capture less reference
improved by 2.8 to 7.5 ps. The clock arrivals that sta.tsv lists for the replay registers
(the rate mux's own flops left out) spread over 23.7 ps at SS in release 1.1 and 26.9 ps in
release 1.2, and over 19.8 and 22.1 ps at TT. The rise from 24.2 to 49.7 ps of skew in
our own clock check at SS therefore comes from the macro clock pins, which that check
counts and which release 1.2 clocks about 30 ps ahead of their leaves (Replay engine
plan, Power, Hold buffers, puts that skew at about 14.3 ps plus the lead). Paths into the
macros gained 7.6 ps at TT and paths out of them 11.1 ps, and both classes stay more than
200 ps above the worst.

Conclusion
----------

The TT and FF setup slack of func400 fell because the repair stage of release 1.2 put
hold buffers on the AXI and MAC input cones, two more on the trunk of axi_arready and
three on mac_tx_ready. They add 38.0 ps at TT and 28.0 ps at FF to axi_arready's data
path. These input paths carry a fixed input delay of 440 ps (400 ps for mac_tx_ready), so
they set the worst slack at TT and FF in both releases, and every picosecond added to
them shows there. On axi_arready the clock gave back 2.8 to 5.3 ps, the setup time 1.5 to
4.7 ps and the rest of the data path 1.8 to 3.4 ps. SS rose by 2.0 ps because release
1.1's worst SS path ended at the pacer's release_due register, which the hold buffers do
not touch and whose worst path gained 2.1 ps. The same buffers cost the input classes 46
to 48 ps at SS, so the SS margin of release 1.2 is shared by mac_tx_ready (+19.7 ps, now
the worst), release_due (+19.8 ps) and axi_arready (+21.1 ps). The run records Area
recovery for release 1.2 and Release 1.2 runs give the layout changes behind this.

Not determined and not checked
------------------------------

Why the repair stage of release 1.2 put these buffers on the input cones and release
1.1's did not was not determined. The cones are placed nearer their pins in release 1.2,
so they carry less wire delay of their own, and the repair times hold on estimated
parasitics before routing. 10_repair.odb was not re-timed to see the hold slack that the
repair saw there. On the final layout the endpoints behind the new buffers hold 26 to
28 ps more at FF than the flow's margin. Removing hold14583 and hold14584 would leave
about 14 ps of hold at ar_block_addr[4] by the figures above, but this was not tried on
a layout.

Not checked: paths of func200 and shift, hold at TT and SS, the flow's TT timing (the
flow reports SS and FF only), and the placement of the axi_rdata cones beyond the two
endpoints above. The hold buffers are identified by the flow's naming (holdN), and their
first stage by a string search of the binary stage databases. The re-timing session is
our own and not sign-off, although it matched sign-off's endpoint slacks.

The path script
---------------

``scripts/worst_paths.py RUN`` prints, for every mode under timing/ and every mode that
report.json names, the worst setup path at SS and the worst hold path at FF (other
corners with --setup-corners and --hold-corners, more paths of the worst group with
--top). It reads setup.rpt, hold.rpt and report.json only, checks that every row of a
path adds up and that the slack equals required less arrival, and compares the worst
slack with report.json's figure within 0.05 ps (half a unit of the report's last digit).
It exits 1 with a message on a missing mode folder, a missing or empty report, a line
that it cannot place, a path without its slack, or a slack that differs from the figure.
Skew is the capture clock less the launch clock, so a negative skew costs setup and a
positive one costs hold. On the release 1.2 run's output folder it gives:

.. code-block:: text

   func400 SS setup: slack +19.7 ps, report.json +19.7 ps
     group clk400, input port to register
     from mac_tx_ready (clk400)
     to   u_mac_out.out_word[180]$_DFFE_PP_ (clk400)
     launch clock +287.0 ps at reference u_walker.u_plan.pkt_ahead[4]$_DFF_P_/CLK, capture clock +243.1 ps, skew -43.9 ps
     data path +283.5 ps through 7 cells (R 6, SL 1), 3 hold buffers 109.5 ps
   ...
   worst_paths: PASS, 3 modes, 6 reports

The release 1.1 run passes too, with func400 SS set by u_pacer.release_last[1] into
u_pacer.release_due at +17.7 ps. ``scripts/test_worst_paths.sh RUN`` copies a run's
report.json and path reports into a temporary folder and breaks the copy in seven ways
(cut report, missing mode, missing report, empty report, one delay moved by 5 ps,
report.json figure moved by 1 ps, unknown line). Each broken copy must fail and the good
copy must pass. Run from the repository on the
release 1.2 run's output folder:

.. code-block:: text

   ok    good: exit 0,
   ok    truncated: exit 1, worst_paths: .../truncated/timing/func400/SS/setup.rpt:545: path of u_rate_mux.u_sync_enable400.u_stage2 ends without a slack line
   ok    no_mode: exit 1, worst_paths: no mode folder under .../no_mode/timing for shift
   ...
   ok    figure_moved: exit 1, worst_paths: .../figure_moved/timing/func400/SS/setup.rpt: worst slack +19.700 ps, report.json says +20.746 ps
   ok    unknown_line: exit 1, worst_paths: .../unknown_line/timing/shift/FF/hold.rpt:25: unknown line: 0.0080    0.0221   clock jitter
   test_worst_paths: PASS

The release 1.1 run gives the same eight results. Known weaknesses: only the worst path
of each report is compared with report.json, so a report cut exactly at a path boundary
that keeps the worst path still passes. A report with no figure in report.json is
printed with "no report.json figure" and is not failed. The script reads the report
layout that sign-off writes today (fanout, cap, slew, delay and time columns) and fails
on any other. Macro cells are recognized by the --macro pattern (fakeram by default) and
hold buffers by the name holdN. It has been run on these two output folders only, both
of which have three modes, so the capture mode's reports have not been read by it.
