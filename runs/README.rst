Runs
====

Every run that decided something has a row here, and a record in this folder
that gives the failing paths or report lines, the diagnosis and the fix. Timing
is at ss_100C_1v60 in ``func`` unless a row says otherwise. Setup and hold
figures from the flow use estimated wires before routing; rows marked
*sign-off* come from the sign-off command on extracted parasitics. SRAM paths
rest on typical-only views and are estimates. Rows G1 to G9 and K1 to K9 ran the commit they name with the change
that each row names applied by hand; the changes that were kept landed in commit 9a0f1ba. Figures of the
K rows are the flow's own, on its extraction. Rows G10 to G14, E3 and E4 ran scratch copies of the
flow of the commit they name with the change applied by hand; of these only the repair loop of E3
and E4 landed, in commits e352d37 and 06584c5, which rows E5, E6 and F7 ran as committed. Rows CT1
to CT4, C1 and C2 ran scratch copies of the flow of commit a9676b6 on run F7's placement with the
clock structure of their row applied by hand; what was kept landed in commits 2c602aa and 8c57956,
which rows F8 and F9 ran as committed. Rows T1 to T10 ran scratch copies of the flow of the commit
they name on the gated netlist of commit 0f3f2f6, with the change of their row applied by hand;
what was kept landed in commits 7b49d8e, 6aac4ee, 7b0efc0, 49a1f08, 569054c and 5354c83, which rows F10 to F12 ran
as committed. Their setup and hold figures are the ECO stage's own, on its extraction. Rows W1 to W5 ran scratch copies of
the window peak ECO stage on run F12's database with the change of their row applied by hand; what was
kept landed in commit 0b9a74a, which rows E1 and F13 ran as committed. The W and E rows give the ECO
stage's own figures on its extraction. Rows PS1 to PS10 ran ``make place`` (and ``make route-probe`` for
the four best) of commit 2f3daed with ``PLACE_SEED`` set on the command line. Rows I1 to I10 ran scratch
copies of the flow of the commit they name, with the change of their row applied by hand; what was
kept landed in commits 25ca92b, d222ed8, bf96b5a and b8b7fbf, which rows F14 to F18 ran as committed. Their
figures are ``make clock-report`` on the ECO stage's own extraction, or the clock tree stage's
estimate where the row says so. Rows SP1 to SP7 ran scratch copies of the working flow on release
2.0's netlist with the spare groups and the change of their row applied by hand (SP3 to SP7 the ECO
stage alone on SP2's finish stage); what was kept landed in commits 610bf86 and e3257f6, which row
F19 ran as committed. Their figures are the ECO stage's own on its extraction. Rows MD1 to MD8 ran
the metal-only stage's steps by hand on a copy of run F19's build with the working scripts; what
was kept landed in commits 1bac485 to 6fc7981. Rows D1 and D2 ran the release 2.2 sign-off on that
copy, and row F20 ran commit 6fc7981 as committed. The MD rows give the stage's own figures on its
extraction; their slews are the worst pin over the SDC's 1.0 ns limit. Row M1 timed run F20's final database with the func SDC at 10.8507 ns. Rows L1 to L7, D1 to D3 and
E1 to E8 ran the flow of the commit they name in build folders of their own (the E rows the ECO stage
alone, or one more repair loop, on L5's or L7's finish stage, with the change of their row applied by
hand); what was kept landed in commits af0c974, e2a1c93, ab0ccc6 and 315200e, which row F21 ran as
committed. Their figures are at 10.8507 ns; rows marked *sign-off* come from the sign-off command's
slack and electrical checks of the fast configuration.
Rows L8 to L14, S5 to S7, E9 and G1 to G4 ran the flow of the commit they name in build folders of
their own, with the change of their row applied by hand where the commit reads *+ change* (E9 the
ECO stage alone on L12's and L14's finish stages, G2 to G4 the ECO stage alone on G1's); what was
kept landed in commits a79f531, 1b8cf4e and ea46cb5, which row F22 ran as committed. Their figures
are at 10.8507 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 9 9 9 12 9 12 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - 3ff9dbd
     - synthesis, one lane
     - +0.09 (estimate)
     - 0
     -
     -
     -
     - 432,717
     - synthesis.rst
   * - S2
     - f8f821a
     - synthesis, two lanes
     - +0.05 (estimate)
     - 0
     -
     -
     -
     - 464,510
     - synthesis.rst
   * - P1
     - 60d1328
     - placement, first settings
     - +0.98
     - 0
     -
     - 8,382 tracks over 115%
     -
     - 524,542 at start
     - placement.rst
   * - P2
     - 85b6035
     - placement, kept settings
     - +0.72
     - 0
     -
     - 1,098 tracks over 115%
     -
     - 524,542 at start
     - placement.rst
   * - C1
     - 85b6035
     - clock tree
     - +1.59
     - 0
     - +0.05
     -
     -
     - 560,171
     - placement.rst
   * - R1
     - 0070518
     - GDS, flow's own report
     - +0.74
     - 0
     - +0.05
     - none
     - 0 (router)
     - 563,770
     - route_1.rst
   * - R1
     - 0070518
     - whole sign-off
     - -3.11
     - -129.2
     - -0.20 (``func``), -2.53 (``shift``)
     - none
     - 4 npc.2, GDS incomplete
     - 563,770
     - route_1.rst
   * - R2
     - c55dc1a
     - GDS, finish stage, ``--only`` timing and layout
     - +0.67
     -
     - -0.04
     - kept, closed by the router
     - 0
     -
     - route_2.rst
   * - R3
     - 2db6611
     - finish stage, ``--only`` timing and layout
     - +0.07
     - 0
     - +0.05
     - kept, closed by the router
     - 0
     -
     - route_2.rst
   * - R3
     - 2db6611
     - ECO stage, whole sign-off
     - -1.22
     - -45.8
     - +0.08
     - kept, closed by the router
     - 0
     - 596,249
     - route_2.rst
   * - R4
     - b56fb96
     - finish stage, ``make signoff``
     - +0.07
     - 0
     - +0.05
     - kept, closed by the router
     - 0
     - 594,941
     - signoff.csv
   * - G1
     - 10c0841
     - placement, R4 settings, seeds 1 and 2
     - +0.85
     - 0
     - -
     - 958, 1,389 edges short
     -
     -
     - congestion.rst
   * - G2
     - 10c0841
     - placement, spare bank-row width to the middle channels
     - -
     - -
     - -
     - 7,926 edges short
     -
     -
     - congestion.rst
   * - G3
     - 10c0841
     - placement, read band 0.52
     - +1.35
     - 0
     - -
     - 3,879 edges short
     -
     -
     - congestion.rst
   * - G4
     - 10c0841
     - placement, channel density 0.50
     - +1.47
     - 0
     - -
     - 7,519 edges short
     -
     -
     - congestion.rst
   * - G5
     - 10c0841
     - placement, G2 to G4 together
     - +1.06
     - 0
     - -
     - 750 edges short
     -
     -
     - congestion.rst
   * - G6
     - 10c0841
     - placement, routability target 0.85 or 0.8
     - +0.70 to +1.36
     - 0
     - -
     - 1,224 to 2,800 edges short
     -
     -
     - congestion.rst
   * - G7
     - 10c0841
     - placement, read capture at the SRAM pins, seeds 1 and 2
     - +0.86
     - 0
     - -
     - 118, 1,603 edges short
     -
     -
     - congestion.rst
   * - G8
     - 10c0841
     - placement, read capture held through global placement
     - -0.76
     - -
     - -
     - 2,009 edges short
     -
     -
     - congestion.rst
   * - G9
     - 10c0841
     - routing, first global route and after repair
     - +0.58 (finish)
     - 0
     - +0.06
     - 11, then 1,471 and 2,544 edges short
     -
     -
     - congestion.rst
   * - G10
     - 0f3e32e
     - routing, placement repair on extraction-rule estimates
     - -
     - -
     - -
     - 12, 1,638 and 1,723 edges short
     - -
     - -
     - congestion.rst
   * - G11
     - 0f3e32e
     - routing, first repair without hold, without setup, fresh global route
     - -2.33 to -0.70 (global routes)
     - -
     - +0.02 to +0.07
     - 280; 790; 333 edges short
     - -
     - -
     - congestion.rst
   * - G12
     - 0f3e32e
     - routing, antenna repair diodes only, 10% margin, none
     - -
     - -
     - -
     - 1,576; 1,598; 1,570 edges short
     - -
     - -
     - congestion.rst
   * - G13
     - 0f3e32e
     - routing, bank row flush east, draws 1 and 2
     - +0.37, -0.32 (global routes)
     - -
     - +0.06
     - 766 to 998; 1,752 to 7,541
     - -
     - -
     - congestion.rst
   * - G14
     - 0f3e32e
     - routing, narrow row pieces removed, draws 1 and 2
     - -
     - -
     - -
     - 334 to 4,764; 969 to 6,703
     - -
     - -
     - congestion.rst
   * - K1
     - 2c372c8
     - finish, clock-path limit 0.15 ns
     - +0.58
     - 0
     - +0.06
     - -
     - 0 (router)
     - -
     - clock_tree.rst
   * - K4
     - 2c372c8
     - finish, limit 0.20 ns, long clock wires buffered after the tree
     - -1.30
     - -3.17
     - +0.04
     - -
     - 0 (router)
     - -
     - clock_tree.rst
   * - K5
     - 2c372c8
     - finish, limit 0.20 ns, tree aimed at 115 ps
     - +0.21
     - 0
     - +0.07
     - -
     - 0 (router)
     - -
     - clock_tree.rst
   * - K6
     - 2c372c8
     - finish, tree built to 0.12 ns, long wires buffered after it
     - -1.02
     - -8.48
     - +0.05
     - -
     - 0 (router)
     - -
     - clock_tree.rst
   * - K7
     - 2c372c8
     - finish, tree built to 0.12 ns, buffers 200 um apart
     - +0.27
     - 0
     - +0.06
     - -
     - 0 (router)
     - -
     - clock_tree.rst
   * - K8
     - 2c372c8
     - finish, as K7 with buffers 150 um apart
     - -0.46
     - -0.54
     - +0.05
     - -
     - 0 (router)
     - -
     - clock_tree.rst
   * - K9
     - 2c372c8
     - finish, as K7 with the tree built to 0.11 ns
     - -1.08
     - -34.64
     - +0.05
     - -
     - 0 (router)
     - -
     - clock_tree.rst
   * - F1
     - 9a0f1ba
     - clean make signoff, stopped in the second ECO round
     - -0.78 (finish, flow)
     - -3.49
     - +0.06
     - kept, closed by the router
     - 0
     - -
     - eco.rst
   * - F2
     - b338ea4
     - three ECO rounds on F1, --only slack, electrical, clocks, antenna
     - +0.102 (flow)
     - 0
     - +0.057
     - -
     - 0
     - -
     - eco.rst
   * - F3
     - 240e957
     - as F2 with a 15% margin and the 0.23 ns clock limit
     - +0.105 (flow)
     - 0
     - +0.057
     - -
     - 0
     - -
     - eco.rst
   * - F4
     - 240e957
     - clean make signoff, 6_eco, whole sign-off
     - -0.190 (sign-off)
     - -0.19
     - +0.046
     - kept, closed by the router
     - 0
     - 607,967
     - signoff_f5.rst
   * - F5
     - 638d66b
     - clean make signoff, 6_eco, whole sign-off
     - +0.308 (sign-off)
     - 0
     - +0.050
     - kept, closed by the router
     - 0
     - 606,850
     - signoff_f5.rst
   * - F6
     - a729a67
     - fourth ECO round on F5, routing did not close
     - +0.189 (flow)
     - 0
     - +0.063
     - -
     - 988 (router)
     - -
     - signoff_f5.rst
   * - E3
     - 0f3e32e
     - repair loop on F5's 6_eco, sign-off --only
     - +0.308 (sign-off)
     - 0
     - +0.050
     - -
     - 0
     - -
     - eco.rst
   * - E4
     - 0f3e32e
     - repair loop on F5's 5_finish, 10% margins
     - +0.139 (sign-off)
     - 0
     - +0.050
     - -
     - 0
     - -
     - eco.rst
   * - E5
     - e352d37
     - ECO stage with the loop on F5's 5_finish
     - +0.191 (sign-off)
     - 0
     - +0.050
     - -
     - 0
     - -
     - eco.rst
   * - E6
     - 06584c5
     - as E5, data pins held to 0.90 ns
     - +0.164 (sign-off)
     - 0
     - +0.042
     - -
     - 0
     - -
     - eco.rst
   * - F7
     - 06584c5
     - clean make signoff, 6_eco, whole sign-off: SIGNOFF PASS
     - +0.164 (sign-off)
     - 0
     - +0.042
     - kept, closed by the router
     - 0
     - 606,638
     - signoff_f7.rst
   * - CT1
     - a9676b6
     - clock tree stage, estimate: clk 3.20 to 6.03 ns, skew 2.82 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_tree.rst
   * - CT2
     - a9676b6
     - clock tree stage, estimate: clk 2.59 to 3.82 ns, skew 1.23 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_tree.rst
   * - CT3
     - a9676b6
     - clock tree stage, estimate: clk 3.17 to 3.45 ns, skew 0.28 ns
     - +1.98
     - 0
     - +0.05
     - -
     - -
     - -
     - clock_tree.rst
   * - C1
     - a9676b6
     - 6_eco, sign-off slack, electrical, clocks, power: electrical fails (112 slew pins at ss); clk 4.48 to 5.17 ns, skew 0.70 ns
     - +0.152 (sign-off)
     - 0
     - +0.054
     - 17 edges at the first global route
     - 0
     - -
     - clock_tree.rst
   * - CT4
     - a9676b6
     - clock tree stage, extraction-rule estimate: clk 3.97 to 4.77 ns, skew 0.40 to 0.88 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_tree.rst
   * - C2
     - a9676b6
     - 6_eco, sign-off slack, electrical, clocks, power: pass; clk 4.59 to 5.33 ns, skew 0.74 ns, clock power 20.11 mW
     - +0.994 (sign-off)
     - 0
     - +0.049
     - -
     - 0
     - -
     - clock_tree.rst
   * - F8
     - 2c602aa
     - clean make signoff, 6_eco, whole sign-off: SIGNOFF FAIL (electrical, 6 pins of a buffered tie net; clock power 20.23 mW)
     - +0.248 (sign-off)
     - 0
     - +0.053
     - 17, 1,566, 1,750 edges
     - 0
     - 603,880
     - clock_tree.rst
   * - F9
     - bb4d5a3
     - clean make signoff, 6_eco, whole sign-off: SIGNOFF OPEN (28 passed, the clock power goal open); clk 4.53 to 5.07 ns, skew 0.54 ns, listed as open
     - +0.305 (sign-off)
     - 0
     - +0.036
     - 24, 1,686, 1,835 edges
     - 0
     - 613,183
     - clock_tree.rst
   * - D1
     - 05760c0
     - RTL, workload with the duty monitor (``make gate-duty``): nine candidate groups measured; clock power estimated at 15.02 mW with two gated
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_power.rst
   * - T1
     - 0f3f2f6
     - routing stage, default placement draw, taps with two levels; 652 router violations left after seven rounds
     - -
     - -
     - -
     - 1,159, 6,190, 4,986 edges
     - 652
     - -
     - clock_gating.rst
   * - T2
     - 0f3f2f6
     - routing stage, T1 with detoured edges and double width on every structure net; 669 violations left
     - -
     - -
     - -
     - 2,319, 3,922, 4,810 edges
     - 669
     - -
     - clock_gating.rst
   * - T2a
     - a852640
     - routing stage, release 1.2's clock scripts on T2's draw; stopped at 1,375 violations after three rounds
     - -
     - -
     - -
     - 1,271, 5,364, 5,182 edges
     - 1,375
     - -
     - clock_gating.rst
   * - T3
     - 6aac4ee
     - 6_eco, placement seed 5; clk 3.73 to 4.67 ns, skew 0.94 ns, 36 clock pins over 0.23 ns
     - +0.576
     - 0
     - +0.055
     - 14, 253, 122 edges
     - 0
     - -
     - clock_gating.rst
   * - T4
     - 7b0efc0
     - 6_eco; clk 4.00 to 4.57 ns, skew 0.57 ns, 26 clock pins over 0.23 ns
     - +1.097
     - 0
     - +0.060
     - 10, 169, 466 edges
     - 0
     - -
     - clock_gating.rst
   * - T5
     - 7b0efc0
     - 6_eco, channel taps on edges of their own, rows of buffers to the bank pins, one ECO clock round; clk 4.36 to 5.06 ns, skew 0.69 ns, 4 pins over
     - +1.050
     - 0
     - +0.027
     - 22, 483, 584 edges
     - 0
     - -
     - clock_gating.rst
   * - T6
     - a852640
     - 6_eco, release 1.2's clock scripts on seed 5, one ECO clock round; clk 4.34 to 5.31 ns, skew 0.97 ns, 3 pins over
     - +0.417
     - 0
     - +0.037
     - 8, 75, 260 edges
     - 0
     - -
     - clock_gating.rst
   * - T7
     - 7b0efc0
     - 6_eco, T5 with channel taps two levels up; clk 4.31 to 5.31 ns, skew 1.00 ns, 9 pins over
     - +0.262
     - 0
     - +0.024
     - 10, 528, 561 edges
     - 0
     - -
     - clock_gating.rst
   * - T8
     - 7b0efc0
     - 6_eco, cells split from 0.17 ns, one ECO clock round; clk 4.41 to 5.17 ns, skew 0.75 ns, 16 pins over
     - +0.325
     - 0
     - +0.031
     - 11, 440, 339 edges
     - 0
     - -
     - clock_gating.rst
   * - T9
     - 569054c
     - 6_eco, sixteen columns, three ECO clock rounds; clk 4.17 to 5.05 ns, skew 0.88 ns, no clock pin over 0.23 ns
     - +0.358
     - 0
     - +0.019
     - 10, 317, 715 edges
     - 0
     - -
     - clock_gating.rst
   * - T10
     - 569054c
     - 6_eco, bank gates fed 0.3 ns ahead of the taps, before the feed walk stopped at gates; clk 4.07 to 4.81 ns, skew 0.74 ns, no clock pin over 0.23 ns
     - +0.688
     - 0
     - +0.030
     - 12, 175, 628 edges
     - 0
     - -
     - clock_gating.rst
   * - F10
     - 569054c
     - clean make signoff, whole sign-off: SIGNOFF FAIL on equiv, gatesim, rtl, power, ir and goals, since ring 0's gate took its clock from behind lane 1's gate
     - +0.588 (sign-off)
     - 0
     - +0.035
     - 10, 317, 715 edges
     - 0
     - 606,347
     - clock_gating.rst
   * - F11
     - 5354c83
     - clean make signoff, whole sign-off: SIGNOFF FAIL on goals alone, the clock power goal's pending row holding nothing; clk 4.11 to 4.89 ns, skew 0.79 ns, open
     - +0.265 (sign-off)
     - 0
     - +0.038
     - 20, 158, 141 edges
     - 0
     - 604,512
     - clock_gating.rst
   * - F12
     - e7d2ffd
     - clean make signoff, 6_eco, whole sign-off: SIGNOFF PASS (29 passed); make signoff open on the clock target check alone; clk 4.11 to 4.89 ns, skew 0.79 ns; clock power 15.39 mW
     - +0.265 (sign-off)
     - 0
     - +0.038
     - 20, 158, 141 edges; 268 in the ECO
     - 0
     - 604,512
     - clock_gating.rst
   * - W1
     - 72c57b0 + stage
     - window peak ECO, scratch: DPL-0036, no free piece of a row for ``irq_enable[3]``
     -
     -
     -
     -
     -
     -
     - eco_window_peak.rst
   * - W2
     - 72c57b0 + stage
     - window peak ECO, scratch: the whole-design repair resized a frozen cell and took the wires off 155 nets
     - +0.264 (before routing)
     - 0
     - +0.028
     -
     -
     -
     - eco_window_peak.rst
   * - W3
     - 72c57b0 + stage
     - window peak ECO, scratch, routed: 179 nets rerouted; the sign-off netlist reader stopped on a cell and net of one name
     - +0.112
     - 0
     - +0.020
     -
     - 0
     -
     - eco_window_peak.rst
   * - W4
     - 72c57b0 + stage
     - window peak ECO, scratch, routed: 108 nets rerouted; sign-off parasitics and power failed on unescaped new names
     - +0.111
     - 0
     - +0.020
     -
     - 0
     - 604,688
     - eco_window_peak.rst
   * - W5
     - 72c57b0 + stage
     - window peak ECO, scratch, routed: sign-off logic, timing, layout and decks groups pass (23 checks)
     - +0.263 (sign-off)
     - 0
     - +0.038
     -
     - 0
     - 604,688
     - eco_window_peak.rst
   * - E1
     - 0b9a74a
     - ``make eco-layout`` on the rebuilt release 1.3: 15 logic cells added, 38 nets changed
     - +0.111
     - 0
     - +0.020
     -
     - 0
     - 604,688
     - eco_window_peak.rst
   * - F13
     - 61e1d7d
     - clean make signoff: release 1.3 rebuilt as F12 (SIGNOFF PASS, 29 passed) and the window peak ECO ``eco1`` (SIGNOFF PASS, 30 passed); make signoff open on the clock target check of both; clk 4.11 to 4.89 ns, skew 0.79 ns, +0 ps in the ECO
     - +0.263 (sign-off, ECO)
     - 0
     - +0.038
     - as F12; ECO: 11 edges over with free tracks after the incremental route
     - 0
     - 604,689
     - eco_window_peak.rst
   * - PS1
     - 2f3daed
     - placement, seed 1 (``make place``, one thread)
     - -
     - -
     - -
     - 2,283 edges short at placement
     - -
     - -
     - release_2_0.rst
   * - PS2
     - 2f3daed
     - placement, seed 2 (``make place``, one thread)
     - -
     - -
     - -
     - 3,088 edges short at placement
     - -
     - -
     - release_2_0.rst
   * - PS3
     - 2f3daed
     - placement, seed 3 (``make place``, one thread)
     - -
     - -
     - -
     - 2,811 edges short at placement
     - -
     - -
     - release_2_0.rst
   * - PS4
     - 2f3daed
     - first global route, seed 4 (``make route-probe``)
     - -
     - -
     - -
     - 1,386 edges short at placement, 1,035 at the first global route
     - -
     - -
     - release_2_0.rst
   * - PS5
     - 2f3daed
     - first global route, seed 5 (``make route-probe``)
     - -
     - -
     - -
     - 572 edges short at placement, 350 at the first global route
     - -
     - -
     - release_2_0.rst
   * - PS6
     - 2f3daed
     - first global route, seed 6 (``make route-probe``)
     - -
     - -
     - -
     - 1,326 edges short at placement, 303 at the first global route
     - -
     - -
     - release_2_0.rst
   * - PS7
     - 2f3daed
     - placement, seed 7 (``make place``, one thread)
     - -
     - -
     - -
     - 2,535 edges short at placement
     - -
     - -
     - release_2_0.rst
   * - PS8
     - 2f3daed
     - first global route, seed 8 (``make route-probe``)
     - -
     - -
     - -
     - 1,369 edges short at placement, 1,204 at the first global route
     - -
     - -
     - release_2_0.rst
   * - PS9
     - 2f3daed
     - placement, seed 9 (``make place``, one thread)
     - -
     - -
     - -
     - 3,380 edges short at placement
     - -
     - -
     - release_2_0.rst
   * - PS10
     - 2f3daed
     - placement, seed 10 (``make place``, one thread)
     - -
     - -
     - -
     - 2,514 edges short at placement
     - -
     - -
     - release_2_0.rst
   * - I1
     - 1cad6fb + change
     - clock tree stage, seed 5, inverter taps allotted as release 1.3: skew 0.58 ns (estimate)
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - I2
     - 1cad6fb + change
     - ECO stage, seed 6, taps of at most 120 registers: skew 0.62 ns after the balance
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - I3
     - 1cad6fb + change
     - ECO stage, eight feeds a round, ``clkbuf_8`` pads, bank pin rows: skew 0.40 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - I4
     - 1cad6fb + change
     - clock tree stage, coarse gates fed from the trunk; stopped: skew 0.58 ns (estimate)
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - I5
     - 1cad6fb + change
     - ECO stage, bank pins on a ``clkinv_8`` root; 1,438 sinks unmeasured behind a repair buffer: skew 0.66 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - I6
     - 1cad6fb + change
     - ECO stage, smaller leaves and levels: skew 0.82 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - I7
     - 1cad6fb + change
     - ECO stage, clock nets held from the repairs, bank pin pairs: skew 0.40 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - I8
     - b1d98bf + change
     - ECO stage on F14's finish stage, nested item windows: skew 0.42 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - I9
     - b1d98bf + change
     - ECO stage from the clock tree stage on F14's placement, ``clkinv_2`` small leaves: skew 0.36 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - release_2_0.rst
   * - F14
     - b1d98bf
     - clean make signoff: SIGNOFF PASS (29 passed); make signoff open on the clock target check: clk 3.857 to 4.343 ns, skew 0.486 ns
     - +0.369 (sign-off)
     - 0
     - +0.039
     - 1,326 edges short at placement, 172 at the first global route, 1,758 after repair, 1,642 after antennas
     - 0
     - 605,440
     - release_2_0.rst
   * - F15
     - d222ed8
     - clean make signoff: SIGNOFF PASS (29 passed); make signoff failed on the clock slew check (0.238 ns at ``clk_gate_0/A``); skew 0.358 ns
     - +0.378 (sign-off)
     - 0
     - +0.040
     -
     - 0
     -
     - release_2_0.rst
   * - F16
     - bf96b5a
     - clean make signoff: SIGNOFF PASS (29 passed), release bars SIGNOFF PASS; make signoff open on the clock target check: clk 3.764 to 4.186 ns, skew 0.422 ns
     - +0.281 (sign-off)
     - 0
     - +0.047
     -
     - 0
     - 603,859
     - release_2_0.rst
   * - F17
     - b1d98bf
     - clean make signoff, F14 repeated: every figure equal to F14's
     - +0.369 (sign-off)
     - 0
     - +0.039
     - as F14
     - 0
     - 605,440
     - release_2_0.rst
   * - I10
     - bf96b5a + change
     - ECO stage alone on F16's finish stage, finer balance steps (landed as b8b7fbf; the trial allowed a fourth round, which moved nothing): clk 3.760 to 4.087 ns, skew 0.327 ns (``make clock-target-check`` on the stage's extraction)
     - +0.188
     - 0
     - +0.029
     -
     -
     -
     - release_2_0.rst
   * - F18
     - b8b7fbf
     - clean make signoff, release 2.0: SIGNOFF PASS (29 passed) and every project check passed; clk 3.760 to 4.087 ns, skew 0.327 ns; release bars SIGNOFF PASS (30 passed)
     - +0.245 (sign-off)
     - 0
     - +0.047
     - 1,326 edges short at placement, 471 at the first global route, 1,349 after repair, 1,652 after antennas
     - 0
     - 603,400
     - release_2_0.rst
   * - SP1
     - 0226583 + spares
     - ECO stage failed: 54 ``li1`` spacing violations in the third clock round (a resized held pad overlapping a held feed); skew 0.367, 0.504, 0.519 ns by round
     -
     -
     -
     - 27 edges short at the first global route
     - 54
     -
     - release_2_1.rst
   * - SP2
     - SP1 + change
     - ECO stage: resized held cells legalized, spare registers held for repairs, slow drivers copied before the balance; skew 0.721, 0.606, 0.481, 0.438 ns
     - +0.131
     - 0
     - +0.036
     -
     - 0
     -
     - release_2_1.rst
   * - SP3
     - SP2 + change
     - ECO stage alone: copies after the balance, feed only for a top without copies, up to five rounds to a 0.33 ns aim; skew 0.396, 0.440, 0.409, 0.356, 0.356 ns
     - +0.214
     - 0
     - +0.027
     -
     - 0
     -
     - release_2_1.rst
   * - SP4
     - SP2 + change
     - ECO stage alone: SP3 without the feed rule; skew 0.396, 0.561, 0.381 ns, then no move
     - +0.236
     - 0
     - +0.029
     -
     - 0
     -
     - release_2_1.rst
   * - SP5
     - SP2 + change
     - ECO stage alone: SP3 with the copies before the balance; skew 0.357, 0.440, 0.335, 0.435 ns
     - +0.206
     - 0
     - +0.027
     -
     - 0
     -
     - release_2_1.rst
   * - SP6
     - SP2 + change
     - ECO stage alone: SP3 and no feed with a move that takes every pad out (landed as e3257f6); skew 0.404, 0.368, 0.320 ns; clk 3.799 to 4.118 ns, skew 0.318 ns, clock slew 0.220 ns (``make clock-target-check``, ``make clock-slew-check``)
     - +0.169
     - 0
     - +0.032
     -
     - 0
     -
     - release_2_1.rst
   * - SP7
     - SP2 + change
     - ECO stage alone: SP6 with the rounds also stopping while clock pins lie between 0.21 and 0.22 ns; every figure equal to SP6's, not kept
     - +0.169
     - 0
     - +0.032
     -
     - 0
     -
     - release_2_1.rst
   * - F19
     - c0017dd
     - clean make signoff, release 2.1 with 464 spare cells: SIGNOFF PASS (29 passed) and every project check passed, the spare check among them; clk 3.799 to 4.118 ns, skew 0.318 ns; release bars SIGNOFF PASS (30 passed)
     - +0.420 (sign-off)
     - 0
     - +0.033
     - 1,341 edges short at placement, 265 at the first global route, 863 after repair, 1,186 after antennas
     - 0
     - 612,878
     - release_2_1.rst
   * - MD1
     - F19 + change
     - metal-only stage: 11 gates on release 2.1's word and write selects, no route order; 36 pins over the slew limit, worst 2.62 ns (a nor2_1 read select), since the changed nets detour around the held wires
     - +0.17
     - 0
     - +0.05
     - 0 router violations
     - 0
     - 612,878
     - release_2_2.rst
   * - MD2
     - F19 + change
     - MD1 with every changed net on met3 and met4: 6,400 um of wire against 4,828, slews up to 4.02 ns
     - +0.17
     - 0
     - +0.05
     - 0
     - 0
     - 612,878
     - release_2_2.rst
   * - MD3
     - F19 + change
     - words 4 and 5 decoded again from strong copies (16 gates, 35 nets): the route does not close, 3 to 11 shorts left at abutting nor2_1 pairs with every variant tried
     -
     -
     -
     - 8 router violations
     -
     - 612,878
     - release_2_2.rst
   * - MD4
     - F19 + change
     - NOR3 and O21AI for two NOR2, abutting gates passed over, event gate first: clean route, slews 1.02 to 1.18 ns
     - +0.17
     - 0
     - +0.05
     - 0
     - 0
     - 612,878
     - release_2_2.rst
   * - MD5
     - F19 + change
     - the bridge's write flop for the register write strobe, copies of size 2 or more: perform strobe 1.08 ns, interrupt OR 1.22 ns
     - +0.17
     - 0
     - +0.05
     - 0
     - 0
     - 612,878
     - release_2_2.rst
   * - MD6
     - F19 + change
     - route order and layers; the four long nets from small drivers first with bounded lengths, after a global route of every net: no pin over the slew limit, 0 antenna faults
     - +0.17
     - 0
     - +0.05
     - 0
     - 0
     - 612,878
     - release_2_2.rst
   * - D1
     - f6b90bb
     - release 2.2 sign-off of MD6 on the copy: 28 passed; equiv and rtl failed on read_data[4] (the multiplexer form differs from the RTL in unreachable states), record had no row
     - +0.420 (sign-off)
     - 0
     - +0.033
     -
     - 0
     - 612,878
     - release_2_2.rst
   * - MD7
     - F19 + change
     - the read data bit as an OR, a NOR2 as its inverter: the route does not close (3 left), the NOR2 abuts one used
     -
     -
     -
     - 3 router violations
     -
     - 612,878
     - release_2_2.rst
   * - MD8
     - F19 + change
     - an XOR2 on the free high tie as the inverter, the don't-touch marks carried over: clean route, no slew over the limit
     - +0.17
     - 0
     - +0.05
     - 0
     - 0
     - 612,878
     - release_2_2.rst
   * - D2
     - f5b3042
     - release 2.2 sign-off of MD8 on the copy: 30 passed, equiv and rtl among them; record had no row; the abstract counted four ports' diodes as gate area
     - +0.420 (sign-off)
     - 0
     - +0.033
     -
     - 0
     - 612,878
     - release_2_2.rst
   * - F20
     - 6fc7981
     - clean make signoff: release 2.1 rebuilt (final DEF byte for byte F19's), SIGNOFF PASS (29 passed); release 2.2's metal-only stage on it, 19 spares used, 35 nets rerouted, 0 cells added, removed, resized or moved, SIGNOFF PASS (30 passed); every project check passed on both, the mask comparison among them; release bars SIGNOFF PASS (30 and 31 passed)
     - +0.420 (sign-off)
     - 0
     - +0.033
     - 0 router violations in the scratch route of the 35 changed nets
     - 0
     - 612,878
     - release_2_2.rst
   * - M1
     - 6fc7981
     - run F20's final database timed at 10.8507 ns on its own extraction at ss: 976 failing endpoints in 51 classes
     - -2.000 (sign-off views)
     - -
     - 
     - 
     - 
     - 612,878
     - release_3_0.rst
   * - L1
     - 25f3e5e
     - folded RTL, one medium-effort draw, seed 6: 4,353 edges short at placement, detailed route at 122,188 violations after four passes, stopped
     - +0.38 (placed)
     - 0
     - 
     - 4,353 (placement)
     - stopped
     - 
     - release_3_0.rst
   * - L2
     - 2181e0e
     - four high-effort draws, seed 6: 5,105 edges short after the routing stage's repairs (1,167 hold buffers, 861 diodes), 4,208 router violations after round 1, stopped
     - +0.30 (tree stage)
     - 0
     - 
     - 5,105
     - 4,208
     - 
     - release_3_0.rst
   * - L3
     - 0c2efa4
     - lane and scheduler changes, seed 7 (7 edges short): clean route; lane 0's gated domain spread across both bands and the ECO's clock rounds reached 7.4 ns insertion and 3.2 ns skew; stage failed
     - -1.24 (ECO)
     - -60.6
     - +0.05
     - 7
     - 0
     - 
     - release_3_0.rst
   * - D1 to D3
     - f353198
     - synthesis derate 1.10, 1.15, 1.20, seed 6, to the tree stage: placed +0.24, +0.31, +0.65 ns; starting utilization 47.92, 48.02, 48.28%
     - +0.18, +0.20, +0.54 (tree stage)
     - 0
     - 
     - 
     - 
     - 
     - release_3_0.rst
   * - L4
     - af0c974
     - seed 11: clean route, clock skew 0.677 ns after the ECO's clock rounds
     - +0.13 (ECO)
     - 0
     - +0.03
     - 2,107 (probe)
     - 0
     - 
     - release_3_0.rst
   * - L5
     - af0c974
     - seed 8: clean route, clock targets met (4.044 to 4.336 ns, skew 0.292 ns); 38 pins over the slew limit, 1 over capacitance
     - +0.319 (sign-off)
     - 0
     - -0.018
     - 2,257 (probe)
     - 0
     - 
     - release_3_0.rst
   * - L6
     - af0c974
     - seed 6: clean route, clock skew 0.792 ns, 8 pins over the ECO's slew limit
     - +0.42 (ECO)
     - 0
     - +0.01
     - 2,750 (probe)
     - 0
     - 
     - release_3_0.rst
   * - E1 to E3
     - L5 + change
     - the repair loop again by part: limit repair rounds lost 0.85 to 0.99 ns of setup and were undone; with a setup aim of 0.6 ns they were kept
     - +0.628 (ECO)
     - 0
     - +0.06
     - 
     - 0
     - 
     - release_3_0.rst
   * - L7
     - e2a1c93
     - seed 8, ECO aims 0.6 ns setup and 0.10 ns hold: standard +2.577 ns, clocks within target, 3 pins over the slew limit
     - +0.407 (sign-off)
     - 0
     - +0.008
     - 
     - 0
     - 
     - release_3_0.rst
   * - E4 to E8
     - L7 + change
     - more rounds, rounds for any gain, slew margin 30%: 7 pins left each; hold aim 0.08 ns: no limit miss, hold -0.020 ns; then one hold round aimed at 0.14 ns: slack and electrical pass
     - +0.784 (sign-off)
     - 0
     - +0.030
     - 
     - 0
     - 
     - release_3_0.rst
   * - F21
     - 315200e
     - clean make signoff, seed 8: standard grade SIGNOFF PASS (29 passed), fast grade at 10.8507 ns SIGNOFF PASS (29 passed), every project check passed at both grades; release bars SIGNOFF PASS on both (30 passed each); standard setup +2.725 ns, clock 4.055 to 4.393 ns, skew 0.338 ns
     - +0.555 ns (sign-off)
     - 0
     - +0.030 ns (ff)
     - 
     - 0
     - 623,211
     - release_3_0.rst
   * - L8
     - 3e797bd
     - release 3.1's netlist, release 3.0's flow and seed 8: routing did not close (2,315 violations after seven rounds)
     - 
     - 
     - 
     - 4,183 (repairs)
     - 2,315
     - 
     - release_3_1.rst
   * - S5
     - 3e797bd
     - draw sweep, seeds 1 to 14: 1,336 to 7,230 edges after the repairs
     - 
     - 
     - 
     - 
     - 
     - 
     - release_3_1.rst
   * - L9
     - 3e797bd
     - seed 2: clean route, clock skew 1.110 ns before the ECO's rounds and 0.971 ns after; a register moved 510 um by the legalizer after the tree stage's repair
     - +0.85 (ECO)
     - 0
     - 
     - 1,336 (repairs)
     - 0
     - 
     - release_3_1.rst
   * - L10
     - 3e797bd + change
     - seed 2, registers held at size in the tree stage's repair: skew 0.739 ns before the rounds, 1.239 ns after
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_3_1.rst
   * - L11
     - 3e797bd
     - seed 14: routing did not close (3,311 violations after seven rounds)
     - 
     - 
     - 
     - 2,273 (repairs)
     - 3,311
     - 
     - release_3_1.rst
   * - S6
     - 3e797bd + change
     - seeds 1 to 12, end channels of the bank row at 30% density: 2,839 to 6,864 edges after the repairs
     - 
     - 
     - 
     - 
     - 
     - 
     - release_3_1.rst
   * - S7
     - 3e797bd + change
     - seeds 13 to 36, end channels at 30%, registers held at size: 258 to 8,189 edges; seed 35's tree stage stopped (ODB-0372)
     - 
     - 
     - 
     - 
     - 
     - 
     - release_3_1.rst
   * - L12 to L14
     - 3e797bd + change
     - seeds 34, 18 and 33: clean routes; clock rounds diverged to 1.1, 1.6 and 0.89 ns
     - 
     - 
     - 
     - 258, 1,554, 1,631 (repairs)
     - 0
     - 
     - release_3_1.rst
   * - E9
     - L12, L14 + change
     - single far clock pins: driver sized up or moved halfway instead of a buffer; rounds still ended at 1.03 and 0.89 ns
     - 
     - 
     - 
     - 
     - 0
     - 
     - release_3_1.rst
   * - G1
     - a79f531
     - register placement guide from F21: 1,357 edges at placement, clean route in three rounds, clock skew 0.423 ns after the rounds
     - +0.633 (ECO)
     - 0
     - +0.082 (ECO)
     - 1,357 (placement)
     - 0
     - 
     - release_3_1.rst
   * - G2
     - 1b8cf4e
     - a tap's pad sized up instead of copied: skew 0.341 ns after the rounds, 0.350 ns on the views; sign-off slack passed, electrical failed on 3 test_mode pins (1.209 ns)
     - +0.773 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 
     - 0
     - 
     - release_3_1.rst
   * - G3
     - 1b8cf4e + change
     - repair_design over the whole design without the test_mode case: 969 routing violations after three rounds, stopped
     - 
     - 
     - 
     - 
     - 969
     - 
     - release_3_1.rst
   * - G4
     - ea46cb5
     - test_mode nets buffered halfway to far loads: sign-off slack and electrical passed at 10.8507 ns
     - +0.773 (sign-off)
     - 0
     - +0.050 (sign-off)
     - 
     - 0
     - 
     - release_3_1.rst
   * - F22
     - ea46cb5
     - clean make signoff, register guide: standard grade SIGNOFF PASS (29 passed), fast grade at 10.8507 ns SIGNOFF PASS (29 passed), every project check passed at both grades; release bars SIGNOFF PASS on both (30 passed each); standard setup +2.943 ns, clock 4.032 to 4.383 ns, skew 0.350 ns
     - +0.773 ns (sign-off)
     - 0
     - +0.050 ns (ff)
     - 
     - 0
     - 629,367
     - release_3_1.rst
