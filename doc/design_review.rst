Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. Each finding below comes with
the case that fails, and the plan was fixed before the RTL was written. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Generators and reads that start on one count leave the previous pass's
       chips in each lane's window, so tap ``k`` takes ``k`` wrong products in
       the first millisecond and a pass depends on the satellite before it
     - serious
     - Each generator is loaded with the state for sample ``-TAPS`` and runs
       ``TAPS/2`` fill cycles before the first read, inside the previous
       pass's last bubble. Generators and carrier NCOs advance only with
       samples and fill cycles
     - bench ``test=passes`` (a different PRN and code phase in every lane of
       two consecutive passes, bit for bit against the model)
   * - DR-2
     - Two replica chips a cycle would step the code twice a cycle against one
       chip of signal; a generator that steps at most once drops a chip when
       the code rate is above nominal
     - minor
     - Two replica samples a cycle from a 32-bit NCO of about half a chip a
       sample, so G1 and G2 step 0, 1 or 2 times a cycle; window of
       ``TAPS + 1`` samples
     - bench ``test=passes`` (code rates above and below nominal, with double
       steps), against the model
   * - DR-3
     - A noise mean that left out only the overall best cell and its
       neighbours took a strong signal's Doppler sidelobes in the other bins,
       and read 58% high at a signal 20 times the noise
     - minor
     - Each lane's own best and its two neighbours are left out, and the sum
       is divided by ``BINS * (TAPS - 3)``
     - bench ``test=bins`` (a strong signal in the middle of a bin), against
       the model
   * - DR-4
     - A synchronous reset does not reach flops behind a clock gate that its
       reset closed, nor any flop with the clock stopped, and ``res_tvalid``
       can show 1 to the DMA during a core reset
     - serious
     - Reset synchronizers assert at once through their clear, gates are held
       open during their domain's reset, and port-facing handshake outputs
       are ANDed with the synchronized reset
     - bench ``test=core_reset`` (``core_rst_n`` low with ``core_clk``
       stopped) and ``test=power_up`` (each reset from a random power-up
       state, one in which the time search's gate is closed with its sweep
       set); ``make gate-check`` (every gate open through its domain's
       reset, but the RAM output registers, which hold no control state);
       gate-level runs from random starts and all ones in sign-off
   * - DR-5
     - An fe reset in the middle of a word drops about eight samples that the
       core cannot see, so every code phase jumps at 5 ms and the results
       stream as valid
     - serious
     - The fe reset state reaches the core, the capture aborts with a sticky
       error, and the snapshot's packets carry the invalid flag
     - bench ``test=fe_reset``
   * - DR-6
     - The ring node takes descriptor writes and a start while the core is in
       reset, and either drops them or overwrites a pending request
     - serious
     - The core reset state reaches the ring domain. The node refuses
       descriptor, command and core-status accesses while the core is in
       reset or an access is pending, and flags each refusal
     - bench ``test=core_reset`` (writes in the last cycle of a core reset,
       in the first cycle after it, and while one is pending)
   * - DR-7
     - A core reset in mid-packet with ``res_tready`` low drops ``res_tvalid``
       without ``res_tlast``, and the DMA appends the next packet to the cut
       one
     - serious
     - Every packet starts with a header of type, beat count and sequence
       number. The integration notes require the DMA's stream receiver to be
       reset with ``core_rst_n``
     - bench ``test=core_reset`` (reset in mid-packet, then a whole stream)
   * - DR-8
     - A ring reset that starts or ends inside a frame makes data bytes read as
       a header, here or at the next node
     - serious
     - The frame bit is a level over a fixed eight-byte frame. The node acts
       on whole frames only, waits for the frame bit low after its reset, and
       holds ``ring_out_frame`` low in reset
     - bench ``test=ring_reset`` (reset asserted and released at every byte
       position)
   * - DR-9
     - In ``shift`` the 24 ns north budget against a 10 ns ``fe_clk`` gives
       −14 ns at the sample input flops, whose scan D pin keeps its setup
       check
     - serious
     - Functional port budgets are bound to ``func``. In ``shift`` the
       functional ports get tester budgets against the 100 MHz clocks
     - sign-off timing of ``shift`` at SS and FF with every port constrained
       (first full sign-off run)
   * - DR-10
     - A 112-bit descriptor slot cannot hold a 32-bit code phase and a 32-bit
       rate beside the other fields
     - minor
     - 107 bits are used: a 10-bit code phase fraction and a 16-bit rate
       offset
     - slot table in *Interface specification*; every bench run loads
       descriptors and is compared with the model
   * - DR-11
     - Output registers that take their load enable from a registered
       ``res_tready`` duplicate beats at full rate
     - minor
     - ``res_tready`` drives the output and skid enables in the same cycle,
       and those registers are placed near the pins
     - bench ``test=backpressure``; placed timing of the ``res_tready`` paths
   * - DR-12
     - 48 um lane slices need an outline of about 498 um, more than 50%
       utilization gives with realistic cell areas
     - minor
     - The centre column is sized from its RAM row (at least 120 um) and the
       lanes share the rest
     - the floorplan script derives the slices from the outline, and the
       floorplan check reads them back
   * - DR-13
     - Hold buffers on about 1,000 RAM input pins and the generators' own
       registers were missing from the cell estimate, which comes to about
       55,900 cells at 32 taps
     - minor
     - Estimate corrected to 19,000 + 8 × 144 × ``TAPS``. The first synthesis
       counts the cells and sets ``TAPS``
     - first synthesis run record (cells by unit, and ``TAPS`` chosen)

