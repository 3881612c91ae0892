Mathura-ACQ acquisition engine: plan
=====================================

The engine takes a 10 ms snapshot of 2-bit I/Q samples from the RF front end,
then searches it for up to 16 satellites in up to eight 250 Hz Doppler bins
each, with ``TAPS`` half-chip code taps around each satellite's assisted code
phase. It reports the best and second peak of each satellite against a
noise-referenced threshold, runs a time search that ties the measured code
phases to the assisted predictions, and streams the results to the navigation
processor. The behaviour at the ports is specified in *Interface
specification*. This document is the specification of the implementation: its
units, pipeline, clocking, budgets and floorplan.

The design is one flat level, ``acq_top``, on ASAP7 at 1.0 GHz.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - clock
     - job
   * - ``acq_capture``
     - 1
     - fe_clk, core_clk
     - packs 16 samples a word, hands each word to core_clk, writes the five
       capture RAMs in order, and passes the broadcast's reads to them when idle
   * - ``acq_sample_bcast``
     - 1
     - core_clk
     - reads one capture word every 8 cycles and sends one sample pair a cycle,
       with valid and millisecond marks, east and west to the lanes
   * - ``acq_code_gen``
     - 8
     - core_clk, gated
     - G1/G2 registers and a 32-bit code NCO, two replica chips a cycle
   * - ``acq_replica_xbar``
     - 1
     - core_clk
     - any generator to any lane, pipelined like the samples
   * - ``acq_lane``
     - 8
     - core_clk, gated
     - carrier NCO and wipeoff, ``TAPS`` tap accumulators, dump, magnitude, lane
       RAM read-modify-write, peak finder
   * - ``acq_pass_seq``
     - 1
     - core_clk
     - command decoding, pass plan, descriptor prefetch and arbitration, one
       start count for reads and generators, bubbles, map readout, hand-off to
       detection and time search
   * - ``acq_detect``
     - 1
     - core_clk, gated
     - combines the lanes of each satellite, tests the threshold, writes the
       satellite packets and the time search table
   * - ``acq_time_search``
     - 1
     - core_clk, gated
     - time by offset grid, 16 residual units, one candidate a cycle
   * - ``acq_ring_node``
     - 1
     - ring_clk, core_clk
     - ring frames and registers, command, descriptor and ``STATUS``
       handshakes to core_clk, core reset handshake
   * - ``acq_results``
     - 1
     - core_clk
     - merges the packet sources, registered outputs with a skid buffer

Wrappers hold every macro, clock gate and synchronizer: ``acq_ram_256x64``,
``acq_ram_64x28``, ``acq_clock_gate``, ``acq_sync`` and ``acq_reset_sync``.

Wrappers
~~~~~~~~

- ``acq_ram_256x64`` and ``acq_ram_64x28`` hold the macro (``u_macro``) and a
  register on its output, each on a clock gate of its own (``u_macro_gate``,
  ``u_output_gate``). A read issued in cycle ``c`` (``ce`` high, ``we`` low)
  shows on ``rdata`` from cycle ``c+2`` until the next read's data replaces
  it. A write issued in cycle ``c`` is seen by a read issued in cycle ``c+1``.
- ``acq_clock_gate`` is the kit's ICG cell. Its test enable is ``scan_en``.
  Each user holds its gate open while its domain is in reset, except the RAM
  output registers, which hold no control state.
- ``acq_sync`` is a two-flop synchronizer without reset, one per bit.
- ``acq_reset_sync`` asserts its output at once through the flops' clear and
  releases it after two edges of its clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reset
     - units
   * - ``core_clk``
     - 1.0 ns
     - ``core_rst_n``
     - everything but the parts below
   * - ``fe_clk``
     - 61.094 ns
     - ``fe_rst_n``
     - sample packing of ``acq_capture``
   * - ``ring_clk``
     - 10.0 ns
     - ``ring_rst_n``
     - frame and register side of ``acq_ring_node``

Each reset goes through its own ``acq_reset_sync`` in the top. Control flops
use the synchronized reset synchronously. Datapath registers have no reset and
are cleared by the sequencer where it matters. Port-facing handshake outputs
(``res_tvalid``, and the request and acknowledge of each crossing) are ANDed
with the synchronized reset, so they drop at the assertion even with the clock
stopped. The descriptor acknowledge is the exception: it outlives a core reset
until the request falls, so that an access which the core has done is reported
done. The DMA's receiver is reset with the core, and a crossing's receiver is
a synchronizer, so neither sees the asynchronous edge as data.

``ring_out_frame`` is the exception. The next node samples it on ``ring_clk``
without a synchronizer while it keeps running, so a fall between clock edges
could leave that node's decoder in a wrong state. The frame bit therefore comes
straight from a register that has no reset. It copies the input stage, which is
reset, so the frame bit falls at the second ``ring_clk`` edge after the reset is
asserted, and the input stage has a whole cycle to settle first.

The capture's run level reaches ``fe_clk`` through a synchronizer. The packing
register's counters are held clear while it is low, so the first valid sample
after it rises is sample 0 of the snapshot. Samples that the front end sends
before that are dropped.

Each domain's reset state reaches the other two through ``acq_sync``:

- The fe reset state reaches the core (``acq_capture``), which aborts a capture.
- The core reset state reaches the fe side (capture stops) and the ring side,
  where the node refuses busy accesses while it sees the core in reset.
- Every core reset also reaches the ring side through a four-phase handshake of
  its own. The reset sets a flag in the core domain, which raises
  ``core_down_q`` once the ring side's echo of the last one has fallen.
  ``core_down_q`` falls when the echo has risen, the core is out of reset, no
  descriptor answer is outstanding and either the core answered a ``STATUS``
  request at least two edges before or it has seen a ring reset since its
  reset began, so the ring side sees every reset, however short. From the cycle in which it sees the core in reset until it sees
  ``core_down_q`` fall, the ring side holds ``core_reset_q`` and stays busy,
  also where it sees the reset released before it sees ``core_down_q``.
