# Equivalence commands, kept apart from tools.mk, whose hash the flow's stages follow

# Layout netlist against the RTL: $(call equivalence_layout,WORK_DIR,NETLIST,FLOW_NETLIST,SDC,SOURCES)
equivalence_layout = tools/equiv.sh $(1) $(2) $(3) $(4) $(EQUIV_THREADS) $(5)

# Failing case, which passes only where the proof differs at NAME: $(call equivalence_differs,WORK_DIR,NETLIST,FLOW_NETLIST,SDC,NAME,SOURCES)
equivalence_differs = tools/equiv.sh --expect-difference $(5) $(1) $(2) $(3) $(4) $(EQUIV_THREADS) $(6)

# Layout netlist with spare flops in use, each renamed after its register in
# the proof's copy: $(call equivalence_spares,WORK_DIR,NETLIST,FLOW_NETLIST,SDC,CERTIFICATE,SPARES,SOURCES)
equivalence_spares = tools/equiv.sh --certificate $(5) --rename $(6) $(1) $(2) $(3) $(4) $(EQUIV_THREADS) $(7)

# Failing case against an RTL without the spare flops' registers: the flops
# are cut out and their outputs made inputs, and the case passes only where
# the proof differs at every one of NAMES:
# $(call equivalence_spares_differ,WORK_DIR,NETLIST,FLOW_NETLIST,SDC,NAMES,SPARES,SOURCES)
equivalence_spares_differ = tools/equiv.sh $(foreach name,$(5),--expect-difference '$(name)') --cut $(6) $(1) $(2) $(3) $(4) $(EQUIV_THREADS) $(7)

# Carry-save lane against release 1.2's lane, from reset. The product
# register holds two rows where release 1.2 held the product, so registers
# can't be paired, and the proof compares acc in every cycle. The reference
# is written from the release commit into the work folder on every run.
LANE_EQUIV = build/equiv-lane
LANE_RELEASE = d1823a9
LANE_RTL = rtl/hib_lane.sv
LANE_LIBS = $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
    SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

.PHONY: equiv-lane

equiv-lane:
	@set -e; work=$$(realpath -m $(LANE_EQUIV)); rm -rf "$$work"; mkdir -p "$$work/in/net" "$$work/in/lib"; \
	echo "equiv-lane: release lane from commit $(LANE_RELEASE)"; \
	for name in hib_lane hib_clock_gate; do git show $(LANE_RELEASE):rtl/$$name.sv > "$$work/release_$$name.sv"; done; \
	sed -i 's/^module hib_lane (/module hib_lane_release (/' "$$work/release_hib_lane.sv"; \
	grep -q '^module hib_lane_release (' "$$work/release_hib_lane.sv" || { echo "equiv-lane: FAIL, no hib_lane at $(LANE_RELEASE)"; exit 1; }; \
	cp $(LANE_LIBS) "$$work/in/lib/"; \
	gatesyn ref --top hib_lane_release $(LANE_LIBS:%=--lib %) -o "$$work/in/release.v" --findings "$$work/in/release.findings" \
	    "$$work/release_hib_lane.sv" "$$work/release_hib_clock_gate.sv" > "$$work/ref.log" 2>&1 \
	    || { tail -20 "$$work/ref.log"; echo "equiv-lane: FAIL, reference"; exit 1; }; \
	echo "equiv-lane: synthesis of $(LANE_RTL)"; \
	gatesyn --top hib_lane $(LANE_LIBS:%=--lib %) --same-polarity --threads $(EQUIV_THREADS) -o "$$work/in/net/lane.v" \
	    $(LANE_RTL) rtl/hib_clock_gate.sv > "$$work/synth.log" 2>&1 \
	    || { tail -20 "$$work/synth.log"; echo "equiv-lane: FAIL, synthesis"; exit 1; }; \
	{ cat tools/equiv_lane.yaml; echo "threads: $(EQUIV_THREADS)"; } > "$$work/job.yaml"; \
	echo "equiv-lane: eqcheck --config $$work/job.yaml"; \
	status=0; (cd "$$work" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	sed -n 's/.*\] Verdict: /equiv-lane: eqcheck: /p' "$$work/eqcheck.out" | cut -c1-400; \
	case $$status in \
	    0) echo "equiv-lane: PASS, $(LANE_RTL) equals the lane of $(LANE_RELEASE) from reset" ;; \
	    1) echo "equiv-lane: FAIL, $(LANE_RTL) differs from the lane of $(LANE_RELEASE)"; exit 1 ;; \
	    2) echo "equiv-lane: FAIL, no answer within the budget"; exit 2 ;; \
	    *) echo "equiv-lane: FAIL, eqcheck exit $$status"; exit $$status ;; \
	esac

# PRU against its release 1.2 RTL, taken from git at run time
PRU_RELEASE = d1823a9
PRU_RTL = rtl/hib_pru.sv rtl/hib_pru_seed.sv rtl/hib_clock_gate.sv

.PHONY: equiv-pru

equiv-pru:
	@mkdir -p build
	tools/equiv_pru.sh build/equiv_pru $(EQUIV_THREADS) $(PRU_RELEASE) $(PRU_RTL)

# Leave the Makefile's first target as the default goal
.DEFAULT_GOAL :=
