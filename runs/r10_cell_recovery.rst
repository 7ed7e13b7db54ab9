.. ----------------------------------------------------------------------------
.. r10_cell_recovery.rst  Runs 28 to 32, cells that layout adds
.. ----------------------------------------------------------------------------

###############################################################################
Runs 28 to 32: recovery of the cells that layout adds
###############################################################################

Release 1.0 (run 27) routed 84,007 standard cells from a netlist of 53,220.
These runs take the added cells at their causes, keep every figure that 1.0
signed off, and aim at 72,000 cells or fewer. Every run is a whole layout of
the unchanged netlist of run 27. Figures marked as the flow's are its own
extraction after the ECO stage; sign-off figures come from ``signoff run
--only slack,electrical,clocks`` on the layout of the run named, and the
clock figures from the project's clock tree check at SS.

1  Causes
=========

Three causes stood behind most of the added cells.

Scan order. The stitch sorted its keys in the wrong order, so the chains ran
along x alone and each link crossed its column of the die. The first
placement's links came to 325 mm, median 19.2 um, and the timing-driven
placement that followed pulled linked flops together across the band. The
stitch now runs a true serpentine through 10 um stripes (43 mm, median
2.5 um), placement stitches the chains again on its own places, and the
regrouping by clock leaf behind the tree takes the groups and their flops
nearest first. The routed links came to 32 mm against 73 mm.

Placer repeaters. Timing-driven global placement buffers at two overflows on
places that it later moves, and keeps what it put in: 28,264 cells in run
27, 8,268 of them inverter pairs and buffers behind the ``FAx1`` adders.
Placement now takes every such repeater out, with one inverter in the place
of a chain that carried an inversion, and repair buffers the final places.

Setup repair on ideal clocks. The full setup repair at placement sizes every
cell and buffers what misses. On one placement it inserted 13,285 buffers
(run 29). It now runs with buffering barred, which its own buffering steps
do not fully keep (4,713 buffers in run 30), and the repairs behind the tree,
which see the clock, buffer what still misses.

2  Runs
=======

The runs are compared in the following table. Setup and hold are the
sign-off's, but for run 29, which has the flow's own.

=====  ============================================  ======  ===========  ===========  ==========
Run    Change                                        Cells   Setup/hold   Insertion/   Result
                                                             (ps)         skew (ps)
=====  ============================================  ======  ===========  ===========  ==========
27     release 1.0                                   84,007  +39.2/+6.2   332.7/47.6   signed off
28     serpentine fixed, chains stitched again,      78,664  +31.4/-1.7   350.7/56.9   hold and
       write data and scan_en trees                                                    clock fail
29     28 and the placer's repeaters taken out       77,396  +22.4/+2.0   338.3/59.6   flow only
30     29, setup repair at placement without         71,340  +38.4/-1.4   339.6/50.4   hold fail
       buffering, mouth buffers in rows
31     30 and inputs 10 ps earlier for hold repair   71,410  +32.5/+0.6   341.4/50.7   passed
32     31 and the write data trees kept from         70,756  +33.5/+4.3   357.9/40.3   clock fail
       repair until global route
=====  ============================================  ======  ===========  ===========  ==========

Run 28 missed hold at the pixel input registers by 1.7 ps at FF. Layout and
sign-off count the port budgets from the register whose clock arrives
nearest the mean over the corners that a session has loaded, and layout
loads SS and FF together, so the two pick different registers a few ps
apart. Run 30 missed the same way by 1.4 ps::

    fail hold/func/FF: -0.001426 ns (at least 0), s_axis_tdata[13] to u_pixel_in.skid[13]$_DFFE_PP_/D

The capture register there is clocked 33 ps after the reference register.
The layout constraints of run 31 take the inputs 10 ps earlier, and hold
repair then leaves that much in hand. The worst hold of run 31, +0.6 ps at
FF, lay on the write data of a line-store memory. Run 33 built the same
cells again with the nets behind the placement's inverters renamed, which
moved some detailed routes, and its worst hold is +6.9 ps between two
registers.

Run 32 kept the write data trees from repair until their nets had global
routes, which run into the channels. Repair on global routes then added
1,298 buffers to them, where the repairs of run 31 had put 3,911, and the
block came to 70,756 cells. Its sign-off ran the slack check alone. The
mouth buffers crowded the memory clock buffers, though: a line-store memory
clock arrived at 357.9 ps at SS, over the 350 ps limit, and one clock net
above the leaves kept 82.5% of its length on M6 and M7. The flow of run 31
was kept, and runs 33 and 34 (``r11_release.rst``) are built with it.

