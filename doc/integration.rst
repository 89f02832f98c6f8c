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
subchannel of the memory controller, and the top holds the common logic. The
block is built in ASAP7 and runs at 1.0 GHz. Unless a figure names another
source, it was measured on the layouts of run r08, from which the hand-off
views of section 14 were written.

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
Supplies               ``VDD`` and ``VSS``, one domain
=====================  ========================================================

2 Outline and Pins
==================

2.1 Outline
-----------

The block is a rectangle of about 5:1. The six partitions stand in a row
5.400 um above the south edge, and the band below them holds a buffer for
every controller port. The top's own logic fills the strip above the
partitions and the channels between them.

The sizes are given below.

======================  ======================================================
Item                    Value
======================  ======================================================
Die                     675.216 um x 135.540 um (91,518.8 um2)
Partition               102.816 um x 103.140 um
Partition pitch         114.480 um
Channels                11.664 um
Port band               5.400 um, south of the partitions
Top strip               27.000 um, north of the partitions
======================  ======================================================

Every partition is placed in orientation N. Its origin and its extent in the
block's coordinates are given below.

==========  ====================  ======================  ====================
Instance    Origin (um)           x (um)                  y (um)
==========  ====================  ======================  ====================
u_subch0    0.000, 5.400          0.000 to 102.816        5.400 to 108.540
u_subch1    114.480, 5.400        114.480 to 217.296      5.400 to 108.540
u_subch2    228.960, 5.400        228.960 to 331.776      5.400 to 108.540
u_subch3    343.440, 5.400        343.440 to 446.256      5.400 to 108.540
u_subch4    457.920, 5.400        457.920 to 560.736      5.400 to 108.540
u_subch5    572.400, 5.400        572.400 to 675.216      5.400 to 108.540
==========  ====================  ======================  ====================

2.2 Ports and edges
-------------------

The controller ports are on the south edge and every other signal port is on
the north edge. The west and east edges carry no signal pin. Outside budgets
are the share of the clock period that the block leaves outside, measured
from the mean clock arrival at the block's registers (section 4).

=============================  =====  =========  ===========  ================
Group                          Edge   Clock      Bits         Outside budget
=============================  =====  =========  ===========  ================
``mcN_rd/rsp/wb/pat_*``        south  clk        1,032 per N  350 ps
``mcN_snp_*``                  south  clk        35 per N     400 ps
``s_axi_*``, ``irq``           north  axi_clk    121          1,000 ps
``axi_clk_out``                north  axi_clk    1
``clk``, ``ref_clk``, resets   north             5
``scan_in``, ``scan_out``      north  clk        104          400 ps
``scan_en``                    north  clk        1            2.0 ns in shift
``test_mode``                  north  static     1
=============================  =====  =========  ===========  ================

In the shift mode every functional port and every scan port is budgeted
2.0 ns of the 5.0 ns period. ``scan_en`` and ``test_mode`` must be held at 0
in the functional mode, where the constraints set them by case analysis, and
``test_mode`` is held at 1 for shift and capture. The outputs that are
constant and the inputs that are not read are listed in the interface
specification, section 1. The RTL ties ``scan_out`` low and leaves
``scan_in`` unread there, but in the hand-off netlist every ``scan_in`` and
``scan_out`` bit, ``[51:48]`` included, carries a chain (section 11) and must
be connected. The partition ports of the interface specification, section
2.2, connect inside the block and need nothing from the chip.

2.3 Pin places and layers
-------------------------

Every signal pin lies on the die edge, on M3 or on M5. An M3 pin is
0.018 um wide and 0.038 um deep, and an M5 pin is 0.024 um wide and 0.084 um
deep. The south edge holds 6,402 pins and the north edge 233.

The controller pins of subchannel N lie below partition N, on M3 and M5 in
turn (534 on M3 and 533 on M5). Their centres run from 23.481 um to
79.137 um for N = 0 and are shifted by the partition pitch of 114.480 um for
each further N, so the 1,067 pins of a subchannel take 55.656 um of the edge.

The north pins are grouped as follows, west to east.

=======================================  ====================  =============
Pins                                     x (um)                Layers
=======================================  ====================  =============
``scan_in[7:0]``, ``scan_out[7:0]``      44.124 to 45.660      M5
``scan_in[15:8]``, ``scan_out[15:8]``    158.604 to 160.044    M5
``scan_in[23:16]``, ``scan_out[23:16]``  273.084 to 274.620    M5
AXI write address, data and response     329.913 to 336.465    M3, M5
Clocks, resets, ``irq``, test controls   337.596 to 339.516    M3, M5
``scan_in[51:48]``, ``scan_out[51:48]``  339.525 to 340.284    M3, M5
AXI read address and data                340.317 to 346.293    M3, M5
``scan_in[31:24]``, ``scan_out[31:24]``  387.564 to 389.100    M5
``scan_in[39:32]``, ``scan_out[39:32]``  502.044 to 503.580    M5
``scan_in[47:40]``, ``scan_out[47:40]``  616.524 to 618.060    M5
=======================================  ====================  =============

The single-bit ports in the middle of the north edge are placed as below.

===============  ==========  =======
Port             x (um)      Layer
===============  ==========  =======
``clk``          337.596     M5
``ref_clk``      338.625     M3
``rst_n``        338.652     M5
``axi_rst_n``    338.769     M3
``ref_rst_n``    338.844     M5
``axi_clk_out``  338.913     M3
``irq``          339.036     M5
``test_mode``    339.057     M3
``scan_en``      339.516     M5
===============  ==========  =======

The supply pins are described in section 8.

3 South Pin Order
=================

The file ``flow/pins/south_order.txt`` lists the 1,067 controller port bits of
a partition, one a line, west to east. The groups follow the interface
specification, section 2.1, and every bus starts with bit 0. The partition
places them in that order on M3 and M5 in turn, centred on its south edge,
and every ``mcN_`` pin of the top lies straight below the partition pin that
it feeds, on the same layer. The hand-off carries a copy of the file with
each level's views.

