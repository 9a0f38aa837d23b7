Interface
=========

This chapter defines what Coquille-BRX shows at its ports and registers. It
is complete enough to verify the design from. All multi-bit fields are
little-endian in bit numbering (bit 0 is the least significant) unless a
table says otherwise.

Top-level ports
---------------

``brx_top`` has the following ports. Every input except clocks and resets is
sampled on the rising edge of the clock in the last column, and every output
is driven by a flip-flop of that clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - 100 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - 50 MHz clock of the AHB-Lite slave
   * - ``fabric_rst_n``
     - in
     - 1
     - ``fabric_clk``
     - fabric domain reset (the bus's HRESETn), active low, asserted at any
       time and released on a rising edge
   * - ``laneN_clk`` (N = 0 to 3)
     - in
     - 1
     -
     - receive clock forwarded by transceiver N, 50 MHz ±200 ppm
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - lane N reset, active low
   * - ``laneN_data``
     - in
     - 8
     - ``laneN_clk``
     - cell byte
   * - ``laneN_parity``
     - in
     - 1
     - ``laneN_clk``
     - odd parity over ``laneN_data``
   * - ``laneN_soc``
     - in
     - 1
     - ``laneN_clk``
     - first byte of a cell
   * - ``laneN_valid``
     - in
     - 1
     - ``laneN_clk``
     - byte valid
   * - ``laneN_pair``
     - in
     - 5
     - ``laneN_clk``
     - pair address of the cell
   * - ``frameM_tdata`` (M = 0, 1)
     - out
     - 64
     - ``core_clk``
     - frame data, first byte in bits 7:0
   * - ``frameM_tkeep``
     - out
     - 8
     - ``core_clk``
     - byte enables, contiguous from bit 0
   * - ``frameM_tlast``
     - out
     - 1
     - ``core_clk``
     - last word of a frame
   * - ``frameM_tvalid``
     - out
     - 1
     - ``core_clk``
     - word valid
   * - ``frameM_tready``
     - in
     - 1
     - ``core_clk``
     - packet buffer accepts the word
   * - ``frameM_tid``
     - out
     - 4
     - ``core_clk``
     - bonding group of the word
   * - ``frameM_tuser``
     - out
     - 3
     - ``core_clk``
     - frame status, on the last word only (see below)
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - bus ready (previous transfer complete)
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - this slave's ready
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 24
     - scan clock
     - chain inputs
   * - ``scan_out``
     - out
     - 24
     - scan clock
     - chain outputs

Chains 0 to 15 are the partitions' (``scan_in[4N+K]`` is chain K of
``u_laneN``), chains 16 to 22 are the top's core chains and chain 23 is the
top's fabric chain. Until the chains are stitched, ``scan_out`` is driven low.

Lane bus
~~~~~~~~

Each lane bus carries one byte per ``laneN_clk`` cycle in which
``laneN_valid`` is high. A cell is 53 bytes: five header bytes (the HEC is the
fifth) and 48 payload bytes. ``laneN_soc`` is high with the first byte of each
cell. ``laneN_pair`` is read with the start-of-cell byte and ignored on the
other bytes. ``laneN_parity`` is odd parity: the nine bits ``{parity, data}``
hold an odd number of ones. Idle gaps of any length may stand between bytes
and between cells.

A cell is malformed (a framing error) when a start-of-cell byte arrives before
53 bytes of the previous cell, or when a valid byte without ``laneN_soc``
follows a complete cell. The bytes up to the next start-of-cell byte are
dropped and counted once as a framing error. A cell with a parity error on any
byte is dropped and counted. The lane bus has no flow control, so bytes that
arrive while the lane domain is in reset are lost.

The header carries the G.998.1 sequence ID (SID) in the GFC and VPI fields:
``SID[11:8]`` is the GFC (header byte 0, bits 7:4), ``SID[7:0]`` is the VPI
(byte 0, bits 3:0, and byte 1, bits 7:4). The VCI, PTI and CLP keep their
usual places. ``PTI[0]`` marks the last cell of an AAL5 frame, and
``PTI[2]`` set marks an OAM or resource-management cell.

Frame streams
~~~~~~~~~~~~~

