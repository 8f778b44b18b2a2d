UNIT_TEST_UNITS_BUILD := build/unit_test_units
UNIT_TEST_UNITS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_TEST_UNITS_CELLS := $(UNIT_TEST_UNITS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_TEST_UNITS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_TEST_UNITS_SRAMS := $(UNIT_TEST_UNITS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(UNIT_TEST_UNITS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(UNIT_TEST_UNITS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
UNIT_TEST_UNITS_MODULES := sru_clocks sru_regs sru_counters sru_bist sru_bist_collar sru_tap
UNIT_TEST_UNITS_COMMON := rtl/sru_sync.sv rtl/sru_reset_sync.sv rtl/sru_clock_gate.sv
UNIT_TEST_UNITS_VERILATOR := verilator --timescale 1ns/1ps -j 2
UNIT_TEST_UNITS_WAIVER := $(UNIT_TEST_UNITS_BUILD)/kit.vlt
UNIT_TEST_UNITS_TIMEOUT := 600

.PHONY: unit-test-units unit-test-units-lint unit-test-units-tap unit-test-units-regs unit-test-units-bist

unit-test-units: unit-test-units-lint unit-test-units-tap unit-test-units-regs unit-test-units-bist

# the kit's cell and memory models are read as they are, so their own warnings are waived
$(UNIT_TEST_UNITS_WAIVER):
	mkdir -p $(UNIT_TEST_UNITS_BUILD)
	printf '`verilator_config\nlint_off -file "$(UNIT_TEST_UNITS_KIT)/*"\nlint_off -rule SPECIFYIGN -file "$(UNIT_TEST_UNITS_KIT)/*"\n' > $@

unit-test-units-lint: $(UNIT_TEST_UNITS_WAIVER)
	for module in $(UNIT_TEST_UNITS_MODULES); do \
	  $(UNIT_TEST_UNITS_VERILATOR) --lint-only -Wall --top-module $$module $(UNIT_TEST_UNITS_WAIVER) \
	    rtl/$$module.sv $(UNIT_TEST_UNITS_COMMON) $(UNIT_TEST_UNITS_CELLS) || exit 1; \
	done
	$(UNIT_TEST_UNITS_VERILATOR) --lint-only -Wall --top-module sru_bist_collar -GADDR_WIDTH=8 -GDATA_WIDTH=32 rtl/sru_bist_collar.sv

unit-test-units-tap: $(UNIT_TEST_UNITS_WAIVER)
	$(UNIT_TEST_UNITS_VERILATOR) --binary --timing --assert --Mdir $(UNIT_TEST_UNITS_BUILD)/tap --top-module tap_tb -o tap_tb \
	  tests/unit/tap_tb.sv rtl/sru_tap.sv rtl/sru_sync.sv > $(UNIT_TEST_UNITS_BUILD)/tap_build.log
	timeout $(UNIT_TEST_UNITS_TIMEOUT) $(UNIT_TEST_UNITS_BUILD)/tap/tap_tb > $(UNIT_TEST_UNITS_BUILD)/tap.log 2>&1; status=$$?; \
	  grep -E "ERROR|PASS|cycles" $(UNIT_TEST_UNITS_BUILD)/tap.log | tail -n 20; test $$status -eq 0 && grep -q "tap_tb: PASS" $(UNIT_TEST_UNITS_BUILD)/tap.log

unit-test-units-regs: $(UNIT_TEST_UNITS_WAIVER)
	$(UNIT_TEST_UNITS_VERILATOR) --binary --timing --assert --Mdir $(UNIT_TEST_UNITS_BUILD)/regs --top-module regs_tb -o regs_tb \
	  $(UNIT_TEST_UNITS_WAIVER) tests/unit/regs_tb.sv rtl/sru_clocks.sv rtl/sru_regs.sv rtl/sru_counters.sv \
	  $(UNIT_TEST_UNITS_COMMON) $(UNIT_TEST_UNITS_CELLS) > $(UNIT_TEST_UNITS_BUILD)/regs_build.log
	timeout $(UNIT_TEST_UNITS_TIMEOUT) $(UNIT_TEST_UNITS_BUILD)/regs/regs_tb > $(UNIT_TEST_UNITS_BUILD)/regs.log 2>&1; status=$$?; \
	  grep -E "ERROR|PASS|cycles" $(UNIT_TEST_UNITS_BUILD)/regs.log | tail -n 20; test $$status -eq 0 && grep -q "regs_tb: PASS" $(UNIT_TEST_UNITS_BUILD)/regs.log

unit-test-units-bist: $(UNIT_TEST_UNITS_WAIVER)
	$(UNIT_TEST_UNITS_VERILATOR) --binary --timing --assert -DFUNCTIONAL --Mdir $(UNIT_TEST_UNITS_BUILD)/bist --top-module bist_tb -o bist_tb \
	  $(UNIT_TEST_UNITS_WAIVER) tests/unit/bist_tb.sv rtl/sru_bist.sv rtl/sru_bist_collar.sv rtl/sru_tap.sv rtl/sru_sram_512x64.sv rtl/sru_sram_256x32.sv \
	  rtl/sru_sync.sv $(UNIT_TEST_UNITS_SRAMS) > $(UNIT_TEST_UNITS_BUILD)/bist_build.log
	timeout $(UNIT_TEST_UNITS_TIMEOUT) $(UNIT_TEST_UNITS_BUILD)/bist/bist_tb > $(UNIT_TEST_UNITS_BUILD)/bist.log 2>&1; status=$$?; \
	  grep -E "ERROR|PASS|cycles" $(UNIT_TEST_UNITS_BUILD)/bist.log | tail -n 20; test $$status -eq 0 && grep -q "bist_tb: PASS" $(UNIT_TEST_UNITS_BUILD)/bist.log
