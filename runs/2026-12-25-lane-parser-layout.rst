Lane parser mend: layout and sign-off
=====================================

This run laid out the partition and the top once more after three defects
of the partition's cell parser and its reset were mended (068cd8f), and
signed off both levels with the bench of 81939aa, which holds a test for
each defect. It is not a release: the partition's outline followed the
mended RTL's synthesized area, so both levels missed their die-area goals,
and the routed top missed setup by 0.285 ns.

The mend
--------

- A start-of-cell byte that cut a 52-byte cell was taken as that cell's
  byte 53, and the cut cell was stored and counted as a framing error. The
  parser's ``cell_end`` and ``pack`` now exclude a word with the
  start-of-cell or framing flag.
- A header that the HEC corrected to the idle pattern was stored as a user
  cell with SID 0. ``hec_check`` gives the corrected header's idle pattern,
  and such a cell is dropped as idle after its correction is counted.
- A lane reset cleared the read side of the elastic buffer, which the
  parser reads through logic, between ``core_clk`` edges. The read side is
  now reset by a two-stage synchronizer of ``lane_rst_n`` in ``core_clk``,
  cleared at once by ``core_rst_n``, and the parser's own flush
  synchronizer is gone.

The bench's new cases (``errors``: cut cells, headers corrected to the idle
pattern; ``resets``: a lane reset at every byte position) fail on the RTL of
2a6e6bc and pass on 068cd8f::

    BENCH ERROR 168647.4 ns: group 4 frame 7 (first SID 2833) at 72106.3 ns: tuser 001, expected 100
    BENCH ERROR 182733.1 ns: lane 0 CNT_STORED (820) reads 70 (00000046), expected 57 (00000039)
    BENCH ERROR 182953.1 ns: lane 0 CNT_IDLE (824) reads 5 (00000005), expected 13 (0000000d)

The reset case passes on both, since zero-delay simulation cannot show it.
The crossing check shows it instead. Its listing of reset crossings from
``lane_rst_n`` (``crossings/crossings.tsv``, mode ``func``) was, on the
placed partition of 2a6e6bc (the check run alone with ``files.odb`` pointed
at ``3_place.odb``)::

    lane_rst_n  asynchronous  u_buffer_core_reset.stage1_reg  core_clk  reset/lane_rst_n
    lane_rst_n  asynchronous  u_buffer_core_reset.stage2_reg  core_clk  reset/lane_rst_n
    lane_rst_n  asynchronous  u_lane_reset.stage1_reg         lane_clk  reset/lane_rst_n
    lane_rst_n  asynchronous  u_lane_reset.stage2_reg         lane_clk  reset/lane_rst_n

and in this run's sign-off of the routed partition::

    lane_rst_n  asynchronous  u_buffer_core_reset.stage1_reg  core_clk  reset/lane_rst_n
    lane_rst_n  asynchronous  u_lane_reset.stage1_reg         lane_clk  reset/lane_rst_n
    lane_rst_n  asynchronous  u_lane_reset.stage2_reg         lane_clk  reset/lane_rst_n

Before the mend the lane reset cleared both stages of the core-domain
``reset_sync``, whose output cleared the read side at once. Now it reaches
the core domain only at the D pin of the synchronizer's first stage, which
the partition's reset entry names. The two lane-clock entries are the write
side's own ``reset_sync``.

What was run
------------

- ``make -j 2 top THREADS=12`` on a clean clone of 068cd8f from 03:41 UTC,
  both levels from synthesis to GDS and the partition's abstract. The bench
  and document commits up to 42641bd were then pulled into the clone. They
  change no input of the flow, so no stage ran again.
- ``signoff run signoff/brx_lane.toml -j 4 --record`` three times on the
  partition: at 81939aa, at 42641bd with the die-area row in
  ``signoff/pending``, and at c38ae4d, whose row names the goal's item.
- ``signoff run signoff/brx_top.toml -j 8 --record`` at c38ae4d, beside the
  partition's third run and the own checks.
- ``make own-checks THREADS=4`` at 42641bd.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to abstract
     - 26 min (detailed route 471 s, ECO 792 s)
   * - top, synthesis to GDS
     - 118 min (tree 2,466 s, shift hold 478 s, global route 443 s,
       detailed route 2,936 s)
   * - partition sign-off
     - 24 min
   * - top sign-off
     - 89 min (DRC 86 min)
   * - own checks
     - 24 min

The outline
-----------

