# each product logs apart, and names itself in its verdicts unless it is the release
CI := $(BUILD)/ci$(LEVEL_SUFFIX)
CI_LOGS := $(CI)/logs
CI_LABEL := $(if $(LEVEL_SUFFIX),$(PRODUCT) )

# flow
# The flow runs in this make process, never in a make of its own. A second make on a half-built
# tree can remake stages that are already up to date, under the checks that are reading them.
# The top starts once the partition's final views are built, so that its stages never hold a
# job slot that the partition's next stage is waiting for.
ci-partition-place: $(PART)/3_3_place.def
ci-partition-final: partition_final
ci-top-place: ci-partition-final .WAIT $(TOP)/3_3_place.def
ci-top-final: ci-partition-final .WAIT top_final

# The abstract's LEF and Liberty are two targets of one recipe, so make may run it once for
# each. The order keeps the two runs from writing the same files at once.
$(PART)/$(PART_LEVEL)_slow.lib: | $(PART)/$(PART_LEVEL).lef

# function, from the sources alone
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ci.partition-function = signoff run signoff/$(PART_LEVEL).toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/$(PART_LEVEL).function
ci.top-function = signoff run signoff/$(TOP_LEVEL).toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/$(TOP_LEVEL).function

# early sign-off on the placed designs
# The top's run waits for the partition's final views, which it reads as the macro's.
ci.partition-early = signoff run signoff/$(PART_LEVEL).toml --early $(PART)/3_3_place.def -j $(THREADS) --out $(CI)/$(PART_LEVEL).early
ci.top-early = signoff run signoff/$(TOP_LEVEL).toml --early $(TOP)/3_3_place.def -j $(THREADS) --out $(CI)/$(TOP_LEVEL).early

ci-partition-early: ci-partition-place
ci-top-early: ci-top-place ci-partition-final

# The partition's early run takes the slot of its function checks when they end, rather than
# one that the flow's next stage needs.
ci-partition-function-early: ci-partition-function .WAIT ci-partition-early

# routed designs
# Only what signoff/pending lists may fail here.
LAYOUT_CHECKS := placement,macros,grid,routing,sdc,constrained,slack
ci.partition-layout = signoff run signoff/$(PART_LEVEL).toml --only $(LAYOUT_CHECKS) -j $(THREADS) --out $(CI)/$(PART_LEVEL).layout
ci.top-layout = signoff run signoff/$(TOP_LEVEL).toml --only $(LAYOUT_CHECKS) -j $(THREADS) --out $(CI)/$(TOP_LEVEL).layout
ci.floorplan = for level in $(PART_LEVEL) $(TOP_LEVEL); do \
		CHECK_LEVEL=$$level CHECK_DEF=$(BUILD)/$$level/final.def ./scripts/check_floorplan.tcl || exit 1; \
	done

ci-partition-layout: ci-partition-final
ci-top-layout ci-floorplan: ci-partition-final ci-top-final
ci-equivalence: ci-partition-final ci-top-final .WAIT $(PART)/eqcheck.pass $(TOP)/eqcheck.pass

# proofs of the context's surviving mutants and its unreached branch
ci.formal = $(MAKE) --no-print-directory check-formal

# proofs of the builder's, header's and input units' surviving mutants, in the proofs' job slot
# once they end, so that they never hold a slot that the flow's next stage is waiting for
ci.formal-builder = $(MAKE) --no-print-directory check-formal-builder
ci-formal-builder: | ci-formal

# the bench's bubble check against a context and a table-ready flag held back (16 minutes of
# four threads), and its reset check against ports left open (two more builds of the bench),
# so it stands outside ci and runs as make ci-bench-faults
ci.bench-faults = $(MAKE) --no-print-directory check-bench-faults

# hand-off constraints against the project's, on the hand-off views
ci.handoff = python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --out $(CI)/handoff --jobs $(THREADS)
ci-handoff: ci-partition-final ci-top-final .WAIT handoff

# derivative
# The two-lane product runs in a make of its own with PRODUCT=l2, which takes its job slots from
# this one. Its levels, build folders and stamps are apart from the release's, so neither make
# remakes a file that the other is reading. It is judged as the release is, but for the hand-off
# and the proofs.
ci-l2:
	+$(MAKE) --no-print-directory PRODUCT=l2 ci-derivative

# lane counts that the partition takes, each elaborated, and others that its guard must refuse
LANES_TAKEN := 2 4
LANES_TRIED := 1 2 3 4 5 6 7
ci.lanes = ./scripts/check_lanes.sh "$(LANES_TAKEN)" "$(LANES_TRIED)" $(CI)/lanes

ci-derivative: ci-partition-layout ci-top-layout ci-top-early ci-equivalence ci-floorplan ci-top-function \
	ci-partition-function-early ci-lanes

# verdicts
# Each check logs to its own file and prints one line, with the log's tail when it fails.
CI_FLOW := partition-place partition-final top-place top-final equivalence
CI_CHECKS := partition-function top-function partition-early top-early partition-layout top-layout floorplan \
	handoff formal formal-builder bench-faults lanes

$(CI_FLOW:%=ci-%): ci-%:
	@echo "pass $(CI_LABEL)$* (done $$(date +%T))"

$(CI_CHECKS:%=ci-%): ci-%:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%T); \
	if ( $(ci.$*) ) > $(CI_LOGS)/$*.log 2>&1; then \
		echo "pass $(CI_LABEL)$* ($$start to $$(date +%T))"; \
	else \
		echo "FAIL $(CI_LABEL)$* ($$start to $$(date +%T)), end of $(CI_LOGS)/$*.log:"; tail -30 $(CI_LOGS)/$*.log; exit 1; \
	fi

# the longest chain first, so that make gives its stages the free job slots
ci: ci-partition-layout ci-top-layout ci-top-early ci-equivalence ci-floorplan ci-handoff ci-top-function \
	ci-partition-function-early ci-formal ci-formal-builder

.PHONY: ci ci-l2 ci-derivative ci-partition-function-early $(CI_FLOW:%=ci-%) $(CI_CHECKS:%=ci-%)