- The core side takes a request only after it has seen it low once
  ``core_down_q`` has fallen, and the ring side closes its open handshakes when
  it sees ``core_down_q`` fall: it drops a command and aborts a descriptor access that
  has not been answered. A request that the ring side starts while it sees
  ``core_down_q`` high is held until then. Both sides therefore agree on the
  outcome of every request. The capture word's core side takes a request only
  after it has seen it low since its reset, in the same way.
- The ``STATUS`` transfer restarts cleanly after a reset of either side. The
  core answers a request only from the third ``core_clk`` edge after its reset
  ends, when the status byte shows the reset, so the answer that lets
  ``core_down_q`` fall carries the state after the reset. The acknowledge
  leaves two edges before ``core_down_q`` falls, more than the 1.0 ns bound on
  each crossing path, so the ring side takes the copy no later than it sees
  the fall. A read in the cycle that takes a copy returns that copy.
- Where the core has seen ``ring_down_q`` (below) at an edge since its reset
  began, ``ring_since_q`` lets ``core_down_q`` fall without that answer: the
  ring side had no valid copy when the synchronizer took ``ring_down_q``, and
  takes one again only as the answer to a request made after ``ring_down_q``
  falls, which the core gives only once it sees the fall. The end of the core
  reset is then seen as soon as without a ring reset, and ``STATUS`` is
  refused until that answer.
- A ring reset raises ``ring_down_q``, which the core sees through a
  synchronizer. While it sees it, the core holds the ``STATUS`` acknowledge
  low and answers nothing, and two edges later it raises an echo. The ring
  side starts the transfer again once the echo is seen, with its request low,
  and takes the first answer after the reset only as the answer to a request
  made after it. ``STATUS`` is refused until then. An echo still high from the
  last ring reset merges the two, as for the core reset.
- For the command and descriptor handshakes the ring reset needs no crossing:
  the ring side's request lines drop with its reset, and the core side then
  ends its half of the handshake.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - data
     - scheme
   * - fe_clk
     - core_clk
     - 64-bit capture word
     - holding register, four-phase request and acknowledge
   * - core_clk
     - fe_clk
     - capture running, core in reset
     - synchronizers
   * - ring_clk
     - core_clk
     - command code and configuration (130 bits)
     - held by the ring node, four-phase request and acknowledge
   * - ring_clk
     - core_clk
     - descriptor access (address, write data, direction)
     - held by the ring node, four-phase request and acknowledge
   * - core_clk
     - ring_clk
     - descriptor read data
     - held by the core side until the request drops
   * - core_clk
     - ring_clk
     - ``STATUS`` byte
     - copied in one core cycle when the ring side's request toggle is seen,
       taken by the ring side on the acknowledge toggle
   * - core_clk
     - ring_clk
     - core in reset (level), core reset seen (``core_down_q``)
     - synchronizers, and a four-phase echo for ``core_down_q``
   * - ring_clk
     - core_clk
     - ring reset seen (``ring_down_q``)
     - synchronizer, and an echo that ends it

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of
1.0 ns, and the registers of each crossing are placed next to each other.

Pipeline
--------

The sequencer issues one sample pair a cycle (a step). Sample pair ``n``
issued in cycle ``c`` reaches every lane's input register in cycle ``c+5``,
together with the replica chips of samples ``2n`` and ``2n+1``:

.. list-table::
   :header-rows: 1

   * - cycle
     - samples
     - replica
   * - ``c``
     - step; capture RAM read issued when ``n % 8 == 0``
     - step; generators advance two samples
   * - ``c+1``
     - RAM macro output
     - generator output register
   * - ``c+2``
     - RAM output register (wrapper); pair selected by ``n % 8``
     - crossbar register
   * - ``c+3``
     - broadcast stage 1 (east and west copies)
     - broadcast stage 1
   * - ``c+4``
     - broadcast stage 2 (east and west copies)
     - broadcast stage 2
   * - ``c+5``
     - lane input register
     - lane input register

Each broadcast stage covers up to 240 um. The marks that go with a pair
(first pair of a pass, last pair of a millisecond, millisecond index, pass and
map) take the sample path.

Before the first step of a pass the sequencer loads the generators from their
shadow registers and runs ``TAPS/2`` fill cycles, in which the generators
advance and the lanes shift the chips into their windows but no sample flows.
The fill of one pass lies inside the last dump bubble of the pass before. The
lane window holds ``TAPS + 1`` chips. Generators and carrier NCOs advance only
with steps and fill cycles, so they hold through every bubble.

After the last pair of each millisecond the sequencer leaves a bubble of
``TAPS/2 + 4`` cycles. The lane shifts its accumulators out two taps a cycle
into two magnitude units and clears them behind. The lane RAM's
read-modify-write issues reads on even and writes on odd cycles, one word of
four taps every two cycles. During the tenth millisecond's write-back the peak
finder watches the write data, so no read-back is needed. It keeps the four
largest sums of the lane with their taps, largest first and the lower tap first
among equals, and merges the two taps of each cycle into that list.

Lane RAM map: address ``{map, pass[3:0], word[2:0]}``, where ``map`` is bit 0 of
the snapshot sequence number.

Pass sequencing
~~~~~~~~~~~~~~~

The sequencer takes a command only while the core is idle, and otherwise sets
``rejected_q`` (``STATUS.command_rejected``). The flop ``map_armed_q`` is set
in every cycle of a snapshot (``snap_busy_q``) and cleared by the core reset. A
map readout while it is clear (``readout_early``) is rejected in the same way,
because the lane RAMs then hold no map of a snapshot since the reset. The flop
is set one cycle after the snapshot is taken, while the core still rejects a
readout as busy, so the ports cannot tell the difference.

