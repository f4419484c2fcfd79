# Checks of the targets that sign-off does not measure

CHECK_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_PYTHON ?= python3
CHECK_JOBS ?= 2
CHECK_UTILIZATION_STAGE ?= 3_place
CHECKS := roundtrip skew flat-timing ir slvt utilization channels spares
# Record (metal.json) of a metal-only change of the top, empty for the released flow
METAL_RECORD ?= $(if $(filter porgy_vfe,$(FLOW_METAL_LEVELS)),$(call flow_metal_results,porgy_vfe)/metal.json)

.PHONY: checks $(addprefix check-,$(CHECKS))

# Every check runs, and the target fails if any of them failed.
checks:
	status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; done; exit $$status

# Flat timing of the routed levels
check-roundtrip:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_roundtrip.py

check-skew:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_skew.py

check-flat-timing:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_flat_timing.py --jobs $(CHECK_JOBS)

# Sign-off reports
check-ir:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_ir.py

# Netlists and layouts
check-slvt:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_slvt.py

# The placed DEFs are written from the flow's databases first, since a clean
# build has only the databases.
check-utilization: $(addprefix defs-,$(PARTITIONS))
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_utilization.py --stage $(CHECK_UTILIZATION_STAGE)

check-channels:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_channels.py

check-spares:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_spares.py --stage final \
	  $(if $(METAL_RECORD),--metal-record porgy_vfe=$(abspath $(METAL_RECORD)))

# Drop map of the top from the sign-off command's IR data, for the results
.PHONY: ir-picture
ir-picture:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_picture.py --level porgy_vfe --out doc/images/porgy_vfe_ir.png

# Spares used and nets rerouted by the top's metal-only change, over the released layout
.PHONY: metal-picture
metal-picture:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/metal_picture.py \
	  $(if $(METAL_RECORD),--record $(abspath $(METAL_RECORD))) --out doc/images/porgy_vfe_metal.png
