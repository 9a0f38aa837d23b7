Full sign-off run with the corners' wire capacitance
====================================================

``make signoff`` was started at commit 50283bc on an empty build folder. It
rebuilt both levels from their RTL to GDS, ran ``signoff run --record`` on
the partition while the top was built, then on the top, and then every own
check. Two changes since the previous full run (``runs/2026-12-22-full-signoff.rst``)
were under test:

- RTL (c0668ac): each AAL5 engine registers only bits 16 to 4 of the frame's
  byte limit and appends the constant 4'b1000. The previous run's register
  comparison had failed on bit 3, which synthesis tied to 1.
- Flow (50283bc): every stage's estimates take the wire capacitance 12%
  higher at the slow corner and 12% lower at the fast one, as sign-off
  extracts them; the final report and the partition's timing views use the
  same factors; and the global route stage repairs slew and capacitance
  again after its antenna diodes. The previous run's top had read -0.052 ns
  of setup in the flow and -0.681 ns at sign-off.

The run used 8 threads for the flow and 6 for the partition's sign-off. The
partition's sign-off was run a second time, on the same build, once its
pending rows had been brought up to date (below).

Partition
---------

Stage times (``make`` output), in seconds: synthesis 9, floorplan and grid
5, placement 43, scan 8, clock tree 38, shift hold 6, global route 50,
detailed route 435, routed-wire repair and reroute 619, fill and extraction
24, GDS 4, views 20. The global route stage's second repair found 4 slew
and 2 capacitance violations on nets that its diodes had loaded, and
buffered them.

