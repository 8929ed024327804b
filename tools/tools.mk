# Commands of the team's tools

OPENROAD_EXE := /usr/local/bin/laypnr
LAYOUT_SESSION = $(OPENROAD_EXE) -exit -no_init -threads $(THREADS)

# Lint
# The cells' models come from their Liberty, the memories' from the kit, and
# the clock gate, which has neither, from its ports alone.
LINT_MODELS = $(LINT_DIR)/cells.v tools/lint_cells.sv $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

define RTL_LINT
	gatesyn models --lib $(STDCELL_SLOW_LIB) --lib $(IO_SLOW_LIB) -o $(LINT_DIR)/cells.v > $(LINT_DIR)/models.log 2>&1
	gatesyn lint --rules chip --empty-blackboxes --top $(TOP) $(addprefix --ours ,$(LINT_MODELS)) \
	  --lists $(LINT_DIR)/ --cases $(LINT_DIR)/cases.txt $(RTL_FILES)
endef

# Synthesis
define SYNTHESIZE
	@echo "synthesis of $(TOP) in $(SYNTH_OUT)"
	@TOP=$(TOP) SYNTH_OUT=$(SYNTH_OUT) SYNTH_SDC=$(SYNTH_SDC) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	  RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" THREADS=8 \
	  gatesyn tools/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 || { tail -40 $(SYNTH_OUT)/synth.log; exit 1; }
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_OUT)/synth.log
endef

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder of EQUIV_DIR with its inputs in in/. The reference
# keeps every pad, as synthesis does. The chains exist only in the layout,
# so the scan output pads of the netlist's copy get the RTL's 0.
#
# eqcheck takes cells marked as pads for black boxes, and a black box stops
# the constant on scan_en at its pad. A copy of the pad library without that
# mark has them read as the buffers that their functions describe.
EQUIV_LIBS = $(STDCELL_SLOW_LIB) in/io_slow.lib $(filter-out $(STDCELL_SLOW_LIB) $(IO_SLOW_LIB),$(SLOW_LIBS))

define EQUIVALENCE
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	@echo "reference of the RTL and the job in $(EQUIV_DIR)"
	@gatesyn ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(SLOW_LIBS)) --all-boxes \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@sed 's/^\s*pad_cell : true;//' $(IO_SLOW_LIB) > $(EQUIV_DIR)/in/io_slow.lib
	@tclsh tools/eqcheck_netlist.tcl $(EQUIV_NET) $(EQUIV_DIR)/in/net.v scan_out
	@$(if $(EQUIV_HINTS),cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages)
	@tclsh tools/eqcheck_job.tcl $(EQUIV_DIR)/job.yaml "$(EQUIV_LIBS)" "$(EQUIV_HINTS)" $(TOP)
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log; echo "equivalence exit status $$status"; exit $$status
endef

# Four-state simulation: $(call SIMULATE,file list,top,plusargs)
SIMULATE = poppy sim --timescale 1ns/1ps --seed 1 -f $(1) --top $(2) $(3)

# The same simulator for scripts that set their own seeds
SIMULATOR := poppy sim
SIMULATOR_SEED := --seed

# A netlist with the kit's cell models, timing off: $(call GATE_SIMULATE,file list,top,plusargs)
GATE_SIMULATE = poppy sim --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 -nospecify -f $(1) --top $(2) $(3)
