.. ----------------------------------------------------------------------------
.. r18_snoop_path.rst  Snoop path loss between releases 2.0 and 2.1
.. ----------------------------------------------------------------------------

=====================================================
Run r18: Snoop Path Loss between Releases 2.0 and 2.1
=====================================================

1 Run
=====

Release 2.1's top setup at 909 ps is +4.1 ps in sign-off, against +36.1 ps
in release 2.0 (run r15, section 7). Its worst paths run from the snoop
ports into ``u_wbq.snoop_gate``, the register beside S0 that holds the match
of ``snp_addr`` with ``wb_addr`` (the specification, section 4.4). Run r18
traces that loss to its parts. It changes no design, constraint or flow file
and builds no layout.

Release 2.0's databases are the ones whose DEF MD5 sums run r13 lists
(``307f9396f4c67d7e979e52717f35c961`` and
``9001b7dbe24cec2d35ca5baefbc927cb``), and release 2.1's are run r15's
working build. Release 2.0's partition views are not kept beside its
databases, so the router wrote its SS view again with ``flow/views.tcl``
into ``build/snoop/r20``, from links to release 2.0's final database and
SPEF. The view came out byte for byte the one that release 2.0's sign-off
read (SHA-256 ``2ed982d5c817b001...`` in its report), as did the abstract.

Two scripts time the paths with OpenROAD at SS, four threads, one release a
session. ``scripts/snoop_paths.tcl`` times the partition alone from each
snoop pin and edge to the gate register's D pin, walks the register's clock
drivers and the compare's fan-in cone, and measures the placement. Its
``view`` mode reads ``constraints/scrb_subch_func.sdc`` without the lines
that the views leave out (driving cells and the scan enable's case), and its
``func`` mode reads the file as it stands. ``scripts/snoop_top.tcl`` times
the top on the partition's views. ``BASE20`` below is the folder that holds
release 2.0's databases.

.. code-block:: text

   SNOOP_MODE=view SNOOP_LAYOUT=build/scrb_subch SNOOP_VIEW=build/scrb_subch/views/scrb_subch_SS.lib \
     SNOOP_REPORT=build/snoop/r21_view.rpt openroad -exit -no_init -no_splash -threads 4 scripts/snoop_paths.tcl
   SNOOP_MODE=view SNOOP_LAYOUT=BASE20/scrb_subch SNOOP_VIEW=build/snoop/r20/views/scrb_subch_SS.lib \
     SNOOP_REPORT=build/snoop/r20_view.rpt openroad -exit -no_init -no_splash -threads 4 scripts/snoop_paths.tcl
   SNOOP_MODE=func SNOOP_LAYOUT=build/scrb_subch SNOOP_REPORT=build/snoop/r21_func.rpt ...
   SNOOP_MODE=view SNOOP_LAYOUT=build/scrb_subch SNOOP_CONE_VT=L SNOOP_CONE_KEEP='BUF*' ...
   SNOOP_MODE=func SNOOP_NETLIST=build/snoop/synth21/scrb_subch.v SNOOP_REPORT=build/snoop/synth21_func.rpt ...
   SNOOP_TOP=build/scrb_top SNOOP_VIEWS=build/scrb_subch/views SNOOP_REPORT=build/snoop/top21.rpt \
     openroad -exit -no_init -no_splash -threads 4 scripts/snoop_top.tcl

Synthesis was repeated in ``build/snoop`` with the flow's own script and
settings, on release 2.1's RTL and on release 2.0's (``git archive
1bcb890 rtl``). The first gave release 2.1's netlist byte for byte, and the
second release 2.0's count of 18,631 cells with the compare's cell names of
release 2.0's layout. The repeat of release 2.1 took 3 s. The fourteen
timing sessions of the main set took 9 minutes together, on a machine shared
with other runs.

2 Cause
=======

The view's setup at a snoop pin is the delay from the pin to D, plus the
register's library setup, less the register's early clock latency from the
partition's ``clk`` pin. Uncertainty is left to the top. For
``snp_addr[26]`` rising in release 2.1 that is 341.1 + 22.1 - 154.5 =
208.7 ps, against 208.8 ps in the view, and in release 2.0 it is 103.5 ps,
against 103.6 ps. All 70 pin and edge figures of each release agreed with
its view, within 0.50 ps in release 2.1 and 0.15 ps in release 2.0.

The figures of 104 and 209 ps are those of bit 26, which in release 2.0
joined the compare one level late (XOR2, AND5 and two AND4). The fair
comparison is between the worst pins. ``snp_addr[30]`` falling asked
172.9 ps in release 2.0, and ``snp_addr[26]`` falling asks 226.7 ps in
release 2.1, 53.8 ps more. Of
these, 47.6 ps are delay from the pin to D, 5.7 ps the register's earlier
clock and 0.5 ps library setup. The delay has two causes:

* Synthesis builds the compare deeper on 30 of the 34 bits, 20 of them by
  one cell (section 3).
  The RTL of the S0 register and its compare is unchanged, but
  ``rtl/subch/scrb_wbq.sv`` is not identical between the releases, because
  release 2.1 added the SRAM's clock gate ``u_gate_sram`` to it, and
  ``scrb_cnt_sram`` changed as well. The synthesis script and constraints
  are unchanged. The synthesized and routed netlists have the same depth on
  every bit, so the layout does not rebuild the compare.
* Synthesis maps the compare to LVT, and the layout's setup repairs move
  cells that meet timing to RVT. Both releases' cones ended almost wholly
  RVT (85 of 88 and 93 of 94 cells), but release 2.0 kept the last three
  cells of its worst path at LVT. With the compare's logic cells set back to
  LVT in the timer, the worst pins ask 142.5 and 166.5 ps, so the thresholds
  account for about 30 ps of the 53.8 ps and the deeper compare with its
  wires for about 18 ps.

Neither step is held by the partition's own timing. On the synthesized
netlists, with an ideal clock and no wires, the snoop paths have 285.7 and
272.2 ps of slack. In the routed partition alone they have 109.4 and
57.0 ps, which is 42.1 and 45.5 ps more than the same paths have at the top.
The partition's snoop budget (400 ps outside, counted from its registers'
mean arrival) leaves out the top's port buffer and wire and the top's
clock offset between its launch reference and the partition pin.

