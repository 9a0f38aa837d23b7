Lane port buffers under the partitions
======================================

The full sign-off run of 50283bc failed the top's antenna check on three
lane inputs::

    antenna  lane2_pair[0] ratio 1868, lane2_data[1] 1862, lane0_pair[3] 465 (Metal2, limit 200)

Sign-off wants a buffer at every switching port, and ``buffer_ports`` put
the lane ports' buffers at their pins on the south edge. The partitions sit
on the core's south edge and fill its rows, so legalization moved each
buffer to the nearest free row, in the strip above the partitions. Each
lane net then ran from its pin to the strip and back to the partition's pin
beside it, about 3.3 mm, and the antenna ratio and the wire delay followed.

Fix
---

The floorplan script makes one row under each partition, two rows below the
core, after the halo cut, and a region over it. The core ring's south side
moves down by one row (core offset 8.28 um on that side, 4.5 um before), so
the row lies clear of the ring and one row clear of the partition, and its
followpins join the TopMetal1 straps that run down to the ring. The
placement script puts each lane port's buffer in the row under the
partition that it drives, above its pin, and adds it to that region. The
floorplan check now fails unless every partition has its row and every cell
on a lane input's net lies under a partition; it passed on the trial's
placed top (68 cells, none outside) and failed on the placed top of 50283bc
(68 outside). CI places only the partition, so the check holds the band on
the top's databases in ``make signoff`` (``check-outline``).

A first try with the row directly under the partitions failed in the power
grid, since its followpin at the partitions' edge could not reach a strap::

    [WARNING PDN-0178] Remaining channel (1205.7600, 22.4600) - (2351.5200, 30.4600) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Before and after
----------------

Both columns are the top after global routing, at the slow corner, with the
routing estimate, from 50283bc's netlist (the trial ran the new flow on it).

.. list-table::
   :header-rows: 1

   * - Figure
     - 50283bc
     - Trial with the band
   * - Lane input cells under their partition
     - 0 of 68
     - 68 of 68
   * - Port to partition pin, after the 10.0 ns input delay
     - 1.55 to 3.10 ns
     - 0.12 to 0.14 ns
   * - Global-route overflow
     - 0
     - 0

The antenna figures of the routed top are in the closure sign-off record.
