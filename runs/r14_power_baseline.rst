.. ----------------------------------------------------------------------------
.. r14_power_baseline.rst  Power baseline of release 2.0 at 909 ps
.. ----------------------------------------------------------------------------

=============================================
Run r14: Power Baseline of Release 2.0
=============================================

1 Run
=====

Release 2.1 of the 1.1 GHz grade must draw at least 5% less power on the
sustained workload at 909 ps than release 2.0, at both levels (23.46 mW for
the partition and 144.5 mW for the top, against 24.70 and 152.14 mW). Run
r14 breaks release 2.0's power down by figure, unit and clock gating to show
where that saving can come from. It builds and signs off nothing.

The inputs are the sign-off run folders of run r12's databases in the four
configurations (the ``make signoff`` runs, whose figures the release runs of
run r13 repeated exactly) and the final netlists of both levels. Both final
DEFs equal release 2.0's, commit 1bcb890, by the MD5 sums that run r13
lists. ``scripts/power_breakdown.py`` read each run's figures, power table
and activity against the level's netlist, with the commands below, where
``BASE`` is the folder holding the copies of those runs and netlists.

.. code-block:: text

   make power-breakdown POWER_SIGNOFF=BASE POWER_LEVELS=BASE
   make power-breakdown-bad POWER_SIGNOFF=BASE POWER_LEVELS=BASE
   python3 scripts/power_breakdown.py BASE/scrb_subch BASE/scrb_subch/final.v \
     --limits signoff/scrb_subch.limits.toml --rst build/checks/power_breakdown/base20/scrb_subch.rst
   python3 scripts/power_breakdown.py BASE/scrb_top BASE/scrb_top/final.v \
     --limits signoff/scrb_top.limits.toml --rst build/checks/power_breakdown/base20/scrb_top.rst

Every run ended in its ``ok`` line, and in each the rows added up to the
report's figures within 0.001 mW. A partition run took 3 s and 210 MB, a top
run 9 s and 680 MB.

.. code-block:: text

   ok    power scrb_subch_1100: 24.702 mW, rows add up to the report's figures
   ok    power scrb_top_1100: 152.139 mW, rows add up to the report's figures
   ok    power scrb_subch: 22.510 mW, rows add up to the report's figures
   ok    power scrb_top: 138.639 mW, rows add up to the report's figures

2 Figures
=========

The sign-off command's power figures of the four configurations are given
below, in mW unless stated.

=============  ===============  =============  ====================  ==================
Figure         scrb_subch_1100  scrb_top_1100  scrb_subch (1.0 GHz)  scrb_top (1.0 GHz)
=============  ===============  =============  ====================  ==================
Total                   24.702        152.139                22.510             138.639
Clock                    1.553          1.000                 1.414               0.911
Sequential               3.645          0.499                 3.319               0.455
Combinational            2.494          2.430                 2.270               2.212
Macro                   17.010        148.210                15.507             135.061
Internal                13.853          1.991                12.608               1.813
Switching                2.736          1.921                 2.490               1.749
Leakage                  0.412          0.016                 0.412               0.016
Workload (ns)          8,811.2        8,811.2               9,682.6             9,682.6
=============  ===============  =============  ====================  ==================

Total is the sum of clock, sequential, combinational and macro power.
Internal, switching and leakage power cover the Liberty power of every
instance, SRAMs included, but not the macro power that the limits add. At
the partition they therefore sum to 7.700 mW less than the total. At the
top they cover the top's own cells, and each of the six partitions counts
with the 24.702 mW of its own run, so the macro figure is 148.210 mW and
the top's own cells draw 3.929 mW.

The partition's macro figure is checked below. Each SRAM draws about
3.1 mW by its Liberty view, and the limits add 4.4, 2.2 and 1.1 mW. The
internal energy is 1.350 pJ per clock edge (1.352 pJ for the 64x256 SRAM),
against 1.345 pJ on each rise and fall of the clock pin in the Liberty
view, so the clock pin draws 99.6% of it whether or not ``ce_in`` is high.

