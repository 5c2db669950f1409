ECO 1: symmetric output range
=============================

ECO 1 makes release 1.1 of the block from the routed layout of release 1.0.
The east feed samples saturate to -2047 to +2047, so that the modulator can
negate or conjugate any sample without overflow. A rounded value of -2048 or
below leaves the block as -2047 (0x801), and code 0x800 never appears on
``out_data``. Every other value, the noise samples, the schedule, the latency
of 88 cycles, the ports and the telemetry format stay as they are. The output
power that telemetry reports is that of the samples as they leave the block.

Release 1.0 stays as it is in ``rtl/``, ``model/``, ``tests/``, ``tb/``,
``constraints/`` and ``flow/``. The change is kept here as patches, which
``make eco-src`` applies to a copy of those folders in ``build/eco1/src``.

============== ====================================================
File           Content
============== ====================================================
rtl.patch      the clamp after the rounding register ``result``
model.patch    the clamp in the model, and its self-test
cases.patch    the case generator and the regenerated cases
bench.patch    the patched bench, reading the regenerated cases
design.json    the patched design, as the sign-off command reads it
eco.tcl        the layout stage on the routed database of 1.0
rules.mk       the make rules of the ECO
============== ====================================================

The RTL applies the clamp to the output of the rounding register rather than
ahead of it. The register's input has 18 to 34 ps of setup slack at SS in the
1.0 layout, too little for two more gates, while its output reaches the
output registers and the output SRAMs with about 300 ps to spare.

Gate-level change
-----------------

The rounding register is built from scan flops that give the sample inverted
on QN. For each of the 16 samples (8 feeds, I and Q), bit 0 of the clamped
sample is set exactly when the sample is 0x800, which in the inverted bits is

    QN0' = QN0 & (QN11 | ~(QN1 & QN2 & ... & QN10))

The ECO builds this from two AND5x1, one NAND2x1 and one OA21x2 cell, all
LVT, and moves the functional loads of QN0 (the output register's path and
the output SRAM's write data) to the new net. The scan chain keeps QN0.

Estimate of the cells added, written ahead of the first layout run: 64 cells
(4 for each of the 16 samples). No fill cell is added, because each new cell
is placed over a run of fill cells of exactly its width. The sign-off goals
allow up to twice the estimate (128 cells added) and no start cell moved.

Run 14 added exactly 64 cells over 240 fill cells, moved none and rerouted 276 nets, of which 256 were touched by the ECO. Run 15 signed off the ECO configuration (SIGNOFF PASS), and the records of both runs are in ``runs/``.

Make targets
------------

``make eco`` runs the layout stage on release 1.0's routed database, ``make eco-timing`` and ``make eco-gds`` extract, time and stream its result, and ``make eco-check STEP=NAME`` runs one own check of release 1.0 on it. ``make eco-equiv`` proves the routed netlist equal to the patched RTL, and ``make eco-equiv-unpatched`` passes only if the same proof against the released RTL fails at ``out_data``.
