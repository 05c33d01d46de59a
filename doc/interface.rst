=====================================
Kouvola-XDB interface specification
=====================================

.. sectnum::

Kouvola-XDB connects four x16 transaction layers on its south edge to the
fabric crossbar on its north edge. This document gives what is seen at the
ports and registers of the bridge (``xdb_bridge``) and of one port partition
(``xdb_port``), in enough detail to verify the design from. The pipeline, the
derivations and the floorplan are in the design specification.

Conventions
===========

A header is accepted at a rising edge of ``clk`` where its ``valid`` is 1.
A credit pulse is one ``clk`` cycle at 1 and returns one header credit of the
class given by its bit position. Class codes and credit bit positions are the
same in every interface.

.. table:: Class codes

   =====  ============  ==============
   Code   Class         Credit bit
   =====  ============  ==============
   0      posted (P)    ``credit[0]``
   1      non-posted    ``credit[1]``
   2      completion    ``credit[2]``
   3      reserved      none
   =====  ============  ==============

At the top level every per-port signal is a packed vector four times as wide,
with port ``p`` in bits ``[p*W +: W]``. Partition ``u_portP`` serves port P.

Top-level ports
===============

The ports of ``xdb_bridge`` are listed in the table below. W is the width per
port.

.. table:: xdb_bridge ports

   ======================  ====  =====  ==================================================
   Port                    Dir   W      Description
   ======================  ====  =====  ==================================================
   ``clk``                 in    1      core clock, 1.0 GHz
   ``rst_n``               in    1      core reset, active low, asynchronous assert
   ``pclk``                in    1      APB clock, 100 MHz, asynchronous to ``clk``
   ``preset_n``            in    1      APB reset, active low, asynchronous assert
   ``s_ig_valid``          in    1      south ingress header valid
   ``s_ig_class``          in    2      class of the credit that the header uses
   ``s_ig_hdr``            in    128    parsed TLP header
   ``s_ig_desc``           in    32     payload descriptor, carried unchanged
   ``s_ig_credit``         out   3      ingress credit return pulses
   ``s_eg_valid``          out   1      south egress header valid
   ``s_eg_class``          out   2      class
   ``s_eg_hdr``            out   128    rebuilt TLP header
   ``s_eg_desc``           out   32     payload descriptor
   ``s_eg_credit``         in    3      egress credit return pulses from the transaction layer
   ``s_bridge_ready``      out   1      the bridge's south side is out of reset
   ``s_tl_ready``          in    1      the transaction layer is out of reset
   ``n_ig_valid``          out   1      north ingress header valid
   ``n_ig_class``          out   2      class
   ``n_ig_hdr``            out   192    fabric header, rewritten header, descriptor
   ``n_ig_credit``         in    3      credit return pulses from the crossbar
   ``n_eg_valid``          in    1      north egress header valid
   ``n_eg_class``          in    2      class
   ``n_eg_hdr``            in    192    fabric header, header, descriptor
   ``n_eg_credit``         out   3      egress credit return pulses to the crossbar
   ``n_bridge_ready``      out   1      the bridge's north side is out of reset
   ``n_xbar_ready``        in    1      the crossbar port is out of reset
   ``apb_psel``            in    1      APB3 select
   ``apb_penable``         in    1      APB3 enable
   ``apb_pwrite``          in    1      APB3 write
   ``apb_paddr``           in    12     APB3 byte address
   ``apb_pwdata``          in    32     APB3 write data
   ``apb_prdata``          out   32     APB3 read data
   ``apb_pready``          out   1      APB3 ready
   ``apb_pslverr``         out   1      APB3 error
   ``scan_mode``           in    1      test mode: reset synchronizers bypassed
   ``scan_en``             in    1      scan shift enable
   ``scan_in``             in    18     chain inputs, 0 to 15 in the partitions
   ``scan_out``            out   18     chain outputs
   ======================  ====  =====  ==================================================

