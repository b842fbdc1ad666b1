Sign-off run F7: SIGNOFF PASS
=============================

Run F7 is ``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit 06584c5
with an empty build folder, judged on the ECO stage ``6_eco``. It took 47.5 minutes, 18 less than
run F5, since the ECO is now one stage of about two minutes (run record *ECO runs*). Up to
``5_finish`` the run repeats F5 to the last figure: same netlist, same placement draw, same routes.

Sign-off of F7
--------------

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS pulse_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lines above are an excerpt; every other check passed too: lock, design, size, structure,
placement, equiv, grid, crossings, macros, bench, exceptions, constrained, sdc, coverage, power,
routing, ir, gatesim, rtl and mutants. ``record`` is not applicable in a run that writes the record.
The project's checks passed on the same build: no banned master in the synthesized netlist or any
stage's DEF (floorplan to ``6_eco``), hold buffers 1.65% of the cell area, scan shift through all
eight chains (1,183 to 1,184 flops each, one lockup latch in chain 0), the four-state reset check,
the clock tree check at every corner and mode, the views check and the one-lane bench. The
floorplan check was not yet part of ``make signoff`` at 06584c5; its script, run afterwards on F7's
floorplan and placement DEFs with the recipe of ``make check-floorplan``, passed every item (48.04%
starting utilization, no cell in a halo, 277 ports on plan, 9,468 of 9,468 flops on eight chains),
and ``make signoff`` runs it from the next commit on. After it,
``signoff run --release`` on the same build gave SIGNOFF PASS with 30 checks passed, ``record``
among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - F5 (``6_eco``, three rounds)
     - F7 (``6_eco``, repair loop)
   * - Setup, ``func`` ss / tt / ff
     - +0.308 / +3.676 / +4.880 ns
     - +0.164 / +3.675 / +4.861 ns
   * - Setup, ``shift`` ss
     - +22.84 ns
     - +22.84 ns
   * - Hold, worst (ff)
     - +0.050 ns
     - +0.042 ns
   * - Slew pins over, ss / tt
     - 10 / 6
     - 0 / 0
   * - Capacitance pins over, ss
     - 1
     - 0
   * - Antenna nets
     - 0
     - 0
   * - Clock-pin slew at tt (sign-off)
     - 103.1 ps
     - 103.2 ps
   * - ``clk`` insertion at ss (clock tree check)
     - 6.87 ns mean, skew 0.47 ns
     - 6.654 to 7.117 ns, mean 6.865 ns, skew 0.463 ns
   * - Cell area, hold buffer share
     - 606,850 um2, 1.69%
     - 606,638 um2, 1.65%
   * - Power (tt, workload), IR drop
     - 132 mW, 0.32%
     - 131.6 mW, 0.32% (vccd1), 0.31% (vssd1)
   * - Wire length
     - 3.08 m
     - 3.087 m

Timing of F7 by mode and corner, from sign-off on extracted parasitics with 5% OCV. No endpoint
misses, so TNS is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - ``func`` ss_100C_1v60
     - +0.164 (``g_twiddle[3]...sum_q[1][10]`` from ``leg[3][21]``)
     - +0.283 (``paddr[9]``)
   * - ``func`` tt_025C_1v80
     - +3.675 (``res_tready``)
     - +0.109 (``paddr[9]``)
   * - ``func`` ff_n40C_1v95
     - +4.861 (``scan_out[6]``)
     - +0.042 (``slot_delay[7][101]`` scan input, from ``u_bank_1.pin_write_address[5]``)
   * - ``shift`` ss_100C_1v60
     - +22.837 (ring 1 read)
     - +0.283
   * - ``shift`` tt_025C_1v80
     - +23.501
     - +0.109
   * - ``shift`` ff_n40C_1v95
     - +23.734
     - +0.042

Ten worst setup paths at ss
---------------------------

From the sign-off's own timing of ``func`` at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Endpoint in ``u_transform_engine.g_twiddle[3].u_complex_multiplier``
     - Slack (ns)
     - Class
   * - ``sum_q[1][10]``, ``sum_q[0][13]``, ``sum_q[1][12]``, ``sum_q[1][13]``, ``sum_q[0][10]``
     - +0.164, +0.171, +0.180, +0.199, +0.232
     - crossbar into a twiddle multiplier
   * - ``sum_q[1][16]``, ``sum_q[0][15]``, ``sum_q[1][19]``, ``sum_q[0][12]``, ``sum_q[0][14]``
     - +0.283, +0.291, +0.291, +0.296, +0.303
     - crossbar into a twiddle multiplier

All ten start at ``u_transform_engine.leg[3][21]`` and end in the first carry-save rows of twiddle
multiplier 3, as in F5 (where multipliers 1 and 3 shared the list). The repair loop's last round
spent F5's third-round margin on these paths and kept +0.164 ns; the class is the same, and the
next change there is still the placement of the multiplier's first rows next to the crossbar's
registers in the read band.

Still open
----------

Global routing ends with overflow (15 gcell edges short at the first global route, 1,563 after the
repairs), which the routing stage keeps and the detailed router clears (0 violations). The run
record *Congestion runs* has the attempts. This is no sign-off item, so ``signoff/pending`` is empty.
