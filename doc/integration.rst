Integration notes
=================

The correlator is one flat hardened block, ``pulse_correlator``, of 2,178.56
by 1,653.76 um with ten SRAM macros inside. You place it as a macro and time it
at the SoC top from its Liberty views, or flat from its netlist and
parasitics. ``make views`` writes every view into build/views/ from the layout
stage that ``make signoff`` judges, which is the ECO stage (``6_eco``). No view
needs the sign-off command or the block's build folder.

From release 3.0 on, one die serves two speed grades, the standard grade at
76.8 MHz and the fast grade at 92.16 MHz (section *Speed grades*). Release 3.0
comes from run F21 (``make signoff`` on commit 315200e), which builds
one database and signs it off in both grades (*Release notes*, section Release
3.0). It is a new implementation of the RTL that holds release 2.2's
access-error interrupt, with the pins, pin order, outline, power grid and
clock structure of release 2.1. A figure below that names an earlier run is
that release's, kept for comparison. Release 3.0's figures are in *Release
notes*, section Release 3.0.

Speed grades
------------

The two grades are the same die with the same views. They differ only in the
``clk`` period that the SoC applies and in the constraints that the block was
signed off with.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Standard grade
     - Fast grade
   * - ``clk``
     - 76.8 MHz (13.0208 ns), 200 kS/s front end
     - 92.16 MHz (10.8507 ns), 240 kS/s front end
   * - ``pclk``, scan shift
     - 25 MHz, 20 MHz
     - 25 MHz, 20 MHz
   * - ``func`` constraints
     - pulse_correlator_func.sdc with ``CLK_PERIOD_NS`` at its default,
       13.0208
     - the same file with ``CLK_PERIOD_NS`` set to 10.8507
   * - ``shift`` constraints
     - pulse_correlator_shift.sdc
     - the same file
   * - Port budgets
     - *Correlator specification*, section Timing targets
     - the same budgets in ns
   * - Clock power, total power on the workload
     - 16.08 mW, 116.89 mW
     - 19.27 mW, 125.67 mW

In the block's ``func`` SDC the ``clk`` period, the maximum delay of ``rst_n``
and the maximum delays of both crossings between ``clk`` and ``pclk`` follow
``CLK_PERIOD_NS``. Set it as a Tcl variable before you read the file, or in the
environment. The port budgets do not scale with the clock, because the wires
between the block and its neighbours do not get faster. At the fast clock the
ping input leaves 3.95 ns and the results 4.55 ns for the wires
(*Correlator specification*, section Fast grade (release 3.0)).

The timing views are written once per corner and serve both grades, since the
clock period is the SoC's own constraint. The stand-alone and interface SDCs in
build/views/ stand alone with the period written out as a number, at the
10.8507 ns that the layout was built against. For the standard grade, set the
``clk`` period of your top to 13.0208 ns, or time the block with its own
``func`` SDC at the default.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Content
     - Use
   * - ``pulse_correlator.gds``
     - layout with the cells and SRAM macros merged in, every pin drawn and
       labelled on its metal
     - GDS merge, DRC and LVS of the SoC
   * - ``pulse_correlator.lef``
     - outline, pins with antenna data, obstructions on met1 to met4, supply
       pins on met5
     - placement and routing of the top
   * - ``pulse_correlator_pg.v``
     - netlist with ``vccd1``, ``vssd1`` and every cell's supply pins
     - LVS of the top
   * - ``pulse_correlator.v``
     - netlist without supply pins
     - gate-level simulation with the kit's cell and SRAM models, and flat timing
   * - ``pulse_correlator_func_ss_100C_1v60.lib``, ``_tt_025C_1v80``,
       ``_ff_n40C_1v95``
     - timing model of the functional mode at each corner
     - timing of the top in its functional mode
   * - ``pulse_correlator_shift_ss_100C_1v60.lib``, ``_ff_n40C_1v95``
     - timing model of scan shift at the corners that bound it
     - timing of the top in scan shift
   * - ``pulse_correlator_ss_100C_1v60.spef``, ``_tt_025C_1v80``,
       ``_ff_n40C_1v95``
     - parasitics from the kit's max, nominal and min extraction rules
     - flat timing, with ``read_spef -path`` on the block's instance
   * - ``pulse_correlator_func.sdc``, ``pulse_correlator_shift.sdc``
     - the block's own constraints of each mode, with the reference register
       of each clock written out
     - timing the block alone, or flat inside the top
   * - ``pulse_correlator_func_interface.sdc``,
       ``pulse_correlator_shift_interface.sdc``
     - clocks and port budgets, naming the block's ports alone
     - budgets of the top's and the neighbours' paths to the block

