=================================
Kouvola-XDB integration notes
=================================

.. sectnum::

Kouvola-XDB is delivered as one hard block per bridge, ``xdb_bridge``, with
the four port partitions and the spine inside it. The chip carries two. This
document lists what the chip must provide around the block and what it gets
back. Ports, registers and behaviour are in the Kouvola-XDB interface
specification.

Clocks and resets
=================

The block needs the clocks and resets below.

.. table:: Clock and reset requirements

   ============  ==========================================================
   Signal        Requirement
   ============  ==========================================================
   ``clk``       1.0 GHz, from the chip's core clock tree to the block's
                 clock pin at the centre of its south edge, 600 ps of
                 insertion inside the block
   ``pclk``      100 MHz, asynchronous to ``clk``
   ``rst_n``     at least 64 ``clk`` cycles, asserted asynchronously
   ``preset_n``  at least 4 ``pclk`` cycles, asserted asynchronously
   ============  ==========================================================

Either reset may be applied alone. A core reset does not disturb the APB
side, and an APB reset does not stop traffic. The minimum lengths hold in
functional mode. With ``scan_mode`` = 1 the tester drives both resets
directly and may hold one for a single clock edge.

Partners
========

Each port's transaction layer and the crossbar port that faces it must:

* advertise at least 9 header credits per class to the bridge,
* return one credit pulse per header at most one cycle after capturing it,
* drive its ready level to 0 while in reset, clear the credits it holds while
  the edge is down, and advertise its free entries again when it comes up.

With fewer credits a class runs at credits/9 headers per cycle.

Port timing
===========

Port budgets in ``func`` mode are given in the table below. Every port is
registered inside the block behind a port buffer.

.. table:: Port budgets

   ===========  =====================  ================
   Ports        Budget outside         Reference clock
   ===========  =====================  ================
   ``s_*``      400 ps                 ``clk``
   ``n_*``      550 ps                 ``clk``
   ``apb_*``    4 ns                   ``pclk``
   ===========  =====================  ================

Software
========

After a core reset every port is disabled and the SRAM contents are unknown.
Software brings a port up in this order:

1. write the ingress and egress ID map entries of every bus in use and mark
   the others invalid,
2. write the address translation entries of every window in use,
3. write the window base, limit and control registers,
4. write the port control register with the port's domain, the timeout period
   and the enable bit.

A tag release (table target 7) is issued only after the fabric has drained,
because it returns tags whose late completions could still arrive.

Hand-off views
==============

``make handoff`` writes the views below into ``build/handoff/``, after
``make signoff`` has extracted the parasitics.

.. table:: Hand-off views

   ==========  ======================================================
   View        Contents
   ==========  ======================================================
   GDS         final layout of each level, partitions merged at the top
   LEF         abstract of ``xdb_port``
   Liberty     timing views of ``xdb_port`` at SS, TT and FF, one run
               a corner
   netlist     final Verilog netlist of each level
   SPEF        parasitics of each level and corner, as sign-off
               extracted them
   SDC         constraints of both modes at both levels
   ==========  ======================================================

An abstract and timing views of the whole bridge are not built yet.

Hand-off views of both levels
=============================

The hand-off carries the views of the bridge, ``xdb_bridge``, and of its
port partition, ``xdb_port``. They are made from the signed-off layouts of
flow commit 7d73f7d (partition SIGNOFF PASS, bridge SIGNOFF OPEN on the
``ir`` and ``drc`` tool rows, signoff 1.6d). ``make handoff`` writes them
into ``build/handoff/`` without rebuilding any flow stage, and each file is
named by its level.

The views, their tools and their sources are listed in the table below.
The Liberty roles slow, typical and fast are the SS, TT and FF corners, and
the modes are ``func`` and ``scan``.