Scan chains 4P to 4P+3 run through ``u_portP``. Chain 16 holds the spine's
``clk`` registers and chain 17 its ``pclk`` registers. In the RTL the scan
outputs are tied to 0. The chains are stitched during layout, and in
functional mode the scan outputs then follow the last flip-flop of each chain,
so their value is not defined.

``n_ig_hdr`` and ``n_eg_hdr`` hold the fabric header in ``[191:160]``, the
TLP header in ``[159:32]`` and the descriptor in ``[31:0]``.

Header formats
==============

The transaction layer parses each TLP into the 128-bit form below. The same
form is used on every edge. Fields not listed are carried unchanged.

.. table:: Request header (memory read and memory write)

   ===========  ===============  ============================================
   Bits         Field            Use
   ===========  ===============  ============================================
   ``127:120``  ``fmt_type``     PCIe format and type, see the next table
   ``119:110``  ``length``       payload length in doublewords
   ``109:102``  ``byte_en``      last and first byte enables
   ``101:96``   ``attr_tc``      attributes and traffic class
   ``95:80``    ``requester``    requester ID, bus in ``95:88``
   ``79:70``    ``tag``          tag
   ``69:64``    reserved         carried unchanged
   ``63:0``     ``address``      byte address, bits 1:0 are 0
   ===========  ===============  ============================================

.. table:: Completion header

   ===========  ===============  ============================================
   Bits         Field            Use
   ===========  ===============  ============================================
   ``127:120``  ``fmt_type``     0x0A (Cpl) or 0x4A (CplD)
   ``119:110``  ``length``       payload length in doublewords
   ``109:107``  ``status``       0 successful, 1 unsupported request
   ``106:96``   reserved         carried unchanged
   ``95:80``    ``requester``    requester ID of the request
   ``79:70``    ``tag``          tag of the request
   ``69``       reserved         carried unchanged
   ``68``       ``last``         1 on the final completion of a request
   ``67:64``    reserved         carried unchanged
   ``63:48``    ``completer``    completer ID, bus in ``63:56``
   ``47:36``    ``byte_count``   remaining byte count
   ``35:29``    ``lower_addr``   lower address
   ``28:0``     reserved         carried unchanged
   ===========  ===============  ============================================

.. table:: Types and their class

   ==============  ====================  =======
   ``fmt_type``    Type                  Class
   ==============  ====================  =======
   0x40, 0x60      memory write          P
   0x00, 0x20      memory read           NP
   0x0A, 0x4A      completion            Cpl
   any other       unsupported           any
   ==============  ====================  =======

The fabric header is prepended on the north edge.

.. table:: Fabric header, ``hdr[191:160]`` on the north edge

   ===========  =================  ===========================================
   Bits         Field              Use
   ===========  =================  ===========================================
   ``31:24``    ``dst_domain``     domain that the crossbar routes to
   ``23:16``    ``src_domain``     domain of the sender
   ``15:8``     ``fabric_tag``     tag of a non-posted request, else 0
   ``7:6``      ``class``          class code
   ``5:0``      reserved           0 when sent, ignored when received
   ===========  =================  ===========================================

A fabric tag has the tag index in bits 6:0 and the generation in bit 7.

Flow control and link state
===========================

Each edge has a pair of ready levels: ``s_bridge_ready`` and ``s_tl_ready``
on the south edge, ``n_bridge_ready`` and ``n_xbar_ready`` on the north
edge. An edge is up in a cycle where both of its levels were 1 at the
previous edge. The bridge drives its ready level to 0 while its core domain is
in reset, and to 1 at the third rising edge of ``clk`` after ``rst_n`` rises
(the first in scan mode).

While an edge is down:

* the bridge drives ``valid`` to 0 on that edge's outputs and ignores its
  ``valid`` inputs,
* the bridge clears the credits that it holds for that edge's partner, and
  drives no credit pulse,
* headers that have already been launched toward that edge are discarded,
  even if the edge is up again by the time they would reach its output
  register, and a failed one among them gives no credit back.