============================================  ===============  ========  =========  =======  =======  =====  ======  ======  =======
Macro                                                    Cell  Internal  Switching  Leakage  Liberty  Added  Source  Figure  pJ/edge
============================================  ===============  ========  =========  =======  =======  =====  ======  ======  =======
``u_mgmt.u_cnt_bank.g_bank_ram.u_ram.u_ram``   fakeram7_64x21     2.967      0.001    0.129    3.096  1.100  limits   4.196    1.350
``u_mgmt.u_cnt_row.g_row_ram.u_ram.u_ram``    fakeram7_256x32     2.967      0.001    0.129    3.097  2.200  limits   5.297    1.350
``u_wbq.u_sram.u_ram``                        fakeram7_64x256     2.972      0.016    0.129    3.117  4.400  limits   7.517    1.352
Sum                                                                                            9.310  7.700          17.010
``macro_power_mw``                                                                                                   17.010
============================================  ===============  ========  =========  =======  =======  =====  ======  ======  =======

3 Power by Unit
===============

Each instance is attributed to a unit by its first hierarchy level, or the
first two under a generate block (``g_lane[N].u_walker``). Cells with flat
names take the unit that most loads on their outputs belong to, working back
from the registers, and then the unit of most of their drivers. The clock
tree (buffers on clock nets and the clock gates) and the macros have rows of
their own. A register's power is split into its clock pin's share, the
energy per clock edge of a register of its cell at rest (0.627 fJ for
``SDFHx1_ASAP7_75t_L``, from 585 registers in the partition and 964 at the
top) times its clock toggles, and the rest.

The partition's power by unit at 909 ps is given below.

=============================================================  ======  =====  ==========  =========  =====  ========  ======  ======
Unit                                                            Cells   Regs  Clock pins  Registers  Logic  Inserted   Total   Share
=============================================================  ======  =====  ==========  =========  =====  ========  ======  ======
``u_dec``                                                       7,825  1,781       1.626      1.099  1.555     1.116   4.281   17.3%
``u_wbq``                                                       7,790  1,878       0.240      0.165  0.766     0.341   1.171    4.7%
``u_mgmt``                                                      8,295  1,524       0.316      0.095  0.168     0.041   0.580    2.3%
``u_patrol_fwd``                                                  410     71       0.097      0.002  0.004     0.003   0.104    0.4%
``u_reset``                                                         9      2       0.003      0.000  0.000     0.000   0.003    0.0%
(unattributed)                                                      1      0       0.000      0.000  0.000     0.000   0.000    0.0%
clock tree (90 gates)                                             347      -           -          -      -         -   1.553    6.3%
``u_mgmt.u_cnt_bank.g_bank_ram.u_ram.u_ram`` (fakeram7_64x21)       1      -           -          -      -         -   4.196   17.0%
``u_mgmt.u_cnt_row.g_row_ram.u_ram.u_ram`` (fakeram7_256x32)        1      -           -          -      -         -   5.297   21.4%
``u_wbq.u_sram.u_ram`` (fakeram7_64x256)                            1      -           -          -      -         -   7.517   30.4%
Sum                                                            24,677  5,256       2.283      1.362  2.494     1.502  24.702  100.0%
=============================================================  ======  =====  ==========  =========  =====  ========  ======  ======

One tie cell without loads stays unattributed. The decoder draws 4.281 mW,
of which 1.626 mW at its registers' clock pins and 1.116 mW in buffers
that the layout flow inserted.

The top's power by unit at 909 ps is given below. A partition's unit row
holds the top's own cells on that partition's pins (port and hold buffers),
and its macro row the partition's run.

