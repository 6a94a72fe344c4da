export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build
STAMPS := $(BUILD)/stamps
PART := $(BUILD)/wdec_partition
TOP := $(BUILD)/auklet_wdec
SCRATCH := $(BUILD)/flow_scratch

# sources of each level, as the design files list them
design_files = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(1) 2>/dev/null)
PART_RTL := $(wildcard $(call design_files,designs/wdec_partition.json))
TOP_RTL := $(wildcard $(call design_files,designs/auklet_wdec.json))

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
PART_SETTINGS := flow/wdec_partition.settings.tcl
PART_SDC := constraints/wdec_partition.sdc constraints/wdec_partition.func.sdc
TOP_SDC := constraints/auklet_wdec.sdc constraints/auklet_wdec.func.sdc

all: place

include tools/flow.mk
include tools/backend.mk
include scripts/checks.mk
include scripts/dft.mk
include scripts/signoff.mk
include scripts/ci.mk
include scripts/views.mk
include scripts/handoff.mk
include formal/formal.mk

synth: $(PART)/synth.v $(TOP)/synth.v
partition: $(PART)/3_3_place.def $(PART)/wdec_partition.lef $(addprefix $(PART)/wdec_partition_,slow.lib typical.lib fast.lib)
top: $(TOP)/3_3_place.def
place: partition top

images: doc/images/wdec_partition_placed.png doc/images/auklet_wdec_placed.png

clean:
	rm -rf $(PART) $(TOP) $(STAMPS) $(SCRATCH)

# the small picture at the head of the README
doc/images/auklet_wdec_small.png: doc/images/auklet_wdec_routed.png
	convert $< -resize 400x $@
