Release 1.2
===========

Release 1.2 hands the pulse correlator to chip integration from the layout of run F9: ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit bb4d5a3 with an empty build
folder, judged on the ECO stage ``6_eco``. It is **not signed off**: the sign-off command gave
SIGNOFF OPEN with 28 checks passed and the clock power goal open, and its release bars
(``signoff run signoff/pulse_correlator.toml --release``) on the same build gave SIGNOFF FAIL with 29 checks passed, ``record``
among them, and the clock power goal failed, since the release bars allow nothing open.
Every project check passed but the clock tree check's new targets, which are open with the clock
power goal in ``signoff/pending``.

What 1.2 changes
----------------

The RTL, the constraints, the outline, the pins, the macro placement and the placement are those
of release 1.1. The clock tree stage now builds the upper levels of ``clk`` by script: a trunk of
``clkinv_8`` stages from the pin to the middle of the core, a distribution to 32 taps allotted by
sink count and ten taps for the sinks in the channels, the bank, ring and replica gates beside
their macro pins and fed where their pins meet the registers, and the two product-lane gates sized
``sdlclkp_4`` at their domain's middle. The tree builder builds below the taps, and the stage pads
the early taps. The ECO stage gives each load of a buffered tie net a tie cell of its own and runs
up to five rounds of repair on extracted wires. The clock tree check judges two new targets, and
sign-off judges the clock power and total power as goals.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Release 1.1 (run F7)
     - Release 1.2 (run F9)
     - Target
   * - ``clk`` insertion, min / mean / max
     - 6.654 / 6.865 / 7.117 ns
     - 4.527 / 4.890 / 5.067 ns
     - at most 4.5 ns (open)
   * - ``clk`` skew, macro pins included
     - 0.463 ns
     - 0.540 ns
     - at most 0.35 ns (open)
   * - clock power, total power
     - 20.26 mW, 131.59 mW
     - 20.12 mW, 131.41 mW
     - at most 17 mW (open), at most 131.6 mW
   * - worst setup, ``func``
     - +0.164 ns
     - +0.305 ns
     - closed
   * - worst hold (ff)
     - +0.042 ns
     - +0.036 ns
     - closed

What 1.2 holds
--------------

``make views`` writes the hand-off from ``6_eco`` into build/views/, as the integration notes list
them:

* the GDS, merged with the SRAM macros, its pins labelled on their metal;
* the LEF abstract, with obstructions on met1 to met4 and the supply pins on met5;
* Liberty views in ``func`` at ss, tt and ff and in ``shift`` at ss and ff, each written in a
  session of its own, with the new tree's insertion delay;
* the netlist with supply pins for the top's LVS and without them for simulation;
* SPEF at ss, tt and ff;
* one stand-alone SDC per mode and an interface SDC per mode for the top;
* ``scripts/restricted_library.py``, which derives the restricted library from the installed kit
  and checks netlists and DEFs for banned masters.

What is open
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``clk`` insertion and skew at ss
     - 5.067 ns at most and 0.540 ns, against 4.5 and 0.35 ns
     - on the path to the latest sink the trunk and distribution take 3.40 ns and the tap with
       its tree 1.67 ns, and bank 0's macro pins come 0.19 ns before the earliest register;
       runs C1, C2, F8 and F9 missed both (run record *Clock tree runs*)
   * - Clock power
     - 20.12 mW against 17 mW
     - the leaves and the sink clock pins that they switch take 12.5 mW in every run; the
       0.12 ns aim that keeps the longer tree nets under 0.23 ns costs what the new upper levels
       save (run record *Clock tree runs*)
   * - Global routing overflow
     - 24 gcell edges short at the first global route of the routing stage, 1,835 after its
       repairs
     - crossing wires through the bank-row channels and the engine's local demand in the read
       band, raised by the repair's incremental sessions; the detailed router clears it (0
       violations), and sign-off does not judge it (run record *Congestion runs*)

Release 1.1
-----------

Release 1.1 came from run F7 (``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 06584c5) and was **signed off**: the sign-off command gave SIGNOFF PASS with 29 checks
passed, and its release bars on the same build gave SIGNOFF PASS with 30, ``record`` among them.
It differed from release 1.0 in the ECO stage alone. Its ``clk`` tree, left to the tree builder,
reached 6.654 to 7.117 ns at ss with 0.463 ns of skew and 20.26 mW of clock power, and its worst
setup path kept +0.164 ns.

Release 1.0
-----------

Release 1.0 came from run F5 (commit 638d66b) and was not signed off: the sign-off command gave
SIGNOFF FAIL on ``electrical`` alone, with 10 slew pins over 1.0 ns at ss (worst 1.918 ns at
``load_slew14004/A``), 6 at tt and one capacitance pin at ss, all on repair buffers and diodes of
the last of three hand-made ECO rounds. Its release bars gave 29 checks passed, ``record`` among
them, and ``electrical`` failed as listed in its ``signoff/pending``.

Figures that rest on the SRAMs' typical-only views (the SRAM read paths, the macro power and the IR
drop) are estimates.
