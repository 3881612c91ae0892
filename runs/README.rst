Runs
====

Each run below was made with the make targets of the repository, at 8
threads pinned, from the commit in its row. Runs before F1 did not record
their commit, and their rows say so. Slack is setup slack at SS (0.63 V, 100 C)
with scan flops, clock gates, 5% OCV and 30 ps uncertainty, from the flow's own
timing report (``make timing``) unless the record says otherwise. Hold,
overflow and DRC count are blank until the stage that gives them has run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - TAPS
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - S1
     - not recorded
     - 32
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 85,491
     - 12,392
     - `s1_s2_synthesis.rst`_
   * - S2
     - not recorded
     - 28 / 24
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 79,935 / 74,210
     - 11,561 / 10,766
     - `s1_s2_synthesis.rst`_
   * - P1
     - not recorded
     - 32
     - global placement
     - −332
     - not kept
     - 
     - 
     - 
     - 85,491
     - 12,392
     - `p1_p3_placement.rst`_
   * - P2
     - not recorded
     - 32
     - detailed placement
     - −55
     - −110
     - 
     - 
     - 
     - 85,491
     - 12,392
     - `p1_p3_placement.rst`_
   * - P3
     - not recorded
     - 24
     - detailed placement
     - +1.8
     - 0
     - 
     - 
     - 
     - 74,155
     - 10,797
     - `p1_p3_placement.rst`_
   * - M1
     - not recorded
     - 32
     - mutants (RTL)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `m1_m2_mutants.rst`_
   * - M2
     - not recorded
     - 24
     - mutants (RTL)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `m1_m2_mutants.rst`_
   * - M3
     - not recorded
     - 24
     - mutants (RTL)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `m1_m2_mutants.rst`_
   * - M4
     - bench and RTL of ``6bbeb59``
     - 24
     - mutants (RTL), with the power-up run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `m4_mutants.rst`_
   * - M5
     - bench and RTL of ``48ef3f5``, gate check of ``65b4bbe``
     - 24
     - mutants (RTL), gate check over 46 gates
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `m5_mutants.rst`_
   * - L1
     - not recorded
     - 24
     - clock trees
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `l1_l3_layout.rst`_
   * - L3
     - not recorded
     - 24
     - GDS, whole sign-off SO1
     - +37.7
     - 0
     - −31.8 (shift)
     - 0 (6 edges over the derated capacity)
     - 0
     - 
     - 12,739
     - `l1_l3_layout.rst`_
   * - L4
     - not recorded
     - 24
     - GDS, whole sign-off W1
     - +25.0
     - 0
     - +8.3
     - 0 (4 edges over the derated capacity)
     - 0
     - 
     - 12,741
     - `w1_signoff.rst`_
   * - W2
     - not recorded
     - 24
     - GDS, whole sign-off (second-review fixes)
     - +34.7
     - 0
     - +9.0
     - 0 (160 edges over the derated capacity)
     - 0
     - 77,699
     - 13,280
     - `w2_w3_review.rst`_
   * - W3
     - not recorded
     - 24
     - GDS, whole sign-off
     - +50.5
     - 0
     - +8.4
     - 0 (160 edges over the derated capacity)
     - 0
     - 77,699
     - 13,286
     - `w2_w3_review.rst`_
   * - E1
     - not recorded
     - 24
     - ECO on W2, sign-off without function and decks
     - +11.2
     - 0
     - +12.9
     - 
     - 0
     - 77,699
     - 13,347
     - `e1_e2_eco.rst`_
   * - E2
     - not recorded
     - 24
     - ECO on W3, whole sign-off of ``acq_eco``
     - +11.1
     - 0
     - +13.1
     - 
     - 0
     - 77,699
     - 13,340
     - `e1_e2_eco.rst`_
   * - F1
     - ``615687b``
     - 24
     - ``make signoff`` on a clean checkout, both levels
     - +50.5 / +11.1
     - 0
     - +8.4 / +13.1
     - 0 (160 edges over the derated capacity)
     - 0
     - 77,699
     - 13,286 / 13,340
     - `e1_e2_eco.rst`_
   * - C1
     - ``fefe255`` (checks), layout of ``bf2e479``
     - 24
     - own checks on the placed and final netlists, with the kit's cell models
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `c1_check_tools.rst`_
   * - G1
     - ``bf2e479``
     - 24
     - route of the layout of ``bf2e479`` (as W3, F1), congestion analysis
     - 
     - 
     - 
     - 0 (160 edges over the derated capacity, 155 after repair)
     - 0
     - 77,699
     - 
     - `g1_congestion.rst`_
   * - R1
     - ``f5aa0e0``
     - 24
     - release 1.0: ``make signoff --release`` on a clean clone, both levels
     - +50.5 / +11.1
     - 0
     - +8.4 / +13.1
     - 0 (160 edges over the derated capacity)
     - 0
     - 77,699
     - 13,286 / 13,340
     - `r1_release.rst`_
   * - PW1
     - reports of R1, ``f5aa0e0``
     - 24
     - power breakdown of R1
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `pw1_power.rst`_
   * - G2
     - flow of ``67db5b9``, RTL of ``a7e5bf3``
     - 24
     - global route with repair, detection region below the capture RAMs
     - +9.1
     - 0
     - 
     - 0 (7 edges over the derated capacity, 4 after repair)
     - 
     - 77,699
     - 
     - `g2_floorplan.rst`_
   * - L4
     - ``ecd8f40`` to ``4a80e57``
     - 24
     - release 1.1 layout tries, both levels, ``slack`` and ``electrical`` only
     - +59.5 / −1.5 (L4c)
     - 
     - +13.3 / +19.6 (L4c)
     - 
     - 0
     - 75,765
     - 
     - `l4_closure.rst`_
   * - R2
     - ``6908dcc``
     - 24
     - release 1.1: ``make signoff --release`` on a clean clone, both levels
     - +50.8 / +16.0
     - 0
     - +15.0 / +19.1
     - 0 (3 edges over the derated capacity, 2 after repair)
     - 0
     - 75,765
     - 13,276 / 13,433
     - `r2_release.rst`_
   * - SP1
     - ``614176f``
     - 24
     - both levels with spare cells, ``structure`` failed (open spare clock
       pins)
     - +11.9 (placement)
     - 0
     - 
     - 0 (0 edges over the derated capacity)
     - 0
     - 75,765
     - 
     - `sp1_sp3_spares.rst`_
   * - SP2
     - ``9f61979``
     - 24
     - both levels, ``frozen`` failed at ``acq_eco`` (a clock buffer moved)
     - +11.6 (placement)
     - 0
     - 
     - 0 (1 edge over the derated capacity)
     - 0
     - 75,765
     - 
     - `sp1_sp3_spares.rst`_
   * - SP3
     - ``2ef0b49``
     - 24
     - both levels, every group but coverage and mutants, ``--record``
     - +65.7 / +22.5
     - 0
     - +16.0 / +20.1
     - 0 (1 edge over the derated capacity)
     - 0
     - 75,765
     - 13,360 / 13,626
     - `sp1_sp3_spares.rst`_
   * - R3
     - ``447b6e7``
     - 24
     - release 1.2: ``make signoff --release`` on a clean clone, both levels
     - +65.7 / +22.5
     - 0
     - +16.0 / +20.1
     - 0 (1 edge over the derated capacity)
     - 0
     - 75,765
     - 13,360 / 13,626
     - `r3_release.rst`_
   * - D1
     - working tree on ``786be0d`` (DR-23 fix)
     - 24
     - bench on release 1.2's RTL, the fix and four faults of it; design,
       bench, coverage and mutants (design failed: 13 runs)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `dr23_readout.rst`_
   * - M6
     - working tree on ``786be0d`` (with D1's sequencer change)
     - 24
     - gate check with ``scan_en`` over 46 gates, ``test=cold_start``;
       design, bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `m6_bench_gaps.rst`_
   * - MF1
     - ``1c49a34``, recorded in the commit after it
     - 24
     - the fixed RTL at ``acq`` and ``acq_eco``, and the metal-only fix
       ``acq_meco`` on release 1.2's rebuilt ``acq_eco``; sign-off of all
       three with ``--record`` (``acq_meco``'s ``gatesim`` timed out)
     - +61.6 / +23.3 / +22.5
     - 0
     - +15.3 / +20.2 / +20.1
     - 
     - 0
     - 75,516
     - 13,376 / 13,791 / 13,626
     - `mf1_metal_fix.rst`_
   * - R4
     - ``ed8edd7``
     - 24
     - release 1.3: ``make signoff --release`` on a clean clone, three levels;
       ``acq`` and ``acq_eco`` passed, stopped by the session's end before
       ``acq_meco``'s verdict
     - +61.6 / +23.3
     - 0
     - +15.3 / +20.2
     - 
     - 0
     - 75,516
     - 13,376 / 13,791
     - `r4_release.rst`_
   * - R5
     - ``e6142f8``
     - 24
     - release 1.3: ``make signoff --release`` on a clean clone, three levels;
       all three passed, with every own check
     - +61.6 / +23.3 / +22.5
     - 0
     - +15.3 / +20.2 / +20.1
     - 0 (5 edges over the derated capacity at ``acq``)
     - 0
     - 75,516
     - 13,376 / 13,791 / 13,626
     - `r5_release.rst`_
   * - H1
     - working tree on ``0eacbb6`` with the changes of ``5f137fa`` to
       ``bb49ece``
     - 24
     - the ring node's crossings repaired; reset sweep and crossing check on
       release 1.3's RTL and the repaired one; ``make final eco`` and
       sign-off groups of both levels
     - +53.9 / +21.3
     - 0
     - +13.2 / +17.4
     - 0 (10 edges over the derated capacity at ``acq``)
     - 0
     - 75,569
     - 13,347 / 13,592
     - `h1_reset_handshake.rst`_
   * - R6
     - ``bb49ece``
     - 24
     - release 1.4: ``make signoff --release`` on a clean clone, two levels;
       every group but ``record`` passed (8 more excepted endpoints), and
       mutant 27 survived the draw; no release
     - +53.9 / +21.3
     - 0
     - +13.2 / +17.4
     - 0 (10 edges over the derated capacity at ``acq``)
     - 0
     - 75,569
     - 13,347 / 13,592
     - `r6_release.rst`_
   * - R7
     - ``71dace5``
     - 24
     - release 1.4: ``make signoff --release`` on a clean clone, two levels;
       both passed, with every own check
     - +53.9 / +21.3
     - 0
     - +13.2 / +17.4
     - 0 (10 edges over the derated capacity at ``acq``)
     - 0
     - 75,569
     - 13,347 / 13,592
     - `r7_release.rst`_
   * - H2
     - working tree on ``f3cf308`` with the changes of ``58722fe`` to
       ``7500050``
     - 24
     - ``STATUS`` across resets repaired; new tests and the ring figures'
       check on release 1.4's node and the repaired one; ``make final eco``
       and sign-off of both levels; seeds for mutant 27
     - +63.7 / +22.9
     - 0
     - +14.9 / +19.5
     - 0 (no edge over the derated capacity at ``acq``)
     - 0
     - 75,702
     - 13,367 / 13,764
     - `h2_status_reset.rst`_
   * - R8
     - ``60535a2``
     - 24
     - release 1.5: ``make signoff --release`` on a clean clone, two levels;
       both passed, with every own check
     - +63.7 / +22.9
     - 0
     - +14.9 / +19.5
     - 0 (no edge over the derated capacity at ``acq``)
     - 0
     - 75,702
     - 13,367 / 13,764
     - `r8_release.rst`_
   * - H3
     - working tree on ``a32ca2f`` with the changes of ``e49a5c3`` to
       ``7a5b99a``
     - 24
     - end of a core reset seen within four cycles after a ring reset; the new
       test and the ring figures' check on release 1.5's node and the repaired
       one; ``make final eco`` and sign-off of both levels; seeds for mutant 27
     - +60.4 / +22.4
     - 0
     - +10.0 / +19.8
     - 0 (2 edges over the derated capacity at ``acq``)
     - 0
     - 75,631
     - 13,396 / 13,784
     - `h3_ring_in_core_reset.rst`_
   * - R9
     - ``8100f67``
     - 24
     - release 1.6: ``make signoff --release`` on a clean clone, two levels;
       both passed, with every own check
     - +60.4 / +22.4
     - 0
     - +10.0 / +19.8
     - 0 (2 edges over the derated capacity at ``acq``)
     - 0
     - 75,631
     - 13,396 / 13,784
     - `r9_release.rst`_

Cells and cell area are those of the synthesized netlist, without the 14
macros (9,217 um2), up to P3. From L3 on the cell area is the routed design's
as the sign-off command measures it, with scan flops and repair and hold
buffers. Slack from L3 on is the sign-off command's, on extracted parasitics.
DRC counts the router's markers and the kit deck's marker classes beyond a
stock block's. A global route edge over the derated capacity that still has
free tracks is not overflow.

.. _s1_s2_synthesis.rst: s1_s2_synthesis.rst
.. _p1_p3_placement.rst: p1_p3_placement.rst
.. _m1_m2_mutants.rst: m1_m2_mutants.rst
.. _m4_mutants.rst: m4_mutants.rst
.. _m5_mutants.rst: m5_mutants.rst
.. _l1_l3_layout.rst: l1_l3_layout.rst
.. _w1_signoff.rst: w1_signoff.rst
.. _w2_w3_review.rst: w2_w3_review.rst
.. _e1_e2_eco.rst: e1_e2_eco.rst
.. _c1_check_tools.rst: c1_check_tools.rst
.. _g1_congestion.rst: g1_congestion.rst
.. _r1_release.rst: r1_release.rst
.. _pw1_power.rst: pw1_power.rst
.. _g2_floorplan.rst: g2_floorplan.rst
.. _l4_closure.rst: l4_closure.rst
.. _r2_release.rst: r2_release.rst
.. _sp1_sp3_spares.rst: sp1_sp3_spares.rst
.. _r3_release.rst: r3_release.rst
.. _dr23_readout.rst: dr23_readout.rst
.. _m6_bench_gaps.rst: m6_bench_gaps.rst
.. _mf1_metal_fix.rst: mf1_metal_fix.rst
.. _r4_release.rst: r4_release.rst
.. _r5_release.rst: r5_release.rst
.. _h1_reset_handshake.rst: h1_reset_handshake.rst
.. _r6_release.rst: r6_release.rst
.. _r7_release.rst: r7_release.rst
.. _h2_status_reset.rst: h2_status_reset.rst
.. _r8_release.rst: r8_release.rst
.. _h3_ring_in_core_reset.rst: h3_ring_in_core_reset.rst
.. _r9_release.rst: r9_release.rst
