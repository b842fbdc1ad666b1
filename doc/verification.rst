Verification plan
=================

The correlator is checked at its ports by one self-checking testbench,
``pulse_correlator_tb`` in tb/, against records that the reference model in
model/ computes from the same stimulus. The testbench is written from
*Correlator specification* and *Correlator interface* alone. It runs in the
simulator and in Verilator, and every run ends with ``BENCH PASS`` or
``BENCH FAIL``, with a watchdog.

Cases
-----

A case is a folder tests/cases/NAME/ with two files that the model's case
generator writes: actions.hex, the stimulus, and expected.hex, the records
that the block must produce. Both are read with ``$readmemh``, one word a
line.

actions.hex holds 64-bit words, executed in order:

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - [63:60]
     - Action
     - Fields and meaning
   * - 0
     - end
     - Stimulus ends. The testbench then waits for every expected record.
   * - 1
     - wait
     - [31:0] cycles of ``clk`` to wait.
   * - 2
     - sample
     - [34:32] channel, [31:0] data. Presented on the sample link; the
       action completes when the beat is accepted.
   * - 3
     - ping
     - [31:0] ``tx_data``. Queued for the ping link; the action completes at
       once, and the ping driver sends queued events in order.
   * - 4
     - depth
     - [31:0] ``dp_data``. Queued for the depth link in the same way.
   * - 5
     - APB write
     - [44:32] address, [31:0] data, [48] ``pslverr`` expected. Completes
       with the transfer.
   * - 6
     - APB read
     - [44:32] address, [31:0] expected data, [48] ``pslverr`` expected,
       [49] data not checked.
   * - 7
     - core reset
     - [15:0] length in ``clk`` cycles. Pulses ``rst_n``.
   * - 8
     - APB reset
     - [15:0] length in ``pclk`` cycles. Pulses ``presetn``.
   * - 9
     - result ready
     - [31:0] cycles, [47:32] period, [55:48] records left. For that many
       cycles ``res_tready`` is low, or high in one cycle of every period.
       The action completes at once. With records left above 0, the records
       that leave after ``irq`` rises are counted up to the block's last, and
       the count must equal the field.

expected.hex holds 68-bit words: [67:64] is 0 for a record with
``res_tlast`` low, 1 for one with ``res_tlast`` high, 0xE for the end of an
epoch and 0xF for the end of the list; [63:0] is the record. A core reset
starts a new epoch. The records that the block produced in an epoch before a
reset must be a prefix of that epoch's expected records, because the reset
may cut the rest.

The model applies actions in their order. A block takes its snapshot when its
boundary sample is accepted. The case generator therefore keeps every ping
and configuration action at least 4,000 cycles after the last block boundary
and 200 cycles before the next, so that it reaches the block in the same
order as in the model. A depth event changes no window, so it may come at any
time except within 64 cycles after a ping or while a ping waits for a slot,
and a ping may follow a single depth event at once, because it takes every
prediction accepted with it. A ping that finds both slots of its code in use
waits, in the model, until a block start releases a slot, and takes part from
the next block on. A result ready action lengthens, in the model, the bounds
of every block that it can delay.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it shows
   * - ``+test=workload``
     - Eight channels interleaved at 200 kS/s, four codes active, several
       blocks on every channel, overlapping windows of all codes. Prints
       ``FIGURE block_cycles N`` from ``BLOCK_CYCLES_MAX`` and
       ``FIGURE shared_samples N``, the lags that two codes claimed. Gives the
       activity for power.
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic, an access in the first cycle after it,
       the new time base, and realignment before codes are enabled again.
       ``irq`` must fall within two ``pclk`` edges of ``rst_n``.
   * - ``+test=reset_apb``
     - ``presetn`` alone in mid-traffic, at the minimum length, in every cycle
       of the bridge handshake. The access in the first cycle after it must
       complete without ``pslverr``, and ``pready``, ``pslverr`` and ``irq``
       must be low while it is asserted.
   * - ``+test=reset_both``
     - Both resets at their minimum length, alone and together, from a random
       start state, in every cycle of a bridge transfer.
   * - ``+test=registers``
     - Every register: reset values, read and write, read-only fields,
       write-one-to-clear, holes, the interrupt.
   * - ``+test=replica_load``
     - Load and read back code 3 while codes 0 to 2 run, with the write swept
       over a product phase; refused writes to enabled and running codes.
   * - ``+test=window_edges``
     - Peaks in a window's last 128 lags on every channel phase, a re-ping 50
       samples after a window ends, a depth event inside an open window.
   * - ``+test=window_overlap``
     - Windows of several codes on one lag, and a new window of a code that
       starts before its old window ends.
   * - ``+test=streams``
     - Random ``res_tready`` with single-cycle drops, bursts on the input
       links with back-pressure, stream protocol assertions on every link.
   * - ``+test=stale_ping``
     - Ping events for disabled codes after ``rst_n`` are discarded, and a
       code's pings are cleared when it is disabled.
   * - ``+test=meetings``
     - Directed, then a case. Beats offered in every cycle against the
       sample link's ready rule. Three ping events held behind one that waits
       for a slot, with ``tx_ready`` low while the link is full, then code 0
       disabled and code 1 enabled while they wait, and the outcome after the
       next block start. In the case, each channel's depth moved while its
       block is in flight, ``PRODUCT_SHIFT`` written while a block runs,
       replica reads of a running code during its product phase, and a depth
       event and a ping presented together.
   * - ``+test=result_stall``
     - The result stream paced at one record in 64 cycles while a block owns
       every lag and closes no window, with the records left after
       ``BLOCK_DONE`` counted, then held low for 20,000 cycles while every
       channel queues a block, so that nine blocks wait or run at once. The
       hold rule must stop the sample link for at least 10,000 cycles in a
       row, and every record must still arrive in order.

These are the twelve locked runs of the design description. Two more,
``peak_irq`` and ``peak_irq_resets``, check the window peak interrupt (section
*Window peak interrupt* below), and two, ``access_error`` and
``access_error_resets``, check the access-error interrupt (section
*Access-error interrupt*). In ``result_reserve`` the result stream is held low
while the queue is full less its reserve and the next pass starts with a peak
record, once after 17 records of a pass of the same block and once after a
block of 17 lag records on another channel, and every record must arrive in
order. The bench is these seventeen runs together, in both grades (section
*Speed grades*). Release 3.0 ran the first sixteen, release 2.1 and earlier
the first fourteen, and in release 2.2 the access-error runs ran on the
patched copy only.

Surviving mutants
-----------------

The mutant check of the sign-off command left five survivors against the
testbench as it stood at first. Two are now caught. The other three were run
against every case and against the back-to-back replica sequence below, with
the ports traced in every cycle of ``clk`` and ``pclk``, and their traces
matched the clean design's.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Mutant
     - Effect
     - Result
   * - ``ping_intake``: the ``tx_ready`` limit on outstanding events lowered
       from 1 to 0
     - ``tx_ready`` falls in every other cycle while the ping link is empty,
       and after every accepted event
     - Caught by every run
   * - ``ping_scheduler``: reads in flight counted high in the magnitude
       flow control
     - Magnitude reads are held back one record earlier while the result
       queue is nearly full
     - Caught by ``result_stall``
   * - ``block_sequencer``: ``replica_pending`` stuck at 0 in the replica
       grant
     - The APB replica access is granted again while its read data return
     - Not visible at the ports
   * - ``block_sequencer``: read enable of work bank 0 stuck at 1 in the
       transform passes
     - Extra reads of bank 0 whose data nothing takes
     - Not visible at the ports
   * - ``sram_256x32``: ``read_returning`` of bank 0 not reset
     - One extra capture of bank 0's read data after ``rst_n``
     - Not visible at the ports

