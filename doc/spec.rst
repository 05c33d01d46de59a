===================================
Kouvola-XDB design specification
===================================

.. sectnum::

Kouvola-XDB is the domain-ID rewrite bridge of a multi-host PCIe Gen5 fabric
switch, built in ASAP7 at 1.0 GHz. One bridge serves four x16 ports. Headers
from each port's transaction layer enter on the south edge, are rewritten into
the fabric's global ID and address space, and leave on the north edge toward
the crossbar with a 32-bit fabric header in front. The return direction runs
north to south and maps everything back. Payload stays in the port buffers and
only a 32-bit descriptor travels with each header.

The ports, header formats, registers and the outcome of every collision are
given in the Kouvola-XDB interface specification. This document gives the
structure, the pipeline and the figures that are derived from it.

Structure
=========

The bridge has two levels. The names below are used by the sign-off
configurations.

.. table:: Levels

   ==========  ==============  ==========================  ==============  ==============  ===================================
   Level       Module          Instances                   Estimate        Plan (cells)    Contents
                                                           (cells)
   ==========  ==============  ==========================  ==============  ==============  ===================================
   partition   ``xdb_port``    ``u_port0`` to ``u_port3``  24,000          49,000          one port's ingress and egress, five
                                                                                           SRAMs
   top         ``xdb_bridge``  top                         11,000 own      18,000 own      ``u_spine``, four partitions,
                                                                                           H-tree
   ==========  ==============  ==========================  ==============  ==============  ===================================

The estimates are those of the statement of work. The plan is corrected to
synthesis at ``NUM_WINDOWS`` = 4, rounded: the trial below for the
partition, and for the top the 17,966 cells of its own that synthesis gives
in the sign-off run of commit c08f13a. No function was cut or added to
reach either figure.

The spine (``xdb_spine``) is ordinary top-level logic. The partition is
hardened once and placed four times, two copies mirrored.

``NUM_WINDOWS`` sets the number of address windows per port. It may be 4, 8
or 16, because the translation index splits into window and address bits. It
is set to 4, the value that brings the partition nearest the estimate in
the trial synthesis below, and is never overridden per instance.

.. table:: Trial synthesis of ``xdb_port`` (LVT, SS, before scan)

   ===============  ========  ========  ===========
   ``NUM_WINDOWS``  Cells     Flops     Area (um2)
   ===============  ========  ========  ===========
   4                48,818    12,027    8,756
   8                51,034    12,471    9,027
   16               59,331    13,359    9,989
   ===============  ========  ========  ===========

The partition is twice the 24,000 cells of the estimate. About half of its
cells are the two tag allocators and the six class queues, which the
specification sets. ASAP7's flip-flops have only an inverted output, so every
register that copies another adds an inverter, and the delay-oriented mapping
adds buffers.

Clocks, resets and modes
========================

The clocks and resets are listed in the table below.

.. table:: Clocks and resets

   ============  ===========================================  ==================  ==================
   Name          Kind                                         ``func``            ``scan``
   ============  ===========================================  ==================  ==================
   ``clk``       core clock                                   1.000 ns            10.000 ns
   ``pclk``      APB clock, asynchronous to ``clk``           10.000 ns           10.000 ns
   ``rst_n``     core reset, asynchronous assert              synchronized        bypassed
   ``preset_n``  APB reset, asynchronous assert               synchronized        bypassed
   ============  ===========================================  ==================  ==================

The core reset is synchronized in each partition and once in the spine, the
APB reset once in the spine. Each synchronizer is two flip-flops with
asynchronous reset, behind the wrapper ``xdb_rst_sync``. In ``scan`` mode
(``scan_mode`` = 1) the synchronizer output is replaced by the reset pin, so
the tester controls reset directly. All other flip-flops use synchronous reset,
because ASAP7 has no scan flip-flop with an asynchronous reset.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets, 30 ps setup and 8 ps hold uncertainty. The SRAM
views are typical only and carry a 10% derate.

Core reset
----------

A core reset clears the queues, credit counters, tag state, windows, port
enables, event counters and error capture. The SRAM contents are kept. While
the core domain is in reset:

* the ready outputs ``s_bridge_ready`` and ``n_bridge_ready`` are 0, so no
  edge is up, no header is accepted and every credit and valid output is 0,
* an APB access to a core-domain register ends with ``apb_pslverr`` = 1 and
  has no effect.

The spine tells the APB side that the core is up through a level
(``core_up``) synchronized into ``pclk``. The APB side needs up to three
``pclk`` edges to see it fall and one more to end an open access and withdraw
its request, 40 ns in all. A core reset shorter than that could end while an
access still waits for an acknowledge that the core, now out of reset, will
not give, because the core acts only on a request that it sees rise after its
own reset. With the two cycles of the synchronizer and a margin of half, the
minimum core reset is 64 ``clk`` cycles.

APB reset
---------

