FINAL_NETLIST ?= build/flow/final/sru.v
FINAL_DEF ?= build/flow/final/sru.def
FINAL_FLOORPLAN_DEF ?= build/flow/floorplan/sru.def
FINAL_CLOCKS ?= build/flow/final/clock_arrivals.csv
FINAL_BUILD := build/netlist_final
FINAL_ROWS := build/own/pending_rows.txt
FINAL_SETTINGS := flow/$(or $(BLOCK),sru)/settings.tcl

FINAL_CHECKS := chains scan scan-exit x tap bist hold-buffers clock-tree floorplan

.PHONY: final-checks final-chains final-scan final-scan-exit final-x final-tap final-bist final-hold-buffers final-clock-tree final-floorplan

# simulations of the final netlist, with the benches of the synthesized one
final-chains final-scan final-scan-exit final-x final-tap final-bist:
	$(MAKE) --no-print-directory $(patsubst final-%,netlist-%,$@) NETLIST_SIM=$(FINAL_NETLIST) NETLIST_BUILD=$(FINAL_BUILD)

final-hold-buffers:
	$(PYTHON) scripts/hold_buffers.py --def $(FINAL_DEF)

final-clock-tree:
	$(PYTHON) scripts/clock_tree.py --csv $(FINAL_CLOCKS) --def $(FINAL_DEF) --plan doc/plan.rst

final-floorplan:
	$(PYTHON) scripts/floorplan_check.py --settings $(FINAL_SETTINGS) --def $(FINAL_DEF) \
	  --floorplan-def $(FINAL_FLOORPLAN_DEF) --prefix final_floorplan_

