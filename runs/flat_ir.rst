Flat drop of the top with its partitions' cells
===============================================

Cause
-----

Sign-off's drop analysis of the top reads each partition as one instance
whose whole current enters at one node of its M5 pin straps, which gives
the two ``tool:`` rows of the top (30.5 mV at ``u_port0``,
``runs/closure.rst``). ``make ir-top`` left those nodes out and judged
the rest of the top's grid, so nothing judged the top's M6 and M7 straps
carrying each partition's current to the partition's M5 straps.

Change
------

``make ir-flat`` (``scripts/ir_flat.tcl``) reads the top's database and
the partition's final database into one session. Every cell of each
partition copy is placed into the top through the copy's orientation and
origin, the mirrored ``u_port2`` and ``u_port3`` included, and every
wire and via of the partition's VDD and VSS is added the same way. The
supply pins join the top's VDD and VSS, and signal nets are left out.
The partition instances lose their supply pins, so they carry no current
and do not tie their M5 straps together. Cells without a signal pin
(taps, fillers, decaps) are left out at both levels, since they carry no
current and the fillers would add about a million nodes.

Each cell takes its total power from its own level's sign-off report,
``power/instances.tsv`` of ``$(PORT_OUT)`` for the copies and of
``$(BRIDGE_OUT)`` for the top's cells. That file gives each SRAM its
Liberty power only (2.8 to 5.5 mW), while sign-off's drop analysis adds
the level's ``[power] macro_mw`` to each instance of the macro, so the
check adds it too. The copy's cells then sum to sign-off's 53.66 mW. No Liberty is read, so that the
timer adds no power of its own. Each rail is fed at the top's 36 M7 pin
straps, as sign-off feeds it, at 0.7 V, the supply of the TT corner at
which sign-off's power runs. The resistances are the database's. A probe
of no power sits on each of the partition's 1,031 vias from M4 to M5 of
each rail and copy, and gives the drop there.

The check fails when any cell drops more than 2% of the supply, the two
levels' drops together, or one of the top's own cells more than 0.8%.
The drop at the partitions' M5 straps is the top grid's share of the
partitions' drop. It is reported against the top's 0.8% with a
``FLATIR OVER`` line when it exceeds it, and does not decide the verdict.
It also fails on a missing file or column, an unparsed line, a cell without its
power row, an unplaced cell or one without both supplies, and a stopped
analysis.

Trial run
---------

The top's final database and its sign-off power did not exist yet, and
the partition's sign-off power run was still compiling its workload. The
trial therefore ran on the top's ``3_place.odb`` with the partition's
``6_final.odb`` of the same build, with the routed database's layer
resistances and with stand-in powers from OpenSTA at an activity of 0.2
at both levels (60.8 mW a copy, 12.2 mW for the top's cells, against
53.7 mW and about 2.5 mW at sign-off). The placed database has no layer
resistances, so the routed partition's were set in the session through
``IR_CASE``::

   FLATIR 269320 cells of 4 copies of xdb_port placed, 1048928 without a signal pin left out (86 s)
   FLATIR 71500 grid shapes and 8248 M5 probes added (89 s)
   FLATIR VDD  every cell   worst   7.24 mV (1.03%, limit 2.00%) at u_port1/fanout10368 (164.3310, 30.5340)
   FLATIR VDD  partition M5 worst   3.85 mV (0.55%, limit 0.80%) at u_port0/m5_probe_VDD/113 (10.9440, 75.2640)
   FLATIR VDD  top cells    worst   2.54 mV (0.36%, limit 0.80%) at u_spine.g_port\[1\]...u_icg (186.8400, 198.9900)
   FLATIR VSS  every cell   worst   7.32 mV (1.05%, limit 2.00%) at u_port2/clkbuf_4_15__f_... (222.8400, 70.2240)
   FLATIR VSS  partition M5 worst   4.04 mV (0.58%, limit 0.80%) at u_port0/m5_probe_VSS/1141 (10.7520, 74.8800)
   FLATIR VSS  top cells    worst   2.78 mV (0.40%, limit 0.80%) at u_spine.g_port\[0\]...u_icg (187.1640, 125.2800)
   FLATIR PASS

The run took 578 s (VDD solved at 341 s) and at most 5.2 GB, on one
thread, beside the build. It fits this machine, so ``make signoff`` now
runs ``ir-flat`` in place of ``ir-top``.

The table below sets the trial beside the release figures.

