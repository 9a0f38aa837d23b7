Partition SRAM clocks in the skew window (trial)
================================================

The second closure run and the release 1.1 run leave the flat core tree at
1.167 and 1.174 ns of skew against 0.8 ns, and the lane trees at 0.500 to
0.501 ns against 0.5 ns. This trial
is the third change aimed at the flat core skew, after the 300 um trunk
buffers and delayed clock gates of the closure run (0.938 ns) and the
regrouped fanout split with the 0.2 ns window of the second closure run
(1.167 ns).

Diagnosis
---------

The clock check of the partition alone, slow corner, in the second closure
run and again, figure for figure, in the release 1.1 run::

    core_clk       2560     2.243     5.100     0.703     0.800      0.541  pass
    lane_clk         85     2.101     2.700     0.500     0.500      0.331  pass
    core_clk     earliest 1.540 ns at u_eb.u_sram.u_macro/B_CLK

Arrivals by the cell that drives each clock pin, late edge, partition
alone:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Driver
     - Count
     - Late arrival (ns)
   * - elastic buffer SRAM port B, bank 0 SRAM
     - tree builder's delay buffers (``sg13g2_buf_16``)
     - 2
     - 1.702, 1.761
   * - bank 1 and descriptor SRAMs
     - location split buffers
     - 2
     - 1.994, 2.097
   * - registers on the tree builder's leaves
     - ``sg13g2_buf_16``
     - 400
     - 1.897 to 2.196
   * - registers padded by the window
     - ``sg13g2_buf_4``
     - 2,115
     - 1.861 to 2.218
   * - elastic buffer SRAM port A (lane clock)
     - delay buffer
     - 1
     - 1.770, against 1.870 to 2.101 for the lane registers

The tree builder reaches the SRAMs on a macro branch of its own, and the
window pads registers only, so two SRAMs stand 0.2 to 0.3 ns ahead of the
registers. The early edge of those SRAMs is the earliest arrival of the
flat tree (``u_lane3/u_eb.u_sram.u_macro/B_CLK``, 2.860 ns), and of the lane
trees.

Change
------

With ``CTS_SKEW_MACROS = 1`` the window loop of ``flow/cts.tcl`` also
buffers each SRAM clock pin of a clock that arrives more than
``CTS_SKEW_WINDOW`` before the clock's 98th percentile, one
``sg13g2_buf_4`` a round. The partition sets it.

What was run
------------

The partition's stages from the clock tree to GDS, at 4 threads, on the
second closure run's placed and scanned partition, whose stages before the
tree are those of 1.1. The flat figures time that run's routed top with
the trial's partition inside it, through the project's clock and flat
timing checks (``make check-clocks`` and ``check-flat`` pointed at a build
folder that holds both). The top was not built again, so its tree did not
see the partition's new timing model, and neither level was signed off.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless stated
     - Second closure run
     - Trial
   * - SRAM clock pins, late, partition alone
     - 1.702 to 2.097 ns
     - 1.953 to 2.165 ns
   * - partition core tree, insertion / skew / late skew
     - 2.243 / 0.703 / 0.541 ns
     - 2.271 / 0.588 / 0.410 ns
   * - partition lane tree, insertion / skew
     - 2.101 / 0.500 ns
     - 2.081 / 0.389 ns
   * - partition setup / hold (flow's final report)
     - +0.961 / +0.034 ns
     - +1.270 / +0.059 ns
   * - partition cells, utilization
     - 19,452, 55.7%
     - 19,498, 55.8%
   * - flat core tree, insertion / skew
     - 4.027 / 1.167 ns
     - 4.027 / 1.024 ns
   * - flat lane trees, skew
     - 0.500 to 0.501 ns
     - 0.389 to 0.390 ns
   * - flat func setup, slow / hold, fast
     - pass (own check)
     - +0.129 / +0.036 ns

What is left
------------

The lane trees now pass with 0.11 ns to spare. The flat core tree still
misses by 0.224 ns, for two causes that this trial does not touch:

- The routed wires move the top's branches away from the balance that the
  tree stage set on placement estimates. On the estimate the four
  partition clock pins are reached within 0.032 ns (1.807 to 1.839 ns) and
  the top's registers at 3.698 to 4.101 ns; extracted, ``u_lane3`` is
  reached 0.18 ns before the others (1.672 against 1.811 to 1.854 ns at
  its first buffer) and the top's registers spread from 3.471 to 4.027 ns.
- The top's latest registers are the engines' context registers behind
  their gates (engine 0 up to 4.027 ns, 95th percentile 3.966 ns).

Closing the rest needs the top's tree judged and padded on routed wires,
and the full run that builds the top on this partition.
