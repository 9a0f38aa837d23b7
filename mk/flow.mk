FLOW_MK := $(lastword $(MAKEFILE_LIST))
FLOW_BUILD ?= build
THREADS ?= 8

# stages of one call run in order, even under make -j
flow_run = +@$(MAKE) --no-print-directory -j 1 -f $(FLOW_MK) FLOW_DESIGN=$(1) $(2)

.PHONY: synth-lane floorplan-lane place-lane scan-lane cts-lane route-lane final-lane abstract-lane lane \
  synth-top floorplan-top place-top scan-top cts-top route-top final-top top abstract-top handoff signoff flow-ci pictures

synth-lane:
	$(call flow_run,brx_lane,flow-synth)

# the partition's outline depends on the height of the top's strip
floorplan-lane: synth-lane synth-top
	$(call flow_run,brx_lane,flow-floorplan flow-pdn)

place-lane: floorplan-lane
	$(call flow_run,brx_lane,flow-place)

scan-lane: place-lane
	$(call flow_run,brx_lane,flow-scan)

cts-lane: scan-lane
	$(call flow_run,brx_lane,flow-cts flow-shift-hold)

route-lane: cts-lane
	$(call flow_run,brx_lane,flow-global-route flow-route flow-eco flow-eco-final)

final-lane: route-lane
	$(call flow_run,brx_lane,flow-eco-hold flow-final flow-gds)

abstract-lane: final-lane
	$(call flow_run,brx_lane,flow-abstract)

lane: abstract-lane

synth-top:
	$(call flow_run,brx_top,flow-synth)

floorplan-top: synth-top abstract-lane
	$(call flow_run,brx_top,flow-floorplan flow-pdn)

place-top: floorplan-top
	$(call flow_run,brx_top,flow-place)

scan-top: place-top
	$(call flow_run,brx_top,flow-scan)

cts-top: scan-top
	$(call flow_run,brx_top,flow-cts flow-shift-hold)

route-top: cts-top
	$(call flow_run,brx_top,flow-global-route flow-route flow-eco flow-eco-final)

final-top: route-top
	$(call flow_run,brx_top,flow-eco-hold flow-final flow-gds)

top: final-top

abstract-top: final-top
	$(call flow_run,brx_top,flow-abstract)

# every level from a clean build, then the sign-off of each, the partition first, and the
# project's own checks
SIGNOFF_START := $(if $(filter signoff,$(MAKECMDGOALS)),$(shell date +%s))

# The partition's sign-off runs beside the top's flow, on its own cores. A failed sign-off
# still lets the other level and the own checks run, so that one run lists every miss.
SIGNOFF_THREADS ?= 6

signoff:
	rm -rf $(FLOW_BUILD)/brx_lane $(FLOW_BUILD)/brx_top
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-lane signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_START=$(SIGNOFF_START) || status=1; \
	exit $$status

.PHONY: signoff-lane signoff-top
signoff-lane: lane
	signoff run signoff/brx_lane.toml -j $(SIGNOFF_THREADS) --record --out $(FLOW_BUILD)/signoff/brx_lane

signoff-top: top
	signoff run signoff/brx_top.toml -j $(THREADS) --record --out $(FLOW_BUILD)/signoff/brx_top

# The release: every level from a clean build, signed off with --record, then each level's
# release bars, which compare the figures with the record that its sign-off has just written,
# the hand-off and the own checks. The partition's bars run beside the top's flow, and the top's
# beside the hand-off and the own checks. Each run writes a folder and a log of its own under
# $(FLOW_BUILD)/signoff, and $(FLOW_BUILD)/release.txt lists the verdicts and when each ended.
RELEASE_START := $(if $(filter release,$(MAKECMDGOALS)),$(shell date +%s))
RELEASE_LOG = $(FLOW_BUILD)/release.txt

