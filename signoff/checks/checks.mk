# Own sign-off checks of the targets that the sign-off run does not measure

CHECK_DIR = build/checks
CHECK_SCRIPTS = signoff/checks
CHECK_SESSION = openroad -exit -no_init -threads $(THREADS)
CHECK_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHECK_MODES = func scan_shift

# Inputs from the final layout and the sign-off run
# PARASITICS names one SPEF a corner, with CORNER in place of the corner's
# name. PARASITICS=estimate times a layout that has no routing yet.
FINAL_DEF ?= build/layout/final.def
FINAL_NETLIST ?= build/layout/final.v
FINAL_GDS ?= build/layout/final.gds
PARASITICS ?= build/signoff/$(TOP)/parasitics/CORNER.spef
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
HOLD_REFERENCE_DEF ?=
CHECK_POWER ?= $(SIGNOFF_REPORT)
TM2_LAYOUT ?= $(FINAL_GDS)
PAD_LAYOUT ?= $(FINAL_GDS)
XPROP_RTL ?= $(RTL_FILES)
CHECK_CONSTRAINTS ?= constraints
SCAN_MAX_LENGTH ?= 4096

CHECK_ENV = CHECK_MACROS="$(MACROS)" CHECK_DEF=$(FINAL_DEF) CHECK_PARASITICS=$(PARASITICS)

CHECKS := clock_report hold_buffers forwarded_clocks clock_slew pad_currents tm2_spacing pad_rules utilization \
  signal_layers scan_shift_sim reset_xprop

.PHONY: checks $(addprefix check-,$(CHECKS))

# Every check, each run even when another fails
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sessions
# Each corner or mode runs in a session of its own, since a generated
# clock's latency mixes corners when several are loaded. Each session writes
# its part of the report, and collect.tcl fails on a part that is missing.
define report_parts
	tclsh $(CHECK_SCRIPTS)/collect.tcl $(CHECK_DIR)/$(1)/report.rst $(2) $(3)
endef

# Clock insertion delay and skew, the hand-off clock report, every mode at
# every corner
check-clock_report:
	@rm -rf $(CHECK_DIR)/clock_report
	@mkdir -p $(CHECK_DIR)/clock_report
	@for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    $(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/clock_report CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(CHECK_CONSTRAINTS)/$$mode.sdc \
	      $(CHECK_SESSION) $(CHECK_SCRIPTS)/clock_report.tcl > $(CHECK_DIR)/clock_report/$$mode.$$corner.log 2>&1; \
	  done; \
	done; true
	@$(call report_parts,clock_report,"Clock insertion delay and skew",\
	  $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/clock_report/$(mode).$(corner).rst)))

