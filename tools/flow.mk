# Command lines of the team's synthesis, layout, simulation and equivalence tools

SYNTH_THREADS ?= $(THREADS)
SIM_SEED ?= 1

# Layout
# The stock flow runs on laypnr. openroad can't read laypnr's databases, so it
# only draws the pictures, from DEF.
OPENROAD_EXE := /usr/local/bin/laypnr

# Synthesis
# The top is built with its partitions as black boxes, timed by their views
# once the layout has written them. The arguments are the level, the output
# folder, the folder that the sources are named from and the sources.
define synthesize
	rm -rf $(2)
	mkdir -p $(2)
	cd $(3) && SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(ROOT)/constraints/$(1).sdc \
	SYNTH_FILES="$(4)" SYNTH_BLACKBOXES="$(call blackboxes,$(1))" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(1))" \
	SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$(1))" SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(2)/run.json $(ROOT)/tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; exit 1)
	grep -h "FLOW-04[012]" $(2)/synth.log | tail -3
endef

$(BUILD)/synth/%/synth.v: $$(call design_files,$$*) $(ROOT)/constraints/%.sdc $(ROOT)/tools/synth.tcl $(SLOW_LIBS) $$(call macro_libs,$$*)
	$(call synthesize,$*,$(@D),$(ROOT),$(call design_files,$*))

# The patched top, from the ECO's copy of the sources, named as in that copy
eco_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE)/design.json)

$(ECO_DIR)/synth/porgy_vfe/synth.v: $(ECO_DESIGN) $(ROOT)/constraints/porgy_vfe.sdc $(ROOT)/tools/synth.tcl $(SLOW_LIBS) $$(call macro_libs,porgy_vfe)
	$(call synthesize,porgy_vfe,$(@D),$(ECO_SOURCE),$(eco_files))