Ping link
~~~~~~~~~

*Correlator interface*, section Ping events, states that ``tx_ready`` is high
in every cycle while the core is out of reset and the ping link holds no
event. The testbench knows the link to be empty from a core reset until it
next accepts an event, and again wherever a run has read the effect of its
last event in the registers (``TX_DISCARD`` set, or its slot shown in
``SLOT_VALID``). The ``registers`` and ``meetings`` runs mark those points. In
every such cycle from the fourth after ``rst_n`` rises, the cycle from which
``dp_ready`` is also checked, ``tx_ready`` must be high. The mutant fails
every run in the first cycles after the power-on reset, before any stimulus.

The same section states that the link holds three events while the scheduler
holds one back. The ``meetings`` run fills both slots of code 0 with windows
far in the future, offers four events, and requires that exactly three are
accepted and that ``tx_ready`` stays low for the next 300 cycles. With the
limit raised from 1 to 2 the link takes a fourth, and the run fails.

Replica accesses
~~~~~~~~~~~~~~~~

Without ``replica_pending`` the grant repeats the waiting access, with the
same address, direction and write data, in the cycles before its first read
data return and the request falls. A repeated write stores the same word
again, and a repeated read returns the same word into the same register. The
first return still completes the access, so ``pready`` rises in the same
cycle. A lane read still takes the macro first, so no lane is delayed. The
extra returns are over within three cycles, while the next request reaches
the ``clk`` side only after the whole bridge handshake, more than ten cycles
later. Nothing at the ports can differ.

The ``registers`` run now makes 79 back-to-back replica accesses on both
macros while a block of code 1 runs. Each read follows a write at once,
either of the same word or of another word in the same macro. Every completed replica access is held to the wait of
*Correlator interface*, section Where requests meet. Its access phase may
exceed the fastest replica access of the run by at most 128 cycles of
``clk``, rounded up to whole ``pclk`` cycles, and by two more ``pclk`` cycles
for the phase of the two synchronizers. The bound covers the one-lane top
too. Replica accesses took 7 to 41 ``pclk`` cycles in the ``registers`` run
and up to 49 in ``replica_load``, against a limit of 51. With the limit set
to 40 cycles of ``clk``, both runs fail.

Magnitude flow control
~~~~~~~~~~~~~~~~~~~~~~

With ``res_tready`` always high the mutant's traces match, and under the
random drops of the ``streams`` run only the timing of records differs,
which the interface leaves free. *Correlator interface*, section Results,
gives the depth of the result queue and the rule by which a magnitude read
waits for room, and that fixes how many records a block holds when the
stream is slow.

In the ``result_stall`` run the stream takes one record in every 64 cycles
while a block of channel 0 owns all 128 lags and no window closes in it.
Every record that leaves makes room for exactly one more lag, whose record
lands within about ten cycles, so the queue refills long before the next
record leaves. No window is still to close, so no room is held back, and
when the last lag is judged the queue holds 16 records behind the one on the
port. ``irq`` rises within about 15 cycles of the block's end, well inside
the 64-cycle pace, so 17 records must leave after it. The mutant holds one
record less and leaves 16. One lane gives the same figure, because the
queue, not the lanes, sets it.

Work bank 0
~~~~~~~~~~~

With its read enable stuck high in the transform passes, bank 0 is read at
the engine's address in every cycle. A read leaves the bank unchanged, and
the engine takes read data only three cycles after a read that it presented,
as *Correlator specification*, section Unit interfaces, gives it. The extra
words land in the capture register and are replaced before use, so only the
macro's activity changes.

When ``read_returning`` is not reset, bank 0's wrapper may take one more word
into its capture register after ``rst_n``. The work banks are never read
before they are written again after that reset (*Correlator specification*,
section What each reset does), and every read that the block uses returns a
new word into the register before the word is taken. No output changes.

Running the checks
~~~~~~~~~~~~~~~~~~

The twelve locked runs take about 13 s together in Verilator, against the
limit of 40 s. The replica sequence adds 22 us of simulated time to the
``registers`` run. To see the caught mutant fail, run the ``.cmd`` file of
its number in the mutant check's runs folder.

Gating check
------------

The RTL gates the clocks of idle register groups through the ``clock_gate``
wrapper. Neither the locked testbench nor equivalence sees an enable that
misses a load, so ``make gating-check`` (tools/gating.mk, with
tests/gating/gating.py) checks every gate that drives registers on its own.

*Which registers.* Yosys elaborates the RTL (``read_slang``, ``clock_gate``
as a black box, the SRAM macros as boxes), flattens it and lists every
``clock_gate`` instance with every flop whose clock its ``gated_clk`` drives.
That list, not a hand-written one, is what the monitor and the proof compare,
so a register added behind a gate, or a new gate, is checked without an edit.
When ``build/synth/pulse_correlator.v`` is newer than every RTL file, the list
is also cross-checked flop by flop against the flops whose ``CLK`` net comes
from each ``sdlclkp`` of the netlist, and any difference fails the check. A
flop clocked through two gates in a row, or a register name that cannot be
formed from the elaboration, fails it too. Gates that drive only macro clock
pins (the work bank, ring and replica gates) are listed and not checked.

*Simulation.* ``tests/gating/transparent_cells.sv`` replaces the
``sdlclkp_1`` cell by a wire, so every gated register is clocked on every
edge. A generated top instantiates ``pulse_correlator_tb`` unchanged and, at
every rising edge of ``clk``, compares each gated register with its value at
the previous edge; a register that changed across an edge at which its gate's
enable (sampled at that edge, the value the latch passes) was low is a
violation. Cycles in which the unit's ``rst_n`` was low at any time are left
out. All seventeen runs, the twelve of design.json and the five under
``extra_bench``, run in the simulator with ``+period_ns`` at the simulation
period (``SIM_PERIOD_NS``, the standard grade's 13.0208 ns unless set), and the
check fails on any violation, on a run that does not end in ``BENCH PASS`` and
on a missing or unparsed per-gate report. ``make signoff`` runs it at both
grades' periods.

*Proof.* For each gate, a generated wrapper instantiates the gate's unit
(``window_snapshot``, ``ping_scheduler``, ``product_lane``) with the
transparent cell, holds the previous values of the gated registers and the
previous enable, and asserts that no register changed across an edge at
which the enable was low. Yosys runs ``async2sync`` and ``sat -tempinduct
-prove-asserts -verify`` with at most four steps; only a closed induction
counts as a pass, and a counterexample, an induction that does not close,
a time-out or a tool error fails the check. The proofs run beside the
simulations.

*Product lanes.* The lane's pipeline registers (``sum_q``, ``carry_q``,
``result_q``, ``product``) have no load condition: they load on every edge
of ``lane_clk`` and carry a value only while their valid bit travels with
them. The hold property is false for them: the proof finds a lane input that
changes while the valid bits are low, and in the sixteen runs of the table
below a lane register took a new value with its gate closed in 359,988 and
359,202 cycles of the two lanes (the transparent gate lets it, the real gate
holds it, and nothing uses it).
tests/gating/qualifiers.json therefore gives each such register the valid bit
of the cycle at whose end it loads (``operand_valid`` for ``sum_q`` and
``carry_q``, which load behind the registered operands, ``tree_valid`` for
``result_q``, ``sum_valid`` for ``product``), and for those
registers the check, in simulation and in the proof, is that the enable is
high in every cycle in which the valid bit is. A rule that matches no register
fails the check. The qualifiers are written by hand; the register list they
apply to is not.

