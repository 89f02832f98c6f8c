.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

================================
Friarbird-SCRB Integration Notes
================================

1 Design
========

Friarbird-SCRB is delivered as one hard block, ``scrb_top``, which contains
six placements of one hardened partition. Each partition serves one DDR5
subchannel of the memory controller, and the top holds the shared logic.

The levels and instances are listed below.

=====================  ========================================================
Item                   Name
=====================  ========================================================
Top level              ``scrb_top``
Partition level        ``scrb_subch``, hardened once
Partition instances    ``u_subch0`` to ``u_subch5``, subchannel 0 to 5, west to
                       east along the south edge
SRAM macros            ``fakeram7_64x256``, ``fakeram7_64x21`` and
                       ``fakeram7_256x32``, one of each in every partition
Outline                Rectangle of about 5:1, the top's logic in the strip
                       north of the partitions
=====================  ========================================================

2 Ports and Edges
=================

The controller ports are on the south edge and every other port is on the
north edge. Outside budgets are the share of the clock period that the block
leaves outside, measured from the mean clock arrival at the block's registers.

=============================  =====  =========  ===========  ================
Group                          Edge   Clock      Bits         Outside budget
=============================  =====  =========  ===========  ================
``mcN_rd/rsp/wb/pat_*``        south  clk        1,032 per N  350 ps
``mcN_snp_*``                  south  clk        35 per N     400 ps
``s_axi_*``, ``irq``           north  axi_clk    121          1,000 ps
``axi_clk_out``                north  axi_clk    1
``clk``, ``ref_clk``, resets   north             5
``scan_in``, ``scan_out``      north  clk        104          400 ps
``scan_en``, ``test_mode``     north             2
=============================  =====  =========  ===========  ================

In the shift mode every functional port and every scan port is budgeted
2.0 ns of the 5.0 ns period. The outputs that are constant and the inputs
that are not read are listed in the interface specification, section 1.

3 South Pin Order
=================

The file ``flow/pins/south_order.txt`` lists the 1,067 controller port bits of
a partition, one a line, west to east. The groups follow the interface
specification, section 2.1, and every bus starts with bit 0. The partition
places them in that order on M3 and M5 in turn, centred on its south edge,
and every ``mcN_`` pin of the top lies straight below the partition pin that
it feeds, on the same layer.

The order is the controller's pin order. It was fixed at the RTL freeze
(the specification, section 11) and is not changed afterwards.

4 Clocks
========

The clocks are as follows.

===============  ========  ===================================================
Clock            Period    Source
===============  ========  ===================================================
``clk``          1.0 ns    Port, 5.0 ns in the shift mode
``axi_clk``      2.0 ns    ``clk`` divided by two in one register, defined at
                           ``u_axi_clk_div.u_axi_clk_buf/Y``
``axi_clk_out``  2.0 ns    Port, the divided clock forwarded
``ref_clk``      10 ns     Port, asynchronous to ``clk``
===============  ========  ===================================================

The bus master must be clocked from ``axi_clk_out``, because the AXI ports are
timed against ``axi_clk``. The constraints define ``axi_clk_out`` as a
generated clock at the port, so its latency is seen at the pin. An AXI reset
never stops the divider. In the first cycle of a core reset the divider is
held low, so one low phase of ``axi_clk_out`` can last two ``clk`` cycles. It
never gives a runt pulse.

``ref_clk`` clocks only the tick's toggle register and its own reset
synchronizer, and a faster reference clock needs a larger ``TICK_DIV``
(specification, section 6.4). In ``test_mode`` every flop is clocked from
``clk`` through a clock multiplexer.

5 Resets
========

``rst_n``, ``axi_rst_n`` and ``ref_rst_n`` are active low and asynchronous at
the ports. Each passes a two-stage synchronizer of its own domain for its
assertion and its release, so each needs its own clock running: ``clk`` for
``rst_n``, ``axi_clk`` for ``axi_rst_n`` and ``ref_clk`` for ``ref_rst_n``.
They must be held low for at least 16 ``clk`` cycles, 4 ``axi_clk`` cycles and
4 ``ref_clk`` cycles respectively (specification, section 7.3).