Each Liberty view is written in a session of its own, from constraints without
the boundary's driving cells, so you time your own drivers into the block's
pins. Both SDC sets stand alone: they source no script and name no file.
``make check-views`` compares the views before they are handed off. The pins
of the LEF, the Liberty views and both netlists must agree by name and
direction, every LEF pin must lie on the edge and layer given below, the LEF
outline must equal the die, every GDS pin must be labelled on its metal, and
every data port must have an arc or a check in each Liberty view. Each SDC is
also read on its own in OpenSTA.

Placement at the top
--------------------

Place the block so that its west edge faces the front-end decimator and the
transmit sequencer, its east edge the bottom-detection block, and its south
edge the APB fabric. The pins lie in one group on each edge, and the block's
core stands 5.5 um inside the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span from the block's origin
   * - west
     - ``clk``, ``rst_n``, samples, ping events, ``test_mode``,
       ``scan_en``, ``scan_in``
     - met3
     - y = 427.4 to 642.3 um
   * - east
     - depth predictions, results, ``scan_out``
     - met3
     - y = 427.4 to 642.3 um
   * - south
     - ``pclk``, ``presetn``, APB
     - met2
     - x = 693.9 to 748.2 um

Leave a routing channel of at most 100 um between the block and each
neighbour, with the neighbour's pins facing the group. Every output was closed
for the load of 150 um of wire to its first receiver, as *Output load* under
*Timing targets* in the specification derives (42 fF on the west and east
edges, 37 fF on the south edge). Where a wire must run further, such as
``tx_ready`` on its way to the transmit sequencer, put a repeater within that
length of the pin. Beyond about 180 um the block's ``sky130_fd_sc_hd__buf_1``
output buffers break the 1.0 ns slew limit at ss.

Route no net of the top over the block. The abstract blocks met1 to met4 over
the whole outline and leaves met5 open only so that your supply straps can
join the block's.

Power
-----

The supply pins ``vccd1`` and ``vssd1`` are 60 horizontal met5 straps each,
1.6 um wide, running from x = 5.52 um to x = 2,173.04 um. Each net repeats
every 27.2 um: ``vssd1`` straps are centred at y = 19.04 + 27.2 k um and
``vccd1`` straps at y = 32.64 + 27.2 k um, for k = 0 to 59. The SRAM macros
are connected to the same nets inside the block.

Join every strap at both its west and its east end with the top's met5, for
example with the top's own straps on the block's tracks, continued over the
block or stopped at its edges. The block's drop was judged fed at exactly
those points. Run F18 read 0.25% (4.45 mV) on the worst rail, at 114.87 mW for
the whole block, of which the macros draw 74.62 mW. The drop limit is 3% for
each rail, and the block's and the top's drops add, so the top's grid up to
the strap ends may drop at most 3% less the block's 0.25%. The power and the
drop rest on the SRAMs' typical-only views and on 8 mW for each 512x32 macro
and 6 mW for each 256x32 macro, so both are estimates. In release 3.0 run
F21 read 0.24% at the standard grade's power and
0.27% at the fast grade's. The fast grade's macros draw about 1.2
times those per-macro figures, which the drop check does not count.

Clocks
------

