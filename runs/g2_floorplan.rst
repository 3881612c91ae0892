G2: a region for detection below the capture RAM row
=====================================================

G2 tries the floorplan revision that run G1 proposed, through the flow's
global route and no further. The layout is built at 4 threads from the RTL of
commit ``a7e5bf3`` with the flow scripts of commit ``67db5b9``, which has the
region and whose own RTL differs only by the clock gates of release 1.1: synthesis, floorplan and placement (``make place``), then clock trees
and the flow's global route with its repair. Nothing is routed in detail.

What changed
------------

- Detection (``u_detect``) has a region of its own just below the capture
  RAMs. It spans the middle RAM pair, from the middle of one inner channel to
  the middle of the other, and its top is the lowest capture RAM edge less the
  2 um halo, on the row grid. Its height holds detection's cells at the
  block's 50% utilization, so it follows the unit's area when the RTL changes.
  The floorplan printed:

  .. code-block:: text

     Region detect: x 230.36 to 283.88 um, y 26.46 to 38.88 um, 2110 cells of 328.6 um2

  That is 53.5 × 12.4 um, against 60 × 11 um in G1's trial. Placement filled
  it to 49.5%, and the units of the column left outside the regions stand at
  46.9% of their rows, so nothing was starved.
- The lane region comment now says what is true: the regions are inclusive,
  but placement keeps every other cell out of them.
- Buffers that serve detection alone join its region, as those of a lane join
  the lane's, and the regions are removed before the clock trees as before.

Figures
-------

The column "before" is a rebuild of ``a7e5bf3``, whose layout sources are
those of G1's ``bf2e479``, with the same settings and threads as G2. It gave G1's figures exactly, also
the per-RAM net counts, so both columns come from the same runs of the flow.
The nets across a capture RAM are counted in the flow's global route.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``a7e5bf3``)
     - with the region (``67db5b9``, RTL of ``a7e5bf3``)
   * - edges over the derated capacity, the flow's global route
     - 160 (155 after repair, all in the centre column)
     - 7 (4 after repair, 1 in the centre column)
   * - the same, plain global route of the placed design
     - 112
     - 1 (at the west edge of lane 3's RAM)
   * - nets across a capture RAM on M6
     - 329 to 360
     - 116 to 213
   * - worst setup slack at placement (``make timing``)
     - −109.8 ps, TNS −1,245.5 ps
     - +9.1 ps, TNS 0
   * - worst setup slack after the global route's repair, by its estimate
     - +25.7 ps
     - +17.3 ps
   * - detection cells in the north half
     - 92.5% (G1 counted 95%)
     - 0%
   * - pass sequencer cells in the north half
     - 44%
     - 17%
   * - lane peak finders, median y
     - 72 to 76 um
     - 18 to 33 um
   * - SLVT share at global route
     - 5.58% of 87,858 cells
     - 6.72% of 87,941 cells

The worst placed path is now a lane's tap accumulate (``u_lane5.acc_q``),
and the second-peak round trip into ``u_detect.lane_second_q`` has +31.2 ps:

.. code-block:: text

   before  u_detect.lane_second_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  929.44 1039.22 -109.78 (VIOLATED)
   after   u_lane5.acc_q[18][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  938.06  929.01    9.05 (MET)

``make congestion-picture`` on the flow's global route with the region,
which also drew ``doc/congestion.png``:

.. code-block:: text

   Edges over the derated capacity: 4
   layer  direction    edges             x (um)           y (um)
   M4     horizontal       1    228.6 to  229.1    38.2 to  38.8
   M6     horizontal       3    151.6 to  359.1     1.1 to  39.3
   In the centre column (x 180.8 to 331.1 um): 1

   Nets across the middle of each RAM of the north row:
   ram                        x (um)   height     M2     M4     M6    all
   u_capture_ram0.u_macro      195.3     42.0      0      0    213    213
   u_capture_ram1.u_macro      212.0     42.0      0      0    213    213
   u_capture_ram2.u_macro      248.8     42.0      0      0    172    172
   u_capture_ram3.u_macro      265.6     42.0      0      0    183    183
   u_capture_ram4.u_macro      302.3     42.0      0      0    116    116
   u_desc_ram.u_macro          318.0      6.0      0      0     32     32

Where the wires went
--------------------

The horizontal traffic moved from over the RAM row to the south half of the
column. Mean M6 usage over the RAM row fell from 88% to 63% of the tracks,
while the band along the south edge rose from 49% to 83%, and the rows just
below the RAM row from 80% to 87%. With detection the pass sequencer moved
south too, so its reads of the lane RAMs, which stand on the south edge of
their slices, now run along the south edge. Of the four edges left, two lie
at the corner of lane 3's RAM, one beside lane 4's RAM at the south edge and
one at the west corner of the region. This is small, but the south half of
the column is where the next change of these units would show first.

Not checked
-----------

No detailed route, sign-off, hold at the fast corner, equivalence or own
checks were run on G2; ``make check-floorplan`` passed on the placed DEF. The
slack after the global route's repair is the repair's own estimate. The
clock gate that the RTL adds to detection is not in this build. It joins
the region by its name, and the region grows with its area. Why G1 counted
95% of detection in the north half, where the same rebuild gives 92.5% by
cell centres, is not known.
