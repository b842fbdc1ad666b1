Release 2.0 runs: the folded netlist and inverter levels below the taps
=======================================================================

Release 2.0 takes release 1.4's window peak interrupt into the RTL and builds the levels below
every tap and gate from inverters. The folded netlist synthesizes to 35,389 cells by the sign-off command's count
(9,471 registers), 72 more than release 1.3's, with the same script and cell list. Its budget is in
the run record *Clock budget*. Runs PS1 to PS10 sweep the placement draws, runs I1 to I10 try the
clock structure and the balance on the extraction, runs F14 to F17 are clean builds of the commits
along the way, and run F18 is the release run.

Placement draws
---------------

A changed netlist is a new draw, so ``PLACE_SEED`` 1 to 10 placed the folded netlist in folders of
their own (``make place``, one thread each, with the floorplan of commit 2f3daed). The four draws
with the fewest edges short went through the clock tree stage with the inverter structure and the
routing stage's first global route (``make route-probe``, ``flow/route_probe.tcl``). The figures are
the router's count of gcell edges short of free tracks.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 46

   * - Draw
     - Placement
     - First global route
     - Routing stage
   * - PS1, seed 1
     - 2,283
     -
     -
   * - PS2, seed 2
     - 3,088
     -
     -
   * - PS3, seed 3
     - 2,811
     -
     -
   * - PS4, seed 4
     - 1,386
     - 1,035
     -
   * - PS5, seed 5
     - 572
     - 350
     - 3,342 after repair, 5,298 after antennas; 18,792 router violations in the third pass, stopped
   * - PS6, seed 6
     - 1,326
     - 303 (345 in the routing stage)
     - 1,496 after repair, 1,498 after antennas; routed clean in the first round
   * - PS7, seed 7
     - 2,535
     -
     -
   * - PS8, seed 8
     - 1,369
     - 1,204
     -
   * - PS9, seed 9
     - 3,380
     -
     -
   * - PS10, seed 10
     - 2,514
     -
     -

Seed 5, release 1.3's draw, is again the best at placement, but its first global route is no better
than seed 6's and its repairs crowd the channel between banks 0 and 1 until detailed routing stops
converging. The same placement with release 1.3's clock scripts gave 303 edges short at the first
global route against 350 with the inverter structure, so the draw, not the tree, is the cause.
Seed 6 is the release's draw (``place_seed``).

.. image:: images/congestion_ps5_first_route.png
   :width: 45%
.. image:: images/congestion_ps6_first_route.png
   :width: 45%

The pictures are the first global routes of PS5 (left) and PS6 (right), drawn by
``scripts/congestion_map.py``. Both crowd the channel between banks 0 and 1 vertically (blue). PS5
adds horizontal overflow along the write band south of banks 1 and 2, where the repairs then land,
and PS6 has its horizontal overflow in the read band above banks 1 and 2.

Clock structure trials
----------------------

Runs I1 to I7 ran scratch copies of the working flow, on seed 5's placement (I1) and seed 6's (I2
to I7), from the clock tree stage through the flow's ECO stage with its clock rounds; I8 to I10 ran
scratch copies on the stage of a clean run that their row names. Rows F14 to F17 are ``make signoff``
on a clean clone of the commit named, and their skew is ``make clock-target-check`` on the views. Figures are
``make clock-report`` on the stage named (estimated wires at the clock tree stage, the ECO stage's
own extraction after it), at ss with the 5% derate, every ``clk`` sink and macro clock pin counted.

