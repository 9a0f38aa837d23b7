Release 1.1 run
===============

This run built both levels from a clean checkout into an empty build
folder and gave SIGNOFF PASS at both, within one ``make signoff``. It is the
run of release 1.1, at commit a1cf85a. Nothing was pulled into the clone
or run again by hand during it.

What was run
------------

``make signoff THREADS=8`` on a clean clone of a1cf85a, started at 15:29.
The partition's ``signoff run --release`` was started on the same build
once its sign-off had passed, and the top's, with ``make handoff
THREADS=4``, once the top's GDS was written. Each had its own output folder,
and ``make signoff`` went on meanwhile with the top's sign-off and the own
checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff``, in all
     - 3 h 59 min (14,384 s)
   * - partition, synthesis to abstract
     - 22 min (detailed route 415 s, ECO 698 s)
   * - top, floorplan to GDS
     - 116 min (tree 1,642 s, shift hold 434 s, global route 247 s, detailed route 3,923 s, last ECO stage 77 s)
   * - partition sign-off
     - about 12 min
   * - top sign-off (beside the release runs and the hand-off)
     - 82 min
   * - own checks
     - about 15 min
   * - partition ``--release``
     - 11 min 21 s
   * - top ``--release`` (6 threads)
     - 46 min
   * - ``make handoff``
     - 19 min 27 s

Sign-off
--------

::

    SIGNOFF PASS brx_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS brx_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      (--release)
    SIGNOFF PASS brx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults               (--release)
    port_skew/shift/slow_1p08V_125C/scan_clk | 1.3414 ns (at most 1.5), u_ahb_slave.access_address[5]_reg/CLK at 2.172, mean 3.514; 0 of 7885 port registers over
    ir drop/VDD | 0.11858 % (at most 1.5), 1.42 mV at clkload28 (2295.32, 2142.81)

The top's last ECO stage swapped the fabric tree's three delay cells as in
the second closure run::

    fabric_clk leads the core_clk mean by 1.671 ns
    fabric_clk leads the core_clk mean by 1.422 ns after 3 swaps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Second closure run
     - This run
   * - partition setup / hold
     - +0.979 / +0.059 ns
     - +0.961 / +0.039 ns
     - +0.961 / +0.039 ns
   * - top setup / hold
     - -0.339 / +0.037 ns
     - +0.129 / +0.036 ns
     - +0.187 / +0.036 ns
   * - top port skew in shift, slow
     - 1.490 ns
     - 1.344 ns
     - 1.341 ns
   * - top cells placed, utilization
     - 77,952
     - 88,041, 84.7%
     - 88,045, 84.7%
   * - partition cells placed, utilization
     - 19,046, 55.4%
     - 19,452, 55.7%
     - 19,452, 55.7%
   * - power on the workload (top with partitions / partition)
     - 56.60 / 8.40 mW
     - 61.31 / 8.74 mW
     - 61.31 / 8.74 mW
   * - mutants caught (partition / top)
     - 28 / 26 of 30
     - 28 / 26 of 30
     - 28 / 26 of 30 (control 20 of 20)

The partition came out as in the second closure run, figure for figure.
The top's tree stage kept the same structure, and its routed setup slack
is 0.058 ns higher, at the window's slot valid bits
(``u_seq_window.check_group[2]`` to ``g_slots[1].valid_q[36]``).

Hand-off
--------

``make handoff`` on this build passed. Summary lines of its timing reports
(worst slack in ns, ``build/handoff/LEVEL/reports/timing_MODE_CORNER.txt``)::

    brx_lane func slow   core_clk setup 0.961  hold 0.113   lane_clk setup 10.069  hold 0.272
    brx_lane func fast   core_clk setup 5.121  hold 0.034   lane_clk setup 9.403   hold 0.083
    brx_lane shift slow  scan_clk setup 20.328 hold 0.113
    brx_lane shift fast  scan_clk setup 23.529 hold 0.034
    brx_top  func slow   core_clk setup 0.187  hold 0.194   fabric_clk 7.153 / 0.338
    brx_top  func fast   core_clk setup 3.849  hold 0.034   fabric_clk 9.090 / 0.103
    brx_top  shift slow  scan_clk setup 21.750 hold 0.194
    brx_top  shift fast  scan_clk setup 26.543 hold 0.034
    brx_lane Gray buses slow: PASS: 2 buses    fast: PASS: 2 buses
    brx_top  Gray buses slow: PASS: 8 buses    fast: PASS: 8 buses
    PASS: every macro and partition drawn as in its own GDS

