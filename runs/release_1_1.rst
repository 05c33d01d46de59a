===========
Release 1.1
===========

Release 1.1 recovers the area and power that release 1.0 spent on hold
cells in the scan chains. The RTL is that of commit a6a2150 and the bench
that of release 1.0, which now stands in the specification's lock.

Release 1.1 is the layouts of commit 33d9465 with the documents of the
commit that records this run. One clean-checkout ``make signoff`` of
33d9465 built both levels: the partition ends SIGNOFF PASS and the top
SIGNOFF OPEN on its two ``tool:`` rows alone. Hold cells fell from 9.33%
to 2.99% of the partition's cell area and from 4.70% to 1.63% of the
top's. The release is **not complete**: ``make budgets`` fails on the
hold minimum of ``u_port0``'s inputs, behind a late H-tree tap (Release
run, Budgets), and that miss stands in ``signoff/pending``.

Cause
=====

Release 1.0 stitched its chains at placement, by location, before the
clock tree existed. ``runs/experiments/hold_cause.tcl`` took the
partition's tree-stage database of release 1.0 (``4_cts.odb``
93431329d3f0, rebuilt on this machine from commit 5e33251 with the same
hash as the release run), loaded FF alone with ``scan_en`` free, removed
the hold cells from every shift path and timed each path again with
placement parasitics::

   RESULT xdb_port shift paths 12545, carrying hold cells 4855 (4855 cells), on one leaf 3150
   RESULT xdb_port under 5.0 ps without hold cells: 4870 through the clock paths between leaves,
          0 that fail on a shared leaf as well, 0 on one leaf
   RESULT xdb_port late capture minus early launch arrival on those between leaves:
          median 26.1 ps, 10% 22.6 ps, 90% 29.6 ps
   RESULT xdb_port hold slack on one leaf without hold cells: least 14.2 ps, 10% 16.2 ps, median 18.5 ps

Only a quarter of the shift paths had both flops on one leaf, and none of
those needed a hold cell. A path between leaves loses the difference
between the capture flop's late clock arrival and the launch flop's early
one. The nominal skew of those pairs is small (median 0.4 ps), but the
flops of a gated branch and of the free tree share only the clock port, so
the 5% OCV of about 180 ps of clock path on each side stays in the check
and clock reconvergence pessimism removal takes none of it back. A typical
path shows it::

   launch   u_ig_front...entry[6]/CLK    175.0 ps (early, through the clock gate)
            QN                            30.6 ps
   capture  att_write_data[10]/CLK       203.3 ps (late, free tree)
            clock uncertainty              8.0 ps
            library hold time              5.8 ps
   slack with one HB4xp67 (37.4 ps)      +25.9 ps, -10.9 ps without it

With the 16 ps margin of the routing stage, 7,883 paths between leaves,
208 on one leaf and 19 that would miss on a shared leaf too fell short.
The cause is therefore the clock path that a shift path does not share,
not the flops' own clock-to-output against the SI hold time, which leaves
every one-leaf path at least 14.2 ps.

Fix
===

At the tree stage of both levels (``flow/cts_port.tcl``,
``flow/cts_bridge.tcl``), after the tree and before any repair,
``flow/scan_stitch.tcl`` stitches the chains again. It walks each clock's
tree depth first from the clock port, taking at every clock cell the
nearest branch or flop first, and cuts the walk into the same chains on
the same ports. Consecutive flops then share a leaf, and consecutive
leaves share the deepest clock cell they can. The chains keep their
number, ports and pin places, never mix clocks, hold no synchronizer, and
a partition's four chains differ by at most one flop. Buffers that served
only the earlier scan inputs are removed.

The partition's routing stage repaired hold at 16 ps with ``scan_en``
free, so that it also covered the flat run's loss of 4 to 6 ps at the top.
A shift path on one leaf has its whole clock path in common, at the top
as well, and at 16 ps about 1,700 of them would take a hold cell for 1 to
3 ps. The routing stage now repairs hold at 16 ps with ``scan_en`` held
low, and then the shift paths alone at the tree stage's 5 ps.

The CI check (``scripts/check_floorplan.tcl``) now reads the partition
after its tree. Besides the chains' ends and flop count it holds their
lengths within four flops, keeps synchronizers out of them and requires
each leaf to be entered once by the chains. The case
``tests/cases/floorplan/chain_leaf_hop.tcl`` swaps two flops at a leaf
boundary of chain 0, and ``make test-floorplan-check`` sees the check
fail on it::

   FAIL: chains enter 1255 leaves 1257 times (once each)
   check_floorplan rejected the chain that enters a leaf twice

Tree stage
==========

The change was judged at the tree stage, with placement parasitics,
before any detailed route. The partition's placement is unchanged
(``3_2_detail.odb`` c3fde50485f7 in both).

.. table:: Partition at the tree stage

   =====================================  ==============  ==============
   Figure                                 Release 1.0     Release 1.1
   =====================================  ==============  ==============
   shift paths on one leaf                3,150           11,294
   shift paths carrying hold cells        4,855           23
   shift paths under 5 ps without cells   4,870           21
   hold cells, all paths                  5,533           742
   hold cell area                         564.7 um2       75.7 um2
   share of cell area                     6.03%           0.85%
   setup WNS at SS                        +20.1 ps        +21.4 ps
   hold WNS at FF                         +4.6 ps         +3.9 ps
   chain lengths                          3,137 to 3,138  3,137 to 3,138
   =====================================  ==============  ==============

On one leaf without hold cells the least slack is now 13.8 ps (median
17.5 ps). At 16 ps, 557 paths between leaves and 1,691 on one leaf would
have fallen short, which is what the second hold pass of the routing
stage avoids. In the rebuilt partition's routing stage the first pass
inserted 1,884 hold buffers on functional paths and the second found no
shift path under 5 ps.

The top was judged the same way on its own two chains, at the 6 ps that
its ECO stage repairs shift paths to (the top's tree and routing stages
repair hold with ``scan_en`` held low). Release 1.0's top tree stage was
rebuilt from commit 5e33251 on the same partition views as the release.

