===========
Release 1.0
===========

Release 1.0 is the layouts of commit 639e09b with the documents of commit
5e33251. Its layouts, sign-off verdicts, own checks, budgets and hand-off
views come from one run of ``make signoff``, ``make
budgets`` and ``make handoff`` in a clean checkout of commit 639e09b, with
an empty build folder, on 2026-12-25. The commits after 639e09b change
documents, run records, the reasons of the pending list, the recorded
sign-off figures (``runs/signoff.csv``) and the source of ``ir-top``'s
partition power (read from the partition's report, the same 53.7 mW). No
input of either layout changed, so that run stands as the release run.

Run
===

``make signoff`` built the partition, then signed it off beside the top's
build, then signed off the top and ran every own check. The stages took the
times below (seconds, from ``build/<level>/reports/runtimes.txt``).

.. table:: Stage times of the release run (s)

   ==================  ==========  ============
   Stage               xdb_port    xdb_bridge
   ==================  ==========  ============
   synthesis           46          13
   floorplan           6           6
   power grid          36          31
   placement           181         169
   mirroring           2           1
   clock tree          127         283
   mirroring           3           none
   routing             1,812       3,467
   ECO                 1,389       1,819
   finish              23          24
   timing views        59, 57, 60  none
   sign-off            2,333       3,183, 2,656
   ==================  ==========  ============

The partition's sign-off ran beside the top's build, from 07:16 to 07:55
UTC. Both levels were built and signed off once between 06:11 and 09:49
UTC, with the machine shared by a second build of the partition through its
ECO stage (``runs/closure.rst``). The top's sign-off ran twice (below).

The partition's routing came out 22.8 ps short of setup at SS on five
endpoints behind ``n_eg_hdr`` inputs, because those paths carry two hold
buffers each and the
rebuilt budget gives them 50 ps less inside. The ECO swapped five cells to
SLVT and routed every signal wire again::

   Routed
     SS  setup WNS    -22.8 ps  TNS      -57.7 ps   hold WNS     16.3 ps
     FF  setup WNS    146.9 ps  TNS        0.0 ps   hold WNS      8.3 ps
   Repair: 11 cells new or resized, 67892 nets routed again
   After ECO
     SS  setup WNS      0.6 ps  TNS        0.0 ps   hold WNS     16.4 ps
     FF  setup WNS    159.1 ps  TNS        0.0 ps   hold WNS      8.3 ps

The top's ECO repaired hold from -4.9 ps to +5.9 ps at SS::

   Routed
     SS  setup WNS     43.2 ps  TNS        0.0 ps   hold WNS     -4.9 ps
     FF  setup WNS    233.2 ps  TNS        0.0 ps   hold WNS      3.6 ps
   Repair: 28 cells new or resized, 26964 nets routed again
   After ECO
     SS  setup WNS     40.9 ps  TNS        0.0 ps   hold WNS      5.9 ps
     FF  setup WNS    233.3 ps  TNS        0.0 ps   hold WNS      6.3 ps

Verdicts
========

The partition's run passed every check that applies::

   SIGNOFF PASS xdb_port: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The release checkout has no specification lock beside it, so its runs
read ``lock`` as N/A. The lock was judged from the project's own checkout
of commit e5ec7e1, whose limits files equal those of 639e09b, and passed
at both levels (2 of 2 items each). The outline goals passed in the whole
runs (``goals``: die 20,034 um2 against 20,035, and 96,881 um2 against
96,882).

The top's first whole run failed on its ``record`` check alone, besides
its two ``tool:`` rows::

   fail setup_slack_ns: 0.040877, recorded as 0.011228 (within 0.02)
   SIGNOFF FAIL xdb_bridge (not signed off): 26 passed; failed: record;
   open: ir, drc

The recorded figures were those of the earlier layout. They were recorded
again from the release layout (``signoff run ... --only
placement,routing,slack,power --record``, 677 s), and the top's whole run
was repeated on the same layouts with ``-j 10``:

::

   SIGNOFF OPEN xdb_bridge (not signed off): 27 passed; open: ir, drc;
   not applicable: lock, frozen, antenna, rebuilt, faults

   fail drop/VDD: 4.363 % (at most 0.8), 30.5 mV at u_port0 (43.344, 125.304)
   fail drop/VSS: 4.0016 % (at most 0.8), 28 mV at u_port0 (43.152, 125.304)
   fail rule/M4.W.3: 1076 of 'M4 vertical width may not be an even integer
        multiple of its minimum width'

The repeated run took 2,656 s. It wrote to a folder of its own, because
the own checks were still reading the first run's, and its netlist is the
same file as the first run's. It then took the first run's place as
``build/signoff/xdb_bridge``, from which ``make handoff`` reads the top's
verdict, netlist and parasitics. The open checks are the
two ``tool:`` rows of ``signoff/pending``, whose evidence is in
``runs/closure.rst``.

.. table:: Sign-off figures of the release run, signoff 1.6d

   ===========================  ==============  ==============
   Figure                       xdb_port        xdb_bridge
   ===========================  ==============  ==============
   setup slack, SS              +1.5 ps         +40.9 ps
   setup slack, TT              +99.4 ps        +174.2 ps
   setup slack, FF              +157.1 ps       +231.3 ps
   hold slack, SS               +18.5 ps        +5.9 ps
   hold slack, TT               +14.4 ps        +7.8 ps
   hold slack, FF               +7.5 ps         +6.3 ps
   clock skew                   34.9 ps         41.9 ps
   power                        53.7 mW         217.3 mW
   IR drop, worst rail          0.57%           4.36% (tool row)
   cell area                    9,707.8 um2     2,985.2 um2
   logic cells                  51,293          17,144
   utilisation                  59.7%           86.7%
   coverage, lines/branches     99.7% / 99.4%   99.7% / 99.6%
   mutants, all/control         100% / 100%     100% / 100%
   drc markers judged           0               1,076 (tool row)
   router violations            0               0
   ===========================  ==============  ==============

Flat timing and clock
=====================

The flat runs (``make flat-timing``, ``make clock-report``) link both
levels' final netlists with sign-off's parasitics of every partition copy
and of the top, with propagated clocks.

.. table:: Flat timing of the release layouts

   ====  ======  ==============  ===========
   Mode  Corner  Setup WNS       Hold WNS
   ====  ======  ==============  ===========
   func  SS      +16.5 ps        +5.9 ps
   func  TT      +170.6 ps       +7.8 ps
   func  FF      +234.7 ps       +6.3 ps
   scan  SS      +5,253.9 ps     +5.9 ps
   scan  TT      +5,475.8 ps     +7.8 ps
   scan  FF      +5,598.2 ps     +6.3 ps
   ====  ======  ==============  ===========

.. table:: Core clock, flat

   ======  ===========  =========  ===========
   Corner  Tap spread   Skew       Insertion
   ======  ===========  =========  ===========
   SS      9.8 ps       70.2 ps    509.6 ps
   TT      4.5 ps       61.6 ps    374.5 ps
   FF      4.1 ps       57.0 ps    300.2 ps
   ======  ===========  =========  ===========

The partition's own setup slack at SS is +1.5 ps, and the flat run gives
+16.5 ps, because the top delivers its inputs earlier than the budgets
that the partition is built to.

Own checks
==========

Every own check passed. ``make signoff`` ran them one after the other
after the top's first run; the flat timing, clock, area, drop and nested
DRC checks were also run side by side in a folder of their own
(``CHECKS=build/checks_par``, 1,511 s) while the scan simulation of the
top ran, and those are the figures given here. That run gave ``ir-top``
the partition's 53.7 mW of the release run, which ``mk/checks.mk`` now
reads from the partition's report (commit b55a881); ``make signoff`` of
639e09b used 53.5 mW.

::

   XSTATE PASS: 689 checks, no control output unknown after reset
   SCAN PASS: 4 chains shifted 128 bits each after their lengths
   SCAN PASS: 18 chains shifted 128 bits each after their lengths
   AREA PASS: xdb_port hold 9.33%, SLVT 0.04%
   AREA PASS: xdb_bridge hold 4.70%, SLVT 0.03%
   VDD  worst 4.00 mV (0.57%, limit 0.80%) at FILLER_467_5431 (293.8680, 126.6300)
   VDD  partition nodes, not judged: 30.57 mV
   VSS  worst 2.04 mV (0.29%, limit 0.80%) at FILLER_461_1599 (86.9400, 125.2800)
   VSS  partition nodes, not judged: 28.03 mV
   IR PASS
   NESTED PASS: 1076 M4.W.3 markers, all inside the 20 SRAM footprints of the xdb_port instances

``make test-budgets`` rejected its bad case in the release checkout::

   BUDGETS FAIL func setup evt_ out u_port0: outside delay 199.9 ps against the planned 150.0 ps (u_port0/output9837/Y)
   budgets: rejected its bad case as it must

Budgets
=======

``make budgets BUDGET_LAYOUTS="commit 639e09b"`` passed in 381 s::

   BUDGETS PASS: 36 port groups over 4 copies within their planned budgets

The table is ``doc/budgets_table.rst``, and the specification (Partition
budgets) compares it with the first plan. The least margins are 1.3 ps on
the inputs' hold minimum and 18.6 ps on setup.

Hand-off views
==============

``make handoff`` built the 25 views from the release layouts in 240 s and
checked them against the sign-off reports::

   xdb_port.lef: 907 signal pins, VDD and VSS with 30 M5 shapes, obstructions M1 to M5
   xdb_bridge.lef: 3051 signal pins, VDD and VSS with 72 M7 shapes, obstructions M1 to M7
   HANDOFF PASS: 25 views, build/handoff/MANIFEST written

Its first attempt read the top's first sign-off report and stopped on its
FAIL verdict (``HANDOFF FAIL xdb_bridge: sign-off verdict FAIL``), before
the repeated run's folder took that place. ``make test-handoff`` rejected
its bad case.

.. table:: Hand-off views of the release (bytes)

   =========================  ============  ============
   View                       xdb_port      xdb_bridge
   =========================  ============  ============
   GDS                        102,811,360   169,502,322
   LEF                        140,500       476,160
   Liberty slow               737,759       2,453,644
   Liberty typical            736,113       2,449,177
   Liberty fast               735,189       2,447,643
   netlist                    8,391,159     2,799,501
   SPEF, each of SS, TT, FF   111,466,392   54,303,479
   SDC func, scan, shared     235, 229,     231, 225,
                              4,839         6,335
   =========================  ============  ============

``sdc.tcl`` (7,067 bytes) and ``MANIFEST`` complete the 25 files.

.. table:: Clock-to-output at 3 fF, worst output

   ============  =====  =========  ============  =========
   Level         Clock  SS (ps)    TT (ps)       FF (ps)
   ============  =====  =========  ============  =========
   xdb_port      clk    566.2      413.8         334.1
   xdb_bridge    clk    859.4      665.9         552.9
   xdb_bridge    pclk   278.4      197.8         153.0
   ============  =====  =========  ============  =========

Not run
=======

* ``make signoff`` itself ended with an error (make status 2), because the
  top's first run failed on its ``record`` check. Its own checks, run one
  after the other after that run, all passed with the same figures as the
  side-by-side run, except that its ``ir-top`` took the partition at
  53.5 mW (3.98 mV, 0.57% on VDD).
* The release checkout has no lock beside it, so ``lock`` is N/A in both
  runs. It was judged separately and passed (Verdicts).
* Sign-off's drc checks a sample of 10 um windows: 45 of the partition's
  225 and 203 of the top's 1,014.
* ``make budgets`` does not run TT and does not rebuild hold at SS.
* The finish stage and the top were built once, so their repeatability was
  not checked.
* ``make model``, ``make test-checks`` and the CI command were not run on
  this commit's build.