1. On a snapshot command the sequencer samples the configuration, increments the
   sequence number, and prefetches pass 0: the four words of every satellite of
   the pass into the generators' shadow registers (words 0 and 1) and the lane
   carrier frequencies (from words 1 and 2).
2. Each pass loads the generators and the lanes' frequencies, fills, and steps
   through 10,230 pairs with ten bubbles. During the pass it prefetches the
   next one.
3. When a lane's tenth millisecond has been written back, the lanes hold their
   summaries and the detection of that pass starts. Detection reads words 2 and
   3 of each of the pass's slots itself. The sequencer does not end a pass's
   pair stream before the detection of the pass before it has finished.
4. After the last pass's detection the time search runs, and its packet ends
   the snapshot.

The descriptor RAM is arbitrated with the sequencer's prefetch first, then
detection, then the ring.

Unit interfaces
---------------

All are active high unless the name ends in ``_n``. Vectors that carry one
field for each of eight lanes or generators are flat, lane 0 in the low bits.

Broadcast to the lanes (stage 2 outputs, one set west for lanes 0 to 3 and one
east for lanes 4 to 7):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``valid``
     - 1
     - a sample pair
   * - ``pair``
     - 8
     - two samples, the earlier in bits 3:0
   * - ``first``
     - 1
     - pair 0 of a pass: the lane restarts its carrier phase and takes its new
       frequency
   * - ``ms_end``
     - 1
     - last pair of a millisecond: the dump follows
   * - ``ms_index``
     - 4
     - millisecond of this pair, 0 to 9
   * - ``pass``
     - 4
     - pass number
   * - ``map``
     - 1
     - lane RAM map
   * - ``shift``
     - 1
     - the replica chips of this cycle enter the window (steps and fill)

From the crossbar each lane gets ``chips[1:0]``, the chip of the earlier sample
in bit 0 (1 means a replica value of −1).

The sequencer writes each generator's shadow (``shadow_we``, ``shadow_word``,
``shadow_data[27:0]``, words 0 and 1), then pulses ``load`` one cycle ahead of
the first fill cycle, and raises ``advance`` in every fill and step cycle. It
writes each lane's next carrier frequency (``freq_we``, ``freq[23:0]``) during
the pass before, and the lane takes it with ``first``.

Each lane holds its summary from the end of its tenth millisecond's write-back
until the next one: ``best[15:0]``, ``best_tap[4:0]``, ``left[15:0]``,
``right[15:0]`` and ``total[20:0]``, with a one-cycle ``sum_valid`` at the end.
Detection drives ``peak_tap[4:0]`` to every lane with the satellite's best tap
and then reads the satellite's lanes a second time. A lane's ``second[15:0]`` is
the first entry of its list whose tap lies more than one tap from ``peak_tap``.
A window of three taps holds at most three of the four entries, so that entry is
the largest sum of the lane outside the window. Each lane copies ``peak_tap`` on
the ungated clock.
``second`` is combinational from that copy and the list, so the path from the
copy in the farthest lane back to detection takes one cycle. The lane RAM has a
read port for the map readout (``ro_en``, ``ro_addr[7:0]``, ``ro_rdata[63:0]``
on the wrapper's timing), which is used only while no snapshot runs.

Packet sources (detection, time search and map readout) hand complete beats,
headers included, to ``acq_results`` on valid/ready interfaces (``valid``,
``data[63:0]``, ``last``, ``ready``). ``acq_results`` takes one packet at a
time, in the order the sources become valid, and never interleaves two
packets. The sequencer gives every source the sequence number and the invalid
flag of the snapshot.

Cycle budget
------------

A snapshot of 16 satellites by 8 bins, independent of ``TAPS`` but for the
bubbles (``TAPS = 32`` here):

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - command through the ring handshake
     - about 40
   * - prefetch of pass 0
     - about 20
   * - 10,230 pairs a pass
     - 10,230
   * - 10 bubbles of ``TAPS/2 + 4``
     - 200
   * - 16 passes
     - 166,880
   * - detection of the last pass
     - about 40
   * - time search, 64 by 32 candidates plus set-up
     - about 2,100
   * - last packet
     - about 10
   * - total
     - about 169,100 (94% of the 180,000 limit)

The workload run measures the figure (see *Verification plan*).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_capture_ram0`` to ``u_capture_ram4``
     - fakeram_256x64
     - 1,280 words of 16 samples; a snapshot uses 1,279
   * - ``u_lane0`` to ``u_lane7``, ``u_lane_ram``
     - fakeram_256x64
     - non-coherent sums, four taps a word, two maps
   * - ``u_desc_ram``
     - fakeram7_64x28
     - 16 descriptor slots of four words

All RAMs are single port on core_clk, and their outputs are registered in the
wrapper before any logic. Each RAM's clock is gated by its own accesses (see
*Power and clock gating*).

RTL freeze
----------

The RTL was first frozen once the first routed layout had gone through a whole
sign-off run (SO1), whose fixes all lay in the flow. A second review of the
plan (DR-14 to DR-19 in *Design review*) then found two faults in the RTL, the
second peak and the ring's frame output, and the freeze was renewed with their
fixes before any ECO. At freeze the design has 77,699 synthesized cells of
11,242 um2 and 14 macros of 9,217 um2, which give at 50% utilization and 6:1 a
die of 511.92 × 85.32 um (43,677 um2) around a core of 507.60 × 81.00 um. The
first freeze had 74,155 cells and a die of 505.44 × 84.24 um. Later changes to
the RTL go through an ECO.