An APB reset clears the APB slave and the request level. It clears DATA0 and
DATA1 only in cycles in which ``apb_psel`` is 0, so an access that the master
keeps open across the reset runs again with the data that it began with.
Traffic continues. The held address and data of the handshake have no reset
and are loaded only at the start of an access while the request is low, so the
core either has already taken the whole write or never sees it. The minimum APB
reset is 4 ``pclk`` cycles: two for the synchronizer to assert, one to clear
the registers behind it and one of margin.

Pipeline
========

Both directions use the same scheme. A header enters a boundary register,
waits in one queue per class, and is launched by the ordering arbiter when the
far-end credit for its class is available and, for a non-posted request, a free
tag is picked in the same cycle. After launch nothing stalls, so the lookup
stages need no back-pressure. A header whose class queue is empty is launched
straight from the boundary register.

The table below gives the edge at which each step is registered, counting the
edge that captures the header at the input pins as edge 1.

.. table:: Pipeline, one row per clock edge

   ====  ===================================================  ====================================================
   Edge  Ingress (south to north)                             Egress (north to south)
   ====  ===================================================  ====================================================
   1     south boundary input register                        north boundary input register, fabric header split
   2     queue or bypass, arbiter, tag pick, launch register  the same, with the egress tag allocator
   3     window match drives the ATT address, ingress ID      egress ID map and ingress tag table addressed
         map and egress tag table addressed
   4     ATT data and address sum, global IDs, completion     IDs mapped back, completion restored and checked,
         restored and checked, registered                     registered
   5     fabric header assembled, traverse register           header rebuilt, traverse register
   6     north boundary output register, ingress tag table    south boundary output register, egress tag table
         written                                              written
   ====  ===================================================  ====================================================

A header captured at edge 1 is on the output pins in the cycle after edge 6,
so the latency without contention is 6 cycles in either direction, against a
limit of 9. Up to three stages can be added where placed timing needs them.

The ingress traverse register carries, beside the 192-bit header, the tag
table entry of a non-posted request (36 bits) and the sideband listed under
Tags, about 230 bits. The egress traverse register carries 192 bits less the
32-bit fabric header plus its tag entry and sideband.

The two loops that cannot be pipelined are the free-tag pick (a 128-entry free
vector, lowest free index picked and cleared in one cycle) and the per-class
credit counters.

Queues and credits
==================

Near end
--------

The bridge is the receiver for ``s_ig_`` and ``n_eg_``. For each class it
keeps a count of credits advertised and not yet used. It sends a credit pulse
in every cycle in which its free entries exceed that count, at most one per
class per cycle. A header that arrives uses one advertised credit and one
entry, and its launch frees the entry. The same rule advertises the full depth
after reset and after an edge comes up, and it never over-advertises.

The near-end loop runs from a launch at edge t: the credit pulse is registered
at edge t+1, the partner sends from edge t+2, the header is captured at edge
t+3 and can be launched at edge t+4. One class alone therefore needs 4 entries
for one header per cycle. Each queue has 6 entries, which leaves two cycles for
a partner that takes longer to use a credit.

Far end
-------

The bridge is the sender for ``n_ig_`` and ``s_eg_``. Its credit counter for
each class is cleared while the edge is down, counts up on each returned
pulse, and down on each launch of the class. A launch at edge t reaches the
output register at edge t+4. A partner that returns the credit one cycle after
capturing the header drives the pulse from edge t+6. The bridge captures it at
edge t+7, the counter moves at edge t+8 and the credit is used at edge t+9.

.. table:: Credit figures

   ================================================  ========
   Figure                                            Value
   ================================================  ========
   near-end loop                                     4 cycles
   queue depth per class                             6
   far-end loop                                      9 cycles
   minimum credits a partner advertises, per class   9
   ================================================  ========

The minimum grows by one for each stage added between launch and the output
register. Fewer credits give credits/9 headers per cycle on that class.

Ordering and arbitration
========================

