=================================
Kouvola-XDB integration notes
=================================

.. sectnum::

Kouvola-XDB is delivered as one hard block per bridge, ``xdb_bridge``, with
the four port partitions and the spine inside it. The chip carries two.
This document gives what chip integration needs to place and connect the
block. Ports, registers and behaviour are in the Kouvola-XDB interface
specification, and the design itself in the Kouvola-XDB design
specification.

Outline and pins
================

The block is a rectangle of the size given in the table below, in ASAP7
with 9 metal layers. It routes on M1 to M7 and blocks every layer up to M7
across its whole area, so the chip may route over it on M8 and M9 only.

.. table:: Block outline

   ==========================  ==========================================
   Item                        Value
   ==========================  ==========================================
   die                         386.658 x 250.56 um (96,881 um2)
   core                        385.56 x 249.48 um
   partitions                  four columns of 82.08 x 244.08 um,
                               ``u_port0`` and ``u_port1`` R0,
                               ``u_port2`` and ``u_port3`` MY
   signal pins                 3,051
   supply pins                 VDD and VSS on the M7 straps, 36 each
   ==========================  ==========================================

The pins lie on two edges, as listed below. Every ``s_`` and ``n_`` pin
sits on the die edge straight over the partition pin that it feeds, on the
same layer, so each port's transaction layer faces its own column from the
south and each crossbar port from the north.

.. table:: Pin edges

   ====================================  =======  ==========================================
   Pins                                  Edge     Layers and placement
   ====================================  =======  ==========================================
   ``s_*`` of port N                     south    M3 and M5, over column ``u_portN``
   ``n_*`` of port N                     north    M3 and M5, over column ``u_portN``
   ``clk``, ``pclk``, ``rst_n``,         south    M3 and M5 alternating, in sorted order
   ``preset_n``, ``apb_*``, ``scan_*``            over the spine's column at the die centre
   ====================================  =======  ==========================================

Clocks
======

The block needs the clocks below. Both enter at the spine's south end.

.. table:: Clocks

   ========  =========  ===================================================
   Clock     Period     Requirement
   ========  =========  ===================================================
   ``clk``   1.0 ns     core clock; 10 ns in scan capture and shift
   ``pclk``  10.0 ns    APB clock, asynchronous to ``clk``
   ========  =========  ===================================================

``pclk`` may be stopped while no APB access is open.

Inside the block ``clk`` runs from its pin to a root buffer at the die
centre and from there over an H-tree on M6 and M7 to a tap at each
partition's clock pin and at the spine's own taps. Each partition builds
its own tree below its clock pin, and the spine's tree is balanced to the
partitions' insertion delay. The figures of the layouts of commit
db12937 are given in the table below (``make clock-report``, flat run
of both levels, ``func``).

.. table:: Core clock inside the block

   ==================================  ========  ========  ========  ========
   Figure                              Limit     SS        TT        FF
   ==================================  ========  ========  ========  ========
   tap spread                          20 ps     13.3 ps   6.1 ps    4.5 ps
   skew over all flip-flops            100 ps    62.1 ps   61.3 ps   61.1 ps
   insertion, pin to any flip-flop     600 ps    493.3 ps  368.0 ps  298.4 ps
   ==================================  ========  ========  ========  ========

The chip's clock tree ends at the block's ``clk`` pin and counts the
block's insertion as the latency of a sink. The block's timing views carry
this insertion in their clock-to-output and setup arcs.