For release 1.1 the freeze was lifted for the clock gates of *Power and clock
gating* and for a comment that the review found wrong (DR-26). It was renewed
with release run R2, the first whole sign-off run of the revision's layout, at
commit ``6908dcc``. The RTL last changed in commit ``2c6eeb0``. The gates took
the load-enable muxes of the RAM output registers away, so the design then had
75,765 synthesized cells of 11,082 um2, which filled the kept core to 49.37% at
the start. The outline stays as frozen for release 1.0, and one row less would
also hold the netlist at 50%.

For release 1.3 the freeze was lifted for the fix of DR-23 alone, which adds
``map_armed_q`` and its gates to the pass sequencer (*Metal-only fix*). The
same change, kept as a patch against release 1.2, was the RTL of that
release's fix level ``acq_meco``. The freeze was renewed with release run R5 at
the release commit ``e6142f8``.

For release 1.4 the freeze was lifted for the repair of the ring node's
crossings (*Clocks and resets*): the outcome of a handshake met by a short core
reset, and ``STATUS`` passed as one word. The capture word's core side gained
the same rule for a request left high across a core reset. The design then had
75,569 synthesized cells, and ``acq`` and ``acq_eco`` were laid out again in the
kept outline. The freeze was renewed with release run R7 at the release commit
``71dace5``.

For release 1.5 the freeze was lifted for the ``STATUS`` transfer across a
reset of either side (*Clocks and resets*). The design then had 75,702
synthesized cells, and ``acq`` and ``acq_eco`` were laid out again in the kept
outline (run H2). The freeze was renewed with release run R8 at the release
commit ``60535a2``.

For release 1.6 the freeze was lifted for the ring node's view of the end of a
core reset after a ring reset (``ring_since_q``, *Clocks and resets*). The
design now has 75,631 synthesized cells by the sign-off command's count, whose
11,085 um2 fill the kept core to 49.38% at the start, and ``acq`` and
``acq_eco`` are laid out again in the kept outline (run H3). The freeze is
renewed with release run R9 at the release commit ``8100f67``.

Cells and area
--------------

The plan's estimate was 19,000 + 1,152 × ``TAPS`` cells. The first synthesis
counted 85,491 cells at 32 taps, 79,935 at 28 and 74,210 at 24 (runs S1 and
S2), so ``TAPS`` is 24, the accepted value nearest the planned 50,000. The four
largest sums that each lane keeps for the second peak (DR-19) added about 470
cells a lane, 77,699 in all. The
lanes are 70% of the cells. The time search, detection and sequencer are each
two to three times their estimates, mostly in load-enable muxes, since the
kit's flops have no enable.

The outline follows from the synthesized area at 50% utilization:

- cells 11,242 um2 and macros 9,217 um2 (13 × 702.2 + 87.8)
- core area 2 × 20,459 = 40,918 um2, which at 6:1 and whole rows of 0.27 um
  gives a core of 507.60 × 81.00 um
- a ring of 2.16 um (eight rows) between core and die gives a die of
  511.92 × 85.32 um

Scan flops and placement repair take the utilization to 54.3% (run W2).

Power and clock gating
----------------------

The power check of release 1.0 (run R1) gave 68.64 mW on the workload at TT.
Of this, 40.0 mW is the RAMs' assumed power (3 mW for each 256x64 and 1 mW for
the 64x28, the figures that the specification gives for the IR-drop target
with every RAM active), which the sign-off command adds to each macro whatever
its activity. The other 28.64 mW is what the final netlist burns on the
workload's activity, the RAMs as their fakeram views give them. The RAMs are
thus counted twice, once as assumed and once by their views, and every RAM
figure below is an estimate, since the views are typical-only abstracts. Run
PW1 splits the 28.64 mW:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - RAM clock pins
     - 18.69
   * - RAM data pins and leakage
     - 1.81
   * - registers
     - 4.59
   * - clock tree and gates
     - 2.50
   * - combinational cells
     - 1.05

The fakeram views charge 1.345 pJ at each clock transition, whatever ``ce``
is. The five capture RAMs and the descriptor RAM were clocked at every edge,
2.69 mW each, for a ``ce`` duty of 0.31% and 0.01% over the workload. The
lane RAMs sit behind their lanes' gates, which are open 11.9% of the time,
and burn 0.32 mW each for a duty of 0.13%. The workload lasts 1.42 ms, of
which the snapshot takes 168,411 cycles, so every unit on the free clock that
only serves the snapshot is idle for most of it. Detection (0.48 mW,
401 flops) is the largest of these, and its flops barely toggle.

Release 1.1 therefore gates:

- each RAM's macro by its own ``ce``, so that its clock pin sees an edge only
  at an access, and in reset and scan shift as every gate does. This removes
  nearly all of the 18.69 mW, since no RAM is accessed in more than 0.31% of
  the cycles. The macro gates gate no flop, so holding them open in reset and
  shift is not needed for the reset or the chains; it keeps one rule for
  every gate;
- each RAM's output register by the cycle after a read. Its 64 (or 28)
  load-enable muxes go, and its flops are clocked only when they load;
- detection, from its start to the end of its last satellite.

The gain from the macros' clock pins rests on the fakeram view, which charges
the clock pin at every edge. The clock energy of a real RAM depends on its
enable, so that part of the gain is an estimate, and the true saving can be
smaller. The gain in the clock tree, the gates and the registers is the
netlist's own.

Not gated, and left for later: the pass sequencer (0.57 mW), the result merge
(0.17 mW), the sample broadcast (0.16 mW) and the ring node (0.13 mW on
``ring_clk``). The sequencer also arbitrates the descriptor RAM and takes
commands while no snapshot runs, so only parts of it could be gated. Banks of
eight or more flops with a shared load enable, other than the RAM output
registers, keep their muxes.

Each gate latches its enable while ``core_clk`` is low, so the enable must
settle before the rising edge at the gate's own clock pin, as a flop's data
must, with the cell's setup time. The enables are:

