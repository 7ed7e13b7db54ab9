.. ----------------------------------------------------------------------------
.. r06_cell_growth.rst  Cells added after synthesis, by class and cause
.. ----------------------------------------------------------------------------

###############################################################################
Cell growth from synthesis to the routed block
###############################################################################

The netlist of run 1 holds 53,220 standard cells. The routed block of run 16
(layout of commit 7131b3b) holds 91,548, taps and fill left out, and 7,311
of them were added by hold repair against the plan's 2,500. The stage
databases of run 16 were copied and read with the router, and every cell
that synthesis did not make was classed by the step that made it (repair
steps name their cells ``rebuffer``, ``load_slew``, ``hold``, ``clkbuf``,
``input`` and ``output``) and by the nets and pins around it.
``scripts/cell_growth.tcl`` writes the cells, pins and hold ends of one
stage database, and ``scripts/cell_growth.py`` makes the tables of this
record from those dumps::

    GROWTH_DB=DIR/9_cts.odb GROWTH_DUMP=DUMPS/9_cts.tsv GROWTH_HOLD=10 \
      $(PNR) scripts/cell_growth.tcl
    python3 scripts/cell_growth.py DUMPS

The first line runs once a stage, with the environment that
``flow/config.mk`` exports, and ``GROWTH_HOLD`` only for 9_cts.

Run 16's reports counted 6,940 hold cells, the sum of the three lines that
the hold repairs print. Setup repair also pads the hold ends that it
breaks, and it added 371 more (89, 113 and 1 after the tree, 167 and 1 at
global route). The figure of 81,874 cells after placement in run 3's record
is run 3's own. Run 16's placement holds 83,213.

1  Cells by stage
=================

The cells of each stage database are counted in the following table. The
8_groute database in the layout folder is older than run 16 and was left
out, since the tree starts from 7_place.

===========  ======  ======  =======
Stage        Cells   Added   Removed
===========  ======  ======  =======
2_scan_swap  53,220
6_stitch     53,221  9       8
7_place      83,213  31,130  1,138
9_cts        83,937  724     0
10_post_cts  91,067  7,130   0
11_route     91,547  480     0
12_eco       91,548  1       0
===========  ======  ======  =======

Placement makes about three in four of the added cells, and hold repair
behind the tree most of the rest.

2  Cells by class
=================

The 39,474 cells of the routed block that synthesis did not make are
grouped in the following table. Placement cells are split by step with a
database written right after global placement (trial v0 below). The full
table, by stage, is the script's output.

=====================================  ==============================  ======
Class                                  Group                           Cells
=====================================  ==============================  ======
Placer's timing-driven repair          adder outputs                   8,571
                                       line-store write data           5,530
                                       register outputs                5,106
                                       other logic                     5,107
                                       scan_en                         1,413
                                       high fanout, ports, resets      404
                                       kernel and map store inputs     256
Setup repair at placement              register outputs, other logic   2,110
                                       line-store write data           1,072
                                       others                          153
Slew and load repair (all stages)      line-store write data           752
                                       register outputs, other logic   471
                                       scan_en                         146
                                       others                          73
Hold repair                            scan links across clock leaves  6,108
                                       map store inputs from map_clk   606
                                       map store inputs from clk       194
                                       line-store inputs               94
                                       kernel memory inputs            89
                                       register data                   194
                                       crossings, map domain, ports    26
Clock tree                             tree, trunk, memory pins        724
Tie cells                              split at placement              199
Port buffers                           42 inputs, 25 outputs           67
Scan                                   lockup latch, 8 output buffers  9
=====================================  ==============================  ======

No repeater sits on a read net of the line-store memories: the read staging
registers are not a cause. The 1,146 synthesized cells that are gone are
buffers and inverters that the placer dropped before it buffered anew.

3  Causes
=========

3.1  Placement buffering
------------------------

Global placement with ``-timing_driven`` buffers and sizes twice on the way
(+2,256 um2 of cells at an overflow of 0.3) and keeps the result: 28,255
cells stand in the database right after it. Three net groups take most of
them.

Adder outputs. Synthesis builds the datapath adders from ``FAx1``, whose
outputs are weak at SS. The 3,886 full adders have 3,388 outputs with an
inverter pair or a buffer behind them, 2.6 cells a net on average, most of
them on carry nets of a few um from one adder to the next. When the placer
keeps none of its repairs (trial v1), setup repair puts 6,151 such cells
back, so they are bought for setup.

