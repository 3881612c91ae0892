Verification plan
=================

The engine is verified at its ports against a bit-exact reference model. The
model (``model/``) computes every result packet from the interface
specification, and writes the test cases that the top-level testbench
(``tb/``) reads. The testbench drives the ports only, and never reaches inside
the design.

Test cases
----------

Each case is a folder ``tests/cases/NAME/`` written by the model's case
generator. All files are plain ``$readmemh`` files, one value a line, with no
comments or address marks.

.. list-table::
   :header-rows: 1

   * - file
     - lines
     - contents
   * - ``samples.hex``
     - 20,460
     - one hex digit a line: the ``sample_data`` value of each sample, in order
   * - ``desc.hex``
     - 64
     - seven hex digits a line: descriptor RAM words 0 to 63
   * - ``config.hex``
     - 6
     - eight hex digits a line: the values of ``PLAN``, ``BIN_STEP``,
       ``TS_TIME``, ``TS_OFFSET``, ``TS_GRID`` and ``TS_LIMIT``, in that order
   * - ``expected.hex``
     - beats + 1
     - seventeen hex digits a line: ``{3'b000, tlast, tdata[63:0]}`` of each
       result beat of the snapshot, in order, with the sequence number field
       of every header set to 0001. The last line is the end mark
       ``20000000000000000``
   * - ``map.hex``
     - beats + 1
     - as ``expected.hex``, for a map readout that follows the snapshot (the
       sequence number field is 0001 here too)

The model writes the undefined words of ``map.hex`` (passes at or above
``ceil(NSAT * BINS / 8)``, and lanes whose satellite is ``NSAT`` or above) as
0, and the testbench compares only the header and ``tlast`` of those beats.
The testbench replaces the sequence number field (bits 31:16 of each header)
with the number that it expects before it compares. Samples are drawn from
synthetic satellite signals: C/A code of a chosen PRN, code phase and code
Doppler, a carrier of a chosen Doppler, white Gaussian noise, and 2-bit
quantization. The generator takes a seed, so every case rebuilds exactly.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - contents
   * - ``workload``
     - 16 satellites by 8 bins at ``TAPS`` taps, with a mix of strong, weak and
       absent signals, one slot invalid, and a time search of 64 by 32
       candidates
   * - ``passes``
     - 16 satellites by 1 bin (two passes of eight generators), a different PRN
       and code phase in every lane, code rate offsets above and below nominal
       (one large enough for a double step in a cycle), map readout
   * - ``bins``
     - 5 satellites by 4 bins (three passes, the last one partly used), a
       strong signal in the middle of a bin beside weak ones, 2 bins and
       ``MAG_SHIFT`` at its saturating end in a second configuration
   * - ``small``
     - 2 satellites by 8 bins, used by the reset, ring and back-pressure runs

Runs
----

The testbench may have at most twelve runs, named by their plusargs, all under
40 seconds together in Verilator. It has twelve: the early readout test, the
reset sweep and the ``STATUS`` reset test run after the core reset test in
``test=core_reset``, and the ring timing, ring reset and ring-in-core-reset
tests after the ring cut test in ``test=ring_cut``. Every run has a watchdog and ends with
``BENCH PASS`` or ``BENCH FAIL``. Except for ``workload``, runs use a fast
``fe_clk`` so that the 20,460-sample capture takes little time.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``test=workload``
     - capture at the real ``fe_clk`` period, then the ``workload`` snapshot
       with ``res_tready`` high; every beat against the model; prints
       ``FIGURE snapshot_cycles N``, from the last ``ring_clk`` edge of the
       snapshot command frame to the last accepted beat, in ``core_clk`` cycles
   * - ``test=passes``
     - the ``passes`` case and its map readout, bit for bit, then the same
       snapshot again with ``res_tready`` low for 30,000 cycles from its first
       header beat (the snapshot stays busy, the header holds), then at random
   * - ``test=bins``
     - the ``bins`` case
   * - ``test=backpressure``
     - ``small`` with ``res_tready`` toggling every cycle, then at random: no
       beat lost or repeated, data stable while stalled. A last snapshot has
       ``res_tready`` low for 30,000 cycles from its first header beat, as in
       ``test=passes``
   * - ``test=fe_reset``
     - ``fe_rst_n`` pulsed in the middle of a word during a capture:
       ``capture_error`` set, ``capture_valid`` low, every packet of the
       following snapshot flagged invalid; then a clean capture started in the
       first ring access after the reset ends, and ``small`` bit for bit
   * - ``test=core_reset``
     - core reset in mid-packet with ``res_tready`` low, then a whole,
       recognizable packet stream; ``core_rst_n`` held low with ``core_clk``
       stopped and ``res_tvalid`` low; descriptor writes in the last cycle of a
       core reset (refused), in the first cycle after it (accepted), and a
       second write while one is pending (refused)
   * - ``test=ring_reset``, in the run of ``test=ring_cut``
     - ``ring_rst_n`` asserted and released at each byte position of a frame:
       no frame decoded from a cut frame, ``ring_out_frame`` low from the
       second ``ring_clk`` edge of the reset, the first whole frame after the
       reset served
   * - ``test=capture_start``
     - valid random samples right up to each capture command (58 before the
       first, 47 between the captures, so a packer that ran outside captures
       would be part-filled), ``sample_valid`` low from the command frame until
       ``STATUS.capture_busy`` reads 1, then ``small`` and ``bins2`` bit for bit
   * - ``test=ring_cut``
     - a frame for node 0x22 cut by ``ring_rst_n``, asserted once byte 2 is
       taken and released before byte 3, 4 or 5 is, with the start of a
       ``PLAN`` write to this node in bytes 3 to 5 or 5 to 7: the tail leaves
       short with its own bytes, ``PLAN`` and ``ERROR`` stay 0, and the next two
       frames pass whole. The run then goes on with ``test=ring_timing``. In
       every run an eight-byte frame on ``ring_out`` must have entered
       ``ring_in`` whole two cycles before
   * - ``test=ring_timing``, in the run of ``test=ring_cut``
     - ``ring_rst_n`` asserted 5.5 ns after a rising ``ring_clk`` edge in the
       middle of a frame for another node and of a write to this node, released
       three cycles later: the cut write does nothing. In every run
       ``ring_out_frame`` and ``ring_out_data`` may change only within 1 ns
       after a rising ``ring_clk`` edge. The run then goes on with
       ``test=ring_reset`` and ``test=ring_in_core_reset``
   * - ``test=ring_in_core_reset``, in the run of ``test=ring_cut``
     - a ring reset inside a core reset, with ``core_rst_n`` rising 6, 17 or
       30 ring cycles after ``ring_rst_n``, at eight phases, and ``core_clk``
       stopped over the ring reset at every other point: a ``DESC_ADDR`` read
       whose byte 2 the node takes five ring cycles after the rise, less 0.2
       to 9.3 ns, must be served with the reset value, and ``STATUS`` then
       reads 0x00, the state after the reset (24 points)
   * - ``test=commands``
     - a snapshot command during a capture (rejected, the capture completes),
       bad command values, unknown registers, configuration writes while a
       command is pending, ``ID`` and ``ERROR`` clearing
   * - early readout, in the run of ``test=core_reset``
     - map readouts that must be rejected, with no beat on ``res_*`` and
       ``STATUS.command_rejected`` read back set: as the first command after
       the reset, after a capture alone, after a core reset in the middle of
       a readout and in the middle of pass 0, and as the first access served
       after a core reset, whose frame in the reset's last ring cycle the node
       refuses. Between them ``small`` and its readout bit for bit, and a
       snapshot without a valid capture, whose readout streams with the
       invalid flag
   * - reset sweep, in the run of ``test=core_reset``
     - core resets of 1, 2, 5, 12, 25 and 45 ns at offsets from the edge at
       which a write takes effect: from 5.5 ns before to 70 ns after a
       ``CONTROL`` snapshot command in 3.6 ns steps (128 resets), and from
       25.5 ns before to 67 ns after a ``DESC_CMD`` read and a write in 4.2 ns
       steps (138 resets each). Probe frames follow back to back, and the first
       that the node serves must be done: a capture command, which the core
       must take, or a descriptor read, which must return the word. Then
       ``STATUS`` exactly, no beat on ``res_*``, ``DESC_STATUS`` done or
       aborted within a bounded wait, and the word and ``DESC_DATA`` as that
       outcome says. After every reset the core must be idle
   * - ``test=power_up``, with ``+verilator+rand+reset+2 +verilator+seed+7``
     - every register and latch starts from a random value with the resets
       released. The ring, front-end and core resets are then applied alone,
       in that order, because the core acts on what the other two domains hand
       it. After each, the control outputs of the domains reset so far must
       not be unknown for 40 cycles, and no beat may appear before the first
       command. Then ``small`` bit for bit
   * - ``test=cold_start``, with ``+verilator+rand+reset+2 +verilator+seed+97``
     - every register and latch starts from a random value, and all three
       resets fall 0.1 ns later, before the first clock edge. Then ``small``
       and its map readout bit for bit, with no beat before the first
       command. With ``+scan_phase``, which only the gate check gives,
       ``scan_en`` is high for 40 cycles with the core idle and for 40 more
       in the first pass of a snapshot, which a core reset then ends

   * - ``test=status_reset``, in the run of ``test=core_reset``
     - core resets asserted and released while ``core_clk`` is stopped, with
       ``STATUS`` read in twelve back-to-back frames from the restart of
       ``core_clk``. Every read that the node serves must show 0x00, the
       state after the reset, and once one is served no later one may be
       refused. First in two snapshots of a valid capture (``STATUS``
       0x06), with ``core_clk`` restarted 0.3 and 48.2 ns into the reads. Then 60
       times with ``command_rejected`` set (0x40), with ``core_clk`` stopped
       at half-nanosecond steps over three ring cycles after a ring edge, so
       that it stops once in the core cycle between a ``STATUS`` request and
       its answer, and restarted 7.3 ns further into the reads each time
   * - ``test=idle_power_up``, with ``+verilator+rand+reset+2 +verilator+seed+7``
     - every register and latch starts from a random value with the resets
       released and ``core_clk`` idle. The ring, front-end and core resets
       are applied alone with ``core_clk`` still idle, which then starts
       5.4 ns into twelve back-to-back ``STATUS`` reads: every read served
       must show 0x00, and ``ID`` must read back

The power-up run is fixed to seed 7. It gives a power-up state from which a
reset that fails to open the time search's gate is seen at the ports, as a
wrong time search packet. Only a state in which the gate is closed (``run_q``
and ``done_q`` clear) while the candidate sweep (``issue_q``) is set shows
that fault.
Most seeds clear the time search before the core reset, because its reset
synchronizer powers up asserted in a cycle where the gate happens to be open,
or the search starts by itself while the core runs before its reset.
In the four-state simulator the run starts from unknown values and passes as
well. There the unknown enables give unknown edges that clear the flops, so
only the gate check below sees that fault in four states.

The cold start looks for the same fault from a power-up with every reset
asserted before the first edge, so that no unit runs before its reset. The
fault shows when the search powers up with ``run_q``, ``done_q``, the entry
write and the start all clear, and a control flop set, which about one seed
in twenty gives. Seed 97 gives it there, so the fault is caught by two runs
with different starts.

A seed is tied to the names and order of the registers, so any change of the
RTL can move it, and it must then be looked for again (*Runs*, R6, H2 and
H3). Of seeds 1 to 400 in the command's mutant bench of release 1.6's RTL, 42
fail with the fault in ``test=power_up`` and 17 in ``test=cold_start``, 20
and 7 of them with a wrong time search packet. The runs take the first of
each that does so, 7 and 97. With them every other mutant that H3's draws
caught in those two runs is still caught, and the unchanged design passes
both (*Runs*, H3). A
reset synchronizer that releases one edge early (M5's survivor 15) changes no
port in any run. Its lane is idle at that edge, and the one edge that its
flops miss loads none that is used before the lane next starts, so only the
gate check sees it.

The reset sweep fails on the RTL of release 1.3 at 34 command points, where the
core runs the command again after the reset, and at 26 write points, which
report an abort with the word written. Its read points cannot fail there,
because that RTL loaded ``DESC_DATA`` only on the acknowledge. They cover the
read path of the repaired node.

``STATUS`` crosses as one word, which the sign-off configuration declares as a
qualified crossing. The bit-by-bit synchronizers of release 1.3 fail that check
with eight unlisted crossings (run H1). ``make ring-figures`` runs the ring node
alone and prints the figures that *Interface specification*, Register map,
gives for the node's handshakes.

On the ring node of release 1.4, ``test=status_reset`` fails at two of the 60
stop points, where the node serves the copy made before the reset (0x40), and
``test=idle_power_up`` serves the power-up copy (0xb7 from seed 7); in the
four-state simulator that node stays unknown from this power-up. The
snapshot offsets pass there, since ``core_clk`` does not stop in the one core
cycle that exposes the fault (run H2). A ring reset while ``core_clk`` is
stopped between a request and its answer cannot be seen at the ports in a
zero-delay simulation, since a word taken in the core cycle that writes it
still arrives whole there. ``make ring-figures`` therefore stops ``core_clk``
80 times in that cycle, resets the ring and restarts ``core_clk`` at
half-nanosecond steps, and fails if the node takes the copy less than a
``ring_clk`` period after it last changed. Release 1.4's node fails it with
ten such takes, down to 0.65 ns after the change, and the repaired node
passes (run H2). The sign-off command's ``crossings`` check judges the
structure only, which is the same before and after the repair.

On the ring node of release 1.5, ``test=ring_in_core_reset`` fails at 9 of
its 24 points, those up to 2.8 ns short of five cycles, where the node still
refuses the read as busy, and ``make ring-figures`` sees the end of a core
reset over a ring reset up to 58 ns after the rise and fails its check, which
allows four ``ring_clk`` cycles. The repaired node sees it within 18 ns
(run H3).

Coverage of the design review
-----------------------------

The runs that cover each row of the design review are listed in the review
table (see *Design review*).

Checks of our own
-----------------

The sign-off command judges the testbench, equivalence, timing and layout. The
targets it does not measure have short checks of our own. ``make signoff`` runs
them on the final database of each level, and CI runs them and the floorplan
check on the placed one. The gate check runs on the RTL. The scan and reset
checks simulate the netlist with the Verilog cell models of the ASAP7
platform, with delays and timing checks off. The platform has models of its RVT cells only, so each LVT and SLVT cell
is written as a wrapper around its RVT model (``scripts/vt_cells.py``).

.. list-table::
   :header-rows: 1

   * - target
     - check
     - seen to fail on
   * - every chain shifts, 12 chains within 5%
     - ``make scan-check``: traces the chains in the netlist, then shifts a
       pattern and a walking one through each in the four-state simulator
     - a swapped and a cut chain, a flop taken out of a chain
       (``SCAN_FAULT=bypass``), and a spare flop named as used but left off
       the chains (release 1.2's base with the fix's spares named, run MF1)
   * - no control output unknown after reset
     - ``make reset-check``: each domain's reset from an unknown state, then
       1,613 samples of every control output
     - the final netlist before the scan outputs were gated, the placed and
       final netlists with those gates made buffers, and a synthesized netlist
       with ``scan_out[0]`` driven by a flop without reset
   * - outline, utilization, macros, keep-outs, lane regions, pin sides,
       routing layers and scan chains
     - ``make check-floorplan`` on the placed DEF
     - the floorplan DEF before placement, and a lane RAM turned from MY to
       R0
   * - the 46 clock gates of the lanes, generators, detection, time search
       and RAMs, each open exactly when its unit or RAM needs it (see
       *Interface specification*, Clock gates)
     - ``make gate-check``: runs ``test=passes``, ``test=power_up`` and
       ``test=cold_start`` with ``+scan_phase`` on the RTL in the four-state
       simulator with a checker bound into ``acq_top``.
       At every ``core_clk`` edge each gated clock must rise exactly when its
       condition held in the cycle before, or the core was in reset or in
       scan. A RAM's macro needs ``ce`` at its pins, and its output register a
       read (``ce`` high, ``we`` low) one cycle earlier and no reset.
       Detection's span is rebuilt from ``det_start``, the pass plan and the
       last beat of each satellite packet. A lane RAM's gates also need the
       lane's own condition, and an access while the lane is idle fails. The
       reset window is taken from ``core_rst_n``, and a gate is judged from
       the edge after the first whose condition lay in reset. That is one edge
       later for an output register, whose condition reaches one cycle further
       back into the power-up state. A gate never seen open while needed, or
       never seen closed while idle, fails the check too, and so does, in a
       run that raises ``scan_en``, a gate never opened by ``scan_en`` while
       its own condition was false
     - faults written into a copy of one RTL file (``GATE_FAULT``):

       - the test enable tied high at lane 5, generator 2 and the time search
         (``lane``, ``generator``, ``search``)
       - the descriptor RAM's macro gate always enabled (``macro``)
       - every 256x64 RAM's macro gate closed at writes (``write``)
       - every 256x64 RAM's output register gate opened by reset (``output``)
       - detection's gate always enabled (``detection``), or blind to
         ``det_start`` (``detection-start``)
       - the lanes' gate closed during a map readout (``readout``)
       - every lane RAM selected while its lane is idle (``idle-access``)
       - the test enable tied low at lane 3 (``scan-lane``), and left open at
         the descriptor RAM's output register (``scan-output``)

       and copies of the RTL (``GATE_RTL``) with the mutant survivors of run
       M3: lane 1's test enable stuck at 1, lane 6's reset synchronizer
       releasing one edge early, and the time search's gate enable without
       its reset term
   * - SLVT at most 35% of cells
     - ``make vt-check``
     - every RVT cell made SLVT, and a limit of 5%
   * - starting utilization 50%
     - ``make util-check``: the outline against the synthesized area
     - a target of 60% (``STARTING_UTILIZATION_PCT=60``)
   * - the ECO level holds no banned cell and keeps the macros and the spare
       cells
     - ``make eco-check``
     - the frozen database, a planted banned cell, a moved macro and a spare
       made RVT (``ECO_FAULT=spare``)
   * - spare cells tied, open and in the planned mix, and no logic cell more
       than 50 um from a spare flop (see *Plan*, Spare cells)
     - ``make spare-report``: reads the level's final database and writes the
       spare list
     - the first layout with spares, whose flops' clock pins were open, and
       faults planted in memory (``SPARE_FAULT``): an open spare input
       (``untied``), a free spare's output on a net (``connected``), a spare
       removed (``mix``) and the flops of lane 0's clusters moved 300 um east
       (``distance``); at release 1.3's fix level, a list of used spares that
       names a spare still on its ties and leaves used ones out, and a list
       that takes ``mouth1e``'s second flop, which leaves cells 52.7 um from a
       free flop (run MF1)
   * - release 1.3's fix level ``acq_meco`` uses only its listed spares, keeps
       its paths' slack and routes only on M1 to M4
     - These targets run at commit ``e6142f8`` and are not part of the
       current build. ``make meco`` stops unless the spares that the patch
       takes are those of ``MECO_SPARES``, and on a negative slack through the
       patch. ``make meco-report`` lists the spares used, nets rerouted and
       layers changed, from the base's DEF and the fix's
     - the Makefile's first list, which named an AO21 and left out three
       gates, and the base's constraints with a 700 ps ``core_clk``, on which
       three paths through the patch fail (run MF1). The layer rule rests on
       the sign-off's ``frozen`` check
