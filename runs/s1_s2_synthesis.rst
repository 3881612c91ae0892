S1, S2: first synthesis and the choice of TAPS
==============================================

The first synthesis (``make synth``, TAPS = 32, then ``make synth TAPS=28`` and
``TAPS=24``) counted the cells by unit from the netlist
(``build/flow/synth/cells_by_unit.txt``). Registers keep their RTL names and
polarity, and the clock gates are kept.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - TAPS 32
     - TAPS 28
     - TAPS 24
   * - one lane (``u_lane*``)
     - 144 × TAPS + 900
     - 7,937
     - 7,246
     - 6,527
   * - time search
     - 2,600
     - 9,255
     - 9,147
     - 9,258
   * - detection
     - 900
     - 2,118
     - 2,115
     - 2,115
   * - one generator
     - 300
     - about 500
     - about 510
     - about 500
   * - sequencer
     - 600
     - 1,839
     - 1,834
     - 1,849
   * - ring node
     - 1,500
     - 1,249
     - 1,253
     - 1,246
   * - whole block
     - 19,000 + 1,152 × TAPS
     - 85,491
     - 79,935
     - 74,210

Macro area is 9,217 um2 at every value.

TAPS is set to 24, the accepted value that comes nearest the planned 50,000
cells. The block is still 48% over that estimate, and we do not pad or cut
function to close the gap. The causes, read from the netlists:

- ASAP7 has no flop with a load enable and the kit's flops give only QN, so a
  held register costs a mux and an inverter beside the flop. In a lane that is
  about 162 cells a tap against the plan's 144.
- The time search keeps 16 residual units with a 27-bit delay product, a step
  and a table entry each, which the plan's 2,600 did not count.
- The map readout, the 130-bit configuration and the descriptor arbitration
  took the sequencer to three times its estimate.

The synthesized cell count stays under the specification's limit for the
synthesized netlist (1.5 × 100,000).
