Clock budget: inverter levels below the taps
=============================================

Release 2.0 replaces the ``clkbuf_8`` taps, levels and leaves of release 1.3 with inverters:
``clkinv_8`` taps and levels and ``clkinv_4`` leaves. This record budgets the insertion, the edges
and the clock power of that structure stage by stage before it is built. ``make clock-budget`` runs
``scripts/clock_budget.py`` on the stage list in ``runs/clock_budget.json``, with the kit's Liberty at
ss (input slew 0.15 ns at the port, 5% derate on every stage) for delays and edges and at tt for
energy, and writes ``runs/clock_budget.txt``. It fails on an edge over 0.23 ns, a sink that sees the
falling edge, or a sink later than 4.35 ns (4.5 ns less 0.15 ns of margin) once 0.30 ns of extraction
residue is added, the most that release 1.3's extraction added on its longest nets.

Loads count the Liberty's input pins and 0.21 fF/um of wire, the figure that release 1.3's
extraction gave for clock routes. Wire lengths come from the clock tree stage of the folded
netlist's placement (seed 5, first trial), rounded up.

Sizes
-----

The sizes follow from the Liberty at ss. A ``clkinv_4`` reaches the 0.19 ns aim at about 52 fF and
the 0.23 ns limit at 64 fF, so a leaf takes 10 register clock pins (17 fF) and about 110 um of wire.
A ``clkinv_8`` reaches 0.19 ns at about 100 fF, so a level drives four leaves (41 fF of pins and
200 um of wire, 83 fF) and a tap three levels (61 fF and 160 um, 95 fF). A tap therefore holds at
most 120 registers (``clock_tap_sinks``). A band column stacks as many taps as keep each within
that, and a coarse gate's tree takes the next power of two of taps, which gives the slot gate 16
taps of 111 registers, the peak gate 16 of 90 and each product lane gate 2 of 114.

Two findings changed the structure before it was built:

* A product lane gate that drives its two taps' branch inverters directly sees 46 fF of inverter
  pins and 80 um of wire, and ``sdlclkp_4``'s rising edge reaches 0.29 ns. Every coarse gate now
  drives one ``clkbuf_8`` (3.9 fF of input) beside it, with an inverter after it where its taps need
  the phase turned. A first version drove that inverter directly; the tree stage then split the slow
  inverter, the slot gate drove two of them, and its edge reached 0.238 ns on the final extraction
  (run F15), so the buffer stands in front of every root. The slot gate's edge then takes two
  repeaters fewer.
* Release 1.3's first trunk cell is already a ``clkinv_8`` (run F12's report, level 1), so the
  saving that swapping it would bring is not available. The phase plan instead takes one stage off
  the trunk: the tap, its level and its leaf invert three times, so a tap's input must see the port
  inverted, and the trunk of five inverters (spans of 326 um, 89 fF each) gives that parity with
  the ten distribution stages, where six would need a buffer.

Insertion
---------

The latest sink of each kind, from ``runs/clock_budget.txt``:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Sink (ns)
     - With residue (ns)
     - Margin to 4.5 ns
   * - band tap, farthest column (18 stages)
     - 3.543
     - 3.843
     - 0.657
   * - channel tap, an edge of its own from the column's parent
     - 3.451
     - 3.751
     - 0.749
   * - slot gate's tree, fed from the first trunk cell
     - 3.660
     - 3.960
     - 0.540
   * - product lane gate's tree, fed from level 0
     - 3.831
     - 4.131
     - 0.369
   * - bank macro pin, behind its gate, root and halfway buffer
     - 3.720
     - 4.020
     - 0.480
   * - ring or replica macro pin, its gate fed from a tap
     - 3.567
     - 3.867
     - 0.633

Below the same column the three ``clkbuf_8`` stages of release 1.3 take 1.088 ns and the three
inverters 0.639 ns, 0.449 ns less. The latest path is a product lane gate's tree, with 0.219 ns of
margin under 4.35 ns, so the structure meets the 0.15 ns margin before the balance adds any pad. The
balance brings every branch towards the latest, so the insertion is set by that tree and the pads
that the earliest taps need never raise it.

Skew
----

The skew budget adds three parts at ss:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - ns
   * - the balance's largest step between reachable offsets
     - 0.15
   * - spread inside a tap (leaves of 7 to 10 registers, levels of three or four leaves)
     - 0.10
   * - residue of the extraction after the last balance round
     - 0.05
   * - total, against 0.35
     - 0.30

A ``clkbuf_4`` pad in front of a ``clkinv_8`` tap is a step of about 0.30 ns at ss (0.34 ns into
25 fF, and the ``clkbuf_8`` and ``clkbuf_2`` are no finer), so a balance with pads alone lets taps
land anywhere within 0.30 ns of its bound and the budget would reach 0.45 ns. The balance on the
extraction therefore also feeds a tap one stage earlier, from the input of the inverter above it,
through an inverter of its own (``clkinv_8``, ``clkinv_4`` or ``clkinv_2``, 0.13, 0.165 or 0.235 ns
into a tap's input against 0.15 to 0.20 ns for the skipped stage). That gives offsets of about
-0.07 to +0.08 ns around each count of pads, so the largest gap between reachable offsets is about
0.15 ns. The margin is 0.05 ns, which is why the skew is the harder target.

Clock power
-----------

The budget's model of release 1.3's structure reads 19.28 mW against 15.39 mW from the sign-off
(run F12), because it takes every wire at its full length and every level at the workload's busiest.
The same model reads 17.19 mW for release 2.0's plan. Scaled by the same ratio (0.80) the plan comes
to about 13.7 mW, under the 17 mW goal. The leaves fall from 9.74 to 6.71 mW, the taps and levels
rise from 5.25 to 6.03 mW with the inverters' larger input pins, and the upper levels rise by
0.34 mW with the extra taps' branches.
