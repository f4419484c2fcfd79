# Murphi models of the bank protocol, run by "make model" outside CI

MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_NAMES := bank_protocol bank_insert
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
MODEL_THREADS ?= 4

.PHONY: model model-tools

model: $(MODEL_LOGS)

model-tools:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_NAMES:%=$(MODEL_BUILD)/%.c): $(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# -mcx16 gives the checker its 128-bit compare-and-swap; no -march=native, so
# the binary runs on any x86-64 host.
$(MODEL_CHECKERS): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A model must finish inside five minutes.
$(MODEL_LOGS): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	@rm -f $@
	timeout 300 $< > $@.run 2>&1 || true
	@grep -E 'No error found|error\(s\) found|states,|cover|real' $@.run
	@grep -q 'No error found' $@.run && mv $@.run $@