The order is the controller's pin order. It was fixed at the RTL freeze
(the specification, section 11) and is not changed afterwards.

4 Clocks
========

4.1 Clock ports
---------------

The clocks are as follows.

===============  ========  ===================================================
Clock            Period    Source
===============  ========  ===================================================
``clk``          1.0 ns    Port, 5.0 ns in the shift and capture modes
``axi_clk``      2.0 ns    ``clk`` divided by two in one register, defined at
                           ``u_axi_clk_div.u_axi_clk_buf/Y``
``axi_clk_out``  2.0 ns    Port, the divided clock forwarded, the reference
                           of the AXI and ``irq`` budgets (section 5)
``ref_clk``      10 ns     Port, asynchronous to ``clk``
===============  ========  ===================================================

``ref_clk`` clocks only the tick's toggle register and its own reset
synchronizer, and a faster reference clock needs a larger ``TICK_DIV``
(the specification, section 6.4). In ``test_mode`` every flop is clocked from
``clk`` through a clock multiplexer.

4.2 Insertion delay
-------------------

``clk`` enters at the middle of the north edge and feeds the six partition
clock pins and the top's registers through the block's own tree. The delays
from the ``clk`` port are given below (run r08). They come from flat timing
of both levels with their extracted parasitics and the 5% derate. A pin's
value and the mean are taken on the middle of each early and late arrival,
and a range runs from the earliest early to the latest late arrival.

=========================================  ==============  ==============  ==============
Insertion delay (ps)                       SS              TT              FF
=========================================  ==============  ==============  ==============
Clock port to partition clock pins         182.3 to 187.2  139.8 to 145.0  116.0 to 121.0
Partition registers, mean arrival          363.6           272.6           222.0
Partition registers, early to late         323.0 to 408.0  240.4 to 307.0  194.0 to 251.7
Top registers, early to late               318.1 to 399.5  241.7 to 296.9  197.4 to 241.4
Worst skew between any two core registers  83.9            62.5            54.6
=========================================  ==============  ==============  ==============

The core clock reaches 34,764 registers, 31,440 of them in the partitions and
3,324 in the top. The SRAM clock pins and the divider register are left out
of these figures.

4.3 Balancing the chip's clock
------------------------------

Every port budget counts from the mean clock arrival at the block's
registers, so the chip's registers that meet the block must see their edge at
that time. The chip's tree builder must therefore treat the ``clk`` pin as a
sink with an insertion delay equal to the partition registers' mean arrival,
which is 363.6 ps at SS, 272.6 ps at TT and 222.0 ps at FF (run r08). The top's
registers are balanced to the same mean by the block's own tree.

The block's timing models carry this delay in their arcs, so the chip's
timing of the ports needs no extra latency on the ``clk`` pin.

5 Forwarded AXI Clock
=====================

The top divides ``clk`` by two in one register, and the divided clock leaves
on ``axi_clk_out``. The bus master must be clocked from ``axi_clk_out``. The
AXI and ``irq`` budgets count from the ``axi_clk_out`` edge at the block's
pin, which the constraints define as a clock generated on the port, so the
master's own budget is its clock-to-output or setup plus the chip's wire and
tree between that pin and the master.

The path from the divider to the pin is built as follows. A BUFx8 drives the
pin, so that the chip's load moves the edge little. Delay buffers stand in
front of it, added until the pin's hold as a data output of the test modes
was met at SS and FF. The pin's edge therefore falls after the edge of the
block's AXI registers, and the AXI outputs and ``irq`` carry hold delay
against it.

The budgets of the bus master are given below, in the 2.0 ns period.

=================================  ==========  ==========  =====================
Ports                              Maximum     Minimum     Left to the master
=================================  ==========  ==========  =====================
``s_axi_*`` inputs                 1,000 ps    0 ps        Clock to output and
                                                           wire, within 1,000 ps
``s_axi_*`` outputs, ``irq``       1,000 ps    0 ps        Wire and setup, within
                                                           1,000 ps
=================================  ==========  ==========  =====================

An input must reach its pin at most 1,000 ps after the ``axi_clk_out`` edge at
the pin and must not change before that edge. An output is valid at its pin
at least 1,000 ps before the next edge, and it can change as early as the
edge itself, so the master's hold must be met by its own clock and wire.

The block was signed off with the load and transition below on
``axi_clk_out``, and a larger load is outside its sign-off.

=====================================  ======================================
Item                                   Limit
=====================================  ======================================
Load on ``axi_clk_out``                at most 20 fF, pins and wire
Transition at the ``axi_clk_out`` pin  at most 50 ps at 20 fF
=====================================  ======================================

The latencies of the forwarded clock and of the divided clock inside the
block are given below (run r08). They come from flat timing of both levels
with their hand-off parasitics and the 5% derate, with 20 fF on the pin. The
pin's latency runs from its early to its late arrival, and the mean arrival
of ``axi_clk`` is taken over the 100 AXI registers, midway between each
register's early and late arrival.

=====================================================  ==============  ==============  ==============
Figure (ps)                                            SS              TT              FF
=====================================================  ==============  ==============  ==============
``axi_clk_out`` latency at the pin, early to late      478.9 to 548.8  348.9 to 398.7  273.4 to 311.7
``axi_clk_out`` transition at the pin                  40.9            28.4            21.8
Change of the late pin latency per fF of load          0.85            0.58            0.44
``axi_clk`` mean arrival at the AXI registers          385.0           280.5           221.7
=====================================================  ==============  ==============  ==============

A smaller load than 20 fF moves the pin edge earlier by the figure per fF,
which leaves input hold and output setup at least as good and takes the
same amount off the outputs' hold slack and the inputs' setup slack, both of
which are larger than the move. The top's timing model holds a
``clk`` to ``axi_clk_out`` arc, so a clock that the chip generates on that pin
takes the pin's latency from the model (section 14.3).

An AXI reset never stops the divider. In the first cycle of a core reset the
divider is held low, so one low phase of ``axi_clk_out`` can last two ``clk``
cycles. It never gives a runt pulse. In the shift and capture modes the
divider toggles on ``clk`` and ``axi_clk_out`` is timed as a data output with
the test modes' 2.0 ns budget.

