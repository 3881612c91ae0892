R3: the release 1.2 sign-off
============================

R3 is ``make signoff`` on a clean clone of commit ``447b6e7``, the candidate
of release 1.2, at 8 threads pinned, with the release bars (``--release``). It
built the frozen layout with the spare cells, the updated kit, the ECO and the
hand-off views, then ran the sign-off command, the own checks of both levels
(the spare report among them) and ``make eco-check``. It took 107
minutes, with a second build of the same commit on other cores for part of
that time, and ended with exit status 0.

Both levels passed with the release bars, and the pending lists are empty:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 508 s
   PASS  power        5 of 5 items passed, 1883 s
   PASS  ir           2 of 2 items passed, 2208 s
   PASS  mutants      2 of 2 items passed, 2766 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, faults
   6 passed, 0 failed
   PASS  frozen       6 of 6 items passed, 884 s
   PASS  power        5 of 5 items passed, 2570 s
   PASS  ir           2 of 2 items passed, 2880 s
   PASS  mutants      2 of 2 items passed, 3148 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 31 passed; not applicable: antenna, levels, faults
   6 passed, 0 failed
   pass 0 banned instances, 14 macros of which 0 changed, 875 spare cells of which 0 changed and 0 added

The own checks of the frozen level printed::

   spares: 70 free spare flops outside the chains, 0 spares used
   SCAN PASS
   1979.7 ns: 1613 samples, 0 with an unknown output; res_tdata now xxxxxxxxxxxxxxxx
   RESET PASS
   46 gates, 232162 core_clk edges, 0 gate faults
   GATE PASS
   46 gates, 186122 core_clk edges, 0 gate faults
   GATE PASS
   pass SLVT share 11.15% of 87986 standard cells, limit 35%
   note: the outline of the freeze is kept; 49.69% with one row less would also hold the target
   pass starting utilization 49.37% for a target of 50%, placed 53.98%
   pass 770 spares and 105 ties in 35 clusters, 0 used, 70 free flops; 87083 logic cells, the farthest 48.5 um from a spare flop (hold10189) and 48.5 um from a free one

and those of the ECO level::

   spares: 70 free spare flops outside the chains, 0 spares used
   SCAN PASS
   RESET PASS
   GATE PASS
   GATE PASS
   pass SLVT share 6.86% of 91095 standard cells, limit 35%
   pass 770 spares and 105 ties in 35 clusters, 0 used, 70 free flops; 90192 logic cells, the farthest 48.5 um from a spare flop (hold10189) and 48.5 um from a free one

The record (``runs/signoff.csv``) was written with ``--record`` in run SP3
from the same layout, and R3's figures lie within its 2%.

A base that repeats
-------------------

The final DEF and GDS of both levels, with their SHA-256 checksums:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``acq``, ``6_final.def``
     - ``a395825ed8bf8e26d8f0d81aedadf07938de34035a05db6658b067474248ab9f``
   * - ``acq``, ``6_final.gds``
     - ``29c4f37243fbf1ef3d93c158437d70938b6d7c6e7c1a1f1f6cae3e15a3b4892d``
   * - ``acq_eco``, ``6_final.def``
     - ``5cc9fcbcc2e56e4376fe97da96992eb5a97451928f139cd84568aaa45599a623``
   * - ``acq_eco``, ``6_final.gds``
     - ``a945b13ec97450284149ab5a9b950d55e5f576ecbab9d2c348a1471a58d617d9``

A second clean clone of ``447b6e7`` ran ``make final eco`` at 8 threads on
other cores (8 to 14) while R3 ran, and its four files had the same checksums.
So did the working checkout's build of runs SP2 and SP3, whose layout files
equal those of ``447b6e7``. The GDS merge writes the time of day into the
GDS, so ``make final`` and ``make eco`` now set its dates to a fixed one
(``614176f``); before that, two builds of one commit gave the same DEF but
different GDS bytes. The next release starts its metal-only fix from the
``acq_eco`` database that this commit rebuilds.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (R2), ``acq`` / ``acq_eco``
     - 1.2 (R3), ``acq`` / ``acq_eco``
   * - snapshot cycles (``test=workload``)
     - 168,411
     - 168,411
   * - synthesized cells
     - 75,765
     - 75,765
   * - placed cells
     - 87,274 / 89,172
     - 87,986 / 91,095, with 875 spare cells and ties
   * - spare cells
     - none
     - 770 spares and 105 ties in 35 clusters, 70 of them flops; farthest
       logic cell 48.5 um from a spare flop
   * - setup slack at SS, func
     - +50.8 / +16.0 ps
     - +65.7 / +22.5 ps
   * - setup slack at SS, shift
     - +4.67 / +4.66 ns
     - +4.64 / +4.63 ns
   * - hold slack (FF)
     - +15.0 / +19.1 ps
     - +16.0 / +20.1 ps
   * - static IR drop, VDD and VSS
     - 0.52% and 0.48% / 0.54% and 0.59%
     - 0.46% and 0.39% / 0.46% and 0.38%
   * - power on the workload at TT
     - 48.56 / 48.61 mW
     - 48.59 / 48.62 mW
   * - starting utilization
     - 49.37%, in the kept outline
     - 49.37%, in the kept outline
   * - utilization, routed
     - 55.07% / 55.45%
     - 55.27% / 55.92%, and 55.02% / 55.67% without the spares
   * - cell area, routed
     - 13,276 / 13,433 um2
     - 13,360 / 13,626 um2
   * - SLVT share
     - 5.16% / 4.14%
     - 11.15% / 6.86%
   * - die
     - 511.92 × 85.32 um, 43,677 um2
     - the same
   * - global route, edges over the derated capacity (``make congestion-picture``)
     - 2
     - 1
   * - wire length
     - 661,286 / 662,601 um
     - 661,371 / 664,430 um
   * - coverage, lines and branches
     - 99.35% and 98.71%
     - 99.35% and 98.71%
   * - mutants caught, all and control
     - 28 of 30 and 19 of 20 (survivors 15, 28, 106)
     - 28 of 30 and 19 of 20 (survivors 15, 28, 106)

Setup and hold gained a little, and neither level gave any away. The SLVT
share rose at the frozen level because the global route's repair started at
−10.5 ps on the second-peak path into detection, against +8.5 ps in R2, and
reached its margin with more SLVT cells (run SP2). Power rose by 0.03 mW.

Not run in R3: ``make congestion-picture``, ``make picture`` and
``make gate-timing``, which are no part of ``make signoff``. The first two ran
on the working checkout's build of SP2, whose final DEFs are byte for byte
R3's, and ``doc/layout.png`` and ``doc/congestion.png`` come from it.
