# Check bench builds, kept apart from tools.mk, whose hash the flow's stages follow

# Two-state build of a check bench with its own C++ harness, with
# Verilator's options: $(call build_check,DIR,FILES,TOP) writes DIR/TOP
build_check = poppy verilate --cc --exe --build -j $(CHECK_THREADS) -O3 --Mdir $(1) --top-module $(3) -o $(3) $(2)

# Compile of an exhaustive sweep's miter, top miter and program sweep, with
# the width warnings of the written miter kept as warnings: $(compile_sweep)
# DIR FILES
compile_sweep = poppy verilate --cc --exe --build -O3 -j $(CHECK_THREADS) --prefix Vmiter --top-module miter -Wno-fatal -o sweep --Mdir
