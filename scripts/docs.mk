# Generated tables of the integration notes

DOCS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DOCS_PYTHON ?= python3
DOCS_RUN ?= top-8

.PHONY: pins budgets

# Pin order of every level's final DEF
pins:
	$(DOCS_PYTHON) $(DOCS_SCRIPTS)/pin_order.py --run $(DOCS_RUN)

# The budgets need the sign-off's timing sessions of every level, and run
# three timing sessions one after another.
budgets:
	$(DOCS_PYTHON) $(DOCS_SCRIPTS)/budgets.py --run $(DOCS_RUN)
