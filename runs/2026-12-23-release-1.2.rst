Release 1.2 run
===============

This run built both levels from a clean checkout into an empty build
folder and gave SIGNOFF PASS at both, within one ``make signoff``. It is the
run of release 1.2, at commit f66874f, whose design, constraints and flow
are those of 23387b4: release 1.1 with the partition's SRAM clock pins
padded into its skew window (``CTS_SKEW_MACROS``). Nothing was pulled into
the clone, and no stage of it was run again by hand.

What was run
------------

``make signoff THREADS=8`` on a clean clone of f66874f, started at 20:38.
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
     - 5 h 09 min (18,593 s)
   * - partition, synthesis to abstract
     - 43 min (detailed route 1,206 s, ECO 996 s)
   * - top, floorplan to GDS
     - 142 min (tree 1,800 s, shift hold 605 s, global route 469 s, detailed route 4,868 s, last ECO stage 69 s)
   * - partition sign-off
     - about 20 min
   * - top sign-off (beside the release run and the hand-off)
     - about 106 min
   * - own checks
     - about 16 min
   * - partition ``--release``
     - 21 min 35 s
   * - top ``--release`` (6 threads), first
     - 38 min 22 s, failed on ``record`` (see below)
   * - top ``--release``, again after the run's ``--record``
     - 27 min 44 s (10 threads), beside the own checks
   * - ``make handoff``
     - 22 min 47 s

The partition's detailed route and ECO took 37 min, against 19 min in
release 1.1. Its first detailed route left four nets over the antenna rule,
and the stage's antenna rounds routed it three more times.

To read the clock figures before the run ended, the clock check was also
run on a copy of the routed databases in another folder while the top's
sign-off was still running. It gave the figures of the run's own check
below.

Sign-off
--------

::

    SIGNOFF PASS brx_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS brx_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults      (--release)
    SIGNOFF FAIL brx_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults      (--release, first)
            fail power_mw: 59.854, recorded as 61.31 (within 1.23)
    SIGNOFF PASS brx_top: 30 passed; not applicable: lock, frozen, rebuilt, faults      (--release, second)

The top's first ``--release`` run started when the GDS was written, before
the top's sign-off in ``make signoff`` had written this run's figures into
``runs/signoff.csv`` with ``--record``. Its ``record`` check therefore read
the figures of release 1.1, and the top's power on the workload had fallen
by more than the 2% that it allows. The second ``--release`` run read the
figures of this run.

The top's last ECO stage swapped the fabric tree's three delay cells, as in
release 1.1::

    fabric_clk leads the core_clk mean by 1.602 ns
    fabric_clk leads the core_clk mean by 1.353 ns after 3 swaps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - partition setup / hold
     - +0.961 / +0.039 ns
     - +1.270 / +0.065 ns
   * - top setup / hold
     - +0.187 / +0.036 ns
     - +0.205 / +0.037 ns
   * - top port skew in shift, slow
     - 1.341 ns
     - 1.276 ns
   * - top cells placed, utilization
     - 88,045, 84.7%
     - 86,073, 84.4%
   * - partition cells placed, utilization
     - 19,452, 55.7%
     - 19,498, 55.8%
   * - power on the workload (top with partitions / partition)
     - 61.31 / 8.74 mW
     - 59.85 / 8.76 mW
   * - mutants caught (partition / top)
     - 28 / 26 of 30
     - 28 / 26 of 30 (control 19 / 20 of 20)

The partition came out as in the trial of the SRAM padding, figure for
figure (``2026-12-23-partition-sram-clocks-trial``). Its timing views carry
the changed tree, so the top's tree stage and repairs took other paths:
the top has 1,972 fewer cells, and its tree stage padded 7,926 leaf groups
into the skew window in four rounds.

Hand-off
--------

``make handoff`` on this build passed. Summary lines of its timing reports
(worst slack in ns, ``build/handoff/LEVEL/reports/timing_MODE_CORNER.txt``)::

    brx_lane func slow   core_clk setup 1.270  hold 0.158   lane_clk setup 10.065  hold 0.267
    brx_lane func fast   core_clk setup 5.144  hold 0.059   lane_clk setup 9.401   hold 0.073
    brx_lane shift slow  scan_clk setup 20.301 hold 0.155
    brx_lane shift fast  scan_clk setup 23.524 hold 0.059
    brx_top  func slow   core_clk setup 0.205  hold 0.102   fabric_clk 7.643 / 0.341
    brx_top  func fast   core_clk setup 3.955  hold 0.037   fabric_clk 9.295 / 0.085
    brx_top  shift slow  scan_clk setup 22.132 hold 0.102
    brx_top  shift fast  scan_clk setup 26.637 hold 0.037
    brx_lane Gray buses slow: PASS: 2 buses    fast: PASS: 2 buses
    brx_top  Gray buses slow: PASS: 8 buses    fast: PASS: 8 buses
    PASS: every macro and partition drawn as in its own GDS
    PASS: 4 partitions blocked on every layer they use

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

      core_clk      23805     4.080     5.100     1.062     0.800      0.745  FAIL (skew 1.062 ns over 0.800 ns)
      fabric_clk      141     2.446     2.700     0.408     0.500      0.194  pass
      lane0_clk        85     2.089     2.700     0.389     0.500      0.210  pass
      lane2_clk        85     2.093     2.700     0.390     0.500      0.210  pass
      core_clk     earliest 3.018 ns at u_lane0/u_eb.read_count[2]_reg/CLK
      core_clk     latest   4.080 ns at u_engine0.previous_word[58]_reg/CLK

  Lanes 1 and 3 read as lane 0. In the partition alone the core tree has
  2.271 ns and 0.588 ns, the lane tree 2.081 ns and 0.389 ns. The fast
  corner passes every clock.
