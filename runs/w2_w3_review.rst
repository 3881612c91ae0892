W2 and W3: the fixes of the second review, and the renewed freeze
==================================================================

A second review of the plan raised six cases (DR-14 to DR-19 in *Design
review*). We ran each on the design of W1 before changing anything, in the
bench, the port checks and the model tests:

.. list-table::
   :header-rows: 1

   * - case
     - check
     - on the W1 design
   * - DR-14, code window around the prediction
     - model tests of signals 4 and 3 samples early and 5 late
     - passed: the case generator already loads the state for sample
       ``-TAPS/2``; the specification now says so plainly
   * - DR-15, first sample of a capture
     - ``test=capture_start``
     - passed (the packer is held clear until the run level arrives)
   * - DR-16, tail of a cut ring frame
     - ``test=ring_cut`` and the eight-byte check on ``ring_out``
     - passed (every tail leaves short)
   * - DR-17, result stall longer than two passes
     - 30,000-cycle stalls in ``test=passes`` and ``test=backpressure``
     - passed
   * - DR-18, ``ring_out_frame`` falling between clock edges
     - ``test=ring_timing`` and the edge check on ``ring_out``
     - failed, ``ring_out_frame 0 ring_out_data 04 changed 5.500 ns after a
       rising ring_clk edge``
   * - DR-19, second peak
     - model tests, and every run's satellite packets against the model
     - failed in beat 1 bits 31:16 of every satellite packet, and nowhere else

The two failures were fixed in the RTL: ``ring_out_frame`` now comes from a
register without reset, and each lane keeps its four largest sums so that
detection can ask for the largest one more than one tap from the satellite's
best. The lanes grew by about 470 cells each, the synthesized design to 77,699
cells, and the outline, which follows the synthesized area at 50%, to
511.92 × 85.32 um. The snapshot still takes 168,411 cycles. The same run also
gated each scan output with ``scan_en``, so that the reset check passes on the
final netlist (it had failed there in W1).

W2 was the whole sign-off of that layout, with ``--record``. It failed on two
items, both from the scan output gates:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 579 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  exceptions   2 of 3 items passed, 1351 s
           fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at constraints/func.sdc:52
   SIGNOFF FAIL acq (not signed off): 26 passed; failed: electrical, exceptions

The AND gate drove the port straight, and with ``scan_en`` at 0 in functional
mode the false path to ``scan_out`` had nothing left to match. The stitch now
puts a buffer between each gate and its port, the false path moved from the
functional constraints to the flow's clock tree hook (where ``scan_en`` is
left free for repair), and the functional constraints say why the scan outputs
have no path. Everything else in W2 passed: setup +34.7 ps and hold +9.0 ps,
IR drop 1.53%, power 68.4 mW, coverage 99.3% of lines and 98.9% of branches,
and the same four mutant survivors as in M3.

Global routing shows 160 edges over the derated capacity, all with free
tracks, where W1 had 4. They lie over the capture RAM row at the north edge of
the centre column (tightest at 271 um, 71 um). The detailed router ended with
no violation in both runs.

W3 is the whole sign-off of the layout with both fixes:

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 700 s
   PASS  electrical   13 of 13 items passed, 743 s
   PASS  slack        39 of 39 items passed, 767 s
   PASS  exceptions   3 of 3 items passed, 1513 s
   PASS  gatesim      22 of 22 items passed, 2870 s
   PASS  drc          3 of 3 items passed, 3136 s
   PASS  ir           2 of 2 items passed, 3269 s
   PASS  mutants      2 of 2 items passed, 3392 s
   SIGNOFF PASS acq: 29 passed; not applicable: frozen, antenna, levels, faults, record

   slack setup/func/SS 0.050463 ns (at least 0), u_lane7.b_neg_i[1]$_SDFF_PP0_/QN to u_lane7.acc_i[21][14]$_DFF_P_/D
   slack hold/func/SS 0.021838 ns (at least 0), u_lane2.dump_tap[5]$_SDFFE_PP1P_/QN to u_lane2.acc_q[14][9]$_DFF_P_/SI
   ir drop/VDD 1.5303 % (at most 3), 10.7 mV at u_desc_ram.u_macro (318.031, 80.256)
   ir drop/VSS 1.2649 % (at most 3), 8.85 mV at u_desc_ram.u_macro (318.031, 79.872)
   electrical slew/func/SS 0 pins over; worst rebuffer3453/A 0.3002 ns (at most 0.32)

It ran for 57 minutes at 8 threads, beside the ECO level's run on the other
eight cores, with ``--record``, and wrote the figures of ``runs/signoff.csv``.
The bench has the three new runs (16 items), coverage is 99.3% of lines and
98.9% of branches, and the mutants are 27 of 30 and 19 of 20 with the same
four survivors as M3. The own checks pass on the final netlist: scan-check
(12 chains of 1,345 or 1,346 flops), reset-check, vt-check (SLVT 5.6%) and
util-check (49.76% starting, 54.25% placed).

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - W1
     - W3
   * - synthesized cells
     - 74,155
     - 77,699
   * - die (um)
     - 505.44 × 84.24
     - 511.92 × 85.32
   * - setup slack, SS (ps)
     - +25.0
     - +50.5
   * - hold slack, FF (ps)
     - +8.3
     - +8.4
   * - IR drop, worst rail
     - 2.13%
     - 1.53%
   * - power (mW)
     - 68.3
     - 68.6
   * - reset check on the final netlist
     - failed (scan outputs unknown)
     - passed, 1,613 samples, none unknown