A header or credit pulse is taken only if its edge was up in the cycle in
which it was driven. The bridge's outputs are gated with the state of the
edge in the cycle in which the output register loads, so one more valid or
credit pulse can appear in the cycle after a partner drops its ready level.
A header held in the bridge's input register counts as advertised until it is
queued or launched.

When an edge comes up, each receiver advertises its free queue entries by
credit pulses, at most one pulse per class per cycle. The bridge's receive
queues hold six headers per class, so after a core reset the bridge returns
exactly six pulses per class on each edge. A partner must clear the credits it
holds whenever the edge goes down, and advertise its own free entries again
when it comes up.

A sender may send a header in any cycle in which it holds a credit of the
header's class. The bridge sends a header in the cycle after the credit
counter allows it. A partner returns one credit pulse for each header it
takes, at the latest one cycle after capturing it. With that partner, the
credit loop from launch to reuse is nine cycles, so each partner must
advertise at least nine credits per class to the bridge for one header per
cycle. With fewer, throughput on a class falls to credits/9.

Header credits come back only as pulses. Data credits are not used: the
payload stays in the port buffers and the descriptor refers to it.

Forwarding
==========

Ingress, south to north
-----------------------

The outgoing header is the incoming one with the fields below replaced.
``G(b)`` is the ingress ID map entry for local bus ``b``, ``A`` the address
translation entry chosen by the window match, and ``T`` the egress tag table
entry for the completion's tag.