Results over the sixteen runs at 13.0208 ns on the RTL and qualifiers of
commit 86b6e7e:

.. list-table::
   :header-rows: 1
   :widths: 36 12 16 16 10 10

   * - Gate
     - Registers
     - Cycles checked
     - Enable low
     - Violations
     - Proof
   * - ``u_ping_scheduler.u_snapshot.u_slot_clock_gate``
     - 1,776 held
     - 2,120,666
     - 2,120,600
     - 0
     - closed at 1
   * - ``u_ping_scheduler.u_peak_clock_gate``
     - 1,440 held
     - 2,120,666
     - 1,836,598
     - 0
     - closed at 1
   * - ``gen_lane[0].u_product_lane.u_clock_gate``
     - 228 qualified
     - 2,120,666
     - 2,030,117
     - 0
     - closed at 1
   * - ``gen_lane[1].u_product_lane.u_clock_gate``
     - 228 qualified
     - 2,120,666
     - 2,030,117
     - 0
     - closed at 1

*Failing case.* tests/cases/gating_bad/ holds a patch that drops
``operand_valid`` from the product lane's enable, so ``sum_q`` and ``carry_q``
miss their load for a product that enters the lane alone. ``make
test-gating-check`` applies it to a copy of rtl/ in ``build/gating_bad/``,
runs the check and passes only if the check fails on both lane gates and no
other, by each means that the case's ``caught_by`` names, and it reads the
simulation's violation count of each lane gate in any case. For this patch
``caught_by`` names the proof alone. On commit 86b6e7e the proof found a
counterexample in base case 2 on each lane, and the simulation counted 0
violations, because the sequencer issues a pass's products to a lane in one
unbroken run, so ``in_valid`` or ``tree_valid`` is high whenever
``operand_valid`` is.

*Run time.* About 30 s on the build machine for either target (the proofs
take 2 to 18 s each in parallel beside the runs of the testbench).

Known weaknesses
~~~~~~~~~~~~~~~~

- A mutant that holds a gate's enable high (stuck at 1) changes no function:
  the registers load under their own conditions on a free-running clock. Its
  traces match the clean design's, so neither the locked testbench nor this
  check catches it, and only the clock power shows it. The survivors are the
  slot gate (``u_slot_clock_gate`` enable ``accept`` stuck at 1), the peak gate
  (``u_peak_clock_gate`` enable ``running`` stuck at 1) and the product-lane
  gate (enable ``in_valid | operand_valid | tree_valid | sum_valid`` stuck at 1), whose
  registers then take values nothing uses.
- The simulation covers only the trajectories of the testbench's runs; the proof
  covers every state of each unit, with its inputs free.
- The proof takes each unit with its default parameters, as the top
  instantiates them today; a top that overrides a unit's parameters would be
  simulated with them but proved without them.
- The product-lane check rests on the hand-written qualifiers; it proves that
  each pipeline register is clocked whenever its valid bit says it must load,
  not that the valid bits follow the data. A qualifier that names the valid
  bit of the wrong cycle can hold by construction of the enable and never
  fail.
- No run of the testbench gives a lane an isolated product, so a lane enable
  that misses ``operand_valid`` is seen only by the proof.
- The macro gates are not checked here: they clock no register. Each SRAM
  wrapper forms its gate's enable from the same selects that drive the
  macro's chip selects.

Clock structure checks
----------------------

The ``clk`` tree is built of inverters from the trunk down to the leaves, so a
feed moved by one stage puts a tap's registers on the falling edge. Two project
checks stand beside the clock slew and target checks for that structure.

*Clock inversions.* ``make clock-inversion-check`` (scripts/clock_inversions.py)
reads a flat netlist and the Liberty, walks ``clk`` and ``pclk`` forward
through buffers, inverters and clock gates, and counts the inversions from the
port to every register, latch, macro and gate clock pin. It fails on a pin at
an odd count, on a net reached at both counts or from both ports, on a cell on
a clock net that is none of those kinds, and on a clock pin that no port
reaches. A clock pin held by a constant is listed and passes, because the RTL
ties ``clk1`` of the unused read port of each 512x32 macro low (six pins). The
check runs on the clock tree stage's netlist, after every clock round of the
ECO stage, and in ``make signoff`` on the final stage, where its failure is
never counted as open. Release 1.3's and 1.4's final netlists and release 1.3's
clock tree stage pass it.

*Failing case.* tests/cases/clock_inversions_bad/ holds a small inverter tree
twice: good.v, in which every clock pin sees an even count, and bad.v, in which
tap ``clk_tap_1`` is fed one stage early. ``make
test-clock-inversion-check``, in ``make test``, passes only if good.v passes
and bad.v fails on exactly the six flops below that tap.

*Clock budget.* ``make clock-budget`` (scripts/clock_budget.py) runs the stage
list in runs/clock_budget.json through the Liberty, at ss for delays and edges
(0.15 ns of input slew at the port, 5% derate on every stage) and at tt for
energy. It fails on an edge over 0.23 ns, on a sink that sees the falling edge
and on a sink later than 4.35 ns once 0.30 ns of extraction residue is added.
It runs in ``make test`` and passes on release 2.0's plan. It judges the plan,
not the tree as built, since its wire lengths come from one clock tree stage
of the folded netlist, rounded up. The tree as built is judged by the clock
slew and target checks on the final stage. While the plan was drawn up, it
found a product lane gate that drove its two taps' branch inverters directly at
0.29 ns, over the limit, which led to one root cell below every coarse gate, now a ``clkbuf_8``
(run record *Clock budget*). That plan is kept as the failing case
(tests/cases/clock_budget_bad/plan.json), and ``make test-clock-budget``, in
``make test``, passes only if the budget fails on it at the lane gate's edge.

Speed grades
------------

From release 3.0 on, the one database is signed off in two grades, the
standard grade at 13.0208 ns and the fast grade at 10.8507 ns (*Correlator
specification*, section Fast grade (release 3.0)). Synthesis and layout run
against the fast grade's ``func`` SDC (``FLOW_PERIOD_NS``, 10.8507 ns unless
set, given to each tool as ``CLK_PERIOD_NS``). The project's simulations take
their period from ``SIM_PERIOD_NS``, the standard grade's 13.0208 ns unless
set, and print the period they ran at. Every run that depends on the ``clk``
period runs at both, the four-state bench at the fast period by hand (table
below).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run or check
     - Standard grade
     - Fast grade
     - Where
   * - Sign-off command
     - signoff/pulse_correlator.toml, design.json
     - signoff/pulse_correlator_fast.toml, design_fast.json
     - ``make signoff``
   * - Bench of seventeen runs, coverage, mutants, gate simulation
     - in the standard sign-off run, at 13.0208 ns
     - in the fast sign-off run, at 10.8507 ns
     - ``make signoff``; the lock, design and bench groups in ``make test``
       (``make bench``, ``make bench-fast``)
   * - Power check and goals
     - clock power 17 mW, total 131.6 mW
     - ``period_ns`` 10.8507, clock power 20.4 mW, total 143.5 mW
     - ``make signoff``
   * - Four-state bench, seventeen runs
     - at 13.0208 ns
     - at 10.8507 ns (``SIM_PERIOD_NS=10.8507``)
     - ``make test`` at the standard period; the fast period by hand, not in ``make signoff``
   * - One-lane bench, seventeen runs
     - ``make bench-one-lane``
     - ``make bench-one-lane-fast``
     - ``make signoff``
   * - Gating check, seventeen runs and the proofs
     - ``make gating-check``
     - ``make gating-check-fast``
     - ``make signoff``
   * - Early check of the placed DEF
     - ``make early``
     - ``make early-fast``
     - ``make test``

