R2: the release 1.1 sign-off
============================

R2 is ``make signoff`` on a clean clone of commit ``6908dcc``, the candidate
of release 1.1, at 8 threads pinned, with the release bars (``--release``). It
built the frozen layout from the gated RTL and the revised floorplan, the
updated kit, the ECO and the hand-off views, then ran the sign-off command, the
own checks of both levels and ``make eco-check``. It took 99 minutes and
ended with exit status 0. It is also the first whole sign-off run of the
revision's layout, so the RTL freeze is renewed with it.

Both levels passed with the release bars, and the pending lists are empty:

.. code-block:: text

   PASS  power        5 of 5 items passed, 1794 s
   PASS  ir           2 of 2 items passed, 2334 s
   PASS  mutants      2 of 2 items passed, 2760 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, faults
   5 passed, 0 failed
   PASS  frozen       6 of 6 items passed, 534 s
   PASS  power        5 of 5 items passed, 2322 s
   PASS  ir           2 of 2 items passed, 2531 s
   PASS  mutants      2 of 2 items passed, 2672 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 31 passed; not applicable: antenna, levels, faults
   5 passed, 0 failed
   pass 0 banned instances, 14 macros of which 0 changed

The own checks of the frozen level printed::

   SCAN PASS
   1979.7 ns: 1613 samples, 0 with an unknown output; res_tdata now xxxxxxxxxxxxxxxx
   RESET PASS
   46 gates, 232162 core_clk edges, 0 gate faults
   GATE PASS
   46 gates, 186122 core_clk edges, 0 gate faults
   GATE PASS
   pass SLVT share 5.16% of 87274 standard cells, limit 35%
   note: the outline of the freeze is kept; 49.69% with one row less would also hold the target
   pass starting utilization 49.37% for a target of 50%, placed 53.73%

and those of the ECO level::

   SCAN PASS
   RESET PASS
   GATE PASS
   GATE PASS
   pass SLVT share 4.14% of 89172 standard cells, limit 35%

The record (``runs/signoff.csv``) was written with ``--record`` from the same
layout before the release commit, and R2's figures lie within its 2%.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (R1), ``acq`` / ``acq_eco``
     - 1.1 (R2), ``acq`` / ``acq_eco``
   * - snapshot cycles (``test=workload``)
     - 168,411
     - 168,411
   * - synthesized cells
     - 77,699
     - 75,765
   * - placed cells
     - 87,858 / 88,445
     - 87,274 / 89,172
   * - clock gates
     - 17
     - 46
   * - setup slack at SS, func
     - +50.5 / +11.1 ps
     - +50.8 / +16.0 ps
   * - setup slack at SS, shift
     - +4.70 / +4.69 ns
     - +4.67 / +4.66 ns
   * - hold slack (FF)
     - +8.4 / +13.1 ps
     - +15.0 / +19.1 ps
   * - static IR drop, VDD and VSS
     - 1.53% and 1.26% / the same
     - 0.52% and 0.48% / 0.54% and 0.59%
   * - power on the workload at TT
     - 68.64 / 68.67 mW
     - 48.56 / 48.61 mW
   * - starting utilization
     - 49.76%
     - 49.37%, in the kept outline
   * - utilization, routed
     - 55.09% / 55.22%
     - 55.07% / 55.45%
   * - cell area, routed
     - 13,286 / 13,340 um2
     - 13,276 / 13,433 um2
   * - SLVT share
     - 5.58% / 4.36%
     - 5.16% / 4.14%
   * - die
     - 511.92 × 85.32 um, 43,677 um2
     - the same
   * - global route, edges over the derated capacity
     - 160, 155 after repair
     - 3, 2 after repair
   * - wire length
     - 762,732 um
     - 661,286 um
   * - coverage, lines and branches
     - 99.35% and 98.90%
     - 99.35% and 98.71%
   * - mutants caught, all and control
     - 28 of 30 and 19 of 20 (survivors 8, 15, 106)
     - 28 of 30 and 19 of 20 (survivors 15, 28, 106)

Power of ``acq`` by group, from ``scripts/power_breakdown.py`` on each run's
reports (mW; every RAM figure rests on the typical-only fakeram views and is
an estimate):

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 (R1)
     - 1.1 (R2)
   * - RAMs, assumed by the sign-off command
     - 40.00
     - 40.00
   * - RAM clock pins, by the views
     - 18.69
     - 0.07
   * - RAM data pins and leakage, by the views
     - 1.81
     - 1.81
   * - clock tree and gates
     - 2.50
     - 2.03
   * - registers
     - 4.59
     - 3.69
   * - combinational cells
     - 1.05
     - 0.96
   * - total
     - 68.64
     - 48.56

Of the 20.1 mW gained, 18.6 mW is the RAM clock pins, which the views charge
at every edge, and is an estimate. The clock tree, registers and
combinational cells give 1.4 mW, which is the netlist's own. Detection fell
from 0.48 to under 0.01 mW, and the capture and descriptor RAM wrappers from
2.90 to 0.14 mW each.

Cells by unit, synthesized (``build/flow/synth/cells_by_unit.txt``):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.0 (R1)
     - 1.1 (R2)
   * - lanes (8)
     - 55,736
     - 54,064
   * - time search
     - 9,105
     - 9,427
   * - generators (8)
     - 4,140
     - 4,137
   * - detection
     - 2,110
     - 2,139
   * - pass sequencer
     - 1,821
     - 1,842
   * - ring node
     - 1,256
     - 1,245
   * - capture RAM wrappers (5)
     - 980
     - 357
   * - capture
     - 739
     - 742
   * - top, resets, results, broadcast, crossbar, descriptor RAM wrapper
     - 1,812
     - 1,812
   * - total
     - 77,699
     - 75,765

The RAM wrappers lost their output registers' load-enable muxes (the lanes
hold one wrapper each). The time search grew by 322 cells, which synthesis
gave it from the same RTL.

The power goal of release 1.1 (at most 55 mW) is one of the three goals that
passed at each level, with the snapshot cycles and the die area.

Not run in R2: ``make congestion-picture``, ``make picture`` and
``make gate-timing``, which are no part of ``make signoff``. They ran on the
same layout, built in another folder from the layout sources of commit
``4a80e57``, whose final DEFs of both levels are byte for byte R2's.