Within a class each queue is first in, first out. Each non-posted and
completion entry records how many posted headers were ahead of it when it was
written (the posted queue's occupancy, with the boundary register). That count
falls by one at each posted launch, and the entry is eligible only at zero. A
posted header is never held for another class. A posted request may therefore
pass non-posted requests that wait for a tag, a completion may pass waiting
non-posted requests, and nothing passes a posted request.

Each cycle the arbiter makes one launch, chosen in this order of precedence:

1. a pending table write of a table that this direction owns,
2. an unsupported request slot for the opposite direction's response queue
   (it needs a far-end completion credit),
3. the eligible queue heads in round robin over P, NP and Cpl.

A non-posted head is eligible only when a tag is free, a far-end NP credit is
held, and the response queue at this end has room for it and for every
non-posted request already between launch and check, that is in the edge-2
and edge-3 registers. The far-end credit counters are 8 bits wide.

Tags
====

Each direction has 128 tags. A fabric tag carries the index in bits 6:0 and a
generation bit in bit 7.

.. table:: Tag state, per direction

   ================  ======================  ==========================================
   State             Where                   Contents
   ================  ======================  ==========================================
   free vector       at the arbiter          1 per free tag
   generation        at the arbiter          current generation per tag
   age               at the arbiter          two-bit age per tag in use
   stale             at the arbiter          per tag and generation: a late completion
                                             may still arrive
   quarantine        at the arbiter          tag out of use while a stale bit is set
   live vector       at the far end          tag in use, with its generation
   late              at the far end          per tag and generation: a timeout took
                                             the live bit and no late completion
                                             has come yet
   tag table         SRAM at the far end     requester, tag, expected domain, check flag
   ================  ======================  ==========================================

Allocation and table write
--------------------------

The lowest free index is picked every cycle. A non-posted launch takes it with
its current generation. At edge 6 the tag table entry is written at the far
end and the live bit is set with the generation.

.. table:: Tag table entry (64 bits)

   ========  =================================================================
   Bits      Field
   ========  =================================================================
   15:0      original requester ID
   25:16     original tag
   33:26     domain: for ingress entries the expected source domain of the
             completion, for egress entries the requester's domain
   34        check the source domain
   35        generation
   63:36     0
   ========  =================================================================

For an ingress request the domain is the destination domain from the
translation entry and the check bit is 1. For an egress request the domain is
the request's source domain, which becomes the completion's destination, and
the check bit is 0: only the tag and generation are checked, because no table
in the egress path knows which function below the port owns an address.

Completion check
----------------

A completion in the other direction addresses the tag table with its tag index
at edge 3 and is checked at edge 4. It passes when the live bit is set, the
stored generation equals its generation bit and, where the entry asks for it,
its source domain equals the expected domain. A passing completion is
restored. A final one (``last`` = 1, sent with class Cpl) clears the live
bit and sends a free message (index, generation) back to the allocator
through two pipeline registers. A completion that fails is dropped and reported. A failing final
completion sends a late message (index, generation), so that the allocator can
clear a stale bit, but only while the far end's late bit of that tag and
generation is set. That bit is set when a timeout notice clears the live bit,
and cleared by the late message, by a new table write of that generation or
by a tag release. A free in the same cycle as the timeout notice leaves it
clear.

The tag table's word is registered at edge 3, before a table write at that
same edge lands, while the live vector is read after it. A flop beside the read
marks a write of the same tag at that edge, and the completion is then checked
as the tag stood before the write: the live bit counts as clear, so the
completion is dropped with ``cpl_unexpected``.

Timeout and generation
----------------------

A divider counts the port's timeout period (in cycles, 0 turns timeouts off).
At each step every tag in use ages by one, and a tag already at age 3 expires,
so a tag expires between three and four periods after its launch. One expired
tag is handled per cycle, the lowest index first. Handling an expiry:

* sets stale for the old generation and flips the tag's generation,
* returns the tag to the free vector, unless stale is already set for the new
  generation, in which case the tag is quarantined,
* sends a timeout notice (index, old generation) to the far end in order with
  the launches, where it clears the live bit if the generation matches.

A free message for a tag in use with the current generation returns the tag to
the free vector. Any free or late message whose stale bit is set clears it,
and a quarantined tag whose new generation is no longer stale is returned. A
free message of another generation frees nothing, so a timeout and a final
completion never free one tag twice. Because the generation flips only at a
timeout, a tag whose previous use timed out with a completion still missing is
held back at a second timeout, and a completion that is two timeouts late
cannot match a newer request. A TABLE write to target 7 clears all stale bits
of the chosen directions and returns every quarantined tag. Software issues a
tag release after an edge has gone down or tags have timed out, once no
completion of a request that the bridge has launched can still arrive.
Requests that wait in the bridge's queues do not count.

A header is discarded if its destination edge is down in any cycle from the
one before its launch register loads to the one in which its output register
loads. It is still checked, so a discarded completion frees its tag and a
discarded failed request is answered. A
discarded request that passes keeps its tag until the timeout, and its tag
table entry and live bit are written. Its stale bit is then never cleared by a
late completion, so after two such requests on one tag the tag stays
quarantined until a tag release, as after a partner reset. A period of 0
stops aging and is meant for test, because a tag is then freed only by a
passing final completion or a core reset. The divider counts up to
the period, so a shorter period takes effect at once. A timeout is reported on
``evt_`` and ``err_`` one cycle after the allocator handles it.

Protocol models
===============

The tag and ordering rules were model-checked with Murphi (rumur) before the
queue and arbiter RTL was frozen. ``make model`` runs both models outside CI,
each within five minutes on four threads.

.. table:: Protocol models

   ==================  ================================================  ===========  ==========
   Model               Size checked                                      States       Time
   ==================  ================================================  ===========  ==========
   ``xdb_messages``    1 tag, one requester with three requests, queues  2,516,400    27 s
                       of 1 or 2, 1 credit a class, free pipeline of 2
   ``xdb_arbiter``     1 tag, 1 entry per class, 3 pipeline stages,      159,584      26 s
                       far loop of 5 cycles with 2 credits
   ==================  ================================================  ===========  ==========

The message model checks that every completion reaches the requester whose
request it answers or is dropped, that no two outstanding requests share a tag
and generation, credit conservation on both edges, and that reads keep being
answered. The arbiter model runs one rule per clock cycle and checks the three
ordering rules against the arrival order, credit conservation, tag ownership
and that every queue drains. With two tags neither model finished within five
minutes, and the arbiter with two entries per class finished its safety checks
in 122 s but not its liveness check.

The models leave out egress requests and the north response queue, the south
edge and the core reset (only the north edge goes down), table writes, more
than one destination domain, the age divider (any tag may expire in any
cycle), the 128 tags, the six-entry queues and the nine-credit loop.

The models found the following faults, each now a rule of this specification
and a directed case of the testbench.

.. table:: Model counterexamples

   ====  ======================================================  =================================================
   ID    Counterexample                                          Rule
   ====  ======================================================  =================================================
   M1    A late message from a stray completion freed a tag      A late message never frees a tag.
         that a read had just taken.
   M2    A stray's late message cleared the stale bit of a       The far end keeps a late bit per tag and
         timed-out request, so its late completion later         generation, set when a timeout notice clears the
         matched a third request.                                live bit. A dropped final completion sends a late
                                                                 message only while that bit is set, and clears it.
   M3    A duplicate final completion checked after its tag was  Stated as a limit: a duplicate is dropped only if
         given to a new read to the same domain was forwarded    it is checked before the tag is given out again,
         to that read.                                           at least 7 cycles after the first.
   M4    A duplicate's late message cleared another request's    As M2.
         stale bit, and two reads shared a tag.
   M5    A header launched just before an edge went down         Every header in flight toward an edge that goes
         reached the partner after the edge came back up, above  down is discarded, and a failed one among them
         the credits that the partner had advertised.            gives no credit back.
   A1    A posted-ahead count fell below zero.                   The count falls only while it is above zero.
   A2    A free and an expiry of one tag in the same cycle left  The free wins and the expiry is dropped.
         a stale bit that nothing could clear.
   ====  ======================================================  =================================================

Two more rules follow from the models. A requester's own completion timeout
must be longer than the bridge's, three to four periods plus the pipeline. A
stray completion from the expected domain that carries the tag and generation
of a live request is forwarded, because no check can tell it apart.

Lookups
=======

Window match
------------

Each window has a base, a limit and a control register in flip-flops. Bits
63:12 of the address are compared with all enabled windows at once, and the
lowest matching window, together with its index shift, forms the ATT address
directly ahead of edge 3. The comparators and the shifted address slices are
computed in parallel, and the one-hot match selects the slice. Only memory
requests are matched.

Address translation
-------------------

The ATT entry gives the destination domain, a valid bit and a 52-bit offset
that is added to address bits 63:12 at edge 4. The sum wraps at 64 bits.

ID maps
-------

The ingress map is indexed by the local bus of the requester (requests) or the
completer (completions) and gives the global bus and the domain. The egress map
is indexed by the global bus of the requester (requests) or the completer
(completions) and gives the local proxy bus. Its domain field must equal the
header's source domain.

Errors and response queues
==========================

Errors are found at edge 4, the check. A failed header is not sent on. At
edge 5 its far-end credit is given back to its class counter, a tag that it
took is freed, an event strobe is raised and the error is reported on ``err_``.
A completion that fails with code 1, 2, 3, 5 or 8 leaves its tag in use until
a passing final completion or the timeout. A final completion sends a free
message when it is forwarded and, when it is dropped, a late message under the
rule of the completion check above. A late message never frees a tag in use.

A failed non-posted request is answered by an unsupported request completion.
Ingress failures are answered from a response queue at the south end, egress
failures from one at the north end, so every requester is answered from the
edge it sent from. Each queue holds 4 completions. The arbiter of the
direction that passes the queue's edge launches a slot for it (precedence 2
above) when it holds a completion credit for that edge. The slot travels down
the pipeline and the queue fills it at the output register. The queue depth
covers the two requests between launch and check and one being answered, with
one spare. A slot that is discarded because its edge went down leaves its
completion in the queue, which asks for another slot.