The checks of the database itself run once, because they do not depend on
the period: the cell list, hold share, floorplan, scan shift, four-state
reset, clock slew, clock inversion, clock target and spare checks. ``make
signoff`` builds the one database and then runs both configurations and every
project check on it. A failure of the standard grade always fails the run. A
failure of the fast configuration counts as open only while signoff/pending
lists it (a ``signoff-fast`` row) with its best figure and cause, which is
allowed once three different, well-founded attempts have missed the target.

``make test`` runs the lock, design and bench groups and the early check of
both configurations, the flow through global placement against the fast
grade's SDC, and equivalence, besides the model, the four-state and one-lane
benches and the checks' failing cases as before. It keeps the access-error
runs, since both configurations list them under ``extra_bench``.

At the fast clock the APB crossing runs at a ratio of 3.69 to 1 instead of
3.07 to 1, so the bridge handshake, the reset sweeps of ``access_error`` and
``peak_irq`` and the replica waits of ``registers`` and ``replica_load`` meet
other phases of the two clocks. Their bounds are in ``pclk`` cycles and hold at
either period.

Retired checks
~~~~~~~~~~~~~~

The fold of release 2.2 retires its patched copy, its metal-only stage and
the checks that belonged to them. Commit a4f1b42 rebuilds releases 2.1 and 2.2
and still runs every one of them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Release 2.2 target
     - In release 3.0
   * - ``eco-sources``, ``eco-bench-short``
     - Retired. rtl/, model/ and tb/ hold the change.
   * - ``eco-check-cells``, ``eco-reset-x-check``, ``eco-bench-four-state``,
       ``eco-gating-check``
     - Retired. ``check-cells``, ``reset-x-check``, ``bench-four-state`` and
       ``gating-check`` run on rtl/ with every run of the bench.
   * - ``eco-layout``, ``eco-views``, ``eco-signoff-run``, ``eco-checks``,
       ``eco-paths``
     - Retired with the metal-only stage and release 2.2's sign-off
       configuration.
   * - ``mask-diff``, ``test-mask-diff``
     - Retired. Release 3.0 is a full mask set.

Tests of the fast grade's review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Design review*, section Review of the fast grade (release 3.0), names a test
for each finding.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Row
     - Test
     - Record
   * - Q1
     - The floorplan check's starting utilization on the folded netlist
       synthesized at both periods, and the area ledger from the measured
       figure to the release run's.
     - *Release notes*, section Release 3.0
   * - Q2
     - The bench, coverage, mutants and gate simulation of both
       configurations list ``access_error`` and ``access_error_resets``, and
       ``make test``'s log shows both runs.
     - The release run's sign-off reports and the log of ``make test``
   * - Q3
     - The fast configuration's power check and goals, and its bench at
       10.8507 ns with the APB runs among the sixteen.
     - The fast sign-off report of the release run
   * - Q4
     - The trial netlist's worst slack at placement and at the clock tree
       stage with propagated clocks, beside the sign-off figure.
     - *Release notes*, section Release 3.0
   * - Q5
     - The fast configuration's goals check, with total power against
       143.5 mW.
     - The fast sign-off report of the release run

Timing records
~~~~~~~~~~~~~~

Three commands of release 3.0 write tables for the run records. They are
records, not checks: each fails only when its tools cannot run, and no table
is judged against a limit.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - Table
   * - ``make path-probe``
     - Times a placed or clock tree stage (``PROBE_STAGE``, ``3_cts`` unless
       set) and classes every setup endpoint under ``PROBE_SLACK`` (1.0 ns
       unless set) by unit and pipeline stage, with the count, worst slack,
       logic depth and the share of wire and derate of each class, into
       build/layout/.
   * - scripts/path_classes.tcl
     - The same classes on a routed design's netlist and extraction, at the
       period of the SDC that it reads. It gave the table of release 2.2's
       database at 10.8507 ns (run record *Release 3.0 runs*).
   * - ``make draw-sweep``
     - Places one netlist once for each seed of ``SWEEP_SEEDS`` (1 to 10
       unless set), routes each draw globally once, and tabulates the gcell
       edges short at placement and at the first global route with the
       placed and tree-stage worst slack, into build/sweep/table.txt.

Spare cells
-----------

From release 2.1 on, the placement stage creates 464 spare cells in sixteen
groups (*Correlator specification*, section *Spare cells*). They are judged by
a check of their own, by the floorplan check and the scan shift check, and by
every stage's log.

*Spare check.* ``make spare-check`` (scripts/spare_check.tcl) reads the final
stage's database and a list of the spares that a metal-only change has used
(eco/spares_used.txt, empty in release 2.1). It plans the groups again from
the floorplan, and for every spare that is not on the list it fails on a group
that is missing or outside its planned region, a pin that is not tied as the
specification's tie rules say, a gate output that is connected, a missing
don't-touch mark, or a banned master. A database or list that it cannot read
fails it too. It runs in ``make signoff``. The used list keeps the check
usable on release 2.2, where every used spare has a connected output and
untied inputs by design.

*Failing cases.* ``make test-spare-check`` runs the check on a database with
one spare gate input untied and on one with a spare register's ``SCE`` tied,
and passes only if the check fails on both. It then runs the check on the
first database with a used list that names the untied gate, and passes only if
the check passes there.

*Floorplan check.* ``make check-floorplan`` counts the spares in the starting
utilization. It takes the starting cells from the floorplan database, which
holds no spares, adds the spare cells of the placed design, and names their
count and area on its starting-utilization line. Run F19 read 48.40% with
464 spare cells of 3,283 um2, against 48.10% in release 2.0 and the limit of
48.5%.

*Scan.* The spare registers are in the chains, so ``make scan-check`` shifts
through 9,503 registers, seven chains of 1,188 and one of 1,187. A spare
register with ``SCE`` tied would fail it on its chain.

*Stage logs.* Every stage reports its spares when it writes its database, in
a line such as ``6_eco: 464 spare cells, 432 of them don't-touch, 896 spare
input pins on spare tie nets``. In release 2.1 every stage from placement on
must show these three counts, which follow from the group and its tie rules.
A stage that removed a spare, its mark or one of its ties shows a smaller
count.

*Mask comparison (retired).* In release 2.2, ``make mask-diff`` compared
release 2.1's final GDS with release 2.2's on the flat geometry of every
layer, listed each changed mask with its shape counts for the fab, and failed
on a change below ``mcon``, in ``via4`` or ``met5``, or in the ``met4`` power
straps. ``make test-mask-diff`` drew small layout pairs and passed only if a
metal-only change passed and one changed shape on a base layer, ``li1``,
``via4``, ``met5`` or a power strap failed. Both are retired in release 3.0,
which is a full mask set, and commit a4f1b42 still runs them.

