# hibiscus_prc

include tools/tools.mk
include tools/equiv.mk
include tools/check.mk

TOP = hibiscus_prc
BUILD = build/$(TOP)
STAMPS = $(BUILD)/stamps
RTL = $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/$(TOP).func.sdc
NETLIST = $(BUILD)/synth/$(TOP).v
FLOORPLAN_STAGES = floorplan macros pins scan pdn spares
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# Routed layout's parasitics and timing figures, named here because the
# check rules below list them as prerequisites
SPEF = $(BUILD)/spef/$(TOP)_ss.spef
TIMING_FIGURES = $(BUILD)/reports/final/figures_ss.txt $(BUILD)/reports/final/figures_ff.txt

# Layout and sources that the own checks read; each can be set on make's
# command line to check another layout
CHECK_DB = $(BUILD)/final.odb
CHECK_DEF = $(BUILD)/final.def
CHECK_GDS = $(BUILD)/final.gds
LAYOUT_SPEF = $(SPEF)
LAYOUT_FIGURES = $(BUILD)/reports/route/figures.txt $(BUILD)/reports/recover/figures.txt $(TIMING_FIGURES)
FLOORPLAN_DEF = $(BUILD)/place.def
USED_SPARES =
CHECK_RTL = $(RTL)
CHECK_SRC =

.PHONY: all synth floorplan place check-floorplan stitch cts route gds FORCE

all: check-floorplan gds

# Content stamps: a stamp is rewritten only when the names or contents of
# its inputs change, so a stage reruns on a real change and not on a date
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $* changed"; fi

# Synthesis
INPUTS_synth = $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk

synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(BUILD)/synth
	$(call synthesize,$(BUILD)/synth,$(FUNC_SDC),$(RTL)) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "^synth:" $(BUILD)/synth/synth.log
	@cat $(BUILD)/synth/cells.rpt

# Floorplan, macros, pins, scan flops, power grid and spare cells
INPUTS_floorplan = $(NETLIST) $(FUNC_SDC) flow/settings.tcl $(FLOORPLAN_STAGES:%=flow/%.tcl) tools/tools.mk

floorplan: $(BUILD)/spares.def

$(STAMPS)/floorplan.sum: $(NETLIST)

$(BUILD)/spares.def: $(STAMPS)/floorplan.sum
	@set -e; for stage in $(FLOORPLAN_STAGES); do \
	    echo "make: $$stage"; \
	    $(call layout,flow/$$stage.tcl) > $(BUILD)/$$stage.log 2>&1 || { tail -20 $(BUILD)/$$stage.log; exit 1; }; \
	    grep -E "^(floorplan|macros|pins|scan|pdn|spares):" $(BUILD)/$$stage.log || true; \
	done

# Placement and its picture
INPUTS_place = $(BUILD)/spares.def $(FUNC_SDC) flow/settings.tcl flow/place.tcl flow/port_bands.tcl flow/image.tcl tools/tools.mk

place: $(BUILD)/place.def

$(STAMPS)/place.sum: $(BUILD)/spares.def

$(BUILD)/place.def: $(STAMPS)/place.sum
	$(call layout,flow/place.tcl) > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@cat $(BUILD)/reports/place/figures.txt
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$@ IMAGE_FILE=doc/images/placement.png IMAGE_POWER=0 \
	    openroad -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1 || { tail -20 $(BUILD)/image.log; exit 1; }

# Floorplan rules on the placed layout
check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_floorplan.py $(if $(USED_SPARES),--used $(USED_SPARES)) $(FLOORPLAN_DEF) flow/settings.tcl

# Floorplan check on faulty copies of the layout: a spare moved by one site,
# a spare output on a live net, a spare input off its low net and a port
# register moved along its edge past the window limit must fail
.PHONY: check-floorplan-faults

check-floorplan-faults: $(CHECK_DEF)
	$(PYTHON) scripts/floorplan_faults.py --jobs $(CHECK_THREADS) $(if $(USED_SPARES),--used $(USED_SPARES)) --out $(CHECKS)/floorplan_faults $(CHECK_DEF) flow/settings.tcl

# Continuous integration: model, cases, reset runs, the function checks of
# sign-off, the flow as far as it reaches, the early sign-off, the floorplan
# and routing rules with the spare array's faults, the placement against the
# committed digest, the own checks and the equivalence proof. Every step runs
# even after a failure, so the log shows each result.
# Both grades sign off the one layout: the 1.6 GHz grade at 625 ps and the
# 1.47 GHz grade at 680 ps. The flow builds for 625 ps.
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_CONFIG_FAST = signoff/$(TOP)_fast.toml
GRADE_PERIODS = 625 680
CI_CHECKS = lock,design,bench,mutants,coverage
CI_CHECKS_FAST = lock,design,bench
CI_STEPS = model-test cases-check reset-check column column-faults signoff-function place check-floorplan signoff-early \
    gds feeds check-route check-floorplan-faults digest check-vt hold-cells fourstate scan-shift stil stil-faults scan-test scan-test-faults ci-equiv \
    stats-proof stats-proof-fault lane-proof lane-proof-fault pru-proof pru-proof-faults

.PHONY: ci model-test cases-check signoff-function signoff-early check-route ci-equiv feeds signoff

ci:
	@status=0; passed=""; failed=""; \
	for step in $(CI_STEPS); do \
	    echo "ci: ---- $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "ci: $$step PASS"; passed="$$passed $$step"; \
	    else \
	        echo "ci: $$step FAIL"; failed="$$failed $$step"; status=1; \
	    fi; \
	done; \
	echo "ci: passed:$$passed"; \
	echo "ci: failed:$${failed:- none}"; \
	echo "$$(echo $$passed | wc -w) passed, $$(echo $$failed | wc -w) failed"; \
	exit $$status

