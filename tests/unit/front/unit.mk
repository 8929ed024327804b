# Unit tests of the unpacker, feed, precoder and rotator, in the simulator and in Verilator
#   make -f tests/unit/front/unit.mk unit-front, with SIMULATE from tools/tools.mk

FRONT_TESTS := tests/unit/front
FRONT_OUT := build/front/unit
FRONT_CASES := chain loadings one_word bursts drop short_long mac_reset mac_one_word full
FRONT_MAC_CASES := mac_one_word
FRONT_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

# The MAC interface itself feeds the unpacker in some cases
front_plusargs = +case=$(FRONT_OUT)/cases/$(1) $(if $(filter $(1),$(FRONT_MAC_CASES)),+mac)

# Run one case into a log, and pass only on its exit status and its pass line
#   $(1) log, $(2) command
define FRONT_RUN
	$(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
	@grep "symbols,\|^OFFSET\|^LATENCY" $(1) | sort | uniq -c
	@grep -q "^FRONT PASS$$" $(1) || { tail -30 $(1); exit 1; }

endef

.PHONY: unit-front

unit-front:
	$(if $(value SIMULATE),,$(error SIMULATE is not defined, see tools/tools.mk))
	rm -rf $(FRONT_OUT)
	mkdir -p $(FRONT_OUT)
	python3 $(FRONT_TESTS)/gen_front.py $(FRONT_OUT)/cases

	$(foreach case,$(FRONT_CASES),$(call FRONT_RUN,$(FRONT_OUT)/$(case).log,$(call SIMULATE,$(FRONT_TESTS)/files.f,tb_front,$(call front_plusargs,$(case)))))

	$(FRONT_VERILATOR) --top-module tb_front -Mdir $(FRONT_OUT)/verilator -o tb -f $(FRONT_TESTS)/files.f > $(FRONT_OUT)/verilator.log 2>&1 \
	  || { tail -30 $(FRONT_OUT)/verilator.log; exit 1; }
	$(foreach case,$(FRONT_CASES),$(call FRONT_RUN,$(FRONT_OUT)/$(case)_verilator.log,$(FRONT_OUT)/verilator/tb $(call front_plusargs,$(case))))
	@echo "unit-front passed"