3  Cells by class
=================

The cells that synthesis did not make are counted by class in the following
table, for run 27 and for run 33, whose counts equal run 31's in every
class.
Placement and setup repair, and transition and load repair, are split by the
net group that a repeater serves, as in ``r06_cell_growth.rst``
(``scripts/cell_growth.py`` on dumps of each stage).

==========================================  =======  =======
Class and group                             Run 27   Run 33
==========================================  =======  =======
Repair on adder outputs                     8,300    1,983
Repair on line-store inputs                 7,399    4,015
Planned line-store write data trees         0        2,739
Repair on register outputs                  6,877    3,155
Repair on other logic                       5,036    3,380
Repair on scan_en                           1,594    38
Planned scan_en tree                        0        584
Repair on memory, port and reset nets       710      474
Hold repair                                 1,424    1,408
Logic rebuilt by setup repair               788      976
Clock tree                                  666      609
Tie cells, port buffers, scan               274      297
All added                                   33,068   19,636
Synthesized cells taken out                 2,281    1,446
Standard cells after routing                84,007   71,410
==========================================  =======  =======

The write data nets carry 6,754 cells against 7,399, which is far from the
aim of fewer than 2,500. The trees themselves take 2,739, about eleven a bit,
and repair strings two buffers behind most mouth buffers, on estimates that
lead those wires round the memory rows. Run 32 showed that the wires on
global routes need a third of that, but its mouth buffers crowded the memory
clock buffers. Placing the mouth buffers apart from the memory clock buffers
would be the next step.

Hold repair stayed at about 1,400 cells. Scan links across clock leaves took
431 against 350, and the kernel memory inputs 139 against 52, since the
repeaters that had padded those paths by chance are gone.

4  Other trials
===============

The adder mapping was tried at synthesis before any of these runs. Each
variant was synthesized and placed, and the two most promising were routed.
The results are given in the following table (repeaters are those that
placement put behind full adder outputs).

================================  =======  ======  =======  ======  =========
Variant                           Synth    Placed  Placed   Setup   Repeaters
                                  cells    cells   area     (ps)
================================  =======  ======  =======  ======  =========
Run 27's synthesis                53,220   82,751  11,348   +43.9   8,306
No FAx1                           58,692   80,890  11,794   +22.2   0
Late derate 0.10 in synthesis     53,814   n/a     n/a      n/a     n/a
Wire loads doubled                54,532   83,164  11,412   +44.4   8,131
Maximum transition 60 ps          53,220   82,751  11,348   +43.9   8,306
FAx1 in RVT only                  56,034   84,213  11,496   +27.5   7,260
FAx1 delay derated 1.6 times      55,795   84,437  11,544   +32.8   6,999
================================  =======  ======  =======  ======  =========

A maximum transition of 60 ps gave the netlist of run 27 byte for byte.
Without ``FAx1`` the adders become ``MAJx2``, ``XOR2x2`` and ``XNOR2x2``,
0.451 um2 against 0.379 um2 for ``FAx1`` with two inverter pairs, and the
routed block saved 796 cells for 533 um2 more area and a larger die than the
frozen outline. Synthesis feeds most full adders straight into the next one
through their inverted outputs, and placement buffered 2,737 of the 2,745
such links, whatever their slack. No synthesis setting changed that, so the
mapping was kept and the repeaters were taken at placement.

Other settings of placement were tried on the layout of run 28 and left
out:

* A higher price of area in timing-driven placement, and giving slack for
  area, changed its repair by under 1% of its cells.
* Power recovery by setup repair after placement took out 227 cells.
* Placement that keeps none of its own repairs ended setup repair at
  -53.5 ps, and setup repair confined to failing paths at -53.3 ps.
* Buffering every net afresh at placement (``repair_design -pre_placement``)
  gave setup repair 11,851 buffers to add.
* The write data mouth nets on M5 to M7 read slower on the estimate, not
  faster.

5  Not checked
==============

Runs 28 to 31 ran the sign-off's slack, electrical and clock checks only,
and run 32 its slack check alone, as its report lists (setup +33.5 ps,
hold +4.3 ps, no other check run). The project's clock tree, clock layer,
scan shift, reset, SLVT and floorplan checks ran on each. DRC, LVS, IR
drop, power and the equivalence checks ran in run 33 alone. The adder variants were not checked for equivalence, and ran
with one placement seed.