=========================  ======  =====  ==========  =========  =====  ========  =======  ======
Unit                        Cells   Regs  Clock pins  Registers  Logic  Inserted    Total   Share
=========================  ======  =====  ==========  =========  =====  ========  =======  ======
``u_subch2``                1,522      0       0.000      0.000  0.407     0.407    0.407    0.3%
``u_subch1``                1,510      0       0.000      0.000  0.392     0.392    0.392    0.3%
``u_subch0``                1,573      0       0.000      0.000  0.390     0.390    0.390    0.3%
``u_subch5``                1,218      0       0.000      0.000  0.381     0.381    0.381    0.3%
``u_subch4``                1,200      0       0.000      0.000  0.381     0.381    0.381    0.3%
``u_subch3``                1,168      0       0.000      0.000  0.378     0.378    0.378    0.2%
``u_errlog``                2,710    721       0.045      0.008  0.006     0.004    0.059    0.0%
``g_lane[0].u_walker``      1,222    172       0.032      0.005  0.009     0.002    0.045    0.0%
``g_lane[1].u_walker``      1,173    172       0.032      0.004  0.009     0.002    0.045    0.0%
``g_lane[2].u_walker``      1,233    172       0.032      0.004  0.008     0.002    0.044    0.0%
``g_lane[5].u_walker``      1,199    172       0.032      0.004  0.008     0.002    0.044    0.0%
``u_regfile``               1,459    121       0.035      0.002  0.007     0.003    0.044    0.0%
``g_lane[4].u_walker``      1,145    172       0.032      0.004  0.007     0.001    0.043    0.0%
``g_lane[3].u_walker``      1,131    172       0.032      0.004  0.007     0.001    0.042    0.0%
``u_reset``                    87     21       0.025      0.000  0.012     0.012    0.038    0.0%
``u_axi``                   1,024    100       0.018      0.003  0.011     0.007    0.032    0.0%
``u_tick``                    159     21       0.028      0.001  0.002     0.000    0.030    0.0%
``g_lane[5].u_port``          982    239       0.016      0.001  0.003     0.002    0.020    0.0%
``g_lane[4].u_port``        1,007    239       0.015      0.001  0.002     0.002    0.019    0.0%
``g_lane[0].u_port``          886    239       0.016      0.001  0.002     0.002    0.019    0.0%
``g_lane[1].u_port``          962    239       0.016      0.001  0.002     0.001    0.019    0.0%
``g_lane[3].u_port``          741    239       0.016      0.001  0.002     0.001    0.019    0.0%
``g_lane[2].u_port``          895    239       0.015      0.001  0.001     0.001    0.018    0.0%
``u_csr_master``               57     10       0.014      0.000  0.001     0.000    0.015    0.0%
``u_axi_clk_div``               2      1       0.001      0.002  0.001     0.000    0.004    0.0%
``u_axi_clk_mux``               2      0       0.000      0.000  0.000     0.000    0.000    0.0%
``u_ref_clk_mux``               1      0       0.000      0.000  0.000     0.000    0.000    0.0%
(unattributed)                  1      0       0.000      0.000  0.000     0.000    0.000    0.0%
clock tree (75 gates)         464      -           -          -      -         -    1.001    0.7%
``u_subch0`` (scrb_subch)       1      -           -          -      -         -   24.702   16.2%
``u_subch1`` (scrb_subch)       1      -           -          -      -         -   24.702   16.2%
``u_subch2`` (scrb_subch)       1      -           -          -      -         -   24.702   16.2%
``u_subch3`` (scrb_subch)       1      -           -          -      -         -   24.702   16.2%
``u_subch4`` (scrb_subch)       1      -           -          -      -         -   24.702   16.2%
``u_subch5`` (scrb_subch)       1      -           -          -      -         -   24.702   16.2%
Sum                        26,733  3,461       0.450      0.049  2.429     2.373  152.139  100.0%
=========================  ======  =====  ==========  =========  =====  ========  =======  ======

4 Clock Gating
==============

The gated share of a unit is one minus its registers' clock toggles over the
toggles of their clock source. Every partition register is clocked from
``clk`` (2.1978 toggles per ns, a 0.910 ns period in the workload). At the
top, 3,356 registers are clocked from ``clk``, 102 from the AXI clock
divider (1.0990 toggles per ns) and 3 from ``ref_clk``. A register holds
where its clock runs at the full rate and its output toggles at less than
1% of that rate.

The partition's clock gating by unit at 909 ps is given below.

================  =====  =========  =========  =========  =======  ===========  ================  =====  ==========
Unit               Regs  Gated off  D toggles  Q toggles  Holding  Their power  Their clock pins  Gates  Gate power
================  =====  =========  =========  =========  =======  ===========  ================  =====  ==========
``u_wbq``         1,878      90.8%      0.113      0.008      136        0.194             0.189     35       0.014
``u_mgmt``        1,524      84.9%      0.039      0.021       91        0.127             0.125     49       0.027
``u_patrol_fwd``     71       0.0%      0.002      0.002       69        0.097             0.095      0       0.000
``u_dec``         1,781      33.7%      0.313      0.278       13        0.018             0.017      6       0.011
``u_reset``           2       0.0%      0.000      0.000        2        0.003             0.003      0       0.000
Sum               5,256      68.5%      0.158      0.103      311        0.439             0.429     90       0.052
================  =====  =========  =========  =========  =======  ===========  ================  =====  ==========

The largest groups of the partition's holding registers are given below.