.. table:: Hand-off views

   =========================  =========  ===============================  ==========================================
   File                       Level      Made by                          Made from
   =========================  =========  ===============================  ==========================================
   ``xdb_port.gds``           partition  KLayout in                       ``build/xdb_port/6_final.gds``, signed-off
                                         ``flow/finish_port.tcl``         layout of 7d73f7d
   ``xdb_bridge.gds``         bridge     KLayout in                       ``build/xdb_bridge/6_final.gds``,
                                         ``flow/finish_bridge.tcl``,      signed-off layout of 7d73f7d
                                         partitions merged
   ``xdb_port.lef``           partition  OpenROAD ``write_abstract_lef``  ``build/xdb_port/6_final.odb``, signed-off
                                         in ``flow/abstract.tcl``         layout of 7d73f7d
   ``xdb_bridge.lef``         bridge     OpenROAD ``write_abstract_lef``  ``build/xdb_bridge/6_final.odb``,
                                         in ``scripts/handoff_lef.tcl``   signed-off layout of 7d73f7d
   ``xdb_port_<role>.lib``    partition  OpenROAD ``write_timing_model``  ``build/xdb_port/6_final.odb`` with the
                                         in ``flow/abstract.tcl``         flow's own extraction, signed-off layout
                                                                          of 7d73f7d
   ``xdb_bridge_<role>.lib``  bridge     OpenSTA ``write_timing_model``   final netlists and SPEF of both levels,
                                         in                               linked flat, from the sign-off run of
                                         ``scripts/handoff_liberty.tcl``  7d73f7d
                                         with ``scripts/flat_load.tcl``
   ``<level>.v``              each       sign-off's export                ``build/signoff/<level>/layout/final.v``,
                                         (``write_verilog``)              sign-off run of 7d73f7d
   ``<level>_<corner>.spef``  each       sign-off's extraction            ``build/signoff/<level>/parasitics/``,
                                         (``extract_parasitics``)         sign-off run of 7d73f7d
   ``<level>.<mode>.sdc``     each       committed constraints            ``constraints/``, as read by the sign-off
                                                                          run of 7d73f7d
   ``<level>.sdc``            each       committed constraints, sourced   ``constraints/``
                                         by both modes
   ``sdc.tcl``                both       sign-off's SDC helper, sourced   ``/opt/signoff/sdc.tcl``
                                         by ``<level>.sdc``
   ``MANIFEST``               both       ``scripts/handoff_manifest.py``  every view above
   =========================  =========  ===============================  ==========================================

The netlists are sign-off's export rather than the flow's ``6_final.v``,
because sign-off extracted the SPEF from the database of that same export
and the net names of the two must agree. Both leave out the fillers and
tap cells, and the two files are identical for each level. The SPEF files
of the three corners are identical as well, since the ASAP7 kit has one
set of extraction rules. The corner is carried by the cell Liberty.

Each Liberty view is written in a session of its own with only that
corner's cell Liberty loaded, because with several corners loaded the fast
view gets the slow delays. The bridge's views are written in ``func`` mode
from the flat design, so that their arcs include the paths through the
partitions' boundaries. No driving cell is set on any input, the clock
ports included, as in the partition's views, so the chip's session times
its own driver of each port once. The bridge constraints drive every input
from a ``BUFx2``. In a trial session of the SS view on the same layouts
that driver added 57 ps to the clock tree path and the clock-to-output
arcs of ``clk``, and 29 ps to those of ``pclk``.

Clock-to-output at a 3 fF load, the load of both levels' constraints, is
given in the table below for the worst output of each clock.

.. table:: Clock-to-output of the timing views

   ============  =====  =========  ============  =========  ==================
   Level         Clock  SS (ps)    TT (ps)       FF (ps)    Worst output (SS)
   ============  =====  =========  ============  =========  ==================
   xdb_port      clk    578.7      422.2         335.9      ``s_eg_class[1]``
   xdb_bridge    clk    862.1      673.0         562.1      ``scan_out[12]``
   xdb_bridge    pclk   276.1      194.9         150.4      ``scan_out[17]``
   ============  =====  =========  ============  =========  ==================

The bridge's abstract has 3,051 signal pins. VDD and VSS are pins of USE
POWER and USE GROUND on the 36 M7 straps of each net, which the top grid
makes its supply pins. Each layer from M1 to M7 is blocked across the
block, so the chip can route over the bridge on M8 and M9 only. The
partition's abstract has its supply pins on its M5 straps. The partition's
Liberty views list VDD and VSS as input pins without arcs, while the
bridge's views have no supply pins.

The constraints source ``/opt/signoff/sdc.tcl`` by that path, and a
timing session must provide the helper there or change the line. The port
delays count from the mean clock arrival at the registers
(``at_mean_arrival`` in the helper), which needs the propagated clock tree,
so a session sets ``clock_tree_built`` to 1 before it reads the
constraints.

Before it writes ``MANIFEST``, the target checks the views and fails with a
``HANDOFF FAIL`` line when a check does not hold:

* every view exists, is not empty, and a copied view equals its source,
* the layouts, the partition's views and the constraints of both modes
  have the hashes recorded in ``build/signoff/<level>/report.json``, and
  the verdict of each level is PASS or OPEN,
* each view made here was made from the files as they are now (its source
  hashes are kept under ``build/handoff/sources/`` when it is written),
  and the partition's abstract stamp matches its current layout,
* sign-off's netlists equal the flow's ``6_final.v``, and every loaded net
  of the flat design has parasitics,
* the abstracts have their supply pins and obstructions, every port is a
  pin of each abstract and Liberty view, and the SS clock-to-output is
  larger than the FF one.

``MANIFEST`` gives the size and sha256 of each view and the sha256 of each
file that it was made from. ``scripts/handoff_manifest.py verify``
compares a manifest with the views and layouts as they are.
``make test-handoff`` gives it a manifest in which the bridge's abstract is
recorded as made from an earlier top database, and passes only when the
check rejects it.
