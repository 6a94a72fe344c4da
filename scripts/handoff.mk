# hand-off to chip integration: layout, abstracts, timing models by mode, netlists, parasitics,
# stand-alone constraints by mode, the chain and BIST map, and a manifest
# each product hands off into a folder of its own, the release's in build/handoff
HANDOFF := $(BUILD)/handoff$(LEVEL_SUFFIX)
HANDOFF_SDC := $(BUILD)/handoff_sdc
STA ?= sta -no_init -exit
HANDOFF_THREADS ?= 4
corner_view = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
HANDOFF_SESSION := scripts/handoff_session.tcl scripts/handoff_reference.tcl

# register clock arrivals of each level at each corner, with the project's reference register
# level, build folder, corner, further sources, block views
define handoff_arrivals
$(HANDOFF_SDC)/$(1).$(3).tsv: $(call stamps,$(2)/final.v $(2)/final.spef $(4) $(HANDOFF_SESSION))
	@mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_NETLIST=$(2)/final.v HANDOFF_SPEF=$(2)/final.spef \
	$(if $(5),HANDOFF_BLOCK_LIBS=$(5) )HANDOFF_OUT=$$@ $(STA) scripts/handoff_reference.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
endef
$(foreach corner,SS TT FF,$(eval $(call handoff_arrivals,$(PART_LEVEL),$(PART),$(corner),$(PART_SDC),)))
$(foreach corner,SS TT FF,$(eval $(call handoff_arrivals,$(TOP_LEVEL),$(TOP),$(corner),\
	$(PART)/final_$(call corner_view,$(corner)).lib $(TOP_SDC),$(PART)/final_$(call corner_view,$(corner)).lib)))
level_arrivals = $(foreach corner,SS TT FF,$(HANDOFF_SDC)/$(1).$(corner).tsv)
HANDOFF_ARRIVALS := $(call level_arrivals,$(PART_LEVEL)) $(call level_arrivals,$(TOP_LEVEL))

VIEW_CORNERS := slow typical fast
PART_HANDOFF_LIBS := $(foreach view,$(VIEW_CORNERS),$(PART)/final_$(view).lib $(PART)/final_shift_$(view).lib)
TOP_HANDOFF_LIBS := $(foreach view,$(VIEW_CORNERS),$(TOP)/final_$(view).lib $(TOP)/final_shift_$(view).lib)

# layout, views and constraints of one level: level, build folder, hand-off folder
define handoff_level
	for kind in gds lef v spef; do cp $(2)/final.$$kind $(3)/$(1).$$kind; done
	for view in $(VIEW_CORNERS); do \
		cp $(2)/final_$$view.lib $(3)/$(1)_$$view.lib; \
		cp $(2)/final_shift_$$view.lib $(3)/$(1)_shift_$$view.lib; \
	done
	python3 scripts/handoff_sdc.py --level $(1) --constraints constraints/$(call family,$(1)).sdc \
		--layout $(2)/final.def --arrivals $(call level_arrivals,$(1)) --out $(3)
endef

# the top at the folder's root and the partition in a folder of its own name; the constraints
# and the manifest are written afresh each time, since they name the commit
handoff: partition_final top_final $(TOP)/final.lef $(PART_HANDOFF_LIBS) $(TOP_HANDOFF_LIBS) $(HANDOFF_ARRIVALS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(PART_LEVEL)
	$(call handoff_level,$(TOP_LEVEL),$(TOP),$(HANDOFF))
	$(call handoff_level,$(PART_LEVEL),$(PART),$(HANDOFF)/$(PART_LEVEL))
	cp $(SCAN_MAP) doc/interface.rst doc/integration.rst $(HANDOFF)/
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --layouts $(PART)/final.def $(TOP)/final.def

# the hand-off constraints against the project's, on the hand-off netlists and parasitics
HANDOFF_LEVELS := --part-level $(PART_LEVEL) --top-level $(TOP_LEVEL)
check-handoff: handoff
	python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) $(HANDOFF_LEVELS) --out $(OWN)/handoff --jobs $(HANDOFF_THREADS)

# the check must fail on the release 1.0 constraints, which read the sign-off helper, and on one budget changed
check-handoff-faults: handoff
	bash tests/faults/handoff_faults.sh $(HANDOFF) $(OWN)/handoff_faults $(PART_LEVEL) $(call family,$(PART_LEVEL))

.PHONY: handoff check-handoff check-handoff-faults
