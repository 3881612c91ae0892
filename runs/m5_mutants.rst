M5: gate check over 46 gates, and mutants of release 1.1
========================================================

Release 1.1 gates each RAM's macro and output register and the detection unit,
which brings the block from 17 clock gates to 46 (see *Interface
specification*, Clock gates). The gate check still judged only the 17 gates of
the lanes, generators and time search, and the mutants had not been drawn on
the new RTL. We extended the gate check to every gate, saw it fail on a set of
faults, and drew the mutants again. The RTL, the bench and the draw were not
changed.

Gate check
----------

The checker now also follows each RAM's ``ce`` and ``we`` at the macro pins and
rebuilds detection's span from ``det_start``, the pass plan and the last beat
of each satellite packet. A lane RAM's gates must also find the lane's own
condition true, and a RAM access while its lane is idle is a fault. An unknown
enable now counts as a fault of its own, because the gated clock rises to X and
is low again by the falling edge, where the old checker looked. The output
registers are judged from one edge later than the other gates. Judged from
the same edge, their condition is a read in the cycle in which the reset
arrives, still decided by the power-up state, which the four-state simulator
holds as unknown. That gave 14 unknown faults on the true RTL in
``test=power_up``.

Both runs pass on the RTL of commit ``65b4bbe``, in 5.6 s for the two runs at
three threads:

.. code-block:: text

   gates                  count  fewest opened  fewest closed    faults
   lanes                      8          66409         165712         0
   generators                 8          62057         170064         0
   detection                  1          30762         201359         0
   time search                1            174         231947         0
   capture RAM macros         5           1275         230841         0
   descriptor RAM macro       1            224         231897         0
   lane RAM macros            8            552         231569         0
   capture RAM outputs        5           1020         231135         0
   descriptor RAM output      1            160         231999         0
   lane RAM outputs           8            312         231847         0
   46 gates, 232162 core_clk edges, 0 gate faults
   GATE PASS

That is ``test=passes``. ``test=power_up`` gives 186,122 edges and no fault,
with detection seen open at 58 edges and the descriptor RAM's output register
at 10.

Every fault of ``GATE_FAULT`` fails the check (each call 5 to 11 s):

.. list-table::
   :header-rows: 1

   * - fault
     - ``test=passes``
     - ``test=power_up``
   * - ``lane``, ``generator``, ``search``
     - 629,131, 170,065 and 231,948 faults
     - 536,273, 164,927 and 185,765 faults
   * - ``macro``, the descriptor RAM's macro gate always enabled
     - 231,898 faults
     - 185,748 faults
   * - ``write``, every 256x64 macro gate closed at writes
     - 3,199 faults, bench fails
     - 2,239 faults, bench fails
   * - ``output``, every 256x64 output register gate opened by reset
     - 494 faults
     - 494 faults
   * - ``detection``, detection's gate always enabled
     - 201,360 faults
     - 185,764 faults
   * - ``detection-start``, detection's gate blind to ``det_start``
     - 824,921 faults, bench hangs
     - 389,881 faults, bench hangs
   * - ``readout``, the lanes' gate closed during a map readout
     - 36,352 faults, bench fails
     - passes, since the run has no map readout
   * - ``idle-access``, every lane RAM selected while its lane is idle
     - 2,651,384 faults
     - 2,638,808 faults

Some of the lines:

.. code-block:: text

   [42.250 ns] GATE ERROR descriptor RAM macro: gated clock rose while the unit was idle
   GATE ERROR descriptor RAM macro: never seen closed
   [761.250 ns] GATE ERROR capture RAM 0 macro: gated clock stayed low while the gate should be open
   capture RAM macros         5           1020         230841      1279
   lane RAM macros            8            312         231569      1920
   [4.250 ns] GATE ERROR capture RAM 0 output: gated clock rose while the unit was idle
   [42.250 ns] GATE ERROR detection: gated clock rose while the unit was idle
   [175081.250 ns] GATE ERROR detection: gated clock stayed low while the gate should be open
   GATE ERROR detection: never seen open
   [186113.250 ns] GATE ERROR lane 0: gated clock stayed low while the gate should be open
   [42.250 ns] GATE ERROR lane 0 RAM macro: needed while its lane is idle

