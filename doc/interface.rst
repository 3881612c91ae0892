Interface specification
=======================

The acquisition engine ``acq_top`` is controlled over the register ring, takes its
snapshot from the front end's sample port and streams its results to the
navigation processor. This document gives everything that can be seen at the
ports and registers. Numbers that the testbench and the reference model need are
given here once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - processing clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - reset of the core domain, active low
   * - ``fe_clk``
     - in
     - 1
     -
     - front-end clock, 16.368 MHz
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - reset of the front-end domain, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ring domain, active low
   * - ``sample_data``
     - in
     - 4
     - fe_clk
     - one complex sample (see `Samples`_)
   * - ``sample_valid``
     - in
     - 1
     - fe_clk
     - ``sample_data`` holds a sample in this cycle
   * - ``res_tdata``
     - out
     - 64
     - core_clk
     - result stream data
   * - ``res_tvalid``
     - out
     - 1
     - core_clk
     - result beat valid
   * - ``res_tlast``
     - out
     - 1
     - core_clk
     - last beat of a packet
   * - ``res_tready``
     - in
     - 1
     - core_clk
     - the processor's DMA takes the beat
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - ring byte from the west neighbour
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - frame level from the west neighbour
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - ring byte to the east neighbour
   * - ``ring_out_frame``
     - out
     - 1
     - ring_clk
     - frame level to the east neighbour
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - core_clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - core_clk
     - scan chain outputs, low until the chains are stitched

The parameter ``TAPS`` of ``acq_top`` sets the taps per lane. The accepted
values are 24, 28 and 32.

Samples
-------

A sample is taken at every rising edge of ``fe_clk`` where ``sample_valid`` is
high and a capture is running. The front end delivers 2.046 Msps, but the
capture takes a sample in any ``fe_clk`` cycle, for ``fe_clk`` periods down to
8 ns. The command reaches the front-end side through a two-flop synchronizer,
and the packing register there stays empty until it arrives. Sample 0 of the
snapshot is the first valid sample taken at or after the third ``fe_clk`` edge
after the core accepts the command (the fourth when the command arrives within
a flop's setup time of an edge), and the capture takes 20,460 valid samples from
there. Samples before it are dropped, however many the front end has sent, so a
front end that starts once ``STATUS.capture_busy`` reads 1 loses none.

After the last sample ``fe_clk`` must give four more rising edges, or five when
the end of the capture reaches the front-end side within a flop's setup time of
the second. ``capture_valid`` rises after the first of them and
``capture_busy`` falls after the last.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - ``sample_data[0]``
     - I magnitude
     - 0: 1, 1: 3
   * - ``sample_data[1]``
     - I sign
     - 1: negative
   * - ``sample_data[2]``
     - Q magnitude
     - 0: 1, 1: 3
   * - ``sample_data[3]``
     - Q sign
     - 1: negative

For example, 4'b0110 is I = −1 (magnitude 0, sign 1) and Q = +3 (magnitude 1,
sign 0).

A snapshot is 20,460 samples (10 ms). Sample ``n`` is stored in capture word
``n / 16``, bits ``4*(n % 16) + 3`` down to ``4*(n % 16)``. Word ``w`` lies in
capture RAM ``w / 256`` at address ``w % 256``. The snapshot fills words 0 to
1,278, and the last word holds 12 samples with its top 16 bits zero.

Register ring
-------------

Frame format
~~~~~~~~~~~~

The ring carries one byte a ``ring_clk`` cycle. ``ring_in_frame`` is high for
every byte of a frame and low between frames. A frame is exactly eight bytes,
and frames are separated by at least one cycle with the frame bit low.

.. list-table::
   :header-rows: 1

   * - byte
     - sent by the master
     - returned by this node, when addressed
   * - 0
     - node address
     - unchanged
   * - 1
     - command: bit 0 is 1 for a write, bits 7:1 are 0
     - unchanged
   * - 2
     - register address
     - unchanged
   * - 3 to 6
     - write data, least significant byte first
     - read: the register value (0 when refused); write: unchanged
   * - 7
     - 0
     - status: bit 0 done (the access was carried out: 0 when refused, for an
       unknown register and for a bad command value), bit 1 refused, bit 2
       unknown register

The node address of this engine is 0x21. Every byte and the frame bit pass from
``ring_in_*`` to ``ring_out_*`` with a latency of exactly two ``ring_clk``
cycles, whether the frame is addressed here or not. Bytes between frames are
passed on unchanged.