Second review
-------------

A second review of the plan, after the first routed layout, raised six more
cases. Each was turned into a directed bench run, a port check or a model test
and run on the design as it stood. Cases 1 to 4 held for the plan as written,
and the design already handled them, so only the specification's wording
changed. Cases 5 and 6 failed on the design and were fixed in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A generator loaded with the plain prediction for sample ``-TAPS`` puts
       the assisted phase on tap 0, so every tap lies later than predicted and
       a satellite two chips early is missed
     - serious
     - The descriptor holds the code state predicted for sample
       ``-TAPS/2``, which the generator takes as its state at sample
       ``-TAPS``. The prediction then lies on tap ``TAPS/2`` and the delay is
       the prediction plus 16 units a tap from there. The specification states
       the load rule so, and the case generator and RTL already followed it
     - model tests of signals 4 and 3 samples early and 5 late at every
       accepted ``TAPS``, with the measured delay; the case files plant
       signals on both sides of tap ``TAPS/2`` (workload slot 0 at tap 5)
   * - DR-15
     - A sample packer that runs freely in ``fe_clk`` puts up to 15 samples from
       before the capture command into word 0, which moves every satellite by
       up to 15 taps
     - serious
     - The capture's run level reaches ``fe_clk`` through a synchronizer and
       holds the packer clear while low, so sample 0 is the first valid sample
       from the third ``fe_clk`` edge after the command (the fourth at worst).
       Stated in the specification, section Samples
     - bench ``test=capture_start`` (valid samples up to each command at two
       packing phases, then both snapshots bit for bit); seen to fail on a
       packer that keeps its phase between captures
   * - DR-16
     - A ring reset shorter than a frame leaves the frame's tail forwarded with
       the frame bit high, and the next node could decode it as a command
     - minor
     - Every frame is exactly eight bytes and a node acts only on a whole frame,
       so a tail always arrives short and is dropped. No change
     - bench ``test=ring_cut`` (tails that spell a write to this node) and a
       check in every run that an eight-byte frame leaving the node entered it
       whole
   * - DR-17
     - With the DMA stalled longer than a pass, a second satellite's results
       arrive while the first one's packet still waits, and one of them is lost
     - serious
     - Detection hands each packet over on valid and ready and waits, and the
       sequencer holds the last pair of a pass until detection of the pass
       before has finished, so any stall stops the snapshot and loses nothing
     - bench ``test=passes`` (eight satellites a pass) and
       ``test=backpressure`` (one satellite a pass), each with a 30,000-cycle
       stall from the first header; seen to fail on a sequencer that does not
       wait
   * - DR-18
     - ``ring_out_frame`` was forced low by the synchronized ring reset, so a
       reset in mid-cycle dropped it between ``ring_clk`` edges into a
       neighbour that samples it without a synchronizer
     - serious
     - ``ring_out_frame`` comes from a register without reset that copies the
       reset input stage, so it falls at the second ``ring_clk`` edge of the
       reset and never between edges
     - bench ``test=ring_timing`` and a port check in every run that the ring
       outputs change only just after a rising ``ring_clk`` edge (failed on
       the design before the fix)
   * - DR-19
     - The second peak was the second-largest cell, which for a strong signal
       is the same peak one bin over, and a finder that drops the best's
       neighbours as it scans can report a wrong value
     - serious
     - The second peak is the largest sum in any bin more than one tap from
       the satellite's best tap. Each lane keeps its four largest sums with
       their taps. Detection sends the best tap back, and each lane returns the
       first of its four that lies outside the window, which is exactly its
       largest sum there
     - model tests of both cases; every bench run compares the field with the
       model (all failed before the fix)

