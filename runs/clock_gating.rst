Clock gating runs
=================

Release 1.3 gates the ping slot storage and the running peaks (run record *Clock power*) and
rebuilds the ``clk`` distribution below the trunk. The runs below took the gated netlist of commit
0f3f2f6 through placement, the clock tree, routing, extraction and the ECO. Runs T1 to T10 ran
scratch copies of the flow of the commit in their row, with the change of the row applied by hand
where no commit is named; the changes that were kept landed in commits 7b49d8e, 6aac4ee, 7b0efc0,
49a1f08, 569054c and 5354c83, which runs F10 to F12 ran as committed. Clock figures are the project's clock tree
check on the final stage's extraction (late arrival, derated, from the rising edge at the pin, macro
clock pins among the sinks) unless a row says *estimate*, which is the clock tree stage's estimate
with extraction rules (``make clock-check-cts``).

Placement of the gated netlist
------------------------------

The first routing trials stopped with router violations in the channel between banks 0 and 1
(T1: 652 after seven rounds). With the two new gates, the placer's draw moved the scheduler, the
egress and the product lanes between the bands: 182 nets then crossed the row of banks through that
channel, against 89 for release 1.2's netlist, 66 of them outputs of the butterfly. Release 1.2's netlist placed with the same settings still gives its own
draw (589 gcell edges short at placement), so the change came from the netlist, not from the flow.

.. list-table::
   :header-rows: 1

   * - Placement of the gated netlist
     - Gcell edges short at placement
   * - default draw
     - 2,124
   * - gated registers on the ``clk`` net while placing
     - 3,563
   * - placement region holding the lanes to the read band
     - 40% of the die short
   * - placement region holding the scheduler and egress to the write band's east end
     - 42% of the die short
   * - random seeds 2 to 10
     - 11,213, 2,699, 2,200, 417, 2,717, 2,883, 1,525, 3,067, 1,709

Both regions wrecked the placement and were dropped. Seed 5 gives 417 edges short, fewer than
release 1.2's draw, and 11 after the clock tree stage, and every run from T3 on routed with no
violation in the first round. The flow now starts global placement from that seed
(``place_seed``). The channel between banks 0 and 1 still carries 151 crossing nets on this draw,
so a netlist change can again give a draw that does not route.

Clock structure trials
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 16 12 12 20

   * - Run
     - Structure
     - Routing
     - ``clk`` at ss (ns)
     - Skew at ss (ns)
     - Clock pins over 0.23 ns at ss
   * - T1
     - 3c3a34b: taps with two levels, coarse gates fed from the middle, default draw
     - 652 violations left
     - not routed
     -
     -
   * - T2
     - T1, edges detoured to their level's longest, every structure net at double width
     - 669 violations left; first global route 3,922 edges short
     - not routed
     -
     -
   * - T2a
     - release 1.2's scripts on T2's draw
     - 1,375 violations after three rounds, stopped; first global route 1,271
     - not routed
     -
     -
   * - T3
     - 6aac4ee without the pad fix, seed 5
     - clean in one round
     - 3.730 to 4.669
     - 0.939
     - 36 (4 register pins)
   * - T4
     - 7b0efc0
     - clean
     - 4.003 to 4.572
     - 0.569
     - 26 (4 register pins)
   * - T5
     - T4, channel taps on edges of their own, a row of buffers to each bank pin, gate edges of
       inverters; the first ECO clock script
     - clean
     - 4.362 to 5.057
     - 0.694
     - 4
   * - T6
     - release 1.2's scripts on seed 5, with the first ECO clock script
     - clean
     - 4.339 to 5.311
     - 0.972
     - 3
   * - T7
     - T5, channel taps two levels up
     - clean
     - 4.313 to 5.314
     - 1.001
     - 9
   * - T8
     - T4, cells split from 0.17 ns, one ECO clock round
     - clean
     - 4.414 to 5.167
     - 0.753
     - 16 (1 register pin)
   * - T9
     - 49a1f08 and 569054c: sixteen columns, a repeater into each, three ECO clock rounds
     - clean
     - 4.170 to 5.053
     - 0.883
     - 0 (worst 0.205)
   * - T10
     - T9, bank gates fed 0.3 ns ahead of the taps (before the feed walk stopped at gates)
     - clean
     - 4.070 to 4.805
     - 0.735
     - 0 (worst 0.207)