The node acts only on a whole frame. A write takes effect in the cycle after the
frame bit falls, and only if the frame was exactly eight bytes long. A frame of
any other length that carries this node's address does nothing and sets
``ERROR.bad_frame`` (and no other error bit). Its bytes 3 to 7 are undefined
at ``ring_out_data``, and the others pass unchanged. A frame that is addressed
elsewhere is not checked. After its own reset the node decodes nothing until it
has seen the frame bit low, so a frame cut by the reset is not decoded. Its
remaining bytes are still forwarded, and reach the next node short, which drops
them, because every frame is exactly eight bytes. A write to a read-only
register does nothing and reports done.

``ring_out_frame`` and ``ring_out_data`` come straight from registers on
``ring_clk``, because the next node samples them without a synchronizer. When
``ring_rst_n`` is asserted, ``ring_out_frame`` falls at the second rising
``ring_clk`` edge after it and never between edges. While ``ring_clk`` is
stopped the outputs hold.

The decision to refuse an access is taken when byte 2 arrives, and holds for the
rest of the frame. A refused read returns zero data. A refused write does
nothing. Both set bit 1 of the status byte and ``ERROR.refused``.

Register map
~~~~~~~~~~~~

All registers are 32 bits. "Busy" below means that the core is in reset, that a
command handshake is pending or that a descriptor access is pending.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - refused
     - contents
   * - 0x00
     - ``ID``
     - R
     - never
     - 0x4D41 in bits 31:16, 0x01 in bits 15:8, ``TAPS`` in bits 7:0
   * - 0x01
     - ``CONTROL``
     - W
     - when busy
     - bits 31:0: command, 1 capture, 2 snapshot, 4 map readout. Any other
       value, also one with a higher bit set, does nothing and sets
       ``ERROR.bad_command``. Reads return 0
   * - 0x02
     - ``STATUS``
     - R
     - when busy, and after a ring reset until the node has a new copy
     - core status, see below
   * - 0x03
     - ``ERROR``
     - R, write 1 to clear
     - never
     - bit 0 ``refused``, bit 1 ``bad_frame``, bit 2 ``bad_command``, bit 3
       ``desc_aborted``, bit 4 ``unknown``
   * - 0x04
     - ``PLAN``
     - RW
     - write, while a ``CONTROL`` handshake is pending
     - bits 3:0 satellites minus one (``NSAT`` 1 to 16), bits 5:4 log2 of bins
       per satellite (``BINS`` 1, 2, 4, 8), bits 11:8 ``MAG_SHIFT``, bits 23:16
       ``THRESH_K`` in eighths
   * - 0x05
     - ``BIN_STEP``
     - RW
     - as ``PLAN``
     - bits 15:0: Doppler bin spacing in carrier NCO units, unsigned
   * - 0x06
     - ``TS_TIME``
     - RW
     - as ``PLAN``
     - bits 15:0 ``T0`` (signed, ms), bits 27:16 ``DT`` (unsigned, ms)
   * - 0x07
     - ``TS_OFFSET``
     - RW
     - as ``PLAN``
     - bits 14:0 ``B0`` (delay units), bits 26:15 ``DB`` (unsigned, delay
       units)
   * - 0x08
     - ``TS_GRID``
     - RW
     - as ``PLAN``
     - bits 5:0 ``NT`` minus one (1 to 64), bits 10:6 ``NB`` minus one (1 to 32)
   * - 0x09
     - ``TS_LIMIT``
     - RW
     - as ``PLAN``
     - bits 11:0 ``TOL``, bits 23:12 ``CAP`` (delay units)
   * - 0x10
     - ``DESC_ADDR``
     - RW
     - when busy
     - bits 5:0: descriptor RAM address, slot times 4 plus word
   * - 0x11
     - ``DESC_DATA``
     - RW
     - when busy
     - bits 27:0: data for the next write; reads return the data of the last
       completed descriptor read
   * - 0x12
     - ``DESC_CMD``
     - W
     - when busy
     - bits 31:0: 1 write ``DESC_DATA`` to ``DESC_ADDR``, 2 read
       ``DESC_ADDR``. Any other value, also one with a higher bit set, does
       nothing and sets ``ERROR.bad_command``. Reads return 0
   * - 0x13
     - ``DESC_STATUS``
     - R
     - never
     - bit 0 pending, bit 1 last access done, bit 2 last access aborted. Done
       and aborted clear when an access starts. Done can be set up to four
       ``ring_clk`` cycles before pending clears

