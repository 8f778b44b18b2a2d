ifndef SIM4_BENCH
-include tools/tools.mk
endif

PYTHON ?= python3
BENCH_RTL := rtl/sru_ecc_pkg.sv $(filter-out rtl/sru_ecc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/sru_tb_pkg.sv tb/sru_tb.sv
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tb/models/sram_macros.sv \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
BENCH_RUNS ?= workload latency bist errors remap column scrub backpressure resets tap collisions ordering
# bank 0's log macro reads a stuck bit from its second BIST run on
BENCH_PLUSARGS_bist := +sram_fault=20 +sram_fault_word=77
BENCH_JOBS ?= 2
BENCH_DIR ?= build/bench
CORRECTORS_DIR ?= build/bench_c
BENCH_PERIOD_NS ?= 8
VERILATOR ?= verilator
BENCH_THREADS ?= 4
VERILATOR_BENCH := $(VERILATOR) --binary --timing -j $(BENCH_THREADS) -Wno-fatal --top-module sru_tb -DFUNCTIONAL

run_bench = $(PYTHON) tests/run_bench.py --period-ns $(BENCH_PERIOD_NS) --jobs $(BENCH_JOBS) --log-dir $(1) \
	$(foreach run,$(2),--run "$(strip +test=$(run) $(BENCH_PLUSARGS_$(run)))") -- $(3)

# every run in Verilator
$(BENCH_DIR)/obj/sru_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_BENCH) -Mdir $(BENCH_DIR)/obj -o sru_tb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_DIR)/build.log; exit 1; }

.PHONY: bench bench-4state bench-correctors
bench: $(BENCH_DIR)/obj/sru_tb
	$(call run_bench,$(BENCH_DIR)/logs,$(BENCH_RUNS),$(BENCH_DIR)/obj/sru_tb)

# every run in the simulator named in tools/
$(BENCH_DIR)/sources.f: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' -DFUNCTIONAL --top sru_tb $(BENCH_SOURCES) > $@

bench-4state: $(BENCH_DIR)/sources.f
	$(call run_bench,$(BENCH_DIR)/4state-logs,$(BENCH_RUNS),$(call SIM4_BENCH,$(BENCH_DIR)/sources.f,$(BENCH_DIR)/4state-cache))

# the collisions and latency runs at CORRECTORS = 2 and 3, and the column run at 3
$(CORRECTORS_DIR)%/obj/sru_tb: $(BENCH_SOURCES)
	mkdir -p $(CORRECTORS_DIR)$*
	$(VERILATOR_BENCH) +define+SRU_TB_CORRECTORS=$* -Mdir $(CORRECTORS_DIR)$*/obj -o sru_tb $(BENCH_SOURCES) > $(CORRECTORS_DIR)$*/build.log 2>&1 || { grep -m 20 '%Error' $(CORRECTORS_DIR)$*/build.log; exit 1; }

bench-correctors: $(CORRECTORS_DIR)2/obj/sru_tb $(CORRECTORS_DIR)3/obj/sru_tb
	$(call run_bench,$(CORRECTORS_DIR)2/logs,collisions latency,$(CORRECTORS_DIR)2/obj/sru_tb)
	$(call run_bench,$(CORRECTORS_DIR)3/logs,collisions latency column,$(CORRECTORS_DIR)3/obj/sru_tb)

# planted faults in a copy of the RTL, each of which must fail its run with its own message
BENCH_FAULTS := bist_write_through core_reset_early bist_read_stuck_high log_compare_stuck_low
FAULT_RUN_bist_write_through := bist
FAULT_SAYS_bist_write_through := bist read and write enables together
FAULT_RUN_core_reset_early := resets
FAULT_SAYS_core_reset_early := after the first edge with the reset input high, expected the 517th
FAULT_RUN_bist_read_stuck_high := bist
FAULT_SAYS_bist_read_stuck_high := macro 9 sees its bist read and write enables together
FAULT_RUN_log_compare_stuck_low := bist
FAULT_SAYS_log_compare_stuck_low := BIST_FAIL_MAP after BIST in mid-traffic with macro 20 faulty

$(BENCH_DIR)/fault-%/obj/sru_tb: tb/faults/%.patch $(BENCH_SOURCES)
	rm -rf $(BENCH_DIR)/fault-$*
	mkdir -p $(BENCH_DIR)/fault-$*
	cp -r rtl $(BENCH_DIR)/fault-$*/rtl
	patch -s -p0 -d $(BENCH_DIR)/fault-$* < tb/faults/$*.patch
	$(VERILATOR_BENCH) -Mdir $(BENCH_DIR)/fault-$*/obj -o sru_tb $(BENCH_MODELS) $(addprefix $(BENCH_DIR)/fault-$*/,$(BENCH_RTL)) $(BENCH_TB) > $(BENCH_DIR)/fault-$*/build.log 2>&1 || { grep -m 20 '%Error' $(BENCH_DIR)/fault-$*/build.log; exit 1; }

.PHONY: bench-faults
bench-faults: $(foreach fault,$(BENCH_FAULTS),$(BENCH_DIR)/fault-$(fault)/obj/sru_tb)
	$(foreach fault,$(BENCH_FAULTS),$(PYTHON) tests/run_bench.py --period-ns $(BENCH_PERIOD_NS) --log-dir $(BENCH_DIR)/fault-$(fault)/logs \
		--expect-fail "$(FAULT_SAYS_$(fault))" --run "$(strip +test=$(FAULT_RUN_$(fault)) $(BENCH_PLUSARGS_$(FAULT_RUN_$(fault))))" \
		-- $(BENCH_DIR)/fault-$(fault)/obj/sru_tb &&) true
