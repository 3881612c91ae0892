Integration notes
=================

The engine is one hard block, ``acq_top``, placed between the RF front end's
decimator on its north side and the navigation processor on its south side. The
register ring enters on the west edge and leaves on the east edge. This note
lists what the chip around it must provide and what it can rely on.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - ports
     - budget inside the block
   * - north
     - front-end decimator
     - ``sample_data[3:0]``, ``sample_valid``, ``fe_clk``, ``fe_rst_n``
     - the front end uses 24 ns of the 61.094 ns ``fe_clk`` period
   * - south
     - processor DMA (AXI4-Stream receiver)
     - ``res_*``, ``core_clk``, ``core_rst_n``, scan ports
     - outputs leave 450 ps to the receiver; ``res_tready`` arrives 500 ps
       after the clock
   * - west
     - previous ring node
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_clk``, ``ring_rst_n``
     - 5.0 ns of the 10 ns period outside
   * - east
     - next ring node
     - ``ring_out_data[7:0]``, ``ring_out_frame``
     - 5.5 ns of the 10 ns period outside

The pin orders of the north and south edges, west to east with the layer and
the distance from the die's west edge, are committed as
``views/pin_order_north.txt`` and ``views/pin_order_south.txt``. They are the
same at both levels, and sign-off checks that each level's layout still gives
them.

Clocks and resets
-----------------

- ``core_clk``, ``fe_clk`` and ``ring_clk`` are mutually asynchronous, and the
  block does not assume any phase relation between them.
- Each reset is asynchronous to every clock and may be asserted with its clock
  stopped. A reset of one domain alone leaves the other two running (see
  *Interface specification*, section Resets).
- The DMA's stream receiver must be reset with ``core_rst_n``. A core reset can
  cut a packet without ``res_tlast``. The receiver recognizes a packet by its
  header (type, beat count and sequence number) and drops a cut one.
- The next ring node drops a frame that arrives short. ``ring_out_frame`` and
  ``ring_out_data`` change only at rising ``ring_clk`` edges. A ring reset takes
  ``ring_out_frame`` low at the second ``ring_clk`` edge after its assertion, so
  a stopped ``ring_clk`` leaves it where it was.
- After a ring reset the node refuses ``STATUS`` until it has a new copy from
  the core, up to eleven ``ring_clk`` cycles after ``ring_rst_n`` rises, or up
  to eight after ``core_rst_n`` rises where the core was in reset then, and
  longer while ``core_clk`` is stopped. The ring master retries a refused read
  as it does while the core is busy (see *Interface specification*, Register
  map).

Test
----

In scan shift all three clocks run at 100 MHz and ``scan_en`` is high. There
are twelve chains from ``scan_in[11:0]`` to ``scan_out[11:0]``. Each scan
output is gated by ``scan_en``, so it is low in functional mode.

Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9. Signals use M1 to M7 only, so
the chip's M8 and M9 can pass over the block only as power. The static drop
inside the block is held to 3% of the supply with every RAM active. The block
is flat, so this share is the block's whole budget; the chip's grid down to the
block's M9 pins needs its own share on top.

Views
-----

Release 1.6 hands over the views that ``make views`` builds for two levels:
the frozen level ``acq`` and the kit-update ECO ``acq_eco``, both built again
from the repaired RTL as the next full-mask revision and signed off in release
run R9 at commit ``8100f67``. The target first builds
the final database of a level where needed (``make final`` or ``make eco``),
then writes that level's views into ``build/views/acq`` or
``build/views/acq_eco``. For a new full-mask set ``acq_eco`` is the level to
integrate. The views of earlier releases are built the same way from their
commits: release 1.5 from ``60535a2`` (run R8), 1.4 from ``71dace5`` (run R7), 1.3 from ``e6142f8`` (run R5), 1.2 from ``447b6e7`` (run R3),
1.1 from ``6908dcc`` (run R2) and 1.0 from ``f5aa0e0`` (run R1).

``acq_meco``, the metal-only fix of the map readout (DR-23) on release 1.2's
``acq_eco``, belongs to release 1.3 and is not part of the current build. Its
views come from ``make views`` at commit ``e6142f8``, where it was signed off
in release run R5. It is the level to integrate in a chip that keeps release
1.2's base layers. Its ring node is release 1.2's, so the faults in the node's
crossings that releases 1.4 to 1.6 repair remain in it.

``acq_meco`` changes only metal. It uses seven spare cells of cluster
``mouth1e`` (a scan flop and six gates), cuts two connections of the base and
routes the 20 nets that it touched again, and the router moved three
neighbouring nets. Only M1 to M4 and V1 to V3 change, and the sign-off's
``frozen`` check holds every shape on M5 to M9 and V4 to V8 to the base. Its
spare list shows the seven spares as used, and ``mouth1e``'s second flop must
stay free (*plan*, Metal-only fix). Its scan chain 6 holds one flop more and no
longer inverts, so the test patterns of release 1.2 must be generated again
for it.

