# clock tree, routing, repair and the final views, each from the database of the one before
upper = $(if $(filter route,$(1)),ROUTE,ECO)
LATE_ENV := $(FLOW_ENV) FLOW_CORNERS="slow fast"
CTS_HASH := $(call hash,$(FLOW_COMMON) flow/lib/cts.tcl flow/lib/reset_tree.tcl flow/lib/port_buffers.tcl flow/$(BLOCK)/settings_place.tcl flow/$(BLOCK)/settings_cts.tcl,$(STITCH_HASH))
ROUTE_HASH := $(call hash,$(FLOW_COMMON) flow/lib/route.tcl flow/lib/macro_diodes.tcl flow/$(BLOCK)/settings_route.tcl,$(CTS_HASH))
ECO_HASH := $(call hash,$(FLOW_COMMON) flow/lib/eco.tcl flow/lib/reset_tree.tcl flow/$(BLOCK)/settings_place.tcl flow/$(BLOCK)/settings_cts.tcl flow/$(BLOCK)/settings_route.tcl,$(ROUTE_HASH))
# the final views come from the ECO stage's database, or from the routed one with FINAL_SOURCE=route
FINAL_SOURCE ?= eco
FINAL_HASH := $(call hash,$(FLOW_COMMON) flow/lib/final.tcl flow/lib/gds.py,$($(call upper,$(FINAL_SOURCE))_HASH) $(FINAL_SOURCE))

GDS_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: cts route eco final
cts: $(STAMPS)/cts
route: $(STAMPS)/route
eco: $(STAMPS)/eco
final: $(STAMPS)/final

$(STAMPS)/cts: $(STAMPS)/stitch $(call stale,cts,$(CTS_HASH))
	mkdir -p $(BUILD)/cts/tree $(BUILD)/cts/reset_tree
	$(LATE_ENV) FLOW_CTS_INPUT=$(BUILD)/stitch/$(BLOCK).def $(call layout,flow/lib/cts.tcl,$(BUILD)/cts/cts.log)
	echo $(CTS_HASH) > $@

$(STAMPS)/route: $(STAMPS)/cts $(call stale,route,$(ROUTE_HASH))
	mkdir -p $(BUILD)/route/groute
	$(LATE_ENV) $(call layout,flow/lib/route.tcl,$(BUILD)/route/route.log)
	echo $(ROUTE_HASH) > $@

$(STAMPS)/eco: $(STAMPS)/route $(call stale,eco,$(ECO_HASH))
	mkdir -p $(BUILD)/eco
	$(LATE_ENV) $(call layout,flow/lib/eco.tcl,$(BUILD)/eco/eco.log)
	echo $(ECO_HASH) > $@

# the GDS is merged with the kit's cell and SRAM layouts by KLayout
$(STAMPS)/final: $(STAMPS)/$(FINAL_SOURCE) $(call stale,final,$(FINAL_HASH))
	mkdir -p $(BUILD)/final
	$(LATE_ENV) FLOW_FINAL_INPUT=$(BUILD)/$(FINAL_SOURCE)/$(BLOCK).odb $(call layout,flow/lib/final.tcl,$(BUILD)/final/final.log)
	$(KLAYOUT_PYTHON) flow/lib/gds.py --def $(BUILD)/final/$(BLOCK).def --tech $(GDS_TECH) --top $(BLOCK) \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach cells,$(GDS_CELLS),--cells $(cells)) \
	  --out $(BUILD)/final/$(BLOCK).gds > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	echo $(FINAL_HASH) > $@

# router DRC violations and negative slack fail unless signoff/pending lists them
.PHONY: route-check route-check-selftest
route-check: $(STAMPS)/final
	$(PYTHON) scripts/route_check.py --figures $(BUILD)/final/figures.txt --drc $(BUILD)/final/drc.rpt --pending signoff/pending

