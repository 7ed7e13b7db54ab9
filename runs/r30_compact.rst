.. ----------------------------------------------------------------------------
.. r30_compact.rst  Runs 77 to 92, the compact derivative, release 3.0
.. ----------------------------------------------------------------------------

###############################################################################
Runs 77 to 92: the compact derivative, release 3.0
###############################################################################

Release 3.0 adds ``aaf_compact``, the 2.1 netlist laid out in a plain
rectangle for a channel floorplan that sets the warp address engine beside
the block. Three outlines at 62% starting utilization were placed and
globally routed before one was chosen. The chosen outline, 282.96 by 226.80
um (64,175 um2 against the ceiling of 65,000 um2), took ten layouts to close
its clock tree, and its sign-off passed every check but the record, which
had no row yet (run 90). The notched block and its ECO are unchanged: every
notched layout built on the way came out DEF for DEF equal to release 2.1.

.. image:: img/r30_floorplan.png
   :width: 600

The picture shows the derivative's routed layout (run 90) with its 192
spare clusters, the clock trunk in magenta and the pin edges. The routed
view is ``img/r30_final.png``.

1  Outline study (runs 77 to 79)
================================

Each outline was laid out to global route with ``clk`` at 833 ps, scan
flops, clock gates, OCV and uncertainty in, from the same netlist and the
same scripts (``make OUTLINE=compact groute pnr-report``, the sides and
mesh offset given on the command line). All three keep the line store in
two upright rows of five with 23 um channels, the map row hanging from the
top edge of the east strip and the kernel column against the east edge. The
results are given in the following table.

=======================================  ================  ================  ================
Item                                     A (run 77)        B (run 78)        C (run 79)
=======================================  ================  ================  ================
Core (um)                                274.32 x 231.12   287.28 x 218.16   280.80 x 224.64
Aspect                                   1.19              1.32              1.25
Band, east strip (um)                    63.1, 38.8        50.2, 51.8        56.6, 45.3
Mesh offset (um)                         2.0               2.0               10.8
Utilization, floorplan script            61.8%             62.5%             62.1%
Setup WNS at SS, placed (ps)             +17.9             +38.6             +35.6
Setup WNS at SS, global route (ps)       +15.2             +28.9             +34.9
Overflowing gcell edges                  6                 29                14
Overflow in the line-store channels      1                 1                 2
Wire length after global route (um)      1,006,823         1,019,185         1,018,608
=======================================  ================  ================  ================

Widths of 274.32 and 287.28 um put an M9 pair over a kernel column at the
east edge with the notched block's mesh offset. No width between them
does, so C shifts the mesh by 8.8 um instead.

The congestion maps of A, B and C are ``img/r30_study_a_congestion.png``,
``img/r30_study_b_congestion.png`` and ``img/r30_study_c_congestion.png``,
and their placed layouts ``img/r30_study_a_placed.png`` and so on. The map
of C is shown below.

.. image:: img/r30_study_c_congestion.png
   :width: 480

In A the closest paths were the horizontal pass's multiplier stages
(``pair_y_10`` to ``low_y_11``), in the 38.8 um strip that holds that
pass. In B the band is hot from the first pair channel's mouth to the
middle of the band, and its closest paths are the vertical pass's
reciprocal products. C has the best timing and half of B's overflow (at
most 3 tracks on an edge, as in B), and its hot spots are the channel
mouths that every outline has, so it was chosen.

2  Layouts of outline C (runs 80 to 89)
=======================================

Run 80 laid out C with the map row hanging from the top edge. Its clock
tree found no free ungated leaf near the map memories, because the logic
around them runs on ``map_clk`` or behind gates, and hung their gates on
leaves 130 to 171 um away (390.9 ps insertion, 87.4 ps skew). The run also
showed a fault of the make files: the layout stages of both outlines kept
their stamps in one folder, so a notched build running beside it made the
derivative reuse run 77's macro and placement stages. The floorplan check
found it (a die of 276.48 by 233.28 um). Stamps now live in each outline's
build folder. Run 81 set the map row level with the north line-store row,
between the map logic under the map pins and the kernel column, and the
trunk got six taps. The clock tree then read 289 to 357 ps, with one
kernel memory at 351.2 ps and 60.9 ps at the buffer behind a register
bank's gate, 29 um from its ICGx5.