6 Resets
========

``rst_n``, ``axi_rst_n`` and ``ref_rst_n`` are active low and asynchronous at
the ports. Each passes a two-stage synchronizer of its own domain for its
assertion and its release, so each needs its own clock running. In the
functional and shift modes the constraints bound the wire from each reset
port to its synchronizer's first stage at 1,000 ps and cut its hold. In the
capture mode the tester drives the resets in step with ``clk``, and they are
timed against it with the scan ports' budget and with hold (section 11).
The cycles from each reset at its port to the outputs that it clears, and
the value of every controller output during a core reset, are given in the
interface specification, section 4.6.

Each reset must be held low at its port for at least the time below
(the specification, section 7.3).

=============  ==================  ==================================
Reset          Minimum low         Clock that must run
=============  ==================  ==================================
``rst_n``      16 ``clk`` cycles   ``clk``
``axi_rst_n``  4 ``axi_clk``       ``clk``, from which ``axi_clk`` is
               cycles              divided
``ref_rst_n``  4 ``ref_clk``       ``ref_clk``
               cycles
=============  ==================  ==================================

At power-up ``clk`` and ``ref_clk`` must run while the resets are held low,
and the release order is free. After a core reset the core-backed registers
answer SLVERR until ``STATUS[0]`` reads 0, and every partition clears its
counter SRAMs in the 256 cycles after the release. Any reset may also be
asserted alone (the specification, section 7.4). The memory controller
shares ``rst_n``, because a core reset discards a partial write-back at both
ends. A four-state simulation needs ``rst_n`` high for three ``clk`` cycles
before its first assertion (the specification, section 7.5).

7 Power
=======

The power below was measured by the sign-off run r08 on the routed layouts
with the testbench's ``workload`` run, in the functional mode at TT, with
``clk`` at 1.0 ns and ``ref_clk`` at 10 ns. The activity comes from a run
without cell delays, so glitch power is left out. The block counts each
partition at the 22.3 mW of the partition's own run.

=====================================  ==========  ===========================
Level                                  Power       Of which
=====================================  ==========  ===========================
Partition                              22.3 mW     15.5 mW the SRAMs
Block, the top with six partitions     137.3 mW    133.8 mW the partitions,
                                                   about 3.5 mW the top's own
                                                   logic
=====================================  ==========  ===========================

The static IR drop is limited to 2% of the supply on each rail, and each
level's share of it is 1.0%. Each level was analysed at the power above with
ideal supplies on its own pins, the partition on its M6 supply pins and the
top on its M9 straps with each partition's current drawn at its pins. The
drop from the M9 pins to a partition's cells is therefore at most the sum of
the two levels' drops. The figures are given below (run r08), in percent of
the 0.7 V supply.

=====================================  ==================  ==================
Drop                                   VDD                 VSS
=====================================  ==================  ==================
Partition, from its M6 pins            0.697% (4.88 mV)    0.792% (5.55 mV)
Top, from its M9 pins                  0.527% (3.69 mV)    0.461% (3.23 mV)
Block, both levels together            1.224% (8.57 mV)    1.253% (8.78 mV)
Left of the 2% for the chip's grid     0.776% (5.43 mV)    0.747% (5.22 mV)
=====================================  ==================  ==================

The top's worst VDD point is a port buffer of the band
(``output6642``) and its worst VSS point a clock buffer in the strip
(``clkbuf_leaf_13_clk``). The partition's worst VDD point is its bank
counter SRAM and its worst VSS point a hold buffer at the south edge. Between its supplies and every M9 strap, the chip's own grid may
therefore drop at most the remainder above. Both power and drop rest on the
SRAMs' stated power, so they are estimates (section 10).

8 Supply Straps
===============

The block's supplies arrive on two layers of straps that cover the whole
outline. M8 runs east to west and M9 north to south, and each layer carries
``VSS`` and ``VDD`` in turn at half its pitch, ``VSS`` first. Their figures
are given below (run r06).

=====================  ==========================  ==========================
Item                   M8                          M9
=====================  ==========================  ==========================
Direction              horizontal                  vertical
Width                  1.6 um                      1.6 um
Pitch for each net     10.0 um                     20.0 um
Offset                 a quarter pitch (2.5 um)    a quarter pitch (5.0 um)
                       above the core's lower      from the west edge
                       edge at y = 0.270 um
First ``VSS`` centre   y = 2.770 um                x = 5.000 um
First ``VDD`` centre   y = 7.770 um                x = 15.000 um
Straps                 13 ``VDD``, 14 ``VSS``      33 ``VDD``, 34 ``VSS``
Extent                 x = 0 to 675.216 um         y = 0.261 to 135.279 um
=====================  ==========================  ==========================

The supply pins are the 67 M9 straps, each a pin shape of its full length.
The abstract also shows the ends of the M8 straps at the west and east edges
as pin shapes. The M8 straps feed single-track M7 straps (0.032 um wide,
2.56 um apart for each net), which carry the supply to the top's rails and
to the partitions' M6 supply pins.

The chip must connect to every M9 strap. The block's drop analysis took the
supply as ideal on each of the 67 M9 pin shapes, so a strap left unfed, or
fed at one end only, makes the block's share of section 7 optimistic.

9 Tracks for Chip Nets
======================

Tracks are kept free inside the outline for nets of the chip that cross the
block. They are given below (run r06).

=======  ===========  ================================  ======================
Layer    Direction    Tracks (um)                       Where
=======  ===========  ================================  ======================
M7       vertical     x = 0.016 + 0.256 k, k = 0 to     Whole die, full height
                      2637, 2,638 tracks
M6       horizontal   y = 5.416 + 0.256 k, k = 0 to     Over each partition,
                      402, 403 tracks a partition       across its 102.816 um
=======  ===========  ================================  ======================

On M7 one track in four is reserved across the whole die. The block's
rules check found no wire, cell or pin shape on any of them, and the M7
supply straps stand midway between them. On M6 each partition reserves one
track in four, and the top puts no M6 wire over a partition, so these tracks
are free along the width of each partition. In the channels and in the strip
the top routes on M6, so a chip net cannot pass on M6 from one partition to
the next.

