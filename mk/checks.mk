CHECKS_MK := $(lastword $(MAKEFILE_LIST))

# each level in turn, every one of them run even when an earlier one fails
each_level = +@status=0; for level in $(1); do \
	  $(MAKE) --no-print-directory -k -f mk/flow.mk -f $(CHECKS_MK) FLOW_DESIGN=$$level $(2) || status=1; \
	done; exit $$status

# Levels that the Gray-bus and clock checks judge. A level without its routed database fails, so
# the partition alone is checked with CHECK_LEVELS=brx_lane.
CHECK_LEVELS ?= brx_lane brx_top

.PHONY: check-gray check-clocks check-flat check-ir check-outline check-antenna

# Gray buses and clock trees on the routed databases as they stand, the partition alone and the
# top flat with its partitions inside it
check-gray:
	$(call each_level,$(CHECK_LEVELS),check-gray-slow check-gray-fast)

check-clocks:
	$(call each_level,$(CHECK_LEVELS),check-clocks-slow check-clocks-fast)

# the top flat with its partitions inside it, both modes at both corners
check-flat:
	$(call each_level,brx_top,check-flat-func-slow check-flat-func-fast check-flat-shift-slow check-flat-shift-fast)

# static drop of each level and of both together, the partition first since the top draws its power
check-ir:
	$(call each_level,brx_lane brx_top,check-ir-level)

# Antenna ratios on each level's GDS, with the metal and gates inside the partitions and SRAMs.
# The deck must first find the fault in tests/cases/antenna_fault.py.
check-antenna:
	$(call each_level,brx_lane,check-antenna-fault)
	$(call each_level,brx_lane brx_top,check-antenna-level)

# utilization, outline and partition row of the routed databases
check-outline:
	$(call each_level,brx_lane brx_top,check-outline-level)

ifdef FLOW_DESIGN
CHECK_LEVEL = $(DESIGN)
CHECK_DATABASE = $(RESULTS)/6_final.odb
CHECK_SDC = $(SDC_FUNC)
CHECK_REPORTS = $(REPORTS)
CHECK_BLOCKS = $(if $(PARTITION_MASTER),$(PARTITION_MASTER) $(FLOW_BUILD)/$(PARTITION_MASTER)/6_final.odb)

# a block is read by its netlist, so its timing model gives way to its own SRAMs' models
CHECK_LIBS_slow = $(filter-out $(BLOCK_SLOW_LIBS),$(SLOW_LIBS)) $(call macro_libs,slow_1p08V_125C,$(filter-out $(MACROS),$(RTL_MACROS)))
CHECK_LIBS_fast = $(filter-out $(BLOCK_FAST_LIBS),$(FAST_LIBS)) $(call macro_libs,fast_1p32V_m55C,$(filter-out $(MACROS),$(RTL_MACROS)))

