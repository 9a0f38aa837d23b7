HANDOFF_MK := $(lastword $(MAKEFILE_LIST))

# views for chip integration, each level's in a folder of its own with its reports
HANDOFF ?= $(FLOW_BUILD)/handoff

.PHONY: handoff
handoff: abstract-lane abstract-top
	rm -rf $(HANDOFF)
	+@status=0; for level in brx_lane brx_top; do \
	  $(MAKE) --no-print-directory -k -j 1 -f mk/flow.mk -f mk/checks.mk -f $(HANDOFF_MK) FLOW_DESIGN=$$level handoff-level || status=1; \
	done; \
	rm -rf $(HANDOFF)/gray; \
	cd $(HANDOFF) && find . -type f -not -path './logs/*' | sort | xargs ls -l; \
	exit $$status

ifdef FLOW_DESIGN
HANDOFF_VIEWS = $(HANDOFF)/$(DESIGN)
HANDOFF_REPORTS = $(HANDOFF_VIEWS)/reports
HANDOFF_LOGS = $(HANDOFF)/logs/$(DESIGN)

# The top's netlist and SPEF leave the partitions out, so the partition's go beside them.
PARTITION_RESULTS = $(FLOW_BUILD)/$(PARTITION_MASTER)
PARTITION_VIEWS = $(if $(PARTITION_MASTER),$(foreach suffix,.v .spef _slow.spef _fast.spef,$(PARTITION_RESULTS)/6_final$(suffix)))

.PHONY: handoff-level handoff-views handoff-timing handoff-gray handoff-gds

handoff-level: handoff-views handoff-timing handoff-gray handoff-gds

handoff-views:
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef \
	  $(RESULTS)/views/$(DESIGN).lef $(foreach corner,slow typ fast,$(RESULTS)/views/$(DESIGN)_$(corner).lib) \
	  $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_VIEWS)/
	$(foreach file,$(PARTITION_VIEWS),cp $(file) $(HANDOFF_VIEWS)/$(PARTITION_MASTER)_$(notdir $(file));)
	@for file in $(HANDOFF_VIEWS)/*.*; do test -s $$file || { echo "$$file is empty"; exit 1; }; done

# both corners in one session for each mode
handoff-timing:
	@for mode in func shift; do \
	  log=$(HANDOFF_LOGS)/timing_$$mode.log; \
	  HANDOFF_MODE=$$mode $(OPENROAD) flow/handoff_reports.tcl > $$log 2>&1 || { tail -n 20 $$log; echo "$(DESIGN) timing $$mode: failed, see $$log"; exit 1; }; \
	  for corner in $(CORNERS); do \
	    report=$(HANDOFF_REPORTS)/timing_$${mode}_$$corner.txt; \
	    test -s $$report || { echo "$$report is missing"; exit 1; }; \
	    sed -n '/^group/,/^$$/p' $$report; \
	  done; \
	done

# The Gray script takes each corner's parasitics from beside the database, so it is pointed at
# links to the handed-off SPEF. Nothing is then extracted again or written into the build.
GRAY_WORK = $(HANDOFF)/gray
gray_database = $(GRAY_WORK)/$(1)/6_final.odb
gray_links = mkdir -p $(GRAY_WORK)/$(1) && \
	  ln -sf $(abspath $(FLOW_BUILD)/$(1)/6_final.odb) $(abspath $(FLOW_BUILD)/$(1)/6_final.v) $(GRAY_WORK)/$(1)/ && \
	  ln -sf $(abspath $(2)_slow.spef) $(GRAY_WORK)/$(1)/6_final_max.spef && \
	  ln -sf $(abspath $(2)_fast.spef) $(GRAY_WORK)/$(1)/6_final_min.spef
GRAY_BLOCKS = $(if $(PARTITION_MASTER),$(PARTITION_MASTER) $(call gray_database,$(PARTITION_MASTER)))

# A bus over its limits is a result and the report stands. Only a report without its table and
# verdict fails the hand-off.
define gray_report
	@report=$(HANDOFF_REPORTS)/gray_skew_$(1).txt; log=$(HANDOFF_LOGS)/gray_skew_$(1).log; \
	rm -f $$report; \
	CHECK_LEVEL=$(DESIGN) CHECK_CORNER=$(1) CHECK_DATABASE=$(call gray_database,$(DESIGN)) CHECK_BLOCKS="$(GRAY_BLOCKS)" \
	  CHECK_LIBS="$(CHECK_LIBS_$(1))" CHECK_SDC=$(SDC_FUNC) CHECK_REPORTS=$(HANDOFF_REPORTS) \
	  sta -no_init -no_splash -exit scripts/gray_skew.tcl > $$log 2>&1; \
	grep -q '^bus ' $$report 2>/dev/null && tail -n 1 $$report | grep -Eq '^(PASS|FAIL): [0-9]+ (of [0-9]+ )?buses' || \
	  { tail -n 20 $$log; echo "$$report: not written, see $$log"; exit 1; }; \
	echo "$(DESIGN) Gray buses $(1): $$(tail -n 1 $$report)"

endef

handoff-gray:
	@$(call gray_links,$(DESIGN),$(HANDOFF_VIEWS)/6_final)
	@$(if $(PARTITION_MASTER),$(call gray_links,$(PARTITION_MASTER),$(HANDOFF_VIEWS)/$(PARTITION_MASTER)_6_final))
	$(foreach corner,$(CORNERS),$(call gray_report,$(corner)))

handoff-gds:
	@klayout -b -r flow/handoff_gds.py -rd design=$(DESIGN) -rd target=$(HANDOFF_VIEWS)/6_final.gds \
	  -rd sources="$(filter-out $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds,$(GDS_FILES))" -rd report=$(HANDOFF_REPORTS)/gds.txt \
	  $(if $(PARTITION_MASTER),-rd partition=$(PARTITION_MASTER) -rd instances=$(PARTITIONS)) > $(HANDOFF_LOGS)/gds.log 2>&1 || \
	  { grep -E "^(FAIL|ERROR)" $(HANDOFF_LOGS)/gds.log; echo "$(DESIGN) GDS: failed, see $(HANDOFF_REPORTS)/gds.txt"; exit 1; }
	@tail -n 1 $(HANDOFF_REPORTS)/gds.txt
endif
