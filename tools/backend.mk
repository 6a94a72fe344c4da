# back end of both levels: tree, routes, ECO, fill, GDS, the partition's views
# partition first, since the top reads its views and layout
STREAM := klayout -zz -r flow/gds.py
BACKEND_COMMON := $(FLOW_COMMON) flow/scenes.tcl
PART_VIEWS := $(PART)/final.lef $(addprefix $(PART)/final_,slow.lib typical.lib fast.lib)

# level, folder, stage, input, script, further inputs
define backend_stage
$(2)/$(3).odb: $$(call stamps,$(4) $(5) $(BACKEND_COMMON) $$(call level_settings,$(1)) $$(call level_inputs,$(1)) $$(wildcard $(HOOKS)/*.tcl) $(6))
	@mkdir -p $(2)/logs
	FLOW_LEVEL=$(1) FLOW_IN=$(4) FLOW_OUT=$$@ FLOW_HOOKS=$(HOOKS) \
	FLOW_PARTITION_LEF=$(PART)/final.lef FLOW_PARTITION_LIB=$(PART)/final_slow.lib FLOW_PARTITION_LIB_FAST=$(PART)/final_fast.lib \
	$$(if $$(ECO_SPEF_$(1)),FLOW_ECO_SPEF_DIR=$$(ECO_SPEF_$(1))) \
		$(PNR) $(5) > $(2)/logs/$(3).log 2>&1 || { tail -40 $(2)/logs/$(3).log; exit 1; }
endef

define backend_level
$(eval $(call backend_stage,$(1),$(2),4_1_cts,$(2)/3_3_place.odb,flow/cts.tcl,$(3)))
$(eval $(call backend_stage,$(1),$(2),5_1_grt,$(2)/4_1_cts.odb,flow/global_route.tcl,$(3)))
$(eval $(call backend_stage,$(1),$(2),5_2_route,$(2)/5_1_grt.odb,flow/detail_route.tcl,$(3)))
$(eval $(call backend_stage,$(1),$(2),5_3_eco,$(2)/5_2_route.odb,flow/eco.tcl,$(3)))
$(eval $(call backend_stage,$(1),$(2),6_final,$(2)/5_3_eco.odb,flow/finish.tcl,$(3)))
$(2)/final.def $(2)/final.v $(2)/final.spef: $(2)/6_final.odb
endef
$(eval $(call backend_level,$(PART_LEVEL),$(PART),))
$(eval $(call backend_level,$(TOP_LEVEL),$(TOP),$(PART_VIEWS)))

# parasitics of sign-off's last run, for the ECO stage: make ECO_SPEF_wdec_partition=build/signoff/wdec_partition/parasitics
ECO_SPEF_$(PART_LEVEL) ?=
ECO_SPEF_$(TOP_LEVEL) ?=

# GDS, with the cells' layouts and, at the top, the partition's
$(PART)/final.gds: $(call stamps,flow/gds.py $(PART)/final.def)
	FLOW_DEF=$(PART)/final.def FLOW_GDS=$@ $(STREAM) > $(PART)/logs/7_gds.log 2>&1 || { tail -20 $(PART)/logs/7_gds.log; exit 1; }
$(TOP)/final.gds: $(call stamps,flow/gds.py $(TOP)/final.def $(PART)/final.gds $(PART)/final.lef)
	FLOW_DEF=$(TOP)/final.def FLOW_GDS=$@ FLOW_GDS_LEFS=$(PART)/final.lef FLOW_GDS_LAYOUTS=$(PART)/final.gds \
		$(STREAM) > $(TOP)/logs/7_gds.log 2>&1 || { tail -20 $(TOP)/logs/7_gds.log; exit 1; }

# partition views from the final layout, one corner a session
$(PART)/final.lef $(PART)/final_slow.lib &: $(call stamps,$(PART)/6_final.odb $(PART)/final.spef flow/views.tcl $(FLOW_COMMON) $(PART_SETTINGS) $(PART_SDC))
	SDC_TIMING_VIEW=1 FLOW_LEVEL=$(PART_LEVEL) FLOW_IN=$(PART)/6_final.odb FLOW_CORNER=SS FLOW_SDC=constraints/$(PART_LEVEL).func.sdc \
	FLOW_VIEW_SPEF=$(PART)/final.spef FLOW_VIEW_LIB=$(PART)/final_slow.lib FLOW_VIEW_LEF=$(PART)/final.lef FLOW_HOOKS=$(HOOKS) \
		$(PNR) flow/views.tcl > $(PART)/logs/8_views_slow.log 2>&1 || { tail -40 $(PART)/logs/8_views_slow.log; exit 1; }
$(PART)/final_typical.lib $(PART)/final_fast.lib: $(PART)/final_%.lib: $(call stamps,$(PART)/6_final.odb $(PART)/final.spef flow/views.tcl $(FLOW_COMMON) $(PART_SETTINGS) $(PART_SDC))
	SDC_TIMING_VIEW=1 FLOW_LEVEL=$(PART_LEVEL) FLOW_IN=$(PART)/6_final.odb FLOW_CORNER=$(if $(filter fast,$*),FF,TT) FLOW_SDC=constraints/$(PART_LEVEL).func.sdc \
	FLOW_VIEW_SPEF=$(PART)/final.spef FLOW_VIEW_LIB=$@ FLOW_HOOKS=$(HOOKS) \
		$(PNR) flow/views.tcl > $(PART)/logs/8_views_$*.log 2>&1 || { tail -40 $(PART)/logs/8_views_$*.log; exit 1; }

# pictures of each routed level
doc/images/%_routed.png: $(call stamps,flow/image.tcl) $(BUILD)/%/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* FLOW_DEF=$(BUILD)/$*/final.def FLOW_IMAGE=$@ \
	FLOW_PARTITION_LEF=$(PART)/final.lef $(VIEWER) flow/image.tcl > $(BUILD)/$*/logs/image_routed.log 2>&1

# the routed layout as DEF, which sign-off's early run reads
$(BUILD)/%/5_2_route.def: $(BUILD)/%/5_2_route.odb
	FLOW_IN=$< FLOW_OUT=$@ $(PNR) flow/stage_def.tcl > $(BUILD)/$*/logs/5_2_route_def.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/logs/5_2_route_def.log; exit 1; }

partition_final: $(PART)/final.gds $(PART)/final.v $(PART_VIEWS)
top_final: $(TOP)/final.gds $(TOP)/final.v
routed_images: doc/images/$(PART_LEVEL)_routed.png doc/images/$(TOP_LEVEL)_routed.png
backend: partition_final top_final routed_images
.PHONY: partition_final top_final routed_images backend

# hand-off views of the top: abstract and one timing model a corner, from the final layout
$(TOP)/final.lef $(TOP)/final_slow.lib &: $(call stamps,$(TOP)/6_final.odb $(TOP)/final.spef flow/views.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC))
	SDC_TIMING_VIEW=1 FLOW_LEVEL=$(TOP_LEVEL) FLOW_IN=$(TOP)/6_final.odb FLOW_CORNER=SS FLOW_SDC=constraints/$(TOP_LEVEL).func.sdc \
	FLOW_PARTITION_LEF=$(PART)/final.lef FLOW_PARTITION_LIB=$(PART)/final_slow.lib \
	FLOW_VIEW_SPEF=$(TOP)/final.spef FLOW_VIEW_LIB=$(TOP)/final_slow.lib FLOW_VIEW_LEF=$(TOP)/final.lef FLOW_HOOKS=$(HOOKS) \
		$(PNR) flow/views.tcl > $(TOP)/logs/8_views_slow.log 2>&1 || { tail -40 $(TOP)/logs/8_views_slow.log; exit 1; }