The top's abstract closes every layer from M1 to M9 over the whole outline
but M7, which it closes only between the reserved tracks, a spacing clear of
a wire on each, so that the chip's router can use them. M6 stays closed in
the top's abstract, because the top routes on M6 in the strip and the
channels. The DEF holds the reserved tracks as routing blockages one track
wide, which a chip that reads the DEF in place of the abstract must remove.

10 SRAM Views and Estimates
===========================

The three SRAMs have a typical Liberty view only, which serves every corner.
They carry a 10% derate at sign-off, and their clock pins are left out of
the skew figures of section 4.2. Their power is what their Liberty view and
the sign-off configuration state (4.0 mW for a ``fakeram7_64x256``, 2.0 mW
for a ``fakeram7_256x32`` and 1.0 mW for a ``fakeram7_64x21``).

The following figures rest on these views and are estimates.

* The setup and hold of every path to or from an SRAM at SS and FF, in the
  partition's and the top's timing models.
* The power on the workload (section 7), the SRAMs' part of it above all.
* The static IR drop (section 7), which is computed at that power.

11 Scan
=======

The design has 52 scan chains, all clocked from ``clk`` in the shift mode
with ``test_mode`` and ``scan_en`` high. ``test_mode`` is static. Shift runs
at 200 MHz (5.0 ns), and the scan ports are budgeted 2.0 ns of that period,
in and out, from the mean clock arrival of section 4. In the functional mode
the scan ports keep 400 ps.

Stuck-at capture is timed as a mode of its own, with ``test_mode`` high and
``clk`` at 5.0 ns. Every clock multiplexer then passes ``clk``, so the AXI
and reference domains capture on it. The tester must keep to the protocol
below, on which the capture constraints rest (the specification, section
8.1).

* ``test_mode`` is high and static through the whole test.
* Every port, ``scan_en`` and the resets included, is driven and strobed on
  ``clk`` with 2.0 ns of the period in and out, counted from the mean clock
  arrival of section 4.
* ``scan_en`` rises at least one ``clk`` period before the first strobe of
  ``scan_out`` after a capture, because each scan output is its chain's last
  flop ANDed with ``scan_en`` and that path is given two periods.
* ``axi_clk_out`` is a data output of the divider and is strobed, if at all,
  as data.

The capture constraints are ``scrb_top_capture.sdc``. The paths that capture
adds to the functional mode and how each is constrained are listed in the
specification, section 8.2. The functional model serves the functional mode
and the test model the capture and shift modes (section 14.3).

The chains of release 1.2 are assigned as follows (lengths from run r09).
The partitions' chains are those of release 1.1. The top's chains grew by
the 13 flops of the release 1.2 ECO, from 858, 857, 858 and 857 flops.

==============================================  ======================  ===============
Ports                                           Chains in               Flops a chain
==============================================  ======================  ===============
``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]``     ``u_subchN``            655
``scan_in[51:48]``, ``scan_out[51:48]``         top                     860, 861, 861
                                                                        and 861
==============================================  ======================  ===============

Every scan pattern generated from the release 1.1 netlist unloads the top's
chains out of step, so the chip's patterns must be generated again from the
ECO'd netlist (``scrb_top.v`` of the release 1.2 hand-off). The order of
every top chain, from ``scan_in`` to ``scan_out``, comes with the views as
``scrb_top_scan_chains.txt``. The new flops stand in the chains as follows.

==============================================  =====  ==================================================
Flop                                            Chain  Behind
==============================================  =====  ==================================================
``g_lane[2].u_walker.pass_end``                 48     ``g_lane[2].u_walker.walk_addr[16]``
``u_regfile.irq_enable_pass_done``              48     ``g_lane[1].u_walker.access_rdata[15]``
``g_lane[1].u_walker.pass_end``                 49     ``g_lane[2].u_walker.access_rdata[2]``
``u_regfile.pass_done[0]``, ``[3]``             49     ``u_regfile.access_addr[6]``, then ``pass_done[0]``
``g_lane[5].u_walker.pass_end``                 49     ``u_errlog.g_entry[10].stored[1]``
``u_regfile.pass_done[1]``, ``[4]``             50     ``u_errlog.g_entry[12].stored[7]``, then
                                                       ``pass_done[1]``
``g_lane[3].u_walker.pass_end``                 50     ``g_lane[4].u_walker.access_rdata[23]``
``g_lane[0].u_walker.pass_end``,                51     ``g_lane[4].u_walker.access_rdata[18]``, then
``u_regfile.pass_done[2]``, ``[5]``                    each behind the one before
``g_lane[4].u_walker.pass_end``                 51     ``g_lane[4].u_walker.walk_addr[16]``
==============================================  =====  ==================================================

Scan flops are swapped in after the floorplan and stitched by location after
global placement. In RTL simulation every ``scan_out`` therefore reads 0, and the
chain lengths are known only from the stitched netlist. No chain ends on a
synchronizer's first stage, and no chain leaves its partition.

12 Controller Contract
======================

The block holds ``rd_ready`` low only while the partition is in reset, and
``rsp_*`` has no ready, because every half returns five cycles after it was
accepted. The memory controller must keep the following rules on each
subchannel.

* The two halves of a line are consecutive accepted transfers, first
  ``rd_last`` = 0 and then ``rd_last`` = 1 with the same ``rd_addr``, with
  any gap between them.
* ``rsp_*`` must be taken in the cycle in which it is valid.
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

13 Manufacturability Rules
==========================

The product's manufacturability rules are applied to the stock kit by one
script at both levels, which the hand-off carries as ``rules.tcl``. It runs
as its own stage after the floorplan and writes the reserved tracks into the
database as routing blockages. The placement stages source it again, because
the padding is a setting of the session.

The script applies the following rules.

* One free site on each side of every cell with five or more signal pins.
* Signal and clock routing restricted to the level's layers (M1 to M6 in a
  partition, M1 to M7 at the top).
