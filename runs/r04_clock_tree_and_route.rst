.. ----------------------------------------------------------------------------
.. r04_clock_tree_and_route.rst  Runs 4 to 15, clock tree to GDS
.. ----------------------------------------------------------------------------

###############################################################################
Runs 4 to 15: clock tree, repair, routing and GDS
###############################################################################

The placed design of run 3 was taken through the clock tree, repair after the
tree, global and detailed routing, the ECO stage and the GDS merge, twelve
times. Each run kept the fixes of the one before. The runs are listed in the
following table (skew and insertion at SS with the memories' clock pins,
slacks extracted where the run was routed).

===  =========  =============================================  =========  ============  ==========  =======
Run  Reached    Change                                         Ins./skew  Setup / hold  Hold cells  Markers
===  =========  =============================================  =========  ============  ==========  =======
4    tree       tree builder alone, no trunk (trial)           288 / 21
5    tree       trunk, tree built on the tap nets only         716 / n/a
6    tree       trunk kept, tree builder over the whole clock  697 / n/a
7    tree       one buffer per memory clock pin                380 / 43   -823 / n/a    9,101
8    post-tree  scan_en cut from flow timing, delay cells      380 / 43   -9 / +10      7,208
9    route      first detailed route                                      +22 / n/a                 89
10   ECO        fillers of every Vt                                       +6 / n/a                  89
11   ECO        BUFx16f tree, slew aim 55 ps, ICGx5            363 / 50                 5,345       89
12   ECO        hold repaired under the fast grade alone       361 / 48   +23 / +3      5,442       89
13   GDS        band taps moved east, crossing hold kept       331 / 37   +9 / +7       6,093       89
14   GDS        memory buffers halfway, port buffers at pins   326 / 47   +22.5 / +6.8  6,046       89
15   GDS        every port buffered after the tree             327 / 46   +22.8 / +7.6  6,017       89
===  =========  =============================================  =========  ============  ==========  =======

Clock tree
==========

Runs 5 and 6 also left clock slew of 488 and 590 ps. The clk trunk runs from a root buffer at the south pin to six BUFx16f taps,
three over the line-store band and three over the east logic, on M6 and M7.
The tree builder buffers the trunk nets and builds the tree below the taps.
Building only below the taps (run 5) left the gated branches unbalanced (the
largest clock gate drives 2,762 registers), so the builder runs over the
whole clock with the trunk cells held. Each memory clock pin loads 25 fF and
gets a buffer of its own, fed from the nearest ungated leaf's input, so the
memories sit on the register tree. Moving the band taps east took the
insertion delay from 380 to 344 ps by the estimate, 326 ps extracted. The
clock gates were upsized from ICGx2 to ICGx5, which took about 15 ps off the
gated branches, the latest ones.

Hold repair
===========

Of 3,698 hold misses before repair, 3,388 were scan links, which the flow's
own constraints time in shift mode. Repairing under the slow and fast grades
together added 9,101 cells. Repairing hold under the fast grade alone, as
sign-off times FF, added 5,345. Keeping the hold checks of the clk and
map_clk crossings in shift mode (117 misses into the map store, up to
-148 ps) added about 700 more. Run 15 added 6,365 cells for hold in all,
against the plan's 2,500 (review finding R11), most of them on scan paths.

Sign-off checks on run 15
=========================

``signoff run signoff/aaf.toml --only slack,electrical,clocks`` on run 15::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.909 setup_slack_ns=0.032691 hold_slack_ns=0.00659

Run 14 had failed ``electrical`` on 24 ports that met logic with no buffer,
which run 15 mended by buffering every port after the tree.

Left open
=========

The router left 89 markers, all caused by the floorplan scripts: 66 at the
map pins, whose M5 shapes end on the die's notch edge, 16 between line-store
memories that stand back to back with their obstructions 14 nm apart, and 7
at the kernel memories' west pins. The clock layer check passes 226 of the 247
nets above the leaf level (99.5% of their 10,423 um is on M6 and M7). The
other 21 are nets of 0.1 to 2 um from a clock gate or buffer to the cell
beside it, where the pin stubs outweigh the M6 and M7 piece.