# every check runs, whatever the others found; the misses become rows for the pending list
final-checks:
	@mkdir -p $(FINAL_BUILD) $(dir $(FINAL_ROWS))
	@for check in $(FINAL_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory final-$$check > $(FINAL_BUILD)/$$check.out 2>&1; then result=pass; else result=fail; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > $(FINAL_BUILD)/$$check.status; \
	done
	$(PYTHON) tests/netlist/final_summary.py --build $(FINAL_BUILD) --checks "$(FINAL_CHECKS)" \
	  --rows $(FINAL_ROWS) --pending signoff/pending

# hand-over simulations of the final netlist, one after another, with a summary of their output lines
HANDOVER_BUILD ?= build/handover
HANDOVER_RUNS := chains scan scan-exit tap bist-clean bist-data bist-log

.PHONY: handover-sims
handover-sims:
	@mkdir -p $(HANDOVER_BUILD)
	@rm -f $(HANDOVER_BUILD)/*.status $(HANDOVER_BUILD)/*.out $(HANDOVER_BUILD)/*.log $(HANDOVER_BUILD)/summary.txt
	@for run in $(HANDOVER_RUNS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory netlist-$$run NETLIST_SIM=$(FINAL_NETLIST) NETLIST_BUILD=$(HANDOVER_BUILD) \
	    > $(HANDOVER_BUILD)/$$run.out 2>&1; then result=pass; else result=fail; fi; \
	  echo "$$result $$(( $$(date +%s) - start ))" > $(HANDOVER_BUILD)/$$run.status; \
	  echo "$$result $$run"; \
	done
	$(PYTHON) tests/netlist/handover_summary.py --build $(HANDOVER_BUILD) --runs "$(HANDOVER_RUNS)" --netlist $(FINAL_NETLIST) \
	  --flags "$(SIM4_FLAGS)" --summary $(HANDOVER_BUILD)/summary.txt

# self-test: each check must report a fault planted in a copy of its input
FINAL_SELFTEST := build/netlist_selftest
FINAL_PLANTED := x-reset tap-instruction tap-codes tap-tdo-edge tap-trst tap-por tap-trst-toggle \
	scan-chain-break scan-test-mode scan-test-exit bist-macro bist-log-collar bist-macro-access bist-enable-quiet

.PHONY: final-checks-selftest final-selftest-lengths final-selftest-scripts $(addprefix final-selftest-,$(FINAL_PLANTED))

final-checks-selftest: netlist-chains-selftest final-selftest-scripts $(addprefix final-selftest-,$(FINAL_PLANTED))
	@echo "final-checks-selftest: every planted fault is reported"

# run name, fault, models, plusargs, message that the bench must print
define planted_run
@mkdir -p $(FINAL_SELFTEST)
@test -f "$(FINAL_NETLIST)" || { echo "no netlist at $(FINAL_NETLIST)"; exit 1; }
$(if $(2),$(PYTHON) tests/netlist/plant_fault.py $(FINAL_NETLIST) $(FINAL_SELFTEST)/$(1).v --fault $(2))
printf '%s\n' -DFUNCTIONAL $(3) $(if $(2),$(FINAL_SELFTEST)/$(1).v,$(FINAL_NETLIST)) $(NETLIST_BENCH) > $(FINAL_SELFTEST)/$(1).f
! timeout $(NETLIST_TIMEOUT) $(call SIM4_NETLIST,netlist_tb,$(FINAL_SELFTEST)/$(1).f) $(4) > $(FINAL_SELFTEST)/$(1).log 2>&1
@grep -q '^NETLIST FAIL' $(FINAL_SELFTEST)/$(1).log || { tail -20 $(FINAL_SELFTEST)/$(1).log; echo "$(1): the bench did not fail"; exit 1; }
@grep -E -q '^NETLIST ERROR .*($(5))' $(FINAL_SELFTEST)/$(1).log || { grep '^NETLIST' $(FINAL_SELFTEST)/$(1).log | head; echo "$(1): not reported: $(5)"; exit 1; }
@rm -f $(FINAL_SELFTEST)/$(1).v
@echo "$(1): reported"
endef

final-selftest-lengths:
	@mkdir -p $(FINAL_SELFTEST)
	$(PYTHON) tests/netlist/scan_chains.py $(FINAL_NETLIST) --settings $(FINAL_SETTINGS) --lengths $(FINAL_SELFTEST)/chain_lengths.txt \
	  > $(FINAL_SELFTEST)/chains.txt

FINAL_SCAN_ARGUMENTS = +test=scan +cycle_limit=200000 $$(cat $(FINAL_SELFTEST)/chain_lengths.txt)

final-selftest-x-reset:
	$(call planted_run,x_reset,reset-free,$(NETLIST_MODELS),+test=x,tdo is x after reset)

final-selftest-tap-instruction:
	$(call planted_run,tap_instruction,instruction-bit,$(NETLIST_MODELS),+test=tap,BIST_CTRL with 1 started no BIST run)

# instruction bit 0 held at 0 turns BIST_STATUS (1001) into BIST_CTRL
final-selftest-tap-codes:
	$(call planted_run,tap_codes,instruction-bit --bit 0,$(NETLIST_MODELS),+test=tap,code 1001 selects a register of 1 bits)

final-selftest-tap-tdo-edge:
	$(call planted_run,tap_tdo_edge,tdo-rising-edge,$(NETLIST_MODELS),+test=tap,tdo changed at .* away from a falling edge of tck)

final-selftest-tap-trst:
	$(call planted_run,tap_trst,tap-reset-trst,$(NETLIST_MODELS),+test=tap,after trst_n: IDCODE reads)

final-selftest-tap-por:
	$(call planted_run,tap_por,tap-reset-por,$(NETLIST_MODELS),+test=tap,after por_n. without an instruction scan: IDCODE reads)

final-selftest-tap-trst-toggle:
	$(call planted_run,tap_trst_toggle,toggle-reset-trst,$(NETLIST_MODELS),+test=tap,trst_n alone reached the block)

final-selftest-scan-chain-break: final-selftest-lengths
	$(call planted_run,scan_chain_break,chain-break,$(NETLIST_SCAN_MODELS),$(FINAL_SCAN_ARGUMENTS),is -1 flops long in simulation)

final-selftest-scan-test-mode: final-selftest-lengths
	$(call planted_run,scan_test_mode,scanned-test-mode,$(NETLIST_SCAN_MODELS),$(FINAL_SCAN_ARGUMENTS),chain 0 is -1 flops long)

final-selftest-scan-test-exit: final-selftest-lengths
	$(call planted_run,scan_test_exit,no-test-exit,$(NETLIST_SCAN_MODELS),$(FINAL_SCAN_ARGUMENTS),after test mode|of leaving test mode)

# the faulty macro is 14; the bench is told 13, so it must find the real address at 14 through the TAP
final-selftest-bist-macro:
	$(call planted_run,bist_macro,,$(NETLIST_STUCK_MODELS),+test=bist $(subst +stuck_index=14,+stuck_index=13,$(NETLIST_STUCK)),first failing address of macro 14 reads 167 through the TAP)

# the log macro is stuck as in the hand-over run, and the fail flag of its collar never sets
final-selftest-bist-log-collar:
	$(call planted_run,bist_log_collar,collar-fail,$(NETLIST_LOG_STUCK_MODELS),+test=bist $(NETLIST_LOG_STUCK),fail bit of macro 21 reads 0 through the TAP)

final-selftest-bist-macro-access:
	$(call planted_run,bist_macro_access,bist-select,$(NETLIST_MODELS),+test=bist,u_remap0.u_table.u_sram.u_macro.* saw 0 writes and 0 reads)

final-selftest-bist-enable-quiet:
	$(call planted_run,bist_enable_quiet,bist-select --value 1 --macro u_bank0.u_strip3.u_sram.u_macro,$(NETLIST_MODELS),+test=bist,u_bank0.u_strip3.u_sram.u_macro.* saw A_BIST_EN change [0-9]+ times with A_MEN or A_BIST_MEN high)

# the scripts on small cases, and the summary on a made-up result
final-selftest-scripts:
	@mkdir -p $(FINAL_SELFTEST)/summary
	! $(PYTHON) scripts/hold_buffers.py --def tests/cases/hold_buffers_bad.def > $(FINAL_SELFTEST)/hold_buffers.txt
	grep -q '^FAIL hold buffers: 33 um2 = 3.38%' $(FINAL_SELFTEST)/hold_buffers.txt
	grep -q 'left out: 4 antenna, 10 decap, 50 fill' $(FINAL_SELFTEST)/hold_buffers.txt
	! $(PYTHON) scripts/hold_buffers.py --def $(FINAL_SELFTEST)/missing.def > /dev/null
	$(PYTHON) scripts/clock_tree.py --csv tests/cases/clock_arrivals_good.csv --def tests/cases/clock_tree.def --plan doc/plan.rst > $(FINAL_SELFTEST)/clock_good.txt
	grep -q '^PASS macro clock lead: 2 data macros' $(FINAL_SELFTEST)/clock_good.txt
	grep -q 'port registers: 2 registers at 3 west-edge ports' $(FINAL_SELFTEST)/clock_good.txt
	! $(PYTHON) scripts/clock_tree.py --csv tests/cases/clock_arrivals_bad.csv --def tests/cases/clock_tree.def --plan doc/plan.rst > $(FINAL_SELFTEST)/clock_bad.txt
	grep -q '^FAIL clock tree: macro clock lead of u_bank0.u_strip1.u_sram.u_macro is 0.050 ns' $(FINAL_SELFTEST)/clock_bad.txt
	grep -q '^FAIL clock tree: 1 of 12 register and macro clock pins have no arrival, such as scan_lockup_0/GATE_N' $(FINAL_SELFTEST)/clock_bad.txt
	grep -q '^FAIL clock tree: 1 pins of the arrivals are on no instance' $(FINAL_SELFTEST)/clock_bad.txt
	sed 's/about 0.4 ns before the capture registers/before the capture registers/' doc/plan.rst > $(FINAL_SELFTEST)/plan_without_lead.rst
	! $(PYTHON) scripts/clock_tree.py --csv tests/cases/clock_arrivals_good.csv --def tests/cases/clock_tree.def \
	  --plan $(FINAL_SELFTEST)/plan_without_lead.rst > $(FINAL_SELFTEST)/clock_no_target.txt
	grep -q '^FAIL clock tree: the plan states no lead of the macro clock' $(FINAL_SELFTEST)/clock_no_target.txt
	! $(PYTHON) scripts/floorplan_check.py --settings $(FINAL_SETTINGS) --def tests/cases/floorplan_final.def > $(FINAL_SELFTEST)/floorplan_final.txt
	grep -q '^INFO cells without logic, left out of utilization and density: 91 fill, 36 decap, 2 antenna, 0 tap' $(FINAL_SELFTEST)/floorplan_final.txt
	grep -q '^FAIL region density: 2 regions of 100 um, worst 0.841, limit 0\.[0-9]*; 1 over' $(FINAL_SELFTEST)/floorplan_final.txt
	echo "pass 1" > $(FINAL_SELFTEST)/summary/x.status
	echo "NETLIST PASS x" > $(FINAL_SELFTEST)/summary/x.out
	echo "fail 1" > $(FINAL_SELFTEST)/summary/scan.status
	echo "NETLIST ERROR cycle 5100: chain 3 is -1 flops long in simulation, 2081 in the netlist" > $(FINAL_SELFTEST)/summary/scan.out
	echo "fail 1" > $(FINAL_SELFTEST)/summary/floorplan.status
	cp $(FINAL_SELFTEST)/floorplan_final.txt $(FINAL_SELFTEST)/summary/floorplan.out
	! $(PYTHON) tests/netlist/final_summary.py --build $(FINAL_SELFTEST)/summary --checks "x scan floorplan tap" \
	  --rows $(FINAL_SELFTEST)/summary/rows.txt --pending tests/cases/pending_final.txt > $(FINAL_SELFTEST)/summary/summary.txt
	grep -q '^PASS x' $(FINAL_SELFTEST)/summary/summary.txt
	grep -q '^final_scan  .*chain 3 is -1 flops long' $(FINAL_SELFTEST)/summary/rows.txt
	grep -q '^final_floorplan_region_density  ' $(FINAL_SELFTEST)/summary/rows.txt
	grep -q '^final_tap  .*no result' $(FINAL_SELFTEST)/summary/rows.txt
	grep -q '^FAIL scan: .*(listed in tests/cases/pending_final.txt)' $(FINAL_SELFTEST)/summary/summary.txt
	rm -rf $(FINAL_SELFTEST)/handover
	mkdir -p $(FINAL_SELFTEST)/handover
	echo "pass 1" > $(FINAL_SELFTEST)/handover/chains.status
	echo "PASS every chain runs from scan_in to scan_out" > $(FINAL_SELFTEST)/handover/chains.out
	echo "pass 1" > $(FINAL_SELFTEST)/handover/tap.status
	echo "[29 ns, cycle 4] resets asserted" > $(FINAL_SELFTEST)/handover/tap.log
	echo "fail 1" > $(FINAL_SELFTEST)/handover/bist-data.status
	printf '%s\n' "[47042 ns, cycle 5880] BIST from AXI4-Lite: done after 6133 cycles" "NETLIST PASS bist" > $(FINAL_SELFTEST)/handover/bist_data.log
	! $(PYTHON) tests/netlist/handover_summary.py --build $(FINAL_SELFTEST)/handover --runs "chains tap bist-data bist-log" \
	  --netlist $(FINAL_NETLIST) --flags "none" --summary $(FINAL_SELFTEST)/handover/summary.txt > /dev/null
	grep -q '^PASS chains' $(FINAL_SELFTEST)/handover/summary.txt
	grep -q "^FAIL tap: .*no line 'NETLIST PASS'" $(FINAL_SELFTEST)/handover/summary.txt
	grep -q '^FAIL bist-data: .*the run failed; BIST from AXI4-Lite took 6133 cycles; 1 BIST cycle counts, 2 expected' $(FINAL_SELFTEST)/handover/summary.txt
	grep -q '^FAIL bist-log: .*no result; no log' $(FINAL_SELFTEST)/handover/summary.txt
	grep -q '^1 passed, 3 failed' $(FINAL_SELFTEST)/handover/summary.txt
	! $(PYTHON) tests/netlist/handover_summary.py --build $(FINAL_SELFTEST)/handover --runs "chains" \
	  --netlist $(FINAL_SELFTEST)/missing.v --flags "none" --summary $(FINAL_SELFTEST)/handover/missing.txt > /dev/null
	grep -q '^FAIL netlist: ' $(FINAL_SELFTEST)/handover/missing.txt
	@echo "final-selftest-scripts: every planted fault is reported"
