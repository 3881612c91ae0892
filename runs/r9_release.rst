R9: the release 1.6 sign-off
============================

R9 is ``make signoff`` on a clean clone of commit ``8100f67``, at 8 threads
pinned, with the release bars (``--release``) and an empty HOME. It built
``acq`` and ``acq_eco`` and wrote their views, signed off both levels side by
side with 7 jobs each, then ran the own checks of both and ``make
eco-check``. The run took 63 minutes and ended with exit status 0.

Verdicts
--------

Both levels passed with the release bars, and their pending lists are empty:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3289 s
   PASS  mutants      2 of 2 items passed, 3460 s
           note: survivor 15 (all): rtl/acq_reset_sync.sv:11: g_lane_rst[6].u_lane_rst.release_q is never reset
           note: survivor 107 (control): rtl/acq_detect.sv:305: u_detect.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_detect.s3_valid_q
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   PASS  gatesim      24 of 24 items passed, 3368 s
   PASS  mutants      2 of 2 items passed, 3536 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 30 passed; not applicable: lock, antenna, levels, faults

The clean clone stood where no lock folder lies beside it, so the command's
``lock`` group had nothing to compare there. In the working checkout ``signoff
lock`` compared the project with the lock and passed (29 files, none missing
or changed).

The draw caught 29 of 30 mutants and 19 of 20 in control logic at each level;
mutant 27 is caught in ``test=power_up`` with seed 7. Coverage was 99.62% of
lines and 98.98% of branches, and the twelve bench runs took 36.8 s together
at ``acq`` and 37.4 s at ``acq_eco``.

Own checks
----------

Each level's own checks printed ``6 passed, 0 failed``, and ``make
eco-check`` passed at ``acq_eco``:

.. code-block:: text

   SCAN PASS
   RESET PASS
   46 gates, 358182 core_clk edges, 80 with scan_en high, 0 gate faults
   GATE PASS
   pass SLVT share 6.04% of 88113 standard cells, limit 35%
   pass starting utilization 49.38% for a target of 50%, placed 53.98%
   pass 770 spares and 105 ties in 35 clusters, 0 used, 70 free flops; 87212 logic cells, the farthest 48.4 um from a spare flop (_3362_) and 48.4 um from a free one
   pass SLVT share 7.66% of 92588 standard cells, limit 35%
   pass 0 banned instances, 14 macros of which 0 changed, 875 spare cells of which 0 changed and 0 added

Figures
-------

The layouts are the same bytes as run H3's working build, so every layout
figure equals H3's (*runs*, H3): setup +60.4 / +22.4 ps (func) and +4.64 /
+4.64 ns (shift), hold +10.0 / +19.8 ps, power 48.50 / 48.65 mW, static drop
0.46% VDD and 0.45% VSS / 0.46% and 0.46%, SLVT 6.04 / 7.66%, routed
utilization 55.36 / 56.30% at ``acq`` / ``acq_eco``.

Checksums (SHA-256), equal in R9 and run H3's working build:

- ``acq`` DEF ``9acc5350071a1dd453717928d3202026942c75a8a3b3ec455af1c7e63369aa2d``
- ``acq`` GDS ``58f612eedb4f4f5e9d17fc81c31da564ae52a4bc7aed3f2df2e1f4100ad3adfe``
- ``acq_eco`` DEF ``b9a1169854503a2ff7ac2cff87d7fd0d151304cff9e1c3418203743f3df37769``
- ``acq_eco`` GDS ``ba299ca660a23bce1a8759005934064e56f0a710e34ab24e9e38fdbdc6fd68e4``