At the top the worst snoop path lost 55.8 ps in this timer (67.3 to
11.5 ps). The view's setup at the pin grew by 49.4 ps at the top's slews.
The top's own changes cost 6.4 ps net, because the launch at the top port
came 39.1 ps later, while the partition's ``clk`` pin came 21.8 ps later and
the port's wire became 10.9 ps faster. The other endpoints of the top improved from +26.2 to
+49.1 ps, so the snoop paths now set the top's setup. The loss is therefore
the partition's, and the clock tree and placement at the register explain
little of it (section 3).

3 Figures
=========

The partition's figures at the worst snoop pin of each release are given
below, in ps, from the ``view`` mode unless stated.

=============================================  ======================  ======================
Figure                                         Release 2.0             Release 2.1
=============================================  ======================  ======================
Worst pin and edge                             ``snp_addr[30]`` fall   ``snp_addr[26]`` fall
Setup asked at the pin                         172.9                   226.7
Delay from the pin to D                        311.5                   359.1
Library setup                                  21.6                    22.1
Early clock latency at the register            160.2                   154.5
Logic cells on the path                        5                       6
Setup asked at ``snp_addr[26]``, rise          103.5 (view 103.6)      208.7 (view 208.8)
Address bits asking more than 172.9            0                       20
Compare cells, routed (synthesized)            88 (47)                 94 (55)
Routed compare cells at RVT                    85                      93
Setup asked, logic cells at LVT (what-if)      142.5                   166.5
Setup asked, whole cone at LVT (what-if)       123.7                   148.3
Slack, partition alone (``func`` mode)         +109.4                  +57.0
Slack, synthesized netlist, ideal clock        +285.7                  +272.2
=============================================  ======================  ======================

The number of address bits at each logic depth from pin to D is given below.
Synthesized and routed netlists agree bit for bit.

=============  =======  =======  =======  =======
Release        3 cells  4 cells  5 cells  6 cells
=============  =======  =======  =======  =======
2.0            14       16       4        0
2.1            0        8        18       8
=============  =======  =======  =======  =======