- for a RAM's macro, ``ce`` ORed with the inverted reset, so the gate sees
  ``ce`` through one more gate and earlier than the macro's own pin would;
- for a RAM's output register, ``read_q``, a flop beside the gate;
- for detection, its ``busy`` flop and the sequencer's ``det_start``.

The macro gate has no tree below it. The flow places it beside the macro's
clock pin, gives it the drive of five for the pin's 25 fF, and hangs its clock
pin one buffer above the nearest register leaf, so that the gate's delay takes
the place of the leaf buffer's. The output-register gates and detection's gate
get trees of their own, which the tree builder balances with the rest. On the
frozen level's final database with its extraction (``make gate-timing``,
commit ``4a80e57``) this gives:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - RAM clock pins after the registers' mean arrival
     - 11 to 25 ps
     - −1 to 17 ps
   * - RAM gate and its wire
     - 58 to 63 ps
     - 30 to 34 ps
   * - setup slack at the RAM gates' enables
     - +224 ps
     - 
   * - setup slack at the other gates' enables
     - +270 ps
     - 
   * - setup slack from the RAM output registers and from detection
     - +77 and +84 ps
     - 
   * - setup slack at the RAM inputs
     - +257 ps
     - 
   * - hold slack at the RAM inputs
     - +78 ps
     - +15 ps

Because the RAMs are clocked a little after the registers, paths into a RAM
gain setup and lose hold by that much, and the path from a macro to its
output register loses it. None of these paths is near critical. The figures
come without the ports' driving cells, which name the slow library.

Floorplan
---------

The block sits between the front end (north) and the processor (south), which
fix its height, so the lanes are laid side by side along the 512 um width.

- Centre column: the five capture RAMs and the descriptor RAM stand in one row
  along the north edge, in pairs back to back so that every pin edge faces a
  channel, next to the sample pins. The column is the RAMs' 98.2 um plus two
  inner channels of 20 um and two edge channels of 6 um, 150.2 um. Detection
  has a region of its own just below the RAM row, under the middle RAM pair,
  with as many rows as hold its cells at 50% (53.5 × 12.4 um in run G2), so
  that the lanes' summaries and the second-peak round trip run under the
  RAMs and not across them on M6. The sequencer, generators, crossbar, time
  search, ring node and results fill the rest of the column.
- Lanes: lanes 0 to 3 west and 4 to 7 east of the column, each in a slice of
  (507.60 − 150.2) / 8 = 44.7 um with a region guide for its cells. Each lane
  RAM stands on the south edge of its slice with its pins (west edge, M4)
  facing the lane's logic: MY in the west half and R0 in the east half, never
  rotated. The outermost RAMs are flush with the core edge, since rows under
  14 um beside a macro get no taps.
- The broadcast runs east and west above the lane RAMs, two register stages
  each way, so each stage covers at most about 240 um.
- Pins are placed by script from the interface tables: north at the centre
  for the samples, south at the centre for the result stream and scan, with
  ``core_clk`` at the middle of the south edge, the ring in on the west edge
  and out on the east edge.
- Power: M1 and M2 rails, M5 and M6 straps with M7 above, an M5 grid over each
  RAM's M4 pins, and an M8 and M9 mesh with the supply pins on M9. Signals stay
  on M1 to M7.

Kit-update ECO
--------------

The kit update bans the x1 drive of every LVT and SLVT flip-flop and scan flop
and every SLVT full-adder and majority cell, and raises wire capacitance by 15%
on M1 to M3 and 8% on M4 to M7. ``make kit`` writes the updated kit into
``build/kit`` from the installed one: Liberty of every corner and flavour with
the banned cells marked ``dont_use``, and the layer RC and extraction rules
with the capacitance raised. The frozen RTL, scripts and database stay as they
are.

``make eco`` runs one script on the frozen routed database:

- extraction with the updated rules, and timing at both corners
- each banned flop takes its RVT twin and each banned SLVT adder or majority
  cell its LVT twin, in place, since both have the same footprint and pins
- a flop that then starts or ends a failing path takes the LVT x2 drive,
  which is wider and is legalized next to its place
- timing repair of setup and hold with the updated kit
- legalization of only the new and resized cells, then the wires of every net
  on a changed cell are removed and routed again, and filler cells go back

The macros, pins, outline and clock trees are kept, and the sign-off
configuration of ``acq_eco`` holds the layout to them in its ``[frozen]``
table. ``make eco-check`` confirms that no banned cell is left and that the
macros stand where the frozen level has them.

Spare cells
-----------

The base layers carry spare cells, so that a fault found after tape-out can be
fixed by changing metal only. They serve no function until a fix connects them,
and that is their reason to be in the block. The fixes that we expect are
small: a few gates and a flop or two in the command, sequencer or result logic
(the first candidate is the map readout after a core reset, DR-23), and the
same anywhere else in the block. The spares stand in clusters of 25 cells on a
fixed grid.

Mix
~~~

Every cluster holds the same cells. All are LVT, the block's first Vt, and none
is a cell that the kit update bans, so the kit-update ECO leaves each spare as
it is.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - why
   * - scan flop
     - ``SDFHx2_ASAP7_75t_L``
     - 2
     - the block's own scan flop, so that a used one joins a chain like any
       other; x2 because the kit update bans the LVT x1
   * - inverter
     - ``INVx1``, ``INVx3``
     - 2, 1
     - polarity, the flop's inverted output, and a stronger drive for a
       longer net
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - 1, 1
     - fanout and hold delay
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - any small function, and a flop's synchronous reset
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1, 1
     - enables and reset terms without an inverter
   * - AND-OR
     - ``AO21x1``, ``AO22x1``, ``OA21x2``
     - 1 each
     - most of the netlist is AND-OR logic; ``AO22`` with an inverter is a
       2:1 select or a load enable
   * - inverting AND-OR
     - ``AOI21x1``, ``AOI22x1``, ``OAI21x1``, ``OAI22x1``
     - 1 each
     - the same with the output inverted
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
     - compares, counters and sequence numbers
   * - tie
     - ``TIELOx1``, ``TIEHIx1``
     - 2, 1
     - hold the cluster's inputs, and give a fix its constants