===================================  ====  =========  =====  ==========
Register                             Regs  D toggles  Power  Clock pins
===================================  ====  =========  =====  ==========
``u_wbq.head``                         32       0.00  0.048       0.046
``u_patrol_fwd.spare_addr``            34       0.00  0.048       0.047
``u_patrol_fwd.pat_addr``              33       0.00  0.046       0.045
``u_wbq.entry_queued``                 32       0.00  0.045       0.044
``u_wbq.entry_killed``                 32       0.00  0.045       0.044
``u_wbq.tail``                         32       0.00  0.045       0.044
``u_mgmt.u_cnt_flop.primed_decay``     20       0.00  0.028       0.028
``u_mgmt.u_cnt_flop.primed_steady``    20       0.00  0.028       0.028
``u_mgmt.u_stats.pending``             13       0.00  0.018       0.018
``u_mgmt.u_cnt_row.refresh_index``      5       0.01  0.006       0.006
``u_wbq.write_row``                     4       0.01  0.005       0.005
``u_mgmt.u_cnt_bank.refresh_index``     3       0.01  0.004       0.004
48 other groups                        51             0.072       0.070
===================================  ====  =========  =====  ==========

The SRAMs' clock edges with chip enable low are given below. Their internal
power on those edges is 5.719 mW, 23% of the partition's total. Edges at
pin is the share of the clock source's edges that reach the SRAM's clock
pin, which is every edge in release 2.0.

============================================  ==========  ============  ==========  ========  ==========
Macro                                         ce_in high  Edges at pin  Edges idle  Internal  Idle edges
============================================  ==========  ============  ==========  ========  ==========
``u_mgmt.u_cnt_bank.g_bank_ram.u_ram.u_ram``       33.2%        100.0%       66.8%     2.967       1.982
``u_mgmt.u_cnt_row.g_row_ram.u_ram.u_ram``         33.2%        100.0%       66.8%     2.967       1.982
``u_wbq.u_sram.u_ram``                             41.0%        100.0%       59.0%     2.972       1.754
Sum                                                                                    8.906       5.719
============================================  ==========  ============  ==========  ========  ==========

The partition's clock tree is given below.

====================  =====  =====
Part                  Cells  Power
====================  =====  =====
buffers at full rate     68  0.707
buffers after gates     189  0.795
clock gates              90  0.052
Sum                     347  1.553
====================  =====  =====

The top's clock gating by unit at 909 ps is given below. The 21 registers of
``u_reset`` are its reset synchronizers and reset pipeline, which must keep
their clock.

======================  =====  =========  =========  =========  =======  ===========  ================  =====  ==========
Unit                     Regs  Gated off  D toggles  Q toggles  Holding  Their power  Their clock pins  Gates  Gate power
======================  =====  =========  =========  =========  =======  ===========  ================  =====  ==========
``u_errlog``              721      95.4%      0.014      0.000       33        0.045             0.045     16       0.006
``u_reset``                21       0.0%      0.000      0.000       21        0.025             0.025      0       0.000
``u_regfile``             121      78.4%      0.007      0.005       18        0.024             0.024      3       0.001
``g_lane[5].u_walker``    172      86.7%      0.009      0.008       15        0.021             0.021      3       0.001
``g_lane[0].u_walker``    172      86.6%      0.010      0.009       15        0.021             0.021      3       0.001
``g_lane[2].u_walker``    172      86.6%      0.010      0.009       15        0.021             0.021      3       0.001
``g_lane[3].u_walker``    172      86.6%      0.010      0.008       15        0.021             0.021      3       0.001
``g_lane[4].u_walker``    172      86.7%      0.009      0.008       15        0.021             0.021      3       0.001
``g_lane[1].u_walker``    172      86.6%      0.010      0.009       15        0.021             0.021      3       0.001
``u_tick``                 21       0.0%      0.066      0.066       14        0.020             0.019      0       0.000
``u_csr_master``           10       0.0%      0.016      0.016        9        0.012             0.012      0       0.000
``g_lane[4].u_port``      239      95.3%      0.001      0.001        8        0.011             0.011      6       0.002
``g_lane[3].u_port``      239      95.2%      0.001      0.001        8        0.011             0.011      6       0.002
``g_lane[5].u_port``      239      95.2%      0.001      0.001        8        0.011             0.011      6       0.002
``g_lane[2].u_port``      239      95.3%      0.001      0.001        8        0.011             0.011      6       0.002
``g_lane[1].u_port``      239      95.2%      0.001      0.001        8        0.011             0.011      6       0.002
``g_lane[0].u_port``      239      95.3%      0.001      0.001        8        0.011             0.011      6       0.002
``u_axi``                 100      73.5%      0.024      0.020        6        0.004             0.004      2       0.001
``u_axi_clk_div``           1       0.0%      1.000      1.000        0        0.000             0.000      0       0.000
Sum                     3,461      90.4%      0.008      0.004      239        0.323             0.319     75       0.031
======================  =====  =========  =========  =========  =======  ===========  ================  =====  ==========