Unused bits read as 0 and are ignored on writes. A read or write of an address
that is not in the table returns 0, does nothing, and sets status bit 2 and
``ERROR.unknown``. Register fields without a reset value below reset to 0 with
the ring domain.

``STATUS`` holds the core's state. The core copies the whole byte in one
cycle and the node takes the copy over a request and acknowledge, so a read
shows a state that the core had, up to seven ``ring_clk`` cycles old. After a
core reset the core answers only from its third ``core_clk`` edge out of reset,
when the byte shows the reset, and the node has such a copy before it sees the
end of the reset, unless a ring reset since the reset began has left it none.
So every read that the node serves after it sees the end shows the core's
state after the reset, or a later one. After a ring reset the node takes a copy
only once the core has seen that reset, and only as the answer to a request
made after it. It refuses ``STATUS`` until then, up to eleven ``ring_clk``
cycles after ``ring_rst_n`` rises, or up to eight cycles after ``core_rst_n``
rises where the core was in reset then, and longer while ``core_clk`` is
stopped.

The node sees the assertion of a core reset up to three ``ring_clk`` cycles
after ``core_rst_n`` falls, and its end up to four cycles after ``core_rst_n``
rises. It refuses busy accesses in between. The core holds its reset state until
the node has seen it, so no reset is missed, however short. The end of a reset
shorter than two ``ring_clk`` cycles is seen up to six cycles after
``core_rst_n`` fell.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``capture_busy``
     - a capture is running
   * - 1
     - ``capture_valid``
     - the capture RAMs hold a whole snapshot, captured since the core's reset
       without an error
   * - 2
     - ``snapshot_busy``
     - a snapshot is being processed
   * - 3
     - ``snapshot_done``
     - the last snapshot command has finished, that is the result merge has
       taken its last beat (see `Commands`_). Cleared by the next snapshot
       command
   * - 4
     - ``readout_busy``
     - a map readout is running
   * - 5
     - ``capture_error``
     - sticky: a capture was cut by a front-end reset, or a word was lost.
       Cleared by the next capture command
   * - 6
     - ``command_rejected``
     - sticky: a command arrived while the core was busy, or a map readout
       arrived before any snapshot since the core reset (see `Commands`_).
       Cleared by the next accepted command
   * - 7
     - ``fe_in_reset``
     - the front-end domain is in reset

Commands
~~~~~~~~

A ``CONTROL`` write passes the command, with the configuration registers
``PLAN`` to ``TS_LIMIT``, to the core through a four-phase handshake. The core
samples the configuration once, when it takes the command, so a configuration
write takes effect at the next command. Configuration writes and commands are
refused until the handshake has ended, which at the rated clocks is six
``ring_clk`` cycles after the write takes effect.

A core reset drops a command that the core has not taken yet, so the core is
idle after every reset. A ``CONTROL`` write whose frame ends just as the node
sees the reset is either dropped in the same way, or held and passed to the core
once the node sees the reset end.

The core accepts a command only while it is idle (no capture, snapshot or
readout running). A command that arrives while the core is busy is dropped, and
``STATUS.command_rejected`` is set. So a snapshot command during a capture is
rejected, and the capture goes on.

The core is idle once the result merge has taken the last beat of a snapshot or
readout. Up to two beats can then still wait at ``res_*``, and the packets of a
command taken meanwhile follow them.

- Capture: the core clears ``capture_valid`` and ``capture_error`` and captures
  the next 20,460 samples.
- Snapshot: the core increments the sequence number, processes the captured
  snapshot and streams its results. It does not check ``capture_valid``: every
  packet of a snapshot that was started without a valid capture carries the
  invalid flag.
- Map readout: the core streams the lane RAM sums of the last snapshot started,
  one packet for each pass and lane, with that snapshot's sequence number and
  invalid flag in every header. Bit 0 of the sequence number selects the map.

A readout is accepted only when a snapshot command has been accepted since the
last core reset. Before that, the lane RAMs hold no map that the core can name,
because the reset clears the sequence number but keeps the RAMs, and a scan
test leaves them undefined. The core keeps a flag for this, which is set while
a snapshot runs and cleared by the core reset, and which no register shows. It
is set in the cycle after the snapshot command is accepted, when the core is
busy and rejects a readout anyway, so a readout sees the same outcome as if
the command had set it. A readout while the flag is clear is rejected like a command to
a busy core. Nothing is streamed and ``STATUS.command_rejected`` is set. The
ring access itself is done (status bit 0) and sets no ``ERROR`` bit.

