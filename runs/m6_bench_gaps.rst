M6: scan enable in the gate check, the cold start, and survivor 106
===================================================================

The specification opens every clock gate while ``scan_en`` is high, but the
bench tied ``scan_en`` low, so the gate check never judged the test enables.
Of the three survivors of M5, 15 (lane 6's reset synchronizer releasing one
edge early) and 28 (the time search's gate enable without its reset term) were
caught by the gate check alone, and 106 (the lost reset of
``u_detect.s3_valid_q``) stayed because its proof did not end. We gave the
bench a scan phase for the gate check, added the run ``test=cold_start``, and
tried to decide 106 by proof on detection alone. The RTL was not changed.

The work was made on the working tree on ``786be0d``, which also holds the
sequencer change of run D1, at four threads pinned.

Scan enable in the gate check
-----------------------------

The bench now drives ``scan_en`` from a variable. ``make gate-check`` gives
every run ``+scan_phase`` and runs ``test=cold_start`` besides the two runs of
M5. In that run ``scan_en`` is high for 40 ``core_clk`` cycles with the core
idle after its reset, and for 40 more 3,000 cycles into the first pass of a
snapshot, with the lanes and generators busy. A core reset then ends the
snapshot and the capture is taken again, because a scan shift leaves flops
and RAMs undefined. The checker counts the edges at which ``scan_en`` alone
opened a gate. In a run that raises ``scan_en``, a gate that it never opened
while the gate's own condition was false fails.

The three runs pass on the RTL in 15.9 s at one thread, and on release 1.2's
RTL as well. Copies of the RTL with mutants 15 and 28 still fail in every run.
The cold start gives:

.. code-block:: text

   gates                  count  fewest opened  fewest closed  fewest by scan    faults
   lanes                      8          28248         329776              40         0
   generators                 8          23896         334128              40         0
   detection                  1             58         357966              80         0
   time search                1             57         357967              80         0
   capture RAM macros         5           1020         356744              75         0
   descriptor RAM macro       1            144         357880              80         0
   lane RAM macros            8            342         357682              80         0
   capture RAM outputs        5            510         357332              75         0
   descriptor RAM output      1             16         358084              80         0
   lane RAM outputs           8            210         357890              80         0
   46 gates, 358182 core_clk edges, 80 with scan_en high, 0 gate faults
   GATE PASS

Two new faults fail the check, and ``lane`` and ``search`` of M5 still fail
with the figures of M5 in the old runs:

.. list-table::
   :header-rows: 1

   * - fault
     - ``test=passes``
     - ``test=power_up``
     - ``test=cold_start``
   * - ``scan-lane``, lane 3's test enable tied low
     - passes
     - passes
     - 203 faults
   * - ``scan-output``, the descriptor RAM's output register gate with its
       test enable open
     - 232,000 faults
     - 185,850 faults
     - 358,165 faults
   * - ``lane``, lane 5's test enable tied high
     - 629,131 faults
     - 536,273 faults
     - 1,045,351 faults
   * - ``search``, the time search's test enable tied high
     - 231,948 faults
     - 185,765 faults
     - 357,968 faults

The 203 faults of ``scan-lane`` are the 40 idle edges of the first window at
lane 3, 80 at each of its RAM's two gates, which take the lane's clock, and
the three gates never opened by ``scan_en``. Only the scan phase sees this
fault. The open pin of ``scan-output`` gives an unknown enable from the first
edge on:

.. code-block:: text

   [234.250 ns] GATE ERROR lane 3: gated clock stayed low while the gate should be open
   GATE ERROR lane 3: never seen opened by scan_en
   lanes                      8          28248         329776               0        41
   [3.250 ns] GATE ERROR descriptor RAM output: condition 0 or gated clock x unknown

Survivor 28 and the cold start
------------------------------

The time search's control flops agree in every state that inputs can reach:
while ``run_q`` and ``done_q`` are clear, ``setup_q``, ``issue_q``,
``send_q`` and ``scored_q`` are clear too. So a reset that leaves the gate
closed changes nothing at the ports, except from a power-up state. The only
flop that a reset in mid-search leaves behind is ``beat_q``, which reaches the
result merge only while ``send_q`` is set and is cleared at the next start.

``test=cold_start`` starts from random values, like ``test=power_up``, but
asserts all three resets 0.1 ns later, before the first clock edge, so that no
unit runs before its reset. The fault shows when the search powers up with
``run_q``, ``done_q``, the entry write and the start all clear and a control
flop set. Seeds were tried on the RTL with the mutant written in, built in
Verilator with the command's options, and on the command's own mutant
netlist:

.. list-table::
   :header-rows: 1

   * - seeds
     - RTL with mutant 28
     - mutant netlist, mutant 28
   * - 1 to 400
     - 21 fail (36, 103, ..., 399)
     - 19 fail (1, 28, ..., 393), none of the RTL's
   * - 401 to 626, 667 to 874 and 934 to 1140, the netlist's 31 failing
       seeds only on the RTL
     - only 1012 fails
     - 31 fail (415, 440, ..., 1096)

With seed 1012:

.. list-table::
   :header-rows: 1

   * - design
     - RTL
     - mutant netlist
   * - unchanged
     - BENCH PASS
     - BENCH PASS
   * - mutant 28
     - fails, beat 7 wrong
     - fails, beat 7 wrong
   * - mutants 15 and 106
     - BENCH PASS
     - BENCH PASS

.. code-block:: text

   [185500.250 ns] ERROR beat 7: tlast 1 tdata 7fe0fd1200060000, expected tlast 1 tdata 7ff004e210005042 (mask ffffffffffffffff)

The command allows twelve runs, so ``test=ring_timing`` now runs after
``test=ring_cut`` in that run, as ``test=early_readout`` of D1 runs after
``test=core_reset``. That adds about 1 us of simulated time to the ring cut
run.

Survivor 15
-----------

The mutant leaves lane 6's reset one edge early. The sequencer is reset at
that edge, so ``lane_en`` is low and the lane's gate closes, and the lane
misses one edge that would have found its reset flops already cleared. Of the
lane's flops without reset, those on the input pipeline, the magnitude units
and the window are loaded again before use, the accumulators are cleared by
the dump that the reset starts, and ``read_q`` of the lane RAM only moves one
load of ``rdata`` to the lane's next start, which ``rdata`` already holds. No
port test can catch it. To check this we drove eleven ``core_rst_n`` pulses
of 0.3 to 1.5 ns in a copy of the bench, five in a snapshot and six in map
readouts, each followed by ``small`` and its readout, from a start of zeros
and from seed 5. The RTL and the mutant gave the same 51,069 changes of
``res_*`` and ``ring_out_*`` in the same cycles. Only the gate check catches
this mutant.

Survivor 106
------------

We took detection alone, with each gated flop made a flop with an enable on
the free clock, and the reset held low for at least two edges, as its
synchronizer holds it. The mutant differs only in ``s3_valid_q`` in the first
cycle of a reset. Its readers are ``combine_done_q``, which the reset clears
in the same cycle, and ``noise_q``, so after any reset only ``noise_q`` can
differ, and only until the first ``s3_valid_q`` with ``s3_first_q`` writes it
from zero. Every proof below starts from zeros, as the command's does, with
every input free in every cycle, ``scan_en`` among them. SymbiYosys gave:

.. list-table::
   :header-rows: 1

   * - proof
     - engine
     - result
   * - both copies, every output equal
     - bounded, SMT
     - step 17 of 40 not finished after 31 min, stopped
   * - both copies, every output equal
     - PDR
     - 10 of 12 outputs, stopped after 15 min
   * - both copies, with the lemmas below
     - PDR
     - 15 of 17 in its 12 min: all lemmas and every output but
       ``ts_detected`` and ``m_data``
   * - one copy: after a reset, ``noise_q`` is written before it is read
     - PDR
     - proved in 4 s
   * - the same with ``s1_first_q`` taken from bin 1
     - PDR
     - fails at step 5

The lemmas say that ``noise_q`` differs only while it is unwritten since the
reset, that ``s3_valid_q`` differs only in reset, and that while ``noise_q`` is
unwritten no ``s3_valid_q`` comes without ``s3_first_q``, detection is never
in its multiply state and ``beat_q`` never shows ``noise_q`` in the packet. The
two outputs left read ``noise_q`` only through the threshold products, written
in the multiply state, and beat 2 of the packet. So 106 cannot change an
output. The command cannot take this proof, and the mutant stays a survivor of
its draw.

Draw
----

The draw was made in a copy of the working tree with
``taskset -c 7-9 signoff run signoff/acq.toml --only design,bench,mutants -j 3``.
Design and bench passed, and the runs took 47 s of processor time, with two
layout flows on the machine. The same runs took 34.2 s in D1.

Its mutant netlist is that of the seed search, byte for byte. The mutants
took 882 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 882 s
   note: survivor 15 (all): rtl/acq_reset_sync.sv:11: g_lane_rst[6].u_lane_rst.release_q is never reset
   note: survivor 106 (control): rtl/acq_detect.sv:305: u_detect.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_detect.s3_valid_q
   96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - M5 (``48ef3f5``)
     - M6
   * - all modules
     - 26 of 30
     - 28 of 30
     - 29 of 30
   * - control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20
   * - survivors
     -
     - 15, 28, 106
     - 15, 106

The command counted mutant 28 at ``test=power_up``, the first run that it
tried, because seed 44 exposes it again in this netlist, as it did in M4. The
command's own mutant binary fails on it with ``test=cold_start`` as well
(beat 7 wrong, as above), and passes without it. Mutant 6, lane 3's test
enable stuck at 0, is still set aside by the command's rule for scan mode.
It is the fault ``scan-lane`` of the gate check.

Not checked
-----------

- The catch of mutant 28 rests on one seed. Any change of the RTL gives the
  netlist other register names, and then the seed must be looked for again.
- Mutant 15 is caught by the gate check only.
- The proof of 106 leaves two output equalities to the reasoning above.
- The scan phase runs in the gate check only, on the RTL. On a netlist with
  stitched chains it would shift every flop, which this bench does not model.
- The gate check and the seeds ran on the working tree with D1's sequencer
  change. Coverage, gate-level simulation and the ECO level were not run.