The first sign-off ended ``SIGNOFF FAIL`` only on the pending list: the
hold and slew rows of the previous run had nothing under them any more.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_store.g_bank_register[0].value[0]_reg/Q 320.9 fF (at most 300)
   fail pending/slew/*: nothing fails under the pending row brx_lane:electrical:slew/*: remove the row
   fail pending/hold/*: nothing fails under the pending row brx_lane:slack:hold/*: remove the row

The two rows were removed and the capacitance miss listed. The second run
ended ``SIGNOFF OPEN brx_lane (not signed off): 27 passed; open:
electrical``. The new miss is a flop's output net of three pins, to a mux
250 um away and the next flop's scan input, which the routed-wire repair
judged on the wires before its own reroute.

.. list-table::
   :header-rows: 1

   * - Figure
     - dca4603
     - 50283bc
   * - Setup, slow (ns)
     - +0.311
     - +0.966
   * - Hold, fast (ns)
     - -0.109
     - +0.041
   * - Pins over their slew limit
     - 1
     - 0
   * - Pins over their capacitance limit
     - 0
     - 1
   * - Power on the workload run (mW)
     - 9.23
     - 8.58
   * - Cell area (um2)
     - 342,483
     - 337,077
   * - Verdict
     - FAIL (2 checks)
     - OPEN (1 check)

Top
---

Stage times, in seconds: synthesis 42, floorplan and grid 12, placement
315, scan 75, clock tree 944, shift hold 44, global route 296, detailed
route 4,716, routed-wire repair 17 (off at the top), fill and extraction
125, GDS 11. The outline is the same as before (die 4,743.36 x
2,385.18 um). At global route the flow read -0.097 ns of setup (2
endpoints) at the slow corner with the new factors, against -0.052 ns
without them in the previous run; the final report read -0.343 ns and
hold -0.017 ns.

The sign-off ended:

.. code-block:: text

   SIGNOFF FAIL brx_top (not signed off): 24 passed; failed: rtl, antenna, electrical; open: slack, clocks, levels; not applicable: frozen, rebuilt, faults, record

The register comparison now passes; ``rtl`` and ``electrical`` failed on
the pending list only, whose register and capacitance rows had nothing
under them any more. The lock, the design, the bench (19 tests, 39 s),
coverage (99.19% of lines, 98.22% of branches), mutants (26 of 30, 19 of 20
in control logic), gate-level simulation, equivalence, structure,
crossings, placement, the grid, routing, power (62.23 mW on the workload
run), IR drop, DRC (4,342 s) and LVS passed. The misses, in the tool's own
lines:

.. code-block:: text

   fail nets: 3 nets break an antenna rule: lane2_pair[0] on Metal2 at wire47409/A (ratio 1867.69, at most 200.00), lane2_data[1] on Metal2 at wire47412/A (ratio 1862.11, at most 200.00), lane0_pair[3] on Metal2 at wire47413/A (ratio 465.40, at most 200.00)
   fail slew/func/slow_1p08V_125C: 8 pins over; worst _67725_/A 3.237 ns (at most 2.507), ANTENNA_162/A 3.237 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 7 pins over; worst _67725_/A 2.548 ns (at most 2.507), ANTENNA_162/A 2.548 ns (at most 2.507)
   fail setup/func/slow_1p08V_125C: -0.34326 ns (at least 0), u_seq_window.head_state[1]_reg/Q to u_seq_window.g_held[1].u_held_gate.u_cell/GATE; 7 of 28063 endpoints miss, by 1.036 ns in all
   fail hold/func/fast_1p32V_m40C: -0.001131 ns (at least 0), u_lane3/arr_sid[6] to u_seq_window.capture_sid[42]_reg/D; 1 of 27977 endpoints miss, by 0.001131 ns in all
   fail output_hold/shift/fast_1p32V_m40C: -0.23372 ns (at least 0), u_lane0/scan_out[0] to scan_out[0]; 1 of 218 endpoints miss, by 0.2337 ns in all
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 3.5791 ns (at most 1.5), u_ahb_slave.access_address[3]_reg/CLK at 0.8705, mean 4.45; 98 of 7883 port registers over

(The shift mode's slew lines repeat the functional ones; output hold in
shift also missed by 0.197 ns at typical and 0.088 ns at slow, port skew
by 2.242 ns at typical and 1.521 ns at fast.)

.. list-table::
   :header-rows: 1

   * - Figure
     - dca4603
     - 50283bc
   * - Setup, slow (ns)
     - -0.681 (118 endpoints, 33.85 in all)
     - -0.343 (7, 1.036 in all)
   * - Hold, fast, func (ns)
     - -0.015 (3)
     - -0.001 (1)
   * - Output hold in shift, fast (ns)
     - -0.155
     - -0.234
   * - Port skew in shift, slow (ns)
     - 3.655
     - 3.579
   * - Pins over their slew / capacitance limit, slow
     - 5 / 3
     - 8 / 0
   * - Nets over the antenna ratio
     - 0
     - 3
   * - Register comparison
     - 42 registers differ
     - passed
   * - Cell area (um2)
     - 1,648,533
     - 1,650,168
   * - Power on the workload run (mW)
     - 64.09
     - 62.23
   * - Checks failed or open
     - 6
     - 6 (rtl and electrical on the pending list alone)

The top's sign-off was then run again on the same build with the pending
rows brought up to date. It ended ``SIGNOFF OPEN brx_top (not signed off):
25 passed; open: antenna, slack, clocks, electrical, levels``, with the same
figures; every miss now stands under a row.

Diagnosis, from the reports named:

- setup: the five endpoints that sign-off's report lists (of seven) are
  clock-gate enables: ``u_seq_window``'s held-cell and expected-cell gates
  and ``u_delivery``'s command gates. On the worst one the launching register is clocked at
  5.08 ns and the gate at 3.61 ns, since the gate stands ahead of its
  registers' branch of the tree, and the enable logic itself takes 7.4 ns
  (flow's final report, slow corner).
- slew: all eight pins are on one net, ``scan_mode`` after its port buffer
  (``scan_mode_buffer35766``, sg13g2_buf_4), which runs about 3.6 mm along
  the strip to the four partitions' ``scan_mode`` pins, top logic and seven
  diodes. The functional constraints hold ``scan_mode`` at 0, so the flow's
  repair, which reads them, never judges the net. The next run repairs it
  with the case analysis taken off, as the routed-wire repair already does
  for ``scan_en``.
- antenna: the three nets are lane inputs. The top's input buffer of each
  lane port stands in the strip, since the partitions fill the row down to
  the south core edge, so the net runs from its pin at the south edge past
  the partition to the strip and back down to the partition's pin, about
  3.3 mm. The router's three antenna rounds left these three. The fix is
  in the floorplan and placement of the lane ports' buffers (or none at the
  top, where the partition buffers its own inputs).
- output hold and port skew in shift: as in the previous run, the one scan
  clock reaches the fabric's registers through the fabric tree and the
  core's through the core tree; the worst output is now the partition 0
  chain's ``scan_out[0]``.

.. image:: brx_top_final.png
   :alt: the routed top of this run

Own checks
----------

``make own-checks`` ran after both sign-offs. Its summary
(``build/signoff/own_checks.txt``):

.. code-block:: text

   latency    pass
   xprop      pass
   scan-lane  pass
   scan-top   pass
   gray       pass
   clocks     FAIL
   flat       FAIL
   ir         pass
   outline    pass

   duration: 3 h 37 min (13024 s) of make signoff from its clean build
   FAIL: 2 of 9 checks

The clock trees at the slow corner (the fast corner passed):

.. code-block:: text

   brx_lane alone
   core_clk       2560     2.750     5.100     0.739     0.800      0.528  pass
   lane_clk         85     1.950     2.700     0.404     0.500      0.241  pass
   brx_top, flat
   core_clk      23807     5.261     5.100     1.234     0.800      0.811  FAIL (insertion 5.261 ns over 5.100 ns, skew 1.234 ns over 0.800 ns)
   fabric_clk      140     1.131     2.700     0.304     0.500      0.217  pass
   lane0_clk        85     2.422     2.700     0.449     0.500      0.241  pass
   lane1_clk        85     2.569     2.700     0.463     0.500      0.241  pass
   lane2_clk        85     2.567     2.700     0.463     0.500      0.241  pass
   lane3_clk        85     2.542     2.700     0.460     0.500      0.241  pass

The lane clocks now pass flat (3.087 to 3.165 ns before), and the
partition's own core skew passes (1.072 ns before). The flat core tree's
earliest pin is a top register at 4.027 ns and its latest a partition
register at 5.261 ns (``u_lane2/u_pairs.g_pair[9].u_parity_errors.value[14]``),
so the top's tree still reaches the partitions' pins too late.

Flat timing missed setup at the slow corner in ``func`` only, by 0.287 ns
on 7 endpoints; hold, recovery and removal passed in both modes at both
corners (at least 0.028 ns). The other checks: in-order latency at most 13
core cycles inside a frame and 18 at end of frame (limit 20), no control
output unknown after any reset, every chain of both levels shifts its
pattern, the eight Gray buses of the top at most 0.975 ns of datapath and 1.131 ns
of spread (slow corner; limits 5.0 and 1.5), IR drop
1.121% on VDD and 1.272% on VSS at the top and at most 1.526% summed with
the partition (limits 1.5% and 3%), and the outline, channels (39.84 um)
and aspect (1.989) as before.

The Gray pointer buses, flat at the top (``make check-gray``, ``build/signoff/own_checks/gray.log``):

.. code-block:: text

   Gray pointer buses of brx_top at the slow corner (max RC), 4 partition(s)
   bus                                  direction bits  datapath  earliest    latest    spread  result
   u_lane0/u_eb.u_wr_gray_sync          write        9     0.970     2.332     3.375     1.043  pass
   u_lane0/u_eb.u_rd_gray_sync          read         9     0.975     4.694     5.813     1.119  pass
   u_lane1/u_eb.u_wr_gray_sync          write        9     0.970     2.465     3.522     1.057  pass
   u_lane1/u_eb.u_rd_gray_sync          read         9     0.975     4.696     5.815     1.119  pass
   u_lane2/u_eb.u_wr_gray_sync          write        9     0.970     2.463     3.520     1.057  pass
   u_lane2/u_eb.u_rd_gray_sync          read         9     0.975     4.806     5.937     1.131  pass
   u_lane3/u_eb.u_wr_gray_sync          write        9     0.970     2.441     3.495     1.055  pass
   u_lane3/u_eb.u_rd_gray_sync          read         9     0.975     4.670     5.787     1.117  pass
   PASS: 8 buses
   Gray pointer buses of brx_top at the fast corner (min RC), 4 partition(s)
   bus                                  direction bits  datapath  earliest    latest    spread  result
   u_lane0/u_eb.u_wr_gray_sync          write        9     0.342     0.910     1.275     0.365  pass
   u_lane0/u_eb.u_rd_gray_sync          read         9     0.356     1.981     2.400     0.420  pass
   u_lane1/u_eb.u_wr_gray_sync          write        9     0.342     0.922     1.289     0.367  pass
   u_lane1/u_eb.u_rd_gray_sync          read         9     0.356     1.983     2.402     0.420  pass
   u_lane2/u_eb.u_wr_gray_sync          write        9     0.342     0.922     1.289     0.367  pass
   u_lane2/u_eb.u_rd_gray_sync          read         9     0.356     2.045     2.472     0.426  pass
   u_lane3/u_eb.u_wr_gray_sync          write        9     0.342     0.921     1.287     0.367  pass
   u_lane3/u_eb.u_rd_gray_sync          read         9     0.356     1.985     2.405     0.420  pass
   PASS: 8 buses

``make handoff`` then collected each level's GDS, netlist, SPEF (nominal,
slow and fast), LEF, Liberty views of the three corners and both modes'
SDC from this build into ``build/handoff/``.

Next
----

The misses that remain, with the fix that the reports point to:

- the flat core tree: the top's tree must deliver the clock to each
  partition pin early by the partition's own insertion (about 1.2 ns more
  than now);
- setup at clock-gate enables: the gates' clock arrives 1.5 ns before the
  launching registers';
- the ``scan_mode`` net: repair with its case analysis taken off;
- the lane inputs' antenna: buffers of the lane ports beside their pins, or
  none at the top;
- the shift mode's one scan clock through the fabric and core trees, which
  sets port skew and output hold;
- the partition's one capacitance pin, repaired on wires that are then
  routed again.
