BUILD ?= build
THREADS ?= 3
BUILDER_BUILD ?= $(BUILD)/formal_builder
BUILDER_TASKS := hold20 stage108 step92 valid103 open_hold open_stage short_step busy_step write103
HEADER_TASKS := parity109 parity102 late109 late102
RESET_TASKS := pending9 entry22 state9 idle22

# mutants, each a renamed copy with one change that must apply exactly once
define mutant
	mkdir -p $(@D)
	sed -e "s/^module $(1) /module $(1)_mutant /" -e "s/^module $(1) #(/module $(1)_mutant #(/" \
	    -e $(2) $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 2
	mv $@.new $@
endef

$(BUILDER_BUILD)/wdec_table_builder_m20.v: rtl/wdec_table_builder.v
	$(call mutant,wdec_table_builder,"s/assign advance = ~hold;/assign advance = ~1'b0;/")

$(BUILDER_BUILD)/wdec_table_builder_m108.v: rtl/wdec_table_builder.v
	$(call mutant,wdec_table_builder,"s/\(stage_cumulative\[4\*st +: 4\] <= keep ? cumulative\[3:0\] : match_cumulative\[4\*st +: 4\];\)/\1 end else if (st == 0) begin \1/")

$(BUILDER_BUILD)/wdec_table_builder_m92.v: rtl/wdec_table_builder.v
	$(call mutant,wdec_table_builder,"s/step2 <= 1'b0;/step2 <= advance ? step1 : step2;/")

$(BUILDER_BUILD)/wdec_table_builder_m103.v: rtl/wdec_table_builder.v
	$(call mutant,wdec_table_builder,"s/stage_entry\[32\*st +: 32\] <= entry_out;/& end else if (st == 2) begin stage_valid[st] <= 1'b1;/")

$(BUILDER_BUILD)/wdec_header_m109.v: rtl/wdec_header.v
	$(call mutant,wdec_header,"s/block_symbols\[32\*b +: 16\] <= symbols_next\[b\];/& if (b == 4) block_symbols[32*b + 16 +: 16] <= symbols_next[b];/")

$(BUILDER_BUILD)/wdec_header_m102.v: rtl/wdec_header.v
	$(call mutant,wdec_header,"s/block_symbols\[32\*b +: 16\] <= symbols_next\[b\];/& if (b == 0) block_symbols[32*b + 16 +: 16] <= symbols_next[b];/")

$(BUILDER_BUILD)/wdec_part_input_m9.v: rtl/wdec_part_input.v
	$(call mutant,wdec_part_input,"s/pending <= 2'd0;/pending <= 2'd2;/")

$(BUILDER_BUILD)/wdec_west_in_m22.v: rtl/wdec_west_in.v
	$(call mutant,wdec_west_in,"s/entry_data\[e\] <= 256'd0;/entry_data[0] <= 256'd0;/")

BUILDER_MUTANTS := $(addprefix $(BUILDER_BUILD)/,wdec_table_builder_m20.v wdec_table_builder_m108.v \
    wdec_table_builder_m92.v wdec_table_builder_m103.v wdec_header_m109.v wdec_header_m102.v \
    wdec_part_input_m9.v wdec_west_in_m22.v)

# proofs pass and weakened tasks fail, as each task's expect option says
check-formal-builder: $(BUILDER_MUTANTS)
	BUILDER_BUILD=$(abspath $(BUILDER_BUILD)) sby -f -j $(THREADS) --prefix $(BUILDER_BUILD)/table \
	    formal/builder_table.sby $(BUILDER_TASKS)
	BUILDER_BUILD=$(abspath $(BUILDER_BUILD)) sby -f -j $(THREADS) --prefix $(BUILDER_BUILD)/header \
	    formal/builder_header.sby $(HEADER_TASKS)
	BUILDER_BUILD=$(abspath $(BUILDER_BUILD)) sby -f -j $(THREADS) --prefix $(BUILDER_BUILD)/reset \
	    formal/builder_reset.sby $(RESET_TASKS)
	@for task in $(BUILDER_TASKS); do \
	    printf '%-12s %s\n' $$task "$$(cut -d' ' -f1 $(BUILDER_BUILD)/table_$$task/status)"; \
	done
	@for task in $(HEADER_TASKS); do \
	    printf '%-12s %s\n' $$task "$$(cut -d' ' -f1 $(BUILDER_BUILD)/header_$$task/status)"; \
	done
	@for task in $(RESET_TASKS); do \
	    printf '%-12s %s\n' $$task "$$(cut -d' ' -f1 $(BUILDER_BUILD)/reset_$$task/status)"; \
	done

.PHONY: check-formal-builder
