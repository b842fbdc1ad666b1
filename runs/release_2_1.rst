Release 2.1 runs: spare cells in the base layers
================================================

Release 2.1 adds sixteen spare groups (464 cells, 3,283 um2) to release 2.0 with no RTL change, so
that a later change can be made in the metal masks alone. Synthesis still gives 35,389 cells and
the placement draw (seed 6) stands, since the netlist is unchanged through global placement. Runs
SP1 and SP2 built the layout with the spares in a development folder, runs SP3 to SP7 ran the ECO
stage alone on SP2's finish stage to make its clock rounds converge, and run F19 is the release
run. SP1 to SP7 ran scratch copies of the working flow with the change of their row applied by
hand; what was kept landed in commits 610bf86 and e3257f6, which F19 ran as committed. A first
start of SP1 was stopped and redone, since a second make in the same build folder rebuilt the
placement beside it.

Spare groups
------------

The placement stage creates the groups after global placement, at the middle of each eighth of each
logic band and alternately in its lower and upper half, before the scan stitch. Detailed placement
legalized every group within about 35 by 17 um around its planned point, well inside its region
(270.94 um of the band's length by half the band's height). The map shows the placed groups of run
F19 over the bands and their planned regions (registers red, other spares blue), drawn by
``scripts/spare_map.py`` from ``build/layout/2_place.def``.

.. image:: images/spares_placed_f19.png
   :width: 600

The cells' origins in each group after detailed placement, from the map's own listing:

.. list-table::
   :header-rows: 1
   :widths: 12 8 10 25 45

   * - Band
     - Group
     - Half
     - Planned point (um)
     - Cell origins placed (um)
   * - write
     - 0
     - lower
     - 140.99, 478.42
     - 125.6 to 157.8 by 470.6 to 484.2
   * - write
     - 1
     - upper
     - 411.93, 591.30
     - 396.5 to 427.8 by 584.8 to 595.7
   * - write
     - 2
     - lower
     - 682.87, 478.42
     - 666.5 to 697.8 by 473.3 to 481.4
   * - write
     - 3
     - upper
     - 953.81, 591.30
     - 938.4 to 969.7 by 584.8 to 595.7
   * - write
     - 4
     - lower
     - 1,224.75, 478.42
     - 1,210.7 to 1,241.5 by 473.3 to 484.2
   * - write
     - 5
     - upper
     - 1,495.69, 591.30
     - 1,482.6 to 1,518.5 by 584.8 to 598.4
   * - write
     - 6
     - lower
     - 1,766.63, 478.42
     - 1,752.1 to 1,784.3 by 467.8 to 484.2
   * - write
     - 7
     - upper
     - 2,037.57, 591.30
     - 2,020.8 to 2,054.4 by 584.8 to 593.0
   * - read
     - 0
     - lower
     - 140.99, 1,091.88
     - 126.0 to 158.7 by 1,085.3 to 1,096.2
   * - read
     - 1
     - upper
     - 411.93, 1,185.15
     - 396.1 to 427.3 by 1,177.8 to 1,191.4
   * - read
     - 2
     - lower
     - 682.87, 1,091.88
     - 668.8 to 698.7 by 1,085.3 to 1,096.2
   * - read
     - 3
     - upper
     - 953.81, 1,185.15
     - 939.3 to 968.3 by 1,177.8 to 1,188.6
   * - read
     - 4
     - lower
     - 1,224.75, 1,091.88
     - 1,210.3 to 1,239.7 by 1,085.3 to 1,096.2
   * - read
     - 5
     - upper
     - 1,495.69, 1,185.15
     - 1,482.6 to 1,511.1 by 1,180.5 to 1,191.4
   * - read
     - 6
     - lower
     - 1,766.63, 1,091.88
     - 1,749.4 to 1,786.2 by 1,085.3 to 1,096.2
   * - read
     - 7
     - upper
     - 2,037.57, 1,185.15
     - 2,022.2 to 2,054.4 by 1,177.8 to 1,191.4

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 2.0 (F18)
     - Release 2.1 (F19)
   * - starting utilization (floorplan check)
     - 48.10% (524,737 um2)
     - 48.40% (528,020 um2, 464 spare cells of 3,283 um2 among them)
   * - scan registers and chains
     - 9,471: 7 x 1,184 and 1,183
     - 9,503: 7 x 1,188 and 1,187
   * - ``clk`` clock pins, every one at an even inversion count
     - 9,500
     - 9,532
   * - spares in every stage's log, from placement to the final stage
     -
     - 464 cells, 432 don't-touch, 896 spare input pins on spare tie nets
   * - spare check on the final stage
     -
     - 16 groups, 464 of 464 cells, 0 used, 0 faults: PASS

