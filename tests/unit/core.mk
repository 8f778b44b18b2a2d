UNIT_CORE_BUILD ?= build/unit_core
UNIT_CORE_SEED ?= 1
UNIT_CORE_TIMEOUT ?= 1800
UNIT_CORE_CORRECTORS ?= 1
UNIT_CORE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_CORE_MODELS := $(UNIT_CORE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(UNIT_CORE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(UNIT_CORE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(UNIT_CORE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(UNIT_CORE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
UNIT_CORE_RTL := rtl/sru_ecc_pkg.sv $(filter-out rtl/sru_ecc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNIT_CORE_WAIVER := $(UNIT_CORE_BUILD)/kit.vlt
UNIT_CORE_BINARY := $(UNIT_CORE_BUILD)/c$(UNIT_CORE_CORRECTORS)/core_smoke_tb

.PHONY: unit-core unit-core-lint

unit-core: unit-core-lint $(UNIT_CORE_BINARY)
	timeout $(UNIT_CORE_TIMEOUT) $(UNIT_CORE_BINARY) +verilator+seed+$(UNIT_CORE_SEED) > $(UNIT_CORE_BUILD)/core_smoke_c$(UNIT_CORE_CORRECTORS).log 2>&1; status=$$?; \
	  grep "^core_smoke_tb" $(UNIT_CORE_BUILD)/core_smoke_c$(UNIT_CORE_CORRECTORS).log | tail -n 20; \
	  test $$status -eq 0 && grep -q "core_smoke_tb: PASS" $(UNIT_CORE_BUILD)/core_smoke_c$(UNIT_CORE_CORRECTORS).log

# the kit's cell and memory models are read as they are, so their own warnings are waived
$(UNIT_CORE_WAIVER):
	mkdir -p $(UNIT_CORE_BUILD)
	printf '`verilator_config\nlint_off -file "$(UNIT_CORE_KIT)/*"\nlint_off -rule SPECIFYIGN -file "$(UNIT_CORE_KIT)/*"\n' > $@

unit-core-lint: $(UNIT_CORE_WAIVER)
	verilator --lint-only -Wall -DFUNCTIONAL --top-module sru -GCORRECTORS=$(UNIT_CORE_CORRECTORS) $(UNIT_CORE_WAIVER) $(UNIT_CORE_MODELS) $(UNIT_CORE_RTL)

$(UNIT_CORE_BINARY): $(UNIT_CORE_WAIVER) $(UNIT_CORE_RTL) tests/unit/core_smoke_tb.sv
	verilator --binary --timing --assert -j 4 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal \
	  --Mdir $(dir $@) --top-module core_smoke_tb -GCORRECTORS=$(UNIT_CORE_CORRECTORS) -o core_smoke_tb \
	  $(UNIT_CORE_WAIVER) $(UNIT_CORE_MODELS) $(UNIT_CORE_RTL) tests/unit/core_smoke_tb.sv > $(UNIT_CORE_BUILD)/build_c$(UNIT_CORE_CORRECTORS).log 2>&1 \
	  || { tail -n 30 $(UNIT_CORE_BUILD)/build_c$(UNIT_CORE_CORRECTORS).log; exit 1; }
