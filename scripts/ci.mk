CI := $(BUILD)/ci
CI_LOGS := $(CI)/logs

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
$(PART)/wdec_partition_slow.lib: | $(PART)/wdec_partition.lef

# function, from the sources alone
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ci.partition-function = signoff run signoff/wdec_partition.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/wdec_partition.function
ci.top-function = signoff run signoff/auklet_wdec.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(CI)/auklet_wdec.function

# early sign-off on the placed designs
# The top's run waits for the partition's final views, which it reads as the macro's.
ci.partition-early = signoff run signoff/wdec_partition.toml --early $(PART)/3_3_place.def -j $(THREADS) --out $(CI)/wdec_partition.early
ci.top-early = signoff run signoff/auklet_wdec.toml --early $(TOP)/3_3_place.def -j $(THREADS) --out $(CI)/auklet_wdec.early

ci-partition-early: ci-partition-place
ci-top-early: ci-top-place ci-partition-final

# The partition's early run takes the slot of its function checks when they end, rather than
# one that the flow's next stage needs.
ci-partition-function-early: ci-partition-function .WAIT ci-partition-early

# routed designs
# Only what signoff/pending lists may fail here.
LAYOUT_CHECKS := placement,macros,grid,routing,sdc,constrained,slack
ci.partition-layout = signoff run signoff/wdec_partition.toml --only $(LAYOUT_CHECKS) -j $(THREADS) --out $(CI)/wdec_partition.layout
ci.top-layout = signoff run signoff/auklet_wdec.toml --only $(LAYOUT_CHECKS) -j $(THREADS) --out $(CI)/auklet_wdec.layout
ci.floorplan = for level in wdec_partition auklet_wdec; do \
		CHECK_LEVEL=$$level CHECK_DEF=$(BUILD)/$$level/final.def ./scripts/check_floorplan.tcl || exit 1; \
	done

ci-partition-layout: ci-partition-final
ci-top-layout ci-floorplan: ci-partition-final ci-top-final
ci-equivalence: ci-partition-final ci-top-final .WAIT $(PART)/eqcheck.pass $(TOP)/eqcheck.pass

# proofs of the context's surviving mutants and its unreached branch
ci.formal = $(MAKE) --no-print-directory check-formal

# hand-off constraints against the project's, on the hand-off views
ci.handoff = python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --out $(CI)/handoff --jobs $(THREADS)
ci-handoff: ci-partition-final ci-top-final .WAIT handoff

# verdicts
# Each check logs to its own file and prints one line, with the log's tail when it fails.
CI_FLOW := partition-place partition-final top-place top-final equivalence
CI_CHECKS := partition-function top-function partition-early top-early partition-layout top-layout floorplan \
	handoff formal

$(CI_FLOW:%=ci-%): ci-%:
	@echo "pass $* (done $$(date +%T))"

$(CI_CHECKS:%=ci-%): ci-%:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%T); \
	if ( $(ci.$*) ) > $(CI_LOGS)/$*.log 2>&1; then \
		echo "pass $* ($$start to $$(date +%T))"; \
	else \
		echo "FAIL $* ($$start to $$(date +%T)), end of $(CI_LOGS)/$*.log:"; tail -30 $(CI_LOGS)/$*.log; exit 1; \
	fi

# the longest chain first, so that make gives its stages the free job slots
ci: ci-partition-layout ci-top-layout ci-top-early ci-equivalence ci-floorplan ci-handoff ci-top-function \
	ci-partition-function-early ci-formal

.PHONY: ci ci-partition-function-early $(CI_FLOW:%=ci-%) $(CI_CHECKS:%=ci-%)
