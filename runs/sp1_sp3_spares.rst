SP1 to SP3: spare cells in the base
===================================

Release 1.2 places 875 spare cells in 35 clusters after global placement
(*Plan*, Spare cells), with the RTL of release 1.1 unchanged. Each run below
was built with the make targets at 8 threads pinned and judged first at
placement and global route against R2's layout, then by the sign-off command
at both levels.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what was built
     - result
   * - SP1
     - ``614176f``
     - both levels with the first spare stage
     - ``structure`` failed at both levels: 70 undriven spare clock pins
   * - SP2
     - ``9f61979``
     - both levels with the clock pins tied
     - ``frozen`` failed at ``acq_eco`` on a clock buffer moved 0.054 um;
       the run at ``acq`` was stopped and made again in SP3
   * - SP3
     - ``2ef0b49``
     - the ECO level again on SP2's frozen layout
     - every group but coverage and mutants passed at both levels, written to
       ``runs/signoff.csv`` with ``--record`` (recorded in ``447b6e7``)

SP1: open clock pins
--------------------

The stage tied every input pin whose type was SIGNAL, and the flops' clock
pins are of type CLOCK in the LEF, so they were left open. The spare report
checked the same pins and passed. The sign-off command's structure check
caught it:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 139 s
           fail undriven: 70 undriven nets and pins not listed under [[allow]] what = "undriven": spare_centre0_sdfh_0.CLK, ...

The stage and the report now take clock pins as well (``9f61979``). On SP1's
database the corrected report failed with ``FAIL 70 problems``, one for each
open clock pin.

Placement and global route
--------------------------

Judged on SP2 against R2's layout (``make timing`` on each placed database,
``make congestion-picture`` on each route stage's global route):

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - SP2
   * - worst setup slack at placement, register to register
     - +12.5 ps (``u_lane1.acc_i``)
     - +11.6 ps (the same path)
   * - worst setup slack into ``u_detect.lane_second_q`` at placement
     - +43.4 ps
     - +43.6 ps
   * - edges over the derated capacity
     - 2 (1 in the centre column)
     - 1 (M6, in lane 4's slice)
   * - largest distance from a logic cell to a spare flop
     - no spares
     - 48.5 um (a hold buffer at the top of an inner channel)

The spares cost 1 ps at placement. At the global route, before its repair, the
second-peak round trip into detection started at −10.5 ps against +8.5 ps in
R2, though both placements gave it the same slack, so the difference comes
from the clock tree and the routes and not from the clusters in detection's
region. The repair closed it, and then swapped more cells to SLVT than in R2:
the frozen level's SLVT share is 11.15% against 5.16%, well inside the 35%.

SP2: a clock buffer moved by the ECO
------------------------------------

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 712 s
           fail clock_tree: 1 changes: clkbuf_leaf_30_u_lane1__01296_ (was BUFx12_ASAP7_75t_L on clkbuf_2_4__f_u_lane1__01296_.Y at 85.752 77.76 R0, is BUFx12_ASAP7_75t_L on clkbuf_2_4__f_u_lane1__01296_.Y at 85.806 77.76 R0)

The ECO widened ``u_lane1.acc_q[16][14]`` from ``SDFHx1_ASAP7_75t_R`` (1.350 um)
to ``SDFHx2_ASAP7_75t_L`` (1.404 um) for setup, and its timing repair shifted
the clock buffer beside it by the difference. Detailed placement moved nothing
(total displacement 0.0). In R2 the cells that repair shifted were no clock
cells. The ECO now puts every cell that drives a clock net back at its frozen
place before legalization, and legalizes shifted cells with the new and resized
ones (``2ef0b49``). SP3 rebuilt the ECO level, and ``frozen`` passed 6 of 6.

SP3: both levels
----------------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 664 s
   PASS  equiv        6 of 6 items passed, 1212 s
   PASS  power        5 of 5 items passed, 2422 s
   PASS  ir           2 of 2 items passed, 2818 s
   SIGNOFF PARTIAL acq (not signed off): 27 passed; not applicable: frozen, antenna, levels, faults, record; not run: coverage, mutants
   PASS  frozen       6 of 6 items passed, 678 s
   SIGNOFF PARTIAL acq_eco (not signed off): 28 passed; not applicable: antenna, levels, faults, record; not run: coverage, mutants

The equivalence of the final netlists with the synthesized one passed with no
entry for the spares, and so did ``make equivalence`` on the placed database
(registers free). The own checks passed 6 of 6 at each level, and
``make eco-check`` passed with 875 spare cells unchanged. Coverage and mutants
were not run, since the RTL and testbench are those of R2.

.. list-table::
   :header-rows: 1

   * - figure
     - R2, ``acq`` / ``acq_eco``
     - SP3, ``acq`` / ``acq_eco``
   * - setup slack at SS, func
     - +50.8 / +16.0 ps
     - +65.7 / +22.5 ps
   * - setup slack at SS, shift
     - +4.67 / +4.66 ns
     - +4.64 / +4.63 ns
   * - hold slack (FF)
     - +15.0 / +19.1 ps
     - +16.0 / +20.1 ps
   * - power on the workload at TT
     - 48.56 / 48.61 mW
     - 48.59 / 48.62 mW
   * - static IR drop, VDD and VSS
     - 0.52% and 0.48% / 0.54% and 0.59%
     - 0.46% and 0.39% / 0.46% and 0.38%
   * - placed cells
     - 87,274 / 89,172
     - 87,986 / 91,095, 875 of them spares and ties
   * - cell area, routed
     - 13,276 / 13,433 um2
     - 13,360 / 13,626 um2
   * - utilization, routed
     - 55.07% / 55.45%
     - 55.27% / 55.92%, and 55.02% / 55.67% without the spares
   * - SLVT share
     - 5.16% / 4.14%
     - 11.15% / 6.86%