Clock rounds of the ECO stage
-----------------------------

With the spares in, the ECO stage's clock rounds of release 2.0 did not converge. They were
mended on the development build's finish stage, which the release run rebuilds exactly, since the
stages before the ECO did not change after SP2. Each row is ``build/layout/6_eco.log``; the skew
is the rounds' own figure over every ``clk`` sink and macro pin at ss, and the last column the
balance's expectation for the next round.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Change
     - Skew after each round (ns), and what went wrong
   * - SP1
     - release 2.0's flow with the spares
     - 0.367, 0.504, 0.519 against 0.325 to 0.327 expected; the third round's routing failed with 54
       ``li1`` spacing violations, where a held clock pad that the balance had resized in place
       overlapped the held feed inverter beside it, which the legalizer leaves where it stands
   * - SP2
     - changed held cells legalized with the new ones; spare registers held for every repair, since
       the spare check failed SP1's clock tree stage on ``spare_read_1_sdfrtp_b``, which its timing repair
       had upsized to ``sdfrtp_2``;
       slow clock drivers copied before the balance instead of after it; three rounds
     - 0.721 (round 0), 0.606, 0.481, 0.438; routing closed, but the balance measured the copies'
       new nets on estimates and expected 0.29 to 0.31 ns every round
   * - SP3
     - copies after the balance again; a feed one stage earlier only for a top without copies; up to
       five rounds, stopping at a span of 0.33 ns with no clock pin over the aim
     - 0.721, 0.396, 0.440, 0.409, 0.356, 0.356; the balance's own measure read 0.287 ns where the
       rounds read 0.356, so some sinks lay outside its item windows
   * - SP4
     - SP3 without the feed rule
     - 0.721, 0.396, 0.561, 0.381, then no move
   * - SP5
     - SP3 with the copies before the balance
     - 0.721, 0.357, 0.440, 0.335, 0.435
   * - SP6
     - SP3, and no feed with a move that takes every pad out
     - 0.721, 0.404, 0.368, 0.320; ``make clock-target-check`` on its views: 3.799 to 4.118 ns, skew
       0.318 ns, worst clock slew 0.220 ns; landed as e3257f6
   * - SP7
     - SP6 with the rounds also stopping at 0.33 ns while clock pins lie between 0.21 and 0.22 ns
     - every figure equal to SP6's; not kept

The cause in SP3 and SP5 was the feed. A feed inverter stands one stage earlier in front of a tap's
outer pad, and its delay comes from a table for one load. Where the same move also took out every
pad, the tap and its copies hung on the feed, and ``clk_tap_37_feed`` drove four ``clkinv_8``
inputs at a 0.58 ns edge. The next round's copies then split the feed's loads across two nets, of
which the balance sees only the tap's own. With the feed offered only where the outer pad stays and
the top has no copies (SP6), the balance's measure and the rounds' figure agree within 12 ps, and
each round lands within 0.06 ns of its expectation.

Run F19 rebuilt SP6's rounds exactly:

.. list-table::
   :header-rows: 1
   :widths: 8 50 22 10 10

   * - Round
     - Balance and slew repair on the extraction before it
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - Pins over 0.21 ns
   * - 0
     - the finish stage's routes, with the ECO's local tie repair routed
     - 3.476 / 3.965 / 4.197
     - 0.721
     - 38
   * - 1
     - 45 branch cells made smaller, 8 pads added, 3 taken out, 38 outer pads resized, 8 taps fed a
       stage earlier (0.689 ns measured, 0.343 ns expected); 9 clock drivers copied
     - 3.753 / 3.974 / 4.157
     - 0.404
     - 18
   * - 2
     - 4 branch cells smaller, 7 pads added, 13 resized, 8 taps fed earlier (0.392 measured, 0.355
       expected); 5 drivers copied
     - 3.748 / 3.981 / 4.116
     - 0.368
     - 10
   * - 3
     - 1 branch cell smaller, 1 pad added, 2 resized, 8 taps fed earlier (0.368 measured, 0.320
       expected); 1 driver copied
     - 3.796 / 3.984 / 4.116
     - 0.320
     - 6

