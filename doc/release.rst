=============
Release notes
=============

Each release below names the run that it comes from and the commit that rebuilds it. The newest comes
first.

Release 3.1
-----------

Release 3.1 mends the result queue, which could overwrite records while the result stream was held,
and lays the changed netlist out again in both grades. It comes from run F22: ``make signoff
THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit ea46cb5 with an empty build folder,
followed by ``signoff run --release`` on both configurations on the same build. Both grades are
judged on the ECO stage ``6_eco``. Release 3.1 is **signed off** in both grades. The standard grade
gave SIGNOFF PASS (29 checks passed) and SIGNOFF PASS on its release bars (30, the record among
them), and the fast grade gave SIGNOFF PASS (29 checks passed) and SIGNOFF PASS on its release bars
(30, the record among them). Every project check passed at both periods.

What 3.1 changes
~~~~~~~~~~~~~~~~

No record is formed without room in the result queue (*Correlator interface*, section Results). A
pass's reads reserve room for the peak records of the pass's own code, and the peak record of a
window that ended before the block's t0 waits at its pass's start for a free entry. Before, the
reserve counted at most two closes of the running block, so a block whose passes closed three
windows, or a block that began with such a peak record behind a full queue, overwrote queued
records while ``res_tready`` was low. The block sequencer's pass code register took a reset. With
the stream ready, the block count is unchanged. The case ``result_reserve`` joins both sign-off
configurations' extra runs, and the scheduler's unit bench has a case of the same name.

The gating check qualifies the product lane's carry-save words with ``operand_valid``, and its
failing case drops ``operand_valid`` from the lane enable, which only the proof can see
(*Verification plan*, section Gating check).

The interface and the specification were corrected where they disagreed with the RTL: the phase
table (376 + 562 n cycles with two lanes), ``irq`` after ``presetn``, accesses during ``rst_n``
just after ``presetn``, the ECO's clock loop, and a set of timing details of the ping link, the
snapshot, ``SAMPLE_COUNT``, queued blocks and ``BUSY``.

Layout: global placement holds every register at its place in release 3.0's placement (run F21)
and places the logic round it, since free draws of the new netlist did not both route and close
the clock tree (*Correlator specification*, section Floorplan, and the run record *Release 3.1
runs*). The ECO stage's slew repair sizes up a tap's pad instead of parting the tap from its split
copy, and the ECO buffers the test mode net halfway to loads beyond 200 um, since both modes hold
it constant and no timing repair sees it.

What was left as it is
~~~~~~~~~~~~~~~~~~~~~~

- The ``clk`` skew is 0.350 ns at ss against the 0.35 ns target: it passes at the three decimals
  that the check prints, with no margin. The earliest sink is bank 1's ``clk1`` pin (4.032 ns), the
  latest a register of the scheduler's running peaks (4.383 ns). The sign-off command's own
  ``clock_skew_ns``, which no limit judges, reads 0.564 ns.
- The worst clock-network slew is 0.227 ns against 0.23 ns, and hold is +0.050 ns at ff.
- The SRAMs have typical views only, so SRAM paths and the macro power are estimates.
- ``make signoff`` does not run the four-state bench. It passed at 13.0208 ns in ``make test`` and
  at 10.8507 ns by hand on the release's RTL.
- The hand-off views are written once, with the fast grade's period.
- The register guide is release 3.0's placement; a later netlist whose registers move or are renamed
  in large numbers would need a guide of its own or a new sweep of draws.
- Three mutants survive as before, and the reference model's block bounds rest on the old phase sum
  (run record *Release 3.1 runs*).

Release 3.0
-----------

Release 3.0 hands the pulse correlator to chip integration in two speed grades from one layout, the
standard grade at 76.8 MHz and the fast grade at 92.16 MHz. It comes from run F21: ``make signoff
THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit 315200e with an empty build folder,
which builds one database and runs both sign-off configurations and every project check on it,
followed by ``signoff run --release`` on both configurations on the same build. Both grades are
judged on the ECO stage ``6_eco``. Release 3.0 is **signed off** in both grades. The standard grade
(signoff/pulse_correlator.toml) gave SIGNOFF PASS (29 checks passed) and SIGNOFF PASS on its release bars (30, the record among them), and the fast grade
(signoff/pulse_correlator_fast.toml) gave SIGNOFF PASS (29 checks passed) and SIGNOFF PASS on its release bars (30, the record among them).