The floorplan sized the partition from its synthesized area, and the mend
added 192 cells (13,245 against 13,053). The core came out two sites wider::

    planned core: 1126.56 x 1595.16 um   (this run)
    outline: die 1146.72 x 1617.84 um    (release 1.2: 1145.76 x 1617.84 um)
    outline: die 4747.20 x 2385.18 um    (top; release 1.2: 4743.36 x 2385.18 um)

    fail die_area_um2/max: 1.8552e+06 (at most 1.8543e+06)

The outline is fixed at RTL freeze, so e8703f0 pins the partition's core at
the size that the same rules gave then (``FROZEN_CORE``). A floorplan and
placement of the partition at e8703f0 gave the die of release 1.2
(1,853,656 um2), placed utilization 52.0% and a clean floorplan check. The
pinned outline has not yet been through a full rebuild, so both die-area
misses stand in ``signoff/pending``.

The top's setup
---------------

The routed top's final report read setup -0.285 ns, with 22 endpoints
failing (global route: +0.150 ns). Every failing endpoint is bit 26 or 27 of
a counter in bank 1 of ``u_reg_file``, at the end of the bank's shared
increment::

    u_reg_file.bank[1].value[1]_reg/CLK                3.494 (launch clock)
    place30596/X (sg13g2_buf_1)     0.125 pF  0.790    6.109
    place28860/X (sg13g2_buf_1)     fanout 8  0.401    12.378
    u_reg_file.bank[1].counter[21].counter_value[27]_reg/D  12.754
    capture clock 3.054, uncertainty 0.300, setup 0.377: slack -0.285

The capture register's gated branch ends 0.44 ns before the launch register,
and the path's last buffers are the smallest size driving 125 fF and eight
loads.

The top has no repair on its routed wires, because a full reroute takes
over an hour. 2b239f4 adds one by sizing alone (``ECO_SIZING``): the
routed-wire stage extracts the wires at sign-off's factors, drops them from
the database in memory (``repair_timing`` crashed in ``swapMaster`` on
routed cells), reads the SPEF back and sizes, and the next stage applies the
sizes to the unextracted database with every other cell locked and routes
the touched nets. It was run by hand on a copy of this run's routed top::

    worst slack max -0.285
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    setup sizing: 4 cells resized, 10 nets routed again
    [INFO DRT-0199]   Number of violations = 2887.    (iterations 0 to 2: 2,887 to 2,834)
    [INFO DRT-0199]   Number of violations = 26.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 4)
    [INFO ANT-0002] Found 0 net violations.

The read-back wires show about 2,900 spacing violations to the router even
where nothing changed, which its fourth and fifth iterations clear. A first
try with every cell free to move in the legalization touched 121 nets and
was stopped. ``signoff run --only
placement,routing,antenna,parasitics,corners,slack,electrical,clocks`` on
the result read setup +0.046 ns and hold +0.041 ns, and placement, routing,
antenna, parasitics, corners and slack pass. Electrical and clocks fail on
the same clock items as below. DRC, LVS and the other checks were not run
on it, and no full rebuild has run the stage yet.

Sign-off
--------

The partition::

    SIGNOFF FAIL brx_lane (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures: setup +0.809 ns, hold +0.066 ns, power 9.03 mW, 13,245
synthesized cells, 19,429 placed, utilization 55.6%. The bench's runs took
43 s together, over the 40 s that sign-off notes. The mutant draw caught 27
of 30 and 18 of 20 in control logic, with two new survivors
(``lane_regs``, bit 4 of the address in a counter's clear, and the parser's
``!framing`` in ``cell_end``). 2fb045c adds a test for each, seen to fail on
a mutated copy. The second run read the pending file but its row's key
(``die_area_um2``) did not match the printed item (``die_area_um2/max``),
so its verdict was again FAIL.

The top::

    SIGNOFF FAIL brx_top (not signed off): 24 passed; failed: slack, clocks, electrical, levels; open: goals; not applicable: lock, frozen, rebuilt, faults, record
    fail setup/func/slow_1p08V_125C: -0.2847 ns (at least 0), u_reg_file.bank[1].value[1]_reg/Q to u_reg_file.bank[1].counter[21].counter_value[27]_reg/D; 22 of 28391 endpoints miss
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_23_core_clk/X 17 (at most 8), delaybuf_120_core_clk/X 13 (at most 8)
    fail slew/func/typ_1p20V_25C: 171.64 ps (at most 150), u_engine0.buffer_entry[1].entry[3]_reg/CLK; 8 of 13704 pins over
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.6594 ns (at most 1.5), u_ahb_slave.state[2]_reg/CLK at 1.664, mean 3.323; 99 of 7892 port registers over
    fail brx_lane: /var/cache/rel-build/signoff/brx_lane_second/report.json says FAIL
    fail die_area_um2/max: 1.1323e+07 (at most 1.1317e+07) [open]

The slack, clock and fanout rows went into ``signoff/pending`` while the run
was going, after it had read the file. The levels check read the
partition's second run, kept under the build's sign-off folder under
another name. With that folder moved away, ``signoff run --only levels``
reads the last partition run and gives OPEN. The fanout, clock slew and
port skew misses all come from the new core tree: the trims after the tree
stage hang loads on leaf nets that its fanout split had left under 8, and
the core mean came 0.4 ns later than in release 1.2 while the last ECO
stage could swap only one of the fabric tree's delay cells (lead 1.759 ns,
aim 1.35 ns).

