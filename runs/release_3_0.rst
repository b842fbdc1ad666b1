Release 3.0 runs: the fast grade at 92.16 MHz
=============================================

Release 3.0 folds release 2.2's access-error interrupt into the RTL and closes one database at
92.16 MHz (``clk`` 10.8507 ns), signed off at both clocks: the standard grade at 76.8 MHz with
signoff/pulse_correlator.toml and the fast grade with signoff/pulse_correlator_fast.toml. The work
began with a measurement of release 2.2 at the fast clock, then measured the area of the folded
netlist before any timing change, fixed the failing classes of paths in the RTL and in synthesis,
chose a new placement draw, and ended in the release run F21.

Release 2.2 at 10.8507 ns
-------------------------

Release 2.2's final database (run F20) was timed with the func SDC at ``CLK_PERIOD_NS`` =
10.8507 ns on its own extraction at ss_100C_1v60 (``scripts/path_classes.tcl`` in OpenSTA on the
hand-off netlist and SPEF, then ``scripts/path_classes.py``). 976 endpoints fail, in 51 classes
by unit and by pipeline stage (the register group that launches and the one that captures). The
wire column is the RC delay of the nets along the worst path, from each driver pin to its load pin,
with its share of the data path; the load's effect on the cell delays counts as cell. The derate
column is the slack that the same endpoint gains when it is timed again with every derate unset.
The full list is in runs/release_3_0/f20_classes.txt, written by the two scripts.

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - Unit
     - Endpoints
     - Worst slack (ns)
   * - product lane
     - 287
     - -2.000
   * - transform engine
     - 407
     - -1.804
   * - ping scheduler
     - 180
     - -1.495
   * - magnitude unit
     - 24
     - -1.196
   * - block sequencer
     - 4
     - -1.174
   * - result egress
     - 6
     - -0.849
   * - sample ingress
     - 65
     - -0.815
   * - history ring
     - 3
     - -0.222

.. list-table:: The twelve worst classes
   :header-rows: 1

   * - Unit
     - From
     - To
     - Endpoints
     - Worst slack (ns)
     - Logic depth
     - Wire (ns, %)
     - Derate (ns)
   * - product lane
     - ``u_block_sequencer.lane_replica[]``
     - ``gen_lane[].u_product_lane.u_complex_multiplier.sum_q[][]``
     - 82
     - -2.000
     - 16
     - 0.19, 2
     - 0.83
   * - product lane
     - ``u_block_sequencer.lane_shift[]``
     - ``gen_lane[].u_product_lane.u_complex_multiplier.sum_q[][]``
     - 8
     - -1.818
     - 14
     - 0.21, 2
     - 0.81
   * - product lane
     - ``u_block_sequencer.lane_spectrum[]``
     - ``gen_lane[].u_product_lane.u_complex_multiplier.sum_q[][]``
     - 12
     - -1.809
     - 20
     - 0.06, 1
     - 0.82
   * - transform engine
     - ``u_transform_engine.g_twiddle[].u_complex_multiplier.result_q[][]``
     - ``u_transform_engine.u_radix4_butterfly.even_re[]``
     - 6
     - -1.804
     - 20
     - 0.04, 0
     - 0.78
   * - product lane
     - ``u_block_sequencer.lane_replica[]``
     - ``gen_lane[].u_product_lane.u_complex_multiplier.carry_q[][]``
     - 80
     - -1.658
     - 16
     - 0.19, 2
     - 0.82
   * - transform engine
     - ``u_transform_engine.g_twiddle[].u_complex_multiplier.result_q[][]``
     - ``u_transform_engine.u_radix4_butterfly.outer_difference_re[]``
     - 4
     - -1.649
     - 19
     - 0.05, 0
     - 0.76
   * - product lane
     - ``u_block_sequencer.lane_spectrum[]``
     - ``gen_lane[].u_product_lane.u_complex_multiplier.carry_q[][]``
     - 12
     - -1.578
     - 20
     - 0.06, 1
     - 0.80
   * - ping scheduler
     - ``u_ping_scheduler.u_snapshot.operand[]``
     - ``u_ping_scheduler.u_snapshot.accumulator[]``
     - 1
     - -1.495
     - 29
     - 0.02, 0
     - 0.60
   * - transform engine
     - ``u_transform_engine.g_twiddle[].u_twiddle_rom.w_im[]``
     - ``u_transform_engine.g_twiddle[].u_complex_multiplier.sum_q[][]``
     - 9
     - -1.445
     - 14
     - 0.07, 1
     - 0.67
   * - product lane
     - ``u_block_sequencer.lane_shift[]``
     - ``gen_lane[].u_product_lane.u_complex_multiplier.carry_q[][]``
     - 8
     - -1.430
     - 14
     - 0.21, 2
     - 0.80
   * - product lane
     - ``u_block_sequencer.lane_shift[]``
     - ``gen_lane[].u_product_lane.product[]``
     - 60
     - -1.366
     - 19
     - 0.19, 2
     - 0.79
   * - ping scheduler
     - ``u_ping_scheduler.u_snapshot.operand_first``
     - ``u_ping_scheduler.u_snapshot.accumulator[]``
     - 4
     - -1.362
     - 28
     - 0.01, 0
     - 0.67

