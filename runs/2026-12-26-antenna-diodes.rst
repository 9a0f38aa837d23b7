Antenna diodes at block pins
============================

Sign-off's antenna check is ``check_antennas``, which sees a macro only
through its LEF. The partition's abstract has no antenna figures, and an
SRAM's LEF gives its pins' gate area and a part of its own metal. Counted on
the GDS, with the metal and gates inside the macros, nets into the SRAMs and
across the partitions' edges can break the limit of 200 while
``check_antennas`` passes. The kit's KLayout antenna deck misses most of
them too, because it lets a diode or driver anywhere on a net protect its
gates on every layer. ``make check-antenna`` runs a copy of that deck,
changed at run time so that a diode or driver counts only from the layer
that joins it to the gate, on each level's ``6_final.gds``. A ratio up to
220 may stand. The deck first has to find the one fault in
``tests/cases/antenna_fault.py`` (1,538 on Metal1), which it did in every
run below.

Cause and fix
-------------

No diode at the pin
   The flow put a diode beside each partition pin and each gate that a
   partition drives before the top's first global route, and none at the
   SRAMs. The repairs that follow buffer some of those nets, and a buffer can
   leave the diode on its far side. ``flow/diodes.tcl`` now places a diode
   beside each input of a partition or SRAM and each gate that a partition
   drives, before the first global route, again after the global-route
   repairs, and before each ECO reroute of the partition, wherever the net of
   a pin has no diode within reach (80 um of a macro pin, 20 um of a gate).
   Tied SRAM inputs have their own tie cell within 5 um and get none.

A diode that joins above the SRAM's wires
   The partition of c5e6a31, from the same database up to the tree stage,
   has two gates of one input net of the elastic buffer's SRAM
   (``u_eb.u_sram.u_macro``, gates at 598.4 um, 161.6 and 163.5 um) over the
   limit::

       FAIL gate at 598.36 161.64: 277 on Metal3, at most 277
       FAIL gate at 598.36 163.45: 277 on Metal3, at most 277

   With the diodes alone (the first build, from a flow state that was not
   committed) the same gates read 271. Their ratios are 0.9 on Metal1, 82.9
   on Metal2, 186.8 on Metal3 and 0 on Metal4, so a diode or driver joined
   the net on Metal4 and protected nothing below. The SRAM pin nearest the
   gates, ``A_ADDR[2]`` (net7854), had its diode 55 um below the pin,
   outside the 40 um halo, and Metal4 wires. ``check_antennas`` read 1.40
   on that net up to Metal3 and 55.10 on Metal4, protected by the diode::

       Pin:   u_eb.u_sram.u_macro/A_ADDR[2] (RM_IHPSG13_2P_256x16_c2_bm_bist)
         Layer: Metal3   Cumulative area ratio:    1.40
         Layer: Metal4   Cumulative area ratio:   55.10   Required ratio: 68580.00

   The global router now has no Metal4 in the halo along the elastic
   buffer's pin edge (``SRAM_PIN_STRIPS``), so the wires from its diodes
   and drivers to its pins stay on Metal2 and Metal3. With strips at all
   four SRAMs (035f5be) the partition had no antenna fault, but bank 0's data
   outputs ran on Metal2 through the store band, and sign-off's electrical
   check failed on five of them after the last ECO reroute::

       fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_bank0.u_macro/A_DOUT[30] 119.5 fF (at most 64), u_bank0.u_macro/A_DOUT[44] 85.29 fF (at most 64)

   The strip is therefore kept at the elastic buffer only (62862aa), the one
   SRAM where the deck found faults. The top sets none: its window SRAMs'
   pins face each other across the 240 um window gap.

A hold miss after the last reroute
   That partition missed hold in sign-off by 2.9 ps at one endpoint::

       fail hold/func/fast_1p32V_m40C: -0.00288 ns (at least 0), u_parser.store_index[1]_reg/Q to u_bank1.u_macro/A_ADDR[1]; 1 of 5581 endpoints miss, by 0.00288 ns in all

   The partition's hold repair on extracted wires (``5_3_eco``) comes
   before that stage's full reroute, and ``5_4_eco`` judges only slew and
   capacitance. A new stage, ``5_5_hold`` (02f05a7, both levels since
   d732017), reads the routed database with ``5_4_eco``'s extraction and
   repairs a miss with delay buffers whose nets alone are routed::

       hold on the extracted wires: -0.0254 ns
       [INFO RSZ-0032] Inserted 1 hold buffers.
       pin diodes, eco_hold: 254 block pins and gates, 4 diodes added
       hold repair: 6 nets routed again
       [INFO DRT-0199]   Number of violations = 0.

   The partition's timing views after it differ from those before it only
   in the cell area line (1417137.375 against 1417137.125).