.PHONY: release release-lane release-top release-top-bars release-handoff release-own-checks
release:
	rm -rf $(FLOW_BUILD)/brx_lane $(FLOW_BUILD)/brx_top $(FLOW_BUILD)/signoff $(FLOW_BUILD)/handoff
	@mkdir -p $(FLOW_BUILD)/signoff
	@echo "Release of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes'), started $$(date -u -d @$(RELEASE_START) '+%Y-%m-%d %H:%M UTC')" > $(RELEASE_LOG)
	+@status=0; \
	$(MAKE) --no-print-directory -k -j 2 release-lane release-top || status=1; \
	$(MAKE) --no-print-directory -k -j 3 release-top-bars release-handoff release-own-checks || status=1; \
	seconds=$$(( $$(date +%s) - $(RELEASE_START) )); \
	printf "duration: %d h %02d min (%d s)\n" $$((seconds / 3600)) $$((seconds % 3600 / 60)) $$seconds >> $(RELEASE_LOG); \
	cat $(RELEASE_LOG); \
	exit $$status

# $(1) level, $(2) run folder, $(3) threads, $(4) extra arguments
define signoff_step
	@set -o pipefail; signoff run signoff/$(1).toml -j $(3) $(4) --out $(FLOW_BUILD)/signoff/$(2) > $(FLOW_BUILD)/signoff/$(2).log 2>&1; \
	status=$$?; echo "$(2): $$(grep -o 'SIGNOFF [A-Z].*' $(FLOW_BUILD)/signoff/$(2).log | tail -n 1), $$(date -u '+%H:%M UTC')" >> $(RELEASE_LOG); \
	exit $$status
endef

release-lane: lane
	$(call signoff_step,brx_lane,brx_lane,$(SIGNOFF_THREADS),--record)
	$(call signoff_step,brx_lane,brx_lane_release,$(SIGNOFF_THREADS),--release)

release-top: top
	$(call signoff_step,brx_top,brx_top,$(THREADS),--record)

release-top-bars:
	$(call signoff_step,brx_top,brx_top_release,$(THREADS),--release)

release-handoff:
	@$(MAKE) --no-print-directory handoff THREADS=4 > $(FLOW_BUILD)/signoff/handoff.log 2>&1; \
	status=$$?; echo "handoff: exit $$status, $$(date -u '+%H:%M UTC')" >> $(RELEASE_LOG); exit $$status

release-own-checks:
	@$(MAKE) --no-print-directory own-checks SIGNOFF_START=$(RELEASE_START) > $(FLOW_BUILD)/signoff/own_checks.log 2>&1; \
	status=$$?; echo "own checks: $$(tail -n 1 $(FLOW_BUILD)/signoff/own_checks.txt), $$(date -u '+%H:%M UTC')" >> $(RELEASE_LOG); exit $$status

# Each check runs to its end whatever the others gave, since the run is to list every miss.
OWN_CHECKS = latency diffdelay xprop scan-lane scan-top gray clocks flat ir outline antenna
own_check_latency = check-latency
own_check_diffdelay = check-diffdelay
own_check_xprop = check-xprop
own_check_scan-lane = check-scan SCAN_LEVEL=brx_lane SCAN_NETLISTS=$(FLOW_BUILD)/brx_lane/6_final.v
own_check_scan-top = check-scan SCAN_LEVEL=brx_top SCAN_NETLISTS="$(FLOW_BUILD)/brx_top/6_final.v $(FLOW_BUILD)/brx_lane/6_final.v"
own_check_gray = check-gray
own_check_clocks = check-clocks
own_check_flat = check-flat
own_check_ir = check-ir
own_check_outline = check-outline
own_check_antenna = check-antenna
OWN_CHECKS_OUT = $(FLOW_BUILD)/signoff/own_checks