.. list-table::
   :header-rows: 1

   * - before the readout command
     - outcome
   * - nothing since the core reset (the readout is the first command)
     - rejected
   * - a capture, with no snapshot since the core reset
     - rejected
   * - a core reset during a snapshot
     - rejected, until the next snapshot command
   * - a core reset during a readout
     - rejected, until the next snapshot command
   * - a core reset, with the ``CONTROL`` write in the first ring access after
       ``core_rst_n`` rises
     - refused by the ring node while it still sees the core in reset (status
       bit 1 and ``ERROR.refused``). Once the node sees the end of the reset,
       the write is done and the core rejects the readout
   * - a scan test, then the core reset that ends it
     - rejected. The chains can leave the flag in either state, and the reset
       clears it
   * - a snapshot started without a valid capture
     - accepted. The readout streams that snapshot's sums, with the invalid
       flag in every header
   * - a snapshot that has finished
     - accepted, with the snapshot's sequence number

Descriptor access
~~~~~~~~~~~~~~~~~

Descriptors lie in a 64-word RAM of 28 bits. A ``DESC_CMD`` write starts one
access, which is pending until the core has done it and the handshake has ended.
The core serves it in the first cycle in which the sequencer does not use the
RAM, so it can meet a snapshot's prefetch. A prefetch takes the descriptor
that the RAM holds when it reads, so a slot written during a snapshot is used
from the next pass that prefetches it. That order is free: firmware that needs a
known descriptor writes it while the core is idle.

A core reset ends every pending access one of two ways:

- An access that the core had done before its reset ends done, with its effect
  (the word in the RAM, or the word read into ``DESC_DATA``), also when the node
  sees the reset first.
- Any other access is aborted when the node sees the end of the reset. It ends
  without effect, and ``DESC_STATUS.aborted`` and ``ERROR.desc_aborted`` are
  set.

A ``DESC_CMD`` write whose frame ends just as the node sees the reset may
instead be held and served once the node sees the reset end.

Descriptor slot
---------------

Slot ``s`` (0 to 15) occupies RAM words ``4s`` to ``4s+3``. The 112 bits of the
slot are the four words side by side, word ``4s`` as bits 27:0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 9:0
     - G1 state
     - bit ``i`` is stage ``i + 1``
   * - 19:10
     - G2 state, already advanced for the PRN
     - bit ``i`` is stage ``i + 1``
   * - 29:20
     - code phase fraction
     - unsigned, units of 2^-10 chip
   * - 45:30
     - code rate offset
     - signed, code NCO units
   * - 69:46
     - carrier frequency
     - signed, carrier NCO units
   * - 84:70
     - predicted sub-millisecond delay ``p``
     - unsigned, delay units
   * - 91:85
     - predicted whole milliseconds ``W``
     - unsigned
   * - 105:92
     - delay rate ``d``
     - signed, 2^-12 delay units per ms
   * - 106
     - slot valid
     -
   * - 111:107
     - reserved, 0
     -

Units: a delay unit is 2^-15 of a millisecond (one code period). A carrier NCO
unit is 2.046 MHz / 2^24 (about 0.122 Hz). A code NCO unit is 2^-32 chip per
sample.

Firmware writes into the G1, G2 and fraction fields the code state that its
prediction gives for sample ``-TAPS/2``. The generator holds that state at sample
``-TAPS``, so its replica runs ``TAPS/2`` samples ahead of the prediction and a
signal that arrives as predicted peaks at tap ``TAPS/2``. Taps below ``TAPS/2``
hold signals that arrive up to ``TAPS/2`` samples (``TAPS/4`` chips) earlier than
predicted, and taps above it later ones.

Results
-------

Results leave as AXI4-Stream packets on ``res_*``. A beat passes in each cycle
where ``res_tvalid`` and ``res_tready`` are both high. ``res_tdata`` and
``res_tlast`` hold while ``res_tvalid`` is high and ``res_tready`` low.

Back-pressure loses nothing. While ``res_tready`` is low the packets wait, and
the snapshot stalls at the end of a pass until the satellite packets of the
pass before have been taken, so a long stall lengthens the snapshot but never
drops or reorders a result.