The largest groups of the top's holding registers are given below.

======================================  ====  =========  =====  ==========
Register                                Regs  D toggles  Power  Clock pins
======================================  ====  =========  =====  ==========
``g_lane.u_walker.interval_left``         66       0.00  0.092       0.091
``u_errlog.overflow_count``               16       0.00  0.021       0.021
``u_tick.period_count``                   14       0.00  0.020       0.019
``g_lane.u_port.port_rsp_valid``           6       0.01  0.009       0.008
``g_lane.u_port.u_pipe_evt.out_valid``     6       0.01  0.009       0.008
``g_lane.u_port.master_rsp_valid``         6       0.01  0.009       0.008
``u_csr_master.req_valid``                 6       0.01  0.009       0.008
``g_lane.u_port.u_pipe_evt.in_ready``      6       0.01  0.008       0.008
``g_lane.u_port.pipe_req_valid``           6       0.01  0.008       0.008
``g_lane.u_port.u_port_evt.in_ready``      6       0.01  0.008       0.008
``g_lane.u_port.u_port_evt.out_valid``     6       0.01  0.008       0.008
``g_lane.u_port.csr_req_valid``            6       0.01  0.008       0.008
31 other groups                           89             0.114       0.113
======================================  ====  =========  =====  ==========

The top's clock tree is given below. Of its 1.001 mW, 0.944 mW runs at the
full rate.

====================  =====  =====
Part                  Cells  Power
====================  =====  =====
buffers at full rate    133  0.944
buffers after gates     256  0.026
clock gates              75  0.031
Sum                     464  1.001
====================  =====  =====

5 Inserted Buffers and Thresholds
=================================

The partition's cells with flat names outside the clock tree are given
below. The hold buffers on the scan inputs toggle in functional mode with
the register before them in the chain.

=======================  ======  =====  ============
Name                      Cells  Total  Into SI only
=======================  ======  =====  ============
synthesized              12,848  0.992         0.000
hold                      3,490  0.785         0.138
input                       484  0.313         0.000
rebuffer                  1,273  0.196         0.000
output                      740  0.193         0.000
remap                       216  0.014         0.000
``scan_out_gate``             8  0.000         0.000
``scan_in_buffer``            8  0.000         0.000
``scan_en_port_buffer``       1  0.000         0.000
=======================  ======  =====  ============

The top's cells with flat names outside the clock tree are given below.

=======================  =====  =====  ============
Name                     Cells  Total  Into SI only
=======================  =====  =====  ============
input                    2,532  1.127         0.000
output                   4,080  1.120         0.000
hold                     5,423  0.100         0.018
synthesized              8,449  0.057         0.000
rebuffer                 1,480  0.019         0.000
``load_slew``              707  0.004         0.000
remap                      121  0.001         0.000
``clock_split``              1  0.001         0.001
``max_length``               4  0.000         0.000
``scan_out_gate``            4  0.000         0.000
``scan_in_buffer``           4  0.000         0.000
``scan_en_port_buffer``      1  0.000         0.000
=======================  =====  =====  ============

The standard cells of the partition by threshold are given below. Their
leakage is 0.0257 mW together, against 0.387 mW in the three SRAMs' Liberty
views.

=========  ======  =======  =====
Threshold   Cells  Leakage  Total
=========  ======  =======  =====
SLVT          518   0.0066  0.059
LVT         6,915   0.0175  5.157
RVT        17,244   0.0016  2.476
=========  ======  =======  =====

6 Levers
========

The partition must shed 1.242 mW (5.03%) and the top 7.639 mW (5.02%).
The estimated reach of each lever at 909 ps is given below, taken from the
tables above. None of these was built or signed off in this run.

======================================  ====================  ====================  ==========================
Lever                                   Partition (mW)        Top's own cells (mW)  Basis
======================================  ====================  ====================  ==========================
SRAM clock edges with chip enable low   up to 5.719           none                  internal power on idle
                                                                                    edges
