# Metal-only changes on the spare cells

# The stage reads ECO_BASE, takes the edits of ECO_EDITS and writes the
# changed layout into ECO_DIR
ECO_STAGE = eco/metal/eco.tcl
REHEARSAL = build/rehearsal
REHEARSAL_EDITS = eco/rehearsal/edits.tcl
REHEARSAL_CONFIG = signoff/$(TOP)_rehearsal.toml
REHEARSAL_CHECKS = frozen,routing,drc,equiv,rtl,slack,structure,electrical
REHEARSAL_SPEF = $(REHEARSAL)/spef/$(TOP)_ss.spef
REHEARSAL_BASE_SPEF = $(SPEF)

# Sign-off's variables of each grade
REHEARSAL_GRADE_625 = -D grade=_fast -D period=625
REHEARSAL_GRADE_680 = -D grade= -D period=680

.PHONY: rehearsal rehearsal-timing rehearsal-signoff

# Compare the base with the committed placement digest first, and stop on a
# difference before any edit; then time the nets of the edit list on a
# scratch copy of the base at SS at each period, change the copy, and
# extract and stream the result as the flow does
rehearsal:
	$(MAKE) --no-print-directory digest CHECK_DEF=$(BUILD)/final.def
	@test -f $(BUILD)/final.odb || { echo "rehearsal: no base database $(BUILD)/final.odb"; exit 1; }
	@test -f $(REHEARSAL_BASE_SPEF) || { echo "rehearsal: no base parasitics $(REHEARSAL_BASE_SPEF)"; exit 1; }
	@rm -rf $(REHEARSAL)
	@mkdir -p $(REHEARSAL)/spef $(REHEARSAL)/base
	cp $(BUILD)/final.odb $(REHEARSAL)/base.odb
	@for period in $(GRADE_PERIODS); do \
	    CLOCK_PERIOD_PS=$$period CHECK_CORNER=ss CHECK_DESIGN=$(REHEARSAL)/base.odb CHECK_SPEF=$(REHEARSAL_BASE_SPEF) \
	    ECO_EDITS=$(REHEARSAL_EDITS) CHECK_REPORT=$(REHEARSAL)/base/slack_$$period.tsv \
	        $(call layout_check,eco/metal/base_slack.tcl) > $(REHEARSAL)/base/slack_$$period.log 2>&1 || { tail -20 $(REHEARSAL)/base/slack_$$period.log; exit 1; }; \
	    grep -E "^base_slack:" $(REHEARSAL)/base/slack_$$period.log; \
	done
	ECO_BASE=$(REHEARSAL)/base.odb ECO_EDITS=$(REHEARSAL_EDITS) ECO_DIR=$(REHEARSAL) \
	ECO_SLACK="$(GRADE_PERIODS:%=$(REHEARSAL)/base/slack_%.tsv)" \
	    $(call layout,$(ECO_STAGE)) > $(REHEARSAL)/eco.log 2>&1 || { tail -20 $(REHEARSAL)/eco.log; exit 1; }
	@grep -E "^eco:" $(REHEARSAL)/eco.log
	CHECK_DEF=$(REHEARSAL)/final.def CHECK_SPEF_DIR=$(REHEARSAL)/spef \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/write_spef.tcl > $(REHEARSAL)/spef.log 2>&1 || { tail -20 $(REHEARSAL)/spef.log; exit 1; }
	@grep -E "^write_spef:" $(REHEARSAL)/spef.log
	$(PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEFS) --gds $(CELL_GDS) \
	    --allow-empty 'fake*' --top $(TOP) $(REHEARSAL)/final.def $(REHEARSAL)/final.gds > $(REHEARSAL)/gds.log 2>&1 || { tail -20 $(REHEARSAL)/gds.log; exit 1; }
	@grep -E "^stream_gds:" $(REHEARSAL)/gds.log

# Setup and hold through the spare cells in use and overall, at SS and FF
# and at both periods
rehearsal-timing:
	@mkdir -p $(REHEARSAL)/timing
	@status=0; for period in $(GRADE_PERIODS); do for corner in ss ff; do \
	    CLOCK_PERIOD_PS=$$period CHECK_CORNER=$$corner CHECK_DESIGN=$(REHEARSAL)/final.odb CHECK_SPEF=$(REHEARSAL_SPEF) \
	    CHECK_REPORT=$(REHEARSAL)/timing/$${corner}_$$period.txt \
	        $(call layout_check,eco/metal/timing.tcl) > $(REHEARSAL)/timing/$${corner}_$$period.log 2>&1 || status=1; \
	    grep -E "^(read_layout|eco_timing):|Error" $(REHEARSAL)/timing/$${corner}_$$period.log; \
	done; done; exit $$status

# Sign-off's checks of a metal-only change, at both grades, one run at a time
rehearsal-signoff:
	@status=0; \
	$(foreach period,$(GRADE_PERIODS),signoff run $(REHEARSAL_CONFIG) $(REHEARSAL_GRADE_$(period)) -j $(CHECK_THREADS) \
	    --only $(REHEARSAL_CHECKS) --out build/signoff/rehearsal_$(period) $(SIGNOFF_ARGS) || status=1; ) \
	exit $$status
