.. ----------------------------------------------------------------------------
.. r12_spares_eco.rst  Runs 35 to 57, spare cells and the first ECO
.. ----------------------------------------------------------------------------

###############################################################################
Runs 35 to 57: spare cells, release 1.2 and a metal-only ECO
###############################################################################

Release 1.1 had no spare cells, so no functional change could be made to it
in the metal layers alone. These runs put 146 clusters of spare cells into
the base layers (``flow/spares.tcl``, specification section 7.8), laid the
base out again with them, and built the legal-range clip of
``KERNEL_CONTROL`` bit 1 as a metal-only ECO on the routed base
(``doc/eco_guide.rst``).

.. image:: img/r12_floorplan.png
   :width: 600

The floorplan picture marks each cluster with a red cross. The clusters
follow the logic: 84 in the middle band, 40 in the east logic below the
output pins, 18 below the notch floor and 4 in the south channels.

1  Base runs
============

The layout runs of the base are given in the following table. Cells are the
routed standard cells besides the spares and their tie cells. The figures
of runs 38 to 45 come from the layout and the project's checks alone, and
those marked * are the flow's own estimates.

=====  =============================================  ======  =============  ===========  ============
Run    Change                                         Cells   Setup/hold     Insertion/   Result
                                                              (ps)           skew (ps)
=====  =============================================  ======  =============  ===========  ============
35     129 clusters of eleven x1 spares, on every     n/a     +30.9/n/a      354.8/48.2   clock fail
       20 um square with logic
36     clusters added until the first placement lies  n/a     n/a            348.4/44.1   clock only
       within 14 um, memories moved up twice
37     mix of three NAND2, one INV                    73,161  +24.0/+5.9     348.0/64.9   cells over
38     mouth buffers apart from the memory clock      68,788  +4.1*/+1.7*    369.3/56.8   clock fail,
       buffers, write trees kept until global route                                       not kept
39     setup repair at placement without buffer       73,098  +23.4*/+1.0*   n/a          cells over
       moves
40     write trees kept until global route            68,754  +24.6*/+3.0*   366.2/56.3   clock fail
41     placement's setup repair with a margin of      72,413  +21.9*/+2.6*   341.5/40.3   one clock
       -1 ps                                                                              net 89.6%
42     41 and the mouth nets kept until global route  71,936  +0.1*/-1.4*    392.1/49.4   clock fail
43     41 and the write trees kept until global       70,864  +17.0*/+2.2*   386.3/43.0   clock fail
       route
44     41 with spares of double drive                 69,059  +31.7*/+0.2*   357.6/49.7   clock fail
45     44 and the clock cells held after the tree     69,058  n/a            356.8/49.1   clock fail
46     45, gates to the tap nearest their registers,  69,673  +33.5/+6.9     339.0/47.2   passed
       short clock nets mended
=====  =============================================  ======  =============  ===========  ============

Run 35 spread the clusters on a 20 um grid wherever the first placement had
put a cell. Its latest clock pin was a kernel memory at 354.8 ps (limit
350), whose buffer had moved up the tree once and was still late, and 42
cells of the final placement lay beyond 20 um of a cluster, most of them
port buffers on the west edge and hold cells. Run 36 covers the pins too and
adds clusters until the first placement lies within 14 um of one, which gave
146 clusters, and a memory still late after one move now moves up once more.

Run 37 passed every check of the layout but the cell aim: 73,161 cells
against 72,000. Setup repair at placement had added 6,380 buffers, against
4,713 in run 34, most of them in a second buffering round after every end
already met its aim.

Run 38 is the trial that the cell recovery record proposed. The line-store
write data trees were kept from repair until global route, as in run 32,
their mouth buffers left a 4 um gap at the centre of each channel mouth,
and each line-store memory's clock buffer was placed in that gap. The cells
fell to 68,788, but the clock tree reached 369.3 ps at SS: the tree builder
built the band's tree deeper (its own latency 302 to 333 ps, against 284 to
317 ps in runs 41 and 44, which repair the trees at placement), so the
registers of the input stage, not the memories, were late.
Runs 40, 42 and 43 kept the trees, or only their mouth nets, without the
gap, and the tree came out as late each time, so the trees are repaired at
placement as in release 1.1 and the trial was not kept.

