# Porgy-VFE: simulation, synthesis, layout and sign-off

LEVELS := vfe_bank vfe_encoder porgy_vfe
PARTITIONS := vfe_bank vfe_encoder
LEVEL ?= porgy_vfe
CASE ?= workload
THREADS ?= 8

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.DEFAULT_GOAL := ci
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# Design files
# Each level's JSON lists its sources, macros and bench, so the rules read them
# from there.
design_json = $(if $(filter porgy_vfe,$(1)),design.json,designs/$(1).json)
json_get = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := (value or {}).get(key) for key in sys.argv[2:]]; print(" ".join(value) if isinstance(value, list) else value or "")' $(1) $(2))
design_files = $(call json_get,$(call design_json,$(1)),files)
design_macros = $(call json_get,$(call design_json,$(1)),macros)
bench_top = $(call json_get,design.json,bench top)
bench_files = $(call json_get,design.json,bench files)
# A run is named by its plusargs' values, such as overflow-overflow_late.
bench_table = python3 -c 'import json, sys; runs = {"-".join(word.split("=", 1)[1] for word in run.split()): run for run in json.load(open("design.json"))["bench"]["plusargs"]}; print(" ".join(runs) if len(sys.argv) == 1 else runs[sys.argv[1]])'
bench_runs = $(shell $(bench_table))
bench_args = $(shell $(bench_table) $(1))

# Libraries at the slow corner, in all three threshold flavours
# The kit packs most of its Liberty files, so they are unpacked under build/lib.
FLAVOURS := LVT RVT SLVT
PACKED_LIBS := $(foreach flavour,$(FLAVOURS),\
	asap7sc7p5t_AO_$(flavour)_SS_nldm_211120 asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122 \
	asap7sc7p5t_OA_$(flavour)_SS_nldm_211120 asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120)
SLOW_LIBS := $(addprefix $(BUILD)/lib/,$(addsuffix .lib,$(PACKED_LIBS))) \
	$(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	mkdir -p $(@D)
	gzip -dc $< > $@

# Macro views of a level: the kit's SRAMs, and the partitions' own views
# once the layout has written them.
macro_libs = $(foreach macro,$(call design_macros,$(1)),\
	$(if $(filter $(macro),$(PARTITIONS)),$(wildcard $(BUILD)/flow/abstract/$(macro)_slow.lib),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib))
macro_lefs = $(foreach macro,$(call design_macros,$(1)),\
	$(if $(filter $(macro),$(PARTITIONS)),$(wildcard $(BUILD)/flow/abstract/$(macro).lef),$(PLATFORM_DIR)/lef/$(macro).lef))
blackboxes = $(filter $(PARTITIONS),$(call design_macros,$(1)))

# Functional ECO sources
# An ECO leaves the released sources as they are. Its RTL and bench changes are
# patches in eco/, applied to a copy of the sources under build/eco/source,
# whose design JSON names its files from the project's root. The patch stage
# (make patch-porgy_vfe) takes its netlist from that copy.
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/cases design.json

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*') scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json build/eco/source > $@.part
	mv $@.part $@

# Floorplan, placement and views
include flow/flow.mk

# Tool command lines
include tools/flow.mk

# Own checks of the targets that sign-off does not measure
include scripts/checks.mk
include scripts/grade.mk
include scripts/docs.mk
include flow/handoff.mk
include tools/sim.mk

# Protocol models, outside CI
-include model/murphi/model.mk

.PHONY: sim bench synth synth-all equivalence early model model-test ci ci-floorplan signoff clean

sim: $(BUILD)/sim/$(CASE).log

bench: $(foreach run,$(bench_runs),$(BUILD)/sim/$(run).log)

synth: $(BUILD)/synth/$(LEVEL)/synth.v

synth-all: $(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/synth.v)

equivalence: $(BUILD)/equivalence/vfe_bank/pass

# Constraints and taps before routing
# The bank is judged on its placed layout, the other levels on their netlists.
early_input = $(if $(filter vfe_bank,$(1)),$(call flow_results,vfe_bank)/3_place.def,$(BUILD)/synth/$(1)/synth.v)

early: $(foreach level,$(LEVELS),early-$(level))

early-%: $$(if $$(filter vfe_bank,$$*),defs-vfe_bank,$(BUILD)/synth/$$*/synth.v)
	signoff run signoff/$*.toml --early $(call early_input,$*) --out $(BUILD)/signoff/early/$* -j $(THREADS)

# Checks on every landing
# Every step runs even after one has failed, and CI fails if any did. CI
# places only the bank, so the floorplan check covers the bank alone.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS := model-test $(foreach level,$(LEVELS),ci-function-$(level)) check-eco-mutants check-bench-periods check-reset-x \
	synth-all place-vfe_bank equivalence $(foreach level,$(LEVELS),early-$(level)) ci-floorplan

# Reference model against its hand-worked examples
model-test:
	python3 -m pytest -q model/test_model.py

ci-function-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci/$* -j $(THREADS)

ci-floorplan:
	$(MAKE) check-floorplan FLOW_PARTITIONS=vfe_bank

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "CI step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of every level from a clean build
# The partitions are laid out first, and their views come from their final
# databases before the top is synthesized against them. The partitions'
# sign-off runs start as soon as their layouts exist, beside the top's layout
# work. The top's run waits for them, because its levels and power checks read
# the partitions' own reports (a top judged earlier fails both). Each run
# writes its log to build/signoff/NAME.log. The project's own checks follow the
# sign-off runs, whose reports some of them read, and the hand-off views come
# last, from the final layouts and sign-off's extraction.
SIGNOFF_THREADS ?= 4
SIGNOFF_CONFIGS := $(PARTITIONS) porgy_vfe
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) > $(BUILD)/signoff/$(1).log 2>&1

signoff:
	rm -rf $(BUILD)/synth $(BUILD)/eco $(BUILD)/flow $(BUILD)/equivalence $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/handoff_work $(BUILD)/checks
	mkdir -p $(BUILD)/signoff
	$(MAKE) $(foreach level,$(PARTITIONS),$(BUILD)/synth/$(level)/synth.v)
	$(MAKE) abstracts
	status=0; \
	$(call signoff_run,vfe_bank) & bank=$$!; \
	$(call signoff_run,vfe_encoder) & encoder=$$!; \
	$(MAKE) $(BUILD)/synth/porgy_vfe/synth.v && $(MAKE) eco-porgy_vfe || status=1; \
	wait $$bank $$encoder; \
	$(call signoff_run,porgy_vfe); \
	for config in $(SIGNOFF_CONFIGS); do \
	  tail -1 $(BUILD)/signoff/$$config.log | sed "s/^/$$config: /"; \
	  tail -1 $(BUILD)/signoff/$$config.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	$(MAKE) equivalence-porgy_vfe || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-sim || status=1; \
	$(MAKE) check-eco-mutants || status=1; \
	$(MAKE) check-bench-periods || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/sim $(BUILD)/synth $(BUILD)/eco $(BUILD)/equivalence $(BUILD)/signoff $(BUILD)/lib
