Partition pin strips
====================

The antenna diodes run left two input nets of ``u_lane1`` over the antenna
limit in the top's GDS (271 and 265 on Metal4, by the strict antenna deck
of ``make check-antenna``), and its top failed sign-off's ``macros`` check,
because the top had been floorplanned against the abstract of an earlier
build of the partition. This run lays the top out again from its
floorplan, against the final partition, with a strip at each partition's
pins that keeps the top's wires there below Metal5.

Cause and fix
-------------

A diode that joins above the pin's layer
   The partition's north pins are on Metal4. In the antenna diodes run the
   top's wire of ``cmd_page[7]`` of ``u_lane1`` rose from the pin to Metal5
   inside the 40 um halo and came down to its diode 22 um west and 47 um
   north of the pin, so the diode joined the net only through Metal5 and
   protected nothing while Metal4 was drawn. ``keep_partition_pins_low``
   in ``flow/diodes.tcl`` (d3ecba2) gives the global router no capacity
   above the pins' layer within ``PARTITION_PIN_STRIP`` of each partition
   edge that has signal pins. The top sets 70 um: the halo and the rows
   where the pins' diodes landed in the antenna diodes run, measured on its
   routed top::

       diode row offset 40..45 um: 169
       diode row offset 45..50 um: 118
       diode row offset 50..55 um: 4
       diode row offset 55..60 um: 5
       diode row offset 60..65 um: 2
       diode row offset 65..70 um: 2

   (and 72 diodes 5 to 10 um below the south edges). The strip is clipped
   to the core, so the south edges, which stand on the core's edge with
   their port buffers in the rows below it, get none. Every global route
   of the top sets it, and the ECO stages set it before their incremental
   routes::

       pin strip of u_lane0: north edge, no Metal5 from 20.16 1640.52 to 1165.92 1710.52
       pin strip of u_lane1: north edge, no Metal5 from 1205.76 1640.52 to 2351.52 1710.52
       pin strip of u_lane2: north edge, no Metal5 from 2391.36 1640.52 to 3537.12 1710.52
       pin strip of u_lane3: north edge, no Metal5 from 3576.96 1640.52 to 4722.72 1710.52

   The partition sets no ``PARTITION_PIN_STRIP``, and its flow is
   unchanged.

A register name that the ECO stage could not find
   The first run of ``5_4_eco`` stopped (``invalid command name "NULL"``):
   the setup sizing of ``5_3_eco`` had resized
   ``u_seq_window.capture_group\[3\]_reg``, whose name holds backslashes,
   and ``5_4_eco`` read its file of sizes as a Tcl list, which drops them.
   It now splits each line (9f9bec5) and stops with the name if the
   database lacks it. The stages from ``5_4_eco`` on ran again.

A GDS with dates
   The GDS writer put the library's dates into each file, so that one
   database gave files with different digests. It now writes none
   (4fdea16): two writes of the partition's GDS gave one digest.

What was run
------------

- The partition: ``make lane THREADS=10`` from global route at d3ecba2,
  the thread count of its last build. Its database and its timing views and
  abstract came out bit for bit equal to those of the antenna diodes run
  (same MD5). The GDS's digest differed, since the writer put its dates
  into the file; written without them (4fdea16), two writes from the same
  database gave one digest. Its stages from ``5_4_eco`` on ran again at
  9f9bec5, again with an equal database and views.
- ``signoff run signoff/brx_lane.toml -j 3 --record`` twice, on the GDS
  with dates and on the one without: ``SIGNOFF PASS``, 29 checks, both
  times, with the figures of the antenna diodes run.
- The top: ``make top THREADS=12`` from its floorplan at d3ecba2, to
  ``5_3_eco``. After the stop in ``5_4_eco``, the stages ``flow-eco-final
  flow-eco-hold flow-final flow-gds`` at 9f9bec5 (``make -f mk/flow.mk
  FLOW_DESIGN=brx_top THREADS=12``). Stage times: floorplan 10 s, power grid
  8 s, placement 291 s, scan 61 s, tree 2,700 s, shift hold 344 s, global
  route 503 s, detailed route 3,320 s, ``5_3_eco`` 134 s, ``5_4_eco``
  1,895 s, ``5_5_hold`` 57 s, final 152 s, GDS 14 s.
- ``signoff run signoff/brx_top.toml -j 8 --record`` on the top.
- ``make own-checks THREADS=4`` at c1ae286, and the strict antenna deck
  alone on the top's GDS beside it.
- ``signoff run signoff/brx_lane.toml --only antenna`` in a clone of
  c5e6a31 on its partition, whose GDS has two gates at 277 on Metal3:
  signoff 1.6d passes it, so the ``tool:`` rows stay.

Global route
------------

No overflow on any layer, with Metal5 at 26.7% of its capacity. The
flow's timing after global route missed setup by 0.052 ns at one
endpoint, the enable of ``u_delivery.g_lane[0].u_command_gate``, and hold
passed::

    Metal5          914277        244275           26.72%             0 /  0 /  0
    Total          2661785        871322           32.73%             0 /  0 /  0
    core_clk     max   slow  wns   -0.052  tns     -0.052  failing 1

The diodes: 1,114 targets, 1,042 diodes before the first route and 103
more after the repairs.