The scan flop has only an inverted output (QN), which is also its scan output.
A flop that must reset to 0 therefore takes ``NAND2(d, rst_n)`` on its D, from
the core's synchronized active-low reset, and QN is then ``d`` delayed, 0 in
reset. One that resets to 1 takes ``AND2(~d, rst_n)``. The block's control flops
are reset the same way, synchronously (see Clocks and resets). A load enable
takes an ``AOI22(en, x, ~en, q)``, with q from QN and one inverter for ``~en``. Two flops and twenty gates a cluster cover
the expected fixes in one cluster, and a larger one takes a neighbouring
cluster as well.

Count and grid
~~~~~~~~~~~~~~

There are 35 clusters, 875 cells in all (770 spares and 105 ties, 70 of them
flops), about 1% of the 88,000 placed cells. A cluster's cells take 10.9 um of
row (2.95 um²), which it fills in two rows of about 6.5 um with its flops in
the top row. All 35 take 103.1 um², 0.25% of the core. The grid follows the
floorplan, with these centres in the layout (core from x 2.16 to 509.76 um and
y 2.16 to 83.16 um):

- Each lane slice has three clusters in a column: two at a sixth and at half of
  the core's height (y 15.66 and 42.66 um), in the middle of the logic between
  the lane RAM's halo and the slice's inner edge, and one at five sixths of the
  height (y 69.66 um) over the middle of the slice. The two beside the RAM
  stand 15.0 um from its pin edge (11.5 um from their near side).
- The centre column has a row of four at a sixth of the height (x 199.62,
  237.18, 274.74 and 312.30 um), one under the descriptor RAM, and one at the
  mouth of each edge channel of the north RAM row. Each inner channel has two
  at its mouth, 5 um either side of its middle. The mouth clusters stand just
  below the RAMs' 2 um halo (top row from y 38.61 to 38.88 um), where the RAMs'
  bottom edges have no pins. Of the inner ones, ``mouth0e`` and ``mouth1w`` lie
  in detection's region, and ``mouth0w`` and ``mouth1e`` 5 um outside it.

No logic cell may be more than 50 um (Manhattan, centre to centre) from a
spare flop. The worst place is the top of an inner channel, 44.3 um above the
mouth's top row and at most 5 um across from a cluster, 49.3 um. No cluster
stands in a channel between RAMs, within a RAM's halo or at a RAM's pin edge,
because those rows carry the RAM pins' buffers and their routing.

Once a fix has used both flops of a cluster, some cells lie farther from a
free flop. With both flops of one cluster taken, the farthest cell lies 71.5 um
from a free flop for ``lane7c``, 67.4 um for ``lane0c``, 58.3 um for
``mouth0e``, 54.4 um for ``mouth1w`` and 52.7 um for ``mouth1e``. A fix may
therefore take a cluster's second flop only where the spare report's distance
to the nearest free flop stays within 50 um, and a fix of more than one flop
takes them from two clusters. The report gives that distance beside the grid's
own, which counts used flops too.

Ties and names
~~~~~~~~~~~~~~

Every input of a spare is on a tie net of its own cluster and every output is
open. The flops' clock, scan enable, scan input and D are held low, so they
never clock, stay off the clock tree and are on no scan chain. The ties share
the inputs as follows, at most 20 each:

- first ``TIELO``: the flops, inverters, buffers and ``NOR2`` cells (17)
- second ``TIELO``: ``OR2``, ``XOR2``, ``XNOR2`` and the inverting AND-OR cells (20)
- ``TIEHI``: ``NAND2``, ``AND2`` and the AND-OR cells (16)

The kit gives the tie outputs no capacitance or fanout limit. A fix that needs a
constant takes it from a tie that a used spare has freed, or from the first
``TIELO`` or the ``TIEHI``.

A spare is named ``spare_CLUSTER_KIND_N`` and a tie ``spare_CLUSTER_tie_NET``,
on the net ``spare_CLUSTER_NET`` (``low0``, ``low1``, ``high``). The clusters
are ``lane0a`` to ``lane7c``, ``centre0`` to ``centre3``, ``mouth_west``,
``mouth0w``, ``mouth0e``, ``mouth1w``, ``mouth1e``, ``mouth_east`` and
``descriptor``.

Flow
~~~~

The spares are placed by a script at the start of the resize step, after global
placement and the scan stitch, and before repair, detailed placement and the
clock tree, so that all of these work around them. Each cluster fills the free
sites (rows not held by taps or blockages) from its top row down, and its cells
are FIXED. Gates and ties are ``dont_touch``. The flops are not, because the
clock tree step is reported to stop on a ``dont_touch`` flop (ODB-0370) even
when the flop is off the tree. Repair leaves them as they are, since they are
on no timed path, and the spare report and ``make eco-check`` would see one that
it had changed.

Checks
~~~~~~

- ``make spare-report`` reads a level's final database and writes the spare
  list (cluster, instance, cell, location, free or used). It fails on a free
  spare whose input is not on one tie of its cluster or whose output is
  connected, on an open input of a used spare, on a cluster whose cells are not
  the mix above, and on a logic cell farther than 50 um from a spare flop or,
  once a fix has used spares, from a free one. The spares that a metal-only
  fix has used are named in ``SPARES_USED``, and a spare named there that is
  still on its ties fails too.
