L1 to L3: clock trees, routing and the first sign-off
=====================================================

All three runs are TAPS 24, from the trial netlist of P3, with the flow's
``make cts``, ``make route`` and ``make final``.

L1: the first clock trees
-------------------------

The first trees (BUFx12, clock wires at M5's RC, RAM clock pins held out of
the build and hung on the nearest register leaf after it) came out with
``core_clk`` latency of 270 to 610 ps, 341 ps of skew, register clock slew up
to 465 ps, and 11,049 hold buffers in the repair. The lane regions were still
on the database, and the legalizer kept every buffer of the eight gated lane
trees out of its lane's slice, up to 160 um from its registers. The regions are
now removed before the tree, once the cells are placed: ``core_clk`` latency
became 297 to 309 ps with 11 ps of skew, and 1,499 hold buffers.

L2: the first route
-------------------

Detailed routing left three M4 spacing markers that it could not close, at
x = 200.37, 253.83 and 307.29 um along the north RAM row. The capture RAMs of
each pair stood back to back, and snapping the second to the site grid left
20 nm between them, where each fakeram obstructs M4 to its edge and M4 needs
24 nm. The floorplan now puts the M4 spacing between the two RAMs of a pair
before snapping (74 nm after it), and the route closed with no marker.

L3: route, GDS and the first whole sign-off (SO1)
-------------------------------------------------

L3 reached GDS with no router marker and four global route edges one track
over the derated capacity, all with free tracks (no real overflow). The whole
sign-off run of L3 (SO1, ``signoff run signoff/acq.toml -j 4``, 84 minutes)
ended ``SIGNOFF FAIL`` on five checks:

.. code-block:: text

   crossings    synchroniser/u_core_rst.rst_n_q: stage 1 u_capture.u_fe_core_rst_sync.meta_q also feeds scan_lockup_5_227
   electrical   slew/func/SS, slew/shift/SS: 26 pins over 320 ps, worst load_slew11390/A 469 ps (scan_en tree)
   electrical   port_buffers: scan_in[4], [5], [6] drive a flop's SI pin directly
   slack        hold/shift/SS -31.8 ps (3 ends, scan_in[4..6] to the first flop's SI), TT -24.6, FF -23.1
   ir           drop/VDD 6.11% (42.8 mV), drop/VSS 4.75% (33.3 mV), at u_desc_ram.u_macro
   record       runs/signoff.csv has no row for acq

The rest passed, lvs, drc (no marker class beyond the stock block's), the
testbench on both netlists, equivalence, coverage and mutants among them.

Causes and fixes, all in the flow:

- The stitch kept a synchronizer's first stage off the end of a chain, but not
  off the end of a run of one clock, where a lockup latch follows. It now moves
  such a flop away from the end of every run.
- The flow reads the ``func`` constraints, which hold ``scan_en`` at 0, so
  repair saw a constant net, left the scan enable tree's slew alone and treated
  ``scan_in`` as a false path. After the tree the hook now frees ``scan_en``,
  times ``scan_in`` hold against the mean clock arrival, and runs
  ``repair_design`` ahead of ``repair_timing``. Each chain input gets a buffer
  at its port, since the ports were buffered before the chains existed.
- The descriptor RAM is 6 um high, so one VDD and one VSS M6 strap crossed
  it, and its current ran up to 14.5 um along that strap to an M7 strap. The
  grid now has M7 straps at a 5.4 um pitch and the macro grid M5 straps at
  1.35 um. The flow's own analysis at TT read:

  .. list-table::
     :header-rows: 1

     * - grid
       - VDD
       - VSS
     * - L3
       - 4.95%
       - 3.63%
     * - M7 pitch 10.8
       - 3.07%
       - 1.89%
     * - RAM grid M5 pitch 1.35
       - 3.87%
       - 2.82%
     * - M7 pitch 5.4 and RAM grid M5 pitch 1.35
       - 1.24%
       - 0.94%

L4: the layout with those fixes
-------------------------------

L4 is the layout of this record's last flow (``make final``, 6.5 minutes from
the floorplan at 8 threads): 15,765 flops in 12 chains of 1,313 or 1,314, four
lockup latches, no router marker, four global route edges one track over the
derated capacity with free tracks. Two partial sign-off runs on it:

.. list-table::
   :header-rows: 1

   * - item
     - L3 (SO1)
     - L4 (SO2, SO3)
   * - setup, func SS
     - +37.7 ps
     - +25.0 ps
   * - hold, func FF
     - +7.0 ps
     - +8.3 ps
   * - hold, shift SS / TT / FF
     - −31.8 / −24.6 / −23.1 ps
     - +25.4 / +15.6 / +8.3 ps
   * - slew over the limit
     - 26 pins
     - 0
   * - crossings
     - 1 item failed
     - 11 of 11
   * - IR drop VDD / VSS
     - 6.11% / 4.75%
     - 2.13% / 1.28%
   * - clock skew, latency (SS), clock slew (TT)
     -
     - 23.3 ps, 289 ps, 47.2 ps
   * - grid, lvs, routing
     - pass
     - pass

Setup lost 12.7 ps against L3 on the same ring-to-core and core paths, where
the freed scan enable tree and the chain input buffers now stand. The worst IR
point is still the descriptor RAM (14.9 mV).