What 3.0 changes
~~~~~~~~~~~~~~~~

Release 2.2's RTL, model and testbench patches are applied to rtl/, model/ and tb/ exactly (commit
3660a42), and the cases are generated again from the model. ``IRQ_STATUS.ACCESS_ERROR`` and its
enable are ordinary RTL of the register file, with the behaviour of release 2.2, and every spare
cell is unused again. Both sign-off configurations list ``peak_irq``, ``peak_irq_resets``,
``access_error`` and ``access_error_resets`` beside the design description's twelve runs, so the
bench is sixteen runs and ``make test`` keeps the access-error runs.

The same database is signed off at two ``clk`` periods (*Correlator specification*, section Fast
grade (release 3.0)). The standard grade keeps 13.0208 ns, signoff/pulse_correlator.toml and its
goals of 17 mW of clock power and 131.6 mW in all. The fast grade runs at 10.8507 ns, with
signoff/pulse_correlator_fast.toml, its own design description design_fast.json, the ``func`` SDC's
``CLK_PERIOD_NS`` at 10.8507, and goals of 10.8507 ns for ``period_ns``, 20.4 mW of clock power
and 143.5 mW in all. One ``func`` SDC serves both grades. Synthesis and layout run against the fast
grade's constraints, so the standard grade gains about 2.2 ns of setup margin.

The floorplan keeps release 2.1's outline (core 2,167.52 by 1,642.88 um, die 2,178.56 by
1,653.76 um) instead of sizing the core from the netlist, and the starting utilization is held to
47.5 to 48.5% with the spares for both grades. The pins, pin order, macro placement, power grid,
clock structure, scan plan, spare groups and cell list are release 2.1's. Synthesis runs at high
effort over four draws, which brings the folded netlist at 10.8507 ns from 49.15% to 48.49%. The
RTL is then changed at the cause of each class of failing setup endpoints at 10.8507 ns, without a
change of function or of latency at the ports: the product lanes register their operands beside
their multipliers (lane latency 4 instead of 3), the magnitude unit loads its pipeline registers
every cycle, the twiddle multipliers add their six lowest columns in the tree cycle, the snapshot
walk decodes its slot a cycle ahead, the result egress forms its next counts ahead of ``res_tready``,
and registers that no control output reads before they are loaded lose their reset. Synthesis then
derates late delays by 1.20 instead of 1.10, which keeps the gained time instead of spending it on
area. The placement draw is seed 8 of a new sweep, and the ``clk`` tree keeps the structure of
releases 2.0 and 2.1, budgeted again on the new sinks. The ECO stage balances it in release 2.1's
clock rounds: after a first measurement it runs up to five, and stops once no clock pin is over 0.21
ns and the span is within 0.33 ns or shrinks by less than 5 ps, once a round changes nothing, or
after the fifth (*Correlator specification*, section Clock tree). The stage then aims setup 0.6 ns
above the fast grade's period and hold 0.08 ns, and adds one hold round aimed at 0.14 ns.

The patched copy, the metal-only stage, the mask comparison and release 2.2's sign-off
configuration leave the build (*Verification plan*, section Speed grades). Commit a4f1b42 rebuilds
releases 2.1 and 2.2. ``make path-probe``, scripts/path_classes.tcl and ``make draw-sweep`` are
new, and their tables are records for the run records, not checks.

Area ledger
~~~~~~~~~~~

The ledger opens from the starting utilization measured on the folded netlist before any change for
timing (*Design review*, section Review of the fast grade (release 3.0), row Q1). Area was recovered
before cells were added for timing.

.. list-table::
   :header-rows: 1

   * - Step
     - Starting utilization, spares included
   * - Release 2.1 (run F19)
     - 48.40%
   * - Folded RTL at 13.0208 ns, medium effort, one draw
     - 48.62%
   * - Folded RTL at 10.8507 ns, medium effort, one draw
     - 49.15%
   * - Folded RTL at 10.8507 ns, high effort, four draws (the ledger opens)
     - 48.49%
   * - Area recovered
     - -6,316 um2 (lane, magnitude, scheduler, ingress and engine changes), 47.92%
   * - Cells added for timing
     - +3,955 um2 (synthesis derate 1.20 for timing), 48.28%
   * - Release run F21
     - 48.28%
   * - Window
     - 47.5% to 48.5%

