Sign-off run F22: SIGNOFF PASS, release 3.1 in both grades
==========================================================

Run F22 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit ea46cb5
with an empty build folder. It built one database from synthesis to the ECO stage ``6_eco`` at the
fast grade's constraints (21 minutes), judged it with signoff/pulse_correlator.toml at 13.0208 ns
(29 minutes) and with signoff/pulse_correlator_fast.toml at 10.8507 ns (29 minutes), then ran the
project's checks, the simulations at both periods (18 minutes): 97 minutes in all. Both
configurations gave SIGNOFF PASS with 29 checks passed, the record not applicable while it was
written. Then ``signoff run --release -j 4`` ran on both configurations on the same build, the
standard grade's beside the fast grade's sign-off and the fast grade's beside the project's checks.

Release bars of F22, standard grade
-----------------------------------

The verdict lines, excerpted (notes and times left out):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pulse_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release bars of F22, fast grade
-------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  power        4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS pulse_correlator_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks of F22
---------------------

Lines from ``make signoff``'s log, excerpted:

.. code-block:: text

   check_floorplan: PASS scan chains: lengths [1183, 1183, 1183, 1183, 1182, 1182, 1182, 1182], 9460 of 9460 scan flops stitched
   check_floorplan: PASS starting utilization: 48.30 % (526945 um2 of 36987 cells over 1090894 um2, 464 spare cells of 3283 um2 among them), plan 48 %
   clock_inversions: 6 clock pins tied to a constant
   clock_inversions: 9489 clock pins, each at an even count from its port: PASS
   clock_tree_check: func ss_100C_1v60: clk: 13607 pins, 9340 sinks, insertion 4.032 to 4.383 ns (mean 4.269), skew 0.350 ns
   clock_tree_check: func ss_100C_1v60: clk: worst slew 0.227 ns at clk_dist_1_0_r1_eco/A, 0 pins over 0.23 ns, 0 of them sinks
   clock-target-check: func ss_100C_1v60: clk: insertion 4.383 ns at u_ping_scheduler.peak_magnitude[26][3]$_DFFE_PP_/CLK, target at most 4.5 ns: PASS
   clock-target-check: func ss_100C_1v60: clk: skew 0.350 ns from u_bank_1.u_macro/clk1 to u_ping_scheduler.peak_magnitude[26][3]$_DFFE_PP_/CLK, target at most 0.35 ns: PASS
   hold_share: hold buffers take 1.59 % of the cell area, limit 8 %: PASS
   scan_shift_check: 8 passed, 0 failed
   spare_check: 6_eco.odb: 16 groups, 464 of 464 cells, 0 used, 0 faults: PASS
   signoff: the command at both grades and every project check passed

The standard grade's worst setup is +2.943 ns and the fast grade's +0.773 ns at ss, hold +0.050 ns
at ff in both; clock power 16.47 and 19.73 mW, total power 117.47 and 126.36 mW, IR drop 0.24% and
0.28%. The one-lane bench and the gating check ran their seventeen runs at 13.0208 and at
10.8507 ns and passed at both. The ``clk`` skew equals the 0.35 ns target at the three decimals
that the check prints, and the check passes it, so there is no margin left. The sign-off command's
own unjudged ``clock_skew_ns`` reads 0.564 ns. ``make signoff`` does not run the four-state bench;
it passed its seventeen runs at 13.0208 ns in ``make test`` and at 10.8507 ns by hand
(``make bench-four-state SIM_PERIOD_NS=10.8507``, 17 passed) on the RTL of commit ea46cb5.
