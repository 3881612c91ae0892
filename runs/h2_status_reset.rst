H2: STATUS across a reset of either domain
==========================================

Two faults of release 1.4's ``STATUS`` transfer, both at a reset.

The core side answered the ring side's request in any cycle, also while the
core was in reset. After a core reset asserted and released while
``core_clk`` was stopped, the first core edge copied a status byte that did
not yet show the reset, and nothing ordered the ring side's view of the end of
the reset after a later copy. The node could serve the copy from before the
reset once it saw the end. From power-up with ``core_clk`` idle it could serve
the flops' power-up values.

After a ring reset ``status_req_q`` started low again, so the ring side could
take the core's copy as an answer while the core still owed one to a request
from before the reset, in the core cycle that writes it.

Fix
---

The repaired transfer is described in *Plan*, Clocks and resets, and its
behaviour in *Interface specification*, Register map:

- the core answers only from the third ``core_clk`` edge after its reset ends,
  when its status shows the reset, and ``core_down_q`` falls two edges after
  such an answer, so the ring side takes it no later than it sees the end; a
  read in the cycle of a take returns the word taken;
- the ring side stays busy from the cycle in which it sees the core in reset
  until it sees ``core_down_q`` fall (``core_reset_q``);
- a ring reset raises ``ring_down_q``. The core clears its acknowledge and
  answers nothing while it sees it, and echoes it two edges later. The ring
  side then starts the transfer again and takes the first answer only to a
  request made after the reset. ``STATUS`` is refused until then.

How it was run
--------------

All at 8 threads pinned but where said, on the working tree on ``f3cf308``
with the changes of commits ``58722fe`` to ``7500050``.

- The four-state simulator, every test of the bench, on release 1.4's
  ``acq_ring_node.sv`` and on the repaired one; the sign-off command's bench
  group on release 1.4's RTL with the new bench (6 jobs).
- ``make ring-figures`` on both nodes (release 1.4's with the names of its
  take and a fixed wait where it has no ``status_valid_q``).
- ``make final eco views``, then the sign-off command at both levels side by
  side, 7 jobs each, ``acq`` with ``--record``. The bench then still had 14
  runs, which the ``design`` check refused (at most 12); the later commits
  merge them into 12.
- The sign-off command's mutant bench of the repaired RTL, for the seeds of
  mutant 27, and the layout pictures (``make picture congestion-picture``).

Results
-------

On release 1.4's node the new tests fail, and on the repaired node they pass:

.. code-block:: text

   ERROR core reset with command_rejected, core_clk stopped 11.2 ns after a ring edge and restarted 70.9 ns into the reads: frame 1 served STATUS 00000040, expected 00000000
   ERROR core reset with command_rejected, core_clk stopped 11.7 ns after a ring edge and restarted 78.2 ns into the reads: frame 1 served STATUS 00000040, expected 00000000
   ERROR from power-up: frame 0 served STATUS 000000b7, expected 00000000

The first two are ``test=status_reset`` (two of its 60 stop points), the
third ``test=idle_power_up`` from seed 7 with ``core_clk`` starting 5.4 ns
into the reads. In Verilator seed 7 served 0xb7 or 0x80 at restarts from 0.3
to 10.5 ns and from 63.2 to 88.7 ns. In the four-state simulator release
1.4's node stays unknown from that power-up (status byte X on every read).
The snapshot offsets pass on release 1.4's node, since ``core_clk`` does not
stop there in the one core cycle that exposes the fault.

``make ring-figures``, the ring reset with ``core_clk`` stopped between a
request and its answer:

.. code-block:: text

   release 1.4:  CHECK status_take: 4181 takes, 10 within a ring_clk period of a change of the copy
                 (ERROR STATUS copy taken 0.65 ns after it changed, ...)
   repaired:     CHECK status_take: 3293 takes, 0 within a ring_clk period of a change of the copy

and the figures of the repaired node:

