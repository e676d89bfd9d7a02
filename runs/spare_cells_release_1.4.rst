Spare cells for release 1.4
===========================

Release 1.4's base layout is release 1.3's flow with one stage more, flow/spares.tcl,
between the scan stitch and the legal placement (plan, Floorplan, Spare cells). It finds
the control units' registers, the ring macros and the rows by query after global
placement, puts a cluster of 23 RVT spares at each site of its grid, ties every input low
and marks all but the flops dont_touch. Every layout below starts from the same
synthesized netlist and the same global placement and stitch; they differ only in where
the clusters stand. Overflow is counted on the global route after its repair, as in
release 1.3.

Where the clusters stand
------------------------

The first grid had a 20 um pitch from the core's corner. It put a row of clusters at
y = 92.16 um, 5 um above the ring row, and clusters on three of the four channels by
chance. The global route then ended with 6 edges over capacity against release 1.3's 2.
Four new ones sat above the ring row within 8 um of a cluster, where the lanes' buses
turn north out of the channels, and one in the band above it:

::

   bbox = (138.5100, 91.2000) - (139.0800, 91.7700) on Layer -
   bbox = (139.0800, 91.2000) - (139.6500, 91.7700) on Layer -
   bbox = (139.6500, 91.2000) - (140.2200, 91.7700) on Layer -
   bbox = (99.1800, 98.6100) - (99.7500, 99.1800) on Layer -

The grid above the row now starts half a pitch above it (97.24 um), and each lane's
channel centre line gets a cluster every 20 um, which a design review asked for since a
20 um grid at any origin misses at least three channels. Two layouts went to global route
side by side from the same stitched placement (scratch runs, four threads each):

.. list-table::
   :header-rows: 1

   * - Layout
     - Clusters
     - Spares
     - Edges over capacity
     - func400 setup at SS after global route
   * - Release 1.3 (no spares)
     - 0
     - 0
     - 2
     - not rerun
   * - Grid from the core's corner
     - 65 (53 coarse, 12 fine)
     - 1,495, 148.8 um2
     - 6
     - +16.8 ps
   * - Grid above the row, no channel clusters
     - 51 (39 coarse, 12 fine)
     - 1,173, 116.7 um2
     - 3
     - +19.0 ps
   * - Grid above the row and the channel lines (taken)
     - 67 (39 coarse, 16 channel, 12 fine)
     - 1,541, 153.4 um2
     - 1
     - +26.5 ps

The layout taken ends with 1 edge over capacity, one less than release 1.3, and the
router left no violation. Why the channel clusters lowered the count was not traced; they
take room in the channels that the placer had filled with lane logic.

What the base holds
-------------------

scripts/spare_report.py on the base's final DEF (make own-spares):

::

   spare master            count  area um2  of cells   of core
   INVx1_ASAP7_75t_R         134      5.86    0.055%   0.0147%
   BUFx2_ASAP7_75t_R         134      9.77    0.092%   0.0244%
   OR4x1_ASAP7_75t_R         134     13.68    0.129%   0.0342%
   DFFHQNx1_ASAP7_75t_R       67     19.54    0.184%   0.0489%
   TIELOx1_ASAP7_75t_R       134      5.86    0.055%   0.0147%
   all                      1541    153.37    1.444%   0.3837%

The farthest register of each unit from the nearest spare of each type (Manhattan, in um,
between cell centres) stays under 11.3 um for replay_ctrl, regs and ctrl_fsm, under
20.8 um for the walker and under 28.9 um for the pacer, whose registers reach the core's
north-east corner, 19 um above the last row of clusters. The report prints the whole
table of units by type with the register that sets each figure.

Utilization after routing is 56.43% (own utilization check), against release 1.3's
55.88%. The spares add 153.4 um2. The rest of the rise is in the repair and the tree,
whose cells and hold buffers the release record counts.

Clock skew
----------

The own clock check gives 44.0 ps of skew at SS and 30.5 ps at FF in both rates, with
303.9 ps of insertion at SS in func400, against release 1.3's 58.5 and 32.7 ps. The
run record Clock skew of release 1.3 names the sinks that set release 1.3's figure (ring
macros clocked up to 44.8 ps ahead of the register mean after routing). In release 1.4 the
ring macros are clocked 8.5 to 25.5 ps later against their write registers (run record
Hold buffers in release 1.4), which is why the skew fell; its sinks were not named in the
same way.

Unchecked
---------

The spares' legality and their positions after the last legalization are judged only by
sign-off's placement check and by the spare report's count by type. No timing path
through a spare is judged in the base, since every spare input is tied.
