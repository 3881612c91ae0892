R6: first release run of release 1.4
=====================================

R6 is ``make signoff`` on a clean clone of commit ``bb49ece``, at 8 threads
pinned, with the release bars (``--release``) and an empty HOME. It built
``acq`` and ``acq_eco`` from the repaired RTL and wrote their views (6
minutes), signed off both levels side by side with 7 jobs each, and ran the
own checks of both. It took 64 minutes and exited with status 2, so it cut no
release.

The final DEF and GDS of both levels are byte for byte those of run H1's
working build.

Verdicts
--------

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3387 s
   PASS  mutants      2 of 2 items passed, 3562 s
           note: survivor 15 (all): rtl/acq_reset_sync.sv:11: g_lane_rst[6].u_lane_rst.release_q is never reset
           note: survivor 27 (all): rtl/acq_time_search.sv:54: u_time_search.rst_n stuck at 1 in '~rst_n', in the logic of u_time_search.gate_en
           note: survivor 107 (control): rtl/acq_detect.sv:305: u_detect.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_detect.s3_valid_q
   PASS  goals        3 of 3 items passed, 0 s
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 816, recorded as 808 (within 0.02)
   SIGNOFF FAIL acq (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL acq_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Every other group passed at both levels, and every own check passed: 6 of 6
at each level, and ``make eco-check``.

- ``record``: the crossing exceptions now cover 816 endpoints, 8 more than
  release 1.3's record, because the repaired node has new crossing flops (the
  core reset handshake and the ``STATUS`` word) in place of the eight
  ``STATUS`` synchronizers. The count is compared exactly, so the record is
  renewed for both levels, from the working build that is byte for byte R6's
  (``--record`` with the groups that give the recorded figures).
- ``mutants``: 28 of 30 and 19 of 20 in control logic, within the bars of 26
  and 14. Survivor 27 is the time search's gate enable without its reset
  term, which seeds 44 and 1012 of ``test=power_up`` and ``test=cold_start``
  caught in release 1.3. The repaired node moved those starts. We searched
  seeds 1 to 600 with the command's mutant bench: 55 catch it in
  ``test=power_up`` and 31 in ``test=cold_start``. Seeds 7 and 96 show it as a
  wrong time search packet, for example:

  .. code-block:: text

     [185800.250 ns] ERROR beat 7: tlast 1 tdata 7fe0fd1200060000, expected tlast 1 tdata 7ff004e210005042

  With those two seeds all 47 mutants that R6's draw caught are still caught,
  and the unchanged design passes both runs. Survivors 15 and 107 are release
  1.3's 15 and 106 (*Runs*, M6).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq``, 1.3 (R5)
     - ``acq``, R6
     - ``acq_eco``, 1.3 (R5)
     - ``acq_eco``, R6
   * - setup at SS, func / shift
     - +61.6 ps / +4.67 ns
     - +53.9 ps / +4.66 ns
     - +23.3 ps / +4.66 ns
     - +21.3 ps / +4.66 ns
   * - hold
     - +15.3 ps
     - +13.2 ps
     - +20.2 ps
     - +17.4 ps
   * - power on the workload at TT
     - 48.50 mW
     - 48.47 mW
     - 48.70 mW
     - 48.58 mW
   * - static IR drop, VDD / VSS
     - 0.46 / 0.44%
     - 0.54 / 0.50%
     - 0.46 / 0.46%
     - 0.56 / 0.52%
   * - placed cells
     - 87,998
     - 87,486
     - 92,404
     - 90,309
   * - routed utilization
     - 55.31%
     - 55.24%
     - 56.32%
     - 55.84%
   * - SLVT share
     - 5.79%
     - 5.17%
     - 7.89%
     - 5.37%
   * - coverage, lines / branches
     - 99.35 / 98.71%
     - 99.61 / 98.95%
     - same RTL
     - same RTL

The synthesized netlist has 75,569 cells (``make util-check``; the sign-off
command counts 75,555), 49.34% of the kept core at the start. The 12 scan
chains hold 1,347 or 1,348 flops each and shift in simulation. The reset
check saw no unknown control output, the gate check 0 gate faults over 46
gates, and the spare report 70 free spare flops, the farthest logic cell
48.4 um from one.