What was run
------------

- The partition: ``make abstract-lane`` up to the tree stage once, at
  THREADS=12, then global route to abstract at THREADS=10 for each of the
  builds in the table below, each from the same tree-stage database. The
  build of the flow of c5e6a31 ran from that database at THREADS=4 in a
  clone of c5e6a31.
- The top: ``make top THREADS=12`` from synthesis, begun at 035f5be. Each
  stage read the flow's files as they stood when it began: global route
  those of 62862aa, which set no strip in the top as 1bb6001 did, and the
  ECO stages those of d732017. Its floorplan to shift-hold stages read the
  views of the partition with strips at four SRAMs (035f5be), and its
  global route and later stages the views of the partition with the strip
  at the elastic buffer (62862aa), whose timing is that of the final
  partition. Its last three stages ran again at d732017 (``flow-eco-hold
  flow-final flow-gds``), because the make begun before 02f05a7 did not
  know the hold stage. A clean rebuild lays the top out against the final
  partition's views from its floorplan on; that was not run.
- ``signoff run signoff/brx_lane.toml -j 5 --record`` on the final
  partition, and ``signoff run signoff/brx_top.toml -j 8 --record`` on the
  top, with the two ``tool:`` rows of ``signoff/pending`` in place.
- ``make own-checks THREADS=4``, which now ends with ``check-antenna``.

The partition's diodes
----------------------

The first pass places 252 diodes for 254 SRAM inputs (two of them find the
diode of another input on their net), and the passes after the repairs add
2 (global route), 4 (5_3_eco) and 4 (5_5_hold). Four data inputs of bank 0
and the descriptor RAM in the store band have their nearest diode 81 to
84 um away, just past the 80 um reach, so each pass adds another there: 211
of the target nets carry one diode, 38 two, 2 three and 3 four.

The top's diodes
----------------

The top has 1,114 targets: the inputs of the four partitions and the two
window SRAMs, and the gates that the partitions drive. The first pass
places 1,042 diodes. After the clock trim and the repairs of global route,
113 targets had lost their diode to a buffer, and the second pass gave each
a new one::

    pin diodes, grt: 1114 block pins and gates, 1042 diodes added
    pin diodes, grt_repair: 1114 block pins and gates, 113 diodes added

