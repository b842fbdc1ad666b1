Window peak ECO
===============

Release 1.4 adds ``IRQ_STATUS[3]`` (``WINDOW_PEAK``) and ``IRQ_ENABLE[3]`` as an
engineering change on release 1.3's routed database. ``make eco-layout`` copies
``build/layout/6_eco.odb`` with its own extraction and runs
``eco/window_peak/stage.tcl`` on the copy. The stage saves a database and a
netlist after each step (``eco1_1_unfill`` to ``eco1_7_fill``) and writes
``eco1.odb``, its DEF, netlist and extraction; ``make eco-views`` writes the
hand-off views and ``make eco-signoff-run`` signs it off with
``signoff/pulse_correlator_eco1.toml``. Runs W1 to W6 ran scratch copies of the
stage on run F12's database (copies in the build folder, never committed), with the
change of the row applied by hand; what was kept landed in commit 0b9a74a,
which run E1 (``make eco-layout`` on the rebuilt release 1.3) and run F13 ran
as committed.

Patch
-----

The stage traces the frozen nets from the bit 2 logic: the IRQ_STATUS write
select is the input of bit 2's clear NAND that bit 1's clear shares, the
IRQ_ENABLE hold and load are the terms of bit 2's enable AO22 around
``irq_enable[2]``, the read selects pair with ``irq_status[2]`` and
``irq_enable[2]`` in bit 2's read AOI22, and the interrupt takes bit 2's AND.
Write data bit 3 is the true copy of the bridge's register nearest the IRQ bits.
Bit 3's word terms are the first gate that both the ``CODE_ENABLE`` and the
``PRODUCT_SHIFT`` terms of bit 3 reach (a NAND of AOI terms, checked by master).
In run E1 these were ``_01493_``, ``_01500_``/``_01501_``, ``_00826_``,
``_00869_``, ``net800``, ``_07109_`` and ``_29348_`` into ``_55177_/C1``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Cell
     - Master
     - Place (um)
     - Joins
   * - ``u_result_egress.peak_sent``
     - sdfrtp_1
     - 2151.2, 610.6
     - chain 6 as flop 394, after ``entry_record[15][9]`` (157 um); leaf ``clk_tap_36_0_5_net``
   * - ``eco1_peak_transfer``
     - and3_1
     - 2138.8, 621.5
     - ``res_tvalid`` register, ``res_tready`` input buffer, ``res_tdata[63]`` register
   * - ``eco1_peak_repeater_1`` to ``_4``
     - buf_4
     - 2128.9, 613.4; 1807.8, 591.6; 1469.2, 567.1; 1144.0, 542.6
     - ``peak_sent``, 1,425 um from the egress to the register file
   * - ``u_register_file.irq_status[3]``
     - sdfrtp_1
     - 845.7, 537.2
     - chain 4 as flop 148, after ``count[4][27]`` (44 um); leaf ``clk_tap_9_0_8_net``
   * - ``eco1_status_clear``, ``eco1_status_next``
     - nand2_1, a21o_1
     - 815.4, 520.9; 815.1, 523.6
     - IRQ_STATUS write select and data bit 3; the event wins over the clear
   * - ``u_register_file.irq_enable[3]``
     - sdfrtp_1
     - 758.3, 496.4
     - chain 5 as flop 139, after ``lane_replica[1]`` (123 um); leaf ``clk_tap_7_0_2_net``
   * - ``eco1_enable_next``
     - a22o_1
     - 817.7, 499.1
     - IRQ_ENABLE hold and load, data bit 3
   * - ``eco1_read_term``, ``eco1_read_or``
     - a22o_1, or2_1
     - 803.9, 518.2; 804.3, 510.0
     - both registers on their read selects, ORed into bit 3's word terms
   * - ``eco1_interrupt_term``
     - a21o_1
     - 817.9, 507.3
     - bit 3's AND into the interrupt OR beside bit 2's
   * - ``eco1_hold0``
     - buf_1
     - beside ``peak_sent``
     - its D input, whose hold was 0.010 ns at ff against the 0.02 ns margin