.. table:: Top at the tree stage

   =====================================  ==============  ==============
   Figure                                 Release 1.0     Release 1.1
   =====================================  ==============  ==============
   shift paths on one leaf                1,024           2,777
   shift paths carrying hold cells        612             10
   hold cells on shift paths              1,331           11
   shift paths under 6 ps without cells   377             7
   hold cells, all paths                  1,887           1,074
   hold cell area                         137.6 um2       78.3 um2
   share of cell area                     4.62%           2.68%
   chain lengths (16, 17)                 2,948, 191      2,948, 191
   =====================================  ==============  ==============

The top's 1.1 tree stage reads the 1.1 partition's views, so part of its
drop in hold cells on the paths into the partitions comes from their new
timing. Chains 16 and 17 stay unbalanced: chain 17 holds every ``pclk``
register, and balancing them would mix clocks. The partitions' chains of
3,137 and 3,138 flops set the shift length, so chain 16 adds no cycles.

Release run
===========

``make signoff`` was started at 23:45 UTC on 2026-12-25 in a clean
checkout of commit 33d9465 with an empty build folder, on this machine,
with no other flow build on it. The partition's stages, its sign-off and
the top's stages each ran once. While it ran, the scan simulation of each
level was started by hand (``make scan-shift-port``,
``make scan-shift-bridge``) in the same checkout as soon as sign-off had
written that level's netlist, so that the recursive own checks found its
verdict kept for the same inputs. The top's mutant draws (4 cores each,
during the partition's routing) ran in another checkout on the same RTL,
the partition's DRC draws (3 cores each, during the top's routing) in
this one, and ``make budgets``, ``make handoff`` and early flat timing
and clock sessions (``CHECKS=build/checks_early``) during the top's
sign-off, so the stage times are those of a shared machine.

.. table:: Stage times of the release run (s)

   ==================  ===============  ============
   Stage               xdb_port         xdb_bridge
   ==================  ===============  ============
   synthesis           106              28
   floorplan           15               11
   power grid          72               68
   placement           368              439
   mirroring           3                2
   clock tree          198              566
   mirroring           4                none
   routing             3,427            4,737
   ECO                 2,807            4,825
   finish              45               35
   timing views        114, 98, 90      none
   sign-off            4,890            5,630
   ==================  ===============  ============

The partition's routing stage inserted 1,914 hold buffers on functional
paths at 16 ps and found no shift path under 5 ps. Detailed routing ended
with 0 violations. Its ECO found setup 7.9 ps short at SS on three
endpoints and repaired it with eight cells, routing every signal wire
again::

   Routed
     SS  setup WNS     -7.9 ps  TNS       -9.1 ps   hold WNS     26.6 ps
     FF  setup WNS    153.3 ps  TNS        0.0 ps   hold WNS      6.0 ps
   Repair: 8 cells new or resized, 61694 nets routed again
   After ECO
     SS  setup WNS     14.0 ps  TNS        0.0 ps   hold WNS     26.4 ps
     FF  setup WNS    164.6 ps  TNS        0.0 ps   hold WNS      6.0 ps

The top's tree stage inserted 646 hold buffers, with chains 16 and 17
stitched along the tree and every functional driver unchanged. Its ECO
repaired one slew pin and took FF hold to its 6 ps aim::

   Routed
     SS  setup WNS      1.7 ps  TNS        0.0 ps   hold WNS     17.9 ps
     FF  setup WNS    187.9 ps  TNS        0.0 ps   hold WNS      5.9 ps
   Routed: 1 pins over their slew limit, 0 over their capacitance limit
   Repair: 7 cells new or resized, 25726 nets routed again
   After ECO
     SS  setup WNS      8.2 ps  TNS        0.0 ps   hold WNS     17.5 ps
     FF  setup WNS    186.8 ps  TNS        0.0 ps   hold WNS      6.0 ps

Verdicts
========

::

   SIGNOFF PASS xdb_port: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

   SIGNOFF OPEN xdb_bridge (not signed off): 26 passed; open: ir, drc;
   not applicable: lock, frozen, antenna, rebuilt, faults, record

   fail drop/VDD: 4.3576 % (at most 0.8), 30.5 mV at u_port0 (43.344, 125.304)
   fail drop/VSS: 3.9966 % (at most 0.8), 28 mV at u_port0 (43.152, 125.304)
   fail rule/M4.W.3: 1076 of 'M4 vertical width may not be an even integer
        multiple of its minimum width' ... stock blocks have none

The top is open on its two ``tool:`` rows alone, tried again on this
layout with the same result as on release 1.0 (``signoff/pending``):
sign-off loads each partition at one node of its M5 straps, and leaves
the SRAMs inside the partition's GDS empty. ``make ir-flat`` and ``make
drc-nested`` stand in (Own checks below).

The release checkout has no specification lock beside it, so its runs
read ``lock`` as N/A. ``signoff lock`` in the project's own checkout at
commit 8db6af7 passes (7 locked files, ``tb/`` among them, unchanged
since commit c1d0489). ``record`` is N/A because both runs wrote their figures
(``--record``) instead of comparing them; ``runs/signoff.csv`` is that
record.

Figures before and after
========================

Release 1.0's figures are those of its release run
(``runs/release_1_0.rst``); its power components come from ``signoff run
--only power`` on the partition rebuilt from commit 5e33251, as above.
Hold-cell figures are ``make area-report``'s.

.. table:: Partition, release 1.0 against release 1.1

   ==========================  ==============  ==============
   Figure                      Release 1.0     Release 1.1
   ==========================  ==============  ==============
   hold cells                  8,874           2,656
   hold cells, share of area   9.33%           2.99%
   standard cell area          9,707.8 um2     9,074.4 um2
   placed cells                67,325          61,116
   setup at SS (sign-off)      +1.5 ps         +17.2 ps
   hold at SS / FF             +18.5 / +7.5    +26.4 / +6.0
   power                       53.66 mW        53.60 mW
   internal power              31.35 mW        31.31 mW
   switching power             4.58 mW         4.55 mW
   leakage power               0.734 mW        0.732 mW
   clock power                 6.42 mW         6.42 mW
   sequential power            8.94 mW         8.95 mW
   combinational power         1.81 mW         1.73 mW
   static drop                 0.57%           0.57%
   skew                        34.9 ps         33.1 ps
   ==========================  ==============  ==============

