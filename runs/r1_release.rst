R1: the release 1.0 sign-off
============================

R1 is ``make signoff`` on a clean clone of commit ``f5aa0e0``, the release
candidate, at 8 threads pinned. Since that commit the target runs the sign-off
command with its release bars (``--release``), under which nothing may be
open. It built the frozen layout, the updated kit, the ECO and the hand-off
views, then ran the sign-off command, the own checks of both levels and
``make eco-check``. It took 91 minutes and ended with exit status 0.

Both levels passed with the release bars, and the pending list is empty:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2523 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, faults
   5 passed, 0 failed
   PASS  frozen       6 of 6 items passed, 481 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 31 passed; not applicable: antenna, levels, faults
   5 passed, 0 failed
   pass 0 banned instances, 14 macros of which 0 changed

The own checks of the frozen level printed::

   SCAN PASS
   1979.7 ns: 1613 samples, 0 with an unknown output; res_tdata now xxxxxxxxxxxxxxxx
   RESET PASS
   232162 core_clk edges, 0 gate faults
   GATE PASS
   186122 core_clk edges, 0 gate faults
   GATE PASS
   pass SLVT share 5.58% of 87858 standard cells, limit 35%
   pass starting utilization 49.76% for a target of 50%, placed 54.25%

and those of the ECO level::

   SCAN PASS
   RESET PASS
   GATE PASS
   GATE PASS
   pass SLVT share 4.36% of 88445 standard cells, limit 35%

What changed since F1
---------------------

The RTL, constraints and flow scripts are those of F1, and the layout did not
move. R1's final DEF of each level is byte for byte the one that the flow
built from commit ``bf2e479`` for run G1, whose sources of the layout equal
F1's, and the layout picture drawn again from R1 equals the committed one.
The sign-off figures of both levels equal those recorded for W3 and E2 in
``runs/signoff.csv``, so the record was not written again. What changed is
the verification around the layout:

- the twelfth bench run, ``test=power_up``, from a random register and latch
  state (run M4);
- the gate check, run by ``make own-checks`` (run M4);
- the scan and reset checks simulate with the kit's cell models, and the
  floorplan check runs in the layout tool (run C1);
- the die area at RTL freeze is a goal of both limits files, and both levels
  meet it (43,677 of at most 43,678 um2).

Comparison with the README
--------------------------

Every figure of the README's targets table was compared with R1's reports
and the own checks' logs:

.. list-table::
   :header-rows: 1

   * - figure
     - README before R1
     - R1, ``acq``
     - R1, ``acq_eco``
   * - snapshot cycles
     - 168,411
     - 168,411
     - 168,411
   * - synthesized cells
     - 77,699
     - 77,699
     - 77,699
   * - placed cells
     - 87,858 (``acq``), 88,445 (``acq_eco``)
     - 87,858
     - 88,445
   * - setup slack, func and shift, SS
     - +50.5 ps and +4.70 ns; +11.1 ps and +4.69 ns
     - +50.5 ps and +4.70 ns
     - +11.1 ps and +4.69 ns
   * - hold slack
     - +8.4 ps; +13.1 ps
     - +8.4 ps (FF)
     - +13.1 ps (FF)
   * - utilization
     - 49.76% starting; 55.1% and 55.2% routed
     - 49.76% starting, 55.09% routed
     - 55.22% routed
   * - SLVT share
     - 5.6%; 4.4%
     - 5.58%
     - 4.36%
   * - static IR drop, VDD and VSS
     - 1.53% and 1.26%, both levels
     - 1.53% and 1.26%
     - 1.53% and 1.26%
   * - coverage, lines and branches
     - 99.3% and 98.9%
     - 99.35% and 98.90%
     - 99.35% and 98.90%
   * - mutants caught, all and control
     - 27 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - die area
     - 511.92 × 85.32 um
     - 43,677 um2
     - 43,677 um2
   * - power, workload at TT
     - 68.6 mW (``acq``)
     - 68.64 mW
     - 68.67 mW

The only differences are the mutant figures, which M4's better tests raised,
and the die area, a new goal. The README now gives R1's figures.

Not run in R1: ``make congestion-picture``, which is no part of
``make signoff``. G1 drew it from the same layout.
