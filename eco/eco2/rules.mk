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

# Layout change on release 1.4's routed database. The base is compared with
# the committed placement digest first, and the stage stops on a difference
# before any edit.
ECO2_EDITS = $(ECO2_DIR)/edits.tcl
ECO2_DEF = $(ECO2)/final.def
ECO2_DB = $(ECO2)/final.odb
ECO2_GDS = $(ECO2)/final.gds
ECO2_SPEF = $(ECO2)/spef/$(TOP)_ss.spef
ECO2_USED = $(ECO2)/reports/eco/spares_used.tsv
INPUTS_eco2-layout = $(BUILD)/final.def $(ECO_STAGE) $(ECO2_EDITS) flow/settings.tcl tools/layout_hooks.tcl tools/tools.mk

.PHONY: eco2 eco2-timing

eco2: $(ECO2_GDS)

$(ECO2_STAMPS)/eco2-layout.sum: $(BUILD)/final.def

$(ECO2_DEF): $(ECO2_STAMPS)/eco2-layout.sum
	$(MAKE) --no-print-directory digest CHECK_DEF=$(BUILD)/final.def
	@test -f $(BUILD)/final.odb || { echo "eco2: no base database $(BUILD)/final.odb"; exit 1; }
	@rm -rf $(ECO2)/reports $(ECO2)/spef $(ECO2)/base.odb $(ECO2_DB) $(ECO2_DEF)
	@mkdir -p $(ECO2)/spef
	cp $(BUILD)/final.odb $(ECO2)/base.odb
	ECO_BASE=$(ECO2)/base.odb ECO_EDITS=$(ECO2_EDITS) ECO_DIR=$(ECO2) \
	    $(call layout,$(ECO_STAGE)) > $(ECO2)/eco.log 2>&1 || { tail -20 $(ECO2)/eco.log; exit 1; }
	@grep -E "^eco: ([0-9]+ (spares|instances)|routed|edits)" $(ECO2)/eco.log
	@rm -f $(ECO2)/base.odb

$(ECO2_DB) $(ECO2_USED): $(ECO2_DEF)

$(ECO2_SPEF): $(ECO2_DEF) scripts/write_spef.tcl
	@mkdir -p $(ECO2)/spef
	CHECK_DEF=$(ECO2_DEF) CHECK_SPEF_DIR=$(ECO2)/spef \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/write_spef.tcl > $(ECO2)/spef.log 2>&1 || { tail -20 $(ECO2)/spef.log; exit 1; }
	@grep -E "^write_spef:" $(ECO2)/spef.log

$(ECO2_GDS): $(ECO2_DEF) $(ECO2_SPEF) scripts/stream_gds.py scripts/draw_layout.py
	$(PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEFS) --gds $(CELL_GDS) \
	    --allow-empty 'fake*' --top $(TOP) $(ECO2_DEF) $@ > $(ECO2)/gds.log 2>&1 || { tail -20 $(ECO2)/gds.log; exit 1; }
	@grep -E "^stream_gds:" $(ECO2)/gds.log
	$(KLAYOUT_PYTHON) scripts/draw_layout.py --def $(ECO2_DEF) --lef-dir $(PLATFORM_DIR)/lef --width 640 \
	    --spares '^(spare_[0-9]+_[0-9]+)_' --used $(ECO2_USED) --out doc/images/layout_eco2.png > $(ECO2)/layout_image.log 2>&1 \
	    || { tail -20 $(ECO2)/layout_image.log; exit 1; }

# The change's GDS against release 1.4's, layer by layer: only metal and via
# layers may change, and the changed ones are the masks to make again
ECO2_MASKS = M1..M9 M1..M9.pin M1..M9.label V0..V8 V0..V8.pin V0..V8.label

.PHONY: eco2-gds-compare

eco2-gds-compare: $(ECO2_GDS) $(BUILD)/final.gds
	@mkdir -p $(ECO2)/checks
	$(KLAYOUT_PYTHON) scripts/compare_gds.py $(BUILD)/final.gds $(ECO2_GDS) --allow $(ECO2_MASKS) \
	    --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(ECO2)/checks/gds_compare.txt