Configuration
=============

The spine's APB3 slave runs on ``pclk``. DATA0, DATA1, ID and STATUS are in the
APB domain and answer at once. Every other register is in the core domain and is
reached by a four-phase handshake on levels:

1. The APB side loads the held address, data and direction, then raises
   ``req``.
2. The core side sees ``req`` rise through a two-flip-flop synchronizer,
   performs the access once, loads the read data and raises ``ack``.
3. The APB side sees ``ack`` through a synchronizer, completes the access and
   drops ``req``.
4. The core side sees ``req`` low and drops ``ack``. The APB side starts no
   new request until it sees ``ack`` low.

The core side acts only on a rise that it sees after its own reset, with
``ack`` low, so a request left high across a core reset is never taken as new.

A TABLE write sends one ``cfg_valid`` pulse to each selected partition, with
``cfg_target``, ``cfg_index`` and ``cfg_wdata``. Tables and windows are written
in the launch slot right after ``cfg_valid`` is captured, in the direction
that owns them, and land at edge 3 of that slot, so a write is ordered with
the lookups of that direction. Port control (target 6) and tag release
(target 7) act one edge after capture. ``cfg_target``, ``cfg_index`` and
``cfg_wdata`` have no reset and are qualified by ``cfg_valid``.

.. table:: Table owners

   ==============================  ===========
   Target                          Owner
   ==============================  ===========
   ingress ID map, ATT, windows    ingress
   egress ID map                   egress
   ==============================  ===========

