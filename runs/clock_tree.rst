Clock tree runs
===============

How release 1.1 spends its insertion delay
------------------------------------------

Release 1.1 is run F7 on commit 06584c5. Its ``clk`` tree was built in the clock tree stage to a
0.12 ns slew aim (``cts_slew_target`` in the flow settings), with clusters of up to 24 sinks within
60 um and buffers at most 200 um apart, and was then timed and repaired against the constraints'
0.23 ns clock-path limit. The figures in this section come from ``make clock-report`` on F7's build
folder, which reads the ``6_eco`` DEF, the views' ss extraction and the ``func`` constraints. You can
repeat them with ``make clock-report BUILD=<F7 build folder> CLOCK_REPORT_DIR=<new folder>``. The
report's default folder is ``build/clock``, which ``make clock-check`` clears. Arrivals are late and
derated, measured from the rising edge at the port as in the clock tree check, and give the same
6.654 to 7.117 ns (mean 6.865 ns) at ss. Power is sign-off's per-instance figure at tt with the
workload's activity.

The ``clk`` network of F7 contains 2,059 cells and reaches 9,348 sinks: 9,334 register clock pins
and 14 macro clock pins. Clock gates are cells of the network, not sinks.

.. list-table::
   :header-rows: 1

   * - Master
     - Role
     - Cells
   * - sky130_fd_sc_hd__clkbuf_4
     - clock buffer
     - 1,237
   * - sky130_fd_sc_hd__clkbuf_8
     - clock buffer
     - 808
   * - sky130_fd_sc_hd__sdlclkp_1
     - clock gate of a bank, ring, replica or lane
     - 12
   * - sky130_fd_sc_hd__buf_1
     - dummy load of the tree builder, output unconnected
     - 2
   * - total
     -
     - 2,059

The design holds 2,075 clock buffers in all, 1,241 clkbuf_4 and 834 clkbuf_8. The 30 that are not
listed above (4 clkbuf_4 and 26 clkbuf_8) form the ``pclk`` tree, which the same report shows with
``CLOCK_REPORT_CLOCK=pclk``.

Levels from the pin
~~~~~~~~~~~~~~~~~~~

Every sink is exactly 22 cells below the port, whether it sits next to the pin or at the far edge
of the die. The ``clk`` pin is on the west edge at y = 642 um, and the tree's first branch (level 6,
``clkbuf_5_0_0_clk``) stands at x = 1,148 um, near the middle of the 2,179 um wide die. Levels 1 to 6
are a chain of clkbuf_8 cells 175 to 200 um apart along y = 640 um, and the clock leaves the first
branch at 2.01 ns. Sixteen more levels then fan out to the leaves. A level (one buffer and the wire
to the next) costs 0.23 to 0.41 ns at ss, 0.30 to 0.32 ns on average. In each of the three paths
that the report traces, 13 of the 22 levels have a fanout of one, and they carry 3.9 to 4.2 ns of
the insertion delay. Most of them drive about 200 um of wire, as repeaters under the 200 um buffer
distance. One or two in each path drive less than 10 um of wire and add a level without covering
any distance.

The table follows the latest sink (``u_transform_engine.u_radix4_butterfly.y0_im[13]``, in the read
band at x = 1,063 um) and the sink nearest the pin (``u_sample_ingress.pin_data[26]``,
6 um from it). The clock of the nearest sink runs east to the first branch and back west, and
arrives only 0.26 ns before that of the latest sink. The earliest sink of all
(``u_result_egress.res_tdata[34]``, 6.654 ns) lies on the east edge, 2,159 um east of the pin.

