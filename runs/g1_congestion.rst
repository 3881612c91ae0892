G1: routing congestion over the north RAM row
=============================================

G1 looks into the congestion that global routing has shown over the capture
RAM row since W2. The layout is the frozen level as the flow builds it from
commit ``bf2e479``, whose RTL and flow are those of W3 and F1, routed at 8
threads. Nothing in it was changed. ``make congestion-picture`` reads the
global route that the route stage keeps in ``5_1_grt.odb`` and writes
``doc/congestion.png`` and a report.

What the global route shows
---------------------------

The full global route ended with 160 gcell edges over the derated capacity
(M6 127, M4 22, M2 10, M3 1), all with free tracks, as in W2, W3 and F1. Its
tightest area is (271.3, 70.7) to (273.6, 73.0) um, at 105% of what detailed
routing can fill. The repairs that follow leave 155 edges, which the database
keeps, and the detailed route ended with no violation. The router's own lines
stand in *Tools*, Log excerpts. The report of ``make congestion-picture``:

.. code-block:: text

   Edges over the derated capacity: 155
   layer  direction    edges             x (um)           y (um)
   M2     horizontal      15    243.4 to  295.8    29.1 to  83.8
   M3     vertical         1    273.6 to  274.2    40.5 to  41.0
   M4     horizontal      17    218.9 to  296.4    28.5 to  85.3
   M6     horizontal     122    186.4 to  310.6    31.9 to  85.3
   In the centre column (x 180.8 to 331.1 um): 155

   Nets across the middle of each RAM of the north row:
   ram                        x (um)   height     M2     M4     M6    all
   u_capture_ram0.u_macro      195.3     42.0      1      0    347    348
   u_capture_ram1.u_macro      212.0     42.0      1      0    354    355
   u_capture_ram2.u_macro      248.8     42.0      2      1    340    343
   u_capture_ram3.u_macro      265.6     42.0      2      1    329    332
   u_capture_ram4.u_macro      302.3     42.0      2      0    360    362
   u_desc_ram.u_macro          318.0      6.0      0      0     43     43

Every edge lies in the centre column. The five capture RAMs (16.72 × 42 um)
and the descriptor RAM fill its north half from y = 41.1 to 83.1 um, with the
two 20 um channels between the pairs. A RAM obstructs M1 to M4, and M8 and M9
carry power only, so M6 is the one horizontal layer across the row. Its gcells
there are 94% to 98% taken by wires, power straps and the 25% derating,
against 80% over the lane slices beside the column. Of the 122 M6 edges, 104
lie within 2.5 um of a RAM edge that faces a channel, where wires from over
the RAMs come down to the cells in the channel.

The 680 nets on the overfull edges, by the units that they join (674 of them
cross there horizontally):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - nets
   * - lanes 4 to 7
     - detection
     - 136
   * - lanes 0 to 3
     - detection
     - 72
   * - lanes 0 to 3
     - pass sequencer
     - 50
   * - lanes 4 to 7
     - pass sequencer
     - 37
   * - pass sequencer
     - itself
     - 74
   * - detection
     - itself
     - 69
   * - capture
     - capture RAM wrappers
     - 35
   * - pass sequencer, broadcast, crossbar
     - lanes
     - 34
   * - time search and results
     - themselves and each other
     - 56
   * - all other pairs
     -
     - 117

Cause
-----

The cause is where placement has put detection since W2. To compare, we
rebuilt W1 (commit ``90d2dd1``) through global routing at one thread, and ran
one plain global route, without timing, on the placed database of each:

.. list-table::
   :header-rows: 1

   * - figure
     - W1
     - ``bf2e479``
   * - edges over the derated capacity, the flow's global route
     - 5 (4 after repair, 2 in the centre column)
     - 160 (155 after repair, all in the centre column)
   * - the same, plain global route of the placed design
     - 3
     - 112
   * - nets across a capture RAM on M6
     - 67 to 174
     - 329 to 360
   * - detection cells in the north half
     - 0%
     - 95%
   * - pass sequencer cells in the north half
     - 13%
     - 47%
   * - lane peak finders, median y
     - 12 to 15 um
     - 72 to 76 um

The second-review fix made the second peak a round trip. Detection sends the
satellite's best tap to all eight lanes, and each lane selects its second from
its four peaks and returns it into ``u_detect.lane_second_q`` in the same
cycle. At placement that path is the worst of the design, −109.8 ps from
``u_lane0.u_peak.top_tap`` before repair, so the timing-driven placer draws
detection and the lanes' peak finders together, at the height of the RAM row.
The time search (9,081 cells) and the generators fill the south half of the
column, and the placer keeps the column's units out of the lane slices, which
are regions, so detection lands in the two channels between the RAM pairs. It
reads every lane's summary (8 × 90 bits) through a select of its own, and the
half of the pass sequencer that followed it reads every lane RAM's word
(8 × 64 bits) for the map. These buses reach the channels from both sides over
the capture RAMs, on M6 alone.

This is not a fault. The macros, channels, pins, power grid and routing layers
stand as *Plan*, Floorplan gives them, and the plan leaves the units of the
centre column to placement. The congestion follows from the design's data
flow on this outline. Every overfull edge has free tracks, the detailed route
closes with no violation, and W3 signed off with +50.5 ps of setup slack. The
frozen layout stays as it is for release 1.0.

A later revision of the floorplan
---------------------------------

A later revision would give detection a region of its own just below the RAM
row, in the middle of the column, so that the lane summaries and the
second-peak round trip run under the capture RAMs, where M2, M4 and M6 are
open. We tried this at placement only, with a region of 60 × 11 um at
x = 226 to 286 um and y = 28.1 to 39.1 um:

.. list-table::
   :header-rows: 1

   * - figure at placement
     - ``bf2e479``
     - with the region
   * - edges over the derated capacity, plain global route
     - 112
     - 7 (3 in the centre column)
   * - nets across a capture RAM on M6
     - 335 to 362
     - 137 to 223
   * - worst setup slack (SS, ideal clocks)
     - −109.8 ps
     - +3.2 ps
   * - detection cells in the north half
     - 95%
     - 0%

The region must stay small, because the placer keeps every other cell out of
a region. A first try with the whole south half of the column failed global
placement, since the other units of the column no longer fitted (148.7% of the
rows left to them). Moving or splitting the capture RAMs is not needed, and
they are best left next to the sample pins, where the capture unit writes
them.

The comment in the lane region script says that the rest of the design may
use a slice. The regions are inclusive, but the layout tool keeps every other
cell out of them, as the trial above and the placement of the centre column
show, so the comment is wrong. It behaved the same at W1. The frozen level's
scripts stay as they are for this release, so the comment is corrected with
the next revision of the floorplan.

Not checked: the trial with the region went through placement and one plain
global route, without clock trees, repair, detailed routing or sign-off. The
W1 rebuild ran at one thread, so its full route counted 5 edges where the
record of W1 has 4 at eight threads. Placed slack was not compared with W1,
whose constraints differ.