The clock and placement at the gate register are given below. The snoop pins
lie on the south edge at x = 75.5 to 77.4 um in both releases.

=============================================  ======================  ======================
Figure                                         Release 2.0             Release 2.1
=============================================  ======================  ======================
Leaf buffer                                    ``clkbuf_leaf_39_clk``  ``clkbuf_leaf_33_clk``
Leaf buffer's cell and sinks                   BUFx8, 16               BUFx8, 16
Leaf buffer to the register                    38.7 um                 11.0 um
Drivers from ``clk``, clock gates among them   5, none                 5, none
Early and late arrival at the register         160.2, 187.0 ps         154.5, 182.9 ps
Registers' mean arrival                        170.5 ps                170.2 ps
Register's middle against the mean             +3.0 ps                 -1.5 ps
Register's place                               (70.3, 23.1) um         (63.6, 20.4) um
Register to the snoop pins' middle             29.2 um                 33.1 um
Compare's middle to the snoop pins' middle     18.1 um                 13.1 um
Worst path, cell to cell                       49.2 um                 44.8 um
=============================================  ======================  ======================

The top's worst snoop path of each release on its partition views is given
below, in ps. The launch is the top reference's latency with the 400 ps
outside.

=============================================  ======================  ======================
Figure                                         Release 2.0             Release 2.1
=============================================  ======================  ======================
Worst snoop port                               ``mc2_snp_addr[30]``    ``mc0_snp_addr[26]``
Launch at the top port                         808.8                   847.9
Port to the partition pin                      30.2                    19.3
Partition ``clk`` pin, early                   199.3                   221.1
View setup at the pin                          172.0                   221.4
Slack of the snoop path                        +67.3                   +11.5
Worst other endpoint                           +26.2                   +49.1
Top setup in sign-off (run r15)                +36.1                   +4.1
=============================================  ======================  ======================

4 Report Excerpts
=================

The worst snoop path of the partition in release 2.0 (``view`` mode):

.. code-block:: text

                      400.0  587.8 v input external delay
     1    0.7    0.0    0.0  587.8 v snp_addr[30] (in)
     2    8.3   52.8   45.1  632.9 v input1964/Y (BUFx2_ASAP7_75t_R)
     1    0.6   15.7   65.5  698.4 ^ _31961_/Y (XOR2x2_ASAP7_75t_R)
     1    1.2   30.0   52.8  751.2 ^ _31962_/Y (AND4x1_ASAP7_75t_R)
     1    0.7   20.6   44.9  796.1 ^ _31967_/Y (AND5x1_ASAP7_75t_L)
     1    1.4   26.2   38.6  834.7 ^ _31971_/Y (AND4x1_ASAP7_75t_L)
     1    0.9   20.9   36.2  870.9 ^ _32001_/Y (AND4x1_ASAP7_75t_L)
     1    0.6   10.7   28.4  899.3 ^ hold3091/Y (BUFx2_ASAP7_75t_R)
    16   17.4   37.3   38.9 1063.0 ^ clkbuf_leaf_39_clk/Y (BUFx8_ASAP7_75t_L)
                41.4    6.2 1069.2 ^ u_wbq.snoop_gate$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                      -21.6 1017.6   library setup time
                             118.3   slack (MET)

The same in release 2.1:

.. code-block:: text

                      400.0  586.9 v input external delay
     1    1.0    0.0    0.0  586.9 v snp_addr[26] (in)
     2    4.6   32.0   36.8  623.7 v input1929/Y (BUFx2_ASAP7_75t_R)
     1    0.6   14.3   56.0  679.7 ^ _32267_/Y (XOR2x2_ASAP7_75t_R)
     1    0.9   24.5   49.0  728.7 ^ _32268_/Y (AND4x1_ASAP7_75t_R)
     1    1.5   34.7   63.5  792.2 ^ _32273_/Y (AND5x1_ASAP7_75t_R)
     1    2.8   34.9   29.4  821.6 v _32310_/Y (NAND2x1_ASAP7_75t_R)
     1    0.8   21.6   57.8  879.5 v _32311_/Y (OR5x1_ASAP7_75t_L)
     1    2.6   43.8   29.6  909.0 ^ _32312_/Y (INVx1_ASAP7_75t_R)
     1    0.6   11.7   36.9  945.9 ^ hold4769/Y (BUFx2_ASAP7_75t_R)
    16   16.2   33.8   33.0 1061.0 ^ clkbuf_leaf_33_clk/Y (BUFx8_ASAP7_75t_L)
                34.5    2.5 1063.5 ^ u_wbq.snoop_gate$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                      -22.1 1011.4   library setup time
                              65.4   slack (MET)

