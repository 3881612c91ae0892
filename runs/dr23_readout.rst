D1: map readout before a snapshot (DR-23)
=========================================

In release 1.2 the sequencer accepted a map readout whenever the core was
idle. Bit 0 of the sequence number selects the map, and the core reset clears
the sequence number but keeps the lane RAMs. A readout as the first command
after a core reset therefore streamed map 0 with sequence number 0 in every
header, whatever snapshot had last written that map, and after a scan test it
streamed words that no snapshot wrote. No bench run gave a readout before a
snapshot, so every run passed on that RTL.

The fix is the flop ``map_armed_q`` in the sequencer, set during a snapshot
and cleared by the core reset. A readout while it is clear sets ``rejected_q``
and starts nothing, like a command to a busy core. The specification gives
the outcome of each case (see *Interface specification*, Commands), the model
gained the command state of the core and a test of each case, and the bench
gained ``test=early_readout``. The case files did not change: the model wrote
them again at ``TAPS`` = 24 and they are equal to the committed ones.

How it was run
--------------

We built the bench in Verilator with the sign-off command's options, once for
each copy of ``acq_pass_seq.sv`` (release 1.2's file from commit ``447b6e7``,
and four faults written into copies of the fixed file), and ran all thirteen
runs on each, at four threads pinned. The sign-off command then ran on the
working tree on ``786be0d`` with ``--only design,bench,coverage,mutants -j 4``
(13 min).

The new run on the RTL of release 1.2 fails at the first readout, whose first
beat is the header of map 0 for pass 0 and lane 0 with sequence number 0:

.. code-block:: text

   [346.250 ns] ERROR unexpected beat 0000000000000603 tlast 0
   [3752.900 ns] readout as the first command: STATUS 10, 702 beats
   [176842.900 ns] readout after a capture: STATUS 10, 702 beats
   [191852.900 ns] readout after a reset during a readout: STATUS 10, 702 beats
   [195532.900 ns] readout right after the reset: STATUS 10, 702 beats
   [204702.900 ns] readout after a reset during a snapshot: STATUS 10, 702 beats
   4859 errors
   BENCH FAIL

On the fixed RTL:

.. code-block:: text

   [1662.900 ns] readout as the first command: STATUS 40, 0 beats
   [167382.900 ns] readout after a capture: STATUS 42, 0 beats
   [193452.750 ns] map readout of small: 896 beats, 16 lanes compared
   [195692.900 ns] readout after a reset during a readout: STATUS 40, 0 beats
   [197282.900 ns] readout right after the reset: STATUS 40, 0 beats
   [204362.900 ns] readout after a reset during a snapshot: STATUS 40, 0 beats
   [225672.750 ns] snapshot 1 of small: 8 beats, 0 differ in the second peak alone, 0 elsewhere
   [230432.750 ns] map readout of small: 896 beats, 16 lanes compared
   BENCH PASS

The beat counts are those taken between the readout command and the last status
read of the step. ``STATUS`` 10 is ``readout_busy``, 40 is
``command_rejected`` and 42 adds ``capture_valid``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - step of ``test=early_readout``
     - release 1.2
     - fixed
   * - readout as the first command after the reset
     - streams map 0, sequence 0
     - rejected, no beat
   * - readout after a capture alone
     - streams
     - rejected
   * - ``small`` snapshot, then its readout
     - 8 beats differ, because the stale readout still streams
     - both bit for bit
   * - readout after a core reset in mid-readout
     - streams
     - rejected
   * - readout frame in the reset's last ring cycle, then the first access
       after it
     - refused by the node, then streams
     - refused by the node, then rejected
   * - readout after a core reset in pass 0
     - streams
     - rejected
   * - snapshot without a valid capture, then its readout
     - 8 beats differ, as above
     - both bit for bit, with the invalid flag
   * - the other twelve runs
     - pass
     - pass

Faults of the new logic
-----------------------

Each fault was written into a copy of the fixed ``acq_pass_seq.sv``. Every one
fails ``test=early_readout``, and the flag that is never set also fails the
three runs with a readout.

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first lines
   * - readout not gated by ``map_armed_q``
     - ``early_readout``
     - ``ERROR unexpected beat 0000000000000603 tlast 0``, then ``STATUS 50``
       (busy and rejected at once) at each step
   * - ``map_armed_q`` never set
     - ``early_readout``, ``passes``, ``bins``, ``backpressure``
     - ``ERROR map readout of small: 896 beats still expected after 100000 cycles``
   * - ``map_armed_q`` not cleared by the reset
     - ``early_readout``
     - the first two steps pass, then ``ERROR unexpected beat
       0000000000000603 tlast 0`` after the reset in mid-readout
   * - ``readout_early`` left out of ``rejected_q``
     - ``early_readout``
     - ``ERROR readout as the first command: STATUS 00000000 after 20 reads``

Sign-off command
----------------

.. code-block:: text

   FAIL  design       13 of 14 items passed, 47 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        18 of 18 items passed, 139 s
           pass run/test=early_readout: BENCH PASS
   PASS  coverage     3 of 3 items passed, 172 s
           pass lines: 99.348 % (at least 90), 1219 of 1227 covered
           pass branches: 98.711 % (at least 90), 536 of 543 covered
   PASS  mutants      2 of 2 items passed, 776 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The thirteen runs took 34.2 s of processor time, 2.2 s of it in
``test=early_readout``. The draw took no mutant in the new logic. Its two
survivors, 15 and 106, are two of the three of M5.

Failed and not checked
----------------------

- The design check fails, because the bench now has thirteen runs and the
  command allows twelve. Two runs must be joined before this lands.
- The bench holds ``scan_en`` low, so the case after a scan test is checked
  by the model's tests only.
- The netlists were not simulated. Those in the build are release 1.2's, on
  which ``test=early_readout`` will fail until they are rebuilt from the
  fixed RTL.
- The new run was not simulated in the four-state simulator.

Since D1
--------

The sign-off command allows twelve runs, so the early readout test now runs
after the core reset test in the run ``test=core_reset``, and the ring timing
test after the ring cut test in ``test=ring_cut`` (run M6). The design check
then passes with twelve runs. The bench passed on the netlists of ``acq`` and
``acq_eco`` in runs R4 and R5, and on the fix level's netlist in run R5, from
all four random starts (``gatesim``, 24 of 24).
