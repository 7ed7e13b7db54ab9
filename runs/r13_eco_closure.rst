.. ----------------------------------------------------------------------------
.. r13_eco_closure.rst  Runs 58 to 63, the ECO closed, release 1.3
.. ----------------------------------------------------------------------------

###############################################################################
Runs 58 to 63: the legal-range ECO closed, release 1.3
###############################################################################

Release 1.2 signed off the base with 146 spare clusters, and its first
metal-only ECO, the legal output range of ``KERNEL_CONTROL`` bit 1, missed
the 100 ps data transition limit at 67 pins at SS (run 51). These runs
class those pins by cause, change how the patch reads the base, place it
and repair it once routed, and then revise the spare plan where the cause
lay in the base. On the revised base, adopted as release 1.3, the same
change signs off.

.. image:: img/r13_eco_floorplan.png
   :width: 600

The picture shows the 1.3 base with its 163 clusters (red) and those whose
spares the ECO uses (yellow). The patch's clip lies beside the output code
registers in the east, and its load condition and value beside the
configuration write decode in the middle band.

1  Diagnosis of run 51
======================

The machine of release 1.2 was replaced, so the 1.2 base and run 51's ECO
were built again from the 1.2 scripts. The base came out with the same
figures as run 57 (insertion 339.0 ps, skew 47.2 ps), the ECO with the same
210 nets, and its sign-off (electrical alone) with the same 67 pins at SS.
``flow/eco_diagnose.tcl`` classes every slow pin by the net it lies on, in
the classes of ``flow/eco_classes.tcl``.

=========  ============================================================  ====  ====
Cause      Net                                                           Pins  Nets
=========  ============================================================  ====  ====
base_tap   a cell of the base drives the net and the patch added a load  50    13
between    a spare gate drives spare gates of other clusters             7     3
chain      a spare repeater of the patch drives the net                  4     2
fanout     a spare drives loads of the base that it took over            6     1
=========  ============================================================  ====  ====