.. table:: Top, release 1.0 against release 1.1

   ==========================  ==============  ==============
   Figure                      Release 1.0     Release 1.1
   ==========================  ==============  ==============
   hold cells                  not kept        647
   hold cells, share of area   4.70%           1.63%
   standard cell area          2,985.2 um2     2,891.0 um2
   setup at SS (sign-off)      +40.9 ps        +3.7 ps
   hold at SS / FF             +5.9 / +6.3     +17.5 / +8.1
   power                       217.3 mW        217.0 mW
   clock skew                  41.9 ps         44.5 ps
   drc markers judged          1,076 (tool)    1,076 (tool)
   router violations           0               0
   ==========================  ==============  ==============

The release 1.0 count of the top's hold cells was not kept, only its
share. The top's setup margin fell from +40.9 to +3.7 ps at SS; the
ECO left it at +8.2 ps with the flow's own extraction. Sign-off's worst
setup path at SS runs from ``u_port0``'s chain output to the top's
``scan_out[1]`` port (+3.7 ps), which the ``func`` constraints time at
the core period; the same path of ``u_port1`` follows at +11.3 ps. It
starts at ``u_port0``'s late clock tap (Flat timing and clock).

Flat timing and clock
=====================

The flat runs link both levels' final netlists with sign-off's
parasitics of the partition copies and of the top, with propagated
clocks. The figures below are those of ``make flat-timing`` and ``make
clock-report`` run in the release checkout on the release run's sign-off
outputs while ``make signoff`` was in its top sign-off
(``CHECKS=build/checks_early``); ``make signoff`` ran them again after it.

.. table:: Flat timing of the release 1.1 layouts

   ====  ======  ==============  ===========
   Mode  Corner  Setup WNS       Hold WNS
   ====  ======  ==============  ===========
   func  SS      +18.0 ps        +17.5 ps
   func  TT      +137.8 ps       +16.4 ps
   func  FF      +211.1 ps       +7.7 ps
   scan  SS      +5,140.7 ps     +17.5 ps
   scan  TT      +5,400.6 ps     +16.4 ps
   scan  FF      +5,545.7 ps     +7.7 ps
   ====  ======  ==============  ===========

.. table:: Core clock, flat

   ======  ===========  =========  ===========
   Corner  Tap spread   Skew       Insertion
   ======  ===========  =========  ===========
   SS      12.7 ps      69.8 ps    514.3 ps
   TT      12.8 ps      66.2 ps    384.1 ps
   FF      13.8 ps      64.7 ps    311.2 ps
   ======  ===========  =========  ===========

The tap spread is within its 20 ps, but it grew from release 1.0's 9.8 ps
at SS (4.1 ps at FF). At FF ``u_port0``'s tap arrives at 108.9 ps, against
95.1 to 98.7 ps at the other partition taps and 97.6 ps at the spine's.
The tree stage balanced the taps to 6.6 ps at SS with placement
parasitics (``htree:   spread 6.6``); the spread of the routed tree was
not balanced again. This is what breaks the budgets below.

Budgets
=======

``make budgets BUDGET_LAYOUTS="commit 33d9465"`` ran in the release
checkout on the release run's sign-off outputs and **failed**::

   BUDGETS FAIL func hold s_ in u_port0: earliest arrival -10.9 ps against the planned -5.0 ps (u_port0/hold11752/A)
   BUDGETS FAIL func hold n_ in u_port0: earliest arrival -10.9 ps against the planned -5.0 ps (u_port0/hold12154/A)

Every other copy keeps the inputs' hold minimum (-0.7 to +2.0 ps), and
the two groups of ``u_port0`` miss it by the same 5.9 ps, which points to
that copy's clock and not its wiring: the late tap above. Every boundary
cell keeps at least 20.1 ps of hold slack in the flat run at FF, so no
path fails; the partition was built for earlier data than the top now
gives ``u_port0`` against its clock. The least setup margin is 22.0 ps
(``s_`` outputs of ``u_port0``). The table is ``doc/budgets_table.rst``,
and the miss stands in ``signoff/pending``. Balancing the taps at the
routing stage with extracted parasitics, at FF as well as SS, is the next
change; it was not made or run in this release.

Own checks
==========

``make signoff`` ran every own check after the top's sign-off (``-j 4``).
The scan simulations found their inputs unchanged since the runs started
by hand and reported those verdicts::

   scan-shift xdb_port: inputs unchanged since the run of 02:02, whose verdict follows
   SCAN PASS: 4 chains shifted 128 bits each after their lengths
   scan-shift xdb_bridge: inputs unchanged since the run of 05:22, whose verdict follows
   SCAN PASS: 18 chains shifted 128 bits each after their lengths
   XSTATE PASS: 689 checks, no control output unknown after reset
   AREA PASS: xdb_port hold 2.99%, SLVT 0.04%
   AREA PASS: xdb_bridge hold 1.63%, SLVT 0.02%
   NESTED PASS: 1076 M4.W.3 markers, all inside the 20 SRAM footprints of the xdb_port instances
   FLATIR VDD  every cell   worst   7.70 mV (1.10%, limit 2.00%) at u_port0/u_eg_tagtab.u_macro (8.0320, 77.1840)
   FLATIR VDD  partition M5 worst   6.47 mV (0.92%, share 0.80%) at u_port1/m5_probe_VDD/2442 (171.2880, 26.7840)
   FLATIR OVER VDD partition M5 drop 0.92% over the top's 0.80% share
   FLATIR VDD  top cells    worst   2.15 mV (0.31%, limit 0.80%) at htree_tap_port1 (176.7420, 125.5500)
   FLATIR VSS  every cell   worst   7.99 mV (1.14%, limit 2.00%) at u_port0/u_eg_tagtab.u_macro (8.0320, 76.8000)
   FLATIR VSS  partition M5 worst   6.41 mV (0.92%, share 0.80%) at u_port1/m5_probe_VSS/3463 (171.0960, 31.7760)
   FLATIR OVER VSS partition M5 drop 0.92% over the top's 0.80% share
   FLATIR VSS  top cells    worst   2.03 mV (0.29%, limit 0.80%) at htree_tap_port1 (176.7420, 125.2800)
   FLATIR PASS

