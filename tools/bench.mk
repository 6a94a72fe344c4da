# the testbench built once as a two-state binary (poppy verilate), for runs outside sign-off
BENCH := $(BUILD)/bench$(LEVEL_SUFFIX)
BENCH_TOP := $(TOP_LEVEL)_tb
BENCH_BINARY := $(BENCH)/V$(BENCH_TOP)
BENCH_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BENCH_BINARY): $(call stamps,designs/$(TOP_LEVEL).json $(TOP_RTL) tb/$(BENCH_TOP).sv tb/auklet_wdec_tb.svh tb/auklet_wdec_pins.svh tb/fakeram7_256x32.sv)
	@mkdir -p $(BENCH)
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); b=d["bench"]; \
		print("\n".join(["+incdir+" + i for i in b["inc"] + d["inc"]] + b["files"] + d["files"] + sys.argv[2:]))' \
		designs/$(TOP_LEVEL).json tb/fakeram7_256x32.sv > $(BENCH)/sources.f
	echo "-v $(BENCH_CELLS)" >> $(BENCH)/sources.f
	poppy verilate --binary --timing -Wno-fatal -f $(BENCH)/sources.f --top-module $(BENCH_TOP) -Mdir $(BENCH) \
		-j $(THREADS) > $(BENCH)/build.log 2>&1 || { tail -20 $(BENCH)/build.log; exit 1; }

bench-binary: $(BENCH_BINARY)
.PHONY: bench-binary
