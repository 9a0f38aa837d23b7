Static control nets and the partition's capacitance pin
=======================================================

The full sign-off run of 50283bc left two electrical misses::

    brx_top   slew  8 pins over the limit on the scan_mode net (3.237 ns against 2.507 ns), scan_mode_buffer35766 (sg13g2_buf_4)
    brx_lane  max_capacitance  u_store.g_bank_register[0].value[0]_reg/Q (net u_store.bank_q[64]) 320.9 fF against 300 fF

scan_mode and scan_en
---------------------

Case analysis holds ``scan_mode`` and ``scan_en`` constant in both modes, so
every repair of the flow skipped their nets, while sign-off judges their slew
in both modes. ``scan_mode`` ran from one buffer at its north pin to the four
partitions, about 3.6 mm. The placement stage now gives each of the two nets
a branch to every partition pin, with a buffer placed beside the pin, and
every slew and capacitance repair of placement, the tree stage and global
routing runs with the case analysis of both ports taken off and set again
before timing repair.

The partition's capacitance pin
-------------------------------

The ECO stage repaired slew and capacitance on the extracted wires of the
detailed route and then routed the level again, which moved the wires, and
the bank register's output net came out 7% over. The same repair now runs
again on the wires of that reroute, in a stage of its own (``5_4_eco``), and
routes the level once more when it changes a cell. The repair could not run
in the session that had routed: the resizer refused the extracted
parasitics there::

    [ERROR EST-0104] inconsistent parasitics state

On the ECO database of 50283bc the new stage found the pin again and changed
four cells::

    u_store.g_bank_register[0].value[0]_reg/Q    0.30    0.32   -0.02 (VIOLATED)
    4 cells added, resized or moved by the repair on the routed wires

and its reroute then put two other bank registers over, further than
before::

    u_store.g_bank_register[0].value[3]_reg/Q    0.30    0.40   -0.10 (VIOLATED)
    u_store.g_bank_register[0].value[18]_reg/Q    0.30    0.36   -0.06 (VIOLATED)

So the ECO now repairs to 40% under the limits, as global routing does,
before its reroute. In the closure run the second route of that stage also
lost the router's minimum-area patches (245 left in the DEF against 30,277),
and the partition's sign-off failed its routing and DRC checks on thousands
of Metal2 minimum-area shapes. Sign-off's own note gave the cause::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage now writes its database first and only reports the final wires.

Three attempts, each well founded, have not closed the partition's class:
the repair on the wires before the reroute at 20% (50283bc), at 40%
(closure run), and a repair on the rerouted wires, which needs one more
route that moves the wires again. The closure run ended with:

.. list-table::
   :header-rows: 1

   * - Figure
     - 50283bc
     - Closure run
   * - Partition capacitance, worst pin (slow)
     - 320.9 fF (``value[0]_reg/Q``)
     - 319.5 fF (``value[5]_reg/Q``)
   * - Partition slew, pins over (slow)
     - none
     - 4, worst ``u_desc.u_macro/A_DIN[22]`` 1.027 ns against 0.595 ns
   * - Top slew on ``scan_mode``
     - 8 pins, 3.237 ns against 2.507 ns
     - none over (sign-off electrical)