Trial gate
~~~~~~~~~~

The gate for a trial netlist is a placed worst slack of at least +0.5 ns at 10.8507 ns, confirmed at
the clock tree stage with propagated clocks (row Q4 of the same review). The release netlist passed it
at placement and missed it by 0.10 ns at the clock tree stage on the chosen draw (seed 6 of the same
netlist read +0.54 ns there, but its ECO stage left 0.79 ns of clock skew). It went on because the
ECO stage's setup aim recovers more than earlier releases lost after the tree.

.. list-table::
   :header-rows: 1

   * - Stage of the release netlist
     - Worst setup at 10.8507 ns, ss
     - Gate
   * - Placement
     - +0.68 ns
     - at least +0.5 ns
   * - Clock tree stage, propagated clocks
     - +0.40 ns (+0.343 ns by ``make path-probe``)
     - at least +0.5 ns
   * - Sign-off, extracted (run F21)
     - +0.555 ns
     - closed

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run F20)
     - Standard grade (run F21)
     - Fast grade (run F21)
     - Target
   * - worst setup, ``func`` ss
     - +0.420 ns at 13.0208 ns; -2.000 ns at 10.8507 ns, measured
     - +2.725 ns
     - +0.555 ns
     - closed
   * - worst hold (ff)
     - +0.033 ns
     - +0.030 ns (ff)
     - +0.030 ns (ff)
     - closed
   * - ``clk`` insertion at ss; skew
     - 3.799 to 4.120 ns; 0.321 ns
     - 4.055 to 4.393 ns; 0.338 ns
     - 4.055 to 4.393 ns; 0.338 ns
     - at most 4.5 ns; at most 0.35 ns
   * - clock power, total power
     - 15.10 mW, 115.19 mW
     - 16.08 mW, 116.89 mW
     - 19.27 mW, 125.67 mW
     - 17 and 131.6 mW; 20.4 and 143.5 mW
   * - four-code block
     - 2,625 cycles
     - 2,625 cycles
     - 2,625 cycles
     - at most 3,600 cycles
   * - starting utilization
     - 48.40%
     - 48.28%
     - 48.28%
     - 47.5% to 48.5%
   * - cells after synthesis
     - 35,389 (35,835 resynthesized with the patches)
     - 36,601 and 464 spares
     - 36,601 and 464 spares
     - about 37,000
   * - scan chains
     - 1,188 flops in 7, 1,187 in 1
     - 1,183 flops in 4, 1,182 in 4
     - 1,183 flops in 4, 1,182 in 4
     - within one flop

Release 2.2's -2.000 ns is the measurement of its final database with the ``func`` SDC at
10.8507 ns on its own extraction, 976 endpoints failing in 51 classes (run record *Release 3.0
runs*). ``make views`` writes the hand-off from ``6_eco`` into build/views/, once for both grades
(*Integration notes*, section Speed grades).

What is open
~~~~~~~~~~~~

Nothing is open: signoff/pending is empty, and both grades passed their release bars. These are
left as they are and written down. The trial gate fell 0.10 ns short at the clock tree stage on the
chosen draw (above). The sign-off command's own ``clock_skew_ns``, which no limit judges, reads 0.531
ns over pins that the clock target check leaves out; that check reads 0.338 ns over the registers,
macro pins and spare registers against 0.35 ns. The worst clock-network pin is at 0.229 ns against
0.23 ns, and hold at ff is +0.030 ns. SRAM paths and the macro power rest on typical-only views. The
hand-off SDC and timing views are written once, with the fast grade's period (*Integration notes*,
section Speed grades).

Release 2.2
-----------

