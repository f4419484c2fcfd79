# Floorplan, placement, clock tree, routing, ECO and views of every level

FLOW_LEVELS    = vfe_bank vfe_encoder porgy_vfe
FLOW_PARTITIONS = vfe_bank vfe_encoder
FLOW_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK      ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS   ?= 8
FLOW_PLATFORM  ?= asap7
FLOW_NETLISTS  ?= $(FLOW_ROOT)/build/synth
FLOW_SDCS      ?= $(FLOW_ROOT)/constraints
# The functional ECO's synthesis, from the patched copy of the sources
FLOW_PATCH_NETLISTS ?= $(FLOW_ROOT)/build/eco/synth
OPENROAD_EXE   ?= $(shell command -v openroad)
VIEWER_EXE     ?= $(shell command -v openroad)

# The platform sets its own list, so this one must come from the command line.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_netlist = $(FLOW_NETLISTS)/$(1)/synth.v
flow_results = $(FLOW_WORK)/results/$(FLOW_PLATFORM)/$(1)/base
flow_eco_results = $(FLOW_WORK)/results/$(FLOW_PLATFORM)/$(1)/eco
flow_logs    = $(FLOW_WORK)/logs/$(FLOW_PLATFORM)/$(1)/base
flow_reports = $(FLOW_WORK)/reports/$(FLOW_PLATFORM)/$(1)/base

# The netlist is copied in by hand and the stock synthesis step is kept out
# with -o, or every make call would run it again.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	FLOW_DIR=$(FLOW_ROOT)/flow \
	FLOW_NETLIST=$(call flow_netlist,$(1)) \
	FLOW_SDC=$(FLOW_SDCS)/$(1).sdc \
	FLOW_WORK=$(FLOW_WORK) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(call flow_results,$(1))/1_2_yosys.v \
	-o $(call flow_results,$(1))/1_2_yosys.sdc

.PHONY: floorplan place finish eco pictures abstracts
floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
place: $(addprefix place-,$(FLOW_LEVELS))
finish: $(addprefix finish-,$(FLOW_PARTITIONS))
eco: $(addprefix eco-,$(FLOW_PARTITIONS))
pictures: $(addprefix picture-,$(FLOW_LEVELS)) $(addprefix picture-routed-,$(FLOW_PARTITIONS))
abstracts: $(addprefix abstract-,$(FLOW_PARTITIONS))

# Netlist hand-over
.PRECIOUS: $(FLOW_WORK)/results/$(FLOW_PLATFORM)/%/base/1_2_yosys.v
$(FLOW_WORK)/results/$(FLOW_PLATFORM)/%/base/1_2_yosys.v: $$(call flow_netlist,$$*) $(FLOW_SDCS)/%.sdc
	mkdir -p $(dir $@)
	cp $< $@
	cp $(FLOW_SDCS)/$*.sdc $(dir $@)1_2_yosys.sdc
	rm -f $(dir $@)1_synth.odb

# Stages
.PHONY: floorplan-% place-% defs-% picture-% timing-% abstract-%
floorplan-%: $(FLOW_WORK)/results/$(FLOW_PLATFORM)/%/base/1_2_yosys.v
	$(call FLOW_MAKE,$*) floorplan