# Hold repair area
check-hold_buffers:
	@rm -rf $(CHECK_DIR)/hold_buffers
	@mkdir -p $(CHECK_DIR)/hold_buffers
	@$(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/hold_buffers CHECK_PRE_REPAIR=$(HOLD_REFERENCE_DEF) \
	  $(CHECK_SESSION) $(CHECK_SCRIPTS)/hold_buffers.tcl > $(CHECK_DIR)/hold_buffers/hold_buffers.log 2>&1; true
	@$(call report_parts,hold_buffers,"Hold buffer area",$(CHECK_DIR)/hold_buffers/hold_buffers.rst)

# Forwarded AFE clocks, at the corners where setup and hold are signed off
check-forwarded_clocks:
	@rm -rf $(CHECK_DIR)/forwarded_clocks
	@mkdir -p $(CHECK_DIR)/forwarded_clocks
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  $(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/forwarded_clocks CHECK_CORNER=$$corner CHECK_SDC=$(CHECK_CONSTRAINTS)/func.sdc \
	    $(CHECK_SESSION) $(CHECK_SCRIPTS)/forwarded_clocks.tcl > $(CHECK_DIR)/forwarded_clocks/$$corner.log 2>&1; \
	done; true
	@$(call report_parts,forwarded_clocks,"Forwarded AFE clocks against their data",\
	  $(CHECK_DIR)/forwarded_clocks/slow_1p08V_125C.rst $(CHECK_DIR)/forwarded_clocks/fast_1p32V_m40C.rst)

# Clock-path slew, every mode at every corner
check-clock_slew:
	@rm -rf $(CHECK_DIR)/clock_slew
	@mkdir -p $(CHECK_DIR)/clock_slew
	@for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    $(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/clock_slew CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(CHECK_CONSTRAINTS)/$$mode.sdc \
	      $(CHECK_SESSION) $(CHECK_SCRIPTS)/clock_slew.tcl > $(CHECK_DIR)/clock_slew/$$mode.$$corner.log 2>&1; \
	  done; \
	done; true
	@$(call report_parts,clock_slew,"Clock-path slew",\
	  $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/clock_slew/$(mode).$(corner).rst)))

# Core supply pad currents
check-pad_currents:
	@rm -rf $(CHECK_DIR)/pad_currents
	@mkdir -p $(CHECK_DIR)/pad_currents
	@$(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/pad_currents CHECK_POWER=$(CHECK_POWER) \
	  $(CHECK_SESSION) $(CHECK_SCRIPTS)/pad_currents.tcl > $(CHECK_DIR)/pad_currents/pad_currents.log 2>&1; true
	@$(call report_parts,pad_currents,"Core supply pad currents",$(CHECK_DIR)/pad_currents/pad_currents.rst)

# Wide TopMetal2 spacing
check-tm2_spacing:
	@rm -rf $(CHECK_DIR)/tm2_spacing
	@mkdir -p $(CHECK_DIR)/tm2_spacing
	@CHECK_MACROS="$(MACROS)" $(PYTHON_EXE) $(CHECK_SCRIPTS)/tm2_spacing.py $(TM2_LAYOUT) $(CHECK_DIR)/tm2_spacing \
	  > $(CHECK_DIR)/tm2_spacing/tm2_spacing.log 2>&1; true
	@$(call report_parts,tm2_spacing,"Wide TopMetal2 spacing",$(CHECK_DIR)/tm2_spacing/tm2_spacing.rst)

# The kit's decks on the pad ring, standing in for the sign-off run's DRC
# item, which reads the kit's pad cells as black boxes
check-pad_rules:
	@rm -rf $(CHECK_DIR)/pad_rules
	@mkdir -p $(CHECK_DIR)/pad_rules
	@CHECK_MACROS="$(MACROS)" $(PYTHON_EXE) $(CHECK_SCRIPTS)/pad_rules.py $(PAD_LAYOUT) $(CHECK_DIR)/pad_rules $(THREADS) \
	  > $(CHECK_DIR)/pad_rules/pad_rules.log 2>&1; true
	@$(call report_parts,pad_rules,"The kit's rules on the pad ring",$(CHECK_DIR)/pad_rules/pad_rules.rst)

# Core utilization
check-utilization:
	@rm -rf $(CHECK_DIR)/utilization
	@mkdir -p $(CHECK_DIR)/utilization
	@$(CHECK_ENV) CHECK_DIR=$(CHECK_DIR)/utilization \
	  $(CHECK_SESSION) $(CHECK_SCRIPTS)/utilization.tcl > $(CHECK_DIR)/utilization/utilization.log 2>&1; true
	@$(call report_parts,utilization,"Core utilization",$(CHECK_DIR)/utilization/utilization.rst)

# Signal layers, standing in for the sign-off run's top-layer item, which
# counts the bond pads of the signal ports as wires above Metal5
check-signal_layers:
	@rm -rf $(CHECK_DIR)/signal_layers
	@mkdir -p $(CHECK_DIR)/signal_layers
	@python3 $(CHECK_SCRIPTS)/signal_layers.py $(FINAL_DEF) $(CHECK_DIR)/signal_layers \
	  > $(CHECK_DIR)/signal_layers/signal_layers.log 2>&1; true
	@$(call report_parts,signal_layers,"Signal layers",$(CHECK_DIR)/signal_layers/signal_layers.rst)

# Simulations
# SIMULATE comes from tools/tools.mk. Without it, or without the bench's
# closing line in the log, a simulation check fails.
SIMULATION_MODELS = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

define simulation_report
	@test -n '$(value SIMULATE)' || { echo "$(1): no simulator, SIMULATE is not defined" | tee $(CHECK_DIR)/$(1)/report.rst; exit 1; }
	@$(call SIMULATE,$(CHECK_DIR)/$(1)/files.f,$(2),$(3)) > $(CHECK_DIR)/$(1)/simulation.log 2>&1; \
	  status=$$?; \
	  sed -n 's/^$(2:_bench=): //p' $(CHECK_DIR)/$(1)/simulation.log > $(CHECK_DIR)/$(1)/report.rst; \
	  cat $(CHECK_DIR)/$(1)/report.rst; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(2:_bench=): passed$$' $(CHECK_DIR)/$(1)/simulation.log; then \
	    echo "$(1): FAILED, log in $(CHECK_DIR)/$(1)/simulation.log"; exit 1; \
	  fi
endef

# Scan shift through every chain of the final netlist
# Cell models come from the Liberty files' functions. The clock gate has
# none there and has its own model, and physical cells get empty modules.
check-scan_shift_sim:
	@rm -rf $(CHECK_DIR)/scan_shift_sim
	@mkdir -p $(CHECK_DIR)/scan_shift_sim
	@test -r $(FINAL_NETLIST) || { echo "scan_shift_sim: no netlist at $(FINAL_NETLIST)"; exit 1; }
	@yosys -q -p "read_liberty -ignore_miss_func $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -ignore_miss_func $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  write_verilog -noattr $(CHECK_DIR)/scan_shift_sim/cells.v"
	@tclsh $(CHECK_SCRIPTS)/cell_stubs.tcl $(CHECK_DIR)/scan_shift_sim/stubs.v $(CHECK_DIR)/scan_shift_sim/cells.v \
	  $(CHECK_SCRIPTS)/sg13g2_slgcp_1.v $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	  $(PLATFORM_DIR)/lef/bondpad_70x70.lef
	@printf '%s\n' $(FINAL_NETLIST) $(CHECK_DIR)/scan_shift_sim/cells.v $(CHECK_DIR)/scan_shift_sim/stubs.v \
	  $(CHECK_SCRIPTS)/sg13g2_slgcp_1.v $(SIMULATION_MODELS) $(CHECK_SCRIPTS)/scan_shift_bench.sv \
	  > $(CHECK_DIR)/scan_shift_sim/files.f
	$(call simulation_report,scan_shift_sim,scan_shift_bench,+max_length=$(SCAN_MAX_LENGTH))

# Control outputs after reset, four-state RTL from power-up
check-reset_xprop:
	@rm -rf $(CHECK_DIR)/reset_xprop
	@mkdir -p $(CHECK_DIR)/reset_xprop
	@printf '%s\n' $(XPROP_RTL) $(SIMULATION_MODELS) $(KIT_CELL_MODELS) $(CHECK_SCRIPTS)/reset_xprop_bench.sv \
	  > $(CHECK_DIR)/reset_xprop/files.f
	$(call simulation_report,reset_xprop,reset_xprop_bench,+cycles=200)