Run 41 ends placement's setup repair at its aim (``-setup_margin -1``),
where it added 4,504 buffers against run 37's 6,380. Run 44 gave the spares double drive for the
ECO (section 3). Its latest sinks were line-store staging registers behind
a slot gate at 357.6 ps. The tree builder had moved that gate 90 um to the
centre of its registers after the script had hung it on the band tap, and
one tree buffer stood 0.2 um from the gate it drives, a net that kept 0% on
M6 and M7. Run 46 hangs each gate on the tap nearest the centre of its
registers, lets the short-net step move a cell up to three times and then
a lone gate, and holds every clock cell in place during the repairs after
the tree. It passed every check, with 69,673 cells.

The spares' tied inputs and open outputs need no entry in the sign-off's
configuration. ``make ci`` now shows that on the placed database: the
equivalence check of the placed netlist with the RTL, spares and spare
flops included, proved it equal (``scan_en`` held at 0), and the sign-off's
structure check on the placed netlist passed 7 of 7 items with the same
entries as before (the lockup latch and the four constant output bits).

2  The ECO
==========

The change is written as three patches in ``eco/`` (RTL, documents, bench
and model). In the copy, ``KERNEL_CONTROL`` bit 1 is a register of the
configuration bank that holds bit 1 and bit 0 together, and a module
``aaf_legal_clip`` clips each component where the codes enter the output
FIFO. The copy's bench passes its twelve runs, the new one among them, and
the new run fails on the base RTL. The gate patch is taken from the copy's
netlist as ``doc/eco_guide.rst`` describes: the clip module's gates, the
new register's fan-in with a hold multiplexer for its clock gate, mapped
onto the spare functions for delay. It has 64 gates, reads 31 values of the
base and the new register, and takes over the loads of six registers, the
three low bits of ``norm_y`` and ``norm_c``.

