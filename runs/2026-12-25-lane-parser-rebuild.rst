Lane parser mend: full rebuild and sign-off
===========================================

This run rebuilt both levels from a clean clone of 0cc0bb2 and signed them
off. The commit carries the RTL and bench of the parser mend
(``runs/2026-12-25-lane-parser-layout.rst``), the partition outline pinned
at its RTL-freeze size (e8703f0), the setup sizing on the routed top
(2b239f4), and a change of the core tree for the three clock misses of the
parser mend layout.

The tree change
---------------

Clock fanout
   The two leaf nets over the fanout limit (17 and 13 loads) already had
   those loads in the tree stage's database, so the trims at global route
   were not their cause. In the tree stage, a late gated branch is rebuilt
   with copies of its gate, and the copies are driven by buffers of eight
   hung on the gate's old tap. Eleven gates were rebuilt in that run, 26 to
   33 copies each, and where several gates shared one tap, every gate's
   copy drivers landed on the same net::

       u_engine0.buffer_entry\[0\].u_gate.u_cell: 52 buffers removed, 81 registers on 32 copies
       clkbuf_leaf_23_core_clk net clknet_leaf_23_core_clk: 17 loads    (4_cts.odb, 17 x sg13g2_buf_8)

   The fanout split of the tree stage is now a procedure, run again after
   the copies are made. In this run four gates were rebuilt and one tap was
   split::

       u_engine1.buffer_entry\[10\].u_gate.u_cell: 42 buffers removed, 80 registers on 41 copies
       clock_clone_fanout level 0: 1 clock nets split

   No clock net of the tree stage's database drives more than eight loads.

Clock slew
   The eight pins over 150 ps sat behind gate copies with three to five
   registers. Timed in sta on the earlier run's routed top with sign-off's
   typical SPEF, copies sized to 30 fF on the estimate reached up to
   172 ps::

       u_engine0.buffer_entry[1].entry[3]_reg/CLK 0.172 net clock_gate_clone_net_121 driver clock_gate_clone_121/GCLK sg13g2_slgcp_1 loads 3

   The tree stage's slew rounds run before the copies are made, so they
   never judged them. The top's copies now take 20 fF with their wire
   (``CLOCK_CLONE_LOAD``).

Shift port skew
   The fabric tree's alignment stopped after one delay cell at 1.671 ns
   behind the core tree's estimated mean, and the routed top read a lead of
   1.843 ns before the ECO's one swap and 1.659 ns at sign-off. The
   alignment now aims at 1.5 ns (``CLOCK_ALIGN``)::

       fabric_clk: 2.262 ns behind core_clk, latest 1.441 ns
       fabric_clk: 1.557 ns behind core_clk, latest 2.145 ns
       fabric_clk: 1.355 ns behind core_clk, latest 2.347 ns
       fabric_clk leads the core_clk mean by 1.425 ns          (routed, before the swap)
       fabric_clk leads the core_clk mean by 1.341 ns after 1 swaps

What was run
------------

- ``make -j 2 top THREADS=12`` on a clean clone of 0cc0bb2 from 09:08 UTC.
  The pending and document commits that followed change no input of the
  flow, and were pulled into the clone before each sign-off.
- ``signoff run signoff/brx_lane.toml -j 4 --record`` twice, at 0cc0bb2 and
  at a8b9736.
- ``signoff run signoff/brx_top.toml -j 8 --only
  parasitics,corners,slack,electrical,clocks,goals`` at e3a9ed2, to learn
  which pending rows the rebuild had closed, then ``signoff run
  signoff/brx_top.toml -j 8 --record`` at 47bc8f4.
- ``make own-checks THREADS=4`` and ``make handoff THREADS=4`` at e3a9ed2,
  beside the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to abstract
     - 22 min (detailed route 394 s, ECO 698 s)
   * - top, synthesis to GDS
     - 144 min (tree 2,614 s, shift hold 360 s, global route 437 s,
       detailed route 3,278 s, setup sizing 190 s and its reroute 1,393 s)
   * - partition sign-off
     - 25 min
   * - top sign-off
     - 84 min (DRC 83 min)