* One track in four blocked on the reserved layer across the whole die (M6
  in a partition, M7 at the top).

The values of each level are in the specification, section 10. The rules
report of each level, written again by the hand-off, found every rule met
(run r08).

14 Hand-off Views
=================

14.1 Building the views
-----------------------

The views are rebuilt with the following commands.

=======================  =====================================================
Command                  Result
=======================  =====================================================
``make gds``             Both levels to GDS, with the partition's LEF and
                         Liberty, in each level's build folder
``make handoff``         The views of both levels in ``build/handoff/``, the
                         rules reports, the listings and the read-back
``make handoff-check``   The read-back alone, on the views already in
                         ``build/handoff/``
``make handoff-bad``     The read-back on a copy of the top's FF functional
                         model with two arcs eased, which must fail
=======================  =====================================================

``make handoff`` starts no layout run. It stops when an input is missing,
when an input changed less than 60 s before, when a level's DEF, netlist or
GDS is older than its database, or when the top was built on older partition
views. It writes each corner's parasitics and both timing models from the
final database, runs the rules report, lists every file with its size and
MD5 in ``MANIFEST.txt`` and ends with the read-back. It fails if its inputs
changed while it ran. The logs and step times are kept in
``build/handoff/logs/`` and the read-back's logs in ``build/handoff/check/``.

``make handoff-bad`` eases the hold of ``mc2_snp_addr[7]`` and the late delay
to ``mc3_wb_data[17]`` by 6 ps each, and passes only when the read-back
reports exactly these two ports as kinder than flat timing.

14.2 Views
----------

Each level's views are written to ``build/handoff/scrb_top/`` and
``build/handoff/scrb_subch/``, with the names below for the top.

==========================================  ====================================
File                                        Contents
==========================================  ====================================
``scrb_top.lef``                            Abstract, the same at every corner
``scrb_top_SS.lib``, ``_TT``, ``_FF``       Functional timing model of each
                                            corner (section 14.3)
``scrb_top_test_SS.lib``, ``_TT``, ``_FF``  Test timing model of each corner,
                                            for capture and shift
``scrb_top_SS.spef``, ``_TT``, ``_FF``      Parasitics of the top level, the
                                            partitions as blocks
``scrb_top.v``                              Routed netlist, scan-stitched, with
                                            fill and tap cells
``scrb_top.def``, ``scrb_top.odb``          Final layout, filled
``scrb_top.gds``                            GDS, the partitions merged in, the
                                            SRAMs as empty cells
``scrb_top_func.sdc``,                      Constraints of the functional,
``scrb_top_capture.sdc``,                   capture and shift modes
``scrb_top_shift.sdc``
``rules.tcl``, ``scrb_top_rules.rpt``       Manufacturability rules and their
                                            report
``south_order.txt``                         Controller pin order (section 3)
``MANIFEST.txt``                            Source database, checkout, and the
                                            size and MD5 of every file
==========================================  ====================================

Flat timing of the whole block needs both levels' netlists and parasitics,
the partition's parasitics read once for each instance. The RTL and the SRAM
simulation models stay in ``rtl/`` and ``macros/``.

14.3 Timing models
------------------

Each corner has a functional model and a test model of the top, written by
the router from the final database on that corner's hand-off parasitics.
Both models hold one cell named ``scrb_top`` with the same pins, so the chip
changes the mode by reading the other library. The constraints are read
without their driving cells, so every arc counts from the pin. The models
and the modes that they serve are given below.

==========================================  ==================  ==============
Model                                       Written from        Serves
==========================================  ==================  ==============
``scrb_top_SS.lib``, ``_TT``, ``_FF``       Functional          Functional
                                            constraints,        mode
                                            ``scan_en`` free
``scrb_top_test_SS.lib``, ``_TT``, ``_FF``  Capture             Capture and
                                            constraints,        shift
                                            ``scan_en`` free
==========================================  ==================  ==============

In the capture mode the chip reads the test model with the capture
constraints. In the shift mode it reads the same model with the shift
constraints, which hold ``scan_en`` at 1. A timing model cannot follow a
case analysis into the block, so the test model keeps the arcs of both
``scan_en`` values in shift. The read-back found it harsher than flat timing
of shift at every port (section 14.4).

Every arc of the functional model is related to ``clk``, those of the AXI
ports and ``irq`` too, although their registers run on the divided clock.
The model has a clock-to-output arc from ``clk`` to ``axi_clk_out`` through
the divider register, so a clock that the chip generates on that pin takes
the pin's latency from the model. The router gives no arc to an output that
carries a generated clock, so the model is written with the divided clock
defined at the clock multiplexer, past its branch to ``axi_clk_out``, and
with no clock on the port. The read-back defines the forwarded clock and
times the AXI and interrupt ports against it with the constraints below, on
a parent that takes every pin of the block out to a port of its own. A chip
gives the same on the block's pins::

   create_generated_clock -name axi_clk_out -source [get_ports clk] -divide_by 2 \
     [get_ports axi_clk_out]
   set_multicycle_path -setup -end   2 -from [get_clocks axi_clk_out] -to [get_clocks clk]
   set_multicycle_path -hold  -end   1 -from [get_clocks axi_clk_out] -to [get_clocks clk]
   set_multicycle_path -setup -start 2 -from [get_clocks clk] -to [get_clocks axi_clk_out]
   set_multicycle_path -hold  -start 1 -from [get_clocks clk] -to [get_clocks axi_clk_out]

The multicycle paths are needed because the model relates the AXI and
interrupt ports to ``clk``. They give setup the two ``clk`` periods of the
divided clock and keep hold at the launching edge. In a chip with other
paths between ``clk`` and the forwarded clock, they must be limited to the
block's AXI and ``irq`` pins. The models carry no transition limit on
``axi_clk_out``, so the chip must apply the limit of the functional
constraints to the pin itself.

Every setup and hold check of both models is 2 ps harsher, and every early
delay 5 ps shorter, than the router wrote them. The models lump each port's
wire into the pin's capacitance, so a driver outside sees all of it at once
and is slower than on the extracted wire. Without this guard band the
read-back found setup at the inputs up to 1.1 ps and hold up to 4.0 ps
kinder than flat timing.