The H-tree is built by ``flow/htree_bridge.tcl``, which the top's clock
tree stage (``flow/cts_bridge.tcl``) sources on the placed top. It assumes
the partitions' slow timing view and their clock tree report
(``views/xdb_port_clock_slow.txt``), which give each partition's internal
insertion, and both corners loaded. It places the root at the die centre,
routes branches on M6 and M7, at double spacing, to each tap and sizes
the taps or puts trim buffers ahead of them until their arrivals at SS
and at FF lie within 8 ps of the latest tap at each corner, or as near as
the cells allow. It then builds the spine's tree below the spine taps to
the partitions' insertion. This balance uses global-route parasitics, and
routed, the partition taps come a few picoseconds earlier against the
spine taps at SS than it estimates, hence the wider spread at SS. On the
first release 1.1 run (commit 33d9465), built before the double spacing
and with a balance at SS only, ``u_port0``'s tap arrived 10 to 13.8 ps
after the other taps at FF, and that copy's inputs missed their hold
budget by 5.9 ps (Partition budgets in the specification).
Both levels must be rebuilt together if the partition's tree changes.

Supplies and IR drop
====================

VDD (0.7 V) and VSS enter on the top grid's M7 straps, 36 of each at a
10.8 um pitch, which the block's abstract gives as its supply pins. The
chip's grid must land on every strap. Of the 2% static drop allowed on each
rail inside the block, 1.2% is given to the partition and 0.8% to the top.
The table below gives the drops of the release 1.0 layouts with ideal
supplies on the M7 straps; on release 1.2 sign-off gives the partition
0.58%. The drops of the two levels add, to 1.14% on VDD and
0.82% on VSS. The rest of the 2% is the share that the block leaves
unused, and the chip may count its own grid against it only if the
chip's budget is held to the same 2%.

.. table:: Static IR drop, sign-off workload

   ===============  ===========  ===========  ==============================
   Rail             Partition    Top          Source
   ===============  ===========  ===========  ==============================
   VDD              0.57%        0.57%        sign-off (partition),
                                              ``make ir-top`` (top)
   VSS              0.53%        0.29%        the same
   ===============  ===========  ===========  ==============================

The block draws 216.5 mW at 1.0 GHz on the sign-off workload, four
partitions of 53.5 mW each included (release 1.2; release 1.1: 217.0 mW).

``make ir-top`` loads each partition at one node and leaves those nodes
out. ``make ir-flat`` places every cell and grid shape of the four
partitions into the top, each cell at its sign-off power, so that the
partitions' current crosses the top's M7 and M6 straps. On the final top
of release 1.2 (layouts of commit db12937), with both levels' sign-off
power, it gave 0.71% (VDD) and 0.74% (VSS) at the worst cell, within the
2%, 0.30% and 0.29% at the top's own cells, and 0.42% on both rails at the partitions' M5 straps,
within the top's 0.8% (release 1.1: 1.10%, 1.14% and 0.92%, over the
0.8%, before the top grid's second set of M6 straps).

Resets
======

Both resets are asserted asynchronously and released synchronously inside
the block. The minimum lengths below hold in functional mode.

.. table:: Reset lengths

   ============  ========================  ================================
   Reset         Minimum length            Clears
   ============  ========================  ================================
   ``rst_n``     64 ``clk`` cycles         both directions of every port,
                                           the spine's core-clock side
   ``preset_n``  4 ``pclk`` cycles         the APB slave and its handshake
   ============  ========================  ================================

Either reset may be applied alone. A core reset does not disturb the APB
side, and an APB reset does not stop traffic. With ``scan_mode`` = 1 the
tester drives both resets directly and may hold one for a single clock
edge.

A core reset drops the requests in flight. Apply it only when no completion
of an earlier request can still reach the bridge, that is with the fabric
drained or the partners reset with it.

Partners
========

Each port's transaction layer and the crossbar port that faces it must
follow the credit and ready rules below.

* Advertise at least 9 header credits per class to the bridge. With fewer
  credits a class runs at credits/9 headers per cycle.
* Return one credit pulse per header at most one cycle after capturing it.
  A header may be sent in the cycle after a credit is seen.
* Drive the ready level to 0 while in reset, clear the credits held while
  the edge is down, and advertise the free entries again when it comes up.

Port timing
===========

Every port is registered inside the block behind a port buffer. The port
budgets of the block in ``func`` mode are given in the table below, counted
from the mean clock arrival at the block's registers.