Events and first-error capture
==============================

Each partition raises one strobe per counted event. The spine registers the
strobes and keeps a 32-bit counter for each. It also keeps, per port, the code
and header bits 127:64 of the first error after reset or after the CLEAR
register was written for that port.

Memories
========

Each partition holds five SRAMs, behind wrapper modules.

.. table:: Memories of one partition

   ================  ==============================================  ======================  ============  ======
   Instance          Function                                        Macro                   Size (um)     Band
   ================  ==============================================  ======================  ============  ======
   ``u_ig_idmap``    local bus to global domain and bus              ``fakeram7_256x32``     8.36 x 42.0   south
   ``u_att``         address translation                             ``fakeram_256x64``      16.72 x 42.0  south
   ``u_eg_tagtab``   tags of requests sent south                     ``fakeregfile_128x64``  8.36 x 33.6   south
   ``u_eg_idmap``    global bus to local proxy bus                   ``fakeram7_256x32``     8.36 x 42.0   north
   ``u_ig_tagtab``   tags of requests sent north                     ``fakeregfile_128x64``  8.36 x 33.6   north
   ================  ==============================================  ======================  ============  ======

The 1RW maps are written only by configuration and the tag tables only by tag
allocation. The project has its own simulation model for each macro, because
the shipped 1RW models OR the write data into the stored word and the register
file's model has the wrong ports. For IR analysis each ``fakeram7_256x32`` and
``fakeregfile_128x64`` draws 3 mW and each ``fakeram_256x64`` 5 mW.

Scan and test
=============

Flip-flops are replaced by scan flip-flops after synthesis: four chains per
partition and, in the spine, one chain of ``clk`` registers and one of
``pclk`` registers. The chains are stitched by location after placement and
again after the clock tree, which orders each chain along the tree so that
consecutive flip-flops share a leaf buffer. A shift path then has its whole
clock path in common and meets hold without delay cells. The reset
synchronizers and the first stages of the clock-domain synchronizers are left
out of the chains. Clock gates are ``ICGx1_ASAP7_75t_R`` behind
``xdb_clock_gate``, with their test enable on ``scan_en``. ``scan_mode`` holds
every reset synchronizer in bypass, so a ``rst_n`` or ``preset_n`` low at a
clock edge clears every flip-flop with a synchronous reset at that edge. The
tester may therefore hold a reset for a single edge. The minimum lengths of
the integration requirements protect the APB handshake and apply whenever an
access can be open.

Floorplan
=========

The floorplan follows the data flow. Each partition is a column whose south
edge lies on the die's south edge and whose north edge lies on the die's north
edge. The outline is derived from the synthesized netlist after the scan
swap, at 52% starting utilization counted as standard cells and macros over
the core.

.. table:: Partition outline

   ==================================  ===================
   Item                                Value
   ==================================  ===================
   standard cells after scan swap      7,676 um2
   SRAMs                               1,966 um2
   core at 52%                         18,543 um2
   core, 3 : 1                         78.624 x 235.980 um
   die, two rows of margin             79.704 x 237.060 um
   ==================================  ===================

The south band holds ``u_att`` and ``u_eg_tagtab`` on the west edge and
``u_ig_idmap`` on the east edge, the north band ``u_ig_tagtab`` on the west
edge and ``u_eg_idmap`` on the east edge, each at least 10 um from its short
end. SRAM pins lie on the macro's left edge (M4), so the west macros are
mirrored (MY) and every pin edge faces the column's centre. Rows stop 2 um
short of each macro. The ``s_`` pins spread evenly over the south edge and
the ``n_`` pins over the north edge, alternating between M3 and M5. The
``cfg_``, ``evt_``, ``err_``, ``scan_``, ``rst_n`` and ``clk`` pins lie on
the east edge, which faces the spine in the unmirrored copies, with ``clk``
at mid-height. The partition routes on M1 to M5.

The top places ``u_port0`` and ``u_port1`` (R0), the spine and ``u_port2``
and ``u_port3`` (MY), mirror symmetric about the spine's centre line.
``u_port0`` and ``u_port3`` reach the spine over their neighbours on M6 and
M7.

.. table:: Top outline

   ===================================  ================
   Item                                 Value
   ===================================  ================
   spine cells                          2,467 um2
   spine column at 52%                  20.1 um
   channels between columns             8.05 to 8.14 um
   edge bands of rows, south and north  2.7 um
   die                                  377.9 x 243.5 um
   ===================================  ================

