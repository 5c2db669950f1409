# Equivalence commands, kept apart from tools.mk, whose hash the flow's stages follow

# Layout netlist against the RTL: $(call equivalence_layout,WORK_DIR,NETLIST,FLOW_NETLIST,SDC,SOURCES)
equivalence_layout = tools/equiv.sh $(1) $(2) $(3) $(4) $(EQUIV_THREADS) $(5)
