E1 and E2: the kit-update ECO
=============================

``make eco`` runs ``flow/eco.tcl`` on the frozen routed database with the
kit that ``make kit`` writes (banned cells marked ``dont_use``, wire
capacitance up by 15% on M1 to M3 and 8% on M4 to M7). Its own timing report,
at both corners with parasitics extracted by the updated rules, for the ECO
on W3:

.. code-block:: text

   frozen, updated kit          setup     27.9 ps  hold      8.9 ps  setup TNS        0.0 ps
   swapped in place: 2319
   after the swaps              setup    -52.5 ps  hold     10.2 ps  setup TNS    -4089.4 ps
   round 1: 435 flops to LVT x2
   round 2: 30 flops to LVT x2
   round 3: 1 flops to LVT x2
   flops at LVT x2: 466
   after the stronger flops     setup     -8.9 ps  hold      8.4 ps  setup TNS      -20.9 ps
   after repair                 setup      5.0 ps  hold     13.6 ps  setup TNS        0.0 ps
   instances new 587, resized 612, moved 91
   nets routed again: 3415
   routed                       setup      4.0 ps  hold     13.3 ps  setup TNS        0.0 ps

The wire capacitance alone costs little: the frozen layout still has +27.9 ps
with the updated kit. The banned cells cost more. Most flops were already RVT,
since the flow's power recovery had swapped them, so 2,319 instances were
banned: x1 LVT and SLVT scan flops, one reset synchronizer flop, and SLVT full
adders and majority cells. Their RVT and LVT twins left the design 52.5 ps
short. The flops at the ends of the failing paths, 466 of them, then took the
LVT x2 drive, which brought it to −8.9 ps. Setup repair resized 78 cells (67
of them to another VT), and hold repair resized 143 and inserted 587 hold
buffers. The detailed router
rerouted 3,415 nets and ended with no violation, in under two minutes for the
whole ECO.

E1 ran the same script on the layout of W2 and the sign-off command without
the function and decks groups, to judge the ECO before committing to it. The
ECO's own items passed (``frozen`` 6 of 6, setup +11.2 ps, hold +12.9 ps). It
failed only on the two items that also failed W2 (the scan output buffers and
the false path to ``scan_out``), which the frozen level fixed in W3.

E2 is the whole sign-off of ``acq_eco`` on the ECO of W3, with the updated
kit's Liberty and extraction rules at every corner:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 672 s
   PASS  bench        16 of 16 items passed, 700 s
   PASS  slack        39 of 39 items passed, 745 s
   PASS  corners      17 of 17 items passed, 816 s
   PASS  equiv        6 of 6 items passed, 1399 s
   PASS  gatesim      22 of 22 items passed, 3279 s
   PASS  ir           2 of 2 items passed, 3302 s
   PASS  drc          3 of 3 items passed, 3602 s
   PASS  mutants      2 of 2 items passed, 3839 s
   SIGNOFF PASS acq_eco: 30 passed; not applicable: antenna, levels, faults, record

   frozen ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes;
          logic 0 changes; clock_tree 0 changes
   slack setup/func/SS 0.011074 ns (at least 0), u_lane3.freq_active[1]$_DFFE_PP_/QN to u_lane3.phase_pair[22]$_DFFE_PP_/D
   slack hold/func/SS 0.033003 ns (at least 0), u_lane5.a_pos_q[0]$_SDFF_PP0_/QN to u_lane5.acc_q[14][1]$_DFF_P_/SI
   ir drop/VDD 1.5303 % (at most 3), 10.7 mV at u_desc_ram.u_macro (318.031, 80.256)
   figures: cells_added=587 cells_removed=0 cells_resized=2807 cells_moved=225 nets_rerouted=5765
            setup_slack_ns=0.011074 hold_slack_ns=0.013136 power_mw=68.668 cell_area_um2=13340

It ran for 64 minutes at 8 threads with ``--record``, beside W3, and added
the ``acq_eco`` rows of ``runs/signoff.csv``. The sign-off command counts 2,807
resized cells where the script counts 612, since it also counts the swaps to
another threshold flavour of the same size.

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq`` (W3)
     - ``acq_eco`` (E2)
   * - setup slack, SS (ps)
     - +50.5
     - +11.1
   * - hold slack (ps)
     - +8.4
     - +13.1
   * - placed cells
     - 87,858
     - 88,445
   * - cell area (um2)
     - 13,286
     - 13,340
   * - SLVT share
     - 5.6%
     - 4.4%
   * - banned instances
     - 2,319
     - 0
   * - power (mW)
     - 68.6
     - 68.7

The ECO keeps 11 ps of the frozen level's 50 ps of setup slack. The swaps
away from x1 LVT flops cost more than the raised wire capacitance, which alone
took only a few picoseconds. The ECO level meets every target at the frozen
limits.

``make eco-check`` finds no banned instance and the 14 macros where the frozen
level has them, and the project's own checks pass on the ECO's database
(scan chains, reset, SLVT share 4.4%, utilization). The check was seen to fail
on the frozen database (2,376 banned instances in W2's layout, 2,319 in W3's), on a planted
banned cell and on a macro moved by 0.54 um.

F1: both levels from a clean checkout
-------------------------------------

F1 is ``make signoff`` on a fresh clone of commit ``615687b``, which recorded W3 and E2,
at 8 threads, in 109 minutes. It built the frozen layout, the updated kit, the
ECO and the views, then ran the sign-off command and the own checks on each
level. The frozen level's final DEF was identical to W3's, and the ECO's own
report matched E2's line for line.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, faults
   4 passed, 0 failed
   PASS  frozen       6 of 6 items passed, 419 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_eco: 31 passed; not applicable: antenna, levels, faults
   4 passed, 0 failed
   pass 0 banned instances, 14 macros of which 0 changed