Runs T1 to T10 were judged on the clock checks, the routing and the ECO's own timing; their power,
cell counts and tree contents were not measured.

At the clock tree stage T4's structure reads 3.68 to 4.11 ns and 0.43 ns of skew on the estimate,
and T9's 3.77 to 4.38 ns and 0.61 ns. Extraction adds 0.3 to 0.5 ns, most on the longest nets, and
widens the skew by 0.14 to 0.3 ns. T4 came closest to the targets (insertion 4.57 ns, skew 0.57 ns,
0.31 ns at tt and 0.20 ns at ff) but left 26 clock pins over the 0.23 ns limit: the nets of the two
western columns of the write band, each of which carried three taps and three channel taps on the
net of its parent's branch driver, the bank clock pins, two tap nets and one gate edge. The later
runs traded insertion and skew for slew:

* Channel taps on edges of their own (T5, T7) cleared the column nets but moved the load to the
  parent's net, and a channel tap within one stage of its column left a long tap net.
* A row of buffers to each bank clock pin cleared the pins but made them the latest sinks.
* The first ECO clock script (T5, T6, T8) copied or buffered a slow driver once. In T8 it put a
  buffer on the trunk's first stage, which delayed every sink by 0.4 ns, and a copy of an inverter
  placed halfway to its loads slowed the net that fed it.
* T9 halves the columns' width and gives each column a repeater, so that a column's taps hang on
  a net of their own, and puts one channel tap on a column. The ECO stage then copies or buffers,
  in up to three routed rounds, the drivers below the bands' distribution whose nets leave a pin
  over 0.21 ns (19 pins over the limit before it, none after).

Release 1.2's scripts on the gated netlist (T6) reach 5.31 ns and 0.97 ns of skew, because the
tree builder gives the coarse gates deep trees and the feed has no cell early enough near them.

Runs F10 to F12
---------------

Run F10, the clean ``make signoff`` of commit 569054c, failed equivalence on history ring 0 and the
workload on the final netlist: the search for a macro gate's feed cell had walked through the clock
gates, so ring 0's gate took its clock from a tap behind product lane 1's gate, and the ring's macro
would have been clocked only while the lane ran. The sign-off's equivalence check named the gate
and its macro pin, and the gate-level workload read wrong magnitudes from the first record on.
Commit 5354c83 stops the walk at every gate and makes the clock tree stage fail where a gate's clock
passes another gate (shown failing on exactly that ring gate with the old walk). It also feeds the
bank gates 0.3 ns ahead of the taps, since their routed wires extract slower than the estimate by
that much more than the registers' (T10, before the walk was fixed: 4.07 to 4.81 ns, 0.735 ns).
Run F11 on that commit passed every check but the goals, where the clock power goal's pending row
no longer had anything to hold. Run F12 on commit e7d2ffd, which removes the row, is the release run.

Result
------

