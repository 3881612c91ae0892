M4: mutants with the gate check and the power-up run
====================================================

Two of the four survivors of M3 could be seen by a test. The requirements put
clock gates on the lanes, generators and time search, but no test checked that
a gate ever closes, so a lane gate whose test enable is stuck at 1 survived.
The time search's gate without its forced-open term in reset shows only from a
power-up state, which no bench run started from. We specified when each gate is
open (see *Interface specification*, Clock gates), added the gate check
(``make gate-check``) and added the bench run ``test=power_up``, then drew the
mutants again. The RTL and the draw were not changed.

Before
------

The draw at the commit before this work (``bf2e479``), with
``signoff run signoff/acq.toml --only design,bench,coverage,mutants -j 4``,
gave the figures of M3 again: 27 of 30 caught over all modules and 19 of 20 in
control logic, with the four survivors that M3 describes. It ran in a copy of
that commit, without the lock check.

.. code-block:: text

   note: survivor 8 (all): rtl/acq_clock_gate.sv:9: u_gen0.u_clock_gate.test_en stuck at 1 at pin SE of u_lane1.u_clock_gate.u_icg
   note: survivor 15 (all): rtl/acq_reset_sync.sv:11: g_lane_rst[6].u_lane_rst.release_q is never reset
   note: survivor 28 (all): rtl/acq_time_search.sv:54: u_time_search.rst_n stuck at 1 in '~rst_n', in the logic of u_time_search.gate_en
   note: survivor 106 (control): rtl/acq_detect.sv:290: u_detect.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_detect.s3_valid_q

Power-up seed
-------------

Survivor 28 changes the ports only when, at the core reset, the time search's
gate is closed (``run_q`` and ``done_q`` clear) while one of its control flops
is set: ``send_q`` gives a stray header, ``issue_q`` or ``setup_q`` a wrong
search result. Most power-up states clear the unit before the core reset
anyway, because its reset synchronizer powers up asserted in a cycle where the
gate happens to be open, or because the randomly started core starts the search
itself. Of seeds 1 to 12 on the RTL, only seed 4 exposed it (``send_q`` set,
``unexpected beat 0000000000000102``).

A first draw with seed 4 (the bench of commit ``4e478c6``) gave 27 of 30 and 19 of 20, and
still left survivor 28. The sign-off command simulates its mutants on a netlist
that Yosys writes, whose registers take other random values from the same seed.
Of seeds 1 to 64 on that netlist, 9, 20, 38, 44 and 59 exposed the mutant, and
of these 44 and 59 also on the RTL. We fixed the run to seed 44, which in the
RTL leaves ``issue_q`` and ``setup_q`` set behind a closed gate at the core
reset. The sweep then runs on in the entry write cycles, and the time search
packet comes out wrong:

.. code-block:: text

   [185802.250 ns] ERROR beat 7: tlast 1 tdata 0000fd120801b080, expected tlast 1 tdata 7ff004e210005042 (mask ffffffffffffffff)

The unmutated design passes the run with seed 44 on both, and in the four-state
simulator, where it starts from unknown values.

After
-----

The draw M4 was made from the bench and RTL of commit ``6bbeb59`` with
``taskset -c 8-11 signoff run signoff/acq.toml --only lock,design,bench,coverage,mutants -j 4``.
Lock, design, bench (twelve runs, 32.5 s of processor time, 35.7 s four at a
time) and coverage passed.

The draw is the same 50 mutants as before, since it follows the RTL's text.
Survivor 28 is now caught by ``test=power_up``. Several mutants that
``test=ring_reset`` failed before now end as hung in ``test=core_reset``,
which the command tried first. Both count as caught.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 737 s
   all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before (``bf2e479``)
     - M4 (``6bbeb59``)
   * - all modules
     - 26 of 30
     - 27 of 30
     - 28 of 30
   * - control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20

Survivors
---------

Three mutants survive the bench. Two of them are caught by the gate check,
which the draw does not run. We showed this on copies of the RTL with the
mutant written in (``make gate-check GATE_RTL=...``), because the command's
mutant netlist is flat and the checker binds to the RTL's hierarchy.

- 8, the test enable of lane 1's gate stuck at 1. The gate never closes, which
  costs power and changes no port. The gate check fails on it in both runs:

  .. code-block:: text

     [42.250 ns] GATE ERROR lane 1: gated clock rose while the unit was idle
     GATE ERROR lane 1: never seen closed
     232162 core_clk edges, 165713 gate faults
     GATE FAIL

- 15, the first stage of lane 6's reset synchronizer never cleared. The lane
  leaves reset one edge early, while it is idle, so no port changes. The gate
  check takes the reset window from ``core_rst_n`` and sees the gate close one
  edge early, in ``test=power_up``. In ``test=passes`` the only reset starts
  from unknown values, and the early release does not show:

  .. code-block:: text

     [301.250 ns] GATE ERROR lane 6: gated clock stayed low while the gate should be open
     186122 core_clk edges, 1 gate faults
     GATE FAIL

- 106, the reset of ``u_detect.s3_valid_q`` lost. Its only source,
  ``s2_valid_q``, is cleared in the first cycle of any reset, and a reset lasts
  at least two cycles, so no output can differ. The proof did not end within
  its time, and no test can catch it. It stays a survivor.

Survivor 28 of the earlier draw also fails the gate check, in both runs, as a
gate that stays closed through the reset (``[3.250 ns] GATE ERROR time search:
gated clock stayed low while the gate should be open``, 39 gate faults).

Not checked
-----------

- The gate check runs in ``make own-checks``, not in the sign-off command, so
  its catches do not count in the figures above.
- The ECO level ``acq_eco`` was not drawn here. Release run R1 drew both
  levels again, with 28 of 30 and 19 of 20 at each.
- The run's own seed arguments come after those that the sign-off command
  adds for its random starts at gate level, so every gate-level start of this
  run takes seed 44. The gate-level runs of R1 passed at both levels.
- The power-up run catches survivor 28 only from a chosen seed. Another
  netlist writer or simulator version can map the seed to another state, and
  the mutant would then survive the bench again, while the gate check still
  catches it.
