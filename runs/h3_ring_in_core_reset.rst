H3: end of a core reset seen late after a ring reset
====================================================

One fault of release 1.5's ring node, at a ring reset inside a core reset.

Release 1.5 let ``core_down_q`` fall only two core edges after the core's first
``STATUS`` answer out of reset (``status_told_q``), so that the ring side took
a copy of the state after the reset no later than it saw the reset end. After
a ring reset that answer needs a request made after the ring reset's
handshake, and that handshake's echo is held low while the core is in reset.
So the core reset's handshake waited for the whole ring reset handshake, which
could start only once the core left reset, and the node saw the end of the
core reset up to about seven ``ring_clk`` cycles after ``core_rst_n`` rose,
against the four of *Interface specification*, Register map. Meanwhile it
refused busy accesses. Release 1.4, which had no such order, met the four
cycles.

Fix
---

``ring_since_q`` (core side) is set at each core edge from the first edge of a
core reset on at which the core sees ``ring_down_q``, and ``core_down_q`` may
fall with it in place of ``status_told_q`` (*Plan*, Clocks and resets). When
the core's synchronizer took ``ring_down_q`` high, the ring side held no valid
``STATUS`` copy, and it takes one again only as the answer to a request made
after ``ring_down_q`` falls. The core gives that answer only once it sees the
fall, after the edge that set ``ring_since_q``, so after the core reset began.
The node then sees the end of the core reset as soon as without a ring reset
and refuses ``STATUS`` until that answer, as release 1.5 did. The
specification now states that refusal: up to eight ``ring_clk`` cycles after
``core_rst_n`` rises where the core was in reset when the ring reset ended
(*Interface specification*, Register map; *Integration notes*).

How it was run
--------------

All at 8 threads pinned but where said, on the working tree of ``a32ca2f``
with the changes of commits ``e49a5c3`` to ``7a5b99a``.

- The four-state simulator, ``test=ring_in_core_reset`` alone, on release
  1.5's ``acq_ring_node.sv`` and on the repaired one (4 threads).
- ``make ring-figures`` on both nodes (4 threads).
- The sign-off command's ``design`` and ``bench`` groups on the repaired RTL
  (6 jobs), while the layout ran.
- ``make final eco views``, then the sign-off command at both levels side by
  side, 7 jobs each, ``acq`` with ``--record``; ``make own-checks`` at
  ``acq`` (4 threads) and the layout pictures (``make picture
  congestion-picture``, one thread) beside them. The record of ``acq_eco`` was
  then renewed with the groups that give its figures, on the same build.
- The sign-off command's mutant bench of the repaired RTL, for the seeds of
  mutant 27 (8 runs at a time), then ``design``, ``bench``, ``coverage`` and
  ``mutants`` at ``acq`` with the new seeds (10 jobs).

Results
-------

On release 1.5's node ``test=ring_in_core_reset`` fails at 9 of its 24
points, those where byte 2 arrives up to 2.8 ns short of five ring cycles
after the rise; the repaired node passes all 24:

.. code-block:: text

   ERROR ring reset 6 ring cycles before the end of a core reset: DESC_ADDR read five cycles after the end less 0.2 ns has status byte 02, data 00000000, expected 01, 00000000
   ERROR ring reset 17 ring cycles before the end of a core reset, core_clk stopped over it: DESC_ADDR read five cycles after the end less 0.2 ns has status byte 02, data 00000000, expected 01, 00000000
   ERROR ring reset 30 ring cycles before the end of a core reset: DESC_ADDR read five cycles after the end less 2.8 ns has status byte 02, data 00000000, expected 01, 00000000

``make ring-figures``, the new case (rises 6, 12, 17, 24 and 30 ring cycles
after ``ring_rst_n``, 20 phases each):

.. code-block:: text

   release 1.5:  FIGURE core_reset_over_ring_reset: end seen within 58.0 ns of the rise, STATUS served within 68.0 ns
                 FIGURE core_reset_over_ring_reset with core_clk stopped: end seen within 58.0 ns of the rise, STATUS served within 68.0 ns
                 CHECK core_reset_over_ring_reset: 2 of 2 passes see an end later than four ring_clk cycles after the rise
                 CHECK FAIL
   repaired:     FIGURE core_reset_over_ring_reset: end seen within 18.0 ns of the rise, STATUS served within 68.0 ns
                 FIGURE core_reset_over_ring_reset with core_clk stopped: end seen within 18.0 ns of the rise, STATUS served within 68.0 ns
                 CHECK core_reset_over_ring_reset: 0 of 2 passes see an end later than four ring_clk cycles after the rise
                 CHECK PASS

