M1 to M3: mutants of the RTL
============================

M1 (``signoff run signoff/acq.toml --only coverage,mutants``) failed before any
mutant was drawn: with no mutant on, every bench run failed on the time search
packet when the RTL was read by Yosys and simulated in Verilator, and passed on
the RTL read by Verilator alone.

.. code-block:: text

   error run: with no mutant on, run test=workload of acq_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL, after: [1420492.250 ns] ERROR beat 49: tlast 1 tdata 000005dc60000c26, expected ...

The time search table wrote its entries at a slot-dependent part-select base.
Yosys elaborates that into a shift by a negative amount, which Verilator 5.046
evaluates wrongly (Icarus agrees with the language standard), so only slot 0
was ever loaded. Each table entry now compares its own slot, and both readings
agree.

M2 (TAPS 24) passed coverage (3 of 3 items) and mutants: 26 of 30 caught over
all modules (bar 26) and 19 of 20 in control logic (bar 14). Two survivors got
better tests, which catch them in the next draw:

- ``u_pass_seq.thresh_k_q[6]`` stuck at 0: no case used a threshold of 64
  eighths or more. The bins2 case now runs at 72, where only its strong signal
  is detected.
- ``u_time_search.g_unit[5]`` delay product bit 26 stuck at 1: this spoils the
  unit's residual every other candidate, and in every case the winning offset
  fell on an odd index, where the product was right. The passes case now wins
  at an even index.

M3 (TAPS 24, after those changes) caught 27 of 30 over all modules and 19 of
20 in control logic. The draw moved with the new reset synchronizers. Four
survivors remain, and none changes what the ports show:

- the test enable of a lane's clock gate stuck at 1: the gate stays open, which
  costs power and changes no output;
- the first stage of a lane's reset synchronizer never cleared: the lane leaves
  reset one cycle early, while it is idle;
- the reset term of the time search's gate enable stuck off: the gate is then
  not forced open during a reset, which matters only from a power-up state
  with the gate closed and a control flop set, a state that the testbench
  cannot set from the ports;
- the reset of ``u_detect.s3_valid_q`` lost: its only source,
  ``s2_valid_q``, is cleared in the first cycle of any reset, and a reset
  lasts at least two cycles, so no output can differ. The proof did not end
  within its time, so the mutant stays a survivor.