$(TOP)/final_typical.lib $(TOP)/final_fast.lib: $(TOP)/final_%.lib: $(call stamps,$(TOP)/6_final.odb $(TOP)/final.spef flow/views.tcl $(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC))
	SDC_TIMING_VIEW=1 FLOW_LEVEL=$(TOP_LEVEL) FLOW_IN=$(TOP)/6_final.odb FLOW_CORNER=$(if $(filter fast,$*),FF,TT) FLOW_SDC=constraints/$(TOP_LEVEL).func.sdc \
	FLOW_PARTITION_LEF=$(PART)/final.lef FLOW_PARTITION_LIB=$(PART)/final_$*.lib \
	FLOW_VIEW_SPEF=$(TOP)/final.spef FLOW_VIEW_LIB=$@ FLOW_HOOKS=$(HOOKS) \
		$(PNR) flow/views.tcl > $(TOP)/logs/8_views_$*.log 2>&1 || { tail -40 $(TOP)/logs/8_views_$*.log; exit 1; }

# timing views for scan shift, one corner a session, the top's over the partition's of the same corner
shift_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
PART_SHIFT_VIEWS := $(addprefix $(PART)/final_shift_,slow.lib typical.lib fast.lib)
TOP_SHIFT_VIEWS := $(addprefix $(TOP)/final_shift_,slow.lib typical.lib fast.lib)
$(PART_SHIFT_VIEWS): $(PART)/final_shift_%.lib: $(call stamps,$(PART)/6_final.odb $(PART)/final.spef flow/views_shift.tcl $(PART_SETTINGS) $(call level_sdc,$(PART_LEVEL),shift))
	SDC_TIMING_VIEW=1 FLOW_LEVEL=$(PART_LEVEL) FLOW_IN=$(PART)/6_final.odb FLOW_CORNER=$(call shift_corner,$*) FLOW_SDC=constraints/$(PART_LEVEL).shift.sdc \
	FLOW_VIEW_SPEF=$(PART)/final.spef FLOW_VIEW_LIB=$@ FLOW_LIBERTY_COPIES=$(PART)/shift_liberty \
		$(PNR) flow/views_shift.tcl > $(PART)/logs/9_shift_views_$*.log 2>&1 || { tail -40 $(PART)/logs/9_shift_views_$*.log; exit 1; }
$(TOP_SHIFT_VIEWS): $(TOP)/final_shift_%.lib: $(call stamps,$(TOP)/6_final.odb $(TOP)/final.spef flow/views_shift.tcl $(TOP_SETTINGS) $(call level_sdc,$(TOP_LEVEL),shift) $(PART)/final_shift_%.lib)
	SDC_TIMING_VIEW=1 FLOW_LEVEL=$(TOP_LEVEL) FLOW_IN=$(TOP)/6_final.odb FLOW_CORNER=$(call shift_corner,$*) FLOW_SDC=constraints/$(TOP_LEVEL).shift.sdc \
	FLOW_PARTITION_LEF=$(PART)/final.lef FLOW_PARTITION_LIB=$(PART)/final_shift_$*.lib \
	FLOW_VIEW_SPEF=$(TOP)/final.spef FLOW_VIEW_LIB=$@ FLOW_LIBERTY_COPIES=$(TOP)/shift_liberty \
		$(PNR) flow/views_shift.tcl > $(TOP)/logs/9_shift_views_$*.log 2>&1 || { tail -40 $(TOP)/logs/9_shift_views_$*.log; exit 1; }
shift_views: $(PART_SHIFT_VIEWS) $(TOP_SHIFT_VIEWS)
.PHONY: shift_views