``make ir-flat`` thus stands in for the top's ``ir`` rows on the final
top, with the top's own sign-off power (2.64 mW in its cells) and the
partition's (53.60 mW a copy). The partitions' M5 straps read 0.92%
against the top's 0.8% share, which stays in ``signoff/pending``.

``make signoff``'s own flat timing and clock runs gave the same figures
as the early sessions above (every ``FLAT PASS`` and ``CLOCK PASS`` line
equal), and no line of its log reads FAIL. It ended at 06:54 UTC on
2026-12-26 with status 0::

   FLAT PASS scan FF: setup 5545.7 ps, hold 7.7 ps, propagated clocks
   MAKE STATUS 0

Status 0 means that both sign-off runs ended without a failed check (the
top's open rows are not failures) and that every own check passed. It
does not cover ``make budgets``, which is not part of ``make signoff``
and failed (Budgets above).

Hand-off
========

``make handoff`` ran in the release checkout after the top's sign-off
(463 s) and passed::

   xdb_port.func.sdc: clocks clk, 1809 port delays, reference pins u_ig_front.g_class[0].u_queue.g_entry[2].entry[35]$_DFF_P_/CLK
   xdb_bridge.func.sdc: clocks clk pclk, 6094 port delays, reference pins apb_prdata[27]$_DFF_P_/CLK u_spine.counts[707]$_DFF_P_/CLK
   xdb_port.lef: 907 signal pins, VDD and VSS with 30 M5 shapes, obstructions M1 to M5
   xdb_bridge.lef: 3051 signal pins, VDD and VSS with 72 M7 shapes, obstructions M1 to M7
   Clock-to-output at 3 fF, worst output
     level       clock        slow (ps)   typical (ps)      fast (ps)  worst output (slow)
     xdb_port    clk              590.1          428.7          339.4  scan_out[1]
     xdb_bridge  clk              941.6          725.6          597.9  scan_out[1]
     xdb_bridge  pclk             277.1          197.3          152.7  apb_pready
   HANDOFF PASS: 24 views, build/handoff/MANIFEST written

The 24 views include the stand-alone SDC of each level and mode, which
source no file, and the chain files of both levels. The worst
clock-to-output of the partition grew from 566.2 to 590.1 ps (slow) and
that of the bridge from 859.4 to 941.6 ps, both at ``scan_out[1]``: the
chains now end where the walk of the clock tree ends, not next to their
output pin, and at the top that output also starts at ``u_port0``'s late
tap.


Clean-checkout run of 1eabfda
=============================

``make signoff`` was started at 18:44 UTC in a clean checkout of commit
1eabfda with an empty build folder. After the top's tree stage the
checkout was brought forward to commit b502d98, which changed own checks,
hand-off rules and documents and no input of any stage, so that the
recursive own checks would read the kept scan-shift verdicts. Every stage
of the partition ran once. The partition's stage times were 80 s
(synthesis), 11, 62, 347, 3, 182, 2, 2,934 (routing), 2,940 (ECO), 37 and
97 to 129 for the three timing views, with two other builds and the
sign-off runs of this record on the machine.

The partition's routing stage inserted 1,884 hold buffers on functional
paths at 16 ps and found no shift path under 5 ps. Its ECO found setup
2.6 ps short at SS and repaired it with six cells::

   Routed
     SS  setup WNS     -2.6 ps  TNS       -5.1 ps   hold WNS     23.5 ps
     FF  setup WNS    158.5 ps  TNS        0.0 ps   hold WNS      8.0 ps
   After ECO
     SS  setup WNS      4.3 ps  TNS        0.0 ps   hold WNS     23.3 ps
     FF  setup WNS    162.4 ps  TNS        0.0 ps   hold WNS      9.3 ps

The partition's sign-off run (``signoff`` 1.6d, beside the top's build)
failed three checks that concern function::

   FAIL  equiv   fail registers: 6 of 12551 registers' next states differ from the
                 synthesised netlist: u_eg_front.u_tag_alloc.age[146], ...age[147],
                 ...pending[73], u_south_live.late0[35], u_south_live.late1[35] and 1 more
   FAIL  rtl     the same 6 registers against the RTL
   FAIL  gatesim 19 of 22 items passed (tags, timeouts and tag_sweep runs)
   SIGNOFF FAIL xdb_port (not signed off): 24 passed; failed: gatesim, equiv, rtl

Its other 24 checks passed, slack, power, drop, drc, lvs and mutants
among them. The top's routing stage was stopped, since the top was built
on that partition.

The restitch walked back from each ``scan_out`` through every buffer to
the old last flop's QN and moved the first buffer that it met to the new
last flop. On two chains that buffer was a repair buffer
(``load_slew10210``, ``wire10213``) that also fed functional loads, which
then took the wrong flop's QN. Commit 75fb521 stops the walk at a buffer
whose input net has other loads. The tree stage now also records the
driver of every input pin but SI, and of every output port but the scan
outputs, before it stitches, and stops if any of them changed. With the
earlier walk it stops on exactly these pins::

   scan stitch moved 2 functional pins: {load_slew10210/A (u_south_live.generation\[35\]$_DFF_P_/QN
   -> u_ig_front.u_tag_alloc.quarantine\[40\]$_DFF_P_/QN)} {wire10213/A
   (u_eg_front.u_tag_alloc.age\[146\]$_DFF_P_/QN -> u_eg_front.g_class\[0\]...entry\[160\]$_DFF_P_/QN)}

With 75fb521 the partition's tree stage passes that check with the same
742 hold buffers (0.85%), the same slack and chains of 3,137 and 3,138
flops.

