# Layout from placement to the sign-off views

KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
DIE_AREA := $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)
CORE_AREA := $(shell sed -n 's/^export CORE_AREA = //p' flow/config.mk)
LAYOUT_SCRIPTS := $(filter-out flow/eco.tcl flow/picture.tcl,$(wildcard flow/*.tcl)) flow/config.mk
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco

FINAL_VIEWS := $(addprefix $(LAYOUT_DIR)/final.,def odb v sdc)
FINAL_GDS := $(LAYOUT_DIR)/final.gds

.PHONY: layout clean-layout

layout: $(FINAL_VIEWS) $(FINAL_GDS)

# Clock tree, repair, routing and fill cells
# The flow's own rules follow only its databases, so the stages from the
# tree on are removed when a script or setting has changed.
$(FLOW_RESULTS)/6_final.odb: $(PLACED_DB) $(LAYOUT_SCRIPTS)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/4_* $(FLOW_LOGS)/5_* $(FLOW_LOGS)/6_*
	$(FLOW) $(FLOW_LOGS)/6_report.log

# Repairs on the routed layout, in a variant of its own, and its GDS
$(ECO_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.odb flow/eco.tcl
	$(FLOW) FLOW_VARIANT=eco ECO_INPUT=$(FLOW_RESULTS)/6_final.odb RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=7_eco run

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=eco do-gds

# The DEF for sign-off and the other OpenROAD readers: nets whose wire, in
# the router's order, those readers would not join into one tree are written
# in another order of the same statements (flow/def_order.py).
ORDER_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

$(FINAL_VIEWS) &: $(ECO_RESULTS)/6_final.def flow/def_order.py
	mkdir -p $(LAYOUT_DIR)
	openroad -python -exit flow/def_order.py $(ECO_RESULTS)/6_final.def $(LAYOUT_DIR)/final.def $(ORDER_LEFS) \
	  > $(LAYOUT_DIR)/def_order.log 2>&1 || { grep '^def_order' $(LAYOUT_DIR)/def_order.log; rm -f $(LAYOUT_DIR)/final.def; exit 1; }
	grep '^def_order' $(LAYOUT_DIR)/def_order.log
	cp $(ECO_RESULTS)/6_final.odb $(LAYOUT_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.sdc $(LAYOUT_DIR)/final.sdc

# Seal ring and fill
#
# The kit's seal ring takes the 70 um outside the bond pads. Its script
# takes the width along y and the height along x, so the die's sizes are
# given swapped. The kit's filler fills only inside a seal ring, so the ring
# goes in first; it fills the metals. Its Activ and poly step does not end
# in hours on a die of this size, so flow/fill.py puts Activ and GatPoly
# tiles outside the cells instead; the decoupling cells of the routing
# stage carry the rest of those layers' density. The same script adds
# metal fill bars of the kit's 1.0 um fill width over the routed core,
# where the kit's filler, which keeps 1.5 to 2 um from every wire, leaves
# Metal2 to Metal5 under their window density. The fourth argument takes
# further options of that script.
define SEAL_AND_FILL
	mkdir -p $(2)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(word 4,$(DIE_AREA)) -rd height=$(word 3,$(DIE_AREA)) \
	  -rd input=$(1) -rd output=$(2)/sealed.gds > $(2)/sealring.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(2)/metal_fill.gds -rd no_activ \
	  $(2)/sealed.gds > $(2)/filler.log 2>&1
	klayout -b -r flow/fill.py -rd input=$(2)/metal_fill.gds -rd output=$(3) -rd seal=70 -rd core="$(CORE_AREA)" $(4) \
	  > $(2)/fill.log 2>&1 || { cat $(2)/fill.log; rm -f $(3); exit 1; }
	cat $(2)/fill.log
	rm $(2)/sealed.gds $(2)/metal_fill.gds
endef

$(FINAL_GDS): $(ECO_RESULTS)/6_final.gds flow/fill.py
	$(call SEAL_AND_FILL,$<,$(LAYOUT_DIR),$@,-rd threads=$(THREADS))

clean-layout:
	rm -rf $(ECO_RESULTS) $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_* $(FINAL_VIEWS) $(FINAL_GDS)

# Pictures of the final layout for the records: placement with the macros
# and the supply grid, drawn without a display
PICTURE_STEM ?= build/layout/final
SRAM_LEFS = $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

.PHONY: picture
picture: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  ADDITIONAL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(SRAM_LEFS)" \
	  PICTURE_DEF=$(LAYOUT_DIR)/final.def PICTURE_STEM=$(PICTURE_STEM) PICTURE_WIDTH=1000 \
	  openroad -exit -no_init -threads $(THREADS) flow/picture.tcl