Registers clocked while holding         up to 0.429           up to 0.294           their clock pins, without
                                                                                    ``u_reset`` at the top
Clock tree                              part of 0.795         part of 0.026         buffers after gates, the
                                                                                    rest runs at full rate
Cell sizes                              part of 0.785         part of 2.247         hold buffers, and the
                                                                                    top's port buffers
Thresholds (leakage)                    under 0.025           under 0.014           LVT and SLVT leakage
Data toggling into unused logic         up to 0.425           none found            ``u_wbq`` logic outside
                                                                                    inserted buffers
======================================  ====================  ====================  ==========================

The SRAM lever alone reaches the partition's goal 4.6 times over. A clock
gate in front of each SRAM, enabled by its chip enable, passes only the
edges on which the SRAM works, and the simulation model does nothing on an
edge with ``ce_in`` low, so the function is kept. The three gates cost
little, since the 90 gates present draw 0.052 mW together. With the whole
saving the partition would draw about 18.98 mW. The saving rests on the
SRAMs' Liberty views, which charge the clock pin on every edge, and the
limits' 7.700 mW stays as it is.

The registers clocked while holding are mostly queue pointers and flags of
``u_wbq`` and the addresses of ``u_patrol_fwd``, which runs ungated. Gating
them reaches at most 0.429 mW, the clock pins alone. The hold buffers are
the largest inserted group, and 0.138 mW of their 0.785 mW sits on scan
inputs only. The decoder holds 1.116 mW of the inserted buffers. The data
inputs of ``u_wbq``'s registers toggle 0.113 times a cycle while their
outputs toggle 0.008 times, so most of the activity in front of them is
never captured. Holding that data while no entry is written could save part
of the 0.425 mW of its logic outside inserted buffers.
Thresholds are no lever, because moving every LVT and SLVT cell to RVT
removes at most 0.024 mW of leakage. The levers besides the SRAMs reach the
partition's need only if most of each is taken.

At the top the six partitions draw 148.210 mW, so the partitions decide the
top's goal. Each partition at exactly 23.46 mW would leave the top at
144.689 mW, 0.189 mW over its goal. The top then needs either 0.189 mW from
its own 3.929 mW (the holding registers offer up to 0.294 mW) or partitions
at 23.428 mW or less. With the SRAM lever in every partition the top would
draw about 117.825 mW. At 1.0 GHz the SRAMs' idle edges draw 5.204 mW of
the partition's 22.510 mW, so the levers keep their weight in the 1.0 GHz
part.

7 Not Checked
=============

``make power-breakdown`` and ``make power-breakdown-bad`` on the working
build failed while this run was made, because the levels' final netlists
in the build folder came from newer layouts than the sign-off runs there.

.. code-block:: text

   MISS  power scrb_subch_1100: 83170 power rows name no instance of build/scrb_subch/final.v
         (first FILLER_0_1046): the run and the netlist differ
   MISS  power scrb_top_1100: 125401 power rows name no instance of build/scrb_top/final.v
         (first FILLER_0_10001): the run and the netlist differ
   power-breakdown-bad: cut_table failed without the expected miss, see build/checks/power_breakdown/bad/cut_table.log

On release 2.0's copies ``make power-breakdown-bad`` passed, each spoiled
copy stopping the script with its own miss.

.. code-block:: text

   power-breakdown-bad: cut_table failed as it must: MISS  power cut_table: 83564 instances of
     BASE/scrb_subch/final.v have no power row (first FILLER_334_776): the power table is cut
   power-breakdown-bad: cut_activity failed as it must: MISS  power cut_activity:
     build/checks/power_breakdown/bad/cut_activity/activity/activity.tcl:55435: cannot parse
     'set "::so::activity(hold3808.Y)" {5.54977e+08 0.524'
   power-breakdown-bad: no_total failed as it must: MISS  power no_total:
     build/checks/power_breakdown/bad/no_total/report.json has no figure power_mw
   power-breakdown-bad: PASS, the script stopped on every spoiled copy

The clock-pin split of a register is an estimate from registers at rest, not
a reading of its Liberty tables. The clock tree is traced from the netlist
and activity, and its row matches the report's clock figure exactly at the
partition and within 0.001 mW at the top. The levers' savings are estimates
from this run's activity, and no change was built, simulated or signed off.
Glitch power is not counted (the report's own note), and the SRAMs have a
typical view only, so every SRAM figure is an estimate.