In release 3.0 the spare check runs with an empty used list, since every spare
is unused again.

Window peak interrupt
---------------------

``IRQ_STATUS.WINDOW_PEAK`` (bit 3) and its enable ``IRQ_ENABLE[3]`` exist from
release 1.4 on, as *Correlator interface*, section Register map, describes
them. Release 1.4 made them by an ECO on release 1.3's routed database and kept
the RTL and testbench changes as two patches applied to a copy of rtl/ and tb/.
Release 2.0 takes both patches into rtl/ and tb/ exactly (commit af6c141), and
tb/ equals the testbench lock. The testbench patch was written from
*Correlator interface* alone, without reference to the RTL patch.

Release 1.4's patched copy
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4, ``make eco-sources`` built the patched copy in build/eco/src/
and ``make eco-test``, part of ``make test``, checked it. Those targets, the
ECO stage of release 1.4, its sign-off configuration and the checks of its
database (section *Checks of the ECO database*) are retired from make, ``make
test`` and CI. Commit 79ac24c rebuilds release 1.4. rtl/ and tb/ equal the
patched copy that run F13 signed off, so the results on that copy hold for
them, and each check now runs under its ordinary target.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Release 1.4 target
     - Target now
     - Result on the patched RTL
   * - ``eco-sources``
     - none
     - Both patches applied cleanly
   * - ``eco-synth``
     - ``synth``
     - 35,389 cells, 9,471 registers (9,468 in release 1.3), no banned
       master
   * - ``eco-check-cells``
     - ``check-cells``
     - Passed
   * - ``eco-equivalence-synth``
     - ``equivalence-synth``
     - Equivalent
   * - ``eco-reset-x-check``
     - ``reset-x-check``
     - 8 outputs passed, ``irq`` among them
   * - ``eco-bench-four-state``
     - ``bench-four-state``
     - 14 runs passed
   * - ``eco-gating-check``
     - ``gating-check``
     - No violation, every proof closed
   * - ``eco-bench``
     - ``bench``
     - Passed (see *Coverage and mutants*)

The reset check writes 0xF to ``IRQ_ENABLE`` before it samples the outputs,
because a status bit left unknown by reset reaches ``irq`` only through its
enable. On a patch that leaves ``irq_status[3]`` without a reset it failed with
``irq: 234 edges, 130 unknown``. The checks were also shown to fail on the
patched copy where they must: ``eco-check-cells`` on the banned-master case,
``eco-bench-four-state`` with an empty testbench patch, where three runs
failed, and ``eco-gating-check`` on the gating failing case.

Window peak runs
~~~~~~~~~~~~~~~~

``+test=peak_irq`` drives the workload case, with 3,416 lag records and 40
peak records, and holds each peak record on the port until the testbench
releases it at a chosen ``clk`` edge. ``+test=peak_irq_resets`` drives the
workload case and then the streams case, and applies the resets around peak
records held in the same way. Each run takes 2 to 4 s in either simulator.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Check
   * - ``peak_irq``
     - While a peak record waits on the port, ``WINDOW_PEAK`` reads 0. No
       lag record taken since the last clear sets it, and the held beat does
       not set it before it is taken.
   * - ``peak_irq``
     - A read after the case's last record gives bit 3 as 0, and the counts
       of peak and lag records taken match the case and are not zero.
   * - ``peak_irq``
     - A read whose setup phase begins just after the set edge sees the bit.
   * - ``peak_irq``
     - A write of 0x7 or 0xFFFFFFF0 to ``IRQ_STATUS`` keeps the bit, and a
       write of 0x8 clears it.
   * - ``peak_irq``
     - Bits [31:4] of ``IRQ_STATUS`` read 0 in every read, also after ones
       are written to them.
   * - ``peak_irq``
     - ``IRQ_ENABLE`` reads 0xF after a write of all ones, then 0x8, 0x7 and
       0 as they are written.
   * - ``peak_irq``
     - With ``IRQ_ENABLE[3]`` clear, ``irq`` stays low for 12 ``pclk``
       cycles after a peak record.
   * - ``peak_irq``
     - With ``IRQ_ENABLE[3]`` set, a write that sets or clears the enable, or
       clears the bit, changes ``irq`` by the second ``pclk`` rising edge
       after ``pready``.
   * - ``peak_irq``
     - Three trials check the ``pclk`` edge at which ``irq`` rises. Two of
       them place a ``pclk`` edge in the ``clk`` cycle just before or just
       after the one in which ``irq`` changes, so that a rise one cycle early
       or late moves by a whole ``pclk`` period.
   * - ``peak_irq``
     - A clear in the cycle of the event is swept over 10 steps of one
       ``clk`` cycle, with a read and a clear at each step. At each step one
       and only one of "the read sees the bit" and "the clear leaves it set"
       holds, the outcome changes once, and the sweep crosses the change (at
       step 7).
   * - ``peak_irq_resets``
     - ``presetn`` alone at its minimum length, with a peak record taken
       during it. A read of ``IRQ_STATUS`` in the first cycle after it
       completes normally with bit 3 set, and ``irq`` returns at the fourth
       ``pclk`` rising edge after ``presetn`` rises.
   * - ``peak_irq_resets``
     - ``presetn`` alone at its minimum length, with both bits set. A read of
       ``IRQ_ENABLE`` in the first cycle after it completes normally with
       0x8, bit 3 of ``IRQ_STATUS`` is still set, and ``irq`` returns at the
       fourth ``pclk`` rising edge.
   * - ``peak_irq_resets``
     - ``rst_n`` alone in mid-traffic, with both bits set and a peak record
       taken in the last cycle before the reset. A read of ``IRQ_ENABLE`` in
       the first cycle after it completes with 0, or with ``pslverr``.
       ``irq`` stays low for 12 ``pclk`` cycles after the release, and then
       ``IRQ_ENABLE`` reads 0 and ``IRQ_STATUS`` reads 0 in bit 3 and in bits
       [31:4].
   * - ``peak_irq_resets``
     - Both resets together at their minimum length, with both bits set. A
       write of 0x8 to ``IRQ_ENABLE`` in the first cycle after them
       completes, and ``IRQ_ENABLE`` then reads 0x8, or 0 if the write was
       answered with ``pslverr``. Bit 3 of ``IRQ_STATUS`` reads 0 and ``irq``
       is low.

The sweep assumes that a read and a write whose setup phases begin at the
same ``pclk`` phase are performed at the same ``clk`` edge. The RTL does so,
but *Correlator interface* does not state it, so a bridge that keeps to the
interface could still fail the sweep.

Runs outside the design description
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command takes at most twelve runs in a design description, and
design.json holds the twelve locked runs. The two window peak runs therefore
stand under ``[[extra_bench]]`` in signoff/pulse_correlator.toml, and from
release 3.0 on the two access-error runs stand beside them, with
``result_reserve`` from release 3.1 on, in the standard and the fast
configuration alike. Make reads them from there for ``make
bench-four-state``, ``make bench-one-lane`` and ``make gating-check``, which
run all seventeen. In a normal sign-off run the command's bench check runs
the twelve of the design description only, and the extra runs count for its
coverage and mutant checks, which fail if one of them does not end in
``BENCH PASS``. At the release bars they do not count,
so there they rest on ``make bench-four-state`` in ``make test`` and on ``make
bench-one-lane`` and ``make gating-check``, which ``make signoff`` runs.

