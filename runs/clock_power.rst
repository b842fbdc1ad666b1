Clock power
===========

Release 1.2 (run F9 on commit bb4d5a3) measured 20.12 mW of clock power against the goal of at most
17 mW. Run F9's clock power by level (run record *Clock tree runs*) puts 12.46 mW in the leaf
drivers and 3.57 mW in the level above them: 16.03 mW over 9,348 sinks, about 1.71 uW a sink,
whatever the tree above them. Rebuilding the upper levels cannot reach those two levels, and larger
leaf clusters did not lower them (915 leaves in F9 against 1,435 in F7). A register whose clock is
stopped does not switch its share of them, so release 1.3 gates the clocks of register groups that
are idle most of the time.

Measurement
-----------

``make gate-duty`` (commit 05760c0 and later) runs the workload case of the locked testbench in the
simulator with a monitor bound into it. A candidate group is a set of registers that share one load
condition, and the condition is every condition under which one of them loads. The monitor counts
the cycles of ``clk`` out of reset in which each condition is high: 311,573 cycles in all. The
register counts come from the synthesized netlist of run F9.

.. list-table::
   :header-rows: 1
   :widths: 24 18 8 18 8 8 8

   * - Group
     - Unit
     - Registers
     - Load condition
     - Cycles high
     - Duty (%)
     - Estimated saving (mW)
   * - ``snapshot_slots``: ``slot_transmit``, ``slot_lead``, ``slot_length``, ``slot_delay``
     - ``ping_scheduler.u_snapshot`` (``window_snapshot``)
     - 1,776
     - ``accept``
     - 8
     - 0.003
     - 3.04
   * - ``scheduler_peaks``: ``peak_magnitude``, ``peak_time``
     - ``ping_scheduler``
     - 1,440
     - ``running``
     - 50,960
     - 16.356
     - 2.06
   * - ``egress_entries``: ``entry_record``
     - ``result_egress``
     - 1,024
     - ``record_valid``
     - 3,456
     - 1.109
     - 1.73
   * - ``transform_datapath``: engine, butterfly, twiddle multipliers and lookups
     - ``transform_engine``
     - 1,141
     - ``start`` or ``running`` (pipeline drain not counted)
     - 41,580
     - 13.345
     - 1.69
   * - ``sequencer_queue``: ``queue_channel``, ``queue_time``, ``queue_stamp``
     - ``block_sequencer``
     - 392
     - ``boundary``
     - 28
     - 0.009
     - 0.67
   * - ``ingress_counts``: ``count``, ``started``
     - ``sample_ingress``
     - 241
     - ``head_write``
     - 5,600
     - 1.797
     - 0.40
   * - ``scheduler_depths``: ``latest_delay``
     - ``ping_scheduler``
     - 160
     - ``depth_valid`` and ``depth_ready_seen``
     - 8
     - 0.003
     - 0.27
   * - ``configuration``: ``code_lead``, ``code_length``, ``code_enable``, ``product_shift``,
       ``irq_enable``
     - ``register_file``
     - 139
     - ``register_write``
     - 11
     - 0.004
     - 0.24
   * - ``magnitude_sums``: ``sum_q``, ``carry_q``, ``magnitude``
     - ``magnitude_unit``
     - 81
     - ``in_valid`` or ``tree_valid``
     - 14,448
     - 4.637
     - 0.13

How the saving was estimated
----------------------------

Saving = registers x 1.71 uW x (1 - duty), where 1.71 uW is run F9's clock power of the leaf drivers
and the level above them per sink ((12.46 + 3.57) mW over 9,348 sinks). The estimate takes every
sink to cost the same in those two levels and a gated group's leaves to stop while its gate is
closed. It does not count the gate cells, their root buffers or the edges that feed them, the upper
levels, or the change of the distribution in release 1.3, and it holds only for the workload's
activity, which is also the activity of sign-off's power figure. ``make gate-duty`` subtracts the
savings of the groups in ``GATE_DUTY_GROUPS`` from 20.12 mW in the order given.

Groups chosen
-------------

Groups were taken largest saving first until the estimate was under the goal with margin:

* ``snapshot_slots``: 20.12 - 3.04 = 17.08 mW, not yet under 17 mW.
* ``scheduler_peaks``: 17.08 - 2.06 = 15.02 mW, about 2 mW under the goal, which leaves room for the
  new distribution's own cells (gates, root buffers and the coarse gates' edges).

The RTL of commit 0f3f2f6 gates them with ``u_ping_scheduler.u_snapshot.u_slot_clock_gate``
(enable ``accept``) and ``u_ping_scheduler.u_peak_clock_gate`` (enable ``running``). The peak group
is ``peak_magnitude`` and ``peak_time`` only, which load only while a pass runs. ``peak_owned`` also
clears at ``walk_begin``, outside ``running``, so it stays on the free-running clock. The gating
check (verification plan, section Gating check) holds each enable to every load of its registers.

Groups left
-----------

The other groups were left because the estimate was already under the goal with margin.
``egress_entries`` (1.73 mW) and ``transform_datapath`` (1.69 mW) were the next candidates. The
datapath's registers load in every cycle of a pass, so its enable would need the pipeline's drain
counted, and its duty above, which leaves the drain out, overstates its saving. Each of the remaining groups would save 0.67 mW or less.

Result
------

Run F12 (release 1.3) measured 15.39 mW of clock power against the goal of at most 17 mW, and
115.32 mW in total against 131.6 mW. By level (``make clock-report``, total of each cell at tt on
the workload's activity):

.. list-table::
   :header-rows: 1

   * - Level
     - Run F9 (mW)
     - Run F12 (mW)
   * - leaf drivers
     - 12.46
     - 8.52
   * - level above the leaves
     - 3.57
     - 2.56
   * - upper levels
     - 3.95
     - 4.15
   * - clock gates
     - 0.03
     - 0.04
   * - sign-off's ``clock_power_mw``
     - 20.12
     - 15.39

The leaves and the level above them fell by 4.95 mW, close to the 5.10 mW that the estimate gave
the two groups, and the upper levels rose by 0.20 mW with the coarse gates' own trees and the ECO's
copies. Sequential power fell from 33.09 to 21.84 mW, since the gated registers no longer switch
their internal clock load, which the estimate did not count.
