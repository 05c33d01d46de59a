=================================
Both levels from a clean checkout
=================================

A clean checkout of commit 1845562 (the flow with the HB delay cells),
``build/`` linked to an empty cache folder, built with ``make
finish-port abstract-port finish-bridge`` and signed off level by level
with ``signoff run ... -j 8 --record``. The records, README and pending
rows were brought to commit 18c524c before the top's run; no flow or
constraint file differs between the two. The machine was shared with the
main build's sign-off runs throughout, and the top's stages ran at a lower
priority, so its stage times are long.

.. table:: Stage run times, seconds

   ==========  =====  ===  ===  =====  ===  =====  =====  ======  =====
   Level       synth  fp   pdn  place  cts  route  eco    finish  views
   ==========  =====  ===  ===  =====  ===  =====  =====  ======  =====
   xdb_port    48     7    37   238    138  2,069  130    26      190
   xdb_bridge  18     5    127  216    340  4,556  3,410  33      n/a
   ==========  =====  ===  ===  =====  ===  =====  =====  ======  =====

The partition's first tree and routing stages of this checkout, with the
flow before the HB cells, stopped at GRT-0232 (``hold_cells.rst``).

Top
===

Global routing, repaired: setup +0.1 ps at SS, hold +5.2 ps at SS and
+6.1 ps at FF, tap spread 9.1 ps, spine registers at 483.1 to 537.1 ps.
The ECO stage::

   Routed: 2 pins over their slew limit, 0 over their capacitance limit
   Repair: 29 cells new or resized, 26918 nets routed again
   After ECO
     SS  setup WNS      9.2 ps  TNS        0.0 ps   hold WNS      1.6 ps
     FF  setup WNS    217.7 ps  TNS        0.0 ps   hold WNS      3.5 ps
   After ECO: 0 pins over their slew limit, 0 over their capacitance limit
   Detailed route: 0 markers

Sign-off
========

::

   SIGNOFF PASS xdb_port: 26 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, goals, faults, record
   SIGNOFF OPEN xdb_bridge (not signed off): 26 passed; open: ir, drc;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

lock was not applicable because the checkout had no lock folder beside it.
The top's open checks are its two ``tool:`` rows, with the same figures as
in the main build (1,076 M4.W.3 markers, 4.35% at one partition node).

.. table:: Top sign-off figures against the main build

   ===========================  ==============  ==============
   Figure                       main build      clean checkout
   ===========================  ==============  ==============
   setup slack, SS              +9.0 ps         +9.2 ps
   hold slack, worst corner     +6.2 ps         +1.6 ps
   hold slack, FF               +6.6 ps         +5.6 ps
   clock skew                   59.6 ps         49.9 ps
   cell area                    3,094 um2       2,984 um2
   power, TT                    217.9 mW        216.7 mW
   mutants, control mutants     93.3%, 95.0%    93.3%, 95.0%
   ===========================  ==============  ==============

The two tops differ in their partitions (without and with the HB cells)
and in the tree and routing that followed. The hold margin of 1.6 ps at SS
is thin. The partition's figures are in ``hold_cells.rst``.

Own checks
==========

In the same checkout, ``make -k -j 5 flat-timing clock-report
scan-shift-bridge ir-top drc-nested area-report xstate scan-shift-port``
on the sign-off results of both levels.

.. table:: Flat timing over both levels

   ======  ======  ===========  ========
   Mode    Corner  Setup WNS    Hold WNS
   ======  ======  ===========  ========
   func    SS      +9.2 ps      +1.6 ps
   func    TT      +167.5 ps    +6.7 ps
   func    FF      +230.5 ps    +7.5 ps
   scan    SS      +5,283.9 ps  +1.6 ps
   scan    TT      +5,498.9 ps  +6.7 ps
   scan    FF      +5,617.9 ps  +7.5 ps
   ======  ======  ===========  ========

.. table:: Clock over all flops of both levels

   ======  ==========  =======  =========
   Corner  Tap spread  Skew     Insertion
   ======  ==========  =======  =========
   SS      7.9 ps      61.8 ps  494.5 ps
   TT      2.7 ps      54.0 ps  365.1 ps
   FF      4.0 ps      50.9 ps  292.8 ps
   ======  ==========  =======  =========

The other checks::

   AREA PASS: xdb_port hold 9.28%, SLVT 0.02%
   AREA PASS: xdb_bridge hold 4.53%, SLVT 0.04%
   VDD  worst 3.97 mV (0.57%, limit 0.80%)
   VSS  worst 2.04 mV (0.29%, limit 0.80%)
   IR PASS
   NESTED PASS: 1076 M4.W.3 markers, all inside the 20 SRAM footprints
   XSTATE PASS: 689 checks, no control output unknown after reset
   SCAN PASS: 4 chains shifted 128 bits each after their lengths (xdb_port)
   SCAN PASS: 18 chains shifted 128 bits each after their lengths (xdb_bridge)

Every check passed, in 34 minutes.
