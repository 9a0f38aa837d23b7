Clock-gate enables and the top's hold margin
============================================

The full sign-off run of 50283bc missed setup at five clock-gate enables and
hold on one boundary path::

    -0.3433 u_seq_window.head_state[1]_reg -> u_seq_window.g_held[1].u_held_gate.u_cell
    -0.1847 u_seq_window.head_state[1]_reg -> u_delivery.g_lane[3].u_command_gate.u_cell
    -0.1515 u_seq_window.head_state[1]_reg -> u_seq_window.g_held[2].u_held_gate.u_cell
    -0.1439 u_seq_window.held_valid[0]_reg -> u_seq_window.g_group[14].u_expected_gate.u_cell
    -0.1118 u_seq_window.head_state[1]_reg -> u_delivery.g_lane[1].u_command_gate.u_cell
    hold_slack_func_fast  -0.001 ns  u_lane3 -> u_seq_window.capture_sid[42]_reg

Clock-gate enables
------------------

The tree builder reaches every gate on its macro branch, ahead of the
registers that launch the gate's enable by the gate's delay and its own
branch below (six buffers for a gate of 128 registers), and that lead comes
off the enable path. Two changes followed:

- The flow delays each gate ahead of its clock pin while its latest register
  stays before its clock's mean, so that leaf padding moves ahead of the gate
  (Clock trees in the specification).
- The worst enable cone ran through the arrival arbitration of the sequence
  window: ``held_load`` waited for ``arrival_taken``. The held copy of a
  lane's arrival now loads on every valid capture. When the capture is taken
  at once ``held_valid`` stays low and the copy is never read, so the ports
  see no change. The bench passed on the new RTL (20 of 20 runs).

The delivery command gates and the window's expected-SID gates keep their
enable logic.

Hold margin
-----------

The flow's hold repair at global routing ran before the antenna diodes. The
top's report after that stage then showed four misses, and the routed top
one more::

    5_1_grt  core_clk  min  fast  wns -0.079  tns -0.236  failing 4
    6_final  core_clk  min  fast  wns -0.017  tns -0.017  failing 1

Sign-off read -0.001 ns on the routed top, 0.016 ns better than the flow's
own extraction, and the flow's global-route estimate read the same path
0.06 ns worse than the routed extraction. A margin of 0.1 ns therefore
covers both, if the repair sees the final cells. Hold is now repaired
again after the diodes. On the trial of the new flow with 50283bc's netlist
the stage ended with::

    5_1_grt  core_clk  min  fast  wns 0.062  tns 0.000  failing 0
    5_1_grt  core_clk  max  slow  wns -0.089  tns -0.089  failing 1

The routed figures are in the closure sign-off record.