.. list-table::
   :header-rows: 1

   * - Level
     - Latest sink: cell, x and y (um)
     - Arrival (ns)
     - Sink nearest the pin: cell, x and y (um)
     - Arrival (ns)
   * - 0
     - pin ``clk``, 0, 642
     - 0.000
     - pin ``clk``, 0, 642
     - 0.000
   * - 1
     - clkbuf_8, 196, 641
     - 0.411
     - clkbuf_8, 196, 641
     - 0.411
   * - 2
     - clkbuf_8, 395, 641
     - 0.736
     - clkbuf_8, 395, 641
     - 0.736
   * - 3
     - clkbuf_8, 593, 638
     - 1.057
     - clkbuf_8, 593, 638
     - 1.057
   * - 4
     - clkbuf_8, 778, 638
     - 1.370
     - clkbuf_8, 778, 638
     - 1.370
   * - 5
     - clkbuf_8, 974, 641
     - 1.692
     - clkbuf_8, 974, 641
     - 1.692
   * - 6
     - clkbuf_8, 1148, 638
     - 2.006
     - clkbuf_8, 1148, 638
     - 2.006
   * - 7
     - clkbuf_8, 1257, 638
     - 2.327
     - clkbuf_8, 1119, 638
     - 2.340
   * - 8
     - clkbuf_8, 1460, 638
     - 2.660
     - clkbuf_8, 928, 641
     - 2.670
   * - 9
     - clkbuf_4, 1616, 673
     - 2.953
     - clkbuf_8, 734, 641
     - 2.988
   * - 10
     - clkbuf_8, 1617, 709
     - 3.224
     - clkbuf_8, 556, 649
     - 3.310
   * - 11
     - clkbuf_8, 1618, 894
     - 3.536
     - clkbuf_8, 534, 796
     - 3.593
   * - 12
     - clkbuf_8, 1598, 1068
     - 3.872
     - clkbuf_8, 533, 690
     - 3.901
   * - 13
     - clkbuf_8, 1452, 1111
     - 4.213
     - clkbuf_8, 409, 638
     - 4.212
   * - 14
     - clkbuf_8, 1300, 1133
     - 4.518
     - clkbuf_4, 352, 575
     - 4.551
   * - 15
     - clkbuf_8, 1224, 1092
     - 4.743
     - clkbuf_4, 243, 573
     - 4.820
   * - 16
     - clkbuf_8, 1226, 1095
     - 5.048
     - clkbuf_8, 247, 575
     - 5.103
   * - 17
     - clkbuf_8, 1098, 1125
     - 5.403
     - clkbuf_8, 92, 575
     - 5.423
   * - 18
     - clkbuf_4, 1148, 1141
     - 5.682
     - clkbuf_8, 44, 616
     - 5.716
   * - 19
     - clkbuf_8, 1148, 1133
     - 6.010
     - clkbuf_8, 50, 605
     - 5.979
   * - 20
     - clkbuf_4, 1153, 1073
     - 6.400
     - clkbuf_8, 50, 616
     - 6.260
   * - 21
     - clkbuf_8, 1078, 1046
     - 6.770
     - clkbuf_8, 23, 654
     - 6.559
   * - 22
     - clkbuf_4, 1079, 1095
     - 7.117
     - clkbuf_8, 10, 646
     - 6.861
   * - sink
     - sdfxtp_4 clock pin, 1063, 1092
     - 7.117
     - sdfxtp_1 clock pin, 6, 643
     - 6.862

Leaves
~~~~~~

The tree has 1,435 leaf drivers (cells whose output drives a register or macro clock pin), with
6.51 sinks each on average and 1 to 13 at most.

.. list-table::
   :header-rows: 1

   * - Sinks per leaf driver
     - Leaf drivers
   * - 1 to 4
     - 162
   * - 5 to 8
     - 984
   * - 9 to 12
     - 273
   * - 13
     - 16

The settings allow clusters of 24 sinks within 60 um, and a 60 um circle in the write band holds
about 38 sinks, so neither limit sets the size of the leaves. The 0.12 ns slew aim is the remaining
limit on a leaf's load, and two thirds of the leaves drive five to eight sinks.
The tree therefore has 3.7 times the 390 leaves that clusters of 24 would need. That costs about two
more levels of branching, an estimated 0.6 ns at 0.32 ns a level, and the leaves take most of the
clock power (below). This reading rests on the settings and the counts above and was not tested by
a run with another slew aim.

