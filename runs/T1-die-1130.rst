Run T1: the block die at 1.5:1 on a partition of 1,130 um
=========================================================

The first floorplan of the top, with the committed RTL and the partition
abstract of 1,873.44 x 1,130.22 um (``make top-floorplan``, four threads).
The die follows from the partitions and the 1.5:1 outline, so the spine
takes whatever height the partitions leave.

The flow's own lines::

   laredo_ubp die: partition 1873.44 x 1130.22 um, spine 257.04 um, die 3776.88 x 2517.48 um (1.500:1)
   laredo_ubp die: logic band 35.70 um, about 252965 um2 of rows for 269839 um2 of cells (107%)

The spine of 257 um holds the macro row (191.34 um) and its keep-outs and
leaves a band of 35.7 um for the top logic. The synthesized top alone needs
more rows than the spine has, before scan flops, tie cells and repair
buffers are added. Placement was not attempted on this outline.

Run T2 then placed the top on a trial spine of 340.2 um, where it used 64%
of the rows. At the partition width of 1,873.44 um that spine leaves a
partition height of at most about 1,088 um. The partition's outline was
lowered to 1,020.60 um in run P5 for its own utilization target, which
gives a spine of 476.28 um (run T3).

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T3
   * - Partition
     - 1,873.44 x 1,130.22 um
     - 1,873.44 x 1,020.60 um
   * - Die
     - 3,776.88 x 2,517.48 um
     - 3,776.88 x 2,517.48 um
   * - Spine
     - 257.04 um
     - 476.28 um
   * - Band above the macro row
     - 35.70 um
     - 254.94 um
