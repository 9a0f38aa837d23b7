Closure sign-off run and release 1.0
====================================

This run built both levels from an empty build folder with the closure
flow and signed them off. It is the run of release 1.0.

What was run
------------

``make signoff THREADS=8 SIGNOFF_THREADS=6`` started at 04:51 on a clean
clone of b0871f0, with an empty build folder. Before either level's
sign-off read them, the testbench of bb6e246 and the top's port budget for
``fabric_rst_n`` of f77a18c were pulled into the clone. Neither is an input
of any flow stage.

The partition's first sign-off then failed its routing and DRC checks on
thousands of Metal2 minimum-area shapes. The ECO's second stage had routed
the level once more in a session of its own and lost the router's
minimum-area patches (245 left in the DEF against 30,277). The run was
stopped, the stage made a report of the final wires alone (870be52), and
the run resumed in the same build folder with the same targets (``make -k
-j 2 signoff-lane signoff-top``, then ``make own-checks``). That report step
still wrote its database after the extraction, which drops the patches, and
sign-off's routing check said so::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

It was fixed (e8e5314), and the partition's last four stages and its
sign-off ran again by hand. The partition's views came out byte for byte as
before, so the top's stages, which had started on them, stood. Make kept
every stage whose inputs were unchanged, so ``make signoff`` at 54a2cfa
rebuilds the same databases. The top's sign-off was started by hand after a
run of its ``slack``, ``clocks``, ``electrical``, ``antenna`` and ``levels``
checks alone, from which its pending rows were brought up to date.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to abstract
     - 26 min (detailed route 417 s, ECO 839 s)
   * - top, floorplan to GDS
     - 72 min (tree 566 s, global route 236 s, detailed route 2,765 s)
   * - partition sign-off
     - 14 min 49 s
   * - top sign-off
     - 81 min 11 s
   * - own checks
     - 16 min 9 s
   * - ``make handoff``
     - 15 min 36 s

Partition
---------

::

    SIGNOFF OPEN brx_lane (not signed off): 27 passed; open: electrical
    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_desc.u_macro/A_DIN[22] 1.027 ns (at most 0.5952), u_desc.u_macro/A_DIN[24] 0.6912 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store.g_bank_register[0].value[5]_reg/Q 319.5 fF (at most 300)

Setup +0.979 ns at the slow corner, hold +0.059 ns at the fast corner in
both modes, 8.40 mW on the workload, cell area 338,721 um2 at 55.4%
utilization, 19,046 placed cells from 13,053 synthesized, mutants 28 of 30
(control 19 of 20), coverage 100% of lines and 99.47% of branches, DRC and
LVS clean. ``signoff run --release`` on the same build gave SIGNOFF FAIL,
28 passed, failed: electrical, on the same pins.

The slew and capacitance misses moved again with the ECO's reroute. The ECO
repaired to 40% under the limits on the wires of the detailed route, and
its reroute then took the descriptor RAM's data inputs to 1.03 ns. A repair
on the rerouted wires needs one more route, which moves them again (see
the electrical record).

Top
---

::

    SIGNOFF OPEN brx_top (not signed off): 26 passed; open: slack, electrical, levels
    fail setup/func/slow_1p08V_125C: -0.33866 ns (at least 0), u_seq_window.held_valid[0]_reg/Q to u_seq_window.g_group[4].u_expected_gate.u_cell/GATE; 3 of 28062 endpoints miss, by 0.4528 ns in all
    fail output_hold/shift/fast_1p32V_m40C: -0.005446 ns (at least 0), u_csr_bridge.u_core_reset_fabric.stage2_reg/Q to scan_out[23]; 1 of 218 endpoints miss
    fail fanout/func/slow_1p08V_125C: 20 pins over; worst clkbuf_0_u_engine0.group_context[3].held_clk/X 14 (at most 8)
    port_skew/shift/slow_1p08V_125C/scan_clk pass 1.4899 ns (at most 1.5), u_ahb_slave.ahb_hrdata[4]_reg/CLK at 1.686, mean 3.175

Setup -0.339 ns at the slow corner (3 endpoints, all clock-gate enables;
the worst enable net reaches the gate with 1.06 ns of slew), hold +0.037 ns
at the fast corner in ``func`` and -0.005 ns of output hold in ``shift``,
antenna clean, no slew or capacitance miss, 20 fanout pins over at the
engines' gated clock roots, shift port skew 1.490, 0.945 and 0.653 ns at the
slow, typical and fast corners. DRC, LVS, crossings, IR, power (56.60 mW on the workload, partitions included), bench (20 of 20 runs), coverage (99.42% of lines, 98.55% of branches) and mutants (26 of 30, control 20 of 20) pass; ``levels`` is open on the partition's OPEN. 48,633 synthesized cells, 77,952 placed, 100,809 in the block.

The flow's own final report read the same setup (-0.339 ns), and its
global-route estimate had read +0.008 ns: the routed enable net of
``g_group[4].u_expected_gate`` came out with 1.06 ns of slew, which sets
the gate's setup time to 0.475 ns. The top has no repair on its routed
wires, since a reroute of the top takes about an hour.

Hand-off
--------