14.4 Read-back
--------------

The read-back reads the top's abstract and each model as the chip reads
them. It checks the abstract against the DEF, and each model against flat
timing of both netlists on the hand-off's own parasitics, at SS, TT and FF.
The functional model is compared in the functional mode, and the test model
in the capture and in the shift mode, each with its own constraints. The
views of run r08 passed in all nine with the following results.

* The abstract has 233 pins on the north edge and 6,402 on the south edge,
  as the DEF has.
* Every signal pin has the layer, shape and direction of the DEF.
* The DEF and the abstract have 6,637 ports (6,635 signal), and both models
  have the 6,635 signal ports.

Both sessions count the port budgets from the clock edge at the ``clk``
port, because the model has no registers whose mean arrival could serve, so
the hold slacks are negative by about the insertion delay that the chip's
balanced clock covers (section 4.3). In the functional mode both read the
constraints with ``scan_en`` free, as the model was written, so that
``scan_out`` is compared too. Every port is compared on its own setup and
hold slack, and a group passes only where no port of the model is kinder
than flat timing. A port that flat timing times and the model does not
counts as kinder. The port groups are given below.

=================  =========================  =============  ==================
Group              Ports                      Bits           Modes compared
=================  =========================  =============  ==================
Controller         ``mcN_rd/rsp/wb/pat_*``    2,202 in,      All
                                              3,990 out
Snoop              ``mcN_snp_*``              210 in         All
AXI                ``s_axi_*``                79 in, 41 out  All
``irq``            ``irq``                    1 out          All
Scan               ``scan_in``, ``scan_out``  52 in, 52 out  All
                   ``scan_en``                1 in           Capture
``axi_clk_out``    ``axi_clk_out``            1 out          All, by its
                                                             latency in the
                                                             functional mode
Resets             ``rst_n``, ``axi_rst_n``,  3 in           Capture
                   ``ref_rst_n``
=================  =========================  =============  ==================

The worst slacks of the functional model and of flat timing, and the spread
of the model against flat timing port by port, are given below in ps. A
negative spread means that the model is harsher. At every corner both
sessions found the worst slack of each group at the same port.

==========  ======  ===================  ==============  ==================  ==============
Group       Corner  Setup, model / flat  Model off flat  Hold, model / flat  Model off flat
==========  ======  ===================  ==============  ==================  ==============
Controller  SS      -122.0 / -119.2      -3.1 to -0.4    -258.3 / -254.5     -4.3 to -3.2
            TT      92.8 / 95.4          -2.7 to -0.6    -207.8 / -204.2     -4.2 to -3.2
            FF      212.6 / 214.5        -2.5 to -0.6    -183.8 / -180.3     -4.1 to -3.3
Snoop       SS      465.3 / 465.9        -0.7 to -0.4    -247.4 / -243.5     -4.0 to -3.6
            TT      526.9 / 527.5        -1.0 to -0.6    -204.5 / -200.9     -3.7 to -3.3
            FF      560.1 / 560.8        -1.0 to -0.6    -180.6 / -177.1     -3.8 to -3.3
AXI         SS      468.4 / 510.2        -45.4 to -41.8  113.6 / 158.6       -46.6 to -44.8
            TT      627.1 / 658.0        -34.2 to -30.9  68.7 / 102.4        -35.6 to -33.6
            FF      716.2 / 740.9        -27.8 to -24.6  43.4 / 71.0         -29.4 to -27.6
``irq``     SS      594.9 / 640.3        -45.4           133.4 / 178.3       -44.9
            TT      726.9 / 761.0        -34.2           81.6 / 115.2        -33.7
            FF      796.8 / 824.6        -27.8           53.4 / 81.0         -27.6
Scan        SS      -89.8 / -87.2        -3.0 to -0.4    -264.6 / -262.0     -4.1 to -2.6
            TT      90.5 / 92.8          -2.6 to -0.6    -211.1 / -208.6     -4.3 to -2.5
            FF      190.3 / 192.4        -2.5 to -0.6    -180.0 / -177.5     -4.5 to -2.5
==========  ======  ===================  ==============  ==================  ==============

The worst controller setup is at an output at every corner, because an
output budget counted from the clock edge at the port loses the insertion
delay that the chip's balanced clock gives back (section 4.3). The AXI and
interrupt arcs are harsher chiefly by the clock reconvergence credit of the
path from ``clk`` through the divider, which the launch and capture clocks
of these ports share in flat timing and
which the model cannot give.

The latency of ``axi_clk_out`` at its pin, at the functional constraints'
load of 20 fF, is given below in ps. The model's late latency must be no
shorter than flat timing's, because it delays the launch of every AXI input,
and its early latency no longer, because it sets the capture of every AXI
output.

======  ==================  ==============  ===================  ==============
Corner  Late, model / flat  Model off flat  Early, model / flat  Model off flat
======  ==================  ==============  ===================  ==============
SS      549.8 / 548.8       -0.9            474.6 / 478.9        -4.4
TT      399.6 / 398.7       -0.9            344.4 / 348.9        -4.5
FF      312.4 / 311.7       -0.8            268.9 / 273.4        -4.4
======  ==================  ==============  ===================  ==============

The spread of the test model against flat timing over the three corners is
given below in ps.

===============  =============  ============  ============  ============
Group            Capture setup  Capture hold  Shift setup   Shift hold
===============  =============  ============  ============  ============
Controller       -3.1 to -0.4   -4.3 to -3.2  -3.1 to -0.4  -4.3 to -3.2
Snoop            -1.0 to -0.4   -4.0 to -3.3  -1.0 to -0.4  -4.0 to -3.3
AXI              -1.6 to -0.8   -5.0 to -2.5  -1.6 to -0.8  -5.0 to -2.5
``irq``          -1.6 to -1.0   -4.5 to -4.3  -1.6 to -1.0  -4.5 to -4.3
Scan             -3.0 to -0.4   -5.1 to -2.5  -4.2 to -0.4  -4.5 to -2.5
``axi_clk_out``  -1.1 to -0.8   -4.3 to -4.2  -1.1 to -0.8  -4.3 to -4.2
Resets           -1.6 to -1.4   -2.7 to -2.5  Not compared  Not compared
===============  =============  ============  ============  ============