.. list-table::
   :header-rows: 1
   :widths: 6 50 22 22

   * - Run
     - Change and what it showed
     - ``clk`` at ss (ns)
     - Skew at ss (ns)
   * - I1
     - inverter taps, levels and leaves, taps allotted as release 1.3 (one per read column, 145 to
       180 registers); clock tree stage only
     - 3.29 to 3.86 (estimate)
     - 0.58 (estimate)
   * - I2
     - taps of at most 120 registers; the ECO balance fed 84 to 88 taps one stage earlier at once
       and its first round left 0.80 ns of span where 0.26 ns was expected, since each feed loads
       the net above the skipped inverter; the bank pins' single-pin buffers took a repeater in
       every round
     - 4.14 to 4.76
     - 0.62
   * - I3
     - at most eight feeds a round, a tolerance of 0.06 ns, ``clkbuf_8`` pads, bank pins on rows of
       ``clkbuf_8`` every 160 um
     - 4.15 to 4.54
     - 0.40
   * - I4
     - coarse gates fed with lateness weighed three times earliness; the bank rows made a 0.9 ns
       branch, so the gates were fed from the trunk, and the run was stopped at the tree stage
     - 3.31 to 3.88 (estimate)
     - 0.58 (estimate)
   * - I5
     - bank pins on a ``clkinv_8`` root and one ``clkinv_8`` halfway; the routing stage's repair put a
       ``buf_8`` on a bank gate's output, which the balance's walk did not pass, so 1,438 sinks went
       unmeasured and the rounds read up to 1.96 ns of span
     - 3.91 to 4.56
     - 0.66
   * - I6
     - smaller leaves for three and six registers and smaller levels for two leaves; the same
       ``buf_8`` left bank 0's pins 0.8 ns early
     - 3.77 to 4.59
     - 0.82
   * - I7
     - every ``clk`` net held from the repairs once built; bank pins on a ``clkbuf_8`` root and a pair
       of ``clkinv_8`` for each pin; each moved cell costs 2 ps in the balance's choice
     - 3.78 to 4.19
     - 0.40
   * - F14
     - the release candidate (commit b1d98bf, below): a ring gate fed from below ``clk_tap_5``
       moved with that tap's pads, so the balance counted one move twice and the rounds read 0.48,
       0.57 and 0.49 ns
     - 3.86 to 4.34
     - 0.49
   * - I8
     - the ECO stage alone on F14's finish stage, with item windows that stop at the items below
       them and a child's window shifted by its parent's move: 0.37 ns after the first round, but
       ``clkinv_1`` leaves on stray registers reached 0.3 to 0.4 ns edges and their copies moved
       their sinks, 0.53 and 0.42 ns after the next rounds
     - 3.79 to 4.20
     - 0.42
   * - I9
     - no ``clkinv_1`` leaves (``clkinv_2`` up to four registers), from the clock tree stage on F14's
       placement. A first ECO that sized slow inverters up in place left 25 li1 spacing faults that
       seven routing rounds did not clear, so that was dropped. Rounds: 0.51, 0.35, 0.36 ns
     - 3.90 to 4.26
     - 0.36
   * - F15
     - commit d222ed8, the changes of I8 and I9 on a clean build: SIGNOFF PASS, but the clock slew
       check failed at ss on the slot gate's output (0.238 ns at ``clk_gate_0/A``): the gate drove
       its root inverter and the copy that the tree stage had split from it, and the ECO's rounds do
       not copy a gate. Skew 0.358 ns (``make clock-target-check``)
     - 3.91 to 4.26
     - 0.36
   * - F16
     - commit bf96b5a, a ``clkbuf_8`` behind every coarse gate with the phase inverter after it, on a
       clean build: SIGNOFF PASS (29 checks), every project check passed but the skew target; the
       clock slew check passed. The rounds read 0.381, 0.399 and 0.403 ns: the second and third
       moved a lane tap by a whole pad each way, and tap 48's window (3.765 to 3.929 ns) had no move
       between none and one more pad
     - 3.76 to 4.19
     - 0.42
   * - F17
     - commit b1d98bf again, on a clean build after the machine's caches were lost: every figure
       equal to F14's (setup +0.369 ns, hold +0.039 ns, 115.13 mW, ``clk`` 3.857 to 4.343 ns and skew
       0.486 ns to the same latest sink), so the flow repeats on a pinned thread count
     - 3.86 to 4.34
     - 0.49
   * - I10
     - the ECO stage alone on F16's finish stage, with finer steps: early branches inside each item
       take smaller cells, the outer pad of an item takes a ``clkbuf_4`` or ``clkbuf_2`` where its
       edge stays under 0.19 ns (offsets of 0.01 to 0.045 ns), each judged by the timer on the
       stage's own extraction with the cell swapped in place and back, and a round whose choice
       gains under 10 ps moves nothing. Rounds: 0.428, 0.453, 0.329 ns; 0.327 ns on the stage's final
       extraction (``make clock-target-check``)
     - 3.76 to 4.09
     - 0.33
   * - F18
     - commit b8b7fbf, the changes of I10 on a clean build: the release run, below
     - 3.76 to 4.09
     - 0.33

