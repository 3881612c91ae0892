R5: the release 1.3 sign-off
============================

R5 is ``make signoff`` on a clean clone of commit ``e6142f8``, at 8 threads
pinned, with the release bars (``--release``) and an empty HOME. It repeats
run R4, which the end of a session stopped before the fix level's verdict
(*runs*, R4). Commit ``e6142f8`` changed only documents since R4's
``ed8edd7``, so R5 built from the same inputs.

It built the frozen layout and its kit-update ECO from the fixed RTL on cores
0 to 7, rebuilt release 1.2's ECO level from commit ``447b6e7`` beside them on
cores 8 to 14, applied the metal-only fix to it and wrote the hand-off views
of the three levels: 9 minutes. It then signed off ``acq`` and ``acq_eco``
side by side with 7 jobs each, which ended 93 minutes after the start, then
``acq_meco`` while the own checks of the first two levels ran, then the own
checks, ``make eco-check`` and ``make meco-report`` of the fix level. The run
took 170 minutes and ended with exit status 0.

Verdicts
--------

All three levels passed with the release bars, and their pending lists are
empty. From the run's log:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 4700 s
   PASS  mutants      2 of 2 items passed, 4877 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  gatesim      24 of 24 items passed, 4771 s
   PASS  mutants      2 of 2 items passed, 5014 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       16 of 16 items passed, 438 s
   PASS  bench        17 of 17 items passed, 669 s
   PASS  equiv        6 of 6 items passed, 1353 s
   PASS  coverage     3 of 3 items passed, 2821 s
   PASS  drc          3 of 3 items passed, 4182 s
   PASS  gatesim      24 of 24 items passed, 4241 s
   PASS  mutants      2 of 2 items passed, 4526 s
           note: survivor 15 (all): rtl/acq_reset_sync.sv:11: g_lane_rst[6].u_lane_rst.release_q is never reset
           note: survivor 106 (control): rtl/acq_detect.sv:305: u_detect.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_detect.s3_valid_q
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_meco: 31 passed; not applicable: antenna, levels, faults

At ``acq_meco`` the workload ran on the patched netlist from all four random
starts within the doubled time-outs (``gatesim``, 24 of 24), which run MF1
could not finish under load. The mutant draw caught 29 of 30 and 19 of 20 in
control logic at each level, with the same two survivors, and coverage was
99.348% of lines and 98.711% of branches. The ``drc`` group ran the deck on
94 of the die's 468 windows at each level, as the command draws them.

Own checks
----------

Each level's own checks printed ``6 passed, 0 failed``. At ``acq_meco``:

.. code-block:: text

   chain  6:  1346 flops, not inverting, ends at scan_out[6]
   spares: 69 free spare flops outside the chains, 7 spares used
   SCAN PASS
   RESET PASS
   46 gates, 358182 core_clk edges, 80 with scan_en high, 0 gate faults
   GATE PASS
   pass SLVT share 6.86% of 91095 standard cells, limit 35%
   pass 770 spares and 105 ties in 35 clusters, 7 used, 69 free flops; 90192 logic cells, the farthest 48.5 um from a spare flop (hold10189) and 48.6 um from a free one
   6 passed, 0 failed
   pass 0 banned instances, 14 macros of which 0 changed, 875 spare cells of which 0 changed and 0 added
   nets rerouted: 23
   layers changed (nets): M1 (22), M2 (23), M3 (21), M4 (12), V1 (22), V2 (21), V3 (12)

The fix report lists the seven spares of ``mouth1e``, the tie fanouts 16, 17
and 20 freed to 10, 11 and 15, and the 23 nets, as in run MF1. At ``acq`` and
``acq_eco`` the spare report found 0 spares used and the farthest logic cell
48.6 um from a free spare flop, and ``make eco-check`` passed at ``acq_eco``.

Checksums
---------

The six final files had the SHA-256 checksums of R4 and of run MF1's working
build, byte for byte:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``acq``, ``6_final.def``
     - ``7e3da1ef5ca7dbbce3ef60ba537e19b0d8f18ef08e76f8038e93320a376b7251``
   * - ``acq``, ``6_final.gds``
     - ``36be0067751e57f7b909bf6e2df66201f836c8f9943c3aa992af2c489a216f63``
   * - ``acq_eco``, ``6_final.def``
     - ``89b4c4dd2501df5b0b8024caaa0c7eb514ff32fe0080746b66296ff2571cbf87``
   * - ``acq_eco``, ``6_final.gds``
     - ``27356ed8c47316bde9233db8d517dbf3482ccd1100024e56a6ddc59beddb4515``
   * - ``acq_meco``, ``6_final.def``
     - ``a20e9412bf24fd2af78f1813ca477b01df736f8814cfb326dd483f94b073dd6d``
   * - ``acq_meco``, ``6_final.gds``
     - ``78b14d15212eed107cbac7afda914af8eca488bc50ae2a95cf2908b432dc7c31``

The base rebuilt from ``447b6e7`` again had R3's checksums
(``6_final.def: OK``, ``6_final.gds: OK``).

Figures
-------

Every figure of the three reports equals run R4's at ``acq`` and ``acq_eco``
and run MF1's at ``acq_meco``, the simulation's wall time aside;
``runs/signoff.csv`` holds them, and the table of release 1.2 against release
1.3 in *runs*, R4, stands for R5 unchanged. At ``acq_meco`` R5 adds the
figures that MF1 could not give: coverage 99.35% and 98.71%, and 29 of 30 and
19 of 20 mutants.

Not run in R5: ``make congestion-picture``, ``make picture``,
``make patch-picture`` and ``make gate-timing``, which are no part of
``make signoff``. The pictures were drawn from R4's build, whose final DEFs
are byte for byte R5's: global routing of ``acq`` leaves 5 edges over the
derated capacity, all on M6 over lane 3's RAM, against 1 in release 1.2.