- The scan check lists the free spare flops as outside the chains, and fails on
  any other flop outside a chain, used spares included. It reads each chain's
  length and inversion from the netlist.
- The reset check watches the ports and the gate check runs on the RTL, so the
  spares, which drive nothing, do not change them.
- Timing: the 70 free flops' clock pins are on a tie, so timing reports them as
  unclocked. Their other inputs are constants and are no endpoints. Any other
  unclocked register is still a fault.
- Equivalence: the free spares drive nothing, and the final netlists are
  proved equal to the RTL and to the synthesized netlist with no entry for them
  (runs SP3 and R3).
- The kit-update ECO keeps every spare: ``make eco-check`` compares each
  spare's cell, place and orientation with the frozen level and counts them.

Using a spare
~~~~~~~~~~~~~

A metal-only fix is a step of its own on the kit-update level's routed
database, with its RTL change as a patch and its own sign-off configuration,
and the base layers of ``acq_eco`` stay as they are. It disconnects the chosen
spares' inputs from their tie net, connects them and their outputs to the fix's
nets, and routes only the changed nets. A used flop's clock pin joins a leaf
net of the same clock and clock gate as the register that the RTL patch adds,
and its scan enable ``scan_en``. Its scan input and output go into a chain next
to a flop of the same clock, so that no new change of clock arises inside the
chain, and the 12 chains of 1,345 or 1,346 flops stay within 5%. The flop
inverts like every other stage, and the scan check reads each chain's length
and inversion from the fixed netlist. The used spares are then named in
``SPARES_USED``. A fix level's equivalence pairs each used flop with the
patched RTL's register by function, its inverted polarity included, with no
map (run M1).

A spare reached over a long wire is slow. At SS with the kit update's wire
capacitance, an x1 gate driving 50 um of M2 or M3 and loading its driver with
as much costs about 100 ps more than the same gate in place, about 1 ps a
micron. A fix uses ``INVx3`` or ``BUFx4`` on legs over about 20 um, and must
check its paths' slack before it is chosen. Paths with less slack than the
detour, such as the tap accumulate loop (1.8 ps at placement), cannot take a
spare gate.

The sign-off configuration of a fix level keeps ``base_layers`` in its
``[frozen]`` table, which holds every cell, fill included, to its place in the
base, and names the layers whose shapes must not change. That is the check that
a fix changed metal only.

Metal-only fix
--------------

Release 1.3 fixed the map readout after a core reset (DR-23) twice: in the
RTL, from which ``acq`` and ``acq_eco`` were built again as the next full-mask
revision, and in metal only on the routed ``acq_eco`` of release 1.2, which is
the base that a product would have taped out. That second level is
``acq_meco``. It belongs to release 1.3 and is not part of the current build.
It is built and signed off at commit ``e6142f8`` (release run R5). At that
commit ``make signoff`` builds and signs it off with the other two levels, and
``make meco-base meco meco-report`` builds it alone. ``make meco-base``
rebuilds the base from the files of release 1.2's commit in
``build/meco-base`` and stops unless the base's final DEF and GDS have the
checksums of that release's record. ``make meco`` then changes the routed base
database with a scripted step (``flow/meco.tcl``), and the stock flow's last
steps write the fix level's final database, DEF, GDS and views.

RTL change
~~~~~~~~~~

The pass sequencer gets one register, ``map_armed_q``, cleared by the core
reset and set in every cycle in which ``snap_busy_q`` is high. A map readout is
decoded only while it is set. A readout to an idle core while it is clear is
refused, and ``rejected_q`` is set as for a busy core. The register follows
``snap_busy_q`` rather than the snapshot decode because ``snap_busy_q`` has a
net with no wire above M4 next to a spare cluster, while the decode's net runs
up to M7. A readout in the cycle between is refused as busy in both forms.

Patch
~~~~~

The base netlist decodes a readout in one ``AND4`` (``u_pass_seq._2110_``) of
valid-and-idle and the three code bits, whose output ``u_pass_seq._0721_``
runs 50 um, on M5 to M7, to its five loads. The patch gates its ``code[2]``
input instead of its output, so that net keeps its wires. The rejected flag's
next state is an ``AO33`` (``u_pass_seq._2850_``) whose ``A2`` input is the
busy term, which becomes busy or early readout. All spares come from cluster
``mouth1e`` (centre 288.7, 38.5 um), 20 um below the command decode and
36 um from the root of the core reset's buffer tree, which is the nearest cluster
to both.

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output, to
     - function
   * - ``sdfh_0`` (``SDFHx2``)
     - D ``map_armed_next_n``, CLK ``clknet_leaf_45_core_clk``, SE ``net762``,
       SI ``net11554``
     - QN ``map_armed``
     - ``map_armed_q``, stored inverted, so QN is the flag
   * - ``oai21_0``
     - ``map_armed``, ``_2796_`` (``snap_busy_q``), ``net5840`` (core reset,
       active low)
     - ``map_armed_next_n``, to the flop's D
     - NAND2(d, rst_n) of Spare cells, with d = armed or snapshot running
   * - ``and2_0``
     - ``_3033_`` (``code[2]``), ``map_armed``
     - ``readout_code2_armed``, to ``_2110_`` pin C
     - gates the decode
   * - ``xor2_0``
     - ``_3033_``, ``readout_code2_armed``
     - ``readout_code2_early``
     - ``code[2]`` and not armed
   * - ``nor2_0``
     - ``_3123_`` (``code[0]``), ``_2969_`` (``code[1]``)
     - ``readout_code_low``
     - both low code bits clear
   * - ``nand2_0``
     - ``readout_code_low``, ``readout_code2_early``
     - ``readout_early_n``
     - not an early readout code
   * - ``nand2_1``
     - ``u_pass_seq._0157_`` (valid and idle), ``readout_early_n``
     - ``reject_busy_or_early``, to ``_2850_`` pin A2
     - busy or early readout, under the ``AO33``'s own valid term

