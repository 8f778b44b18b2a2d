GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

SYNTHESIS_VERSION := $(shell $(GATESYN) --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell $(LAYPNR) --version 2>/dev/null | head -1)

# synthesis: top, netlist, sdc, parameters, sources
define synthesize
mkdir -p $(dir $(2))
SYNTH_TOP='$(1)' SYNTH_NETLIST='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
SYNTH_PARAMETERS='$(4)' SYNTH_FILES='$(5)' SYNTH_THREADS=$(SYNTH_THREADS) \
  $(GATESYN) tools/synth.tcl > $(dir $(2))synth.log 2>&1 || { tail -20 $(dir $(2))synth.log; exit 1; }
endef

# layout step: script, log; the flow's variables go through the environment, and the procedures that
# use the layout tool's own options come from the hooks file
define layout
FLOW_HOOKS=tools/layout_hooks.tcl $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# four-state simulation of netlists (tests/netlist) and of the testbench (tests/bench.mk)
SIM4 ?= $(POPPY) sim
SIM4_FLAGS ?= -nospecify --threads 2
SIM4_BENCH = $(POPPY) sim -f $(1) --cache $(2)
# four-state simulation of a netlist bench: top, file list
SIM4_NETLIST = $(SIM4) $(SIM4_FLAGS) --top-module $(1) -f $(2)
