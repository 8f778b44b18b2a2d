ifndef SIM4_BENCH
-include tools/tools.mk
endif

PYTHON ?= python3
BENCH_RTL := rtl/sru_ecc_pkg.sv $(filter-out rtl/sru_ecc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/sru_tb_pkg.sv tb/sru_tb.sv
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
BENCH_RUNS ?= workload latency bist errors remap column scrub backpressure resets tap collisions ordering
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 8
VERILATOR ?= verilator
VERILATOR_BENCH := $(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module sru_tb -DFUNCTIONAL

run_bench = $(PYTHON) tests/run_bench.py --period-ns $(BENCH_PERIOD_NS) --jobs $(BENCH_JOBS) --log-dir $(1) \
	$(foreach run,$(2),--run +test=$(run)) -- $(3)

# every run in Verilator
build/bench/obj/sru_tb: $(BENCH_SOURCES)
	mkdir -p build/bench
	$(VERILATOR_BENCH) -Mdir build/bench/obj -o sru_tb $(BENCH_SOURCES) > build/bench/build.log 2>&1 || { grep -m 20 '%Error' build/bench/build.log; exit 1; }

.PHONY: bench bench-4state bench-correctors
bench: build/bench/obj/sru_tb
	$(call run_bench,build/bench/logs,$(BENCH_RUNS),build/bench/obj/sru_tb)

# every run in the simulator named in tools/
build/bench/sources.f: $(BENCH_SOURCES)
	mkdir -p build/bench
	printf '%s\n' -DFUNCTIONAL --top sru_tb $(BENCH_SOURCES) > $@

bench-4state: build/bench/sources.f
	$(call run_bench,build/bench/4state-logs,$(BENCH_RUNS),$(call SIM4_BENCH,build/bench/sources.f,build/bench/4state-cache))

# the collisions and latency runs at CORRECTORS = 1 and 3
build/bench_c%/obj/sru_tb: $(BENCH_SOURCES)
	mkdir -p build/bench_c$*
	$(VERILATOR_BENCH) +define+SRU_TB_CORRECTORS=$* -Mdir build/bench_c$*/obj -o sru_tb $(BENCH_SOURCES) > build/bench_c$*/build.log 2>&1 || { grep -m 20 '%Error' build/bench_c$*/build.log; exit 1; }

bench-correctors: build/bench_c1/obj/sru_tb build/bench_c3/obj/sru_tb
	$(call run_bench,build/bench_c1/logs,collisions latency,build/bench_c1/obj/sru_tb)
	$(call run_bench,build/bench_c3/logs,collisions latency,build/bench_c3/obj/sru_tb)
