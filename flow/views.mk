# hand-off views of the final layout for chip integration
VIEWS := build/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift capture bist tap
VIEW_SDC := $(filter-out $(SDC),$(SDC_INPUTS))
VIEW_ENV := $(FLOW_ENV) FLOW_VIEWS=$(VIEWS) FLOW_FINAL_INPUT=$(BUILD)/final/$(BLOCK).odb \
	FLOW_VIEW_SDC=$(VIEWS)/model_sdc/$(notdir $(SDC))
VIEW_SOURCES := flow/lib/views.tcl flow/lib/views_corner.tcl scripts/tap_definition.py scripts/views_check.py \
	scripts/model_timing.py tests/netlist/scan_chains.py rtl/sru_tap.sv rtl/$(BLOCK).sv $(SDC_INPUTS)
VIEWS_HASH := $(call hash,$(VIEW_SOURCES),$(FINAL_HASH) $(VIEW_CORNERS) $(VIEW_MODES))
VIEWS_CHECK := $(PYTHON) scripts/views_check.py --block $(BLOCK) --corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)"

.PHONY: views views-check views-check-selftest model-timing model-timing-selftest
views: $(STAMPS)/views

# the models' constraints leave out the driving cells, whose delay would enter every arc of the model
$(STAMPS)/views: $(STAMPS)/final $(call stale,views,$(VIEWS_HASH))
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/lib $(VIEWS)/spef $(VIEWS)/sdc $(VIEWS)/model_sdc
	cp $(BUILD)/final/$(BLOCK).gds $(BUILD)/final/$(BLOCK).v $(BUILD)/stitch/scan_chains.json $(VIEWS)/
	cp $(VIEW_SDC) $(VIEWS)/sdc/
	for file in $(SDC_INPUTS); do sed '/set_driving_cell/d' $$file > $(VIEWS)/model_sdc/$$(basename $$file); done
	$(VIEW_ENV) $(call layout,flow/lib/views.tcl,$(VIEWS)/views.log)
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) FLOW_VIEW_CORNER=$$corner $(call layout,flow/lib/views_corner.tcl,$(VIEWS)/$$corner.log); \
	done
	$(PYTHON) scripts/tap_definition.py rtl/sru_tap.sv --top rtl/$(BLOCK).sv --output $(VIEWS)/tap.json
	$(VIEWS_CHECK) $(VIEWS)
	echo $(VIEWS_HASH) > $@

views-check:
	$(VIEWS_CHECK) $(VIEWS)

# each fault planted in the bad case must be reported, and the sound views in it must pass
BAD_VIEW_FAULTS := "views present: .*gds" "views present: .*spef typical" "views present: .*mode capture" \
	"LEF pins: 1 missing" "LEF pins: 1 extra" "LEF supply pins: VSS has shapes on Metal5" \
	"supply netlist: 1 missing in the supply netlist ports" "liberty typical: 1 missing in the Liberty pins" \
	"liberty corners: 1 of 6 clock-to-output delays are not longer at typical than at fast" \
	"constraints: bist.sdc sources .*ports_test.sdc" "constraints: get_ports req_tag\* in ports_core.sdc matches no port" \
	"scan chains: chain 1: length 2 with 1 cells" "scan chains: chain 1: f9 is no scan flop" \
	"scan chains: 1 missing in the chain definition's cells" "tap: u_tap.shift has 3 flops in the netlist, the definition 32"
SOUND_VIEWS := "netlist" "spef slow" "spef fast" "liberty slow" "liberty fast"

views-check-selftest:
	mkdir -p $(BUILD)
	! $(VIEWS_CHECK) tests/cases/views_bad > $(BUILD)/views_bad.txt
	for fault in $(BAD_VIEW_FAULTS); do \
	  grep -q "^FAIL $$fault" $(BUILD)/views_bad.txt || { echo "not reported: $$fault"; exit 1; }; \
	done
	for view in $(SOUND_VIEWS); do \
	  grep -q "^PASS $$view" $(BUILD)/views_bad.txt || { echo "not passed: $$view"; exit 1; }; \
	done
	@echo "every planted fault is reported"

# the models' port-to-register and register-to-port arcs against the routed block on its own parasitics
VIEW_TIMING_CORNERS := slow fast
VIEW_TIMING := $(VIEWS)/timing

model-timing: $(STAMPS)/views
	mkdir -p $(VIEW_TIMING)
	for corner in $(VIEW_TIMING_CORNERS); do \
	  $(PYTHON) scripts/model_timing.py arcs $(VIEWS)/lib/$(BLOCK)_$$corner.lib --output $(VIEW_TIMING)/$${corner}_arcs.tcl || exit 1; \
	  $(VIEW_ENV) FLOW_VIEW_CORNER=$$corner FLOW_VIEW_ARCS=$(VIEW_TIMING)/$${corner}_arcs.tcl FLOW_VIEW_REPORT=$(VIEW_TIMING)/$$corner.rpt \
	    $(call layout,flow/lib/views_timing.tcl,$(VIEW_TIMING)/$$corner.log); \
	done
	status=0; \
	for corner in $(VIEW_TIMING_CORNERS); do \
	  echo "corner $$corner"; \
	  $(PYTHON) scripts/model_timing.py compare $(VIEWS)/lib/$(BLOCK)_$$corner.lib $(VIEW_TIMING)/$$corner.rpt --sdc $(VIEWS)/model_sdc \
	    --figures $(VIEW_TIMING)/$${corner}_figures.txt | tee $(VIEW_TIMING)/$$corner.txt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# the comparison must report an arc off its routed figure and an arc without a report, and pass the rest
MODEL_CASE := tests/cases/views_model

model-timing-selftest:
	mkdir -p $(BUILD)
	! $(PYTHON) scripts/model_timing.py compare $(MODEL_CASE)/sru_slow.lib $(MODEL_CASE)/slow.rpt --sdc $(MODEL_CASE) \
	  > $(BUILD)/model_timing_bad.txt
	grep -q "^FAIL rsp_valid clk_core rising_edge rise max: model 1.3860 ns, routed 1.4550 ns" $(BUILD)/model_timing_bad.txt
	grep -q "^FAIL scan_en clk_core setup_rising rise max: no report of the routed block" $(BUILD)/model_timing_bad.txt
	grep -q "^not compared (timing exception): 2 arcs at rst_n" $(BUILD)/model_timing_bad.txt
	! grep -q "^FAIL req_valid" $(BUILD)/model_timing_bad.txt
	@echo "every planted fault is reported"