14.5 Known limits of the views
------------------------------

The views have the following limits.

* The AXI and interrupt arcs of the functional model are 24 to 46 ps
  harsher than flat timing (section 14.4). The AXI outputs were repaired
  with 50 ps of hold margin against the forwarded clock for this reason, so
  hold at them reads +43.4 ps at FF with the model, against +71.0 ps flat.
* The functional model keeps the ``scan_out`` arcs from ``clk`` and the
  arcs from ``scan_en``, because it is written with ``scan_en`` free. A case
  analysis on the ``scan_en`` pin turns off only the arcs from that pin.
* The models leave out path exceptions given with ``-through`` or ``-to``,
  which here are the 1,000 ps bound and the cut hold on the crossing from
  ``ref_clk`` to ``clk``. That crossing lies inside the block, and the model
  may be too tight where it leaves them out.
* The reset ports are compared only in the capture mode. In the functional
  and shift modes they carry only a bound that ignores clock latency and a
  cut hold, and the read-back does not compare them there.
* Every SDC file sources ``/opt/signoff/sdc.tcl``, which gives the procedure
  that measures the mean clock arrival for the port budgets. Integration
  needs that file too to read the constraints.
* The hand-off SPEF files of SS and TT differ from that of FF only in how a
  few nets are split into segments. Every net's total capacitance is the
  same in all three, because the kit's extraction rules hold one process
  model.
* The top's abstract closes every layer over the whole outline but the
  reserved M7 tracks of section 9, and M6 over the partitions stays closed.
* The kit has no layout of the SRAMs, so they stand in both levels' GDS as
  empty cells.

15 Release 1.2
==============

Release 1.2 adds patrol pass completion (the interface specification,
section 4.8) as a functional ECO on release 1.1's routed top. The outline,
pins, pin order, abstract, power grid, clock tree and layers M7 to M9 are
those of release 1.1, and the partitions are unchanged. The ECO'd top's
abstract equals release 1.1's pin for pin (``make eco-lef``), so the chip's
floorplan and top-level routing stand as they are.

The following changes reach the chip.

=====================================  ===================================================
Item                                   Change
=====================================  ===================================================
``PAT_DONE`` (0x002C)                  New register, RO and W1C, bit N set when walker
                                       N ends a pass
``IRQ_STATUS[2]``, ``IRQ_ENABLE[2]``   New interrupt source, a level while any
                                       ``PAT_DONE`` bit is set, and its enable
``ID``                                 Revision field [15:0] reads 2
``irq``                                Also rises for ``PAT_DONE`` when enabled, within
                                       the same two ``axi_clk`` cycles as the other
                                       sources
Scan chains                            13 flops more in the top's chains (section 11),
                                       so patterns are generated again
Timing models                          Written again from the ECO'd top (section 14)
=====================================  ===================================================

At release 1.2's own commit (04dc4ed), the views of release 1.2 are
written by ``make eco-handoff`` into
``build/eco/handoff/``, in the same form as those of section 14, after the
views of release 1.1 in ``build/handoff/``, and are read back in the same
way. Release 1.1 is rebuilt from the same checkout by ``make gds`` and
``make handoff``.

16 Release 2.0: 1.1 GHz Grade
=============================

Release 2.0 is the 1.1 GHz speed grade of release 1.2 (the specification,
section 13), for a controller paired with DDR5-8800. Its function is release
1.2's, cycle for cycle at every port, and both levels keep release 1.2's
outlines, pin places, pin order, layers and power grid, so the chip's
floorplan and top-level routing take it unchanged. ``make lef-check``
compares each level's abstract with release 1.2's pin for pin and in its
outline. The grade's databases are also signed off as the 1.0 GHz part.

The following items differ from release 1.2 at the chip.

=====================================  ===================================================
Item                                   Grade
=====================================  ===================================================
``clk``                                909 ps in the functional mode
``axi_clk``, ``axi_clk_out``           ``clk`` divided by two, 1,818 ps
``ref_clk``                            10 ns, unchanged (11 core cycles a period)
Shift and capture                      5.0 ns, unchanged
Port budgets                           unchanged in absolute time: 350 ps for the
                                       controller, 400 ps for the snoop, 1.0 ns at the
                                       ``axi_clk_out`` pin for AXI4-Lite and ``irq``
Synchronizer bounds                    one core period, 909 ps
Scan chains                            a new order (below), so patterns are generated
                                       again from the grade's netlist
Timing models                          written from the grade's layouts (section 14)
=====================================  ===================================================

The forwarded clock's latency at its pin with 20 fF, from flat timing of the
grade's hand-off at 909 ps (run r12), is given below. The load limits of
section 5 stand.

=====================================================  ==============  ==============  ==============
Figure (ps)                                            SS              TT              FF
=====================================================  ==============  ==============  ==============
``axi_clk_out`` latency at the pin, early to late      483.2 to 553.1  351.3 to 400.7  274.5 to 312.3
``axi_clk_out`` transition at the pin                  40.9            28.4            21.9
Change of the late pin latency per fF of load          0.85            0.59            0.44
=====================================================  ==============  ==============  ==============

The grade's layouts are new, so every chain has a new order. The lengths
are given below (run r12). The order of every chain, from ``scan_in`` to
``scan_out``, comes with the views as ``scrb_top_scan_chains.txt`` and
``scrb_subch_scan_chains.txt``, and patterns must be generated from the
grade's netlists (``scrb_top.v`` and ``scrb_subch.v`` of the hand-off).

==============================================  ======================  ===============
Ports                                           Chains in               Flops a chain
==============================================  ======================  ===============
``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]``     ``u_subchN``            657
``scan_in[51:48]``, ``scan_out[51:48]``         top                     865, 866, 865
                                                                        and 865