.. code-block:: text

   FIGURE status_copy_ns 28.1 to 57.1
   FIGURE core_reset 1.0 ns: seen within 20.0 ns of the fall, end seen within 39.0 ns of the rise (40.0 of the fall)
   FIGURE core_reset 200.0 ns: seen within 20.0 ns of the fall, end seen within 26.0 ns of the rise (226.0 of the fall)
   FIGURE ring_reset 0.6 ns: STATUS served again within 72.4 ns of the rise
   FIGURE ring_reset 200.0 ns: STATUS served again within 70.0 ns of the rise

The end of a long core reset is seen 2 ns later than in release 1.4 (24 ns).
With one more cycle at each synchronizer on the path, which zero-delay
simulation never shows, that is 37 ns, within the specification's four
cycles, and a ring reset's 72.4 ns is 10.2 cycles, within its eleven.

The kit-update ECO first stopped on the new layout: its repair had moved a
clock buffer of the time search's tree one row up, where it took that row's
orientation, and the script put it back in its frozen place but not its
orientation (DPL-0004, DPL-0033). It now restores both (commit ``9c37753``).

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``acq``, 1.4 (R7)
     - ``acq``, H2
     - ``acq_eco``, 1.4 (R7)
     - ``acq_eco``, H2
   * - synthesized cells (sign-off count)
     - 75,569
     - 75,702
     - 
     - 
   * - placed cells
     - 87,486
     - 87,936
     - 90,309
     - 92,316
   * - setup at SS, func / shift
     - +53.9 ps / +4.66 ns
     - +63.7 ps / +4.65 ns
     - +21.3 ps / +4.66 ns
     - +22.9 ps / +4.64 ns
   * - hold
     - +13.2 ps
     - +14.9 ps
     - +17.4 ps
     - +19.5 ps
   * - power on the workload at TT
     - 48.47 mW
     - 48.50 mW
     - 48.58 mW
     - 48.67 mW
   * - static drop VDD / VSS
     - 0.54 / 0.50%
     - 0.50 / 0.63%
     - 0.56 / 0.52%
     - 0.52 / 0.65%
   * - routed utilization
     - 55.24%
     - 55.29%
     - 55.84%
     - 56.26%
   * - global-route edges over the derated capacity
     - 10
     - 0
     - 
     - 

Every group passed at both levels but ``design`` (14 bench runs) and, at
``acq_eco``, ``record``, whose crossing exceptions now cover 836 endpoints
where release 1.4 recorded 816 (the ring reset's synchronizers and the new
flops of the transfer). ``crossings`` passed with 14 of 14 entries. The
record of ``acq`` was renewed in this run, and that of ``acq_eco`` with the
groups that give its figures, on the same build.

The mutant draw caught 28 of 30 and 19 of 20 in control logic at each level.
Survivor 27 is the time search's gate enable without its reset term, which
only power-up states can show: the new flops moved release 1.4's seeds 7 and
96. In the command's mutant bench of this RTL, 51 of seeds 1 to 600 catch it
in ``test=power_up`` and 28 in ``test=cold_start``, 30 and 15 of them as a
wrong time search packet, for example:

.. code-block:: text

   [185810.250 ns] ERROR beat 7: tlast 1 tdata 7ff008ca10005043, expected tlast 1 tdata 7ff004e210005042

Seed 13 is the first that does so in each run. With it the 39 mutants of the
draw that ``test=power_up`` caught are still caught by it, mutant 109, which
``test=cold_start`` caught, is still caught there, and the unmutated design
passes both runs. Survivors 15 and 107 are release 1.4's.

Not checked here
----------------

- The full sign-off of both levels with the twelve-run bench and seed 13, and
  the own checks, are the release run.
- The order of the acknowledge before ``core_down_q``'s fall, and before the
  ring reset's echo, rests on the 1.0 ns bound of each crossing path against
  the two core cycles between them. No simulation shows it, and the sign-off
  command's ``crossings`` check judges structure only.
