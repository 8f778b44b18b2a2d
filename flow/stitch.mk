# scan chains stitched in placement order, from the placed layout
STITCH_INPUT ?= $(BUILD)/place/$(BLOCK).def
STITCH_AFTER ?= $(STAMPS)/place
STITCH_HASH := $(call hash,$(FLOW_COMMON) flow/lib/stitch.tcl flow/$(BLOCK)/stitch.tcl,$(PLACE_HASH) $(STITCH_INPUT))

.PHONY: stitch
stitch: $(STAMPS)/stitch

$(STAMPS)/stitch: $(STITCH_AFTER) $(call stale,stitch,$(STITCH_HASH))
	mkdir -p $(BUILD)/stitch $(STAMPS)
	$(FLOW_ENV) FLOW_PLACED_DEF=$(STITCH_INPUT) $(call layout,flow/lib/stitch.tcl,$(BUILD)/stitch/stitch.log)
	echo $(STITCH_HASH) > $@
