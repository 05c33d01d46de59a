===========
Release 1.2
===========

Release 1.2 adds spare-cell clusters to both levels for metal-only changes
(specification, Spare cells), a second set of M6 straps to the top grid
(specification, Power), and reads the ECO stage's constraints after its
first extraction. The bench answers the surviving mutants of release 1.1's
extra draws (``runs/mutant_survivors.rst``). The changes were judged on
scratch builds first (``runs/spare_cells.rst``).

Release 1.2 is the layouts of commit 9d6bdf5, whose RTL is that of commit
e8f9e1d, made by the release run of the mended RTL below, with the
documents of the commit that records it. e8f9e1d mends three faults of the
RTL of a6a2150 against rules of the interface specification. The earlier
release runs, of commits ba82095 and 604ef45, built the RTL of a6a2150,
and their layouts are not the release. They are kept below because the
flow changes that they judged stand.

First release run
=================

``make signoff`` was started at 04:44 UTC on 2026-12-27 in a clean
checkout of commit ba82095 with an empty build folder, on this machine,
with no other flow build on it. Commit ba82095 is the flow of 8c9bf58 with
two changes to the Makefile only: the stages that run alone take more
threads (the partition's routing, ECO and finish 14 instead of 6, the
top's ECO 14 instead of 8, the top's routing beside the partition's
sign-off 10 instead of 8), and a level's sign-off run is a stage, run
again only when a tracked file outside ``runs/`` or one of the layouts
it reads changes.

The thread counts change no result: the partition's routed database
(``5_route.odb`` 7ded7470a93e) and its ECO database (``5_2_eco.odb``
2ef54387f409) are byte for byte those of the scratch builds of
``runs/spare_cells.rst``, which ran those stages on six threads, and so
are its placement (``3_place.odb`` a16672a47f0c), tree (``4_cts.odb``
d0c6d2a63c72) and final database (``6_final.odb`` 2ad7cd6f86b2).

While it ran, ``make scan-shift-port`` was started by hand in the same
checkout as soon as sign-off had written the partition's netlist, so that
the own checks find its verdict kept for the same inputs, and ``make
spare-trial-port`` ran beside the top's routing on four threads.

.. table:: Stage times of the release run (s)

   ==================  ===============  ================
   Stage               ``xdb_port``     ``xdb_bridge``
   ==================  ===============  ================
   synthesis           86               28
   floorplan           16               12
   power grid          69               71
   placement           316              414
   mirror              2                2
   clock tree          217              1,508
   mirror              3                --
   routing             1,983            4,862
   ECO                 1,787            82 (no repair)
   finish              35               38
   views (SS/TT/FF)    101 / 84 / 107   --
   sign-off            5,374            6,987
   ==================  ===============  ================

Partition
=========

The partition's sign-off (``signoff`` 1.6d, ``-j 8``, with ``--record``)
ran beside the top's tree and routing stages and ended::

   SIGNOFF PASS xdb_port: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

.. table:: Partition, release 1.1 against release 1.2

   ==========================  ==============  ==============
   Figure                      Release 1.1     Release 1.2
   ==========================  ==============  ==============
   setup at SS                 +17.2 ps        +11.8 ps
   hold at SS / FF             +26.4 / +6.0    +22.5 / +5.6
   power                       53.60 mW        53.56 mW
   internal power              31.31 mW        31.30 mW
   switching power             4.55 mW         4.53 mW
   leakage power               0.732 mW        0.734 mW
   clock power                 6.42 mW         6.38 mW
   static drop                 0.57%           0.61%
   standard cell area          9,074.4 um2     9,262.9 um2
   wire length                 416,176 um      419,585 um
   ==========================  ==============  ==============

The worst setup path at SS is ``u_ig_front.u_tag_alloc.pending[1]`` to
``ig_notice_tag[6]`` (+11.8 ps), the ECO stage's own figure; the least
hold is +5.6 ps at FF. The power is within 0.1% of release 1.1's.
The spares add 181.1 um2 of cells (1.95% of the final cell area).

The partition's metal-only trial (``make spare-trial-port``, four threads,
beside the top's routing) on the release partition split ``net12662``
(driver ``hold12669/Y``, one load) through ``spare_054_invx1_0`` and
``spare_054_invx1_1``, as on the scratch partition. Its stage took
1,960 s and its detailed routing ended with 0 markers; the trial
configuration then passed every check it runs::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed (placement, base_layers, pins, outline, logic: 0 changes)
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed (45 windows)
   cells added 0, removed 0, resized 0, moved 0; nets rerouted 5

Top
===

The top's tree stage placed 836 hold buffers (60.9 um2, 2.03% of its
3,007.1 um2 of cells at that stage). Its routing stage, with the second
set of M6 straps, ended with 0 markers after 4,862 s. Global routing
estimated the taps at 7.6 ps of spread at SS, and after the routing
stage's repair setup was +10.0 ps at SS and hold +7.9 ps at FF (global
route estimates). The ECO stage then read the routed top at::

   Routed
     SS  setup WNS      5.1 ps  TNS        0.0 ps   hold WNS      6.5 ps
     FF  setup WNS    180.6 ps  TNS        0.0 ps   hold WNS      9.0 ps

which met its aims of 3 ps (setup) and 6 ps (hold), so it copied the
routed database without a repair.

