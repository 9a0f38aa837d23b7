Runs
====

One row for each run that reached a stage worth recording. Timing is at the
slow corner (setup) and the fast corner (hold) in ``func`` with the 5%
derates and the locked uncertainties, with ideal clocks before the clock
tree. Areas are the placed cell area without macros. A dash means the stage
did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis
     - ``brx_lane``
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`trial-synthesis-npairs`
   * - first placement
     - ``brx_lane``
     - placement
     - 0.192
     - 0
     - -0.222
     - -
     - -
     - 297,999
     - ideal clocks, hold repaired after the tree
   * - first placement (strip 760 um, trial)
     - ``brx_top``
     - placement
     - -0.250
     - -3.857
     - -0.133
     - -
     - -
     - 1,700,481
     - 71,198 logic cells, before the top's RTL was reduced
   * - placement, derived strip
     - ``brx_lane``
     - placement
     - 0.835
     - 0
     - -0.217
     - -
     - -
     - 274,996
     - :doc:`2026-12-22-placement`
   * - placement, derived strip
     - ``brx_top``
     - placement
     - 0.151
     - 0
     - -0.148
     - -
     - -
     - 1,308,903
     - :doc:`2026-12-22-placement`
   * - routed, first
     - ``brx_lane``
     - sign-off (40af0c6)
     - -0.594
     - -2.747
     - -0.037
     - 0
     - 0
     - 328,457
     - :doc:`2026-12-22-lane-route`
   * - routed, clock balance and 20% repair margin
     - ``brx_lane``
     - sign-off (7c4997f)
     - 0.817
     - 0
     - -0.071
     - 0
     - 0
     - 330,825
     - :doc:`2026-12-22-lane-route`
   * - routed, 40% repair margin
     - ``brx_lane``
     - sign-off (df7d218)
     - 1.005
     - 0
     - -0.065
     - 0
     - 0
     - 331,687
     - :doc:`2026-12-22-lane-route`
   * - global route
     - ``brx_top``
     - global route (7c4997f)
     - 0.043
     - 0
     - 0.061
     - 0
     - -
     - 1,571,205
     - :doc:`2026-12-22-top-route`
   * - trial: clock leaves, shift hold, routed-wire repair
     - ``brx_lane``
     - sign-off timing checks (scratch build)
     - -0.082
     - -0.082
     - 0.030
     - 0
     - 0
     - 335,129
     - :doc:`2026-12-22-partition-trial`
   * - full sign-off
     - ``brx_lane``
     - sign-off (dca4603)
     - 0.311
     - 0
     - -0.109
     - 0
     - 0
     - 342,483
     - :doc:`2026-12-22-full-signoff`
   * - full sign-off
     - ``brx_top``
     - sign-off (dca4603)
     - -0.681
     - -33.85
     - -0.015
     - 0
     - 0
     - 1,648,533
     - :doc:`2026-12-22-full-signoff`
   * - trial: top routed-wire repair
     - ``brx_top``
     - sign-off without DRC and rtl (scratch)
     - -0.446
     - -2.45
     - -0.092 (shift)
     - 0
     - 0
     - 1,650,280
     - :doc:`2026-12-22-top-eco-trial`
   * - full sign-off, corners' wire capacitance
     - ``brx_lane``
     - sign-off (50283bc)
     - 0.966
     - 0
     - 0.041
     - 0
     - 0
     - 337,077
     - :doc:`2026-12-22-rc-factors-signoff`
   * - full sign-off, corners' wire capacitance
     - ``brx_top``
     - sign-off (50283bc)
     - -0.343
     - -1.036
     - -0.001
     - 0
     - 0
     - 1,650,168
     - :doc:`2026-12-22-rc-factors-signoff`
   * - window pipeline model
     - ``brx_top``
     - ``make model``, no error
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`2026-12-23-window-pipeline-model`
   * - tree trial, 300 um trunk, gates and fabric aligned
     - ``brx_top``
     - clock tree (estimate)
     - -0.051
     - -0.075
     - 0.057
     - -
     - -
     - 1,629,083
     - :doc:`2026-12-23-clock-trees`
   * - lane port band trial
     - ``brx_top``
     - global route (estimate)
     - -0.089
     - -0.089
     - 0.062
     - 0
     - -
     - 1,651,948
     - :doc:`2026-12-23-lane-port-band`
   * - closure sign-off, release 1.0
     - ``brx_lane``
     - sign-off (54a2cfa)
     - 0.979
     - 0
     - 0.059
     - 0
     - 0
     - 338,721
     - :doc:`2026-12-23-closure-signoff`
   * - closure sign-off, release 1.0
     - ``brx_top``
     - sign-off (54a2cfa)
     - -0.339
     - -0.453
     - 0.037
     - 0
     - 0
     - 1,598,900
     - :doc:`2026-12-23-closure-signoff`
   * - second closure run
     - ``brx_lane``
     - sign-off (e602a7a)
     - 0.961
     - 0
     - 0.039
     - 0
     - 0
     - 344,624
     - :doc:`2026-12-23-round2-signoff`
   * - second closure run, ECO stage run again
     - ``brx_top``
     - sign-off (7b71a8c)
     - 0.129
     - 0
     - 0.036
     - 0
     - 0
     - 1,747,093
     - :doc:`2026-12-23-round2-signoff`
   * - release 1.1
     - ``brx_lane``
     - sign-off (a1cf85a)
     - 0.961
     - 0
     - 0.039
     - 0
     - 0
     - 344,624
     - :doc:`2026-12-23-release-1.1`
   * - release 1.1
     - ``brx_top``
     - sign-off (a1cf85a)
     - 0.187
     - 0
     - 0.036
     - 0
     - 0
     - 1,747,115
     - :doc:`2026-12-23-release-1.1`
   * - release 1.2
     - ``brx_lane``
     - sign-off (f66874f)
     - 1.270
     - 0
     - 0.065
     - 0
     - 0
     - 345,425
     - :doc:`2026-12-23-release-1.2`
   * - release 1.2
     - ``brx_top``
     - sign-off (f66874f)
     - 0.205
     - 0
     - 0.037
     - 0
     - 0
     - 1,717,972
     - :doc:`2026-12-23-release-1.2`
   * - tree trial after release 1.2
     - ``brx_lane``
     - routed (db45247, second run)
     - 1.385
     - 0
     - 0.016
     - 0
     - 0
     - -
     - :doc:`2026-12-24-clock-tree-trial`
   * - tree trial after release 1.2
     - ``brx_top``
     - GDS (db45247), flat core skew 1.035 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`2026-12-24-clock-tree-trial`
   * - parser mend layout
     - ``brx_lane``
     - sign-off (81939aa), die area over its goal
     - 0.809
     - 0
     - 0.066
     - 0
     - 0
     - 343,000
     - :doc:`2026-12-25-lane-parser-layout`
   * - parser mend layout
     - ``brx_top``
     - sign-off (81939aa), die area and setup missed
     - -0.285
     - -2.695
     - 0.041
     - 0
     - 0
     - 1,746,021
     - :doc:`2026-12-25-lane-parser-layout`
   * - parser mend rebuild
     - ``brx_lane``
     - sign-off PASS (0cc0bb2)
     - 0.954
     - 0
     - 0.062
     - 0
     - 0
     - 339,616
     - :doc:`2026-12-25-lane-parser-rebuild`
   * - parser mend rebuild
     - ``brx_top``
     - sign-off PASS (0cc0bb2), every own check passes
     - 0.200
     - 0
     - 0.010
     - 0
     - 0
     - 1,779,335
     - :doc:`2026-12-25-lane-parser-rebuild`
   * - antenna diodes, flow of c5e6a31
     - ``brx_lane``
     - GDS, strict antenna check 2 gates over (277)
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`2026-12-26-antenna-diodes`
   * - antenna diodes, diodes alone
     - ``brx_lane``
     - sign-off PASS, strict antenna check 2 gates over (271)
     - 0.726
     - 0
     - 0.051
     - 0
     - 0
     - 341,240
     - :doc:`2026-12-26-antenna-diodes`
   * - antenna diodes, strips at four SRAMs
     - ``brx_lane``
     - sign-off (035f5be), electrical failed
     - 0.918
     - 0
     - 0.050
     - 0
     - 0
     - 341,530
     - :doc:`2026-12-26-antenna-diodes`
   * - antenna diodes, strip at the elastic buffer
     - ``brx_lane``
     - sign-off (62862aa), hold missed
     - 1.157
     - 0
     - -0.003
     - 0
     - 0
     - 341,230
     - :doc:`2026-12-26-antenna-diodes`
   * - antenna diodes, hold stage
     - ``brx_lane``
     - sign-off PASS (02f05a7)
     - 1.153
     - 0
     - 0.050
     - 0
     - 0
     - 341,270
     - :doc:`2026-12-26-antenna-diodes`
   * - antenna diodes, top
     - ``brx_top``
     - sign-off (d732017), macros failed, strict antenna check 4 gates over
     - 0.181
     - 0
     - 0.006
     - 0
     - 0
     - 1,779,928
     - :doc:`2026-12-26-antenna-diodes`
   * - partition pin strips, partition
     - ``brx_lane``
     - sign-off PASS (d3ecba2, equal to 02f05a7)
     - 1.153
     - 0
     - 0.050
     - 0
     - 0
     - 341,270
     - :doc:`2026-12-26-partition-pin-strips`
   * - partition pin strips, top
     - ``brx_top``
     - sign-off (d3ecba2, 9f9bec5), slack failed; strict antenna check clean
     - -0.169
     - -0.193
     - -0.0005
     - 0
     - 0
     - 1,780,752
     - :doc:`2026-12-26-partition-pin-strips`
