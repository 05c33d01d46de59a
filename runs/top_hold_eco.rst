==========================================
Top hold margin and sign-off with 1.6d
==========================================

The clean-checkout top (``clean_checkout.rst``) met hold at SS by only
1.6 ps. Its ECO had aimed hold 3 ps past zero, but the full reroute after the
repair took 1.4 ps of that back. ``flow/eco.tcl`` of commit 19cf532 aims the
top's hold 6 ps past zero and leaves the partition at 3 ps. Both levels were
then signed off again with ``signoff`` 1.6d, on the bench of commit c1d0489.

The project's ``build/`` now links to the clean checkout's build folder, so
the partition under the top is the committed flow's (HB delay cells).

ECO
===

The partition's ECO found nothing to repair and copied its routed database
again, so its layout and views did not change::

   No repair: worst setup slack 13.39 ps, worst hold slack 3.23 ps

The top's ECO started from the same routed database as before, at eight
threads, and took 2,461 s on a shared machine::

   Routed
     SS  setup WNS    -17.5 ps  TNS      -43.2 ps   hold WNS     -3.9 ps
     FF  setup WNS    217.1 ps  TNS        0.0 ps   hold WNS      3.0 ps
   Repair: 42 cells new or resized, 26905 nets routed again
   After ECO
     SS  setup WNS     11.2 ps  TNS        0.0 ps   hold WNS      4.4 ps
     FF  setup WNS    217.5 ps  TNS        0.0 ps   hold WNS      6.6 ps
   Detailed route: 0 markers

Hold repair inserted 31 buffers, against 18 with the 3 ps aim. The reroute
again took back part of the margin (1.6 ps of 6 at SS).

.. table:: Top ECO, before and after the new hold aim

   ===================  ==========  ==========
   Figure               3 ps aim    6 ps aim
   ===================  ==========  ==========
   hold buffers added   18          31
   setup WNS, SS        +9.2 ps     +11.2 ps
   hold WNS, SS         +1.6 ps     +4.4 ps
   hold WNS, FF         +3.5 ps     +6.6 ps
   ===================  ==========  ==========

Sign-off
========

Both whole runs used ``-j 8`` at commit c08f13a (flow 19cf532, bench
c1d0489), with the figures recorded before them
(``signoff run ... --only placement,routing,slack,power --record``). The
partition's run took 3,010 s and the top's 3,142 s::

   SIGNOFF PASS xdb_port: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF OPEN xdb_bridge (not signed off): 28 passed; open: ir, drc;
   not applicable: frozen, antenna, rebuilt, faults

The top's open checks are its two ``tool:`` rows in ``signoff/pending``,
unchanged in 1.6d. Its drop analysis still loads each partition's
53.5 mW at one node in its centre (4.35% on VDD, 3.99% on VSS there), and
its drc still reads the SRAMs inside the partition as empty cells (1,076
M4.W.3 markers). The first top run of this round was discarded. It had
started while the partition's run, which empties its folder, was in
progress, so its power check found no partition run and took each
partition at 0 mW with only a note, and its ir passed on the top's own
2.6 mW. The top was run again once the partition's run had ended.

The table gives the sign-off figures of both levels.

.. table:: Sign-off figures, signoff 1.6d

   ===========================  ==============  ==============
   Figure                       xdb_port        xdb_bridge
   ===========================  ==============  ==============
   setup slack, SS              +13.4 ps        +11.2 ps
   hold slack, SS               +15.2 ps        +4.4 ps
   hold slack, FF               +7.9 ps         +8.5 ps
   clock skew                   34.7 ps         50.1 ps
   cell area                    9,700 um2       2,985 um2
   power, TT                    53.5 mW         216.7 mW
   IR drop                      0.58%           tool: row
   mutants, control mutants     30/30, 20/20    30/30, 20/20
   lines, branches              99.7%, 99.4%    99.7%, 99.6%
   ===========================  ==============  ==============

Partition timing views
======================

The views are written one corner to a session (``flow/abstract.tcl``, one
make rule per corner), so the fast view does not carry the slow corner's
clock-to-output. The first clock-to-output arc of each view at its smallest
load reads 376.5 ps (slow), 276.4 ps (typical) and 219.0 ps (fast).

Own checks
==========

``make -k xstate area-report scan-shift-port`` after the partition's run,
and ``make -k -j 4 flat-timing clock-report scan-shift-bridge ir-top`` and
``make drc-nested`` on the top's run, with the partition's. Every check
passed.

.. table:: Flat timing over both levels

   ======  ======  ===========  ========
   Mode    Corner  Setup WNS    Hold WNS
   ======  ======  ===========  ========
   func    SS      +11.2 ps     +4.4 ps
   func    TT      +167.5 ps    +8.9 ps
   func    FF      +230.7 ps    +7.9 ps
   scan    SS      +5,281.9 ps  +4.4 ps
   scan    TT      +5,497.5 ps  +8.9 ps
   scan    FF      +5,616.7 ps  +7.9 ps
   ======  ======  ===========  ========

.. table:: Clock over all flops of both levels

   ======  ==========  =======  =========
   Corner  Tap spread  Skew     Insertion
   ======  ==========  =======  =========
   SS      7.9 ps      61.4 ps  493.9 ps
   TT      2.5 ps      53.0 ps  364.5 ps
   FF      4.0 ps      50.1 ps  292.3 ps
   ======  ==========  =======  =========

The other checks::

   XSTATE PASS: 689 checks, no control output unknown after reset
   AREA PASS: xdb_port hold 9.28%, SLVT 0.02%
   AREA PASS: xdb_bridge hold 4.57%, SLVT 0.04%
   SCAN PASS: 4 chains shifted 128 bits each after their lengths (xdb_port)
   SCAN PASS: 18 chains shifted 128 bits each after their lengths (xdb_bridge)
   VDD  worst 3.95 mV (0.56%, limit 0.80%)
   VSS  worst 2.04 mV (0.29%, limit 0.80%)
   IR PASS
   NESTED PASS: 1076 M4.W.3 markers, all inside the 20 SRAM footprints of the
   xdb_port instances

CI
==

``.ci/run`` in a fresh clone of commit c08f13a with an empty ``HOME``,
beside the top's sign-off run, passed in 1,005 s. The top's mutant draw
(1,003 s at ``-j 10``) is its longest part. Before the partition's sign-off
groups ran beside the top's and left coverage out, a trial of commit
b360a3c took 2,391 s.

.. image:: pictures/xdb_bridge_route_clean.png
   :width: 450

The top after detailed routing, before the ECO (``5_route.def`` of the
clean checkout).

.. image:: pictures/xdb_port_route_clean.png
   :width: 150

The partition's final GDS (``6_final.gds`` of the clean checkout).