Release 1.1 adds clock gates on every RAM, on every RAM's output register and
on detection (*Plan*, Power and clock gating). The plan and the specification
with these gates went to a reviewer who had no part in them, with the
requirements. The cases worked through were accesses in the first cycle after
a gate opens, the RAM wrapper's output register, scan shift and capture, every
reset alone and power-up, and the gates' enable timing at SS. Seven faults
came back, all in the documents. No case showed wrong function in the design,
and only a comment in the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - The detection gate's condition ends when detection finds no further
       satellite. With ``res_tready`` held low, a beat that is still waiting
       would see no edge, and the result merge would take it again and again
     - medium
     - Detection waits for the result merge to take the last beat of each
       satellite's packet before it looks for the next satellite, so its gate
       is open while any of its beats waits. The specification now says so
     - bench ``test=passes`` and ``test=backpressure`` (30,000-cycle stalls
       from the first header) on the gated RTL and netlists;
       ``make gate-check`` fails if detection's gate is closed while
       detection offers a beat
   * - DR-21
     - The plan's enable timing named the wrong paths. The macro's read path
       ends at its own gated output register, and the paths that lose time
       start at that register and at detection's gated flops. The macro
       gate's enable is checked at the gate's own clock pin, not 50 ps before
       the macro's edge, and hold into every macro grows by the gate's delay
     - medium
     - The plan gives the gates' delay and setup from the kit, the clock
       arrival of the RAMs against the registers after the tree, and the
       slack of the paths named
     - run R2, timing at SS and FF in both modes
   * - DR-22
     - The 68.64 mW of R1 holds the RAMs twice, the 40 mW that the sign-off
       command assumes for every active RAM and 20.5 mW from their views, and
       only part of the RAM figures was marked as an estimate
     - medium
     - The plan and the records say how the figure is made up and mark every
       RAM figure as an estimate. The goal of 55 mW is set on the command's
       figure, the 40 mW included
     - run PW1, run R2 (power)
   * - DR-23
     - A map readout as the first command after a core reset streams map 0
       with sequence number 0, whatever snapshot last wrote it, while the
       specification promised the map of the last snapshot started. This
       dates from release 1.0
     - medium
     - The core accepts a map readout only once a snapshot has started since
       the last core reset (``map_armed_q``), and otherwise rejects it like a
       command to a busy core. The specification gives the outcome after a
       reset alone, in mid-snapshot and mid-readout, in the first access after
       a reset, after a scan test, after a capture alone and after a snapshot
       without a valid capture
     - closed by bench ``test=core_reset``, whose second part checks every
       case and fails on the RTL of release 1.2 and on four faults of the new
       flop (run D1); model tests of each case; the same runs on the netlists
       of ``acq``, ``acq_eco`` and ``acq_meco`` (``gatesim``, run R5)
   * - DR-24
     - A RAM's macro gate gates no flop, so opening it in reset and in scan
       shift serves neither the reset nor the chains. In shift every macro is
       written from the chains, which the specification did not say
     - low
     - The macro gates keep the rule of every gate, open in reset and with
       ``scan_en``. The specification now says that a macro is clocked in
       reset and at every shift edge, and that RAM contents are undefined
       after a scan test, as they were before the gates
     - ``make gate-check`` (reset and ``scan_en`` conditions of the macro
       gates), ``make scan-check``
   * - DR-25
     - The output register's behaviour was not stated at power-up, for a read
       in the cycle in which the core reset is asserted, or for the clock of
       ``read_q``, and its condition could be read as one cycle after the read
     - low
     - The specification states each case and gives the condition as
       ``read_q`` high
     - ``make gate-check`` (output-register condition), bench
       ``test=core_reset`` and ``test=power_up``
   * - DR-26
     - Several statements disagreed with each other: detection listed as
       ungated, a lane's ``peak_tap`` copy said to need the free clock because
       the lane's gate may close during the last pass's detection, which it
       cannot, the reset window off by one edge for a release near an edge,
       and the workload's cycle count called the passes'
     - low
     - Each statement is corrected, and the lane's comment in the RTL too
     - none needed (text)

