SHELL := /bin/bash
.DEFAULT_GOAL := place

include tools/tools.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
BLOCK := sru
CORRECTORS ?= 1
PYTHON ?= python3

RTL := rtl/sru_ecc_pkg.sv $(filter-out rtl/sru_ecc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/flow.sdc
SDC_INPUTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# stamps hold a hash of their inputs, since file dates of a fresh checkout tell nothing
hash = $(shell { cat $(1); echo '$(2)'; } | sha256sum | cut -c1-16)
stale = $(if $(filter $(2),$(file < $(STAMPS)/$(1))),,FORCE)

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_DIR := $(BUILD)/synth-c$(CORRECTORS)
NETLIST := $(SYNTH_DIR)/$(BLOCK).v
SYNTH_HASH := $(call hash,$(RTL) $(SDC_INPUTS) tools/synth.tcl,$(CORRECTORS) $(SYNTHESIS_VERSION))

.PHONY: synth
synth: $(STAMPS)/synth-c$(CORRECTORS)

$(STAMPS)/synth-c$(CORRECTORS): $(call stale,synth-c$(CORRECTORS),$(SYNTH_HASH))
	$(call synthesize,$(BLOCK),$(NETLIST),$(SDC),CORRECTORS=$(CORRECTORS),$(RTL))
	$(PYTHON) scripts/cell_count.py $(NETLIST) > $(SYNTH_DIR)/count.txt
	mkdir -p $(STAMPS) && echo $(SYNTH_HASH) > $@

# units alone, for the area budget
UNITS := sru_corrector sru_encoder sru_syndrome
UNIT_HASH := $(call hash,$(RTL) flow/sru/unit.sdc tools/synth.tcl,$(SYNTHESIS_VERSION))

.PHONY: synth-units
synth-units: $(foreach unit,$(UNITS),$(STAMPS)/$(unit))
	$(PYTHON) scripts/unit_area.py $(foreach unit,$(UNITS),$(BUILD)/units/$(unit))

define unit_rule
$(STAMPS)/$(1): $(call stale,$(1),$(UNIT_HASH))
	$$(call synthesize,$(1),$(BUILD)/units/$(1)/$(1).v,flow/sru/unit.sdc,,$(RTL))
	mkdir -p $(STAMPS) && echo $(UNIT_HASH) > $$@
endef
$(foreach unit,$(UNITS),$(eval $(call unit_rule,$(unit))))

# layout stages, each from the database of the one before
FLOW_ENV := FLOW_BLOCK=$(BLOCK) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC) FLOW_BUILD=$(BUILD)
FLOW_COMMON := tools/layout_hooks.tcl flow/lib/setup.tcl flow/lib/lef_resistance.tcl flow/lib/report.tcl flow/lib/supplies.tcl flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/settings.tcl

FLOORPLAN_HASH := $(call hash,$(FLOW_COMMON) flow/lib/floorplan.tcl flow/lib/pins.tcl flow/lib/pdn.tcl flow/lib/scan.tcl flow/$(BLOCK)/floorplan.tcl,$(SYNTH_HASH) $(LAYOUT_VERSION))
PLACE_HASH := $(call hash,$(FLOW_COMMON) flow/lib/place.tcl flow/$(BLOCK)/settings_place.tcl $(wildcard flow/$(BLOCK)/anchors.tcl),$(FLOORPLAN_HASH))
GROUTE_HASH := $(call hash,$(FLOW_COMMON) flow/lib/groute.tcl flow/$(BLOCK)/settings_route.tcl,$(PLACE_HASH))

.PHONY: floorplan place groute
floorplan: $(STAMPS)/floorplan
place: $(STAMPS)/place
groute: $(STAMPS)/groute

$(STAMPS)/floorplan: $(STAMPS)/synth-c$(CORRECTORS) $(call stale,floorplan,$(FLOORPLAN_HASH))
	mkdir -p $(BUILD)/floorplan
	$(FLOW_ENV) $(call layout,flow/lib/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)
	echo $(FLOORPLAN_HASH) > $@

$(STAMPS)/place: $(STAMPS)/floorplan $(call stale,place,$(PLACE_HASH))
	mkdir -p $(BUILD)/place/design_repair
	$(FLOW_ENV) $(call layout,flow/lib/place.tcl,$(BUILD)/place/place.log)
	echo $(PLACE_HASH) > $@