The ``write`` fault also loses the capture's words, so the bench fails on
unknown result beats as well. The gate check reports the missed writes before
that, at the first capture word.

Draw
----

The draw was made from the bench and RTL of commit ``48ef3f5`` with
``taskset -c 12-14 signoff run signoff/acq.toml --only lock,design,bench,mutants -j 3``.
It took 14 min 47 s. Lock, design and bench (twelve runs, 34.6 s of processor
time) passed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 884 s
   note: all: set aside by rule, without proof, and redrawn: 6. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - M4 (``6bbeb59``)
     - M5 (``48ef3f5``)
   * - all modules
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20
   * - survivors
     -
     - 8, 15, 106
     - 15, 28, 106

The draw follows the RTL's text, and the wrappers' text changed. Mutant 6 is
now a test enable stuck at 0 (``SE`` of lane 3's gate), which shows only in
scan shift and was set aside and redrawn. Several later slots drew other
mutants or moved by one or two places, and M4's survivor 8, lane 1's test
enable stuck at 1, is no longer drawn. The gate check still fails on that kind of fault (``GATE_FAULT=lane``).

Survivors
---------

All three survivors change no port in the bench. Two of them fail the gate
check, which the draw does not run. We showed this on copies of the RTL with
the mutant written in (``make gate-check GATE_RTL=...``), since the command's
mutant netlist is flat and the checker binds to the RTL's hierarchy.

- 28, the reset term of the time search's gate enable lost. M4 caught it with
  ``test=power_up`` at seed 44, whose power-up state left the sweep set behind
  a closed gate. The RTL of release 1.1 changes the netlist that the command
  simulates, and seed 44 now gives it another power-up state. The run passes
  with the mutant on:

  .. code-block:: text

     [417.250 ns] after the core reset: res_tvalid 0 res_tlast 0 ring_out_frame 0 ring_out_data 00000000
     BENCH PASS

  On the RTL as Verilator reads it, seed 44 still exposes the mutant, with the
  wrong time search packet of M4:

  .. code-block:: text

     [185802.250 ns] ERROR beat 7: tlast 1 tdata 0000fd120801b080, expected tlast 1 tdata 7ff004e210005042 (mask ffffffffffffffff)
     BENCH FAIL

  The gate check fails on it in both runs, with the gate closed through the
  reset:

  .. code-block:: text

     [3.250 ns] GATE ERROR time search: gated clock stayed low while the gate should be open
     46 gates, 232162 core_clk edges, 39 gate faults
     GATE FAIL

  We did not look for another seed. Any seed is tied to the register order of
  the netlist writer and moves with the next RTL change, as M4 warned, while
  the gate check catches the fault from any start.

- 15, the first stage of lane 6's reset synchronizer never cleared. The lane
  leaves reset one edge early while it is idle. The gate check sees it in both
  runs now. In ``test=passes`` the early release from the unknown start gives
  the lane's gate an unknown enable, which the old checker missed, and in
  ``test=power_up`` the gate closes one edge early:

  .. code-block:: text

     [41.250 ns] GATE ERROR lane 6: condition 1 or gated clock x unknown
     [301.250 ns] GATE ERROR lane 6: gated clock stayed low while the gate should be open
     186122 core_clk edges, 2 gate faults

  The second fault of each run is lane 6's RAM macro, which runs on the
  lane's clock.

- 106, the reset of ``u_detect.s3_valid_q`` lost. Its only source,
  ``s2_valid_q``, is cleared at the first edge of any reset, and detection's
  gate is open for at least two edges of every reset, so no output can
  differ. The proof did not end within its time, and no test can catch it. It
  stays a survivor.

Not checked
-----------

- The gate check runs in ``make own-checks``, not in the sign-off command, so
  its catches do not count in the figures above.
- ``scan_en`` is low in both runs, so the check never sees a gate opened by
  scan. The set-aside mutant 6 shows only there. The scan check would see it
  on a netlist, and no netlist with it was built.
- The gate check judges the RTL only, not a netlist.
- Coverage was not run with this draw, and the ECO level ``acq_eco`` was not
  drawn.
- The ``readout`` fault is seen only in ``test=passes``, because
  ``test=power_up`` has no map readout.