``make handoff`` on this build passed in 15 min 36 s, with the top's
abstract. Summary lines of its timing reports (worst slack in ns)::

    brx_lane func slow   core_clk setup 0.979  hold 0.231   lane_clk setup 10.072  hold 0.238
    brx_lane func fast   core_clk setup 5.142  hold 0.053   lane_clk setup 9.401   hold 0.066
    brx_lane shift slow  scan_clk setup 20.259 hold 0.229
    brx_lane shift fast  scan_clk setup 23.485 hold 0.053
    brx_top  func slow   core_clk setup -0.339 (3 failing, -0.453 in all) hold 0.127  fabric_clk 7.380 / 0.310
    brx_top  func fast   core_clk setup 3.948  hold 0.024   fabric_clk 9.167 / 0.063
    brx_top  shift slow  scan_clk setup 22.478 hold 0.012
    brx_top  shift fast  scan_clk setup 26.741 hold -0.021 (1 failing)
    brx_lane Gray buses slow: PASS: 2 buses    fast: PASS: 2 buses
    brx_top  Gray buses slow: PASS: 8 buses    fast: PASS: 8 buses
    PASS: every macro and partition drawn as in its own GDS
    PASS: 4 partitions blocked on every layer they use

The hand-off's shift hold at the fast corner (-0.021 ns) is its own
session's figure for the ``scan_out[23]`` path that sign-off reads at
-0.005 ns.

Own checks
----------

::

    latency    pass
    xprop      pass
    scan-lane  pass
    scan-top   pass
    gray       pass
    clocks     FAIL
    flat       FAIL
    ir         FAIL
    outline    pass
    FAIL: 3 of 9 checks

- Clocks (slow, flat at the top): core insertion 3.792 ns, skew 0.938 ns
  (earliest 2.854 ns at a window valid bit of the top, latest 3.792 ns at a
  bank register in ``u_lane1``); lane clocks 2.101 to 2.105 ns with
  0.521 to 0.522 ns of skew; fabric 2.045 ns, 0.444 ns. The fast corner
  passes every clock.
- Flat timing: func slow setup -0.339 ns (3 endpoints, the top's clock-gate
  enables); shift output hold -0.015 ns slow and -0.024 ns fast at
  ``scan_out[23]``; func hold +0.042 ns slow, +0.039 ns fast.
- IR drop: partition 0.404% (VDD) and 0.248% (VSS); top 1.849% and 2.046%
  against its 1.5% share; sums 2.253% and 2.294% against 3%.
- Gray buses: 8 at the top and 2 in the partition pass at both corners,
  datapath at most 0.987 ns and spread at most 1.038 ns (slow).
- Latency: 13 cycles inside a frame, 18 at end of frame.
- Outline: partition 55.4%, channels 39.84 um, aspect 1.989, the rows of
  lane port buffers under four partitions with 72 lane input cells, none
  outside them.

Classes against 50283bc
-----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - 50283bc
     - Closure run
     - Record
   * - Core tree, flat insertion / skew
     - 5.261 / 1.234 ns
     - 3.792 / 0.938 ns
     - :doc:`2026-12-23-clock-trees`
   * - Shift port skew, slow
     - 3.579 ns
     - 1.490 ns
     - :doc:`2026-12-23-clock-trees`
   * - Shift output hold, fast
     - -0.234 ns
     - -0.005 ns
     - :doc:`2026-12-23-clock-trees`
   * - Top setup, slow
     - -0.343 ns, 7 endpoints
     - -0.339 ns, 3 endpoints
     - :doc:`2026-12-23-gate-enables-and-hold`
   * - Top hold, fast
     - -0.001 ns
     - +0.037 ns
     - :doc:`2026-12-23-gate-enables-and-hold`
   * - Top antenna
     - 3 nets
     - clean
     - :doc:`2026-12-23-lane-port-band`
   * - Top slew (``scan_mode``)
     - 8 pins
     - none
     - :doc:`2026-12-23-electrical`
   * - Top fanout
     - none
     - 20 pins (new)
     - this record
   * - Partition slew / capacitance
     - 0 / 1 pins
     - 4 / 1 pins
     - :doc:`2026-12-23-electrical`
   * - Lane clock skew, flat
     - 0.463 ns
     - 0.522 ns (new miss)
     - :doc:`2026-12-23-clock-trees`
   * - Top IR share
     - 1.272%
     - 2.046% (new miss)
     - this record
   * - AHB reset (``ahb_reset``)
     - fails on the old RTL
     - passes
     - :doc:`2026-12-23-ahb-reset`

What failed or went unchecked
-----------------------------

- The top's fanout miss is new: the tree builder's root buffers of the
  AAL5 engines' gated context clocks (``clkbuf_0_u_engine0.group_context[N].held_clk``)
  drive up to 14 loads. The flow's fanout split runs on clock nets right
  after the tree builder and did not reach them; not diagnosed further.
- The rise of the top's IR drop from 1.272% to 2.046% at a lower power
  (337 mW against 349 mW in the own check) was not diagnosed. The worst point
  lies in the strip west of the first window bank.
- The lane tree's skew rose from 0.404 to 0.520 ns in the partition alone.
- CI ran on a clean clone of e8e5314 with an empty HOME beside this run,
  with 6 cores for its sign-off steps, and passed in 24 min 41 s. Alone, on
  a clean clone of 3b15882 with an empty HOME and its default 12 cores, it
  passed in 15 min 17 s.
- The top's ``signoff run --release`` was not run: its own sign-off has open
  items, which the release bars do not allow.
- The top's antenna check cannot weigh nets that end only at a partition's
  input pins, since the partition's LEF has no gate areas; the flow puts a
  diode beside each such pin.