Line-store write data. The 240-bit pack word (``g_pack[*].packed_pixel``)
goes to ``wd_in`` of all ten line-store memories, in two rows 150 um apart
whose pins span 180 um. These 240 nets carry 7,314 repeaters after
placement, 30 a net, where a tree for 100 ps of slew needs about eight. The
worst net has 44 repeaters and 13 in series. In the routed block every such
``wd_in`` has 161 to 606 ps of setup slack (median 447 ps), the repeaters on
that net's worst path drive 2 to 15 fF at 17 to 55 ps of slew, and 1,477 of
the 7,421 repeaters stand within 3 um of their driver. The placer repairs on
a rough placement, and the later steps only add. Without the placer's
repairs (v1) the slew and setup repairs still put 7,019 cells on these nets,
so the estimate of these wires, routed round the memory rows, is what asks
for them.

scan_en. The enable reaches every scan flop and clock gate, about 13,100
pins, through 1,560 repeaters, about eight loads each.

3.2  Hold repair
----------------

The hold ends that hold repair found behind the tree are listed in the
following table (FF, fast grade, flow constraints, 10 ps margin).

=============================  ======  ===========  ==========  ===========
Group                          Missed  Margin only  Worst (ps)  Median (ps)
=============================  ======  ===========  ==========  ===========
scan links, other leaf         2,624   3,026        -55.9       0.6
register data                  52      186          -75.5       5.7
kernel memory inputs           78      39           -30.2       -3.4
line-store inputs              41      34           -25.0       -0.5
map store inputs from map_clk  72      0            -139.4      -115.1
map store inputs               30      0            -69.0       -19.6
map domain                     10      16           -7.0        1.2
clock crossings                5       0            -101.8      -98.8
scan link from a port          1       1            -29.6       8.8
=============================  ======  ===========  ==========  ===========

Scan links. The chains are stitched by location before the tree, so 10,013
of the 13,014 links join flops under different leaf buffers. Such a link
has the skew and the derated clock path between two leaves against a
clock-to-output of about 25 ps. No link within one leaf is under the margin,
while 5,650 links across leaves are, and 3,026 of those only for the
margin. The links across leaves carry 6,111 hold cells, about one each.

Map store inputs. The map FIFO words are read straight into the map store
memories, which hang on the clk tree. In shift both ports carry one tester
clock, and the map_clk tree reaches its registers 62 to 77 ps after the pin
at FF, against 209 ps at the map store clock pins, while the memory asks
50 ps of hold. Each of these 72 ends needs up to 140 ps of padding::

    u_map_fifo.storage[7][22]$_DFFE_PP_/CLK (map_clk)           61.9
    u_coef_gen.u_map_store.g_row_mem[2].u_row_mem.u_macro/wd_in[22]  127.3
    clock at the memory 208.7, uncertainty 8.0, hold 50.0       266.7
    slack                                                      -139.4

Other memory inputs. Every fakeram pin asks 50 ps of hold at every corner,
which costs 377 cells on the kernel, line-store and map store inputs from
clk registers.

3.3  Other classes
------------------

The clock tree has 696 buffers below six trunk taps and a root, for 12,749
registers, and 21 memory clock buffers. The 64 clock gates were resized,
not copied. The port buffers and the scan cells are as planned. The scan
chain tails stand up to 230 um from the ``scan_out`` pins, and their nets
take about 60 of the port repeaters.

4  Trials
=========

Each trial ran the layout stages from a copy of run 16's databases, on two
or four threads, with the layout scripts of commit 7131b3b. Trial v0 repeats
run 16 from 6_stitch and gave the same cell counts and slacks at every
stage, so its sign-off was not run again. The results are compared in the
following table. Sign-off figures are from ``signoff run signoff/aaf.toml
--only slack,electrical,clocks`` (setup and hold over all modes and corners,
extracted).

=====  ==========================================  =====  ======  ===============
Trial  Change from run 16                          Hold   Cells   Sign-off
                                                   cells  routed  setup / hold
=====  ==========================================  =====  ======  ===============
v0     none                                        7,311  91,548  +25.6 / +4.8 [1]
v1     placer keeps none of its repairs            n/a    n/a     stopped [2]
v2     placer keeps its second repair only         n/a    n/a     stopped [3]
c1     tree built under the flow constraints       6,868  n/a     not run [4]
m1     hold margin 5 ps in place of 10             5,845  90,091  not run [5]
s1     chains grouped by clock leaf                1,723  86,510  +29.3 / +5.9
s2     as s1, chain ends kept                      1,706  86,476  not run
d1     s1 and map_clk delayed by 8 BUFx2           984    85,729  +11.0 / +5.0
d2     s2 and map_clk delayed by 8 BUFx2           982    85,718  +29.1 / +6.2
d3     d2 as a change to cts.tcl and post_cts.tcl  968    85,683  not run [6]
d4     d3 and idle repeaters taken out             997    84,181  not run [7]
=====  ==========================================  =====  ======  ===============

