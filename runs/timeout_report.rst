=============================================
Report header of a lone timeout (bench case)
=============================================

The fault
=========

In ``rtl/xdb_report.sv`` the ingress-timeout branch of the error report
loads ``err_hdr`` with ``{56'd0, ingress_timeout_tag}`` (line 90). With that
assignment removed, the report register keeps the header it held in the
cycle before, and ``err_hdr`` at the ports of ``xdb_port`` is wrong for an
ingress timeout whenever that header differs from the timed-out tag. The
egress branch (line 93) has the same form.

On the bench of commit c5b8d6b with line 90 removed, sign-off's ``bench``
check of ``xdb_port`` (``--only bench``, the eleven runs of
``designs/xdb_port.json``) passed 14 of 14 items. The RTL is unchanged by
this record; the faults were applied to scratch copies only.

Why the bench missed it
=======================

This is read from ``tb/xdb_bridge_tb.sv`` as it stood at c5b8d6b. The
error report reaches the top's pins only through the spine's first-error
capture (ERRST, ERRH0, ERRH1), and the bench compares the capture with
every report that its model noted within 16 cycles of the port's first
one, or with any report at all in the ``timeouts`` run. In every directed
case whose first capture is a timeout, tag 0 of generation 0 times out
first (``two_timeouts``) or together with the other tags of the stream
(``tag_rounds``, ``pending_race``, the late rounds of ``tag_sweep``). The
report of tag 0 of generation 0 has the header 0, which is also what the
register holds after a cycle without a report, so the fault left every
capture as the bench expected it. The partition bench
(``tb/xdb_port_tb.sv``) sends posted headers only and checks the rule for
``err_valid`` at 0, with no read and so no timeout.

The added case
==============

Commit 31e09ba adds the directed case ``timeout_report`` to the ``tags``
run (``report_timeouts``, ``report_round``). For each direction in turn,
every port launches reads on tags 0 to k of that stream, answers all but
tag k well inside three periods of 128 cycles, and leaves tag k to time
out. Tag k's timeout is then the port's only error, and the case requires
that the model expects exactly that one capture (code 9 of the direction,
ERRH0 0, ERRH1 ``{generation, tag}``) before the capture is read and
compared. A second round takes tag k again in the other generation, and
the late completions of both rounds then free it. k is ``8'h55`` or
``8'h2A`` by port and direction, so that on each port the two directions
set every tag bit to 0 and to 1, and the two rounds set the generation bit
both ways. Nothing else in the bench changed.

Measured
========

Scratch builds of the bench with the build command that sign-off's
``bench`` check logged (Verilator 5.046), ``+test=tags +seed=3``:

.. table:: Tags run with the added case

   ==============================================  ==========================================================================================
   RTL                                             Result
   ==============================================  ==========================================================================================
   as committed                                    BENCH PASS, 92 us simulated (74 us before the case)
   line 90 removed (ingress timeout header)        BENCH FAIL cycle 27963: port 0 error capture 80000009 00000000 00000000, expected 80000009 00000000 00000055
   line 93 removed (egress timeout header)         BENCH FAIL cycle 36930: port 0 error capture 80000019 00000000 00000000, expected 80000019 00000000 0000002a
   ==============================================  ==========================================================================================

``.ci/run`` on a clean clone of 31e09ba with an empty ``HOME`` ended with
status 0 in 28 min 22 s. In it sign-off's ``design`` and ``bench`` pass at
both levels with the eleven runs; the top's coverage is 770 of 772 lines
and 227 of 228 branches, and its mutant draw catches 30 of 30 and 19 of 20
in control (the survivor is the one listed in the README). Sign-off's
``rtl_simulation_s`` reads 26.3 s (top) and 24.9 s (partition) for all
runs together, with the rest of CI running beside them, against the
bench's 40 s bound.

Sign-off's ``bench`` check of ``xdb_port`` (``--only bench -j 4``, each
with its own ``--out``) on scratch copies of 31e09ba with one fault each
ended SIGNOFF FAIL, 13 of 14 items passed, the ``tags`` run failing with
the lines in the table above: 656 s with line 90 removed, 680 s with line
93 removed. The other ten runs passed with either fault.

Sign-off's ``gatesim`` of ``xdb_port`` with the bench of 31e09ba, on the
partition built by that CI run (``--only gatesim -D stage=4_cts -j 6``):
PASS, 22 of 22 items in 1,768 s. Every run, ``tags`` included, passed from
three random starts and from all ones on the synthesized netlist and on
the netlist after the clock-tree stage (scan chains stitched), with the
partition netlists in all four places of the top's RTL. This is not the
final netlist.

Not run
=======

- The full sign-off of both levels was not run with this bench, nor
  ``gatesim`` on the final netlists or at the top. The layouts of db12937
  and their ``gatesim`` results are from the bench of commit 54d6e7b, and
  the layouts are not on the machine that ran this record (a clean build
  takes about seven hours).
- ``NUM_WINDOWS`` other than 4. Sign-off's benches cannot override a
  parameter, and the block is built at 4. In a scratch copy with
  ``xdb_pkg::NUM_WINDOWS`` set to 16 the ``tags`` run stops at cycle 4545,
  with and without the fault, on the bench's own check "bench reads an
  entry it never wrote: ATT port 0 entry 16": the bench's base
  configuration writes the address translation entries of the split at
  four windows only. So no bench run exists at 8 or 16 windows.
  ``xdb_report`` has no parameter and none of its inputs is sized by
  ``NUM_WINDOWS``, so the fault and the case are the same at 4 windows.