$(STAMPS)/groute: $(STAMPS)/place $(call stale,groute,$(GROUTE_HASH))
	mkdir -p $(BUILD)/groute
	$(FLOW_ENV) $(call layout,flow/lib/groute.tcl,$(BUILD)/groute/groute.log)
	echo $(GROUTE_HASH) > $@

# pictures, drawn by OpenROAD from the saved databases
.PHONY: pictures
pictures: $(STAMPS)/groute
	mkdir -p runs/pictures
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture.tcl > $(BUILD)/pictures.log 2>&1 || { tail -20 $(BUILD)/pictures.log; exit 1; }

# floorplan targets held against the placed design
FLOORPLAN_CHECK := $(PYTHON) scripts/floorplan_check.py --settings flow/$(BLOCK)/settings.tcl

.PHONY: floorplan-check floorplan-check-selftest
floorplan-check: $(STAMPS)/place
	$(FLOORPLAN_CHECK) --def $(BUILD)/place/$(BLOCK).def --floorplan-def $(BUILD)/floorplan/$(BLOCK).def --pending signoff/pending

# each fault planted in the bad case must be reported
BAD_FLOORPLAN_FAULTS := "def read" "masters" "die area" "die aspect" "every instance placed" "utilization rule" \
  "slice rows" "macro columns" "entries row" "no macro turned by 90 degrees" "macro orientation" "row orientations" \
  "pins face across channels" "macros inside core" "macro overlap and halo" "keep-out around macros" \
  "rows cut at the halos" "pin edges" "data pins at their rows" "data pins in bit order" \
  "west control pins at mid-height" "signal layers Metal1 to Metal5" "region density" "response places by slice"

floorplan-check-selftest:
	mkdir -p $(BUILD)
	! $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad.def --floorplan-def tests/cases/floorplan_bad.def > $(BUILD)/floorplan_bad.txt
	for fault in $(BAD_FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$fault:" $(BUILD)/floorplan_bad.txt || { echo "not reported: $$fault"; exit 1; }; \
	done
	@echo "every planted fault is reported"

# constraints and taps before routing
.PHONY: early
early: $(STAMPS)/place
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/place/$(BLOCK).def -j 8 --out build/signoff_early

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth-c* $(BUILD)/units $(BUILD)/floorplan $(BUILD)/place $(BUILD)/groute $(STAMPS)

# fragments of the testbench and the models
-include tests/bench.mk
-include $(wildcard tests/unit/*.mk)
-include model/model.mk
-include model/murphi/model.mk
-include tests/netlist/netlist.mk
-include flow/stitch.mk
-include flow/late.mk
-include flow/views.mk
include tools/equiv.mk

# test, bench and model targets
.PHONY: test ci ci-sources ci-signoff ci-flow
# checks of the sources alone
test: model-test vectors-check unit-ecc unit-test-units unit-core bench-correctors bench-faults floorplan-check-selftest \
  netlist-chains-selftest route-check-selftest antenna-strict-selftest views-check-selftest model-timing-selftest

# the testbench, its coverage and its mutants through the sign-off command
ci-signoff:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci

# legal placement, macros and supplies of the placed layout, by the sign-off command
.PHONY: placed-check
placed-check: $(STAMPS)/place
	signoff run signoff/$(BLOCK).toml --only placement,macros,grid -D layout=$(BUILD)/place/$(BLOCK).def -j 8 --out build/signoff_placed

# the flow at full size through detailed routing, its router and slack check, the floorplan check and
# the early sign-off on the placed layout, the own checks of the final netlist and layout, and equivalence
ci-flow: ci-final floorplan-check placed-check early

# checks of the final views start once they are written
.PHONY: ci-final
ci-final: $(STAMPS)/final
	$(MAKE) --no-print-directory route-check power-sources-check final-checks final-checks-selftest equiv equiv-selftest

ci: test ci-signoff ci-flow
	@echo "ci: every stage passed"

.PHONY: signoff
# the whole sign-off run on the final layout and the own checks, outside CI; every step runs, and any
# miss fails the target
SIGNOFF_OWN := route-check power-sources-check final-checks equiv handover-sims views-check model-timing antenna-strict
# --record renews runs/signoff.csv from the run, after a change that moves the main figures
SIGNOFF_RECORD ?=

signoff: $(STAMPS)/final views
	status=0; \
	signoff run signoff/$(BLOCK).toml -j 8 --out build/signoff_full $(SIGNOFF_RECORD) || status=1; \
	for check in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status
