MF1: the map readout fix at three levels
========================================

Release 1.3 fixes DR-23 in the RTL, from which ``acq`` and ``acq_eco`` are
built again, and in metal only on release 1.2's ``acq_eco`` as ``acq_meco``
(*Plan*, Metal-only fix). Every build ran at 8 threads pinned, and the
sign-off command judged the three levels side by side at 5 jobs each, with
``--record`` (recorded in the commit that follows ``b5377d3``).

Base
----

``make meco-base`` unpacked commit ``447b6e7`` into ``build/meco-base`` and
built it with its own targets. The final DEF and GDS of its ECO level carry
R3's checksums::

   6_final.def: OK
   6_final.gds: OK

Patch tries
-----------

The patch was judged on the routed base database, from the DEF comparison of
``make meco-report``. A first form gated the decode's output, which runs 50 um
on M5 to M7 to five loads, and set the flag from the snapshot decode, whose net
reaches M7 too. Both nets had to be routed again, so every metal and via mask
from M1 to M7 changed. The patch that stands gates the decode's ``code[2]``
input and sets the flag from ``snap_busy_q``, so that every touched net lies on
M4 or below in the base.

.. list-table::
   :header-rows: 1

   * - try
     - layer range of the touched nets
     - nets with new wires above M4
     - masks changed
   * - router's own choice
     - M2 to M7
     - 7
     - M1 to M7, V1 to V6
   * - guides moved below M5 after the global route
     - M2 to M7
     - 7
     - M1 to M7, V1 to V6
   * - per-net range M2 to M4 (the router's hook)
     - M2 to M4
     - 0
     - M1 to M4, V1 to V3

The router chose layers by slack and ignored guides that were moved by hand,
so only a per-net range held the wires down. Every try routed with 0 DRC
violations, and the slack of the block did not move (the step's own
timing at SS and FF):

.. code-block:: text

   base                         setup     14.3 ps  hold     21.0 ps  setup TNS        0.0 ps
   patched and routed           setup     14.3 ps  hold     21.0 ps  setup TNS        0.0 ps

What the fix changed
--------------------

From ``build/checks/meco/meco_report.txt``:

.. code-block:: text

   tie outputs freed
     spare_mouth1e_high         fanout 16 -> 10
     spare_mouth1e_low0         fanout 17 -> 11
     spare_mouth1e_low1         fanout 20 -> 15
   nets rerouted: 23
   layers changed (nets): M1 (22), M2 (23), M3 (21), M4 (12), V1 (22), V2 (21), V3 (12)

Of the 23 nets, 20 are those the patch touched, and three are neighbours that
the router moved on M1 to M4 (``u_capture_ram4._053_``,
``u_pass_seq._0155_``, ``u_ring_node._0967_``). The step was run twice from
the same base, and both runs gave the same final DEF and GDS.

Checks of the fix level
-----------------------

- Scan: chain 6 grows from 1,345 to 1,346 flops with the used flop ahead of
  ``u_pass_seq.thresh_k_q[4]``, and every chain shifts clean. The same check on
  the base, with the seven spares named as used, fails::

     FAIL 1 scan flops lie on no chain, such as spare_mouth1e_sdfh_0

- Spare report: passes with the seven spares named as used, the farthest cell
  48.5 um from a spare flop and 48.6 um from a free one. It fails with the
  list that the Makefile first held (an AO21 named, the NOR2 and both NAND2
  left out), and with ``mouth1e``'s second flop named as used::

     FAIL spare_mouth1e_ao21_0 is listed as used, but its inputs are on its ties and its output drives nothing
     FAIL rebuffer1748 at 286.0 81.7 um is 51.4 um from the nearest free spare flop

- ``make eco-check`` against the base: 0 banned instances, 14 macros and 875
  spare cells in place.
- The patch step stops on a list of spares that is not its own, and on a
  negative slack through the patch. Run on the base at 2 threads with the
  Makefile's first list, and with the base's constraints at a 700 ps
  ``core_clk``, it stopped with::

     Error: meco.tcl, 179 the spares used are not those that the Makefile names: ...
     Error: meco.tcl, 245 3 paths through the patch fail

Sign-off
--------

The three levels ran side by side with 5 jobs each. The kernel ended the
first ``acq_eco`` run when the machine's 47 GB ran out, and it was run again
alone. ``make signoff`` therefore signs off the frozen and kit-update levels
side by side and the fix level after them.

At ``acq_meco``, ``gatesim`` failed on time alone: the workload's run on the
final netlist from random starts 1 and 3 gave no verdict within the
command's 20 minutes, with the machine loaded by the other two levels and a
CI run, and the runs after them were not started. From start 2 the same run
ended in 1,003 s of wall time and passed. The configuration now sets
``patience = 2``, which doubles every time-out and changes no check. Release
run R4 was stopped before it reached the group; release run R5 ran it in full
and passed 24 of 24.

Figures of the three levels in MF1 (``runs/signoff.csv`` holds them):

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq``
     - ``acq_eco``
     - ``acq_meco``
   * - synthesized cells
     - 75,516
     - 75,516
     - 75,516 (release 1.2's RTL with the patch)
   * - placed cells
     - 87,998
     - 92,404
     - 91,095, as in the base
   * - setup slack at SS, func / shift
     - +61.6 ps / +4.67 ns
     - +23.3 ps / +4.66 ns
     - +22.5 ps / +4.63 ns
   * - hold slack (FF)
     - +15.3 ps
     - +20.2 ps
     - +20.1 ps
   * - power on the workload at TT
     - 48.50 mW
     - 48.71 mW
     - 48.62 mW
   * - SLVT share (``make vt-check``)
     - 5.79%
     - 7.89%
     - 6.86%, as in the base

The fix level's slack and power are the base's (release 1.2's ``acq_eco``:
+22.5 ps, +20.1 ps, 48.62 mW), since no path of the base runs through the
patch.

The SLVT share of ``acq``
-------------------------

Release 1.2 raised the frozen level's SLVT share from 5.16% to 11.15%. We
read the second-peak path in R3's layout (rebuilt in ``build/meco-base``) and
in this one:

- R3 lost 78 ps on ``u_detect.lane_second_q[7]`` between the timing after the
  clock tree (+67.4 ps, placement wires) and the global route (-10.5 ps). Of
  this, 95.9 ps was data path and the later capture clock gave 22.5 ps back.
- The loss sits on one net, ``_1676_`` of lane 2, 29.8 um wide: the global
  route makes it 68.4 um, 30.8 um of it on M7, climbing over lane 3's RAM
  (x 136 to 153 um), where every M6 gcell from y 22.8 to 44 um is full with
  the returns from lanes 0 to 2 to detection. Its driver's load doubled
  (5.76 to 11.99 fF) and its delay rose from 98 to 139 ps.
- The spares are not the cause. No cluster stands on that route, and with all
  875 spares and their ties removed from R3's clock-tree database the global
  route missed by -11.3 ps the same way.
- The repair at the global route then swapped 9,708 cells to another
  threshold, and the share jumped there, from 4.97% to 11.17%. In this build
  the path started at -24.7 ps, but the repair swapped only 4,067 cells, and
  the share is 5.79%.

The repair after the clock tree times with placement wires and cannot see
such a detour. Timing it on a global route would remove the cause, but that
change was neither made nor tried, and the flow is unchanged. R2 was not
rebuilt, so its +8.5 ps at the same point is not explained.
