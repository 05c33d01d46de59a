==========================================
The rebuilt top through ECO and sign-off
==========================================

``xdb_bridge`` from RTL commit a6a2150, placed again against the signed-off
partition's views (``partition_grid.rst``), whose Liberty views carry
extracted parasitics, with the spine tree padded to the partition's
register arrivals. Four threads up to routing, flow of commit 2f1801c with
the slew repair of 3cb2bb8.

.. table:: Stage run times, seconds

   ========  =====  =====  =====  =====  ======  =========  =========  ======
   Stage     fp     pdn    place  cts    route   eco (1st)  eco (2nd)  finish
   ========  =====  =====  =====  =====  ======  =========  =========  ======
   seconds   8      40     249    356    3,130   4,671      2,526      33
   ========  =====  =====  =====  =====  ======  =========  =========  ======

The first ECO ran at four threads and the second at eight, both on a
machine shared with sign-off runs and a clean-checkout build, and most of
each went into routing every signal wire again.

Tree and global routing
=======================

Global route, SS, clk (ps)::

   htree_tap_port0/Y               203.7
   htree_tap_port1/Y               201.8
   htree_tap_port2/Y               203.4
   htree_tap_port3/Y               202.0
   htree_tap_spine0/Y              201.4
   htree_tap_spine1/Y              201.7
   tap spread                        2.3
   spine registers                 464.0 to 539.0

After repair at global routing: setup +5.0 ps at SS, hold +5.0 ps at FF.
Detailed routing ended with 0 markers.

First ECO
=========

``flow/eco.tcl`` (commit 3d041f8) on the routed top::

   Routed
     SS  setup WNS    -17.6 ps  TNS      -22.2 ps   hold WNS     -1.7 ps
     FF  setup WNS    219.0 ps  TNS        0.0 ps   hold WNS      3.9 ps
   Repair: 4 cells new or resized, 28473 nets routed again
   After ECO
     SS  setup WNS      8.0 ps  TNS        0.0 ps   hold WNS      7.6 ps
     FF  setup WNS    219.8 ps  TNS        0.0 ps   hold WNS      6.0 ps
   Detailed route: 0 markers

The setup misses were the core reset synchroniser's output to three clock
gates' enables of port 0's event counters.

Whole sign-off on the first ECO
===============================

``signoff run signoff/xdb_bridge.toml -j 8 --record``, flow commit
770525c, 3,416 s::

   SIGNOFF FAIL xdb_bridge (not signed off): 22 passed; failed: gatesim,
   crossings, drc, slack, levels; open: ir, electrical

gatesim, crossings, slack and levels failed only on their pending rows,
under which nothing failed any more: the fixes of the first whole run
(reset before the clocks in the bench, the crossing entries, the scan-mode
crossing bound, the partition's passing run) hold. The M4.S.1 markers of
the first run are gone: they came from the merge of the top's GDS with the
partition's, which joined two different vias named VIA45_1_2_58_58 into
one cell, so the partition's taller M4 enclosure landed on every spine
via. The partition's via cells now carry its name (commit 7b8e004).

What was left::

   fail slew/func/SS: 1 pins over; worst _17796_/Y 0.3835 ns (at most 0.32)
   fail rule/M4.W.3: 1076 of 'M4 vertical width may not be an even
        integer multiple of its minimum width'
   fail drop/VDD: 4.3743 % (at most 0.8), 30.6 mV at u_port0

The slew pin drives ``cfg_target[2]`` to all four partitions from one
inverter. The ECO stage now repairs slew and capacitance as well as timing.

The 1,076 M4.W.3 markers all lie on the partitions' SRAMs (``make
drc-nested``): each is the 0.096 um tall M4 enclosure of a grid via onto an
SRAM's M4 supply bar. The SRAMs have no layout. The partition's own run
takes them as their LEF pins, so the enclosures merge with the bars, and
its drc passes; at the top the SRAMs stay empty cells inside the
partition's GDS. This stands as a ``tool:`` row.

.. table:: Figures of the first run

   ==============================  ==============================
   Figure                          Value
   ==============================  ==============================
   die                             386.658 x 250.56 um, 96,881 um2
   core                            385.56 x 249.48 um, 96,190 um2
   utilisation (macros included)   86.8%
   setup slack, SS, func           +8.0 ps
   hold slack, FF, func and scan   +6.0 ps
   clock skew, latency at SS       59.7 ps, 416.7 ps
   power, TT                       217.9 mW
   mutants, control mutants        93.3%, 95.0%
   lines, branches                 99.7%, 99.1%
   router markers                  0
   ==============================  ==============================

Second ECO
==========

``flow/eco.tcl`` of commit 661a4b7 counts the pins over their slew and
capacitance limits as well, repairs them with ``repair_design`` (15% slew
and 10% capacitance margin) ahead of the timing repair, and ran at eight
threads from the same routed database::

   Routed: 1 pins over their slew limit, 0 over their capacitance limit
   Repair: 12 cells new or resized, 28466 nets routed again
   After ECO
     SS  setup WNS      9.0 ps  TNS        0.0 ps   hold WNS      6.2 ps
     FF  setup WNS    219.4 ps  TNS        0.0 ps   hold WNS      6.6 ps
   After ECO: 0 pins over their slew limit, 0 over their capacitance limit
   Detailed route: 0 markers

