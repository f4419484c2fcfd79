# Command lines of the simulator for the project's own checks
#
# The scripts in tests/ fill in {top}, {files} (a file list), {args}
# (plusargs) and {vcd} (a dump file).

CHECK_SIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_SIM_SEED ?= 1
# Design JSON whose RTL and bench the checks run
CHECK_DESIGN ?= design.json
CHECK_SIM_RTL = poppy sim --seed $(CHECK_SIM_SEED) -timescale 1ns/1ps --top {top} -f {files} {args}
CHECK_SIM_GATES = poppy sim --seed $(CHECK_SIM_SEED) -timescale 1ns/1ps -nospecify --top {top} -f {files} {args}
CHECK_SIM_DUMP = $(CHECK_SIM_RTL) -vcd {vcd} +vcd_arrays

.PHONY: check-reset-x check-scan check-idle-power check-probes checks-sim check-eco-mutants check-bench-periods

# Four-state run of the RTL from an unknown start
check-reset-x:
	python3 tests/reset_x.py --design $(CHECK_DESIGN) --simulator '$(CHECK_SIM_RTL)'

# Shift through every chain of the latest layout of every level, with the
# kit's cell models and no timing
check-scan:
	python3 tests/scan_chains.py --simulator '$(CHECK_SIM_GATES)' \
	  $(if $(METAL_RECORD),--metal-record porgy_vfe=$(abspath $(METAL_RECORD)))

# Workload run of the RTL, dumped for power on the latest netlists
check-idle-power:
	python3 tests/idle_power.py --design $(CHECK_DESIGN) --simulator '$(CHECK_SIM_DUMP)'

checks-sim:
	status=0; \
	for target in check-reset-x check-scan check-idle-power check-probes; do \
	  $(MAKE) --no-print-directory -f $(CHECK_SIM_MAKEFILE) $$target METAL_RECORD='$(METAL_RECORD)' || status=1; \
	done; \
	exit $$status

# Every bench run of the RTL with probes bound inside: mean-read round trip
# per bank and the end of pass 2 after the last update
check-probes:
	python3 tests/probe_check.py --design $(CHECK_DESIGN) --simulator '$(CHECK_SIM_RTL)'

# Hand-written mutants of the STATUS.CLAMPED logic, each run through the bench of
# the ECO copy, which equals the sources while no patch is open
check-eco-mutants: eco-source
	python3 tests/eco_mutants.py --design $(ECO_DESIGN) --simulator '$(CHECK_SIM_RTL)'

# Every bench run of the ECO copy at core_clk periods from 0.800 to 1.000 ns
check-bench-periods: eco-source
	python3 tests/bench_periods.py --design $(ECO_DESIGN) --simulator '$(CHECK_SIM_RTL)'