.PHONY: own-checks
own-checks:
	@rm -rf $(OWN_CHECKS_OUT) $(OWN_CHECKS_OUT).txt
	@mkdir -p $(OWN_CHECKS_OUT)
	+@set -o pipefail; start=$(or $(SIGNOFF_START),$$(date +%s)); failed=0; \
	$(foreach check,$(OWN_CHECKS),\
	  echo "== $(check): make $(own_check_$(check))"; \
	  if $(MAKE) --no-print-directory $(own_check_$(check)) 2>&1 | tee $(OWN_CHECKS_OUT)/$(check).log; \
	  then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf "%-10s %-5s %s\n" $(check) $$result $(OWN_CHECKS_OUT)/$(check).log >> $(OWN_CHECKS_OUT)/results;) \
	seconds=$$(( $$(date +%s) - start )); \
	{ echo "Own checks of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"; \
	  echo ""; \
	  cat $(OWN_CHECKS_OUT)/results; \
	  echo ""; \
	  printf "duration: %d h %02d min (%d s)%s\n" $$((seconds / 3600)) $$((seconds % 3600 / 60)) $$seconds \
	    "$(if $(SIGNOFF_START), since the clean build began, of the own checks alone)"; \
	  if [ $$failed != 0 ]; then echo "FAIL: $$failed of $(words $(OWN_CHECKS)) checks"; \
	  else echo "PASS: $(words $(OWN_CHECKS)) checks"; fi; } > $(OWN_CHECKS_OUT).txt; \
	echo; cat $(OWN_CHECKS_OUT).txt; \
	[ $$failed = 0 ]

flow-ci: place-lane
	$(call flow_run,brx_lane,flow-checks check-floorplan)

pictures: place-lane place-top
	$(call flow_run,brx_lane,flow-picture)
	$(call flow_run,brx_top,flow-picture)

ifdef FLOW_DESIGN
include flow/settings/$(FLOW_DESIGN).mk
.EXPORT_ALL_VARIABLES:

RESULTS = $(FLOW_BUILD)/$(DESIGN)
REPORTS = $(RESULTS)/reports
LOGS = $(RESULTS)/logs

# kit views, read in place
# The SRAMs' views come from the PDK: the flow platform's copies give A_DOUT a maximum
# capacitance of 6.4e-14 pF, which no load meets.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macro_libs = $(foreach macro,$(2),$(SRAM_DIR)/lib/$(macro)_$(1).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(BLOCK_LEFS)
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(call macro_libs,slow_1p08V_125C,$(MACROS)) $(BLOCK_SLOW_LIBS)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(call macro_libs,fast_1p32V_m55C,$(MACROS)) $(BLOCK_FAST_LIBS)
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(call macro_libs,typ_1p20V_25C,$(MACROS)) $(BLOCK_TYP_LIBS)
CORNERS = slow fast
DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
IMAGE_WIDTH = 800
RCX_RULES = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds) $(BLOCK_GDS)
QT_QPA_PLATFORM = offscreen
XDG_RUNTIME_DIR = $(abspath $(RESULTS))/runtime

# synthesis at the slow corner
SYNTH_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_MACRO_LIBS = $(call macro_libs,slow_1p08V_125C,$(RTL_MACROS))
ABC_DRIVER_CELL = sg13g2_buf_4
ABC_LOAD_FF = 6

YOSYS = yosys -c
KLAYOUT_GDS = klayout -b -r flow/gds.py -rd design=$(DESIGN) -rd tech=$(TECH_LEF) -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
  -rd lefs="$(SC_LEF) $(MACRO_LEFS)" -rd def_file=$(RESULTS)/6_final.def -rd sources="$(GDS_FILES)" -rd target=$(RESULTS)/6_final.gds
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# A stage is run again only when the content of its inputs or the value of its settings
# changed. The hash of the stage before it is one of its inputs.
# $(1) stage, $(2) result, $(3) input files, $(4) settings, $(5) command
define stage
	@mkdir -p $(REPORTS) $(LOGS)
	@mkdir -p -m 700 $(XDG_RUNTIME_DIR)
	@key=$$( { sha256sum $(3) </dev/null; printf '%s\n' $(foreach name,$(4),'$(name)=$($(name))'); } | sha256sum | cut -c1-32 ); \
	if [ -f $(RESULTS)/$(2) ] && [ "$$(cat $(RESULTS)/$(1).hash 2>/dev/null)" = "$$key" ]; then \
	  echo "$(DESIGN) $(1): inputs unchanged, $(2) kept"; \
	else \
	  rm -f $(RESULTS)/$(1).hash; \
	  start=$$(date +%s); \
	  if ! $(5) > $(LOGS)/$(1).log 2>&1; then \
	    tail -n 30 $(LOGS)/$(1).log; \
	    echo "$(DESIGN) $(1): failed, see $(LOGS)/$(1).log"; \
	    exit 1; \
	  fi; \
	  echo "$$key" > $(RESULTS)/$(1).hash; \
	  echo "$(DESIGN) $(1): $$(( $$(date +%s) - start )) s"; \
	fi
