.. ----------------------------------------------------------------------------
.. r15_power_spares.rst  Release 2.1 power lever, spares and sign-off
.. ----------------------------------------------------------------------------

======================================================
Run r15: Power Recovery and Spare Cells of Release 2.1
======================================================

1 Run
=====

Run r15 made release 2.1's layouts in the working build: the SRAM clock
gates (the specification, section 14.2), the spare clusters (section 14.3)
and the two closure changes that they asked for. The lever was judged first
on the partition alone, placed and routed at 909 ps with the sign-off
command's power and slack checks (``--only power,slack``). Both levels were
then built with ``make gds`` at commit 2b5189e, and ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran the four configurations, which
wrote ``runs/signoff.csv``, followed by the own checks, their bad inputs,
the lockstep comparison and the induction proofs. ``make handoff`` read the
same databases. The baseline is release 2.0's (Run r14: Power Baseline of
Release 2.0). The release runs on a clean clone are run r16.

2 The SRAM Clock Lever
======================

The first attempt placed a clock gate in front of each SRAM in the RTL and
measured 24.84 mW, more than release 2.0. The clock tree stage takes every
SRAM clock pin off its net before the tree is built and feeds it from the
register tree afterwards, so the gate was left driving nothing and the SRAMs
ran ungated, with the gate's own power added. The stage now keeps a gated
SRAM's gate: it takes the gate's clock pin off instead, sizes the gate to
ICGx4 and feeds it where it fed the SRAM's own buffer. The partition's
figures before and after are given below, in mW (``--only power,slack`` for
the two trials, full sign-off runs for the baseline and the final layout,
which also holds the spares).

===========================  ============  ===============  ===============  ============
Figure                       Release 2.0   Gate bypassed    Gate fed by the  Release 2.1,
                             (run r12)     (first attempt)  tree             spares in
===========================  ============  ===============  ===============  ============
Total                        24.702        24.838           19.211           19.169
Macro (SRAMs and limits)     17.010        17.010           11.315           11.315
Clock tree                   1.553         1.483            1.466            1.471
Sequential                   3.645         3.639            3.641            3.657
Combinational                2.494         2.706            2.789            2.727
Leakage                      0.412         0.414            0.414            0.411
Setup slack at SS            +32.2 ps      +37.1 ps         +27.3 ps         +25.1 ps
Hold slack                   +5.1 ps       +5.4 ps          +4.7 ps          +7.0 ps
===========================  ============  ===============  ===============  ============

Each SRAM's own power fell from 3.10 mW to 1.12 mW (counters) and 1.37 mW
(write-back queue), as chip enable's duty predicts. The 5.53 mW saved is
97% of the breakdown's estimate of 5.72 mW. The other levers of the
specification, section 14.2, were not made, because this one meets both
goals with about four times the margin.

3 Top Closure with the Gates
============================

The top was laid out again on the gated partition's views. Before routing
its setup was +32.6 ps, but after the routed repair it read -28.8 ps. The
test-mode hold repair had found -34.3 ps in shift and -53.4 ps in capture,
and its hold buffers (59 in the capture turn alone) included some on
functional paths from the lane resets into ``g_lane[1].u_port.csr_req_*``, which the test
modes' slow clock does not see. Each turn of the routed repair now ends
with functional setup in its own mode, repaired when negative. The next
turn found -28.8 ps and repaired it to +18.8 ps with test-mode hold still at
+8.3 ps.

.. code-block:: text

   scrb_top_capture.sdc, turn 1: worst hold slack -53.4 ps against a margin of 3.0 ps
   functional mode, turn 1: worst setup slack -28.8 ps
   scrb_top_shift.sdc, turn 2: worst hold slack 8.3 ps against a margin of 3.0 ps
   functional mode, turn 2: worst setup slack 18.8 ps

4 Spares
========

The spare stage placed 16 clusters in the partition and 21 at the top (the
top began at 20 and added one to bring a register within reach). Routed
timing from the stage reports, with synthesis held fixed so that both
builds share one netlist, is given below in ps (setup / hold).

==============  ====================  ====================  ====================  ====================
Stage           Partition, no spares  Partition, spares     Top, no spares        Top, spares
==============  ====================  ====================  ====================  ====================
Clock tree      21.5 / 5.3            4.4 / 5.7             30.6 / 5.8            8.3 / 6.1
Detailed route  21.0 / 4.9            16.8 / 7.9            32.6 / 12.5           14.2 / 14.0
Final           21.0 / 4.9            16.8 / 7.9            18.8 / 12.6           21.1 / 9.0
==============  ====================  ====================  ====================  ====================