Sinks by band
~~~~~~~~~~~~~

The macro rows divide the core into bands. Their y limits are the macros' own outlines in the DEF,
halos excluded, and a sink is placed by its clock pin. The south and north rows count the sinks in
the channels between their macros.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Register clock pins
     - Macro clock pins
     - Sinks
   * - south macro row
     - 0 to 422.0
     - 81
     - 3
     - 84
   * - write band
     - 422.0 to 647.7
     - 6,617
     - 0
     - 6,617
   * - bank row channels
     - 647.7 to 1,045.2
     - 382
     - 8
     - 390
   * - read band
     - 1,045.2 to 1,231.8
     - 2,194
     - 0
     - 2,194
   * - north macro row
     - 1,231.8 to 1,653.8
     - 60
     - 3
     - 63

Counted with the write and read bands, the sinks of the south and north rows give 6,701 and 2,257.

Clock power by level
~~~~~~~~~~~~~~~~~~~~

The cells are grouped by their place above the sinks, and the clock gates are counted apart.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
     - Share of ``clk``
   * - leaf drivers
     - 1,435
     - 12.57
     - 62%
   * - the level above the leaves
     - 279
     - 3.79
     - 19%
   * - all levels above those
     - 331
     - 3.75
     - 19%
   * - clock gates
     - 12
     - 0.03
     -
   * - dummy loads
     - 2
     - 0.00
     -
   * - ``clk`` network
     - 2,059
     - 20.13
     - 100%
   * - sign-off ``clock_power_mw``, ``clk`` and ``pclk``
     -
     - 20.26
     -

The leaves take 62% of the tree's power. The 0.13 mW between the ``clk`` network and sign-off's
figure is the ``pclk`` tree. Of the 3.75 mW in the upper levels, the 178 buffers of levels 19 and
20 take 2.07 mW, and the 153 buffers of levels 1 to 18 (the trunk and the first branches) take the
remaining 1.7 mW.

Release 1.1 has no cell named ``clk_tap*``, so the report's table of sinks per tap reads "no taps".
Only the ss corner was traced, on F7's ``6_eco`` stage as built, and no layout was rebuilt.

Release 1.2: the clock structure
--------------------------------

Release 1.2 builds the upper levels of ``clk`` by script and leaves the levels below the taps to the
tree builder. The specification's *Clock tree* section describes the structure. Its targets are
``clk`` insertion at most 4.5 ns at every sink at ss and skew at most 0.35 ns, measured by the clock
tree check on the final stage with macro clock pins among the sinks, and sign-off's clock power at
most 17 mW with total power not above release 1.1's 131.6 mW.

