=====================================
Hold cells of the partition
=====================================

``make area-report`` on the signed-off partition (``partition_grid.rst``)
fails its hold-buffer target::

   hold buffers                            14650          -
   hold buffers, share of area            10.82%    < 10.0%

All 14,650 are BUFx2: 6,666 from the tree stage (5 ps margin) and 7,984
from the routing stage (16 ps margin). Following each chain of hold
buffers to its last load, 7,823 chains end on a scan input (SI) of a
shift path, 437 on a D pin and 49 on SRAM pins. The flow's cell list bars
every ``*xp*`` cell, which includes the HB delay cells.

Experiment
==========

``runs/experiments/hold_cells.tcl`` on the partition's tree-stage
database (RTL a6a2150, flow 2f1801c): the tree stage's hold buffers
removed, hold repaired again at 16 ps with placement parasitics and
scan_en free, two threads, once as the flow stands and once with the HB
cells freed::

   RESULT FREE_HB=0 hold 15309 cells 1116.0 um2 of 9906.6 (11.27%)
   RESULT FREE_HB=1 hold 8970 cells 915.5 um2 of 9706.1 (9.43%)

With HB4xp67 the repair met the whole 16 ps margin with 41% fewer cells
and 18% less area; with BUFx2 it stopped short of the margin (RSZ-0064,
+12.2 ps). Both runs gave these figures twice.

The signed-off layouts were built without the HB cells, so the partition
misses the hold-buffer target by 0.82 points of cell area. Freeing the HB
cells, and ordering each chain by its clock leaf so that shift paths see
less skew, are the next partition run's changes.
