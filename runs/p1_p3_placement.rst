P1 to P3: placed timing of the trial netlist
============================================

P1 (TAPS 32) was the first placement of the full design on the floorplan. Its
worst setup paths at SS fell in three classes:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``u_core_rst`` to the control flops of the far lanes
     - −332
     - one reset synchronizer fed every control flop of the outline in one
       cycle
   * - lane dump select to the accumulators
     - −207
     - one flop selected shift or add on all 720 accumulator flops of a lane
   * - ``u_pass_seq.mag_shift_q`` to the lanes' magnitude units
     - −51
     - a sequencer register drove the magnitude shifters of all eight lanes

The fixes went into the RTL: generators, lanes, detection and time search take
the core reset through synchronizers of their own, placed among their flops; a
lane copies its dump select once for every two taps; each lane keeps a local
copy of the magnitude shift, which is static through a snapshot.

P2 (TAPS 32, with those fixes) left a worst path of −55 ps in a lane's carrier
phase accumulator (``u_lane0.phase_pair``), TNS −110 ps. A repeat of the same
placement moved it by about ±60 ps (one repeat gave +12 ps).

P3 is the trial netlist at TAPS 24, from the same RTL and flow:

.. code-block:: text

   max_delay/setup group reg_to_reg
   u_lane5.acc_q[14][14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  937.50  935.69    1.81 (MET)
   worst slack max 1.81
   tns max 0.00

.. list-table::
   :header-rows: 1

   * - path class
     - worst slack (ps)
   * - register to register
     - +1.8 (a lane's tap accumulate loop)
   * - input to register
     - +225.7
   * - register to output
     - met
   * - register to RAM
     - +214.9
   * - RAM to register
     - met

The outline is 505.44 × 84.24 um (6:1), sized from 10,797 um2 of synthesized
cells and 9,217 um2 of macros at 50%. After scan flops and placement repair the
utilization is 54.5%. The flops are stitched into 12 chains of 1,313 or 1,314
(15,765 flops). The equivalence check proves the placed netlist equal to the
RTL with ``scan_en`` held at 0.

Not checked at this stage: hold, clock trees, routing and the fast corner.
These timing figures have ideal clocks and estimated wires, and rest on the
fakeram views, so they are estimates.