# Simulation
# Each run of the bench in four states, which also shows any control output
# left unknown after reset.
$(BUILD)/sim/%.log: $(call design_files,porgy_vfe) $(bench_files) $(wildcard rtl/models/*.sv)
	mkdir -p $(@D)
	poppy sim --top $(bench_top) --seed $(SIM_SEED) -timescale 1ns/1ps \
		$(call design_files,porgy_vfe) $(wildcard rtl/models/*.sv) $(bench_files) $(call bench_args,$*) > $@.part 2>&1 \
		|| (tail -20 $@.part; exit 1)
	tail -1 $@.part | grep -qx "BENCH PASS" || (tail -20 $@.part; exit 1)
	mv $@.part $@

# Equivalence of the bank's last netlist with its RTL
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the build folder's real place with its inputs one folder below.
EQ_DIR = $(realpath $(BUILD))/equivalence/vfe_bank
EQ_NETLIST = $(if $(wildcard $(call flow_results,vfe_bank)/3_place.odb),$(call flow_results,vfe_bank)/3_place.v,$(BUILD)/synth/vfe_bank/synth.v)
EQ_LIBS = $(SLOW_LIBS) $(call macro_libs,vfe_bank)
comma := ,
space := $(subst ,, )
EQ_LIB_LIST = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_LIBS),in/$(notdir $(lib)))))]

$(call flow_results,vfe_bank)/3_place.v: $(call flow_results,vfe_bank)/3_place.odb
	$(call FLOW_MAKE,vfe_bank) run RUN_SCRIPT=$(ROOT)/tools/eqcheck/write_netlist.tcl \
		RUN_LOG_NAME_STEM=3_9_netlist ODB_FILE=$< NETLIST_FILE=$@
	test -s $@

$(BUILD)/equivalence/vfe_bank/pass: $(BUILD)/synth/vfe_bank/synth.v $$(EQ_NETLIST) $(ROOT)/tools/eqcheck/vfe_bank.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp -r $(BUILD)/synth/vfe_bank/stages $(EQ_DIR)/in/stages
	cp $(EQ_LIBS) $(EQ_DIR)/in/
	python3 tools/eqcheck/without_ports.py scan_out < $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	gatesyn ref --top vfe_bank $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(call design_files,vfe_bank) \
		> $(EQ_DIR)/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	sed -e 's|@LIBS@|$(EQ_LIB_LIST)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/vfe_bank.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1 || (tail -30 eqcheck.log; exit 1)
	tail -3 $(EQ_DIR)/eqcheck.log
	touch $@

# Equivalence of the top's final netlist with its RTL, in two proofs
# The final netlist, spare cells included, is proved against the synthesis
# netlist, and that netlist against the RTL, with the synthesis stages as hints.
# The top has two clocks, so the control rule is off, and its partitions and
# SRAMs are compared at their pins. Both proofs run, and either one undecided
# fails. EQ_TOP_SYNTH and EQ_TOP_DESIGN name an ECO's synthesis and sources.
EQ_TOP_DIR = $(realpath $(BUILD))/equivalence/porgy_vfe
EQ_RTL_DIR = $(realpath $(BUILD))/equivalence/porgy_vfe_rtl
EQ_TOP_SYNTH ?= $(BUILD)/synth/porgy_vfe/synth.v
EQ_TOP_DESIGN ?= design.json
EQ_TOP_NETLIST = $(call flow_final_results,porgy_vfe)/6_final.v
EQ_TOP_LIBS = $(SLOW_LIBS) $(call macro_libs,porgy_vfe)
EQ_TOP_LIB_LIST = [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQ_TOP_LIBS),in/$(notdir $(lib)))))]

# Reference and synthesis netlist, in the folder given
# The reference boxes the partitions as the synthesis does. Their views box
# them too once the layout has written them, but before that the reference
# would hold the partitions' logic, which the netlist lacks.
define eq_top_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	cp -r $(dir $(EQ_TOP_SYNTH))stages $(1)/in/stages
	cp $(EQ_TOP_LIBS) $(1)/in/
	python3 tools/eqcheck/without_ports.py scan_out < $(EQ_TOP_SYNTH) > $(1)/in/synth.v
	gatesyn ref --top porgy_vfe $(addprefix --lib ,$(EQ_TOP_LIBS)) $(addprefix --blackbox ,$(call blackboxes,porgy_vfe)) \
		--remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(call json_get,$(EQ_TOP_DESIGN),files) \
		> $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
endef

# Jobs run in the folder given, each with its verdict line
define eq_top_run
	status=0; \
	for job in $(2); do \
	  sed -e 's|@LIBS@|$(EQ_TOP_LIB_LIST)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/$$job.yaml > $(1)/$$job.yaml; \
	  (cd $(1) && eqcheck --config $$job.yaml > $$job.log 2>&1) || status=1; \
	  verdict=$$(grep -o "Verdict: [^:(]* (exit [0-9]*)" $(1)/$$job.log | tail -1); \
	  echo "equivalence $$job: $${verdict:-no verdict}"; \
	done; \
	exit $$status
endef

.PHONY: equivalence-porgy_vfe equivalence-porgy_vfe-rtl
equivalence-porgy_vfe: $(BUILD)/equivalence/porgy_vfe/pass

equivalence-porgy_vfe-rtl: $(BUILD)/equivalence/porgy_vfe_rtl/pass

$(BUILD)/equivalence/porgy_vfe/pass: $(EQ_TOP_SYNTH) $(call json_get,$(EQ_TOP_DESIGN),files) $(EQ_TOP_NETLIST) $(ROOT)/tools/eqcheck/porgy_vfe.yaml $(ROOT)/tools/eqcheck/porgy_vfe_layout.yaml
	$(call eq_top_inputs,$(EQ_TOP_DIR))
	python3 tools/eqcheck/without_ports.py scan_out < $(EQ_TOP_NETLIST) > $(EQ_TOP_DIR)/in/netlist.v
	$(call eq_top_run,$(EQ_TOP_DIR),porgy_vfe_layout porgy_vfe)
	touch $@

# The second proof alone, which needs no layout
$(BUILD)/equivalence/porgy_vfe_rtl/pass: $(EQ_TOP_SYNTH) $(call json_get,$(EQ_TOP_DESIGN),files) $(ROOT)/tools/eqcheck/porgy_vfe.yaml
	$(call eq_top_inputs,$(EQ_RTL_DIR))
	$(call eq_top_run,$(EQ_RTL_DIR),porgy_vfe)
	touch $@