A check is named by the sign-off command's group as its report gives it, or by
the make target of one of our own checks.

.. list-table::
   :header-rows: 1
   :widths: 10 8 24 24 34

   * - view
     - level
     - built by
     - checked by
     - note
   * - GDS
     - ``acq``
     - ``make views`` copies the GDS of ``make final`` to
       ``build/views/acq/acq_top.gds``.
     - ``drc`` and ``lvs``, on the GDS that is copied.
     - The RAMs are empty cells, because the kit has no layout for the fakeram
       macros, so the chip's merge must supply them. DRC ran the 258 rules of
       its deck on 94 of the die's 468 windows, and does not judge 16 rules that
       stock blocks also break. The kit has no LVS deck, so LVS traced the metal
       and vias to the cells' pins and extracted no devices.
   * - GDS
     - ``acq_eco``
     - ``make views`` copies the GDS of ``make eco`` to
       ``build/views/acq_eco/acq_top.gds``.
     - ``drc`` and ``lvs``, on the GDS that is copied. ``frozen`` and
       ``make eco-check`` hold its database to the frozen level's outline,
       pins, clock trees and macros.
     - As at ``acq``.
   * - abstract LEF
     - ``acq``
     - ``make views`` writes ``build/views/acq/acq_top.lef`` from the final
       database, in the SS session.
     - nothing
     - It obstructs M1 to M9 over the whole block, so the chip's router takes
       no wire across it. The chip's grid connects to the ``VDD`` and ``VSS``
       pins on M9.
   * - abstract LEF
     - ``acq_eco``
     - ``make views`` writes ``build/views/acq_eco/acq_top.lef`` from the ECO's
       final database, in the SS session.
     - nothing
     - The ECO keeps the outline and pins, and in R6 the file is identical to
       that of ``acq``.
   * - Liberty, SS
     - ``acq``
     - ``make views`` writes ``build/views/acq/acq_top_SS.lib`` in a session of
       its own.
     - nothing
     - 0.63 V and 100 C, from the kit's SS cell libraries. The RAMs keep
       their typical-only fakeram views.
   * - Liberty, TT
     - ``acq``
     - ``make views`` writes ``build/views/acq/acq_top_TT.lib`` in a session of
       its own.
     - nothing
     - 0.70 V and 25 C. This is the fakeram views' own condition, but the RAMs
       still carry the 10% derate of the constraints.
   * - Liberty, FF
     - ``acq``
     - ``make views`` writes ``build/views/acq/acq_top_FF.lib`` in a session of
       its own.
     - nothing
     - 0.77 V and 0 C, from the kit's FF cell libraries. The RAMs keep
       their typical-only fakeram views.
   * - Liberty, SS
     - ``acq_eco``
     - ``make views`` writes ``build/views/acq_eco/acq_top_SS.lib`` in a
       session of its own.
     - nothing
     - As at ``acq``, from the updated kit's cell libraries and the ECO's SPEF.
   * - Liberty, TT
     - ``acq_eco``
     - ``make views`` writes ``build/views/acq_eco/acq_top_TT.lib`` in a
       session of its own.
     - nothing
     - As at ``acq``, from the updated kit's cell libraries and the ECO's SPEF.
   * - Liberty, FF
     - ``acq_eco``
     - ``make views`` writes ``build/views/acq_eco/acq_top_FF.lib`` in a
       session of its own.
     - nothing
     - As at ``acq``, from the updated kit's cell libraries and the ECO's SPEF.
   * - netlist
     - ``acq``
     - ``make views`` writes ``build/views/acq/acq_top.v`` from the final
       database, in the SS session.
     - Nothing reads this file. ``equiv``, ``rtl`` and ``gatesim`` check the
       netlist of the same database, which the sign-off command reads from the
       final DEF, and ``make scan-check`` and ``make reset-check`` simulate one
       written from the same database.
     - It holds the taps, fillers and decaps as unconnected instances, and no
       supply connections. Each RAM is an instance of ``fakeram_256x64`` or
       ``fakeram7_64x28`` named ``u_macro`` inside its wrapper.
   * - netlist
     - ``acq_eco``
     - ``make views`` writes ``build/views/acq_eco/acq_top.v`` from the ECO's
       final database, in the SS session.
     - Nothing reads this file. ``equiv``, ``rtl``, ``gatesim`` and ``frozen``
       check the netlist of the same database, and ``make scan-check``,
       ``make reset-check`` and ``make eco-check`` check that database.
     - As at ``acq``, with the updated kit's cells.
   * - SPEF
     - ``acq``
     - ``make views`` copies the SPEF of ``make final`` to
       ``build/views/acq/acq_top.spef``.
     - Nothing reads this file. The ``parasitics`` group checks the sign-off
       command's own extraction.
     - It comes from the flow's extraction with the kit's rules, not from the
       sign-off command's, and holds one set of parasitics for every corner.
       The three Liberty models were written with it.
   * - SPEF
     - ``acq_eco``
     - ``make views`` copies the SPEF of ``make eco`` to
       ``build/views/acq_eco/acq_top.spef``.
     - nothing
     - As at ``acq``, extracted with the updated kit's rules, which raise the
       wire capacitance.
   * - SDC
     - ``acq``
     - ``make views`` copies the SDC of ``make final`` to
       ``build/views/acq/acq_top.sdc``.
     - Nothing reads this file. The ``sdc``, ``constrained`` and
       ``exceptions`` groups check the committed constraints.
     - These are the functional constraints as the flow carries them on from
       the clock tree step. The port delays count from a register's clock pin
       inside the block (``-reference_pin``), so they fit this netlist alone.
       ``scan_en`` is left free, and the setup from ``scan_in`` and every path
       to ``scan_out`` are false. Shift mode is not handed over. The sign-off
       command times both modes from ``constraints/func.sdc`` and
       ``constraints/shift.sdc``.
   * - SDC
     - ``acq_eco``
     - ``make views`` copies the SDC of ``make eco``, which is the frozen
       level's, to ``build/views/acq_eco/acq_top.sdc``.
     - nothing
     - The same file as at ``acq``, because the ECO changes no constraint and
       keeps the instances that it names.
   * - north pin order
     - ``acq``
     - ``make views`` writes ``build/views/acq/pin_order_north.txt`` from the
       final DEF.
     - ``rebuilt`` compares it with the committed
       ``views/pin_order_north.txt``.
     - Pins from west to east, each with its layer and its distance in um from
       the die's west edge. The neighbours take the committed copy.
   * - north pin order
     - ``acq_eco``
     - ``make views`` writes ``build/views/acq_eco/pin_order_north.txt`` from
       the ECO's final DEF.
     - ``rebuilt`` compares it with the same committed file, and ``frozen``
       checks that the ECO kept the pin order.
     - As at ``acq``.
   * - south pin order
     - ``acq``
     - ``make views`` writes ``build/views/acq/pin_order_south.txt`` from the
       final DEF.
     - ``rebuilt`` compares it with the committed
       ``views/pin_order_south.txt``.
     - As for the north edge.
   * - south pin order
     - ``acq_eco``
     - ``make views`` writes ``build/views/acq_eco/pin_order_south.txt`` from
       the ECO's final DEF.
     - ``rebuilt`` compares it with the same committed file, and ``frozen``
       checks that the ECO kept the pin order.
     - As at ``acq``.
   * - spare list
     - ``acq``
     - ``make views`` writes ``build/views/acq/spares.txt`` from the final
       database, as ``make spare-report`` does.
     - ``make spare-report``, which also fails the views on a fault.
     - Each spare cell and tie with its cluster, cell, centre in um from the
       die's origin, and whether it is free or used. See *plan*, Spare cells,
       for the mix, the grid and how a metal-only fix uses them.
   * - spare list
     - ``acq_eco``
     - ``make views`` writes ``build/views/acq_eco/spares.txt`` from the ECO's
       final database.
     - ``make spare-report``, and ``make eco-check``, which confirms that the
       ECO kept every spare's cell, place and orientation.
     - The list to start a metal-only fix from, since the fix is made on this
       level. Every spare is free in this release.

Each Liberty model is written in a session with that corner's libraries alone,
from the level's SDC without the ports' driving cells, with propagated clocks
and no clock source latency, and with the level's SPEF. Its arcs start at the
pins, and the clock trees' delay is inside them. The models hold timing only,
with no power. They leave out the path exceptions that have ``-through`` or
``-to``, so they can be tighter than the block's own constraints.

The 14 RAMs are fakeram macros of the kit, whose views are typical only
(0.7 V, 25 C). The constraints derate the RAMs' delays by 10% either way at
each corner, and the sign-off timing and the Liberty models rest on these
views, so the timing of the RAM paths at SS and FF is an estimate. So is the
RAMs' power, 41.9 of the 48.6 mW that the workload draws at TT in R3 (40 mW of
it assumed by the sign-off command), and so is the static drop, which assumes
3 mW for each 256x64 RAM and 1 mW for the 64x28. The fakeram views charge the
clock pin at each clock edge whatever ``ce_in`` is, while the clock-pin energy
of a real RAM depends on its enable. Since release 1.1 each RAM's clock is gated
inside the block and rises only at the RAM's accesses, in reset and in scan
shift, so the views and a real RAM agree more closely. The chip's power budget
must still take the RAMs from the real macros' views and the workload's access
activity.
