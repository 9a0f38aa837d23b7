Core clock tree trial after release 1.2
=======================================

This trial built the core tree to the corrected budget (Clock trees in the
specification), one partition and one top, from the release 1.2 flow with
the tree changes of db45247. It is the fourth attempt at the flat core
skew. It was judged in the tree stage and at global route on nominal
arrivals, and on the routed partition on its extraction. The release run
that would judge the routed top at sign-off has not been made.

What was run
------------

- Estimate against extraction, on the release 1.2 databases (hand-run
  sessions): the partition's and the top's register arrivals on the
  placement estimate against the routed extraction, nominal, slow corner.
- Partition, twice, synthesis to abstract with ``THREADS=4``: the first
  with the new tree stage and global-route trim (54 min), the second also
  with the trim on the extracted wires before the ECO reroute (54 min).
- Top, floorplan to GDS with ``THREADS=8`` on the first partition's views:
  tree 2,500 s, shift hold 461 s, global route 480 s, detailed route
  6,114 s, GDS at 14:20.
- The tree stage's balancing alone on the release 1.2 top (three short
  sessions), to test the gate copies and the partition pin rule.

The estimate
------------

The platform gives estimated clock wires 2.49 ohm/um, about three times the
routed clock nets. On the partition the estimate was 0.222 ns late on
average and scattered by 0.051 ns (correlation 0.75); on the top by
0.124 ns and 0.040 ns (0.84). With 0.8 ohm/um and 0.145 fF/um at the slow
corner the partition's offset fell to 0.017 ns and its scatter to
0.030 ns (0.92), and the top's scatter to 0.025 ns (0.94). The global
route's own estimate was no better (scatter 0.033 to 0.038 ns with the
layer resistances scaled by 0.3 to 1.0), so the trim at global route also
reads the placement estimate. ``CLOCK_WIRE_RC`` holds the measured figure.

The partition
-------------

Core clock, nominal arrivals from the pin with the SDC's driving cell,
slow corner:

.. list-table::
   :header-rows: 1

   * - Step
     - Earliest
     - 98th percentile
     - Latest
     - Spread
   * - release 1.2, extracted
     - 1.772
     - 2.104
     - 2.163
     - 0.391
   * - tree builder and splits, estimate
     - 1.498
     - 2.017
     - 2.041
     - 0.543
   * - after the tree stage's balancing, estimate
     - 1.867
     - 2.017
     - 2.041
     - 0.174
   * - routed, extracted, before the trim (first run: final)
     - 1.773
     - 2.033
     - 2.075
     - 0.301
   * - second run, final, extracted
     - 1.912
     - 2.108
     - 2.164
     - 0.252

The estimate's window of 0.15 ns came out at 0.26 ns below the 98th
percentile on the routed wires, so the second run trims the extracted
arrivals to 0.15 ns ahead of the ECO repair and reroute (249 buffers). Its
own clock check reads 0.456 ns for the core tree at the slow corner (0.588
in release 1.2) and 0.390 ns for the lane tree (limit 0.5), setup slack
+1.385 ns and hold +0.016 ns after its last ECO stage. The nominal spread is
0.252 ns against the row's 0.25 ns; the latest sink lies 0.056 ns above the
98th percentile (row: 0.1 ns).

The top
-------

The tree stage rebuilt ten late gated branches (engine 1's buffer entries
and group contexts, engine 0's group context 5, a counter bank and two
beyond-window registers), 233 gates copies in all, removing the subtree
buffers that the tree builder had put under each gate (12 to 42 a gate).
Nominal arrivals on the estimate:

.. list-table::
   :header-rows: 1

   * - Step
     - Top's flops
     - Window SRAMs
     - Partition pins
   * - tree builder and splits
     - 2.783 / 3.345 / 3.503
     - 3.138 to 3.189
     - 1.454 to 1.555
   * - after balancing and partition pins
     - 3.170 / 3.341 / 3.456
     - 3.138 to 3.189
     - 1.538 to 1.618
   * - global route, after its trim
     - 3.158 / 3.340 / 3.455
     - 3.139 to 3.188
     - 1.605 to 1.702

(earliest / 98th percentile / latest, ns)

The top's own flops met their 0.30 ns row on the estimate (0.286 ns), and
the rebuilt branches no longer form a tail (latest 0.115 ns above the 98th
percentile, 0.35 ns in release 1.2). Two faults of this trial showed at
global route. The partition rule aligned every pin to the latest partition
edge, so each step could only raise the window's late edge, and the trim
at global route raised two pins by one buffer each (0.07 to 0.08 ns). The
window SRAMs were not padded at the top and stayed 0.03 ns below the flops.

On the routed top, flat with the first partition inside it, ``make
check-clocks`` reads:

::

  clock         sinks insertion     limit      skew     limit  late skew  result
  core_clk      23805     4.110     5.100     1.035     0.800      0.711  FAIL (skew 1.035 ns over 0.800 ns)
  fabric_clk      141     2.188     2.700     0.373     0.500      0.182  pass
  lane0_clk        85     2.114     2.700     0.408     0.500      0.228  pass
  core_clk     earliest 3.075 ns at u_win1.u_macro/A_CLK
  core_clk     latest   4.110 ns at u_lane2/u_store.g_bank_register[1].value[42]_reg/CLK

The fast corner passes (core skew 0.448 ns). Nominal flat arrivals,
extracted, slow (earliest / 98th percentile / latest, ns):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Release 1.2
     - This trial
   * - the top's own flops and SRAMs
     - 3.236 / 3.557 / 3.886
     - 3.237 / 3.455 / 3.589
   * - partition 0
     - 3.177 / 3.503 / 3.568
     - 3.469 / 3.735 / 3.780
   * - partition 2
     - 3.187 / 3.515 / 3.578
     - 3.603 / 3.869 / 3.914

The top's own sinks now meet their row nearly (0.352 ns against 0.30 ns,
the earliest being a window SRAM), and their tail is gone. The partitions
are the fault: their pins were carried to the latest partition edge and
one buffer further at global route, so they end 0.33 ns after the top's
latest flop and set N_max at 3.914 ns, over 3.7 ns. The flat figure is
1.035 ns (1.062 ns in release 1.2).

.. image:: brx_top_tree_trial.png
   :alt: the trial's routed top, the four partitions along the south edge under the strip

Changes that follow
-------------------

These are in the flow after this trial, tested in the tree stage on the
release 1.2 top but not yet routed:

- A partition pin is delayed only until its partition's latest register
  meets the latest of the top's own flops, and a buffer that would carry
  it more than 0.07 ns past is removed again
  (``PARTITION_LATENCY_OFFSET`` = 0.10 ns for the pin's edge in place).
- The top's window SRAMs are padded into the window (``CTS_SKEW_MACROS``).

Not done
--------

- The trim on the routed top, a check with a bounded number of rounds
  that records its best figure, is not in the flow. The top's routed
  database is judged only by ``make check-clocks``.
- Setup, hold, shift port skew, power and the other sign-off figures of
  this trial's top were not taken: only the release run's sign-off
  judges them.
