Full sign-off run
=================

``make signoff`` was started at commit dca4603 on an empty build folder. It
rebuilt both levels from their RTL (frozen at ad62277) to GDS, ran
``signoff run --record`` on the partition while the top was built, then on
the top, and then every own check. The partition's configuration was that
of f7aecdb, committed while the partition was being routed (its shift input
budget, see below). The run used 8 threads for the flow and 6 for the
partition's sign-off.

Partition
---------

Stage times (``make`` output):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to scan
     - 82
     - placed at 52.5%, 2,640 scan flops on four chains
   * - clock tree, shift hold
     - 54
     - two delay cells ahead of ``lane_clk`` (1.950 to 0.452 ns behind
       ``core_clk``), 309 skew groups, 20 shift hold buffers
   * - global route
     - 582
     - no overflow after 29 extra rounds
   * - detailed route
     - 597
     - no violation
   * - routed-wire repair and reroute
     - 802
     - 4 hold buffers, 17 nets repaired for slew and capacitance
   * - fill, extraction, GDS, views
     - 40
     - 55.6% utilization

The sign-off ended ``SIGNOFF FAIL brx_lane (not signed off): 26 passed;
failed: slack, electrical``. Equivalence, crossings (with the new entries),
structure (with the unread ``csr_wdata`` bits listed), the grid, routing,
antennas, power (9.23 mW on the workload run), IR drop, DRC, LVS, the bench,
coverage (100% of lines, 99.5% of branches), mutants (27 of 30, 19 of 20 in
control logic) and gate-level simulation of both netlists with random
power-up values all passed. The clocks passed at every corner in both
modes, with 66 ps of clock slew at the typical corner and 0.434 ns of port
skew in shift. The two misses sit at bank 1's data pins:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.10888 ns (at least 0), u_parser.store_data[18]_reg/Q to u_bank1.u_macro/A_DIN[18]; 2 of 5583 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_bank1.u_macro/A_DIN[9] 0.6139 ns (at most 0.5952)

Both nets were repaired on the wires extracted before the repair's own
reroute, and came out of the reroute short of their margin. A second trial
with wider margins moved the misses to other nets
(``runs/2026-12-22-partition-trial.rst``). Both stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - df7d218
     - dca4603
   * - Setup, slow (ns)
     - +1.005
     - +0.311
   * - Hold, fast (ns)
     - -0.065 (shift)
     - -0.109 (1 net, both modes)
   * - Clock slew, typical (ps)
     - 322
     - 66
   * - Port skew in shift (ns)
     - 1.521
     - 0.434
   * - Pins over their slew limit
     - 1
     - 1
   * - Utilization
     - 57.9%
     - 55.6%
   * - Gate-level simulation
     - failed
     - passed
   * - Checks failed
     - 7
     - 2

Top
---

Stage times (``make`` output):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, floorplan, power grid
     - 57
     - 48,763 cells; die 4,743.36 x 2,385.18 um from GROWTH 0.37
   * - placement, scan
     - 327
     - 13,705 scan flops on eight chains of the top's own
   * - clock tree
     - 642
     - 1,195 and 106 skew groups
   * - shift hold
     - 43
     - hold in shift -2.991 to +0.100 ns with 352 buffers
   * - global route
     - 330
     - no overflow; the flow's timing read setup -0.052 ns (1 endpoint) and
       hold -0.054 ns (3); 173 antenna diodes
   * - detailed route
     - 3,594
     - 27,802 violations in the first pass, none at the end
   * - routed-wire repair
     - 17
     - not run at the top in this run (``ECO_REPAIR = 0``)
   * - fill, extraction, GDS
     - 92
     - 83.8% of the core with macros; the flow's final timing read setup
       -0.052 ns and hold -0.015 ns

The sign-off ended:

.. code-block:: text

   SIGNOFF FAIL brx_top (not signed off): 24 passed; failed: rtl, structure, slack, clocks, electrical, levels; not applicable: frozen, rebuilt, faults, record

The lock, the design, the bench (19 tests, 42 s), coverage (99.19% of lines,
98.22% of branches), mutants (26 of 30, 19 of 20 in control logic, the same
survivors as the specification lists), gate-level simulation, equivalence
with the synthesized netlist, crossings, placement, the grid, routing,
antennas, power (64.09 mW on the workload run, each partition with 9.23 mW of
its own run), IR drop (0.119%), DRC and LVS passed. DRC was the last check
to end, at 4,541 s. The misses, in the tool's own lines:

.. code-block:: text

   fail registers: 42 of 13729 registers' next states differ from the RTL: u_engine0.resolution_entry[0].entry[0], ... and 37 more
        note: 2 registers of the RTL have no partner: u_engine1.frame_limit[3], u_engine0.frame_limit[3]
   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": frame0_tid[0], frame1_tid[0]
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   fail setup/func/slow_1p08V_125C: -0.68093 ns (at least 0), u_seq_window.step_group_q[0]_reg/Q to u_seq_window.ref_state[27]_reg/D; 118 of 28063 endpoints miss, by 33.85 ns in all
   fail hold/func/fast_1p32V_m40C: -0.014925 ns (at least 0), u_lane1/arr_sid[4] to u_seq_window.capture_sid[16]_reg/D; 3 of 27977 endpoints miss, by 0.02433 ns in all
   fail output_hold/shift/typ_1p20V_25C: -0.070855 ns (at least 0), u_csr_bridge.held_wdata[22]_reg/Q to scan_out[23]; 1 of 218 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.15481 ns (at least 0), u_csr_bridge.held_wdata[22]_reg/Q to scan_out[23]; 1 of 218 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.014925 ns (at least 0), u_lane1/arr_sid[4] to u_seq_window.capture_sid[16]_reg/D; 3 of 27977 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 3.6548 ns (at most 1.5), u_csr_bridge.held_wdata[9]_reg/CLK at 0.9704, mean 4.625; 98 of 7883 port registers over
   fail port_skew/shift/typ_1p20V_25C/scan_clk: 2.2948 ns (at most 1.5), ...; 98 of 7883 port registers over
   fail port_skew/shift/fast_1p32V_m40C/scan_clk: 1.5705 ns (at most 1.5), ...; 98 of 7883 port registers over
   fail slew/func/slow_1p08V_125C: 5 pins over; worst _67705_/A 3.514 ns (at most 2.507), _38365_/A 3.514 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst input34688/X 658.6 fF (at most 600), input34677/X 642.2 fF (at most 600)
   fail slew/func/typ_1p20V_25C: 4 pins over; worst _67705_/A 2.804 ns (at most 2.507)
   fail brx_lane: build/signoff/brx_lane/report.json says FAIL