Runs 82 to 85 moved taps, widened the early-memory window to 25 and 40 ps,
mirrored the map row and moved the bank gates' first buffers halfway to
their banks. Only the last helped: insertion 329.5 ps and skew 39.4 ps
(run 84), but the map row's east memory still hung 123 um from its leaf,
with 65.8 ps at its repeater's input. A second repeater on such spans (run
86) still left 61.2 ps, since that memory then moved up the tree to a net
138 um away. The logic around it offers no free ungated leaf within 100 um,
so run 87 let two memory gates share a leaf net: every memory then hangs
within 45 um, and insertion fell to 328.3 ps, but spans of 43 and 45 um
without a repeater gave 65.7 ps at two kernel memories' gates. Run 88
repeats spans over 35 um, and the tree passed (322.2 ps, 35.9 ps skew,
55.0 ps slew), but two nets above the leaves were 0.4 and 1.2 um long, a
leaf buffer beside the bank gates it drove, and so under 90% on M6-M7. The
short-net sweep now moves the gates of a driver that has moved three times,
and sends a gate whose driver stands at the centre of its bank halfway to
the bank's farthest register. Run 89 passed every own check. The steps are
given in the following table (checks on the routed layout, SS).

====  ========================================  ===========  =========  ==========  =======
Run   Change                                    Insertion    Skew       Clock slew  Layers
====  ========================================  ===========  =========  ==========  =======
80    map row from the top edge                 390.9*       87.4*      n/a         n/a
81    map row level with the north row          351.2        64.9       60.9        n/a
84    bank gate buffers halfway                 329.5        39.4       65.8        n/a
86    two repeaters on a long span              333.7        45.2       61.2        n/a
87    two memory gates a leaf net               328.3        42.4       65.7        n/a
88    repeaters beyond 35 um                    322.2        35.9       55.0        267/269
89    gates moved off a thrice-moved driver     325.8        39.1       59.2        269/269
====  ========================================  ===========  =========  ==========  =======

A star marks the tree stage's own figure on placement wires. Every setting
that differs from the notched block's stands in
``flow/outline_compact.mk`` with its reason. The notched block was rebuilt
with the changed scripts four times, the last after run 89, and each time
gave a ``final.def`` equal to release 2.1's (MD5 aacdcb99).

3  Sign-off (runs 90 and 91)
============================

Run 90 signed off the layout of run 89 in the work tree with
``signoff/aaf_compact.toml``, whose limits are the locked
``signoff/aaf_compact.limits.toml``, before any record existed. It reads,
in part::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.8724 % (at most 3), 13.1 mV at clkbuf_leaf_5__015952_ (242.19, 222.21)
            drop/VSS 2.3669 % (at most 3), 16.6 mV at clkbuf_leaf_5__015952_ (242.19, 221.94)
    PASS  goals        5 of 5 items passed
            die_area_um2 64175 (at most 65000)
            power_mw 160.74 (at most 170)
    ERROR record       0 of 1 items passed
            run: runs/signoff.csv has no row for aaf_compact: run once with --record, and commit it
    SIGNOFF FAIL aaf_compact (not signed off): 29 passed; failed: record

Setup slack is +30.8 ps (``u_horizontal.coef_10[62]`` to
``low_c_11[2][21]``) and hold +7.4 ps at FF (a packed pixel into a
line-store write pin). Every own check and view check passed on it, but
the LEF check, which found the rectangle's supply straps equally far from
the north and south edges and the LEF writer breaking the tie the other way
from the DEF's outline. The LEF now lists the rectangle from the origin
clockwise, as the check reads the DEF, and passes.