# Setup and hold through the spares in use and overall, at SS and FF and at
# both periods
eco2-timing: $(ECO2_SPEF)
	@mkdir -p $(ECO2)/timing
	@status=0; for period in $(GRADE_PERIODS); do for corner in ss ff; do \
	    CLOCK_PERIOD_PS=$$period CHECK_CORNER=$$corner CHECK_DESIGN=$(ECO2_DB) CHECK_SPEF=$(ECO2)/spef/$(TOP)_$$corner.spef \
	    CHECK_REPORT=$(ECO2)/timing/$${corner}_$$period.txt \
	        $(call layout_check,eco/metal/timing.tcl) > $(ECO2)/timing/$${corner}_$$period.log 2>&1 || status=1; \
	    grep -E "^eco_timing: .*overall|Error" $(ECO2)/timing/$${corner}_$$period.log; \
	done; done; exit $$status

# Slack of the count nets and select_valid's D on the base at SS at both
# periods, and the free spares near the count nets
.PHONY: eco2-survey

eco2-survey: $(CHECK_DB) $(LAYOUT_SPEF)
	@mkdir -p $(ECO2)/survey
	@for period in $(GRADE_PERIODS); do \
	    CLOCK_PERIOD_PS=$$period CHECK_CORNER=ss CHECK_DESIGN=$(BUILD)/final.odb CHECK_SPEF=$(SPEF) \
	    CHECK_REPORT=$(ECO2)/survey/survey_$$period.txt \
	        $(call layout_check,$(ECO2_DIR)/survey.tcl) > $(ECO2)/survey/survey_$$period.log 2>&1 \
	        || { grep -E "Error|error" $(ECO2)/survey/survey_$$period.log | tail -5; echo "eco2-survey: FAIL at $$period ps"; exit 1; }; \
	    cat $(ECO2)/survey/survey_$$period.txt; \
	done

# Equivalence of the change's routed netlist with the patched RTL, and the
# same proof against release 1.4's RTL, which must differ at select_valid's
# D in both lanes. The spare flops in use take their registers' names in the
# proof's copy only. Release 1.4's RTL has no such registers, so that proof
# cuts the flops out and compares the rest.
ECO2_EQUIV = $(ECO2)/equiv
ECO2_CERTIFICATE = tools/equiv_eco2_synth.cert.tar.xz
ECO2_DIFFERS = u_stats.select_valid[0] u_stats.select_valid[1]

.PHONY: eco2-equiv eco2-equiv-unpatched

$(ECO2_EQUIV)/in/routed.v: $(ECO2_DB)
	@mkdir -p $(ECO2_EQUIV)/in
	@CHECK_DESIGN=$(ECO2_DB) CHECK_NETLIST=$@ $(call layout_check,scripts/write_netlist.tcl) > $(ECO2_EQUIV)/netlist.log 2>&1 \
	    || { rm -f $@; tail -5 $(ECO2_EQUIV)/netlist.log; exit 1; }

eco2-equiv: $(ECO2_EQUIV)/in/routed.v $(ECO2_NETLIST) $(ECO2_USED)
	@$(call equivalence_spares,$(ECO2_EQUIV)/patched,$(ECO2_EQUIV)/in/routed.v,$(ECO2_NETLIST),$(FUNC_SDC),$(ECO2_CERTIFICATE),$(ECO2_USED),$(ECO2_RTL))

eco2-equiv-unpatched: $(ECO2_EQUIV)/in/routed.v $(NETLIST) $(ECO2_USED)
	@$(call equivalence_spares_differ,$(ECO2_EQUIV)/unpatched,$(ECO2_EQUIV)/in/routed.v,$(NETLIST),$(FUNC_SDC),$(ECO2_DIFFERS),$(ECO2_USED),$(RTL))

# Count nets of count_nets.tcl against the RTL function of the selected clip
# count, by random simulation of the base netlist's comparison cone
.PHONY: eco2-count-nets

eco2-count-nets: $(BUILD)/final.odb
	@mkdir -p $(ECO2)/count_nets
	@CHECK_DESIGN=$(BUILD)/final.odb CHECK_NETLIST=$(ECO2)/count_nets/base.v $(call layout_check,scripts/write_netlist.tcl) \
	    > $(ECO2)/count_nets/netlist.log 2>&1 || { tail -5 $(ECO2)/count_nets/netlist.log; exit 1; }
	$(PYTHON) $(ECO2_DIR)/count_nets.py $(ECO2)/count_nets/base.v $(ECO2_DIR)/count_nets.tcl --lib-dir $(PLATFORM_DIR)/lib/NLDM

# Routed timing figures of the change at SS and FF, at 625 ps
ECO2_FIGURES = $(ECO2)/reports/final/figures_ss.txt $(ECO2)/reports/final/figures_ff.txt

.PHONY: eco2-figures

