Top routed-wire repair trial
============================

After the full sign-off run of dca4603 (``runs/2026-12-22-full-signoff.rst``),
the top's routed-wire repair stage was run on that run's routed database
with ``ECO_REPAIR = 1`` (a scratch setting, not committed): extraction at
sign-off's factors, repair of slew, capacitance, setup (0.2 ns margin) and
hold (0.03 ns), then a full reroute with antenna rounds. The stage took
3,912 s. Its own extraction read setup -0.681 ns before repair, the same as
sign-off, which places the full run's setup miss on the slow corner's 12%
wire capacitance that the flow's final report leaves out. The repair
resized 50 cells and swapped 16 pins (setup to +0.202 ns on its extraction),
added 18 buffers on 41 nets for slew and capacitance and 8 hold buffers; the
reroute went from 3,024 violations to none, and its antenna rounds added 218
and 16 diodes.

``signoff run --only`` on the result (structure, equiv, crossings,
placement, macros, grid, routing, antenna, power, ir, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, gatesim,
levels; DRC, rtl, the bench, coverage and mutants not run) ended
``SIGNOFF FAIL brx_top (not signed off): 17 passed; failed: slack; open:
clocks, electrical, levels``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.44602 ns (at least 0), u_seq_window.scan_group[0]_reg/Q to u_seq_window.scan_hit_reg/D; 13 of 28063 endpoints miss, by 2.45 ns in all
   fail output_hold/shift/fast_1p32V_m40C: -0.091747 ns (at least 0), u_csr_bridge.held_wdata[22]_reg/Q to scan_out[23]; 1 of 218 endpoints miss
   fail removal/shift/fast_1p32V_m40C: -0.040146 ns (at least 0), core_rst_n to u_core_reset.stage2_reg/RESET_B; 2 of 7838 endpoints miss
   fail slew/func/slow_1p08V_125C: 17 pins over; worst antenna_958/A 4.217 ns (at most 2.507), antenna_956/A 4.168 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 6 pins over; worst wire45475/X 626.8 fF (at most 300), wire45471/X 623.3 fF (at most 300)
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 3.6455 ns (at most 1.5), u_csr_bridge.held_wdata[9]_reg/CLK at 0.9708, mean 4.616; 98 of 7883 port registers over

Setup went from -0.681 ns (118 endpoints, 33.85 ns in all) to -0.446 ns (13,
2.45 ns), functional hold passed, and the shift output hold went from -0.155
to -0.092 ns. But the reroute's new antenna diodes loaded the long nets
(17 pins over their slew limit against 5), the buffers that the repair put
on long wires carry more than their 300 fF once rerouted, and a removal
check of the core reset in shift missed by 40 ps. The own checks on it:
flat core clock 5.691 ns and 1.530 ns of skew, flat setup -0.446 ns, flat
hold -0.109 ns at the fast corner (the partition's SRAM pin); Gray buses,
scan through 24 chains and IR drop passed.

The repair therefore stays off at the top (``ECO_REPAIR = 0``): it trades
setup for electrical misses. The next round needs a slew and capacitance
repair after the antenna rounds, on the rerouted wires, before the repair
is taken into the flow.