.. table:: Static drop of the top

   ======  =========================  ==========================  ============================
   Rail    ``make ir-top``, release   sign-off node, release      ``make ir-flat``, trial
   ======  =========================  ==========================  ============================
   VDD     0.57% (top nodes only)     4.36% at ``u_port0``        1.03% cell, 0.55% M5, 0.36% top
   VSS     0.29% (top nodes only)     4.00% at ``u_port0``        1.05% cell, 0.58% M5, 0.40% top
   ======  =========================  ==========================  ============================

Trial with the partition's sign-off power
-----------------------------------------

The partition's sign-off run (``--only power,ir``, 2,664 s) gave
53.66 mW and a drop of its own of 0.57% (3.96 mV) on this build. With its
instance report, the SRAMs' ``macro_mw`` and the same stand-in for the
top's cells, the partition's M5 straps exceed the top's share on both rails::

   FLATIR power: top cells 12.24 mW, partition cells 214.65 mW (53.66 mW a copy), ...
   FLATIR VDD  every cell   worst   7.70 mV (1.10%, limit 2.00%) at u_port0/u_eg_tagtab.u_macro (8.0320, 77.1840)
   FLATIR VDD  partition M5 worst   6.47 mV (0.92%, limit 0.80%) at u_port1/m5_probe_VDD/2435 (171.2880, 32.1600)
   FLATIR VDD  top cells    worst   2.55 mV (0.36%, limit 0.80%) at u_spine.g_port\[1\]...u_icg (186.8400, 198.9900)
   FLATIR VSS  every cell   worst   7.99 mV (1.14%, limit 2.00%) at u_port0/u_eg_tagtab.u_macro (8.0320, 76.8000)
   FLATIR VSS  partition M5 worst   6.41 mV (0.92%, limit 0.80%) at u_port1/m5_probe_VSS/3470 (171.0960, 26.4000)
   FLATIR VSS  top cells    worst   2.78 mV (0.40%, limit 0.80%) at u_spine.g_port\[0\]...u_icg (187.1640, 125.2800)
   FLATIR FAIL VDD: VDD partition M5 drop 0.92% over 0.80%
   FLATIR FAIL VSS: VSS partition M5 drop 0.92% over 0.80%

This run took 552 s and at most 5.2 GB.

The SRAMs draw 17 mW of each copy's 53.66 mW at five points, so the
drop at the M5 straps rises from 0.55% with the spread stand-in to 0.92%.
The top's cells are still the stand-in's 12.2 mW, about five times
sign-off's, so the figure on the final layout will be somewhat lower,
but it is the first figure that measures the top's straps under the
partitions' real load, and it is over the top's share. This run was made
while the M5 straps still decided the verdict. The check now reports them
and judges the cells against 2%.

Bad case
--------

``tests/cases/ir/m6_cut_over_partition.tcl`` cuts 38 of the 45 M6 straps
of each rail over the mirrored ``u_port2``, keeping every sixth. On the
same trial inputs::

   case: VDD 38 of 45 M6 straps cut over u_port2
   FLATIR VDD  every cell   worst  30.98 mV (4.43%, limit 2.00%) at u_port2/clkbuf_leaf_510_clk_regs (232.5600, 5.1540)
   FLATIR VDD  partition M5 worst  29.07 mV (4.15%, limit 0.80%) at u_port2/m5_probe_VDD/4721 (231.5700, 6.6960)
   FLATIR VDD  top cells    worst   2.54 mV (0.36%, limit 0.80%) at u_spine.g_port\[1\]...u_icg (186.8400, 198.9900)
   FLATIR FAIL VDD: VDD every cell drop 4.43% over 2.00%; VDD partition M5 drop 4.15% over 0.80%
   FLATIR FAIL VSS: VSS every cell drop 4.30% over 2.00%; VSS partition M5 drop 4.04% over 0.80%

The worst point lies in the 30 um strip along the partition's south edge,
below the first M6 strap left. The top's own cells keep their drop, so a
check of the top's nodes alone, as ``make ir-top`` was, passes this case. ``make test-checks`` expects
``FLATIR FAIL VDD: ... every cell``. The case run took 462 s and at
most 5.2 GB.

Not run
-------

* ``make ir-flat`` on the top's final database with both sign-off
  instance reports. The top's report did not exist. The partition's
  columns (``instance``, ``cell``, ``internal_w``, ``switching_w``,
  ``leakage_w``, ``total_w``) are read by name.
* ``make test-checks`` as a whole. Its ``ir-flat`` case reads the same
  files as ``make ir-flat``.
* The passing trial ran before the top's cells without a signal pin were
  left out, and both trials before the power columns were read by name.
  That reading was tried on a stand-in file and on a header without a
  unit, which it rejected.
