R7: the release 1.4 sign-off
============================

R7 is ``make signoff`` on a clean clone of commit ``71dace5``, at 8 threads
pinned, with the release bars (``--release``) and an empty HOME. That commit
differs from R6's ``bb49ece`` in the power-up seeds of ``test=power_up`` (7)
and ``test=cold_start`` (96), the renewed sign-off record and documents only
(*runs*, R6).

It built ``acq`` and ``acq_eco`` and wrote their views (6 minutes), signed off
both levels side by side with 7 jobs each, then ran the own checks of both
and ``make eco-check``. The run took 64 minutes and ended with exit status 0.

Verdicts
--------

Both levels passed with the release bars, and their pending lists are empty:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3383 s
   PASS  mutants      2 of 2 items passed, 3552 s
           note: survivor 15 (all): rtl/acq_reset_sync.sv:11: g_lane_rst[6].u_lane_rst.release_q is never reset
           note: survivor 107 (control): rtl/acq_detect.sv:305: u_detect.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_detect.s3_valid_q
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  gatesim      24 of 24 items passed, 3367 s
   PASS  mutants      2 of 2 items passed, 3540 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 31 passed; not applicable: antenna, levels, faults

The draw caught 29 of 30 mutants and 19 of 20 in control logic at each level.
Mutant 27, which survived R6, is caught with the new seeds. Coverage was
99.61% of lines and 98.95% of branches.

Own checks
----------

Each level's own checks printed ``6 passed, 0 failed``, and ``make
eco-check`` passed at ``acq_eco``:

.. code-block:: text

   chain  0:  1347 flops, inverting, ends at scan_out[0]
   chain  1:  1348 flops, not inverting, ends at scan_out[1]
   spares: 70 free spare flops outside the chains, 0 spares used
   SCAN PASS
   RESET PASS
   46 gates, 358292 core_clk edges, 80 with scan_en high, 0 gate faults
   GATE PASS
   pass SLVT share 5.17% of 87486 standard cells, limit 35%
   pass starting utilization 49.34% for a target of 50%, placed 53.97%
   pass 770 spares and 105 ties in 35 clusters, 0 used, 70 free flops; 86581 logic cells, the farthest 48.4 um from a spare flop (hold13852) and 48.4 um from a free one
   pass 0 banned instances, 14 macros of which 0 changed, 875 spare cells of which 0 changed and 0 added

Figures
-------

Every figure equals R6's (*runs*, R6), because the layouts are the same
bytes: setup +53.9 / +21.3 ps, hold +13.2 / +17.4 ps, power 48.47 / 48.58 mW,
static drop 0.54% VDD and 0.50% VSS / 0.56% and 0.52%, SLVT 5.17 / 5.37% at
``acq`` / ``acq_eco``.

Checksums (SHA-256), equal in R7, R6 and run H1's working build:

- ``acq`` DEF ``8886c0912f9710880316c52ae64f55aa73a98b62b278616c35681d84efe2da93``
- ``acq`` GDS ``493b04f0718035ce370f331cf255acf5b588c673005ed040b205bbf7624dd4e0``
- ``acq_eco`` DEF ``1094a12911c44bfc151800562d67b7fd1e16e30fb066fedc42782d9d1ec21096``
- ``acq_eco`` GDS ``e8e7f21c98462f3d0ec4eda932f6f32a08b17b4566e16af9d7394c9ad4c8f5ba``