The flow of c5e6a31 placed diodes only before global route, so such targets
kept none there (its top was not rebuilt here). The router's own antenna
repair then added 63 and 2 diodes at global route and 18 after detailed
route, where ``check_antennas`` found 14 nets, and none was left. The setup
sizing on the routed top resized 3 cells (-0.047 ns before it on the
stage's extraction, +0.189 ns after), and the new hold stage read +0.0088
ns on the extraction of the routed top and changed nothing::

    hold on the extracted wires: 0.0088 ns

Runs
----

.. list-table::
   :header-rows: 1

   * - Build
     - Strict antenna check
     - Sign-off
   * - partition, flow of c5e6a31
     - 2 gates over, 277 on Metal3
     - not run
   * - partition, diodes alone (not committed)
     - 2 gates over, 271 on Metal3
     - ``SIGNOFF PASS``, 29 checks, setup +0.726 ns, hold +0.051 ns
   * - partition, diodes and strips at four SRAMs (035f5be)
     - 0 gates over
     - ``SIGNOFF FAIL``: electrical, 5 SRAM outputs over 64 fF
   * - partition, strip at the elastic buffer (62862aa)
     - 0 gates over
     - ``SIGNOFF FAIL``: hold -0.003 ns at one endpoint
   * - partition, hold stage (02f05a7)
     - 0 gates over
     - ``SIGNOFF PASS``, 29 checks, setup +1.153 ns, hold +0.050 ns
   * - top, with the final partition
     - 4 gates over, 271 and 265 on Metal4; 2 at 203 on Metal2 stand
     - ``SIGNOFF FAIL``, 29 checks passed, ``macros`` failed; setup
       +0.181 ns, hold +0.006 ns

The top's sign-off
------------------

::

    FAIL  macros       10 of 11 items passed, 759 s
            fail lef/brx_lane: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, the obstructions on Metal2, the obstructions on Metal3, the obstructions on Metal4, the obstructions on Metal5 and 1 more
    SIGNOFF FAIL brx_top (not signed off): 29 passed; failed: macros; not applicable: frozen, rebuilt, faults, record

The top's floorplan read the abstract of the partition with strips at four
SRAMs, and the final partition's abstract has other obstructions, since
they follow its routing. The top's DRC and LVS with the final partition's
GDS pass, and so does every other check: setup +0.181 ns (slow,
``func``), hold +0.006 ns (fast, ``func`` and ``shift``, the scan input of
the register bank as before), clock slew 62.8 ps, shift port skew
1.208 ns, power on the workload 59.92 mW, coverage 99.71% of lines and
98.72% of branches, mutants 26 of 30 and 20 of 20 in control logic. The
miss stands in ``signoff/pending``, and a layout run of the top from its
floorplan against the final partition mends it. It was not made.

Own checks
----------

``make own-checks THREADS=4``::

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
    antenna    FAIL
    duration: 1 h 05 min (3911 s) of the own checks alone
    FAIL: 1 of 11 checks

Flat core clock skew 0.770 ns and insertion 3.802 ns (slow), flat timing
setup +0.181 ns and hold +0.006 ns, Gray datapath at most 0.486 ns and
spread at most 0.515 ns, IR drop sums 0.906% (VDD) and 0.999% (VSS),
partition utilization 55.6%, latency 13 and 18 cycles.

The top's strict check
----------------------

::

    FAIL gate at 2057.89 1626.42: 271 on Metal4, at most 271
    FAIL gate at 2057.89 1628.14: 271 on Metal4, at most 271
    FAIL gate at 2059.80 1626.42: 265 on Metal4, at most 265
    FAIL gate at 2059.80 1628.14: 265 on Metal4, at most 265
    stands gate at 2422.76 2068.68: 203 on Metal2, at most 203
    stands gate at 2422.76 2070.64: 203 on Metal2, at most 203
    gates over the limit: 6, 2 of them at most 220; other items: 0
    FAIL: 4 antenna faults

The four gates are two input buffers of ``u_lane1``, 14 um inside its
north edge. Their ratios are almost all Metal4 (257.3 and 238.7, against
12.0 on Metal3), and Metal5 counts nothing, so the diode and the driver
join their nets only through Metal5. The net of the lane pin nearest the
first, ``cmd_page[7]`` (net35981), has its diode 22 um west and 47 um north
of the pin, outside the partition's 40 um halo, and five Metal5 segments::

    pin_diode_grt_274   sg13g2_antennanp  A            2036.32 1687.60
    u_lane1             brx_lane          cmd_page[7]  2058.72 1640.16
    place35982          sg13g2_buf_2      X            2360.23 1876.46
    wire layers: Metal4 17 Metal5 5 Metal3 16 Metal2 11 Metal1 4

The partition's north pins are on Metal4, so the top's diodes can join
them on Metal4 at the highest. A strip with no Metal5 in the band above
each partition's north edge, as the elastic buffer has for Metal4, would
keep these wires there. It needs a layout run of the top from global
route, about three hours with its sign-off, and was not made. The fault
stands in ``signoff/pending`` under ``check-antenna``.

Still open
----------

- ``check-antenna`` fails at the top on the two nets above.
- The top's ``macros`` check fails on the partition's abstract.
- Sign-off's ``antenna`` check stays open at both levels as a ``tool:``
  row: it passes, but sees the SRAMs and partitions only through their
  LEFs.
- The top's floorplan to shift-hold stages were laid out against the
  views of an earlier build of the partition (strips at four SRAMs), and
  a clean rebuild of this commit has not been run.
- Four SRAM inputs in the store band get a new diode at each pass, since
  their nearest diode lands just past the 80 um reach.
- The release bars (``signoff run --release``) and ``make handoff`` were
  not run on this layout.
