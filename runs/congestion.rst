Congestion runs: global routing of the bank row
================================================

Runs G1 to G9 look for a floorplan within the fixed outline on which global routing ends without
overflow. They start from the netlist of commit d197aa3 and the flow of runs R3 and R4, and are
judged at global route: the route that placement makes for its congestion estimate, and the first
and later global routes of the routing stage. The figure is the router's count of gcell edges short
of free tracks (``GRT-9012``). Pictures come from ``scripts/congestion_map.py``, which draws every
gcell edge over capacity, horizontal in red and vertical in blue, over the macros in grey.

Where the overflow is
---------------------

.. image:: images/congestion_r4_route.png
   :width: 60%

The picture is the last global route of run R4. Two things overflow:

* **Vertical, in the channels between banks 0 and 1 and between banks 1 and 2.** The macros block
  met1 to met4 over their whole area, so every wire between the read band and the write band goes
  through the five channels of the bank row. Counted on R4's detailed routes at y = 850 um, 597
  vertical wires cross the row: 82 in the west end channel, 215 between banks 0 and 1, 167 between
  banks 1 and 2, 86 between banks 2 and 3 and 37 in the east end channel. At the router's layer
  adjustments a 62 um channel holds about 139 tracks, so the two middle channels are 50% and 20%
  over while the eastern ones have room. The crossing is inherent to the plan: the engine reads
  the banks through port 1 on their north edges and writes them through port 0 on their south
  edges, and the sample ingress writes three of the four rings across the row.
* **Horizontal, in the middle of the read band** (x = 700 to 1,450 um). Of the 5,063 nets through
  the red area the median spans 19 um, so this is local demand of the transform engine's
  multipliers and butterfly, not long wires.

Attempts
--------

The placement estimate moves a lot from one placement draw to the next: the R4 settings give 958
edges short with seed 1 and 1,389 with seed 2. Settings were therefore compared with care, and
none below holds its gain over two draws.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges short
   * - G1
     - R4 settings, placement estimate, seeds 1 and 2
     - 958, 1,389
   * - G2
     - spare width of the bank row to the two middle channels (82 um each, west channel 27.5 um)
     - 7,926
   * - G3
     - read band 0.52 of the height between the rows, in place of 0.45
     - 3,879
   * - G4
     - channel density 0.50, in place of 0.30 (0.10 gave 4,199)
     - 7,519
   * - G5
     - G2, G3 and G4 together
     - 750
   * - G6
     - routability target 0.85 in global placement, seeds 1 and 2; 0.8 with steeper inflation
     - 2,358, 2,800; 1,224
   * - G7
     - SRAM read capture registers moved to their pins after global placement, seeds 1 and 2
     - 118, 1,603
   * - G8
     - the same registers held at their pins through global placement
     - 2,009
   * - G9
     - G7 seed 1 through the clock tree, first global route of the routing stage
     - 11

Run G9 shows that the placed and clock-tree design routes globally with next to no overflow. The
overflow comes afterwards, from the repair on the global routes: with the wires estimated from the
extraction rules it found 3,099 slew and 904 capacitance violations and added 2,204 buffers, 609
hold buffers and 178 setup buffers and resized 3,864 cells. The incremental update then left 1,471
edges short, and 2,544 after the antenna repair and the second repair.

Three changes to the routing stage were tried on G9's clock-tree database:

* A fresh global route after the repair, in place of the incremental update, left 437 edges short
  (396 with a repair margin of 10% in place of 20%).
* Placement blockages over the channels during the repair sent the overflow to 12,158 edges: the
  router takes a placement blockage as closed to wires too.
* Incremental global placement after the repair, to make room for the new cells, left 3,959 edges
  short and moved the tree's cells, so that setup fell to -4.91 ns.

Result
------

Global routing does not yet end without overflow, so the routing stage still keeps the overflow
and the detailed router clears it (0 violations in every run since R2). The channels are closed to
new cells only while the ECO legalizes them, not during any route. The capture registers of run G7
are kept, because they also take the worst slew and read path of R4 to the pin. The next change is
at the cause: placement regions that hold the engine's read side in the read band and its write
crossbar and the product lanes in the write band, so that only the butterfly outputs cross the
bank row, or a repair ahead of the clock tree on wires estimated as the global router draws them.

.. image:: images/congestion_g9_route.png
   :width: 60%

The second picture is the last global route of the routing stage on G9's placement.

Runs G10 to G14
---------------

Runs G10 to G14 look again at the rise after the repair on global routes. They ran scratch copies
of the flow of commit 0f3e32e with the change that each row names, and were judged at global route
(placement, clock tree and the routing stage up to detailed routing, under five minutes each).
Figures are edges short after the first global route, after the first repair, and after the antenna
repair and the second repair; run F7's flow, on the same first placement draw, gives 15, 321 and
1,563.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges short
   * - G10
     - placement's repair on wires estimated from the extraction rules, with the routing stage's 20%
       margins, and a repair after the tree: the placement repair found 2,398 slew pins in place of
       176, and the routing stage's 126 in place of 2,737
     - 12, 1,638, 1,723
   * - G11
     - the routing stage's first repair without hold repair; without setup repair; with a fresh
       global route in place of the incremental update
     - 280; 790; 333 (after the first repair)
   * - G12
     - antenna repair on global routes with diodes alone; with a 10% margin; none
     - 1,576; 1,598; 1,570 (after the second repair)
   * - G13
     - bank row flush with the east edge of the core, its end channel's width given to the others;
       placement draws 1 and 2 (F7's floorplan: 15 to 321, and 1,423 to 4,713)
     - 766 to 998; 1,752 to 7,541
   * - G14
     - row pieces under 20 um wide taken out with their taps, so that the bank row's east channel
       carries wires alone; draws 1 and 2
     - 334, 3,497, 4,764; 969, 6,553, 6,703

What they show:

* The overflow after the repair sits at the bank row's east end (x = 2,125 um) and in the three
  channels between the banks. On F7's placement that east channel, 21 um wide, holds 108 result
  egress registers (``entry_record``, ``res_tdata``) with their multiplexers and 49 buffers after the
  tree, and 189 buffers after the routing stage.
* Neither the repair's volume nor its kind sets the rise: G10 cut the routing stage's slew repair
  twentyfold and G11 left out hold or setup repair, and the count stayed within the spread of the
  draws. G12 shows that the step from about 320 to about 1,570 comes from the second incremental
  session itself (163 buffers, then rerouting around the crowded edges), not from the antenna repair.
* Closing the east channel to cells or to both cells and wires (G13, G14) made the first global
  route worse on both draws: the 37 wires that cross the row there and the egress logic then crowd
  the channel between banks 0 and 1 (picture below, G14 draw 1).

.. image:: images/congestion_g14_route.png
   :width: 60%

The picture below is the last global route of run F7, the flow as it stands:

.. image:: images/congestion_f7_route.png
   :width: 60%

Global routing therefore still ends with overflow, and the routing stage keeps it; the detailed
router has closed it with no violation in every run since R2, F7 included. Every attempt of runs G1
to G14 on floorplan, placement and the repair has missed, so the item stays open with its best figure (15
edges short at the first global route, 1,563 after the repairs) and what limits it: the bank row
leaves about 560 tracks for about 600 wires between the bands, and the repair's incremental sessions
raise the count in the channels. The next change would be at the source of the crossing: placement
regions that hold the engine's read side and the egress in the read band, or macro rows that face
each work bank's two ports to one band.
