# Equivalence commands, kept apart from tools.mk, whose hash the flow's stages follow

# Layout netlist against the RTL: $(call equivalence_layout,WORK_DIR,NETLIST,FLOW_NETLIST,SDC,SOURCES)
equivalence_layout = tools/equiv.sh $(1) $(2) $(3) $(4) $(EQUIV_THREADS) $(5)

# Failing case, which passes only where the proof differs at NAME: $(call equivalence_differs,WORK_DIR,NETLIST,FLOW_NETLIST,SDC,NAME,SOURCES)
equivalence_differs = tools/equiv.sh --expect-difference $(5) $(1) $(2) $(3) $(4) $(EQUIV_THREADS) $(6)