The patch cuts two connections of the base: ``_3033_`` from ``_2110_`` pin C,
and ``u_pass_seq._0156_`` (busy) from ``_2850_`` pin A2, which it leaves on its
other load. The spare gates need six of the cluster's 20 and no inverter, and
the cluster keeps its second flop. The freed tie outputs drop from 17, 20 and
16 loads to 11, 15 and 10.

- Clock: ``clknet_leaf_45_core_clk``, a leaf of the free ``core_clk`` tree that
  also clocks ``snap_busy_q`` and other pass sequencer control registers, with
  the same uncertainty and no clock gate, as for the RTL register.
- Reset: the core's synchronized reset from the root of its buffer tree
  (``net5840``), the only net of that tree near the cluster with no wire above
  M4, 36 um away.
- Scan: the flop goes into chain 6 just ahead of ``u_pass_seq.thresh_k_q[4]``,
  a register of the same leaf and scan enable. Its scan input comes from
  ``u_detect.read_back_q`` on detection's gate of ``core_clk``, so the chain
  gains no change of clock. Chain 6 grows from 1,345 to 1,346 flops and turns
  from inverting to not inverting. The 12 chains then hold 1,345 or 1,346
  flops. The test patterns of release 1.2 do not fit the fix level and must be
  generated again for it.
- Distance: after the fix the farthest logic cell lies 48.5 um from a spare flop
  and 48.6 um from a free one, since ``mouth1e`` keeps its second flop. That
  flop must stay free, since taking it would leave a cell 52.7 um from a free
  flop.

Layers
~~~~~~

Every net that the patch touches lies on M4 or below in the base: the code bits,
valid-and-idle, busy, ``snap_busy_q``, the reset root, the clock leaf, the scan
enable, the chain net and the ties. The step routes them again on M2 to M4, through a
hook of the router that gives these nets that range, since the router
otherwise takes M5 to M7 for these 30 um legs. M5 to M9 and their vias
therefore keep every shape, and the sign-off's ``frozen`` check holds them to
the base. The fix therefore
changes the masks of M1 to M4 and V1 to V3, seven of the 17 metal and via
masks: M1 and V1 for the pins of the spares and of the cells whose pins change,
M2 and M3 for the legs, and M4 because the clock leaf, the scan enable and
``snap_busy_q`` already use it. Three neighbouring nets were moved by the
router on M1 to M4 to make room. Going below M4 would need a clock leaf, scan
enable and snapshot net near a cluster without M4, which the base does not
have.

Timing
~~~~~~

The patch puts about 55 um of wire on the paths through it, down to the
cluster and back, about 55 ps at 1 ps per micron. The paths start at the ring
node's command registers and the pass sequencer's state, and end at pass
sequencer registers, with hundreds of picoseconds to spare, so none of them
comes near the block's worst path. The step times every net that the patch
made or extended, with the updated kit at SS for setup and FF for hold, and
stops on a negative slack. The worst through each leg (``make meco`` at
commit ``e6142f8``, run MF1):

.. list-table::
   :header-rows: 1

   * - leg
     - routed wire
     - setup
     - hold
   * - ``code[2]`` to the cluster and back to the decode (``_3033_``,
       ``readout_code2_armed``)
     - 28.6 + 28.7 um
     - +488.5 ps
     - +63.8 ps
   * - valid-and-idle to the cluster and back to the ``AO33``
       (``_0157_``, ``reject_busy_or_early``)
     - 30.1 + 27.7 um
     - +205.3 ps
     - +76.5 ps
   * - ``code[0]``, ``code[1]`` to the cluster (``_3123_``, ``_2969_``)
     - 31.8, 28.9 um
     - +375.0 ps
     - +66.2 ps
   * - ``snap_busy_q`` to the flag's D (``_2796_``)
     - 25.9 um
     - +205.3 ps
     - +70.7 ps
   * - core reset to the flag's D (``net5840``)
     - 38.9 um
     - +656.9 ps
     - +52.5 ps
   * - flag to the decode, the flag's D and the chain (``map_armed``)
     - 7.4 um
     - +534.7 ps
     - +22.7 ps
   * - chain into the flag (``net11554``)
     - 2.0 um
     - +775.0 ps
     - +33.1 ps

The setup figures of the two busy terms (+205.3 ps) are those of the paths
through ``snap_busy_q`` and the OR of the busy flags, which the patch does not
lengthen. Hold is lowest on the flag's own scan path to ``thresh_k_q[4]``
(+22.7 ps at FF), between two flops on the same clock leaf, and no hold buffer
was needed. The block's worst setup and hold slack stay at the base's figures,
since no path of the base runs through the patch.

Timing budget
-------------

``core_clk`` has 1,000 ps, less 30 ps of setup uncertainty and 5% derates, so
about 920 ps for clock to output, logic and setup on a register path at SS.

- The tap accumulate is a one-cycle loop: a 4:1 select of the pair sums, a
  15-bit add and the dump select. At placement it has 1.8 ps to spare (P3).
- RAM outputs are registered in the wrapper before any logic. The fakeram view
  gives 218 ps clock to output, 240 ps with the 10% derate for a typical-only
  view, and 50 ps setup and hold at every input pin; those figures are
  estimates.
- South: the result outputs come straight from registers, and the 450 ps output
  delay leaves about 500 ps. ``res_tready`` (500 ps input delay) drives the
  output and skid load enables in the same cycle; only a registered ready goes
  on to the packet logic.
- North: 24 ns of input delay in the 61.094 ns ``fe_clk`` period. Ring: 5.0 ns
  in and 5.5 ns out of 10 ns.
- Every crossing and asynchronous reset input has a 1.0 ns maximum delay with
  its hold check removed.
