export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build

# product: the release (four lanes) unless PRODUCT=l2 selects the two-lane derivative
PRODUCT ?= release
ifeq ($(PRODUCT),release)
LEVEL_SUFFIX :=
LANES := 4
else ifeq ($(PRODUCT),l2)
LEVEL_SUFFIX := _l2
LANES := 2
else
$(error PRODUCT is release or l2, not $(PRODUCT))
endif
PART_LEVEL := wdec_partition$(LEVEL_SUFFIX)
TOP_LEVEL := auklet_wdec$(LEVEL_SUFFIX)
SCAN_MAP := doc/scan_map$(LEVEL_SUFFIX).rst
export PRODUCT PART_LEVEL TOP_LEVEL LANES SCAN_MAP

# the four-lane level whose constraints and floorplan scripts a level shares
family = $(patsubst %$(LEVEL_SUFFIX),%,$(1))

# the products build side by side, each with its own stamps
STAMPS := $(BUILD)/stamps$(LEVEL_SUFFIX)
PART := $(BUILD)/$(PART_LEVEL)
TOP := $(BUILD)/$(TOP_LEVEL)
SCRATCH := $(BUILD)/flow_scratch

# sources of each level, as the design files list them
design_files = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(1) 2>/dev/null)
PART_RTL := $(wildcard $(call design_files,designs/$(PART_LEVEL).json))
TOP_RTL := $(wildcard $(call design_files,designs/$(TOP_LEVEL).json))

# content stamps: a stamp is rewritten only when its file's content changes, so a stage
# is redone when what it reads differs, not when a file is merely touched
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
stamps = $(patsubst %,$(STAMPS)/%.md5,$(1))

FORCE:
.PHONY: FORCE all partition top place synth ci signoff early clean images
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_COMMON := flow/load.tcl

# settings and constraints of a level, with the four-lane files that they read
level_settings = $(sort flow/$(call family,$(1)).settings.tcl flow/$(1).settings.tcl)
PART_SETTINGS := $(call level_settings,$(PART_LEVEL))
TOP_SETTINGS := $(call level_settings,$(TOP_LEVEL))
level_sdc = constraints/$(call family,$(1)).sdc $(sort constraints/$(call family,$(1)).$(2).sdc constraints/$(1).$(2).sdc)
level_inputs = constraints/$(call family,$(1)).sdc $(sort $(wildcard constraints/$(call family,$(1)).*.sdc constraints/$(1).*.sdc))
PART_SDC := $(call level_sdc,$(PART_LEVEL),func)
TOP_SDC := $(call level_sdc,$(TOP_LEVEL),func)

all: place

include tools/flow.mk
include tools/backend.mk
include tools/bench.mk
include scripts/checks.mk
include scripts/dft.mk
include scripts/signoff.mk
include scripts/ci.mk
include scripts/views.mk
include scripts/handoff.mk
include formal/formal.mk
include formal/builder.mk

synth: $(PART)/synth.v $(TOP)/synth.v
partition: $(PART)/3_3_place.def $(PART)/$(PART_LEVEL).lef $(addprefix $(PART)/$(PART_LEVEL)_,slow.lib typical.lib fast.lib)
top: $(TOP)/3_3_place.def
place: partition top

images: doc/images/$(PART_LEVEL)_placed.png doc/images/$(TOP_LEVEL)_placed.png

clean:
	rm -rf $(PART) $(TOP) $(STAMPS) $(SCRATCH)

# the small picture at the head of the README
doc/images/$(TOP_LEVEL)_small.png: doc/images/$(TOP_LEVEL)_routed.png
	convert $< -resize 400x $@