endef

STAGE_SCRIPTS = flow/load.tcl flow/rc.tcl flow/report.tcl
SYNTH_SETTINGS = DESIGN RTL_FILES RTL_MACROS SYNTH_BLACKBOXES SYNTH_LIB SYNTH_MACRO_LIBS DONT_USE_CELLS \
  ABC_PERIOD_PS ABC_DRIVER_CELL ABC_LOAD_FF
FLOORPLAN_SETTINGS = MACRO_LEFS SLOW_LIBS FAST_LIBS CORNERS OUTLINE FROZEN_CORE CORE_UTILIZATION GROWTH DIE_ASPECT \
  PARTITIONS PARTITION_MASTER PARTITION_CHANNEL STRIP_NETLIST STRIP_MACRO_LEFS TOP_MARGIN CORE_MARGIN MACRO_HALO \
  LANE_BAND STORE_BAND BUFFER_REGION BUFFER_REGION_CELLS WINDOW_GAP PIN_LAYERS LANE_PORT_ROWS
PDN_SETTINGS = PDN_STRAP_WIDTH PDN_STRAP_PITCH SRAM_STRAP_WIDTH SRAM_STRAP_PITCH PDN_PARTITION_MASTER LANE_PORT_ROWS
PLACE_SETTINGS = PLACE_DENSITY SETUP_MARGIN SIGNAL_LAYERS SIGNAL_SLEW_LIMIT
SCAN_SETTINGS = SCAN_CHAINS
CTS_SETTINGS = CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_SKEW_WINDOW CTS_SKEW_BUFFER \
  CLOCK_SLEW_LIMIT CLOCK_ALIGN CLOCK_ALIGN_CELL CLOCK_ALIGN_STEP CLOCK_GATE_CELL CLOCK_GATE_DELAY_CELL CLOCK_GATE_STEP \
  SETUP_MARGIN HOLD_MARGIN REPAIR_MARGIN SIGNAL_LAYERS SIGNAL_SLEW_LIMIT $(if $(CTS_SKEW_MACROS),CTS_SKEW_MACROS) \
  CLOCK_WIRE_RC CLOCK_TAIL CLOCK_CLONE_SINKS CLOCK_CLONE_LOAD CLOCK_CLONE_DRIVER \
  $(if $(PARTITION_LATENCY),PARTITION_CLOCK_CELLS PARTITION_CLOCK_STEP PARTITION_LATENCY_OFFSET)
GRT_SETTINGS = SIGNAL_LAYERS ROUTING_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN MACRO_HALO $(if $(SRAM_PIN_STRIPS),SRAM_PIN_STRIPS) $(if $(PARTITION_PIN_STRIP),PARTITION_PIN_STRIP) SETUP_MARGIN HOLD_MARGIN REPAIR_MARGIN SIGNAL_SLEW_LIMIT \
  $(if $(GRT_SETUP_MARGIN),GRT_SETUP_MARGIN) CTS_SKEW_WINDOW CTS_SKEW_BUFFER CTS_CLUSTER_DIAMETER CLOCK_WIRE_RC \
  $(if $(CTS_SKEW_MACROS),CTS_SKEW_MACROS) $(if $(PARTITION_LATENCY),PARTITION_CLOCK_CELLS PARTITION_CLOCK_STEP PARTITION_LATENCY_OFFSET)
