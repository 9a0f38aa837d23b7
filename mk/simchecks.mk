# the project's own simulation checks: latency, four-state reset, scan shift, differential delay

SIM_BUILD = $(BUILD)/simchecks
SIM_THREADS ?= 3
SIM_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv))
SIM_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_CELL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM_MODELS = $(addprefix $(SIM_SRAM_DIR)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  RM_IHPSG13_1P_1024x16_c2_bm_bist.v RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v)

# a run passes only with a zero exit status and its PASS line
sim_verdict = status=$$?; cat $(1); [ $$status -eq 0 ] && grep -q '^PASS' $(1)

# a bench run also fails on any error line, and a time-out exits with 124
bench_verdict = status=$$?; cat $(1); echo "exit status $$status"; [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1) \
  && ! grep -q -e '^BENCH ERROR' -e '^BENCH FAIL' -e '%Error' -e '%Fatal' $(1)

.PHONY: check-latency check-xprop check-scan check-diffdelay sim-checks

# in-order latency on the RTL, lane 0 alone with tready high
LATENCY_LIMIT ?= 20

check-latency:
	rm -rf $(SIM_BUILD)/latency
	mkdir -p $(SIM_BUILD)/latency
	verilator --binary --timing -j $(SIM_THREADS) --top-module latency_tb -DFUNCTIONAL --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-TIMESCALEMOD \
	  --Mdir $(SIM_BUILD)/latency/obj tests/cells/sg13g2_slgcp_1.v $(SIM_SRAM_MODELS) $(SIM_RTL) \
	  tests/latency/latency_tb.sv > $(SIM_BUILD)/latency/build.log 2>&1 || { tail -n 20 $(SIM_BUILD)/latency/build.log; exit 1; }
	$(SIM_BUILD)/latency/obj/Vlatency_tb +limit=$(LATENCY_LIMIT) > $(SIM_BUILD)/latency/run.log 2>&1; \
	  $(call sim_verdict,$(SIM_BUILD)/latency/run.log)

# four-state reset simulation in Icarus with the kit's cell and SRAM models
check-xprop:
	rm -rf $(SIM_BUILD)/xprop
	mkdir -p $(SIM_BUILD)/xprop
	iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $(SIM_BUILD)/xprop/xprop.vvp \
	  -l $(SIM_CELL_DIR)/sg13g2_stdcell.v -l $(SIM_CELL_DIR)/sg13g2_udp.v $(SIM_SRAM_MODELS) $(SIM_RTL) \
	  tests/xprop/xprop_tb.sv > $(SIM_BUILD)/xprop/build.log 2>&1 || { grep -v sorry $(SIM_BUILD)/xprop/build.log; exit 1; }
	vvp -n $(SIM_BUILD)/xprop/xprop.vvp > $(SIM_BUILD)/xprop/run.log 2>&1; \
	  $(call sim_verdict,$(SIM_BUILD)/xprop/run.log)

# Scan shift through every chain of one level's final netlist. The top's netlist needs its
# partition's: SCAN_LEVEL=brx_top SCAN_NETLISTS="build/brx_top/6_final.v build/brx_lane/6_final.v".
SCAN_LEVEL ?= brx_lane
SCAN_NETLISTS ?= $(BUILD)/$(SCAN_LEVEL)/6_final.v

check-scan:
	rm -rf $(SIM_BUILD)/scan/$(SCAN_LEVEL)
	python3 tests/scan/scan_check.py --level $(SCAN_LEVEL) $(addprefix --netlist ,$(SCAN_NETLISTS)) \
	  --out $(SIM_BUILD)/scan/$(SCAN_LEVEL) --threads $(SIM_THREADS)

# The bench's differential-delay run simulates about 5 ms, far past the bench's
# budget for the runs that sign-off and the mutant draws repeat, so it runs here.
SIM_BENCH = tb/brx_tb_pkg.sv tb/brx_ahb_master.sv tb/brx_lane_driver.sv tb/brx_stream_monitor.sv tb/brx_tb.sv
DIFFDELAY_SECONDS ?= 900

check-diffdelay:
	rm -rf $(SIM_BUILD)/diffdelay
	mkdir -p $(SIM_BUILD)/diffdelay
	verilator --binary --timing -j $(SIM_THREADS) --top-module brx_tb -DFUNCTIONAL --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-TIMESCALEMOD \
	  --Mdir $(SIM_BUILD)/diffdelay/obj tests/cells/sg13g2_slgcp_1.v $(SIM_SRAM_MODELS) $(SIM_RTL) \
	  $(SIM_BENCH) > $(SIM_BUILD)/diffdelay/build.log 2>&1 || { tail -n 20 $(SIM_BUILD)/diffdelay/build.log; exit 1; }
	timeout $(DIFFDELAY_SECONDS) $(SIM_BUILD)/diffdelay/obj/Vbrx_tb +test=diffdelay > $(SIM_BUILD)/diffdelay/run.log 2>&1; \
	  $(call bench_verdict,$(SIM_BUILD)/diffdelay/run.log)

sim-checks: check-latency check-xprop check-scan check-diffdelay