Every packet starts with a header beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - type: 0x01 satellite, 0x02 time search, 0x03 map
   * - 15:8
     - payload beats that follow the header
   * - 31:16
     - snapshot sequence number
   * - 32
     - invalid: the snapshot was not a whole, error-free capture
   * - 36:33
     - satellite slot (type 0x01) or pass (type 0x03), else 0
   * - 39:37
     - lane (type 0x03), else 0
   * - 63:40
     - 0

The sequence number counts snapshot commands since the core's reset, so the first
snapshot is 1. A packet that a core reset cut off can be recognized by its beat
count and dropped.

A snapshot streams one satellite packet for each satellite, in slot order from
slot 0 to ``NSAT - 1``, then one time search packet, whose last beat is the last
of the snapshot. In the payload beats of these two packets, bits that are not
listed below are 0.

Satellite packet (type 0x01, two payload beats):

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 1
     - 15:0
     - best sum
   * - 1
     - 31:16
     - second peak
   * - 1
     - 36:32
     - tap of the best sum
   * - 1
     - 39:37
     - bin of the best sum
   * - 1
     - 40
     - detected
   * - 1
     - 41
     - slot valid
   * - 2
     - 23:0
     - noise sum
   * - 2
     - 38:24
     - measured sub-millisecond delay
   * - 2
     - 46:39
     - measured whole milliseconds (8 bits, wraps)

Time search packet (type 0x02, one payload beat):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - winning time index ``i``
   * - 10:6
     - winning offset index ``j``
   * - 26:11
     - winning score
   * - 31:27
     - satellites within ``TOL`` at the winner
   * - 47:32
     - winning time ``T0 + i*DT`` (16 bits, wraps)
   * - 62:48
     - winning offset ``B0 + j*DB`` (15 bits, wraps)

Map packet (type 0x03, ``TAPS/4`` payload beats): for pass ``p`` (0 to 15) and
lane ``l`` (0 to 7), in pass-major order, the lane RAM words of that pass. Beat
``w + 1`` holds taps ``4w`` to ``4w+3``, tap ``4w+i`` in bits ``16i+15`` to
``16i``. All 128 packets are sent, also for passes and lanes that the last
snapshot did not use, whose words are then undefined.

Processing
----------

The processing follows the snapshot receivers of *Low-Power Galileo/GPS
Single-Shot Receiver Architecture for Mobile Terminals* (chapter 5) and the
correlator of *GPS Receiver Architectures and Measurements* (section III-D).
The C/A code generators follow *The Digital Design and Synthesis of Delay
Doppler Maps in GNSS Remote Sensing Receivers* (sections 1.2.5 and 3.2 to 3.5).

Pass plan
~~~~~~~~~

Satellite ``s`` (slot ``s``) is searched in ``BINS`` Doppler bins. Pairs
(satellite, bin) are taken satellite-major, eight to a pass, so pass ``p`` uses
lanes 0 to 7 for pairs ``8p`` to ``8p+7``: lane ``l`` has satellite
``(8p + l) / BINS`` and bin ``b = (8p + l) % BINS``. The snapshot has
``ceil(NSAT * BINS / 8)`` passes. Lanes whose satellite is ``NSAT`` or above are
run but their results are not used, and their lane RAM words are undefined.

Replica code
~~~~~~~~~~~~

The generator's state is two 10-stage shift registers and a 32-bit code phase.
At sample ``-TAPS`` they hold the slot's G1 and G2 states and a phase of the
fraction times 2^22. The chip of a sample is stage 10 of G1 XOR stage 10 of G2,
and the replica value is +1 for chip 0 and −1 for chip 1. From one sample to the
next the phase adds ``2^31 + rate_offset``, modulo 2^32, and on a carry both
registers step once. A step shifts each register from stage 1 towards stage 10
and loads stage 1 with the feedback:

- G1: stage 3 XOR stage 10
- G2: stages 2, 3, 6, 8, 9 and 10, XORed

Carrier wipeoff
~~~~~~~~~~~~~~~

Lane ``l`` runs a 24-bit phase accumulator, 0 at sample 0, which adds
``f = carrier + (b - BINS/2) * BIN_STEP`` (modulo 2^24, ``BINS/2`` is 0 for one
bin) from each sample to the next. The top three bits of the phase select
``(C, S)``:

