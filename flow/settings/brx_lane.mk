# design
DESIGN = brx_lane
RTL_FILES ?= $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
RTL_MACROS = $(MACROS)
SDC_FUNC = constraints/brx_lane.func.sdc
SDC_SHIFT = constraints/brx_lane.shift.sdc

# synthesis
SYNTH_BLACKBOXES =
ABC_PERIOD_PS = 10000

# floorplan
OUTLINE = partition
# The outline holds the synthesized cells, with scan flops and the growth from the tree and repair,
# at the partition's utilization. Routed partitions grew their cells by 30 to 34% from
# synthesis with scan flops, mostly in the clock tree and in hold and slew repair. Its shape
# follows the top: four partitions in a row along the south edge under a strip for the top's
# own logic, in a die twice as wide as it is tall. The strip is sized from the top's
# synthesized netlist in the same way.
CORE_UTILIZATION = 56
GROWTH = 0.37
DIE_ASPECT = 2.0
# The outline was fixed at RTL freeze, as these rules gave it then (core 1125.60 x 1595.16 um,
# die 1,853,656 um2), and later RTL changes keep it.
FROZEN_CORE = 1125.60 1595.16
PARTITIONS = 4
PARTITION_CHANNEL = 40
STRIP_NETLIST = $(FLOW_BUILD)/brx_top/1_synth.v
STRIP_MACRO_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x16_c2_bm_bist.lef
TOP_MARGIN = 20
CORE_MARGIN = 10.08
MACRO_HALO = 40
LANE_BAND = 100
STORE_BAND = 360
BUFFER_REGION = 240 60
BUFFER_REGION_CELLS = u_eb.*
PIN_LAYERS = Metal3 Metal4

# power grid
PDN_STRAP_WIDTH = 2.2
PDN_STRAP_PITCH = 75.6
SRAM_STRAP_WIDTH = 2.0
SRAM_STRAP_PITCH = 12.0

# placement
PLACE_DENSITY = 0.5
SETUP_MARGIN = 0.1
SIGNAL_LAYERS = Metal2-Metal5

# scan, chain number and clock
SCAN_CHAINS = 0:lane_clk 1:core_clk 2:core_clk 3:core_clk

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
# The macro branch reached the SRAMs 0.2 to 0.3 ns ahead of the registers, which set the flat
# tree's earliest arrival, so their clock pins are padded into the window too.
CTS_SKEW_MACROS = 1
CTS_SKEW_BUFFER = sg13g2_buf_4
CLOCK_SLEW_LIMIT = 0.1
# clock wire resistance and capacitance for balancing, per um, from the routed partition's extraction
CLOCK_WIRE_RC = 0.8e-3 1.3e-4
# gated branches ending this far above the 98th percentile get copies of their gate
CLOCK_TAIL = 0.05
CLOCK_CLONE_SINKS = 6
CLOCK_CLONE_LOAD = 0.030
CLOCK_CLONE_DRIVER = sg13g2_buf_8
# shift mode clocks both trees from one pin, so the lane tree is brought within 1 ns of the core
# tree, its latest register at most 2.1 ns here so that the top's 0.5 ns to the pin keeps it
# under 2.7 ns
CLOCK_ALIGN = lane_clk core_clk 1.0 2.1
CLOCK_ALIGN_CELL = sg13g2_dlygate4sd3_1
CLOCK_ALIGN_STEP = 0.6
CLOCK_GATE_CELL = sg13g2_slgcp_1
CLOCK_GATE_DELAY_CELL = sg13g2_buf_4
CLOCK_GATE_STEP = 0.12
HOLD_MARGIN = 0.1
SHIFT_OUTPUT_MARGIN = 0.1
SHIFT_OUTPUT_CELL = sg13g2_dlygate4sd1_1
REPAIR_MARGIN = 40

# routing
ROUTING_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 20
# Metal2 and Metal3 only, along the elastic buffer's pins. On all four SRAMs the strips left bank
# 0's outputs on Metal2 through the store band, and five of them over the SRAM's 64 fF limit.
SRAM_PIN_STRIPS = RM_IHPSG13_2P_256x16_c2_bm_bist
ROUTE_ITERATIONS = 64

# repair on the routed wires, extracted at sign-off's RC
ECO_REPAIR = 1
# The tree stage's 0.15 ns window on the estimate came out at 0.27 ns below the 98th percentile on
# the routed partition, so the extracted arrivals are trimmed to 0.15 ns before the reroute.
CLOCK_TRIM_WINDOW = 0.15
# Each reroute moved the bank registers' output nets by a third or more: a net the ECO left under
# 240 fF came out at 321 fF, and one more reroute took another to 400 fF. The ECO therefore
# repairs to 40% under the limits, as global routing does.
ECO_MARGIN = 40
# sign-off read 0.18 ns less setup slack on a register read path than this round's extraction
ECO_SETUP_MARGIN = 0.2
ECO_HOLD_MARGIN = 0.03

# fill
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
