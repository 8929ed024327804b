# Cutworm-TX build
TOP := cutworm_tx
CONFIG := signoff/$(TOP).toml
THREADS ?= 4

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

include tools/tools.mk

# Sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# Slow corner libraries
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SLOW_LIBS := $(STDCELL_SLOW_LIB) $(IO_SLOW_LIB) \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: all rtl-lint bench design-check synth equiv equiv-synth place flow-check early \
  check-floorplan pad-rules ci signoff clean clean-place unit unit-periph

all: place

# RTL
LINT_DIR := build/lint

rtl-lint:
	mkdir -p $(LINT_DIR)
	$(RTL_LINT)

# Testbench on the RTL, and the design description
bench:
	sh tb/run.sh

design-check:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/bench

# Unit tests
include tests/unit/ifft/unit.mk
include tests/unit/front/unit.mk
include tests/unit/txout/unit.mk
include tb/gate.mk

unit-periph:
	SIMULATE="$(SIMULATOR)" SIMULATE_SEED="$(SIMULATOR_SEED)" sh tests/unit/periph/run.sh

unit: unit-ifft unit-front unit-txout unit-periph

# Synthesis
SYNTH_OUT ?= build/synth
SYNTH_SDC := constraints/flow.sdc
SYNTH_PARAMETERS ?=
SYNTH_NETLIST := $(SYNTH_OUT)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) design.json tools/synth.tcl
	rm -rf $(SYNTH_OUT)
	mkdir -p $(SYNTH_OUT)
	$(SYNTHESIZE)

# Layout flow through global placement
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base
FLOW_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
PLACED_DB := $(FLOW_RESULTS)/3_3_place_gp.odb
LAYOUT_DIR ?= build/layout
PLACED_DEF := $(LAYOUT_DIR)/placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v

# The flow takes the netlist as its synthesis result. Make is told that the
# result is old, or it would run its own synthesis for it, so every later
# stage is removed here when the netlist changes.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) \
  OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) SDC_FILE=$(CURDIR)/$(SYNTH_SDC) \
  -o $(FLOW_NETLIST) -o $(FLOW_RESULTS)/1_2_yosys.sdc

$(FLOW_NETLIST): $(SYNTH_NETLIST) $(SYNTH_SDC)
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(SYNTH_NETLIST) $@
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

$(PLACED_DB): $(FLOW_NETLIST) flow/config.mk
	$(FLOW) $@

place: $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)
	mkdir -p $(LAYOUT_DIR)
	LAYOUT_DB=$(PLACED_DB) LAYOUT_DEF=$(PLACED_DEF) LAYOUT_NETLIST=$(PLACED_NETLIST) \
	  $(LAYOUT_SESSION) signoff/checks/write_layout.tcl

clean-place:
	rm -rf $(FLOW_WORK) $(LAYOUT_DIR)

# Checks on the placed design
flow-check: $(PLACED_DEF)
	CHECK_DB=$(PLACED_DB) CHECK_SDC=$(SYNTH_SDC) CHECK_LIBS="$(SLOW_LIBS)" CHECK_MACRO_COUNT=12 \
	  $(LAYOUT_SESSION) signoff/checks/placed_design.tcl

check-floorplan: $(PLACED_DEF)
	CHECK_DB=$(PLACED_DB) \
	  MIN_ROUTING_LAYER=$$($(FLOW) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: //p') \
	  MAX_ROUTING_LAYER=$$($(FLOW) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	  $(LAYOUT_SESSION) signoff/checks/floorplan.tcl

# Equivalence with the RTL
equiv-synth: EQUIV_DIR := build/equiv/synth
equiv-synth: EQUIV_NET := $(SYNTH_NETLIST)
equiv-synth: EQUIV_HINTS := $(SYNTH_OUT)/stages
equiv-synth: $(SYNTH_NETLIST)
	$(EQUIVALENCE)

equiv: EQUIV_DIR := build/equiv/placed
equiv: EQUIV_NET := $(PLACED_NETLIST)
equiv: EQUIV_HINTS :=
equiv: $(PLACED_NETLIST)
	$(EQUIVALENCE)

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/ci/early

# The kit's decks on the placed design's pad ring, where the supply feeds
# meet the pads' own shapes
pad-rules: $(PLACED_DEF)
	$(MAKE) --no-print-directory check-pad_rules PAD_LAYOUT=$(PLACED_DEF) CHECK_DIR=build/ci/checks

# Continuous integration
# The bench with its mutants and the unit tests run beside the layout steps,
# which take most of the time.
CI_STEPS := rtl-lint synth place flow-check equiv early check-floorplan pad-rules
CI_SIDE_STEPS := design-check unit

ci:
	@mkdir -p build/ci
	@for step in $(CI_SIDE_STEPS); do \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then result=passed; else result=failed; fi; \
	    echo "ci step $$step $$result in $$(( $$(date +%s) - start )) s" > build/ci/$$step.result ) & \
	done; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); fi; \
	  echo "ci step $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	wait; \
	for step in $(CI_SIDE_STEPS); do \
	  tail -30 build/ci/$$step.log; \
	  if grep -q " passed in " build/ci/$$step.result 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	  cat build/ci/$$step.result 2>/dev/null || echo "ci step $$step did not report"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0


# Routed layout and full sign-off
-include flow/flow.mk
include signoff/checks/checks.mk
include flow/handoff.mk

# The sign-off command and then the project's own checks, which read its
# extraction and power; both run even when the first fails. SIGNOFF_FLAGS
# passes options such as --record to the command.
SIGNOFF_FLAGS ?=

signoff: layout
	@status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# The kit's whole DRC deck, extra rules included, on the final GDS
.PHONY: drc-extra
drc-extra: layout
	signoff run signoff/cutworm_tx_drc.toml --only drc -j $(THREADS) --out build/signoff/drc_extra

clean:
	rm -rf build/lint build/synth build/equiv build/ci build/eco $(FLOW_WORK) $(LAYOUT_DIR)
