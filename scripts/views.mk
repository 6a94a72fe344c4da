# scan shift timing of the top through the partition's shift views, against flat timing of both levels
report-shift-views: $(addprefix $(PART)/final_shift_,slow.lib fast.lib)
	$(OWN_TCL) scripts/shift_views_timing.tcl

.PHONY: report-shift-views