.. list-table::
   :header-rows: 1

   * - phase
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - C
     - 2
     - 1
     - −1
     - −2
     - −2
     - −1
     - 1
     - 2
   * - S
     - 1
     - 2
     - 2
     - 1
     - −1
     - −2
     - −2
     - −1

The wiped sample is ``I*C + Q*S`` in phase and ``Q*C - I*S`` in quadrature.

Correlation and sums
~~~~~~~~~~~~~~~~~~~~

Tap ``k`` (0 to ``TAPS-1``) sums, over each millisecond ``ms`` (samples
``2046*ms`` to ``2046*ms + 2045``), the wiped samples times the replica value
of sample ``n - k``, in phase and quadrature, into 16-bit signed accumulators
``AI`` and ``AQ``. A signal delayed by ``k`` samples against the replica peaks
at tap ``k``. At the end of each millisecond:

- ``mag = max(|AI|, |AQ|) + (min(|AI|, |AQ|) >> 2) + (min(|AI|, |AQ|) >> 3)``
- ``m = mag >> MAG_SHIFT``
- the tap's sum becomes ``min(65535, sum + m)``, with the sum 0 before the
  first millisecond.

After the tenth millisecond each lane reports, over its taps in order from 0:

- best: the largest sum, at the lowest tap among equals
- left and right: the sums at the taps next to the best (0 beyond the ends)
- total: the sum over all taps

Detection
~~~~~~~~~

The lanes of satellite ``s`` are combined:

- best and its tap and bin: the largest lane best, at the lowest bin among
  equals
- second peak: the largest sum in any of the satellite's bins at a tap ``k``
  more than one tap from the best tap ``T`` (``|k - T| > 1``). A sum beside the
  best tap in another bin belongs to the same signal and is left out
- noise sum: over the satellite's lanes, ``total - best - left - right``

With ``N = BINS * (TAPS - 3)`` the satellite is detected when the slot is valid
and ``8 * best * N >= THRESH_K * noise_sum``, that is when the best exceeds
``THRESH_K / 8`` times the noise mean.

The measured delay of satellite ``s`` is ``q = p + 16 * (tap - TAPS/2)``, where
one tap is taken as 16 delay units (2046 taps a millisecond give 16.02; the
difference stays below 0.3 units across the taps). The sub-millisecond delay is
``q`` modulo 2^15, and the whole milliseconds are ``W`` plus ``floor(q / 2^15)``,
modulo 256.

Time search
~~~~~~~~~~~

The candidates are ``t_i = T0 + i*DT`` for ``i < NT`` and ``b_j = B0 + j*DB``
for ``j < NB``, taken with ``j`` fastest. For each detected satellite the
residual is

``r = 16 * (tap - TAPS/2) - floor(d * t_i / 4096) - b_j``,

taken modulo 2^15 as a signed 15-bit number, so that ``p`` cancels. The score of
a candidate is the sum over detected satellites of ``min(|r|, CAP)``. The winner
is the candidate with the lowest score, the first among equals. The count is the
number of detected satellites with ``|r| <= TOL`` at the winner. With no
satellite detected every score is 0 and the winner is ``i = 0, j = 0``.

``t_i`` and ``d * t_i`` are formed exactly, without wrapping, before the floor.

Resets
------

Each domain has its own reset. A reset asserts at once and is released on the
domain's own clock within three cycles. A reset of one domain alone leaves the
other two running.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``fe_rst_n``
     - The front-end side of the capture stops and drops the word it was
       packing. A capture that was running aborts: the core sets
       ``capture_error`` and leaves ``capture_valid`` low, and a snapshot of
       that capture is streamed with the invalid flag. Samples are ignored until
       the next capture command. A capture command while the front end is in
       reset ends at once with ``capture_error`` set.
   * - ``core_rst_n``
     - All processing, capture and streaming stop. ``res_tvalid`` is low from
       the assertion on, also while ``core_clk`` is stopped. The sequence
       number, ``capture_valid``, ``snapshot_done`` and the sticky bits clear,
       and a map readout
       is rejected until the next snapshot command. The ring node
       refuses busy accesses, drops a command that the core has not taken and
       aborts a descriptor access that the core has not done (see
       `Descriptor access`_). RAM contents are kept.
   * - ``ring_rst_n``
     - The ring node stops forwarding and decoding, ``ring_out_frame`` is low
       from the second ``ring_clk`` edge on,
       its registers return to their reset values and a pending command or
       descriptor access is dropped. ``STATUS`` is refused until the node has
       a new copy (see `Register map`_). A capture or snapshot that the core is
       running goes on. ``ring_out_data`` is undefined while the reset holds
       ``ring_out_frame`` low.

