L4: closing the layout of release 1.1
=====================================

L4 takes the gated RTL of release 1.1 through the layout of both levels,
before the release run. Each try below was built with the make targets at 8
threads and judged by the sign-off command's ``slack`` and ``electrical``
checks (``--only``), and the first also by ``clocks`` and ``power``.

.. list-table::
   :header-rows: 1

   * - try
     - commit
     - change
     - ``acq`` setup / hold (ps)
     - ``acq_eco`` setup / hold (ps)
   * - L4a
     - ``ecd8f40``
     - RAM, output-register and detection gates; RAM gates beside their
       RAMs, drive of five, one buffer above the leaf
     - +38.5 / +8.6, power 48.41 mW
     - not built
   * - L4b
     - ``d8e6c29``
     - and detection's region (G2)
     - +27.2 / +8.7
     - −2.9 / +13.3
   * - L4c
     - ``201dfdf``
     - and repair margins of 30 ps setup and 20 ps hold
     - +59.5 / +13.3
     - −1.5 / +19.6
   * - L4d
     - ``4a80e57`` without ``577ac17``
     - and the ECO's stronger flops on every path within 25 ps, with its
       repair's margins and room
     - not run again
     - +20.1 in the flow's own timing, not signed

The RAM gates first drove the RAMs from where placement had put them, up to
70 um away with the smallest drive, and the RAMs were clocked 168 ps after the
registers at SS. Placed beside the clock pin with the drive of five and hung
one buffer above the nearest register leaf, they come 5 to 34 ps after the
registers' mean (commit ``ecd8f40``, see *Plan*, Power and clock gating).

With the region, the second-peak round trip is short, and the worst paths are
the lanes' carrier phase adders, 22-bit ripple chains of one-drive full
adders. The kit update bans their SLVT variant and the x1 LVT flops, so the
ECO lost 44 ps on them and missed by 2.9 ps. The frozen level's repair margin
of 5 ps became 30 ps, which left the frozen level at +59.5 ps and the ECO's
start at +49.5 ps, but the ECO still missed on the same adders:

.. code-block:: text

   fail setup/func/SS: -0.001539 ns (at least 0), u_lane4.phase_pair[1]$_DFFE_PP_/QN
     to u_lane4.phase_pair[21]$_DFFE_PP_/D; 1 of 33351 endpoints miss

The start flop had kept the RVT x1 twin of its banned LVT x1 cell (110 ps
from clock to output), because the ECO's stronger-flop step searched only the
worst path into each endpoint, which started elsewhere. Its repair then
stopped with a message that one percent of the period was worth 2.6% of area.
The ECO now takes every path within its 25 ps margin and lets repair spend
area, and the flow's own timing of the routed ECO went from −10.5 to +20.1 ps:

.. code-block:: text

   after the stronger flops     setup    -10.9 ps  hold     13.0 ps  setup TNS      -16.4 ps
   after repair                 setup     18.8 ps  hold     21.2 ps  setup TNS        0.0 ps
   routed                       setup     20.1 ps  hold     20.2 ps  setup TNS        0.0 ps

A whole sign-off run of L4c then failed ``rebuilt``: the committed pin orders
no longer matched. Every try since the gated RTL had sized the outline again
from its own synthesis, and the netlist without the output registers' muxes
gave a die of 510.30 × 85.05 um instead of the frozen 511.92 × 85.32 um. The
floorplan now keeps the frozen 300 rows and stops only when the netlist needs
more (commit ``577ac17``), so every figure of L4a to L4d is from the smaller
outline, and the release run's are not.

Not checked: the tries were not taken through DRC, LVS, IR drop or the
simulations of the sign-off command, and the ECO of L4d was not signed.