Three causes stand out. The product lanes' operands (``lane_replica``, ``lane_spectrum``,
``lane_shift``) were weak enable flops in the block sequencer, far from the lanes, driving the
radix-4 selects of both multipliers. The twiddle multipliers' tree cycle (pass cycle 4) and
carry-propagate cycle (cycle 5) hold five to six full adders of about 1.1 ns each at ss. And the
netlist was synthesized and repaired for 13.0208 ns, so every class had been sized for the slower
clock. Derates take 0.5 to 0.8 ns on every worst path, wire delay at most 0.2 ns.

Area before timing
------------------

The folded RTL was synthesized at both periods and placed in release 2.1's outline, which the
floorplan now keeps instead of sizing the core from the netlist. The floorplan check gives the
starting utilization with the 464 spare cells (3,283 um2) over 1,090,894 um2 of free core.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells after synthesis
     - Start area (um2)
     - Starting utilization
   * - release 2.1 (run F20's placement)
     - 35,389
     - 528,020
     - 48.40%
   * - folded RTL at 13.0208 ns, one draw at medium effort
     - 35,835
     - 530,407
     - 48.62%
   * - folded RTL at 10.8507 ns, one draw at medium effort
     - 38,625
     - 536,152
     - 49.15%
   * - folded RTL at 10.8507 ns, high effort, one draw
     - 36,843
     - 530,774
     - 48.65%
   * - folded RTL at 10.8507 ns, high effort, four draws (commit 2181e0e)
     - 36,495
     - 529,020
     - 48.49%
   * - folded RTL at 13.0208 ns, high effort, one draw
     - 35,233
     - 524,683
     - 48.10%

The 446 cells that the folded netlist has beyond release 2.1's 35,389, the same count as release
2.2's resynthesized copy, are not the access-error logic. That adds two registers
(``irq_status[4]`` and ``irq_enable[4]``) and about twenty gates. The rest is a new draw of the
mapping: synthesis takes the gates in the order of the text, and any change of the text draws the
cells anew. By master, the folded netlist has 178 fewer ``a22oi_1`` and 202 more inverters, 118
more ``nor2``, 112 more XOR and XNOR cells and 46 more ``a21o``, for +2,375 um2 of cell area (0.22
points); the other periods and efforts above move the area by far more than the fold does.

Area ledger
~~~~~~~~~~~

Each row is the starting utilization of a build of the named commit with the flow's synthesis at
10.8507 ns, from the floorplan check. Rows marked (unit) give the change that the commit's own
build measured against its parent.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Start area (um2)
     - Change (um2)
     - Starting utilization
   * - folded RTL, synthesis at high effort over four draws
     - 2181e0e
     - 529,020
     -
     - 48.49%
   * - lane operands registered in the lanes (unit)
     - 27d3b85
     -
     - -885
     -
   * - magnitude unit registers without enables (unit)
     - 473a76a
     -
     - -941
     -
   * - block sequencer: five registers without reset (unit)
     - 882707b
     -
     - -68
     -
   * - scheduler and ingress registers without reset, boundary registers derived (unit)
     - d91c439
     -
     - -927
     -
   * - walk slot decoded a cycle ahead, counts formed ahead of ``res_tready`` (unit)
     - 3b748b6
     -
     - -1,074
     -
   * - the above merged
     - 0c2efa4
     - 524,205
     - -4,815
     - 48.05%
   * - engine multipliers add their low six columns in the tree cycle (unit)
     - 29e3bb8
     -
     - -1,594
     -
   * - lane operands on the free clock, engine merged
     - f353198
     - 522,704
     - -1,501
     - 47.92%
   * - synthesis derate 1.20 in place of 1.10
     - af0c974
     - 526,659
     - +3,955
     - 48.28%
   * - release run
     - 315200e
     - 526,659
     -
     - 48.28%

Timing work
-----------

Each class was worked at its cause in the RTL, in the order placement and structure, logic depth,
pipeline depth, and each change was measured by synthesis at 10.8507 ns, placement and the clock
tree stage with ``make path-probe``, which classes the endpoints of a stage the same way on its
placement estimates or, after the tree, with propagated clocks on wires estimated as extracted.
Results move by up to 0.3 ns between netlists on one placement seed, so a single small gain was
not taken as one.

- Product lanes (commits 27d3b85 and b971b78): the operands were weak, distant enable flops
  (``sedfxtp_1``, 1.19 ns from clock to output) in the block sequencer. Each lane now registers
  its spectrum and replica words and a copy of the shift beside its multiplier, on the free clock,
  loading every edge; the sequencer's lane operands are its combinational outputs. The lane's
  latency grows from 3 to 4 cycles, and the workload run's block time stays at 2,625 cycles. On the lane's gated
  clock, where 27d3b85 first put them, the operands pulled the gated domain across both bands to
  the macros' read data, and in run L3 below its clock branches reached 5.1 ns in the ECO stage.
  What remains is inside the multiplier: a recoded select drives 34 or more mux loads through a
  buffer tree (about 2.4 ns) and six full-adder levels follow (about 6.3 ns).
- Magnitude unit (473a76a): its carry-save and magnitude registers load every cycle, without
  enables, which takes the enable multiplexers off their setup.
- Transform engine (29e3bb8): each twiddle multiplier adds its six lowest columns in the tree
  cycle (pass cycle 4) and registers only their carry, which cycle 5's adder takes as its carry
  in (``complex_multiplier`` parameter ``EARLY_BITS`` = 6; the lanes keep 0). The tree cycle is
  at its structural limit: columns 14 to 19 carry 17 to 18 partial bits, six carry-save levels in
  any tree shape, and a full adder takes about 1.1 ns at ss. Two more changes were measured and
  dropped: the twiddle recoded in the ROM in cycle 3 (each digit register then drives 34 select
  loads, and the placed buffer tree cost what the recoding saved, +696 um2) and legs 0 and 2 added
  in cycle 5 (+595 um2, cycle 6 no better). The pass stays at nine cycles.
- Scheduler and egress (3b748b6): the snapshot walk's slot is decoded a cycle ahead into
  ``issue_slot``; the boundary time is formed behind the sample ingress registers; both of the
  result egress's next counts are formed before ``res_tready`` arrives, which then only selects.
  ``window_channel`` to the operand (the 64-to-1 ``slot_delay`` multiplexer) and the 17-bit
  epoch compare before ``record`` were left as they are.
- Synthesis (af0c974): synthesis spends on area whatever slack its derate leaves, and reports
  every netlist as "met with 0.01 to 0.03 ns to spare" by its own estimate, so the RTL gains above
  came back as smaller cells at a derate of 1.10 (the third column below). A late derate of 1.20
  keeps the gain: +0.65 ns placed and +0.54 ns at the clock tree stage on seed 6, for 0.36 points
  of starting utilization, which the area recovered above pays for.

.. list-table:: Worst slack of each class at the clock tree stage, 10.8507 ns (ns)
   :header-rows: 1

   * - Class
     - Folded RTL (seed 6)
     - RTL fixed, derate 1.10 (seed 6)
     - Derate 1.20 (seed 6)
     - Derate 1.20 (seed 8, chosen)
   * - product lane operands into the lane multipliers' tree (sum_q, carry_q)
     - +0.295
     - +0.151
     - +0.548
     - +0.368
   * - lane multipliers' carry-propagate add
     - +0.460
     - +0.317
     - +0.795
     - +0.380
   * - pass cycle 4: legs into the twiddle multipliers' tree
     - +0.284
     - +0.203
     - +0.574
     - +0.464
   * - pass cycle 5: twiddle multipliers' carry-propagate add
     - +0.447
     - +0.150
     - +0.666
     - +0.343
   * - pass cycle 6: products into the butterfly's first level
     - +0.372
     - +0.392
     - +0.796
     - +0.472
   * - magnitude unit input
     - +0.401
     - +0.342
     - +0.765
     - +0.418
   * - snapshot operand select
     - +0.545
     - above +1.0
     - above +1.0
     - +0.573
   * - res_tready into the egress counts
     - +0.774
     - +0.400
     - +0.598
     - +0.441
   * - whole design
     - +0.284
     - +0.150
     - +0.548
     - +0.343

Trial gate
----------

The gate of the plan is a placed worst slack of at least +0.5 ns at 10.8507 ns, with scan, the
clock gates, OCV and uncertainty, confirmed at the clock tree stage with propagated clocks. The
release netlist (commit af0c974 onward, seed 8) gives +0.68 ns placed and +0.40 ns at the clock
tree stage by the stage's own report, and ``make path-probe`` reads +0.343 ns at the tree stage on
the cycle-5 adders of the twiddle multipliers. So the gate passes at placement and falls 0.1 to
0.16 ns short at the tree stage on the chosen draw; seed 6 of the same netlist read +0.65 and
+0.54 ns but did not hold the clock skew in the ECO stage (run L6). The sign-off of the same draw
reads +0.555 ns in the release run, against the 0.56 to 0.78 ns that earlier releases lost from
placement to sign-off, because the ECO stage now aims setup 0.6 ns above the period.

Placement draws
---------------

A changed netlist is a new draw. ``make draw-sweep`` places each seed in a folder of its own
from the one netlist, builds the clock tree and runs the routing stage's global routes with its
repairs and antenna repair (``make route-probe``, which now shares ``flow/route_global.tcl`` with
the routing stage), and tabulates the gcell edges short at placement, at the first global route
and after the repairs. The first global route alone did not foretell the routing stage: on the
first netlist with four high-effort draws, seed 6 read 1 edge short there and 5,105 after the
repairs, and its detailed route did not converge (run L2). Sweeps S2 to S4 are kept in
runs/release_3_0/.

.. list-table:: Sweep S4, the release netlist (commit af0c974)
   :header-rows: 1

   * - Draw
     - Edges short, placement
     - First global route
     - After repairs and antennas
     - Placed worst slack (ns)
     - Tree-stage worst slack (ns)
   * - seed_1
     - 2713
     - 999
     - 3330
     - 0.62
     - 0.47
   * - seed_2
     - 2850
     - 921
     - 3493
     - 0.71
     - 0.44
   * - seed_3
     - 3466
     - 1416
     - 3025
     - 0.51
     - 0.14
   * - seed_4
     - 2281
     - 1147
     - 2399
     - 0.60
     - 0.32
   * - seed_5
     - 2226
     - 365
     - 2274
     - 0.37
     - 0.41
   * - seed_6
     - 2302
     - 1063
     - 2750
     - 0.65
     - 0.54
   * - seed_7
     - 2523
     - 1282
     - 5963
     - 0.27
     - 0.25
   * - seed_8
     - 2745
     - 892
     - 2257
     - 0.68
     - 0.40
   * - seed_9
     - 2898
     - 1330
     - 3781
     - 0.39
     - 0.37
   * - seed_10
     - 2148
     - 1064
     - 3474
     - 0.59
     - 0.30
   * - seed_11
     - 2235
     - 1044
     - 2107
     - 0.69
     - 0.35
   * - seed_12
     - 2323
     - 711
     - 3670
     - 0.51
     - 0.28

Seeds 11, 8 and 6 were taken through the whole flow. All three routed clean. Seed 11 kept
0.677 ns of clock skew after the ECO's clock rounds and seed 6 0.792 ns, against 0.35 ns; seed 8
reached 0.292 ns at sign-off with insertion 4.044 to 4.336 ns, so seed 8 is the release draw.

Layout trials
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Result
   * - L1
     - folded RTL, one medium-effort draw, seed 6 (commit 25f3e5e)
     - 4,353 edges short at placement, the east strip beside bank 3 at up to 990% at the routing
       stage; the detailed route still had 122,188 violations after four passes and was stopped
   * - L2
     - four high-effort draws (commit 2181e0e), seed 6
     - 415 edges short at the first global route, 5,105 after 1,167 hold buffers (scan inputs a few
       ps short at ff) and 861 antenna diodes; 4,208 router violations after the first detailed
       round, stopped
   * - L3
     - lane and scheduler changes merged (commit 0c2efa4), seed 7 of sweep S2 (7 edges short)
     - routed clean, but lane 0's gated domain, which then held the lane operands, spread across
       both bands: its taps ended at 5.1 ns, and the ECO's clock rounds padded every other branch
       towards them until insertion reached 7.4 ns and skew 3.2 ns, with 4,709 hold buffers; the
       stage failed. Fixed at its cause in commit b971b78
   * - D1 to D3
     - synthesis derate 1.10, 1.15 and 1.20, seed 6 (commit f353198)
     - placed +0.24, +0.31 and +0.65 ns, tree stage +0.18, +0.20 and +0.54 ns, starting
       utilization 47.92, 48.02 and 48.28%
   * - L4, L5, L6
     - seeds 11, 8 and 6 of sweep S4, ECO setup aim 0.10 ns
     - clean routes; skew 0.677, 0.300 and 0.792 ns after the clock rounds. On L5 the sign-off read
       setup +0.319 ns at 10.8507 ns, hold -0.018 ns and 38 pins over the slew limit (worst 1.83 ns)
   * - E1 to E3
     - ECO repair loop again on L5's stage, by part
     - every round that mended the long nets' slew (nets from one band to the other around a bank,
       up to 0.42 pF) lost 0.85 to 0.99 ns of setup and was undone; hold alone was kept; with a setup
       aim of 0.6 ns the same rounds were kept, setup +0.628 ns and no pin over a limit
   * - L7
     - seed 8 with setup aim 0.6 ns and hold aim 0.10 ns (commit e2a1c93)
     - sign-off: setup +0.407 ns fast and +2.577 ns standard, hold +0.008 ns, clocks within
       target, 3 pins over the slew limit (1.144, 1.077 and 1.039 ns)
   * - E4 to E6
     - L7's ECO with more rounds, with rounds for any gain, with a slew margin of 30%
     - the same 7 pins over the ECO's 0.90 ns limit each time: the repair's buffers land in the
       same band as the driver, and the wire still runs round the bank
   * - E7
     - hold aim 0.08 ns
     - no pin over a limit, sign-off setup +0.784 ns, hold -0.020 ns on three scan hops from a spare
       register of the free tree into the peak gate's domain, 0.28 ns later at ff; the repair's own
       extraction had read them at +0.08 ns
   * - E8
     - E7 and one more hold round aimed at 0.14 ns, without the limit repair (298 hold buffers)
     - sign-off slack, electrical, parasitics and corners all pass: setup +0.784 ns at 10.8507 ns,
       hold +0.030 ns. Landed in commits ab0ccc6 and 315200e

