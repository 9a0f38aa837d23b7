Clock trees across levels and modes
===================================

Three misses of the full sign-off run of 50283bc had one cause, trees built
one level and one mode at a time::

    check-clocks  core_clk  23807 sinks  insertion 5.261  skew 1.234  FAIL
    port_skew/shift/slow_1p08V_125C/scan_clk  3.5791 ns (at most 1.5), u_ahb_slave.access_address[3]_reg/CLK at 0.8705, mean 4.45
    hold_slack_shift_fast  -0.234 ns  u_lane0/scan_out[0] -> scan_out[0]

Diagnosis
---------

The tree builder put a buffer every 100 um along its trunk. Between the
core clock pin and a clock gate on the top's macro branch it placed 16 to 17
buffers (``CTS-0012``/``CTS-0013`` in the tree log), and the gated branches
below added up to six more. The top's registers came out at 4.74 to 5.30 ns
on the placement estimate and 4.03 ns and later when routed, while the
partitions' pins were reached at 2.69 to 2.76 ns and added the partition's
own 2.75 ns. The fabric tree, at 0.87 ns, stood 3.58 ns before the mean of
the port registers in ``shift``, where one scan clock drives every tree.

Fixes
-----

- Trunk buffers 300 um apart at both levels (``CTS_BUFFER_DISTANCE``).
- Clock gates delayed ahead of their own clock pin, while their latest
  register stays before the clock's mean, so that the padding of their
  leaves goes ahead of the gate and the enable path keeps it.
- Delay cells at the fabric clock's root, sized from the core tree as built:
  the fabric registers' mean brought toward the core's, and stopped before
  the latest fabric register passes 2.3 ns on the estimate.
- The lane tree in the partition stopped at 2.1 ns in the same way.
- Delay cells ahead of each scan output whose shift hold slack is under
  0.45 ns at the top.

A first try with a 0.4 ns hold margin on every shift path took the top to
7,922 hold buffers and the resizer's limit::

    [INFO RSZ-0032] Inserted 7922 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

so only the scan outputs are padded beyond the flow's margin.

Trials
------

Each trial ran the tree stage on 50283bc's placed netlists. Figures are the
placement estimate at the slow corner after the stage's repair, from one
script that reads every register's clock arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - 50283bc (100 um)
     - 300 um
     - 300 um, gates and fabric aligned
   * - Top's core registers, min / mean / max (ns)
     - 4.744 / 4.860 / 5.303
     - 4.002 / 4.112 / 4.533
     - 4.003 / 4.112 / 4.533
   * - Partition pins (ns)
     - 2.686 to 2.755
     - 1.858 to 1.964
     - 1.858 to 1.964
   * - Partition's core registers, min / mean / max (ns)
     - 2.538 / 2.655 / 2.958
     - 2.056 / 2.169 / 2.412
     - 2.065 / 2.169 / 2.412
   * - Fabric registers, min / max (ns)
     - 0.909 / 1.124
     - 0.812 / 1.025
     - 2.475 / 2.688
   * - Top's core setup after the tree stage (ns)
     - -0.173
     - -0.177
     - -0.051
   * - Scan outputs with less than 0.45 ns of shift hold
     - not measured
     - not measured
     - none (17 padded with 1 to 5 delay cells)

The third trial stopped the fabric tree at a 2.6 ns cap, and its latest
fabric register rose 0.16 ns in the repair that follows, so the cap is now
2.3 ns. In that trial the gate rule compared each gate's earliest register
with the clock's 98th percentile and moved two gates. The rule in the flow
compares the latest register with the mean.

Closure run
-----------

In the closure run the gate rule delayed 12 gates and the leaf padding
touched 980 groups (2,832 in the third trial), and the tree stage's
estimate put the top's core registers at 3.334 to 3.937 ns (mean 3.471) and
the fabric registers at 1.878 to 2.180 ns. The routed figures, from
``make check-clocks`` (slow corner, flat at the top) and the top's sign-off
``clocks`` check:

.. list-table::
   :header-rows: 1

   * - Figure
     - 50283bc
     - Closure run
     - Limit
   * - Core insertion / skew, flat
     - 5.261 / 1.234 ns
     - 3.792 / 0.938 ns
     - 5.1 / 0.8 ns
   * - Core, earliest / latest
     - 4.027 (top) / 5.261 ns (partition)
     - 2.854 (top) / 3.792 ns (partition)
     -
   * - Core inside the partition, insertion / skew
     - 2.750 / 0.739 ns
     - 2.227 / 0.670 ns
     -
   * - Lane insertion / skew, flat (worst lane)
     - 2.569 / 0.463 ns
     - 2.105 / 0.522 ns
     - 2.7 / 0.5 ns
   * - Lane inside the partition, insertion / skew
     - 1.950 / 0.404 ns
     - 2.094 / 0.520 ns
     - 2.7 / 0.5 ns
   * - Fabric insertion / skew
     - 1.131 / 0.304 ns
     - 2.045 / 0.444 ns
     - 2.7 / 0.5 ns
   * - Shift port skew, slow / typical / fast
     - 3.579 / 2.242 / 1.521 ns
     - 1.490 / 0.945 / 0.653 ns
     - 1.5 ns
   * - Shift output hold, fast (sign-off)
     - -0.234 ns (``scan_out[0]``)
     - -0.005 ns (``scan_out[23]``)
     - 0 ns

The core's late edge came down by 1.5 ns and the shift port skew is met at
every corner, with 0.010 ns to spare at the slow one. Two misses remain and
one is new:

- The core's flat skew, 0.938 ns: the top's registers now arrive earlier
  than the partitions' (earliest a window valid bit at 2.854 ns, latest a
  bank register in ``u_lane1`` at 3.792 ns). The partition pins are reached
  at about 1.7 ns on the macro branch and the partition adds its 2.2 ns,
  while the top's own registers settle near 3.3 ns. The top's tree must
  now deliver the partition pins about 0.3 ns earlier, or hold its own
  registers that much later.
- The lane tree's skew, 0.520 ns in the partition against 0.5 ns, new: its
  earliest register (``u_eb.write_count[3]``) and its latest (the write
  pointer's Gray synchronizer) moved apart with the partition's new tree
  and route.
- The fabric chain's end at ``scan_out[23]`` came out 0.005 ns short of
  hold at the fast corner after its padding to 0.48 ns on the estimate.
