# IFFT unit test at every radix, in the simulator and in Verilator
#   make -f tests/unit/ifft/unit.mk unit-ifft, with SIMULATE from tools/tools.mk

IFFT_TESTS := tests/unit/ifft
IFFT_OUT := build/ifft/unit
IFFT_RADICES := 2 3 4 5
IFFT_MODEL ?= model
IFFT_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

# Run a command into a log, and pass only on its exit status and its pass line
#   $(1) log, $(2) command
define IFFT_RUN
	$(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
	grep "^LATENCY\|^IFFT TB" $(1)
	grep -q "^IFFT TB PASS" $(1) || { tail -30 $(1); exit 1; }
endef

.PHONY: unit-ifft

unit-ifft: $(addprefix unit-ifft-,$(IFFT_RADICES))
	@echo "unit-ifft passed"

unit-ifft-%:
	$(if $(value SIMULATE),,$(error SIMULATE is not defined, see tools/tools.mk))
	rm -rf $(IFFT_OUT)/k$*
	mkdir -p $(IFFT_OUT)/k$*
	python3 $(IFFT_TESTS)/gen_cases.py --radix-log2 $* --seed $* --model $(IFFT_MODEL) --out $(IFFT_OUT)/k$*/cases
	printf '+define+IFFT_RADIX_LOG2=$*\n-f $(IFFT_TESTS)/files.f\n' > $(IFFT_OUT)/k$*/files.f

	# Four-state simulation
	$(call IFFT_RUN,$(IFFT_OUT)/k$*/simulator.log,$(call SIMULATE,$(IFFT_OUT)/k$*/files.f,ifft_tb,+cases=$(IFFT_OUT)/k$*/cases))

	# Verilator
	$(IFFT_VERILATOR) --top-module ifft_tb -Mdir $(IFFT_OUT)/k$*/verilator -o tb -f $(IFFT_OUT)/k$*/files.f \
	  > $(IFFT_OUT)/k$*/verilator_build.log 2>&1 || { tail -30 $(IFFT_OUT)/k$*/verilator_build.log; exit 1; }
	$(call IFFT_RUN,$(IFFT_OUT)/k$*/verilator.log,$(IFFT_OUT)/k$*/verilator/tb +cases=$(IFFT_OUT)/k$*/cases)
