Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. The plan was then
fixed. A second set of cases, found by reading the plan and the requirements,
followed (S1 to S5), the clock structure of release 1.2 had a review of its own
(K1 to K4), the clock gating and distribution of release 1.3 another (G1 to
G5), the window peak ECO of release 1.4 another (E1 to E3), the clock
structure of release 2.0 another (V1 to V5), the spare cells of release 2.1
with the metal-only ECO planned on them another, the access-error change
that release 2.2 makes on them another (M1 to M4), and the fast grade of
release 3.0 a last one (Q1 to Q5). The spare review's rows are again named S1
to S5, and they stand in a table of their own (section *Review of the spare
cells (releases 2.1 and 2.2)*), as do M1 to M4 (section *Review of the
metal-only ECO (release 2.2)*) and Q1 to Q5 (section *Review of the fast grade
(release 3.0)*). Every row stays open until
its test or run exists and passes. The fifth column names it, and the last gives
its result. For R1 to K4 that is the result at release 1.2: run F9 (``make
signoff`` on commit bb4d5a3), whose testbench runs, one-lane runs, LVS and
routing all passed, and whose floorplan and placement passed the floorplan
check. For G1 to G5 it is the result on the commit that the row names, or that
it comes from the release 1.3 run. For E1 to E3 it is the result of run F13
(``make signoff`` on commit 61e1d7d), which rebuilt release 1.3 and ran the
ECO on it. For V1 to V5 it is the result of run F18 (``make signoff`` on
commit b8b7fbf), the release run of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 7 27 27 24 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R1
     - high
     - While codes 0 to 2 run, software loads code 3. The APB write to
       replica macro 0 and the lane read of code 1 want port 0 in one cycle,
       and ring writes meet the load about once a block.
     - An arbiter on each single-port macro. Lanes first on replicas, APB
       waits with ``pready`` low (1 cycle with one lane, at most 128 with two). A ring
       write takes the port and the load waits a cycle. Writes to a code that
       is enabled or used by the running block are refused.
     - ``+test=replica_load`` (load and read back code 3 during a three-code
       run, write swept over a product phase); ``+test=meetings`` (reads of a
       running code's replica during its product phase); ring writes against
       the load in ``+test=workload``. The block has two lanes;
       ``make bench-one-lane`` runs every case on a one-lane copy of the top.
     - pass in run F9
   * - R2
     - high
     - Code 0's window ends at 102,300 on channel 0. The block starting at
       102,400 has produced lags up to 102,143 only, yet the peak record
       would leave at its start, 157 lags early.
     - A block with newest sample N gives lag times N-255 to N-128, and
       ownership compares lag times. Two ping slots per code. A peak record
       leaves when the window closes after its last lag.
     - ``+test=window_edges`` (peaks in a window's last 128 lags on every
       channel phase, a re-ping 50 samples after a window ends), against the
       model.
     - pass in run F9
   * - R3
     - high
     - The kit LEFs put port 0 address and control pins on the left edge and
       port 1 pins on three edges. With rows flush to the core edge, tie nets
       of ``clk1`` and ``addr1`` face the boundary.
     - Pins by edge from the LEF, ring 0 FN and ring 3 S so that left-edge
       pins face shared channels, a channel beside every work bank, the core
       a few um inside the die.
     - The floorplan check (macro orientation, pin sides, channels), global
       route of the tie nets at the first placement, LVS opens in the first
       full pass.
     - pass in run F9
   * - R4
     - medium
     - Code 0 pings at 0 with channel 2's delay at 1,000. A prediction of
       1,200 arrives at 1,100 and would move the open window, so lags 1,057
       to 1,149 lose their owner.
     - A ping's window on each channel is fixed when its event is accepted.
       Later predictions apply to later pings.
     - ``+test=window_edges`` (depth event inside an open window) and
       ``+test=meetings`` (every channel's depth moved while its block is in
       flight), against the model.
     - pass in run F9
   * - R5
     - medium
     - ``rst_n`` pulses for 120 ns during a write. The request is still high
       when the clk side leaves reset, so the write takes effect. A
       ``presetn`` edge resets the held address and data.
     - The pclk side lowers its request when it answers ``pslverr``. After its
       reset the clk side acts only once it has seen the request low. The
       holding registers have no reset.
     - ``+test=reset_apb`` and ``+test=reset_both``: each reset at its
       minimum length in every cycle of the handshake.
     - pass in run F9
   * - R6
     - medium
     - Both counters stand at 10,000,000 when ``rst_n`` pulses alone. The
       block restarts at zero and no lag is owned for about 50 s.
     - ``SAMPLE_COUNT`` lets software realign the sequencer. After ``rst_n``
       every ping is cleared and every code is disabled.
     - ``+test=reset_core``.
     - pass in run F9
   * - R7
     - medium
     - ``res_tready`` falls for one cycle while beat A is shown. An egress
       that uses a registered ready loses A or shows it twice.
     - ``res_tready`` drives the output register's enable through one gate.
       Input links use a two-entry skid buffer.
     - ``+test=streams`` (random ``res_tready`` with single-cycle drops,
       stream assertions on every link); ``+test=result_stall`` (paced and
       held result stream, nine blocks waiting or running).
     - pass in run F9
   * - R8
     - medium
     - An outline sized on the synthesized netlist at 48% reaches 72 to 77%
       local density after scan, taps, tree and repair.
     - Starting utilization counts the scan-inserted netlist entering
       placement. Halos of about 5 um except on pin edges. The floorplan
       check reports local density after every stage.
     - The floorplan check's figures, the density map and global-route
       overflow at the first placement (runs/).
     - pass in run F9
   * - R9
     - medium
     - A row of three 512x32 macros is about 2,150 um wide, which needs at
       least about 0.40 mm2 of starting cells at 48% and 1.4:1.
     - The bound is stated, with a corrected example. Below it the macro
       arrangement changes, never the netlist.
     - The outline calculation of the floorplan stage against the first
       synthesis area (runs/).
     - pass in run F9
   * - S1
     - high
     - Code 0's old window is 500 to 3,000 and the next ping's window starts
       at 1,100. A peak rule that waits for the old window's end holds about
       1,900 records behind the old peak, the result queue fills and the
       block hangs. One running peak per code and channel also mixes the two
       windows.
     - The old window ends at the earlier of its end and the new window's
       start; its peak record leaves at that lag, before any record of the
       new window, and the running peak is cleared.
     - ``+test=window_overlap``, against the model.
     - pass in run F9
   * - S2
     - medium
     - After ``rst_n`` in mid-frame the first beat is channel 4's, so the two
       halves of the boom count times one sample apart. A free-running
       counter also runs ahead of the lag times when the decimator starts
       late.
     - Beats are discarded until the first beat of channel 0, which starts
       every channel's count. ``SAMPLE_COUNT`` counts channel 0's accepted
       samples.
     - ``+test=reset_core`` (reset in mid-frame, first beat of another
       channel).
     - pass in run F9
   * - S3
     - medium
     - With two lanes a replica write waits up to 137 cycles. A ``presetn``
       pulse drops the request, the next write B is taken as completed by
       A's acknowledge, or the held registers change under a granted port.
     - The clk side abandons a waiting access when its synchronized request
       falls. ``presetn`` must be held for at least 160 ns, which covers the
       abandon and the acknowledge's return to low.
     - ``+test=reset_apb`` (``presetn`` cuts replica writes that wait behind
       both lanes).
     - pass in run F9
   * - S4
     - medium
     - A ping stamped in the old time base arrives after ``rst_n`` and before
       realignment, fills a slot, and later takes another code's echoes.
     - Events for a disabled code are accepted and discarded. A code's pings
       are cleared at the first block start after it is disabled. Software
       realigns the sequencer before it enables any code.
     - ``+test=stale_ping``; ``+test=meetings`` (events judged against the
       enable bits when the scheduler takes them).
     - pass in run F9
   * - S5
     - medium
     - ``rst_n`` falls while an APB write to a replica is at the macro's
       pins; the cleared address bits can write a word of another code.
     - ``rst_n`` leaves every replica undefined; software must reload a
       code's replica before enabling it. The reset test reloads them.
     - ``+test=reset_core`` (replicas reloaded after the reset, against the
       model).
     - pass in run F9
   * - K1
     - high
     - Trunk nets measure about 0.21 fF/um at ss. A ``clkbuf_8`` 400 um from the next stage drives
       about 87 fF and its edge reaches 0.248 ns at ss, over the 0.23 ns clock-path limit.
     - Trunk and distribution stages are ``clkinv_8`` cells spaced by the load that keeps each edge
       near 0.20 ns at ss in the Liberty (100 fF, with 21.6 fF of input and 0.25 fF/um of wire, about
       310 um), and an edge from a node with k children starts within a k-th of that load.
     - ``make clock-check`` on the final stage (every clock pin at every corner and mode) and
       ``make clock-check-cts`` on the tree stage's estimate; stage delays from the pin to the latest
       sink in the run record *Clock tree runs*.
     - pass in run F9: every clock pin within 0.23 ns at every corner and mode (0.216 ns worst), trunk stages 0.215 to 0.251 ns
   * - K2
     - high
     - Of release 1.1's clock power the leaves take 12.57 mW, the level above 3.80 mW and the upper
       levels 1.69 mW, so rebuilding the upper levels alone leaves about 18.5 mW.
     - Clock power target at most 17 mW. Leaves aimed at 0.19 ns in clusters of 32 (0.12 ns for the
       longer nets).
     - Sign-off's ``clock_power_mw`` under a goal, and the clock power by level from ``make
       clock-report`` in the run record *Clock tree runs*.
     - pass in run F12: 15.39 mW against the 17 mW goal, after release 1.3 gated the slot storage
       and the running peaks (G1 to G5). Release 1.2 had missed it at 20.12 mW in run F9, where the
       leaves took 12.46 mW as in 1.1 and larger leaf clusters did not lower it
   * - K3
     - high
     - Ten of the twelve clock gates drive only SRAM clock pins. Fed from a tap, a ring gate's macro
       pin comes 0.54 ns before the tap's registers; a bank gate halfway between its pins lands under
       the macro's blockage.
     - The bank, ring and replica gates stand beside their macro pins (a bank gate in the channel
       beside its bank, halfway between its pins), outside the tree builder's sinks, and are fed from
       the clock cell whose arrival brings their macro pins to the registers' mean. The two
       product-lane gates are ``sdlclkp_4`` cells at their domain's middle.
     - ``make clock-check`` with the macro clock pins among the sinks, and the macro pins against
       the register mean at ss in the run record *Clock tree runs*.
     - partly: ring, replica and lane pins and banks 1 and 3 within 0.16 ns of the register mean in run F9; bank 2's pins 0.22 to 0.26 ns early and bank 0's 0.36 ns early, which sets the skew (``signoff/pending``)
   * - K4
     - medium
     - The write band holds 6,714 sinks, the read band 2,258 and the bank-row channels 378. An
       H-tree with as many taps in each band gives a write-band tap three times the sinks and one or
       two more levels.
     - Taps allotted by sink count, three a column in the write band and one in the read band,
       taps of their own for the channel sinks, and the early taps padded to the latest.
     - Skew judged by ``make clock-check-cts`` at the tree stage and by ``make clock-check`` on the
       final stage, with the sinks per tap in the run record *Clock tree runs*.
     - open: registers alone span 0.348 ns in run F9, but skew with the macro pins is 0.540 ns against 0.35 ns (``signoff/pending``)
   * - G1
     - high
     - A gate whose enable misses one load condition holds its register at the old value, and
       neither the locked testbench nor equivalence sees it. ``peak_owned`` clears at
       ``walk_begin``, on a code cleared by the snapshot unit, outside ``running``: behind the peak
       gate a disabled code's owned flag would survive into its next window.
     - Each enable is every condition under which its registers load, those driven from other
       units and clears included. ``peak_owned`` stays on the free-running clock; only
       ``peak_magnitude`` and ``peak_time``, which load only while ``running``, are gated. The slot
       storage loads only on ``accept``.
     - The gating check (``make gating-check``): all 12 locked cases with the gates transparent,
       every gated register compared with its enable at every edge, and a proof by induction per
       gate (verification plan, section Gating check).
     - pass on commit 0f3f2f6's RTL: no violation in 1,548,123 cycles at any of the four register
       gates, every proof closed at step 1
   * - G2
     - medium
     - A group gated for its size alone can load in most cycles and save little, while its gate and
       root add a stage in front of its registers. The next groups by size, the transform datapath
       (1,141 registers) and the egress entries (1,024), load in 13.3% and 1.1% of cycles.
     - Every candidate group's duty is measured on the workload before groups are chosen, with the
       saving estimated from run F9's clock power per sink, and groups are taken largest saving
       first until the estimate is under 17 mW with margin.
     - ``make gate-duty`` on commit 05760c0: the measured duty table in the run record *Clock
       power*; sign-off's ``clock_power_mw`` under the goal.
     - pass: nine groups measured; estimate 15.02 mW with the slot storage and the running peaks
       gated; sign-off's clock power 15.39 mW in run F12 (goal 17 mW)
   * - G3
     - high
     - A gate cell reaches the 0.23 ns edge at about 40 fF, so a gate that drives its registers'
       tree directly exceeds the clock-path limit; and a gate takes the place of a stage on its
       path, so a slow gate adds to the insertion delay of all its registers.
     - Every gate is sized for its load, its edge within 0.23 ns at ss: the register gates are
       ``sdlclkp_4`` and drive the branch drivers of their own tree, through an inverter beside them
       where that tree's count of inverters is odd; a bank gate drives a root and a buffer halfway to
       each macro pin.
     - The clock slew check at every clock pin at every corner and mode (``make
       clock-slew-check`` on the final stage, ``make clock-check-cts`` at the clock tree stage).
     - pass in run F12: every clock pin within 0.23 ns at every corner and mode, worst 0.211 ns at
       ss, after the ECO stage's clock rounds; the register gates' ``GATE`` paths keep more than
       5 ns
   * - G4
     - high
     - In run F9 the tree builder gave each tap four levels of 0.27 to 0.40 ns (1.67 ns from the tap
       to the latest sink), and each binary branch of the distribution halved a stage's reach. Hung
       from a column, a gate of 1,776 or 1,440 registers needs more levels than a tap and sets the
       insertion delay.
     - A stage budget from the pin to every sink: taps of about 130 registers, exactly two levels
       below a tap, an inverter of its own at the start of every distribution edge, and each coarse
       gate at the root of a tree of its own, fed from the trunk or distribution cell whose
       measured arrival suits it.
     - ``make clock-check-cts`` at the clock tree stage, with the taps and levels from the stage's
       log; ``make clock-target-check`` on the final stage.
     - open after three structures. In run F12 the budget held at the clock tree stage (3.64 to
       4.27 ns on the estimate) but not after extraction, which added 0.3 to 0.5 ns on the longest
       nets, and the slew repairs then delayed a channel tap and the bank pins: insertion 4.106 to
       4.894 ns and skew 0.788 ns against 4.5 and 0.35 ns, with clock power at 15.39 mW (goal met).
       59 band and channel taps and 18 gate taps, two levels below each (``signoff/pending``, run
       record *Clock gating runs*)
   * - G5
     - medium
     - A gating check that cannot fail, such as one whose monitor reads an empty register list or
       whose transparent cell is not used, passes every design.
     - tests/cases/gating_bad drops ``operand_valid`` from the product lane's enable, and ``make
       test-gating-check`` passes only if the check fails on both lane gates and no other, by the
       means that the case names (the proof for this patch). The gating check runs in ``make
       test`` and ``make signoff``.
     - ``make gating-check`` and ``make test-gating-check`` in ``make test``; ``make
       gating-check`` in ``make signoff``.
     - pass on commit 86b6e7e: a counterexample in base case 2 on each lane gate in the
       proof (the simulation counts 0 violations, because no run gives a lane an isolated product);
       the gating check passed on the same commit
   * - E1
     - high
     - A stage that routes once and then repairs slew and hold, repairs antennas and refills leaves
       the repair buffers on ``peak_sent`` (1.5 to 2 mm, 300 to 400 fF from a drive-1 flop whose
       limit is 0.115 pF at ss) without wires, the old wire still reaching the far sink, and the
       diodes and new cells unconnected to the supplies. LVS, routing, capacitance and slew fail.
     - Repeaters planned on the long net and placed with the patch. The stage takes fill out,
       places with the frozen cells locked, repairs on the sign-off's parasitics, runs detailed
       placement, destroys the wires of changed nets, routes incrementally, repeats antenna repair
       and detailed routing until clean, then fills and connects supplies. Leftover hold endpoints
       get ordinary buffers.
     - The ECO's sign-off run (routing, LVS, DRC, antenna, electrical) and the stage's log of each
       step (run record *Window peak ECO*).
     - pass in run F13: four ``buf_4`` repeaters planned on ``peak_sent`` (1,425 um) and placed with
       the patch, one hold buffer on its D input; the sign-off's routing, LVS, DRC, antenna and
       electrical checks pass on the ECO database; no router violation or antenna fault after the
       first detailed routing round
   * - E2
     - medium
     - Each new flop adds 4 to 10 fF to a shared leaf, 8 to 20 ps on a ``clkbuf_8`` and 13 to 35 ps
       on a ``clkbuf_4`` at ss. On the leaf of the latest sink that worsens insertion and skew by more
       than the 10 ps allowed.
     - The leaf is chosen by arrival and distance: latest arrival plus computed shift at or below
       release 1.3's latest sink, slew within the 0.21 ns aim. The shift is recorded for each leaf and
       hold is rechecked at its registers.
     - ``make clock-drift-check`` and the clock slew and target checks on the ECO database against
       release 1.3's; the shifts in the run record *Window peak ECO*.
     - pass in run F13: leaves shifted by 11.8 to 18.0 ps measured (9.2 to 17.6 ps computed), none
       carrying the latest sink; ``clk`` insertion 4.894 ns and skew 0.788 ns, +0 ps against release
       1.3; worst hold at the leaves' registers +0.053 ns at ff; clock slew 0.211 ns worst
   * - E3
     - medium
     - Cones copied whole from the resynthesized netlist reuse none of the frozen read decode and
       compares, and each new flop displaces at least three fill cells, so cells added and removed
       reach about 100 each against targets sized for 23.
     - The patch is a difference on the frozen netlist, tracing the ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` select nets from the bit 2 logic. Logic cells, fill cells and rerouted nets
       have separate bounds, set before the first run from a count of the patch.
     - The sign-off's frozen figures against the ECO's goals, ``make eco-cell-check`` for fill, and
       equivalence of the ECO database with the resynthesized patched RTL.
     - pass in run F13: 15 logic cells added (goal 27), none removed, resized or moved; 29 fill
       cells removed and 27 added (bounds 54 and 162); 108 nets rerouted (goal 165); the sign-off's
       equivalence of the ECO database with the resynthesized patched RTL passes
   * - V1
     - high
     - A ``clkinv_4`` leaf reaches a 0.19 ns edge at about 52 fF and the 0.23 ns limit at about
       64 fF at ss, so release 1.3's leaves of 14 registers overrun the limit as inverters. A coarse or
       lane gate's tap of 180 to 228 registers needs five or six ``clkinv_8`` level inputs (102 to
       122 fF of pins), and the tap's edge reaches 0.27 to 0.30 ns.
     - Leaf, level and tap sizes come from the Liberty at the 0.19 ns aim: leaves of at most 10
       registers, levels of four leaves, taps of at most 120 registers (``clock_tap_sinks``). A
       column stacks as many taps as that needs, and a coarse gate's tree takes the next power of two
       of taps (16 for the slot gate, 16 for the peak gate, 2 for each product lane gate).
     - ``make clock-budget`` (cell, load, delay and edge of every stage in the run record *Clock
       budget*), and the clock slew check at every pin, corner and mode on the final stage.
     - pass in run F18: leaves of at most 10 registers (1,082 leaf drivers, 8.64 registers each
       on average), 57 distribution taps and 36 gate taps of at most 120 registers; the clock slew
       check passes at every pin, corner and mode, worst 0.215 ns at ss against 0.23 ns
   * - V2
     - high
     - A ``clkinv_8`` input takes 20.4 fF against 3.9 fF for a ``clkbuf_8``. Run F12's latest sink
       hangs on a channel tap that the ECO copied twice beside a band tap, so with inverters that
       column net carries 81 fF of pins, about 131 fF with its wire, and a 0.248 ns edge. A copy of a
       level then loads the tap's net over the 0.21 ns aim, and the ECO's rounds can end with a pin
       over it.
     - Every net that feeds inverters is budgeted with their input pins, column nets included. Each
       channel tap has an edge of its own from the column's parent with the column's stages. Every
       ECO round measures all clock nets again on a new extraction, the input nets of the last
       round's copies among them, and the stage logs any clock pin still over 0.21 ns after its
       rounds.
     - The ECO stage's log of each round (clock pins over 0.21 ns) and the clock slew check on the
       final stage.
     - pass in run F18: the ECO's rounds ended with 4 clock pins over the 0.21 ns aim and none over
       the 0.23 ns limit; the clock slew check passes on the final stage (worst 0.215 ns at ss)
   * - V3
     - high
     - A ``clkbuf_4`` pad in front of a ``clkinv_8`` tap adds about 0.27 ns and moves the taps beside
       it on the column 0.04 ns earlier, a step of 0.31 ns, so a tap 0.12 ns early ends 0.19 ns
       late. Leaves of 7 and 14 registers differ by 0.07 ns and levels of two and four leaves by
       0.05 ns more. An inversion check at the clock tree stage alone misses a feed that the ECO
       moves.
     - The ECO's balance feeds a few taps one stage earlier through an inverter of their own
       (``clkinv_8``, ``clkinv_4`` or ``clkinv_2``), a step finer than a pad, sizes an item's outer
       pad down (0.01 to 0.045 ns), holds back early levels and leaves inside an item by a smaller
       cell, and moves taps by ``clkbuf_8`` pads only for larger differences; sizes are judged by
       the timer on the stage's extraction, and a round that gains under 10 ps moves nothing. The
       skew budget is the largest step (0.15 ns),
       the spread inside a tap (0.10 ns) and the extraction residue (0.05 ns). The inversion check
       runs after every ECO round.
     - The ECO stage's log of each round (insertion and skew at ss), ``make clock-target-check``
       on the final stage, and ``make clock-inversion-check`` with its failing case
       (``make test-clock-inversion-check`` in ``make test``).
     - pass in run F18: the rounds read 0.428, 0.453 and 0.329 ns of skew at ss, and ``make
       clock-target-check`` reads 0.327 ns on the final stage against 0.35 ns; the inversion check
       passed after every round and on the final stage (9,500 clock pins at an even count)
   * - V4
     - medium
     - Release 1.3's 4.894 ns less a saving of 0.38 ns is 4.51 ns, with no margin. The latest path
       saves least: its column stage slows to about 0.26 ns with inverter pins, its tap sees a slower
       edge, and the ECO's halfway ``clkbuf_8`` stays, so it lands near 4.62 ns, which pads cannot
       pull in.
     - Insertion is budgeted stage by stage from the Liberty to every kind of latest sink, with the
       5% derate and 0.30 ns of extraction residue, and must keep 0.15 ns of margin before the tree
       is built. A coarse gate's feed counts lateness three times earliness, since pads can delay a
       branch but nothing can speed one up. Release 1.3's first trunk cell is already a
       ``clkinv_8``, so the trunk takes five or six inverters, whichever gives the taps their phase.
     - ``make clock-budget`` in ``make test`` (run record *Clock budget*: latest sink 4.131 ns with
       the residue, in a product lane gate's tree), and the stage delays to the latest sink on the final
       extraction beside it.
     - pass in run F18: ``clk`` insertion 3.760 to 4.087 ns at ss on the final stage, 0.413 ns under
       the 4.5 ns target, against 4.131 ns budgeted with the residue; the latest sink hangs on band
       tap 3 (stage delays in the run record *Release 2.0 runs*)
   * - V5
     - high
     - Seed 5 was the best of ten draws of release 1.3's netlist, which ranged from 417 to 11,213
       gcell edges short, and the only one under 589; the default draw left 652 router violations
       after seven rounds. The folded netlist synthesizes to 35,389 cells, 72 more than release
       1.3's, so it is a new draw.
     - Seeds 1 to 10 are swept again on the folded netlist, and the draw is chosen by the edges
       short at placement and at the first global route (``make route-probe``).
     - Runs PS1 to PS10 in the run record *Release 2.0 runs*, and the release run's overflow after
       each routing step.
     - pass in run F18: seed 6, 1,326 gcell edges short at placement, 471 at the first global route,
       1,349 after the repair on global routes and 1,652 after the antenna repair; the detailed
       router ended with no violation in its first round

One-lane runs
-------------

The sign-off bench never overrides a parameter, so it runs the top's two
lanes. ``make bench-one-lane`` builds a copy of the top with one lane and runs
every case on it, which covers the one-lane figures of R1.

Review of the spare cells (releases 2.1 and 2.2)
------------------------------------------------

The spare cells of release 2.1 and the metal-only ECO planned on them for
release 2.2 had a review of their own, by a reviewer who had no part in that
plan. The cases were worked by reading and arithmetic, and no flow was run. The
plan was changed for every finding. This table's S1 to S5 share their names
with the plan's second set of cases in the table above, but they are a separate
set, the findings on the spare cells. The result of S1, S2, S4 and S5 is that
of run F19 (``make signoff`` on commit c0017dd), the release run of release
2.1, and that of S3 is the result of run F20, with release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 5 7 27 27 24 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - S1
     - high
     - The plan tied every spare register's ``D``, ``SCD`` and ``SCE`` low and
       also stitched it into a chain. A spare created as ``sdfrtp_1`` is never
       swapped, so its ``SCE`` stays tied and in shift it loads ``D`` = 0 on
       every edge. A chain with a spare at position 600 of 1,188 returns the
       588 bits behind it and then only zeros, and the scan shift check fails
       on every chain that holds a spare.
     - Ties are set pin by pin: ``D`` low, ``RESET_B`` high, ``CLK`` on the
       free-running tree, ``SCE`` on the scan-enable net and ``SCD`` on the
       chain. The spare check's tie rule is per pin.
     - The scan shift check through all eight chains (``make scan-check``,
       seven of 1,188 and one of 1,187), and the spare check's failing case of
       a tied ``SCE`` (``make test-spare-check``).
     - pass in run F19: every chain shifts (7 x 1,188, 1,187, no mismatch);
       ``make test-spare-check`` fails the tied ``SCE`` in CI
   * - S2
     - high
     - The ECO stage's local tie repair rebuilds every tie net that carries a
       buffer, giving each other load a tie cell of its own and removing the
       buffers. Each group's low tie net carries its spare ``buf_4`` inputs,
       so the first don't-touch load stops the stage and release 2.1 has no
       final database. Without the marks the spare buffers would be deleted.
     - Every stage that edits tie nets or buffers leaves the cells named
       ``spare_*`` alone, the ECO stage's local tie repair among them, and
       every stage's log counts the spares and their ties.
     - The spare check on the final database of the release run, and every
       stage's spare count in the release run's logs, the ECO stage's among
       them.
     - pass in run F19: 464 spares, 432 marks and 896 tied pins in every
       stage's log from placement to ``6_eco``; spare check 0 faults
   * - S3
     - medium
     - A metal-only ECO can add no diode, but the ECO stage's detailed routing
       repairs antennas by inserting ``diode_2``. With a ``buf_4`` driver a
       run of about 233 um on one layer into a ``mux2_1`` input (266 um into
       an ``sdfrtp_1`` ``D``) breaks the antenna rule, and groups are about
       270 um apart, so a repeater one group away already fails.
     - Two ``diode_2`` in every group. In release 2.2 diode insertion is off,
       antennas are repaired by layer hops near the sink and by the spare
       diodes, and long runs are planned on ``met2`` and ``met3`` with sink
       segments of about 200 um or less.
     - Release 2.2's sign-off antenna check, and its frozen base-layer check
       with no cell added.
     - pass in run F20: 0 antenna faults on the 35 changed nets in the stage's
       own check and in the sign-off antenna check, with diode insertion off;
       no spare diode and no layer hop was needed; the longest new branches
       (about 190 to 225 um of pin span) run mostly on ``met1`` and ``met2``
   * - S4
     - medium
     - The spare check read the final database, and ``make signoff`` rebuilds
       the ECO too. In release 2.2 every used spare has a connected output and
       untied inputs by design, so the check would fail on each, about 25 for
       a change of release 1.4's size.
     - The check reads a list of the spares that an ECO has used, empty in
       release 2.1, and applies the tie rules to the rest.
     - The spare check with its used list (empty in release 2.1), and the
       case of ``make test-spare-check`` whose used list names the untied
       gate.
     - pass in run F19 (empty list, 0 faults); the used-list case passes in
       CI
   * - S5
     - low
     - The floorplan check took its starting cells from the floorplan
       database, which holds no spares, since they are created after global
       placement. It would report 48.10% and never measure the planned
       48.40%.
     - The floorplan check adds the spares' area from the placed database.
     - The floorplan check's starting-utilization line in the release run.
     - pass in run F19: 48.40%, 464 spare cells of 3,283 um2

The same review found the group's area, the room to 48.5%, the chain lengths,
the masters and the tied inputs' states sound, and found that a metal-only
change needs no ``li1`` edit, since its routes start on ``met1`` through
``mcon``. It did not show whether ``clk`` skew stays under 0.35 ns once the
layout is rebuilt with the spares (release 2.0 kept 23 ps of margin), nor hold
repair with spare ``buf_4`` cells at ff. The first was settled by run F19
(0.318 ns, after the ECO stage's clock rounds were mended, run record
*Release 2.1 runs*). The second was not needed in release 2.2. Hold on its
changed paths at ff is at least +0.124 ns without any buffer, so no spare
buffer was used (run F20).

Review of the metal-only ECO (release 2.2)
------------------------------------------

Release 2.2 adds the access-error interrupt in the metal layers, on the spare
cells of release 2.1, and its plan had a review of its own by a reviewer who
had no part in it. The reviewer read the requirements, the plan, and release
2.1's RTL, interface, flow and checks. The event, the clear, the path to
``irq`` with its crossing, and hold on the new loops were worked through and
found sound, and the change was found to fit in one group (two registers and
about 13 gates, with the refusal taken from the ``D`` input of the ``error``
register). The faults lay around the change, and the plan was changed for
each. The result of every row is that of run F20.

.. list-table::
   :header-rows: 1
   :widths: 5 7 27 27 24 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - M1
     - high
     - The existing ``registers`` case reads and writes 12 holes, each
       answered with ``pslverr``, and then expects ``IRQ_STATUS`` = 0x4. The
       patched RTL reads 0x14, and 0x10 instead of 0 after a write of 0x4.
       The testbench also expects ``IRQ_ENABLE`` = 0xF after a write of all
       ones (0x1F with the patch), the peak flag read fails on any set bit of
       [31:4], and the model keeps three status bits and masks the enable to
       0x7. The patched bench, gate simulation and mutants therefore fail
       before any run of bit 4 starts.
     - The patch covers the model (bit 4 on holes and refused replica writes,
       enable mask 0x1F), the generated cases with their expected data, and
       the testbench's fixed checks. The interface no longer says that a
       refused access has no effect.
     - The patched bench, gate simulation and mutants in the ECO's sign-off
       run.
     - pass in run F20: the patched bench passes its 16 runs with coverage
       (99.9% lines, 99.0% branches) and mutants (29 of 30, 18 of 20 in
       control logic) through the ECO's sign-off configuration; gate
       simulation passes on the ECO database
   * - M2
     - medium
     - The plan asked for a test that either reset clears bit 4, but the
       interface keeps ``IRQ_STATUS`` and ``IRQ_ENABLE`` through ``presetn``
       alone. After a hole read sets bit 4 and ``presetn`` is held low alone
       for 160 ns, a correct design reads 0x10, so the planned run fails.
       Passing it would need a new reset crossing.
     - ``rst_n`` alone clears both bits and ``presetn`` alone keeps them.
       ``irq`` is low while ``presetn`` is low and returns at the fourth
       ``pclk`` edge after it. A refused access that the core performed
       before ``presetn`` cut the pclk side sets bit 4, although the master
       sees no ``pready``.
     - Runs of the patched bench with bit 4 set under each reset alone, and
       with a refused access cut by ``presetn``.
     - pass in run F20: ``access_error_resets`` passes (``rst_n`` alone
       clears, ``presetn`` alone keeps, ``irq`` back at the fourth ``pclk``
       edge, a hole read cut by ``presetn`` sets bit 4)
   * - M3
     - high
     - Release 2.1's own ECO stage picks up every Tcl file in eco/, so a
       change script placed there is applied inside release 2.1, moves the
       frozen start, and makes the clock rounds run again (in F19 the first
       round added 8 pads, resized 38 drivers and copied 9). Run through
       that stage's steps, the change would also get tie cells from the local
       tie repair, buffers from design and hold repair and diodes from
       detailed routing, and a used spare gate without its mark could be
       resized, so ``cells_added`` and ``cells_resized`` exceed 0.
     - The change is a stage of its own that reads release 2.1's final
       database, with its script outside the files that release 2.1 picks
       up. It runs no tie repair, no design or timing repair, no clock round
       and no diode insertion, and it stops on any difference of master or
       location before routing.
     - The frozen figures of the ECO's sign-off (0 cells added, removed,
       resized and moved), and release 2.1's database at F19's figures in the
       same run.
     - pass in run F20: the ECO's frozen check finds 0 cells added, removed,
       resized or moved; the stage runs none of the flow's repairs and stops
       on a master or place difference; release 2.1's final DEF in the same
       run is byte for byte F19's
   * - M4
     - medium
     - On a full database the router moves neighbouring nets and clock
       trunks, and release 2.1's margins are small (clock slew 0.220 ns
       against 0.23 ns with six pins above 0.21 ns, skew 0.318 ns against
       0.35 ns, hold +0.033 ns at ff). A ``clkinv_4`` net moves about 3.3 ps
       per fF, so a detour of 15 um (3 fF) on one clock net breaks the slew
       limit, and a metal-only change cannot repair that.
     - The changed nets are routed in a scratch session from the DEF, with
       every other net held as special wiring, and only their wiring is
       spliced into the patched database. The bound on rerouted nets equals
       the count of nets that the change script touches.
     - The frozen check's ``nets_rerouted`` against its bound, the clock slew
       and target checks against F19's figures, and hold at ff on the ECO
       database.
     - pass in run F20: 35 nets rerouted against a bound of 35, and every
       other net's DEF entry equals release 2.1's. The clock nets keep their
       wires, but the new wires beside some of them add coupling: clock slew
       0.221 ns, ``clk`` insertion at most 4.120 ns and skew 0.321 ns, against
       F19's 0.220, 4.118 and 0.318 ns, each within its limit. Hold at ff is
       +0.033 ns over the design and at least +0.372 ns on the new logic

Review of the fast grade (release 3.0)
--------------------------------------

Release 3.0 folds release 2.2 into the RTL and signs one layout off at two
``clk`` periods, and its plan had a review of its own by a reviewer who had no
part in it. The reviewer worked the budgets by reading the requirements, the
plan and the records of earlier runs, and ran no flow. These were found sound:
the utilization headroom of about 1,060 um2 at 48.40%, the 5.0 um2 that a flop
saves without reset, the testbench lock, the goal ``period_ns`` together with
the mode's variable as what binds the fast clock, the four period-derived
numbers of the ``func`` SDC, the port budgets, the SRAM read capture, the
clock gate enable paths, clock power, the minimum reset length, the block time
and the IR drop. The plan was changed for every finding. The result of every
row is that of run F21 (``make signoff`` on commit 315200e), the release
run of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 5 7 27 27 24 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - Q1
     - high
     - The only synthesis of the folded RTL on record, release 2.2's
       resynthesized copy, had 35,835 cells against 35,389, 446 more. At 9.9
       to 14.7 um2 a cell that is 4,400 to 6,600 um2, or 48.8 to 49.0%
       starting utilization before any change for timing, against the limit
       of 48.5%. Reset removal has less left than the plan implied, because
       the slot, peak and lane pipelines and the multiplier and butterfly
       pipelines have no reset.
     - The folded RTL is synthesized at both periods and placed first, the
       starting utilization is measured and the extra cells explained. The
       area ledger opens from the measured figure, and area is recovered
       before cells are added for timing. The standard grade on the same
       database is held to the window, so the fast clock yields if the window
       cannot hold it.
     - The floorplan check's starting utilization on the folded netlist at
       both periods, and the area ledger in the release notes, with the final
       figure from the release run.
     - Closed by F21. The floorplan check read 48.62% (13.0208 ns) and 49.15% (10.8507 ns) on the folded netlist with one medium-effort draw, and 48.49% with four high-effort draws, where the ledger opens; the 446 cells are a new draw of the mapping, not logic (run record *Release 3.0 runs*). F21 ends at 48.28% with 6,316 um2 recovered and 3,955 um2 spent on the synthesis derate
   * - Q2
     - high
     - ``access_error`` and ``access_error_resets`` were listed only in
       release 2.2's configuration and short runs, which the fold retires.
       The design description already holds twelve runs, so after the fold
       no bench, coverage, mutant, gate simulation, four-state or gating run
       would execute the testbench's access-error tasks.
     - Both runs stand in the extra bench table of the standard and the fast
       configuration, and ``make test`` keeps them.
     - The bench, coverage, mutants and gate simulation of both
       configurations in the release run, listing both runs, and ``make
       test``'s log.
     - Closed by F21. Both configurations' bench (16 runs), coverage, mutants and gate simulation (24 items) ran ``access_error`` and ``access_error_resets`` and passed; ``make test``'s four-state bench runs both
   * - Q3
     - medium
     - Every bench run gets ``+period_ns`` of the first clock in the design
       description (13.0208 ns), and the power check needs the workload at the
       SDC's period within 1%. With the same design description the fast
       configuration's workload would run 20% off and its power check would
       fail, so the fast power goals would never be judged. The project's own
       simulations fixed the period at 13.0208 ns too, so no run exercised the
       APB crossing at the fast clock ratio.
     - The fast configuration reads its own design description with ``clk``
       at 10.8507 ns, and the project's simulations take the period from a
       variable.
     - The fast configuration's power check and goals in the release run,
       and the bench at 10.8507 ns with the APB runs among them.
     - Closed by F21. The fast configuration's power check passed on the workload at 10.8507 ns, and its goals read 19.27 mW of clock power and 125.67 mW in all; its bench passed 16 of 16 at 10.8507 ns with the APB runs at the fast clock ratio, as did the one-lane and gating runs
   * - Q4
     - medium
     - The trial gate accepted a placed worst slack down to -0.54 ns, and the
       records lose 0.56 to 0.78 ns from placement to sign-off (placement P2
       at +0.72 ns to sign-off F7 at +0.164 ns, G1 at +0.85 ns to route R4 at
       +0.07 ns). Such a netlist would land near -1.1 to -1.3 ns.
     - The gate is a placed worst slack of at least +0.5 ns at 10.8507 ns,
       confirmed at the clock tree stage with propagated clocks before
       routing.
     - The placed and clock tree stage slack of the trial netlist in the
       release notes, beside the sign-off figure.
     - Partly met. The release netlist read +0.68 ns placed and +0.40 ns at the clock tree stage (+0.343 ns by ``make path-probe``), 0.10 ns short of the gate there; the ECO stage's setup aim recovered it, and F21's sign-off read +0.555 ns at 10.8507 ns (release notes, Trial gate)
   * - Q5
     - low
     - Sign-off's ``power_mw`` adds the locked macro figures, 72 mW that do
       not scale with the clock. Scaling the whole 131.6 mW goal by 1.2 to
       157.9 mW would let the cells take 85.9 mW instead of 71.5 mW.
     - The fast grade's total power goal is 72 + 1.2 x 59.6 = 143.5 mW.
     - The fast configuration's goals check in the release run.
     - Closed by F21. The fast configuration's goals passed with ``power_mw`` 125.67 mW against 143.5 mW
