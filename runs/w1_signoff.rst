W1: the whole sign-off of the routed layout L4
==============================================

W1 is ``signoff run signoff/acq.toml -j 8 --record`` on the layout L4 (TAPS 24,
the frozen RTL), both modes at SS, TT and FF, in 48 minutes. It wrote the
figures of ``runs/signoff.csv``. Its verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 98 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  size         2 of 2 items passed, 131 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  structure    7 of 7 items passed, 150 s
   PASS  bench        13 of 13 items passed, 509 s
   PASS  electrical   13 of 13 items passed, 553 s
   PASS  parasitics   3 of 3 items passed, 557 s
   PASS  slack        39 of 39 items passed, 582 s
   PASS  corners      11 of 11 items passed, 589 s
   PASS  crossings    11 of 11 items passed, 673 s
   PASS  lvs          7 of 7 items passed, 694 s
   PASS  macros       11 of 11 items passed, 788 s
   PASS  coverage     3 of 3 items passed, 793 s
   PASS  equiv        6 of 6 items passed, 1323 s
   PASS  exceptions   3 of 3 items passed, 1368 s
   PASS  constrained  19 of 19 items passed, 1369 s
   PASS  clocks       19 of 19 items passed, 1370 s
   PASS  sdc          24 of 24 items passed, 1371 s
   PASS  power        5 of 5 items passed, 1788 s
   PASS  rtl          6 of 6 items passed, 1996 s
   PASS  gatesim      16 of 16 items passed, 2240 s
   PASS  ir           2 of 2 items passed, 2316 s
   PASS  routing      6 of 6 items passed, 2414 s
   PASS  drc          3 of 3 items passed, 2674 s
   PASS  mutants      2 of 2 items passed, 2884 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some items of the report:

.. code-block:: text

   slack setup/func/SS 0.025047 ns (at least 0), u_lane6.freq_active[0]$_DFFE_PP_/QN to u_lane6.phase_pair[22]$_DFFE_PP_/D
   slack hold/func/SS 0.025396 ns (at least 0), u_lane6.u_mag_odd.larger[0]$_DFF_P_/QN to u_lane6.acc_i[1][13]$_DFF_P_/SI
   slack output_setup/func/SS 0.22934 ns (at least 0), u_results_rst.rst_n_q$_DFF_PN0_/QN to res_tvalid
   slack setup/func/TT 0.20771 ns (at least 0), res_tready to u_results.out_data_q[14]$_DFFE_PP_/D
   ir drop/VDD 2.1344 % (at most 3), 14.9 mV at u_desc_ram.u_macro (314.791, 79.2)
   ir drop/VSS 1.2791 % (at most 3), 8.95 mV at u_desc_ram.u_macro (314.791, 78.816)
   electrical slew/func/SS 0 pins over; worst u_detect._2667_/B1 0.2217 ns (at most 0.32)
   drc gds/wires 0 wires, vias or pins of the database are missing from the GDS
   figures: bench_snapshot_cycles=1.6841e+05 synth_cells=74155 die_area_um2=42578 core_area_um2=40050
            cell_area_um2=12741 wire_length_um=6.2493e+05 power_mw=68.328 period_ns=1
            setup_slack_ns=0.025047 hold_slack_ns=0.008301

.. list-table::
   :header-rows: 1

   * - figure
     - W1
   * - setup slack, func SS / TT / FF
     - +25.0 / +207.7 / +270.4 ps
   * - hold slack, func SS / TT / FF
     - +25.4 / +15.6 / +8.3 ps
   * - setup and hold slack, shift (worst)
     - +4,679 ps, +8.3 ps
   * - clock skew, latency at SS, clock slew at TT
     - 23.3 ps, 289 ps, 47.2 ps (limit 60)
   * - port registers from the mean clock arrival
     - 6.6 ps at most
   * - static IR drop VDD / VSS
     - 2.13% / 1.28% (limit 3%)
   * - power of the workload
     - 68.3 mW
   * - placed cells, cell area, utilization
     - 83,335, 12,741 um2, 55.2%
   * - wire length, router markers
     - 624,925 um, 0
   * - coverage, lines and branches
     - 99.3%, 98.9%
   * - mutants, all and control
     - 90%, 95%

The project's own checks (``make own-checks``) pass on L4: 12 chains of 1,313
or 1,314 flops shift a pattern and a walking one, the SLVT share is 6.34% of
83,335 cells, and the outline holds 49.97% of the synthesized area. The reset
check passes on the synthesized netlist, which it takes by default. On the
final netlist (``make reset-check RESET_SOURCE=final``) it fails: several scan
outputs are unknown after reset, because the stitched chains end on flops
without reset and drive ``scan_out`` directly. That miss stands in
``signoff/pending``. The sign-off figures rest on the fakeram views, which have
a typical view only, so the RAM timing and power in them are estimates.