# Whole sign-off: the block rebuilt to GDS with the sign-off command and
# every own check, each step run even after a failure
SIGNOFF_STEPS = gds feeds signoff-run-fast signoff-run power-breakdown check-floorplan check-route check-floorplan-faults digest \
    check-clock headroom endpoint-slack check-vt vt-units hold-cells fourstate reset-check scan-shift stil stil-faults scan-test scan-test-faults views check-views pair pair-reset column column-faults handoff handoff-compare equiv \
    stats-proof stats-proof-fault lane-proof lane-proof-fault lane-lemma-faults pru-proof pru-proof-faults

signoff:
	@status=0; passed=""; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: ---- $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "signoff: $$step PASS"; passed="$$passed $$step"; \
	    else \
	        echo "signoff: $$step FAIL"; failed="$$failed $$step"; status=1; \
	    fi; \
	done; \
	echo "signoff: passed:$$passed"; \
	echo "signoff: failed:$${failed:- none}"; \
	echo "$$(echo $$passed | wc -w) passed, $$(echo $$failed | wc -w) failed"; \
	exit $$status

.PHONY: signoff-run signoff-run-fast

signoff-run: $(CHECK_GDS)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

signoff-run-fast: $(CHECK_GDS)
	signoff run $(SIGNOFF_CONFIG_FAST) $(SIGNOFF_ARGS)

# Feed points of the assumed chip grid on the routed layout's supply pins;
# the committed list must match the layout that sign-off reads
FEEDS = signoff/$(TOP).power.toml

feeds: $(CHECK_DEF)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/feed_points.py $(CHECK_DEF) $(CHECKS)/$(TOP).power.toml
	@cmp -s $(CHECKS)/$(TOP).power.toml $(FEEDS) || { echo "feeds: FAIL, $(FEEDS) differs from the layout's (make feeds-update)"; exit 1; }
	@echo "feeds: $(FEEDS) matches the layout"

feeds-update: $(BUILD)/final.def
	$(PYTHON) scripts/feed_points.py $(BUILD)/final.def $(FEEDS)

model-test:
	$(PYTHON) model/test_model.py

cases-check:
	$(PYTHON) tests/gen_cases.py --check

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/function
	signoff run $(SIGNOFF_CONFIG_FAST) --only $(CI_CHECKS_FAST) --out build/signoff/function_fast

signoff-early: $(BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG_FAST) --early $(BUILD)/place.def --out build/signoff/early_fast
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out build/signoff/early

# Prove the routed netlist equal to the RTL; only a proof passes
ci-equiv: $(BUILD)/final.def
	@$(MAKE) --no-print-directory equiv > build/equiv.log 2>&1; status=$$?; tail -20 build/equiv.log; exit $$status

# Unrouted nets, loose supply pins, illegal macros, router violations and
# negative slack of the routed layout, unless signoff/pending lists them,
# then the floorplan rules with the scan chain ends in their bands
check-route: $(CHECK_DEF) $(LAYOUT_FIGURES)
	CHECK_DB=$(CHECK_DB) CHECK_FIGURES="$(LAYOUT_FIGURES)" $(call layout_check,scripts/check_route.tcl)
	$(PYTHON) scripts/check_floorplan.py $(if $(USED_SPARES),--used $(USED_SPARES)) $(CHECK_DEF) flow/settings.tcl

