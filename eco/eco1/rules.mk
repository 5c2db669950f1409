# ECO 1: symmetric saturation of the feed samples (release 1.1)

ECO = eco1
ECO_DIR = eco/$(ECO)
ECO_BUILD = build/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_MODELS = $(MODELS)
ECO_NETLIST = $(ECO_BUILD)/synth/$(TOP).v
ECO_CONFIG = signoff/$(TOP)_$(ECO).toml

.PHONY: eco-src eco-synth eco-model-test eco-cases-check

# Patched copy of the released sources
INPUTS_eco1-src = $(shell find rtl model tests tb -type f ! -path '*__pycache__*' | sort) $(ECO_PATCHES)

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco1-src.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tests tb $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/model/__pycache__
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	    echo "eco: applied $$patch"; \
	done
	@touch $@

# Model self-test and bench cases of the patched copy
eco-model-test: $(ECO_SRC)/applied
	$(PYTHON) $(ECO_SRC)/model/test_model.py

eco-cases-check: $(ECO_SRC)/applied
	$(PYTHON) $(ECO_SRC)/tests/gen_cases.py --check

# Synthesis of the patched RTL
INPUTS_eco1-synth = $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

eco-synth: $(ECO_NETLIST)

$(STAMPS)/eco1-synth.sum: $(ECO_SRC)/applied

$(ECO_NETLIST): $(STAMPS)/eco1-synth.sum
	@mkdir -p $(ECO_BUILD)/synth
	$(call synthesize,$(ECO_BUILD)/synth,$(FUNC_SDC),$(ECO_RTL)) > $(ECO_BUILD)/synth/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@grep -E "^synth:" $(ECO_BUILD)/synth/synth.log