# $(1) script, $(2) corner, $(3) report
define check_script
	@test -f $(CHECK_DATABASE) || { echo "$(DESIGN): $(CHECK_DATABASE) is missing"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/$(3)
	@CHECK_CORNER=$(2) CHECK_LIBS="$(CHECK_LIBS_$(2))" sta -no_init -no_splash -exit scripts/$(1).tcl \
	  > $(LOGS)/$(1)_$(2).log 2>&1; status=$$?; \
	if [ -f $(REPORTS)/$(3) ]; then grep -E "^(Gray|Clock|bus|clock) |pass$$|FAIL|^PASS|^note" $(REPORTS)/$(3); fi; \
	if [ $$status != 0 ]; then echo "$(DESIGN) $(1) $(2): failed, see $(LOGS)/$(1)_$(2).log"; exit 1; fi
endef

.PHONY: check-gray-slow check-gray-fast check-clocks-slow check-clocks-fast

check-gray-slow check-gray-fast: check-gray-%:
	$(call check_script,gray_skew,$*,gray_skew_$*.txt)

check-clocks-slow check-clocks-fast: check-clocks-%:
	$(call check_script,clock_tree_check,$*,clock_tree_$*.txt)

# A partition's exceptions between its own cells come from its SDC of the same mode, which the
# top's SDC can't name. $(1) mode, $(2) corner
FLAT_SDC_func = $(SDC_FUNC)
FLAT_SDC_shift = $(SDC_SHIFT)

define flat_script
	@test -f $(CHECK_DATABASE) || { echo "$(DESIGN): $(CHECK_DATABASE) is missing"; exit 1; }
	@test -n "$(CHECK_BLOCKS)" || { echo "$(DESIGN): no partition, nothing to time flat"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/flat_timing_$(1)_$(2).txt
	@CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(FLAT_SDC_$(1)) CHECK_LIBS="$(CHECK_LIBS_$(2))" \
	  FLAT_BLOCK_SDC="$(PARTITION_MASTER) constraints/$(PARTITION_MASTER).$(1).sdc" \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(LOGS)/flat_timing_$(1)_$(2).log 2>&1; status=$$?; \
	report=$(REPORTS)/flat_timing_$(1)_$(2).txt; \
	if [ -f $$report ]; then grep -E "^(Flat|check|setup|hold|recovery|removal) |^FAIL|^PASS" $$report; fi; \
	if [ $$status != 0 ] || ! tail -n 1 $$report 2>/dev/null | grep -q "^PASS"; then \
	  echo "$(DESIGN) flat timing $(1) $(2): failed, see $(LOGS)/flat_timing_$(1)_$(2).log"; exit 1; fi
endef

.PHONY: check-flat-func-slow check-flat-func-fast check-flat-shift-slow check-flat-shift-fast check-ir-level check-outline-level \
  check-antenna-fault check-antenna-level

check-flat-func-slow check-flat-func-fast check-flat-shift-slow check-flat-shift-fast: check-flat-%:
	$(call flat_script,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# power at the typical corner on the flow's nominal extraction
check-ir-level:
	@test -f $(CHECK_DATABASE) || { echo "$(DESIGN): $(CHECK_DATABASE) is missing"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/ir_drop.txt
	@CHECK_LIBS="$(TYP_LIBS)" CHECK_SDC=$(SDC_FUNC) IR_PARASITICS=$(RESULTS)/6_final.spef \
	  $(OPENROAD) scripts/ir_drop.tcl > $(LOGS)/ir_drop.log 2>&1; status=$$?; \
	report=$(REPORTS)/ir_drop.txt; \
	if [ -f $$report ]; then grep -E "^(Static|VDD|VSS) |^power:|^FAIL|^PASS" $$report; fi; \
	if [ $$status != 0 ] || ! tail -n 1 $$report 2>/dev/null | grep -q "^PASS"; then \
	  echo "$(DESIGN) IR drop: failed, see $(LOGS)/ir_drop.log"; exit 1; fi

# The kit's antenna deck lets a diode or driver anywhere on a net protect its gates on every
# layer. This copy of it, made at run time, counts one only from the layer that joins it to the
# gate, as the charge builds up while the layers are made. A ratio up to ANTENNA_STAND may stand.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_STAND = 220
ANTENNA_DECK = $(FLOW_BUILD)/antenna/antenna_strict.drc

$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" = 4 || { echo "the kit's antenna deck has changed: $@.new"; exit 1; }
	mv $@.new $@

# $(1) GDS, $(2) top cell, $(3) report folder
define antenna_deck
	@mkdir -p $(3)
	@rm -f $(3)/antenna_strict.lyrdb $(3)/antenna_strict.txt
	@klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3))/antenna_strict.lyrdb \
	  -rd threads=$(THREADS) > $(3)/antenna_strict.log 2>&1 || { tail -n 20 $(3)/antenna_strict.log; exit 1; }
endef

check-antenna-fault: $(ANTENNA_DECK)
	@mkdir -p $(FLOW_BUILD)/antenna
	@klayout -b -r tests/cases/antenna_fault.py -rd target=$(FLOW_BUILD)/antenna/antenna_fault.gds
	$(call antenna_deck,$(FLOW_BUILD)/antenna/antenna_fault.gds,antenna_fault,$(FLOW_BUILD)/antenna)
	@if python3 scripts/antenna_strict.py $(FLOW_BUILD)/antenna/antenna_strict.lyrdb $(ANTENNA_STAND) \
	  > $(FLOW_BUILD)/antenna/antenna_strict.txt; then cat $(FLOW_BUILD)/antenna/antenna_strict.txt; \
	  echo "the strict antenna deck missed the fault in tests/cases/antenna_fault.py"; exit 1; fi
	@grep -q "^FAIL: 1 antenna faults" $(FLOW_BUILD)/antenna/antenna_strict.txt || \
	  { cat $(FLOW_BUILD)/antenna/antenna_strict.txt; echo "tests/cases/antenna_fault.py: one fault expected"; exit 1; }
	@echo "tests/cases/antenna_fault.py: the strict antenna deck finds its one fault"

check-antenna-level: $(ANTENNA_DECK)
	@test -f $(RESULTS)/6_final.gds || { echo "$(DESIGN): $(RESULTS)/6_final.gds is missing"; exit 1; }
	$(call antenna_deck,$(RESULTS)/6_final.gds,$(DESIGN),$(REPORTS))
	@set -o pipefail; python3 scripts/antenna_strict.py $(REPORTS)/antenna_strict.lyrdb $(ANTENNA_STAND) \
	  | tee $(REPORTS)/antenna_strict.txt | grep -v "^stands" || \
	  { echo "$(DESIGN) strict antenna check: failed, see $(REPORTS)/antenna_strict.txt"; exit 1; }

check-outline-level:
	@test -f $(CHECK_DATABASE) || { echo "$(DESIGN): $(CHECK_DATABASE) is missing"; exit 1; }
	@mkdir -p $(REPORTS) $(LOGS)
	@FLOORPLAN_STAGE=final FLOORPLAN_DB=$(CHECK_DATABASE) FLOORPLAN_SETTINGS=flow/settings/$(DESIGN).mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_outline.log 2>&1; status=$$?; \
	report=$(REPORTS)/floorplan_final.txt; \
	grep -E "^(pass|FAIL|note|PASS)|Error" $(LOGS)/check_outline.log | tee $$report; \
	if [ $$status != 0 ] || ! tail -n 1 $$report | grep -q "^PASS"; then \
	  echo "$(DESIGN) floorplan on the routed database: failed, see $(LOGS)/check_outline.log"; exit 1; fi
endif