The partition
-------------

The pinned outline gave the die of release 1.2::

    outline: die 1145.76 x 1617.84 um, core 1125.60 x 1595.16 um
    outline: die 4743.36 x 2385.18 um, core 4703.04 x 2339.82 um    (top)

The first sign-off failed only because the die-area row in
``signoff/pending`` no longer covered a miss::

    fail pending/die_area_um2/max: nothing fails under the pending row brx_lane:goals:die_area_um2/max: remove the row
    SIGNOFF FAIL brx_lane (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

With the row removed::

    SIGNOFF PASS brx_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +0.954 ns (slow, ``func``), hold +0.062 ns (fast, ``func``)
and +0.039 ns (slow, ``shift``, ``lane_parity`` into the receiver), clock
slew 86.9 ps, shift port skew 0.268 ns, power 7.77 mW, 13,245 synthesized
cells and 19,182 placed, utilization 55.5%. Coverage was 100% of lines and
98.95% of branches. The mutant draw caught 28 of 30, and 19 of 20 in control
logic, with the three partition survivors of the specification's first
table. The bench's runs took 50 s together, over the 40 s that sign-off
notes.

The top
-------

The routed top missed setup by 0.134 ns before its sizing stage, on the
stage's own extraction with a 0.2 ns margin, and the stage resized three
cells and routed six nets again::

    worst slack max -0.134
    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    setup sizing: 3 cells resized, 6 nets routed again
    [INFO DRT-0199]   Number of violations = 0.

The quick run of the timing and clock checks passed every item that the
pending file had listed, so its four rows (setup, clock fanout, clock slew,
shift port skew) were removed before the full run::

    pass setup/func/slow_1p08V_125C | 0.2 ns (at least 0), u_seq_window.capture_group[3]_reg/Q to u_seq_window.g_group[11].u_expected_gate.u_cell/GATE
    pass hold/func/fast_1p32V_m40C | 0.009842 ns (at least 0), u_reg_file.access_group[0]_reg/Q to u_reg_file.other_value[14]_reg/SCD
    pass slew/func/typ_1p20V_25C | 62.589 ps (at most 150), u_engine0.group_context[6].cells[5]_reg/CLK; 0 of 13704 pins over
    pass port_skew/shift/slow_1p08V_125C/scan_clk | 1.2643 ns (at most 1.5), u_csr_bridge.held_wdata[8]_reg/CLK at 2.054, mean 3.318
    pass fanout/func/slow_1p08V_125C | 0 pins over; worst place32065/X 8 (at most 8), place32817/X 8 (at most 8)

The full run::

    SIGNOFF PASS brx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Figures: setup +0.200 ns (slow, ``func``), hold +0.010 ns (fast, ``func``
and ``shift``, a scan input of the register bank), power on the workload
59.83 mW (7.77 mW in each partition), 48,633 synthesized and 90,243 placed
cells, coverage 99.42% of lines and 98.40% of branches, mutants 26 of 30
and 20 of 20 in control logic with the four top survivors of the
specification's first table. DRC, LVS, antenna, routing, IR drop (0.122%
of VDD on the workload) and the bench pass, and the levels check read the
partition's passing run.

The partition's release bars (``signoff run --release``, at a8b9736)
passed::

    SIGNOFF PASS brx_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks
----------

``make own-checks THREADS=4`` began at e3a9ed2, and 47bc8f4, which changes
only ``signoff/pending``, was pulled into the clone while it ran::

    latency    pass
    diffdelay  pass
    xprop      pass
    scan-lane  pass
    scan-top   pass
    gray       pass
    clocks     pass
    flat       pass
    ir         pass
    outline    pass
    duration: 0 h 24 min (1463 s) of the own checks alone
    PASS: 10 checks