Sign-off's ``equiv`` and ``rtl`` were then run alone (``--only equiv,rtl``,
in a scratch folder) on the partition's tree-stage database taken as its
final database, once from 1eabfda and once from 75fb521. The routing and
ECO stages after it only insert and resize buffers and gates, so these
runs judge the stitching::

   1eabfda  FAIL  equiv  5 of 6 items passed: the same 6 registers as the whole run
   75fb521  PASS  equiv  6 of 6 items passed, 62 s
            PASS  rtl    6 of 6 items passed

The top's tree stage of 75fb521, built in a scratch folder on the 1eabfda
partition's views, passes the same check of functional drivers with the
same 1,074 hold buffers (2.68%), and sign-off's ``equiv`` on it passes
(6 of 6 items).

Figures of the 1eabfda partition
================================

The layout of 1eabfda is wrong in six registers, so none of its figures
is signed off. Its timing, area and power show what the new chains give,
since the two misplaced repair buffers changed nothing else. The power
figures of release 1.0 come from ``signoff run --only power`` on the
partition rebuilt from commit 5e33251 (``5_2_eco.odb`` 723dd72888a1, as
in the release run).

.. table:: Partition, release 1.0 against the layout of 1eabfda

   ==========================  ==============  ==============
   Figure                      Release 1.0     1eabfda
   ==========================  ==============  ==============
   hold cells                  8,874           2,626
   hold cells, share of area   9.33%           2.95%
   standard cell area          9,707.8 um2     9,071.5 um2
   placed cells                67,325          61,087
   setup at SS (sign-off)      +1.5 ps         +5.2 ps
   hold at SS / FF             +18.5 / +7.5    +24.8 / +9.4
   power                       53.66 mW        53.58 mW
   internal power              31.35 mW        31.31 mW
   switching power             4.58 mW         4.54 mW
   leakage power               0.734 mW        0.732 mW
   clock power                 6.42 mW         6.41 mW
   sequential power            8.94 mW         8.95 mW
   combinational power         1.81 mW         1.73 mW
   static drop                 0.57%           0.57%
   skew                        34.9 ps         34.5 ps
   ==========================  ==============  ==============

``runs/pictures/xdb_port_final_1eabfda.png`` is that layout's picture
(finish stage of the run of 1eabfda), with the five SRAMs, the cell
density and the pin edges.

The hold share falls well under the 4% target, and the cell area by
6.6%. Power falls by only 0.08 mW. The SRAMs' fixed 36.5 mW is most of
it, and the hold cells were delay cells of a few femtofarads whose scan
inputs toggle only with their flop's output.

Routed partition of 75fb521
===========================

In a scratch folder the partition of 75fb521 was routed from its tree
stage on eight threads (the Makefile pins six, so it is not the layout
that ``make`` builds). The routing stage's first hold pass inserted 1,914
buffers and the second found no shift path under 5 ps. Detailed routing
ended with 0 violations, and SS setup read -0.4 ps at global routing,
which the ECO stage would repair. The ECO, finish and sign-off were not
run on it::

   area report of 5_route.odb     hold buffers 2656, 2.99% of 9,074.0 um2
   signoff --only equiv           PASS  equiv  6 of 6 items passed, 65 s

Further draws
=============

``signoff run signoff/xdb_port.toml --only drc,mutants`` ran on the
layout of 1eabfda with ``--seed 2`` and ``--seed 3``, each with its own
``--out``. Both drew 45 of the partition's 225 DRC windows and found no
marker outside the rules that stock blocks break too (15,509 and 15,276
such markers). Where those windows lie was not extracted.

On the release layout (33d9465) ``--only drc`` ran again with ``--seed 2``
and ``--seed 3`` (1,355 s and 1,322 s, each with its own ``--out``). Both
passed: 45 windows each, no marker outside the rules that stock blocks
break too (15,553 and 15,266 such markers). ``runs/experiments/drc_windows.py``
names each drawn window by the centre of its M1 shapes and counts them::

   signoff/xdb_port: 45 windows
   seeds/port_drc_2: 45 windows
   seeds/port_drc_3: 45 windows
   signoff/xdb_port and seeds/port_drc_2: 10 shared
   signoff/xdb_port and seeds/port_drc_3: 12 shared
   seeds/port_drc_2 and seeds/port_drc_3: 8 shared
   together: 107 windows

So the three draws together checked 107 of the partition's 225 windows;
the other 118 were not checked by sign-off's DRC. The script stops on a
folder without window files (seen once on an empty folder).

.. table:: Mutant draws of the partition

   ======  ============  ===========  ===============================
   Draw    Caught        Control      Survivors
   ======  ============  ===========  ===============================
   seed 2  28 of 30      18 of 20     28, 30, 91 and 104
   seed 3  26 of 30 (2   20 of 20     1, 18, 19 and 22
           equivalent)
   ======  ============  ===========  ===============================

Both draws pass the specification's 85% and 70%. Survivors 91 and 104 are
resets held at 1 in control logic (``xdb_front.sv`` line 258,
``xdb_port.sv`` line 162), survivor 18 leaves the second stage of the
reset synchronizer without reset, and survivor 19 ties an SRAM address
bit. The bench is held at release 1.0's in this release, so they are
listed here and not answered by new tests.

The top's mutants were drawn the same way on the RTL of the release
(``signoff run signoff/xdb_bridge.toml --only mutants --seed N -j 4``,
each with its own ``--out``, 1,969 s and 1,997 s). The top's DRC windows
were not drawn again, since no top of release 1.1 was final when these
runs started.

.. table:: Mutant draws of the top

   ======  ==============  ==============  ===============================
   Draw    Caught          Control         Survivors
   ======  ==============  ==============  ===============================
   seed 2  26 of 30 (1     18 of 20 (2     0, 3, 20, 23; control 94, 102
           equivalent)     equivalent)
   seed 3  28 of 30 (1     16 of 20        0, 2; control 90, 93, 99, 108
           set aside)
   ======  ==============  ==============  ===============================

Both draws pass 85% and 70%. The survivors, listed and not answered by
new tests for the same reason:

* seed 2, 0: ``xdb_cfg_handshake.sv`` line 33, the value after
  ``armed <= 1'b0`` inverted;