# Own checks: reset from four states, clock tree, thresholds, scan shift,
# the block's views and the abutted pair
CHECKS = build/checks
MODELS = $(sort $(wildcard tb/models/*.v))

.PHONY: fourstate

fourstate:
	@mkdir -p $(CHECKS)/fourstate
	$(call simulate_check,$(CHECK_RTL) $(MODELS) $(CHECK_SRC)tests/fourstate_tb.sv,fourstate_tb,) > $(CHECKS)/fourstate/sim.log 2>&1; \
	    status=$$?; grep -E "fourstate:|ERROR" $(CHECKS)/fourstate/sim.log; exit $$status

# Reset from a random start state: every run and seed must pass, and the
# 1-cycle resets, one below the minimum, must fail on their results
RESET_SEEDS = 1 2 3 4 5 6 7 8
RESET_RUNS = idle_4 traffic_4 first_4 idle_3 traffic_3 first_3 idle_2 traffic_2 first_2
RESET_SHORT = traffic_1 first_1

.PHONY: reset-check

reset-check:
	@mkdir -p $(CHECKS)/reset
	$(PYTHON) $(CHECK_SRC)tests/gen_reset_cases.py --check
	@status=0; for run in $(RESET_RUNS) $(RESET_SHORT); do \
	    for seed in $(RESET_SEEDS); do \
	        log=$(CHECKS)/reset/$${run}_$$seed.log; \
	        $(call simulate_random,$(CHECK_RTL) $(MODELS) $(CHECK_SRC)tests/reset_tb.sv,reset_tb,$$seed,$(TOP),+run=$$run +cases=$(CHECK_SRC)tests/cases) > $$log 2>&1; \
	        result=$$?; \
	        line=$$(grep -E "reset_tb: (PASS|FAIL)" $$log | head -1); \
	        if echo " $(RESET_SHORT) " | grep -q " $$run "; then \
	            if [ $$result -ne 0 ] && grep -q "FAIL run $$run: [0-9]* errors" $$log; then \
	                echo "reset-check: $$run seed $$seed fails as it must: $$line"; \
	            else \
	                echo "reset-check: FAIL, $$run seed $$seed passed or did not run: $$line"; status=1; \
	            fi; \
	        else \
	            echo "reset-check: $$run seed $$seed: $$line"; \
	            if [ $$result -ne 0 ] || ! grep -q "PASS run $$run," $$log; then status=1; fi; \
	        fi; \
	    done; \
	done; exit $$status

# Clock tree at SS and FF, each corner in its own session

.PHONY: check-clock check-vt hold-cells

check-clock: $(CHECK_DB) $(LAYOUT_SPEF)
	@mkdir -p $(CHECKS)/clock
	@status=0; for corner in ss ff; do \
	    CHECK_CORNER=$$corner CHECK_DESIGN=$(CHECK_DB) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_REPORT=$(CHECKS)/clock/$$corner.txt \
	        $(call layout_check,scripts/clock_tree.tcl) > $(CHECKS)/clock/$$corner.log 2>&1 || status=1; \
	    grep -E "^(read_layout|clock_tree):|Error" $(CHECKS)/clock/$$corner.log; \
	done; exit $$status

# Clock insertion at SS by sink group, with the cells from the clk pin
.PHONY: clock-groups

clock-groups: $(CHECK_DB) $(LAYOUT_SPEF)
	@mkdir -p $(CHECKS)/clock
	@CHECK_CORNER=ss CHECK_DESIGN=$(CHECK_DB) CHECK_SPEF=$(LAYOUT_SPEF) \
	    $(call layout_check,scripts/clock_groups.tcl) > $(CHECKS)/clock/groups_ss.log 2>&1; status=$$?; \
	    grep -E "^clock_groups:|Error" $(CHECKS)/clock/groups_ss.log; exit $$status

# Setup headroom at SS by unit, at each grade's period

.PHONY: headroom

headroom: $(CHECK_DB) $(LAYOUT_SPEF)
	@mkdir -p $(CHECKS)/headroom
	@for period in $(GRADE_PERIODS); do \
	    report=$(CHECKS)/headroom/headroom_$$period.txt; log=$(CHECKS)/headroom/headroom_$$period.log; rm -f $$report; \
	    CLOCK_PERIOD_PS=$$period CHECK_CORNER=ss CHECK_DESIGN=$(CHECK_DB) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_REPORT=$$report \
	        $(call layout_check,scripts/headroom.tcl) > $$log 2>&1; status=$$?; \
	    grep -E "^(read_layout|headroom):|Error" $$log; \
	    test $$status -eq 0 -a -s $$report || { echo "headroom: FAIL at $$period ps, see $$log"; exit 1; }; \
	    cat $$report; \
	done

# Setup slack by unit and register group, with the port paths of each edge
endpoint-slack: $(CHECK_DB) $(LAYOUT_SPEF)
	@mkdir -p $(CHECKS)/endpoint_slack
	@for period in $(GRADE_PERIODS); do \
	    report=$(CHECKS)/endpoint_slack/endpoint_slack_$$period.txt; log=$(CHECKS)/endpoint_slack/endpoint_slack_$$period.log; rm -f $$report; \
	    CLOCK_PERIOD_PS=$$period CHECK_CORNER=ss CHECK_DESIGN=$(CHECK_DB) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_REPORT=$$report \
	        $(call layout_check,scripts/endpoint_slack.tcl) > $$log 2>&1; status=$$?; \
	    grep -E "^endpoint_slack:|Error" $$log; \
	    test $$status -eq 0 -a -s $$report || { echo "endpoint_slack: FAIL at $$period ps, see $$log"; exit 1; }; \
	    grep -E "clock to output|from input" $$report; \
	done

# SLVT cells by unit, from synthesis to the final layout
vt-units: $(CHECK_DEF)
	@mkdir -p $(CHECKS)/vt_units
	$(PYTHON) scripts/vt_by_unit.py --tsv $(CHECKS)/vt_units/vt_units.tsv synthesis=$(NETLIST) placed=$(BUILD)/place.def \
	    routed=$(BUILD)/route.def final=$(CHECK_DEF)

# SLVT share of the final layout
check-vt: $(CHECK_DEF)
	$(PYTHON) scripts/check_vt.py $(CHECK_DEF)

# Workload power breakdown of the 1.6 GHz grade's sign-off run
POWER_RUN ?= build/signoff/$(TOP)_fast

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(CHECKS)/power
	@for pass in workload held; do \
	    POWER_RUN=$(POWER_RUN) POWER_PASS=$$pass POWER_TABLE=$(CHECKS)/power/$$pass.tsv \
	        $(call layout_check,scripts/power_breakdown.tcl) > $(CHECKS)/power/$$pass.log 2>&1 || { tail -5 $(CHECKS)/power/$$pass.log; exit 1; }; \
	    grep -E "^power_breakdown:" $(CHECKS)/power/$$pass.log; \
	done
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --workload $(CHECKS)/power/workload.tsv --held $(CHECKS)/power/held.tsv \
	    --out $(CHECKS)/power/breakdown.txt

# Cells that hold repair added, by the kind of pin that they delay
HOLD_CELLS_MAX = 2400

hold-cells: $(CHECK_DEF)
	$(PYTHON) scripts/hold_cells.py $(CHECK_DEF) --max $(HOLD_CELLS_MAX)

# Scan shift through every chain of the final netlist
SCAN_CHAINS = $(BUILD)/reports/scan_chains.txt

.PHONY: scan-shift

scan-shift: $(CHECK_DB) $(SCAN_CHAINS)
	@mkdir -p $(CHECKS)/scan
	@CHECK_DESIGN=$(CHECK_DB) CHECK_NETLIST=$(CHECKS)/scan/$(TOP).v \
	    $(call layout_check,scripts/write_netlist.tcl) > $(CHECKS)/scan/netlist.log 2>&1 || { tail -5 $(CHECKS)/scan/netlist.log; exit 1; }
	$(PYTHON) scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(CHECKS)/scan/$(TOP).v \
	    --bench $(CHECK_SRC)tests/scan_shift_tb.sv --kit $(PLATFORM_DIR)/verilog/stdcell --out $(CHECKS)/scan $(MODELS)
	@$(call simulate_gates,-f $(CHECKS)/scan/sim.f,scan_shift_tb,) > $(CHECKS)/scan/sim.log 2>&1; \
	    status=$$?; grep -E "scan_shift:|ERROR" $(CHECKS)/scan/sim.log; exit $$status

# Test protocol of the routed layout, its chains traced in the netlist and
# compared with the stitching list
STIL_FILE = $(CHECKS)/stil/$(TOP).stil

.PHONY: stil stil-faults

stil: $(STIL_FILE)
	@grep -E "^write_stil:" $(CHECKS)/stil/stil.log

# A content stamp, so that another CHECK_DB rewrites the file even when older
INPUTS_stil = $(CHECK_DB) $(SCAN_CHAINS) scripts/write_stil.py

$(STIL_FILE): $(STAMPS)/stil.sum
	@mkdir -p $(CHECKS)/stil
	@CHECK_DESIGN=$(CHECK_DB) CHECK_NETLIST=$(CHECKS)/stil/$(TOP).v \
	    $(call layout_check,scripts/write_netlist.tcl) > $(CHECKS)/stil/netlist.log 2>&1 || { tail -5 $(CHECKS)/stil/netlist.log; exit 1; }
	$(PYTHON) scripts/write_stil.py --netlist $(CHECKS)/stil/$(TOP).v --chains $(SCAN_CHAINS) --lef $(LEFS) \
	    --out $@ > $(CHECKS)/stil/stil.log 2>&1 || { cat $(CHECKS)/stil/stil.log; exit 1; }

# Chain trace on faulty copies of the netlist and the stitching list: a
# broken chain, a loop, a flop on two chains, a flop on none, a length off
# the list and an inversion off the rule must each fail
stil-faults: $(STIL_FILE)
	$(PYTHON) scripts/stil_faults.py --jobs $(CHECK_THREADS) --netlist $(CHECKS)/stil/$(TOP).v --chains $(SCAN_CHAINS) \
	    --lef $(LEFS) --out $(CHECKS)/stil_faults

# Scan test of the final netlist from the test protocol: loads that tell
# every cell from every other, the capture procedure after each load, and
# each unload against the states predicted from D and the clock enables
SCAN_TEST = $(CHECKS)/scan_test
SCAN_CAPTURE = capture_625
SCAN_TEST_FAULTS = swap short inversion scan_en
SCAN_TEST_INPUTS = --capture $(SCAN_CAPTURE) --bench $(CHECK_SRC)tests/scan_test_tb.sv --kit $(PLATFORM_DIR)/verilog/stdcell

.PHONY: scan-test scan-test-faults

scan-test: $(STIL_FILE)
	@mkdir -p $(SCAN_TEST)
	@CHECK_DESIGN=$(CHECK_DB) CHECK_NETLIST=$(SCAN_TEST)/$(TOP).v \
	    $(call layout_check,scripts/write_netlist.tcl) > $(SCAN_TEST)/netlist.log 2>&1 || { tail -5 $(SCAN_TEST)/netlist.log; exit 1; }
	$(PYTHON) scripts/scan_test.py --stil $(STIL_FILE) --netlist $(SCAN_TEST)/$(TOP).v $(SCAN_TEST_INPUTS) --out $(SCAN_TEST) $(MODELS)
	@$(call simulate_gates,-f $(SCAN_TEST)/sim.f,scan_test_tb,+plan=$(SCAN_TEST)/plan.txt) > $(SCAN_TEST)/sim.log 2>&1; \
	    status=$$?; grep -E "scan_test:|ERROR" $(SCAN_TEST)/sim.log; \
	    grep -q "^scan_test: PASS" $(SCAN_TEST)/sim.log || status=1; exit $$status

# Faulty copies of the protocol: two cells of equal first-load bit
# swapped, a chain one cell short, every cell's inversion flipped and
# scan_en left at 1 in capture must each fail with their own error
scan-test-faults: $(STIL_FILE)
	@mkdir -p $(SCAN_TEST)/faults
	@CHECK_DESIGN=$(CHECK_DB) CHECK_NETLIST=$(SCAN_TEST)/faults/$(TOP).v \
	    $(call layout_check,scripts/write_netlist.tcl) > $(SCAN_TEST)/faults/netlist.log 2>&1 || { tail -5 $(SCAN_TEST)/faults/netlist.log; exit 1; }
	$(PYTHON) scripts/scan_test_faults.py write --stil $(STIL_FILE) --capture $(SCAN_CAPTURE) --out $(SCAN_TEST)/faults
	@status=0; for fault in $(SCAN_TEST_FAULTS); do \
	    folder=$(SCAN_TEST)/faults/$$fault; rm -f $$folder/plan.log $$folder/sim.log $$folder/status; \
	    $(PYTHON) scripts/scan_test.py --stil $$folder/$(TOP).stil --netlist $(SCAN_TEST)/faults/$(TOP).v $(SCAN_TEST_INPUTS) \
	        --out $$folder --sources $(SCAN_TEST)/faults $(MODELS) > $$folder/plan.log 2>&1 && \
	    { $(call simulate_gates,-f $(SCAN_TEST)/faults/sim.f,scan_test_tb,+plan=$$folder/plan.txt +max_errors=1) > $$folder/sim.log 2>&1; \
	    echo $$? > $$folder/status; }; \
	    $(PYTHON) scripts/scan_test_faults.py judge --fault $$fault --out $(SCAN_TEST)/faults || status=1; \
	done; exit $$status

# Timing views at SS, TT and FF, each in its own session, from the
# constraints without the port driver, and their check against the block
VIEWS = $(BUILD)/views
VIEW_SDC = $(CHECKS)/views/$(TOP).view.sdc
VIEW_CORNERS = ss tt ff

.PHONY: views check-views

views: $(CHECK_DB) $(FUNC_SDC) $(LAYOUT_SPEF)
	@mkdir -p $(CHECKS)/views $(VIEWS)
	grep -v "set_driving_cell" $(FUNC_SDC) > $(VIEW_SDC)
	@for corner in $(VIEW_CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_DESIGN=$(CHECK_DB) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEWS) \
	        $(call layout_check,scripts/write_views.tcl) > $(CHECKS)/views/write_$$corner.log 2>&1 || { tail -5 $(CHECKS)/views/write_$$corner.log; exit 1; }; \
	    grep -E "^(read_layout|write_views):" $(CHECKS)/views/write_$$corner.log; \
	done

check-views: $(CHECK_DB) $(LAYOUT_SPEF)
	@status=0; for period in $(GRADE_PERIODS); do for corner in $(VIEW_CORNERS); do \
	    for phase in flat view; do \
	        CLOCK_PERIOD_PS=$$period CHECK_PHASE=$$phase CHECK_CORNER=$$corner CHECK_DESIGN=$(CHECK_DB) CHECK_SPEF=$(LAYOUT_SPEF) CHECK_SDC=$(VIEW_SDC) VIEW_DIR=$(VIEWS) \
	        CHECK_WORK=$(CHECKS)/views/$$period \
	            $(call layout_check,scripts/check_views.tcl) > $(CHECKS)/views/check_$${phase}_$${corner}_$$period.log 2>&1 || status=1; \
	        grep -E "^check_views:|Error" $(CHECKS)/views/check_$${phase}_$${corner}_$$period.log; \
	    done; \
	done; done; exit $$status

# Two abutted copies at SS and FF, through their views and flat through
# the netlist and parasitics, with the mean register arrival of the clock
# tree check of the same corner
PAIR_CORNERS = ss ff

.PHONY: pair

pair: $(CHECK_DB) $(LAYOUT_SPEF)
	@mkdir -p $(CHECKS)/pair
	@CHECK_DESIGN=$(CHECK_DB) CHECK_NETLIST=$(CHECKS)/pair/$(TOP).v \
	    $(call layout_check,scripts/write_netlist.tcl) > $(CHECKS)/pair/netlist.log 2>&1 || { tail -5 $(CHECKS)/pair/netlist.log; exit 1; }
	@status=0; for corner in $(PAIR_CORNERS); do \
	    test -f $(CHECKS)/clock/$$corner.log || { echo "pair: FAIL, no clock tree check at $$corner (make check-clock)"; exit 1; }; \
	    grep -E "pass-through" $(CHECKS)/clock/$$corner.log; \
	    mean=$$(sed -n 's/^clock_tree: .* register mean \([-0-9.]*\) ps.*/\1/p' $(CHECKS)/clock/$$corner.log); \
	    for period in $(GRADE_PERIODS); do for mode in views flat; do \
	        CLOCK_PERIOD_PS=$$period PAIR_MODE=$$mode PAIR_MEAN_ARRIVAL=$$mean CHECK_CORNER=$$corner VIEW_DIR=$(VIEWS) \
	        CHECK_WORK=$(CHECKS)/pair/$$period PAIR_NETLIST=$(CHECKS)/pair/$(TOP).v PAIR_SPEF=$(LAYOUT_SPEF) \
	            $(call layout_check,scripts/pair.tcl) > $(CHECKS)/pair/$${mode}_$${corner}_$$period.log 2>&1 || status=1; \
	        grep -E "^pair:|Error" $(CHECKS)/pair/$${mode}_$${corner}_$$period.log; \
	    done; done; \
	done; exit $$status

# Equivalence of the routed netlist with the RTL
EQUIV = build/equiv

.PHONY: equiv

equiv: $(CHECK_DB)
	@mkdir -p $(EQUIV)/in
	@CHECK_DESIGN=$(CHECK_DB) CHECK_NETLIST=$(EQUIV)/in/routed.v \
	    $(call layout_check,scripts/write_netlist.tcl) > $(EQUIV)/netlist.log 2>&1 || { tail -5 $(EQUIV)/netlist.log; exit 1; }
	@$(call equivalence_layout,$(EQUIV),$(EQUIV)/in/routed.v,$(NETLIST),$(FUNC_SDC),$(RTL))

# Constant bits of the lane's product rows, proved for every coefficient
# and sample. PROOF_LANE can name another copy of the lane.
PROOF_LANE = rtl/hib_lane.sv

.PHONY: lane-constants

lane-constants:
	PROOF_LANE=$(PROOF_LANE) PROOF_WORK=build/lane-constants yosys -q -c scripts/lane_constants.tcl

# Product lemma of the lane for every coefficient and sample, from the
# constant bits, a sweep of each product position and the proof that joins
# the sweeps
LEMMA_WORK = build/lane-lemma
LEMMA_BENCH = rtl/hib_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v tests/lane_sweep.sv tests/lane_sweep.cpp

.PHONY: lane-lemma lane-lemma-faults

lane-lemma:
	@rm -rf $(LEMMA_WORK)
	@mkdir -p $(LEMMA_WORK)
	@cp $(PROOF_LANE) $(LEMMA_WORK)/hib_lane.sv || { echo "lane_lemma: FAIL, no lane $(PROOF_LANE)"; exit 1; }
	@echo "lane_lemma: building the sweep of $(PROOF_LANE)"
	@$(call build_check,$(LEMMA_WORK)/sweep,$(LEMMA_WORK)/hib_lane.sv $(LEMMA_BENCH),lane_sweep) > $(LEMMA_WORK)/build.log 2>&1 \
	    || { tail -20 $(LEMMA_WORK)/build.log; echo "lane_lemma: FAIL, the sweep did not build"; exit 1; }
	PROOF_LANE=$(PROOF_LANE) PROOF_WORK=$(LEMMA_WORK) scripts/lane_lemma.sh

# The lemma check on faulty copies of the lane, each of which must fail
lane-lemma-faults:
	MAKE="$(MAKE)" FAULT_WORK=build/lane-lemma-faults scripts/lane_lemma_faults.sh

# Lane against release 1.2's lane from reset, by induction with the product
# lemma taken as given, the cover points under that lemma, and the lemma
# check. PROOF_TASKS can add lemma (SAT on the lemma, undecided), full (the
# induction with the multiply inside) or pdr.
PROOF_TASKS = split split_cover

.PHONY: lane-proof lane-proof-fault

lane-proof: lane-lemma
	PROOF_LANE=$(PROOF_LANE) PROOF_RELEASE=$(RELEASE_1_2) PROOF_TASKS="$(PROOF_TASKS)" PROOF_WORK=build/lane-proof scripts/lane_proof.sh

# Cover points on a lane whose lemma fails on every product, where they
# must go unreached
lane-proof-fault:
	scripts/lane_fault.sh constant_one build/lane-proof-fault/hib_lane.sv
	PROOF_LANE=build/lane-proof-fault/hib_lane.sv PROOF_RELEASE=$(RELEASE_1_2) PROOF_TASKS="split split_cover" PROOF_EXPECT_FAIL=split_cover \
	    PROOF_WORK=build/lane-proof-fault/proof scripts/lane_proof.sh

# PRU against release 1.2's PRU, stage by stage, and its faults, each of
# which must fail its own part. PRU_PROOF_TIMEOUT bounds each part.
PRU_FAULTS = round low-row borrow round-up map-sign gate
PRU_PROOF_TIMEOUT = 600

.PHONY: pru-proof pru-proof-faults

pru-proof:
	PROOF_WORK=build/pru-proof PROOF_RELEASE=$(RELEASE_1_2) PROOF_THREADS=$(CHECK_THREADS) PROOF_TIMEOUT=$(PRU_PROOF_TIMEOUT) \
	    PROOF_BUILD_MODEL="$(compile_sweep)" scripts/pru_proof.sh

pru-proof-faults:
	@status=0; for fault in $(PRU_FAULTS); do \
	    echo "pru-proof-faults: ---- $$fault"; \
	    PROOF_FAULT=$$fault PROOF_WORK=build/pru-proof-fault/$$fault PROOF_RELEASE=$(RELEASE_1_2) \
	        PROOF_THREADS=$(CHECK_THREADS) PROOF_TIMEOUT=$(PRU_PROOF_TIMEOUT) PROOF_BUILD_MODEL="$(compile_sweep)" \
	        scripts/pru_proof.sh || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "pru-proof-faults: PASS, each fault fails its part"; \
	else echo "pru-proof-faults: FAIL, a fault was not found"; fi; \
	exit $$status

# Backoff hold band proof
.PHONY: stats-proof stats-proof-fault

stats-proof:
	PROOF_STATS=rtl/hib_stats.sv PROOF_WORK=build/stats-proof scripts/stats_proof.sh

# Hold band proof's fault
stats-proof-fault:
	PROOF_STATS=rtl/hib_stats.sv PROOF_FAULT=quiet PROOF_WORK=build/stats-proof-fault scripts/stats_proof.sh

# Scan chains, stitched by location
INPUTS_stitch = $(BUILD)/place.def $(FUNC_SDC) flow/settings.tcl flow/stitch.tcl flow/port_bands.tcl tools/tools.mk

stitch: $(BUILD)/stitch.def

$(STAMPS)/stitch.sum: $(BUILD)/place.def

$(BUILD)/stitch.def: $(STAMPS)/stitch.sum
	$(call layout,flow/stitch.tcl) > $(BUILD)/stitch.log 2>&1 || { tail -20 $(BUILD)/stitch.log; exit 1; }
	@grep -E "^stitch:" $(BUILD)/stitch.log

# Clock tree and timing repair at SS and FF
INPUTS_cts = $(BUILD)/stitch.def $(FUNC_SDC) flow/settings.tcl flow/cts.tcl flow/delay_cells.tcl tools/layout_hooks.tcl tools/tools.mk

cts: $(BUILD)/cts.def

$(STAMPS)/cts.sum: $(BUILD)/stitch.def

$(BUILD)/cts.def: $(STAMPS)/cts.sum
	$(call layout,flow/cts.tcl) > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@cat $(BUILD)/reports/cts/figures.txt

# Global and detailed routing, fill
INPUTS_route = $(BUILD)/cts.def $(FUNC_SDC) flow/settings.tcl flow/route.tcl flow/delay_cells.tcl tools/layout_hooks.tcl tools/tools.mk

route: $(BUILD)/route.def

$(STAMPS)/route.sum: $(BUILD)/cts.def

$(BUILD)/route.def: $(STAMPS)/route.sum
	$(call layout,flow/route.tcl) > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@cat $(BUILD)/reports/route/figures.txt

# Sizing down, SLVT to LVT and the last timing fixes on the routed layout
INPUTS_recover = $(BUILD)/route.def $(FUNC_SDC) flow/settings.tcl flow/recover.tcl flow/port_bands.tcl flow/delay_cells.tcl scripts/write_spef.tcl tools/layout_hooks.tcl tools/tools.mk

.PHONY: recover

recover: $(BUILD)/final.def

$(STAMPS)/recover.sum: $(BUILD)/route.def

$(BUILD)/final.def: $(STAMPS)/recover.sum
	@mkdir -p $(BUILD)/spef_route
	CHECK_DEF=$(BUILD)/route.def CHECK_SPEF_DIR=$(BUILD)/spef_route \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/write_spef.tcl > $(BUILD)/spef_route.log 2>&1 || { tail -20 $(BUILD)/spef_route.log; exit 1; }
	RECOVER_SPEF=$(BUILD)/spef_route/$(TOP)_ss.spef $(call layout,flow/recover.tcl) > $(BUILD)/recover.log 2>&1 || { tail -20 $(BUILD)/recover.log; exit 1; }
	@cat $(BUILD)/reports/recover/figures.txt

# Parasitics of the routed layout, extracted with the kit's rules and via
# resistance in the open timer, which sign-off also uses; the router's own
# extraction reads about 9% more capacitance and no via resistance

$(SPEF): $(BUILD)/final.def scripts/write_spef.tcl
	@mkdir -p $(BUILD)/spef
	CHECK_DEF=$(BUILD)/final.def CHECK_SPEF_DIR=$(BUILD)/spef \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/write_spef.tcl > $(BUILD)/spef.log 2>&1 || { tail -20 $(BUILD)/spef.log; exit 1; }
	@grep -E "^write_spef:" $(BUILD)/spef.log

# Routed timing at SS and FF, each corner in its own session

.PHONY: timing

timing: $(TIMING_FIGURES)

$(BUILD)/reports/final/figures_%.txt: $(SPEF) flow/timing.tcl $(FUNC_SDC)
	TIMING_CORNER=$* TIMING_SPEF=$(SPEF) $(call layout,flow/timing.tcl) > $(BUILD)/timing_$*.log 2>&1 || { tail -20 $(BUILD)/timing_$*.log; exit 1; }
	@grep -E "^timing:" $(BUILD)/timing_$*.log

# Stream to GDS and draw the routed layout
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
    $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
INPUTS_gds = $(BUILD)/final.def scripts/stream_gds.py scripts/draw_layout.py flow/image.tcl

gds: $(BUILD)/final.gds

$(STAMPS)/gds.sum: $(BUILD)/final.def

# The kit ships no layout for its SRAMs, so they stay empty cells.
$(BUILD)/final.gds: $(STAMPS)/gds.sum
	$(PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEFS) --gds $(CELL_GDS) \
	    --allow-empty 'fake*' --top $(TOP) $(BUILD)/final.def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep -E "^stream_gds:" $(BUILD)/gds.log
	$(KLAYOUT_PYTHON) scripts/draw_layout.py --def $(BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef --width 640 \
	    --spares '^(spare_[0-9]+_[0-9]+)_' --out doc/images/layout.png > $(BUILD)/layout_image.log 2>&1 || { tail -20 $(BUILD)/layout_image.log; exit 1; }

# Pass-through of a simulated pair while the lower copy is in reset
.PHONY: pair-reset

pair-reset:
	@mkdir -p $(CHECKS)/pair_reset
	$(call simulate_check,$(CHECK_RTL) $(MODELS) $(CHECK_SRC)tests/pair_reset_tb.sv,pair_reset_tb,) > $(CHECKS)/pair_reset/sim.log 2>&1; \
	    status=$$?; grep -E "pair_reset:|ERROR" $(CHECKS)/pair_reset/sim.log; exit $$status

# Telemetry chain of a column of eight copies with frames of 192 cycles,
# closing together and at fixed offsets, and of one copy on a bursty chain.
# Every record must arrive whole, and no copy may pass on an empty slot
# while it has words ready.
COLUMN_RUNS = column bursts offsets
COLUMN_BENCH = $(MODELS) $(CHECK_SRC)tests/column_tb.sv

.PHONY: column column-faults

column:
	@mkdir -p $(CHECKS)/column
	@status=0; for run in $(COLUMN_RUNS); do \
	    log=$(CHECKS)/column/$$run.log; \
	    $(call simulate_check,$(CHECK_RTL) $(COLUMN_BENCH),column_tb,+run=$$run) > $$log 2>&1 || status=1; \
	    grep -E "^column: (copy [0-9]: [0-9]|[0-9]* foreign|PASS|FAIL)|ERROR" $$log; \
	    grep -q "^column: PASS run $$run," $$log || { echo "column: FAIL, no PASS line in $$log"; status=1; }; \
	done; exit $$status

# Faulty send paths in hib_stats, each of which must fail its runs for the
# cause given: no word put on offer in the drop step, a word buffer of four
# feeds, and both, as the send path was before the buffer grew to five
COLUMN_FAULTS = drop_step depth_4 before_mend
COLUMN_EDIT_offer = '/assign word_load =/s/!entry_lost\[0\];/!drop_step;/'
COLUMN_EDIT_depth = 's/localparam int BUFFER_DEPTH = 5;/localparam int BUFFER_DEPTH = 4;/'
COLUMN_FAULT_drop_step = offer
COLUMN_FAULT_depth_4 = depth
COLUMN_FAULT_before_mend = offer depth
COLUMN_RUN_drop_step = column offsets
COLUMN_RUN_depth_4 = bursts
COLUMN_RUN_before_mend = column offsets
COLUMN_CAUSE_drop_step = unused slots
COLUMN_CAUSE_depth_4 = unused slots
COLUMN_CAUSE_before_mend = lost words [0-9]+, event 7

column-faults:
	@status=0; for fault in $(COLUMN_FAULTS); do \
	    $(MAKE) --no-print-directory column-fault-$$fault || status=1; \
	done; exit $$status

column-fault-%:
	@folder=$(CHECKS)/column/faults/$*; rm -rf $$folder; mkdir -p $$folder; \
	cp $(CHECK_RTL) $$folder/ || exit 1; \
	$(foreach edit,$(COLUMN_FAULT_$*),sed $(COLUMN_EDIT_$(edit)) $$folder/hib_stats.sv > $$folder/edited.sv || exit 1; \
	    changed=$$(diff $$folder/hib_stats.sv $$folder/edited.sv | grep -c "^>"); mv $$folder/edited.sv $$folder/hib_stats.sv; \
	    if [ $$changed -ne 1 ]; then echo "column-faults: FAIL, $* edit $(edit) changed $$changed lines of hib_stats.sv"; exit 1; fi;) \
	status=0; for run in $(COLUMN_RUN_$*); do \
	    log=$$folder/$$run.log; \
	    $(call simulate_check,$(addprefix $$folder/,$(notdir $(CHECK_RTL))) $(COLUMN_BENCH),column_tb,+run=$$run) > $$log 2>&1; \
	    result=$$?; \
	    line=$$(grep -E "column: (PASS|FAIL)" $$log | head -1); \
	    if [ $$result -ne 0 ] && grep -qE "column: FAIL run $$run: .*$(COLUMN_CAUSE_$*)" $$log; then \
	        echo "column-faults: $* fails run $$run as it must: $${line#*column: }"; \
	    else \
	        echo "column-faults: FAIL, $* passed run $$run, did not run or failed for another cause: $${line#*column: }"; status=1; \
	    fi; \
	done; exit $$status

# Hand-off views for chip integration: GDS, abstract, Liberty at SS, TT and
# FF, netlist, parasitics by corner, stand-alone constraints by mode and the
# column pin order, each checked against the final layout
HANDOFF = build/handoff
HANDOFF_WORK = $(CHECKS)/handoff

.PHONY: handoff

handoff: $(CHECK_GDS) views $(LAYOUT_SPEF) $(STIL_FILE)
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@CHECK_DESIGN=$(CHECK_DB) CHECK_NETLIST=$(HANDOFF)/$(TOP).v \
	    $(call layout_check,scripts/write_netlist.tcl) > $(HANDOFF_WORK)/netlist.log 2>&1 || { tail -5 $(HANDOFF_WORK)/netlist.log; exit 1; }
	cp $(addprefix $(dir $(LAYOUT_SPEF))$(TOP)_,ss.spef tt.spef ff.spef) $(HANDOFF)/
	@for name in $(GRADE_PERIODS:%=func_%) shift; do for phase in write check; do \
	    mode=$${name%_*}; period=$${name#func_}; \
	    CLOCK_PERIOD_PS=$$period HANDOFF_MODE=$$mode HANDOFF_NAME=$$name HANDOFF_PHASE=$$phase HANDOFF_DIR=$(HANDOFF) CHECK_WORK=$(HANDOFF_WORK) \
	    CHECK_DESIGN=$(CHECK_DB) CHECK_SPEF_DIR=$(HANDOFF) \
	        $(call layout_check,scripts/write_handoff_sdc.tcl) > $(HANDOFF_WORK)/sdc_$${phase}_$$name.log 2>&1; status=$$?; \
	    grep -E "^(write_handoff_sdc|check_handoff_sdc):|Error" $(HANDOFF_WORK)/sdc_$${phase}_$$name.log; \
	    test $$status -eq 0 || exit 1; \
	done; done
	cp $(CHECK_GDS) $(HANDOFF)/$(TOP).gds
	cp $(STIL_FILE) $(HANDOFF)/
	cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_tt.lib $(VIEWS)/$(TOP)_ff.lib $(HANDOFF)/
	cp doc/handoff.rst $(HANDOFF)/README.rst
	$(PYTHON) scripts/check_abstract.py --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/$(TOP).lef $(CHECK_DEF)
	$(PYTHON) scripts/pin_order.py $(CHECK_DEF) $(HANDOFF)/$(TOP).pins.csv --check doc/pin_order.csv
	@ls -l $(HANDOFF)

# Hand-off compared with release 1.6.1's, built once at its commit: the
# abstract (apart from its writer's line) and the pin list must be equal,
# and the change of every Liberty table is listed by pin
RELEASE_1_2 = d1823a9
RELEASE_1_5 = 9408083
RELEASE_1_6_1 = 1d8d356
HANDOFF_REFERENCE = build/handoff-1.6.1

.PHONY: handoff-compare

# Build release 1.6.1's hand-off from its own sources, in a folder of its own
$(HANDOFF_REFERENCE)/$(TOP).lef:
	rm -rf build/release-1.6.1 $(HANDOFF_REFERENCE)
	mkdir -p build/release-1.6.1
	git archive $(RELEASE_1_6_1) | tar -x -C build/release-1.6.1
	$(MAKE) -C build/release-1.6.1 handoff > build/release-1.6.1.log 2>&1 || { tail -20 build/release-1.6.1.log; exit 1; }
	cp -r build/release-1.6.1/build/handoff $(HANDOFF_REFERENCE)
	sha256sum $(HANDOFF_REFERENCE)/*

# Size each table's change at the constraints' output load of 10 fF and a
# 20 ps input transition, besides its largest change over the table
handoff-compare: $(HANDOFF_REFERENCE)/$(TOP).lef
	$(PYTHON) scripts/compare_handoff.py $(HANDOFF_REFERENCE) $(HANDOFF) --work $(CHECKS)/handoff_compare --at 20 10

# Placement of every component, fill and taps included, against the digest
# committed with the release, from which a later metal change starts
PLACEMENT_DIGEST = runs/$(TOP).placement.digest

.PHONY: digest digest-update

digest: $(CHECK_DEF)
	@mkdir -p $(CHECKS)/digest
	@if [ -f $(PLACEMENT_DIGEST) ]; then \
	    $(PYTHON) scripts/placement_digest.py $(CHECK_DEF) --out $(CHECKS)/digest/$(TOP).digest --check $(PLACEMENT_DIGEST); \
	else \
	    $(PYTHON) scripts/placement_digest.py $(CHECK_DEF) --out $(CHECKS)/digest/$(TOP).digest || exit $$?; \
	    echo "digest: FAIL, no committed $(PLACEMENT_DIGEST) to compare with (make digest-update writes it)"; exit 1; \
	fi

digest-update: $(BUILD)/final.def
	$(PYTHON) scripts/placement_digest.py $(BUILD)/final.def --out $(PLACEMENT_DIGEST)

# Metal-only change on the spare cells, and its rehearsal on this layout
include eco/rules.mk