Each cell takes the free run of fill nearest its planned place (the centre of
the frozen pins it joins), less one site at each end, and the fill under it is
taken out: 28 fill cells for the patch and 1 for the hold buffer. The chains
were 1,184 flops for chains 0 to 3 and 1,183 for 4 to 7; the three new flops go
to three of the short chains, in the assignment with the shortest longest hop,
after a chain flop whose successor is a flop on a free-running leaf. Chains 0
to 6 now hold 1,184 flops and chain 7 1,183.

Clock leaves
------------

Each flop takes the nearest free-running ``clk`` leaf (no clock gate between
it and the port, register sinks only) whose latest arrival plus the computed
shift stays at or below release 1.3's latest sink (4.896 ns at ss on the
flow's extraction) and whose slew stays within the ECO's 0.21 ns aim. The
shift is the added pin and wire (0.25 fF/um from the leaf driver) at 2 ps/fF
on a ``clkbuf_8``; the slew grows about as fast. Every candidate arrives at
4.36 to 4.49 ns, so arrival never ruled one out and distance decided among
those within the slew aim.

.. list-table::
   :header-rows: 1

   * - Leaf
     - Flop
     - Latest arrival before (ns)
     - Computed shift (ps)
     - Measured shift (ps)
     - Slew estimate (ns)
     - Worst hold at its registers, ff (ns)
   * - ``clk_tap_36_0_5_net``
     - ``peak_sent``
     - 4.441
     - 10.3
     - 11.8 to 12.0
     - 0.142 to 0.153
     - 0.053
   * - ``clk_tap_9_0_8_net``
     - ``irq_status[3]``
     - 4.435
     - 9.2
     - 14.3 to 14.7
     - 0.157 to 0.167
     - 0.226
   * - ``clk_tap_7_0_2_net``
     - ``irq_enable[3]``
     - 4.370
     - 17.6
     - 17.6 to 18.0
     - 0.176 to 0.195
     - 0.280

The measured shift is the change in arrival at each other sink of the leaf, on
the stage's extraction against release 1.3's. It reads up to 5 ps above the
computed one, where the new branch runs from a sink rather than the driver. The
latest ``clk`` sink stays at 4.896 ns.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Outcome
   * - W1
     - fill taken out in 24 um windows around each planned place, detailed
       placement with the frozen cells locked; chain slots taken greedily
     - DPL-0036 on ``irq_enable[3]``: the windows left no free piece of a row
       as wide as a flop (19.3 um). ``irq_enable[3]`` went to a chain flop
       511 um away. Fix: free runs of fill, and the chain assignment with the
       shortest longest hop
   * - W2
     - free runs; the placer's slew and hold repair run on the whole design
       with the ECO's 0.02 ns hold margin
     - The repair resized one frozen cell, inserted two buffers and took the
       wires off 155 nets (GRT-1347). Fix: frozen cells held by
       ``dont_touch`` around the repair, hold repaired only where missed
   * - W3
     - frozen cells held; repair at a hold margin of 0
     - The repair changed nothing but still took the wires off 88 frozen nets
       in the product lanes, and 179 nets were rerouted. The sign-off's netlist
       reader stopped on a cell and a net of one name (``eco1_enable_next``).
       Fix: the tool's repairs run only where a pin of the patch misses a limit
       or hold is missed, the new endpoints get the hold margin by ordinary
       buffers, and new nets take a ``_net`` suffix
   * - W4
     - conditional repair
     - 38 nets changed, 108 rerouted with the router's neighbours; the
       sign-off read 12 nets with partial parasitics and its power check
       found no net ``u_register_file.irq_enable\[3\]$_DFFE_PP0P_``, since the
       new names had unescaped brackets and read as bus bits. Fix: the
       database's escaped brackets in new names
   * - W5
     - escaped names
     - sign-off's logic, timing, layout and decks groups pass on the scratch
       copy (23 checks; goals failed only on the bench figures, which that
       run left out)
   * - E1
     - 0b9a74a, ``make eco-layout`` on the rebuilt release 1.3
     - as W5: 15 logic cells added, 29 fill removed and 27 added, 38 nets
       changed, no router or antenna violation in the first round; setup
       +0.111 ns and hold +0.020 ns on the stage's extraction