The spine column is sized at 52%, but never wider than the top's outline
goal of 96,882 um2 allows, and the spine's cells may then fill it up to 55%.
The channels hold the H-tree's tap buffers and the hold buffers of the
spine-to-partition paths. Partition origins lie on a 0.144 um grid, and the
spine's centre line 0.009 um past a multiple of 0.072 um, so that the pins of
mirrored copies land on the top's M3 and M5 tracks.

Spare cells
===========

Both levels carry spare cells, so that a late functional change of a few tens
of gates can be made in metal alone, without moving a placed cell. The spares
stand in clusters, and every cluster holds the same mix in two abutting rows,
2.9 um wide. Three neighbouring clusters hold a change of 20 gates and two
flip-flops.

.. table:: Cells of one spare cluster

   ===========================  =====  ===================================
   Cell                         Count  Use
   ===========================  =====  ===================================
   ``INVx1_ASAP7_75t_L``        2      inverter
   ``INVx2_ASAP7_75t_L``        1      inverter, second drive
   ``BUFx2_ASAP7_75t_L``        1      buffer
   ``BUFx4_ASAP7_75t_L``        1      buffer, second drive
   ``NAND2x1_ASAP7_75t_L``      2      NAND2
   ``NOR2x1_ASAP7_75t_L``       2      NOR2
   ``AOI22x1_ASAP7_75t_L``      1      AOI22
   ``OAI22x1_ASAP7_75t_L``      1      OAI22
   ``XNOR2x2_ASAP7_75t_L``      1      XNOR2
   ``SDFHx1_ASAP7_75t_L``       1      flip-flop
   ``TIELOx1_ASAP7_75t_L``      2      ties the cluster's inputs
   ===========================  =====  ===================================

The cluster is 1.575 um2. Every register with a reset is an ``SDFHx1`` with
its synchronous reset as logic in front of D (Clocks, resets and modes), so
the spare flip-flop is the same cell, and a reset for it is made from the
cluster's gates. The cells are those that the design itself uses most, since
the ``xp`` drives are kept out of the flow.

Every input of a cluster is tied low by one of its two tie cells, each
driving at most 14 inputs, and every output is left open. The spare
flip-flop's CLK, SE, SI and D are tied low as well, so it is on no clock tree
and in no scan chain. Nothing functional connects to a spare cell. Each
cluster's cells are named ``spare_NNN_`` with the cluster's number, its tie
nets ``spare_NNN_tie_0`` and ``spare_NNN_tie_1``.

The clusters are placed fixed in the placement stage, after tie cells are
split and before global placement, and the cells and their tie nets are
marked dont_touch. No later step (repair, hold repair, the clock tree, the
ECO or fill) removes, resizes or moves them. A cluster keeps clear of
macros, their halos and the H-tree, and of the grid's vias from the M2 rails,
under which the flip-flop's M2 pins cannot sit.

The reach of a level is the largest Manhattan distance from the centre of a
placed standard cell with a signal pin to the outline of the nearest full
cluster. It must not exceed 20 um.

.. table:: Spare plan of each level

   ===========================  ==================  ======================
   Item                         ``xdb_port``        ``xdb_bridge``
   ===========================  ==================  ======================
   clusters                     115                 68
   spare cells                  1,725               1,020
   spare area                   181.1 um2           107.1 um2
   ===========================  ==================  ======================

In the partition the clusters lie on a grid of 7 columns by 19 rows over the
core (11.6 by 12.8 um), less the points under a macro or within 2 um of one.
The top's own rows are the spine, the channels beside the columns and the
edge bands above and below them. Two columns of 12 clusters cover the spine
and the channels on either side of it, where a cell lies at most 8.9 um to
the side of a column, and one column of 8 clusters covers each outer channel.
The columns leave 4 um free on either side of mid-height, where the H-tree's
cells stand. Each edge band carries 14 clusters at most 34 um apart, one
under each column, between the port buffers. At the top the reach sets the
count, so the spares there exceed 2% of the top's own cell area.

Clock distribution
==================

The top-level H-tree runs on M6 and M7 from a root buffer at the die centre,
in the spine, to taps at each partition's clock pin and at the spine's own
taps. Tap arrivals lie within 20 ps of each other at SS. Each partition builds
its own tree from its clock pin, with the SRAM clock pins on the register
tree rather than on a separate macro tree. The spine's tree below its taps is
balanced to the partitions' internal insertion delay, so that skew over all
flip-flops stays within 100 ps and insertion from the root to any flip-flop
within 600 ps. The partition's tree takes 280 to 368 ps at SS, which leaves
about 230 ps for the H-tree.

Power
=====

