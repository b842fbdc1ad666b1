ECO runs: repair on the routed database
=======================================

Run R3's ECO stage lost 1.22 ns of setup: its repair buffers were legalized into the channel between
banks 0 and 1, and the router brought their nets back far longer than planned. The stage is now a
script that runs three times (``6_eco_1`` from the finish stage, then ``6_eco_2`` and ``6_eco``), each
round on the extraction of the stage before it. A round repairs slew and capacitance with a margin,
setup with 0.10 ns and hold with 0.02 ns, legalizes only the new and changed cells with every
other cell locked, takes the wires off the nets whose pins changed or moved, routes them, repairs
the antennas that are over the rule, fills the rows, writes the stage and extracts it.

Runs E0 to E2 took the finish stage of clock tree run K7 through two rounds with a 10% margin. The figures are the
flow's own, on its extraction, at ss. Slew counts include the 9 clock pins over the 0.20 ns
clock-path limit of that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells changed (rounds 1, 2)
     - After round 1: slew pins, setup
     - After round 2: slew pins, capacitance pins, setup
   * - K7
     - finish stage, before any ECO
     -
     - 34, +0.274 ns
     -
   * - E0
     - new cells in a channel beside the macros moved out of its nearer end before legalization
     - 146, 79
     - 32, -0.588 ns
     - 33, 1, -0.209 ns
   * - E1
     - no move, repair margin 25% in place of 10%
     - 847, 139
     - 25, -1.690 ns
     - not judged
   * - E2
     - no move, margin 10%
     - 146, 46
     - 15, -0.877 ns
     - 18, 0, +0.235 ns

The first round always costs setup, because its repair buffers are placed on wires estimated from
their Steiner trees and the router then draws some of them around the crowded band. On E0 the path
from the core reset synchronizer to ``u_magnitude_unit.out_valid`` went through six new buffers and
missed by 0.59 ns. The second round reads those wires as extracted and repairs them, which the
single-round stage of R3 never did.

Moving the new cells out of the channels made the wires longer still: E0 ends 0.44 ns worse than
E2, so the move is not kept. A larger repair margin (E1) changed six times as many cells and lost
1.69 ns in the first round.

What is left after E2's second round is mostly the ECO's own new buffers on long nets (worst
1.98 ns at ``load_slew15787/A``), and the clock pins that the constraints of the final flow judge
against 0.22 ns instead of 0.20 ns.

Three rounds on a clean run
---------------------------

The first clean ``make signoff`` on commit 9a0f1ba (run F1) stopped in its second ECO round: one net's
antenna fault outlasted seven routing rounds, because each repair rerouted it unchanged. The routing
rounds now stop once two repairs in a row leave the antenna count as it was, and leave that fault to
sign-off, and the first repair on detailed routes uses diodes alone, since a repeater there gets no
slew repair after it (E2's worst pin was such a repeater, ``antbuf15761/A`` at 1.87 ns).

Run F2 took F1's finish stage through three rounds of commit b338ea4, with 10% margins:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells changed
     - Slew pins (flow, ss)
     - Setup (flow, ss)
   * - ``5_finish``
     -
     - 40
     - -0.782 ns
   * - ``6_eco_1``
     - 135
     - 10
     - +0.060 ns
   * - ``6_eco_2``
     - 40
     - 2
     - +0.102 ns
   * - ``6_eco``
     - 5
     - 2
     - +0.102 ns

Sign-off on F2's ``6_eco`` (``--only slack,electrical,clocks,antenna``) passed slack, antennas and
clocks (85 ps at the worst clock pin at tt) and failed two pins by 1 ps:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_result_egress.res_tdata[14]$_DFFE_PP_/D 1.001 ns (at most 1),
        _32183_/Y 1 ns (at most 1)

The flow's extraction had read that net under 0.9 ns, so the margin of the ECO's repair is now 15%.
The two pins left in the flow's own count were clock pins at 0.22 ns (run record *Clock tree runs*).

Run F3 repeated F2 with the 15% margin and the 0.23 ns clock-path limit of commit 240e957. The
rounds changed 239, 37 and 1 cells, the flow's count of slew and capacitance pins fell from 38 to 0,
and setup ended at +0.105 ns. Sign-off's ``antenna``, ``electrical`` and ``slack`` checks all passed
on its ``6_eco``.

On the clean run F5 the three rounds left 10 slew pins and one capacitance pin in sign-off (run
record *Sign-off run F5*). A fourth round on F5's third (run F6) changed 12 cells and 8 nets, and
its routing then swung between 12 and 988 violations over seven rounds without closing, each
antenna repair rerouting nets around the crowded east end of the bank row. Three rounds stay. What
would close the rest is a repair that keeps its buffers out of the narrow channels without moving
them after the fact, such as a placement blockage over those channels during the repair's own
legalization with the routes held, which the router here would read as closed to wires too.

A repair loop that routes and extracts after each round
--------------------------------------------------------

Runs E3 to E6 replace the hand-made rounds by the router's own loop on extracted wires (the
``repair_on_extraction`` hook, see the tools guide): each round repairs slew, capacitance, setup
and hold on the extraction of the round before, routes the changed nets in detail, repairs their
antennas and extracts again, and a round that makes the design worse is taken back. New repeaters
go where the routed wire actually runs, not where a Steiner estimate puts it, which is what the
last hand-made rounds lacked at the east end of the bank row. E3 and E4 ran a scratch script with
the loop on run F5's databases; E5 and E6 ran ``flow/eco.tcl`` as committed in e352d37 and 06584c5
on F5's ``5_finish``. Sign-off ran ``--only electrical,slack,antenna,clocks,routing`` on each.

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Loop settings
     - Flow after the loop
     - Sign-off
   * - E3
     - F5 ``6_eco`` (10 slew, 1 capacitance pins)
     - slew and capacitance margin 10%, setup 0.05 ns
     - 0 pins over, setup +0.189 ns, one round, under a minute
     - electrical, slack, antenna, routing and clocks pass; setup +0.308, hold +0.050 ns
   * - E4
     - F5 ``5_finish`` (37 slew, 2 capacitance pins, setup -0.658 ns)
     - as E3
     - 0 pins over, setup +0.120 ns, two rounds kept
     - 5 slew pins at 1.013 ns (``antload1/A``, ``u_bank_3.pin_write_data[10]`` and three more)
   * - E5
     - as E4
     - margins 15%, setup 0.10 ns (the flow's ECO settings)
     - 0 pins over, setup +0.143 ns
     - 5 slew pins at 1.035 ns (``load_slew13535/A``, read 0.972 ns by the flow)
   * - E6
     - as E4
     - as E5, data pins held to 0.90 ns in the ECO session
     - 0 pins over, setup +0.142 ns, hold +0.062 ns, three rounds kept, 0 antenna faults
     - all five checks pass; setup +0.164, hold +0.042 ns

E4 and E5 show why the margin alone did not serve: the loop calls its slew repair only where a limit
is broken, so a net that a late round rerouted to 0.97 ns stayed as it was, and the sign-off read
that net up to 6.5% slower than the flow's extraction did. The ECO therefore holds data pins to
0.90 ns (``eco_max_transition`` in ``flow/settings.tcl``) in its own session; the constraints that are
handed off keep 1.0 ns. E6 is the ECO of commit 06584c5, which makes the ECO one stage on
``5_finish`` in place of three rounds. The clean run F7 on that commit repeated E6's figures to the
picosecond and gave SIGNOFF PASS (run record *Sign-off run F7*). The stage takes about two minutes,
where the three rounds took 75.