The finer steps of I10 and F18 matter because the windows of most taps are narrow (10 to 60 ps)
while a pad moves a whole item by 0.257 ns: in F16 a few taps such as tap 48 could only sit 0.12 ns
early or 0.14 ns late, and a lane tap moved a whole pad each way between rounds. F18's first round
holds back 40 early levels and leaves inside their items and sizes 23 outer pads down, and the last
round moves 25 pad sizes; the second round's choice reached less than expected, and the third
brought the span to 0.329 ns.

Release run F18
---------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit b8b7fbf with an empty
build folder took 55 minutes. The sign-off command gave SIGNOFF PASS (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable), and every project check passed: the cell list
in every stage, hold share, floorplan, scan shift, reset, clock slew, clock inversions, clock
targets, the one-lane bench and the gating check. ``signoff run signoff/pulse_correlator.toml
--release`` on the same build is in the release note.

Clock rounds of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/layout/6_eco.log``. Each balance line is measured on the extraction before it, each
round's figures on the extraction after it, over every ``clk`` sink and macro clock pin at ss.

.. list-table::
   :header-rows: 1
   :widths: 10 44 22 10 8 6

   * - Round
     - Balance and slew repair
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - Pins over 0.21 ns
     - Nets rerouted
   * - 0
     - items spanned 0.688 ns on the finish stage's extraction; 40 branch cells made smaller, 21 pads
       added, 2 taken out, 23 outer pads resized, 8 taps fed a stage earlier (0.337 ns expected); 7
       clock drivers copied
     - 3.713 / 3.951 / 4.141
     - 0.428
     - 10
     - 154
   * - 1
     - 1 branch cell made smaller, 3 pads added, 2 taken out, 3 resized, 8 taps fed earlier (0.384 ns
       expected); 4 drivers copied
     - 3.635 / 3.954 / 4.088
     - 0.453
     - 4
     - 24
   * - 2
     - 5 pads added, 25 resized, 8 taps fed earlier (0.316 ns expected); no driver copied
     - 3.759 / 3.967 / 4.088
     - 0.329
     - 4
     - 54

After the third round the stage stops and logs the four pins still over the 0.21 ns aim; the clock
slew check reads 0.215 ns at worst on the final stage. The repair of limits, setup and hold that
follows leaves the held clock nets alone, and ``make clock-target-check`` on the final stage reads 3.760 /
3.967 / 4.087 ns and 0.327 ns.