Sign-off of the top failed ``slack`` on one output path::

   FAIL  slack        35 of 36 items passed
         fail output_setup/func/SS: -0.000394 ns (at least 0),
         u_port3/scan_out[0] to scan_out[12]; 1 of 1492 endpoints miss

   u_port3/clk                    165.5 ps   (htree_tap_port3)
   u_port3/scan_out[0]            794.6 ps   (partition view, 629.0 ps)
   place1854, wire6119, wire1204, output4971 (four buffers to the port)
   scan_out[12]                  1044.5 ps   data arrival
   reference register u_spine.u_read_mux.port_data[76]/CLK
                                 1474.1 ps - 30.0 uncertainty - 400.0 output delay
                                 1044.1 ps   data required
   slack                           -0.4 ps

Cause
-----

The output delay counts from the register that ``at_mean_arrival``
picks when the constraints are read: the register whose clock arrival
is nearest the mean of all registers' arrivals. Sign-off reads one
corner in each session, so at SS it picks the register nearest the SS
mean. The ECO stage loads SS and FF together and picks the register
nearest both means. ``runs/experiments/reference_picks.tcl`` read the
top's ECO database and extraction both ways:

.. table:: Reference register of ``clk`` (late / early arrival at SS, ps)

   ================  ================================================  ===============  ===================
   Corners loaded    Register                                          Arrival at SS    ``scan_out[12]``
   ================  ================================================  ===============  ===================
   SS (sign-off)     ``u_spine.u_read_mux.port_data[76]``              474.1 / 414.0    -0.39 ps
   SS and FF (ECO)   ``u_spine.counts[935]``                           479.6 / 408.8    +5.08 ps
   ================  ================================================  ===============  ===================

The two registers' mean arrivals differ by 0.2 ps, but the late arrival,
which sets the required time of an output's setup check, by 5.5 ps, and
the session with SS alone gives sign-off's slack (-0.39 ps against
-0.394 ps). The path itself is that of release 1.1's worst top path
(``u_port0`` to ``scan_out[1]``, +3.7 ps in its first release run): a
partition's chain output carried across the die to the scan ports at
the spine's south end.

Fix (commit 604ef45)
--------------------

