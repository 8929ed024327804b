# Release 1.3: mac_buf_free for six words in flight, as an ECO on the
# routed database of release 1.2

ECO_PATCH := eco/mac_buf_free.patch
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-source eco-synth eco-bench

# Patched copy of the RTL, the bench and the cases
# The copy's design description names the copy's files, so that sign-off
# and the bench read the patched sources.
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*) design.json
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb design.json $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	sed -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|' -e 's|"tb/|"$(ECO_SOURCE)/tb/|' -e 's|"tests/cases"|"$(ECO_SOURCE)/tests/cases"|' \
	  $(ECO_SOURCE)/design.json > $@

# Sums of the patched RTL, renewed only when they change, so that a change
# of the patch's bench part leaves synthesis and the layout as they are
ECO_RTL_SUMS := $(ECO_BUILD)/rtl.md5
define replace_if_changed
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

$(ECO_RTL_SUMS): $(ECO_DESIGN)
	md5sum $(ECO_RTL_FILES) > $@.new
	@$(call replace_if_changed,$@)

# Synthesis of the patched copy with the design's own script
ECO_SYNTH_OUT := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_OUT)/$(TOP).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): SYNTH_OUT := $(ECO_SYNTH_OUT)
$(ECO_SYNTH_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(ECO_RTL_SUMS) $(SYNTH_SDC) design.json tools/synth.tcl
	rm -rf $(ECO_SYNTH_OUT)
	mkdir -p $(ECO_SYNTH_OUT)
	$(SYNTHESIZE)

# Cones that differ from release 1.2's synthesis, against its layout
ECO_CONES := $(ECO_BUILD)/cones.tcl
CONE_LIBS := $(SLOW_LIBS)

$(ECO_CONES): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v eco/cones.py
	python3 eco/cones.py --base $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(LAYOUT_DIR)/final.v \
	  $(addprefix --lib ,$(CONE_LIBS)) --out $(ECO_BUILD)/cones.json --tcl $@.new
	@$(call replace_if_changed,$@)

# The change on release 1.2's final database, in a flow variant of its own
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_CHANGE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/release13
ECO_FINAL_VIEWS := $(addprefix $(ECO_LAYOUT_DIR)/final.,def odb v sdc)
ECO_FINAL_GDS := $(ECO_LAYOUT_DIR)/final.gds

.PHONY: eco-layout

eco-layout: $(ECO_FINAL_VIEWS) $(ECO_FINAL_GDS)

$(ECO_CHANGE_RESULTS)/6_final.def: $(ECO_CONES) $(LAYOUT_DIR)/final.odb eco/layout.tcl flow/feed_pieces.tcl
	$(FLOW) FLOW_VARIANT=release13 ECO_INPUT=$(CURDIR)/$(LAYOUT_DIR)/final.odb ECO_CONES=$(CURDIR)/$(ECO_CONES) \
	  RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=8_change run

$(ECO_CHANGE_RESULTS)/6_final.gds: $(ECO_CHANGE_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=release13 do-gds

$(ECO_FINAL_VIEWS) &: $(ECO_CHANGE_RESULTS)/6_final.def
	mkdir -p $(ECO_LAYOUT_DIR)
	$(foreach view,def odb v sdc,cp $(ECO_CHANGE_RESULTS)/6_final.$(view) $(ECO_LAYOUT_DIR)/final.$(view);)

# The metal fill takes bars of the kit's minimum fill width (flow/fill.py)
$(ECO_FINAL_GDS): $(ECO_CHANGE_RESULTS)/6_final.gds flow/fill.py
	$(call SEAL_AND_FILL,$<,$(ECO_LAYOUT_DIR),$@,-rd bars=wide -rd threads=$(THREADS))

# Sign-off of the ECO layout
# The own checks read the ECO's layout, the extraction and power of its
# sign-off run, and the patched RTL.
ECO_CONFIG := signoff/cutworm_tx_eco.toml
ECO_SIGNOFF_DIR := build/signoff/cutworm_tx_eco
ECO_CHECK_VARIABLES = CHECK_DIR=$(ECO_BUILD)/checks FINAL_DEF=$(ECO_LAYOUT_DIR)/final.def \
  FINAL_NETLIST=$(ECO_LAYOUT_DIR)/final.v TM2_LAYOUT=$(ECO_FINAL_GDS) \
  PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics/CORNER.spef SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/report.json \
  XPROP_RTL="$(ECO_RTL_FILES)"

.PHONY: eco-design-check drc-extra eco-checks

# The own checks of the ECO layout alone, as make signoff runs them after
# the command, on the extraction and power of its last sign-off run
eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARIABLES)

# The patched copy's bench, for continuous integration
eco-design-check: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out build/ci/eco_bench

# The kit's whole DRC deck, extra rules included, on the ECO's GDS
drc-extra: $(ECO_FINAL_VIEWS) $(ECO_FINAL_GDS)
	signoff run signoff/cutworm_tx_eco_drc.toml --only drc -j $(THREADS) --out build/signoff/drc_extra

# Hand-off views of the ECO layout, with sign-off's extraction
.PHONY: eco-handoff
eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_BUILD)/handoff HANDOFF_GDS=$(ECO_FINAL_GDS) \
	  FINAL_DEF=$(ECO_LAYOUT_DIR)/final.def PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics/CORNER.spef

# Pictures of the ECO layout, as make picture draws release 1.2's
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAM_LEFS)" \
	  PICTURE_DEF=$(ECO_LAYOUT_DIR)/final.def PICTURE_STEM=$(ECO_LAYOUT_DIR)/final PICTURE_WIDTH=1000 \
	  openroad -exit -no_init -threads $(THREADS) flow/picture.tcl