(The shift mode's slew and capacitance lines repeat the functional ones.)

Diagnosis, from the reports named:

- rtl: the frame's byte limit in each AAL5 engine is 48 times the cell count
  plus 40, so its bit 3 is 1 after every load. The register has no reset,
  synthesis tied the bit to 1, and the comparison then had an RTL register
  without a partner, whose free start value reaches the 42 resolution
  registers. The bit is read only at a cell's trailer, after that cell's
  start has loaded it. Listed under ``[[retimed]]``, as the tool's note
  offers for a recoded register, the bits gave ``error run: nothing behind
  [[retimed]] changed in the random cycles`` in a run of ``--only rtl`` on
  the same layout, since random inputs reach no trailer; the entry was taken
  out again. The fix is in the RTL: register only bits 16 to 4 of the limit
  and append the constant 4'b1000, which needs a new synthesis of the top.
- structure: bit 0 of each stream's ``tid`` is its engine's number (the
  engines share the groups by parity), and the AHB-Lite slave starts a
  transfer on ``htrans[1]`` alone. Both are by design and are now listed
  under ``[[allow]]`` with these reasons.
- setup: the flow's final report read -0.052 ns on the same database. The
  routed-wire repair round of this top, run afterwards with sign-off's
  factors (capacitance times 1.12 at the slow corner), read -0.681 ns before
  repairing, the same as sign-off: the flow's own extraction of the slow
  corner lacks that 12%, and the long nets of a 4.7 mm die carry it. The
  paths run from the window's step register through the group select to the
  reference state, across the strip.
- hold, fast: three bits of the lane 1 arrival bus into the window's capture
  registers, 15 ps short.
- output hold and port skew in shift: one scan clock reaches the fabric's
  registers through the fabric tree (0.97 ns at the slow corner) and the
  core's through the core tree (mean 4.63 ns). The fabric chain's last flop
  drives ``scan_out[23]`` 1.6 ns before the mean arrival that the output's
  budget counts from, and the 81 fabric port registers and 17 core ones sit
  more than 1.5 ns from that mean. The functional mode times the two trees
  apart and passes (0.05 and 0.25 ns).
- electrical: one long net into ``_67705_``, ``_38365_`` and ``_38366_`` with
  two antenna diodes on it, 3.5 ns of slew at the slow corner; two input
  buffers and one fanout buffer over 600 and 300 fF.
- levels: the partition's sign-off failed (above).

A run of ``signoff run --only rtl,structure`` on the same layout with the
two ``[[allow]]`` entries passed structure (7 of 7 items).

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

   duration: 3 h 29 min (12546 s) of make signoff from its clean build
   FAIL: 2 of 9 checks

Figures of the passing checks: in-order latency at most 13 core cycles
inside a frame and 18 at end of frame (limit 20); no control output unknown
after any reset in the four-state run; 4 chains of the partition (longest
852) and 24 of the top (longest 1,938) shift their own patterns; the eight
Gray buses of the top at most 0.821 ns of datapath and 1.003 ns of spread
(slow corner; limits 5.0 and 1.5); IR drop 0.320% and 1.034% on VDD and
0.199% and 1.184% on VSS for the partition and the top, 1.383% at most
summed (limits 1.5% a level, 3% in all); the routed partition at 55.6%,
channels at most 39.84 um, die aspect 1.989.

The clock trees at the slow corner (the fast corner passed):

.. code-block:: text

   brx_lane alone
   core_clk       2560     3.423     5.100     1.072     0.800      0.824  FAIL (skew 1.072 ns over 0.800 ns)
   lane_clk         85     2.549     2.700     0.455     0.500      0.235  pass
   brx_top, flat
   core_clk      23807     5.671     5.100     1.461     0.800      1.018  FAIL (insertion 5.671 ns over 5.100 ns, skew 1.461 ns over 0.800 ns)
   fabric_clk      140     1.280     2.700     0.358     0.500      0.261  pass
   lane0_clk        85     3.087     2.700     0.506     0.500      0.235  FAIL (insertion 3.087 ns over 2.700 ns, skew 0.506 ns over 0.500 ns)
   lane1_clk        85     3.159     2.700     0.513     0.500      0.235  FAIL
   lane2_clk        85     3.151     2.700     0.513     0.500      0.235  FAIL
   lane3_clk        85     3.165     2.700     0.514     0.500      0.235  FAIL

The flat core tree's earliest pin is a top register at 4.210 ns and its
latest is a partition's descriptor SRAM clock at 5.671 ns
(``u_lane2/u_desc.u_macro/A_CLK``). Inside the partition that pin sits
behind the delay buffers that the tree builder added to balance its macro
tree with its register tree. The lane trees' latest pins are the read
pointer synchronizers at 3.087 to 3.165 ns, 0.54 to 0.62 ns more than the
partition alone gives them (2.549 ns). Sign-off's own clock check, which
judges clock slew and port skew, passed in the functional mode at both
levels.

Flat timing (the top's netlist with each partition's under its instances,
each with its own parasitics):

.. code-block:: text

   func  slow  setup -0.681 (118 endpoints)   hold -0.043 (4)
   func  fast  setup +3.806                   hold -0.109 (9)
   shift slow  setup +2.811                   hold -0.043 (4)
   shift fast  setup +4.190                   hold -0.168 (10, output hold)

The setup miss is sign-off's. The hold misses of 43 ps at the slow corner
are the partition's ``store_data[18]`` into bank 1's data pin, in each of
the four partitions; the fast ones add the partition's own hold miss and
the top's arrival-bus and ``scan_out[23]`` misses above.

The misses that look hardest: the flat core tree (insertion and skew),
which needs the top's tree to reach each partition's pin earlier by that
partition's own insertion and a partition tree with its SRAMs on the
register tree; the lane trees' 0.6 ns at the top; the shift mode's one
clock through two trees of 1 and 4.6 ns; and the last SRAM-pin hold and
slew nets of the partition, which move with each full reroute.