No port accepts a transfer while the logic behind it is in reset: samples are
ignored while the front end or the core is in reset, ``res_tvalid`` is low while
the core is in reset, and frames are neither forwarded nor decoded while the ring
node is in reset. The first access after a reset ends is served normally.

Clock gates
-----------

Most units that serve only the passes, and every RAM, run on a ``core_clk``
gate of their own, 46 gates in all: one in each of the eight lanes (``acq_lane``), the eight
code generators (``acq_code_gen``), detection (``acq_detect``) and the time
search (``acq_time_search``), and two in each of the 14 RAM wrappers
(``acq_ram_256x64``, ``acq_ram_64x28``), one for the macro and one for its
output register. The gate is the kit's integrated clock gate, whose enable is
latched while ``core_clk`` is low. The gated clock therefore either rises with
a rising ``core_clk`` edge and follows its high phase, or stays low for the
whole cycle. We call a gate open at an edge when its clock rises there. It is
open exactly when its condition in the table, or one of the conditions after
the table, held in the cycle that the edge ends, and closed at every other
edge.

.. list-table::
   :header-rows: 1

   * - gate
     - open at an edge when, in the cycle before it
   * - each lane
     - a snapshot or a map readout is running (``lane_en``)
   * - each generator
     - a snapshot is running (``gen_en``)
   * - detection
     - detection is started (``det_start``) or runs (``det_busy``), from the
       cycle of its start to the cycle in which it finds no further satellite
       of the pass. Detection hands over each satellite's packet, and waits
       for the result merge to take its last beat, before it looks for the
       next satellite, so no beat of detection is ever waiting while its gate
       is closed
   * - time search
     - detection writes a satellite's entry into the search table, or the
       search runs, from the cycle of its start to its done cycle, which
       follows the cycle in which the result merge takes its packet's last beat
   * - each RAM's macro
     - the RAM is accessed (``ce`` high, a read or a write)
   * - each RAM's output register
     - ``read_q`` is high, which it is in the cycle after a read of the RAM
       (``ce`` high and ``we`` low)

A lane RAM's two gates take the lane's gated clock, so they can open only
where the lane's gate opens. The lane accesses its RAM only while the lane
runs, so this takes no access away.

The following also hold a gate open:

- the unit's own synchronized core reset, for every gate but the RAMs' output
  registers. It is low from the assertion of ``core_rst_n`` to the second
  ``core_clk`` edge after its release, or the third where the release falls
  within a flop's setup or hold time of an edge. The synchronous reset then
  reaches the unit's control flops even when they held a state at power-up
  that had closed the gate. Each unit has a synchronizer of its own on
  ``core_rst_n``, and a lane's RAM takes the lane's;
- a RAM's output register holds no control state, so a reset gives it no
  edge. ``read_q`` has no reset and runs on the wrapper's own clock (the free
  ``core_clk``, or the lane's gated clock for a lane RAM). A read issued in the
  cycle in which ``core_rst_n`` is asserted is still carried out and shows on
  ``rdata``. From power-up, ``rdata`` is undefined until the first read;
- ``scan_en`` high, through the cell's test enable, so that the chains shift
  through the gated flops.

A snapshot runs from the edge that takes its command to the edge that ends the
time search's done cycle. This is the core's own ``snapshot_busy``, which
``STATUS`` shows (see `Register map`_). A map readout runs from the edge that
takes its command to the edge at which the result merge takes its last beat
(``readout_busy``). So in functional operation the lanes and generators are
closed while the core is idle or only capturing, the generators are closed
during a map readout, detection is closed outside its runs at the end of each
pass, and the time search is closed during the passes, apart from the single
cycle of each entry write, and whenever no snapshot runs. In functional
operation a RAM's macro sees a clock edge only at its accesses and in reset,
and its output register only at the edge that takes a read's data, so the
read timing of *Plan*, Wrappers, is kept: a read issued in cycle ``c`` shows on
``rdata`` from cycle ``c+2`` until the next read's data replaces it. In scan
shift every macro is clocked at every shift edge with ``ce``, ``we``, address
and data from the chains, as it was before the gates, so the RAM contents are
undefined after a scan test.
