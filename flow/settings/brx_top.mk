# design
DESIGN = brx_top
RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
MACROS = RM_IHPSG13_1P_1024x16_c2_bm_bist
# the partition's SRAMs are named in the RTL that its black box is read from
RTL_MACROS = $(MACROS) RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
SDC_FUNC = constraints/brx_top.func.sdc
SDC_SHIFT = constraints/brx_top.shift.sdc

# the placed partition, by its abstract and one timing model for each corner
BLOCK_LEFS = $(FLOW_BUILD)/brx_lane/views/brx_lane.lef
BLOCK_SLOW_LIBS = $(FLOW_BUILD)/brx_lane/views/brx_lane_slow.lib
BLOCK_FAST_LIBS = $(FLOW_BUILD)/brx_lane/views/brx_lane_fast.lib
BLOCK_TYP_LIBS = $(FLOW_BUILD)/brx_lane/views/brx_lane_typ.lib
BLOCK_GDS = $(FLOW_BUILD)/brx_lane/6_final.gds

# synthesis
SYNTH_BLACKBOXES = brx_lane
ABC_PERIOD_PS = 10000

# floorplan
# The die holds the partitions in a row along its south edge and the strip above them, as the
# partition's outline assumed. The strip holds the top's own cells at the partition's
# utilization and growth.
OUTLINE = top
PARTITION_MASTER = brx_lane
PARTITIONS = 4
PARTITION_CHANNEL = 40
CORE_UTILIZATION = 56
GROWTH = 0.37
TOP_MARGIN = 20
MACRO_HALO = 40
WINDOW_GAP = 240
PIN_LAYERS = Metal3 Metal4
# the lane ports' buffers sit in a row this many rows below the core, under their partition
LANE_PORT_ROWS = 2

# power grid
PDN_STRAP_WIDTH = 2.2
PDN_STRAP_PITCH = 75.6
SRAM_STRAP_WIDTH = 2.0
SRAM_STRAP_PITCH = 12.0
PDN_PARTITION_MASTER = brx_lane

# placement
# The strip's cells fill 51% of the free area evenly (GPL-1004), so the target lies above that,
# with room to gather them by connection.
PLACE_DENSITY = 0.6
SETUP_MARGIN = 0.1
SIGNAL_LAYERS = Metal2-Metal5
# The kit allows 2.5 ns of slew, so repair left enable cones with 1.0 ns edges on long nets: a
# clock gate's setup time rose to 0.475 ns there and the routed top missed setup by 0.339 ns. The
# flow's repair holds data nets to this limit instead; sign-off keeps the kit's.
SIGNAL_SLEW_LIMIT = 1.2

# scan, chain number and clock
SCAN_CHAINS = 16:core_clk 17:core_clk 18:core_clk 19:core_clk 20:core_clk 21:core_clk 22:core_clk 23:fabric_clk

