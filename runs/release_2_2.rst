Release 2.2 runs: the access-error interrupt as a metal-only ECO
================================================================

Release 2.2 adds ``IRQ_STATUS[4]`` ``ACCESS_ERROR`` and ``IRQ_ENABLE[4]`` to release 2.1 in the
metal masks alone, on spare cells that release 2.1's base layers hold. The stage reads a copy of
release 2.1's final database, changes the netlist by ``eco/metal/change.tcl``, routes the changed
nets in a scratch session from the DEF with every other net held as special wiring, and splices
their wires into the changed DEF. Runs MD1 to MD8 were made on a copy of run F19's build in a
development folder, each stage by hand on the working scripts; D1 and D2 are sign-off runs of the
ECO configuration on that folder, and run F20 is the release run, a clean ``make signoff`` that
built release 2.1 again (its final DEF is byte for byte F19's) and then release 2.2.

The change
----------

The script finds every net that it joins by query on release 2.1's netlist: the registers by
their RTL names, the perform strobe and the refusal at the ``DE`` and ``D`` pins of the ``error``
register, the ``IRQ_STATUS`` write select as the one net that all four status bits' keep gates
share, the ``IRQ_ENABLE`` load as the one net that all four enable bits' next-state gates share,
the read selects as the partners of the status and enable outputs on the read multiplexer, the
upper word bits as the input that both read selects share, the read strobe as the gate of the
perform strobe and the inverted ``write``, and the ``D`` nets of ``read_data[4]`` and
``interrupt``. Every net that it takes from the register file or the bridge is the copy through
buffers and inverter pairs whose driver is nearest the spare cell that it feeds, among drivers of
size 2 or more.

The spares are picked by distance from the centre of the register file's registers (778.6,
510.0 um). Group 2 of the write band, 114 to 144 um away, holds every kind that the change
needs, so all 19 used cells are in it. A gate beside one already picked is passed over where
another of its kind lies within 40 um more, since the route does not close over two abutting
small gates that are both used (MD3 below).

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Spare
     - Role
     - Function
   * - ``spare_write_2_sdfrtp_b``
     - status register
     - ``IRQ_STATUS[4]``; ``RESET_B`` on the core reset tree (``net5249``), ``D`` on the new logic
   * - ``spare_write_2_sdfrtp_a``
     - enable register
     - ``IRQ_ENABLE[4]``; the same reset net
   * - ``nor3_a``, ``nand2_d``, ``inv_b``
     - word decode
     - words 4 and 5 from the upper word bits (``_00778_``) and address bits 3, 4 and 2
   * - ``a22oi_a``, ``nor2_d``
     - bit select
     - the status or enable bit by address bit 2, and the hit of either word
   * - ``a21oi_b``, ``xor2_b``
     - read data
     - release 2.1's ``read_data[4]`` multiplexer ORed with the hit on a performed read; the XOR2
       inverts on the group's free high tie
   * - ``nand2_c``, ``nor2_c``, ``o21ai_a``, ``mux2_b``
     - enable load
     - a performed write (perform strobe and the bridge's ``write``) of word 5 loads
       ``write_data[4]``
   * - ``nand3_a``, ``nand2_b``, ``nand2_a``, ``o21ai_b``
     - status next state
     - keep unless a performed write of 1 to word 4 clears, set by a performed refused access
   * - ``a21oi_a``, ``inv_a``
     - interrupt
     - the status and enable bits ORed into release 2.1's interrupt OR

``eco/spares_used.txt`` lists each cell with its role and nets, as the stage writes them. The
stage makes 17 nets (``eco_access_error_*``), changes the pins of 14 nets of release 2.1 (the
perform strobe, the refusal, the read strobe, the upper word bits, three address copies, the
bridge's ``write`` and ``write_data[4]``, the core reset net, the ``D`` nets of ``read_data[4]``
and ``interrupt``, and both registers' chain nets) and of the group's four tie nets: 35 nets,
which the ECO configuration takes as its bound on rerouted nets. The status and enable
registers stay on their chains and their clock leaves, and both high tie nets that drove their
``RESET_B`` are left with the tie cell alone, or, for one of them, the XOR2.

Layout
------

The stage's steps (``make eco-layout``, about two minutes):

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - What it does and what F20's log shows
   * - change
     - notes every cell's master, place and orientation (131,138 cells), applies the change and
       stops on any difference: "every master, place and orientation as in release 2.1"; 35 nets
       touched; 19 used spares as listed in ``eco/spares_used.txt``
   * - route
     - reads the changed DEF, routes every net globally so that the changed nets' guides see the
       others' load, then holds the other 49,506 nets (1,103,078 shapes) as special wiring and
       routes the 35 changed nets in detail on met1 to met4 with antennas cured by layer hops
       alone; the four long nets from small drivers go first with bounded lengths; 0 violations,
       no wire on li1, the cell count unchanged
   * - splice
     - takes the 35 entries from the route's DEF, checks that their pins agree, and checks that the
       other 49,846 entries equal release 2.1's final DEF
   * - finish
     - reads the spliced DEF, checks the cells again, 0 wiring faults, 0 antenna faults on the
       changed nets, sets release 2.1's 4,360 don't-touch marks again (the DEF carries none) and
       writes the database, DEF, netlist, SDC and SPEF at both corners

The changed nets' wire by layer, from ``eco/metal/wire_table.py`` on F20's DEFs (run by ``make
eco-paths`` from commit 073f528 on; for F20 by hand):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Changed nets (35)
     - li1
     - met1
     - met2
     - met3
     - met4
     - total
   * - release 2.1 (18 of them)
     - 0
     - 630.9
     - 738.4
     - 397.3
     - 343.8
     - 2,110.4
   * - release 2.2
     - 0
     - 2,232.5
     - 2,576.9
     - 405.2
     - 519.8
     - 5,734.3

The long branches run on met1 and met2. Met3 is full in the write band between the macro rows,
and a route held to met3 and met4 (MD2) was longer and slower. No run breaks the antenna rule,
the longest new branch being about 225 um of pin span into a two-input gate, so no layer hop and
no spare diode was needed.

The rerouted nets over the spare map (used spares orange, other spares blue and red, met1
green, met2 cyan, met3 purple, met4 red), drawn by ``scripts/spare_map.py`` from F20's
``build/eco/layout/7_metal.def``:

.. image:: images/eco_nets_f20.png
   :width: 600

Timing of the changed paths
---------------------------

``make eco-paths`` times every path from the two used registers and into their inputs, the
``interrupt`` register's ``D`` and ``read_data[4]``'s ``D`` on release 2.2's hand-off views, one
corner to a session (``build/eco/paths/``). Worst slack in F20:

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Corner
     - Setup, ns
     - Hold, ns
     - Hold of the new logic, ns
   * - ss 1.60 V 100 C
     - +3.265
     - +0.670
     - +1.344
   * - tt 1.80 V 25 C
     - +8.279
     - +0.258
     - +0.637
   * - ff 1.95 V -40 C
     - +10.019
     - +0.124
     - +0.372

The worst setup at every corner ends at ``read_data[4]``'s ``D``, the end of the read path
through the OR, and the worst hold at ``spare_write_2_sdfrtp_a/SCD``, a scan path that the change
leaves alone; the last column leaves the scan inputs out (worst at ``spare_write_2_sdfrtp_a/D``).
Every new path keeps at least 0.37 ns of hold at ff, so no spare buffer was used for hold. The
stage's own timing on its extraction reads +0.17 ns setup and +0.05 ns hold over the whole design,
against +0.17 and +0.03 ns in release 2.1's ECO stage.

The sign-off command's figures for release 2.2 are in the README's table and in the sign-off
record (row ``pulse_correlator_eco2``). Release 2.1's clock nets keep their wires, but the new
wires beside some of them add coupling: the worst clock-pin slew rises from 0.220 to
0.221 ns (``clk_dist_0_0_0_1_0_c7_b/A``, its net from 40.20 to 40.35 fF at ss), the latest
``clk`` insertion from 4.118 to 4.120 ns and the skew from 0.318 to 0.321 ns, each within its
target.

Masks
-----

``make mask-diff`` compares F20's release 2.1 and 2.2 GDS layer by layer:

.. code-block:: text

   mask_diff: mask                         before      after   removed     added  rule
   mask_diff: mcon.drawing 67/44          8850915    8850931        29        45  metal ECO
   mask_diff: met1.drawing 68/20         11174758   11175692       358      1292  metal ECO
   mask_diff: via.drawing 68/44           3605127    3605646        95       614  metal ECO
   mask_diff: met2.drawing 69/20          7876286    7877474       315      1503  metal ECO
   mask_diff: via2.drawing 69/44           171321     171404        44       127  metal ECO
   mask_diff: met3.drawing 70/20           578502     578684       103       285  metal ECO
   mask_diff: via3.drawing 70/44           121121     121154        14        47  metal ECO
   mask_diff: met4.drawing 71/20           143870     143946        21        97  metal ECO
   mask_diff: li1.drawing 67/20: 29 shapes removed and 45 added with the same flat geometry, mask unchanged
   mask_diff: placed cells: 0 only in the start, 0 only in the changed
   mask_diff: power grid met4, shapes with a part 1.6 um wide or more: 896 of 122346.2 um2 before, 896 of 122346.2 um2 after
   mask_diff: 8 masks changed, all of them mcon to met4 signal layers: PASS

The li1 shapes are the new contacts' landing pads, which lie inside the cells' own li1 pins.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Change
     - Result and cause
   * - MD1
     - 11 gates on release 2.1's word selects, write selects and enable load; the changed nets
       routed in a scratch session with no order
     - routes in 4 s, but 36 pins over the SDC's 1.0 ns slew limit: 2.62 ns on the
       ``IRQ_STATUS`` read select (``nor2_1``), 1.82 on the ``IRQ_ENABLE`` read select, 1.73 on
       the ``IRQ_STATUS`` write select, 1.54 on the interrupt OR (``a221o_1``), 1.50 on the
       refusal (``buf_1``), 1.17 on the ``IRQ_ENABLE`` load and 1.13 on the core reset. The group
       is 115 to 145 um from the register file, and under the held wires the changed nets detour
       to 1.4 to 2.3 times their pin span (the interrupt net 433 um for 193 um).
   * - MD2
     - MD1 with every changed net on met3 and met4
     - 6,400 um of wire against 4,828, and slews up to 4.02 ns
   * - MD3
     - words 4 and 5 decoded again in the group from strong copies of the address bits and the
       upper word bits (16 gates, 35 nets)
     - the route does not close: 8 shorts left after 52 rounds at two pairs of abutting
       ``nor2_1``, and 3 to 11 with seeds 1 and 2, off-track wires, higher effort, layer
       adjustments or four calls in a row
   * - MD4
     - NOR3 and O21AI in place of two of the NOR2; a gate beside one already picked passed over;
       the event gate picked first
     - clean route; slews 1.02 to 1.18 ns on the register write strobe (``nor2b_4``), the
       refusal and the interrupt OR
   * - MD5
     - the bridge's ``write`` flop in place of the register write strobe, copies of size 2 or
       more only
     - the perform strobe 1.08 ns with two branches into the group, the interrupt OR 1.22 ns
   * - MD6
     - route order and layers: the long nets first (1.04 to 1.27 ns), double spacing on them
       (1.72 to 2.45), met2 to met4 for them (1.57 to 1.61), a global route of every net before
       the others are held (1.05 to 1.14), both (1.02 to 1.09), and bounds on their length
     - the four long nets from small drivers first, bounded to 1.15 (three pins or fewer) or
       1.45 (more) times their pin span, after a global route of every net: no pin over the
       limit. A rule that took every changed net from a size-2 driver over 150 um put nine nets
       first, which crowded each other (1.01 to 1.07 ns), so the script names the four crossings.
   * - D1
     - sign-off of MD6 on the development folder (commit f6b90bb)
     - 28 checks passed; ``equiv`` and ``rtl`` failed on ``read_data[4]``, whose multiplexer form
       chose the read strobe over release 2.1's data wherever the new decode was high. That
       differs from the RTL only in states the design never reaches (a replica read completing
       with a register word's address), but the checks compare from any matching state.
       ``record`` failed, since no row existed yet. The spare check would also have failed had
       it run: the DEF round trip dropped every don't-touch mark.
   * - MD7
     - the OR form with an ``a21oi`` and a NOR2 as the inverter
     - the route does not close (3 left): the third NOR2 abuts one already used
   * - MD8
     - the XOR2 on the free high tie as the inverter; the marks carried over in a file
     - clean route, no slew over the limit, 0 antenna faults
   * - D2
     - sign-off of MD8 (commit f5b3042)
     - 30 checks passed, ``equiv`` and ``rtl`` among them; ``record`` failed for want of a row.
       The hand-off LEF gave four input ports 0.43 um2 more gate area than release 2.1's, since
       the DEF round trip counted their diodes as gates again: commit 6fc7981 drops the diodes'
       gate area in the route and finish steps, as release 2.1's routing does.
   * - F20
     - the release run on commit 6fc7981
     - release 2.1 rebuilt byte for byte; release 2.2 SIGNOFF PASS (30 passed) and on its release
       bars (31), every project check passed on both (*Sign-off run F20*)

Not checked
-----------

The bench's coverage and mutants were judged on the patched RTL, not on the spare-cell netlist,
which the gate simulation and both equivalence checks cover. No run swept the change's picks
over other groups, since group 2 held every kind that the change needs. The mask comparison reads
layers by their GDS numbers, and it accepts pin and label changes on the metal layers.