ROUTE_SETTINGS = SIGNAL_LAYERS ROUTE_ITERATIONS ANTENNA_DIODE ANTENNA_MARGIN
ECO_SETTINGS = SIGNAL_LAYERS ROUTE_ITERATIONS ROUTING_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN MACRO_HALO $(if $(SRAM_PIN_STRIPS),SRAM_PIN_STRIPS) $(if $(PARTITION_PIN_STRIP),PARTITION_PIN_STRIP) ECO_REPAIR ECO_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN RCX_RULES \
  $(if $(ECO_SIZING),ECO_SIZING) \
  $(if $(SHIFT_ALIGN_SWAP),SHIFT_ALIGN_SWAP SHIFT_ALIGN_LEAD) \
  $(if $(CLOCK_TRIM_WINDOW),CLOCK_TRIM_WINDOW CTS_SKEW_BUFFER CTS_CLUSTER_DIAMETER $(if $(CTS_SKEW_MACROS),CTS_SKEW_MACROS))
FINAL_SETTINGS = FILL_CELLS RCX_RULES
GDS_SETTINGS = GDS_FILES

.PHONY: flow-synth flow-floorplan flow-pdn flow-place flow-eco-final flow-eco-hold flow-abstract flow-checks flow-picture check-floorplan

flow-synth:
	$(if $(RTL_FILES),,$(error no RTL for $(DESIGN)))
	$(call stage,1_synth,1_synth.v,flow/synth.tcl $(RTL_FILES),$(SYNTH_SETTINGS),$(YOSYS) flow/synth.tcl)

flow-floorplan:
	$(call stage,2_floorplan,2_floorplan.odb,$(RESULTS)/1_synth.hash flow/floorplan.tcl $(STAGE_SCRIPTS) \
	  $(SDC_FUNC) $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(STRIP_NETLIST),$(FLOORPLAN_SETTINGS),$(OPENROAD) flow/floorplan.tcl)

flow-pdn:
	$(call stage,2_pdn,2_pdn.odb,$(RESULTS)/2_floorplan.hash flow/pdn.tcl $(STAGE_SCRIPTS) $(SDC_FUNC),$(PDN_SETTINGS),$(OPENROAD) flow/pdn.tcl)

flow-place:
	$(call stage,3_place,3_place.odb,$(RESULTS)/2_pdn.hash flow/place.tcl $(STAGE_SCRIPTS) $(SDC_FUNC),$(PLACE_SETTINGS),$(OPENROAD) flow/place.tcl)

flow-scan:
	$(call stage,3_scan,3_scan.odb,$(RESULTS)/3_place.hash flow/scan.tcl $(STAGE_SCRIPTS) $(SDC_FUNC),$(SCAN_SETTINGS),$(OPENROAD) flow/scan.tcl)

flow-cts:
	$(call stage,4_cts,4_cts.odb,$(RESULTS)/3_scan.hash flow/cts.tcl flow/clock.tcl $(STAGE_SCRIPTS) $(SDC_FUNC) $(PARTITION_LATENCY),$(CTS_SETTINGS),$(OPENROAD) flow/cts.tcl)

flow-shift-hold:
	$(call stage,4_shift,4_shift.odb,$(RESULTS)/4_cts.hash flow/shift_hold.tcl flow/load.tcl flow/rc.tcl $(SDC_SHIFT),HOLD_MARGIN SHIFT_OUTPUT_MARGIN SHIFT_OUTPUT_CELL DONT_USE_CELLS SIGNAL_LAYERS,$(OPENROAD) flow/shift_hold.tcl)

flow-global-route:
	$(call stage,5_1_grt,5_1_grt.odb,$(RESULTS)/4_shift.hash flow/global_route.tcl flow/diodes.tcl flow/clock.tcl $(STAGE_SCRIPTS) $(SDC_FUNC) $(PARTITION_LATENCY),$(GRT_SETTINGS),$(OPENROAD) flow/global_route.tcl)