The top's worst snoop path in release 2.1:

.. code-block:: text

                      400.0  847.9 v input external delay
     1    1.3   14.0    2.1  850.1 v mc0_snp_addr[26] (in)
     1    1.7    8.4   16.9  867.0 v input2772/Y (BUFx6f_ASAP7_75t_SL)
                 8.4    0.3  867.2 v u_subch0/snp_addr[26] (scrb_subch)
                34.0    1.0 1130.1 ^ u_subch0/clk (scrb_subch)
                      -30.0 1100.1   clock uncertainty
                     -221.4  878.7   library setup time
                              11.5   slack (MET)

The view check passed on each release's own view and failed, as it must,
when release 2.1's partition was checked against release 2.0's view:

.. code-block:: text

   ok    snoop view: worst snp_addr[30] fall, slack 118.3 ps, required 172.9 ps, 5 logic cells, latency 160.2 ps
   ok    snoop view: worst snp_addr[26] fall, slack 65.4 ps, required 226.7 ps, 6 logic cells, latency 154.5 ps
   MISS  snoop view: worst snp_addr[26] fall, slack 65.4 ps, required 226.7 ps, 6 logic cells, latency 154.5 ps;
         70 view requirements off by more than 1.0 ps

5 Fix for the Next Base-Layer Release
=====================================

The compare's logic cells (55 at synthesis, the fan-in of
``u_wbq.snoop_gate/D`` between the snoop pins, the ``wb_addr`` registers and
the register) should be kept at LVT through layout. They can be marked with
``set_dont_touch`` before the setup repair that follows global placement in
``flow/place_global.tcl``, so that no repair moves them to RVT. Their sizes
are then also frozen, which the what-if below assumes as well.

With the 56 routed logic cells of the cone at LVT and the buffers as built,
the worst pin asks 166.5 ps instead of 226.7 ps, 6.4 ps less than release
2.0 asked. The top's snoop paths should gain about 60 ps (estimate), to
about +70 ps in this timer, and the top's setup at SS would then be set by
its other paths at +49.1 ps, about 37.6 ps over today's +11.5 ps
(estimate). The cone's leakage at SS rises from 113.4 to 527.3 nW in the
same what-if.

The other levers are weaker. A clock-latency target at the register could
win back the 5.7 ps that its clock lost, but its own launch paths to
``wb_valid`` were not examined. A placement bound has little to recover,
because release 2.1's path is the shorter. A larger snoop budget at
synthesis was tried and does not steer the compare. With 450, 500 and
550 ps outside, synthesis built it up to 7, 5 and 7 cells deep. A budget of about 445 ps in the partition's own
constraints would let the partition's timing see what the top sees, but it
was not tried in a layout.

6 Not Checked
=============

* The sign-off figures of the top (+36.1 and +4.1 ps) were not repeated.
  This timer reads +26.2 and +11.5 ps on the same databases and views, and
  the difference between the two was not traced.
* Only SS was timed. Hold at FF with the compare at LVT, where the snoop
  pins already carry hold buffers, is unchecked.
* The fix was not built. Whether the router's repairs leave ``set_dont_touch``
  cells at their threshold is unchecked, and the what-if keeps the routed
  parasitics and slews.
* Why release 2.0's repairs kept three cells of its worst path at LVT is
  unchecked, because release 2.0's stage logs are not kept with its
  databases.
* Why the changed units move synthesis to a deeper compare was not traced
  beyond the two changed files.
* The top's launch reference, 39.1 ps later in release 2.1, was not traced
  into the top's tree.
* The leakage was read at SS only, not at the corner of the power figures.