==============================================  ======================  ===============

The views of the grade are written by ``make handoff`` into
``build/handoff/`` and are read back as in section 14.4. Release 1.2 is
rebuilt from its own commit (04dc4ed).

17 Release 2.1: Power Recovery and Spare Cells
==============================================

Release 2.1 is a new base-layer release of the grade (the specification,
section 14). Its function is release 2.0's, which is release 1.2's, and its
outlines, pins, pin order, layers and power grid are release 2.0's, so its
footprint and abstracts are release 1.2's pin for pin (``make lef-check``).
It lowers the sustained-workload power at 909 ps and carries spare cells
for metal-only fixes. The power of each level on the sustained workload is
given below (sign-off runs of run r12 for release 2.0 and run r15 for release 2.1).

===================================  ==============  ==============
Figure (mW)                          Release 2.0     Release 2.1
===================================  ==============  ==============
Partition at 909 ps                  24.70           19.17
Top with six partitions at 909 ps    152.14          118.98
Top's own cells at 909 ps            3.93            3.96
Partition at 1.0 GHz                 22.51           17.48
Top with six partitions at 1.0 GHz   138.64          108.46
===================================  ==============  ==============

Every spare cell is listed in ``scrb_subch_spares.tsv`` and
``scrb_top_spares.tsv`` of the hand-off, with its instance, cell, place in
um, tie net and, for a spare flop, its chain and position. A metal-only fix
starts from that list: it disconnects a spare's input from its tie net and
routes the new nets on the levels' signal layers. The spare flops sit on
ungated clock leaves and in the scan chains, so one used by a fix needs no
new clock wire.

The spare flops lengthen the chains, so every chain has a new order and
patterns must be generated again from release 2.1's netlists (``scrb_top.v``
and ``scrb_subch.v`` of the hand-off). The lengths are given below.

==============================================  ======================  ===============
Ports                                           Chains in               Flops a chain
==============================================  ======================  ===============
``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]``     ``u_subchN``            659
``scan_in[51:48]``, ``scan_out[51:48]``         top                     871, 869, 872
                                                                        and 870
==============================================  ======================  ===============

The timing models are written again from release 2.1's layouts and read
back as in section 14.4. Their setup and hold checks carry a guard band of
3 ps, where release 2.0's carried 2 ps, because the top's clock port wire
is longer. With it, the models read the AXI and ``irq`` ports 34 to 60 ps
harsher than flat timing (section 19). Release 2.0 is rebuilt from its own commit (1bcb890).

18 Release 2.2: Revision 3
==========================

Release 2.2 carries revision 3 (the specification, section 15). Both levels
are laid out again with release 2.1's flow from the revision 3 RTL, in
release 1.2's outlines, pins, pin order, layers and power grid, with release
2.1's spare plan. The chip's floorplan takes it unchanged, but every mask
of both levels changes. The registers and ports that software and the
controller see change as given below (the interface, sections 2.3, 3.1,
3.2, 3.4, 4.4 and 4.6).

=============================  =================================================
Register or port               Revision 3
=============================  =================================================
Top ``ID``                     Revision field 3 (0x5C2B0003)
Top ``CTRL[1]`` ``PAT_HOLD``   RW, reset 0 by the core reset; withholds every
                               walker's offer, one cycle after it is written
Partition ``STATUS[2]``        1 while the partition holds a patrol offer not
                               yet taken at ``pat_*``
Partition 0x820 to 0x83C       Read-to-clear copies of the eight statistics
Partition statistics           A clear keeps the increment of its own cycle
Partition ``RD_FLAGS``         A write of 1 does not clear a flag that an
                               increment sets in the same cycle
Partition ``walk_ready``       Low in every cycle in which the partition is in
                               reset, as ``rd_ready`` is
Top ``s_axi_awready``,         Low in every cycle in which the AXI slave is in
``s_axi_wready`` and           reset, from ``axi_clk`` cycle 2 after
``s_axi_arready``              ``axi_rst_n`` falls (3 in release 2.1)
=============================  =================================================

Software that stops patrol traffic for a window sets ``PAT_HOLD`` and waits
until ``STATUS[2]`` reads 0 in all six partitions (the specification,
section 15.4). A driver that writes ``CTRL`` must give ``PAT_HOLD`` the
value it wants, because every write loads both bits.

The chains are stitched again by place. The partition's eight chains hold
659 flops each, as in release 2.1, and the top's own four chains 872, 873,
872 and 872 flops (release 2.1: 871, 869, 872 and 870). The order of every
chain comes with the views, and scan patterns must be generated from release
2.2's netlists. Every spare cell is free, and the spare list comes with the
views as ``LEVEL_spares.tsv``.

The ``axi_clk`` divider's clock pin carries two delay stages in release 2.2
(the specification, section 15.5), so the forwarded clock and the AXI
registers run later than in earlier releases. The latency of
``axi_clk_out`` at its pin with 20 fF, from flat timing in the read-back of
release 2.2's hand-off (run r21), is given below in ps. It is about 55 ps
later than the grade's of run r12 (section 16), and the AXI budgets count
from the pin, so they are unchanged.

=====================================================  ==============  ==============  ==============
Figure (ps)                                            SS              TT              FF
=====================================================  ==============  ==============  ==============
``axi_clk_out`` latency at the pin, early to late      537.5 to 613.6  392.8 to 447.2  308.4 to 350.4
=====================================================  ==============  ==============  ==============

19 Open Items
=============

The notes leave the following open.

* The top's models relate the AXI and ``irq`` arcs to ``clk``, because the
  router writes no arcs against a clock generated on an output. The chip
  times them against the forwarded clock with the constraints of section
  14.3, and the models cannot give the credit for the clock path that the AXI
  registers share with the pin, so they read those ports 29 to 54 ps harsher
  than flat timing in release 2.2's read-back (run r21; section 14.4 gives
  run r08's figures). The AXI outputs keep enough hold slack
  that the models pass hold as well.
* The skew figures of section 4.2 hold for the functional mode. The test
  modes rest on sign-off's setup and hold at 200 MHz.
