PW1: where the power of release 1.0 goes
========================================

PW1 splits the power that the sign-off command reported for the frozen level
in release run R1 (commit ``f5aa0e0``), 68.64 mW on the workload at TT, by
group and by unit. It reads R1's own reports: the power check's table of every
instance (``power/instances.tsv``), the activity that the workload gave each
pin (``activity/activity.tcl``) and the RAM views that the check read. The
command is::

    python3 scripts/power_breakdown.py build/signoff/acq

The script takes a RAM's clock-pin power as the view's energy per clock
transition (1.345 pJ for both RAM views) times the pin's transition rate, and
the rest of the RAM's power as that of its other pins and its leakage. Clock
buffers and inverters of the trees and the clock gates form the clock group.

By group
--------

.. code-block:: text

   Measured on the netlist: 28.64 mW, assumed RAM power: 40.00 mW, total: 68.64 mW

   Power by group (mW)
     macro clock pin                    18.692
     macro other pins and leakage        1.807
     clock                               2.501
     register                            4.590
     combinational                       1.050

The groups add up to the command's own figures: 2.50 mW of clock, 4.59 mW of
registers and 1.05 mW of combinational cells, and 60.50 mW of macros, which is
20.50 mW of the views' power and the 40.0 mW that the command assumes.

The RAMs
--------

.. code-block:: text

   RAMs: clock edges per core cycle, ce duty, clock-pin and other power (mW)
     u_capture_ram0.u_macro        1.000   0.0031    2.690    0.129
     u_capture_ram1.u_macro        1.000   0.0031    2.690    0.129
     u_capture_ram2.u_macro        1.000   0.0031    2.690    0.129
     u_capture_ram3.u_macro        1.000   0.0031    2.690    0.129
     u_capture_ram4.u_macro        1.000   0.0031    2.690    0.129
     u_desc_ram.u_macro            1.000   0.0001    2.690    0.129
     u_lane0.u_lane_ram.u_macro    0.119   0.0013    0.319    0.129

The lane RAMs 1 to 7 read as lane 0. The capture and descriptor RAMs are
clocked at every edge and accessed in 0.31% and 0.01% of the cycles. The lane
RAMs take their lane's gated clock, which is open in 11.9% of the cycles, and
are accessed in 0.13%. Of the 18.69 mW, 18.6 mW is clock edges at which the RAM
does nothing. Note that this rests on the fakeram view, which charges the clock
pin at every edge, whatever ``ce`` is.

By unit
-------

.. code-block:: text

   unit                                  mW   flops  flop mW  Q toggles a flop and cycle
   u_capture_ram0 to 4 (each)         2.897      65    0.078   0.0014
   u_desc_ram                         2.854      29    0.035   0.0000
   (tree, repair and scan buffers)    2.690      20    0.020   0.0000
   u_lane0 to 7 (each)                0.839    1367    0.288   0.0162
   u_pass_seq                         0.566     468    0.563   0.0015
   u_detect                           0.481     401    0.480   0.0000
   u_results                          0.171     141    0.171   0.0000
   u_sample_bcast                     0.157     123    0.151   0.0176
   u_ring_node                        0.127     395    0.127   0.0000
   u_capture                          0.102     242    0.102   0.0005
   u_replica_xbar                     0.067      48    0.063   0.0571
   u_gen0 to 7 (each)                 0.025     116    0.021   0.0150
   u_time_search                      0.012    2114    0.005   0.0001

The workload lasts 1.42 ms, of which the snapshot's passes take 168,411
cycles, so the units that serve only the passes idle for most of the window.
The gated units show it: the time search's 2,114 flops take 0.005 mW. Of the
units on the free clock, detection is the largest whose flops hardly toggle
(0.48 mW), then the pass sequencer (0.57 mW), which also serves commands and
the descriptor RAM between snapshots, the result merge (0.17 mW), the sample
broadcast (0.16 mW) and the ring node (0.13 mW, on ``ring_clk``).

Decision
--------

Largest first:

- gate each RAM's macro by its own accesses, which removes nearly all of
  18.69 mW, an estimate that rests on the view;
- gate each RAM's output register by the cycle after a read, which frees its
  load-enable muxes and stops the clock of 348 flops in the capture and
  descriptor RAM wrappers;
- gate detection from its start to its end.

The sequencer, the result merge, the broadcast and the ring node stay on the
free clock for this release. Together they take about 1.0 mW, and each also
serves requests outside the passes. *Plan*, Power and clock gating, gives the
design of the gates.

Not checked: the split of a RAM's power into clock pin and the rest is
computed from the view and the pin's activity, not read from the power
check, whose table gives a total for each instance.
