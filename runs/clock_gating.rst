Clock gating runs
=================

Release 1.3 gates the ping slot storage and the running peaks (run record *Clock power*) and
rebuilds the ``clk`` distribution below the trunk. The runs below took the gated netlist of commit
0f3f2f6 through placement, the clock tree, routing, extraction and the ECO. Runs T1 to T9 ran
scratch copies of the flow of the commit in their row, with the change of the row applied by hand
where no commit is named; the changes that were kept landed in commits 7b49d8e, 6aac4ee, 7b0efc0,
49a1f08 and 569054c, which run F10 ran as committed. Clock figures are the project's clock tree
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

Result
------

Run F10 is the clean ``make signoff`` of commit 569054c. Its figures are in the run record
*Clock tree runs* and in ``runs/signoff.csv``.