- Clocks, slow corner, flat at the top. The core tree meets its skew limit
  for the first time::

      core_clk      23801     3.754     5.100     0.753     0.800      0.437  pass
      fabric_clk      141     2.308     2.700     0.356     0.500      0.151  pass
      lane0_clk        85     2.191     2.700     0.320     0.500      0.123  pass
      core_clk     earliest 3.001 ns at u_lane1/u_pairs.group[55]_reg/CLK
      core_clk     latest   3.754 ns at u_lane0/u_eb.u_sram.u_macro/B_CLK

  The late tail of the parser mend layout (three parser registers of lane
  3 at 3.875 ns, and window registers of the top at 3.84 ns) is gone, and
  the latest sink is now an SRAM clock pin of a partition.
- The lane trees are later than before (2.191 ns against 1.344 ns). The
  partition's tree stage found its lane tree 1.072 ns behind its core tree,
  past the 1.0 ns that ``CLOCK_ALIGN`` allows, and put one delay cell at the
  lane clock's root, which added 1.1 ns on the estimate::

      lane_clk: 1.072 ns behind core_clk, latest 1.132 ns
      lane_clk: -0.033 ns behind core_clk, latest 2.239 ns

  The parser mend layout's partition stopped at 0.978 ns with no cell. The
  insertion stays under its 2.7 ns limit and the lane inputs' hold passes
  at sign-off, but the delay cell is larger than the 0.6 ns step that the
  setting assumes.
- Flat timing: ``func`` setup +0.200 ns at the slow corner, hold +0.092 ns
  slow and +0.010 ns fast. ``shift`` passes at both corners (hold +0.092
  and +0.010 ns).
- IR drop: partition 0.294% (VDD) and 0.401% (VSS), top 0.628% and 0.599%,
  sums 0.922% and 1.000% against 3%, at 409.9 mW.
- Gray buses: 8 at the top and 2 in the partition pass at both corners,
  datapath at most 0.459 ns and spread at most 0.615 ns (slow).
- Latency: 13 cycles inside a frame, 18 at end of frame.
- 1 ms differential delay: 90 of 90 cells delivered at 1.0 ms, and at
  1.2 ms the late cells lost 1,099.9 to 1,163.1 us after the next cell.
- Outline: partition 55.5%, channels 39.84 um, 72 lane input cells under
  the partitions.

Hand-off
--------

``make handoff THREADS=4`` wrote both levels' views to
``build/handoff/``. Excerpts of its reports::

    GDS of brx_top: build/handoff/brx_top/6_final.gds
    instances of brx_lane: 4
    PASS: every macro and partition drawn as in its own GDS
    Abstract brx_top.lef against the partitions of .../brx_top/6_final.odb
    size 4743.36 x 2385.18 um
    brx_top Gray buses slow: PASS: 8 buses
    brx_top Gray buses fast: PASS: 8 buses

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Parser mend layout
     - This run
   * - partition setup / hold, sign-off
     - +0.809 / +0.066 ns
     - +0.954 / +0.062 ns
   * - top setup / hold, sign-off
     - -0.285 / +0.041 ns
     - +0.200 / +0.010 ns
   * - top clock fanout, worst
     - 17
     - 8
   * - top clock slew at typical
     - 171.6 ps
     - 62.6 ps
   * - top shift port skew
     - 1.659 ns
     - 1.264 ns
   * - flat core clock skew / insertion, slow
     - 0.875 / 3.875 ns
     - 0.753 / 3.754 ns
   * - partition die / top die
     - 1,855,209 / 11,322,926 um2
     - 1,853,656 / 11,313,767 um2
   * - top cells placed, utilization
     - 88,208, 84.7%
     - 90,243, 85.0%
   * - top power on the workload
     - 63.51 mW
     - 59.83 mW

Not run
-------

The top's release bars (``signoff run --release``) were not run on this
build, so it is not a release. No DRC or LVS of the partition and the top
together was made beyond sign-off's own. The bench's runs took 43 s at the
top and 50 s at the partition, over the 40 s that sign-off notes.
