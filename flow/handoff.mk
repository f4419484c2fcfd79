# Hand-off views of every level, from the final databases and the sign-off runs

HANDOFF      ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_MODES := func shift
HANDOFF_NLDM := $(PLATFORM_DIR)/lib/NLDM
# The constraints are written by the layout tool from the final DEF, as
# sign-off reads them.
HANDOFF_OPENROAD ?= $(OPENROAD_EXE)

# Sign-off corners and the flow's names of the same views
HANDOFF_CORNERS := SS TT FF
handoff_view = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

handoff_final = $(call flow_final_results,$(1))/6_final.$(2)
handoff_spef = $(BUILD)/signoff/$(call flow_final_signoff,$(1))/parasitics/$(2).spef
HANDOFF_SRAMS = $(filter-out $(PARTITIONS),$(sort $(foreach level,$(LEVELS),$(call design_macros,$(level)))))

# Cell libraries of a corner, as sign-off reads them
# The kit's clock gate times its clock arc only when ENA or SE is high, so
# OpenSTA passes no edge through a gate whose enable is held. The condition is
# taken out of our copies of the sequential libraries, as sign-off does.
handoff_cell_libs = $(foreach flavour,$(FLAVOURS),\
	$(HANDOFF_NLDM)/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	$(HANDOFF_NLDM)/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
	$(HANDOFF_NLDM)/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)
handoff_macro_libs = $(addprefix $(HANDOFF_NLDM)/,$(addsuffix .lib,$(HANDOFF_SRAMS))) \
	$(foreach macro,$(call blackboxes,$(1)),$(HANDOFF)/$(macro)/$(macro)_$(call handoff_view,$(2)).lib)
handoff_libs = $(call handoff_cell_libs,$(2)) $(call handoff_macro_libs,$(1),$(2))
handoff_lefs = $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
	$(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(HANDOFF_SRAMS))) \
	$(foreach macro,$(call blackboxes,$(1)),$(HANDOFF)/$(macro)/$(macro).lef)

HANDOFF_SEQ_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach flavour,$(FLAVOURS),\
	$(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(HANDOFF_WORK)/lib/asap7sc7p5t_SEQ_%.lib: $(HANDOFF_NLDM)/asap7sc7p5t_SEQ_%.lib
	mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@
	test $$(wc -l < $<) -gt $$(wc -l < $@) || { echo "handoff: no clock gate condition found in $<"; exit 1; }

# Layout tool sessions on a level's final database, logged outside the flow's folders
HANDOFF_SESSION = $(call FLOW_MAKE,$(1)) FLOW_VARIANT=$(call flow_final_variant,$(1)) \
	LOG_DIR=$(HANDOFF_WORK)/$(1)/logs OBJECTS_DIR=$(HANDOFF_WORK)/$(1)/objects REPORTS_DIR=$(HANDOFF_WORK)/$(1)/reports

# The top's views are timed with the partitions' hand-off views of the same corner.
handoff_flow_libs = $(foreach macro,$(call design_macros,$(1)),\
	$(if $(filter $(macro),$(PARTITIONS)),$(HANDOFF)/$(macro)/$(macro)_$(2).lib,$(HANDOFF_NLDM)/$(macro).lib))
HANDOFF_TOP_LIBS = SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $(call handoff_flow_libs,$(1),slow)' \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(call handoff_flow_libs,$(1),typical)' \
	FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $(call handoff_flow_libs,$(1),fast)'

handoff_inputs = $(call handoff_final,$(1),odb) $(call handoff_final,$(1),def) $(call handoff_final,$(1),gds) \
	$(call handoff_final,$(1),spef) $(call handoff_final,$(1),sdc) $(BUILD)/signoff/$(call flow_final_signoff,$(1))/report.json \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) \
	$(if $(filter $(1),$(PARTITIONS)),$(foreach view,$(FLOW_VIEW_CORNERS),$(FLOW_WORK)/abstract/$(1)_$(view).lib) $(FLOW_WORK)/abstract/$(1).lef)

.PHONY: handoff check-handoff

handoff: $(addprefix handoff-,$(LEVELS))
	rm -f $(HANDOFF)/README $(HANDOFF)/MANIFEST
	printf '%s\n' \
	  "Porgy-VFE hand-off, one folder a level, written by make handoff from the final (ECO) layouts and the sign-off runs." \
	  "Corners: SS, TT and FF, which the Liberty file names call slow, typical and fast." \
	  "ASAP7 has one set of RC rules, so LEVEL.spef is the one extraction of sign-off and serves the slow and the fast corner alike." \
	  "The SDC of each mode is written once a corner (LEVEL_MODE_CORNER.sdc), because the port delays count from the register nearest the mean clock arrival at that corner." \
	  "The SDC is in ps and fF, and it sets propagated clocks, the 5% derates and 10% on the SRAMs, which have a typical view only." \
	  "Time with the kit's sequential Liberty without the clock gates' when condition on CLK to GCLK, or registers behind a gate with SE held high are left untimed." \
	  "LEVEL.v is the timing netlist and LEVEL.pg.v the power-aware one for LVS; both leave out fill, decap and tap cells." \
	  "The top's GDS holds the partitions' layouts, and the top's Liberty is timed with the partitions' views of its corner." \
	  > $(HANDOFF)/README
	cd $(HANDOFF) && { \
	  echo "# commit $$(git -C $(ROOT) rev-parse HEAD)"; \
	  echo "# tree $$(if [ -z "$$(git -C $(ROOT) status --porcelain)" ]; then echo clean; else echo modified; fi)"; \
	  echo "# path bytes sha256"; \
	  find . -type f ! -name MANIFEST ! -name MANIFEST.part | sed 's|^\./||' | sort | while read -r file; do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
	  done; \
	} > MANIFEST.part && mv MANIFEST.part MANIFEST
	wc -l $(HANDOFF)/MANIFEST