The ECO stage now computes, for each clock, the register that sign-off
picks at SS and at FF with that corner alone (the same ranking as
``at_mean_arrival``, on the session's own arrivals), and adds the
distance between the late arrivals of the two picks at SS to its setup
aim and between their early arrivals at FF to its hold aim, the largest
over the clocks. On the routed top of the first run it reports::

   clk  SS max: this session's reference u_spine.counts[935] 479.6 ps,
        sign-off's u_spine.u_read_mux.port_data[76] 474.1 ps, 5.5 ps apart
   pclk SS max: u_spine.u_apb_slave.data1[29] against data0[3], 0.0 ps apart
   clk  FF min: u_spine.counts[935] 231.3 ps against counts[1226] 231.6 ps, 0.3 ps apart
   Aims: setup 8.5 ps, hold 6.3 ps

and its sign-off pick at SS is the register that sign-off chose. With
these aims the stage repaired the top: seven buffers on eleven nets for
slew within its 15 ps margin, and one Vt swap on the ``scan_out[12]``
path, after which its own view read that path at +13.0 ps (+7.5 ps
against sign-off's reference). The scratch run was stopped in its
detailed routing to free the machine for the second release run, so
the repaired top has no routed figure from it. On the routed partition
the picks are 0.7 ps apart at SS and 0.1 ps at FF (aims 3.7 and
3.1 ps).

Other figures of the first run's top
------------------------------------

The top's sign-off (``-j 8``, with ``--record``, 6,987 s on a shared
machine) ended::

   SIGNOFF FAIL xdb_bridge (not signed off): 25 passed; failed: slack;
   open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

Apart from ``slack`` it fails only on its two ``tool:`` rows, tried again
on this layout. The ``ir`` rows stay open with lower figures, since the
second set of M6 straps carries each partition's single-node load
(release 1.1: 4.3576% and 3.9966%), and ``drc`` draws the same windows'
M4.W.3 markers as before, 1,114 of them against 1,076::

   OPEN  ir   fail drop/VDD: 2.9254 % (at most 0.8), 20.5 mV at u_port0 (43.344, 125.304)
              fail drop/VSS: 2.9426 % (at most 0.8), 20.6 mV at u_port0 (43.152, 125.304)
   OPEN  drc  fail rule/M4.W.3: 1114 of 'M4 vertical width may not be an even
              integer multiple of its minimum width' (203 of 1,014 windows)

.. table:: Top, release 1.1 against the first run of release 1.2

   ==========================  ==============  ==============
   Figure                      Release 1.1     1.2, first run
   ==========================  ==============  ==============
   setup at SS                 +5.9 ps         -0.4 ps
   hold (least, SS)            +21.0 ps        +6.5 ps
   hold at FF                  +10.4 ps        +9.6 ps
   power                       217.0 mW        216.9 mW
   standard cell area          2,888.5 um2     3,010.1 um2
   wire length                 230,721 um      232,920 um
   M4.W.3 markers (tool row)   1,076           1,114
   ==========================  ==============  ==============

The top's least hold slack at SS fell from +21.0 to +6.5 ps, on a path
inside the spine (``u_spine.error_words[145]`` to ``u_spine.counts[520]``,
func and scan alike), and lies just above the ECO's 6 ps hold aim; the
least at FF is +9.6 ps (``u_spine.counts[2015]`` to ``counts[1930]``).
Why that path lost its margin against release 1.1 was not examined.

Its mutant draw left one survivor in control, the one the first release
run of release 1.1 drew (``rtl/xdb_tag_alloc.sv`` line 189, ``age[i] !=
2'd3`` stuck at 1, in ``u_port2``), and passed its limits. On these
layouts, in the same checkout and from the sign-off's netlists and
parasitics:

* ``make scan-shift-port`` and ``make scan-shift-bridge``: SCAN PASS, 4
  and 18 chains shifted 128 bits each after their lengths;
* ``make budgets BUDGET_LAYOUTS="commit ba82095"``: ``BUDGETS PASS: 36
  port groups over 4 copies``. ``u_port0``'s ``s_`` and ``n_`` inputs are
  at -1.2 ps against -5.0 ps (release 1.1: -3.3 ps), ``u_port1``'s at
  -2.5 ps, the least hold margin;
* ``make signoff``'s own checks, which run after the top's sign-off even
  when it failed:

  ::

     XSTATE PASS: 689 checks, no control output unknown after reset
     AREA PASS: xdb_port hold 2.97%, SLVT 0.03%
     AREA PASS: xdb_bridge hold 2.02%, SLVT 0.00%
     NESTED PASS: 1114 M4.W.3 markers, all inside the 20 SRAM footprints of the xdb_port instances
     SPARE PASS: xdb_port 115 clusters, 1.95% of cell area, reach 11.7 um
     SPARE PASS: xdb_bridge 68 clusters, 3.56% of cell area, reach 18.4 um
     CLOCK PASS SS: tap spread 15.1 ps, skew 71.8 ps, insertion 514.9 ps
     CLOCK PASS TT: tap spread 7.9 ps, skew 65.7 ps, insertion 381.3 ps
     CLOCK PASS FF: tap spread 4.5 ps, skew 62.1 ps, insertion 306.5 ps
     FLAT PASS func SS: setup 4.2 ps, hold 6.5 ps, propagated clocks
     FLAT PASS func TT: setup 125.0 ps, hold 10.8 ps, propagated clocks
     FLAT PASS func FF: setup 195.5 ps, hold 9.0 ps, propagated clocks
     FLATIR PASS (every cell 0.71% VDD, 0.74% VSS; top's cells 0.26%, 0.23%;
                 partitions' M5 straps 0.42% on both, within the 0.8% share)
     FLAT PASS scan SS: setup 5225.9 ps, hold 6.5 ps, propagated clocks

  The flat ``scan`` sessions at TT and FF had not ended when the run was
  stopped at landing.

  The second set of M6 straps takes the top grid's share of the drop at
  the partitions' M5 straps from 0.92% (release 1.1) to 0.42% on both
  rails, the figure that the swap into release 1.1's top estimated.

The top's hold cells take 2.02% of its cell area, over the release's aim
of 2.0% (release 1.1: 1.57%); ``make area-report`` passes, since its
limit is the specification's 10%. The tree stage had already placed 836
hold buffers (2.03% at that stage), against 769 (1.85%) on the scratch
top that read release 1.1's partition views. Which paths took the extra
buffers was not examined.

The top's metal-only trial (``make spare-trial-bridge``, four threads)
ran on the first run's final top. It split ``_12426_`` (driver
``_29533_/Y``, one load) through ``spare_011_invx1_0`` and
``spare_011_invx1_1``. Its detailed routing assigned tracks to every
net's guides (122,769 vertical wires) and its first pass took 47 minutes
and left 286 markers, 69 on M1 and 211 on M2 (spacing), as on the scratch
top (281), where the partition's trial left 2. Its second pass had
reached 30% of the die after 23 minutes with 281 markers left when the
trial was stopped, to give its cores to the second release run, so the
top's trial has no verdict.

Second release run (commit 604ef45)
===================================

``make signoff`` was started at 08:48 UTC on 2026-12-27 in a clean
checkout of commit 604ef45 with an empty build folder. It was stopped at
the end of one working session in the partition's first timing view, by
a signal to make, which removes the target of the stage it stops, and
resumed at 10:53 UTC with ``make signoff`` in the same checkout and build
folder. The resumed make redid no finished stage: each stage's stamp
holds the hash of its inputs, and the sign-off stage of a level is run
only when no key of a finished run with status 0 stands for the same
tracked files and layouts. It ended with status 0 at 16:05 UTC. The run
shared the machine with the experiments of ``runs/hold_cells.rst`` and
the top's metal-only trial below.

Commit 604ef45 is the flow of ba82095 with the ECO stage's aims widened
by the distance between reference registers (first run, Fix). Every
stage up to the top's routing came out byte for byte as in the first
run: the partition's ``5_route.odb`` (7ded7470a93e), ``5_2_eco.odb``
(2ef54387f409) and ``6_final.odb`` (2ad7cd6f86b2), and the top's
``3_place.odb``, ``4_cts.odb`` (7172d965ee15) and ``5_route.odb``
(235aedc85838). The partition's sign-off therefore judged the same
layout as in the first run and gave the same figures.

.. table:: Stage times of the release run (s), on a shared machine

   ==================  ===============  ================
   Stage               ``xdb_port``     ``xdb_bridge``
   ==================  ===============  ================
   synthesis           111              28
   floorplan           16               10
   power grid          75               69
   placement           492              534
   mirror              6                3
   clock tree          266              1,545
   mirror              3                --
   routing             3,223            4,514
   ECO                 1,675            2,940 (repair)
   finish              44               49
   views (SS/TT/FF)    138 / 144 / 115  --
   sign-off            5,327            6,074
   ==================  ===============  ================

The partition's stages up to its finish ran in the first sitting; its
views, both sign-off runs, the top's build and the own checks in the
second.

Partition
---------

::

   SIGNOFF PASS xdb_port: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

with the figures of the first run's partition (setup +11.8 ps at SS, hold
+22.5 ps at SS and +5.6 ps at FF, 53.56 mW, drop 0.61%, 9,262.9 um2 of
cells, 419,585 um of wire, mutants 30 of 30 and 20 of 20 in control).
``lock`` is not applicable in a checkout with no lock folder beside it.

Top
---

The ECO stage read the routed top at +5.1 ps setup and +6.5 / +9.0 ps
hold, as in the first run, named sign-off's SS pick
(``u_spine.u_read_mux.port_data[76]``, 5.5 ps from its own) and set its
aims to 8.5 ps (setup) and 6.3 ps (hold). It repaired eight cells (seven
slew buffers on eleven nets and one Vt swap on the ``scan_out[12]``
path), routed every signal net again (26,051 nets, 0 markers) and read
the result at::

   After ECO
     SS  setup WNS     13.1 ps  TNS        0.0 ps   hold WNS      6.9 ps  TNS        0.0 ps
     FF  setup WNS    183.7 ps  TNS        0.0 ps   hold WNS      9.2 ps  TNS        0.0 ps
   After ECO: 0 pins over their slew limit, 0 over their capacitance limit

The top's sign-off (``-j 8``, with ``--record``) ended::

   SIGNOFF OPEN xdb_bridge (not signed off): 26 passed; open: ir, drc;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

``slack`` passes (36 of 36 items), so the top is open on its two
``tool:`` rows alone, as release 1.1 was. Both were tried again on this
layout and stay open::

   OPEN  ir   fail drop/VDD: 2.9254 % (at most 0.8), 20.5 mV at u_port0 (43.344, 125.304)
              fail drop/VSS: 2.9426 % (at most 0.8), 20.6 mV at u_port0 (43.152, 125.304)
   OPEN  drc  fail rule/M4.W.3: 1114 of 'M4 vertical width may not be an even
              integer multiple of its minimum width' (203 of 1,014 windows)

The mutant draw passed with the control survivor of the first run
(``rtl/xdb_tag_alloc.sv`` line 189, ``age[i] != 2'd3`` stuck at 1, in
``u_port2``): 30 of 30, 19 of 20 in control.

.. table:: Release 1.1 against release 1.2 (sign-off figures)

   ===============================  ==============  ==============
   Figure                           Release 1.1     Release 1.2
   ===============================  ==============  ==============
   partition setup at SS            +17.2 ps        +11.8 ps
   partition hold at SS / FF        +26.4 / +6.0    +22.5 / +5.6
   partition power                  53.60 mW        53.56 mW
   partition drop                   0.57%           0.61%
   partition cell area              9,074.4 um2     9,262.9 um2
   top setup at SS                  +5.9 ps         +14.1 ps
   top hold at SS / FF              +21.0 / +10.4   +6.9 / +9.2
   top power                        217.0 mW        216.9 mW
   top cell area                    2,888.5 um2     3,010.7 um2
   top wire length                  230,721 um      232,952 um
   top ``ir`` (tool row) VDD / VSS  4.36% / 4.00%   2.93% / 2.94%
   top M4.W.3 markers (tool row)    1,076           1,114
   outline, partition               20,034 um2      20,034 um2
   outline, top                     96,881 um2      96,881 um2
   ===============================  ==============  ==============

Both powers are within 0.1% of release 1.1's (-0.06% and -0.05%). The
top's least hold slack, +6.9 ps at SS, lies on the spine's
``error_words`` to ``counts`` paths, as in the first run (+6.5 ps there).

Own checks
----------

``make signoff``'s own checks ran on this run's sign-off netlists and
parasitics after the top's sign-off::

   SCAN PASS: 4 chains shifted 128 bits each after their lengths
   SCAN PASS: 18 chains shifted 128 bits each after their lengths
   XSTATE PASS: 689 checks, no control output unknown after reset
   AREA PASS: xdb_port hold 2.97%, SLVT 0.03%
   AREA PASS: xdb_bridge hold 2.02%, SLVT 0.04%
   NESTED PASS: 1114 M4.W.3 markers, all inside the 20 SRAM footprints of the xdb_port instances
   SPARE PASS: xdb_port 115 clusters, 1.95% of cell area, reach 11.7 um
   SPARE PASS: xdb_bridge 68 clusters, 3.56% of cell area, reach 18.4 um
   CLOCK PASS SS: tap spread 15.7 ps, skew 72.3 ps, insertion 515.0 ps
   CLOCK PASS TT: tap spread 8.2 ps, skew 66.0 ps, insertion 381.3 ps
   CLOCK PASS FF: tap spread 4.7 ps, skew 62.3 ps, insertion 306.6 ps
   FLAT PASS func SS: setup 11.8 ps, hold 6.9 ps, propagated clocks
   FLAT PASS func TT: setup 129.3 ps, hold 11.5 ps, propagated clocks
   FLAT PASS func FF: setup 198.9 ps, hold 9.2 ps, propagated clocks
   FLAT PASS scan SS: setup 5229.3 ps, hold 6.9 ps, propagated clocks
   FLAT PASS scan TT: setup 5461.1 ps, hold 11.5 ps, propagated clocks
   FLAT PASS scan FF: setup 5589.2 ps, hold 9.2 ps, propagated clocks
   FLATIR PASS (every cell 0.71% VDD, 0.74% VSS; top's cells 0.26%, 0.23%;
               partitions' M5 straps 0.42% on both, within the 0.8% share)

The scan-shift runs were started by hand in the same checkout as soon as
sign-off had written each level's netlist, and ``make signoff`` found
their verdicts kept for the same inputs.

``make ir-flat`` on the released top meets the top grid's share at the
partitions' M5 straps (0.42% on both rails against 0.8%; release 1.1:
0.92%), so the ``ir-flat`` row is gone from ``signoff/pending``. The
worst cell is an SRAM of ``u_port0`` (4.99 mV on VDD, 5.15 mV on VSS).

Budgets and hand-off
--------------------

``make budgets BUDGET_LAYOUTS="commit 604ef45"`` in the same checkout,
from this run's sign-off netlists and parasitics, rebuilt
``doc/budgets_table.rst``::

   BUDGETS PASS: 36 port groups over 4 copies within their planned budgets

The least hold margin is 2.3 ps, on ``u_port1``'s ``s_`` and ``n_``
inputs (-2.7 ps against -5.0 ps; release 1.1: 1.7 ps on ``u_port0``);
the least setup margin is 20.9 ps, on ``u_port1``'s ``s_`` outputs
(release 1.1: 20.0 ps).

``make handoff`` then wrote the 24 views and the manifest, whose check
compares every layout with the hashes that sign-off recorded::

   Clock-to-output at 3 fF, worst output
     level       clock        slow (ps)   typical (ps)      fast (ps)  worst output (slow)
     xdb_port    clk              608.4          445.8          356.3  scan_out[0]
     xdb_bridge  clk              940.1          729.3          606.3  scan_out[12]
     xdb_bridge  pclk             272.4          192.9          148.6  apb_pready
   HANDOFF PASS: 24 views, build/handoff/MANIFEST written

The views' reference registers against sign-off's picks, measured on
these views with ``runs/experiments/handoff_offset.tcl`` (one session for
each level and corner, ``func``), differ by at most 0.43 ps in mean
arrival (the bridge's ``clk`` at FF; release 1.1: 0.38 ps at SS), and
``doc/integration.rst`` (Hand-off views) gives the table. Their late and
early arrivals were not compared.

Hold cells of the top
---------------------

The top's hold cells take 2.02% of its cell area, over the release's aim
of 2.0%, and stand in ``signoff/pending``. The tree stage placed all 836
(60.9 um2, all BUFx2); the routing and ECO stages added none. Two
changes were tried on this run's placed top (``runs/hold_cells.rst``,
Hold cells of the top):

* every HB delay cell freed: 441 hold cells (1.50%), but setup at SS
  fell to -22.0 ps, with three HB4xp67 on one read-mux path; taken back;
* HB1xp67 and HB2xp67 freed: 560 hold cells (1.37%), setup +3.5 ps at
  SS and hold +10.0 ps at FF after the stage, as with BUFx2. The tree
  and routing stages take these cells from commit 35b8f5e.

A top with the second change has not been routed or signed off, so the
release's figure stays 2.02%.

Metal-only trial of the top
---------------------------

``make spare-trial-bridge BRIDGE_ECO_THREADS=6`` ran on the release top
in the release checkout, beside the top's sign-off. It split ``_12426_``
(driver ``_29533_/Y``, one load) through ``spare_011_invx1_0`` and
``spare_011_invx1_1``, as on the first run's top. Its detailed routing
stopped after 31 minutes, 90% through its first pass (256 markers so
far), with::

   [ERROR DRT-1231] Pin u_spine.error_words\[33\]$_DFF_P_/SE does not have access point

a scan-enable pin on ``net5101``, which the change does not touch. The
trial script then routed such nets again after destroying their wires
and called the detailed router a second time in the same session (commit
4408feb). On the release top that second call ran its first pass again
and ended it with 571 markers (M1 118 and M2 402 of them spacing), about
twice the 286 of the first run's trial, and its second pass still had
540 at 90% when it was stopped. The script now starts
a new session for each retry instead, with the nets of
``trial/reopen_nets.txt`` destroyed before the global route ends (make
recipe, at most four sessions); that form has not run on the top.

Before that, the first run's final top was routed by the trial once with
its fillers removed first (an experiment, not kept): its first pass met
the same markers at the same points (114 at 20%, 251 at 70%, 286 at the
end), so the fillers are not their cause. The M1 and M2 spacing markers
of the first pass (69 and 211) match in kind and number those of the
routing stage's own first pass (67 and 225), which its later passes
cleared; the trial's detailed routing reruns its passes over the whole
die, which costs about as much as the routing stage's. The top's trial
has no ``frozen`` or ``equiv`` verdict.


Release run of the mended RTL (commit 9d6bdf5)
==============================================

Three faults of the RTL of a6a2150 broke rules of the interface
specification. Commit e8f9e1d mends them:

* A completion whose tag-table read (edge 3) met the table write of its
  tag was checked with the new request's live bit against the previous
  request's entry, so a duplicate final completion left restored with the
  previous request's IDs and cleared the new request's live bit. A flop
  registered with the read now marks a write of the same tag, and the
  check then takes the live bit as it stood before the write, in both
  lookups (specification, Completion check).
* An APB reset cleared DATA0 and DATA1, so a TABLE write held open across
  it ran again with zeros. They are now cleared only in cycles in which
  ``apb_psel`` is 0 (specification, APB reset).
* ``err_code`` and ``err_hdr`` loaded the check results at the reset edge
  while ``err_valid`` cleared. They now clear with it.

Each has a test that failed on the RTL of c50e38a (that of a6a2150) and
passes on e8f9e1d:

.. table:: Tests of the three mends

   ==========================================  =============================================
   Test                                        On the RTL of c50e38a
   ==========================================  =============================================
   ``tags``: ``dup_ingress``, ``dup_egress``   BENCH FAIL cycle 50804, the copy forwarded
                                               with the previous request's IDs
   ``apb_reset``: ``held_port_write``          BENCH FAIL cycle 4838, port 0 left at domain 0
   ``apb_reset``: loop, access held            BENCH FAIL cycle 6535, DATA0 reads 0
   ``xdb_port_tb`` (partition bench)           BENCH FAIL cycle 207, ``err_code`` 01 with
                                               ``err_valid`` 0, at the first reset in both
                                               modes
   ==========================================  =============================================

The error report reaches no pin of the top, so its rule is checked by a
bench of the partition alone, which the partition's sign-off runs as an
extra bench (seeds 1 and 2).

How it ran
----------

``make finish-port abstract-port pictures-port`` was started at 01:22
UTC on 2026-12-28 in a clean checkout of e8f9e1d with an empty build
folder, on a new machine of the same kind, and ``make finish-bridge
pictures-bridge`` at 01:59 in the same checkout. The bench was finished
while the layouts were built, and the checkout was moved to 9d6bdf5
before the partition's recorded sign-off. The changes from e8f9e1d to
9d6bdf5 are the bench, the partition bench, its entry in
``signoff/xdb_port.toml`` and the documents, so no stage was redone
(each stage's stamp holds the hash of its inputs).

The partition's sign-off was run by hand with the command and key of
``make signoff``, beside the top's routing and ECO stages, and ``make
signoff`` then found its key, redid no stage, and ran the top's sign-off
and the own checks. Three partition sign-off runs before it were
stopped: one of e8f9e1d at 01:59 into a folder of its own (it passed
every check that it reached), one of c72c083 at 02:48, whose ``design``
check failed because the bench then referred to the partitions' ports
(``bench/inside``), and one of 314f6ec at 02:55, stopped to add the
partition bench.

.. table:: Stage times of the release run (s)

   ==================  ===============  ================
   Stage               ``xdb_port``     ``xdb_bridge``
   ==================  ===============  ================
   synthesis           54               18
   floorplan           8                6
   power grid          43               51
   placement           229              238
   mirror              2                2
   clock tree          124              850
   mirror              3                --
   routing             1,292            3,005
   ECO                 142 (no repair)  2,272 (repair)
   finish              33               36
   views (SS/TT/FF)    71 / 78 / 87     --
   sign-off            4,206            4,107
   ==================  ===============  ================

Partition
---------

The ECO stage read the routed partition at +12.4 ps setup and +7.0 ps
hold (FF), within its aims of 4.6 and 3.3 ps, and copied it. The
partition's sign-off (``signoff`` 1.6d, ``-j 8``, with ``--record``)
ended::

   SIGNOFF PASS xdb_port: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

.. table:: Partition, release 1.1 against this run

   ==========================  ==============  ==============
   Figure                      Release 1.1     9d6bdf5
   ==========================  ==============  ==============
   setup at SS                 +17.2 ps        +12.4 ps
   hold at SS / FF             +26.4 / +6.0    +17.5 / +7.0
   power                       53.60 mW        53.48 mW
   static drop                 0.57%           0.58%
   standard cell area          9,074.4 um2     9,261.5 um2
   wire length                 416,176 um      420,658 um
   mutants, all / control      30/30, 20/20    30/30, 20/20
   lines / branches covered    --              99.7% / 99.4%
   ==========================  ==============  ==============

The worst setup path at SS is ``u_ig_front.u_tag_alloc.pending[1]`` to
``ig_notice_tag[6]``, as in the runs of a6a2150's RTL, and the least hold
is +7.0 ps at FF, into ``u_eg_tagtab``'s read enable. The power is 0.2%
below release 1.1's.

``make spare-trial-port`` (four threads, beside the top's sign-off)
split ``u_eg_lookup.s4_desc[29]`` (driver ``_53179_/Y``, one load)
through ``spare_054_invx1_0`` and ``spare_054_invx1_1``, in one session
of 820 s, with 0 markers, and passed ``equiv``, ``frozen`` (0 changes of
placement, base layers, pins, outline and logic), ``lvs``, ``routing``
and ``drc``.

Top
---

The tree stage placed 1,022 hold cells (74.5 um2, 2.45% of the stage's
cell area), against 836 BUFx2 (2.03%) in the second release run and 560
(1.37%) on that run's placed top with the same cells freed. Which paths
took them was not examined. The routing stage ended with 0 markers. The
ECO stage read the routed top at -56.2 ps setup at SS and +2.0 / +3.5 ps
hold (SS / FF), repaired 14 cells (seven slew buffers, four resized
cells, one load split and two hold buffers), routed 26,392 nets again
and read::

   After ECO
     SS  setup WNS     11.1 ps  TNS        0.0 ps   hold WNS     30.4 ps  TNS        0.0 ps
     FF  setup WNS    175.8 ps  TNS        0.0 ps   hold WNS     10.6 ps  TNS        0.0 ps

The top's sign-off (``-j 8``, with ``--record``) ended::

   SIGNOFF FAIL xdb_bridge (not signed off): 25 passed; failed: goals;
   open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  goals   fail die_area_um2: 96917 (at most 96882)

The outline grew by one step of the spine column: the mended RTL gives
the spine 2,476.6 um2 of cells after the scan swap, 2.4 um2 more than a
column of 361 sites holds at 52%, so the column grew from 19.494 to
19.638 um and the die to 386.802 x 250.56 um (96,917 um2), 35 um2 over
the goal. Commit 50f1a43 narrows the column to the widest that keeps the
die within the goal, with the spine's cells at most 55% of it. On this
netlist its floorplan stage gives 386.658 x 250.56 um (96,881 um2), the
spine filled to 52.1%. A top built with it and with the views' input
limit of commit a5a2f7e (below) was started at 05:45 UTC in a scratch
checkout that reuses this run's partition, and had not reached sign-off
when these records were written.

Apart from ``goals``, the top fails only on its two ``tool:`` rows, tried
again on this layout::

   OPEN  ir   fail drop/VDD: 2.9206 % (at most 0.8), 20.4 mV at u_port0 (43.344, 125.304)
              fail drop/VSS: 2.9377 % (at most 0.8), 20.6 mV at u_port0 (43.152, 125.304)
   OPEN  drc  fail rule/M4.W.3: 1214 of 'M4 vertical width may not be an even
              integer multiple of its minimum width' (203 of 1,014 windows)

.. table:: Top, release 1.1 against this run

   ==========================  ==============  ==============
   Figure                      Release 1.1     9d6bdf5
   ==========================  ==============  ==============
   setup at SS                 +5.9 ps         +11.1 ps
   hold at SS / FF             +21.0 / +10.4   +30.4 / +10.6
   power                       217.0 mW        216.5 mW
   standard cell area          2,888.5 um2     3,057.5 um2
   wire length                 230,721 um      252,179 um
   die                         96,881 um2      96,917 um2
   M4.W.3 markers (tool row)   1,076           1,214
   mutants, all / control      --              30/30, 19/20
   ==========================  ==============  ==============

The mutant draw leaves the control survivor of the earlier runs
(``rtl/xdb_tag_alloc.sv`` line 189, ``age[i] != 2'd3`` stuck at 1, in
``u_port2``), which its limits allow.

Own checks
----------

``make signoff``'s own checks ran on this run's sign-off netlists and
parasitics after the top's sign-off::

   SCAN PASS: 4 chains shifted 128 bits each after their lengths
   SCAN PASS: 18 chains shifted 128 bits each after their lengths
   XSTATE PASS: 689 checks, no control output unknown after reset
   AREA PASS: xdb_port hold 2.96%, SLVT 0.13%
   AREA PASS: xdb_bridge hold 2.44%, SLVT 0.06%
   NESTED PASS: 1214 M4.W.3 markers, all inside the 20 SRAM footprints of the xdb_port instances
   SPARE PASS: xdb_port 115 clusters, 1.96% of cell area, reach 12.0 um
   SPARE PASS: xdb_bridge 68 clusters, 3.50% of cell area, reach 18.4 um
   CLOCK PASS SS: tap spread 14.9 ps, skew 61.7 ps, insertion 490.6 ps
   CLOCK PASS TT: tap spread 7.1 ps, skew 57.8 ps, insertion 363.8 ps
   CLOCK PASS FF: tap spread 3.3 ps, skew 55.5 ps, insertion 292.8 ps
   FLAT FAIL func SS: setup -119.9 ps, top into u_port0
   FLAT FAIL func SS: setup -83.9 ps, top into u_port3
   FLAT PASS func TT: setup 65.7 ps, hold 18.7 ps, propagated clocks
   FLAT PASS func FF: setup 178.4 ps, hold 7.0 ps, propagated clocks
   FLAT PASS scan SS: setup 5263.8 ps, hold 24.5 ps, propagated clocks
   FLAT PASS scan TT: setup 5486.4 ps, hold 18.7 ps, propagated clocks
   FLAT PASS scan FF: setup 5607.8 ps, hold 7.0 ps, propagated clocks
   FLATIR PASS (every cell 0.71% VDD, 0.74% VSS; top's cells 0.24%, 0.25%;
               partitions' M5 straps 0.42% on both, within the 0.8% share)

``make signoff`` ended with status 2 at 05:44 UTC, on the top's sign-off
and on ``flat-timing``. In the same checkout ``make budgets
BUDGET_LAYOUTS="commit 9d6bdf5"`` rebuilt ``doc/budgets_table.rst`` and
failed::

   BUDGETS FAIL func setup cfg_ in u_port0: outside delay 831.6 ps against the planned 600.0 ps
   BUDGETS FAIL func setup cfg_ in u_port3: outside delay 800.4 ps against the planned 600.0 ps
   BUDGETS FAIL func hold evt_ out u_port1: shortest outside delay -34.2 ps against the planned -30.0 ps
   BUDGETS FAIL func hold evt_ out u_port2: shortest outside delay -37.2 ps against the planned -30.0 ps

The second release run's top gave the ``cfg_`` inputs of ``u_port0``
324.9 ps and the ``evt_`` outputs -15.5 and -17.2 ps. ``make handoff``
wrote every view and then stopped on the top's verdict (``HANDOFF FAIL
xdb_bridge: sign-off verdict FAIL``), so no hand-off of these layouts
stands.

Flat timing fails at SS on paths from the spine into ``u_port0`` and
``u_port3``, which the top's sign-off, timing the partitions by their
Liberty views, passes at +11.1 ps. The worst is ``cfg_wdata[46]`` to
``u_port0``'s ``table_write[46]`` (-119.9 ps): ``place1989`` (BUFx5)
drives the net to all four partitions, and the route runs on M2 and M3
along the die's south edge band, in the rows south of the partitions,
instead of over them on M6 and M7. Its SPEF holds three segments of about 2.5
kOhm each. ``runs/experiments/flat_pin_slew.tcl`` traced the path in a
flat session of ``func`` at SS::

   place1989/Y (BUFx5)            slew   41.6 ps            649.5 ps
   u_port0/hold12362/A (HB4xp67)  slew 1153.9 ps  wire 385.6  1035.1 ps
   u_port0/hold12362/Y            slew   82.6 ps  cell 307.5  1342.6 ps
   u_port0/hold12003/Y (HB4xp67)  slew   26.5 ps  cell  96.6  1439.3 ps

The slew at the partition's input is 1.15 ns, and the first hold cell
behind it takes 307.5 ps instead of about 97 ps. The partition's Liberty
views give every input a scalar setup and hold constraint, written by
``write_timing_model`` from a session with ideal input slews, and no
``max_transition``, so neither the top's repair nor sign-off's
``electrical`` check limits the slew at a partition pin, and the top's
sign-off does not see the slower cells behind it. 45 nets of the top
have low-metal runs of more than 5 um in the edge bands. Whether the
second release run's top had such routes was not examined.

Commit a5a2f7e gives every input of the partition's views a
``max_transition`` of 80 ps. With that limit added to this run's slow
view, a timing session of this top reports 332 partition pins over it
(``cfg_wdata`` 256, ``cfg_index`` 32, ``scan_in`` 16, ``cfg_target`` 16,
and ``scan_mode``, ``rst_n``, ``scan_en`` and ``cfg_valid``), 48 of them
over 300 ps, so the top's repair and sign-off's ``electrical`` check now
see such nets. No top built with it has been routed.

The top's metal-only trial
--------------------------

``make spare-trial-bridge BRIDGE_ECO_THREADS=6`` ran beside the top's
sign-off. It split ``_12343_`` (driver ``_29511_/Y``, one load) through
``spare_011_invx1_0`` and ``spare_011_invx1_1``. The first session's
detailed routing stopped after 1,991 s with::

   [ERROR DRT-1231] Pin u_spine.counts\[1211\]$_DFF_P_/SE does not have access point

on ``net5538``, which the change does not touch. The make recipe started
a second session with that net's wires destroyed before the global route
ended. Its detailed routing ended with 0 markers after 2,448 s, with 256
nets rerouted and no cell added, removed, resized or moved, and the trial
configuration then gave::

   PASS  equiv    6 of 6 items passed (1498 outputs, 3149 registers, 1812 macro inputs)
   PASS  frozen   5 of 5 items passed (placement, base_layers, pins, outline, logic: 0 changes)
   PASS  routing  6 of 6 items passed
   PASS  lvs      7 of 7 items passed
   FAIL  drc      3 of 4 items passed
         fail rule/M4.W.3: 1214 of 'M4 vertical width may not be an even
         integer multiple of its minimum width' (203 of 1,014 windows)

The only failure is the M4.W.3 count of the top's own sign-off on the
same windows (1,214), which stands there as a ``tool:`` row. The row is
keyed by the top's configuration name, so it did not apply to the trial's
(``xdb_bridge-spare-trial``), and ``signoff/pending`` now carries the same
row for the trial. The top's metal-only change is thus ``frozen`` and
``equiv`` clean and routes in metal alone on this layout, with one retry
session after a DRT-1231.

Scratch top with the outline and view fixes (commit a5a2f7e)
------------------------------------------------------------

``make abstract-port finish-bridge pictures-bridge`` was started at 05:45
UTC in a scratch checkout of a5a2f7e whose build folder holds copies of
the release run's partition and the top's synthesis. The partition's
views were written again, each with ``max_transition : 80`` on its 464
inputs, and the top was built from its floorplan on:

.. table:: Placed top, release run against the scratch top

   ============================================  ====================  ====================
   Figure                                        9d6bdf5               a5a2f7e
   ============================================  ====================  ====================
   die                                           386.802 x 250.56 um   386.658 x 250.56 um
   slew repair at placement (buffers, nets)      1,081 in 252          1,175 in 320
   cells after placement                         22,282                22,748
   worst setup slack at placement (SS, ideal)    +13.9 ps              +14.3 ps
   SS setup / FF hold after the tree stage       +2.1 / +10.0 ps       +0.9 / +10.0 ps
   FF hold TNS before the tree stage's repair    -4,971.7 ps           -2,496.6 ps
   hold cells of the tree stage                  1,022 (2.45%)         580 (1.39%)
   ============================================  ====================  ====================

The tree stage of the scratch top placed 580 hold cells (42.3 um2, 1.39%
of its cell area), under the release's aim of 2.0%, against 1,022 on the
release run's top. Which of the two changes brought the drop was not
separated. Its routing and sign-off had not ended when these records
were written.

Not done
========

* The top of the release run of 9d6bdf5 is not signed off. Its sign-off
  fails ``goals`` (die 96,917 um2 against 96,882 um2). The floorplan of
  commit 50f1a43 keeps the die within the goal, but no top built with it
  had been signed off when these records were written.
* ``make flat-timing`` fails at SS on that layout (-119.9 ps), and ``make
  budgets`` on the ``cfg_`` inputs and ``evt_`` hold outputs, on
  spine-to-partition nets routed along the die's south edge band, which
  the top's sign-off passes with the partitions' Liberty views. The views'
  input limit of commit a5a2f7e makes such slews visible to the top's
  repair and sign-off; no top built with it has been routed.
* The top's hold cells (2.44%) are over the release's aim of 2.0%, and
  the row ``hold-cells-top`` stands in ``signoff/pending``.
* The top's ``ir`` and ``drc`` rows stay ``tool:`` rows, with ``make
  ir-flat`` and ``make drc-nested`` standing in.
* No hand-off of the layouts of 9d6bdf5 stands, and the hand-off figures
  of ``doc/integration.rst`` are those of 604ef45.
* The reference registers' late and early arrival distances between the
  hand-off views and sign-off's picks were not measured.
