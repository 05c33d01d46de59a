============================
Kouvola-XDB design review
============================

.. sectnum::

The plan was reviewed twice before design work by reviewers who had only the
statement of work and the plan, and the plan of release 1.2 once before work
on it began. Each finding below was shown with a failing
case. The table gives the fix and the bench run (``+test=NAME`` of
``xdb_bridge_tb``) or flow run that covers it.

First review
============

The first review found seven faults.

.. table:: First review

   ====  ==========================================  ========  ==============================================  ========================
   ID    Failing case                                Severity  Fix                                             Covered by
   ====  ==========================================  ========  ==============================================  ========================
   R1    After an odd number of APB accesses a       high      Four-phase handshake on levels. Each reset      ``apb_reset``,
         reset of one side alone makes the core                drives its own level low, the core acts only    ``core_reset``
         replay the last table write, or write                 on a rise seen after its own reset, the held
         cleared data, under live traffic.                     data has no reset, and DATA0 and DATA1 are
                                                               cleared only while ``apb_psel`` is 0, so an
                                                               access held open across an APB reset runs
                                                               again with its own data. Minimum reset
                                                               lengths of 64 ``clk`` and 4 ``pclk`` cycles.
   R2    Posted writes that match no window take     high      The failed header's far-end credit returns to   ``errors``
         north credits that never return, and a                its counter, its tag is freed, a non-posted
         dropped read holds its tag for ever.                  request is answered from a response queue,
                                                               and each port has an enable flop.
   R3    A stray final completion with a valid tag   high      A completion is restored only when its tag is   ``tags``
         restores another request's IDs and frees              live, of the right generation and, where the
         its tag.                                              request determines it, from the expected
                                                               domain. Tags time out.
   R4    The shipped 1RW models OR write data into   medium    Own models of the three macros.                 ``tables``
         the stored word, so rewriting 0x41 with
         0x22 stores 0x63.
   R5    The requester bus and 10-bit tag of a       medium    The ingress traverse register carries the tag   ``workload``, ``tags``
         read are not on the 192-bit bus to the                table entry beside the header.
         north band, where its tag table is
         written.
   R6    The far-end credit loop is nine cycles, so  medium    The minimum of 9 credits per class is an        ``workload``
         a partner with six credits gives 0.67                 integration requirement, and the bench's
         headers per cycle.                                    partners advertise exactly 9.
   R7    9,100 flops as scan flops and 15,000        medium    The outline is derived from the first           first synthesis and
         other cells fill 56 x 168 um to 70%.                  synthesis at 52% utilization.                   floorplan run
   ====  ==========================================  ========  ==============================================  ========================

Second review
=============

The second review found five faults in the revised plan.

.. table:: Second review

   ====  ==========================================  ========  ==============================================  ========================
   ID    Failing case                                Severity  Fix                                             Covered by
   ====  ==========================================  ========  ==============================================  ========================
   S1    A core reset alone leaves a sender with     high      Each edge has a pair of ready levels. While an  ``core_reset``
         credits for a queue that was cleared, so              edge is down both sides hold valid low and
         it either loses credits for good or                   clear their credits, and each receiver then
         overflows the queue.                                  advertises its free entries.
   S2    A read that fails in the egress direction   high      A second response queue at the north end,       ``errors``
         (disabled port, invalid egress map entry)             served by ingress slots with a north
         is never answered, because the only                   completion credit.
         response queue sends south.
   S3    A timeout and a final completion of one     high      Every free message carries the generation, and  ``tags``
         tag within a few cycles free it twice, so             the allocator frees only a tag in use with the
         two requests share it.                                same generation.
   S4    With one generation bit, a completion two   medium    The generation flips only at a timeout. A tag   ``tags``
         timeouts late matches a third request                 that times out while a completion of its other
         that uses the same generation.                        generation may still arrive is quarantined.
   S5    A memory read names no completer, so a      medium    Northbound reads check the destination domain   ``tags``
         check of the completer ID drops valid                 of the translation, southbound reads only the
         completions.                                          tag and generation.
   ====  ==========================================  ========  ==============================================  ========================

Release 1.2 plan
================

The review of the release 1.2 plan (spare cells at both levels, the top
grid's share of the drop and the bench against the surviving mutants) found
five faults.

.. table:: Review of the release 1.2 plan

   ====  ==========================================  ========  ==============================================  ========================
   ID    Failing case                                Severity  Fix                                             Covered by
   ====  ==========================================  ========  ==============================================  ========================
   T1    A spare flip-flop with its clock tied low   high      ``check_setup`` findings on ``spare_*`` pins    placement stage of both
         is an unclocked register, so the                      are set apart and any other finding stops the   levels; ``make
         placement stage's ``check_setup`` stops               stage. The stitch leaves ``spare_*`` out. The   spare-check``; sign-off
         the flow, and the scan stitch, which                  own spare check holds the flop's CLK, SE, SI    ``--early`` on both
         traces every scan flop's clock to a                   and D on its cluster's tie nets.                placed databases
         port, stops on it.
   T2    Clusters in the spine and channels alone    high      Each edge band carries a cluster at most 34 um  ``make spare-check``
         leave the port buffers in the edge bands              apart, one under each column, between the       (reach at the top)
         above and below the partitions more than              port buffers.
         80 um from a cluster.
   T3    A trial judged by ``frozen`` and ``equiv``  medium    The trial configuration also runs ``routing``,  ``make spare-trial``
         alone passes when the incremental route               ``drc`` and ``lvs`` on the changed copy and
         opens a net that the change did not touch,            its GDS.
         because neither reads a wire.
   T4    New bench runs for the survivors would      medium    New traffic goes into the existing runs, or     sign-off ``design`` and
         break sign-off's limit of twelve runs                 at most one run is added.                       ``bench``
         under 40 s together.
   T5    ``lvs`` and ``electrical`` judged on the    medium    Both are judged on each level's first routed    sign-off ``--only
         placed database find no GDS and no                    and streamed database.                          lvs,electrical,routing``
         wires, so they pass or fail without                                                                   on the first routed
         reading the change.                                                                                   databases
   ====  ==========================================  ========  ==============================================  ========================