.. table:: Ingress rewrite

   ==================  =========================================  ======================================
   Field               Memory request (P, NP)                     Completion
   ==================  =========================================  ======================================
   ``dst_domain``      ``A.domain``                               ``T.domain``
   ``src_domain``      ``G(requester.bus).domain``                ``G(completer.bus).domain``
   ``fabric_tag``      allocated tag (NP), 0 (P)                  0
   requester bus       ``G(requester.bus).bus``                   ``T.requester[15:8]``
   requester devfn     unchanged                                  ``T.requester[7:0]``
   ``tag``             ``{2'b00, fabric_tag}`` (NP), unchanged    ``T.tag``
   ``address``         ``address + {A.offset, 12'h000}``          not changed
   completer bus       not present                                ``G(completer.bus).bus``
   ==================  =========================================  ======================================

Egress, north to south
----------------------

``E(b)`` is the egress ID map entry for global bus ``b``, ``I`` the ingress
tag table entry for the completion's tag.

.. table:: Egress rewrite

   ==================  =========================================  ======================================
   Field               Memory request (P, NP)                     Completion
   ==================  =========================================  ======================================
   requester bus       ``E(requester.bus).bus``                   ``I.requester[15:8]``
   requester devfn     unchanged                                  ``I.requester[7:0]``
   ``tag``             ``{2'b00, south_tag}`` (NP), unchanged     ``I.tag``
   completer bus       not present                                ``E(completer.bus).bus``
   ``address``         not changed                                not present
   ==================  =========================================  ======================================

An egress map entry is valid for a header only if its valid bit is 1 and its
domain equals the header's ``src_domain``.

Ordering
========

Within one class and one direction of one port, headers leave in the order in
which they arrived. Between classes:

* a posted request may pass a non-posted request,
* a non-posted request or a completion never passes a posted request that
  arrived before it,
* a completion may pass a non-posted request.

A failed header is removed from the stream without changing the order of the
others. The port enable is sampled when a header is launched, so a header
launched while its port is disabled fails with ``disabled``. A port control
write captured at edge c governs the headers launched from edge c+1 on.

Errors
======

A header that fails is not sent on. Its credit is returned, its fabric tag
(if it has one) is freed, and the error is counted and reported to the first
error capture. A failed non-posted request is answered by an unsupported
request completion (status 1) sent back toward its requester, with the
requester ID and tag of the request, ``length`` 0, ``last`` 1 and
``byte_count`` 4.

.. table:: Error codes

   =====  =====================  =====================================================
   Code   Name                   Cause
   =====  =====================  =====================================================
   1      ``disabled``           header arrives while its port is disabled
   2      ``unsupported``        ``fmt_type`` is not listed
   3      ``class_mismatch``     ``class`` differs from the class of ``fmt_type``
   4      ``no_window``          ingress memory request matches no enabled window
   5      ``idmap_invalid``      ID map entry not valid, or egress domain differs
   6      ``att_invalid``        address translation entry not valid
   7      ``cpl_unexpected``     completion to a tag not in use or of another generation
   8      ``cpl_mismatch``       completion source domain differs from the one stored
   9      ``tag_timeout``        a tag's completion timeout expired
   =====  =====================  =====================================================

A header that fails in several ways is reported and counted once, under the
lowest code.

A header with ``class_mismatch`` is queued and launched under the class that
it was sent with and fails at the check, without an unsupported request
completion. A header sent with class 3 is ignored and returns no credit.
Codes 1, 2 and 4 to 6 on a header sent with class NP send an unsupported
request completion. A failed header that was discarded because its edge went down
gives no credit back, but is reported and counted. For ``tag_timeout`` the reported header holds the fabric tag in
bits 71:64 and 0 elsewhere. Reported error codes carry the direction in bit 4
(0 ingress, 1 egress). When ``err_valid`` is 0, ``err_code`` and ``err_hdr``
are 0.

An unsupported request completion has ``fmt_type`` 0x0A, status 1, the
request's requester ID and tag, ``length`` 0, ``last`` 1, ``byte_count`` 4,
and every other field and the descriptor 0. One sent north carries the fabric
header ``dst_domain`` = the request's ``src_domain``, ``src_domain`` = the port
domain (port control bits 15:8), ``fabric_tag`` 0 and class Cpl.

Of the fabric header received on ``n_eg_hdr`` only ``src_domain`` is used. A
completion's tag index is taken from header bits 76:70 and its generation
from bit 77. Tag bits 9:8 of a completion are not used.

Registers
=========

The APB3 slave has a 4 KB space. Registers are 32 bits wide, byte addresses
are aligned to 4, and unlisted addresses read 0 and ignore writes. Registers
in the core domain are reached through a handshake and take about five
``pclk`` cycles. An access to a core-domain register while the core is in
reset, or before it has left reset, ends with ``apb_pslverr`` = 1 and has no
effect.

.. table:: Register map

   ===============  ======  ======  ===================================================
   Address          Name    Access  Description
   ===============  ======  ======  ===================================================
   0x000            ID      RO      0x5844_4201
   0x004            STATUS  RO      bit 0: core domain out of reset
   0x008            DATA0   RW      table data bits 31:0, ``pclk`` domain
   0x00C            DATA1   RW      table data bits 63:32, ``pclk`` domain
   0x010            TABLE   WO      table write, core domain, see below
   0x014            CLEAR   WO      bits 3:0 clear the error capture of each port,
                                    bits 11:8 clear the event counters of each port
   0x100 + 0x40*P   EVENTk  RO      event counter k of port P at +4*k, k = 0 to 15
   0x200 + 0x10*P   ERRST   RO      bit 31 valid, bits 4:0 code of the first error
   0x204 + 0x10*P   ERRH0   RO      header bits 127:96 of the first error
   0x208 + 0x10*P   ERRH1   RO      header bits 95:64 of the first error
   ===============  ======  ======  ===================================================

ID, STATUS, DATA0, DATA1 and unlisted addresses answer with no wait state.
An access to TABLE, CLEAR, EVENTk, ERRST, ERRH0 or ERRH1 goes through the
handshake, reads or writes, and takes four wait states. Reads of TABLE and
CLEAR return 0, and writes to the read-only core registers are ignored. An
address whose bits 1:0 are not 0 is unlisted. ``apb_prdata`` has no defined
value when ``apb_pslverr`` is 1. ERRST, ERRH0 and ERRH1 read 0 while no error
is captured. STATUS bit 0 reads 1 about three ``pclk`` cycles after the core
reset ends.

A write to TABLE issues one table write to every port whose bit is set, with
the data that DATA1 and DATA0 held when the access started. A mask of 0 is
acknowledged with no write. Window writes with an index of ``NUM_WINDOWS`` or
more, and targets 8 to 15, take a launch slot and change nothing.

.. table:: TABLE register

   ==========  ==========  =============================================
   Bits        Field       Meaning
   ==========  ==========  =============================================
   ``3:0``     ``ports``   port mask
   ``11:8``    ``target``  table, see the next table
   ``23:16``   ``index``   entry or window number
   ==========  ==========  =============================================

.. table:: Table targets

   ======  =========================  =======  ==============================================
   Target  Table                      Index    Data
   ======  =========================  =======  ==============================================
   0       ingress ID map             bus      bit 31 valid, bits 15:8 domain, bits 7:0 bus
   1       egress ID map              bus      bit 31 valid, bits 15:8 domain, bits 7:0 bus
   2       address translation entry  entry    bits 63:12 offset, bit 11 valid, bits 7:0 domain
   3       window base                window   bits 63:0 base address, bits 11:0 ignored
   4       window limit               window   bits 63:0 last address, bits 11:0 ignored
   5       window control             window   bit 8 enable, bits 5:0 index shift
   6       port control               none     bit 0 enable, bits 15:8 port domain,
                                               bits 47:24 timeout period in cycles
   7       tag release                none     bit 0 ingress tags, bit 1 egress tags
   ======  =========================  =======  ==============================================

The windows are checked against bits 63:12 of the address. A window matches
when it is enabled and ``base[63:12] <= address[63:12] <= limit[63:12]``.
The lowest-numbered matching window is used. With ``NUM_WINDOWS`` = N, the
translation index is ``{window, address[shift +: 8 - log2(N)]}``. The bridge
is built with N = 4, so the index is ``{window[1:0], address[shift +: 6]}``.
Index bits above address bit 63 are 0.

.. table:: Events, counter k of each port

   ===  =====================================================================
   k    Event
   ===  =====================================================================
   0    ingress header sent north
   1    egress header sent south
   2    ingress ``disabled``
   3    egress ``disabled``
   4    ingress ``unsupported`` or ``class_mismatch``
   5    egress ``unsupported`` or ``class_mismatch``
   6    ingress ``no_window``
   7    ingress ``idmap_invalid``
   8    ingress ``att_invalid``
   9    egress ``idmap_invalid``
   10   completion dropped in the ingress direction (codes 7 and 8)
   11   completion dropped in the egress direction (codes 7 and 8)
   12   ingress ``tag_timeout``
   13   egress ``tag_timeout``
   14   unsupported request completion sent south
   15   unsupported request completion sent north
   ===  =====================================================================

Counters are 32 bits and wrap. At most one event of each counter occurs in a
cycle. Events 0 and 1 count each header other than an unsupported request
completion that leaves with ``valid`` 1, including one in the cycle after a
partner drops its ready level. A discarded header is not counted. An
unsupported request
completion is counted under event 14 or 15 when it leaves. If its slot meets
a down edge, the completion stays queued and is counted when it leaves in a
later slot. An event in the same cycle as the clear of its counter is
counted after the clear.

Where requests meet
===================

The outcomes below hold at the ports. Where the order is free, both outcomes
are allowed and a test must accept either.

.. table:: Outcomes on a shared address or resource

   ============================================  ==============================================================
   Case                                          Outcome
   ============================================  ==============================================================
   table write and a lookup of the same entry    A header launched before the write's slot uses the old entry,
                                                 one launched after it the new entry. Relative to headers that
                                                 wait in the queues at the time of the write, the order is free.
   window write and a match on that window       as a table write
   completion and allocation of the same tag     A tag is given to a new request only after the final
                                                 completion of the last one has been checked and its free has
                                                 reached the allocator (at least three cycles). A completion
                                                 carrying the old generation is then dropped.
   two final completions for one tag             The first is forwarded and frees the tag, the second is
                                                 dropped with ``cpl_unexpected`` if it is checked before the
                                                 tag is given to a new request (at least 7 cycles after the
                                                 first). A later duplicate from the same domain is
                                                 forwarded to the new request.
   completion whose tag table read (edge 3)      Checked either wholly against the old entry and live bit or
   falls at the edge of a table write of its     wholly against the new ones. The order is free.
   tag
   completion and the timeout of its tag         If the completion is checked before the timeout reaches the
                                                 check, it is forwarded, otherwise dropped. The tag is freed
                                                 exactly once either way.
   completion after two timeouts of its tag      The tag is held out of use while a completion of either
                                                 generation may still arrive, so the late completion is dropped.
   APB access while the core is in reset         ``apb_pslverr`` = 1, no effect
   APB access in the first cycle after a reset   After ``rst_n``: a core-domain access ends with
                                                 ``apb_pslverr`` = 1 until STATUS bit 0 reads 1. After
                                                 ``preset_n``: the access waits up to three ``pclk`` cycles
                                                 while the reset synchronizer releases, then completes as at
                                                 any other time.
   TABLE write while ``preset_n`` is asserted    takes effect entirely or not at all
   TABLE write while ``rst_n`` is asserted       no effect, ``apb_pslverr`` = 1
   TABLE write acknowledged just as ``rst_n``    ``apb_pslverr`` = 1. The write may have landed in an SRAM table,
   is asserted                                   which keeps its contents across the reset, so software writes
                                                 the entry again after a core reset.
   free and timeout of one tag in one cycle      The free wins and no timeout is reported.
   final completion and a second completion      The second is checked against the cleared live bit and dropped
   for the same tag one cycle later              with ``cpl_unexpected``.
   ============================================  ==============================================================

Resets
======

Each reset clears only its own domain.

.. table:: Reset behaviour

   =============  ===================  ======================================================
   Reset          Minimum length       Effect
   =============  ===================  ======================================================
   ``rst_n``      64 ``clk`` cycles    Queues, credits, tags, windows, port control, event
                                       counters and error capture cleared, so every port and
                                       window is disabled. Ready outputs 0. The ID maps, the
                                       address translation table and the tag tables (SRAMs)
                                       keep their contents.
   ``preset_n``   4 ``pclk`` cycles    APB slave cleared, and DATA0 and DATA1 in each cycle of
                                       the reset in which ``apb_psel`` is 0. Traffic continues.
                                       A TABLE write in progress lands entirely or not at all.
                                       An access that the master keeps open across the reset
                                       is run again after it, with the data it began with.
   =============  ===================  ======================================================

After ``rst_n`` every port is disabled, so software must write every table
entry that traffic can reach before it sets the port's enable bit. The SRAMs
come up with unknown contents.

Partition ports
===============

``xdb_port`` has the ``s_`` and ``n_`` ports of the top at single width, and
the ports below on its long edge facing the spine.

.. table:: xdb_port ports facing the spine

   ================  ====  =====  ==================================================
   Port              Dir   W      Description
   ================  ====  =====  ==================================================
   ``clk``           in    1      core clock
   ``rst_n``         in    1      core reset, synchronized inside the partition
   ``cfg_valid``     in    1      one-cycle table write strobe for this partition
   ``cfg_target``    in    4      table, as in the table targets
   ``cfg_index``     in    8      entry
   ``cfg_wdata``     in    64     data
   ``evt_strobe``    out   16     one strobe per counted event, bit k for counter k
   ``err_valid``     out   1      an error was found in this cycle
   ``err_code``      out   5      direction and code
   ``err_hdr``       out   64     header bits 127:64 of the failing header
   ``scan_mode``     in    1      test mode
   ``scan_en``       in    1      shift enable
   ``scan_in``       in    4      chain inputs
   ``scan_out``      out   4      chain outputs
   ================  ====  =====  ==================================================

The spine drives ``cfg_valid`` for at most one cycle in sixteen. Each event
strobe and ``err_valid`` are single-cycle pulses, several in one cycle are
allowed. When several errors are found in one cycle, ``err_`` reports one of
them, in this order: ingress check, egress check, ingress timeout, egress
timeout. Every one is counted.