.. table:: Block port budgets

   =============================  =================  ================
   Ports                          Budget outside     Reference clock
   =============================  =================  ================
   ``s_*``                        400 ps             ``clk``
   ``n_*``                        550 ps             ``clk``
   ``apb_*``                      4 ns               ``pclk``
   ``scan_*`` in scan mode        400 ps             ``clk``
   ``scan_in[17]``,               4 ns               ``pclk``
   ``scan_out[17]``
   =============================  =================  ================

Inside the block each partition was built to the budgets that the flat run
of the release 1.0 layouts left it (``make budgets``). They are given with
the rebuilt figures in the design specification (Partition budgets). On
the layouts of commit db12937 every one is kept. On those of commit
9d6bdf5 the ``cfg_`` inputs of ``u_port0`` and ``u_port3`` arrived 831.6
and 800.4 ps after the clock against 600 ps, on nets routed along the
die's south edge, and the ``evt_`` outputs of ``u_port1`` and
``u_port2`` saw -34.2 and -37.2 ps of hold delay outside against -30 ps.

Scan
====

The block has 18 scan chains, each from ``scan_in[N]`` to ``scan_out[N]``.
Chains 0 to 15 run through the partitions, four each (chain 4P + K is
chain K of ``u_portP``), and chains 16 and 17 through the spine. The
tester holds ``scan_mode`` at 1 for the whole test and ``scan_en`` at 1
while shifting, and shifts at 10 ns.

.. table:: Scan chains

   ==========  ========  ===========  =======================================
   Chains      Clock     Length       Registers
   ==========  ========  ===========  =======================================
   0 to 15     ``clk``   3,137 or     one partition's flip-flops, the reset
                         3,138        synchronizers and the first stages of
                                      the clock-domain synchronizers left out
   16          ``clk``   2,948        the spine's core-clock registers
   17          ``pclk``  191          the spine's APB registers
   ==========  ========  ===========  =======================================

In functional use ``scan_mode`` and ``scan_en`` are tied to 0. Clock gates
take their test enable from ``scan_en``.

Each chain follows its clock tree, so the order of the flip-flops changes
with every layout. The chain files of the hand-off (``scan_chains.txt`` of
each level) give the order of the signed-off layouts. The spine's two
chains are not balanced, because chain 17 holds every ``pclk`` register and
no chain mixes clocks. The partitions' chains are the longest, so chain 16
adds no shift cycles.

Software
========

After power-up the SRAM contents are unknown. A core reset keeps them and
disables every port. Software brings a port up in this order:

1. write the ingress and egress ID map entries of every bus in use and mark
   the others invalid,
2. write the address translation entries of every window in use,
3. write the window base, limit and control registers,
4. write the port control register with the port's domain, the timeout period
   and the enable bit.

Software issues a tag release (table target 7) after an edge has gone down or
tags have timed out, once no completion of a request that the bridge has
launched can still arrive. Requests that wait in the bridge's queues do not
count.

Hand-off views
==============

The hand-off carries the views of the bridge, ``xdb_bridge``, and of its
port partition, ``xdb_port``. ``make handoff`` writes them into
``build/handoff/`` without rebuilding any flow stage, and each file is
named by its level. It refuses a level whose sign-off verdict is FAIL.

The figures below are those of the views of the release 1.2 layouts,
commit db12937, whose RTL is that of commit e8f9e1d (partition SIGNOFF
PASS, bridge SIGNOFF OPEN on the ``ir`` and ``drc`` rows that
``signoff/pending`` lists as faults of the sign-off command, ``signoff``
1.6d; ``make handoff``: ``HANDOFF PASS: 24 views``).

The views, their tools and their sources are listed in the table below.
The Liberty roles slow, typical and fast are the SS, TT and FF corners, and
the modes are ``func`` and ``scan``.