Whole sign-off on the second ECO
================================

``signoff run signoff/xdb_bridge.toml -j 8 --record``, commit 661a4b7,
3,459 s::

   SIGNOFF FAIL xdb_bridge (not signed off): 26 passed; failed: electrical;
   open: ir, drc

electrical failed only on its pending row, under which nothing failed:
the slew pin is mended. The row was removed (commit d2af2d4). ir and drc
are the two ``tool:`` rows. Setup slack +9.0 ps at SS, hold slack +6.2 ps
(SS) and +6.6 ps (FF), clock skew 59.6 ps, port skew 31.3 ps, latency
416.7 ps at SS, power 217.9 mW, mutants 93.3% (95.0% in control logic),
1,076 M4.W.3 markers (all on the partitions' SRAMs), 0 router markers. The
run wrote its figures to ``runs/signoff.csv``.

Last whole sign-off
===================

The same layout, with the electrical row removed from the pending list,
``signoff run signoff/xdb_bridge.toml -j 8 --record`` at commit d2af2d4,
3,769 s on a machine shared with a clean-checkout build::

   SIGNOFF OPEN xdb_bridge (not signed off): 27 passed; open: ir, drc;
   not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals the previous run's, and ``runs/signoff.csv`` did not
change. The top is not signed off, since only SIGNOFF PASS counts. The
mutant draw catches 28 of 30 and 19 of 20 in control logic, over the bars
of 26 and 14. Its three survivors:

- 2, ``rtl/xdb_tag_alloc.sv:177``: a tag's pending-timeout state set
  while the tag is freed in the same cycle (port 2, egress).
- 28, ``rtl/xdb_rst_sync.sv:27``: port 0's reset taken through the
  synchroniser in scan mode as well.
- 105, ``rtl/xdb_ig_lookup.sv:308``: a stage-4 valid bit of port 2's
  ingress no longer cleared by reset.

Commit 665758f adds directed cases for them to the bench: a completion
racing each timeout step on port 2, core resets while port 2's ingress
streams, and a core reset in scan mode, after which the ready level must
rise one edge after release instead of three. With that bench,
``signoff run ... --only bench,mutants,coverage -j 4`` gave::

   xdb_bridge  mutants 29 of 30, 19 of 20 in control; lines 99.7%,
               branches 99.6%; bench 30.2 s
   xdb_port    mutants 30 of 30, 20 of 20 in control; lines 99.7%,
               branches 99.4%; bench 26.5 s

Survivor 28 is now caught. Survivors 2 and 105 are not: the cases caught
both on hand-mutated copies of the RTL, which change the module in all
four ports, while the draw mutates it in the logic of one port only. The
whole sign-off runs above were made with the earlier bench.

Own checks
==========

On the second ECO's sign-off results (its ``layout`` and ``parasitics``
folders) with the signed-off partition's, commit 2bc6487, ``make -k -j 4
flat-timing clock-report scan-shift-bridge ir-top drc-nested
area-report``, 37 minutes in all.

.. table:: Flat timing over both levels (``make flat-timing``)

   ======  ======  ===========  ========
   Mode    Corner  Setup WNS    Hold WNS
   ======  ======  ===========  ========
   func    SS      +9.0 ps      +6.2 ps
   func    TT      +160.9 ps    +8.4 ps
   func    FF      +223.0 ps    +6.3 ps
   scan    SS      +5,291.4 ps  +6.2 ps
   scan    TT      +5,504.8 ps  +8.4 ps
   scan    FF      +5,621.0 ps  +6.3 ps
   ======  ======  ===========  ========

.. table:: Clock over all flops of both levels (``make clock-report``)

   ======  ==========  =======  =========
   Corner  Tap spread  Skew     Insertion
   ======  ==========  =======  =========
   SS      14.1 ps     74.8 ps  490.9 ps
   TT      15.5 ps     71.2 ps  369.0 ps
   FF      17.6 ps     67.2 ps  299.7 ps
   ======  ==========  =======  =========

``make scan-shift-bridge`` on the final netlists of both levels::

   simulating xdb_bridge: 18 chains, longest 3138, 128 bits each
   SCAN PASS: 18 chains shifted 128 bits each after their lengths

``make ir-top``::

   VDD  worst 4.00 mV (0.57%, limit 0.80%)
   VSS  worst 2.14 mV (0.31%, limit 0.80%)
   IR PASS

``make drc-nested``::

   NESTED PASS: 1076 M4.W.3 markers, all inside the 20 SRAM footprints
   of the xdb_port instances

``make area-report``::

   AREA FAIL: hold buffers take 10.82% of the cell area, limit under 10.0%
   AREA PASS: xdb_bridge hold 7.83%, SLVT 0.06%

The partition's miss is described in ``hold_cells.rst``. Each of these
checks rejected its bad case in ``make test-checks`` at the same commit.