Release 2.2 hands the pulse correlator to chip integration from the metal-only ECO of run F20:
``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit 6fc7981 with an empty
build folder, which built release 2.1 again and then release 2.2 on its final database, followed by
``signoff run --release`` on both configurations on the same build. Release 2.2 is judged on the
stage ``7_metal`` with its own configuration, signoff/pulse_correlator_eco2.toml. It is
**signed off**: the sign-off command gave SIGNOFF PASS (30 checks passed) on release 2.2 and
its release bars SIGNOFF PASS (31 checks passed, the record among them), release 2.1 in the same run
SIGNOFF PASS (29) and on its release bars (30), and every project check passed on both, the mask
comparison and the spare check with its used spares among them. signoff/pending was empty.
Release 3.0 supersedes it, and commit a4f1b42 rebuilds it on release 2.1.

What 2.2 changes
~~~~~~~~~~~~~~~~

``IRQ_STATUS[4]`` ``ACCESS_ERROR`` is set at the ``clk`` edge that performs an APB access that the
register file refuses (a hole, or a replica write to a code that is enabled or used by the running
block), and ``IRQ_ENABLE[4]`` lets it raise ``irq`` (*Correlator specification*, section
Access-error interrupt; *Interface*). A refused access now leaves this one effect. rtl/, model/ and
tb/ stayed release 2.1's, and the change was a set of patches that make applied to a copy, until
release 3.0 took them into the sources.

The layout change is made in the metal masks alone, on 19 of the 29 cells of spare group 2 of the
write band: both registers and seventeen gates, one of them an XOR2 wired as an inverter. The
change script traces the nets that it joins on release 2.1's netlist, decodes words 4 and 5 again
from strong copies of the address bits, since the register file's own word selects are too small to
drive a branch to the group, and prints every net that it cuts and makes (run record *Release 2.2
runs*). The stage routes the 35 changed nets in a scratch session with every other net held as
special wiring and splices their wires into the changed design, so no other net moves. No cell is
added, removed, resized or moved, fill and taps included, and the masks that change are mcon,
met1, via, met2, via2, met3, via3 and met4 (*Integration notes*, section Changes in release 2.2).
The pins, pin order, outline and LEF abstract are release 2.1's, and every timing view changes with
the new extraction.

``make mask-diff`` is new, and ``make test`` shows it fail on drawn layouts with one base-layer,
li1, via4, met5 or power-strap shape changed (*Verification plan*, section Spare cells). The
testbench patch adds the runs ``access_error`` and ``access_error_resets`` (*Verification plan*,
section Access-error interrupt).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run F20)
     - Release 2.2 (run F20)
     - Target
   * - cells added, removed, resized, moved
     - (the frozen start)
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - (the frozen start)
     - 35
     - at most 35
   * - worst setup, ``func`` ss
     - +0.420 ns
     - +0.420 ns
     - closed
   * - worst hold (ff)
     - +0.033 ns
     - +0.033 ns
     - closed
   * - ``clk`` insertion at ss, max; skew
     - 4.118 ns; 0.318 ns
     - 4.120 ns; 0.321 ns
     - at most 4.5 ns; at most 0.35 ns
   * - clock-network slew, worst
     - 0.220 ns
     - 0.221 ns
     - at most 0.23 ns
   * - clock power, total power
     - 15.10 mW, 115.19 mW
     - 15.10 mW, 115.19 mW
     - at most 17 mW, at most 131.6 mW
   * - used spares
     - none
     - 19 of 464 (group 2 of the write band)
     - from the one or two groups nearest the register file

Release 2.1's own figures in F20 equal F19's, since its final DEF is byte for byte F19's.

What 2.2 rests on
~~~~~~~~~~~~~~~~~

For release 2.2 the sign-off command ran every check with its own configuration, the frozen check
against release 2.1's final database among them (base layers, placement, pins, pin order and
outline). The project's checks ran on its database: the cell list, hold share, floorplan, scan shift
through all eight chains, the four-state reset check and bench of the patched copy, clock slew,
inversions and targets on its hand-off views, the gating check, the spare check with the used spares
listed, and the mask comparison. Nothing was open. The figures rest on the following:

* SRAM paths and the macro power come from the SRAMs' typical-only views, so they are estimates.
* Release 2.1's clock nets keep their wires in release 2.2, but the new wires beside some of them
  add coupling, so the clock slew (9 ps of margin) and skew (29 ps) moved by 1 to 3 ps.
* The worst hold path (+0.033 ns at ff) runs from a spare register's chain output into the next
  register's scan input.