route-check-selftest:
	mkdir -p $(BUILD)
	! $(PYTHON) scripts/route_check.py --figures tests/cases/route_figures_bad.txt --drc tests/cases/route_drc_bad.rpt \
	  --pending tests/cases/route_pending_none > $(BUILD)/route_check_bad.txt
	grep -q "^FAIL route_drc: 2 " $(BUILD)/route_check_bad.txt
	grep -q "^FAIL route_setup: " $(BUILD)/route_check_bad.txt
	@echo "every planted fault is reported"

# the sign-off configuration's supply sources are the floorplan's tap points, and lie on their nets
.PHONY: power-sources-check
power-sources-check: $(STAMPS)/final
	$(PYTHON) scripts/power_sources.py --check --def $(BUILD)/final/$(BLOCK).def $(BUILD)/floorplan/power_sources.txt signoff/$(BLOCK).toml

# pictures of the routed layout
.PHONY: pictures-routed
pictures-routed: $(STAMPS)/final
	mkdir -p runs/pictures
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/lib/picture_routed.tcl > $(BUILD)/pictures_routed.log 2>&1 || { tail -20 $(BUILD)/pictures_routed.log; exit 1; }

# antennas on the merged GDS by the kit's antenna deck made strict (scripts/antenna_strict_deck.sh): a
# diode or a driver counts only from the metal layer that joins it, and the SRAMs' own wires and gates
# count, neither of which the sign-off command's antenna check sees; a ratio up to 220 may stand. It takes
# about 50 minutes, so it runs with the sign-off, not in CI. The deck takes a relative report path from the
# GDS's folder, so both paths are absolute, and it can end with exit 0 after an error, so its log is read.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
ANTENNA_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(STAMPS)/final
	rm -rf $(BUILD)/antenna
	mkdir -p $(BUILD)/antenna
	sh scripts/antenna_strict_deck.sh $(ANTENNA_DECKS) $(BUILD)/antenna/strict.drc
	klayout -b -r $(BUILD)/antenna/strict.drc -rd input=$(abspath $(BUILD)/final/$(BLOCK).gds) -rd topcell=$(BLOCK) \
	  -rd report=$(abspath $(BUILD)/antenna/antenna.lyrdb) -rd threads=$(ANTENNA_THREADS) > $(BUILD)/antenna/klayout.log 2>&1 \
	  || { tail -20 $(BUILD)/antenna/klayout.log; exit 1; }
	! grep -n "ERROR" $(BUILD)/antenna/klayout.log
	$(PYTHON) scripts/antenna_strict.py --lyrdb $(BUILD)/antenna/antenna.lyrdb --def $(BUILD)/final/$(BLOCK).def \
	  $(foreach lef,$(ANTENNA_LEFS),--lef $(lef)) --pending signoff/pending | tee $(BUILD)/antenna/antenna_strict.txt; \
	  exit $${PIPESTATUS[0]}

antenna-strict-selftest:
	mkdir -p $(BUILD)
	! $(PYTHON) scripts/antenna_strict.py --lyrdb tests/cases/antenna_strict_bad.lyrdb --def tests/cases/antenna_strict.def \
	  --lef tests/cases/antenna_strict.lef --pending tests/cases/route_pending_none > $(BUILD)/antenna_strict_bad.txt
	grep -q "^FAIL antenna_strict: 4 markers on 4 cells: 3 over 220" $(BUILD)/antenna_strict_bad.txt
	grep -q "^MISS gate_over (cell_a) .*250.0 on Metal4" $(BUILD)/antenna_strict_bad.txt
	grep -q "^MISS macro_b (block_b) .*240.0 on Metal4" $(BUILD)/antenna_strict_bad.txt
	grep -q "^MISS Ant.d_Via1 gate_over" $(BUILD)/antenna_strict_bad.txt
	$(PYTHON) scripts/antenna_strict.py --lyrdb tests/cases/antenna_strict_good.lyrdb --def tests/cases/antenna_strict.def \
	  --lef tests/cases/antenna_strict.lef --pending tests/cases/route_pending_none > $(BUILD)/antenna_strict_good.txt
	grep -q "^STANDS gate_within (cell_a) .*210.0 on Metal3" $(BUILD)/antenna_strict_good.txt
	@echo "every planted fault is reported"
