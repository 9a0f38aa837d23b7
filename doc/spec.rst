Specification
=============

Coquille-BRX takes the cells of the subscriber pairs from four transceiver
buses, puts the cells of each of 16 bonding groups back in sequence,
reassembles the AAL5 frames of each group and streams them to the packet
buffer on two AXI4-Stream ports. The ports, the registers and the outcome of
each request are defined in the Interface chapter, which this chapter does
not repeat.

Levels
------

The design has two levels. The lane partition is hardened once and placed
four times, and the top holds everything that the lanes share.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Planned cells
     - Synthesized logic cells
     - SRAMs
   * - ``brx_lane``
     - ``u_lane0`` to ``u_lane3``
     - 13,000 each
     - 13,047 each
     - ``u_eb``, ``u_bank0``, ``u_bank1``, ``u_desc``
   * - ``brx_top``
     - one
     - 18,000 of its own
     - 48,712 of its own
     - ``u_win0``, ``u_win1``

The plan gives 31,000 unique cells and about 70,000 placed. The synthesized
figures are from ``make synth-lane`` and ``make synth-top`` at commit
5e28984 (slow-corner mapping, buffers and ties aside), which make 61,759
unique logic cells and 100,900 in the block. The partition is instantiated
with no parameter override. Its size is set by ``N_PAIRS``, the number of
pair contexts in a lane, which may be set from 8 to 20 (32 to 80 pairs in the
block). It defaults to 14, the value that brought ``brx_lane`` nearest
13,000 cells at trial synthesis (see the run record Trial synthesis of
brx_lane against N_PAIRS), so the block serves 56 pairs.

The top's own logic came to 71,198 logic cells at its first synthesis,
recorded with the trial synthesis of the partition, four times the plan's
18,000. Three parts of the design as specified cost far
more than the plan allowed for:

- The 2,048 window valid bits are flip-flops (see Through the top), each
  with its set and clear, and every user of them reads a group's 128 bits.
- The 96 group counters and 8 engine counters are 32-bit registers, 3,328
  flip-flops with their update and read paths.
- The two engines each hold eight group contexts with a 64-bit held word
  and a word buffer of ``ENGINE_WORDS`` entries.

The register file was then given one shared adder for each engine's bank of
counters, the engines a single 19-entry word buffer each, and the window a
cheaper slot decode and search (see Through the top), which brought the top
to the figure in the table. The top's strip in the floorplan is sized from
the top's synthesized cells, not from the plan (see Floorplan).

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Clock
     - Function
   * - ``lane_rx``
     - lane
     - lane
     - registers the bus, checks parity and framing, writes the elastic
       buffer
   * - ``elastic_buffer``
     - lane
     - lane and core
     - two-port buffer with Gray pointers
   * - ``cell_parser``
     - lane
     - core
     - HEC check and correction, SID extraction, payload packing
   * - ``pair_table``
     - lane
     - core
     - pair contexts and their counters
   * - ``page_manager``
     - lane
     - core
     - free list, page limits, descriptors
   * - ``cell_store``
     - lane
     - core
     - cell-store banks, read and discard commands
   * - ``lane_regs``
     - lane
     - core
     - lane registers and counters, ``csr_`` bus
   * - ``seq_window``
     - top
     - core
     - arrival notices, sequence windows
   * - ``delivery``
     - top
     - core
     - read commands, bypass, loss timers, scrub
   * - ``cell_crossbar``
     - top
     - core
     - 4x2 routing of the lane read buses to the engines
   * - ``aal5_engine``
     - top, two
     - core
     - CRC-32 and length check, frame output
   * - ``ahb_slave``
     - top
     - fabric
     - AHB-Lite slave
   * - ``csr_bridge``
     - top
     - fabric and core
     - register access across the two clocks, the lanes' ``csr_`` buses
   * - ``reg_file``
     - top
     - core
     - top registers and counters

Library cells are used only inside wrappers: ``sram_*`` for each macro
(BIST inputs tied off, ``A_DLY`` and ``B_DLY`` tied to 1), ``clock_gate``
(``sg13g2_slgcp_1``, test enable from ``scan_en``), ``synchronizer`` and
``reset_sync``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Top ports
     - Lane port
     - Period
     - Uncertainty, setup and hold
     - Logic
   * - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - 10.0 ns
     - 0.3 ns, 0.05 ns
     - everything not listed below
   * - ``lane0_clk`` to ``lane3_clk``
     - ``lane0_clk`` to ``lane3_clk``
     - ``lane_clk``
     - 19.996 ns
     - 0.6 ns, 0.05 ns
     - input registers, framing, elastic-buffer write side
   * - ``fabric_clk``
     - ``fabric_clk``
     - none
     - 20.0 ns
     - 0.6 ns, 0.05 ns
     - AHB-Lite slave and its half of the register bridge
   * - ``scan_clk``
     - every clock port
     - every clock port
     - 50.0 ns
     - 0.6 ns, 0.05 ns
     - shift mode only

The lane period is that of 50 MHz + 200 ppm (1 / 50.01 MHz = 19.996 ns).
The lane clocks are asynchronous to each other and to all other clocks, and
the fabric clock is asynchronous to the core clock. The top counts
microseconds in ``time_us`` (16 bits, one step every 100 core cycles) and
sends the count to the lanes. It is a count on the core clock, not a divided
clock.

There are two modes, ``func`` and ``shift``. In ``shift`` the tester drives
one 20 MHz clock on all six clock ports through the chip's pad multiplexers,
and the SDC creates ``scan_clk`` on them. Case analysis holds ``scan_mode``
and ``scan_en`` at 0 in ``func`` and at 1 in ``shift``.

Resets
~~~~~~

Each domain has its own raw active-low reset (``core_rst_n``,
``fabric_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n``, and ``lane_rst_n`` and
``core_rst_n`` at a partition). Each level synchronizes its resets in a
``reset_sync`` of the domain's clock, which asserts at once and releases
after two flops. There are two exceptions. ``fabric_rst_n`` is the bus's
HRESETn, released on a ``fabric_clk`` edge, and clears its flops directly.
The lane reset reaches the read side of its elastic buffer through a
two-stage synchronizer of ``core_clk``, so it asserts there on the second
``core_clk`` edge after the pin falls (see Elastic buffer). With
``scan_mode`` high the synchronizers are bypassed, so the tester controls
each reset from its pin. What a reset of one domain alone does at the ports
is given in the Interface chapter under Resets. The mechanisms behind it are
these.