.. table:: Hand-off views

   ===========================  =========  ===============================  ==========================================
   File                         Level      Made by                          Made from
   ===========================  =========  ===============================  ==========================================
   ``xdb_port.gds``             partition  KLayout in                       ``build/xdb_port/6_final.gds``, signed-off
                                           ``flow/finish_port.tcl``         layout of db12937
   ``xdb_bridge.gds``           bridge     KLayout in                       ``build/xdb_bridge/6_final.gds``,
                                           ``flow/finish_bridge.tcl``,      release layout of db12937
                                           partitions merged
   ``xdb_port.lef``             partition  OpenROAD ``write_abstract_lef``  ``build/xdb_port/6_final.odb``, signed-off
                                           in ``flow/abstract.tcl``         layout of db12937
   ``xdb_bridge.lef``           bridge     OpenROAD ``write_abstract_lef``  ``build/xdb_bridge/6_final.odb``,
                                           in ``scripts/handoff_lef.tcl``   release layout of db12937
   ``xdb_port_<role>.lib``      partition  OpenROAD ``write_timing_model``  ``build/xdb_port/6_final.odb`` with the
                                           in ``flow/abstract.tcl``         flow's own extraction, signed-off layout
                                                                            of db12937
   ``xdb_bridge_<role>.lib``    bridge     OpenSTA ``write_timing_model``   final netlists and SPEF of both levels,
                                           in                               linked flat, from the sign-off run of
                                           ``scripts/handoff_liberty.tcl``  db12937
                                           with ``scripts/flat_load.tcl``
   ``<level>.v``                each       sign-off's export                ``build/signoff/<level>/layout/final.v``,
                                           (``write_verilog``)              sign-off run of db12937
   ``<level>_<corner>.spef``    each       sign-off's extraction            ``build/signoff/<level>/parasitics/``,
                                           (``extract_parasitics``)         sign-off run of db12937
   ``<level>.<mode>.sdc``       each       OpenSTA ``write_sdc`` in         ``constraints/<level>.<mode>.sdc`` read on
                                           ``scripts/handoff_sdc.tcl``      the level's final netlist and SPEF, the
                                                                            bridge with the partition's Liberty views
   ``<level>_scan_chains.txt``  each       ``flow/scan_stitch.tcl`` in the  ``build/<level>/scan_chains.txt``, chain
                                           tree stage                       order of the signed-off layout
   ``MANIFEST``                 both       ``scripts/handoff_manifest.py``  every view above
   ===========================  =========  ===============================  ==========================================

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
from a ``BUFx2``. In a trial session of the SS view on the layouts of commit 7d73f7d
that driver added 57 ps to the clock tree path and the clock-to-output
arcs of ``clk``, and 29 ps to those of ``pclk``.

Clock-to-output at a 3 fF load, the load of both levels' constraints, is
given in the table below for the worst output of each clock, as ``make
handoff`` reports it for the views of the release 1.2 layouts (commit
db12937).

.. table:: Clock-to-output of the timing views

   ============  =====  =========  ============  =========  ==================
   Level         Clock  SS (ps)    TT (ps)       FF (ps)    Worst output (SS)
   ============  =====  =========  ============  =========  ==================
   xdb_port      clk    562.8      423.8         347.7      ``scan_out[1]``
   xdb_bridge    clk    900.8      706.9         593.7      ``scan_out[13]``
   xdb_bridge    pclk   271.7      195.9         152.8      ``apb_pready``
   ============  =====  =========  ============  =========  ==================

The bridge's abstract has 3,051 signal pins. VDD and VSS are pins of USE
POWER and USE GROUND on the 36 M7 straps of each net, which the top grid
makes its supply pins. Each layer from M1 to M7 is blocked across the
block, so the chip can route over the bridge on M8 and M9 only. The
partition's abstract has its supply pins on its M5 straps. The partition's
Liberty views list VDD and VSS as input pins without arcs, while the
bridge's views have no supply pins.

