BUILD ?= build
THREADS ?= 4
FORMAL_BUILD ?= $(BUILD)/formal
FORMAL_TASKS := miter101 reach101 ports101 open101 miter29 open29 branch5 reach_branch open_branch \
	miter24_l2 open24_l2 reach_branch_l2 symbols_l2 open_symbols_l2 reach91

# mutants of the context, each a renamed copy with one change that must apply exactly once
$(FORMAL_BUILD)/wdec_context_m101.v: rtl/wdec_context.v
	mkdir -p $(@D)
	sed -e "s/^module wdec_context #(/module wdec_context_mutant #(/" \
	    -e "s/(ready_granted & ~grant_last)/(ready_granted \& 1'b1)/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 2
	mv $@.new $@

$(FORMAL_BUILD)/wdec_context_m29.v: rtl/wdec_context.v
	mkdir -p $(@D)
	sed -e "s/^module wdec_context #(/module wdec_context_mutant #(/" \
	    -e "s/held_taken = (held > {1'b0, bits_head}) ? held - {1'b0, bits_head} : 6'd0;/held_taken = ((held > {1'b0, bits_head}) ? held - {1'b0, bits_head} : 6'd0) \& 6'b101111;/" \
	    $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 2
	mv $@.new $@

$(FORMAL_BUILD)/wdec_context_m91.v: rtl/wdec_context.v
	mkdir -p $(@D)
	sed -e "s/^module wdec_context #(/module wdec_context_mutant #(/" \
	    -e "s/assign finished = active & ~word_here & owed_none/assign finished = 1'b1 \& owed_none/" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 2
	mv $@.new $@

# proofs pass and planted faults fail, as each task's expect option says
check-formal: $(FORMAL_BUILD)/wdec_context_m101.v $(FORMAL_BUILD)/wdec_context_m29.v $(FORMAL_BUILD)/wdec_context_m91.v
	sby -f --prefix $(FORMAL_BUILD)/router_input formal/router_input.sby reach_pop2_l2
	FORMAL_BUILD=$(abspath $(FORMAL_BUILD)) sby -f -j $(THREADS) --prefix $(FORMAL_BUILD)/wdec_context \
	    formal/wdec_context.sby $(FORMAL_TASKS)
	@printf '%-16s %s\n' reach_pop2_l2 "$$(cut -d' ' -f1 $(FORMAL_BUILD)/router_input_reach_pop2_l2/status)"
	@for task in $(FORMAL_TASKS); do \
	    printf '%-16s %s\n' $$task "$$(cut -d' ' -f1 $(FORMAL_BUILD)/wdec_context_$$task/status)"; \
	done

.PHONY: check-formal
