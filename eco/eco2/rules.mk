# ECO 2: hold band in the backoff update (release 1.5)

ECO2 = build/eco2
ECO2_DIR = eco/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(sort $(wildcard $(ECO2_DIR)/*.patch))
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL))
ECO2_NETLIST = $(ECO2)/synth/$(TOP).v
ECO2_CONFIG = signoff/$(TOP)_eco2.toml
ECO2_CONFIG_FAST = signoff/$(TOP)_fast_eco2.toml
ECO2_STAMPS = $(ECO2)/stamps

$(ECO2_STAMPS)/%.sum: FORCE
	@mkdir -p $(ECO2_STAMPS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

.PHONY: eco2-src eco2-model-test eco2-cases-check eco2-synth eco2-signoff-function

# Patched copy of release 1.4's sources
INPUTS_eco2-src = $(shell find rtl model tests tb -type f ! -path '*__pycache__*' | sort) $(ECO2_PATCHES)

eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(ECO2_STAMPS)/eco2-src.sum
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl model tests tb $(ECO2_SRC)/
	@rm -rf $(ECO2_SRC)/model/__pycache__
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	    echo "eco2: applied $$patch"; \
	done
	@touch $@

# Model self-test and bench cases of the patched copy
eco2-model-test: $(ECO2_SRC)/applied
	$(PYTHON) $(ECO2_SRC)/model/test_model.py

eco2-cases-check: $(ECO2_SRC)/applied
	$(PYTHON) $(ECO2_SRC)/tests/gen_cases.py --check

# Synthesis of the patched RTL
INPUTS_eco2-synth = $(ECO2_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

eco2-synth: $(ECO2_NETLIST)

$(ECO2_STAMPS)/eco2-synth.sum: $(ECO2_SRC)/applied

$(ECO2_NETLIST): $(ECO2_STAMPS)/eco2-synth.sum
	@mkdir -p $(ECO2)/synth
	$(call synthesize,$(ECO2)/synth,$(FUNC_SDC),$(ECO2_RTL)) > $(ECO2)/synth/synth.log 2>&1 || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	@grep -E "^synth:" $(ECO2)/synth/synth.log

# Lock, design and bench checks of both grades on the patched sources
eco2-signoff-function: $(ECO2_SRC)/applied
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/eco2_function
	signoff run $(ECO2_CONFIG_FAST) --only lock,design,bench --out build/signoff/eco2_function_fast