* The bench's coverage and mutants are judged on the patched RTL. The gate simulation and both
  equivalence checks judge the spare-cell netlist.
* The one-lane bench runs on release 2.1's RTL only.
* The sign-off's unjudged ``clock_skew_ns`` figure reads 0.401 ns, a different measure from the
  target's.
* Three mutants survive as in release 2.1. The verification plan shows that none of them is visible
  at the ports.

``make signoff`` took 83 minutes on four threads in run F20 (release 2.1, then release 2.2), and the
release bars another 23 and 24. The thread count is kept at four so that runs repeat: run F17
rebuilt run F14's commit with every figure equal, run F19 repeated run SP6's clock rounds exactly,
and run F20 rebuilt release 2.1's final DEF byte for byte. Release 3.0 retires the metal-only stage,
and commit a4f1b42 rebuilds releases 2.1 and 2.2.

Release 2.1
-----------

Release 2.1 hands the pulse correlator to chip integration from the layout of run F19: ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit c0017dd with an empty build
folder, then ``signoff run signoff/pulse_correlator.toml --release`` on the same build, both judged
on the ECO stage ``6_eco``. It is release 2.0 with spare cells in the base layers, ready for a change
in the metal masks alone. It is **signed off**: the sign-off command gave SIGNOFF PASS (29 checks
passed), its release bars SIGNOFF PASS (30 checks passed, the record among them), and every project check passed, the ``clk`` targets and
the new spare check among them. Commit c0017dd rebuilds release 2.1 alone, and commit a4f1b42
rebuilds it with release 2.2.

What 2.1 changes
~~~~~~~~~~~~~~~~

The placement stage creates sixteen spare groups of 29 cells after global placement, eight in each
logic band, one in each eighth of its length and alternately in its lower and upper half: two
``sdfrtp_1`` registers, gates, two ``inv_2`` and two ``buf_4``, two ``conb_1`` tie cells and two
``diode_2``, 464 cells and 3,283 um2 in all (*Correlator specification*, section Spare cells). The
ties are set pin by pin. Gate inputs are low and gate outputs open; a spare register's ``D`` is low
and ``RESET_B`` high on its group's tie cell, its ``CLK`` on the free-running ``clk`` tree and its
``SCE`` and ``SCD`` on the scan-enable net and its chain. Gates, diodes, tie cells and tie nets are
don't-touch; the registers are held only while a repair runs. The ECO stage's local tie repair
leaves the spare tie cells alone, and every stage's log counts the spares and their ties.

rtl/ and tb/ are release 2.0's, and synthesis still gives 35,389 cells. The outline, pins, pin
order, macro placement, power grid, constraints, clock gates, clock structure and cell list are
release 2.0's, and so is the placement draw (seed 6). The 32 spare registers are ordinary sinks of
the clock and members of the chains, which now hold 1,188 registers in seven chains and 1,187 in the
eighth. The ECO stage's clock rounds run up to five times and stop at a span of 0.33 ns, a feed one
stage earlier is offered only for a single load, and held clock cells that a round resizes are
legalized with the new ones (run record *Release 2.1 runs*).

``make spare-check`` is new (*Verification plan*, section Spare cells). It fails on a group out of
its region, a pin not tied as the rules say, a connected gate output, a missing don't-touch mark or
a banned master, for every spare that the used list (eco/spares_used.txt, empty) does not name.
``make test-spare-check`` shows it fail on a copy of the placed database with one spare gate input
untied and on one with a spare register's ``SCE`` tied, and ``make signoff`` runs it on the final
stage. The floorplan check counts the spares in the starting utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run F18)
     - Release 2.1 (run F19)
     - Target
   * - ``clk`` insertion at ss, min / mean / max
     - 3.760 / 3.967 / 4.087 ns
     - 3.799 / 3.986 / 4.118 ns
     - at most 4.5 ns
   * - ``clk`` skew at ss, macro pins and spare registers included
     - 0.327 ns
     - 0.318 ns
     - at most 0.35 ns
   * - clock power, total power
     - 15.00 mW, 114.87 mW
     - 15.10 mW, 115.19 mW
     - at most 17 mW, at most 131.6 mW
   * - worst setup, ``func``
     - +0.245 ns
     - +0.420 ns
     - closed
   * - worst hold (ff)
     - +0.047 ns
     - +0.033 ns
     - closed
   * - starting utilization
     - 48.10%
     - 48.40%, spares included
     - 48% within half a point
   * - scan chains
     - 1,184 flops in 7, 1,183 in 1
     - 1,188 flops in 7, 1,187 in 1
     - within one flop

