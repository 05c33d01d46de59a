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
