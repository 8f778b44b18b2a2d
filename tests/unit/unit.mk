UNIT_ECC_BUILD ?= build/unit_ecc
UNIT_ECC_SEED ?= 1
UNIT_ECC_TIMEOUT ?= 1200

UNIT_ECC_RTL := \
  rtl/sru_ecc_pkg.sv \
  rtl/sru_encoder.sv \
  rtl/sru_encoder_slice.sv \
  rtl/sru_partial_syndrome.sv \
  rtl/sru_syndrome.sv \
  rtl/sru_corrector.sv \
  rtl/sru_pattern_apply.sv

UNIT_ECC_VERILATOR := verilator --binary --timing -j 2 -Wall --timescale 1ns/1ps

# a unit built alone leaves the corrector's package constants unused
UNIT_ECC_ALONE := -Wno-UNUSEDPARAM

.PHONY: unit-ecc unit-ecc-lint

unit-ecc: unit-ecc-lint $(UNIT_ECC_BUILD)/ecc/Vecc_tb $(UNIT_ECC_BUILD)/secded/Vsecded_tb
	timeout $(UNIT_ECC_TIMEOUT) $(UNIT_ECC_BUILD)/ecc/Vecc_tb +seed=$(UNIT_ECC_SEED) +cases=tests/cases/ecc_reference_vectors.txt
	timeout $(UNIT_ECC_TIMEOUT) $(UNIT_ECC_BUILD)/secded/Vsecded_tb

unit-ecc-lint:
	verilator --lint-only -Wall rtl/sru_ecc_pkg.sv rtl/sru_corrector.sv --top-module sru_corrector
	for unit in sru_encoder sru_encoder_slice sru_partial_syndrome sru_syndrome sru_pattern_apply; do \
	  verilator --lint-only -Wall $(UNIT_ECC_ALONE) $(UNIT_ECC_RTL) --top-module $$unit || exit 1; \
	done

$(UNIT_ECC_BUILD)/ecc/Vecc_tb: $(UNIT_ECC_RTL) tests/unit/ecc_tb.sv
	mkdir -p $(UNIT_ECC_BUILD)
	$(UNIT_ECC_VERILATOR) --Mdir $(UNIT_ECC_BUILD)/ecc --top-module ecc_tb $(UNIT_ECC_RTL) tests/unit/ecc_tb.sv

$(UNIT_ECC_BUILD)/secded/Vsecded_tb: rtl/sru_ecc_pkg.sv tests/unit/secded_tb.sv
	mkdir -p $(UNIT_ECC_BUILD)
	$(UNIT_ECC_VERILATOR) $(UNIT_ECC_ALONE) --Mdir $(UNIT_ECC_BUILD)/secded --top-module secded_tb rtl/sru_ecc_pkg.sv tests/unit/secded_tb.sv