``make views`` writes the hand-off from ``6_eco`` into build/views/. The outline, pins and grid are
release 2.0's, and every view changes with the new layout. The integration notes say where the
spares lie and what a metal-only change may touch (*Integration notes*, section Spare cells).

``signoff/pending`` is empty, and nothing is open for release 2.1. The metal-only change of release
2.2 is planned on release 2.1's routed database and is not made yet.

Release 2.0
-----------

Release 2.0 handed the pulse correlator to chip integration from the layout of run F18: ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit b8b7fbf with an empty build
folder, then ``signoff run signoff/pulse_correlator.toml --release`` on the same build, both judged
on the ECO stage ``6_eco``. It was the next full implementation after release 1.4, which was an ECO
on release 1.3's layout. It was **signed off**: the sign-off command gave SIGNOFF PASS (29 checks
passed), its release bars SIGNOFF PASS (30 checks passed, the record among them), and every project check passed, the ``clk`` insertion and skew
targets among them, which no release before met. Release 1.1 (run F7) was the last release signed
off before it. Release 2.1 supersedes it, and commit b8b7fbf rebuilds it.

What 2.0 changes
~~~~~~~~~~~~~~~~

rtl/ and tb/ take release 1.4's window peak patches exactly (commit af6c141), so
``IRQ_STATUS.WINDOW_PEAK`` (bit 3) and ``IRQ_ENABLE[3]`` are in the RTL (*Correlator interface*,
section Register map). The two window peak runs stand in the sign-off configuration under
``extra_bench``, and ``make bench-four-state``, ``make bench-one-lane`` and ``make gating-check``
run all fourteen runs. Release 1.4's ECO stage, its sign-off configuration and its patched-copy
targets are retired from make, ``make test`` and CI. The pins, pin order, outline, macro placement,
power grid, constraints, clock gates, scan plan and cell list are release 1.3's.

The folded netlist synthesizes to 35,389 cells (9,471 registers), 72 more than release 1.3's, so its
placement is a new draw. Seeds 1 to 10 were swept (runs PS1 to PS10, run record *Release 2.0 runs*),
and seed 6, with the fewest gcell edges short at the first global route of the four best draws, is
the release's draw.

The ``clk`` tree is rebuilt from the taps down with inverters: ``clkinv_8`` taps of at most 120
registers and ``clkinv_8`` levels of four leaves, with ``clkinv_4`` leaves of at most 10 registers.
Every trunk cell is an inverter, and the trunk takes five or six for the phase at the taps. Each
coarse gate drives one ``clkbuf_8`` and a tree of the next power of two of taps, each channel tap has
an edge of its own, and each bank gate reaches its macro pins through a ``clkbuf_8`` root and a
pair of ``clkinv_8`` for each pin. Every ``clk`` net is held from the repairs once built. The ECO
stage balances the tree on its own extraction in at most three rounds before setup and hold are
repaired: it holds back early levels and leaves inside each tap by smaller cells, moves taps and
macro gates by whole ``clkbuf_8`` pads and by smaller outer pads, and feeds a few taps one stage
earlier through an inverter (*Correlator specification*, section Clock tree). The structure was
budgeted before it was built (run record *Clock budget*): its latest sink comes to 4.131 ns at ss
with the extraction residue, and its skew to 0.30 ns.