handoff-porgy_vfe: $(addprefix handoff-,$(PARTITIONS))

handoff-%: $(HANDOFF_SEQ_LIBS)
	@missing=0; for file in $(call handoff_inputs,$*); do \
	  test -s $$file || { echo "handoff: $$file is missing, run make signoff first"; missing=1; }; \
	done; exit $$missing
	rm -rf $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*

# Layout and parasitics
	cp $(call handoff_final,$*,gds) $(HANDOFF)/$*/$*.gds
	$(if $(call blackboxes,$*),$(PYTHON_EXE) $(ROOT)/scripts/check_handoff.py gds $(HANDOFF)/$*/$*.gds \
	  $(foreach macro,$(call blackboxes,$*),$(call handoff_final,$(macro),gds)))
	for corner in $(HANDOFF_CORNERS); do \
	  cmp -s $(call handoff_spef,$*,SS) $(call handoff_spef,$*,$$corner) \
	    || { echo "handoff: sign-off's $$corner parasitics differ from SS, so one SPEF cannot serve every corner"; exit 1; }; \
	done
	cp $(call handoff_spef,$*,SS) $(HANDOFF)/$*/$*.spef

# Netlists
	HANDOFF_LEVEL=$* HANDOFF_DIR=$(HANDOFF)/$* \
	$(call HANDOFF_SESSION,$*) run RUN_SCRIPT=$(ROOT)/flow/handoff/netlist.tcl RUN_LOG_NAME_STEM=netlist > /dev/null
	test -s $(HANDOFF)/$*/$*.v && test -s $(HANDOFF)/$*/$*.pg.v

# Abstract and timing views
# The partitions' views are those the top was built and signed off with. The
# top's are written the same way, one corner a session.
	$(if $(filter $*,$(PARTITIONS)),cp $(FLOW_WORK)/abstract/$*.lef $(FLOW_WORK)/abstract/$*_*.lib $(HANDOFF)/$*/)
	$(if $(filter $*,$(PARTITIONS)),,for view in $(FLOW_VIEW_CORNERS); do \
	  FLOW_LEVEL=$* FLOW_ABSTRACT=$(HANDOFF)/$* $(call HANDOFF_SESSION,$*) $(call HANDOFF_TOP_LIBS,$*) CORNERS=$$view \
	    run RUN_SCRIPT=$(ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$view > /dev/null || exit 1; \
	done)
	$(foreach view,$(FLOW_VIEW_CORNERS),test -s $(HANDOFF)/$*/$*_$(view).lib &&) test -s $(HANDOFF)/$*/$*.lef

# Standalone constraints, each mode at each corner
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  echo "handoff: $*_$(mode)_$(corner).sdc" && \
	  HANDOFF_LIBS="$(call handoff_libs,$*,$(corner))" HANDOFF_LEFS="$(call handoff_lefs,$*)" \
	  HANDOFF_DEF=$(call handoff_final,$*,def) HANDOFF_SPEF=$(HANDOFF)/$*/$*.spef HANDOFF_ROOT=$(ROOT) \
	  HANDOFF_CONSTRAINTS=constraints/$*_$(mode).sdc HANDOFF_OUT=$(HANDOFF)/$*/$*_$(mode)_$(corner).sdc \
	  $(HANDOFF_OPENROAD) -no_init -no_splash -threads 4 -exit $(ROOT)/flow/handoff/sdc.tcl \
	    > $(HANDOFF_WORK)/$*/sdc_$(mode)_$(corner).log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/$*/sdc_$(mode)_$(corner).log; exit 1; };))
	! grep -lE '^\s*source|mean_arrival|mean_clock_arrival|clock_arrival' $(HANDOFF)/$*/*.sdc
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  grep -q '^create_clock' $(HANDOFF)/$*/$*_$(mode)_$(corner).sdc &&)) true

# Supply pins of the top's LEF against its straps, and timing of the hand-off
# in plain OpenSTA against sign-off's figures
check-handoff:
	status=0; \
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_handoff.py supply \
	  --lef $(HANDOFF)/porgy_vfe/porgy_vfe.lef --def $(call handoff_final,porgy_vfe,def) || status=1; \
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_handoff.py timing --handoff $(HANDOFF) || status=1; \
	exit $$status
