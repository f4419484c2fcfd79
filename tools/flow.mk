# Command lines of the team's synthesis, layout, simulation and equivalence tools

SYNTH_THREADS ?= $(THREADS)
SIM_SEED ?= 1

# Layout
# The stock flow runs on laypnr. openroad can't read laypnr's databases, so it
# only draws the pictures, from DEF.
OPENROAD_EXE := /usr/local/bin/laypnr

# Synthesis
# The top is built with its partitions as black boxes, timed by their views
# once the layout has written them.
$(BUILD)/synth/%/synth.v: $$(call design_files,$$*) $(ROOT)/constraints/%.sdc $(ROOT)/tools/synth.tcl $(SLOW_LIBS) $$(call macro_libs,$$*)
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SDC=constraints/$*.sdc \
	SYNTH_FILES="$(call design_files,$*)" SYNTH_BLACKBOXES="$(call blackboxes,$*)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(call macro_libs,$*)" \
	SYNTH_LEFS="$(CELL_LEFS) $(call macro_lefs,$*)" SYNTH_THREADS=$(SYNTH_THREADS) \
	gatesyn --run-record $(@D)/run.json tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-04[012]" $(@D)/synth.log | tail -3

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