Two checks are new (*Verification plan*, section Clock structure checks). ``make
clock-inversion-check`` fails on any clock pin at an odd count of inversions from its port, and
``make signoff`` runs it on the final stage and never counts it as open. ``make clock-budget`` runs
the budget in ``make test``.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Release 1.3 (run F12)
     - Release 1.4 (run F13)
     - Release 2.0 (run F18)
     - Target
   * - ``clk`` insertion, min / mean / max
     - 4.106 / 4.428 / 4.894 ns
     - 4.106 / 4.429 / 4.894 ns
     - 3.760 / 3.967 / 4.087 ns
     - at most 4.5 ns
   * - ``clk`` skew, macro pins included
     - 0.788 ns
     - 0.788 ns
     - 0.327 ns
     - at most 0.35 ns
   * - clock power, total power
     - 15.39 mW, 115.32 mW
     - 15.39 mW, 115.34 mW
     - 15.00 mW, 114.87 mW
     - at most 17 mW, at most 131.6 mW
   * - worst setup, ``func``
     - +0.265 ns
     - +0.263 ns
     - +0.245 ns
     - closed
   * - worst hold (ff)
     - +0.038 ns
     - +0.038 ns
     - +0.047 ns
     - closed
   * - scan chains
     - 1,184 flops in 4, 1,183 in 4
     - 1,184 flops in 7, 1,183 in 1
     - 1,184 flops in 7, 1,183 in 1
     - within one flop

``make views`` writes the hand-off from ``6_eco`` into build/views/, as for release 1.3
(*Integration notes*, section Views). The outline and pins are release 1.3's, and every view
changes with the new layout.

``signoff/pending`` was empty: the clock target check's row, open since the targets came with release
1.2, left it with run F18. Nothing was open. The run record *Release 2.0 runs* gives the seed sweep,
the trials I1 to I10, the clean runs F14 to F17 (F14 and F17 of one commit, with equal figures) and
run F18's clock rounds, stage delays, clock power by level, macro pins and worst paths.

Release 1.4
-----------

Release 1.4 handed the pulse correlator to chip integration from the layout of run F13: ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit 61e1d7d with an empty build
folder. The run rebuilt release 1.3's routed database (``6_eco``, equal to run F12's), signed it off,
made release 1.4 from it by the window peak ECO (``eco1``) and signed that off with
``signoff/pulse_correlator_eco1.toml``. It was **not signed off**: the sign-off command gave SIGNOFF
PASS for both databases (29 checks for release 1.3, 30 for the ECO), and its release bars on the
same build gave SIGNOFF PASS for both (30 and 31 checks, the record among them), but the project's
clock target check failed on release 1.3's ``clk`` insertion and skew targets on both databases,
which stood open in ``signoff/pending``. Every other project check passed on both. Release 2.0
supersedes it. Its ECO stage and sign-off configuration are retired from make, and commit 79ac24c
rebuilds it: that commit's ``make signoff`` rebuilds release 1.3 and runs the ECO on it.

What 1.4 changes
~~~~~~~~~~~~~~~~

``IRQ_STATUS[3]`` (``WINDOW_PEAK``) is set when a window peak record is transferred on the result
stream, and ``IRQ_ENABLE[3]`` enables it onto ``irq`` (*Correlator interface*, section Register
map). No port, pin, clock, constraint or register address changes. The RTL and testbench changes
were patches in eco/patch, applied to a copy of release 1.3's sources; the copy was synthesized with
the same script and library and proved equal to its RTL. The ECO stage built the change as a
difference on release 1.3's routed netlist: three scan flops, seven gates and four repeaters on
``peak_sent``, and one hold buffer, each flop on a free-running ``clk`` leaf and in one of the
chains that held 1,183 flops (run record *Window peak ECO*). It added 15 logic cells and rerouted 108
nets against bounds of 27 and 165 set beforehand, and moved, removed and resized no cell.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Release 1.3 (rebuilt in run F13)
     - Release 1.4 (run F13)
     - Target
   * - ``clk`` insertion, min / mean / max
     - 4.106 / 4.428 / 4.894 ns
     - 4.106 / 4.429 / 4.894 ns
     - at most 4.5 ns (open); at most 10 ps over release 1.3
   * - ``clk`` skew, macro pins included
     - 0.788 ns
     - 0.788 ns
     - at most 0.35 ns (open); at most 10 ps over release 1.3
   * - clock power, total power
     - 15.39 mW, 115.32 mW
     - 15.39 mW, 115.34 mW
     - at most 17 mW, at most 131.6 mW
   * - worst setup, ``func``
     - +0.265 ns
     - +0.263 ns
     - closed
   * - worst hold (ff)
     - +0.038 ns
     - +0.038 ns
     - closed
   * - scan chains
     - 1,184 flops in 4, 1,183 in 4
     - 1,184 flops in 7, 1,183 in 1
     - within one flop