The goals of the ECO's sign-off configuration and ``make eco-cell-check`` were
counted from the patch before its first run in the build (commit 4d7ca8a),
after W1 to W4 had run in scratch copies: logic cells at most 27 (14 in the
patch, one hold buffer for each of the nine data and scan inputs that it adds
or rewires, one diode for each of the four long segments of ``peak_sent``),
none removed, resized or moved; fill removed at most 54 (the 28 under the patch
and two for each of up to 13 repair cells); fill added at most 162 (up to six
for each logic cell, three on each side of its run); nets rerouted at most 165
(14 new nets, 23 frozen nets whose pins change, 18 on the hold buffers, each
with up to two neighbours that the router moves). W3's 179 rerouted nets were
seen before the bound was committed; the bound comes from the count, and it
would have failed W3.

Run F13
-------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean clone of commit
61e1d7d with an empty build folder took 73 minutes. It rebuilt release 1.3
exactly (``6_eco.def`` equal to run F12's), signed it off (SIGNOFF PASS, 29
passed), ran the ECO stage, its views and its sign-off, and the project's checks
on both databases::

    SIGNOFF PASS pulse_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pulse_correlator_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    eco-checks: failed: eco-clock-target-check
    signoff: open, listed in signoff/pending: clock-target-check eco-clock-target-check

The stage reached the same figures as run E1. Incremental global routing of
the 38 changed nets left an overflow of 18 and rerouted them with the nets
around the congestion; 11 gcell edges stayed over the adjusted capacity with
free tracks, and 5 antenna faults on the global routes took jumpers. The
detailed router finished with no violation and no antenna fault in its first
round, so no further antenna round was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``6_eco``)
     - Release 1.4 (``eco1``)
     - ECO goal
   * - worst setup, ``func`` at ss / ``shift`` at ss
     - +0.265 / +22.863 ns
     - +0.263 / +22.863 ns
     - closed
   * - worst hold (ff, both modes)
     - +0.038 ns
     - +0.038 ns
     - closed
   * - ``clk`` insertion at ss, min to max
     - 4.106 to 4.894 ns
     - 4.106 to 4.894 ns (+0 ps)
     - within 10 ps of release 1.3
   * - ``clk`` skew at ss
     - 0.788 ns
     - 0.788 ns (+0 ps)
     - within 10 ps of release 1.3
   * - clock-network slew, worst pin (ss)
     - 0.211 ns
     - 0.211 ns
     - 0.23 ns
   * - clock-pin slew at tt
     - 114.1 ps
     - 117.8 ps
     - 150 ps
   * - clock power, total power
     - 15.39 mW, 115.32 mW
     - 15.39 mW, 115.34 mW
     - 17 mW, 131.6 mW
   * - static IR drop
     - 0.243%
     - 0.243%
     - 3%
   * - cells after synthesis, cell area
     - 35,317, 604,512 um2
     - 35,389, 604,689 um2
     -
   * - logic cells added, removed, resized, moved (sign-off)
     -
     - 15, 0, 0, 0
     - at most 27, 0, 0, 0
   * - fill cells removed, added (``make eco-cell-check``)
     -
     - 29, 27
     - at most 54, 162
   * - nets rerouted (sign-off)
     -
     - 108 (38 whose pins changed)
     - at most 165
   * - hold buffers
     - 1.21%
     - 1.21% (one more)
     - under 8%
   * - scan chains
     - 1,184 x 4, 1,183 x 4
     - 1,184 x 7, 1,183 x 1, every chain shifts
     - within one flop

The worst setup path of both databases is release 1.3's twiddle-multiplier
path; the new paths keep 4.9 ns or more of setup at ss and 0.053 ns or more of
hold at ff on the stage's extraction (``peak_sent``'s D input, behind its hold
buffer, is the closest). The release bars on the same build gave SIGNOFF PASS
for both configurations::

    SIGNOFF PASS pulse_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pulse_correlator_eco1: 31 passed; not applicable: rebuilt, levels, faults

At the release bars the two new runs under ``[[extra_bench]]`` do not count; the
coverage that binds there (99.9% of lines, 99.0% of branches) comes from the
twelve locked runs on the patched RTL. Not run on the ECO database: the floorplan check, which
judges release 1.3's placed design and whose density and forward chain trace
do not read a routed DEF with fill (the frozen check holds the ECO's
placement, pins and outline, and the scan shift check its chains), and the
one-lane bench, which builds a one-lane copy of release 1.3's RTL only.