Figures: setup -0.285 ns, hold +0.041 ns, power on the workload 63.51 mW
(59.85 mW in release 1.2), 48,633 synthesized and 88,208 placed cells,
coverage 99.42% of lines and 98.39% of branches, mutants 26 of 30 and 20 of
20 in control logic, with the four survivors of the specification's first
table. DRC, LVS, antenna, routing, IR drop and the bench pass. The top's
sign-off took 89 min, DRC 86 min of it.

The partition's third run, at c38ae4d with the bench of 2fb045c::

    SIGNOFF OPEN brx_lane (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Its draw caught 28 of 30 and 19 of 20 in control logic, with the three
survivors of the specification's first table, and coverage was 100% of
lines and 98.95% of branches (the scan-mode arm of the read side's reset
mux is not reached, like that of ``reset_sync``).

Own checks
----------

::

    latency    pass
    diffdelay  pass
    xprop      pass
    scan-lane  pass
    scan-top   pass
    gray       pass
    clocks     FAIL
    flat       FAIL
    ir         pass
    outline    pass
    FAIL: 2 of 10 checks

- Clocks, slow corner, flat at the top::

      core_clk      23801     3.875     5.100     0.875     0.800      0.559  FAIL (skew 0.875 ns over 0.800 ns)
      fabric_clk      141     1.913     2.700     0.333     0.500      0.166  pass
      lane0_clk        85     1.340     2.700     0.295     0.500      0.185  pass
      core_clk     earliest 3.000 ns at u_cell_crossbar.g_engine[1].group_q[1]_reg/CLK
      core_clk     latest   3.875 ns at u_lane3/u_parser.store_data[30]_reg/CLK

  The partition alone reads 0.551 ns (core) and 0.295 ns (lane). The fast
  corner passes every clock. This is the first routed top with the
  partition pins stopped at the top's latest flop (c1014ec); the flat skew
  is the best yet (1.035 ns in the tree trial, 1.062 ns in release 1.2).
- Flat timing: func setup -0.285 ns at the slow corner (21 endpoints, the
  counter paths above), hold +0.093 ns slow and +0.049 ns fast; shift
  passes at both corners.
- IR drop: partition 0.372% (VDD) and 0.361% (VSS), top 0.488% and 0.558%,
  sums 0.860% and 0.919% against 3%, at 402.4 mW.
- Gray buses: 8 at the top and 2 in the partition pass at both corners,
  datapath at most 1.079 ns and spread at most 1.070 ns (slow).
- Latency: 13 cycles inside a frame, 18 at end of frame.
- 1 ms differential delay: 1.2 ms losses 1,099.9 to 1,163.1 us after the
  next cell.
- Outline: partition 55.6%, channels 39.84 um, 72 lane input cells under
  the partitions.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - This run
   * - partition setup / hold
     - +1.270 / +0.065 ns
     - +0.809 / +0.066 ns
   * - top setup / hold (flow's final report)
     - +0.205 / +0.037 ns
     - -0.285 / +0.041 ns
   * - flat core clock skew / insertion, slow
     - 1.062 / 4.080 ns
     - 0.875 / 3.875 ns
   * - partition die / top die
     - 1,853,656 / 11,313,767 um2
     - 1,855,209 / 11,322,926 um2
   * - partition cells synthesized / placed
     - 13,053 / 19,498
     - 13,245 / 19,429
   * - top cells placed, utilization
     - 86,073, 84.4%
     - 88,208, 84.7%

Not run
-------

The hand-off (``make handoff``) and the release bars (``--release``) were
not run on this build, and no DRC or LVS of the partition and the top
together was made beyond sign-off's own.