Changes to existing runs
~~~~~~~~~~~~~~~~~~~~~~~~

The ``registers`` run now expects ``IRQ_ENABLE`` to read 0xF after a write
of all ones, where release 1.3 gives 0x7. The case files were generated
before bit 3 existed, so the checks that come from a case mask bit 3 of
``IRQ_STATUS`` and ``IRQ_ENABLE``. The testbench tracks the bit itself, from
the peak records taken, the writes and ``rst_n``, and checks it in 34 case
reads of the two registers, 18 of them in the ``registers`` run. A read during
which a peak record is taken is not checked, because the interface lets it
return either value.

Bad RTL variants
~~~~~~~~~~~~~~~~

Each variant was applied to a scratch copy of release 1.4's patched RTL and run
against the patched testbench. Every one was caught.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Variant
     - Caught by
   * - ``peak_sent`` formed without ``res_tready``
     - ``peak_irq``, ``peak_irq_resets``
   * - ``peak_sent`` formed without ``res_tdata[63]``
     - ``peak_irq``, ``peak_irq_resets``, ``registers``
   * - ``res_tlast`` used in place of the kind bit
     - ``peak_irq``, ``peak_irq_resets``, ``registers``
   * - The event loses to a clear in the same cycle
     - ``peak_irq`` (the sweep)
   * - The pulse is two cycles long
     - ``peak_irq`` (the sweep)
   * - The pulse is one cycle late
     - ``peak_irq`` (the exact ``irq`` timing)
   * - The enable is not ANDed into ``irq``
     - ``peak_irq``
   * - Reset value 1 of the status bit, the enable bit or ``peak_sent``
     - all 14 runs
   * - Status bit 3 not reset by ``rst_n``
     - ``peak_irq_resets``, ``reset_core``
   * - Enable bit 3 not reset by ``rst_n``
     - ``peak_irq_resets``
   * - ``presetn`` clears status bit 3 or enable bit 3
     - ``peak_irq_resets``
   * - Enable bit 3 not writable
     - ``peak_irq``, ``peak_irq_resets``, ``registers``
   * - Status bit 3 not readable
     - ``peak_irq``, ``peak_irq_resets``, ``registers``
   * - A write of 1 does not clear the status bit
     - ``peak_irq``, ``peak_irq_resets``
   * - A write of 0 clears the status bit
     - ``peak_irq``, ``peak_irq_resets``, ``registers``
   * - Bit 4 of ``IRQ_ENABLE`` readable
     - ``peak_irq``, ``peak_irq_resets``, ``registers``

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Every locked run and both window peak runs passed on release 1.4's patched
RTL, which rtl/ now equals, in Verilator and in the four-state simulator. The
workload case prints ``FIGURE block_cycles 2625`` and ``FIGURE
shared_samples 0``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Patched RTL (release 1.4)
     - Run F18
   * - Line coverage
     - 99.908% (1,086 of 1,087)
     - 99.908% (1,086 of 1,087)
   * - Branch coverage
     - 98.952% (472 of 477)
     - 98.952% (472 of 477)
   * - Mutants caught, overall
     - 29 of 30
     - 29 of 30 (survivor 23)
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20 (survivors 90 and 109)

Nothing in the patched code is left uncovered. No mutant was drawn in the
new logic, and the survivors are release 1.3's three, described under
*Surviving mutants*:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Place
     - Mutation
   * - 23
     - ``block_sequencer.sv:518``
     - ``u_bank_0.read_enable`` stuck at 1
   * - 90
     - ``sram_256x32.sv:43``
     - ``read_returning`` never reset
   * - 109
     - ``block_sequencer.sv:542``
     - ``replica_pending`` stuck at 0

Set edge of the bit
~~~~~~~~~~~~~~~~~~~

The first wording of *Correlator interface* set ``WINDOW_PEAK`` two ``clk``
edges after the edge that transfers the peak record. The RTL registers the
transfer into a one-cycle pulse at the transfer edge, and the register file
sets the bit from the pulse at the next edge, one edge earlier than that
wording. The testbench found the difference. The RTL's timing was kept, and
the interface now counts the set edge from the transfer's own edge, as the
second edge. The testbench's latency constant was set to match.

Checks of the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4, ``make signoff`` ran ``make eco-checks`` on the ECO's database
after its sign-off. Beside the project's usual checks on that database, two
belonged to the ECO alone: ``make eco-cell-check`` counted the logic and fill
cells that the ECO added, removed and moved against its bounds, and ``make
clock-drift-check`` held ``clk`` insertion and skew within 10 ps of release
1.3's in the same run. ``make test`` showed both failing on cases of their own.
In run F13 every one of these checks passed but the clock target check, which
stayed open with release 1.3's figures. Both checks and their cases are
retired with the ECO stage, because release 2.0 builds a new layout, and
commit 79ac24c still runs them.

Known weaknesses
~~~~~~~~~~~~~~~~

- No variant checks on its own that a record taken in the last cycle before
  ``rst_n`` sets nothing. The pulse register's input is low while the core is
  in reset, so during a reset of at least 12 ``clk`` cycles the register
  returns to 0 anyway, and a variant that drops its reset shows nothing at the
  ports. The ``rst_n`` check of ``peak_irq_resets`` still holds the rule.
- The variants above were made on scratch copies and are not kept, so ``make
  test`` does not repeat them.
- The sweep rests on the pairing of read and write in the bridge, as given
  under *Window peak runs*.

Access-error interrupt
----------------------

Release 2.2 adds ``IRQ_STATUS.ACCESS_ERROR`` (bit 4) and its enable
``IRQ_ENABLE[4]``, as *Correlator interface*, section Register map, describes
them. In release 2.2 the RTL, model and testbench changes were patches that
``make eco-sources`` applied to a copy in build/eco/src/, because rtl/, model/
and tb/ stayed release 2.1's. The testbench patch was written from
*Correlator specification* and *Correlator interface*.

Release 3.0 applies the three patches to rtl/, model/ and tb/ exactly (commit
3660a42), and tb/ equals the testbench lock. The cases in tests/cases/ are
generated again from the folded model, so the expected values of the case
reads include bit 4. The patched copy and its targets are retired, and commit
a4f1b42 rebuilds them. The results below that name the patched copy hold for
rtl/ and tb/ of release 3.0, which equal it, until the release run repeats
them (section *Speed grades*).

Access-error runs
~~~~~~~~~~~~~~~~~