The hand-off views of release 1.4 were written from the ECO's database by ``make eco-views``
(*Integration notes*, section Changes in release 1.4). The abstract was unchanged.

Release 1.3
-----------

Release 1.3 hands the pulse correlator to chip integration from the layout of run F12: ``make
signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit e7d2ffd with an empty build
folder, judged on the ECO stage ``6_eco``. It is **not signed off**: the sign-off command gave
SIGNOFF PASS with 29 checks passed, and its release bars (``signoff run signoff/pulse_correlator.toml --release``) on the same build gave
SIGNOFF PASS with 30 checks passed, ``record`` among them, but the project's clock target check
fails on its ``clk`` insertion and skew targets, which stand open in ``signoff/pending``. Every other
project check passed, the clock slew check at every pin, corner and mode among them. Release 1.1
(run F7) stays the last release signed off.

What 1.3 changes
~~~~~~~~~~~~~~~~

The RTL gains two clock gates with their enables, chosen from a measurement of every candidate
register group on the workload for clock power (run record *Clock power*): the ping slot storage
(1,776 registers, enable ``accept``) and the running peaks (1,440 registers, enable ``running``).
Ports, registers, latencies, the outline, the pins, the macro placement and the constraints are
those of release 1.2. A gating check, in ``make test`` and ``make signoff``, holds every gate's
enable to every load of its registers in simulation and by proof.

Global placement starts from seed 5, since the gated netlist's default draw left the channel
between banks 0 and 1 unroutable (run record *Clock gating runs*). The clock tree stage builds the
whole ``clk`` tree by script: the trunk, a distribution to sixteen columns a band with a branch
driver at every node and a repeater into every column, taps of about 130 registers with exactly two
levels below each, and a tree of its own below each coarse gate, fed by measured arrival. The ECO
stage copies or buffers the clock drivers still over 0.21 ns on the extraction, in up to three
routed rounds. The clock tree check is split into a slew check, which ``make signoff`` never counts
as open, and a target check.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Release 1.2 (run F9)
     - Release 1.3 (run F12)
     - Target
   * - ``clk`` insertion, min / mean / max
     - 4.527 / 4.890 / 5.067 ns
     - 4.106 / 4.428 / 4.894 ns
     - at most 4.5 ns (open)
   * - ``clk`` skew, macro pins included
     - 0.540 ns
     - 0.788 ns
     - at most 0.35 ns (open)
   * - clock power, total power
     - 20.12 mW, 131.41 mW
     - 15.39 mW, 115.32 mW
     - at most 17 mW, at most 131.6 mW
   * - worst setup, ``func``
     - +0.305 ns
     - +0.265 ns
     - closed
   * - worst hold (ff)
     - +0.036 ns
     - +0.038 ns
     - closed

What 1.3 holds
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``clk`` insertion and skew at ss
     - 4.894 ns at most and 0.788 ns, against 4.5 and 0.35 ns
     - the structure reads 3.6 to 4.3 ns at the clock tree stage, but the extraction adds 0.3 to
       0.5 ns, most on the longest nets, and the ECO's repairs of the long channel-tap and bank-pin
       nets delay some sinks; runs T4 to T10, F11 and F12 missed both (run record *Clock gating
       runs*)
   * - Global routing overflow
     - 20 gcell edges short at the first global route of the routing stage, 141 after its
       repairs and 268 in the ECO
     - crossing wires through the bank-row channels; the detailed router clears it (0
       violations), and sign-off does not judge it (run record *Congestion runs*)

Release 1.2
-----------

Release 1.2 came from run F9 (``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of
commit bb4d5a3) and was **not signed off**: the sign-off command gave SIGNOFF OPEN with the clock
power goal open at 20.12 mW, and its release bars gave SIGNOFF FAIL on that goal. It rebuilt the
upper levels of the ``clk`` tree by script, with the tree builder below 42 taps, and reached 4.527
to 5.067 ns at ss with 0.540 ns of skew, against release 1.1's 6.654 to 7.117 ns. Its worst setup
path kept +0.305 ns.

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
