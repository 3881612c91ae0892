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

Release 1.0 hands over the views that ``make views`` builds from commit
``f5aa0e0``, whose two levels signed off in run R1. ``make views`` writes the
hand-off views of both levels into ``build/views/acq`` (the frozen level) and
``build/views/acq_eco`` (the kit-update ECO, which is the one to integrate):

- ``acq_top.gds`` and the abstract ``acq_top.lef``
- ``acq_top_SS.lib``, ``acq_top_TT.lib`` and ``acq_top_FF.lib``, each written
  in a session with that corner alone, from constraints without the ports'
  driving cells and with no clock source latency. The ECO level's views come
  from the updated kit's Liberty and wire capacitance
- ``acq_top.v`` (the final netlist), ``acq_top.spef`` and ``acq_top.sdc``
- the pin orders of the north and south edges

The timing models leave out the path exceptions that have ``-through`` or
``-to``, so they can be tighter than the block's own constraints.