The fourth balance measured 0.320 ns and found no move that gains 10 ps, and no driver was over the
aim, so the rounds stopped with six clock pins between 0.21 and 0.22 ns. ``make clock-slew-check``
reads 0.220 ns at worst (``clk_dist_0_0_0_1_0_c7_b/A`` at ss), under the 0.23 ns limit.

Release run F19
---------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit c0017dd with an empty
build folder took 58 minutes. The sign-off command gave SIGNOFF PASS (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable), and every project check passed: the cell list
in every stage, hold share, floorplan, scan shift through all eight chains, reset, clock slew, clock
inversions, clock targets, the one-lane bench, the gating check and the spare check. ``signoff run
signoff/pulse_correlator.toml --release`` on the same build is in the release note, and the
excerpts of both are in the run record *Sign-off run F19*.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off, extracted)
     - Release 2.0 (F18)
     - Release 2.1 (F19)
   * - ``clk`` insertion at ss, min / mean / max (``make clock-target-check``)
     - 3.760 / 3.967 / 4.087 ns
     - 3.799 / 3.986 / 4.118 ns
   * - ``clk`` skew at ss
     - 0.327 ns
     - 0.318 ns
   * - ``clk`` at tt and ff, insertion and skew
     - 2.069 to 2.262 ns, 0.193 ns; 1.367 to 1.515 ns, 0.148 ns
     - 2.079 to 2.287 ns, 0.207 ns; 1.365 to 1.533 ns, 0.167 ns
   * - worst clock-network slew, every corner and mode
     - 0.215 ns
     - 0.220 ns
   * - clock power, total power
     - 15.00 mW, 114.87 mW
     - 15.10 mW, 115.19 mW
   * - worst setup, ``func`` at ss; ``shift``
     - +0.245 ns; +22.73 ns
     - +0.420 ns; +22.73 ns
   * - worst hold (ff)
     - +0.047 ns
     - +0.033 ns
   * - hold buffers
     - 0.70% of the cell area
     - 0.74% (993 buffers, 4,542 um2)
   * - IR drop, clock-pin slew at tt
     - 0.25%, 104.5 ps
     - 0.25%, 101.7 ps
   * - cells, synthesis and final stage
     - 35,389; 132,283 in the DEF
     - 35,389; 131,128 in the DEF
   * - standard-cell area without fill, decap and taps
     - 603,400 um2
     - 612,878 um2

Of the 9,478 um2 more cell area, the spares take 3,283. The repairs' buffers take 3,321 more (6,658
``rebuffer`` cells against 6,110) and the resizing of the netlist's own cells about 3,800, where
setup repair met its margin on a new clock tree; the ``clk`` tree takes 1,231 um2 less. Hold
buffers take 0.74% of the cell area.

Routing
-------

Gcell edges short of free tracks, as the router counts them, after each routing step.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - F18
     - F19
   * - placement (congestion estimate)
     - 1,326
     - 1,341
   * - first global route
     - 471
     - 265
   * - after the repair on global routes
     - 1,349
     - 863
   * - after the antenna and design repair
     - 1,652
     - 1,186
   * - ECO stage's global routes, last round
     - 1,704
     - 1,266

Only the placement's estimate rose, by 15 edges. Its congestion report holds 10,011 gcell edges over
capacity against F18's 9,880, and 43 of the 131 more lie within 30 um of a spare group, which is
about the groups' share of the band area; the hotspots stay in the bank channels (up to 201% near
(593, 994) um, as in F18). Every global route after it holds fewer edges short than F18's, the first
265 against 471, so nothing was changed for the spares. The detailed router ended with no violation
in its first round, and each of the ECO stage's four incremental routes with no violation and no
antenna fault.

Worst paths
-----------

From the sign-off's timing reports of run F19 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

* Setup, ``func`` at ss, +0.420 ns: ``u_transform_engine.g_twiddle[2].u_complex_multiplier.result_q[0][19]``
  to ``u_transform_engine.u_radix4_butterfly.even_re[17]``, F18's worst path, 0.175 ns better.
* Setup, ``shift`` at ss, +22.73 ns: ``u_apb_bridge.write_data[1]`` to ``scan_lockup_0``.
* Hold at ff, +0.033 ns in both modes: ``spare_write_5_sdfrtp_a`` to
  ``u_ping_scheduler.peak_time[5][5]``, the spare register's chain output into the next register's
  scan input, behind the peak clock gate. Hold repair buffers such a chain net like any other; the
  spare register itself was held from the repairs.