The top's strict antenna check
------------------------------

The deck alone on the top's GDS, at three threads::

    stands gate at 1007.17 1622.66: 218 on Metal4, at most 218
    stands gate at 1007.17 1624.38: 218 on Metal4, at most 218
    gates over the limit: 2, 2 of them at most 220; other items: 0
    PASS

No gate of the top is over 220. The two gates at 218 lie in one cell of
``u_lane0`` at x 1007.17 um, 18 um inside its north edge, and stand under
the rule of 220; the two nets of ``u_lane1`` at 271 and 265 are gone. Their
218 is over the limit of 200 and 2 under the 220 that may stand, so a
small change of that net's wire could put it over.

The top's sign-off
------------------

``signoff run signoff/brx_top.toml -j 8 --record``, 84 minutes of it in
DRC::

    FAIL  slack        39 of 42 items passed, 236 s
            fail setup/func/slow_1p08V_125C: -0.16942 ns (at least 0), u_reg_file.access_index[3]_reg/Q to u_reg_file.bank[1].value[17]_reg/D; 2 of 28217 endpoints miss, by 0.1934 ns in all
            fail hold/func/fast_1p32V_m40C: -0.000509 ns (at least 0), u_reg_file.access_group[0]_reg/Q to u_reg_file.other_value[14]_reg/SCD; 1 of 28129 endpoints miss, by 0.000509 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.000508 ns (at least 0), u_reg_file.access_group[0]_reg/Q to u_reg_file.other_value[14]_reg/SCD; 1 of 28130 endpoints miss, by 0.000508 ns in all
    FAIL  macros       11 of 12 items passed, 536 s
            fail pending/lef/brx_lane: nothing fails under the pending row brx_top:macros:lef/brx_lane: remove the row
    SIGNOFF FAIL brx_top (not signed off): 28 passed; failed: macros, slack; not applicable: frozen, rebuilt, faults, record

The ``macros`` check found no difference from the partition's abstract;
it failed only because ``signoff/pending`` still held the row for the
earlier mismatch. The row is removed, and ``signoff run
signoff/brx_top.toml --only macros`` with it gone passed (11 of 11 items).
DRC and LVS are clean, and the other figures: clock slew 62.9 ps at
typical, shift port skew 1.251 ns, power on the workload 60.14 mW, IR drop
0.126% (VDD) and 0.120% (VSS), coverage 99.71% of lines and 98.72% of
branches, mutants 26 of 30 and 20 of 20 in control logic (the same four
survivors), 90,473 cells.

Setup misses at two endpoints of the register bank, from
``u_reg_file.access_index[3]_reg`` to ``bank[1].value[17]`` (-0.169 ns)
and ``value[28]`` (-0.024 ns). The capturing register sits behind the
bank's stage gate and its clock arrives at 3.220 ns, 0.336 ns before the
launching register's 3.556 ns. The setup sizing of ``5_3_eco`` resized 13
cells and read +0.036 ns on that stage's extraction, from -0.552 ns; once
``5_4_eco`` had applied the sizes and routed the 43 nets they touched, the
final extraction read -0.169 ns, equal to sign-off's figure. No stage
repairs setup after that incremental route. Hold misses by 0.5 ps at the
scan input of ``u_reg_file.other_value[14]_reg``: the hold stage read
+0.0032 ns on its own extraction and repairs only below 0.
The register bank also held the worst setup and hold paths of the
antenna diodes run's top, which met there with +0.181 ns and +0.006 ns.

Own checks
----------

``make own-checks THREADS=4`` (the working tree held only the
``runs/signoff.csv`` that the partition's ``--record`` had written)::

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
    antenna    pass
    duration: 1 h 01 min (3710 s) of the own checks alone
    FAIL: 2 of 11 checks

The antenna check found the fault of ``tests/cases/antenna_fault.py``,
no gate over 200 in the partition, and the top's two gates at 218 that
stand.

The flat core clock skew is 0.836 ns against 0.8 (0.770 ns in the antenna
diodes run), from ``u_delivery.credit[8]_reg`` at 3.097 ns (early) to
``u_cell_crossbar.g_engine[1].time_q[7]_reg`` at 3.933 ns (late). Flat
timing reads the misses of sign-off's ``slack`` check. IR drop sums 0.915%
(VDD) and 1.002% (VSS), under 3%.

Picture
-------

``runs/brx_top_pin_strips.png``, the routed top as the final stage drew
it (``reports/6_final.png``), scaled to 400 pixels.

Still open
----------

- The top's setup (-0.169 ns, 2 endpoints) and hold (-0.0005 ns, 1
  endpoint) misses, and the flat core clock skew (0.836 ns), in
  ``signoff/pending``. A setup and hold check on the extraction after
  ``5_4_eco``'s incremental route, with a margin for the few picoseconds
  between the flow's extraction and sign-off's, is the next step; it was
  not written or run.
- Sign-off's ``antenna`` check stays open at both levels as a ``tool:``
  row.
- The two gates of ``u_lane0`` at 218 stand with 2 to spare under 220.
- Four SRAM inputs in the partition's store band get a new diode at each
  pass, since their nearest diode lands just past the 80 um reach.
- A clean rebuild of this commit has not been run, nor the release bars
  or ``make handoff``.
