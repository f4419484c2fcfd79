# Porgy-VFE: simulation, synthesis, layout and sign-off

LEVELS := vfe_bank vfe_encoder porgy_vfe
PARTITIONS := vfe_bank vfe_encoder
LEVEL ?= porgy_vfe
CASE ?= workload
THREADS ?= 8

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Release whose routed top the functional ECO patches
ECO_BASE ?= v1.1
ECO_BASE_DIR := $(BUILD)/base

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

# Sources of the release, taken from git whenever ECO_BASE names another commit
.PHONY: FORCE
$(ECO_BASE_DIR)/source: FORCE
	mkdir -p $(@D)
	commit=$$(git rev-parse --verify --quiet '$(ECO_BASE)^{commit}') || { echo "ECO_BASE $(ECO_BASE) names no commit"; exit 1; }; \
	if [ "$$(cat $@ 2>/dev/null)" != "$$commit" ]; then \
	  rm -rf $(@D)/rtl $(@D)/design.json; \
	  git archive $$commit rtl design.json | tar -x -C $(@D) && echo $$commit > $@; \
	fi

# Floorplan, placement and views
include flow/flow.mk

# Tool command lines
include tools/flow.mk

# Own checks of the targets that sign-off does not measure
include scripts/checks.mk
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
CI_STEPS := model-test $(foreach level,$(LEVELS),ci-function-$(level)) check-reset-x \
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

# Sign-off of every level from a clean build, partitions first
# Each level goes through its ECO step; the partitions' views come from
# their final databases before the top is synthesized against them. The top
# is laid out from the release's RTL and then patched to the current RTL. The
# project's own checks follow the sign-off runs, whose reports some of them read,
# and the hand-off views come last, from the final layouts and sign-off's
# extraction.
signoff:
	rm -rf $(BUILD)/synth $(BUILD)/base $(BUILD)/flow $(BUILD)/equivalence $(BUILD)/signoff $(BUILD)/handoff $(BUILD)/handoff_work
	$(MAKE) $(foreach level,$(PARTITIONS),$(BUILD)/synth/$(level)/synth.v)
	$(MAKE) abstracts
	$(MAKE) $(BUILD)/synth/porgy_vfe/synth.v
	$(MAKE) eco-porgy_vfe
	$(MAKE) patch-porgy_vfe
	status=0; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(THREADS) || status=1; done; \
	$(MAKE) equivalence-porgy_vfe || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) checks-sim || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) check-handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/sim $(BUILD)/synth $(BUILD)/equivalence $(BUILD)/signoff $(BUILD)/lib