- Flat timing passes in both modes at both corners: func setup +0.205 ns,
  hold +0.046 ns slow and +0.035 ns fast; shift hold +0.046 ns slow and
  +0.035 ns fast.
- IR drop: partition 0.603% (VDD) and 0.338% (VSS), top 0.468% and 0.879%,
  sums 1.071% and 1.217% against 3%, at 400.7 mW.
- Gray buses: 8 at the top and 2 in the partition pass at both corners,
  datapath at most 0.944 ns and spread at most 0.990 ns (slow).
- Latency: 13 cycles inside a frame, 18 at end of frame.
- Scan: 4 chains in the partition and 24 at the top shift their own
  patterns.
- Outline: partition 55.8%, channels 39.84 um, aspect 1.989, 72 lane input
  cells in the rows under the partitions and none outside them.

The own checks' summary names the commit "with local changes": the only
change in the clone was ``runs/signoff.csv``, which ``--record`` writes.

The core tree
-------------

The partition's SRAM padding did what the trial showed: the lane trees pass
flat (0.389 to 0.390 ns against 0.5 ns, 0.500 to 0.501 ns in release 1.1),
and the flat core tree's skew fell from 1.174 to 1.062 ns. The earliest
sink is now a partition register (``u_lane0/u_eb.read_count[2]_reg``,
3.018 ns on the early edge) instead of a partition SRAM, and the latest is
still in AAL5 engine 0 (``u_engine0.previous_word[58]_reg``, 4.080 ns). The
spread of the late arrivals alone is 0.745 ns, so the 5% derates add
0.317 ns.

The table gives the top's own core tree at the slow corner, timed alone
with each partition by its timing model, from the placement estimate in the
tree stage's database (``4_shift``), the global route's estimate
(``5_1_grt``) and the extracted slow parasitics of the routed top
(``6_final_slow.spef``, sta), late arrivals in ns. The sessions were run by
hand on this run's databases and are not part of the flow.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Placement estimate
     - Global route estimate
     - Extracted
   * - top registers, earliest / mean / 98th percentile / latest
     - 3.681 / 3.761 / 3.885 / 4.167
     - 3.582 / 3.801 / 3.967 / 4.312
     - 3.397 / 3.605 / 3.730 / 4.080
   * - partition clock pins, ``u_lane0`` to ``u_lane3``
     - 1.709, 1.795, 1.812, 1.808
     - 1.642, 1.761, 1.796, 1.690
     - 1.574, 1.683, 1.620, 1.562

The global route's estimate is no closer to the extracted arrivals than the
placement estimate, so balancing the tree again at global route would not
have served. Two causes remain, and neither is in the partition:

- The top's tail: 130 top registers lie above 3.85 ns extracted, up to
  0.35 ns above the 98th percentile. They are engine 0's previous word
  (64 registers, up to 4.080 ns) and group contexts (68, up to 3.986 ns),
  all behind clock gates. The skew window pads early registers up to the
  98th percentile and leaves the tail as it is.
- The partitions' registers arrive ahead of the top's. In the partition
  alone the core tree reaches its registers 1.861 to 2.272 ns after its
  pin, with the SDC's driving cell, and the top delivers the pins 1.56 to
  1.68 ns after its own pin. The tree stage keeps each partition pin on its
  own branch and does not pad it into the window.

The next attempt, not run, would pad each partition pin to the top's mean
arrival less the partition's mean latency from its timing view, and shorten
engine 0's gated branches.

What failed or is open
----------------------

- The own clock check fails on the flat core tree (1.062 ns against
  0.8 ns). Three different attempts have not closed it, and it stays in
  ``signoff/pending`` with the best figure, 0.938 ns of the closure run.
  The analysis above names the next step, which has not been run.
- The top's first ``--release`` run failed on ``record`` because it ran
  before this run's figures were recorded (see Sign-off).
- The top's ``--release`` runs and ``make handoff`` ran beside the top's
  sign-off in ``make signoff``, so the times of those overlap. The top's
  sign-off took longer than in release 1.1, most of it in the DRC deck.
- CI's early check of the top still runs without a timing view of the
  partition (README, Building and checking).
- CI (``.ci/run``) passed on a clean clone of f66874f with an empty HOME in
  22 min 15 s, beside the top's second ``--release`` run and the own
  checks, over its 20-minute aim. On an otherwise idle machine it took
  17 min 38 s at the last landing.
