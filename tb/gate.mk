# Latency and throughput of the routed netlist
#   make gate-figures [GATE_NETLIST=build/layout/final.v] [GATE_BENCH=tb/cutworm_tb.sv]
# The testbench's workload and figures runs on the netlist, with the kit's
# cell, pad and SRAM models and timing off, side by side. Each must end in
# BENCH PASS, and the four figures must all be printed.

GATE_NETLIST ?= build/layout/final.v
GATE_BENCH ?= tb/cutworm_tb.sv
GATE_DIR ?= build/gate
GATE_RUNS := workload figures
GATE_FIGURES := latency_short_guard_cycles latency_long_guard_cycles tx_msps_short_guard tx_msps_long_guard

GATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_MODELS := $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(GATE_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(GATE_KIT)/sg13g2_sram/verilog/$(macro).v)

.PHONY: gate-figures

gate-figures:
	$(if $(value GATE_SIMULATE),,$(error GATE_SIMULATE is not defined, see tools/tools.mk))
	@test -r $(GATE_NETLIST) || { echo "gate-figures: no netlist at $(GATE_NETLIST)"; exit 1; }
	@rm -rf $(GATE_DIR)
	@mkdir -p $(GATE_DIR)
	@printf '%s\n' -DFUNCTIONAL $(GATE_NETLIST) $(GATE_MODELS) $(GATE_BENCH) > $(GATE_DIR)/files.f
	@echo "gate-level runs of $(GATE_NETLIST) in $(GATE_DIR)"
	@for run in $(GATE_RUNS); do \
	  ( start=$$(date +%s); \
	    $(call GATE_SIMULATE,$(GATE_DIR)/files.f,cutworm_tb,+test=$$run +period_ns=10) > $(GATE_DIR)/$$run.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(GATE_DIR)/$$run.status ) & \
	done; \
	wait
	@failed=0; \
	for run in $(GATE_RUNS); do \
	  read status seconds < $(GATE_DIR)/$$run.status; \
	  last=$$(grep -v '^\s*$$' $(GATE_DIR)/$$run.log | tail -n 1); \
	  if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(GATE_DIR)/$$run.log; then \
	    echo "gate run $$run passed in $$seconds s"; \
	  else \
	    echo "gate run $$run FAILED in $$seconds s (exit $$status), see $(GATE_DIR)/$$run.log"; \
	    grep -m 5 "ERROR\|Error\|error" $(GATE_DIR)/$$run.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for figure in $(GATE_FIGURES); do \
	  line=$$(grep -h "^FIGURE $$figure " $(addprefix $(GATE_DIR)/,$(addsuffix .log,$(GATE_RUNS))) | head -n 1); \
	  if [ -n "$$line" ]; then echo "$$line"; else echo "FIGURE $$figure missing"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
