AHB reset and the bus's HREADY
==============================

Design review R12 found that the slave held ``ahb_hreadyout`` low in reset
and for two fabric edges after ``fabric_rst_n`` rose, because the top passed
the pin through a reset synchronizer before the slave. A bus that shares
HREADY stalls while the block's fabric reset is held, and where the master
has its own HREADY an access on the first two edges after the release is
lost. R15 added that after the fix the bridge's core half still leaves its
synchronized reset some 50 ns after the release.

Failing cases first
-------------------

The testbench gained the ``ahb_reset`` run before the RTL changed: a master
that takes the bus's HREADY from an AHB-Lite bus model with a default slave,
``ahb_hreadyout`` checked on every fabric edge of a reset, accesses on each
of the first three edges after the release, and accesses on the first edge
with a core edge 0.2 ns and 1.2 ns before the release. On the RTL of 974a301
it failed::

    FAIL bench 19 of 20
    BENCH FAIL 32 errors in ahb_reset
    hreadyout was not high on 10 of 10 edges
    read of 004 on fabric edge 1 ... answered OKAY with 0, expected 1234
    ... answered OKAY, expected ERROR

Fix
---

The slave and the bridge's fabric half take ``fabric_rst_n`` as HRESETn with
no synchronizer, drive ``ahb_hreadyout`` high in reset and sample an address
phase from the first edge after the release. The pin is an AHB input, timed
against ``fabric_clk`` from the mean arrival (0.0 to 9.0 ns), with recovery
and removal checked. The core half takes the fabric reset from a fabric flop
(``fabric_released``) through its synchronizer, and a "core half running"
level comes back through a second synchronizer. A transfer taken before it
rises waits in its data phase. A core reset still ends an access with ERROR.

On the synthesized netlist with ideal clocks at the slow corner, recovery
from ``fabric_rst_n`` had 9.67 ns of slack in ``func`` and removal 0.51 ns.
The routed figures are sign-off's, in the closure sign-off record.

.. list-table::
   :header-rows: 1

   * - Run
     - 974a301
     - bb6e246
   * - ``ahb_reset``
     - fail, 32 errors
     - pass
   * - bench at the top
     - 19 of 20
     - 20 of 20
   * - bench at the partition
     - not run
     - 15 of 15

The other eleven runs still loop ``ahb_hreadyout`` into ``ahb_hready``, and
only ``ahb_reset`` checks ``ahb_hreadyout`` through a reset. The bench now
takes 37.9 s of its 40 s.
