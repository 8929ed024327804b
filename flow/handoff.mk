# Hand-off views, clock report and pad list of the final layout

HANDOFF_DIR := build/handoff
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_CORNERS := $(CHECK_CORNERS)
HANDOFF_MODES := $(CHECK_MODES)
HANDOFF_ENV = CHECK_SCRIPTS=$(CHECK_SCRIPTS) CHECK_MACROS="$(MACROS)" CHECK_DEF=$(FINAL_DEF) TOP=$(TOP) \
  HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_DIR)/logs

# RUN names the run whose layout a committed page shows
RUN ?=
HANDOFF_GDS ?= $(FINAL_GDS)

.PHONY: handoff handoff-check clock-report clock-report-doc pad-list pad-list-doc

define pad_list
	mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_ENV) $(CHECK_SESSION) $(HANDOFF_SCRIPTS)/pad_list.tcl > $(HANDOFF_DIR)/logs/pad_list.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/pad_list.log; exit 1; }
endef

# Views
#
# The SPEF of a corner comes from sign-off's extraction when there is one,
# and from OpenROAD's otherwise; sources.txt says which. The timing models
# are of the functional mode. Its constraints are read without driving
# cells, which would name one corner's library in the other corners'
# sessions.
HANDOFF_VIEWS := gds/$(TOP).gds lef/$(TOP).lef verilog/$(TOP).v verilog/$(TOP).supplies.v \
  $(foreach corner,$(HANDOFF_CORNERS),lib/$(TOP)_$(corner).lib spef/$(TOP).$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),sdc/$(mode).sdc) pad_list.rst

handoff: $(FINAL_DEF) $(HANDOFF_GDS)
	rm -rf $(addprefix $(HANDOFF_DIR)/,gds lef verilog lib spef sdc logs pad_list.rst sources.txt)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds spef sdc logs)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gds/$(TOP).gds
	cp $(foreach mode,$(HANDOFF_MODES),$(CHECK_CONSTRAINTS)/$(mode).sdc) $(HANDOFF_DIR)/sdc/
	@extract=""; \
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$$(echo "$(PARASITICS)" | sed "s/CORNER/$$corner/"); \
	  if [ -s "$$spef" ]; then \
	    cp $$spef $(HANDOFF_DIR)/spef/$(TOP).$$corner.spef; \
	    echo "$$corner from sign-off's extraction, $$spef" >> $(HANDOFF_DIR)/sources.txt; \
	  else \
	    extract="$$extract $$corner"; \
	    echo "$$corner from OpenROAD's extraction with the kit's rule file" >> $(HANDOFF_DIR)/sources.txt; \
	  fi; \
	done; \
	echo "abstract, netlists and extraction at:$$extract"; \
	$(HANDOFF_ENV) HANDOFF_EXTRACT="$$extract" $(CHECK_SESSION) $(HANDOFF_SCRIPTS)/views.tcl \
	  > $(HANDOFF_DIR)/logs/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/views.log; exit 1; }
	sed '/^\s*set_driving_cell/d' $(CHECK_CONSTRAINTS)/func.sdc > $(HANDOFF_DIR)/logs/model.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "timing model at $$corner"; \
	  $(HANDOFF_ENV) CHECK_CORNER=$$corner CHECK_SDC=$(HANDOFF_DIR)/logs/model.sdc \
	    CHECK_PARASITICS=$(HANDOFF_DIR)/spef/$(TOP).CORNER.spef \
	    $(CHECK_SESSION) $(HANDOFF_SCRIPTS)/liberty.tcl > $(HANDOFF_DIR)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/liberty_$$corner.log; exit 1; }; \
	done
	$(pad_list)
	@$(MAKE) --no-print-directory handoff-check

# Every view there, not empty and of its kind
handoff-check:
	python3 $(HANDOFF_SCRIPTS)/check_views.py $(HANDOFF_DIR) $(TOP) $(HANDOFF_VIEWS)

# Clock report
# The own check's script at every corner in every mode, each in a session
# of its own. A mode and corner where a limit is missed still writes its
# part, and the report then fails.
CLOCK_REPORT_DIR := $(HANDOFF_DIR)/clock_report
CLOCK_REPORT_PARTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(CLOCK_REPORT_DIR)/$(mode).$(corner).rst))

clock-report: $(FINAL_DEF)
	@rm -rf $(CLOCK_REPORT_DIR)
	@mkdir -p $(CLOCK_REPORT_DIR)
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "clock report at $$corner in $$mode"; \
	    $(CHECK_ENV) CHECK_DIR=$(CLOCK_REPORT_DIR) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	      CHECK_SDC=$(CHECK_CONSTRAINTS)/$$mode.sdc \
	      $(CHECK_SESSION) $(CHECK_SCRIPTS)/clock_report.tcl > $(CLOCK_REPORT_DIR)/$$mode.$$corner.log 2>&1; \
	  done; \
	done; true
	@tclsh $(CHECK_SCRIPTS)/collect.tcl $(CLOCK_REPORT_DIR)/report.rst "Clock report" $(CLOCK_REPORT_PARTS) > /dev/null; \
	  status=$$?; tail -1 $(CLOCK_REPORT_DIR)/report.rst; echo "report in $(CLOCK_REPORT_DIR)/report.rst"; exit $$status

# Pad list
pad-list: $(FINAL_DEF)
	$(pad_list)
	@tail -1 $(HANDOFF_DIR)/pad_list.rst

# Committed copies in doc/
# A page is made only from a report whose every part passed, and it names
# its generator, run and commit.
clock-report-doc:
	@$(MAKE) --no-print-directory clock-report
	python3 $(HANDOFF_SCRIPTS)/generated_page.py $(CLOCK_REPORT_DIR)/report.rst doc/clock_report.rst \
	  --generator "make clock-report-doc" --run "$(RUN)" --parasitics "$(PARASITICS)" \
	  --intro $(HANDOFF_SCRIPTS)/clock_report_intro.rst

pad-list-doc: pad-list
	python3 $(HANDOFF_SCRIPTS)/generated_page.py $(HANDOFF_DIR)/pad_list.rst doc/pad_list.rst \
	  --generator "make pad-list-doc" --run "$(RUN)"
