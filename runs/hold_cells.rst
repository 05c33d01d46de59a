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

The signed-off partition of ``partition_grid.rst`` was built without the
HB cells, so it misses the hold-buffer target by 0.82 points of cell area.

Partition with the HB cells from a clean checkout
=================================================

``make signoff`` from a clean checkout of commit 20bbdde stopped in the
partition's routing stage::

   [ERROR GRT-0232] Routing congestion too high.

at the incremental global route after the routing stage's hold repair. Its
placement had come out one mirrored cell apart from the signed-off build's
(optimize_mirroring, 23,798 against 23,799 instances, at four threads in
both), and the two builds parted from there; the repair then added hold
buffers past what the global router could fit.

With the HB cells freed in the tree and routing stages (commit 1845562,
the same change applied in that checkout), the partition was built again
from its tree stage, six threads::

   4_cts 138 s, 5_route 2069 s, 5_2_eco 130 s, 6_finish 26 s
   Routed
     SS  setup WNS     13.4 ps  TNS        0.0 ps   hold WNS      6.1 ps
     FF  setup WNS    208.4 ps  TNS        0.0 ps   hold WNS      3.2 ps
   No repair: worst slack 3.23 ps
   Detailed route: 0 markers

.. table:: Hold cells, area report (``scripts/area_report.tcl``)

   ============================  ==============  ==============
   Figure                        signed-off      HB cells
   ============================  ==============  ==============
   standard cells                73,065          67,235
   standard cell area            9,867.4 um2     9,699.6 um2
   hold cells                    14,650          8,820
   hold cells, share of area     10.82%          9.28%
   utilization                   60.1%           59.3%
   routing stage                 3,485 s         2,069 s
   ============================  ==============  ==============

Routing took 41% less time, on a machine shared in both runs. This partition is the one that the committed
flow builds.

Its whole sign-off run, ``signoff run signoff/xdb_port.toml -j 8
--record`` in that checkout::

   SIGNOFF PASS xdb_port: 26 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults, record

lock was not applicable there only because that checkout had no lock
folder beside it to compare with. Setup slack +13.4 ps at SS, hold slack
+7.9 ps at FF, clock skew 34.7 ps, IR drop 0.58% (4.05 mV), power 53.5 mW,
mutants 30 of 30 and 20 of 20 in control logic, 0 drc markers. The top has
not been built on this partition.

Hold cells of the top
=====================

The first release 1.2 run (commit ba82095) gave the top 836 hold buffers,
all BUFx2, 60.9 um2 and 2.03% of its cell area at the tree stage and
2.02% at the end, over release 1.2's aim of 2.0%. The top's tree and
routing stages bar the HB cells (``*xp*``), which the partition's stages
have used since commit 1845562. The second release run, of 604ef45,
places and trees the top from the same inputs (its ``3_place.odb`` is
byte for byte the first run's), so it gives the same share.

Repair again on the tree-stage database
---------------------------------------

``runs/experiments/hold_cells_bridge.tcl`` on the first run's tree-stage
database of the top (``4_cts.odb``): the 836 hold buffers removed, hold
repaired again at the tree stage's 10 ps margin in the tree stage's
session (SS and FF, the partition's views of each corner, clock wires
estimated on M5, placement parasitics), two threads, once as the flow
stands, once with every HB cell freed and once with HB1xp67 and HB2xp67
alone::

   RESULT FREE_HB=0 hold 814 cells 59.3 um2 of 2999.3 (1.98%); last cell before SI 13, D 69, other 732; setup at SS 5.3 ps
   RESULT FREE_HB=1 hold 434 cells 44.3 um2 of 2984.2 (1.48%); last cell before SI 12, D 36, other 386; setup at SS 5.3 ps
   RESULT FREE_HB=12 hold 552 cells 40.2 um2 of 2980.2 (1.35%); last cell before SI 12, D 36, other 504; setup at SS 5.3 ps

Each repair reached the whole margin (worst hold slack +10.0 ps from
-71.7 ps at 344 endpoints with the buffers removed; the tree stage read
-71.9 ps at 371 before its repair) and left setup at SS where it was
(+5.3 ps). Without the HB cells the repair came within 22 cells of the
tree stage's own. Most cells feed another hold cell: chains of a few
cells ahead of a D pin, fewer ahead of a scan input. A first try of the
script left out the tree stage's clock-wire estimate on M5 and read
-105.9 ps at 550 endpoints; its figures are not used.

The tree stage with every HB cell freed
---------------------------------------

The tree stage itself (``flow/cts_bridge.tcl`` with ``unset_dont_use`` of
``HB*_ASAP7_75t_L``, four threads, on the first run's ``3_place.odb`` and
partition views) placed 441 hold cells, 45.0 um2 and 1.50% of the cell
area, but its report read setup at SS at -22.0 ps (TNS -43.6 ps) after
the repair, against +3.5 ps with BUFx2. The worst path,
``u_spine.u_read_mux.event_select[11]`` to ``port_data[7]``, carries
three HB4xp67 cells of 93 to 106 ps each at SS, which the hold repair put
between the read mux's gates. The repair on the repaired database above
did not do this, so its guard on setup depends on the order in which it
meets the endpoints. The change was taken back in the flow; it is not in
any release run.

The tree stage with HB1xp67 and HB2xp67 freed
---------------------------------------------

The same stage with only the two smaller HB cells freed (the flow of
commit 732f977 with the ``unset_dont_use`` line that commit 35b8f5e
adds, four threads, the same ``3_place.odb`` and partition views), read
from its report::

   After the clock trees, before repair
     SS  setup WNS     -2.5 ps  TNS       -2.5 ps   hold WNS    -71.9 ps  TNS      -78.3 ps
     FF  setup WNS    170.2 ps  TNS        0.0 ps   hold WNS    -63.1 ps  TNS    -2067.5 ps

   After repair
     SS  setup WNS      3.5 ps  TNS        0.0 ps   hold WNS     19.4 ps  TNS        0.0 ps
     FF  setup WNS    172.4 ps  TNS        0.0 ps   hold WNS     10.0 ps  TNS        0.0 ps
   hold buffers 560, 40.8 um2 of 2987.0 um2 cells (1.37%)

Setup and hold after the repair are those of the stage with BUFx2 (+3.5
ps at SS, +10.0 ps at FF), with a third fewer hold cells and two thirds
of their area. The top's tree and routing stages take these two cells
from the commit that adds this section. This top was not routed; the
routed and signed-off share comes only from a release run of that commit.
