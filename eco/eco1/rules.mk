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

# Layout ECO on the routed database of release 1.0
ECO_DEF = $(ECO_BUILD)/final.def
ECO_DB = $(ECO_BUILD)/final.odb
ECO_SPEF = $(ECO_BUILD)/spef/$(TOP)_ss.spef
ECO_FIGURES = $(ECO_BUILD)/reports/final/figures_ss.txt $(ECO_BUILD)/reports/final/figures_ff.txt
INPUTS_eco1-layout = $(BUILD)/final.def $(ECO_DIR)/eco.tcl flow/settings.tcl tools/tools.mk

.PHONY: eco eco-timing eco-gds

eco: $(ECO_DEF)

$(STAMPS)/eco1-layout.sum: $(BUILD)/final.def

$(ECO_DEF): $(STAMPS)/eco1-layout.sum
	@mkdir -p $(ECO_BUILD)
	$(call layout,$(ECO_DIR)/eco.tcl) > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@grep -E "^eco: (sample 0|[0-9]+ (cells|fill|nets)|every|cells_added)" $(ECO_BUILD)/eco.log

# Parasitics and timing of the ECO layout at SS and FF
$(ECO_SPEF): $(ECO_DEF) scripts/write_spef.tcl
	@mkdir -p $(ECO_BUILD)/spef
	CHECK_DEF=$(ECO_DEF) CHECK_SPEF_DIR=$(ECO_BUILD)/spef \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/write_spef.tcl > $(ECO_BUILD)/spef.log 2>&1 || { tail -20 $(ECO_BUILD)/spef.log; exit 1; }
	@grep -E "^write_spef:" $(ECO_BUILD)/spef.log

eco-timing: $(ECO_FIGURES)

$(ECO_BUILD)/reports/final/figures_%.txt: $(ECO_SPEF) scripts/timing_figures.tcl $(FUNC_SDC)
	CHECK_CORNER=$* CHECK_DESIGN=$(ECO_DB) CHECK_SPEF=$(ECO_SPEF) TIMING_DIR=$(ECO_BUILD)/reports/final \
	    $(call layout_check,scripts/timing_figures.tcl) > $(ECO_BUILD)/timing_$*.log 2>&1 || { tail -20 $(ECO_BUILD)/timing_$*.log; exit 1; }
	@grep -E "^timing:" $(ECO_BUILD)/timing_$*.log

# GDS and picture of the ECO layout
INPUTS_eco1-gds = $(ECO_DEF) scripts/stream_gds.py scripts/draw_layout.py

eco-gds: $(ECO_BUILD)/final.gds

$(STAMPS)/eco1-gds.sum: $(ECO_DEF)

$(ECO_BUILD)/final.gds: $(STAMPS)/eco1-gds.sum
	$(PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEFS) --gds $(CELL_GDS) \
	    --allow-empty 'fake*' --top $(TOP) $(ECO_DEF) $@ > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep -E "^stream_gds:" $(ECO_BUILD)/gds.log
	$(PYTHON) scripts/draw_layout.py --def $(ECO_DEF) --lef $(LEFS) --highlight 'eco1_*' --width 900 --out doc/images/layout_eco1.png \
	    > $(ECO_BUILD)/layout_image.log 2>&1 || { tail -20 $(ECO_BUILD)/layout_image.log; exit 1; }

$(ECO_DB): $(ECO_DEF)

# Own checks of the ECO layout and the patched sources, with the rules of
# release 1.0 pointed at them
ECO_CHECK_VARS = CHECK_DB=$(ECO_DB) CHECK_DEF=$(ECO_DEF) CHECK_GDS=$(ECO_BUILD)/final.gds \
    LAYOUT_SPEF=$(ECO_SPEF) LAYOUT_FIGURES="$(ECO_BUILD)/reports/eco/figures.txt $(ECO_FIGURES)" \
    FLOORPLAN_DEF=$(ECO_DEF) CHECK_RTL="$(ECO_RTL)" CHECK_SRC=$(ECO_SRC)/ CHECKS=$(ECO_BUILD)/checks \
    VIEWS=$(ECO_BUILD)/views SIGNOFF_CONFIG=$(ECO_CONFIG)
ECO_CHECKS = feeds check-floorplan check-route check-clock check-vt fourstate reset-check scan-shift \
    views check-views pair pair-reset