The figures are run F12's: the sign-off command's, the project's clock checks on the ``6_eco``
stage and ``make clock-report`` (levels, cells and power by level). Release 1.2 is run F9.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (F9)
     - Release 1.3 (F12)
   * - ``clk`` at ss, min / mean / max, skew
     - 4.527 / 4.890 / 5.067 ns, 0.540 ns
     - 4.106 / 4.428 / 4.894 ns, 0.788 ns
   * - ``clk`` at tt, skew
     - 2.445 to 2.764 ns, 0.319 ns
     - 2.234 to 2.671 ns, 0.436 ns
   * - ``clk`` at ff, skew
     - 1.598 to 1.811 ns, 0.214 ns
     - 1.477 to 1.761 ns, 0.284 ns
   * - worst clock-pin slew at ss, clock-pin slew at tt (sign-off)
     - 0.216 ns, 99.4 ps
     - 0.211 ns, 114.1 ps
   * - tree cells
     - 1,564: 1,331 ``clkbuf_8``, 152 ``clkbuf_4``, 69 ``clkinv_8``, 12 gates
     - 1,514: 1,165 ``clkbuf_8``, 159 ``clkbuf_4``, 174 ``clkinv_8``, 14 gates, 2 others
   * - taps, levels below a tap
     - 42, four by the tree builder
     - 59 band and channel taps and 18 gate taps, two below each
   * - leaf drivers, sinks each
     - 915, 10.2
     - 809, 11.6
   * - register gates, registers, duty
     - two lanes, 228 each
     - two lanes, 228 each; slots, 1,776, 0.003%; peaks, 1,440, 16.4%
   * - clock power: leaves, level above, upper levels, gates
     - 12.46, 3.57, 3.95, 0.03 mW
     - 8.52, 2.56, 4.15, 0.04 mW
   * - sign-off clock, sequential, total power
     - 20.12, 33.09, 131.41 mW
     - 15.39, 21.84, 115.32 mW
   * - setup, ``func`` ss / tt / ff
     - +0.305 / +3.931 / +5.017 ns
     - +0.265 / +4.141 / +5.189 ns
   * - setup, ``shift`` ss
     - +22.89 ns
     - +22.86 ns
   * - hold, ss / tt / ff (both modes)
     - +0.265 / +0.102 / +0.036 ns
     - +0.266 / +0.102 / +0.038 ns
   * - hold buffers
     - 0.77% of the cell area
     - 1.21%
   * - cells after synthesis, placed cells
     - 35,380, 47,199
     - 35,317, 46,309
   * - gcell edges short: placement, routing stage (first, after repair, after antennas), ECO
     - 589; 24, 1,686, 1,835; 1,835
     - 417; 20, 158, 141; 268

Clock power fell by 4.73 mW: the leaves and the level above them lost 4.95 mW, where the
estimate in the run record *Clock power* put 5.10 mW. The upper levels rose by 0.20 mW with the
coarse gates' edges and trees and the ECO's copies. Sequential power fell by 11.25 mW, because the
gated registers no longer switch their internal clock load, and total power by 16.09 mW.

The mean insertion delay at ss fell by 0.46 ns and the latest sink by 0.17 ns, but the skew rose.
The latest sink is a register of the bank row channel (``u_bank_0.pin_write_data[4]``), behind a
channel tap whose net the ECO split twice and buffered once; the earliest are bank 2's and bank 3's
macro pins, which the 0.3 ns lead brought in too far. Both targets stay open in
``signoff/pending``.

The worst setup paths at ss in ``func`` are, as in release 1.2, the replica selection of the block
sequencer into the carry-save rows of a product lane: ``u_block_sequencer.lane_replica[57]`` to
``gen_lane[0]...sum_q[1][21]`` at +0.265 ns, and the sign-off lists four more from the same register
to ``sum_q[1][16]``, ``[13]``, ``[11]`` and ``[15]`` within +0.285 ns. The launch clock arrives at
4.186 ns and the capture clock, through the lane's gate, at 4.033 ns, each with the 5% derate, less
0.130 ns of pessimism removal. OpenSTA on the hand-off netlist and ss SPEF with sign-off's effective
constraints, without pessimism removal, gives the ten worst register paths of that class from +0.116
to +0.209 ns, all into ``sum_q[1]`` of lane 0 or lane 1. No gate enable path binds: the worst, into
the slot gate's ``GATE`` pin, keeps +5.46 ns by the same OpenSTA run. In ``shift`` the worst is +22.86 ns, from ring 1's macro into its read
registers. The worst hold paths at ff in both modes are the APB inputs into the bridge's capture
registers (``pwrite``, +0.038 ns; ``paddr[5]``, +0.041 ns; ``pwdata[24]``, +0.044 ns), clocked by
``pclk``, and in the ``clk`` domain ``u_transform_engine.leg[0][6]`` into ``leg_0_delay[0][6]`` at
+0.083 ns.