Placement varies from run to run by a few ps (two partition runs without
spares at placement densities 0.615 and 0.625 gave 18.9 and 17.2 ps, and a
run with spares but no spare flops 16.8 ps), so the partition's loss of
about 4 ps lies near that spread.

With the spares in, the own skew check failed at FF:

.. code-block:: text

   MISS  skew FF: 58.7 ps (limit 100), top to partition 56.7 ps, split 30.9 / 11.1 / 11.2 ps
     (limits 65 / 15 / 30 with 5 ps spare), over: partition clock pins

The routed repair sized each partition pin's last delay stage nearest the
top's middle at SS alone, which left the pins 5.0 ps apart at SS and
11.2 ps at FF, because the weakest sizes slow down unlike the others at FF.
The repair now evens the sizes pin by pin against the larger of both
spreads, with a small weight on the pins' mean (6.9 ps at SS, 7.6 ps at FF
in its own estimate). The hand-off read-back then found the top's models
up to 0.9 ps kinder than flat timing at the inputs, in every mode and
corner. The tree builder had put the top's root buffer 40 um east of the
clock port, so the port's wire grew from 44 to 66 um and the models' clk
pin from 7.5 to 10.3 fF. The models' guard band on checks was raised from
2 to 3 ps, and the read-back passed in all three modes at SS, TT and FF.

5 Sign-Off
==========

Each configuration gave SIGNOFF PASS. The figures at 909 ps and the same
databases timed as the 1.0 GHz part are given below, with release 2.0's
(run r12) in parentheses.

=============================  =====================  =====================  =====================  =====================
Figure                         scrb_subch_1100        scrb_top_1100          scrb_subch (1.0 GHz)   scrb_top (1.0 GHz)
=============================  =====================  =====================  =====================  =====================
Verdict                        PASS, 28 checks        PASS, 29 checks        PASS, 28 checks        PASS, 29 checks
Power on the workload          19.169 mW (24.702)     118.977 mW (152.139)   17.476 mW (22.510)     108.461 mW (138.639)
Power goal                     at most 23.46 mW       at most 144.5 mW       none                   none
Setup slack at SS              +25.1 ps (+32.2)       +4.1 ps (+36.1)        +65.0 ps (+70.2)       +95.1 ps (+127.1)
Hold slack                     +7.0 ps (+5.1)         +7.5 ps (+2.4)         +7.0 ps                +7.5 ps
Static IR drop                 0.90% (0.82)           0.62% (0.74)           0.82%                  0.57%
Read throughput                35.204 GB/s            35.204 GB/s            32 bytes a cycle       32 bytes a cycle
Cells at synthesis             18,779 (18,631)        12,109 (12,109)        18,779                 12,109
=============================  =====================  =====================  =====================  =====================

The top's own cells draw 3.961 mW at 909 ps (118.977 less six partitions at
19.169), against 3.929 mW in release 2.0. The sign-off runs took 15.9,
34.2, 14.9 and 34.1 minutes in turn, and ``make signoff`` exited 0 after
116.5 minutes.

The mutant checks passed their bars at both levels in both configurations
and left the survivors of release 2.0 (partition 99 and 107, top 92 with the
extra bench), none of them in the new gates:

.. code-block:: text

   survivor 99 (control): rtl/subch/scrb_cnt_sram.sv:116: bit 5 of the value after
     'refresh_index <= refresh_index + 1'b1;' inverted in 'if (rst) begin'
   survivor 107 (control): rtl/subch/scrb_cnt_sram.sv:331: u_mgmt.u_cnt_row.u_gate_fetch.enable stuck at 1
   survivor 92 (control): rtl/subch/scrb_csr_slave.sv:74: bit 0 of a constant inverted in 'request <= 1'b0;'

The power breakdown of the new runs (``make power-breakdown``) shows each
SRAM clocked on its accesses alone:

.. code-block:: text

   Macro                                     ce_in high  Edges at pin  Edges idle  Internal  Idle edges
   u_mgmt.u_cnt_bank.g_bank_ram.u_ram.u_ram       33.2%         33.2%        0.0%     0.992       0.000
   u_mgmt.u_cnt_row.g_row_ram.u_ram.u_ram         33.2%         33.2%        0.0%     0.992       0.000
   u_wbq.u_sram.u_ram                             41.0%         41.0%        0.0%     1.227       0.000

6 Own Checks
============

The project's own checks passed on the same databases, and ``make
checks-bad`` showed each failing on its bad input, the spare check among
them.

