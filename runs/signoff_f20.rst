Sign-off run F20: SIGNOFF PASS, releases 2.1 and 2.2
=====================================================

Run F20 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit 6fc7981
with an empty build folder. It built release 2.1 from synthesis to its ECO stage ``6_eco``, whose
DEF is byte for byte run F19's, judged it with signoff/pulse_correlator.toml, ran the project's
checks on it, then built release 2.2's metal-only stage ``7_metal`` on that database and judged it
with signoff/pulse_correlator_eco2.toml and the project's checks. ``make signoff`` took 83 minutes.
Then ``signoff run --release -j 4`` ran on both configurations on the same build: release 2.1's in
23 minutes, and release 2.2's in 24 minutes.

Release bars of F20, release 2.1
--------------------------------

The verdict lines, excerpted (notes left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pulse_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release bars of F20, release 2.2
--------------------------------

The verdict lines, excerpted (notes left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    8 of 8 items passed
   PASS  frozen       5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  macros       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pulse_correlator_eco2: 31 passed; not applicable: rebuilt, levels, faults

``make signoff``'s own run of the ECO configuration gave the same checks but ``record``, which is
not applicable in a run that writes the record (``SIGNOFF PASS pulse_correlator_eco2: 30 passed;
not applicable: rebuilt, levels, faults, record``). Items of the checks that hold the change to a
metal-only one, from its report:

.. code-block:: text

   frozen base_layers | pass | 0 changes
   frozen placement | pass | 0 changes
   frozen pins | pass | 0 changes
   frozen pin_order | pass | 0 changes
   frozen outline | pass | 0 changes
   goals cells_added | pass | 0 (at most 0)
   goals cells_removed | pass | 0 (at most 0)
   goals cells_resized | pass | 0 (at most 0)
   goals cells_moved | pass | 0 (at most 0)
   goals nets_rerouted | pass | 35 (at most 35)
   antenna nets | pass | 0 nets break an antenna rule
   equiv registers | pass | 9483 of 9483 registers' next states proved equal to the synthesised netlist
   rtl registers | pass | 9494 of 9499 registers' next states proved equal to the RTL
   rtl random | pass | 0 differences from the RTL in 64 random runs of 20000 cycles

``rtl`` leaves 5 of its 29,099 compare points to its random runs (``u_ping_scheduler.lag_ready``
and carry-save rows of the lanes' multipliers, which the configuration lists as retimed), against
11 of 29,084 in release 2.1's run of the same check; none of them is in the register file.

Project checks of F20 on release 2.2
------------------------------------

Excerpts of ``make signoff``'s log after the ECO configuration's run:

.. code-block:: text

   restricted_library: build/eco/synth/pulse_correlator.v: 35835 cells, 0 banned: PASS
   restricted_library: build/eco/layout/7_metal.v: 131128 cells, 0 banned: PASS
   restricted_library: build/eco/layout/7_metal.def: 131128 cells, 0 banned: PASS
   hold_share: hold buffers take 0.74 % of the cell area, limit 8 %: PASS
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
   reset_x_tb: irq: 234 edges, none unknown: PASS
   16 passed, 0 failed
   clock-slew-check: every clock-network pin within the limit at every corner and mode: PASS
   clock_inversions: 9532 clock pins, each at an even count from its port: PASS
   clock-target-check: func ss_100C_1v60: clk: insertion 4.120 ns at u_ping_scheduler.depth_delay[11]$_DFF_P_/CLK, target at most 4.5 ns: PASS
   clock-target-check: func ss_100C_1v60: clk: skew 0.321 ns from gen_lane[1].u_product_lane.u_complex_multiplier.carry_q[1][26]$_DFF_P_/CLK to u_ping_scheduler.depth_delay[11]$_DFF_P_/CLK, target at most 0.35 ns: PASS
   gating-check: PASS
   spare_check: write 2 lower, region (547.40 421.98) to (818.34 534.86) um, 29 of 29 cells, 19 used: PASS
   spare_check: 7_metal.odb: 16 groups, 464 of 464 cells, 19 used, 0 faults: PASS
   mask_diff: changed masks: mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20
   mask_diff: 8 masks changed, all of them mcon to met4 signal layers: PASS
   eco-checks: failed: none
   eco-paths: ff_n40C_1v95 in build/eco/paths/ff_n40C_1v95.txt
   signoff: the command and every project check passed

Release 2.1's project checks in the same run gave the lines of run F19 (*Sign-off run F19*), with
the spare check on an empty list (``spare_check: 6_eco.odb: 16 groups, 464 of 464 cells, 0 used, 0
faults: PASS``).
