H1: core reset in a handshake, and STATUS across its synchronizers
==================================================================

Two faults of release 1.3's ring node, both in its crossings.

A core reset shorter than a few ring cycles could meet the command or the
descriptor handshake. On the core side the handshake flops were cleared by the
reset, and a request still high when it ended was taken as a new one, so the
core ran a snapshot command again after the reset. The ring side learned of
the reset only through a two-flop synchronizer on the core's reset, which
misses a reset shorter than a ring period and sees a longer one two or three
cycles late, and it aborted a pending access from that view alone. An access
that the core served after the reset was reported aborted with the word
written. The two sides decided the outcome of one request each on their own.

``STATUS`` crossed bit by bit through eight independent synchronizers. Bits
that change on one core edge (``snapshot_busy`` falling as ``snapshot_done``
rises) could be taken one new and one old, and a read could return a state
that the core never had. Zero-delay simulation does not show this.

Fix
---

The repaired node is described in *Plan*, Clocks and resets, and its
behaviour in *Interface specification*, Register map and Descriptor access:

- each core reset raises ``core_down_q``, which the core holds until the ring
  side's echo returns, so the ring side sees every reset;
- the core side takes a request only after seeing it low once
  ``core_down_q`` has fallen;
- the descriptor answer outlives a core reset, set on the edge that writes the
  RAM or takes the read data;
- the ring side closes its open handshakes when it sees ``core_down_q`` fall,
  and holds a request made while it sees the reset until then;
- the core copies ``STATUS`` in one cycle on the ring side's request toggle,
  and the ring side takes the copy on the acknowledge.

The capture word's core side also took a request left high across a core
reset. There the stale take falls while the capture is stopped and writes
nothing, so no test at the ports can show it. It now takes a request only
after seeing it low since its reset.

How it was run
--------------

All at 8 threads pinned, on the working tree on ``0eacbb6`` with the changes
of commits ``5f137fa`` to ``bb49ece``.

- The bench's new reset sweep (``test=core_reset``) on release 1.3's
  ``acq_ring_node.sv`` and on the repaired one, in Verilator and in the
  four-state simulator.
- The sign-off command's ``crossings`` check with the new crossing table, on a
  layout of release 1.3's RTL built in a worktree of ``0eacbb6``
  (``make final``, then ``signoff run signoff/acq.toml --only crossings``).
- ``make ring-figures`` for the figures of the specification.
- ``make gate-check``, the bench in the four-state simulator for
  ``core_reset``, ``power_up``, ``commands`` and ``ring_reset``, and the
  sign-off command's ``bench`` group.
- ``make final eco`` and the sign-off command's ``crossings``, ``structure``,
  ``rtl``, ``slack``, ``electrical``, ``placement``, ``grid``, ``macros`` and
  ``routing`` groups at ``acq``, and ``frozen``, ``slack``, ``electrical``,
  ``placement`` and ``routing`` at ``acq_eco``.

Results
-------

On release 1.3's RTL the sweep fails at 34 of 128 command points and 26 of 138
write points:

.. code-block:: text

   ERROR command sweep, reset of 1 ns at 1.7 ns: STATUS 00000004 after 10 reads
   ERROR command sweep, reset of 1 ns at 5.3 ns: STATUS 00000044 after 10 reads
   ERROR descriptor write sweep, reset of 1 ns at -0.3 ns: word read by the probe
         after the aborted write: 0a500009 under mask ffffffff, expected 0a500007

The read points pass there, because that RTL loaded ``DESC_DATA`` only on the
acknowledge. On the repaired RTL every point passes:

.. code-block:: text

   command sweep: 128 resets, then 64 capture and 64 descriptor read probes
   descriptor read sweep: 138 resets, 102 accesses done and 36 aborted, then 69 capture and 69 descriptor read probes
   descriptor write sweep: 138 resets, 108 accesses done and 30 aborted, then 69 capture and 69 descriptor read probes

The crossing table that declares the ``STATUS`` copy a qualified word fails on
release 1.3's structure:

.. code-block:: text

   fail unlisted/func: 8 crossings with no [[crossing]] entry: u_pass_seq.status_q[7] (core_clk)
        to u_ring_node.u_status_sync.meta_q[7] (ring_clk).

The first version of the fix failed ``test=power_up`` in the four-state
simulator, and with it ``make gate-check`` (46 gate faults). That run applies
each reset alone, and the loop from ``core_down_q`` through its echo and back
has no reset, so it stayed unknown. The core reset now also clears the echo's
synchronizer, so ``core_down_q`` rises within any reset. An echo still high
from the last reset then merges the two resets into one that the ring side
sees, which leaves every request's outcome agreed. After that the gate check
passed (``46 gates, 358292 core_clk edges, 80 with scan_en high, 0 gate
faults``), and so did the four-state runs and the sign-off command's bench,
17 of 17.

``make ring-figures``:

.. code-block:: text

   FIGURE command_pending_cycles 6
   FIGURE desc_done_before_idle_cycles 3
   FIGURE status_copy_ns 28.1 to 57.1
   FIGURE core_reset 1.0 ns: seen within 20.0 ns of the fall, end seen within 39.0 ns of the rise (40.0 of the fall)
   FIGURE core_reset 12.0 ns: seen within 20.0 ns of the fall, end seen within 28.0 ns of the rise (40.0 of the fall)
   FIGURE core_reset 200.0 ns: seen within 20.0 ns of the fall, end seen within 23.0 ns of the rise (223.0 of the fall)

The specification allows one cycle more at each crossing, for a synchronizer
that takes an extra cycle, which zero-delay simulation never shows.
``STATUS`` is copied 28 to 57 ns after a change, and a read takes the copy at
byte 2, so a read is up to seven ring cycles old, against up to four for the
bit-by-bit synchronizers.

Layout
------

The repaired RTL has 75,569 synthesized cells, against 75,516 in release
1.3. Its layout in the kept outline, from the working build:

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq``, 1.3 (R5)
     - ``acq``, H1
     - ``acq_eco``, 1.3 (R5)
     - ``acq_eco``, H1
   * - setup at SS, func (ps)
     - +61.6
     - +53.9
     - +23.3
     - +21.3
   * - hold (ps)
     - +15.3
     - +13.2
     - +20.2
     - +17.4
   * - global-route edges over the derated capacity
     - 5
     - 10
     - 
     - 

Every group that ran passed, ``crossings`` with 13 of 13 entries. The
``rebuilt`` check could not run before ``make views``, and the pin orders
written from both final DEFs equal the committed ones. Of the 10 edges over
the derated capacity, 8 lie in the centre column, on M2, M4 and M6 around the
north RAM row's channels, and the detailed router ends clean
(``make congestion-picture``).

Not checked here
----------------

- The full sign-off of both levels (bench, coverage, mutants, gate-level
  simulation, power, drop and the decks) is release run R6.
- A ring reset while ``core_clk`` is stopped can let the node's first
  ``STATUS`` copy after that reset be taken in the core cycle that writes it,
  if ``core_clk`` restarts within a flop's setup time of that ring edge. Found
  by reasoning and not simulated.
