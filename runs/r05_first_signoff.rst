.. ----------------------------------------------------------------------------
.. r05_first_signoff.rst  Run 16, first whole sign-off
.. ----------------------------------------------------------------------------

###############################################################################
Run 16: floorplan clearances and the first whole sign-off
###############################################################################

Run 15 left 89 router markers, all from the floorplan scripts. ASAP7's M4
and M5 need 72 nm next to any shape wider than 25 nm, and both the memories'
obstructions and the notch beyond the die edge count as wide. The map pins
now stop 96 nm short of the notch floor, the back-to-back line-store
memories stand 122 nm apart (a whole number of sites), and the kernel
memories are stacked 96 nm apart. The whole flow was then rebuilt from the
memory placement on (commit 7131b3b, netlist of run 1), and the sign-off
command ran on that layout (``signoff run signoff/aaf.toml``, ten cores, 38
minutes, figures recorded in ``signoff.csv``).

.. image:: img/r05_final.png
   :width: 480

Result
======

The verdict was ``SIGNOFF FAIL``: 25 checks passed and ``rtl``, ``ir`` and
``drc`` failed. The main lines of the report::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 10.488 % (at most 3), 73.4 mV at u_coef_gen.g_tap_v[3].u_tap.u_kernel_mem.u_macro
            fail drop/VSS: 9.94 % (at most 3), 69.6 mV at u_coef_gen.g_tap_h[3].u_tap.u_kernel_mem.u_macro
    FAIL  rtl          5 of 6 items passed
            fail registers: 978 of 13033 registers' next states differ from the RTL
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 302 of 'Max. vertical width of M6 : 640nm'
            fail rule/V7.M7.EN.1: 32 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    SIGNOFF FAIL aaf (not signed off): 25 passed; failed: rtl, ir, drc

The figures before and after the clearances are compared in the following
table (timing extracted, setup at SS and hold at FF).

=============================================  ==============  ==============
Figure                                         Run 15          Run 16
=============================================  ==============  ==============
Router markers                                 89              0
Setup slack, sign-off (all modes, corners)     +32.7 ps        +25.6 ps
Hold slack, sign-off                           +6.6 ps         +4.8 ps
clk insertion / skew at SS, memories in        326.5 / 46.1    331.2 / 35.8
Standard cells after routing                   89,731          91,548
Cells added by hold repair                     6,365           6,940
Utilization of the notched core                55.9%           55.9%
Clock nets above the leaf at 90% on M6-M7      226 of 247      224 of 247
Static IR drop, worst rail                     not run         10.49%
DRC markers outside the stock rules            not run         334
=============================================  ==============  ==============

The project's own checks on the same database passed for clock skew and
insertion (35.8 and 331.2 ps), the scan shift through all eight chains
(1,627 and 1,628 flops, 1,884 shift cycles), the four-state reset check, the
SLVT share (10.2% of 91,548 cells) and the floorplan and chain check. The
clock layer check failed on 23 short nets; its report is
``r05_clock_layers.rpt`` in this folder.

Diagnosis
=========

``ir``: the eight kernel memories stand in one column at the east edge, and
every one of them sees 0.627 to 0.670 V at the 0.70 V corner, while every
other memory stays above 0.690 V. The column is fed through its M4 supply
stripes from too few straps, and needs straps of its own into the M8 and M9
mesh.

``drc``: both rules lie on the grid's via stacks between M5 and M8. The
M6 markers start over the middle band at x 82 um, and the V7 markers run
along y 68.7 um at the east edge. Both are to be mended in the power grid
script's via settings, not in routing.

``rtl``: each reciprocal keeps a seven-flop array of exact-power flags whose
element 0 is a wire, and synthesis numbers the flops one index higher than
the sign-off's RTL reading. The set FIFO words fed by the reciprocals then
failed to pair as well. The arrays are now listed under ``[[retimed]]``, and
the check run again on the same layout (``--only rtl``) passes::

    PASS  rtl          7 of 7 items passed, 412 s
            note: not a full proof: 1373 of 42217 compare points rest on 20000 random cycles

The placed netlist is also proved equal to the RTL by the flow's equivalence
job, and the sign-off's ``equiv`` check proves the final netlist equal to the
synthesized one.

Hold repair added 6,940 cells against the plan's 2,500 (review finding
R11). Most of them are on scan paths, which the flow times in shift mode.

Five mutants survive the bench (27 of 30 and 18 of 20 caught, above the
bars). Each was run again against the added tests and still survives. None
of them changes an output in zero-delay simulation, by the analysis in the
mutant report: a shorter configuration settle count (``u_config.quiet``), a
map FIFO synchronizer one flop shorter, a doubled read of one line-store
memory, a sequencer row-select bit used only after the idle state, and a
generator row count that the set FIFO bounds. The shorter synchronizer is a
real weakness that only a crossing review or a timing-accurate simulation
would show.

Left open: the IR drop, the DRC markers and the clock layer rule, each
listed with its figure in ``signoff/pending``.