Elastic buffer
   A reset moves a Gray pointer by many bits at once, so either domain's
   reset resets both sides of the buffer. The lane side (the receiver, the
   write pointer and the read pointer's synchronizer) takes the AND of the
   two raw resets through a ``reset_sync`` of the lane clock, so either
   reset clears it at once. The read side (the read pointer, the write
   pointer's synchronizer and the three-word output queue) is reset by a
   two-stage synchronizer of ``lane_rst_n`` in the core clock, on both
   edges, which ``core_rst_n`` clears at once. The parser reads the output
   queue through logic, and a clear between two core edges could leave the
   parser's registers with a mix of old and new inputs. Through the
   synchronizer the read side changes only just after a core edge, and a
   lane reset reaches it on the second edge after the pin falls. The write
   side is cleared at once, so the read side's synchronizer of the write
   pointer can take the write pointer's move to zero before the read side's
   reset lands. A word then needs two more core edges (the read into
   ``in_flight``, then the output queue) to reach the parser, and the read
   side's reset clears both first, since the 5.0 ns bounds on the lane
   reset's path and on the Gray bus keep that reset at most one edge behind
   the moved pointer. The lane reset's minimum width (see Resets in the
   Integration notes) keeps the write side in reset until the read side's
   reset has landed. Each side is released on its own clock. The receiver
   then ignores bytes until the next start-of-cell byte, so a flush never
   splits a cell. The parser takes the read side's live level, a
   ``core_clk`` register, with no synchronizer of its own, and acts on it as
   a synchronous clear, because the rest of the core domain keeps running.
   It drops its partial cell, keeps its page for the next cell and counts
   the drop in ``CNT_FRAMING``.

Register bridge
   The other domain's reset reaches each half of ``csr_bridge`` through a
   two-flop synchronizer, on both edges, and acts as a synchronous clear of
   that half's control (request, acknowledge, tag and state). The held
   address and data registers have no reset. An asynchronous clear lands on
   each flop at a different time, so the core half could see a request whose
   address or data had already been cleared and write a wrong lane register
   in the running core domain. With the synchronous clear, the request and
   the held words change at one edge or not at all. The core half's record of
   a lane access already sent is cleared only by the core reset, so after a
   fabric reset it still waits for that access's ``csr_ack``, which comes
   three cycles after ``csr_req``, before it sends another. The fabric half
   answers ERROR while its synchronized copy of the core reset is asserted.

   The core half takes the fabric reset from a fabric register
   (``fabric_released``, low in reset and high from the first edge after the
   release), so that the pin is timed only against ``fabric_clk``. Its
   synchronized copy (``fabric_running``) is low in either reset and is the
   core half's running level. It returns to the fabric half through a second
   two-flop synchronizer as ``core_running``, and the fabric half raises a
   request only while that is high. An access taken before the core half
   runs therefore waits in its data phase. The fabric half's copy of the
   core reset reads low for two edges after a fabric reset, but
   ``core_running`` stays low throughout a core reset, so an access taken on
   those edges during a core reset waits until the copy shows the reset and
   then ends with ERROR.

AHB slave
   The slave and the bridge's fabric half are reset by ``fabric_rst_n``
   itself. ``hreadyout`` is high in reset, as AHB-Lite expects, so a bus
   whose ``hready`` is shared does not stall while the block's fabric reset
   is held, and an address phase is sampled from the first edge after the
   release. A synchronizer on the fabric side would have hidden the release
   for two edges, in which a transfer went unseen. The release rule and the
   input budget are given in the Interface chapter under AHB-Lite slave.

Core reset across the levels
   The top and each partition synchronize ``core_rst_n`` separately, so
   their releases can differ by one cycle. No transfer meets a partition
   still in reset. The top sends a command only for a page that a lane has
   announced, a lane announces its first cell more than 100 cycles after the
   release (53 bytes at the lane rate), and the bridge takes no request for
   15 cycles after the top's release, so the first ``csr_req`` comes later
   still.

Operation
---------

Through a lane
~~~~~~~~~~~~~~

A lane takes one byte per lane clock while ``lane_valid`` is high.
``lane_rx`` registers the bus at the pins, checks odd parity, counts 53
bytes from ``lane_soc`` and writes each byte into the elastic buffer as one
16-bit word, which carries the byte, a start-of-cell flag, a parity-error
flag, the cell's pair address and a framing-error flag. The buffer is a
two-port 256x16 SRAM, written on port A by the lane clock and read on port B
by the core clock, with 9-bit Gray write and read pointers that each cross
through a two-flop synchronizer. Each condition that the receiver finds
travels in the words, so the buffer and its resets are the only crossings
between a lane clock and the core clock.

``cell_parser`` reads one word per core cycle while the buffer holds one. It
checks the HEC and corrects a single-bit error where the pair's state allows,
drops idle and unassigned cells, takes the 12-bit SID from the GFC and VPI
positions and looks the pair up in ``pair_table``. The table holds
``N_PAIRS`` contexts, each with its enable, group, HEC state and counters.
The precedence of the drops is given in the Interface chapter under Cell
handling in a lane. A cell that passes is given a page by ``page_manager``.
The free list is linked through the descriptor RAM's next-page field and the
next head is prefetched, so the page is granted at once. A page is refused
when none is free or when the cell's engine (``group[0]``) already holds its
``PAGE_LIMIT``, so one stalled stream cannot take the other engine's share
of the store. The parser packs the 48 payload bytes into six 64-bit words.

``cell_store`` writes the six words into bank ``page[0]`` at address
``{page[7:1], word[2:0]}``, so words 6 and 7 of each page are unused. The
descriptor is written with the last word, and ``arr_`` announces the page,
SID and group to the top in the next cycle.

A read command from the top reads the six words and the descriptor. The
words leave on ``rd_`` with the descriptor's fields beside each of them, and
the page returns to the free list. A discard command returns the page
without a read. Both banks and the descriptor RAM are single-port. Reads have
priority and a fixed latency. The top sends commands to one lane at least
seven cycles apart, and the seventh cycle after each command is kept free of
reads for a payload write or a descriptor access, which the parser holds
until then (up to two payload words). Each bank's ``A_DOUT`` is registered
beside its pin edge and the bank select follows that register, because the
macro's clock-to-output of 7.3 to 7.6 ns at the slow corner leaves no time
for wire in the same cycle. The elastic buffer's ``B_DOUT`` (about 5.1 ns) is
registered beside its pin edge for the same reason.

Through the top
~~~~~~~~~~~~~~~

``seq_window`` captures the arrival notices of the four lanes at the ports
and stamps each with the top's time. A notice that is not taken at once
waits in a held register of its lane, and the notices are taken
round-robin, one per cycle. For group ``g`` with next expected SID ``E(g)``,
an arrival with SID ``s`` has the offset ``d = (s - E(g)) mod 4096``. A cell
with ``d < 128`` is stored in slot ``s mod 128`` of the group's window. Bank
``s[0]`` holds that slot at address ``{g, s[6:1]}``, in a word that contains
the lane, the page and the arrival time in 64 us units. The slot's valid bit
is a flip-flop. The other cases are listed in the Interface chapter under
Sequence window. A valid slot always holds the SID that the window places
there, because delivery and loss clear slots and a disabled group is
scrubbed.

The valid bits are kept in 2,048 flip-flops rather than in the window SRAM.
A core reset then empties every window without discard commands, while the
lanes rebuild their free lists, and the searches below need no SRAM read.
Every user reads a group's 128 bits through one shared word, whose group
select is a register loaded a cycle ahead. In order of priority the users
are the window compare, the head evaluation, the search and the loss
timer's scan. Every set and clear is written through one shared slot
decode, gated by group.

An arrival is handled in a check stage of two cycles. In the first the
offset is computed and compared with the window and the slot's valid bit,
and the outcome is registered. In the second the group is updated: the
cell is stored, with its valid bit set and its window word written in the
same cycle, or its discard command is sent. An arrival whose outcome is a
discard keeps its lane's command port reserved until the discard leaves. A
head evaluation reads the head slot's valid bit after ``E(g)`` moves and,
when the slot holds a cell, reads its window word into the group's head
register (lane and page). A cell stored as the head is put in the head
register at once. An arrival with ``d = 0`` whose group is known to have an
empty head slot is bypassed from the capture register, with no window
write. The search for the loss timer's reference, the nearest stored cell
after the head, takes two cycles of the shared word: the first finds the
16-slot blocks that hold a cell, the second the lowest cell of the block
picked. A scrub uses the same search to find each stored cell of its group.

``delivery`` takes one step per cycle, chosen round-robin among the groups.
A group with a cell in its head register can step when the cell's lane has
had no command for six cycles, the engine's input is free for six words and
the engine's word buffer has room for them. The step sends the read command
in the cycle of its grant, and ``E(g)`` advances and the slot is cleared in
the next cycle from one shared read of the group's state. A waiting group
whose reference has timed out steps as a loss and sends a lost mark to its
engine. A scrub step goes before every other step, so a scrub always ends,
and a discard reserved by the check stage has its lane ahead of every step.
A bypass goes only when no step could be granted with it on its lane or
engine.

The order of commands and marks follows these rules, which the protocol
models forced (the failing cases are given in the Protocol models chapter
under Counterexamples):

- ``E(g)`` moves past a stored cell only in the cycle after its read command
  has left, so a loss step or a bypass never overtakes a cell that is still
  waiting for its lane (P1, P2).
- An arrival with ``d = 0`` is bypassed only when the head slot has been seen
  empty since ``E(g)`` last moved, or ``E(g)`` is not yet set, so a
  duplicate of a stored head is discarded as a duplicate and never read
  (M2).
- A lost or close mark is sent only when the engine's input is free, six
  cycles after the last read command to that engine, and it is delayed by as
  many cycles as a cell's first word takes to reach the engine. It therefore
  reaches the engine after the last word of every cell commanded before it
  (M1, M3).

The first pipeline model checked these orders on a window with a read
stage, in which a step read the head's word and then waited for its lane.
The built window reads the head's word before the step instead, so no step
waits after ``E(g)`` has moved. The pipeline model now follows the built
window and delivery register by register (see Protocol models), and the
``collisions`` bench run still forces each counterexample of the first
model on the RTL.

``cell_crossbar`` routes each lane's read bus to the engine that the command
named. The select is set when the command leaves and is applied ahead of the
top's ``rd_`` input registers, in the cycle that the fixed latency gives.
Group ``g`` is reassembled by engine ``g[0]`` and leaves on stream ``g[0]``.

Each ``aal5_engine`` takes one 64-bit word per cycle and keeps a context for
each of its eight groups, with the CRC-32, the cell count, the lost flag and
the held last word of the group's latest cell. The CRC step, with its 8:1
group-context select, takes one cycle, so back-to-back cells of one group
are accepted. The engine holds back the last word of each cell until the
group's next cell shows whether the frame ended inside it. Every item that
reaches the engine (a word, a mark or a skipped position) takes one entry of
a word buffer after the CRC step. Entry 0 of a cell carries the group's held
word and entries 1 to 5 the cell's words 0 to 4, each one cycle late, while
word 5 becomes the new held word or is the trailer. The entries of an
end-of-frame cell stay until its trailer has been checked. The frame then
leaves with the pad and trailer removed, ``tkeep`` exact and its status in
``tuser`` on the last word. Each entry read returns a credit to delivery.

The buffer has ``ENGINE_WORDS`` = 19 entries, set once in ``brx_top`` for
delivery and both engines. A cell commanded in cycle 0 is at the lane's
command capture in cycle 2, on the lane's ``rd_`` port in cycles 5 to 10 and
at the engine in cycles 6 to 11, and each entry is read one cycle after it
is written. Its credits return in cycles 8 to 13 and can be spent again
from cycle 9 to 14. With one cell every six cycles, 8 words are therefore
unreturned at each command besides the new cell's 6, and 14 entries keep
the engine at one word per cycle. An end-of-frame cell held for its trailer
delays every later read by 5 cycles, which needs 5 entries more.

``ahb_slave`` takes one access at a time on the fabric clock and passes it
to the core domain through ``csr_bridge``, which moves it with a four-phase
request and acknowledge over single-bit synchronizers while the address and
data are held. Each request carries a toggled tag that its acknowledge
returns, so a stale acknowledge is refused. The bridge reaches the lane
registers over each lane's ``csr_`` bus and the top registers in
``reg_file``. Both answer three cycles after the request.

``reg_file`` keeps the 104 top counters in two banks, one for each engine
(its eight groups' six counters and its four engine counters). An event is
added to a 6-bit pending count of its counter, and each bank's single adder
takes one counter with a pending count at a time, round-robin, in three
stages (pick, read, add and write back). A counter waits for at most the 51
others of its bank and one cycle for each register access, so an event
reaches its counter at worst about 60 cycles after it occurs under
saturating traffic. A read can therefore miss the latest events, and a
clearing write drops the pending count with the counter.

Loss timer
~~~~~~~~~~

A group waits when its head slot is empty and it holds a stored cell or a
beyond-window SID that ``E(g)`` has not yet passed. While it waits, its loss
timer runs from a reference. The reference is the nearest stored cell after
the head, found from the valid bits, or, when no cell is stored, the group's
beyond-window state (see Gaps beyond the window). It is kept while it waits.
The timer's scan compares one group's reference age with ``TIMEOUT`` in
each cycle, so it visits every group once in 16 cycles. Once the reference
is ``TIMEOUT`` old, the head is declared lost and
``E(g)`` advances, one SID per step, until a stored head is delivered or the
group stops waiting. A run of missing SIDs therefore costs one timeout in
all.

The reference was sent after the missing head, so the head arrives at most
one differential delay after it. The default ``TIMEOUT`` of 1,100 us passes
every cell that is up to 1 ms late, with 100 us to spare. The timer does not
start from the last delivered cell, because at low rates that cell can be
older than the missing one by more than the timeout. With one cell every
212 us and the odd SIDs 1,000 us late, an odd SID would be declared lost
1,100 us after the even cell before it, 112 us before it arrives. Its
waiting-cell reference is the even cell after it, which arrives 424 us after
the one before, so the odd cell has 312 us to spare.

The time of a stored reference comes from the window in 64 us units and is
taken as the last microsecond of its unit. With the current time ``t`` in
microseconds and ``k = (floor(t / 64) - u) mod 64`` for a stored unit ``u``,
the age is zero for ``k = 0`` and ``(k - 1) x 64 + (t mod 64) + 1``
otherwise. Because ``t`` and the beyond-window time are whole microseconds,
the age can reach ``TIMEOUT`` when the reference is a fraction over
``TIMEOUT`` - 1 us old, and a stored reference taken as the last microsecond
of its unit can make the loss up to 63 us later. The resulting bounds are
given in the Interface chapter under Loss timer. Ages reach 4,032 us at
most, so ``TIMEOUT`` must not exceed 4,032. A cell that has waited more than
4,096 us, which only a stalled stream can cause, looks younger than it is.
That can delay a loss by up to 4,096 us but never brings one forward.

Gaps beyond the window
~~~~~~~~~~~~~~~~~~~~~~

A cell with ``128 <= d < 2048`` cannot be stored. It is discarded and
counted, and it updates the group's beyond-window state, which holds the
latest beyond-window SID ``B(g)`` and a time. The first such cell after the
state was clear sets both, and later ones move ``B(g)`` on but keep the time,
so that steady traffic behind a gap cannot hold the timer off. The state
waits until ``E(g)`` passes ``B(g)``, which clears it, and its time is
counted in microseconds. Once a beyond-window reference is ``TIMEOUT`` old,
the group therefore steps on, delivering stored heads and declaring missing
ones lost, until ``E(g)`` is one past ``B(g)``. The steps outrun the
arrivals that move ``B(g)`` meanwhile. A group recovers from a gap of any
length within one timeout, and loses at most the cells that arrived beyond
the window in that time.

Stepping only until the window covers ``B(g)`` does not recover after a gap
of 128 SIDs or more. The cells that arrive during the timeout are beyond the
window again, and the group discards every cell for good.

OAM cells
~~~~~~~~~

An OAM or resource-management cell (``PTI[2]`` set) holds a place in the
sequence like any other cell, so it is stored, ordered and delivered.
Removing it in the lane would leave a gap in the SIDs that the loss timer
would take for a lost cell. The descriptor's spare bit carries ``PTI[2]`` as
the oam bit, the read returns it on ``rd_oam``, and the engine counts the
cell in ``ENGINE_OAM_CELLS`` and removes it without touching the group's
frame.

Group disable
~~~~~~~~~~~~~

Writing 0 to a group's enable bit starts a scrub. Delivery finds each valid
slot of the group from its valid bits and sends a discard command to the
cell's lane, clears the group's timer and ``B(g)``, and the engine closes the
group's open frame with the lost flag. Arrivals for the group are discarded
meanwhile. A scrub sends at most 128 discards, at least seven cycles apart on
one lane, so it ends within 896 cycles (9 us).

Stream back-pressure
~~~~~~~~~~~~~~~~~~~~

A stream held not-ready fills its engine's word buffer, and delivery stops
issuing that engine's cells. Its groups' cells wait in the windows and hold
pages. Once a lane's pages for that engine reach ``PAGE_LIMIT``, further cells
of that engine are refused a page in that lane and counted in
``CNT_NO_PAGE``. The other engine keeps its pages and its throughput. The
SIDs dropped this way are later declared lost by the timer or stepped over
as a gap.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Clocks
     - Address
     - Word, from bit 0
   * - ``u_eb``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 420.0 x 137.0
     - A lane (write), B core (read)
     - pointer, 8 bits
     - byte 8, start of cell 1, parity error 1, pair 5, framing error 1
   * - ``u_bank0``, ``u_bank1``
     - ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
     - 784.5 x 336.5
     - core
     - ``{page[7:1], word[2:0]}``, bank ``page[0]``
     - payload bytes 8w to 8w + 7 of word w
   * - ``u_desc``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.5 x 118.8
     - core
     - page
     - SID 12, group 4, pair 5, time 16, next 8, eof 1, clp 1, oam 1
   * - ``u_win0``, ``u_win1``
     - ``RM_IHPSG13_1P_1024x16_c2_bm_bist``
     - 236.8 x 336.5
     - core
     - ``{g, SID[6:1]}``, bank ``SID[0]``
     - arrival time 6, page 8, lane 2

The descriptor's time is ``time_us`` when the cell was stored, returned on
``rd_time``. Its next field is meaningful only while the page is free. The
window's arrival time is ``time_us[11:6]`` at the top. Each group's state
is kept in flip-flops: ``E(g)`` and whether it is set, the enable and scrub
flags, the head register with its state, the loss timer's reference, and
the beyond-window state with ``B(g)``, its time and its flag.

Budgets
-------

Rate
~~~~

A cell takes 53 lane clocks. At the fastest lane clock (19.996 ns) that is
53 x 19.996 = 1,059.8 ns, or 105.98 core cycles. The parser reads one word
per core cycle, 10 ns against at least 19.996 ns for each write, so the
elastic buffer is read twice as fast as it is written. It stays nearly
empty, and its 256 words (4.8 cells) only take up short stalls.

A lane's store is busy with reads for six cycles in seven at most. The kept
seventh cycle gives 105.98 / 7 = 15 cycles per cell time for the parser's
six payload writes, and its two descriptor accesses (the descriptor write and
the free-list prefetch) use the same cycles at the other macro. The parser
finishes at most one payload word every eight cycles, even while it drains a
backlog, and a kept cycle comes at least every seven, so its two-word hold
does not overflow and the parser never stalls on the store.

A lane's read bus gives six words in seven cycles, 0.857 words per cycle,
which is 15 times the lane's input of 6 / 105.98 = 0.057 words per cycle. An
engine takes one word per cycle, so a backlog of one group leaves at one word
per cycle when its successive cells alternate between two or more lanes.
Commands then go to the lanes six cycles apart, and each lane's commands stay
twelve cycles apart. A backlog in one lane alone leaves at six words in seven
cycles. The four lanes together offer 4 x 0.057 = 0.23 words per cycle at
most.

Latency
~~~~~~~

In-order latency is counted in core cycles, with no contention, so the cell
is bypassed. Cycle 0 is the cycle in which the parser takes the cell's last
byte from the elastic buffer, and the count ends with the cycle at whose end
the cell's word 0 is loaded into the stream's output register. The table
follows the RTL at commit 5e28984. It has not yet been measured, because the
latency check has not been run.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Register loaded at the end of the cycle
   * - 1
     - word packing
     - last payload word in the parser
   * - 2
     - store write, ``arr_`` out
     - bank, descriptor and ``arr_`` output register
   * - 3
     - ``arr_`` in
     - top's ``arr_`` input register
   * - 4
     - bypass check, ``cmd_`` out
     - top's ``cmd_`` output register
   * - 5
     - ``cmd_`` in
     - lane's ``cmd_`` input register
   * - 6
     - bank read
     - bank address and control in the macro
   * - 7
     - ``A_DOUT`` register
     - register beside the bank's pin edge
   * - 8
     - ``rd_`` out
     - lane's ``rd_`` output register, after the bank select
   * - 9
     - ``rd_`` in with the crossbar
     - top's ``rd_`` input register
   * - 10
     - engine, word 0
     - CRC step, buffer entry 0 (the group's held word)
   * - 11
     - engine, word 1
     - buffer entry 1 (word 0)
   * - 12
     - buffer read
     - stream output register

Cycle 5 is cycle ``n`` of the Interface chapter's command timing, and the
first read word is at the lane's port in cycle 9 (``n + 4``). A cell inside a
frame takes 12 cycles. An end-of-frame cell waits for its trailer in word 5,
which reaches the engine in cycle 15. Its entries are read from cycle 16, so
its word 0 is loaded in cycle 17. The limit is 20, and the three cycles left
are kept for stages that timing closure may need. Each such stage is added
to this table with its reason.

At the ports, cycle 0 follows the last byte by three lane clocks and three
to four core cycles. The lane clock edge that takes the byte at the pins
(L0) is followed by the buffer write at L2 and the write pointer's Gray
register at L3. The pointer passes the two-flop synchronizer on the first
two ``core_clk`` edges after L3, the word is read on the third and queued on
the fourth, and cycle 0 starts at that fourth edge. That is 90 to 100 ns
after L0 at the nominal clocks in simulation. A synchronizer stage that
resolves late adds one core cycle.

Buffering
~~~~~~~~~

A lane has 256 pages of one cell each, 128 in each bank. A group at 25 Mb/s
receives 25,000,000 / (53 x 8) = 58,962 cells per second, or 59 in 1 ms, so
with 1 ms of differential delay its waiting cells lie within 59 SIDs of
``E(g)``, inside the 128-slot window. The window holds 1 ms of a group's
cells up to 128 x 424 bits per ms, or 54.3 Mb/s.

Only waiting cells hold pages. With the default ``PAGE_LIMIT`` of 128 pages
for each engine, a lane holds 1 ms of waiting cells of one engine's groups up
to the same 54.3 Mb/s, for example two groups at 25 Mb/s (118 cells). The
limits can be moved between the engines.

The cells of a group are all delivered in order, and none is dropped for
space, while all of these hold:

- The group's cells arrive within a differential delay of 1 ms, with
  ``TIMEOUT`` at its default of 1,100 us.
- The group's cells that arrive within any 1 ms lie within 128 SIDs
  (54.3 Mb/s).
- On each lane, the cells of one engine's groups that arrive within any 1 ms
  need no more pages than that engine's ``PAGE_LIMIT``, and those of both
  engines no more than 256.
- The group's stream takes each word that its engine offers.

The ``diffdelay`` bench run applies the first bound at 25 Mb/s on two lanes
(see Testbench).

Outside these bounds, and for faulty cells, a cell is dropped in one of the
ways below.

.. list-table::
   :header-rows: 1

   * - Drop
     - Cause
     - Counter
   * - framing
     - malformed cell, elastic-buffer overflow, partial cell at a reset
     - ``CNT_FRAMING``
   * - parity
     - parity error on any byte
     - ``CNT_PARITY``, ``PAIR_PARITY_ERRORS``
   * - idle
     - idle or unassigned cell
     - ``CNT_IDLE``
   * - unknown pair
     - pair at or above ``N_PAIRS``, or disabled
     - ``CNT_UNKNOWN_PAIR``
   * - HEC
     - header error that is not corrected
     - ``CNT_HEC_DROPPED``
   * - no page
     - store full, or the engine's ``PAGE_LIMIT`` reached
     - ``CNT_NO_PAGE``
   * - disabled
     - group disabled or scrubbing
     - ``GROUP_DISABLED``
   * - duplicate
     - slot already holds a cell
     - ``GROUP_DUPLICATES``
   * - late
     - ``d >= 2048``
     - ``GROUP_LATE``
   * - beyond
     - ``128 <= d < 2048``
     - ``GROUP_BEYOND``
   * - scrub
     - stored when its group was disabled
     - not counted
   * - OAM
     - ``PTI[2]`` set, removed by the engine
     - ``ENGINE_OAM_CELLS``

A SID that does not arrive in time is counted in ``GROUP_LOST``.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Each core-clock port of ``brx_lane`` is driven by a flop and captured by a
flop on both sides, so each path across the boundary is one 10 ns cycle. Of
its 9.7 ns after uncertainty, the partition takes 5.7 ns and the top 4.0 ns.
The partition is therefore constrained with 4.0 ns of input and output delay,
which stands for the top's share. Budgets count from the mean clock arrival
at the registers, which the clock trees align across the two levels.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max
     - Output delay, min and max
   * - ``cmd_*``, ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``,
       ``time_us``
     - ``core_clk``
     - 0.2 ns, 4.0 ns
     -
   * - ``arr_*``, ``rd_*``, ``csr_ack``, ``csr_rdata``
     - ``core_clk``
     -
     - 0.0 ns, 4.0 ns
   * - ``lane_data``, ``lane_parity``, ``lane_soc``, ``lane_valid``,
       ``lane_pair``
     - ``lane_clk``, at the pin
     - 3.0 ns, 10.5 ns
     -
   * - ``scan_in``, ``scan_en``
     - ``scan_clk``
     - 0.0 ns, 24.0 ns
     -
   * - ``scan_out``
     - ``scan_clk``
     -
     - 0.0 ns, 24.0 ns
   * - ``lane_rst_n``, ``core_rst_n``
     - asynchronous
     - 5.0 ns to the synchronizer
     -

The lane bus reaches the block's pins 3.0 ns to 10.0 ns after its clock, and
the top adds at most 0.5 ns of wire, so the partition takes it at 3.0 ns to
10.5 ns. This holds only while the top's wire from ``laneN_clk`` to the
partition's ``lane_clk`` is no slower than its fastest lane data wire. The
top's scan ports have 20.0 ns of outside delay, and the top takes 4.0 ns to
reach a partition, which leaves 50.0 - 0.6 - 24.0 = 25.4 ns inside the
partition. ``scan_mode`` is held by case analysis and has no budget. The
top's port budgets are those of the specification's limits for
``brx_top`` and are listed in the Integration notes.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Bound
   * - lane Gray write pointer
     - core
     - two-flop synchronizer per bit
     - ``set_max_delay 5.0 -ignore_clock_latency``, spread 1.5 ns
   * - core Gray read pointer
     - lane
     - two-flop synchronizer per bit
     - the same
   * - elastic-buffer words
     - core
     - held in the SRAM, qualified by the write pointer
     - SRAM
   * - either reset, at the buffer's write side
     - lane
     - ``reset_sync`` of the lane clock on the AND of both resets
     - 5.0 ns
   * - lane reset, at the buffer's read side
     - core
     - two-flop synchronizer on both edges, cleared at once by the core
       reset
     - 5.0 ns
   * - read side's reset, at the parser
     - core
     - none, the read side's live level is a ``core_clk`` register, taken as
       a synchronous clear
     - one core cycle
   * - bridge request, acknowledge, other side's reset
     - fabric and core
     - two-flop synchronizer
     - 5.0 ns
   * - bridge address, data, read data
     - fabric and core
     - held, qualified by the request or acknowledge
     - 5.0 ns

Each Gray bus is held, in both directions and at both corners, to a datapath
of 5.0 ns and an arrival spread of 1.5 ns across its bits with the clocks
included. A pointer moves at most once per source cycle (10 ns for the read
pointer), so a spread well inside that period lets a synchronizer see at most
one bit in motion, and the 5.0 ns datapath keeps the pointer at most one
step old before its two flops. The qualified buses settle within 5.0 ns,
less than the request's or acknowledge's shortest path through its
synchronizer. The Gray flops and their synchronizers are placed together by a
region in each partition.

Floorplan
---------

The outline is computed by the floorplan script from the synthesized
netlists of both levels and is fixed at RTL freeze. The figures below are
from ``make signoff`` at commit 50283bc, on the RTL frozen at ad62277 with
the one change since (c0668ac, the AAL5 engines' frame limit).

Partition area
   The partition's SRAMs take 656,263 um2. Its synthesized cells take
   215,112 um2 and scan flops add 38,320 um2. Routed partitions grew these
   by 30 to 34% in the clock tree and in hold and slew repair, so 37% is
   added, which plans 1,003,464 um2 in all. At 56% utilization the
   partition's core needs 1.79 mm2.

Top strip area
   The strip holds the top's own cells and SRAMs in the same way: 159,347 um2
   of SRAM, 993,589 um2 of cells and 198,931 um2 for scan flops, with the
   same growth and utilization, 3.20 mm2 in all. The plan gave the strip
   400 um for 18,000 cells, and the top's synthesized size (see Levels)
   makes it 680.6 um tall over the row of partitions.

Die
   The four partitions sit in a row along the south edge with 40 um channels
   between them and 20 um to the west, east and south edges, each under its
   own lane pins. The strip runs along the north edge above a 40 um channel.
   The script solves the partition's outline so that the die is twice as
   wide as it is tall, with the strip's height taken from the row's width.
   This gives a partition of 1,145.76 x 1,617.84 um (core 1,125.60 x
   1,595.16 um) and a die of 4,743.36 x 2,385.18 um. These are the outline to be fixed.
   The banks and their 40 um halo leave a side channel of about 300 um east
   of them for the read bus.

Inside a partition
   The bands run from south to north in the order of the data flow:

   1. the south band, with the lane pins, the lane-domain logic, both Gray
      pointers with their synchronizers and the port B read register, in one
      region at the elastic buffer's pin edge
   2. the elastic buffer, its pin edge facing south
   3. the parser band, with ``cell_parser`` and ``pair_table``
   4. bank 0, its pin edge facing north
   5. the store-control band, with the descriptor RAM in its middle, both
      banks' ``A_DOUT`` registers beside their pin edges and
      ``page_manager``
   6. bank 1, its pin edge facing south
   7. the boundary band, with the ``arr_``, ``cmd_``, ``rd_`` and ``csr_``
      registers and all top-facing pins on the north edge.

   The SRAMs are placed against the west edge, so each pin edge faces its
   logic. The read bus passes bank 1 in the side channel along the east
   edge, and the ``rd_`` pins sit at the east end of the north edge. A
   partition has 224 pins on its north edge and 18 on its south edge, all on
   Metal4.

Top strip
   The window banks sit in the middle with their pin edges facing the
   delivery logic. Engine 0 sits west of them and engine 1 east, each under
   its stream pins. The AHB and fabric pins and the register logic lie west
   of stream 0, and the scan pins east of stream 1. The core clock and reset
   pins are at the centre of the north edge. The longest top-level run, lane
   3's read bus to engine 0, is about 2.3 mm, which the top's 4.0 ns share
   covers with repeaters (plan's estimate).

Lane port row
   Sign-off wants a buffer at every switching port. The partitions fill the
   top's rows down to the core's south edge, so a lane input's buffer placed
   at its pin would be legalized into the strip, and its net would run up to
   the strip and back down to the partition's pin beside it. In the sign-off
   run of 50283bc, which had no row for them, these nets were about 3.3 mm
   long, and three of them failed the antenna check.

   The top therefore has one row under each partition, as wide as the
   partition and two rows (7.56 um) below the core's south edge, with an
   inclusive region of the same size named after the partition
   (``u_lane0_ports``). The row is made after the halo cut, which would
   otherwise remove it, and it is kept one row clear of the partition,
   because a followpin at the partition's edge cannot reach a strap. After
   ``buffer_ports`` the placement script moves the buffer of every lane
   input other than the clock into the row under the partition that it
   drives, above its pin, and adds it to that row's region. The floorplan
   check fails unless each partition has its row under it and every cell on
   a lane input's net lies under a partition.

Repair on the routed wires
   The partition is repaired on its extracted wires in two ECO stages after
   detailed routing. The first (``5_3_eco``) extracts the routed wires at
   each corner's sign-off RC, repairs slew, capacitance, setup and hold, and
   routes the partition again from a fresh global route. The nets that this
   repair makes have no extracted wires, and the resizer sizes them on a
   wire load model, so every net is judged once more on placement estimates
   before the reroute. Without that step four ``sg13g2_buf_1`` wire buffers
   placed 500 um from the descriptor RAM drove its data inputs at 1.03 ns.

   The reroute moves wires, so the second stage (``5_4_eco``) writes the
   database, extracts the wires again and checks slew and capacitance on
   them. If any pin is over, it repairs as the first stage does, routes the
   partition once more and writes the database again. The wires of that
   last route are extracted and reported, and not repaired again. The
   database is always written before an extraction, because the extraction
   drops the router's minimum-area patches.

   The hold repair of the first stage comes before its reroute, so a third
   stage (``5_5_hold``) reads the written database with the second stage's
   extraction and judges hold again. An endpoint that misses gets a delay
   buffer, only the new cells are placed, and only their nets are routed,
   so no other wire moves. The top's hold is judged by the same stage.

   Both stages repair to 40% under the slew and capacitance limits, as
   global routing does, because each reroute moved the bank registers'
   output nets by a third or more. In the sign-off run of 50283bc a net that
   the ECO had left under 240 fF, 20% under the 300 fF limit, came out at
   321 fF, and one more reroute in a trial took another to 400 fF. A net
   left at 180 fF can rise by two thirds before it reaches the limit.

   The top is not repaired and routed again as a whole, because each such
   round takes the top over an hour. Its setup is repaired on the routed
   wires by sizing alone (``ECO_SIZING``), with only the nets of the resized
   cells routed again, and its hold by the third stage above.

Diodes at block pins
   The abstract of a partition and the LEF of an SRAM give no antenna
   figures for the metal and gates inside them, so ``check_antennas`` cannot
   judge a net that joins one. Counted on the GDS, where the diffusion of a
   driver or diode protects a gate only from the layer that joins it, such a
   net can break the limit of 200. An SRAM's own wire takes up to 41% of it.
   Every input of a partition or SRAM therefore gets an ``sg13g2_antennanp``
   beside it, and so does every gate that a partition drives. The global
   route stage places them before its first route, and once more after its
   repairs, since a buffer that a repair puts on such a net can leave the
   diode on its far side. The ECO stages that repair the partition do the
   same before their reroute. Diodes land outside the 40 um macro halo, and a
   target counts as covered by a diode on its net within 80 um of a macro pin
   or 20 um of a gate. Tied SRAM inputs have a tie cell of their own within
   5 um and get no diode.

   An SRAM's own wires are on Metal2 and Metal3, and a diode protects them
   only if it joins the pin on those layers. In the halo along the elastic
   buffer's pin edge the global router therefore has no Metal4, the upper
   layer that runs across that edge (``SRAM_PIN_STRIPS``), so the wires from
   the diodes and drivers to its pins stay on Metal2 and Metal3 there. The
   other SRAMs have no such strip. Along bank 0's north edge and the
   descriptor RAM's south edge it would send the store band's vertical wires
   onto Metal2, which took bank 0's data outputs over their 64 fF limit,
   and the top's two window SRAMs face each other across the 240 um window
   gap, where Metal5 is one of the two layers that carry the strip's
   traffic from west to east. The strict antenna check judges those SRAMs'
   inputs with their diodes alone.

   A partition input is protected by its diode in the top only if the
   top's wire joins the diode below the layer of the partition's pin: a
   wire that rises to Metal5 in the halo and comes down beside the diode
   leaves the Metal4 on the pin's side unprotected while Metal4 is drawn.
   In every global route of the top, the router therefore has no Metal5,
   the layer above the partitions' Metal4 pins, within 70 um of each
   partition edge that has signal pins (``PARTITION_PIN_STRIP``). That
   strip covers the 40 um halo and the rows where the pins' diodes land,
   40 to 70 um above the north edges. The strip is clipped to the core, so
   the south edges get none: the partitions stand on the core's south
   edge, and their south pins' port buffers and diodes lie in the rows
   just below it, 5 to 10 um from the pins. The ECO stages set the strip
   before their incremental routes as well.

Data slew in the top
   The kit's cells allow 2.5 ns of slew, and repair to 40% under that left
   enable cones in the top with 1.0 ns edges on long nets. A clock gate's
   setup time rises with the slew at its enable: it was 0.475 ns at the
   gate where the closure run missed setup by 0.339 ns. The flow's repairs
   in the top therefore hold data nets to 1.2 ns (``SIGNAL_SLEW_LIMIT``),
   0.72 ns after the 40% margin. Sign-off keeps the kit's limits.

Clock trees
-----------

Every tree is built to the budget below, at the slow corner unless stated.
The limits are the specification's: at most 5.1 ns of insertion and 0.8 ns
of skew for the core clock across every flop and SRAM pin of both levels,
at most 2.7 ns and 0.5 ns for each lane clock and the fabric clock, and in
``shift``, where one scan clock enters all six clock ports, every register
on a port path within 1.5 ns of the mean arrival M of those registers, at
every corner.

Skew is counted as the clock check counts it, flat, from the earliest early
arrival to the latest late one, with the 5% derates and no credit for the
common path. With nominal arrivals N (late 1.05 N, early 0.95 N) the figure
is (N_max - N_min) + 0.05 (N_max + N_min), so the derates alone add about
0.35 ns at this insertion. The core rows therefore budget the nominal
window by its edges. With every sink within [N_max - 0.40, N_max] and N_max
at most 3.7 ns, the figure is at most 0.40 + 0.05 x 7.0 = 0.75 ns, which
keeps 0.05 ns for the rise from the estimate to the extraction. Aligning the
means of the trees does not bound their edges: a top at 3.25 to 3.55 ns and
a partition at 3.42 to 3.67 ns have equal means and read 0.767 ns.

.. list-table::
   :header-rows: 1

   * - Tree
     - Level
     - Insertion target (``func``)
     - Skew target (``func``)
     - In ``shift``
     - Derived from
   * - core, flat
     - both
     - N_max at most 3.7 ns nominal
     - every flop and SRAM pin within [N_max - 0.40, N_max] nominal, check
       figure at most 0.75 ns
     - M at most about 3.7 ns
     - 5.1 / 0.8 ns, and the fabric row below
   * - core, inside a partition
     - ``brx_lane``
     - as short as the 1.6 mm trunk allows, about 2.1 ns
     - nominal spread at most 0.25 ns alone, and no sink more than 0.1 ns
       above the 98th percentile
     - as in ``func``
     - the flat window less the pin's placement
   * - core, pin to partition pin
     - ``brx_top``
     - each pin on its own, so that the partition's latest latency from its
       pin, as measured on the extracted partition, ends at N_max
     - each pin alone
     - as in ``func``
     - the window's late edge, and the partition row
   * - core, the top's own sinks
     - ``brx_top``
     - latest at N_max
     - nominal spread at most 0.30 ns, the early sinks raised as well as the
       late ones lowered
     - sets M
     - the flat window
   * - fabric
     - ``brx_top``
     - at most 2.6 ns (limit 2.7 ns)
     - 0.2 ns
     - earliest port register at least M - 1.3 ns
     - 1.5 ns port skew less 0.2 ns of margin
   * - lane (each)
     - ``brx_lane``, and the top's pin wire
     - at most 2.1 ns in the partition, 2.7 ns flat
     - 0.45 ns
     - at least M - 1.3 ns where a lane register is on a port path
     - 3.0 ns minimum input delay, and port skew

The core clock enters at the centre of the north edge. Its trunk has a
buffer every 300 um, where 100 um had put 16 buffers between the pin and a
clock gate. The top's tree drives the top's flops and SRAM pins and the
four partitions' ``core_clk`` pins.

The steps that balance arrivals judge them nominal, without the derates, on
the placement estimate with the clock wire's resistance set to 0.8 ohm/um
(``CLOCK_WIRE_RC``). The platform's 2.5 ohm/um is about three times that of
the routed clock nets. On the release 1.2 databases it put the estimate
0.22 ns later than the extraction at the partition's registers, scattered by
0.051 ns, against 0.017 ns and 0.030 ns with the measured figure, and at the
top the scatter fell from 0.040 to 0.025 ns. Slew and timing repair keep the
platform's wires.

A clock gate is placed among its registers. The tree builder reaches every
gate early, on the branch it builds for macros, and that lead would come off
the gate's enable path. The flow delays each gate with buffers ahead of its
clock pin as long as its latest register stays before the mean arrival of
its clock's registers, so the padding that its leaves would get goes ahead
of the gate and the mean does not move. A gated branch that the tree builder
deepened, so that its registers end more than 0.05 ns above the clock's 98th
percentile, is rebuilt first: the buffers below the gate are removed and the
gate is copied among its registers, each copy driving at most six flops and
20 fF with its wire on the estimate, because the one size of clock gate
reaches 150 ps of slew at typical with 35 fF and the routed wire of a copy
sized to 30 fF reached 172 ps. Buffers of eight drive the copies from the
gate's old tap, and a tap that several rebuilt gates share is split again
to eight loads. In release 1.2 such branches (engine 0's previous word and
group contexts) ended 0.35 ns above the top's 98th percentile.

Registers that arrive more than 0.15 ns before the clock's 98th percentile
get a buffer on their leaf net, and in the partition the SRAM clock pins
are padded in the same way. Each partition pin is then delayed by buffers
beside it until the partition's latest latency from its pin, measured on
the extracted partition (``views/brx_lane_latency.tcl``), ends at the later
of the top's own 98th percentile and the latest partition edge, so that
every partition fills the same window. The global-route stage repeats the
padding and the partition pins on the arrivals after the tree stage's
repairs, before its own hold repair and an incremental route. The partition
trims once more on its extracted wires, to 0.15 ns, ahead of its ECO repair
and reroute. A gated net that the tree builder leaves unbuilt can hold a
hundred sinks, so the buffers that split it by location are grouped again,
eight to a buffer, until no clock net drives more than eight pins.

In ``shift`` the fabric tree keeps its own insertion, so the delay ahead of
its first buffer is sized from the core tree as built: delay cells at the
fabric clock's root bring the fabric registers' mean within 1.5 ns of the
core registers' mean on the estimate, and stop before the latest fabric register
passes 2.3 ns, since the repair after this step and the routed extraction
add about 0.26 ns. The lane tree is brought within 1.0 ns of the
partition's core tree in the same way, its latest register at most 2.1 ns.
A scan chain end that still leaves ahead of M gets delay cells ahead of its
scan output in the shift-hold stage, until its hold slack is 0.55 ns at the
top.

Lane
   Each lane clock enters on the south edge under its partition and reaches
   only the south band. The top adds only wire. Lane data reaches the pin at
   least 3.0 ns after the clock, so an input register keeps
   3.0 - 2.7 - 0.05 = 0.25 ns of hold margin plus its pin-to-D delay, less
   its hold time. Should the tree come out later, the inputs can be padded,
   because setup leaves 19.996 - 0.6 - 10.5 = 8.9 ns less the flop's setup
   time.

SRAM hold
   SRAM inputs need about 0.85 ns of hold at the slow corner. Hold repair
   pads them. The SRAMs are clocked inside the registers' window, not early,
   because an early SRAM sets the flat tree's skew.

Power grid
----------

Both levels use VDD and VSS, and each SRAM's ``VDDARRAY!`` is joined to VDD.
A partition's grid has Metal1 followpins and straps on Metal5 and TopMetal1.
Its Metal5 straps run over every SRAM and reach the macro's Metal4 supply
pins, and its TopMetal1 straps are its supply pins. The top's grid is on
TopMetal1 and TopMetal2 and joins each partition where its TopMetal2 straps
cross the partition's TopMetal1 pins. The top's supply pins are its
TopMetal2 straps. Signals stay on Metal1 to Metal5 at both levels.

The top's core ring has 5.0 um sides, 2.0 um apart, on TopMetal1 to the west
and east and on TopMetal2 to the south and north. It lies 4.5 um outside the
core on the west, north and east. On the south it lies 8.28 um outside, two
row heights (7.56 um) for the lane port row (see Floorplan) and 0.72 um of
clearance, so that the row clears the ring. The top's followpins and straps
run out to the ring, and the TopMetal1 straps join the lane port row's
followpins where they cross the row.

The static drop limit of 3% of the supply is shared, because the drops of the
two levels add: 1.5% inside a partition, from its TopMetal1 pins to its
cells, and 1.5% in the top, from the top's pins to the partitions' pins and
the top's cells. At the typical supply of 1.20 V each share is 18 mV. The
IR-drop check takes every net toggling on 10% of its clock's cycles, and
sign-off takes the power of the workload run. Strap widths and pitches are
set from the first drop analysis.

Scan
----

Full scan covers all flops. A partition has four chains, chain 0 on
``lane_clk`` and chains 1 to 3 on ``core_clk``. The top adds eight of its
own, seven on ``core_clk`` and one on ``fabric_clk``, which makes 24 chains
on the block's ports (see Top-level ports in the Interface chapter). No chain
mixes clocks. In shift mode ``scan_clk`` reaches each tree with that tree's
insertion, so a chain that crossed from a 2.7 ns tree to a 5.1 ns tree would
need hold fixing for the difference. Each ``clock_gate`` takes ``scan_en`` as
its test enable, so the gates are open while shifting. Each ``reset_sync``,
and the read side's synchronizer of the lane reset, is bypassed while
``scan_mode`` is high, so the tester drives each reset from its pin. The core chains of a level are balanced. Chain lengths come from the
scan insertion run.

At the top, ``scan_mode`` and ``scan_en`` each have a buffer at their port
and a branch to every partition pin, driven by a ``sg13g2_buf_8`` placed
beside that pin. Case analysis holds both ports constant in each mode, so
repair never judged their nets, and the sign-off run of 50283bc found eight
pins of the ``scan_mode`` net over the slew limit at the slow corner.
Every slew and capacitance repair therefore runs with the case analysis
taken off ``scan_mode``, and all of them but the one in ``5_4_eco`` with it
taken off ``scan_en`` as well.

Shift paths get their hold repair in the shift-hold stage, after the clock
tree, with the shift constraints. It repairs every path to the flow's hold
margin of 0.1 ns, because a 0.4 ns margin on every shift path took a trial
to 7,922 hold buffers and the resizer's buffer limit (RSZ-0060). The scan
outputs need more, since sign-off counts a chain end's output hold from the
mean clock arrival at every corner. In the sign-off run of 50283bc
``scan_out[0]`` read -0.234 ns at the fast corner, where the flow's estimate
had it met with 0.1 ns to spare. Each scan output whose hold slack on the
estimate is under ``SHIFT_OUTPUT_MARGIN`` therefore gets delay cells
(``sg13g2_dlygate4sd1_1``) ahead of its port, one at a time at the pin and
at most six, until its slack reaches the margin. The margin is 0.45 ns at
the top, which covers the 0.334 ns by which the estimate was optimistic,
and 0.1 ns in a partition.

Verification
------------

The specification and the reference model come before the RTL. The
testbench is written from the specification and the Interface chapter,
independently of the RTL.

Testbench
~~~~~~~~~

The self-checking SystemVerilog testbench drives the ports of ``brx_top``
alone and checks each frame, ``tuser`` flag and counter against the
reference model's results. A run may program a shorter ``TIMEOUT`` and scale
its delays with it to fit the bench's time limit, as long as its margins stay
larger than the 64 us unit of stored times. Each run is selected by
``+test=`` and reports its figures on lines that begin with ``FIGURE``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks and figures
   * - ``workload``
     - four lanes at one cell per 53 lane clocks, eight groups over the
       pairs, differential delays between the lanes, then a backlog of one
       group spread over three lanes behind a held cell, released at once
     - no lane idle under full load, ``FIGURE lane_clocks_per_cell`` (53
       times cells offered over cells delivered, at most 53.0),
       ``FIGURE burst_cycles_per_word`` (stream cycles over backlog words,
       at most 1.0), activity for power
   * - ``resets``
     - each lane reset alone in mid-cell and at every byte position of a
       cell, fabric resets cutting top and lane register writes and lane
       reads, an access on each of the first four fabric edges after a
       release, a core reset in mid-frame during a lane register read
     - partial cell dropped and counted, other lanes unaffected, a cut write
       done whole or not at all, no stale acknowledge taken, ERROR during
       the core reset, every register at its reset value, pages back to 256,
       the same SIDs sent again after the core reset all delivered
   * - ``errors``
     - parity, framing, short and long cells, cells cut by the next
       start-of-cell byte after 6 to 52 bytes, HEC single and multi-bit
       errors in both HEC modes, idle and unassigned cells, idle and
       unassigned headers with one bit of bytes 0 to 3 inverted, unknown and
       disabled pairs, idle gaps inside cells, writes of all ones or random
       data to every unused word of each lane window and to the bits outside
       the lane registers' fields
     - lane and pair counters, order of precedence, no faulty cell stored,
       the cut cell's SID lost, each pair's HEC mode after every header,
       unused words zero and every other lane and pair register unchanged
       by those writes
   * - ``order``
     - duplicates, late and beyond-window cells, periodic losses, a gap of
       210 SIDs, the low-rate case (one cell every 212 us with odd SIDs
       1,000 us late), random and bursty ``tready``, a head bypassed while a
       beyond-window cell waits, a beyond-window SID bypassed once ``E(g)``
       reaches it
     - SID order, frame contents, no good cell declared lost, recovery within
       one timeout, duplicate, late, beyond and lost counters, ``GROUP_STATE``
       and ``GROUP_LOST`` after each bypass
   * - ``lengths``
     - every payload length mod 48 and longer frames, CRC and length errors,
       OAM and RM cells inside and between frames, single frames for latency
     - ``tkeep``, ``tlast``, ``tuser``, ``ENGINE_OAM_CELLS``, engine counters,
       ``FIGURE lane_to_first_word_cycles``, ``FIGURE lane_to_tlast_cycles``
   * - ``backpressure``
     - random and bursty ``tready``, stream 0 held not-ready while engine 1's
       groups run at full rate, then released
     - engine 1's frames during the stall, ``CNT_NO_PAGE`` on the last cells
       of engine 0, holes stepped over within a timeout, both engines at full
       rate again
   * - ``disable``
     - a group disabled with an open frame and cells waiting, another between
       frames, arrivals while disabled, both enabled again
     - scrub, lost flag on the closed frame, no frame from a disabled group,
       pages back to 256 per lane, the same slots used again
   * - ``ahb``
     - every register, reserved words, unmapped range, wrong sizes and
       alignment, pipelined transfers, counter traffic then clearing writes
       of every pair
     - reset values, access types, ERROR cases, counter clearing,
       ``ENGINE_MAX_DELAY``
   * - ``ahb_reset``
     - a master with its own HREADY on an AHB-Lite bus model with a default
       slave; fabric resets released 1.0 ns after a ``fabric_clk`` edge,
       the shortest of one period among them; accesses on each of the first
       three edges after the release, on the first edge with a core edge
       0.2 ns and 1.2 ns before the release, after a reset that cut a lane
       read, and while ``core_rst_n`` is held low
     - ``ahb_hreadyout`` high with OKAY and zero data on every edge of a
       fabric reset, OKAY and the written value on each access after the
       release, ERROR and no write in a core reset
   * - ``backlog``
     - long backlogs of two groups of different engines interleaved on one
       lane behind held heads, released while that lane receives at full
       rate
     - no drop, no cell split between engines, ``PAGES_HELD``,
       ``ENGINE_MAX_DELAY``
   * - ``collisions``
     - the Protocol models chapter's counterexamples forced on the RTL: M1
       and P1 sweep a head's arrival over about 16 cycles either side of a
       loss step, M3 clears ``GROUP_ENABLE`` in each of the 12 cycles after
       the bypass of an inner cell, M2 and P2 send a copy of the head or the
       next SID from 3 cycles before to 9 cycles after a head that waits for
       its lane
     - frames, counters and ``LANE_PAGES`` against the reference model, and
       each sweep reaches its collision
   * - ``sweep``
     - every lane, pair and group counted, the loss timer on every group,
       the elastic buffer full and overfilled behind a cell cut after 52
       bytes, framing errors on every lane, a core
       reset with counter events pending, twelve core resets a cycle apart
       inside a burst of one-cell frames on both engines, a stale
       acknowledge after a fabric reset
     - each counter, the loss time within its 64 us unit, no overflow, the
       counters after each core reset (zero, then exactly one after the next
       cell), no stale acknowledge taken
   * - ``diffdelay``
     - one group at 25 Mb/s on pair 1 of lane 0 and pair 5 of lane 2, the
       lane 2 pair's cells 1.0 ms late and then 1.2 ms late, ``TIMEOUT`` at
       its default
     - at 1.0 ms every cell delivered in order, none lost or dropped, each
       lane 0 cell read as its head arrives; at 1.2 ms every lane 2 SID
       declared lost 1,099 to 1,165 us (``TIMEOUT`` - 1 to ``TIMEOUT`` + 65)
       after the next SID arrived and its
       cell counted late; frames, ``PAGES_HELD0``, ``GROUP_STATE``,
       ``ENGINE_MAX_DELAY`` and every counter against the reference model

The figures below are from the bench step of ``signoff run
signoff/brx_top.toml`` at commit bf9ad76, with the first nine runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - ``lane_clocks_per_cell``
     - at most 53.0
     - 53.000 (779 cells offered, 779 delivered)
   * - ``burst_cycles_per_word``
     - at most 1.0
     - 1.000 (186 backlog words in 186 cycles)
   * - ``lane_to_first_word_cycles``
     - none
     - 23.7
   * - ``lane_to_tlast_cycles``
     - none
     - 32.6

The two latency figures count core cycles from the lane clock edge that
takes a cell's last byte at the lane pins, the frame's first cell for
``lane_to_first_word_cycles`` and its last cell for
``lane_to_tlast_cycles``, so they include the elastic buffer and its
synchronizers. The 20-cycle budget starts at the elastic
buffer's output (see Latency) and is measured by ``make check-latency``.

The ``diffdelay`` run simulates 5.2 ms, and the runs that sign-off and the
mutant draws repeat must take 40 s together, so it is not among the bench's
runs in the design file. ``make check-diffdelay`` builds the bench with
Verilator and runs it alone, as one of the checks of ``make signoff``. The
check fails on an error line, a log without ``BENCH PASS``, a failed build
or a run longer than 900 s.

The two pairs each send one cell at the same time every 33.92 us, which is
25 Mb/s for the group. The reference of each missing head is therefore the
cell sent with it on the other pair, and it arrives a whole delay before the
head, which is the worst case of the loss timer (see Loss timer). Every
frame has two, four or six cells and starts on the lane 2 pair. At 1.2 ms
each lane 2 SID is declared lost before its cell arrives, and the cell is
then discarded with ``d >= 2048``. Every frame of that phase leaves with its
lane 0 cells alone and with the lost flag, a length error and a CRC error
in ``tuser``.

The figures below are from ``make check-diffdelay`` on the RTL of commit
a7fceb1, which simulated the run in 54 s. The pages and the span are read
just before the first lane 2 cell arrives (1.0 ms) or the first loss
(1.2 ms). A wait runs from a cell's last byte at the lane pins to its first
word on the stream.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 ms
     - 1.2 ms
   * - cells sent
     - 90
     - 90
   * - cells delivered
     - 90
     - 45
   * - SIDs declared lost
     - 0
     - 45, every lane 2 cell
   * - frames, and those with ``tuser`` = 3'b111
     - 24, 0
     - 23, 23
   * - lane 0 pages held, SIDs from ``E(g)`` to the last cell stored
     - 30, 59
     - 33, 65
   * - longest wait, ``ENGINE_MAX_DELAY``
     - 1,000.4 us, 1,001 us
     - 1,163.1 us, 1,163 us
   * - wait of a lane 0 cell behind a lost SID
     -
     - 1,099.9 to 1,163.1 us

The run was also made on three copies of the RTL with one constant changed
in each, and it failed on every one. With a ``TIMEOUT`` default of 1,000 us,
one lane 2 SID of the 1.0 ms phase was declared lost and its cell counted
late, and in the 1.2 ms phase every lane 0 cell left 999.9 to 1,063.1 us
after it arrived. With the window compare taking only offsets below 64, the
1.0 ms phase passed, because it needs 59 SIDs, and the 1.2 ms phase counted
13 cells beyond the window and 13 more SIDs lost. With offsets below 32,
lane 0 held 16 pages with 30 cells sent in the 1.0 ms phase, and 15 of its
24 frames did not arrive.

Reference model
~~~~~~~~~~~~~~~

The Python reference model follows this specification at cell level. It
takes each lane's cells with their arrival times and gives each stream's
frames with their ``tuser`` flags and the values of all counters. It models
the window, the loss timer with its 64 us units, the page limits and the
engines, and not the cycle timing.

Protocol models
~~~~~~~~~~~~~~~

The sequence-window and page-ownership protocol is model-checked in Murphi
(rumur) by ``make model``, outside CI. The models, their sizes, what they
leave out, their results and the decisions they forced are given in the
Protocol models chapter. Both pass. Each of their counterexamples is a case
of the ``collisions`` bench run.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Where
   * - latency check
     - at most 20 cycles as defined under Latency, for cells inside a frame
       and end-of-frame cells
     - simulation of the RTL with probes, not yet run
   * - Gray-bus check
     - datapath 5.0 ns and spread 1.5 ns, both directions, both corners
     - script on the routed partition
   * - clock-tree check
     - core 5.1 ns and 0.8 ns flat, lane and fabric 2.7 ns and 0.5 ns
     - script on the routed levels
   * - flat timing
     - setup and hold across the hierarchy, both modes, both corners
     - script, each level's netlist and parasitics in one session
   * - floorplan check
     - utilization 56%, channels 40 um, keep-outs, pin sides, macro
       orientation, chains, routing layers
     - script in CI on the placed design
   * - scan shift simulation
     - a pattern through each of the 24 chains
     - script on the netlist
   * - four-state reset simulation
     - no control output unknown after reset
     - Icarus simulation
   * - differential-delay run
     - 1 ms at 25 Mb/s delivered whole, 1.2 ms lost after ``TIMEOUT``
     - the bench's ``diffdelay`` run, ``make check-diffdelay``
   * - strict antenna check
     - no gate over the antenna limit of 200 on the GDS, counting a driver or
       diode only from the layer that joins it, with a ratio up to 220
       allowed to stand
     - the kit's KLayout antenna deck, changed at run time, on each level's
       GDS, ``make check-antenna``

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant runs of ``signoff run --only bench,mutants`` at commit bcd678e
catch 26 of 30 drawn mutants and 19 of 20 in control logic at the top, and
27 of 30 and 19 of 20 at the partition, and the partition's full sign-off at
dca4603 (RTL of ad62277) drew the same partition survivors. The sign-offs of
the release 1.1 and release 1.2 runs drew no other survivor: 28 of 30 and 19
of 20 in control logic at the partition, 26 of 30 and 20 of 20 at the top.
The partition's draw was repeated at a7fceb1 with the same result and the
same three survivors (575 s for the mutant runs). The top's draw was not
repeated. The sign-offs of the parser mend run drew the same survivors at
the top (26 of 30, 20 of 20 in control logic) and, with the tests of the
second table below, at the partition (28 of 30, 19 of 20), and so did the
sign-offs of the parser mend rebuild, of the antenna diodes run and of the
partition pin strips run.

No port can show these survivors, so none of them has a test. Each was
reproduced in a copy of the RTL with that mutation. The counter's mutation
was placed in every ``event_counter``, and those of the parser, the page
manager, the store and the receiver in every lane. All twelve bench runs
pass on each copy, and every output of ``brx_top`` has the same value in
every ``core_clk`` and ``fabric_clk`` cycle of every run as on the RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``csr_bridge``: request tag never toggled
     - The tag tells the acknowledge of an abandoned request from that of
       the next one. A core reset clears the acknowledge itself. A fabric
       reset lasts at least one ``fabric_clk`` period, which is two
       ``core_clk`` periods, so ``fabric_running`` always falls, and the core
       half returns to idle and drops its acknowledge. That drop comes no
       later than ``fabric_running`` rises again, and the fabric half raises
       its next request only once ``core_running`` is high. The fabric half
       therefore never waits while an older acknowledge is high, and the tag
       is redundant protection. The ``resets`` and ``sweep`` runs cut
       accesses with fabric resets as short as one period, placed at
       successive cycles of the access.
   * - ``reset_sync``: second stage of lane 3's core reset not reset
     - The lane's core logic is reset at the next ``core_clk`` edge instead
       of at once, and is released on the same edge as before. It takes that
       one edge while the top is already in reset, so no command or register
       request reaches it, and the read side of its elastic buffer is
       already flushed. Words that the edge writes into the cell store or
       the descriptor RAM are rewritten before they are read, because after
       a reset pages come from the never-used counter and a page's six words
       and its descriptor are written before its arrival notice.
   * - ``cell_parser``: assembly never full (``word_ready``)
     - The parser stops taking payload bytes only when its assembly register
       is full while the word before it is still held for its bank. A held
       word waits only while a read uses its bank, for six cycles per
       command, and the top sends commands to a lane at least seven cycles
       apart, so it waits at most six cycles. Filling the assembly again
       takes eight bytes at one per cycle, so the stall never occurs. The
       longest wait seen in the bench's runs is six cycles.
   * - ``page_manager``: refill with one page left
     - When a refill takes the last page of the free list, the mutant also
       fetches that page's descriptor as the new head. That head is never
       used, because the list is empty and the next freed page replaces it.
       The freed page's list write waits for the fetch, at most six cycles,
       which is less than the seven-cycle spacing of the commands that free
       pages, so no freed page is lost. The page manager refills only after
       the parser has taken its ready page, and the parser needs the next
       page one cell (at least 53 cycles) later, by which time the list
       write is done. The ``errors`` run takes this path twice.
   * - ``cell_store``: CLP stuck at 0
     - CLP leaves the partition on ``rd_clp``, but the crossbar's CLP output
       is not connected in ``brx_top``, so no port or register of the top
       depends on it. The partition is tested inside the top's testbench,
       which sees only the top's ports.
   * - ``lane_rx``: bit 1 of the held cell pair inverted
     - The held pair fills the pair field of the buffer words for the bytes
       after the start of cell. The parser reads the pair only from a
       start-of-cell word, which carries ``lane_pair`` of that byte, so the
       field is never read. The lane driver already sets random pair bits
       on every other byte.
   * - ``event_counter``: bit 19 of the increment stuck at 0 (pair 3's
       ``PAIR_HEC_ERRORS`` of lane 1)
     - A clearing write always loads zero, whatever its data, so no counter
       can be preset. Bit 19 needs 524,288 HEC errors on one pair. At one
       cell per 53 lane clocks that is 556 ms of lane traffic, which at the
       bench's 40 to 77 us of simulated time per second would take more
       than two hours.

The survivors below are caught by sharper tests, each seen to fail on a
copy of the RTL with the mutation and to pass on the RTL. The first two are
from that draw. The release draws ran with their tests, and the last top
draw catches the first mutant in the ``sweep`` run and did not draw the
second. The last two are from the partition's draw at 81939aa.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survived, and the test that catches it
   * - ``reg_file``: pending count of group 0's ``GROUP_DELIVERED`` not
       reset
     - a count is pending for only a few cycles after its event, and no
       core reset fell inside a delivery burst; the ``sweep`` run now resets
       the core in 12 consecutive cycles of a burst of one-cell frames on
       both engines and reads the delivered, frame and error counters, zero
       after each reset and exact after the next cell
   * - ``event_counter``: bit 22 of the clearing value inverted (pair 6's
       ``PAIR_CELLS``)
     - a clearing write sets the bit, so no count of events is needed, but
       the ``ahb`` run cleared the pair counters of pairs 0 and 1 only; it
       now clears and reads those of every pair
   * - ``lane_regs``: bit 4 of the address stuck at 0 in the clear of
       ``CNT_HEC_DROPPED``
     - a write to word 0x1A also clears the counter, but the ``ahb`` run
       writes the unused words while every counter is zero, and the
       ``errors`` run wrote only six of them; its counter check now writes
       every unused word of each lane window, and the bits outside each
       register's fields, with the lane counters non-zero, and then reads
       the unused words, the counters and every ``PAIR_CFG``
   * - ``cell_parser``: ``!framing`` stuck at 1 in ``cell_end``
     - a word with the framing flag and no start-of-cell flag follows only a
       byte lost to a full elastic buffer, so it arrives as byte 53 only
       when the lost byte starts the cell that cuts a 52-byte cell; the
       buffer fills only with the core clock held (the parser's longest
       stall in the bench's runs is seven cycles), and the ``sweep`` run's
       overflow now ends such a cell, which the mutant stores

Sign-off
~~~~~~~~

Sign-off is the ``signoff`` command with ``signoff/brx_lane.toml`` and
``signoff/brx_top.toml``, which include the locked limits. The modes are
``func`` and ``shift`` and the corners are the kit's defaults. CI runs
``signoff run --only lock,design,bench`` with mutants from the first landing
whose testbench passes and coverage from RTL freeze on, ``signoff run
--early`` on each level, the flow of ``brx_lane`` through global placement
and the floorplan check. ``make signoff`` rebuilds each level from a clean
checkout and runs the command and the checks above. A miss stands in
``signoff/pending`` with its figure until it is closed.
