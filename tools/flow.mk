# synthesis: gatesyn; layout: laypnr; equivalence: eqcheck; pictures: openroad
SYNTH := gatesyn
PNR := laypnr -exit -no_splash -threads $(THREADS)
EQCHECK := eqcheck
VIEWER := openroad -exit -no_splash -threads $(THREADS)
HOOKS := tools/hooks

# synthesis
$(PART)/synth.v: $(call stamps,tools/synth_partition.tcl $(PART_SDC) $(PART_RTL) designs/$(PART_LEVEL).json)
	@mkdir -p $(PART)/logs
	$(SYNTH) tools/synth_partition.tcl $(PART) $(THREADS) $(PART_RTL) > $(PART)/logs/1_synth.log 2>&1 \
		|| { tail -40 $(PART)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(PART)/logs/1_synth.log | tail -1

$(TOP)/synth.v: $(call stamps,tools/synth_top.tcl $(TOP_SDC) $(TOP_RTL) designs/$(TOP_LEVEL).json $(PART)/$(PART_LEVEL)_slow.lib)
	@mkdir -p $(TOP)/logs
	$(SYNTH) tools/synth_top.tcl $(TOP) $(THREADS) $(PART)/$(PART_LEVEL)_slow.lib $(TOP_RTL) > $(TOP)/logs/1_synth.log 2>&1 \
		|| { tail -40 $(TOP)/logs/1_synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP)/logs/1_synth.log | tail -1

# layout stages: level, folder, stage, input, script, further inputs
define stage
$(2)/$(3).odb: $$(call stamps,$(4) $(5) $(FLOW_COMMON) $$(call level_settings,$(1)) $$(call level_inputs,$(1)) $$(wildcard $(HOOKS)/*.tcl) $(6))
	@mkdir -p $(2)/logs
	FLOW_LEVEL=$(1) FLOW_IN=$(4) FLOW_OUT=$$@ FLOW_HOOKS=$(HOOKS) \
	FLOW_PARTITION_LEF=$(PART)/$(PART_LEVEL).lef FLOW_PARTITION_LIB=$(PART)/$(PART_LEVEL)_slow.lib \
		$(PNR) $(5) > $(2)/logs/$(3).log 2>&1 || { tail -40 $(2)/logs/$(3).log; exit 1; }
endef

define level_stages
$(eval $(call stage,$(1),$(2),2_1_floorplan,$(2)/synth.v,flow/$(call family,$(1)).floorplan.tcl,$(3)))
$(eval $(call stage,$(1),$(2),2_2_pins,$(2)/2_1_floorplan.odb,flow/$(call family,$(1)).pins.tcl,$(3)))
$(eval $(call stage,$(1),$(2),2_3_pdn,$(2)/2_2_pins.odb,flow/$(call family,$(1)).pdn.tcl,$(3)))
$(eval $(call stage,$(1),$(2),2_4_scan,$(2)/2_3_pdn.odb,flow/scan_swap.tcl,$(3)))
$(eval $(call stage,$(1),$(2),2_5_gates,$(2)/2_4_scan.odb,flow/clock_gates.tcl,$(3)))
$(eval $(call stage,$(1),$(2),3_1_global,$(2)/2_5_gates.odb,flow/global_place.tcl,$(3)))
$(eval $(call stage,$(1),$(2),3_2_stitch,$(2)/3_1_global.odb,flow/scan_stitch.tcl,$(3)))
$(eval $(call stage,$(1),$(2),3_3_place,$(2)/3_2_stitch.odb,flow/detail_place.tcl,$(3)))
endef
$(eval $(call level_stages,$(PART_LEVEL),$(PART),))
$(eval $(call level_stages,$(TOP_LEVEL),$(TOP),$(PART)/$(PART_LEVEL).lef $(PART)/$(PART_LEVEL)_slow.lib))

$(PART)/3_3_place.def $(TOP)/3_3_place.def: %.def: %.odb

# partition views for the top: abstract from the slow session, timing one corner a session
$(PART)/$(PART_LEVEL).lef $(PART)/$(PART_LEVEL)_slow.lib: $(call stamps,$(PART)/3_3_place.odb flow/abstract.tcl $(FLOW_COMMON) $(PART_SETTINGS) $(PART_SDC))
	SDC_TIMING_VIEW=1 FLOW_LEVEL=$(PART_LEVEL) FLOW_IN=$(PART)/3_3_place.odb FLOW_CORNER=SS FLOW_SDC=constraints/$(PART_LEVEL).func.sdc \
	FLOW_VIEW_LIB=$(PART)/$(PART_LEVEL)_slow.lib FLOW_VIEW_LEF=$(PART)/$(PART_LEVEL).lef FLOW_HOOKS=$(HOOKS) \
		$(PNR) flow/abstract.tcl > $(PART)/logs/4_views_slow.log 2>&1 || { tail -40 $(PART)/logs/4_views_slow.log; exit 1; }
$(PART)/$(PART_LEVEL)_fast.lib $(PART)/$(PART_LEVEL)_typical.lib: $(PART)/$(PART_LEVEL)_%.lib: $(call stamps,$(PART)/3_3_place.odb flow/abstract.tcl $(FLOW_COMMON) $(PART_SETTINGS) $(PART_SDC))
	SDC_TIMING_VIEW=1 FLOW_LEVEL=$(PART_LEVEL) FLOW_IN=$(PART)/3_3_place.odb FLOW_CORNER=$(if $(filter fast,$*),FF,TT) FLOW_SDC=constraints/$(PART_LEVEL).func.sdc \
	FLOW_VIEW_LIB=$@ FLOW_HOOKS=$(HOOKS) \
		$(PNR) flow/abstract.tcl > $(PART)/logs/4_views_$*.log 2>&1 || { tail -40 $(PART)/logs/4_views_$*.log; exit 1; }

# pictures of each placed level
doc/images/%_placed.png: $(call stamps,flow/image.tcl) $(BUILD)/%/3_3_place.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_DEF=$(BUILD)/$*/3_3_place.def FLOW_IMAGE=$@ \
	FLOW_PARTITION_LEF=$(PART)/$(PART_LEVEL).lef $(VIEWER) flow/image.tcl > $(BUILD)/$*/logs/image.log 2>&1

# equivalence of the last netlist of the flow against the RTL
equivalence: $(PART)/eqcheck.pass $(TOP)/eqcheck.pass
$(BUILD)/%/eqcheck.pass: $(call stamps,tools/eqcheck.sh) $(BUILD)/%/final.v
	tools/eqcheck.sh $* $(BUILD)/$* $(THREADS) final.v
	touch $@
.PHONY: equivalence

# tools that the machine must provide
check-tools:
	@for command in gatesyn laypnr eqcheck poppy openroad sta sby klayout signoff; do \
		command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
.PHONY: check-tools
