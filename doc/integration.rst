Integration notes
=================

Coquille-BRX is delivered as the hard macro ``brx_top``, which contains four
placements of the hard partition ``brx_lane``. The chip instantiates
``brx_top`` once, unrotated (R0), with its north edge toward the packet
buffer and its south edge toward the transceiver pads.

The partition is signed off by the sign-off command in the partition pin
strips run, a layout of commit d3ecba2 (partition, equal to that of
02f05a7) and of d3ecba2 and 9f9bec5 (top, its stages from ``5_4_eco`` on
at 9f9bec5) with an antenna diode at every SRAM and partition input, and
the top is not (What is not signed off). The IR drop, clock insertion and
verdict tables come from the partition pin strips run. The outline, pin,
supply and scan tables come from the closure run (release 1.0), a full
rebuild of commit 1c120c1 whose flow inputs are those of e8e5314. The
partition pin strips run's die, core and partition sizes are those of the
outline table, and its pins and scan chains were not compared with the
tables. Limits and constraints are not run figures and carry no run.

Views
-----

``make handoff`` collects the views of both levels from the sign-off build.

.. list-table::
   :header-rows: 1

   * - View
     - ``brx_top``
     - ``brx_lane``
     - Use
   * - GDS
     - yes, with the partitions
     - yes
     - merged into the chip's layout
   * - LEF
     - yes
     - yes
     - abstract for placement and routing
   * - Liberty
     - slow, typical and fast
     - slow, typical and fast
     - timing model at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - netlist
     - yes, with scan chains
     - yes
     - chip netlist, equivalence and gate simulation
   * - SPEF
     - nominal, slow and fast
     - nominal, slow and fast
     - flat timing of the chip
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
     - the block's constraints, for the chip's timing

The Liberty models of ``brx_top`` were made with each partition read as its
own timing model. For the chip's sign-off, ``brx_top`` should be timed flat
from the netlists and SPEF of both levels, as the block's flat timing check
does.

Outline
-------

The origin of the GDS, the LEF (``FOREIGN brx_top 0 0``) and the DEF is the
south-west corner of the die. All coordinates below are in micrometres in
that frame. The outline is fixed.