* seed 2, 3: ``xdb_tag_alloc.sv`` line 177, ``!expired[i]`` inverted in
  the pending logic of port 2's ingress tag allocator;
* seed 2, 20: address bit 7 of port 0's egress ID map SRAM stuck at 1;
* seed 2, 23: bit 8 of one event counter of port 2 stuck at 0;
* seed 2, 94 and 102: ``xdb_tag_alloc.sv`` line 189, ``age[i] != 2'd3``
  stuck at 1 (ports 3 and 1);
* seed 3, 0: bit 26 of an event counter's cleared value stuck at 0;
* seed 3, 2: bit 70 of ``late0`` in port 2's north tag tracker inverted
  (``xdb_tag_live.sv`` line 100);
* seed 3, 90: one bit of the generation set decode stuck at 1
  (``xdb_tag_live.sv`` line 80);
* seed 3, 93: port 2's ``att_enable`` stuck at 1 (``xdb_ig_lookup.sv``
  line 144);
* seed 3, 99: the APB slave's ``held_write`` stuck at 1
  (``xdb_apb_slave.sv`` line 187);
* seed 3, 108: a queue reset stuck at 1 as the condition of the
  arbiter's ``turn`` reset (``xdb_order_arbiter.sv`` line 64).

The top's DRC draws and its tool rows tried again
=================================================