Runs at the clock tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs CT1 to CT4 ran the clock tree stage alone on run F7's placement, from scratch copies of the
flow of commit a9676b6 with the change of their row applied by hand, and were judged by the clock
tree check on the stage's own estimate (``make clock-check-cts``). CT1 to CT3 estimated the wires
from the layers' own values. On run C1's final stage those values read 1.46 ns short of the
extraction in mean insertion, and the extraction rules 0.47 ns short, so from CT4 on the balance
works on wires estimated with the extraction rules.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk`` insertion at ss, estimate (ns)
     - Skew (ns)
     - What it showed
   * - CT1
     - trunk and distribution of ``clkinv_8`` 390 um apart, 32 taps, the tree builder's settings of
       release 1.1, the gates left among the sinks
     - 3.20 to 6.03
     - 2.82
     - registers at 3.2 to 4.2 ns, bank macro pins at 5.2 to 6.0 ns behind their gates' long nets
   * - CT2
     - leaves aimed at 0.19 ns in clusters of 32, ring and replica gates beside their pins, bank
       gates halfway between their pins in a channel, every gate kept out of the tree builder's
       sinks and fed from the cell whose arrival matches
     - 2.59 to 3.82
     - 1.23
     - with a gate among its sinks the tree builder balanced a whole tap against the gate's branch
       (seven levels instead of three); fed by arrival, the gates came within 0.2 ns of the registers
   * - CT3
     - taps of their own for the channel sinks, early taps padded, read band clusters within 140 um
     - 3.17 to 3.45
     - 0.28
     - the flow of run C1
   * - CT4
     - stages spaced by load (100 fF at 0.25 fF/um), balance on extraction-rule estimates, the tree
       builder's first buffer merged with the tap; variants with more taps a column, with the tree
       builder itself on extraction-rule estimates, and with internal aims of 0.15, 0.12 and 0.10 ns
     - 3.97 to 4.77
     - 0.40 to 0.88
     - the tree builder on extraction-rule estimates added 0.5 ns; more taps a column cut the mean
       by 0.2 ns but not the skew; an internal aim of 0.12 ns kept the tap nets under 0.23 ns. The
       flow of run C2 and, with the gate corrections, of F8 and F9

Runs to the final stage
~~~~~~~~~~~~~~~~~~~~~~~