# Placed timing and congestion
FLOW_TIMING = FLOW_REPORTS=$(call flow_reports,$(1)) \
	$(call FLOW_MAKE,$(1)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_9_report

place-%: $(FLOW_WORK)/results/$(FLOW_PLATFORM)/%/base/1_2_yosys.v
	$(call FLOW_MAKE,$*) place
	$(call FLOW_TIMING,$*)

timing-%:
	$(call FLOW_TIMING,$*)

# Clock tree, routing and fill, each from the database of the stage before
.PHONY: cts-% grt-% route-% finish-% eco-% eco-final-%
cts-%: $(FLOW_WORK)/results/$(FLOW_PLATFORM)/%/base/1_2_yosys.v
	$(call FLOW_MAKE,$*) cts

grt-%: $(FLOW_WORK)/results/$(FLOW_PLATFORM)/%/base/1_2_yosys.v
	$(call FLOW_MAKE,$*) grt

route-%: $(FLOW_WORK)/results/$(FLOW_PLATFORM)/%/base/1_2_yosys.v
	$(call FLOW_MAKE,$*) route

finish-%: $(FLOW_WORK)/results/$(FLOW_PLATFORM)/%/base/1_2_yosys.v
	$(call FLOW_MAKE,$*) finish

# Timing ECO on the routed database, written as the fill stage of its own
# variant, from which the final report and the GDS are made again
eco-%: finish-%
	mkdir -p $(call flow_eco_results,$*)
	FLOW_ECO_RESULTS=$(call flow_eco_results,$*) \
	$(call FLOW_MAKE,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) eco-final-$*

# Final report, DEF and GDS of the ECO variant alone, from its saved fill database
eco-final-%:
	$(call FLOW_MAKE,$*) FLOW_VARIANT=eco do-6_report do-gds
	cp $(call flow_eco_results,$*)/6_1_fill.sdc $(call flow_eco_results,$*)/6_final.sdc

# Functional ECO on the final database of the ECO stage, written as the fill
# stage of its own variant. The registers named here are those whose logic the
# RTL change reaches; registers new to the RTL are found on their own.
PATCH_REGISTERS_porgy_vfe ?=
flow_patch_results = $(FLOW_WORK)/results/$(FLOW_PLATFORM)/$(1)/patch
# Levels whose final layout is the patch's rather than the ECO stage's, while
# a functional ECO is released as a patch
FLOW_PATCH_LEVELS ?=
# Levels whose final layout is the metal-only change's, while one is released
FLOW_METAL_LEVELS ?=
flow_final_variant = $(if $(filter $(1),$(FLOW_METAL_LEVELS)),metal,$(if $(filter $(1),$(FLOW_PATCH_LEVELS)),patch,eco))
flow_final_results = $(FLOW_WORK)/results/$(FLOW_PLATFORM)/$(1)/$(call flow_final_variant,$(1))
# The sign-off configuration that judges a patched layout, with its frozen table
flow_final_signoff = $(if $(filter $(1),$(FLOW_METAL_LEVELS)),$(1)_metal,$(if $(filter $(1),$(FLOW_PATCH_LEVELS)),$(1)_eco,$(1)))
flow_patch_signoff = $(1)_eco
flow_patch_objects = $(FLOW_WORK)/objects/$(FLOW_PLATFORM)/$(1)/patch
FLOW_PATCH_LEFS = $(wildcard $(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
	$(FLOW_HOME)/platforms/$(FLOW_PLATFORM)/lef/fakeram*.lef $(FLOW_WORK)/abstract/*.lef)

.PHONY: patch-%
patch-%: $(FLOW_PATCH_NETLISTS)/%/synth.v
	test -s $(call flow_eco_results,$*)/6_final.odb
	mkdir -p $(call flow_patch_results,$*) $(call flow_patch_objects,$*)
	python3 $(FLOW_ROOT)/flow/scripts/eco_patch.py --new $< --base $(call flow_eco_results,$*)/6_final.v \
	  --registers $(PATCH_REGISTERS_$*) --lef $(FLOW_PATCH_LEFS) --lib $(SLOW_LIBS) \
	  --tcl $(call flow_patch_objects,$*)/edits.tcl --summary $(call flow_patch_objects,$*)/edits.json
	FLOW_PATCH_EDITS=$(call flow_patch_objects,$*)/edits.tcl FLOW_PATCH_RESULTS=$(call flow_patch_results,$*) \
	$(call FLOW_MAKE,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/patch.tcl RUN_LOG_NAME_STEM=7_patch
	$(call FLOW_MAKE,$*) FLOW_VARIANT=patch do-6_report do-gds
	cp $(call flow_patch_results,$*)/6_1_fill.sdc $(call flow_patch_results,$*)/6_final.sdc
	python3 $(FLOW_ROOT)/flow/scripts/frozen_except.py --check $(FLOW_ROOT)/signoff/$(call flow_patch_signoff,$*).toml \
	  $(call flow_patch_results,$*)/removed.txt $(call flow_patch_results,$*)/patch.json

# Metal-only ECO on the final database of the ECO stage, written as the fill
# stage of its own variant. The plan in METAL_PLAN_<level> maps the change
# onto spare cells; no cell is added, removed, moved or resized.
METAL_PLAN_porgy_vfe ?=
METAL_MIN_LAYER ?= M2
METAL_MAX_LAYER ?= M4
flow_metal_results = $(FLOW_WORK)/results/$(FLOW_PLATFORM)/$(1)/metal
flow_metal_objects = $(FLOW_WORK)/objects/$(FLOW_PLATFORM)/$(1)/metal

.PHONY: metal-%
metal-%: $(FLOW_PATCH_NETLISTS)/%/synth.v
	test -n "$(METAL_PLAN_$*)"
	test -s $(call flow_eco_results,$*)/6_final.odb
	mkdir -p $(call flow_metal_results,$*) $(call flow_metal_objects,$*)
	python3 $(FLOW_ROOT)/flow/scripts/metal_plan.py --plan $(FLOW_ROOT)/$(METAL_PLAN_$*) \
	  --base $(call flow_eco_results,$*)/6_final.v --new $< --def $(call flow_eco_results,$*)/6_final.def \
	  --spares $(call flow_results,$*)/spares.json --lef $(FLOW_PATCH_LEFS) --lib $(SLOW_LIBS) \
	  --tcl $(call flow_metal_objects,$*)/edits.tcl --mapping $(call flow_metal_objects,$*)/mapping.json \
	  --table $(call flow_metal_objects,$*)/plan.rst
	FLOW_METAL_EDITS=$(call flow_metal_objects,$*)/edits.tcl FLOW_METAL_RESULTS=$(call flow_metal_results,$*) \
	METAL_MIN_LAYER=$(METAL_MIN_LAYER) METAL_MAX_LAYER=$(METAL_MAX_LAYER) \
	$(call FLOW_MAKE,$*) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/metal.tcl RUN_LOG_NAME_STEM=7_metal
	$(call FLOW_MAKE,$*) FLOW_VARIANT=metal do-6_report do-gds
	cp $(call flow_metal_results,$*)/6_1_fill.sdc $(call flow_metal_results,$*)/6_final.sdc
	python3 $(FLOW_ROOT)/flow/scripts/metal_record.py --mapping $(call flow_metal_objects,$*)/mapping.json \
	  --routing $(call flow_metal_results,$*)/metal_routing.json --released $(call flow_eco_results,$*)/6_final.def \
	  --changed $(call flow_metal_results,$*)/6_final.def > $(call flow_metal_results,$*)/metal.json.part
	mv $(call flow_metal_results,$*)/metal.json.part $(call flow_metal_results,$*)/metal.json

# DEF copies of the floorplan and the placement, for the pictures and the check
defs-%:
	for stage in 2_floorplan 3_place; do \
	  $(call FLOW_MAKE,$*) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=$${stage}_def \
	    ODB_FILE=$(call flow_results,$*)/$${stage}.odb DEF_FILE=$(call flow_results,$*)/$${stage}.def || exit 1; \
	done

# Spare groups are ringed on each picture, since a group is only a few pixels.
mark_spares = python3 $(FLOW_ROOT)/flow/scripts/mark_spares.py --def $(2) --record $(call flow_results,$(1))/spares.json --image $(3)

picture-%: defs-%
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM_DIR=$(FLOW_HOME)/platforms/$(FLOW_PLATFORM) \
	FLOW_DEF=$(call flow_results,$*)/3_place.def FLOW_IMAGE=$(FLOW_ROOT)/doc/images/$*_placed.png \
	FLOW_LEFS="$(wildcard $(FLOW_WORK)/abstract/*.lef)" \
	$(VIEWER_EXE) -gui -no_init $(FLOW_ROOT)/flow/scripts/picture.tcl
	$(call mark_spares,$*,$(call flow_results,$*)/3_place.def,$(FLOW_ROOT)/doc/images/$*_placed.png)

# The routed picture leaves out the rails and the lowest wires, which would
# cover the cells.
# The top's picture draws the partitions from their LEF and leaves out the
# power mesh above M7, which would hide the signal routing.
picture-routed-porgy_vfe:
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM_DIR=$(FLOW_HOME)/platforms/$(FLOW_PLATFORM) \
	FLOW_DEF=$(call flow_final_results,porgy_vfe)/6_final.def FLOW_IMAGE=$(FLOW_ROOT)/doc/images/porgy_vfe_routed.png \
	FLOW_LEFS="$(wildcard $(FLOW_WORK)/abstract/*.lef)" FLOW_HIDDEN_LAYERS="M1 M2 V1 M8 V8 M9" FLOW_IMAGE_WIDTH=480 \
	$(VIEWER_EXE) -gui -no_init $(FLOW_ROOT)/flow/scripts/picture.tcl
	$(call mark_spares,porgy_vfe,$(call flow_final_results,porgy_vfe)/6_final.def,$(FLOW_ROOT)/doc/images/porgy_vfe_routed.png)

# The patched region of the top: its new cells and the released cells it removed
picture-patch-porgy_vfe:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/eco_picture.py --out $(FLOW_ROOT)/doc/images/porgy_vfe_patch.png

picture-routed-%:
	QT_QPA_PLATFORM=offscreen FLOW_PLATFORM_DIR=$(FLOW_HOME)/platforms/$(FLOW_PLATFORM) \
	FLOW_DEF=$(call flow_eco_results,$*)/6_final.def FLOW_IMAGE=$(FLOW_ROOT)/doc/images/$*_routed.png \
	FLOW_LEFS="" FLOW_HIDDEN_LAYERS="M1 M2 V1" FLOW_IMAGE_WIDTH=300 \
	$(VIEWER_EXE) -gui -no_init $(FLOW_ROOT)/flow/scripts/picture.tcl
	$(call mark_spares,$*,$(call flow_eco_results,$*)/6_final.def,$(FLOW_ROOT)/doc/images/$*_routed.png)

# Partition views for the top, from the final database
# Each corner's timing view is written in a session that has only that
# corner's libraries, since with both loaded the fast view takes the slow
# clock-to-output. The LEF comes with the slow one.
FLOW_VIEW_CORNERS = slow typical fast
abstract-%: eco-%
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views-$*

.PHONY: views-%
views-%:
	mkdir -p $(FLOW_WORK)/abstract
	for corner in $(FLOW_VIEW_CORNERS); do \
	  FLOW_LEVEL=$* FLOW_ABSTRACT=$(FLOW_WORK)/abstract \
	  $(call FLOW_MAKE,$*) FLOW_VARIANT=eco CORNERS=$$corner run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=8_abstract_$$corner || exit 1; \
	done

# Floorplan check, and the spare cells of the placed DEFs
# Both checks run, and the target fails if either did.
.PHONY: check-floorplan
FLOW_CHECK_LEVELS ?= $(FLOW_PARTITIONS)
check-floorplan: $(addprefix defs-,$(FLOW_CHECK_LEVELS))
	status=0; \
	python3 $(FLOW_ROOT)/flow/scripts/check_floorplan.py --work $(FLOW_WORK) $(FLOW_CHECK_LEVELS) || status=1; \
	python3 $(FLOW_ROOT)/scripts/check_spares.py --stage 3_place --levels $(FLOW_CHECK_LEVELS) \
	  $(foreach level,$(FLOW_CHECK_LEVELS),--def $(level)=$(call flow_results,$(level))/3_place.def \
	  --record $(level)=$(call flow_results,$(level))/spares.json) || status=1; \
	exit $$status