On the release layouts of 33d9465 (the release run's build folder),
``signoff`` 1.6d ran at the top with ``--only ir,drc`` and with ``--only
drc --seed 2`` and ``--seed 3``, each with its own ``--out``:

* ``ir``: 4.3576% on VDD and 3.9966% on VSS at ``u_port0``, as in the
  release run: the ``tool:`` rows stand.
* ``drc``: only M4.W.3 fails in each draw, 1,076 markers in the run's
  own windows, 1,144 in those of ``--seed 2`` and 350 in those of
  ``--seed 3``. Every one lies on an
  SRAM of a partition copy (``runs/experiments/drc_on_macros.py``, which
  places the partition's SRAM outlines in each copy; it reports 0 of
  1,864 V1.S.4 markers there, as a rule off the SRAMs should). The other
  markers are in the 17 rules that stock blocks break too.
* Windows (``runs/experiments/drc_windows.py``): each draw checks 203 of
  the top's 1,014 windows; the run's and ``--seed 2`` share 106, the run's and
  ``--seed 3`` 94, the two seeds 91, and the three together check 394.

H-tree after the release run
============================

The budgets miss above was traced after the release run, and two changes
of the top's tree stage (``flow/htree_bridge.tcl``) followed. Neither is
in a clean-checkout run yet, so release 1.1 stays the layouts of 33d9465.

Cause
-----

Sign-off's SS parasitics of the release top give the two H-tree branches
about the same 90 um of M6, over ``u_port1`` to ``u_port0``'s tap and over
``u_port2`` to ``u_port3``'s, but not the same load: 17.19 fF of wire on
the west branch and 9.91 fF on the east one (``report_net``). The wire
from the west branch buffer to ``u_port0``'s tap took 17.8 ps at SS and
17.3 ps at FF, against 9.4 ps to ``u_port3``'s. The tree stage had seen
the two branches equal on global routes (taps at 200.9 and 200.5 ps), so
the routed ``u_port0`` tap came late at both corners. Its other taps were
balanced at SS by sizing and delay cells, whose delay shrinks at FF while
a wire's does not, which widens the gap at FF.

Double spacing (commit 02ce127)
-------------------------------

The trunk and the three branch nets get a rule of double spacing at the
layers' own width (M6 and M7 allow no width between 32 and 160 nm). The
top was rebuilt from its tree stage onward at 02ce127 in a scratch
folder, on the release run's partition and on the top's placement of
33d9465, with the flow's thread counts; it is not a clean checkout.

.. table:: H-tree taps of the routed top, the ECO stage's extraction (ps)

   ==========================  ==========  ==========  ==========  ==========
   Tap                         33d9465 SS  02ce127 SS  33d9465 FF  02ce127 FF
   ==========================  ==========  ==========  ==========  ==========
   ``u_port0``                 182.5       172.8       109.8       101.8
   ``u_port1``                 172.0       170.4       96.7        96.1
   ``u_port2``                 175.1       175.7       96.8        97.1
   ``u_port3``                 169.9       167.5       99.6        97.2
   spine (628 sinks)           174.7       175.6       97.6        98.2
   spine (2,324 sinks)         174.8       175.2       97.7        98.0
   spread                      12.6        8.2         13.1        5.7
   west branch wire            17.19 fF    10.83 fF
   east branch wire            9.91 fF     9.06 fF
   ==========================  ==========  ==========  ==========  ==========

The routing stage ended with 0 markers (5,039 s) and the ECO with 9 cells
and 0 markers (4,381 s; setup +15.9 ps at SS, hold +7.8 ps at FF with the
flow's extraction). On those layouts:

* ``signoff run`` at the top (``signoff`` 1.6d, ``-j 10``, without
  ``--record``): SIGNOFF OPEN with 27 checks passed and only its two
  ``tool:`` rows open, at the same figures as the release (4.3576% and
  3.9966%; 1,076 M4.W.3 markers). Setup +15.9 ps at SS (release +3.7 ps),
  hold +20.6 ps at SS and +9.4 ps at FF, 217.0 mW, cell area
  2,891.2 um2;
* ``make budgets``: **fails** by 0.1 ps, where 33d9465 failed by 5.9::

     BUDGETS FAIL func hold s_ in u_port0: earliest arrival -5.1 ps against the planned -5.0 ps (u_port0/hold11752/A)
     BUDGETS FAIL func hold n_ in u_port0: earliest arrival -5.1 ps against the planned -5.0 ps (u_port0/hold12154/A)

  ``u_port2``'s inputs are at -2.7 and -2.8 ps, the other copies at -1.1
  to +0.2 ps, and the least setup margin is 19.4 ps (``s_`` outputs of
  ``u_port2``);
* ``make flat-timing``: func SS +15.9 / +20.6 ps, TT +155.6 / +16.3, FF
  +220.7 / +7.7; scan SS +5,135.0 / +20.6, TT +5,396.6 / +16.3, FF
  +5,542.4 / +7.7 (setup / hold), every run FLAT PASS;
* ``make clock-report``: tap spread 9.4 / 5.1 / 5.9 ps at SS / TT / FF
  (release 12.7 / 12.8 / 13.8), skew 68.6 / 56.8 / 55.2 ps, insertion
  513.8 / 376.9 / 303.1 ps, every corner CLOCK PASS;
* ``make area-report``: hold cells 2.99% (partition) and 1.63% (top),
  AREA PASS;
* ``make scan-shift-bridge``: SCAN PASS, 18 chains, with the same chain
  files as 33d9465.

The top's own cells, the partition and sign-off's other figures were not
compared line by line with the release run beyond these.

Balance at SS and FF (commit a630bc2)
--------------------------------------

At the tree stage of 02ce127, global-route estimates at FF already put
``u_port0``'s tap 6.1 and 6.2 ps after the two spine taps, while the
taps were balanced at SS (spread 6.0 ps). A partition tap hangs below the
branch wire, which changes little between the corners, and a spine
tap's path is mostly cells. The tap balance now reads each tap at SS and
at FF, takes the latest tap of each corner as the goal, judges each
choice by the larger of its two misses, and tries each delay cell with
the tap at each size. The first two columns below are read from the
finished tree-stage database of 02ce127 with its global routes made
again (``report_arrival`` at each corner), the last two from the new
stage's own log at the end of its balance:

.. table:: Tap balance at the tree stage, global-route estimates (ps)

   ==========================  ===========  ===========  ===========  ===========
   Tap                         SS only, SS  SS only, FF  Both, SS     Both, FF
   ==========================  ===========  ===========  ===========  ===========
   ``u_port0``                 200.8        116.6        200.6        116.5
   ``u_port1``                 198.8        110.9        206.6        114.6
   ``u_port2``                 204.8        112.7        205.1        112.9
   ``u_port3``                 199.1        115.0        199.1        114.9
   spine (628 sinks)           199.2        110.5        200.3        111.3
   spine (2,324 sinks)         199.1        110.4        206.1        112.7
   spread                      6.0          6.2          7.6          5.2
   ==========================  ===========  ===========  ===========  ===========

The stage's hold cells fell from 646 to 622 (1.57%), its setup slack
after repair rose from +1.5 to +9.0 ps, the chain files stayed the same,
and the stage took 1,531 s against 566, for the 20 choices that each
delayed tap now tries.

Its routing stage then ran in a scratch folder in the same way as for
02ce127 (5,297 s, 0 markers). The ECO stage's extraction of that routed
top gives, against 02ce127's routed top:

.. table:: H-tree taps of the routed top, a630bc2 against 02ce127 (ps)

   ==========================  ==========  ==========  ==========  ==========
   Tap                         02ce127 SS  a630bc2 SS  02ce127 FF  a630bc2 FF
   ==========================  ==========  ==========  ==========  ==========
   ``u_port0``                 172.8       165.7       101.8       98.0
   ``u_port1``                 170.4       171.2       96.1        96.1
   ``u_port2``                 175.7       169.2       97.1        94.0
   ``u_port3``                 167.5       161.1       97.2        94.1
   spine (628 sinks)           175.6       169.9       98.2        95.8
   spine (2,324 sinks)         175.2       176.1       98.0        97.5
   spread                      8.2         15.0        5.7         4.0
   ==========================  ==========  ==========  ==========  ==========

At FF ``u_port0``'s tap now comes 0.5 ps after the larger spine tap (3.6
ps at 02ce127), which is what its input hold budget needs; at SS the
spread grew from 8.2 to 15.0 ps, because the partition taps came out 5
to 8 ps earlier against the spine taps than the tree stage's estimates
gave. The change thus trades SS spread for FF spread.

Budgets of the routed top before its ECO
----------------------------------------

To judge the two routed tops on the figure that failed, before their
ECO, the flat sessions of ``make budgets`` were run on each routed
database (``5_route.odb``) with the ECO stage's extraction of it
(``runs/experiments/routed_taps.tcl``) and a netlist without tap cells
(``runs/experiments/routed_netlist.tcl``); the partition's netlist,
SPEF and own sessions were those of the release run. For 02ce127 only
the FF sessions ran, to compare the estimate with its sign-off figure:

.. table:: Earliest input arrival at FF, ``s_`` / ``n_`` inputs (ps, planned -5.0)

   ==========  ==================  ==================  ==================
   Copy        02ce127, estimate   02ce127, sign-off   a630bc2, estimate
   ==========  ==================  ==================  ==================
   ``u_port0`` -5.5 / -5.5         -5.1 / -5.1         -3.3 / -3.3
   ``u_port1`` -0.3 / -0.2         +0.2 / +0.2         -2.8 / -2.8
   ``u_port2`` -2.8 / -2.8         -2.7 / -2.8         -1.3 / -1.3
   ``u_port3`` -1.1 / -1.1         -1.1 / -1.1         +0.3 / +0.3
   ==========  ==================  ==================  ==================

On 02ce127 the estimate reads 0.4 to 0.5 ps worse than sign-off at
``u_port0`` and ``u_port1``.
On a630bc2 every group of the four copies keeps its budget (``BUDGETS
PASS: 36 port groups``, all four sessions): the least hold margin is
1.7 ps (``u_port0``'s ``s_`` and ``n_`` inputs) and the least setup
margin 20.0 ps (``s_`` outputs of ``u_port1``), against 19.4 ps on
02ce127's sign-off. The SS spread of 15.0 ps stays inside the 20 ps
limit, so a630bc2 is the flow of the next release run.

Sign-off of a630bc2 (scratch)
-----------------------------

The routed top of a630bc2 then ran its ECO and finish stages in the same
scratch folder (4,511 s together; the ECO resized two cells for slew,
inserted three buffers and took the one setup miss, -12.5 ps at an
event-counter clock gate's enable, to +5.6 ps with one Vt swap; 0
markers), beside the release run's partition. On those layouts:

* ``signoff run`` at the top (``signoff`` 1.6d, ``-j 7``, without
  ``--record``, 6,741 s on a shared machine): SIGNOFF OPEN with 27
  checks passed and only its two ``tool:`` rows open, at the same
  figures as the release (4.3576% and 3.9966%; 1,076 M4.W.3 markers).
  Setup +5.9 ps at SS (worst path: the core reset synchronizer's second
  stage to the enable of ``u_spine.g_port[2].u_event_counters``' clock
  gate 13), hold +21.0 ps at SS and +10.4 ps at FF, 217.0 mW, cell area
  2,888.5 um2;
* ``make budgets``: **passes** (``BUDGETS PASS: 36 port groups over 4
  copies``). ``u_port0``'s ``s_`` and ``n_`` inputs are at -3.3 ps
  against -5.0 ps, the figure of the estimate above; the least hold
  margin is 1.7 ps there and the least setup margin 20.0 ps (``s_``
  outputs of ``u_port1``);
* ``make flat-timing``: func SS +5.9 / +21.0 ps, TT +158.0 / +17.7, FF
  +229.3 / +7.7; scan SS +5,144.9 / +21.0, TT +5,403.2 / +17.7, FF
  +5,547.7 / +7.7 (setup / hold), every run FLAT PASS;
* ``make clock-report``: tap spread 15.3 / 7.9 / 4.7 ps at SS / TT / FF,
  skew 62.8 / 55.8 / 54.2 ps, insertion 507.9 / 373.4 / 299.1 ps, every
  corner CLOCK PASS;
* ``make area-report``: hold cells 2.99% (partition) and 1.57% (top, 622
  cells), AREA PASS.

The top's setup margin at SS fell from +15.9 ps on 02ce127 to +5.9 ps,
on a path inside the spine. The two spine taps, 0.4 ps apart at SS on
02ce127's routed top, are 6.2 ps apart on a630bc2's (table above), and
this path runs from one to the other: sign-off's SS report launches it
below ``htree_tap_spine0`` (169.6 ps at the tap's output, late) and
captures it below ``htree_tap_spine1`` (151.5 ps, early).


Clean-checkout run of bec429f
-----------------------------

``make signoff`` was started at 14:15 UTC on 2026-12-26 in a clean
checkout of commit bec429f (the flow of a630bc2) with an empty build
folder. Up to the top's sign-off it gave:

.. table:: Stage times of the run of bec429f (s)

   ==================  ===============  ============
   Stage               ``xdb_port``     ``xdb_bridge``
   ==================  ===============  ============
   synthesis           103              28
   floorplan           11               11
   power grid          69               63
   placement           374              392
   mirror              4                3
   clock tree          245              1,397
   mirror              4                --
   routing             3,064            5,003
   ECO                 2,907            5,358
   finish              55               39
   views (SS/TT/FF)    129 / 104 / 100  --
   ==================  ===============  ============

The scratch builds, the DRC draws and the hand-started scan simulations
shared the machine, so these are the times of a shared machine.

* The partition's databases are byte for byte those of the release run
  of 33d9465 through its finish stage (``4_cts.odb`` f0210d659e91,
  ``5_route.odb`` 1f7998886917, ``6_final.odb`` fac7bc16ea7c) and its
  three timing views; only the GDS stream differs. Its sign-off (with
  ``--record``) ended SIGNOFF PASS with 27 checks passed, setup +17.2 ps
  at SS, hold +6.0 ps at FF, 53.60 mW, as in the release run. ``make
  scan-shift-port``, started by hand: SCAN PASS, 4 chains.
* The top's databases are byte for byte those of the scratch build of
  a630bc2 above, from placement (``3_place.odb`` 700545f8f309, the
  release run's) through the tree stage (15f07d53f8fa), routing
  (70dd282f8373), ECO (9bfdeb11b918) and finish (``6_final.odb``
  2677a01f46ca). Its sign-off, and so every figure of the scratch
  sign-off, budgets, flat, clock and area runs above, is of the same
  layout.

The top's sign-off with ``--record`` and the own checks of ``make
signoff`` were still running when this record was written; their
verdict, the run's status, ``runs/signoff.csv``, ``make budgets`` and
``make handoff`` of these layouts are not yet in this record.

The top's DRC draws on the new layout
-------------------------------------

``signoff`` 1.6d ran ``--only drc --seed 2`` and ``--seed 3`` (``-j 3``
each, own ``--out``) on the scratch build's finished top, which is the
layout of the run above. The scratch sign-off's own draw gave 1,076
M4.W.3 markers and ``--seed 2`` gave 1,144 (7,554 s), each on an SRAM
of a partition copy (``runs/experiments/drc_on_macros.py``), and
``--seed 3`` gave 350 (8,053 s), all on SRAMs as well: the same counts as
on 33d9465, and no other rule fails. The draws took the same windows as
on 33d9465 (``runs/experiments/drc_windows.py``): 203 each, 106 shared
by the run's and ``--seed 2``, 94 by the run's and ``--seed 3``, 91 by
the two seeds, 394 of the top's 1,014 together. The mutant draws were
not repeated, since the RTL and the bench are those of 33d9465's draws.


Not done
========

* ``make budgets`` fails on the release layouts (Budgets above), and by
  0.1 ps on the scratch build of 02ce127 (H-tree after the release run).
  The balance at SS and FF (a630bc2) was judged at the tree stage and on
  the routed top before its ECO, where it widens the SS tap spread to
  15.0 ps and the flat budget sessions pass (-3.3 ps at ``u_port0``);
  no layout of it has been signed off, and no clean checkout of either
  commit has been built.
* The top's chains 16 and 17 stay 2,948 and 191 flops long. Chain 17 holds
  every ``pclk`` register, so the two can only be balanced by a chain that
  mixes clocks, which this release's rule forbids (and which would need a
  lock-up latch). The partitions' chains (3,137 and 3,138 flops) are the
  longest, so the top's chains add no shift cycles.
* The partition's and the top's surviving mutants of the extra draws are
  listed and not answered by new tests, since ``tb/`` is held at the
  locked bench.