Runs C1 and C2 took a scratch copy of the flow from the clock tree stage to the ECO on run F7's
placement, with the views, the clock tree check and sign-off's ``slack``, ``electrical``, ``clocks``
and ``power`` groups. F8 and F9 are clean ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` runs of
the commits they name. Insertion and skew are the clock tree check's on the views' extraction, and
power is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - F7 (release 1.1)
     - C1
     - C2
     - F8
     - F9 (release 1.2)
   * - ``clk`` insertion at ss, min / mean / max (ns)
     - 6.654 / 6.865 / 7.117
     - 4.477 / 4.773 / 5.174
     - 4.589 / 4.830 / 5.330
     - 4.493 / 4.808 / 5.112
     - 4.527 / 4.890 / 5.067
   * - skew at ss (ns)
     - 0.463
     - 0.698
     - 0.741
     - 0.619
     - 0.540
   * - insertion at tt, min / max (ns); skew
     - 3.580 / 3.837; 0.257
     - 2.427 / 2.802; 0.375
     - 2.488 / 2.893; 0.405
     - 2.428 / 2.785; 0.357
     - 2.445 / 2.764; 0.319
   * - insertion at ff, min / max (ns); skew
     - 2.333 / 2.494; 0.161
     - 1.585 / 1.826; 0.241
     - 1.628 / 1.894; 0.266
     - 1.587 / 1.830; 0.243
     - 1.598 / 1.811; 0.214
   * - clock pins over 0.23 ns at ss (worst)
     - 0 (0.197)
     - 31 (0.372)
     - 23 (0.284)
     - 4 (0.244)
     - 0 (0.216)
   * - tree cells: ``clkbuf_4``, ``clkbuf_8``, ``clkinv_8``
     - 1,237, 808, 0
     - 171, 944, 64
     - 163, 1,315, 69
     - 152, 1,331, 69
     - 152, 1,331, 69
   * - leaf drivers, sinks each
     - 1,435, 6.5
     - 767, 12.2
     - 915, 10.2
     - 915, 10.2
     - 915, 10.2
   * - clock power: leaves, level above, upper levels (mW)
     - 12.57, 3.79, 3.75
     - 11.56, 2.83, 2.79
     - 12.50, 3.56, 3.91
     - 12.55, 3.57, 3.97
     - 12.46, 3.57, 3.95
   * - sign-off clock power, total power (mW)
     - 20.26, 131.59
     - 17.31, 128.61
     - 20.11, 131.41
     - 20.23, 131.35
     - 20.12, 131.41
   * - setup at ss, ``func`` / ``shift`` (ns)
     - +0.164 / +22.84
     - +0.152 / +22.89
     - +0.994 / +22.58
     - +0.248 / -
     - +0.305 / +22.89
   * - setup at tt and ff, ``func`` (ns)
     - +3.675, +4.861
     - +3.922, +5.003
     - +3.947, +5.043
     - -
     - +3.931, +5.017
   * - hold at ff / tt / ss, both modes (ns)
     - +0.042 / - / -
     - +0.054 / +0.119 / +0.308
     - +0.049 / +0.113 / +0.296
     - +0.053 / - / -
     - +0.036 / +0.102 / +0.265
   * - hold buffers (share of cell area)
     - 1.65%
     - not run
     - not run
     - -
     - 0.77%
   * - gcell edges short: placement's estimate, first global route, after the two repairs, ECO
     - 589, 15, 321, 1,563, 1,568
     - 589, 17, -, -, -
     - -
     - 589, 17, 1,566, 1,750, 1,749
     - 589, 24, 1,686, 1,835, 1,835
   * - sign-off
     - SIGNOFF PASS
     - electrical fails (112 data pins at ss after three ECO rounds)
     - slack, electrical, clocks and power pass
     - SIGNOFF FAIL: electrical (6 pins of one tie net) and the clock power goal
     - SIGNOFF OPEN: 28 passed, the clock power goal open

A dash marks a figure that the run's logs do not hold. C1's stage logs were overwritten by C2 in
the same scratch folder after the first global route was read.

What the runs show:

* The structure cut the insertion delay by 2.05 ns at ss (7.117 to 5.067 ns at most) and gave the
  worst setup path 0.14 ns back (+0.164 to +0.305 ns), but no run reached 4.5 ns or 0.35 ns. On
  F9's path to the latest sink the trunk and distribution take 3.40 ns and the tap with the tree
  below it 1.67 ns. The tree builder's stages below the taps cost 0.27 to 0.40 ns each on the
  extraction, against about 0.22 ns for a ``clkinv_8`` stage of the trunk (table below).
* The registers alone span 4.719 to 5.067 ns (0.348 ns). The skew of 0.540 ns comes from bank 0's
  two macro pins at 4.527 ns, 0.19 ns before the earliest register. Its gate, in the channel east
  of the bank, drives a tree of its own to both pins (2.92 ns on the stage's estimate) and is fed
  from the third trunk stage through two pads, so a small error in that long branch moves the pins
  by as much.
* The estimate that the balance works on reads about 0.45 ns short of the extraction and spreads
  less; a tap that it pads as early can end late. F8's latest sink sat behind two pads.
* Clock power stayed at 20 mW. The leaves and the sink pins that they switch take 12.5 mW in every
  run, because the sink pins' load does not change with the leaf count (1,435 leaves in F7, 767 in
  C1, 915 in F9). C1 reached 17.31 mW with the tree builder's longer nets aimed at 0.15 ns, which
  left 31 clock pins over 0.23 ns. F9, with the 0.12 ns aim that keeps them under the limit and
  its 63 pads, spends 1.9 mW more above the leaves and 0.9 mW more in the leaves.
* Total power, 131.41 mW in F9, is 0.18 mW under release 1.1's 131.59 mW.
* Fewer tree buffers in the bands did not lower the global-route overflow: F9's first global route
  has 24 short edges and the repairs raise it to 1,835, against 15 and 1,563 in F7. The detailed
  router closed it with no violation, as before.

Stages to the latest sink of F9 at ss (``make clock-report``), which is the K1 test:

.. list-table::
   :header-rows: 1

   * - Levels
     - Cells
     - Wire a stage (um)
     - Arrival at the last (ns)
     - Delay a stage (ns)
   * - 1
     - ``clk_trunk_0`` (``clkbuf_8`` at the pin)
     - 253
     - 0.358
     - 0.358
   * - 2 to 6
     - trunk, ``clkinv_8``
     - 213 to 401
     - 1.499
     - 0.215 to 0.251
   * - 7 to 15
     - distribution to a read-band column, ``clkinv_8``
     - 93 to 304
     - 3.399
     - 0.155 to 0.254
   * - 16 to 20
     - tap and tree below it, ``clkbuf_8``
     - 49 to 260
     - 5.065
     - 0.273 to 0.399

Every clock pin stays within 0.23 ns at every corner in both modes on F9 (worst 0.216 ns at ss on a
distribution repeater, 0.125 ns at tt), and sign-off's clock-pin slew at tt is 99.4 ps.

The macro clock pins against the register mean of 4.890 ns at ss (K3):

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Arrival at ss (ns)
   * - bank 0 to 3 (both pins each)
     - 4.527 to 4.543, 4.987, 4.628 to 4.666, 4.992 to 5.003
   * - rings 0 to 3
     - 4.733, 4.976, 4.799, 4.741
   * - replicas 0 and 1
     - 4.758, 4.771

The sinks per tap (K4), from the clock tree stage's log: the 32 band taps carry 138 to 285 sinks
(29 of them 273 to 285) and the ten channel taps 23 to 74. Behind the product-lane gates, the two lanes' 228
registers each arrive at 4.93 and 4.96 ns on average.

The worst setup paths at ss in ``func`` (the sign-off report lists five a path group) now start in
the block sequencer's replica selection and end in the first carry-save rows of product lane 1,
whose gate delivers the clock 0.26 ns before the launching registers. Twiddle multiplier 3's rows
from ``leg[3][21]`` no longer bind, so the change that run F7's record named was not taken.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Launch and capture clock at ss (ns)
     - Class
   * - ``u_block_sequencer.lane_replica[14]`` to ``gen_lane[1]...sum_q[1][17]``
     - +0.305
     - 4.691, 4.432
     - replica selection into a product lane
   * - ``lane_replica[13]`` to ``sum_q[1][15]``; ``lane_replica[14]`` to ``sum_q[1][18]``;
       ``lane_replica[13]`` to ``sum_q[1][16]``
     - +0.330, +0.444, +0.490
     - 4.691, 4.432
     - replica selection into a product lane
   * - ``u_block_sequencer.pass_start`` to ``u_ping_scheduler.entry_magnitude[0][5]``
     - +0.588
     - 4.765, 4.380
     - sequencer into the scheduler

Each clock path carries sign-off's 5% derate: late on the launch and early on the capture, less
the common part that pessimism removal gives back (0.43 ns on these paths).

The worst hold paths at ff in both modes are the APB inputs into the bridge's capture registers
(``pwdata[18]``, +0.036 ns; ``pwdata[24]``, +0.043 ns; ``paddr[8]``, +0.046 ns), clocked by ``pclk``
at 0.62 ns, as in release 1.1.

Still open: the insertion and skew targets and the clock power goal, each missed by runs C1, C2, F8
and F9 and listed in ``signoff/pending`` with F9's figures. The next change would be the trees
below the taps: with four levels at 0.3 to 0.4 ns they take as long as five trunk stages, and a
structure that carries the ``clkinv_8`` stages down to taps of about 60 sinks would leave the tree
builder one or two levels.

Clock slew at every corner
--------------------------

Run R4's sign-off failed the clock-pin slew at the typical corner: 330 of 9,469 clock pins reached
164 ps against the 150 ps that sign-off allows.

.. code-block:: text

   fail slew/func/tt_025C_1v80: 163.86 ps (at most 150), u_block_sequencer.lag_offset[6]$_DFFE_PP0P_/CLK;
        330 of 9469 pins over

The project's clock tree check (``make clock-check``) reads every pin of both clock networks, not only
the register clock pins. On R4's finish stage it found the worst edges inside the tree: 0.508 ns at
tt on the net from ``u_bank_1.u_clock_gate`` to its leaf buffers, and 0.810 ns at ss. The tree had
no transition target, so the tree builder sized the leaves for the Liberty's own limits.

Runs K1 to K7 set a clock-path limit in the constraints and build the tree to it. Each is the flow of
commit 2c372c8 with the change of its row, taken to the finish stage at 4 threads, and judged by the
clock tree check at ss in ``func`` on the finish stage's own extraction. Latency and skew are the
check's: the latest arrival of the rising edge at every sink, and its spread over all sinks, macros
included.

.. list-table::
   :header-rows: 1

   * - Run
     - Constraint and tree
     - ``clk`` insertion at ss (ns)
     - Skew (ns)
     - Pins over 0.20 ns at ss
     - Worst (ns)
     - Setup at finish (ns)
   * - R4
     - no clock-path limit
     - 4.71 to 5.95
     - 1.24
     - not counted (9,693 over 0.15)
     - 0.810
     - +0.07 (sign-off)
   * - K1
     - 0.15 ns limit, the tree builder's aim from it (116 ps at the registers)
     - 5.78 to 6.32
     - 0.54
     - 160 (6,554 over 0.15)
     - 0.306
     - +0.58
   * - K2
     - as K1, with the extraction rules for the tree's wire estimate, aim 100 ps
     - estimated 6.1 to 6.4
     - estimated 0.26
     - stopped at the tree
     -
     -
   * - K3
     - as K2, aim 80 ps
     - estimated 9.7 to 10.1
     - estimated 0.42
     - stopped at the tree
     -
     -
   * - K4
     - 0.20 ns limit, aim 115 ps, long clock wires buffered after the tree
     - 7.41 to 9.94
     - 2.53
     - 987
     - 0.535
     - -1.30
   * - K5
     - 0.20 ns limit, aim 115 ps
     - 5.41 to 5.86
     - 0.45
     - 999
     - 0.379
     - +0.21
   * - K6
     - tree built to a 0.12 ns limit, long clock wires buffered after the tree
     - 6.93 to 8.01
     - 1.08
     - 14
     - 0.215
     - -1.02
   * - K7
     - tree built to a 0.12 ns limit, buffers at most 200 um apart within the tree
     - 6.08 to 6.41
     - 0.33
     - 9
     - 0.219
     - +0.27

What decided it:

* The tree builder aims at the limit at the register pins and at about its own estimate elsewhere, and
  routing added up to 0.08 ns, most on the nets from the bank clock gates to their leaf buffers and on
  the long trunk nets. A tree aimed at the constraint's own limit (K5) kept 999 pins over it.
* Estimating the clock wires with the extraction rules (K2, K3) made the tree builder add levels
  until the insertion delay approached half the period. It was dropped.
* Buffering the long clock wires after the tree was built (K4, K6) unbalanced it by up to 2.5 ns,
  because the tree builder no longer saw those buffers. Bounding the distance between buffers inside
  the tree builder (K7) kept the skew at 0.33 ns.

The constraint limit is 0.23 ns on every clock path. K7's finish stage, extracted with the typical
rules, reads 0.129 ns on its slowest clock net at tt against 0.219 ns at ss, a ratio of 1.7, so a
pin at the limit at ss stays about 15 ps under sign-off's 150 ps at tt. The flow builds the tree to
0.12 ns and then times and repairs against the constraints' limit. K8 (buffers 150 um apart) and
K9 (tree built to 0.11 ns) left 2 and 0 pins over 0.20 ns at ss, but their longer trees (7.2 and
6.9 ns) cost setup: -0.46 and -1.08 ns at the finish stage.

A limit of 0.22 ns was tried first. On run F2 (the three ECO rounds on a clean run's finish stage)
two pins of the net between two ``clkbuf_8`` cells behind the bank 1 clock gate ended at 0.22 ns,
where no larger clock buffer is allowed, while sign-off read 85 ps at the worst register clock pin
at tt. The limit was set to 0.23 ns.
