=================
Kouvola-XDB runs
=================

Each row is one flow run that decided something. Built is the commit whose
flow built the run, where the records establish it. Slack is at SS in ``func``
mode, in ps, and rests on the typical-only SRAM views derated by 10%, so it is
an estimate until sign-off. Placement rows use ideal clocks and placement
parasitics. Route rows are sign-off figures with extracted parasitics, hold
at the worst corner with the number of failing endpoints in the record. The
row "M6 x2, routed" gives the ECO stage's extraction of a routed top that
had no sign-off run, and the row "ECO 2nd, scratch" that of a second ECO
pass in a scratch session.

.. table:: Runs

   ==========  ==========  ==========  ============  ================  =======  =======  ==========  ========  =====  ==========  =============================
   Date        Level       RTL         Built         Stage             WNS      TNS      Hold WNS    Overflow  DRC    Cell area   Record
   ==========  ==========  ==========  ============  ================  =======  =======  ==========  ========  =====  ==========  =============================
   2026-12-24  xdb_port    98192c5     4b05a94       placement         0        0        not run     0         n/a    7,959 um2   ``trial_placement.rst``
   2026-12-24  xdb_bridge  98192c5     4b05a94       placement         0        0        not run     0         n/a    2,467 um2   ``trial_placement.rst``
   2026-12-24  xdb_port    98192c5     not recorded  route             +7.8     0        -6.0 (FF)   0         0      8,792 um2   ``routed_partition.rst``
   2026-12-24  xdb_port    98192c5     84b4d9f       route, 12ps       +6.7     0        -1.9 (FF)   0         0      9,029 um2   ``routed_partition.rst``
   2026-12-24  xdb_bridge  98192c5     not recorded  route             +116.1   0        -27.2 (SS)  0         0      2,955 um2   ``top_first_route.rst``
   2026-12-24  xdb_port    a6a2150     8d0d240       route             -4.8     -4.8     -0.6 (FF)   0         0      n/a         ``partition_rebuild.rst``
   2026-12-24  xdb_bridge  a6a2150     efb0f90       route             >= 0     0        +5.7 (FF)   0         1,498  3,031 um2   ``top_whole_run.rst``
   2026-12-24  xdb_port    a6a2150     2f1801c       route, grid       +16.9    0        +6.3 (FF)   0         15k    9,867 um2   ``partition_grid.rst``
   2026-12-24  xdb_bridge  a6a2150     3cb2bb8       route, GRT        +5.0     0        +5.0 (FF)   0         n/a    n/a         ``top_whole_run.rst``
   2026-12-24  xdb_port    a6a2150     7b8e004       sign-off          +16.9    0        +6.3 (FF)   0         0      9,867 um2   ``partition_grid.rst``
   2026-12-24  xdb_bridge  a6a2150     661a4b7       sign-off          +9.0     0        +6.2 (SS)   0         1,076  3,094 um2   ``top_rebuilt.rst``
   2026-12-24  xdb_port    a6a2150     1845562       HB, clean         +13.4    0        +7.9 (FF)   0         0      9,700 um2   ``hold_cells.rst``
   2026-12-24  xdb_bridge  a6a2150     1845562       HB, clean         +9.2     0        +1.6 (SS)   0         1,076  2,984 um2   ``clean_checkout.rst``
   2026-12-25  xdb_port    a6a2150     19cf532       sign-off          +13.4    0        +7.9 (FF)   0         0      9,700 um2   ``top_hold_eco.rst``
   2026-12-25  xdb_bridge  a6a2150     19cf532       ECO, 6 ps         +11.2    0        +4.4 (SS)   0         1,076  2,985 um2   ``top_hold_eco.rst``
   2026-12-25  xdb_port    a6a2150     639e09b       release           +1.5     0        +7.5 (FF)   0         0      9,708 um2   ``release_1_0.rst``
   2026-12-25  xdb_bridge  a6a2150     639e09b       release           +40.9    0        +5.9 (SS)   0         1,076  2,985 um2   ``release_1_0.rst``
   2026-12-25  xdb_port    a6a2150     16a18a9       tree, leaf        +21.4    0        +3.9 (FF)   n/a       n/a    8,878 um2   ``release_1_1.rst``
   2026-12-25  xdb_bridge  a6a2150     not recorded  tree, leaf        +6.1     0        +10.0 (FF)  n/a       n/a    2,918 um2   ``release_1_1.rst``
   2026-12-25  xdb_port    a6a2150     1eabfda       sign-off,         +5.2     0        +9.4 (FF)   0         0      9,072 um2   ``release_1_1.rst``
                                                     equiv fail
   2026-12-26  xdb_port    a6a2150     33d9465       1.1, first run    +17.2    0        +6.0 (FF)   0         0      9,074 um2   ``release_1_1.rst``
   2026-12-26  xdb_bridge  a6a2150     33d9465       1.1, first run    +3.7     0        +8.1 (FF)   0         1,076  2,891 um2   ``release_1_1.rst``
   2026-12-26  xdb_bridge  a6a2150     02ce127       spacing, scratch  +15.9    0        +9.4 (FF)   0         1,076  2,891 um2   ``release_1_1.rst``
   2026-12-26  xdb_bridge  a6a2150     a630bc2       SS+FF, scratch    +5.9     0        +10.4 (FF)  0         1,076  2,888 um2   ``release_1_1.rst``
   2026-12-26  xdb_port    a6a2150     bec429f       release 1.1       +17.2    0        +6.0 (FF)   0         0      9,074 um2   ``release_1_1.rst``
   2026-12-26  xdb_bridge  a6a2150     bec429f       release 1.1       +5.9     0        +10.4 (FF)  0         1,076  2,888 um2   ``release_1_1.rst``
   2026-12-26  xdb_port    a6a2150     bd6847c       spares, place     0        0        not run     0         n/a    8,625 um2   ``spare_cells.rst``
   2026-12-26  xdb_bridge  a6a2150     bd6847c       spares, place     0        0        not run     0         n/a    2,828 um2   ``spare_cells.rst``
   2026-12-27  xdb_port    a6a2150     bd6847c       spares, sign-off  -6.2     -6.2     +4.9 (FF)   0         0      9,263 um2   ``spare_cells.rst``
   2026-12-27  xdb_port    a6a2150     054c490       ECO again         +11.8    0        +10.2 (FF)  0         0      9,263 um2   ``spare_cells.rst``
   2026-12-27  xdb_bridge  a6a2150     99beb39       M6 x2, routed     +60.5    0        +9.5 (FF)   0         n/a    3,029 um2   ``spare_cells.rst``
   2026-12-27  xdb_port    a6a2150     ba82095       1.2, first run    +11.8    0        +5.6 (FF)   0         0      9,263 um2   ``release_1_2.rst``
   2026-12-27  xdb_bridge  a6a2150     ba82095       1.2, first run    -0.4     -0.4     +6.5 (SS)   0         1,114  3,010 um2   ``release_1_2.rst``
   2026-12-27  xdb_bridge  a6a2150     35b8f5e       HB1/HB2, tree     +3.5     0        +10.0 (FF)  not run   n/a    2,987 um2   ``hold_cells.rst``
   2026-12-27  xdb_port    a6a2150     604ef45       1.2, release      +11.8    0        +5.6 (FF)   0         0      9,263 um2   ``release_1_2.rst``
   2026-12-27  xdb_bridge  a6a2150     604ef45       1.2, release      +14.1    0        +6.9 (SS)   0         1,114  3,011 um2   ``release_1_2.rst``
   2026-12-28  xdb_port    e8f9e1d     9d6bdf5       1.2, mended RTL   +12.4    0        +7.0 (FF)   0         0      9,262 um2   ``release_1_2.rst``
   2026-12-28  xdb_bridge  e8f9e1d     9d6bdf5       1.2, mended RTL   +11.1    0        +10.6 (FF)  0         1,214  3,057 um2   ``release_1_2.rst``
   2026-12-28  xdb_port    e8f9e1d     3e7c75a       1.2, 3e7c75a      +12.4    0        +7.0 (FF)   0         0      9,262 um2   ``release_1_2.rst``
   2026-12-28  xdb_bridge  e8f9e1d     3e7c75a       1.2, 3e7c75a      +17.1    0        +9.5 (FF)   0         1,152  3,089 um2   ``release_1_2.rst``
   2026-12-28  xdb_bridge  e8f9e1d     6efd939       ECO, slew net     -6.1     -6.1     +9.8 (FF)   0         1,152  3,089 um2   ``release_1_2.rst``
   2026-12-28  xdb_bridge  e8f9e1d     6efd939       ECO 2nd, scratch  +27.3    0        +8.0 (FF)   0         n/a    n/a         ``release_1_2.rst``
   2026-12-28  xdb_port    e8f9e1d     db12937       1.2, db12937      +12.4    0        +7.0 (FF)   0         0      9,262 um2   ``release_1_2.rst``
   2026-12-28  xdb_bridge  e8f9e1d     db12937       1.2, ECO 2 pass   +27.3    0        +8.6 (FF)   0         1,152  3,089 um2   ``release_1_2.rst``
   ==========  ==========  ==========  ============  ================  =======  =======  ==========  ========  =====  ==========  =============================
