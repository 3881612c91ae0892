C1: the own checks in the team's tools
======================================

The floorplan check ran in OpenROAD, and the scan and reset checks simulated
with cell models that Yosys wrote from the Liberty files, with a model of our
own for the clock gate. The team's tools had not been seen to fail at
either step. The floorplan check now runs in the layout tool, and both simulations take the
Verilog cell models of the ASAP7 platform (``verilog/stdcell``) where they lie.
The platform has models of its RVT cells only. Its LVT, SLVT and RVT Liberty
files hold the same 202 cells, so ``scripts/vt_cells.py`` writes an LVT and an
SLVT wrapper around each RVT model. The clock gate and the lockup latches come
from the kit as well, and ``models/asap7_icg.v`` is gone.

C1 ran the targets of this change at 2 threads on the layout of commit
bf2e479 at ``TAPS=24``: its synthesized netlist, its placed DEF and
``3_place.odb``, and its ``6_final.odb``. The old targets ran on the same
inputs for the comparison. The floorplan check printed the same eleven lines
in both tools::

   pass utilization 54.3% (cells 13088 um2, macros 9217 um2, core 41116 um2), target 50% +- 6
   pass scan: 16150 scan flops, none left plain
   pass scan chains: 12 of 1345 to 1346 flops
   check_floorplan: 0 failed

Results
-------

.. list-table::
   :header-rows: 1

   * - check and input
     - before
     - after
   * - ``check-floorplan``, placed DEF
     - 0 failed, 40.6 s
     - 0 failed, 3.6 s
   * - ``check-floorplan``, floorplan DEF before placement
     - 14 failed
     - 14 failed
   * - ``check-floorplan``, placed DEF with the lane 0 RAM turned to R0
     - not run
     - 1 failed
   * - ``scan-check``, placed and final
     - SCAN PASS, 45.2 s and 39.7 s
     - SCAN PASS, 14.3 s and 12.6 s
   * - ``scan-check`` ``SCAN_FAULT=swap``, placed and final
     - not run
     - 2 of 12 chains failed
   * - ``scan-check`` ``SCAN_FAULT=cut``, placed and final
     - not run
     - 1 of 12 chains failed
   * - ``reset-check``, synthesized, placed and final
     - RESET PASS, 0 of 1,613 samples unknown
     - RESET PASS, 0 of 1,613 samples unknown
   * - ``reset-check``, placed and final with each scan output gate made a
       buffer
     - 1,613 of 1,613 unknown, ``scan_out`` 0, 1, 2, 5, 6, 7 and 10
     - the same
   * - ``reset-check``, synthesized with ``scan_out[0]`` driven by
       ``u_lane0.wb_base[0]``, which has no reset
     - 1,613 of 1,613 unknown, ``scan_out[0]``
     - the same

Times are those of the whole target, the netlist written from the database
included. The bad reset inputs are copies of the netlists edited by hand in the
build folder and passed as ``SYNTH_NETLIST`` with ``RESET_SOURCE=synth``. The
layout tool read the floorplan DEF from ``2_floorplan.odb`` for the second
row. ``RESET_SOURCE=rtl`` also passes with the kit's models. On the ECO level
of the same build (88,459 cells) the scan and reset checks pass as well, and
the swapped chain fails.