Release 1.2 puts spare cells into the base of both levels (*Plan*, Spare cells),
with the RTL unchanged. The plan's section went to two reviewers who had no part
in it, with the requirements. They worked through a fix of one flop and three
gates in the result merge, in lane 5 and in the time search, a fix whose flop
must be reset and in a chain, the kit update meeting a spare, scan shift and
capture with the spares present, a cluster beside a RAM or on a region
boundary, and the fanout of a tie cell. Every cell of the mix exists in the kit
and none is banned by the update, and the counts, tie fanouts and the 49.3 um
worst distance recomputed as stated. The faults below came back, one of them in
a check and the rest in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-27
     - The spare report measured the distance to a free spare flop. A fix that
       takes both flops of ``mouth1w`` leaves the top of inner channel 1 57 um
       from a free flop, and one that takes ``lane7a`` leaves the cells beside
       lane 7's RAM at 52 um, so the report would fail a fix that the plan
       allows
     - high
     - The 50 um rule applies to every spare flop, used or free, and the
       report gives the distance to the nearest free one beside it. The plan
       advises taking a fix's flops from two clusters
     - ``make spare-report`` (``SPARE_FAULT=distance``), run SP2
   * - DR-28
     - A used flop was to join "the nearest leaf" of its clock tree. In lane 5
       that may be the free clock or the RAM output register's gate, on which
       the flop loads while the lane's gate is closed, or only after RAM reads
     - medium
     - The flop joins a leaf of the same clock and clock gate as the register
       that the RTL patch adds
     - closed by run MF1: the used flop is on ``clknet_leaf_45_core_clk``, the
       free ``core_clk`` leaf of ``snap_busy_q``, and ``clocks`` and ``equiv``
       pass at ``acq_meco``
   * - DR-29
     - The scan check excused every spare flop by name, so a used flop left
       off its chain would pass. A used flop also lengthens its chain and
       inverts what follows it
     - medium
     - Only free spares (not in ``SPARES_USED``) are excused. Lengths and
       inversions come from the netlist under test
     - ``make scan-check`` with a spare named in ``SPARES_USED`` fails;
       ``SCAN_FAULT=bypass`` fails
   * - DR-30
     - "The chain that passes nearest" may be a ``ring_clk`` or ``fe_clk``
       run, and the mix has no lockup latch
     - medium
     - The used flop goes into a chain next to a flop of its own clock, so no
       new change of clock arises inside a chain
     - closed by run MF1: chain 6 takes the flop next to
       ``u_pass_seq.thresh_k_q[4]`` of the same leaf, and ``make scan-check``
       and ``crossings`` pass at ``acq_meco``
   * - DR-31
     - Equivalence with no entry holds for free spares only. A used flop has a
       spare's name and may hold the inverse of the patched RTL's register
     - medium
     - The free spares need no entry (runs SP3 and R3). The fix level's
       equivalence pairs the used flop with the RTL register by function, its
       inverted polarity included, with no map (DR-41)
     - closed: ``equiv`` in runs SP3 and R3, ``make equivalence`` in SP2, and
       ``equiv`` and ``rtl`` at ``acq_meco`` in run MF1
   * - DR-32
     - The 50 um grid had no timing basis. An x1 spare gate reached over
       50 um costs about 100 ps at SS with the update's wire capacitance, more
       than many paths have, and the tap accumulate loop has 1.8 ps
     - medium
     - The plan gives the cost, about 1 ps a micron, the stronger cells for
       legs over 20 um, and the rule that a fix checks its paths' slack first.
       Paths with less slack than the detour cannot take a spare gate
     - none needed (text); the fix level's ``slack``
   * - DR-33
     - The scan flop has only QN. An ``AND2`` of data and reset on D makes the
       output reset to 1 and invert, and a ``NOR2`` with the active-low reset
       holds the flop at one value
     - medium
     - The plan gives ``NAND2(d, rst_n)`` for a reset to 0 and
       ``AND2(~d, rst_n)`` for a reset to 1, and two inverters with an
       ``AO22`` for a load enable
     - none needed (text)
   * - DR-34
     - A metal-only fix had no place in the flow, and nothing would show that
       it changed metal only: ``make eco`` repairs and legalizes, and
       ``make eco-check`` compares only the spares
     - medium
     - The plan makes the fix a step of its own on the kit-update database,
       with its patch and sign-off configuration, and names the check that it
       needs (no cell but a used spare changed, only nets on used spares)
     - closed by run MF1: the fix level's ``[frozen]`` table keeps
       ``base_layers`` and ``placement`` and names M5 to M9 and their vias as
       unchanged, and the sign-off's ``frozen`` check passes
   * - DR-35
     - Only ``mouth0e`` and ``mouth1w`` lie in detection's region, whose sides
       fall on the middles of the inner channels
     - low
     - Corrected in the plan
     - none needed (text)
   * - DR-36
     - A cluster takes 10.9 um of row, which does not fit "two or three rows"
       of "about 6 um" at half width, the 13 um from the pin edge holds for the
       centre only, and the centre row and the descriptor cluster had no
       position
     - low
     - The plan gives two rows of about 6.5 um, each cluster's centre, the
       distances to the near side and the area (103.1 um², 0.25% of the core)
     - ``make spare-report`` list, run SP2
   * - DR-37
     - The 70 spare flops' clock pins on ties are unclocked in timing, which
       the plan did not say
     - low
     - The plan states it, and that any other unclocked register is a fault
     - ``constrained`` and ``structure`` in runs SP3 and R3
   * - DR-38
     - The reason for leaving the spare flops without ``dont_touch`` (the tree
       builder) does not apply to a flop off the tree
     - low
     - The reason is restated: the clock tree step is reported to stop on one
       wherever it stands. Repair has no timed path through them, and the spare
       report and ``make eco-check`` see any change
     - ``make spare-report`` (mix) and ``make eco-check`` in runs SP3 and R3
   * - DR-39
     - The requirements ask that every cell serve the function, and the plan
       gave no reason for 875 unused cells
     - low
     - The plan states that they are there for metal-only fixes
     - none needed (text)