Worst path of each clock group, ``func`` at the slow corner (setup) and at
the fast corner (hold)::

    brx_lane func_slow  core_clk, worst setup path         0.961  u_regs.addr_q[0]_reg -> u_pairs.reg_rdata[5]_reg
    brx_lane func_slow  lane_clk, worst setup path        10.069  lane_valid -> u_rx.valid_q_reg
    brx_lane func_slow  asynchronous, worst setup path     4.789  u_core_reset.stage2_reg -> u_pairs.g_pair[12].u_cells.value[14]_reg
    brx_lane func_slow  path delay, worst setup path       3.410  u_eb.u_wr_gray_sync.gray[6]_reg -> u_eb.u_wr_gray_sync.u_sync.stage1[6]_reg
    brx_lane func_fast  core_clk, worst hold path          0.034  u_parser.store_data[59]_reg -> u_bank1.u_macro
    brx_lane func_fast  lane_clk, worst hold path          0.083  u_rx.write_word[3]_reg -> u_eb.u_sram.u_macro
    brx_lane func_fast  asynchronous, worst hold path      0.317  u_core_reset.stage2_reg -> u_pairs.g_pair[11].u_hec_errors.value[8]_reg
    brx_top func_slow  core_clk, worst setup path         0.187  u_seq_window.check_group[2]_reg -> u_seq_window.g_slots[1].valid_q[36]_reg
    brx_top func_slow  fabric_clk, worst setup path       7.153  ahb_htrans[1] -> u_ahb_slave.state[3]_reg
    brx_top func_slow  lane0_clk, worst setup path       10.378  lane0_data[4] -> u_lane0
    brx_top func_slow  lane1_clk, worst setup path       10.029  u_lane1 -> scan_out[4]
    brx_top func_slow  lane2_clk, worst setup path        9.514  u_lane2 -> scan_out[8]
    brx_top func_slow  lane3_clk, worst setup path        9.599  u_lane3 -> scan_out[12]
    brx_top func_slow  asynchronous, worst setup path     2.597  u_core_reset.stage2_reg -> u_reg_file.bank[0].counter[42].counter_value[8]_reg
    brx_top func_slow  path delay, worst setup path       3.324  core_rst_n -> u_csr_bridge.u_core_reset_fabric.stage1_reg
    brx_top func_fast  core_clk, worst hold path          0.034  u_reg_file.access_group[3]_reg -> u_seq_window.g_group[6].ref_time_q[7]_reg
    brx_top func_fast  fabric_clk, worst hold path        0.103  ahb_hwdata[19] -> u_csr_bridge.held_wdata[19]_reg
    brx_top func_fast  lane0_clk, worst hold path         0.297  scan_in[0] -> u_lane0
    brx_top func_fast  lane1_clk, worst hold path         0.112  scan_in[4] -> u_lane1
    brx_top func_fast  lane2_clk, worst hold path         0.155  scan_in[8] -> u_lane2
    brx_top func_fast  lane3_clk, worst hold path         0.087  scan_in[12] -> u_lane3
    brx_top func_fast  asynchronous, worst hold path      0.257  fabric_rst_n -> u_ahb_slave.ahb_hrdata[6]_reg

Own checks
----------

::

    latency    pass
    xprop      pass
    scan-lane  pass
    scan-top   pass
    gray       pass
    clocks     FAIL
    flat       pass
    ir         pass
    outline    pass
    FAIL: 1 of 9 checks

- Clocks, slow corner, flat at the top::

      core_clk      23805     4.030     5.100     1.174     0.800      0.873  FAIL (skew 1.174 ns over 0.800 ns)
      fabric_clk      141     2.467     2.700     0.404     0.500      0.186  pass
      lane2_clk        85     2.112     2.700     0.501     0.500      0.331  FAIL (skew 0.501 ns over 0.500 ns)
      core_clk     earliest 2.856 ns at u_lane3/u_eb.u_sram.u_macro/B_CLK
      core_clk     latest   4.030 ns at u_engine0.group_context[5].word[22]_reg/CLK

  The other three lane clocks read 0.500 ns. In the partition alone the
  core tree has 2.243 ns and 0.703 ns, the lane tree 2.101 ns and 0.500 ns,
  both passing. The fast corner passes every clock.
- Flat timing passes in both modes at both corners: func setup +0.187 ns,
  hold +0.113 ns slow and +0.036 ns fast; shift hold +0.113 ns slow and
  +0.036 ns fast.
- IR drop: partition 0.603% (VDD) and 0.340% (VSS), top 1.124% and 0.574%,
  sums 1.727% and 0.914% against 3%.
- Gray buses: 8 at the top and 2 in the partition pass at both corners,
  datapath at most 1.034 ns and spread at most 1.043 ns (slow).
- Latency: 13 cycles inside a frame, 18 at end of frame.
- Outline: partition 55.7%, channels 39.84 um, aspect 1.989, 72 lane input
  cells in the rows under the partitions and none outside them.

The own checks' summary names the commit "with local changes": the only
change in the clone was ``runs/signoff.csv``, which ``--record`` writes.

What failed or is open
----------------------

- The own clock check fails on the flat core tree (1.174 ns against
  0.8 ns) and on the lane trees in the flat top (0.500 to 0.501 ns against
  0.5 ns). The cause and the third attempt at the core tree are in
  :doc:`2026-12-23-partition-sram-clocks-trial`.
- The top's ``--release`` run and ``make handoff`` ran beside the top's
  sign-off in ``make signoff``, so the times of those three overlap.
- CI's early check of the top still runs without a timing view of the
  partition (README, Building and checking).
- CI (``.ci/run``) passed on a clean clone of 23387b4 with an empty HOME in
  19 min 1 s on an otherwise idle machine, close to its 20-minute aim.