.PHONY: eco-check

# make eco-check STEP=check-clock runs one own check on the ECO
eco-check: $(ECO_SRC)/applied $(ECO_NETLIST)
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(STEP)

# Release 1.1 hand-off from the ECO layout, compared with release 1.0's
.PHONY: handoff handoff-eco handoff-compare

handoff: handoff-1.0
	@$(MAKE) --no-print-directory handoff-eco
	@$(MAKE) --no-print-directory handoff-compare

handoff-eco: $(ECO_SRC)/applied
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) handoff-layout HANDOFF=build/handoff

# The abstract and pin order must be equal. Every pin whose Liberty differs
# must have a net with new parasitics on its worst paths in one layout.
COMPARE_WORK = $(ECO_BUILD)/checks/handoff_compare

handoff-compare:
	@rm -rf $(COMPARE_WORK)
	$(PYTHON) scripts/compare_handoff.py build/handoff-1.0 build/handoff --work $(COMPARE_WORK)
	@for corner in $(VIEW_CORNERS); do \
	    for side in old new; do \
	        if [ $$side = old ]; then db=$(BUILD)/final.odb; spef=$(SPEF); else db=$(ECO_DB); spef=$(ECO_SPEF); fi; \
	        CHECK_CORNER=$$corner CHECK_DESIGN=$$db CHECK_SPEF=$$spef TRACE_PORTS=$(COMPARE_WORK)/pins_$$corner.txt \
	        TRACE_OUT=$(COMPARE_WORK)/trace_$${side}_$$corner.txt \
	            $(call layout_check,scripts/trace_ports.tcl) > $(COMPARE_WORK)/trace_$${side}_$$corner.log 2>&1 \
	            || { tail -5 $(COMPARE_WORK)/trace_$${side}_$$corner.log; exit 1; }; \
	        grep -E "^trace_ports:" $(COMPARE_WORK)/trace_$${side}_$$corner.log; \
	    done; \
	done
	$(PYTHON) scripts/compare_handoff.py build/handoff-1.0 build/handoff --work $(COMPARE_WORK) --explain $(SPEF) $(ECO_SPEF)

# Sign-off and CI steps of the ECO; an eco1: step is the rule of release 1.0
# run on the ECO
ECO_SIGNOFF_STEPS = eco-model-test eco-cases-check eco-synth eco-gds eco1:feeds eco1:signoff-run eco1:check-floorplan \
    eco1:check-route eco1:check-clock eco1:check-vt eco1:fourstate eco1:reset-check eco1:scan-shift \
    eco1:views eco1:check-views eco1:pair eco1:pair-reset handoff-eco handoff-compare eco-equiv \
    eco-equiv-unpatched
ECO_CI_STEPS = eco-src eco-model-test eco-cases-check eco eco-signoff-function eco-equiv eco-equiv-unpatched

.PHONY: eco-signoff-function

eco-signoff-function: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_function

# Equivalence of the ECO's routed netlist with the patched RTL, and the same
# proof against the released RTL, which must fail at out_data
ECO_EQUIV = $(ECO_BUILD)/equiv

.PHONY: eco-equiv eco-equiv-unpatched

$(ECO_EQUIV)/in/routed.v: $(ECO_DB)
	@mkdir -p $(ECO_EQUIV)/in
	@CHECK_DESIGN=$(ECO_DB) CHECK_NETLIST=$@ $(call layout_check,scripts/write_netlist.tcl) > $(ECO_EQUIV)/netlist.log 2>&1 \
	    || { rm -f $@; tail -5 $(ECO_EQUIV)/netlist.log; exit 1; }

eco-equiv: $(ECO_EQUIV)/in/routed.v $(ECO_NETLIST)
	@$(call equivalence_eco,$(ECO_EQUIV)/patched,$(ECO_EQUIV)/in/routed.v,$(ECO_NETLIST),$(FUNC_SDC),tools/equiv_eco1_synth.cert.tar.xz,$(ECO_RTL))

eco-equiv-unpatched: $(ECO_EQUIV)/in/routed.v $(NETLIST)
	@$(call equivalence_differs,$(ECO_EQUIV)/unpatched,$(ECO_EQUIV)/in/routed.v,$(NETLIST),$(FUNC_SDC),out_data,$(RTL))
