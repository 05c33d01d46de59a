===============================
First whole sign-off of the top
===============================

``xdb_bridge`` from RTL commit a6a2150, routed against the partition of
``partition_rebuild.rst`` (flow of commit efb0f90, four threads), then
``signoff run signoff/xdb_bridge.toml`` with every check but mutants, which
passed at the top earlier (28 of 30, 19 of 20 in control logic). The
partition's views of that run were written without wire parasitics, which
was found in this run and is described below.

.. table:: Stage run times

   ========  ======  =====  =====  =====  ======  ======  ========
   Stage     synth   fp     pdn    place  cts     route   finish
   ========  ======  =====  =====  =====  ======  ======  ========
   seconds   13      6      34     204    233     3,936   27
   ========  ======  =====  =====  =====  ======  ======  ========

Detailed routing ended with 0 markers. After repair at global routing the
flow read +32.1 ps of setup at SS and +5.7 ps of hold at FF. Sign-off
passed 20 checks, among them lvs, equiv, rtl, routing, clocks, sdc,
constrained, exceptions, power, coverage and bench. It failed seven::

   fail unlisted/func: 1275 crossings with no [[crossing]] entry
   fail reset/rst_n: rst_n reaches u_port0.rst_n, which is no flip-flop
   fail slew/func/SS: 18 pins over; worst _17745_/Y 0.4581 ns (at most 0.32)
   fail setup/scan/SS: -0.21275 ns, scan_en to u_spine.held_word[6]$_DFF_P_/SE
   fail synth/test=workload,seed=1: xdb_tag_alloc.sv:211: Assertion failed
   fail drop/VDD: 4.3706 % (at most 0.8), 30.6 mV at u_port0 (43.344, 125.304)
   fail rule/M4.S.1: 1498 of 'Min. vertical spacing between M4 : 24nm'

and levels, since the partition has not passed.

Causes and fixes
================

The crossings are the configuration handshake of the spine and the
partitions' reset pins. The handshake's request, acknowledge and core-up
levels are listed as synchronizers, the held APB fields and read data as
qualified words, and the partitions' reset pins as their own sign-off's
crossings. A ``--only crossings`` run with those entries passed on the same
layout.

The scan setup miss is scan_en, timed against clk, reaching the APB chain's
flip-flops under the 1 ns bound for clk to pclk crossings. In scan the
tester runs clk at 10 ns, so the bound now follows the clk period. The
slew misses are long spine wires that were only repaired on placement
estimates; the route stage now runs ``repair_design`` on the global routes.

The gate-level runs failed at the first clock edge on an invariant check
inside the partition RTL, which the top simulates as the partition's model.
From a random power-up state the reset synchronizers read released until
the first edge, because the bench held both resets low from time zero
without an edge. The bench now asserts both resets with an edge before the
clocks start.

The drop of 4.37% is the node at each partition's centre, where the
analysis loads the partition's whole 53.8 mW. Every other node drops
3.97 mV (0.57%) on VDD and 2.22 mV (0.32%) on VSS. ``make ir-top`` judges
those nodes and stands in for the check, which stays pending with a
``tool:`` reason.

The M4 spacing markers are 0.104 um long, at M4 pin-access patches of
spine flip-flops in the windows that the deck sampled. The partitions,
routed by the same router on the same layers, have none. The cause has
not been found.

Clock figures from the flat run
===============================

``make clock-report`` on the final netlists and sign-off parasitics of
both levels, SS::

   tap spread (10 taps)                9.0       20.0
   skew (53156 flops)                151.0      100.0
   insertion delay                   521.2      600.0
   earliest flop u_spine.counts[1054]$_DFF_P_/CLK 370.2 ps
   latest flop   u_port1/u_eg_front...g_entry[1].entry[82]$_DFF_P_/CLK 521.2 ps

The spine tree was padded to the partition's insertion as its Liberty view
gave it (188 to 248 ps). The partition's registers arrive about 100 ps
later than that in flat timing, because ``flow/abstract.tcl`` extracted
the parasitics but never passed them to the timer, so every view had no
wire load. The views now read the extraction through a SPEF, and the SS
session also writes the registers' arrivals, to whose mean the spine is
padded. The clock report's annotation count also listed 396 drivers of
unused SRAM outputs and buffers without loads; such drivers are now
counted apart.

Rebuilt top, through detailed routing
=====================================

The top was placed and routed again with the fixes above, against the
partition of ``partition_grid.rst`` and its new views (flow of commit
3d041f8, six threads on a shared machine). Tree stage 356 s, route stage
3,130 s, 0 markers. The route stage's figures, on global routes::

   Global route, repaired
     SS  setup WNS      5.0 ps  TNS        0.0 ps   hold WNS      6.2 ps
     FF  setup WNS    231.3 ps  TNS        0.0 ps   hold WNS      5.0 ps
   tap spread                        2.3
   spine registers                 464.0 to 539.0

The partition's registers lie 266 to 312 ps below their taps at about
202 ps, so the spine now falls among them, against 370 ps for the earliest
spine register and 521 ps for the latest partition register on the first
top. Hold buffers took 7.7% of the cell area at the tree stage.

.. image:: pictures/xdb_bridge_route_rebuilt.png
   :width: 400

What was not run
================

The rebuilt top has not been through the ECO stage, the finish stage or
sign-off, and the flat runs were made on the first top only. Mutants were
left out of the first top's sign-off run.