Both runs drive no case. ``access_error`` takes about 560 us of simulated time
and ``access_error_resets`` about 20 us, each under half a second in Verilator
and in the simulator. ``access_error_resets`` runs with background traffic on
all three input links, with every code disabled.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Check
   * - ``access_error``
     - A read and a write of each of eight holes (0x020, 0x024, 0x03C, 0x060,
       0x07C, 0x400, 0x800, 0xFFC) each set the bit, and a write of 0x10
       clears it again.
   * - ``access_error``
     - A replica write of an enabled code sets the bit and leaves the word
       unchanged. A replica read of that code leaves the bit clear.
   * - ``access_error``
     - A replica write of code 1 while a block of code 1 runs, after the code
       has been disabled, sets the bit. ``STATUS`` shows the block before and
       after it. A replica write of an idle code and a replica read of code 1
       during the block leave the bit clear, and so does the same write of
       code 1 once the block has ended.
   * - ``access_error``
     - Performed accesses next to every edge of the map (0x01C, 0x040,
       0x05C, 0x05F, 0x1000, 0x1FFC), writes of the read-only registers and
       a write of 0 to ``IRQ_STATUS`` leave the bit clear.
   * - ``access_error``
     - Writes of 0x0F, 0xFFFFFFEF and 0 to ``IRQ_STATUS`` keep the bit, and
       0x10 clears it. ``IRQ_ENABLE`` reads 0x1F, 0, 0x10, 0x0F and 0 after
       writes of all ones, 0xFFFFFFE0, 0x10, 0x0F and 0. Bits [31:5] of
       ``IRQ_STATUS`` read 0 in every read of the run.
   * - ``access_error``
     - With ``IRQ_ENABLE`` = 0x10, ``irq`` rises within one ``pclk`` cycle of
       the ``pready`` of the hole read that sets the bit. ``irq`` follows
       writes that clear and set the enable and that clear the bit, by the
       second ``pclk`` rising edge after ``pready``, and a write of 0x0F to
       ``IRQ_STATUS`` keeps it high. With ``IRQ_ENABLE`` = 0x0F, ``irq``
       stays low for 16 ``pclk`` cycles after a hole write.
   * - ``access_error``
     - A write of ``CODE_LEAD[2]`` and a hole read are each started at eight
       offsets, from two ``pclk`` cycles before to five after the first
       ``pclk`` rising edge that follows the end of ``rst_n``. Where the write
       is refused, the hole read must leave the bit clear, and where the write
       is performed, the hole read must set it. Writes that start in the reset
       must be refused, and a write five cycles after it must be performed.
       The run fails if no write after the end of the reset is refused.
   * - ``access_error_resets``
     - ``rst_n`` alone at its minimum length, with both bits set and ``irq``
       high. A read of ``IRQ_ENABLE`` in the first cycle after it completes
       with 0 or with ``pslverr``. ``irq`` stays low for 12 ``pclk`` cycles,
       and then ``IRQ_ENABLE`` reads 0 and bit 4 of ``IRQ_STATUS`` reads 0.
   * - ``access_error_resets``
     - ``rst_n`` in the last ``pclk`` cycle of a hole read, after the access
       was performed. The read completes with ``pslverr`` or is abandoned, and
       both bits read 0 after the reset.
   * - ``access_error_resets``
     - ``presetn`` alone at its minimum length, twice, with both bits set. The
       reads of ``IRQ_STATUS`` and ``IRQ_ENABLE`` in the first cycle after it
       complete normally with bit 4 set, and ``irq`` returns at the fourth
       ``pclk`` rising edge after ``presetn`` rises.
   * - ``access_error_resets``
     - ``presetn`` in the last ``pclk`` cycle of a hole read, with
       ``IRQ_ENABLE`` = 0x10 and the bit clear. The master sees no
       ``pready``, and the read of ``IRQ_STATUS`` in the first cycle after the
       reset gives bit 4 set, with ``irq`` back at the fourth ``pclk`` rising
       edge.
   * - ``access_error_resets``
     - Both resets together at their minimum length, with both bits set. A
       write of 0x10 to ``IRQ_ENABLE`` in the first cycle after them
       completes, ``IRQ_ENABLE`` then reads 0x10, or 0 if the write was
       answered with ``pslverr``, bit 4 of ``IRQ_STATUS`` reads 0, and
       ``irq`` is low.

The reset sweep of ``access_error`` cannot tell from the ports whether a hole
read that is answered with ``pslverr`` was refused for the reset or performed
and refused as a hole. Each offset therefore runs twice, once with a write of
``CODE_LEAD[2]``, whose ``pslverr`` shows the refusal for the reset, and once
with the hole read. The two trials start in slots that lie a whole number of
both clock periods apart, so that both meet the reset at the same phase of
both clocks. At a resolution of 1 ps the ``clk`` period is 13.020 ns and the
slots are 26.04 us apart. On the patched RTL
the writes that start up to the first ``pclk`` cycle after the reset are
refused and the later ones are performed, and the hole reads agree at every
offset.

A cut in the last ``pclk`` cycle needs the time of ``pready``. The run times
a hole read that starts at a ``pclk`` falling edge with a known phase of
``clk``, as the window peak sweep does, and then starts the read to be cut at
the same phase, with the reset 15 ns before the edge at which ``pready`` rose.
The acknowledge crosses two flops before ``pready``, so the access was
performed at least two ``pclk`` edges before the reset. If ``pready`` comes
before the reset, the cut is tried again, up to four times.

Changes to existing runs
~~~~~~~~~~~~~~~~~~~~~~~~

A refused access now leaves bit 4 set, so every fixed check of the testbench
that reads ``IRQ_STATUS`` or ``IRQ_ENABLE`` after a hole or a write of all
ones changes with the patch.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 2.1
     - Patched
   * - ``registers``: ``IRQ_ENABLE`` after a write of all ones
     - 0xF
     - 0x1F
   * - ``registers``: ``IRQ_STATUS`` after the holes
     - not read
     - 0x10
   * - ``registers``: ``IRQ_STATUS`` after the discarded ping, and after a
       write of 0x3
     - 0x4
     - 0x14
   * - ``registers``: ``IRQ_STATUS`` after a write of 0x4
     - 0
     - 0x10, then 0 after a write of 0x10
   * - ``peak_irq``: ``IRQ_ENABLE`` after writes of all ones and
       0xFFFFFFF8
     - 0xF and 0x8
     - 0x1F and 0x18
   * - ``peak_irq``, ``peak_irq_resets``: bits of ``IRQ_STATUS`` that must
       read 0 in every read of ``WINDOW_PEAK``
     - [31:4]
     - [31:5]
   * - Read in the first cycle after a case's ``presetn``
     - Hole 0x020, answered with ``pslverr``
     - ``PRODUCT_SHIFT``, without ``pslverr``

The read after a case's ``presetn`` is the testbench's own and is not among
the case's actions, so the model cannot count a bit that it sets. A register
read still shows that the first access after ``presetn`` completes. The
expected values of the reads in the cases come from the patched model. Bit 3
stays masked in them and tracked by the testbench, as in release 1.4.

Results on the patched copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/pulse_correlator_eco2.toml --only
lock,design,bench,coverage,mutants`` passed on the patched copy, with every
one of the sixteen runs at ``BENCH PASS``. ``make eco-bench-short`` passed the
``registers`` and both access-error runs in the simulator. The workload case
prints ``FIGURE block_cycles 2625`` and ``FIGURE shared_samples 0``, as in
release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Patched RTL (release 2.2)
     - Release 2.1
   * - Line coverage
     - 99.908% (1,086 of 1,087)
     - 99.908% (1,086 of 1,087)
   * - Branch coverage
     - 98.952% (472 of 477)
     - 98.952% (472 of 477)
   * - Mutants caught, overall
     - 29 of 30 (survivor 23)
     - 29 of 30 (survivor 23)
   * - Mutants caught, control logic
     - 18 of 20 (survivors 90 and 109)
     - 18 of 20 (survivors 90 and 109)

No mutant was drawn in the new logic, and the survivors are the three
described under *Surviving mutants*.

On release 2.1's RTL the patched testbench fails where it must:
``access_error`` with 33 errors, among them every hole and refused replica
write and the five sweep offsets where the write was performed,
``access_error_resets`` with 11, among them the reads after ``presetn`` and
``irq`` at the fourth edge, ``registers`` with 5 and ``peak_irq`` with 2.
``peak_irq_resets`` passes there, because it never sets bit 4.

