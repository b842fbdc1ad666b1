Release 1.1
===========

Release 1.1 hands the pulse correlator to chip integration from the layout of run F7: ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit 06584c5 with an empty build
folder, judged on the ECO stage ``6_eco``. It is **signed off**: the sign-off command gave SIGNOFF
PASS with 29 checks passed, and its release bars (``signoff run signoff/pulse_correlator.toml
--release``) on the same build gave SIGNOFF PASS with 30, ``record`` among them. ``signoff/pending``
is empty.

Release 1.1 differs from release 1.0 in the ECO stage alone: RTL, netlist, floorplan, placement,
clock tree and routing are those of 1.0, and the ECO's repair loop on extracted wires cleared the
slew and capacitance pins that 1.0 left open (run records *ECO runs* and *Sign-off run
F7*).

What 1.1 holds
--------------

``make views`` writes the hand-off from ``6_eco`` into build/views/, as the integration notes list
them:

* the GDS, merged with the SRAM macros, its pins labelled on their metal;
* the LEF abstract, with obstructions on met1 to met4 and the supply pins on met5;
* Liberty views in ``func`` at ss, tt and ff and in ``shift`` at ss and ff, each written in a
  session of its own;
* the netlist with supply pins for the top's LVS and without them for simulation;
* SPEF at ss, tt and ff;
* one stand-alone SDC per mode and an interface SDC per mode for the top;
* ``scripts/restricted_library.py``, which derives the restricted library from the installed kit
  and checks netlists and DEFs for banned masters.

The exit criteria
-----------------

.. list-table::
   :header-rows: 1

   * - Criterion
     - Result in run F7
   * - Setup and hold close in both modes at every target
     - met: setup +0.164 ns (``func``, ss), +22.84 ns (``shift``, ss); hold +0.042 ns worst (ff),
       sign-off on extracted parasitics with 5% OCV
   * - No banned master in any stage's netlist
     - met: 0 in the synthesized netlist and in the DEF of every stage from the floorplan to the
       ECO stage
   * - At most 3,600 cycles per four-code block, no sample owned by two codes
     - met: 2,625 cycles and 0 shared samples in the sustained workload

What is open
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Global routing overflow
     - 15 gcell edges short at the first global route of the routing stage, 1,563 after its repairs
     - crossing wires through the bank-row channels and the engine's local demand in the read
       band, raised by the repair's incremental sessions; the detailed router clears it (0
       violations), and sign-off does not judge it (run record *Congestion runs*)

Release 1.0
-----------

Release 1.0 came from run F5 (commit 638d66b) and was not signed off: the sign-off command gave
SIGNOFF FAIL on ``electrical`` alone, with 10 slew pins over 1.0 ns at ss (worst 1.918 ns at
``load_slew14004/A``), 6 at tt and one capacitance pin at ss, all on repair buffers and diodes of
the last of three hand-made ECO rounds. Its release bars gave 29 checks passed, ``record`` among
them, and ``electrical`` failed as listed in its ``signoff/pending``.

Figures that rest on the SRAMs' typical-only views (the SRAM read paths, the macro power and the IR
drop) are estimates.