Release run
-----------

Run F21 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit 315200e
with an empty build folder (81 minutes: 16 for the flow from synthesis to the views, 27 for the
standard grade's sign-off, 26 for the fast grade's and 12 for the project's checks at both
periods), then ``signoff run --release`` on both configurations on the same build. Both grades
gave SIGNOFF PASS with 29 checks passed, and their release bars SIGNOFF PASS with 30, the record
among them; every project check passed (``signoff: the command at both grades and every project
check passed``). The verdict lines are in the run record *Sign-off run F21*.

.. list-table:: Release 3.0 (run F21) beside release 2.1 (run F19)
   :header-rows: 1

   * - Figure
     - F19, 76.8 MHz
     - F21, standard grade, 76.8 MHz
     - F21, fast grade, 92.16 MHz
   * - worst setup, ``func`` ss
     - +0.420 ns
     - +2.725 ns
     - +0.555 ns
   * - worst hold, ff
     - +0.033 ns
     - +0.030 ns
     - +0.030 ns
   * - ``clk`` insertion at ss (clock target check)
     - 3.799 to 4.118 ns
     - 4.055 to 4.393 ns
     - the same layout
   * - ``clk`` skew at ss, registers, macro pins and spares
     - 0.318 ns
     - 0.338 ns
     - the same layout
   * - worst clock-network slew, any pin, corner and mode
     - 0.220 ns
     - 0.229 ns
     - the same layout
   * - clock pins, all at an even inversion count
     - 9,532
     - 9,489
     - the same layout
   * - clock power (goal)
     - 15.10 mW (17)
     - 16.08 mW (17)
     - 19.27 mW (20.4)
   * - total power (goal)
     - 115.19 mW (131.6)
     - 116.89 mW (131.6)
     - 125.67 mW (143.5)
   * - static IR drop
     - 0.25%
     - 0.24%
     - 0.27%
   * - cells after synthesis, spares apart
     - 35,389
     - 36,601
     - the same layout
   * - starting utilization
     - 48.40%
     - 48.28%
     - the same layout
   * - hold buffers, share of cell area
     - 0.74%
     - 1.92% (2,589 cells)
     - the same layout
   * - four-code block, workload run
     - 2,625 cycles
     - 2,625 cycles
     - 2,625 cycles

The insertion is 0.28 ns later than F19's and the skew 20 ps wider. The tree keeps F19's structure,
and the taps now feed 9,340 sinks in a draw that puts more of them at the columns' far ends; both
stay within their targets. The sign-off command's own ``clock_skew_ns`` reads 0.531 ns over pins
that the target check leaves out, and no limit judges it. The hold buffers grew from 0.74% to 1.92%
of the cell area: 558 at the clock tree stage, 1,323 at routing (most on scan inputs a few ps short
at ff) and 708 in the ECO stage, 381 of them in its last hold round aimed at 0.14 ns.

Not run or not judged: the trial gate at the clock tree stage was missed by 0.10 ns (above); the
SRAMs have typical views only, so their paths and power are estimates; the hand-off views are
written once, with the fast grade's period.
