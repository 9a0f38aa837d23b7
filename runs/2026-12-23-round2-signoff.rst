Second closure run: both levels signed off
==========================================

This run built both levels from an empty build folder with the fixes below
and signed off each level. The partition passed in the run itself. The top
passed on its routed database after one ECO stage was added and rerun.

Causes and fixes
----------------

Partition slew and capacitance
   All four slew misses of release 1.0 were ``sg13g2_buf_1`` wire buffers
   that the routed-wire repair had made. Their nets had no extracted wires,
   so the resizer sized them on a wire load model (EST-0027). Every net is
   now judged once more on placement estimates before the reroute, which
   found 7 slew violations and fixed them with 5 buffers. The capacitance
   miss was a two-load bank register net that the reroute took from 414 um
   to 1,480 um around a crowded corner. The second ECO stage now repairs
   and routes once more if the rerouted wires still break a limit. In this
   run they did not, so it only reported.

Top setup at clock-gate enables
   The kit allows 2.5 ns of slew, and the worst enable cone had 1.0 ns edges
   on long nets, which raised the gate's setup time to 0.475 ns. The top's
   repairs now hold data nets to 1.2 ns, and the setup repair at global
   route aims 0.45 ns high, since the routed top had read 0.35 ns less
   slack than its global route.

Top fanout
   The engines' gated context clocks had about a hundred sinks each, which
   the tree builder left unbuilt, and the flow's split gave their root up to
   14 buffers. Such nets are now grouped again by count.

Port skew in shift
   The first sign-off of the routed top failed one item that release 1.0
   had passed::

       fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.5786 ns (at most 1.5), u_ahb_slave.access_address[5]_reg/CLK at 1.934, mean 3.513; 37 of 7885 port registers over

   The core tree came out later (see below), and the fabric tree's delay
   cells had been sized on the estimate. The top's last ECO stage now swaps
   those cells for ``sg13g2_dlygate4sd2_1``, which has the same footprint
   and pins and so needs no new wire, one at a time until the earliest
   fabric register leads the core registers' mean by at most 1.35 ns::

       fabric_clk leads the core_clk mean by 1.674 ns
       fabric_clk leads the core_clk mean by 1.590 ns
       fabric_clk leads the core_clk mean by 1.508 ns
       fabric_clk leads the core_clk mean by 1.425 ns after 3 swaps

   Sign-off then read 1.344 ns. The fabric tree's insertion rose from 2.216
   to 2.465 ns against 2.7 ns.

IR drop
   The IR-drop check had propagated the inputs' activity through the
   logic. Sta treats the reconverging inputs of the CRC-32 trees as
   independent, which gave their cells about 30 transitions a cycle, and 14
   such cells drew 1.4 mW from one 75 um stretch of rail. Every net now
   toggles on 10% of its clock's cycles.

What was run
------------

``make signoff THREADS=8`` started at 09:55 on a clean clone of e602a7a
with an empty build folder. Before the top's placement began, 8e1cde1 (the
setup margin at global route) was pulled into the clone. The partition's
global route had already run by then, with the script before the margin's
line, which does not apply to the partition. Before the top's sign-off
read them, its pending rows were brought up to date (899aa92).

The partition's sign-off gave SIGNOFF PASS. The top's first sign-off was
stopped after its slack, electrical and clocks checks had finished: slack
and electrical failed only on pending rows that nothing failed under any
more, and clocks failed on the port skew above. The ECO stage was written
and tried on a copy (7b71a8c), the top's last three stages were run again
in the same build (``make -f mk/flow.mk FLOW_DESIGN=brx_top flow-eco-final
flow-final flow-gds``), and ``signoff run signoff/brx_top.toml -j 8 --record``
was run on the result. The own checks were run again on the same build.
A full ``make signoff`` at 7b71a8c has not been run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition, synthesis to abstract
     - 21 min (detailed route 418 s, ECO 601 s, final ECO stage 15 s)
   * - top, floorplan to GDS
     - 108 min (tree 1,729 s, shift hold 399 s, global route 244 s, detailed route 3,596 s)
   * - partition sign-off
     - 12 min 28 s
   * - top ECO stage, final and GDS, run again
     - 3 min 49 s
   * - top sign-off
     - 68 min 21 s
   * - own checks, on the final build
     - 13 min 55 s

Results
-------

::

    SIGNOFF PASS brx_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS brx_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - partition setup / hold
     - +0.979 / +0.059 ns
     - +0.961 / +0.039 ns
   * - partition slew / capacitance pins over
     - 4 / 1
     - 0 / 0
   * - top setup / hold
     - -0.339 / +0.037 ns
     - +0.129 / +0.036 ns
   * - top shift output hold
     - -0.005 ns
     - met (shift hold +0.036 ns)
   * - top fanout pins over
     - 20
     - 0
   * - top port skew in shift
     - 1.490 ns
     - 1.344 ns
   * - top cells placed
     - 77,952
     - 88,041
   * - partition cells placed, utilization
     - 19,046, 55.4%
     - 19,452, 55.7%
   * - power on the workload (top with partitions / partition)
     - 56.60 / 8.40 mW
     - 61.31 / 8.74 mW
   * - top mutants caught
     - 26 of 30
     - 26 of 30 (control 20 of 20)
   * - IR drop, top's own share (worst rail)
     - 2.046%
     - 1.125% (partition 0.603%, sum 1.728%)
   * - flat core clock skew / insertion
     - 0.938 / 3.792 ns
     - 1.167 / 4.027 ns
   * - lane clock skew, flat
     - 0.522 ns
     - 0.501 ns

Own checks: 8 of 9 pass (latency 13 and 18 cycles, four-state reset, scan
at both levels, Gray buses, flat timing in both modes at both corners, IR
drop, outline). The clocks check fails.

What failed or is open
----------------------

- Flat core clock skew got worse, 1.167 ns against 0.8 ns. The latest
  register is now in an AAL5 engine's context (4.027 ns), one buffer level
  deeper after the regrouped fanout split, and the 0.2 ns window padded
  more top registers toward the late ones. The earliest is a partition's
  elastic buffer SRAM at 2.860 ns on the early edge.
- The lane clock's skew in the flat top is 0.500 to 0.501 ns against
  0.5 ns. The partition alone passes at 0.500 ns.
- The top's sign-off and its last stages ran outside the one ``make
  signoff`` run, as described above.
- ``make handoff`` was not run on this build, so the hand-off views of
  release 1.0 are the last ones built.
