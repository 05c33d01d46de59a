=====================================
Partition with the denser power grid
=====================================

``xdb_port`` from RTL commit a6a2150, placed again from the power grid on
with the flow of commits 8eb5925 to 2f1801c (M3 and M4 straps at 5.4 um,
routing margins of 20 ps setup and 16 ps hold, the ECO stage, views with
extracted parasitics), six threads, on a machine shared with the top's
routing and a sign-off run. Then ``signoff run signoff/xdb_port.toml
--record`` with the bench of commit 46b3d83.

.. table:: Stage run times

   ========  =====  =====  ======  ======  =====  ========  ========
   Stage     pdn    place  cts     route   eco    finish    views
   ========  =====  =====  ======  ======  =====  ========  ========
   seconds   38     211    148     3,485   125    24        211
   ========  =====  =====  ======  ======  =====  ========  ========

Routing took twice as long as in ``partition_rebuild.rst``, with the
machine shared and about 2% fewer M3 and M4 tracks (global routing
capacity 839,172 against 856,134 on M3). Detailed routing ended with 0
markers. The ECO stage found nothing to repair::

   Routed
     SS  setup WNS     16.9 ps  TNS        0.0 ps   hold WNS      8.1 ps
     FF  setup WNS    201.8 ps  TNS        0.0 ps   hold WNS      4.5 ps
   No repair: worst slack 4.46 ps

.. table:: Against the rebuild of the same RTL

   ==========================  ==================  ==================
   Figure                      previous grid       this run
   ==========================  ==================  ==================
   setup WNS, SS (sign-off)    -4.8 ps             passes
   hold WNS, FF (sign-off)     -0.6 ps             passes
   register clock arrivals     not measured        266 to 312 ps
   hold buffers, tree stage    8.8%                5.2%
   ==========================  ==================  ==================

The register arrivals are from the SS view session, which now reads the
extraction through a SPEF. Before that change every view of the partition
had no wire load (``top_whole_run.rst``).

The ECO stage's repair branch was exercised once on the previous
partition's routed database: 8 cells new or resized, every signal wire
routed again in 26 minutes with 0 markers, setup from -4.8 to +4.9 ps at SS
and hold from -0.6 to +2.4 ps at FF in the flow's extraction. That
database was not signed off.

Sign-off
========

Sign-off passed 24 checks, among them slack (setup +16.9 ps at SS, hold
+6.3 ps at FF, both modes), ir (0.58%, 4.06 mV on VDD, against 2.98%),
mutants (30 of 30, 20 of 20 in control logic), gatesim, coverage, power
(53.8 mW), equiv and rtl. Clock skew was 39.8 ps. It failed three::

   fail rules/Min_Area/M2: 9257 in routing/violations.txt
   fail rules/Corner_Spacing/M3: 4853 in routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS
   fail rule/V1.M2.EN.2: 13654 of 'enclosure of V1 by M2 on one side : 5nm'

All three come from the ECO stage, which wrote its database after
extraction had removed the router's patches. Commit 3d041f8 copies the
routed database instead. The partition was finished again from the same
routed database with that fix, and ``signoff --only routing,drc,lvs`` on it
passed all three (6, 3 and 7 items). The run wrote its figures to
``runs/signoff.csv`` with ``--record``.

Whole run on the re-finished database
=====================================

The same routed database, through the ECO stage of commit 3d041f8 (a copy,
nothing to repair), finished again with the GDS via cells named after the
block (commit 7b8e004), views written again (the three Liberty views came
out byte for byte as before). Then ``signoff run signoff/xdb_port.toml -j 8
--record`` at commit 6efb840, 2,862 s::

   SIGNOFF PASS xdb_port: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

.. table:: Sign-off figures, xdb_port

   ==============================  ==============================
   Figure                          Value
   ==============================  ==============================
   die                             82.08 x 244.08 um, 20,034 um2
   core                            81.0 x 243.0 um, 19,683 um2
   utilisation                     60.6%
   cells placed, logic cells       73,065, 51,293
   setup slack, SS, func and scan  +16.9 ps, +8,532 ps
   hold slack, FF, func and scan   +6.3 ps, +6.3 ps
   clock skew, latency at SS       39.8 ps, 306.9 ps
   port skew                       20.8 ps
   power, TT                       53.8 mW (36.5 mW in SRAMs)
   IR drop                         0.58% (4.06 mV)
   lines, branches                 99.7%, 98.7%
   mutants, control mutants        100%, 100%
   router markers, drc markers     0, 0
   ==============================  ==============================

The figures equal those of the first run, and ``runs/signoff.csv`` did not
change.