eco2-figures: $(ECO2_FIGURES)

$(ECO2)/reports/final/figures_%.txt: $(ECO2_SPEF) scripts/timing_figures.tcl $(FUNC_SDC)
	CHECK_CORNER=$* CHECK_DESIGN=$(ECO2_DB) CHECK_SPEF=$(ECO2)/spef/$(TOP)_$*.spef TIMING_DIR=$(ECO2)/reports/final \
	    $(call layout_check,scripts/timing_figures.tcl) > $(ECO2)/timing_$*.log 2>&1 || { tail -20 $(ECO2)/timing_$*.log; exit 1; }
	@grep -E "^timing:" $(ECO2)/timing_$*.log

# Own checks of release 1.4 on the change's layout and patched sources: make
# eco2-check STEP=check-clock runs one of them
ECO2_CHECK_VARS = CHECK_DB=$(ECO2_DB) CHECK_DEF=$(ECO2_DEF) CHECK_GDS=$(ECO2_GDS) LAYOUT_SPEF=$(ECO2_SPEF) \
    LAYOUT_FIGURES="$(ECO2)/reports/eco/figures.txt $(ECO2_FIGURES)" FLOORPLAN_DEF=$(ECO2_DEF) USED_SPARES=$(ECO2_USED) \
    CHECK_RTL="$(ECO2_RTL)" CHECK_SRC=$(ECO2_SRC)/ CHECKS=$(ECO2)/checks VIEWS=$(ECO2)/views \
    POWER_RUN=build/signoff/$(TOP)_fast-eco2 HANDOFF=build/handoff-eco2

.PHONY: eco2-check eco2-signoff-run eco2-signoff-run-fast eco2-handoff eco2-handoff-compare

eco2-check: $(ECO2_SRC)/applied $(ECO2_GDS) $(ECO2_FIGURES)
	@$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) $(STEP)

# Sign-off of both grades on the change
eco2-signoff-run: $(ECO2_SRC)/applied $(ECO2_NETLIST) $(ECO2_GDS)
	signoff run $(ECO2_CONFIG) $(SIGNOFF_ARGS)

eco2-signoff-run-fast: $(ECO2_SRC)/applied $(ECO2_NETLIST) $(ECO2_GDS)
	signoff run $(ECO2_CONFIG_FAST) $(SIGNOFF_ARGS)

# Release 1.5 hand-off from the change's layout, compared with release
# 1.4's, which make handoff writes into build/handoff: the abstract and pin
# order must be equal, and the Liberty differences are listed
eco2-handoff: $(ECO2_SRC)/applied $(ECO2_GDS) $(ECO2_FIGURES)
	@$(MAKE) --no-print-directory $(ECO2_CHECK_VARS) handoff

eco2-handoff-compare:
	@test -f build/handoff/$(TOP).lef || { echo "eco2-handoff-compare: FAIL, no release 1.4 hand-off in build/handoff (make handoff)"; exit 1; }
	@test -f build/handoff-eco2/$(TOP).lef || { echo "eco2-handoff-compare: FAIL, no release 1.5 hand-off in build/handoff-eco2 (make eco2-handoff)"; exit 1; }
	$(PYTHON) scripts/compare_handoff.py build/handoff build/handoff-eco2 --work $(ECO2)/checks/handoff_compare --at 20 10

# Whole sign-off steps of the change; an eco2: step is a check of release
# 1.4 run on the change
ECO2_SIGNOFF_STEPS = eco2-model-test eco2-cases-check eco2-synth eco2-count-nets eco2 eco2-timing eco2-figures \
    eco2-signoff-run-fast eco2-signoff-run eco2:power-breakdown eco2:feeds eco2:check-floorplan eco2:check-route \
    eco2:check-floorplan-faults eco2:digest eco2:check-clock eco2:headroom eco2:check-vt eco2:hold-cells \
    eco2:fourstate eco2:reset-check eco2:scan-shift eco2:views eco2:check-views eco2:pair eco2:pair-reset \
    eco2-handoff eco2-handoff-compare eco2-gds-compare eco2-equiv eco2-equiv-unpatched

# CI steps of the change: the patched sources and their lock, design and
# bench checks, the layout stage with the floorplan rules and the digest,
# and both proofs
ECO2_CI_STEPS = eco2-src eco2-model-test eco2-cases-check eco2-signoff-function eco2-synth eco2-count-nets eco2 \
    eco2:check-floorplan eco2:digest eco2-equiv eco2-equiv-unpatched
