# hand-off to chip integration: layout, abstracts, timing models by mode, netlists, parasitics,
# stand-alone constraints by mode, the chain and BIST map, and a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_SDC := $(BUILD)/handoff_sdc
STA ?= sta -no_init -exit
HANDOFF_THREADS ?= 4
corner_view = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
HANDOFF_SESSION := scripts/handoff_session.tcl scripts/handoff_reference.tcl

# register clock arrivals of each level at each corner, with the project's reference register
define handoff_arrivals
$(HANDOFF_SDC)/wdec_partition.$(1).tsv: $(call stamps,$(PART)/final.v $(PART)/final.spef $(PART_SDC) $(HANDOFF_SESSION))
	@mkdir -p $$(@D)
	HANDOFF_LEVEL=wdec_partition HANDOFF_CORNER=$(1) HANDOFF_NETLIST=$(PART)/final.v HANDOFF_SPEF=$(PART)/final.spef \
	HANDOFF_OUT=$$@ $(STA) scripts/handoff_reference.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
$(HANDOFF_SDC)/auklet_wdec.$(1).tsv: $(call stamps,$(TOP)/final.v $(TOP)/final.spef $(PART)/final_$(call corner_view,$(1)).lib $(TOP_SDC) $(HANDOFF_SESSION))
	@mkdir -p $$(@D)
	HANDOFF_LEVEL=auklet_wdec HANDOFF_CORNER=$(1) HANDOFF_NETLIST=$(TOP)/final.v HANDOFF_SPEF=$(TOP)/final.spef \
	HANDOFF_BLOCK_LIBS=$(PART)/final_$(call corner_view,$(1)).lib \
	HANDOFF_OUT=$$@ $(STA) scripts/handoff_reference.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
endef
$(foreach corner,SS TT FF,$(eval $(call handoff_arrivals,$(corner))))
HANDOFF_ARRIVALS := $(foreach level,wdec_partition auklet_wdec,$(foreach corner,SS TT FF,$(HANDOFF_SDC)/$(level).$(corner).tsv))

VIEW_CORNERS := slow typical fast
PART_HANDOFF_LIBS := $(foreach view,$(VIEW_CORNERS),$(PART)/final_$(view).lib $(PART)/final_shift_$(view).lib)
TOP_HANDOFF_LIBS := $(foreach view,$(VIEW_CORNERS),$(TOP)/final_$(view).lib $(TOP)/final_shift_$(view).lib)

# the constraints and the manifest are written afresh each time, since they name the commit;
# the hand-off is written for the release alone
handoff: partition_final top_final $(TOP)/final.lef $(PART_HANDOFF_LIBS) $(TOP_HANDOFF_LIBS) $(HANDOFF_ARRIVALS)
	$(if $(filter-out release,$(PRODUCT)),$(error the hand-off is written for the release, not for PRODUCT=$(PRODUCT)))rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/wdec_partition
	cp $(TOP)/final.gds $(HANDOFF)/auklet_wdec.gds
	cp $(TOP)/final.lef $(HANDOFF)/auklet_wdec.lef
	cp $(TOP)/final.v $(HANDOFF)/auklet_wdec.v
	cp $(TOP)/final.spef $(HANDOFF)/auklet_wdec.spef
	cp $(PART)/final.gds $(HANDOFF)/wdec_partition/wdec_partition.gds
	cp $(PART)/final.lef $(HANDOFF)/wdec_partition/wdec_partition.lef
	cp $(PART)/final.v $(HANDOFF)/wdec_partition/wdec_partition.v
	cp $(PART)/final.spef $(HANDOFF)/wdec_partition/wdec_partition.spef
	for view in $(VIEW_CORNERS); do \
		cp $(TOP)/final_$$view.lib $(HANDOFF)/auklet_wdec_$$view.lib; \
		cp $(TOP)/final_shift_$$view.lib $(HANDOFF)/auklet_wdec_shift_$$view.lib; \
		cp $(PART)/final_$$view.lib $(HANDOFF)/wdec_partition/wdec_partition_$$view.lib; \
		cp $(PART)/final_shift_$$view.lib $(HANDOFF)/wdec_partition/wdec_partition_shift_$$view.lib; \
	done
	python3 scripts/handoff_sdc.py --level auklet_wdec --constraints constraints/auklet_wdec.sdc \
		--layout $(TOP)/final.def --arrivals $(foreach corner,SS TT FF,$(HANDOFF_SDC)/auklet_wdec.$(corner).tsv) --out $(HANDOFF)
	python3 scripts/handoff_sdc.py --level wdec_partition --constraints constraints/wdec_partition.sdc \
		--layout $(PART)/final.def --arrivals $(foreach corner,SS TT FF,$(HANDOFF_SDC)/wdec_partition.$(corner).tsv) \
		--out $(HANDOFF)/wdec_partition
	cp doc/scan_map.rst doc/interface.rst doc/integration.rst $(HANDOFF)/
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --layouts $(PART)/final.def $(TOP)/final.def

# the hand-off constraints against the project's, on the hand-off netlists and parasitics
check-handoff: handoff
	python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --out $(OWN)/handoff --jobs $(HANDOFF_THREADS)

# the check must fail on the release 1.0 constraints, which read the sign-off helper, and on one budget changed
check-handoff-faults: handoff
	bash tests/faults/handoff_faults.sh $(HANDOFF) $(OWN)/handoff_faults

.PHONY: handoff check-handoff check-handoff-faults
