ifndef SIM4
-include tools/tools.mk
endif

PYTHON ?= python3
NETLIST_SIM ?= $(or $(NETLIST),build/flow/synth-c1/sru.v)
NETLIST_BUILD := build/netlist
NETLIST_TIMEOUT ?= 600
NETLIST_SETTINGS ?= flow/$(or $(BLOCK),sru)/settings.tcl

# the flow's own netlist is synthesized first
NETLIST_SIM_DEPENDS := $(if $(and $(NETLIST),$(filter $(NETLIST),$(NETLIST_SIM))),$(STAMPS)/synth-c$(CORRECTORS))

NETLIST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_CELLS := $(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(NETLIST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
NETLIST_SRAM_CORE := $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETLIST_SRAM_DATA := $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
NETLIST_SRAM_TABLE := $(NETLIST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
NETLIST_MODELS := $(NETLIST_CELLS) $(NETLIST_SRAM_CORE) tb/models/sram_macros.sv
# shifting loads the collar registers that drive every macro's BIST pins with the test pattern, so
# read and write enables can meet there; the scan runs keep the kit's models, which judge no pin use
NETLIST_SCAN_MODELS := $(NETLIST_CELLS) $(NETLIST_SRAM_CORE) $(NETLIST_SRAM_DATA) $(NETLIST_SRAM_TABLE)
NETLIST_STUCK_MODELS := $(NETLIST_CELLS) $(NETLIST_SRAM_CORE) tests/netlist/stuck_sram_512x64.sv $(NETLIST_SRAM_TABLE)
NETLIST_LOG_STUCK_MODELS := $(NETLIST_CELLS) $(NETLIST_SRAM_CORE) $(NETLIST_SRAM_DATA) tests/netlist/stuck_sram_256x32.sv
NETLIST_BENCH := tests/netlist/bist_monitor.sv tests/netlist/netlist_tb.sv

# macro 14 is data macro 5 of bank 1; bit 37 of address 167 reads 1
NETLIST_STUCK := +stuck_macro=u_bank1.u_strip5. +stuck_index=14 +stuck_address=167 +stuck_bit=37 +stuck_value=1

# macro 21 is the fault log of bank 1; bit 21 of address 203 (rows 406 and 407) reads 0.
# The scrubber visits a row every 256 cycles and restarts after each BIST run, so it never reads that word here.
NETLIST_LOG_STUCK := +log_stuck_macro=u_log1. +log_stuck_index=21 +log_stuck_address=203 +log_stuck_bit=21 +log_stuck_value=0

# four-state run of the bench: run name, models, plusargs
define netlist_run
@mkdir -p $(NETLIST_BUILD)
@test -n "$(SIM4)" || { echo "SIM4 is not set; tools/tools.mk names the four-state simulator"; exit 1; }
@test -f "$(NETLIST_SIM)" || { echo "no netlist at $(NETLIST_SIM)"; exit 1; }
printf '%s\n' -DFUNCTIONAL $(2) $(NETLIST_SIM) $(NETLIST_BENCH) > $(NETLIST_BUILD)/$(1).f
timeout $(NETLIST_TIMEOUT) $(call SIM4_NETLIST,netlist_tb,$(NETLIST_BUILD)/$(1).f) $(3) \
	> $(NETLIST_BUILD)/$(1).log 2>&1 || { tail -30 $(NETLIST_BUILD)/$(1).log; echo "$(1): the simulation ended with errors or timed out"; exit 1; }
@grep -E '^(\[|stuck)' $(NETLIST_BUILD)/$(1).log || true
@grep '^NETLIST PASS' $(NETLIST_BUILD)/$(1).log || { tail -30 $(NETLIST_BUILD)/$(1).log; echo "$(1): no pass line"; exit 1; }
endef

.PHONY: netlist-x netlist-bist netlist-bist-clean netlist-bist-data netlist-bist-log netlist-tap netlist-chains \
	netlist-scan netlist-scan-exit netlist-chains-selftest netlist-checks

netlist-x: $(NETLIST_SIM_DEPENDS)
	$(call netlist_run,x,$(NETLIST_MODELS),+test=x)

netlist-bist: netlist-bist-clean netlist-bist-data netlist-bist-log

netlist-bist-clean: $(NETLIST_SIM_DEPENDS)
	$(call netlist_run,bist_clean,$(NETLIST_MODELS),+test=bist)

netlist-bist-data: $(NETLIST_SIM_DEPENDS)
	$(call netlist_run,bist_data,$(NETLIST_STUCK_MODELS),+test=bist $(NETLIST_STUCK))

netlist-bist-log: $(NETLIST_SIM_DEPENDS)
	$(call netlist_run,bist_log,$(NETLIST_LOG_STUCK_MODELS),+test=bist $(NETLIST_LOG_STUCK))

netlist-tap: $(NETLIST_SIM_DEPENDS)
	$(call netlist_run,tap,$(NETLIST_MODELS),+test=tap)

netlist-chains: $(NETLIST_SIM_DEPENDS)
	@mkdir -p $(NETLIST_BUILD)
	@test -f "$(NETLIST_SIM)" || { echo "no netlist at $(NETLIST_SIM)"; exit 1; }
	rm -f $(NETLIST_BUILD)/chain_lengths.txt $(NETLIST_BUILD)/chain_order.txt
	$(PYTHON) tests/netlist/scan_chains.py $(NETLIST_SIM) --settings $(NETLIST_SETTINGS) \
	  --lengths $(NETLIST_BUILD)/chain_lengths.txt --order $(NETLIST_BUILD)/chain_order.txt

netlist-scan: netlist-chains
	$(call netlist_run,scan,$(NETLIST_SCAN_MODELS),+test=scan +cycle_limit=200000 $$(cat $(NETLIST_BUILD)/chain_lengths.txt))

# loads that leave zeros, or a working block's state, in the test exit logic, with clk_core stopped at the exit
netlist-scan-exit: netlist-chains
	$(call netlist_run,scan_exit,$(NETLIST_SCAN_MODELS),+test=scan_exit +chain_order=$(NETLIST_BUILD)/chain_order.txt \
	  $$(cat $(NETLIST_BUILD)/chain_lengths.txt))

# the tracer must pass the stitched case and report each fault planted in the bad one
NETLIST_CHAIN_FAULTS := "inverts its data" "without a lockup latch" "take scan enable from 1'b0" "TAP register" "is on no chain" "chain lengths 3 to 4"

netlist-chains-selftest:
	@mkdir -p $(NETLIST_BUILD)
	$(PYTHON) tests/netlist/scan_chains.py --chains 2 tests/cases/scan_chains_good.v
	! $(PYTHON) tests/netlist/scan_chains.py --chains 2 tests/cases/scan_chains_bad.v > $(NETLIST_BUILD)/chains_bad.txt
	for fault in $(NETLIST_CHAIN_FAULTS); do \
	  grep -q "^FAIL .*$$fault" $(NETLIST_BUILD)/chains_bad.txt || { echo "not reported: $$fault"; exit 1; }; \
	done
	@echo "every planted fault is reported"

netlist-checks: netlist-x netlist-tap netlist-bist netlist-scan netlist-scan-exit

# checks of the final netlist and layout
include tests/netlist/final.mk