Both levels use M1 and M2 follow-pin rails. The partition adds M3, M4 and
M5 straps at a 5.4 um pitch. The M5 straps run on over every SRAM and reach
its M4 supply pins through M4 to M5 vias. The partition's supply pins are its
M5 straps. The top adds two sets of M6 straps, each at 5.4 um, and M7
straps at 10.8 um, which carry the supply pins. The M6 straps land on the
partitions' M5 straps. Of the 2% static drop allowed on each rail, 1.2% is
given to the partition and 0.8% to the top, because the two drops add.

The partition draws about 54 mW on the sign-off workload, which is near
2.8 W/mm2 over its outline. Most of its drop lies on the rails between M3
straps, and a rail fed from both ends drops with the square of the distance
between feeds. With M3 and M4 at 10.8 um the partition dropped 2.98%, most
of it in the strips between the SRAMs and the north and south core edges,
which no M4 strap reached. Halving the M3 pitch cuts the rail share to a
quarter, and an M4 offset of 2.7 um places two strap pairs in each of those
strips, for about 7% of the M3 and M4 tracks. The partition then dropped
0.58%.

The top's share is measured at the partitions' M5 straps with every cell of
the four copies in place (``make ir-flat``). With one set of M6 straps, the
release 1.1 top dropped 0.92% there on both rails. At the worst point, over
an SRAM of ``u_port1``, 3.5 mV of the 6.5 mV lay along M6 between the M7
strap and the via onto the M5 strap, 0.7 mV in that via and 2.0 mV along the
partition's M5 strap, since an SRAM draws its current through a few vias. A
second set of M6 straps, 2.9 um above the first and clear of the spine
tree's M6 wires, shortens all three steps. Swapped into the release 1.1 top,
it gives 0.42% on both rails at the M5 straps and 0.74% at the worst cell,
and takes the M6 tracks that the grid touches from 16% to 31%, where the
top's signal wires use 2% of the M6 track length.

Partition budgets
=================

Every partition port is registered at the pin. The top spends part of each
port budget in its own port buffer and wiring, and the partition is given the
rest. The partition's constraints set the delays in the table below, counted
from the mean clock arrival at the partition's registers. The first plan
was set before layout. The partition is now built to the budgets that the
flat run of the layouts of commit 7d73f7d left it, with a margin.

.. table:: Partition port budgets

   =========================  ====  ==============  ==============  ======================================
   Ports                      Mode  First plan      Built to        Derivation of the first plan
                                    (max, min)      (max, min)
   =========================  ====  ==============  ==============  ======================================
   ``s_*`` in                 func  450, 0 ps       500, -5 ps      400 ps outside the bridge, 50 ps of
                                                                    top port buffer and edge-band wiring
   ``s_*`` out                func  450, 0 ps       450, 0 ps       the same
   ``n_*`` in                 func  600, 0 ps       650, -5 ps      550 ps outside, 50 ps at the top
   ``n_*`` out                func  600, 0 ps       600, 0 ps       the same
   ``cfg_*`` in               func  600, 0 ps       600, 0 ps       spine register and up to 160 um of
                                                                    wire over the neighbouring partition
   ``evt_*``, ``err_*`` out   func  600, 0 ps       600, -30 ps     the same, toward the spine
   ``scan_en``, ``scan_in``   scan  600, 0 ps       800, 0 ps       400 ps outside the bridge at the top's
                                                                    scan ports
   ``scan_out``               scan  600, 0 ps       750, 0 ps       the same
   =========================  ====  ==============  ==============  ======================================

A negative minimum lets the signal change that long before the mean clock
arrival for an input, or requires it to stay that long after it for an
output. Hold on the ``cfg_``, ``evt_`` and ``err_`` paths is fixed at the
top, in the channels, because the spine and partition boundary registers
hang from different branches of the clock tree.

The top's timing views give each output's clock-to-output arc as the
layout has it, which is longer than the budget promises. Hold repair at the
top would then stop once the layout's arcs meet hold, and leave a path
that takes more of the output than its budget. So at the top's tree,
global-route and ECO stages, before hold repair, the early arc at FF of every
partition output is set to what the budget promises. This is the
partition's mean register clock arrival, midway between early and late,
less the output's ``-min`` delay (``flow/budget_arcs.tcl``). The timing views
and sign-off keep the layout's arcs, and inputs are not changed. On the
tree-stage top of commit a5a2f7e, 40 endpoints behind ``evt_`` and ``err_``
outputs fell short under these arcs (hold WNS -6.8 ps at FF), and 40 more
hold cells mended them.

Rebuilt budgets
---------------

``make budgets`` rebuilds the budgets from flat timing of the final layouts,
setup at SS and hold at FF in each mode. Both levels are linked flat with the
extracted parasitics of every partition copy and of the top. The partition is
also timed alone with its own constraints, which is the run it was built to.
In both runs the slack is taken at each boundary cell, which is the first
cell behind an input pin or the driver of an output pin.