flow-route:
	$(call stage,5_2_route,5_2_route.odb,$(RESULTS)/5_1_grt.hash flow/route.tcl $(STAGE_SCRIPTS) $(SDC_FUNC),$(ROUTE_SETTINGS),$(OPENROAD) flow/route.tcl)

flow-eco:
	$(call stage,5_3_eco,5_3_eco.odb,$(RESULTS)/5_2_route.hash flow/eco.tcl flow/reroute.tcl flow/diodes.tcl flow/clock.tcl $(STAGE_SCRIPTS) $(SDC_FUNC),$(ECO_SETTINGS),$(OPENROAD) flow/eco.tcl)

flow-eco-final:
	$(call stage,5_4_eco,5_4_eco.odb,$(RESULTS)/5_3_eco.hash flow/eco_final.tcl flow/reroute.tcl flow/diodes.tcl $(STAGE_SCRIPTS) $(SDC_FUNC),$(ECO_SETTINGS),$(OPENROAD) flow/eco_final.tcl)

flow-eco-hold:
	$(call stage,5_5_hold,5_5_hold.odb,$(RESULTS)/5_4_eco.hash flow/eco_hold.tcl flow/diodes.tcl $(STAGE_SCRIPTS) $(SDC_FUNC),$(ECO_SETTINGS),$(OPENROAD) flow/eco_hold.tcl)

flow-final:
	$(call stage,6_final,6_final.odb,$(RESULTS)/5_5_hold.hash flow/final.tcl $(STAGE_SCRIPTS) $(SDC_FUNC),$(FINAL_SETTINGS),$(OPENROAD) flow/final.tcl)

flow-gds:
	$(call stage,6_gds,6_final.gds,$(RESULTS)/6_final.hash flow/gds.py $(GDS_FILES),$(GDS_SETTINGS),$(KLAYOUT_GDS))

# one session for each corner, since a model written with several loaded takes the slow clock-to-output
ABSTRACT_RUN = { for corner in slow typ fast; do CORNERS=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done && \
  sta -no_init -no_splash -exit flow/latency.tcl; }

flow-abstract:
	$(call stage,abstract,views/$(DESIGN).lef,$(RESULTS)/6_final.hash flow/abstract.tcl flow/latency.tcl $(STAGE_SCRIPTS) $(SDC_FUNC),TYP_LIBS RCX_RULES,$(ABSTRACT_RUN))

# every constraint must match something: any warning while sta reads an SDC fails
flow-checks:
	@mkdir -p $(LOGS)
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	  log=$(LOGS)/sdc_$$(basename $$sdc .sdc).log; \
	  SDC=$$sdc sta -no_init -no_splash -exit flow/sdc_lint.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	  if grep -i "warning" $$log; then echo "$$sdc: see $$log"; exit 1; fi; \
	  echo "$(DESIGN) $$sdc: every constraint matches"; \
	done
	@$(OPENROAD) flow/ci.tcl > $(LOGS)/ci.log 2>&1 || { grep "^FAIL\|^unconnected\|^unconstrained\|Error" $(LOGS)/ci.log; exit 1; }
	@echo "$(DESIGN): no unconstrained endpoint, illegal macro or unconnected supply"

# a small copy of the placed layout for runs/, made by the flow's report at placement
flow-picture:
	@mkdir -p runs
	klayout -b -r flow/picture.py -rd source=$(REPORTS)/3_place.png -rd target=runs/$(DESIGN)_place.png

check-floorplan:
	@FLOORPLAN_DB=$(RESULTS)/3_place.odb FLOORPLAN_SETTINGS=flow/settings/$(DESIGN).mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || \
	  { grep "^pass\|^FAIL\|^note\|Error" $(LOGS)/check_floorplan.log; exit 1; }
	@grep "^pass\|^note" $(LOGS)/check_floorplan.log
endif
