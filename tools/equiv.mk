# equivalence of a netlist of the block with the RTL
EQUIV_NETLIST ?= build/flow/final/$(BLOCK).v
EQUIV_AFTER ?= $(EQUIV_NETLIST)
EQUIV_RTL ?= $(RTL)
EQUIV_HINTS ?=
EQUIV_THREADS ?= 3
EQUIV_BUDGET ?= 3600
EQUIV_FAULT_BUDGET ?= 900
EQUIV_NAME ?= final
# both faults go behind one output, so that the proof finds them in a few cycles; the first gate of all
# outputs can lie where only a long sequence shows it (a response register's load), and the scan enable of
# the register behind rsp_rdata[0] too: both ended in no answer
EQUIV_FAULT_PORT ?= rsp_addr_err

# eqcheck refuses a path through a symbolic link, and build may be one
EQUIV_DIR := $(shell realpath -m build/equiv)

EQUIV_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
EQUIV_LIBERTY := $(EQUIV_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(EQUIV_MACROS),$(if $(wildcard $(EQUIV_PLATFORM)/lef/$(macro).lef),$(EQUIV_PLATFORM)/lib,$(EQUIV_KIT)/sg13g2_sram/lib)/$(macro)_slow_1p08V_125C.lib)

# the scan path is held off and its outputs are left out of both designs
EQUIV_CONSTANTS := scan_en=0
EQUIV_REMOVED := scan_out
EQUIV_CLOCKS := clk_core tck

# one proof: folder, netlist, planted fault, expected verdict, budget in seconds, output behind the fault
define equiv_run
rm -rf $(EQUIV_DIR)/$(1)
mkdir -p $(EQUIV_DIR)/$(1)/in
$(GATESYN) ref --top $(BLOCK) -G CORRECTORS=$(CORRECTORS) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
  $(addprefix --remove-port ,$(EQUIV_REMOVED)) --ignore-assertions --threads $(EQUIV_THREADS) \
  --findings $(EQUIV_DIR)/$(1)/findings.txt -o $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_RTL) \
  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
$(PYTHON) tools/equiv.py candidate $(2) $(addprefix --remove-port ,$(EQUIV_REMOVED)) --fault $(3) $(if $(6),--fault-port $(6)) \
  --output $(EQUIV_DIR)/$(1)/in/net.v --counts $(EQUIV_DIR)/$(1)/counts.json
$(if $(EQUIV_HINTS),cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/$(1)/in/stages)
$(PYTHON) tools/equiv.py job --output $(EQUIV_DIR)/$(1)/job.yaml --top $(BLOCK) \
  --reference in/ref.v --candidate in/net.v --liberty $(EQUIV_LIBERTY) --clock $(EQUIV_CLOCKS) \
  --constant $(EQUIV_CONSTANTS) $(if $(EQUIV_HINTS),--hints in/stages) --threads $(EQUIV_THREADS) --budget $(5)
cd $(EQUIV_DIR)/$(1) && { timeout $$(($(5) + 300)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit.txt; }
tail -3 $(EQUIV_DIR)/$(1)/eqcheck.out
$(PYTHON) tools/equiv.py verdict $(EQUIV_DIR)/$(1)/report.json --counts $(EQUIV_DIR)/$(1)/counts.json \
  --exit $$(cat $(EQUIV_DIR)/$(1)/exit.txt) --expect $(4) --constant $(EQUIV_CONSTANTS)
endef

.PHONY: equiv equiv-selftest
equiv: $(EQUIV_AFTER)
	$(call equiv_run,$(EQUIV_NAME),$(EQUIV_NETLIST),none,pass,$(EQUIV_BUDGET))

# the same netlist with one fault each, after it was proved as it is
equiv-selftest: equiv
	$(call equiv_run,$(EQUIV_NAME)_fault_gate,$(EQUIV_NETLIST),gate,fail,$(EQUIV_FAULT_BUDGET),$(EQUIV_FAULT_PORT))
	$(call equiv_run,$(EQUIV_NAME)_fault_scan_enable,$(EQUIV_NETLIST),scan-enable,fail,$(EQUIV_FAULT_BUDGET),$(EQUIV_FAULT_PORT))
	@echo "equiv-selftest: every planted fault fails the proof"
