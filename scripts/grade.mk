# Timing of the final layouts against a faster grade's constraints

GRADE_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
GRADE_PYTHON ?= python3
GRADE_JOBS ?= 2
GRADE_CONSTRAINTS ?= porgy_vfe_1200
# Tables and session outputs, build/checks/grade_paths unless given
GRADE_OUT ?=

.PHONY: grade-paths

# Failing endpoints by class and level, and the split of every partition
# interface. Four flat sessions, GRADE_JOBS at a time; CHECK_BUILD names
# another build to read.
grade-paths:
	$(GRADE_PYTHON) $(GRADE_SCRIPTS)/grade_paths.py --jobs $(GRADE_JOBS) --constraints $(GRADE_CONSTRAINTS) \
	  $(if $(GRADE_OUT),--out $(GRADE_OUT))