Run 91 is the record: ``make signoff-compact SIGNOFF_FLAGS=--record`` in a
clean clone of a2e1d30 beside the locked files, with an empty build folder.
Its layout equals run 90's DEF for DEF, its sign-off passed with the same
figures, and it added only the 15 rows of ``aaf_compact`` to
``runs/signoff.csv``, leaving the notched block's and the ECO's as run 75
recorded them. It reads, in part::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=64175 core_area_um2=63079 cell_area_um2=11561 wire_length_um=8.6988e+05
             power_mw=160.74 period_ns=0.833 setup_slack_ns=0.030761 hold_slack_ns=0.007382
    SIGNOFF PASS aaf_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check and view check passed on it as well. A CI run of a2e1d30
(``.ci/run`` with an empty HOME, 16 minutes) failed after the derivative's
early sign-off had passed, because the folder of its stamp did not exist in
a clean checkout. The rule now makes it (cde44ca).

4  Figures against release 2.1
==============================

The derivative's figures (run 90) are given against the notched block's
(run 75) in the following table. Cells are counted by class on the routed
DEFs, by master and instance name.

=============================================  ===============  ===============
Figure                                         2.1 (run 75)     3.0 compact
=============================================  ===============  ===============
Die                                            88,488 um2 box,  64,175 um2
                                               76,250 owned
Starting utilization                           52.0%            61.7%
Setup, hold slack (sign-off)                   +26.5, +4.8 ps   +30.8, +7.4 ps
Cells, routed, besides the spares              75,013           74,743
Buffers, inverters, logic, hold cells          10,630, 19,973,  11,079, 19,166,
                                               29,583, 1,511    29,560, 1,622
Spares and their tie cells, clusters           2,190, 181       2,322, 192
Wire                                           885,936 um       869,880 um
Skew, insertion at SS                          43.4, 323.8 ps   39.1, 325.8 ps
Clock slew at SS                               57.4 ps          59.2 ps
Clock nets above the leaf on M6-M7             222 of 222       269 of 269
Power, of it standard cells                    160.2, 36.98 mW  160.7, 37.57 mW
Clock tree power (buffers, gates)              7.45 mW          7.58 mW
Repeaters' power                               4.04 mW          4.45 mW
Current per rail at 0.70 V                     about 229 mA     about 230 mA
IR drop VDD, VSS                               2.09, 1.47%      1.87, 2.37%
SLVT share                                     13.4%            13.4%
Scan chains                                    8 x 1,648-1,649  8 x 1,649-1,650
=============================================  ===============  ===============

The derivative has 449 more buffers and 807 fewer inverters than the
notched block, and its repeaters and clock tree take 0.54 mW more. Its
worst drop, on both rails, lies in the map logic under the top edge.

5  Release run (run 92)
=======================

Run 92 is ``make signoff`` from a clean clone of d21d346 beside the locked
files, with an empty build folder, in 114 minutes. It rebuilt the notched
block, its ECO and the derivative from the same netlist, and their
``final.def`` files equal release 2.1's (MD5 aacdcb99 and f0ea184a) and
run 91's (900be761). Every project check and view check passed on each
layout, the floorplan check's new macro item among them, and the three
sign-offs read::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aaf: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       9 of 9 items passed, 289 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aaf_eco: 31 passed; not applicable: antenna, levels, faults
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS aaf_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The record checks compared the notched block and the ECO with the rows
of run 75 and the derivative with those of run 91. CI (``.ci/run`` with an
empty HOME) passed on d21d346 in 14 minutes, beside the release run. A
first release attempt had stopped when the disk filled with build copies of
earlier sessions, which were removed.

6  Not done or not checked
==========================

- The outline study placed three outlines of one arrangement. The map row
  was moved afterwards (run 81), and the study was not repeated with it.
- The derivative's standard cells take 37.57 mW, above the 37.0 mW that
  release 2.1 aimed at for the notched block.
- Clock slew is 59.2 ps at SS against the 60 ps limit.
- The DRC deck ran on 134 of the die's 667 windows, the memories' views are
  typical only, and the power and drop figures are estimates.
- The derivative has no metal-only ECO. Its spare clusters follow the same
  rules, but no patch, ECO script or sign-off configuration serves it.
