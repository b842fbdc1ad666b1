Sign-off run F18: SIGNOFF PASS, release 2.0
===========================================

Run F18 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit b8b7fbf
with an empty build folder, judged on the ECO stage ``6_eco``, then ``signoff run
signoff/pulse_correlator.toml --release -j 4`` on the same build. ``make signoff`` took 55 minutes
and the release bars 27. Both gave SIGNOFF PASS, and every project check passed.

Release bars of F18
-------------------

The verdict lines of the release run, excerpted (notes left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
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

Project checks of F18
---------------------

Excerpts of ``make signoff``'s log after the command:

.. code-block:: text

   restricted_library: build/synth/pulse_correlator.v: 35389 cells, 0 banned: PASS
   restricted_library: build/layout/6_eco.def: 132283 cells, 0 banned: PASS
   hold_share: hold buffers take 0.70 % of the cell area, limit 8 %: PASS
   check_floorplan: PASS starting utilization: 48.10 % (524737 um2 of 35389 cells over 1090894 um2), plan 48 %
   check_floorplan: all checks passed: PASS
   scan_shift_check: 9471 scan flops in the netlist, 9471 on the chains
   scan_shift_tb: chain 0 length 1184 latency 1184 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 1 length 1184 latency 1184 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 2 length 1184 latency 1184 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 3 length 1184 latency 1184 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 4 length 1184 latency 1184 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 5 length 1184 latency 1184 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 6 length 1184 latency 1184 compared 128 mismatches 0 PASS
   scan_shift_tb: chain 7 length 1183 latency 1183 compared 129 mismatches 0 PASS
   reset-x-check: PASS
   clock-slew-check: every clock-network pin within the limit at every corner and mode: PASS
   clock_inversions: 9500 clock pins, each at an even count from its port: PASS
   clock-target-check: func ss_100C_1v60: clk: insertion 4.087 ns at u_ping_scheduler.latest_delay[56]$_DFFE_PP0P_/CLK, target at most 4.5 ns: PASS
   clock-target-check: func ss_100C_1v60: clk: skew 0.327 ns from u_bank_0.read_data[9]$_DFFE_PP_/CLK to u_ping_scheduler.latest_delay[56]$_DFFE_PP0P_/CLK, target at most 0.35 ns: PASS
   gating-check: PASS
   signoff: the command and every project check passed
   bench-one-lane: 14 runs, BENCH PASS each

Figures of the release are in the run record *Release 2.0 runs* and in ``runs/signoff.csv``, which
the sign-off command writes with ``--record``.