Bad RTL variants
~~~~~~~~~~~~~~~~

Each variant was applied to a scratch copy of the patched register file and
run against the patched testbench in ``access_error``,
``access_error_resets``, ``registers``, ``peak_irq``, ``peak_irq_resets`` and
``reset_core``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Variant
     - Caught by
   * - The event formed without the perform strobe
     - ``access_error``, ``access_error_resets``
   * - The event on holes alone
     - ``access_error``
   * - The event on refused replica writes alone
     - ``access_error``, ``access_error_resets``, ``registers``
   * - The event on replica writes of enabled codes only, not running ones
     - ``access_error``
   * - The event on writes only
     - ``access_error``, ``access_error_resets``
   * - A write of 1 does not clear bit 4
     - ``access_error``, ``access_error_resets``, ``registers``
   * - A write of 0 clears bit 4
     - ``access_error``, ``registers``
   * - ``IRQ_ENABLE[4]`` not writable
     - ``access_error``, ``access_error_resets``, ``registers``,
       ``peak_irq``
   * - ``IRQ_ENABLE[4]`` not readable
     - ``access_error``, ``access_error_resets``, ``registers``,
       ``peak_irq``
   * - ``IRQ_STATUS[4]`` not readable
     - ``access_error``, ``access_error_resets``, ``registers``
   * - Bit 4 left out of ``irq``
     - ``access_error``, ``access_error_resets``
   * - ``irq`` from bit 4 without its enable
     - ``access_error``, ``registers``
   * - Status bit 4 kept through ``rst_n``
     - ``access_error``, ``access_error_resets``
   * - Enable bit 4 kept through ``rst_n``
     - ``access_error_resets``
   * - Reset value 1 of status bit 4
     - all six runs
   * - The event three ``clk`` cycles late
     - none (see below)

Known weaknesses
~~~~~~~~~~~~~~~~

- A bit that is set up to three ``clk`` cycles after the perform edge is not
  seen at the ports. Every later access still sees the bit, and ``irq`` still rises
  within the pclk cycle after ``pready`` that *Correlator interface* allows.
- The reset sweep rests on the bridge refusing an access for the reset
  whatever its address, which *Correlator interface* does not state.
- A hole access cut by ``presetn`` before the register file performed it is
  not checked, because the ports cannot show when that was.
- The variants above were made on scratch copies and are not kept, so ``make
  test`` does not repeat them.

Checks of release 2.2
---------------------

The checks of this section ran in release 2.2 and are retired in release 3.0
with the metal-only stage, the patched copy and release 2.2's sign-off
configuration. Commit a4f1b42 rebuilds releases 2.1 and 2.2 and runs every one
of them. In release 3.0 the access-error runs belong to the ordinary bench,
four-state, one-lane and gating runs of both grades (section *Speed grades*).

Release 2.2's database was the metal-only stage (``7_metal``) on release 2.1's
final database. ``make signoff`` builds release 2.1 first and then the stage,
its views, its sign-off run and the project's checks on it. The stage checks
itself as it runs. It stops before routing and again at its end if any
master, place or orientation differs from release 2.1, the splice stops if a
net outside the change differs from release 2.1's DEF, and the final step
counts the antenna faults on the changed nets.

Sign-off run
~~~~~~~~~~~~

``make eco-signoff-run`` runs the sign-off command with the ECO's own
configuration, signoff/pulse_correlator_eco2.toml, into
build/signoff/pulse_correlator_eco2/. The configuration includes the same
limits as release 2.1 and runs every check of the command: timing in both
modes at every corner, slew, capacitance, antennas, DRC, LVS, routing, IR
drop, the power goals, structure, equivalence against the resynthesized
patched RTL and against the patched RTL, gate simulation, the sixteen runs of the patched bench, coverage
and mutants. Its frozen check compares the database with release 2.1's final
DEF (build/layout/6_eco.def) and keeps the base layers, the placement, the
pins, the pin order and the outline.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Goal
     - Bound
     - Reason
   * - ``cells_added``, ``cells_removed``, ``cells_resized``,
       ``cells_moved``
     - 0 each
     - A metal-only change adds, removes, resizes and moves no cell.
   * - ``nets_rerouted``
     - at most 35
     - The count of nets that the change script touches: 17 new nets, 14
       nets of release 2.1 that gain or lose pins, and the group's 4 tie nets.
   * - ``clock_power_mw``, ``power_mw``
     - 17, 131.6
     - Release 2.1's goals, unchanged.

Project checks
~~~~~~~~~~~~~~

``make eco-checks`` runs the project's checks on release 2.2, names every
check that fails in its last line, and fails if any does.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Check
     - Target
     - Input and rule
   * - Cell list
     - ``eco-check-cells``
     - The patched synthesis netlist and the stage's netlist and DEF hold no
       banned master.
   * - Hold share
     - part of ``eco-checks``
     - The stage's DEF, with release 2.1's hold repair logs. Hold buffers
       stay under 8% of the cell area.
   * - Floorplan
     - ``check-floorplan``
     - Release 2.1's placement, which the frozen check holds release 2.2 to.
   * - Scan shift
     - ``scan-check``
     - The stage's netlist. Patterns shift through all eight chains (seven of
       1,188 registers and one of 1,187).
   * - Four-state reset
     - ``eco-reset-x-check``
     - The patched RTL. No control output, ``irq`` among them, is unknown
       after reset.
   * - Four-state bench
     - ``eco-bench-four-state``
     - The patched copy. The sixteen runs pass in the simulator.
   * - Clock slew
     - ``clock-slew-check``
     - The ECO's hand-off netlist and SPEF. Every clock pin is within
       0.23 ns at the three corners, in both modes.
   * - Clock inversion
     - ``clock-inversion-check``
     - The stage's netlist. Every clock pin sees an even count of inversions.
   * - Clock target
     - ``clock-target-check``
     - The ECO's hand-off netlist and SPEF. ``clk`` insertion at most 4.5 ns
       and skew at most 0.35 ns at ss.
   * - Gating
     - ``eco-gating-check``
     - The patched RTL on the sixteen runs, cross-checked against the
       patched synthesis netlist.
   * - Spare cells
     - ``spare-check``
     - The stage's database with the used list eco/spares_used.txt. The tie
       rules hold for every spare that the list does not name.
   * - Mask comparison
     - ``mask-diff``
     - Release 2.1's and 2.2's GDS. Only ``mcon`` and the ``met1`` to
       ``met4`` signal layers with their vias change.

Every clock net's wiring is release 2.1's, so the clock slew and target
checks are expected to read release 2.1's figures of run F19. That comparison
is made by reading the two reports, not by a check. The other checks are
release 2.1's own, run on release 2.2's inputs. The mask comparison, the one
check new in release 2.2, is seen to fail in ``make test`` on drawn layout
pairs (section *Spare cells*, under *Mask comparison*).

Changed paths
~~~~~~~~~~~~~

``make eco-paths`` reports setup and hold of the changed paths at ss, tt and
ff on the ECO's hand-off views, into build/eco/paths/. It covers the paths
from the two used registers, the paths into them, and the rewired register
inputs. The report is a record for the run records, not a check: it fails
only when the timer cannot run, and the sign-off run judges the same paths
against the limits.
