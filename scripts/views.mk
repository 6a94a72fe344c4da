# scan shift timing of the top through the partition's shift views, against flat timing of both levels
# with the flow's parasitics and with sign-off's, from this build unless SIGNOFF_RESULTS names another
SIGNOFF_RESULTS ?= $(BUILD)/signoff
report-shift-views: $(addprefix $(PART)/final_shift_,slow.lib fast.lib)
	VIEWS_OUT=$(OWN)/shift_views VIEWS_PART_DIR=$(PART) VIEWS_SIGNOFF=$(SIGNOFF_RESULTS) \
		$(OWN_TCL) scripts/shift_views_timing.tcl

.PHONY: report-shift-views