Stage delays to the latest sink
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` on F16's and F18's final stages, at ss with the 5% derate. In F16 the latest
sink hung on a product lane tap behind a whole pad (4.186 ns); in F18 it hangs on band tap 3, fed a
stage earlier and padded once, 0.099 ns earlier.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Stage (F18, to ``u_ping_scheduler.latest_delay[56]``)
     - Master
     - Wire (um)
     - Stage (ns)
     - Arrival (ns)
   * - trunk, five inverters to the centre
     - ``clkinv_8``
     - 256 to 289 each
     - 0.197 to 0.236
     - 1.068
   * - trunk 5 and distribution, eleven inverters
     - ``clkinv_8``
     - 14 to 249
     - 0.157 to 0.232
     - 3.115
   * - ``clk_tap_3_feed`` (fed a stage earlier)
     - ``clkinv_8``
     - 5
     - 0.102
     - 3.217
   * - ``clk_tap_3_pad``
     - ``clkbuf_8``
     - 28
     - 0.309
     - 3.526
   * - tap copy ``clk_tap_3_split_eco``
     - ``clkinv_8``
     - 276
     - 0.203
     - 3.729
   * - level ``clk_tap_3_1_4``
     - ``clkinv_8``
     - 79
     - 0.178
     - 3.907
   * - leaf ``clk_tap_3_0_15``, ten registers
     - ``clkinv_4``
     - 122
     - 0.178
     - 4.085
   * - clock pin
     -
     -
     - 0.002
     - 4.087

The earliest sink (3.760 ns, ``u_bank_0.read_data[9]``) hangs on band tap 37 through the copy of its
feed inverter that the slew repair made (``clk_tap_37_feed_eco``, a ``clkinv_2``) and a ``clkinv_2``
leaf of one register.

Clock power, macro pins and cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` sums the sign-off's power per instance (workload activity, tt) by level of
the ``clk`` tree: leaf drivers 5.76 mW (1,076 cells), the levels above the leaves 3.37 mW (313), the
upper levels 5.73 mW (540), the clock gates 0.04 mW (14), 14.90 mW in all of the sign-off's 15.00 mW
(the rest is the ``pclk`` tree). The tree has 1,943 cells: 668 ``clkinv_8``, 997 ``clkinv_4``, 119
``clkinv_2``, 99 ``clkbuf_8``, 42 ``clkbuf_4``, 4 ``clkbuf_2`` and 14 ``sdlclkp_4``; 1,082 leaf
drivers hold 8.64 registers each on average.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Macro clock pin
     - Arrival at ss (ns)
     - From the register mean (ns)
   * - ``u_bank_0.u_macro/clk0``, ``clk1``
     - 3.950, 3.943
     - -0.018, -0.025
   * - ``u_bank_1.u_macro/clk0``, ``clk1``
     - 3.948, 3.922
     - -0.019, -0.046
   * - ``u_bank_2.u_macro/clk0``, ``clk1``
     - 3.878, 3.929
     - -0.090, -0.038
   * - ``u_bank_3.u_macro/clk0``, ``clk1``
     - 3.948, 3.963
     - -0.020, -0.005
   * - ``u_history_ring.u_ring_0`` to ``u_ring_3``
     - 3.896, 4.008, 3.899, 3.954
     - -0.071, +0.041, -0.068, -0.014
   * - ``u_replica_0``, ``u_replica_1``
     - 3.935, 4.014
     - -0.033, +0.047

The register mean is 3.967 ns.

Worst paths
~~~~~~~~~~~

From the sign-off's timing reports of run F18 (``timing/func/CORNER/setup.rpt`` and ``hold.rpt``).

* Setup, ``func`` at ss, +0.245 ns: ``u_transform_engine.g_twiddle[2].u_complex_multiplier.result_q[0][19]``
  to ``u_transform_engine.u_radix4_butterfly.even_re[17]``, a twiddle product into the butterfly's
  adder; launched at 3.720 ns from band tap 51 and captured at 3.557 ns from band tap 42 (early
  derate, 0.153 ns of pessimism removed). The next path is release 1.3's worst, replica selection
  into the product lanes (+0.265 ns in F12): ``u_block_sequencer.lane_replica[5]`` to
  ``gen_lane[1].u_product_lane.u_complex_multiplier.sum_q[0][17]`` at +0.441 ns, launched from band
  tap 11 at 3.906 ns and captured from lane tap 89.
* Setup, ``shift`` at ss: +22.73 ns.
* Hold, ff: +0.047 ns, from the port ``paddr[3]`` to ``u_apb_bridge.pin_address[3]``, an input
  budget; the worst register-to-register hold is above it.
* Hold buffers: 931 (4,224 um2), 0.70% of the cell area.

Routing
~~~~~~~

Gcell edges short of free tracks, as the router counts them, after each routing step of run F18: 1,326 at
placement, 471 at the first global route, 1,349 after the repair on global routes, 1,652 after the
antenna repair and the design repair. The detailed router ended with no violation in its first round,
and each of the ECO stage's three incremental routes ended with no violation and no antenna fault;
the ECO's global routes held 1,704 edges short in memory, which only its detailed routes clear.

The sign-off's report also gives a ``clock_skew_ns`` figure, 0.441 ns for F18, which no bar judges;
the skew target is judged by ``make clock-target-check``, which counts every ``clk`` sink and macro
clock pin at ss with the late derate.