Release 1.3 fixes DR-23 in the RTL and in metal only on release 1.2's
kit-update level (*Plan*, Metal-only fix). The metal-only level ``acq_meco``
and its make targets belong to that release and run at its commit
``e6142f8``, not in the current build. That section and Spare cells went to
one reviewer who had no part in them, with the requirements and eight cases: a
readout as the first command after a core reset, a core reset in mid-snapshot
and then a readout, a readout that meets a snapshot's end, a ``STATUS`` read
through the ring synchronizer while the flags change, scan shift then reset
then a readout, the used flop's chain position and shift timing at 100 MHz, the
cluster whose free-flop distance grows once its flop is used, and hold from the
new flop at FF with the kit update's wire capacitance. The reviewer traced every
net of the patch to its driver in the base netlist, wrote out the next-state
functions of ``map_armed_q``, ``rejected_q`` and the registers behind the
readout decode and found them equal to the RTL's, reset included, and timed the
patched database at SS and FF in both modes. No case showed a fault in the
function. The faults below were in how the fix was recorded and checked, and in
the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-40
     - The Makefile named an AO21 as used, which the patch leaves on its ties,
       and left out the NOR2 and both NAND2 that it uses, so the fix level's
       spare report would fail and the record would list the wrong cells
     - medium
     - At commit ``e6142f8`` the Makefile's list names the seven spares of
       the patch. The patch step stops unless its spares are those of the
       list, and the spare report fails on a spare named as used that is
       still on its ties with an open output
     - ``make spare-report`` with the earlier list fails (run MF1)
   * - DR-41
     - The plan promised a map that pairs the used flop with the RTL register
       and its polarity, and none existed, so nothing proved the patched
       netlist
     - medium
     - Equivalence at ``acq_meco`` proves the patched netlist against the
       synthesized base RTL with the fix's patch. It pairs the flop by
       function, inverted, with no map, and the plan says so
     - ``equiv`` and ``rtl`` at ``acq_meco`` (runs MF1 and R5); the bench
       on its netlist from all four starts (``gatesim``, run R5)
   * - DR-42
     - With both flops of one cluster used, cells lie up to 71.5 um from a
       free flop (``lane7c``), not the 52 and 56 um that the plan gave, and
       the report, which counts used flops, would pass such a fix
     - medium
     - The plan gives the figures of each cluster and allows a cluster's
       second flop only where every cell stays within 50 um of a free flop.
       Once spares are used, the report fails on a cell farther than that from
       a free flop. ``mouth1e``'s second flop must stay free (52.7 um)
     - ``make spare-report`` with both of ``mouth1e``'s flops named as used
       fails (run MF1)
   * - DR-43
     - The requirements keep an ECO's RTL change as a patch that make applies
       to a copy, but the fix level took the edited RTL of the respin
     - medium
     - The fix's RTL change is ``eco/map_readout.patch``. At commit
       ``e6142f8`` make applies it to a copy of the base's RTL and synthesizes
       that copy as the fix level's reference, and the respin's RTL is the
       same change made in ``rtl/``
     - ``make meco``, ``equiv`` at ``acq_meco`` (run MF1)
   * - DR-44
     - The patch step called a command that only the installed router has, so
       it would stop under another router, and such commands belong in the
       tool folder
     - low
     - The layer range of the touched nets is set by a hook in the tool
       folder, which the step sources
     - ``make meco``; the ``frozen`` check of the upper layers
   * - DR-45
     - The step's report of the paths through the patch printed slacks 10^12
       times too large and never failed
     - low
     - It prints picoseconds and stops on a negative slack
     - ``make meco`` (``build/flow/reports/meco.txt``)
   * - DR-46
     - The specification set the flag when a snapshot command is accepted,
       while the RTL sets it a cycle later, while the snapshot runs
     - low
     - The specification says that the flag is set while a snapshot runs, and
       why no port can tell the difference
     - none needed (text)
   * - DR-47
     - The plan put ``mouth1e`` 20 um below the core's reset synchronizer,
       which is 30 um above it and 36 um from its buffer root
     - low
     - Corrected
     - none needed (text)
   * - DR-48
     - A load enable with a QN-only flop needs ``~(en ? x : q)`` on D. An
       ``AO22`` with two inverters does not give it (DR-33's fix)
     - low
     - ``AOI22(en, x, ~en, q)`` with one inverter
     - none needed (text)
   * - DR-49
     - The patch step set the used flop ``dont_touch``, which the plan avoids
       because the clock tree step stops on such a flop
     - low
     - Only the used gates are held
     - ``make meco``
   * - DR-50
     - Chain 6 grows by one flop and stops inverting, so release 1.2's scan
       patterns do not fit the fix level, and nothing said so
     - low
     - The plan and the integration notes say that the patterns must be
       generated again for ``acq_meco``
     - none needed (text)
   * - DR-51
     - The patch script began with a summary of what it does
     - low
     - Removed
     - none needed (text)
