Runs
====

Each run below was made from the commit it names with the make targets of the
repository, at 8 threads pinned. Slack is setup slack at SS (0.63 V, 100 C)
with scan flops, clock gates, 5% OCV and 30 ps uncertainty, from the flow's own
timing report (``make timing``) unless the record says otherwise. Hold,
overflow and DRC count are blank until the stage that gives them has run.

.. list-table::
   :header-rows: 1

   * - run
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

Cells and cell area are those of the synthesized netlist, without the 14
macros (9,217 um2). The placed design adds scan flops, repair buffers and taps.

.. _s1_s2_synthesis.rst: s1_s2_synthesis.rst
.. _p1_p3_placement.rst: p1_p3_placement.rst
.. _m1_m2_mutants.rst: m1_m2_mutants.rst