The pins are listed in the following table (slews of the sign-off at SS,
func mode, the driver's cell, the routed wire of the net and its loads).
Every ``base_tap`` net is a QN output of an output code register
(``u_normalize.norm_y`` and ``norm_c``, SDFHx1 of drive 1) that carries its
own inverter and scan input within 7 um and, after the patch, a spare 30 to
68 um away. Each ``between`` net is a spare AOI21x1 or OAI21x1 of drive 1
with 55 to 91 um of wire, the ``chain`` nets are repeater pairs that drive
89 and 109 um, and the ``fanout`` net is the new register's spare flop
(drive 1) with five loads.

::

    Pin                                          Slew  Cause     Net                    Driver           Wire Loads
                                                 (ps)                                                    (um)      
    spare_100_buf_0/A                           160.8  between   eco__044_              OAI21x1 L        91.2     1
    spare_096_oai21_0/Y                         158.7  between   eco__044_              OAI21x1 L        91.2     1
    spare_081_buf_0/A                           154.5  base_tap  _000034_               SDFHx1 L         68.3     3
    u_normalize.total_y_15[35]$_DFF_P_/SI       153.8  base_tap  _000034_               SDFHx1 L         68.3     3
    _062917_/A                                  153.8  base_tap  _000034_               SDFHx1 L         68.3     3
    u_normalize.norm_c[3]$_DFF_P_/QN            153.8  base_tap  _000034_               SDFHx1 L         68.3     3
    spare_135_nor2_1/B                          148.8  fanout    spare_090_flop_0_qn    SDFHx1 L         26.6     5
    spare_090_buf_0/A                           148.8  fanout    spare_090_flop_0_qn    SDFHx1 L         26.6     5
    spare_090_nor2_1/A                          148.8  fanout    spare_090_flop_0_qn    SDFHx1 L         26.6     5
    spare_090_nor2_1/B                          148.8  fanout    spare_090_flop_0_qn    SDFHx1 L         26.6     5
    u_horizontal.low_y_11[2][17]$_DFF_P_/SI     148.8  fanout    spare_090_flop_0_qn    SDFHx1 L         26.6     5
    spare_090_flop_0/QN                         148.8  fanout    spare_090_flop_0_qn    SDFHx1 L         26.6     5
    spare_098_buf_0/A                           148.2  base_tap  _000038_               SDFHx1 L         50.4     3
    _062920_/A                                  147.9  base_tap  _000038_               SDFHx1 L         50.4     3
    u_normalize.norm_c[7]$_DFF_P_/QN            147.9  base_tap  _000038_               SDFHx1 L         50.4     3
    u_normalize.total_y_15[36]$_DFF_P_/SI       147.9  base_tap  _000038_               SDFHx1 L         50.4     3
    spare_073_buf_0/A                           147.8  between   eco__013_              AOI21x1 L        81.8     1
    spare_096_aoi21_0/Y                         146.4  between   eco__013_              AOI21x1 L        81.8     1
    spare_142_buf_0/A                           143.3  base_tap  _000024_               SDFHx1 L         33.9     3
    _062911_/A                                  143.2  base_tap  _000024_               SDFHx1 L         33.9     3
    u_horizontal.norm_set_12[0]$_DFF_P_/SI      143.2  base_tap  _000024_               SDFHx1 L         33.9     3
    u_normalize.norm_y[3]$_DFF_P_/QN            143.2  base_tap  _000024_               SDFHx1 L         33.9     3
    spare_135_buf_0/A                           143.0  base_tap  _000037_               SDFHx1 L         50.9     3
    u_normalize.low_y_14[34]$_DFF_P_/SI         142.6  base_tap  _000037_               SDFHx1 L         50.9     3
    _062919_/A                                  142.6  base_tap  _000037_               SDFHx1 L         50.9     3
    u_normalize.norm_c[6]$_DFF_P_/QN            142.6  base_tap  _000037_               SDFHx1 L         50.9     3
    spare_120_buf_0/A                           138.9  base_tap  _000035_               SDFHx1 L         52.4     3
    _063470_/A                                  138.5  base_tap  _000035_               SDFHx1 L         52.4     3
    u_normalize.norm_y[1]$_DFF_P_/SI            138.5  base_tap  _000035_               SDFHx1 L         52.4     3
    u_normalize.norm_c[4]$_DFF_P_/QN            138.5  base_tap  _000035_               SDFHx1 L         52.4     3
    spare_099_buf_0/A                           135.5  base_tap  _000031_               SDFHx1 L         59.7     2
    u_normalize.norm_c[9]$_DFF_P_/SI            134.7  base_tap  _000031_               SDFHx1 L         59.7     2
    u_normalize.norm_c[0]$_DFF_P_/QN            134.7  base_tap  _000031_               SDFHx1 L         59.7     2
    spare_080_buf_0/A                           130.0  base_tap  _000036_               SDFHx1 L         48.3     3
    u_normalize.norm_c[0]$_DFF_P_/SI            129.6  base_tap  _000036_               SDFHx1 L         48.3     3
    _062918_/A                                  129.6  base_tap  _000036_               SDFHx1 L         48.3     3
    u_normalize.norm_c[5]$_DFF_P_/QN            129.6  base_tap  _000036_               SDFHx1 L         48.3     3
    spare_089_buf_0/A                           124.1  base_tap  _000040_               SDFHx1 L         34.8     3
    spare_144_buf_0/A                           124.1  between   eco__035_              AOI21x1 L        54.6     2
    u_normalize.high_y_14[30]$_DFF_P_/SI        124.1  base_tap  _000040_               SDFHx1 L         34.8     3
    rebuffer49731/A                             124.0  base_tap  _000040_               SDFHx1 L         34.8     3
    u_normalize.norm_c[9]$_DFF_P_/QN            124.0  base_tap  _000040_               SDFHx1 L         34.8     3
    spare_103_aoi21_0/B                         123.8  between   eco__035_              AOI21x1 L        54.6     2
    spare_104_aoi21_0/Y                         123.7  between   eco__035_              AOI21x1 L        54.6     2
    spare_111_buf_0/A                           121.9  base_tap  _000027_               SDFHx1 L         26.8     3
    u_horizontal.norm_set_12[34]$_DFF_P_/SI     121.8  base_tap  _000027_               SDFHx1 L         26.8     3
    _062914_/A                                  121.8  base_tap  _000027_               SDFHx1 L         26.8     3
    u_normalize.norm_y[6]$_DFF_P_/QN            121.8  base_tap  _000027_               SDFHx1 L         26.8     3
    spare_072_buf_0/A                           120.7  base_tap  _000032_               SDFHx1 L         52.6     2
    u_normalize.norm_c[5]$_DFF_P_/SI            119.9  base_tap  _000032_               SDFHx1 L         52.6     2
    u_normalize.norm_c[1]$_DFF_P_/QN            119.9  base_tap  _000032_               SDFHx1 L         52.6     2
    spare_097_buf_0/A                           118.2  base_tap  _000025_               SDFHx1 L         34.8     3
    u_normalize.shift_y_14[0]$_DFF_P_/SI        118.0  base_tap  _000025_               SDFHx1 L         34.8     3
    _062912_/A                                  118.0  base_tap  _000025_               SDFHx1 L         34.8     3
    u_normalize.norm_y[4]$_DFF_P_/QN            118.0  base_tap  _000025_               SDFHx1 L         34.8     3
    spare_088_buf_0/A                           114.3  base_tap  _000039_               SDFHx1 L         42.9     3
    _063471_/A                                  114.0  base_tap  _000039_               SDFHx1 L         42.9     3
    u_normalize.low_y_14[30]$_DFF_P_/SI         114.0  base_tap  _000039_               SDFHx1 L         42.9     3
    u_normalize.norm_c[8]$_DFF_P_/QN            114.0  base_tap  _000039_               SDFHx1 L         42.9     3
    spare_112_buf_0/A                           110.8  base_tap  _000026_               SDFHx1 L         32.0     3
    u_normalize.norm_y[7]$_DFF_P_/SI            110.4  base_tap  _000026_               SDFHx1 L         32.0     3
    _062913_/A                                  110.4  base_tap  _000026_               SDFHx1 L         32.0     3
    u_normalize.norm_y[5]$_DFF_P_/QN            110.4  base_tap  _000026_               SDFHx1 L         32.0     3
    spare_106_buf_0/A                           103.5  chain     eco__012__far_0        NAND2x2 L       109.0     1
    spare_135_oai21_0/A1                        103.2  chain     eco_tap__000033__far_0 NOR2x2 L         89.2     3
    spare_104_oai21_0/A1                        101.8  chain     eco_tap__000033__far_0 NOR2x2 L         89.2     3
    spare_103_inv_0/A                           100.5  chain     eco_tap__000033__far_0 NOR2x2 L         89.2     3

2  Measures on the 1.2 base
===========================

The measures were judged on the patch's routed layout with the router's
timer on extracted wires, and the kept ones then with the sign-off's slack
and electrical checks. Their counts by cause are given in the following
table, all from the sign-off. Runs 58 and 59 read base nets matched on the
synthesized netlist, which run 62 later showed can give a gate of the
layout the opposite polarity (section 4). Their equivalence was not
checked, so their figures describe the transition and timing of those
layouts, not of a proved change.

=====  ================================================  ======  =========  ==========  ========  ===========
Run    Patch and layout                                  Setup   Slow pins  base_tap /  chain /   Worst slew
                                                         (ps)    at SS      between     fanout    at SS (ps)
=====  ================================================  ======  =========  ==========  ========  ===========
51     1.2 patch (registers read, hold multiplexer on    +10.4   67         50 / 7      4 / 6     160.8
       the clock gate's enable)
58     base nets read, load condition and value, the     +24.6   22         16 / 0      0 / 6     152.9
       path weighed, transition repair
59     58 with taps anywhere on a value's tree, 50 um    +24.7   11         8 / 3       0 / 0     150.9
       a repeater
=====  ================================================  ======  =========  ==========  ========  ===========

Run 58 puts three measures together (``scripts/eco_patch.py``,
``flow/spare_eco.tcl`` and the new stage ``flow/eco_repair.tcl``).

* The patch reads what the base computes. Each net of the new register's
  fan-in and of the clip's inputs is matched by its signature under random
  register and port values to a gate output of the base that the layout
  still holds (doc/eco_guide.rst, section 3). The configuration write's
  address decode (an AND5 of the input register), its inverse, the reset
  and the data bits are read so, and the clip reads the base's inverters
  behind the output code registers instead of building its own. Nets
  behind the six registers whose loads the clip takes over are left out,
  since they carry the new value once the patch is in. The patch fell from
  64 to 59 gates and from 31 inputs to 27.
* The new register's fan-in is built twice, with its own output at 0 and
  at 1, into a load condition and a value beside their inputs, and only
  the multiplexer beside the register reads its output. The placement
  weighs the patch's longest path from a tap through its gates to their
  loads, leaving the register's input side out, so the register stands by
  the clip.
* The transition repair splits each slow net on a free spare and keeps a
  split only where its nets get fewer slow pins and setup and hold through
  them stay at zero or above, or no worse (case F1 of the design review).

Three trials led to run 58. With the taps at the nearest net of a value,
the clip read the base's repeaters 200 ps behind the registers and missed
setup by 27.8 ps. Counting 20 um for each repeater ahead of a tap put the
taps at the registers, and a reach of 20 um for a weak driver of the base
before a repeater freed 9 buffers (setup -3.2 ps, 30 pins at the router's
SS). The repair then took 30 pins to 22 with two splits and setup to
+13.6 ps. The eight nets that it could not split had no free repeater
within 40 um: the patch had taken every buffer and inverter near the
output code registers.

Run 59 takes a tap anywhere on the tree of buffers and inverters of a
value, counted from its root. The decode of the configuration write runs
through six repeaters of the base before it reaches the bank, and the
patch had read it at their end, 380 ps after the AND5. At 50 um a repeater
the patch reads it at the AND5. The 11 pins left lie on two output code
registers of drive 1, whose patch loads stand 34 to 64 um away with no free
spare within 40 um of the register, and on one AOI21x1 output of 23 um.

::

    Pin                                          Slew  Cause     Net          Driver            Wire  Loads
                                                 (ps)                                           (um)
    spare_080_inv_0/A                           150.9  base_tap  _000040_     SDFHx1 (norm_c[9])  64.1   3
    u_normalize.high_y_14[30]$_DFF_P_/SI        150.7  base_tap  _000040_     SDFHx1 (norm_c[9])  64.1   3
    rebuffer49731/A                             150.7  base_tap  _000040_     SDFHx1 (norm_c[9])  64.1   3
    u_normalize.norm_c[9]$_DFF_P_/QN            150.7  base_tap  _000040_     SDFHx1 (norm_c[9])  64.1   3
    spare_105_buf_0/A                           109.4  base_tap  _000023_     SDFHx1 (norm_y[2])  38.3   3
    spare_104_aoi21_0/A1                        108.9  base_tap  _000023_     SDFHx1 (norm_y[2])  38.3   3
    u_normalize.norm_y[0]$_DFF_P_/SI            108.6  base_tap  _000023_     SDFHx1 (norm_y[2])  38.3   3
    u_normalize.norm_y[2]$_DFF_P_/QN            108.6  base_tap  _000023_     SDFHx1 (norm_y[2])  38.3   3
    spare_140_nand2_1/A                         101.8  between   eco__052_    AOI21x1             23.4   2
    spare_140_nand2_1/B                         101.8  between   eco__052_    AOI21x1             23.4   2
    spare_067_aoi21_0/Y                         101.5  between   eco__052_    AOI21x1             23.4   2

These are the pins that section 3 of the plan names: pins where no free
spare is in reach, on a base driver that cannot take a tap within the
limit. The cause is the spare plan. Around the twenty output code
registers, packed into 50 by 7 um, the 1.2 plan had five clusters within
30 um and thirteen within 50 um, fewer than the clip's 45 gates and the
repeaters that drive-1 registers need. A BUFx12f beside such a register
also loads it with 2.3 fF.

3  Revised spare plan
=====================

The revision follows the diagnosis (specification, section 7.8). Where a
change of the output format or of a configuration bit lands, on the
registers of ``u_normalize.norm_*``, ``u_pixel_out`` and ``u_config``,
every 10 um square that holds them gets a combinational dense cluster
(two INVx3, a BUFx12f, two BUFx4, two NAND2x2, two NOR2x2, an AOI21x1, an
OAI21x1 and an XOR2x2), unless a cluster stands within 5 um. Every
cluster also gets a BUFx4, which loads a drive-1 register with 0.53 fF. No
cluster centre may stand within 5 um of another, which spreads clusters
003 to 006 and 044 and 045 of release 1.2 (0.3 um apart at the closest).
The 146 spare flops stay as they were (case F4).

The revision was built as a trial in a work tree and build folder of its
own beside the 1.2 base (run 60), from the same synthesis and the same
stages up to the scan stitch. It was judged at the clock tree stage first,
against the 1.2 base at the same stage, and then routed. The ECO was laid
out on it and signed off for slack and transition (run 61).

=================================  =============  =============
Figure                             1.2 base       Trial (run 60)
=================================  =============  =============
Clusters, dense                    146, 0         163, 17
Spare cells, tie cells             1,460, 146     1,810, 163
Insertion, skew after the tree     355.8, 48.5    356.6, 56.1
(SS, placement wires, ps)
Setup after the tree (SS, ps)      -35.1          -53.3
Hold cells after the tree          1,447          1,312
Insertion, skew routed (SS, ps)    339.0, 47.2    338.6, 53.0
Setup, hold routed (router, ps)    +26.7, +6.9    +20.9, +7.9
=================================  =============  =============

The ECO on the trial reads 26 slow pins after its patch is routed, which
the repair's first round takes to none with six splits, four of them on
BUFx4 beside drive-1 registers. The sign-off's slack and electrical checks
of run 61 passed every item (setup +29.9 ps, hold +7.5 ps, no pin over the
transition limit at any corner), and the only failure was the pending row
of the transition miss, which nothing failed under any more. The revision
was then adopted in the work tree, whose base came out equal to the
trial's, DEF for DEF, and so did the ECO.

4  Record and release
=====================

Run 62 is ``make signoff SIGNOFF_FLAGS=--record`` in the work tree on the
adopted base, which rebuilt the views and wrote the base's and the ECO's
rows of ``runs/signoff.csv``. The base gave ``SIGNOFF PASS`` (29 passed;
frozen, antenna, levels, faults and record not applicable), and every
project check and view check passed. The ECO failed: equivalence found 144
FIFO registers of the six clipped bits (``u_pixel_out.entry``) that differ
from the copy's, with the new register unpaired, and gate simulation, the
RTL check, power and drop failed on the workload that the wrong netlist
ran. The trials of runs 58, 59 and 61 had run the sign-off's slack and
electrical checks alone, so the fault had not shown there.

The cause lay in how the patch read the base. The signatures matched nets
of the synthesized base, and the layout kept the gates' names, but the
placement had moved an inversion across one of them: ``_067012_``, the
inverter that gives ``head[1]`` in synthesis, sits behind an added
inverter in the layout and gives its complement. Read by its name, the
new register's value took ``head[1]`` inverted. A comparison by
signatures of the routed netlists pointed there: the new register's input
in the layout differed from the copy's in 124 of 4,096 random words, and
its cone read the QN of ``head[1]`` where the patch expected the true
value. The patch now matches against the routed base's own netlist, which
make writes from its database. On the layout so built, the new register's
input equalled the copy's in every word, and the six clipped codes at the
spliced loads equalled the copy's in words biased so that the clip acted
in some 700 of them. The ECO was signed off again with ``--record`` (run
63): equivalence, gate simulation and every other check passed, except
the rebuilt check of the ECO's committed views, which still held run 62's
layout. Those views were rebuilt and committed before the release. Runs 58
and 59 on the 1.2 base read nets matched the same way and were not checked
for equivalence, so their figures describe the transition of those layouts
and not of a proved change.

The repository was then cloned beside the locked files into an empty
folder with an empty build folder, and ``make signoff`` ran there (run
64) at commit 1f2f6c4: synthesis to GDS, the views and their checks, the
project's checks, the base's whole sign-off under the release bars, the
model gap and the power split, and then the ECO from its patches to its
sign-off under the same bars (83 minutes of wall time, eight threads for the layout). Its base and ECO layouts equal those of runs 62 and 63, DEF for DEF, and both sign-offs passed under the release bars (``SIGNOFF PASS aaf: 30 passed``, ``SIGNOFF PASS aaf_eco: 31 passed``), with the record check 17 of 17 for each. The commits after 1f2f6c4 add only ``make eco-diagnose`` and the documents of the release.

5  Figures before and after
===========================

The figures of the 1.2 base and of the 1.3 base are compared in the
following table.

==================================  ====================  ====================
Figure                              Run 57 (1.2)          Run 64 (1.3)
==================================  ====================  ====================
Verdict                             PASS                  PASS
Cells besides the spares            69,673                70,425
Spare cells and tie cells           1,460 and 146         1,810 and 163
Clusters, dense                     146, 0                163, 17
Closest cluster centres             0.3 um                5.0 um
Cell area (sign-off)                11,264 um2, 251       11,211 um2, 294
                                    spares                spares
Power on the workload               194.4 mW, 0.20        194.4 mW, 0.20
                                    spares                spares
Setup slack, all modes, corners     +33.5 ps              +29.9 ps
Hold slack, all modes, corners      +6.9 ps               +7.4 ps
Static drop VDD, VSS                1.99%, 1.40%          1.99%, 1.40%
DRC markers beyond stock classes    0                     0
Clock nets above the leaves         226 of 226            240 of 240
Clock skew, insertion at SS         47.2, 339.0 ps        53.0, 338.6 ps
Worst clock-network slew at SS      50.5 ps               52.6 ps
Hold cells                          1,575                 1,431
SLVT share                          14.5%                 11.5%
Wire length                         859,666 um            858,216 um
Largest distance to a cluster       19.8 um               19.8 um
Mutants caught, all and control     29/30, 18/20          29/30, 18/20
==================================  ====================  ====================

The ECO's figures on the 1.2 base (run 51) and on the 1.3 base are
compared in the following table.

==================================  ====================  ====================
Figure                              Run 51 (1.2 base)     Run 64 (1.3 base)
==================================  ====================  ====================
Verdict                             OPEN (electrical)     PASS
Patch gates, inputs of the base     64, 31                58, 27
Spares used                         129                   102, of 33 clusters
Nets rerouted                       210                   162
Pins over 100 ps at SS, TT          67, 13                0, 0
Worst data transition at SS         160.8 ps              90.9 ps
Setup, hold slack                   +10.4, +6.9 ps        +29.9, +7.3 ps
Equivalence                         13,129 of 13,129      13,127 of 13,127
Cells added, removed, resized,      0, 0, 0, 0            0, 0, 0, 0
moved
==================================  ====================  ====================

The ECO's spares are given by function and kind of cluster in the
following table (``build/eco/pnr/reports/spares_used.txt``). The patch's
58 gates and the new register took 59 of them, and its 33 repeaters (some
of them inverter pairs) and the four splits of the repair the rest.

===================  =======  ======  =====  =======  =====  =======  =======  ======
Clusters             NAND2x2  NOR2x2  INVx3  BUFx12f  BUFx4  AOI21x1  OAI21x1  SDFHx1
===================  =======  ======  =====  =======  =====  =======  =======  ======
23 standard          15       8       8      18       3      2        2        1
10 dense             12       12      6      7        3      2        3        0
===================  =======  ======  =====  =======  =====  =======  =======  ======

The repair log of the ECO layout (``build/eco/pnr/repair.log``) gives the
splits, the patch's own paths and the wall times::

    Repair start   21 pins over the limit at SS
    Round 1       spare_090_flop_0_qn          pins  7 to  0, setup   140.0 to   180.0 ps, hold   58.3 to   51.0 ps, kept
    Round 1       _000023_                     pins  6 to  0, setup   273.8 to   276.3 ps, hold   44.3 to   22.1 ps, kept
    Round 1       _000033_                     pins  5 to  0, setup   294.5 to   293.1 ps, hold   31.9 to   18.9 ps, kept
    Round 1       _045276_                     pins  3 to  0, setup   101.6 to   125.7 ps, hold  176.7 to  192.1 ps, kept
    Round 1       0 pins over the limit, 4 splits kept, 0 undone
    Repair end     0 pins over the limit at SS (from 21), 4 splits kept
    Repair setup   20.9 ps (SS)
    Repair hold    7.9 ps (FF)
    Repair wall    11.9 s
    Nets touched   161
    Patch paths    setup 64.9 ps (SS), hold 18.9 ps (FF), worst transition 90.5 ps at spare_149_nor2_1/A, 161 nets

The new register is ``spare_090_flop_0`` at (272.5, 53.1) um, beside the
clip, and stays in its scan chain, so the eight chains keep 1,646 flops
each. The ECO's layout took 4.8 s for the patch and 11.9 s for the repair
at eight threads, and 78 s from the patches to the routed database in
make.

6  Reports of the release run
=============================

The main lines of the base's report (run 64)::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  equiv        6 of 6 items passed
            registers 13127 of 13127 registers' next states proved equal to the synthesised netlist
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.029871 ns (at least 0), u_map_fifo.read_low[2]$_SDFFE_PP0P_/QN to u_coef_gen.u_map_store.g_row_mem[2].u_
            hold/func/FF 0.007442 ns (at least 0), u_line_store.g_slot[6].shifter[13]$_DFF_P_/QN to u_line_store.g_slot[5].shifter[7
    PASS  electrical   13 of 13 items passed
            slew/func/SS 0 pins over; worst _062912_/A 0.09068 ns (at most 0.1)
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.9877 % (at most 3), 13.9 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro (367.441, 95.904)
            drop/VSS 1.3984 % (at most 3), 9.79 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro (367.441, 95.52)
    PASS  power        4 of 4 items passed
            total 194.4 mW on the run test=workload, mode func, corner TT
    PASS  mutants      2 of 2 items passed
            all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
            control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS aaf: 30 passed; not applicable: frozen, antenna, levels, faults

and of the ECO's report::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       9 of 9 items passed
            base layers, placement, ports, pins: 0 changes; cells added 0, removed 0, resized 0, moved 0; nets rerouted 162
    PASS  equiv        6 of 6 items passed
            registers 13127 of 13127 registers' next states proved equal to the synthesised netlist
    PASS  bench        16 of 16 items passed
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.029912 ns (at least 0), u_map_fifo.read_low[2]$_SDFFE_PP0P_/QN to u_coef_gen.u_map_store.g_row_mem[2].u_
            hold/func/FF 0.007345 ns (at least 0), u_line_store.g_slot[6].shifter[13]$_DFF_P_/QN to u_line_store.g_slot[5].shifter[7
    PASS  electrical   13 of 13 items passed
            slew/func/SS 0 pins over; worst _062912_/A 0.09086 ns (at most 0.1)
            slew/func/TT 0 pins over; worst write_branch39733/A 0.08283 ns (at most 0.1)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.9877 % (at most 3), 13.9 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro (367.441, 95.904)
    PASS  power        4 of 4 items passed
            total 194.4 mW on the run test=workload, mode func, corner TT
    PASS  record       17 of 17 items passed
    SIGNOFF PASS aaf_eco: 31 passed; not applicable: antenna, levels, faults

The routed base is drawn below.

.. image:: img/r13_final.png
   :width: 480

7  Not done or not checked
==========================

* The trials of runs 58, 59 and 61 ran the sign-off's slack and electrical
  checks alone. Their patches read base nets matched on the synthesized
  netlist, which run 62 showed to be wrong, so they were not proved equal
  to the copy. The measures of release 1.3 were not run again on the 1.2
  base with the corrected match, so the 1.2 base's ECO stands at run 51's
  67 pins.
* The repair checks each split's setup and hold under the flow's
  constraints, which time the shift paths with the functional ones at the
  functional clock. It does not load the shift mode's own constraints. The
  sign-off times both modes.
* The insertion leaves 11.4 ps of the 350 ps limit, and the trial moved it
  by 0.8 ps against the 1.2 base after the tree and by 0.4 ps routed. Its
  margin is still small.
* The closest clusters stand 5.0005 um apart, at the spacing limit.
* The memories' views are typical only, so paths through them, power and
  drop are estimates, and the DRC deck ran on 183 of the die's 912 windows.
* The signatures that find the base's nets are a hint and no proof. The
  ECO's equivalence check proves the result.
* The duplicate finder still pairs the two ECO scripts' first lines
  (sourcing the shared files), two class constructors of the Liberty and
  DEF readers, and the routing script's header, all by shape.
