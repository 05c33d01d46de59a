Closure: outline goals, the top's tool rows, repeatable builds
==============================================================

Outline goals
-------------

The specification's limits now hold the outline as a ``die_area_um2``
goal at each level: at most 20,035 um2 for ``xdb_port`` and 96,882 um2
for ``xdb_bridge``. The floorplans derive 20,034 and 96,881 um2. The lock
and the goals were judged in the clean-checkout run below.

Top ``ir`` row
--------------

The top's drop analysis of the run of commit c08f13a (``signoff`` 1.6d)
was read in ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``. Each
partition is one row of the voltage file, and it is the worst node of the
die::

   u_port0,VDD,M1,43.3440,125.3040,0.669547
   u_port3,VDD,M1,343.3140,125.3040,0.670012

``u_port0`` sits at (3.312, 3.264) um, so the node lies on its M5 strap at
local x = 39.972 um, the strap nearest the partition's centre, half-way
between two M6 crossings. In the current file that node has two
connections only, both along the one M5 strap::

   M5,43.3440,121.2240,M5,43.3440,125.3040,1.504e-03
   M5,43.3440,125.3040,M5,43.3440,126.6240,3.144e-03

while every M5 to M6 crossing of that strap (121.224, 126.624, 132.024 um
and on) carries current from the top's M6 straps. The partition's abstract
already gives all 15 of its M5 straps, full height, as shapes of pin VDD
(and 15 more of VSS), and the top's M6 straps land on each of them. The
analysis reads the partition's power (53.5 mW from the partition's run) as
one instance power and places it at one node of the instance's pin, the
point nearest its centre, as it does for a standard cell. So the LEF does
not decide how the load reaches the grid, and no change of the abstract
can spread it. The row stays with this evidence. ``make ir-top`` runs the
same analysis on the top's grid with the partitions' power, lists the
partition nodes and judges every other node, and stands in.

Top ``drc`` row
---------------

The 1,076 M4.W.3 markers of the top lie on the partitions' SRAMs, each the
0.096 um M4 enclosure of a grid via onto an SRAM's M4 supply bar. The
SRAMs have no layout. The partition's own run reads their empty cells as
black boxes with their LEF pins, and the top's run, which finds them
inside the partition's GDS, does not. Two ways of drawing the abstract
into the SRAM cells of the partition's GDS were tried on the layouts of
7d73f7d, with ``signoff run --only drc,lvs`` of each level in a build of
its own:

.. table:: SRAM cells drawn from their LEF

   ==========================  ==============================  ==============================
   Drawn into the SRAM cells   Partition                       Top
   ==========================  ==============================  ==============================
   nothing (committed flow)    drc and lvs pass                drc: 1,076 M4.W.3; lvs passes
   every LEF pin shape         drc and lvs pass                drc: no M4.W.3, but 188 M4.W.5
                                                               and 180 M4.S.2; lvs passes
   supply pin shapes only      lvs: 615 nets open              not run
   ==========================  ==============================  ==============================

The signal pins of the SRAMs are 24 nm squares on M4. Drawn as metal they
break the M4 width and spacing rules, which sign-off does not judge on a
black box's pins. Once an SRAM cell holds any shape, sign-off no longer
takes it as a black box and traces its signal pins to drawn shapes, so the
supply bars alone leave every SRAM signal pin open::

   fail opens: 615 of 67944 nets open: eg_idmap_read_data[31]
        (u_eg_idmap.u_macro/rd_out[31] with no placed shape does not reach _52969_/A) ...

The LEF's obstructions cover each SRAM whole on M1 to M4 and would join
every pin, so they were not drawn. Neither variant passes at both levels,
and the flow streams the SRAMs empty again (commit de69262). The row
stays, and ``make drc-nested`` stands in.

Repeatable builds
-----------------

Two clean checkouts of commit 5e4593f built the partition side by side at
the Makefile's thread counts. Synthesis, floorplan, grid and global
placement came out byte for byte the same (``1_synth.v``,
``2_floorplan.odb``, ``2_pdn.odb``, ``3_1_global.odb``, equal sha256), and
the placement logs differ in one line::

   < [INFO DPL-0020] Mirrored 23799 instances
   > [INFO DPL-0020] Mirrored 23797 instances

The placement session's steps after global placement were run four times
from the same ``3_1_global.odb``, two of them with address space layout
randomization off, and a checksum of every instance's name, master,
orientation and location was taken after each step. Port buffering,
design repair, timing repair and detailed placement gave the same result
in all four runs, and mirroring gave 23,799, 23,796, 23,797 and 23,796
mirrored cells, so neither pointer order nor timing repair is the cause.
The same mirroring run in a fresh session on the saved detailed
placement gave 23,798 six times out of six, at one and at two threads.
The variation therefore comes from state that the placement session
carries into mirroring and that the database does not hold.

Mirroring now runs in a stage of its own (``flow/mirror.tcl``,
``3_3_mirror``) that reads the saved detailed placement and mirrors before
anything else is loaded (commit 8ee5569). Two more clean builds of that
commit then matched through placement (``3_place.odb`` equal, 23,926 cells
mirrored in both) and parted in the clock tree stage, whose own mirroring
at its end gave 29,138 and 29,139 cells; every other line of the two logs
was the same. That mirroring moved into a stage of its own as well
(``4_2_mirror``, commit 628ebb7). The check of two builds of commit
628ebb7 through detailed routing is given below.

The release run's checkout and one more clean checkout of commit 639e09b
(whose flow is that of 628ebb7, with the partition's rebuilt budgets) built
the partition side by side through detailed routing, at the Makefile's
thread counts. Every stage database came out byte for byte the same, and
the routed DEF written from each ``5_route.odb`` has one checksum::

   3_1_global.odb  2085748b1846...   both
   3_place.odb     09cf28913404...   both
   4_cts.odb       93431329d3f0...   both
   5_route.odb     be3531fc8a2c...   both
   5_route.def     6db929813e45f794c61b39f07852a77577541cc13ec4d2160d3cf5b899ff0343
                   both, 69,911,279 bytes

Both placements mirrored 23,926 cells and both trees 29,053 cells in their
own stages, and both routes took 1,810 and 1,812 s with 0 violations. The
second checkout then ran the ECO stage as well, which repairs setup and
routes every signal wire again, and its ``5_2_eco.odb`` equals the release
run's (``723dd72888a1...``, SS setup +0.6 ps after the ECO in both). The
finish stage and the top were built once, in the release checkout.