The clusters whose spares the patch of run 51 uses are marked yellow in the
picture below (``make build/eco/pnr/floorplan.png``, drawn on run 56's ECO
layout, which equals run 57's DEF for DEF). Besides the clip in the east
logic, the new register's address decode reads the input register in the
band, and the values cross the die on chains of spare buffers.

.. image:: img/r12_eco_floorplan.png
   :width: 600

The attempts are given in the following table. Each was signed off for
slack and transition, and the valid ones for equivalence as well.

=====  ==========================================  =====  =========  ===========  ===============
Run    Patch and layout                            Base   Setup      Slew pins    Equivalence
                                                          (ps)       over, SS
=====  ==========================================  =====  =========  ===========  ===============
47     clip ahead of the normalization registers,  37     -88.4      43           passed, frozen
       x1 spares, area mapping                                                    passed
48     clip where codes enter the FIFO, x2         44     -19.7      91           not run
       spares, chains of buffers
49     values read behind the base's repeaters     46     -189.2     81           not run, reads
                                                                                  the new value
50     49 with weak drivers buffered first and     46     -215.1     79           not run, as 49
       inverter pairs as repeaters
51     50 with reads behind spliced loads barred   46     +10.4      67           passed
52     51 with a repeater before every weak value  46     n/a        n/a          failed (loops)
53     52 without the loops                        46     -105.0     83           passed
55     51 mapped without the x1 spares             46     -164.3     69           passed
=====  ==========================================  =====  =========  ===========  ===============

Run 47 put the clip ahead of the ``norm_y`` and ``norm_c`` registers, the
natural place in the RTL. The clip's inputs there arrive 0.90 ns into the
clock, and the patch, spread over a dozen clusters, took 330 ps more, so
setup missed by 88 ps. The clip was moved to where the codes enter the
output FIFO, where the registers' outputs arrive at 0.42 ns. The patch
then reads x1 flops and gates of the base across 20 to 60 um of wire, and
the slews of those nets, of the spares' own outputs and of the buffer
chains between clusters passed the 100 ps limit. A spare of the smallest
drive reaches the limit at SS after about 30 um, so the base was laid out
again with spares of double drive (run 44).

Runs 49 to 51 read a base value from the nearest net that carries it behind
the base's repeaters. Runs 49 and 50 also read behind the loads that the
patch takes over, which carry the new value, as run 50's worst path showed
(it passed through the base's inverters behind ``norm_c`` and back into the
patch). Run 51 bars those nets and is the best: setup +10.4 ps at
``m_axis_tdata[2]`` through the patch, hold +6.9 ps, and 67 pins over 100 ps
at SS (worst 160.8 ps), 13 at TT. Run 52 put a repeater before every weak
value of the base, and those on the six outputs that the patch takes over
moved behind the patch with their loads, which the equivalence check
reported as loops. Run 53 leaves them in place. The repeaters took the
spares near the normalization registers, which pushed the gates further
out and cost 115 ps of setup.
Mapping without AOI21x1 and OAI21x1 (run 55) gave a patch of 79 gates that
spread further still. The miss stays in ``signoff/pending`` with run 51's
figure, and the layout of run 51 is the one that ``make signoff`` builds.

3  Record and release
=====================

Run 54 is a whole sign-off of run 46's layout in the work tree with
``--record``, which wrote the base's rows of ``runs/signoff.csv``. It gave
``SIGNOFF PASS`` (29 passed; frozen, antenna, levels, faults and record not
applicable), with the lock check passing 3 of 3.

Run 56 is a whole sign-off of the ECO on that layout (run 51's patch) with
``--record``, which wrote the ECO's rows of ``runs/signoff.csv``. Its data
transition miss is the open item of ``signoff/pending``, and every other
check of the ECO passed (``SIGNOFF OPEN aaf_eco: 28 passed; open:
electrical``, 34 minutes; its record check is not applicable in a
recording run).

The repository was then cloned beside the locked files into an empty folder
with an empty build folder, and ``make signoff`` ran there (run 57). The
clone was taken at d943977 while run 56 was finishing, and was moved on to
a1463d8, which adds only the ECO's rows of ``runs/signoff.csv``, once run
56 had written them. That was during the base's sign-off, before either
sign-off read the record, so every file that run 57 read is that of
a1463d8. The run went through synthesis to GDS, the views, the project's
checks, the checks of the views, the base's whole sign-off under the
release bars, the comparison of the models with the sign-off's port timing,
the power split, and then the ECO from its patches to its sign-off without
the release bars (80 minutes of wall time, 36 of them for the ECO, eight
threads for the layout).

The main lines of the base's report::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1378 of 42315 compare points rest on 20000 random cycles
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.033492 ns, u_horizontal.horz_recip_c[11] to u_normalize.high_c_14[40]
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: 68019 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
            drop/VDD 1.9877 % (at most 3), 13.9 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro
            drop/VSS 1.3984 % (at most 3), 9.79 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS aaf: 30 passed; not applicable: frozen, antenna, levels, faults

The main lines of the ECO's report::

    PASS  lock         2 of 2 items passed
    PASS  frozen       9 of 9 items passed
            cells added 0, removed 0, resized 0, moved 0; nets rerouted 210
    PASS  equiv        6 of 6 items passed
            13129 of 13129 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 67 pins over; worst spare_100_buf_0/A 0.1608 ns (at most 0.1) [open: ...]
            fail slew/func/TT: 13 pins over; worst spare_100_buf_0/A 0.1078 ns (at most 0.1) [open: ...]
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.010374 ns, u_normalize.norm_y[4] to u_pixel_out.m_axis_tdata[2]
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN aaf_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults

The project's checks on the base::

    PASS clock_tree skew 47.2 ps (max 80), insertion 339.0 ps (max 350), slew 50.5 ps (max 60)
    PASS clock_layers 226 of 226 nets above the leaf level at least 90% on M6-M7, lowest 93.1%
    PASS scan_shift 8 chains, lengths 1646-1646, 1902 cycles, pattern out after exactly the chain length
    PASS reset_x 5 control outputs over 540 clock edges, none X or Z after reset
    PASS slvt_share 14.5% of 71279 standard cells (max 25%)
    PASS spares 146 complete clusters, 1606 spares as placed and 0 used, largest distance 19.8 um
    PASS liberty_check SS: 392 figures, largest gap -0.36 ps, area 76249.901 um2

and on the ECO layout, where the clock tree is the base's and only the
patch's nets were routed again::

    PASS clock_tree skew 47.1 ps (max 80), insertion 339.4 ps (max 350), slew 50.5 ps (max 60)
    PASS clock_layers 226 of 226 nets above the leaf level at least 90% on M6-M7, lowest 93.1%
    PASS scan_shift 8 chains, lengths 1646-1646, 1902 cycles, pattern out after exactly the chain length
    PASS spares 146 complete clusters, 1477 spares as placed and 129 used, largest distance 19.8 um

The routed base is drawn below, and the static drop of both rails on the
scale of ``r11_release.rst``. The drop is release 1.1's to 0.1 mV.

.. image:: img/r12_final.png
   :width: 480

.. image:: img/r12_ir_drop.png
   :width: 576

4  Figures before and after
===========================

The figures of release 1.1 and of the 1.2 base are compared in the
following table.

==================================  ==============  ====================
Figure                              Run 34 (1.1)    Run 57 (1.2)
==================================  ==============  ====================
Verdict                             PASS            PASS
Standard cells after routing        71,410          71,279, 1,606 spares
Cells besides the spares            71,410          69,673
Cell area (sign-off)                10,892 um2      11,264 um2, 251 spares
Power on the workload               193.8 mW        194.4 mW, 0.20 spares
Setup slack, all modes, corners     +32.5 ps        +33.5 ps
Hold slack, all modes, corners      +6.9 ps         +6.9 ps
Static drop VDD, VSS                1.99%, 1.40%    1.99%, 1.40%
DRC markers beyond stock classes    0               0
Clock nets above the leaves         213 of 213      226 of 226
Clock skew, insertion at SS         50.7, 341.4 ps  47.2, 339.0 ps
Worst clock-network slew at SS      57.1 ps         50.5 ps
Hold cells                          1,408           1,575
SLVT share                          11.3%           14.5%
Wire length                         859,019 um      859,666 um
Mutants caught, all and control     29/30, 18/20    29/30, 18/20
==================================  ==============  ====================

The spare area is that of the clusters' cells in the LEF (1.72 um2 a
cluster). The power of the sign-off's analysis is split by group in the
following table, on the same workload and corner.

===================  ========  ========  ==========  ==========
Group                Cells     Cells     Power (mW)  Power (mW)
                     run 34    run 57    run 34      run 57
===================  ========  ========  ==========  ==========
memories             21        21        160.82      160.80
clock network        673       784       6.60        7.03
registers            13,032    13,032    15.67       15.65
combinational logic  39,602    39,357    6.59        6.69
repeaters            18,103    16,500    4.13        4.02
spare cells          0         1,606     0           0.20
total                71,431    71,300    193.81      194.38
===================  ========  ========  ==========  ==========

The spare group holds the 146 spare flops' clock pins, whose internal
power is 0.20 mW with the rest of the spares, and the clock network took
0.43 mW more for 111 more tree cells, which the spare flops and the new
placement brought.

5  ECO figures
==============

The ECO's figures are given in the following table (run 56, on the layout
of run 57's base).

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Cells added, removed, resized,      0, 0, 0, 0 (frozen: base layers, placement,
moved                               ports, pins, pin order, outline, M8, M9, V8)
Nets rerouted                       210, as the frozen check counts them
Spares used                         129: 31 NAND2x2, 21 NOR2x2, 20 INVx3,
                                    9 AOI21x1, 9 OAI21x1, 38 BUFx12f, 1 SDFHx1
New register                        ``spare_090_flop_0``, on clk and in its
                                    scan chain since the base, 8 x 1,646
Worst setup through the patch       +10.4 ps, ``norm_y[4]`` to
                                    ``m_axis_tdata[2]`` at SS
Worst hold                          +6.9 ps, at FF (the base's)
Data transition                     67 pins over 100 ps at SS, worst 160.8 ps
ECO wall time                       4.7 s in ``flow/spare_eco.tcl``, 43 s
                                    from the patches to the ECO database
==================================  ==========================================

The wall times are those of run 57. The script's own time runs from the
base's database to the ECO's, routing included, and the 43 s run from the
copy of the tree through its synthesis, the gate patch and the layout. The
whole ECO part of ``make signoff`` took 36 minutes with the checks and the
sign-off.

6  Not checked and weaknesses
=============================

* The ECO is not signed off: 67 pins of its wires pass the 100 ps data
  transition limit at SS. Its layout keeps every base layer, and only the
  nets of the patch and the tie nets of the spares it took were routed
  again.
* The clusters' spread follows the first placement. Four clusters (003 to
  006) and two (044, 045) stand within 3 um of each other, where the cover
  step put clusters into a channel and the row search moved them to the
  same mouth.
* The latest clock pin leaves 11.0 ps of the 350 ps insertion limit, and
  each layout change in runs 35 to 45 moved it by up to 30 ps.
* Hold cells rose from 1,408 to 1,575, and the write data nets still carry
  most of the repeaters; keeping their trees until global route made the
  clock tree late in every form tried (runs 38, 40, 42 and 43).
* The drop and the power rest on the memories' typical-only views and are
  estimates. The deck ran on 183 of the die's 912 windows.
* The ECO's gate patch is checked by the ECO's equivalence against the
  copy's netlist, which in turn rests on the copy's own RTL check and bench.