.. code-block:: text

   ok    flat SS: setup WNS 8.9 ps TNS 0.0 ps, hold WNS 25.4 ps TNS 0.0 ps
   ok    flat FF: setup WNS 246.4 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps
   ok    skew SS: 85.3 ps (limit 100), top to partition 84.1 ps, split 50.7 / 6.9 / 16.2 ps
   ok    skew TT: 65.4 ps (limit 100), top to partition 64.0 ps, split 38.1 / 5.2 / 11.4 ps
   ok    skew FF: 57.1 ps (limit 100), top to partition 57.1 ps, split 30.9 / 7.4 / 12.0 ps
   ok    slvt: 1.6% of 184542 cells over all levels, limit 28% at every level
   ok    padding: all 10317 cells with 5 or more signal pins keep 1 site each side (32 of them spare cells)
   ok    padding: all 6076 cells with 5 or more signal pins keep 1 site each side (42 of them spare cells)
   ok    scan scrb_subch (final.v): 8 chains shift 96 bits each, lengths as traced
   ok    scan scrb_top (final.v): 52 chains shift 96 bits each, lengths as traced
   ok    reach: 5256 registers, 16 clusters: nearest cluster at most 16.5 um, 95% within 12.3 um, bound 20.0 um
   ok    reach: 3461 registers, 21 clusters: nearest cluster at most 18.6 um, 95% within 12.2 um, bound 20.0 um
   checks-bad: spares failed as it must: MISS  spare spare_00_nand2_0 is NAND2x1_ASAP7_75t_R, listed as NAND2x2_ASAP7_75t_R
   ok    lockstep: 16 runs, 633,345 cycles compared at 95 output ports (4,085 bits), one-cycle delay on irq caught, 58 s
   ok    induct cnt_flop: proved by induction at depth 8, 275 s
   ok    induct cnt_sram bank: proved by induction at depth 8, 64 s
   ok    induct cnt_sram row: proved by induction at depth 8, 507 s
   ok    induct cnt_track bank: proved by induction at depth 8, 3 s
   ok    induct cnt_track row: proved by induction at depth 8, 3 s
   ok    induct gate bank: proved by induction at depth 4, 1 s
   ok    induct gate row: proved by induction at depth 4, 1 s
   ok    induct gate wide: proved by induction at depth 4, 1 s

Each of the ten bad copies of ``make retime-induct-bad`` failed from reset,
as it must.

``make handoff`` read the top's views back in all three modes at SS, TT
and FF (``handoff-check: PASS in func capture shift at SS TT FF``), and
``make lef-check`` found both abstracts equal to release 1.2's, 1,245 and
6,637 pins with the outline. ``make lef-check-bad`` failed on its moved
pin. ``make handoff-bad`` first passed its eased hold, because the 3 ps
guard band leaves the model up to 6.7 ps harsher than flat timing at the
snoop inputs, so its step was raised from 6 to 10 ps, after which both bad
ports failed as they must. The worst paths of each level and mode are in
``runs/r15_worst_paths.txt``. The global route of the top ended with no
overflow (release 2.0 had 3 tracks over on 3 edges), and detailed routing
was clean at both levels.

7 Misses and Weak Points
========================

* The top's setup at 909 ps is +4.1 ps, against +36.1 ps in release 2.0,
  and flat setup +8.9 ps against +21.6 ps. The worst paths run from the
  snoop ports into each partition's S0 gate register (``snp_addr`` to
  ``u_wbq.snoop_gate``, the compare with the write-back address). Synthesis
  now builds the 34-bit compare in six cells where release 2.0 had four
  (XOR2, AND4, AND5, NAND2, OR5 and INV against XOR2, AND5 and two AND4),
  and the partition's SS view asks 209 ps of setup at ``snp_addr[26]``
  against 104 ps. Global routing of the top already read -14.9 ps on
  ``u_subch5/snp_addr[26]`` before its repair. The paths meet the budget,
  but with less margin than release 2.0's.
* The partition's IR drop is 0.90% of its 1.0% share, against 0.82%.
* The top's own power is 3.96 mW, not the 3.74 mW of the goal's
  derivation. The top's goal is met by the partitions' saving.
* The partition's setup is 4 ps lower with spares than without in the
  stage reports, within the spread of placement seen without spares.
* The SRAM models charge their clock energy on every edge whatever the chip
  enable, so the saving is what the kit's model counts. A real macro draws
  less on an edge with chip enable low, and its saving from the gate would
  be smaller.
* The release runs on a clean clone are recorded in run r16, not here.
