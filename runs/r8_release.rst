R8: the release 1.5 sign-off
============================

R8 is ``make signoff`` on a clean clone of commit ``60535a2``, at 8 threads
pinned, with the release bars (``--release``) and an empty HOME. It built
``acq`` and ``acq_eco`` and wrote their views, signed off both levels side by
side with 7 jobs each, then ran the own checks of both and ``make
eco-check``. The run took 68 minutes and ended with exit status 0.

Verdicts
--------

Both levels passed with the release bars, and their pending lists are empty:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3649 s
   PASS  mutants      2 of 2 items passed, 3777 s
           note: survivor 15 (all): rtl/acq_reset_sync.sv:11: g_lane_rst[6].u_lane_rst.release_q is never reset
           note: survivor 107 (control): rtl/acq_detect.sv:305: u_detect.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_detect.s3_valid_q
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  gatesim      24 of 24 items passed, 3719 s
   PASS  mutants      2 of 2 items passed, 3826 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 30 passed; not applicable: lock, antenna, levels, faults

The clean clone stood where no lock folder lies beside it, so the command's
``lock`` group had nothing to compare there. In the working checkout ``signoff
lock`` compared the project with the lock and passed (29 files, none missing
or changed).

The draw caught 29 of 30 mutants and 19 of 20 in control logic at each level.
Mutant 27, which survived run H2's draw, is caught with seed 13. Coverage was
99.77% of lines and 99.15% of branches, and the twelve bench runs took 33 s
together.

Own checks
----------

Each level's own checks printed ``6 passed, 0 failed``, and ``make
eco-check`` passed at ``acq_eco``:

.. code-block:: text

   SCAN PASS
   RESET PASS
   46 gates, 358182 core_clk edges, 80 with scan_en high, 0 gate faults
   GATE PASS
   pass SLVT share 6.89% of 87936 standard cells, limit 35%
   pass starting utilization 49.39% for a target of 50%, placed 54.05%
   pass 770 spares and 105 ties in 35 clusters, 0 used, 70 free flops; 87032 logic cells, the farthest 48.6 um from a spare flop (rebuffer1122) and 48.6 um from a free one
   pass SLVT share 8.14% of 92316 standard cells, limit 35%
   pass 0 banned instances, 14 macros of which 0 changed, 875 spare cells of which 0 changed and 0 added

Figures
-------

The layouts are the same bytes as run H2's working build, so every layout
figure equals H2's (*runs*, H2): setup +63.7 / +22.9 ps (func) and +4.65 /
+4.64 ns (shift), hold +14.9 / +19.5 ps, power 48.50 / 48.67 mW, static drop
0.50% VDD and 0.63% VSS / 0.52% and 0.65%, SLVT 6.89 / 8.14%, routed
utilization 55.29 / 56.26% at ``acq`` / ``acq_eco``.

Checksums (SHA-256), equal in R8 and run H2's working build:

- ``acq`` DEF ``60eb4655229bf616c3dbd76a4afb982c193c7cecc80f5f8e4b7bfcc8827b0139``
- ``acq`` GDS ``01ae90c43fdb6d66ac9b0f9b92d15ae8d66ba13ba32afdc86145c2bd71a65424``
- ``acq_eco`` DEF ``e06241a2df827a1b6f5043845727eb57f65310e121e9a9c2ed04b0848fbb390e``
- ``acq_eco`` GDS ``4c5270b8cb0666174dca7a904490dc7e19a7683264bc336afc44052939c896da``
