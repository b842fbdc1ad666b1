Sign-off run F19: SIGNOFF PASS, release 2.1
===========================================

Run F19 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit c0017dd
with an empty build folder, judged on the ECO stage ``6_eco``, then ``signoff run
signoff/pulse_correlator.toml --release -j 4`` on the same build. ``make signoff`` took 58 minutes
and the release bars 36. Both gave SIGNOFF PASS, and every project check passed, the spare check
among them.

Release bars of F19
-------------------

The verdict lines of the release run, excerpted (notes left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pulse_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make signoff``'s own run of the command gave the same checks but ``record``, which is not
applicable in a run that writes the record: ``SIGNOFF PASS pulse_correlator: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``.

Project checks of F19
---------------------

Excerpts of ``make signoff``'s log after the command (the one-lane bench's summary is the line
``14 passed, 0 failed``):

.. code-block:: text

   restricted_library: build/synth/pulse_correlator.v: 35389 cells, 0 banned: PASS
   restricted_library: build/layout/6_eco.def: 131128 cells, 0 banned: PASS
   hold_share: hold buffers take 0.74 % of the cell area, limit 8 %: PASS
   check_floorplan: PASS starting utilization: 48.40 % (528020 um2 of 35853 cells over 1090894 um2, 464 spare cells of 3283 um2 among them), plan 48 %
   check_floorplan: all checks passed: PASS
   scan_shift_check: 9503 scan flops in the netlist, 9503 on the chains
   scan_shift_tb: chain 0 length 1188 latency 1188 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 1 length 1188 latency 1188 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 2 length 1188 latency 1188 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 3 length 1188 latency 1188 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 4 length 1188 latency 1188 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 5 length 1188 latency 1188 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 6 length 1188 latency 1188 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 7 length 1187 latency 1187 compared 129 mismatches 0 PASS
   reset-x-check: PASS
   clock-slew-check: every clock-network pin within the limit at every corner and mode: PASS
   clock_inversions: 9532 clock pins, each at an even count from its port: PASS
   clock-target-check: func ss_100C_1v60: clk: insertion 4.118 ns at u_ping_scheduler.entry_magnitude[3][11]$_DFFE_PP_/CLK, target at most 4.5 ns: PASS
   clock-target-check: func ss_100C_1v60: clk: skew 0.318 ns from gen_lane[1].u_product_lane.u_complex_multiplier.carry_q[1][26]$_DFF_P_/CLK to u_ping_scheduler.entry_magnitude[3][11]$_DFFE_PP_/CLK, target at most 0.35 ns: PASS
   14 passed, 0 failed
   gating-check: PASS
   spare_check: write 0 lower, region (5.52 421.98) to (276.46 534.86) um, 29 of 29 cells: PASS
   spare_check: write 1 upper, region (276.46 534.86) to (547.40 647.74) um, 29 of 29 cells: PASS
   spare_check: write 2 lower, region (547.40 421.98) to (818.34 534.86) um, 29 of 29 cells: PASS
   spare_check: write 3 upper, region (818.34 534.86) to (1089.28 647.74) um, 29 of 29 cells: PASS
   spare_check: write 4 lower, region (1089.28 421.98) to (1360.22 534.86) um, 29 of 29 cells: PASS
   spare_check: write 5 upper, region (1360.22 534.86) to (1631.16 647.74) um, 29 of 29 cells: PASS
   spare_check: write 6 lower, region (1631.16 421.98) to (1902.10 534.86) um, 29 of 29 cells: PASS
   spare_check: write 7 upper, region (1902.10 534.86) to (2173.04 647.74) um, 29 of 29 cells: PASS
   spare_check: read 0 lower, region (5.52 1045.24) to (276.46 1138.51) um, 29 of 29 cells: PASS
   spare_check: read 1 upper, region (276.46 1138.51) to (547.40 1231.78) um, 29 of 29 cells: PASS
   spare_check: read 2 lower, region (547.40 1045.24) to (818.34 1138.51) um, 29 of 29 cells: PASS
   spare_check: read 3 upper, region (818.34 1138.51) to (1089.28 1231.78) um, 29 of 29 cells: PASS
   spare_check: read 4 lower, region (1089.28 1045.24) to (1360.22 1138.51) um, 29 of 29 cells: PASS
   spare_check: read 5 upper, region (1360.22 1138.51) to (1631.16 1231.78) um, 29 of 29 cells: PASS
   spare_check: read 6 lower, region (1631.16 1045.24) to (1902.10 1138.51) um, 29 of 29 cells: PASS
   spare_check: read 7 upper, region (1902.10 1138.51) to (2173.04 1231.78) um, 29 of 29 cells: PASS
   spare_check: 6_eco.odb: 16 groups, 464 of 464 cells, 0 used, 0 faults: PASS
   signoff: the command and every project check passed

Spares in every stage
---------------------

Each stage writes a count of its spares with its database (``build/layout/STAGE.log``). The ECO
stage's local tie repair, which rebuilds buffered tie nets, gave 28 loads of the netlist's own tie
nets tie cells of their own and left the spare tie cells alone:

.. code-block:: text

   2_place: 464 spare cells, 432 of them don't-touch, 896 spare input pins on spare tie nets
   3_cts: 464 spare cells, 432 of them don't-touch, 896 spare input pins on spare tie nets
   4_route: 464 spare cells, 432 of them don't-touch, 896 spare input pins on spare tie nets
   5_finish: 464 spare cells, 432 of them don't-touch, 896 spare input pins on spare tie nets
   eco: 28 loads of buffered tie nets given tie cells of their own
   6_eco: 464 spare cells, 432 of them don't-touch, 896 spare input pins on spare tie nets

Figures of the release are in the run record *Release 2.1 runs* and in ``runs/signoff.csv``, which
the sign-off command writes with ``--record``.
