# tx_out, pad wrapper and chip pin tests, in the simulator and in Verilator
#   make -f tests/unit/txout/unit.mk unit-txout, with SIMULATE from tools/tools.mk

TXOUT_TESTS := tests/unit/txout
TXOUT_OUT := build/txout/unit
TXOUT_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD

# Run a command into a log, and pass only on its exit status and its pass line
#   $(1) log, $(2) pass line, $(3) command
define TXOUT_RUN
	$(3) > $(1) 2>&1 || { tail -30 $(1); exit 1; }
	@grep "^CHECK\|cycles checked" $(1) || true
	@grep -q "^$(2)$$" $(1) || { tail -30 $(1); exit 1; }
endef

.PHONY: unit-txout

unit-txout:
	$(if $(value SIMULATE),,$(error SIMULATE is not defined, see tools/tools.mk))
	rm -rf $(TXOUT_OUT)
	mkdir -p $(TXOUT_OUT)
	python3 $(TXOUT_TESTS)/gen_vectors.py $(TXOUT_OUT)/vectors

	$(call TXOUT_RUN,$(TXOUT_OUT)/tx_out.log,TX_OUT PASS,$(call SIMULATE,$(TXOUT_TESTS)/files.f,tb_tx_out,+vectors=$(TXOUT_OUT)/vectors))
	$(call TXOUT_RUN,$(TXOUT_OUT)/pads.log,PADS PASS,$(call SIMULATE,$(TXOUT_TESTS)/pads.f,tb_pads,))
	$(call TXOUT_RUN,$(TXOUT_OUT)/chip_pins.log,CHIP PINS PASS,$(call SIMULATE,$(TXOUT_TESTS)/chip.f,tb_chip_pins,))

	$(TXOUT_VERILATOR) --top-module tb_tx_out -Mdir $(TXOUT_OUT)/verilator_tx_out -o tb -f $(TXOUT_TESTS)/files.f > $(TXOUT_OUT)/verilator_tx_out.log 2>&1 \
	  || { tail -30 $(TXOUT_OUT)/verilator_tx_out.log; exit 1; }
	$(call TXOUT_RUN,$(TXOUT_OUT)/tx_out_verilator.log,TX_OUT PASS,$(TXOUT_OUT)/verilator_tx_out/tb +vectors=$(TXOUT_OUT)/vectors)
	$(TXOUT_VERILATOR) --top-module tb_pads -Mdir $(TXOUT_OUT)/verilator_pads -o tb -f $(TXOUT_TESTS)/pads.f > $(TXOUT_OUT)/verilator_pads.log 2>&1 \
	  || { tail -30 $(TXOUT_OUT)/verilator_pads.log; exit 1; }
	$(call TXOUT_RUN,$(TXOUT_OUT)/pads_verilator.log,PADS PASS,$(TXOUT_OUT)/verilator_pads/tb)
	$(TXOUT_VERILATOR) --top-module tb_chip_pins -Mdir $(TXOUT_OUT)/verilator_chip -o tb -f $(TXOUT_TESTS)/chip.f > $(TXOUT_OUT)/verilator_chip.log 2>&1 \
	  || { tail -30 $(TXOUT_OUT)/verilator_chip.log; exit 1; }
	$(call TXOUT_RUN,$(TXOUT_OUT)/chip_pins_verilator.log,CHIP PINS PASS,$(TXOUT_OUT)/verilator_chip/tb)
	@echo "unit-txout passed"
