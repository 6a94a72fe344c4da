# the timing checks run in the layout tool, which links from Liberty alone
OWN_TCL ?= $(PNR)

check-floorplan:
	./scripts/check_floorplan.tcl

check-floorplan-%:
	CHECK_LEVEL=$* ./scripts/check_floorplan.tcl

check-vt-share:
	./scripts/check_vt_share.tcl

check-macro-slack:
	$(OWN_TCL) scripts/check_macro_slack.tcl

# each fault must fail its item, on a copy of the placed design or of the flow settings
check-faults-%:
	bash tests/faults/floorplan_faults.sh $*

# faults that hold the table swap back must fail the bench's bubble check, and the clean RTL must pass
check-bench-faults:
	python3 tests/faults/bench_faults.py

.PHONY: check-floorplan check-vt-share check-macro-slack check-bench-faults

# the decode rate over the scan of block kinds, against the listing of the throughput misses
# (about 10 minutes of 6 jobs at each lane count)
RATE_SCAN_JOBS ?= $(THREADS)
rate-scan: bench-binary
	python3 scripts/rate_scan.py --lanes $(LANES) --bench $(BENCH_BINARY) --jobs $(RATE_SCAN_JOBS) \
		--out $(BUILD)/rate_scan$(LEVEL_SUFFIX)
.PHONY: rate-scan

# the bump array that sign-off feeds the top's grid from, written from the routed top
bumps: $(TOP)/final.def $(PART)/final.lef
	python3 scripts/gen_bumps.py $^ flow/$(TOP_LEVEL).settings.tcl signoff/$(TOP_LEVEL).bumps.toml
.PHONY: bumps