Every other figure is as in run H2: command handshake 6 cycles, ``STATUS``
28.1 to 57.1 ns old, a long core reset's end seen within 26 ns of the rise, a
short one's within 40 ns of the fall, ``STATUS`` served again within 72.9 ns
of a ring reset, and 0 of 4,893 copies taken within a ring period of a
change. The 68 ns to ``STATUS`` after the rise are the ring reset's
handshake, which starts at the end of the core reset. Counting the edges on
that path with the latest phase at each crossing and the 1.0 ns bound on each
crossing path gives at most eight ``ring_clk`` cycles.

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq``, 1.5 (R8)
     - ``acq``, H3
     - ``acq_eco``, 1.5 (R8)
     - ``acq_eco``, H3
   * - synthesized cells (sign-off count)
     - 75,702
     - 75,631
     - 
     - 
   * - placed cells
     - 87,936
     - 88,113
     - 92,316
     - 92,588
   * - setup at SS, func / shift
     - +63.7 ps / +4.65 ns
     - +60.4 ps / +4.64 ns
     - +22.9 ps / +4.64 ns
     - +22.4 ps / +4.64 ns
   * - hold
     - +14.9 ps
     - +10.0 ps
     - +19.5 ps
     - +19.8 ps
   * - power on the workload at TT
     - 48.50 mW
     - 48.50 mW
     - 48.67 mW
     - 48.65 mW
   * - static drop VDD / VSS
     - 0.50 / 0.63%
     - 0.46 / 0.45%
     - 0.52 / 0.65%
     - 0.46 / 0.46%
   * - routed utilization
     - 55.29%
     - 55.36%
     - 56.26%
     - 56.30%
   * - starting utilization
     - 49.39%
     - 49.38%
     - 
     - 
   * - SLVT share
     - 6.89%
     - 6.04%
     - 8.14%
     - 7.66%
   * - global-route edges over the derated capacity
     - 0
     - 2 (M6, x 152 um, in the west lanes)
     - 
     - 

``SIGNOFF PASS`` at both levels: ``acq`` 29 passed (``frozen``, ``antenna``,
``levels``, ``faults`` not applicable, ``record`` renewed), ``acq_eco`` 31
passed (``frozen`` 6 of 6). ``crossings`` passed with 14 of 14 entries and
836 excepted endpoints, as in release 1.5. ``make own-checks``: 6 passed, 0
failed at each level, and ``make eco-check`` passed at ``acq_eco`` (run after
the sign-off, 8 threads). The two edges over the derated capacity lie outside the
centre column, on five nets from the west lanes to the pass sequencer and
two others; the router left no violation.

The mutant draw caught 28 of 30 and 19 of 20 in control logic at each level.
Survivor 27, the time search's gate enable without its reset term, which only
power-up states show, survived again: the new flop moved seed 13 in both
power-up runs. In the command's mutant bench of this RTL, 42 of seeds 1 to
400 fail with it in ``test=power_up`` and 17 in ``test=cold_start``, 20 and 7
of them with a wrong time search packet, for example:

.. code-block:: text

   [185784.250 ns] ERROR beat 7: tlast 1 tdata 0010fd12000600c0, expected tlast 1 tdata 7ff004e210005042 (mask ffffffffffffffff)

Seeds 7 and 97 are the first that do so in each run. With them the 40
mutants of ``acq``'s draw that ``test=power_up`` caught and the 39 of
``acq_eco``'s draw that ``test=cold_start`` caught are still caught there,
and the unmutated design passes both runs. Survivors 15 and 107 are release
1.5's.

With those seeds (design, bench, coverage and mutants at ``acq``) the draw
catches 29 of 30 and 19 of 20 in control logic, mutant 27 in
``test=power_up``, and coverage is 99.62% of lines and 98.98% of branches
(99.77% and 99.15% with seed 13). The bench's runs took 45.0 s together
there, with the other groups beside them, and 38.4 s in a run of the bench
alone on the otherwise idle machine (8 jobs). Release 1.5's bench, run the
same way just after, took 43.3 s, so the spread between such measurements
exceeds the cost of the new test: the whole ``test=ring_cut`` run takes 1.9 s
alone.

Not checked here
----------------

- The full sign-off of both levels with the new seeds is the release run.
- The order of the acknowledge before ``core_down_q``'s fall and before the
  ring reset's echo still rests on the 1.0 ns bound of each crossing path, as
  in run H2; no simulation shows it.
