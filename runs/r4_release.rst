R4: the release 1.3 sign-off
============================

R4 is ``make signoff`` on a clean clone of commit ``ed8edd7``, the candidate
of release 1.3, with the release bars (``--release``). It built the frozen
layout and its kit-update ECO from the fixed RTL on cores 0 to 7, rebuilt
release 1.2's ECO level from commit ``447b6e7`` beside them on cores 8 to 14,
applied the metal-only fix to it, and wrote the hand-off views of the three
levels, all at 8 threads. It then signed off ``acq`` and ``acq_eco`` side by
side with 7 jobs each, then ``acq_meco`` while the own checks of the first two
ran, then the own checks of the fix level. The flows and views took 11 minutes,
and the sign-off of the first two levels ended 97 minutes after the start.

Both first levels passed with the release bars, and their pending lists are
empty:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1368 s
   PASS  gatesim      24 of 24 items passed, 4717 s
   PASS  mutants      2 of 2 items passed, 4990 s
           note: survivor 15 (all): rtl/acq_reset_sync.sv:11: g_lane_rst[6].u_lane_rst.release_q is never reset
           note: survivor 106 (control): rtl/acq_detect.sv:305: u_detect.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_detect.s3_valid_q
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       6 of 6 items passed, 656 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 31 passed; not applicable: antenna, levels, faults

Coverage was 99.348% of lines and 98.711% of branches, and the mutant draw
caught 29 of 30 and 19 of 20 in control logic. The bench's twelve runs took
48 s together, over the 40 s that the command advises (a note).

R4 did not end. Its sign-off of ``acq_meco`` had passed 22 groups, the bench,
``frozen`` and ``equiv`` among them, when the machine's session ended and
stopped the run (``make: *** [Makefile:583: signoff] Killed``); ``macros``,
``rtl``, ``power``, ``ir``, ``drc``, ``gatesim``, ``mutants``, ``goals``,
``record`` and the fix level's own checks had given no verdict, and the own
checks of the first two levels had not printed. Release 1.3 is therefore not
cut by R4: run R5 repeats ``make signoff`` from a clean clone of commit
``e6142f8``, which changed only documents since ``ed8edd7`` (*runs*, R5).

Checksums
---------

The final DEF and GDS of each level, with their SHA-256 checksums:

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

The working checkout's build of run MF1 (commits ``1c49a34`` and
``ed8edd7`` hold the same build inputs), made at 8 threads on the same
machine, gave the same six files, byte for byte, and its fix level was built
twice by the patch step with the same result. The base rebuilt in R4 from
``447b6e7`` again had R3's checksums (``6_final.def: OK``,
``6_final.gds: OK``).

Release 1.2 against release 1.3
-------------------------------

``acq_meco`` is compared with release 1.2's ``acq_eco``, its base.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (R3), ``acq`` / ``acq_eco``
     - 1.3 (R4), ``acq`` / ``acq_eco`` / ``acq_meco``
   * - snapshot cycles (``test=workload``)
     - 168,411
     - 168,411
   * - synthesized cells
     - 75,765
     - 75,516 (``acq_meco``: release 1.2's RTL with the patch, 75,516)
   * - placed cells
     - 87,986 / 91,095
     - 87,998 / 92,404 / 91,095
   * - spare cells used
     - none
     - none / none / 7 of ``mouth1e``
   * - setup slack at SS, func
     - +65.7 / +22.5 ps
     - +61.6 / +23.3 / +22.5 ps
   * - setup slack at SS, shift
     - +4.64 / +4.63 ns
     - +4.67 / +4.66 / +4.63 ns
   * - hold slack (FF)
     - +16.0 / +20.1 ps
     - +15.3 / +20.2 / +20.1 ps
   * - IR drop, VDD and VSS
     - 0.46%, 0.39% / 0.46%, 0.38%
     - 0.46%, 0.44% / 0.46%, 0.46% / 0.46%, 0.38%
   * - power on the workload at TT
     - 48.59 / 48.62 mW
     - 48.50 / 48.70 / 48.62 mW
   * - routed utilization
     - 55.27% / 55.92%
     - 55.31% / 56.32% / 55.92%
   * - SLVT share
     - 11.15% / 6.86%
     - 5.79% / 7.89% / 6.86%
   * - scan chains
     - 12 of 1,345 or 1,346 flops
     - the same at ``acq`` and ``acq_eco``; at ``acq_meco`` chain 6 has 1,346
       flops with the used spare flop and no longer inverts
   * - coverage, lines and branches
     - 99.35% / 98.71%
     - 99.35% / 98.71%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - bench runs
     - 12
     - 12: ``test=ring_timing`` runs inside ``test=ring_cut``, the early
       readout test inside ``test=core_reset``, and ``test=cold_start`` is new
   * - metal and via masks changed against release 1.2's ``acq_eco``
     - 
     - all at ``acq`` and ``acq_eco`` (new full-mask set); M1 to M4 and V1 to
       V3 at ``acq_meco``

No existing expected result of the testbench or the test cases changed
against ``447b6e7``: the case files are the same, and every run that release
1.2 had passes on the fixed RTL unchanged (run D1). The specification changed
in one place, the outcome of a map readout before a snapshot since the core
reset (*Interface specification*, Commands), which the early readout test in
``test=core_reset`` checks.