Each stream is AXI4-Stream. A word is transferred in a cycle with both
``tvalid`` and ``tready`` high, and ``tdata``, ``tkeep``, ``tlast``, ``tid``
and ``tuser`` are held while ``tvalid`` is high and ``tready`` is low. Groups
``g`` with ``g[0] = M`` leave on stream M. Words of different groups
interleave only at cell boundaries, which lie after 5 + 6k words of a frame
(k = 0, 1, ...) and after its last word, because the engine holds back the
last word of each cell until the group's next cell. ``tid`` names the group
of every word.

A frame is the AAL5 CPCS payload alone. The pad and the eight-byte trailer
are removed. ``tkeep`` is all ones except on the last word, where it has
``((length - 1) mod 8) + 1`` ones from bit 0. ``tuser`` is zero except on the
last word:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning on the last word
   * - 0
     - CRC-32 error: the trailer's CRC does not match the frame
   * - 1
     - length error: the trailer's length is 0, or needs more or fewer
       cells than were received
   * - 2
     - lost: a cell of the frame was declared lost, or the group was
       disabled while the frame was open

A length error is reported when ``length + 8 > 48 * cells`` or
``48 * cells - (length + 8) > 47``. A frame with an error still leaves. With
a CRC error alone it carries the length that the trailer gives. With a
length error it carries every received byte except the trailer's eight,
because the earlier cells have already left when the trailer is read. A frame
that is closed by a group disable ends with the word that was being held,
with ``tkeep`` all ones and ``tuser`` = 3'b100.

An OAM cell (``PTI[2]`` set) keeps its place in the sequence but never
reaches a stream. Its engine counts it and leaves the group's frame as it
was.