A rebuilt outside delay is the port delay that would give the partition's own
run the flat run's setup slack at that cell. Both runs time the same
registers behind the same clock tree, so the tree below the partition's clock
pin cancels and the figure counts from the mean register clock as the
constraints do. The difference between the runs is the top's share of the
path and the clock's arrival at the partition's clock pin. The outside delay
therefore holds the top's launch clock-to-output or capture setup, its wiring
and buffers, the H-tree's derate and the reconvergence credit. The inside
budget is the clock period less the outside delay. The rebuilt hold minimum
is found in the same way from the hold slack. For an input it is the earliest
arrival after the reference clock, and for an output the shortest outside
path less the capture hold time.

A rebuilt outside delay must not exceed the delay that the partition was
built to, and a rebuilt hold minimum must not be less than its minimum.
``make budgets`` fails otherwise, and it fails where a port group has no
timed path. TT is not run, and hold is not rebuilt at SS.

On the layouts of commit 7d73f7d, built to the first plan, every boundary
cell kept positive slack in the flat runs (in ``func`` at least 47.0 ps
setup at SS and 13.1 ps hold at FF), but 23 budgets were not kept. The
worst were the ``s_`` inputs of ``u_port0`` and ``u_port3`` (479.4 and
478.1 ps outside against 450 ps) and their ``n_`` inputs (615.5 and
614.0 ps against 600 ps). On ``u_port0``, ``s_tl_ready[0]`` passes two of
the top's hold buffers where ``u_port1`` passes one. The ``s_`` and ``n_``
inputs of every copy arrived up to 2.5 ps before the mean clock arrival,
and the ``evt_`` and ``err_`` outputs of ``u_port1`` and ``u_port2`` needed
up to 16.7 ps of hold past it. In scan mode the top drives ``scan_en``
through six buffers and the scan outputs through four, for up to 691.5 ps
outside. The budgets that the partition is now built to cover these
figures, the inputs' hold minimum by 2.5 ps and every other budget by at
least 13 ps. A larger hold margin on the 366 south and north inputs was
tried first (15 ps), and it raised the partition's hold cells after the
clock tree from 5.45% to 6.15% of its cell area, against a limit of 10%
for the finished partition. On the release 1.0 layouts (commit 639e09b)
every budget was kept, with least margins of 1.3 ps on the inputs' hold
minimum (``u_port1``, -3.7 ps against -5 ps) and 18.6 ps on setup (``s_``
inputs of ``u_port0``, 481.4 ps outside against 500 ps).

The table below gives the budgets rebuilt from the layouts of commit
db12937 (``runs/release_1_2.rst``), and every one is kept. The least
margins are 2.7 ps on the hold minimum of the ``s_`` and ``n_`` inputs
of ``u_port3`` (-2.3 ps against -5 ps) and 14.9 ps on setup (``n_``
inputs of ``u_port0``, 635.1 ps outside against 650 ps). The ``cfg_``
inputs arrive at most 472.4 ps after the clock (600 ps planned), and the
shortest outside delay of the ``evt_`` and ``err_`` outputs is -10.7 ps
(-30 ps planned). On the layouts of commit 9d6bdf5 four budgets were
missed: the ``cfg_`` inputs of ``u_port0`` and ``u_port3`` (831.6 and
800.4 ps), on nets routed along the die's south edge with slews of up
to 1.15 ns at the partition pins, and the ``evt_`` outputs of
``u_port1`` and ``u_port2`` (-34.2 and -37.2 ps). Since then every
input of the partition's timing views carries a ``max_transition`` of
80 ps (``flow/abstract.tcl``), which the top's repair and sign-off's
``electrical`` check hold the partition pins to, and the top's repair
stages count the output hold budgets (above). On the
release 1.1 layouts (commit bec429f) every budget was kept, with least
margins of 1.7 ps on the inputs' hold minimum and 20.0 ps on setup.

The first release 1.1 run (commit 33d9465) did not keep the hold minimum
of ``u_port0``'s inputs: they arrived at -10.9 ps, because that copy's
H-tree tap came 10 to 13 ps after the other partition taps at FF once
routed, while the tree stage had balanced the taps to 6.6 ps at SS with
placement parasitics. Routed, the west H-tree branch to that tap carried
17.2 fF of wire against 9.9 fF on the east branch of the same length.
Double spacing on the H-tree's trunk and branches (commit 02ce127) took
the miss to -5.1 ps in a scratch build, and balancing the taps at SS and
FF together (commit a630bc2) to the figures of the table
(``runs/release_1_1.rst``, H-tree after the release run).

.. include:: budgets_table.rst

Integration requirements
========================

* Each partner advertises at least 9 header credits per class to the bridge.
* A partner returns one credit pulse per header, at most one cycle after
  capturing it, and may send a header in the cycle after it sees a credit.
* A partner drives its ready level to 0 while it is in reset, clears the
  credits it holds while the edge is down, and advertises again when it comes
  up.
* In functional mode ``rst_n`` lasts at least 64 ``clk`` cycles and
  ``preset_n`` at least 4 ``pclk`` cycles.
* Software writes every reachable table entry before setting a port's enable
  bit, and issues tag releases as Timeout and generation states.