# clock tree
CTS_BUFFERS = sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER = sg13g2_buf_16
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
# Buffers 300 um apart on the trunk: at 100 um the top's path from the pin to a clock gate held
# 16 buffers, and the core tree reached the top's registers at 4.7 to 5.3 ns on the estimate.
CTS_BUFFER_DISTANCE = 300
# Early registers are padded to within CTS_SKEW_WINDOW of the 98th percentile, nominal, on the
# estimate with CLOCK_WIRE_RC. The core tree's budget is 0.25 ns in a partition and 0.30 ns among
# the top's own sinks, extracted, and the estimate scatters from the extraction by 0.03 ns.
CTS_SKEW_WINDOW = 0.15
# The tree builder's macro branch reached the window SRAMs 0.2 ns ahead of the top's registers
# (trial of release 1.3), so their clock pins are padded into the window too.
CTS_SKEW_MACROS = 1
CTS_SKEW_BUFFER = sg13g2_buf_4
CLOCK_SLEW_LIMIT = 0.1
# clock wire resistance and capacitance for balancing, per um, from the routed partition's extraction
CLOCK_WIRE_RC = 0.8e-3 1.3e-4
# gated branches ending this far above the 98th percentile get copies of their gate
CLOCK_TAIL = 0.05
CLOCK_CLONE_SINKS = 6
# Copies of 0.030 pF on the estimate reached 172 ps at typical on their routed wires in the parser
# mend run, with three registers spread along the engines' buffer entries.
CLOCK_CLONE_LOAD = 0.020
CLOCK_CLONE_DRIVER = sg13g2_buf_8
# Each partition's core clock pin is delayed until its latest register meets the top's latest
# flop, in buffers of 0.08 to 0.14 ns. In place, the partition's registers arrived OFFSET earlier
# after its pin than the partition alone, driven as its SDC drives it, had given.
PARTITION_LATENCY = $(FLOW_BUILD)/brx_lane/views/brx_lane_latency.tcl
PARTITION_LATENCY_OFFSET = 0.10
PARTITION_CLOCK_CELLS = 16
PARTITION_CLOCK_STEP = 0.07
# In shift mode the fabric tree's port registers must lie within 1.5 ns of the mean of all port
# registers, which are nearly all on the core tree. The estimate reads the core tree about
# 0.4 ns later than the routed extraction, and the fabric tree's latest register rose 0.16 ns in
# the repair after this step and 0.1 ns from the estimate to the extraction. So the fabric tree is
# brought within 1.5 ns of the core's estimated mean, and stops before its latest register passes
# 2.3 ns, which leaves it about 2.6 ns routed against its 2.7 ns limit. One delay cell adds about
# 0.2 ns, the first 0.48 ns. At 1.7 ns the parser mend run stopped after one cell at 1.671 ns on
# the estimate, and its earliest fabric register led the routed core mean by 1.659 ns.
CLOCK_ALIGN = fabric_clk core_clk 1.5 2.5
CLOCK_ALIGN_CELL = sg13g2_dlygate4sd1_1
CLOCK_ALIGN_STEP = 0.2
CLOCK_GATE_CELL = sg13g2_slgcp_1
CLOCK_GATE_DELAY_CELL = sg13g2_buf_4
CLOCK_GATE_STEP = 0.12
HOLD_MARGIN = 0.1
# A partition's scan chain end left 0.234 ns ahead of the mean at the fast corner in shift, where
# the flow's estimate had it met with 0.1 ns to spare. The fabric chain's end, padded to 0.45 ns
# on the estimate, came out 0.005 ns short on the routed wires.
SHIFT_OUTPUT_MARGIN = 0.55
SHIFT_OUTPUT_CELL = sg13g2_dlygate4sd1_1
REPAIR_MARGIN = 40

# routing
# The routed top read 0.35 ns less setup slack than its global route at the same clock-gate
# enables, so the repair at global route aims that much higher.
GRT_SETUP_MARGIN = 0.45
ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 20
# No layer above the pins' Metal4 within 70 um of each partition edge that has pins: the halo and
# the rows where the pins' diodes land (40 to 70 um above the north edges in the antenna diodes
# run). With Metal5 allowed there, two lane inputs reached 271 and 265 times their gate area.
PARTITION_PIN_STRIP = 70
ROUTE_ITERATIONS = 64

# repair on the routed wires, extracted at sign-off's RC
# The top is not repaired on its routed wires: the round routes the whole level again, which
# takes the top over an hour.
ECO_REPAIR = 0
ECO_MARGIN = 20
# setup repair on the routed top by sizing alone, with only the touched nets routed again
ECO_SIZING = 1
# sign-off read 0.18 ns less setup slack on a register read path than this round's extraction
ECO_SETUP_MARGIN = 0.2
ECO_HOLD_MARGIN = 0.03
# the fabric tree's delay cells swapped for a slower cell of the same footprint on the routed
# top, until its earliest register leads the core registers' mean by at most SHIFT_ALIGN_LEAD
SHIFT_ALIGN_SWAP = fabric_clk core_clk sg13g2_dlygate4sd2_1
SHIFT_ALIGN_LEAD = 1.35

# fill
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
