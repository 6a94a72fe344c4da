# timing and drop checks run in the layout tool, which links from Liberty alone and times a flat
# netlist of both levels in seconds
OWN_TCL ?= $(PNR)
# each product keeps its own results, the release's in build/own
OWN := $(BUILD)/own$(LEVEL_SUFFIX)
SIGNOFF_LOGS := $(OWN)/signoff
SIGNOFF_CLEAN ?= 1

# own checks on the final layout of both levels
check-flat-timing:
	FLAT_OUT=$(OWN)/flat_timing $(OWN_TCL) scripts/flat_timing.tcl

check-ir-bist:
	IR_OUT=$(OWN)/ir_bist $(OWN_TCL) scripts/check_ir_bist.tcl

# clock insertion delay to the port registers of both levels, one corner a session
CLOCK_CORNERS ?= SS FF
report-clock-insertion:
	status=0; for corner in $(CLOCK_CORNERS); do \
		CLOCK_OUT=$(OWN)/clock_insertion CLOCK_CORNER=$$corner $(OWN_TCL) scripts/clock_insertion.tcl || status=1; \
	done; exit $$status

check-vt-share-final:
	CHECK_DEF_$(PART_LEVEL)=$(PART)/final.def CHECK_DEF_$(TOP_LEVEL)=$(TOP)/final.def \
	FLOW_PARTITION_LEF=$(PART)/final.lef ./scripts/check_vt_share.tcl

check-floorplan-final:
	status=0; for level in $(PART_LEVEL) $(TOP_LEVEL); do \
		CHECK_LEVEL=$$level CHECK_DEF=$(BUILD)/$$level/final.def \
		FLOW_PARTITION_LEF=$(PART)/final.lef FLOW_PARTITION_LIB=$(PART)/final_slow.lib \
			./scripts/check_floorplan.tcl || status=1; \
	done; exit $$status

check-scan-final:
	$(MAKE) --no-print-directory check-scan DFT_PART_NETLIST=$(PART)/final.v DFT_TOP_NETLIST=$(TOP)/final.v

check-reset-x-final:
	$(MAKE) --no-print-directory check-reset-x DFT_PART_NETLIST=$(PART)/final.v DFT_TOP_NETLIST=$(TOP)/final.v

# each fault must fail its check on a copy of the final layout or of a check's inputs
check-own-faults:
	OWN_TCL="$(OWN_TCL)" python3 tests/faults/own_faults.py --out $(OWN)/faults

# both levels to GDS, sign-off of each level in turn, then every own check; every step runs,
# and the target fails at the end if one of them failed
signoff-build:
	$(MAKE) --no-print-directory partition_final top_final

# --record writes the figures to runs/signoff.csv; a release run (SIGNOFF_RUN=--release) applies the
# release bars and compares its figures with that record instead
SIGNOFF_RUN ?= --record

signoff-partition:
	signoff run signoff/$(PART_LEVEL).toml $(SIGNOFF_RUN)

signoff-top:
	signoff run signoff/$(TOP_LEVEL).toml $(SIGNOFF_RUN)

SIGNOFF_STEPS := signoff-build signoff-partition signoff-top check-scan-final check-reset-x-final \
	check-flat-timing check-macro-slack check-vt-share-final check-floorplan-final check-ir-bist check-handoff

signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(if $(filter 1,$(SIGNOFF_CLEAN)),$(MAKE) --no-print-directory clean)
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
		grep -E "^(pass|FAIL) |^SIGNOFF |[0-9]+ passed, [0-9]+ failed" $(SIGNOFF_LOGS)/$$step.log | tail -40; \
		[ $$result = pass ] || tail -5 $(SIGNOFF_LOGS)/$$step.log; \
		echo "$$result $$step" >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	echo "== summary, logs in $(SIGNOFF_LOGS)"; \
	cat $(SIGNOFF_LOGS)/summary.txt; \
	exit $$status

.PHONY: check-flat-timing check-ir-bist report-clock-insertion check-vt-share-final check-floorplan-final check-scan-final \
	check-reset-x-final check-own-faults signoff-build signoff-partition signoff-top signoff