Drive ``clk`` at 76.8 MHz in the standard grade or 92.16 MHz in the fast
grade, and ``pclk`` at 25 MHz, from unrelated sources in use, and both at
20 MHz from one source in scan shift. The block builds its own
trees. ``clk`` runs from its pin on the west edge through a trunk of inverters
to the middle of the core, then through a distribution to 57 taps of at most
120 registers, with two inverting levels below each tap, and through the clock
gates of the ping slots, the running peaks and the two product lanes to 36 taps
of their own (the specification's *Clock tree* section). Every register and
macro clock pin takes the rising edge of ``clk``. The table gives the
insertion delay from each clock pin to the block's registers and macro clock
pins, and the skew between them, as ``make clock-slew-check`` measured them on
the ``6_eco`` stage of run F18 (commit b8b7fbf), release 2.0's release run.
Release 3.0 keeps the structure and reads 4.055 to 4.393 ns of insertion and
0.338 ns of skew at ss in run F21, in both grades, since the tree does
not depend on the period.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, min / mean / max
     - ``clk`` skew
     - ``pclk`` insertion, min / mean / max
     - ``pclk`` skew
   * - ss_100C_1v60
     - 3.760 / 3.967 / 4.087 ns
     - 0.327 ns
     - 1.302 / 1.348 / 1.372 ns
     - 0.070 ns
   * - tt_025C_1v80
     - 2.069 / 2.191 / 2.262 ns
     - 0.193 ns
     - 0.701 / 0.731 / 0.745 ns
     - 0.044 ns
   * - ff_n40C_1v95
     - 1.367 / 1.463 / 1.515 ns
     - 0.148 ns
     - 0.462 / 0.485 / 0.494 ns
     - 0.033 ns

Release 1.3 read 4.106 / 4.428 / 4.894 ns and 0.788 ns of ``clk`` skew at ss
(run F12). Every port budget counts from the mean clock arrival at the block's
registers, and the sign-off's port skew figure reads 0.140 ns (run F18).
You must therefore clock the block's clock pins early by the mean insertion
delay, so that the block's registers are clocked together with the top's own.
The Liberty views give the insertion delay as the clock tree path of ``clk``
and ``pclk``, which a clock tree builder can balance against (in OpenROAD,
``clock_tree_synthesis -insertion_delay``). Against the block's targets of
4.5 ns insertion and 0.35 ns skew at ss, release 2.0 reads 4.087 ns and 0.327 ns, as the release
note says. The table and the views come from the flow's own extraction.
Sign-off, on its own extraction, read the mean ``clk`` arrival at the port
registers as 3.733 ns at ss (run F18), 0.234 ns below the table's mean, which
also counts the macro clock pins. Cover that difference in the top's clock
uncertainty.

The block gates the clocks of its idle registers itself, so its clock power
follows its activity: on the workload it takes 15.00 mW of clock power out of
114.87 mW in all. With no block in flight the ping slots, the running peaks and
the product lanes stop, and the rest of the tree runs on.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low, asserted asynchronously and released through a two-flop
synchronizer in the block. Hold each one low for at least 160 ns with both
clocks running, alone or together and in any order.

While the ``clk`` domain is in reset, ``smp_tready``, ``tx_ready``,
``dp_ready`` and ``res_tvalid`` are low, and every APB access ends with
``pslverr``. After ``rst_n`` the replica memory is undefined and every code is
disabled. Reload each code's replica and read ``SAMPLE_COUNT`` to realign the
transmit sequencer before you set any bit of ``CODE_ENABLE``. A ``presetn``
pulse alone clears only the APB side of the bridge.

Port timing
-----------

The budgets of each interface are listed under *Timing targets* in the
specification, for both directions, with 0 ns as the minimum. Every data and
valid input goes straight to a register at its pin, and every output comes
from a register, except the enable that ``res_tready`` drives through one
gate. The interface SDCs hold the same budgets against virtual clocks that
stand for the clock at the block's registers, with the driving cells and
loads that the block was closed with. You can give them to the neighbours as
their side of each link.

The resets carry no budget at the top. ``rst_n`` and ``presetn`` only need to
meet the minimum length above.

Test
----

Tie ``test_mode`` and ``scan_en`` low in use. In scan shift, hold both high and
drive ``clk`` and ``pclk`` from one 50 ns source. ``scan_in`` and ``scan_en``
may change up to 10 ns after the clock edge, and ``scan_out`` is valid 10 ns
before the next edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - From, to
     - Order
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - the ``pclk`` flops, the lockup latch ``scan_lockup_0``
       (``sky130_fd_sc_hd__dlxtn_1``) and then ``clk`` flops
   * - 1 to 7
     - ``scan_in[k]`` to ``scan_out[k]``
     - ``clk`` flops

The chains hold all 9,471 registers, 134 of them on ``pclk``. The scan plan
keeps their lengths equal within one flop, which for 9,471 registers means
seven chains of 1,184 flops and one of 1,183. Placement stitches them afresh,
so take the length and order of each chain from the netlist of the release
that you integrate. In release 3.0 four chains hold 1,183 flops and four hold 1,182, 9,460 in all. The lockup latch is open while ``pclk`` is
low, so it holds the last ``pclk`` flop's bit for half a period and the shift
crosses into ``clk`` without a hold race. ``make scan-check`` shifts patterns
through every chain of the ``6_eco`` stage (run F18: every chain shifts, 128 or 129 bits compared in each, no mismatch).

The chains leave untested:

* the SRAM macros, which are deselected while ``scan_en`` is high
* the two reset synchronizers, which ``test_mode`` bypasses
* the paths at speed, because shift runs at 20 MHz

The project checks shifting only. It delivers no test patterns and no fault
coverage, so the SoC's own test flow must supply both and test the macros.

Cell list
---------

``scripts/restricted_library.py`` needs Python 3 alone, so you can copy it
and run it on the SoC's own files. ``build`` writes the restricted library
from the installed kit:

.. code-block:: text

   python3 restricted_library.py build --pdk-root $PDK_ROOT --pdk sky130A --out lib

It only removes cells. Every cell that it keeps is the kit's own text, and
nothing is added or changed. It prints each file's count, such as
``sky130_fd_sc_hd__ss_100C_1v60.lib: 343 cells kept, 85 removed``, and writes
``banned_cells.txt`` with the banned patterns for your synthesis and repair
steps. It stops with exit code 1 if a Liberty file holds no banned cell,
because the kit is then not the one expected, or if a file ends inside a cell.

``check`` looks for banned masters in any number of Verilog netlists and DEF
files, gzipped or not:

.. code-block:: text

   python3 restricted_library.py check soc.v soc_route.def

For each banned instance it prints ``banned master MASTER at instance NAME``,
and for each file a summary, such as ``pulse_correlator.v: 35389 cells, 0
banned: PASS`` for the block's netlist. It exits with 1 if a file holds a banned master, is missing, or holds
no ``sky130_fd_sc_hd__`` instance. A hardened block is a single instance in the
top's netlist, so check the block's own netlist too. In this repository
``make check-cells`` runs the check on every stage, and ``make
test-cell-check`` shows it rejecting a netlist and a DEF with one banned
master.

Spare cells
-----------

From release 2.1 on, the block's base layers hold 464 spare cells, so that a
later change of function can be made in the metal masks alone. Release 2.1
changes no RTL, and its ports, pins, outline, macros and power grid are those
of release 2.0. Place it as release 2.0 and replace every view. Release 3.0
keeps the same groups at the same planned points and leaves every spare
unused, so its spares are tied as in release 2.1.

The spares stand in sixteen groups of 29 cells: two scan registers
(``sdfrtp_1``), nineteen logic gates, two inverters, two ``buf_4`` buffers,
two tie cells and two antenna diodes. Eight groups lie in the write band
(y = 421.98 to 647.74 um) and eight in the read band (y = 1,045.24 to
1,231.78 um), one in each eighth of the core's width and alternately in the
lower and upper half of the band, so that every cell of a band has a group
within about 140 um. *Correlator specification*, section *Spare cells*, lists
every group's planned point and region and gives the tie rules. Every spare is
named ``spare_<band>_<group>_<kind>_<letter>`` (for example
``spare_write_3_nand2_c``).

The spare gates' inputs are tied low and their outputs are open. The spare
registers are ordinary sinks of the free-running ``clk`` tree and are in the
scan chains, so in release 2.1 the chains hold 9,503 registers, seven chains of
1,188 and one of 1,187. Take the length and order of each chain from release
2.1's netlist. An unused spare register loads 0 on every ``clk`` edge outside
scan shift.

Metal-only change
~~~~~~~~~~~~~~~~~

A metal-only release changes the function by rewiring spares and cutting
their ties, as release 2.2 does (section *Changes in release 2.2*). It changes
only the layers that the table allows.

.. list-table::
   :header-rows: 1

   * - Layer or item
     - In a metal-only change
   * - ``mcon`` contacts from ``li1`` to ``met1``
     - may change
   * - ``met1`` to ``met4`` signal wiring and the vias between them
     - may change
   * - every cell and its place, the spares included
     - stays
   * - fill and taps
     - stay
   * - the ``met4`` and ``met5`` power grid
     - stays
   * - the pins and the outline
     - stay

Because the pins, the outline and the supply straps stay, a metal-only release
needs no change to the block's placement or power connection at the top.
Replace every view of such a release, as for release 1.4.

Changes in release 3.0
----------------------

Release 3.0 is a new implementation of the block from RTL that holds release
2.2's access-error interrupt, signed off at two clock periods on one layout
(section *Speed grades*). For the SoC it changes the following:

* The pins, pin order and outline are release 2.2's. The LEF abstract is
  regenerated from the new layout with the same pins.
* The Liberty views, both netlists, the SPEF and the GDS change with the new
  layout. Reload every view before you time the top in either grade.
* The timing views are written once per corner and serve both grades.
* The scan chains are stitched afresh. Take their length and order from
  release 3.0's netlist.
* ``IRQ_STATUS.ACCESS_ERROR`` (bit 4) and ``IRQ_ENABLE[4]`` are in the RTL of
  the register file instead of in rewired spare cells. Their behaviour, the
  register map and the software view are exactly those of release 2.2
  (section *Changes in release 2.2*), and a driver for release 2.2 runs
  unchanged.
* Every spare cell is unused again, as in release 2.1.

The power grid, the supply pins and their feed points, the clock structure
and the resets do not change. The fast grade's ``clk`` reaches the same
registers through the same tree, so the insertion delay that you balance
against is the same in both grades.

Changes in release 2.2
----------------------

Release 2.2 adds one interrupt source, ``ACCESS_ERROR``, which tells software
that the block refused an APB access. Until then a refused access was visible
only as ``pslverr``, which some interconnects do not pass on. The change is a
metal-only ECO on release 2.1's routed database, which rewires 19 spare cells
of the group next to the register file. Every cell and its place, the pins,
the outline and the power grid stay those of release 2.1. From release 3.0 on
the same registers are in the RTL (section *Changes in release 3.0*), and
the register notes below hold for both releases.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Bits
     - Releases 1.4 to 2.1
     - Release 2.2
   * - ``IRQ_STATUS[4]``, ``ACCESS_ERROR``
     - reads 0
     - set by an access that the block refuses (a read or write of a hole, or
       a replica write to a code that is enabled or used by the running
       block), cleared by writing 1, reset value 0
   * - ``IRQ_ENABLE[4]``
     - reads 0, writes ignored
     - enable of ``ACCESS_ERROR``, reset value 0
   * - ``IRQ_STATUS[31:5]``, ``IRQ_ENABLE[31:5]``
     - read 0
     - read 0, writes have no effect

To enable the interrupt, set ``IRQ_ENABLE[4]`` (value 0x10). For example,
write 0x1F to enable all five sources. To clear the bit, write 0x10 to
``IRQ_STATUS``. Both bits reset to 0, so ``irq`` behaves as in release 2.1
until you set the enable. A driver that writes all ones to ``IRQ_ENABLE`` now
enables ``ACCESS_ERROR`` too and reads back 0x1F. Write 0xF to keep the four
interrupts of releases 1.4 to 2.1. A driver that compares ``IRQ_STATUS`` as a
whole word will see bit 4 after any refused access, even while its enable is
clear.

The bit is set at the ``clk`` edge that performs the refused access, before
that access's ``pready`` rises, so the next access already sees it. An access
that ends with ``pslverr`` because the core is in reset, or just out of it,
does not set it. ``rst_n`` clears both bits and ``presetn`` keeps them. A
refused access that ``presetn`` cuts after the core performed it sets the bit,
although the master sees no ``pready``. *Correlator interface*, section
Register map, gives the exact rules and the timing of ``irq``.

Masks
~~~~~

The masks that change are exactly ``mcon``, ``met1``, ``via``, ``met2``,
``via2``, ``met3``, ``via3`` and ``met4``, and only in their signal wiring.
The ``met4`` power straps, ``via4``, ``met5``, ``li1`` and every base layer
are release 2.1's. ``make mask-diff`` compared the two releases' GDS layer by
layer and printed the list of changed masks for the fab. It is retired with
the metal-only stage, and commit a4f1b42 still runs it. Release 3.0 is a full
mask set.

Views
~~~~~

``make eco-views`` wrote every view of release 2.2 from the metal-only stage
(``7_metal``) into build/eco/views/, under the file names of the *Views*
table. The target is retired with the stage, and commit a4f1b42 rebuilds
release 2.2 with its views.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - In release 2.2
   * - ``pulse_correlator.gds``
     - Changed in the masks above
   * - ``pulse_correlator.lef``
     - The same file as release 2.1's: pins, their shapes, layers and order,
       the outline, the obstructions and the antenna figures
   * - ``pulse_correlator_pg.v``, ``pulse_correlator.v``
     - Changed: the same instances, with the used spares connected to the new
       logic
   * - Liberty views of ``func`` and ``shift``
     - Written again from release 2.2's extraction, with the same ports and
       arcs
   * - SPEF at ss, tt and ff
     - Changed on the nets that the ECO rewired
   * - Stand-alone and interface SDCs
     - Written again from the unchanged constraints

The pins, their order and the outline do not change, so the block's placement
and power connection at the top stay as in release 2.1. The Liberty views keep
release 2.1's ports, arcs and table sizes, and in run F20 no value moved by
more than 12 ps at ss, 6 ps at tt and 3 ps at ff, but you must still reload
release 2.2's views before you time the top. Replace the
netlists and parasitics as well. The LEF abstract of release 2.2 is the same
file as release 2.1's, antenna figures included, so the top's antenna check
does not change.

The clock trees and their wiring are release 2.1's. The two used spare
registers stay on their leaves of the free-running ``clk`` tree and at their
places in the scan chains, so the length and order of every chain are those
of release 2.1. A test flow must still take release 2.2's netlist, because
the two registers now load the new logic outside scan shift.

Changes in release 1.4
----------------------

Release 1.4 added one interrupt source, ``WINDOW_PEAK``, which tells software
that a window peak record has left on the result stream. It was made as an ECO
on the routed layout of release 1.3 and added three flops
(``u_result_egress.peak_sent``, ``u_register_file.irq_status[3]`` and
``u_register_file.irq_enable[3]``), seven gates, one hold buffer and four
repeaters. The repeaters carried the registered transfer about 1.4 mm from the
result egress at the east edge to the register file.

Release 2.0 supersedes release 1.4. The interrupt is in its RTL, and its
layout is the new implementation that the sections above describe. The
registers below behave in release 2.0 exactly as in release 1.4. The rest of
this section describes release 1.4 alone.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Bits
     - Release 1.3
     - Releases 1.4 to 2.1
   * - ``IRQ_STATUS[3]``, ``WINDOW_PEAK``
     - reads 0
     - set for each window peak record transferred on the result stream,
       cleared by writing 1, reset value 0
   * - ``IRQ_ENABLE[3]``
     - reads 0, writes ignored
     - enable of ``WINDOW_PEAK``, reset value 0
   * - ``IRQ_STATUS[31:4]``, ``IRQ_ENABLE[31:4]``
     - read 0
     - read 0, writes have no effect. From release 2.2 on, bit 4 is
       ``ACCESS_ERROR`` and its enable, and only bits [31:5] read 0

Both new bits reset to 0, so ``irq`` behaves as in release 1.3 until you set
``IRQ_ENABLE[3]``. Note that a driver that writes all ones to ``IRQ_ENABLE``
now enables the window peak interrupt as well, and reads back 0xF where
release 1.3 gave 0x7. Write 0x7 to keep the interrupts of release 1.3. From
release 2.2 on, all ones read back 0x1F and enable ``ACCESS_ERROR`` as well,
and 0x7 still keeps release 1.3's three (section *Changes in release 2.2*). A write of
all ones to ``IRQ_STATUS`` now clears ``WINDOW_PEAK`` too, and a driver that
compares ``IRQ_STATUS`` as a whole word will see bit 3 set after a peak record
even while its enable is clear.

The bit is set at the ``clk`` edge after the edge that transfers the peak
record, which is the second edge counted from the transfer edge (*Correlator
interface*, section Register map). A record held on the port while
``res_tready`` is low sets it once, after the edge that finally takes it. A
lag record never sets it. With ``IRQ_ENABLE[3]`` set, ``irq`` rises one
``clk`` cycle and two ``pclk`` edges after the bit is set, as for the other
bits.

A clear performed in the cycle of the transfer, or in the cycle after it,
loses to the registered event, so the bit stays set. A clear performed
two or more cycles after the transfer clears it (*Correlator interface*,
section Registers with side effects). ``rst_n`` clears both bits and the
registered transfer, so a record taken in the last cycle before the reset
sets nothing. ``presetn`` keeps both bits, and records transferred while it is
low still set ``WINDOW_PEAK``.

What stayed the same
~~~~~~~~~~~~~~~~~~~~

No port, pin, clock, constraint or register address changed. The pins kept
their shapes, layers and order on the same outline, which the sign-off's
frozen check held, and the port budgets and the resets were those of release
1.3. The clock trees were frozen, and the three new flops were placed on
existing ``sky130_fd_sc_hd__clkbuf_8`` leaves of the free-running ``clk``
tree, none of them behind a clock gate. In release 2.0 the three flops are
placed and clocked like every other register of the new tree, and the ports,
pins, constraints and register addresses are still those of release 1.3.

.. list-table::
   :header-rows: 1

   * - Flop
     - Clock leaf net in release 1.4
   * - ``u_result_egress.peak_sent``
     - ``clk_tap_36_0_5_net``
   * - ``u_register_file.irq_status[3]``
     - ``clk_tap_9_0_8_net``
   * - ``u_register_file.irq_enable[3]``
     - ``clk_tap_7_0_2_net``

Scan chains
~~~~~~~~~~~

Each new flop joined a chain of release 1.3, so chains 4 to 6 grew by one flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Release 1.3
     - Release 1.4
     - New flop
   * - 0 to 3
     - 1,184 flops each
     - 1,184 flops each
     -
   * - 4
     - 1,183 flops
     - 1,184 flops
     - ``u_register_file.irq_status[3]``
   * - 5
     - 1,183 flops
     - 1,184 flops
     - ``u_register_file.irq_enable[3]``
   * - 6
     - 1,183 flops
     - 1,184 flops
     - ``u_result_egress.peak_sent``
   * - 7
     - 1,183 flops
     - 1,183 flops
     -

The chains held 9,471 registers, 134 of them on ``pclk`` as before, and chain
0 still began with the ``pclk`` flops and the lockup latch. A test flow for
release 1.4 takes the length and order of chains 4 to 6 from release 1.4's
netlist. Release 2.0's chains are stitched afresh (section Test).

Views
~~~~~

``make eco-views`` wrote every view of release 1.4 again, from the ECO's
database into build/eco/views/, under the file names of the *Views* table.
That target was retired with the ECO stage, and commit 79ac24c rebuilds
release 1.4 with its views. Release 2.0's views come from ``make views`` on the
``6_eco`` stage, as release 1.3's did (section Views).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - In release 1.4
   * - ``pulse_correlator.gds``
     - Changed, with the new cells and their wires
   * - ``pulse_correlator.lef``
     - Unchanged: in run F13 the abstract written from the ECO's database
       equalled release 1.3's byte for byte
   * - ``pulse_correlator_pg.v``, ``pulse_correlator.v``
     - Changed, with the new cells and nets
   * - Liberty views of ``func`` and ``shift``
     - Written again from the ECO's database, with the same pins
   * - SPEF at ss, tt and ff
     - Changed, with the new nets and the nets that the router rerouted
   * - Stand-alone and interface SDCs
     - Written again from the unchanged constraints. They differ from release
       1.3's in the stage name of their header and in the ``clk`` arrival
       that they record (4.220 ns at ss against 4.219 ns)

The block's placement at the top needed no change, because the outline and
the pins were the same, but every view was replaced, because the netlists, the
parasitics and the timing models carried the new cells. The same holds for
release 2.0: place it as release 1.3 or 1.4 and replace every view.

In run F13 the ECO's database kept release 1.3's figures at the boundary:
worst setup +0.263 ns in ``func`` at ss (release 1.3: +0.265 ns), worst hold
+0.038 ns at ff, ``clk`` insertion 4.106 to 4.894 ns and skew 0.788 ns at ss,
clock power 15.39 mW and total power 115.34 mW on the workload, and 0.24% of
static IR drop.
