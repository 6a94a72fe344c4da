# scan and reset checks on the netlists; each level's latest netlist unless one is named
DFT_PART_NETLIST ?=
DFT_TOP_NETLIST ?=
SIMULATOR ?= tools/simulate.sh
SIM_THREADS ?= $(or $(THREADS),4)
export SIMULATOR SIM_THREADS

dft_netlists = $(if $(DFT_PART_NETLIST),--partition-netlist $(DFT_PART_NETLIST)) \
	$(if $(DFT_TOP_NETLIST),--top-netlist $(DFT_TOP_NETLIST))

# chain and macro-to-BIST map, committed as doc/scan_map.rst
scan-map:
	python3 scripts/gen_scan_map.py $(dft_netlists)

# scan shift through every chain
check-scan: check-scan-partition check-scan-top
check-scan-partition:
	python3 scripts/scan_shift.py --level $(PART_LEVEL) $(dft_netlists)
check-scan-top:
	python3 scripts/scan_shift.py --level $(TOP_LEVEL) $(dft_netlists)

# control outputs after reset, from an unknown start
check-reset-x: check-reset-x-partition-rtl check-reset-x-partition-netlist check-reset-x-top-rtl check-reset-x-top-netlist
check-reset-x-partition-%:
	python3 scripts/x_check.py --level $(PART_LEVEL) --view $* $(dft_netlists)
check-reset-x-top-%:
	python3 scripts/x_check.py --level $(TOP_LEVEL) --view $* $(dft_netlists)

check-dft: check-scan check-reset-x

# each bad netlist must fail its check
check-dft-faults:
	python3 tests/faults/dft_faults.py $(if $(DFT_PART_NETLIST),--partition-netlist $(DFT_PART_NETLIST))

.PHONY: scan-map check-scan check-scan-partition check-scan-top check-reset-x check-dft check-dft-faults