Notes on the table:

1. Run 16's sign-off (``r05_first_signoff.rst``), on the same layout.
2. 78,977 cells after placement (4,236 fewer), but setup -185 ps after
   repair at global route, and the route stage stopped.
3. 84,620 cells after placement, and 375 ps of clk insertion at SS.
4. The tree builder did not delay the map_clk tree for the crossings, and
   the trees came out as in run 16. Counted after the tree repair only.
5. Hold at the ECO's input -4.4 ps, against -1.1 ps in v0.
6. The scan shift check passed on all eight chains (1,627 and 1,628
   flops), the clock tree check read 36.0 ps of skew and 330.6 ps of
   insertion (map_clk 307.6 ps), and the clock layer check failed on 22
   short nets as in run 16 (233 of 255 pass, the eight delay nets at 90.1
   to 99.9%).
7. Setup at the ECO's input +5.3 ps, against +22.1 ps in d3 and +17.1 ps
   in v0.

Grouping the chains by leaf takes the links across leaves from 9,922 to
1,093 at the tree and removes 5,600 hold cells. The chains keep their flops,
lengths, heads and tails, and the scan_out paths recover at global route as
they do in run 16. Delaying map_clk at its root moves its insertion at SS
from 132 to 318 ps (sign-off reads 278 ps against clk's 288 ps) and removes
another 720 hold cells for 8 clock cells. In d1 the path from ``scan_in[0]``
into the head of chain 0, a map_clk flop, limited the block at +11.0 ps. In
d2 it did not, and setup stayed at +29.1 ps.

The longer scan links cost slew repair behind the tree: d3 has 1,958
repeaters from slew and load repair against 1,442 in run 16, 500 of them on
flop outputs. Its 1,184 links across leaves are 20 um long on average, and
the 11,830 within a leaf 5 um. Ordering the leaf groups by distance rather
than by first appearance should win most of that back (not tried).

Regrouping also leaves idle every repeater that drove scan inputs alone:
d3 holds 1,320 of them without a load. Trial d4 takes them out right after
the regrouping (1,515 at that point), which brings the routed block to
84,181 cells, 7,367 under run 16.

5  Proposed changes
===================

The changes and their savings are listed in the following table. The first
two were measured together in trial d3, and the others are estimates from
the tables above.

=============================================  ==========  ====================================
Change                                         Cells       Risk
=============================================  ==========  ====================================
Chains grouped by clock leaf behind the tree   -5,600      new chain order, 500 slew repeaters
map_clk delayed by 8 buffers at its root       -720        map_clk insertion 318 of 350 ps (SS)
Line-store write word buffered on routed nets  -5,000      untried, slew on 300 um nets
Adders mapped without FAx1 in synthesis        to -8,000   untried, datapath setup and area
Hold margin 5 ps in place of 10                -200        5 ps less hold in hand at sign-off
=============================================  ==========  ====================================

The hold margin saved 1,466 cells on run 16's chains (m1), but most of
those ends are scan links that the first change takes away.

6  Not checked
==============

The trials ran the sign-off command's slack, electrical and clock checks
only, and the project's scan shift, clock tree and clock layer checks on
d3 alone. DRC, LVS, IR drop and the equivalence and register checks were
not run on any trial. The delay nets pass the clock layer rule with little
to spare, being 1.6 to 2.4 um long. No change was tried on the adder or
line-store buffering, whose savings are estimates.

7  Follow-up
============

The first change, the chains grouped by clock leaf behind the tree with the
repeaters left idle by it taken out, went into the flow from run 22 (commit
33ab70f). In the release run 27 hold repair added 1,266 cells and the
routed block holds 84,007 (``r09_release.rst``). The other four changes
were not tried.

The line-store write data, the adders, ``scan_en``, the scan order and the
placer's own repeaters were taken up in runs 28 to 32
(``r10_cell_recovery.rst``), and release 1.1 (run 33) routes 71,410 cells.
The map_clk delay and the 5 ps hold margin were not tried.