.. list-table:: Outline, the closure run (release 1.0)
   :header-rows: 1

   * - Item
     - Lower left (x, y)
     - Upper right (x, y)
     - Size
   * - die of ``brx_top``
     - 0.00, 0.00
     - 4,743.36, 2,385.18
     - 4,743.36 x 2,385.18
   * - core of ``brx_top``
     - 20.16, 22.68
     - 4,723.20, 2,362.50
     - 4,703.04 x 2,339.82
   * - ``u_lane0`` (R0)
     - 20.16, 22.68
     - 1,165.92, 1,640.52
     - 1,145.76 x 1,617.84
   * - ``u_lane1`` (R0)
     - 1,205.76, 22.68
     - 2,351.52, 1,640.52
     - 1,145.76 x 1,617.84
   * - ``u_lane2`` (R0)
     - 2,391.36, 22.68
     - 3,537.12, 1,640.52
     - 1,145.76 x 1,617.84
   * - ``u_lane3`` (R0)
     - 3,576.96, 22.68
     - 4,722.72, 1,640.52
     - 1,145.76 x 1,617.84
   * - lane port row under each partition
     - partition's west edge, 15.12
     - partition's east edge, 18.90
     - 1,145.76 x 3.78
   * - top strip (the top's own logic)
     - 20.16, 1,680.52
     - 4,723.20, 2,362.50
     - 4,703.04 x 681.98
   * - ``u_win0`` SRAM (R90)
     - 1,915.20, 1,901.34
     - 2,251.66, 2,138.14
     - 336.46 x 236.80
   * - ``u_win1`` SRAM (R270)
     - 2,491.68, 1,901.34
     - 2,828.14, 2,138.14
     - 336.46 x 236.80
   * - LEF obstruction, Metal1 to TopMetal2
     - 3.66, 0.00
     - 4,739.70, 2,385.18
     -
   * - channels between the partitions
     -
     -
     - 39.84 wide
   * - die aspect
     -
     -
     - 1.989

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle on Metal4 at the die edge,
reached from outside the outline. No pin is on the west or east edge. The
spans give the x coordinate of the first and last pin centre of each group.

.. list-table:: Signal pins, the closure run (release 1.0)
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span of pin centres (x)
   * - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n``
     - 88
     - north
     - Metal4
     - 641.76 to 725.28
   * - ``frame0_*``
     - 82
     - north
     - Metal4
     - 953.76 to 1,724.64, ``frame0_tuser[1:0]`` at 2,135.52 and
       2,136.48, and ``frame0_tid[0]`` at 726.24
   * - ``core_clk``, ``core_rst_n``
     - 2
     - north
     - Metal4
     - 2,464.80 and 2,463.84
   * - ``frame1_*``
     - 82
     - north
     - Metal4
     - 2,606.88 to 2,796.00
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - 50
     - north
     - Metal4
     - 4,018.08 to 4,628.64
   * - ``lane0_*``
     - 18
     - south
     - Metal4
     - 383.52 to 498.72
   * - ``lane1_*``
     - 18
     - south
     - Metal4
     - 1,569.12 to 1,684.32
   * - ``lane2_*``
     - 18
     - south
     - Metal4
     - 2,754.72 to 2,869.92
   * - ``lane3_*``
     - 18
     - south
     - Metal4
     - 3,940.32 to 4,055.52

``frame0_tid[0]`` is the stream's constant group bit (0), driven by a tie
cell, and is placed at the west end of the stream's region. Each lane bus
lies under the lane pins of its own partition.

Keep-outs and routing layers
----------------------------

The LEF obstructs Metal1 to TopMetal2 over the outline apart from the pins,
so the chip routes nothing over the block and places nothing inside it.
Note that the obstruction stops 3.66 um short of the west and east edges
(see Outline), where the TopMetal2 straps end. The chip must treat the whole
outline as blocked.

The block needs no halo from the chip, because none of its rows reaches the
die edge. They stop at the core (see Outline), except for the lane port row
under each partition. That row is as wide as the partition, its lower edge
lies two row heights (7.56 um) below the core's south edge, and it holds the
buffers of that partition's lane inputs, so each lane input net runs from
its pin to a buffer in the row below its own partition. Inside the block
these keep-outs are built into the layout:

- a halo of 40 um with no rows around each partition and each window SRAM
  of the top, so the channels between the partitions and the band under the
  strip carry wires only, and the lane port rows are the only rows in the
  partitions' halos;
- a halo of 40 um around each of the four SRAMs of a partition, in which
  the global router has no Metal4 along the elastic buffer's pin edge, so
  that the wires to its pins stay on Metal2 and Metal3 (Diodes at block
  pins, in the specification);
- a placement blockage in each partition over bank 1 and its halo, from the
  top of bank 1 to the partition's north core edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
   * - Metal1
     - followpin rails of the standard cells
   * - Metal2 to Metal5
     - signal routing at both levels
   * - Metal4
     - signal pins of both levels, and the SRAMs' supply pins
   * - Metal5
     - the partition's supply straps over its SRAMs
   * - TopMetal1
     - supply straps of both levels, the partition's supply pins, the
       west and east sides of the top's ring
   * - TopMetal2
     - the top's supply straps and the south and north sides of its ring,
       which are its supply pins

The LEF gives no antenna figures for the block's pins, so a chip check
that reads it cannot weigh the metal and gates inside the block. The chip
should place a diode beside each input of the block and beside each gate
that the block drives, as the top does at its partitions' pins.

Power grid
----------

The block has one supply domain, VDD and VSS at 1.20 V nominal, and each
SRAM's array supply is joined to VDD inside the block. The block's supply
pins are its TopMetal2 shapes, each a pin along its whole length, and they
run from west to east across the die. The top's TopMetal1 straps run from
south to north under them and join them at every crossing. The top's
TopMetal2 straps also join each partition's TopMetal1 supply pins where
they cross them. The top's ring lies 4.5 um outside the core on the west,
north and east, and 8.28 um outside it on the south, so that its south sides
pass below the lane port rows (see Keep-outs and routing layers).

.. list-table:: Supply pins on TopMetal2, the closure run (release 1.0)
   :header-rows: 1

   * - Shapes
     - Net
     - Width
     - Pitch
     - Position (y of the first and last)
     - Extent (x)
   * - 30 straps
     - VDD
     - 2.2 um
     - 75.6 um
     - 97.18 to 2,291.78 (first strap 97.18 to 99.38)
     - 3.66 to 4,739.70
   * - 31 straps
     - VSS
     - 2.2 um
     - 75.6 um
     - 59.38 to 2,329.58 (first strap 59.38 to 61.58)
     - 3.66 to 4,739.70
   * - ring, south and north sides
     - VDD
     - 5.0 um
     -
     - 2.40 to 7.40 and 2,374.00 to 2,379.00
     - 3.66 to 4,739.70
   * - ring, south and north sides
     - VSS
     - 5.0 um
     -
     - 9.40 to 14.40 and 2,367.00 to 2,372.00
     - 10.66 to 4,732.70

TopMetal2 is the kit's top metal and the block covers it, so the chip
connects to the straps only at their west and east ends, with TopMetal2
from outside the outline. The chip must join every strap of both nets at
both ends. The VSS ring sides lie inside the VDD ones, so they too are
reached only at their ends.

Under the pins, the top has TopMetal1 straps of 2.2 um at the same pitch and
of 2.0 um at 12 um pitch over the window SRAMs. A partition has TopMetal1
straps of 2.2 um at 75.6 um pitch, which are its supply pins, Metal5 straps
of 2.0 um at 12 um pitch over its SRAMs, and Metal1 followpins.

IR drop
~~~~~~~

The specification limits the static drop to 3% of the supply on each rail,
from the chip's supply to every cell. The limit is shared out between the
levels, because their drops add. The block's own checks hold each of its
two levels to 1.5%, and the chip gets what the block leaves of the 3%.

The IR-drop check sums the worst drop of each level, at the typical corner
with every input and net toggling on 10% of its clock's cycles. Activity
propagated from the inputs is not used, because sta treats the reconverging
inputs of the CRC-32 trees as independent and gave their cells about 30
transitions a cycle. The sign-off takes
the power of the workload run instead, and its figures are given for
comparison only.

.. list-table:: Static IR drop at 1.20 V, the partition pin strips run
   :header-rows: 1

   * - Rail and analysis
     - Power (partitions included)
     - Partition
     - Top
     - Block share
     - Left to the chip
   * - VDD, IR-drop check
     - 410.9 mW (224.4 mW in the top's cells, 46.6 mW in each partition)
     - 0.295% (3.54 mV)
     - 0.620% (7.44 mV)
     - 0.915%
     - 2.085%
   * - VSS, IR-drop check
     - as for VDD
     - 0.399% (4.78 mV)
     - 0.603% (7.24 mV)
     - 1.002%
     - 1.998%
   * - VDD, sign-off
     - the workload, 60.14 mW in all (7.79 mW in each partition)
     - 0.061% (0.74 mV)
     - 0.126% (1.51 mV)
     -
     -
   * - VSS, sign-off
     - as for VDD
     - 0.093% (1.11 mV)
     - 0.120% (1.44 mV)
     -
     -

Each level is within its 1.5% share on both rails, and the chip gets the
remainder in the last column.

The share left to the chip covers the chip's drop from its supply to the
ends of the block's straps and also the drop along the straps themselves.
Both analyses hold every point of every TopMetal2 strap at the supply, so
the drop along the straps from where the chip feeds them is not in the
block's figures. The table below estimates it from the layout's sizes, with
TopMetal2 at 0.0145 ohm per square, for straps fed only at both ends under
an even load. No analysis with the supply at the strap ends has been run.

.. list-table:: Drop along end-fed straps, estimate, the release 1.2 run
   :header-rows: 1

   * - Item
     - Estimate
   * - one 2.2 um strap, end to end (4,736 um)
     - 31 ohm
   * - the 30 straps and two ring sides of VDD in parallel, end to end
     - 0.9 ohm
   * - drop at the middle of the die at the IR-drop check's power
     - 38 mV (3.1%)
   * - drop at the middle of the die at the workload's power
     - about 6 mV (0.47%), scaled from the line above to 59.85 mW

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Relation
     - Insertion and skew limits inside
   * - ``core_clk``
     - 100 MHz
     - system clock pad
     - synchronous with the packet buffer
     - 5.1 ns and 0.8 ns
   * - ``fabric_clk``
     - 50 MHz
     - chip control fabric
     - asynchronous
     - 2.7 ns and 0.5 ns
   * - ``lane0_clk`` to ``lane3_clk``
     - 50 MHz ±200 ppm
     - forwarded by each transceiver through chip pads
     - asynchronous to each other and to all
     - 2.7 ns and 0.5 ns

Insertion
~~~~~~~~~

The trees are built to the clock budget under Clock trees in the
specification. It keeps the core tree's late edge and window well inside
the limits, and the fabric and lane trees close to the core tree, so that
the port skew in ``shift`` holds.

The table gives the clock latency from each clock pin of ``brx_top`` to
every flop and SRAM clock pin, partitions included, with the SDC's driving
cell (``sg13g2_buf_4``) and the 5% derates, from the block's own flat clock
check. The last column is the sign-off's mean arrival over the top's port
registers of that clock, which is where the port budgets count from.

.. list-table:: Clock insertion, the partition pin strips run
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Mean at the port registers (ns)
   * - ``core_clk``
     - slow
     - 23,801
     - 3.097
     - 3.933
     - 3.397
   * - ``core_clk``
     - fast
     - 23,801
     - 1.311
     - 1.724
     - 1.447
   * - ``fabric_clk``
     - slow
     - 141
     - 2.027
     - 2.391
     - 2.201
   * - ``fabric_clk``
     - fast
     - 141
     - 0.834
     - 0.985
     - 0.909
   * - ``lane0_clk``
     - slow / fast
     - 85
     - 1.878 / 0.773
     - 2.190 / 0.904
     -
   * - ``lane1_clk``
     - slow / fast
     - 85
     - 1.878 / 0.773
     - 2.191 / 0.904
     -
   * - ``lane2_clk``
     - slow / fast
     - 85
     - 1.882 / 0.774
     - 2.195 / 0.905
     -
   * - ``lane3_clk``
     - slow / fast
     - 85
     - 1.879 / 0.773
     - 2.191 / 0.904
     -
   * - test clock, on all six ports (``shift``)
     - slow / fast
     -
     -
     -
     - 3.385 / 1.442

The chip balances its trees against the last column. The packet buffer's
stream registers must be clocked at the block's ``core_clk`` pin plus the
core clock's mean, and the AHB master's registers at ``fabric_clk`` plus
the fabric clock's mean, at each corner. The lane clocks need no balancing,
because the lane budgets count from the clock at the block's pin.

The clock-tree arcs of the ``brx_top`` Liberty models leave out the sinks
inside the partitions, so they read 0 for the lane clocks and too little
for the core clock. The chip must take the insertion from the table above,
not from those arcs.

Shift-mode clocking
~~~~~~~~~~~~~~~~~~~

In ``shift`` the chip's pad multiplexers drive one 20 MHz test clock onto
all six clock ports. The shift constraints create that clock on the six
ports at the same instant, and the block's shift timing holds only for
equal arrivals. No chain mixes clocks, but paths between the trees remain
in shift (each partition's lane tree is brought within 1 ns of its core
tree for them), so the chip must bring the test clock to the six ports with
matched delay. The multiplexers change over only while the block is held in
reset.

Port budgets
------------

The chip must meet these budgets at the block's pins. Each input is taken
as driven by ``sg13g2_buf_4`` and each output as loaded with 20 fF, so the
chip must drive no weaker and load no more. Budgets count from the clock
arrival at the block's register nearest the mean of that clock (see
Insertion), except the lane buses, which count from their clock at the
block's pin.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - ``laneN_data``, ``laneN_parity``, ``laneN_soc``, ``laneN_valid``,
       ``laneN_pair``
     - ``laneN_clk`` at the pin
     - 3.0 ns, 10.0 ns
     -
   * - ``frameM_tready``
     - ``core_clk``
     - 0.0 ns, 4.0 ns
     -
   * - ``frameM_tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tid``,
       ``tuser``
     - ``core_clk``
     -
     - 0.0 ns, 4.0 ns
   * - ``ahb_hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``fabric_clk``
     - 0.0 ns, 9.0 ns
     -
   * - ``ahb_hreadyout``, ``hrdata``, ``hresp``
     - ``fabric_clk``
     -
     - 0.0 ns, 9.0 ns
   * - ``fabric_rst_n`` (see AHB reset release)
     - ``fabric_clk``
     - 0.0 ns, 9.0 ns
     -
   * - ``scan_in`` and ``scan_out`` of each chain, idle
     - the chain's clock
     - 0.0 ns, 4.0 ns
     - 0.0 ns, 4.0 ns

``core_rst_n`` and ``laneN_rst_n`` are asynchronous and have no budget.
``scan_mode`` and ``scan_en`` are held at 0 in this mode.

.. list-table:: Shift mode (``shift``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - ``scan_in``, ``scan_en``
     - test clock
     - 0.0 ns, 20.0 ns
     -
   * - ``scan_out``
     - test clock
     -
     - 0.0 ns, 20.0 ns
   * - every reset, lane bus, ``frameM_tready`` and AHB input
     - test clock
     - 0.0 ns, 20.0 ns
     -
   * - every stream and AHB output
     - test clock
     -
     - 0.0 ns, 20.0 ns

``scan_mode`` is held at 1 in this mode.

Resets
------

Each clock domain has an active-low reset port. Each may be asserted at any
time, independently of the others, and must be free of glitches. Every
reset except ``fabric_rst_n`` must be held low for at least 60 ns, three
cycles of the slowest clock, so that the synchronizers of the other domains
see it. A lane reset reaches the read side of its elastic buffer through a
two-stage synchronizer of ``core_clk``, and this minimum also keeps the
write side in reset until the read side has entered it. ``fabric_rst_n``
must be held low for at least one ``fabric_clk`` period.

.. list-table::
   :header-rows: 1

   * - Port
     - What it clears
     - Release
   * - ``core_rst_n``
     - every core register of the top and the partitions: groups disabled,
       windows empty, pages free, counters zero, every elastic buffer
       flushed, both streams' ``tvalid`` low at once
     - at any time, released inside the top and inside each partition two
       ``core_clk`` edges after the pin rises
   * - ``laneN_rst_n``
     - lane N's receiver and both sides of its elastic buffer, and a cell
       that the parser had partly read (dropped and counted)
     - at any time, released inside the partition two ``laneN_clk`` edges
       after the pin rises, and at the buffer's read side two ``core_clk``
       edges after it
   * - ``fabric_rst_n``
     - the AHB slave and the register bridge's fabric half at once, and the
       bridge's core-half control through its synchronizer, abandoning an
       access in progress
     - on a ``fabric_clk`` edge, within its input budget (see AHB reset
       release)

What each reset alone does at the ports is given in the Interface chapter
under Resets. A lane reset is held low while its transceiver has no stable
clock.

AHB reset release
~~~~~~~~~~~~~~~~~

The slave takes ``fabric_rst_n`` as the bus's HRESETn. The chip must release
it on a rising edge of ``fabric_clk``, within its input budget under Port
budgets, because its recovery and removal are timed against ``fabric_clk``
at every flop that it clears. While the reset is low the slave drives
``ahb_hreadyout`` high, so the block's reset never holds the chip's bus.
The slave samples an address phase from the first ``fabric_clk`` edge after
the release. The bridge's core half leaves its synchronized copy of
the reset up to about 50 ns after the release. A transfer taken before that
waits in its data phase, with ``ahb_hreadyout`` low, and then completes.
The chip therefore needs no special wiring of ``ahb_hready`` and no wait
after the release.

Scan
----

Full scan covers every flop of both levels in 24 chains on the block's
``scan_in`` and ``scan_out`` ports. Each chain is clocked by one clock port,
and no chain inverts its data.

.. list-table:: Scan chains, the closure run (release 1.0)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bit
     - Instance and chain
     - Clock port
     - Length (flops)
   * - 0, 4, 8, 12
     - ``u_lane0`` to ``u_lane3``, chain 0
     - ``lane0_clk`` to ``lane3_clk``
     - 84 each
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - ``u_lane0`` to ``u_lane3``, chains 1 to 3
     - ``core_clk``
     - 852 each
   * - 16, 18, 20
     - top, core chains
     - ``core_clk``
     - 1,937 each
   * - 17, 19, 21, 22
     - top, core chains
     - ``core_clk``
     - 1,938 each
   * - 23
     - top, fabric chain
     - ``fabric_clk``
     - 141
   * - all
     -
     -
     - 24,264 in all, so a load takes 1,938 shift cycles (96.9 us at
       20 MHz)

The shift timing is that of the shift-mode budgets above, with a 50 ns
period and 0.6 ns of setup and 0.05 ns of hold uncertainty. While the
chains shift, the tester must hold these ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Value while shifting
   * - ``scan_mode``
     - 1 throughout test, which bypasses the core and lane reset
       synchronizers so that each reset acts from its pin
   * - ``scan_en``
     - 1, which selects every flop's scan input and opens every clock gate
   * - ``core_rst_n``, ``fabric_rst_n``, ``laneN_rst_n``
     - 1 (inactive)
   * - every clock port
     - the test clock
   * - every other input
     - steady, within the shift-mode input budget

The block's own scan check shifts a pattern through every chain of the
final netlists with these values and the other inputs at 0.

Estimated and typical-only views
--------------------------------

These figures rest on SRAM views that are typical-only or do not match the
corner, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - View it rests on
   * - power, both analyses (see IR drop)
     - typical corner only, with each SRAM's internal power as one value per
       pin event, whatever the slew and load
   * - static IR drop, every row of its table
     - those power figures, at the typical corner
   * - hold and slew at SRAM pins at the fast corner
     - the kit's fast SRAM views, characterized at 1.32 V -55 C, against
       standard cells at 1.32 V -40 C

What is not signed off
----------------------

The partition gives SIGNOFF PASS in the partition pin strips run. The top
does not: it misses setup by 0.169 ns at two endpoints of the register
bank (``u_reg_file.access_index[3]_reg`` to ``bank[1].value[17]`` and
``value[28]``, slow, ``func``) and hold by 0.0005 ns at one (the scan input
of ``u_reg_file.other_value[14]_reg``, fast, both modes), and the flat
core clock skew is 0.836 ns against 0.8. Its ``macros`` check failed in
that run only on a stale ``signoff/pending`` row for the earlier abstract
mismatch, under which nothing failed, and the row is removed. All three
misses stand in ``signoff/pending``. Sign-off's antenna check passes at
both levels but sees the SRAMs and partitions only through their LEFs, so
it stays open in ``signoff/pending`` as a ``tool:`` row at each level, and
the strict antenna check on the GDS, which passes at both levels, stands
in. The release bars (``signoff run --release``) were not run on this
layout.

.. list-table:: Verdicts, the partition pin strips run
   :header-rows: 1

   * - Level
     - Verdict
     - Checks open
   * - ``brx_lane``
     - ``SIGNOFF PASS``, 29 passed
     - ``antenna`` (``tool:`` row, passes)
   * - ``brx_top``
     - ``SIGNOFF FAIL``, 28 passed, ``slack`` and ``macros`` failed
     - ``slack`` (setup -0.169 ns, hold -0.0005 ns), ``macros`` (the
       stale row alone), ``antenna`` (``tool:`` row, passes)
   * - own checks
     - 9 of 11 passed
     - ``check-clocks`` (flat core skew 0.836 ns), ``check-flat`` (the
       top's setup and hold misses, read flat)

The flat core clock skew runs from the earliest early arrival to the
latest late one, so the 5% derates add about 0.3 ns to the spread of the
late arrivals (0.510 ns). The earliest sink is a delivery register of the
top (3.097 ns, early edge) and the latest a register of the crossbar
(3.933 ns).

These were not run or not checked:

- Sign-off's antenna check sees the partitions and SRAMs only through
  their LEFs, which give no antenna figures for the metal and gates inside
  a partition and only part of an SRAM's. The strict antenna check
  (``make check-antenna``) judges each level's GDS with them inside in its
  place, and ``signoff/pending`` keeps the item open at both levels.
- No IR-drop analysis feeds the straps only at their ends, where the chip
  connects (see IR drop).
- Capture cycles (``scan_mode`` high, ``scan_en`` low) are not a mode of the
  block's constraints, so they are not timed.
- The skew between the six clock ports that the block tolerates in
  ``shift`` has not been measured.

What the chip must guarantee
----------------------------

- Each lane clock runs at 50 MHz within ±200 ppm, with its bus in the format
  given under Lane bus in the Interface chapter and within the budgets
  above.
- The core clock runs at 100 MHz, synchronous with the packet buffer and
  balanced with it as described under Insertion.
- The fabric clock runs at 50 MHz, and the AHB-Lite master uses 32-bit,
  word-aligned accesses (others end with ERROR).
- ``fabric_rst_n`` is released on a ``fabric_clk`` edge within its budget
  (see AHB reset release).
- Every reset meets the rules under Resets.
- Every TopMetal2 strap of both nets is joined at both ends.
- ``scan_mode`` and ``scan_en`` are held low in functional operation.
- The packet buffer discards a frame that a core reset cuts off without
  ``tlast``, because both streams drop ``tvalid`` at once in that reset.

Known limits
------------

- A group absorbs 1 ms of differential delay up to 54.3 Mb/s, the rate at
  which 1 ms of its cells fills the 128-slot window. With the default page
  limits the same rate holds for the waiting cells of one engine's groups in
  one lane.
- ``TIMEOUT`` must not exceed 4,032 us, because stored arrival times wrap
  every 4,096 us. A cell that waits longer than that behind a stalled
  stream can delay a loss by up to 4,096 us.
- After a gap of 128 SIDs or more a group recovers within one timeout and
  loses the cells that arrived beyond the window in that time.
- Each lane serves ``N_PAIRS`` pairs, 14 by default and 56 in the block.
  Cells with a pair address at or above it are dropped and counted.
- A top counter takes up to about 60 core cycles to count an event, so an
  exact count is read at least that long after the traffic stops.
- A lane clock that stops inside a cell leaves the partial cell in the
  elastic buffer until the next cell starts or the lane is reset, and the
  cell is then dropped as a framing error.
- A complete cell needs three ``laneN_clk`` edges after the edge that takes
  its last byte at the pins to reach the core side. If the clock stops
  sooner, the cell stays in the partition's input stages until the clock
  runs again, and it is dropped as a framing error if the lane is reset
  meanwhile, as it must be while the transceiver has no stable clock.
- ``ENGINE_MAX_DELAY`` and the descriptor times wrap at 65,536 us.