The CRC-32 is that of AAL5: generator 0x04C11DB7, register preset to all
ones, bits taken most significant first within each byte, result
complemented, computed over the payload, the pad and the first four trailer
bytes.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave serves 32-bit accesses (``hsize`` = 3'b010) to word-aligned
addresses. A transfer starts in a cycle with ``hsel``, ``htrans[1]`` and
``hready`` high. ``hreadyout`` goes low in the data phase and stays low until
the access has completed in the core domain. One access is outstanding at a
time. The slave answers ERROR (two cycles, ``hresp`` high, ``hreadyout`` low
then high) for:

- a size other than 32 bits, or an address with ``haddr[1:0]`` not zero;
- an address from 0x400 to 0x7FF;
- any access while the core domain is in reset, or whose core half is reset
  before it completes.

A read of a reserved word inside a mapped window returns zero, and a write
to it is ignored, both with OKAY.

``fabric_rst_n`` is the bus's HRESETn. It is released on a rising edge of
``fabric_clk`` (E0) and is timed as an input of that clock, with the same
budget as the other AHB-Lite inputs. It must be held low for at least one
``fabric_clk`` period. While it is low, ``hreadyout`` is high, ``hresp`` is
OKAY and ``hrdata`` is zero, and no transfer is taken. An address phase is
sampled from the first edge after the release (E1) on.

The core half of the register bridge takes the fabric reset through a
synchronizer and runs about 50 ns after E0 at the latest. A transfer taken before then
waits in its data phase, with ``hreadyout`` low, and completes normally once
the core half runs. The length of that wait is not fixed. The outcome of an
access against the two resets is as follows, whichever order they are
asserted and released in.

.. list-table::
   :header-rows: 1

   * - Address phase
     - Outcome
   * - while ``fabric_rst_n`` is low
     - not taken
   * - from E1 on, on the sixth ``fabric_clk`` edge after ``core_rst_n``
       rises or later
     - wait states, then OKAY with the register's value for a read, and the
       write done
   * - from E1 on, while ``core_rst_n`` is low
     - ERROR
   * - from E1 on, in the first five edges after ``core_rst_n`` rises
     - ERROR, and the access is never carried out, or as on the sixth edge
   * - any, ``core_rst_n`` asserted during the data phase
     - ERROR
   * - any, ``fabric_rst_n`` asserted during the data phase
     - abandoned, ``hreadyout`` high at once (see Resets)

Address map
-----------

.. list-table::
   :header-rows: 1

   * - Range
     - Contents
   * - 0x000 to 0x3FF
     - top registers
   * - 0x400 to 0x7FF
     - none (ERROR)
   * - 0x800 + 0x200 N
     - lane N registers (N = 0 to 3), 128 words each

Counters are 32 bits wide, wrap, and are cleared by any write. A lane
counter counts an event in its cycle, and an event in the cycle of the
clearing write is not counted. A top counter counts an event up to about 60
core cycles after it occurs, when the traffic saturates its bank, so a read
can miss the latest events, and a clearing write also drops the events that
have not reached the counter yet.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4252_5801
     - design identifier
   * - 0x004
     - ``TIMEOUT``
     - RW
     - 1100
     - bits 15:0, loss timeout in microseconds, 1 to 4,032
   * - 0x00C
     - ``GROUP_ENABLE``
     - RW
     - 0
     - bit g enables group g; reads 1 only once the group is enabled and
       not scrubbing
   * - 0x010 + 0x20 M
     - ``ENGINE_FRAMES``
     - counter
     - 0
     - frames that left stream M
   * - 0x014 + 0x20 M
     - ``ENGINE_CRC_ERRORS``
     - counter
     - 0
     - frames with ``tuser[0]``
   * - 0x018 + 0x20 M
     - ``ENGINE_LENGTH_ERRORS``
     - counter
     - 0
     - frames with ``tuser[1]``
   * - 0x01C + 0x20 M
     - ``ENGINE_OAM_CELLS``
     - counter
     - 0
     - OAM cells removed by engine M
   * - 0x020 + 0x20 M
     - ``ENGINE_MAX_DELAY``
     - RO, cleared by a write
     - 0
     - bits 15:0, the longest time in microseconds that a cell of engine M
       waited between its lane arrival time and its read
   * - 0x200 + 0x20 g
     - ``GROUP_STATE``
     - RO
     - 0
     - bits 11:0 next expected SID ``E(g)``, bit 16 enabled, bit 17 the
       group waits (see Loss timer), bit 18 scrubbing, bit 19 ``E(g)`` set
   * - 0x204 + 0x20 g
     - ``GROUP_DELIVERED``
     - counter
     - 0
     - cells sent to the engine
   * - 0x208 + 0x20 g
     - ``GROUP_LOST``
     - counter
     - 0
     - SIDs declared lost
   * - 0x20C + 0x20 g
     - ``GROUP_DUPLICATES``
     - counter
     - 0
     - cells whose slot already held a cell
   * - 0x210 + 0x20 g
     - ``GROUP_LATE``
     - counter
     - 0
     - cells with ``d >= 2048``
   * - 0x214 + 0x20 g
     - ``GROUP_BEYOND``
     - counter
     - 0
     - cells with ``128 <= d < 2048``
   * - 0x218 + 0x20 g
     - ``GROUP_DISABLED``
     - counter
     - 0
     - cells that arrived for a disabled or scrubbing group

Bits outside a register's fields read zero and ignore writes.

Lane registers
~~~~~~~~~~~~~~

Offsets are word offsets inside the lane window (byte address 0x800 + 0x200 N
+ 4 x offset). They travel on the lane's ``csr_addr``.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``LANE_CTRL``
     - RW
     - 1
     - bit 0 HEC single-bit correction enabled
   * - 0x01
     - ``LANE_PAGES``
     - RO
     - 256
     - bits 8:0 free pages
   * - 0x02
     - ``PAGE_LIMIT0``
     - RW
     - 128
     - bits 8:0, most pages that engine 0's groups may hold
   * - 0x03
     - ``PAGE_LIMIT1``
     - RW
     - 128
     - bits 8:0, the same for engine 1
   * - 0x04
     - ``PAGES_HELD0``
     - RO
     - 0
     - bits 8:0, pages held by engine 0's groups
   * - 0x05
     - ``PAGES_HELD1``
     - RO
     - 0
     - the same for engine 1
   * - 0x08
     - ``CNT_STORED``
     - counter
     - 0
     - cells stored
   * - 0x09
     - ``CNT_IDLE``
     - counter
     - 0
     - idle and unassigned cells dropped
   * - 0x0A
     - ``CNT_HEC_DROPPED``
     - counter
     - 0
     - cells dropped for a HEC error
   * - 0x0B
     - ``CNT_HEC_CORRECTED``
     - counter
     - 0
     - headers corrected
   * - 0x0C
     - ``CNT_PARITY``
     - counter
     - 0
     - cells dropped for a parity error
   * - 0x0D
     - ``CNT_FRAMING``
     - counter
     - 0
     - framing errors, elastic-buffer overflows and partial cells
   * - 0x0E
     - ``CNT_UNKNOWN_PAIR``
     - counter
     - 0
     - cells of a pair at or above ``N_PAIRS`` or disabled
   * - 0x0F
     - ``CNT_NO_PAGE``
     - counter
     - 0
     - cells refused a page (store full or engine limit reached)
   * - 0x20 + 4p
     - ``PAIR_CFG``
     - RW
     - 0
     - pair p: bit 0 enabled, bits 7:4 group
   * - 0x21 + 4p
     - ``PAIR_CELLS``
     - counter
     - 0
     - cells stored from pair p
   * - 0x22 + 4p
     - ``PAIR_HEC_ERRORS``
     - counter
     - 0
     - HEC errors on pair p, corrected or not
   * - 0x23 + 4p
     - ``PAIR_PARITY_ERRORS``
     - counter
     - 0
     - cells of pair p dropped for a parity error

Pair registers exist for p = 0 to ``N_PAIRS`` - 1. Every other word of the
lane window, and every bit outside a register's fields, reads zero and
ignores writes.

Cell handling in a lane
-----------------------

The lane drops, in this order of precedence, and counts once: a cell with a
framing error; a cell with a parity error (also counted for its pair when
the pair exists); a cell whose header is idle or unassigned as received
(header bytes 0 to 2 zero and byte 3 bits 7:1 zero); a cell of an unknown or
disabled pair; a cell with an uncorrectable HEC; a cell whose header the HEC
corrects to the idle or unassigned pattern; a cell that finds no page. A cell
dropped ahead of the HEC check (framing, parity, a header idle as received,
an unknown or disabled pair) leaves its pair's HEC state and
``PAIR_HEC_ERRORS`` unchanged. The HEC is the CRC-8 of ITU-T I.432.1
(generator x^8 + x^2 + x + 1, result XOR 0x55) over header bytes 0 to 3.

Each pair has the I.432.1 header error control state. A pair starts in
correction mode. In correction mode a single-bit error is corrected, counted
in ``CNT_HEC_CORRECTED`` and moves the pair to detection mode, and a
multi-bit error drops the cell and moves it to detection mode. In detection
mode every errored header drops its cell, and a correct header returns the
pair to correction mode. With ``LANE_CTRL[0]`` clear every errored header is
dropped, and the pair's correction and detection state still follows each
header that reaches the HEC check. A header that the HEC corrects to the
idle or unassigned pattern is an idle cell, counted in ``CNT_IDLE``, and its
correction is counted and moves the pair's state as for any other header.
Writing ``PAIR_CFG`` returns the pair to correction mode.

A stored cell takes one page. Its engine is ``group[0]``. A page is refused
when none is free or when the engine already holds its ``PAGE_LIMIT``. The
page is taken or refused once the cell's header has been read, so a page
freed, or a ``PAGE_LIMIT`` changed, later in that cell does not change the
outcome.

Partition ports
---------------

``brx_lane`` has these ports, all of ``core_clk`` unless marked. The lane bus
ports are those of the top without the lane number. Every ``arr_``, ``cmd_``,
``rd_``, ``csr_`` and ``time_`` port is driven by a flip-flop and captured by
a flip-flop on both sides.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``lane_clk``, ``lane_rst_n``, ``lane_data``, ``lane_parity``,
       ``lane_soc``, ``lane_valid``, ``lane_pair``
     - in
     - as the top
     - lane bus, on ``lane_clk``
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chain 0 on ``lane_clk``, chains 1 to 3 on ``core_clk``
   * - ``time_us``
     - in
     - 16
     - microsecond count of the top
   * - ``arr_valid``
     - out
     - 1
     - a cell has been stored (one cycle)
   * - ``arr_page``
     - out
     - 8
     - its page
   * - ``arr_sid``
     - out
     - 12
     - its SID
   * - ``arr_group``
     - out
     - 4
     - its group
   * - ``cmd_valid``
     - in
     - 1
     - a command (one cycle)
   * - ``cmd_page``
     - in
     - 8
     - its page
   * - ``cmd_discard``
     - in
     - 1
     - free the page without reading it
   * - ``rd_valid``
     - out
     - 1
     - a word of the read cell
   * - ``rd_first``, ``rd_last``
     - out
     - 1
     - word 0 and word 5
   * - ``rd_data``
     - out
     - 64
     - payload bytes 8w to 8w + 7 of word w, first byte in bits 7:0
   * - ``rd_eof``, ``rd_clp``, ``rd_oam``
     - out
     - 1
     - ``PTI[0]``, CLP and ``PTI[2]`` of the cell, on all six words
   * - ``rd_time``
     - out
     - 16
     - ``time_us`` when the cell was stored, on all six words
   * - ``csr_req``
     - in
     - 1
     - register access (one cycle)
   * - ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 8, 32
     - direction, word offset, write data, held with ``csr_req``
   * - ``csr_ack``
     - out
     - 1
     - access done (one cycle)
   * - ``csr_rdata``
     - out
     - 32
     - read data, with ``csr_ack``

Commands and reads
~~~~~~~~~~~~~~~~~~

A read command (``cmd_valid`` with ``cmd_discard`` low) in cycle n at the
lane's port gives ``rd_valid`` in cycles n + 4 to n + 9 at the lane's port,
``rd_first`` in n + 4 and ``rd_last`` in n + 9, and then frees the page. A
discard command frees the page and gives no read. The top sends commands to
one lane at least seven cycles apart, and only for pages that the lane has
announced on ``arr_`` and that have not been freed since. ``arr_valid`` for a
cell comes after the cell's payload and descriptor are written, so a command
for that page may follow in the next cycle.

A read has priority over the parser's writes at the banks and at the
descriptor RAM. The seventh cycle after each command is kept free of reads,
so that a payload word or a descriptor access held by the parser is written
then.

Register access
~~~~~~~~~~~~~~~

``csr_req`` is high for one cycle, with ``csr_write``, ``csr_addr`` and
``csr_wdata``. The lane answers with ``csr_ack`` for one cycle, three cycles
later, and with ``csr_rdata`` in that cycle for a read (zero for a
write). The top sends one access at a time to each lane.

Sequence window
---------------

The top keeps, for each group g, the next expected SID ``E(g)``, a 128-slot
window and its loss timer. For an arrival with SID s, ``d = (s - E(g)) mod
4096``.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - group disabled or scrubbing
     - discard command, ``GROUP_DISABLED``
   * - first arrival since the group was enabled
     - ``E(g) = s``, then as ``d = 0``
   * - ``d = 0``, head slot known to be empty, engine and lane free
     - bypass: read command at once, ``E(g)`` advances
   * - ``d < 128``, slot ``s mod 128`` empty
     - stored in the slot
   * - ``d < 128``, slot already holds a cell
     - discard command, ``GROUP_DUPLICATES``
   * - ``128 <= d < 2048``
     - discard command, ``GROUP_BEYOND``; counts as waiting
   * - ``d >= 2048``
     - discard command, ``GROUP_LATE``

Arrival notices from the four lanes are taken round-robin, one at a time,
and every arrival and every delivery step of one group is done in order, so
an arrival and a delivery never act on one slot in the same step. A cell
whose slot is the head (``d = 0``) is either bypassed or stored, and is then
delivered as the head. The head slot is known to be empty once it has been
found empty after ``E(g)`` last moved, so a copy of a stored head is counted
as a duplicate. An arrival whose discard or bypass command cannot leave
because its lane is busy stays in its capture register, and the other
lanes' arrivals are taken meanwhile.

Delivery
~~~~~~~~

When the head slot of an enabled group holds a cell, delivery sends a read
command for it, advances ``E(g)`` and clears the slot. It sends a command,
bypass included, only when the cell's lane has had no command for six
cycles, the engine's input is free for six words and the engine's buffer has
room for six words. Cells of one group leave in SID order.

The head's lane and page are read from the window before the step, and the
step is taken only when its command can leave. ``E(g)`` therefore advances
and the slot is cleared in the cycle after the command leaves, and never
while the head still waits for its lane. A discard for an arrival has its
lane ahead of a delivery step, and a delivery step has it ahead of a
bypass.

Marks reach the engine in step order. A lost mark or a close mark reaches
the engine after the last word of every read commanded earlier for the same
engine, so a mark never overtakes a cell that was delivered before it. A
lost mark with no frame open marks the next frame of the group.

Loss timer
~~~~~~~~~~

A group waits when its head slot is empty and at least one of its cells is
stored in the window, or was discarded beyond the window and has not been
passed by ``E(g)`` yet. The group's reference is one of its waiting cells.
It is chosen when the group starts to wait: the nearest stored cell after
the head, or, when no cell is stored, the first cell discarded beyond the
window. The reference time is that cell's arrival time at the top. Arrival
times are kept in the window in units of 64 us, and a time read back from
the window is taken as the last microsecond of its unit. Ages count whole
microseconds of ``time_us``. When the reference's age reaches ``TIMEOUT``,
the head SID is declared lost: ``GROUP_LOST`` counts it, ``E(g)`` advances,
and the engine marks the group's open frame as lost. A loss can therefore
come up to 1 us before the reference is ``TIMEOUT`` old, and for a stored
reference up to 64 us after it. The reference is kept while its cell still
waits, even when a nearer cell arrives later, so a run of missing SIDs is
stepped over at one SID per step.

A beyond-window arrival sets the group's beyond-window target to its SID,
or moves it to the SID furthest ahead of ``E(g)`` when a target is already
set, and keeps the arrival time of the first such cell. The group then
waits until ``E(g)`` is one past the target. Stored cells met on the way
are delivered, and missing SIDs are declared lost, so a group recovers from
a gap of any length within one timeout.

``TIMEOUT`` must lie from 1 to 4,032. The window time covers 4,096 us, so a
larger value, or a cell that waits longer than 4,096 us, can delay a loss
but never bring one forward.

Enable and disable
~~~~~~~~~~~~~~~~~~

Writing 0 to a group's enable bit starts a scrub: each stored cell of the
group is discarded by a command to its lane, the timer and the beyond-window
state are cleared, the engine closes the group's open frame with the lost
flag, and arrivals for the group are discarded. A lost mark that waits with
no frame open is dropped, so the first frame after the group is enabled
again is not marked. A write of 1 to the bit while the group is scrubbing is
ignored, so the bit reads 1 again only when it is written to 1 after the
scrub has ended (``GROUP_STATE`` bit 18 shows the scrub). The first arrival
after an enable sets ``E(g)``.

Resets
------

Each domain has its own reset. A reset asserts at once and is released two
clock edges after its pin is released, except in the fabric domain, whose
logic is released with its pin (see AHB-Lite slave). With ``scan_mode`` high
the pins reset the logic directly.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - lane N
     - Lane N's receiver and both sides of its elastic buffer are reset.
       The read side enters the reset two ``core_clk`` edges after the pin
       falls, and the parser goes on reading it until then. Bytes on lane N
       are ignored until two lane clocks after release. A cell that was
       partly read by the parser is dropped and counted in ``CNT_FRAMING``.
       Cells already stored are delivered as usual. The parser reads a byte
       about five lane clocks after the pins take it, so a cell of which the
       pins had taken fewer than six bytes can be dropped with no count, and
       a cell whose last byte they took less than six lane clocks before the
       reset is either stored or dropped and counted, never both.
   * - core
     - Every core register of the top and the lanes returns to its reset
       value: all groups disabled, windows empty with no discard commands,
       pages all free, counters zero. Every elastic buffer is flushed on
       both sides, and bytes on every lane are ignored until two lane clocks
       after release. Both streams drop ``tvalid`` at once, so a frame in
       progress is cut off without ``tlast``. An AHB access in progress, or
       one started while the core domain is in reset, ends with ERROR.
   * - fabric
     - The AHB slave and both halves of the register bridge are reset.
       An access in progress is abandoned: a register write is either
       done whole or not at all, and a lane access already sent completes
       in the lane without effect on the bridge. ``hreadyout`` is high
       during the reset, and a transfer taken before the bridge's core half
       runs waits in its data phase (see AHB-Lite slave).

No port accepts a transfer while the logic behind it is in reset: the frame
streams hold ``tvalid`` low, the AHB slave answers ERROR while the core
domain is in reset, takes no transfer while its own domain is, and holds a
transfer in its data phase while the bridge's core half is still in the
fabric reset, and the lane bus is ignored.