At power-up ``clk`` and ``ref_clk`` must run while the resets are held low,
and the release order is free. After a core reset the core-backed registers
answer SLVERR until ``STATUS[0]`` reads 0, and every partition clears its
counter SRAMs in the 256 cycles after the release. Any reset may also be
asserted alone (specification, section 7.4). The memory controller shares
``rst_n``, because a core reset discards a partial write-back at both ends. A
four-state simulation needs ``rst_n`` high for three ``clk`` cycles before its
first assertion (specification, section 7.5).

6 Scan
======

The design has 52 scan chains, all clocked from ``clk`` in the shift mode
with ``test_mode`` and ``scan_en`` high. ``test_mode`` is static. The chains
are assigned as follows.

==============================================  ======================
Ports                                           Chains in
==============================================  ======================
``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]``     ``u_subchN``
``scan_in[51:48]``, ``scan_out[51:48]``         top
==============================================  ======================

Scan flops are swapped in after the floorplan and stitched by location after
global placement. The RTL therefore ties every ``scan_out`` low, and the
chain lengths are known only from the stitched netlist. No chain ends on a
synchronizer's first stage, and no chain leaves its partition.

7 Controller Contract
=====================

The memory controller must keep the following rules on each subchannel.

* ``rd_ready`` is low only while the partition is in reset. The two halves of
  a line are consecutive accepted transfers, first ``rd_last`` = 0 and then
  ``rd_last`` = 1 with the same ``rd_addr``, with any gap between them.
* ``rsp_*`` has no ready, and every half returns five cycles after it was
  accepted.
* A write-back is committed when its first half is accepted. The first half's
  ``wb_valid`` may fall and its payload change before that, so nothing may be
  reserved on a first half that was not accepted. The second half is held
  until it is accepted.
* Every host write is presented on ``snp_*`` in the cycle in which the
  controller accepts it.
* Read data is never older than a host write presented before the first half
  of that read.
* A committed write-back is ordered ahead of any host write to the same line
  that is accepted in the same or a later cycle.
* ``pat_valid`` and ``pat_addr`` hold until ``pat_ready``, and patrol reads
  take the lowest priority.

The outcomes where snoops, reads and write-backs meet on one line are listed
in the interface specification, section 4.2.

8 Hand-off Views
================

The Makefile builds the hand-off views of both levels. The views and their
state are as follows.

================================  ===========  ===============================
View                              Levels       State
================================  ===========  ===============================
RTL and SRAM simulation models    both         Now, ``rtl/`` and ``macros/``
SDC, functional and shift modes   both         Now, ``constraints/``
Synthesized netlist               both         Now, ``make synth``
Placed database, scan-stitched    partition    Now, ``make subch``, through
netlist                                        detailed placement
Placed database                   top          Later, needs the partition's
                                               LEF and Liberty
LEF abstract, Liberty per corner  partition    Later, from the routed
                                               partition
Routed netlist, SPEF              both         Later, with the clock tree and
                                               routing stages
GDS                               both         Later, with routing and the
                                               GDS merge
================================  ===========  ===============================

The Makefile already holds the rule for the partition's LEF and Liberty. The
routed databases, the GDS and the rules script of section 9 are handed over
together.

9 Manufacturability Rules
=========================

The product's manufacturability rules are applied to the stock kit by one
script, ``flow/rules.tcl``, at both levels. It runs as its own stage after the
floorplan and writes the reserved tracks into the database as routing
blockages. The placement stages source it again, because the padding is a
setting of the session. It reads its values from the level's settings file in
``flow/`` and records them in ``reports/rule_settings.rpt`` in the level's
build folder.

The script applies the following rules.

* One free site on each side of every cell with five or more signal pins.
* Signal and clock routing restricted to the level's layers.
* One track in four blocked on the reserved layer across the whole die.

The values of each level are in the specification, section 10.