Each SDC view is plain SDC, which OpenSTA reads without any other file.
The committed constraints of the mode are read on the level's final
netlist and SPEF with the Liberty of the SS, TT and FF corners loaded and
the clocks propagated, and ``write_sdc`` writes them out. The committed
constraints count the port delays from the clock tree's mean arrival at
the registers. In the view each delay is a number with a ``-reference_pin``
on the clock pin of one register, the one nearest the mean arrival at all
three corners, so the chip's session must propagate the clocks (the views
set ``set_propagated_clock``). The bridge's views are written with the
partitions by their Liberty views, as sign-off reads the bridge, so they
name only top ports and pins of leaf cells, the partition instances
``u_port0`` to ``u_port3`` included. Times are in ps and loads in fF, the
units of the ASAP7 Liberty. The views set no units, so the chip's session
must read a Liberty in those units first.

Sign-off loads one corner at a time and picks the reference register at
each, so at one corner the view's register can sit further from the mean
arrival than sign-off's pick. The table below gives that offset on the
release 1.2 layouts (layouts of commit db12937, views of its ``make
handoff``), measured with ``runs/experiments/handoff_offset.tcl``, one
session for each level and corner with only that corner's Liberty
loaded, on the ``func`` views. On the release 1.1 layouts the ``func``
and ``scan`` views named the same registers and gave the same figures;
on release 1.2 the two views name the same registers again (``make
handoff``'s report), and only ``func`` was measured. A negative offset
means the view's register is reached earlier than sign-off's, so input
hold and output setup lose that much budget at that corner, and input
setup and output hold gain it.

.. table:: Reference register of the views against sign-off's pick, release 1.2 (ps)

   ==============  =====  ======  ==========  ================  ======  ========
   Level           Clock  Corner  Registers   Sign-off's pick   View's  Offset
   ==============  =====  ======  ==========  ================  ======  ========
   ``xdb_port``    clk    SS      12,553      299.84            300.00  +0.16
   ``xdb_port``    clk    TT      12,553      220.89            220.59  -0.31
   ``xdb_port``    clk    FF      12,553      175.63            175.73  +0.10
   ``xdb_bridge``  clk    SS      2,952       423.83            424.20  +0.37
   ``xdb_bridge``  clk    TT      2,952       306.44            306.12  -0.32
   ``xdb_bridge``  clk    FF      2,952       240.95            240.02  -0.93
   ``xdb_bridge``  pclk   SS      197         104.76            104.64  -0.11
   ``xdb_bridge``  pclk   TT      197         76.75             76.75   +0.00
   ``xdb_bridge``  pclk   FF      197         60.98             60.91   -0.07
   ==============  =====  ======  ==========  ================  ======  ========

The arrivals are the mean of the early and late latency of the rising edge
at the register's clock pin with the 5% derate, which is what the pick
ranks. On release 1.1 sign-off's pick equalled the one recorded in each
of its timing sessions; on release 1.2 the recorded picks were not
compared. The largest offset, 0.93 ps on the bridge's ``clk`` at FF
(layouts of 604ef45: 0.43 ps; release 1.1: 0.38 ps at SS), is small
against the least port margin that ``make budgets`` finds (2.7 ps of
hold on ``u_port3``'s ``s_`` and ``n_`` inputs), so one view serves
every corner as far as mean arrivals go. The views name
``u_ig_front.g_class[0].u_queue.g_entry[2].entry[130]`` in the partition
and ``u_spine.counts[656]`` and ``u_spine.u_apb_slave.data0[19]`` in the
bridge.

The offsets compare mean arrivals, which is what the pick ranks. A port
check counts from the reference register's late or early arrival, and
two registers with nearly the same mean can lie further apart there: on
the top of release 1.2's first run, sign-off's SS pick and the pick of a
session with SS and FF loaded were 0.2 ps apart in mean and 5.5 ps apart
in late arrival (``runs/release_1_2.rst``, first release run, Cause).
The table below gives the same two registers of each session at their
late and early arrivals (the rising edge's maximum and minimum with the
5% derate; view's register minus sign-off's pick), from the same six
sessions.

.. table:: Late and early arrival of the views' registers against sign-off's pick, release 1.2 (ps)

   ==============  =====  ======  ============  =============
   Level           Clock  Corner  Late offset   Early offset
   ==============  =====  ======  ============  =============
   ``xdb_port``    clk    SS      +1.86         -1.55
   ``xdb_port``    clk    TT      +1.08         -1.70
   ``xdb_port``    clk    FF      +0.28         -0.08
   ``xdb_bridge``  clk    SS      +0.74         +0.01
   ``xdb_bridge``  clk    TT      -0.13         -0.52
   ``xdb_bridge``  clk    FF      -0.83         -1.04
   ``xdb_bridge``  pclk   SS      -0.21         -0.02
   ``xdb_bridge``  pclk   TT      +0.00         +0.00
   ``xdb_bridge``  pclk   FF      -0.11         -0.02
   ==============  =====  ======  ============  =============

So a port check of a hand-off view that counts from one of these
arrivals sits at most 1.86 ps from where sign-off's single-corner pick
would put it (the partition's ``clk`` at SS, late), which is less than
the least port margin that ``make budgets`` finds (2.7 ps). Which check
gains and which loses follows the sign and the side; the views were not
timed against sign-off's picks check by check.

A view is kept only when plain ``sta`` reads it back in a scratch folder
(``build/handoff/logs/read/<level>.<mode>/``) that holds the level's
netlist, the TT Liberty it needs, the TT SPEF and the view. The bridge's
folder holds the partition's typical view as well. The session starts with
an empty environment and ``PATH=/usr/bin:/bin``, so the ``signoff`` command
is not found, and its ``source`` command fails. The read-back fails when
one of the conditions below holds:

* a command is not plain SDC, for example a ``source``, a Tcl variable or a
  nested command other than an object query,
* linking the netlist or reading the view gives a warning or an error, such
  as a name that matches nothing,
* the clocks are not ``clk`` (partition) or ``clk`` and ``pclk`` (bridge),
* a clock has no setup or no hold path in ``report_checks``,
* the worst setup and hold slack at TT differ from those of the session
  that wrote the view.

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
* every SDC view creates exactly the clocks of its level and neither
  sources a file nor names ``/opt/signoff``,
* the abstracts have their supply pins and obstructions, every port is a
  pin of each abstract and Liberty view, and the SS clock-to-output is
  larger than the FF one.

``MANIFEST`` gives the size and sha256 of each view and the sha256 of each
file that it was made from. ``scripts/handoff_manifest.py verify``
compares a manifest with the views and layouts as they are.
``make test-handoff`` gives it a manifest in which the bridge's abstract is
recorded as made from an earlier top database, and passes only when the
check rejects it. It also reads back two partition SDCs in
``tests/cases/handoff/``, ``sourced_helper.sdc``, which sources
``/opt/signoff/sdc.tcl``, and ``unknown_port.sdc``, which names a port
that the partition lacks, and passes only when the read-back rejects each
with its expected ``HANDOFF FAIL`` line.

Open items
==========

The items below are open at hand-off. Each stands in the README with its
figure.

* The bridge is not signed off. Its sign-off ends SIGNOFF OPEN on two
  faults of the sign-off command. Its IR analysis loads each partition's
  whole current at one node (20.4 mV, 2.92%, on the layouts of
  db12937), and ``make ir-flat`` stands in (above). Its DRC reads the
  SRAMs inside the partitions as empty cells, which leaves 1,152 M4.W.3
  markers on the SRAMs' supply bars, and ``make drc-nested`` stands in.
* Sign-off's DRC checked a sample of the 10 um windows of each level
  (203 of the bridge's 1,014).
* The thinnest margins at sign-off are the bridge's hold at FF in
  ``scan`` (+8.6 ps), the partition's hold at FF (+7.0 ps) and its setup
  at SS (+12.4 ps). They rest on typical-only SRAM timing views with a
  10% derate, so they are estimates.
* The SPEF files of the three corners are identical, since the kit has one
  set of extraction rules.
