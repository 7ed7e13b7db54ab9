.. ----------------------------------------------------------------------------
.. r20_speed_grade.rst  Runs 65 to 69, the 833 ps grade, release 2.0
.. ----------------------------------------------------------------------------

###############################################################################
Runs 65 to 69: the 1.2 GHz speed grade, release 2.0
###############################################################################

Release 1.3 signed off the block and its metal-only ECO at ``clk`` = 909 ps
with +29.9 ps of setup slack. Release 2.0 closes the same RTL, outline,
memories, spare plan and ECO at 833 ps (1.2 GHz). The profile of the 1.3
layout at 833 ps found no class of path without room at that period, so no
stage was added: the netlist was synthesized for 833 ps and laid out again
on the frozen outline, and a second slew repair behind hold repair cleared
the one pin that the first layout left over the limit.

.. image:: img/r20_floorplan.png
   :width: 600

The picture shows the 2.0 base (run 68) with its 162 spare clusters. The
macros, pins and clock trunk stand where 1.3 put them.

1  Profile of release 1.3 at 833 ps (run 65)
=============================================

The routed 1.3 database (run 64's layout, commit 1f2f6c4) was timed at
833 ps on the sign-off's extraction with ``flow/profile.tcl``, setup at SS
and hold at FF in both modes, and classed by ``scripts/profile_paths.py``.
Setup in the functional mode failed at 299 endpoints (WNS -46.6 ps, TNS
-4,669 ps). Hold and the shift mode passed. The failing endpoints are
classed in the following table.

=======================  ===================  ====  ==========  ========
Unit                     Path kind            Ends  Worst (ps)  TNS (ps)
=======================  ===================  ====  ==========  ========
u_coef_gen.u_map_store   control              24    -46.6       -552.5
u_coef_gen.u_map_store   memory input         73    -46.1       -1684.3
u_pixel_in               port                 6     -42.2       -166.2
u_coef_gen.u_map_store   crossing             13    -40.0       -259.1
u_normalize              multiply reduction   44    -33.4       -685.2
u_horizontal             multiply reduction   48    -31.4       -485.7
u_vertical               multiply reduction   62    -29.6       -502.0
u_coef_gen.g_tap_v[3]    memory input         2     -26.3       -50.0
u_vertical               carry-propagate add  4     -23.3       -63.3
u_coef_gen.u_map_interp  control              12    -20.5       -150.8
u_coef_gen.g_tap_h[2]    control              3     -14.0       -25.5
u_coef_gen.g_vset[0-3]   reciprocal           4     -10.6       -35.3
u_coef_gen.g_tap_*       control              3     -3.2        -6.7
u_coef_gen.u_recip_v     reciprocal           1     -2.5        -2.5
=======================  ===================  ====  ==========  ========

The 20 worst paths are given below (depth in cells, hold cells on the
path, share of the delay in wires, names shortened). All but two run from
the map FIFO's read pointer or words into the map store, and carry 3 to 7
hold cells of 70 to 90 ps each. Those cells were placed for the
shift mode, where both clocks are one tester clock and the map FIFO's words
reach the map row memories with a hold check (``constraints/aaf_flow.sdc``).
None of the worst paths is wire-bound (1 to 2% of the delay in wires).

::

    Slack  Startpoint                   Endpoint                                   Kind          Depth  Hold  Wire
    -46.6  u_map_fifo.read_low[0]/QN    u_map_store.rows_loaded[3]/D               control       14     3     1%
    -46.1  u_map_fifo.read_low[2]/QN    u_map_store.g_row_mem[2] wd_in[11]         memory input  13     3     2%
    -45.9  u_map_fifo.read_low[0]/QN    u_map_store.rows_loaded[4]/D               control       15     3     1%
    -42.2  s_axis_tvalid                u_pixel_in.skid[11]/D                      port          12     1     2%
    -41.4  u_map_fifo.read_low[2]/QN    u_map_store.g_row_mem[2] wd_in[7]          memory input  13     4     2%
    -40.8  u_map_fifo.read_low[0]/QN    u_map_store.g_row_mem[1] wd_in[22]         memory input  13     3     1%
    -40.0  u_map_fifo.storage[6][14]/QN u_map_store.g_row_mem[2] wd_in[14]         crossing      11     7     0%
    -39.7  u_map_fifo.storage[6][14]/QN u_map_store.g_row_mem[1] wd_in[14]         crossing      11     7     0%
    -38.9  u_map_fifo.read_low[0]/QN    u_map_store.g_row_mem[0] wd_in[22]         memory input  13     3     2%
    -38.4  u_map_fifo.read_low[2]/QN    u_map_store.g_row_mem[1] wd_in[6]          memory input  13     4     1%
    -37.4  u_map_fifo.read_low[0]/QN    u_map_store.g_row_mem[2] wd_in[23]         memory input  11     4     2%
    -36.4  u_map_fifo.read_low[0]/QN    u_map_store.g_row_mem[2] wd_in[9]          memory input  11     4     2%
    -35.7  u_map_fifo.read_low[2]/QN    u_map_store.g_row_mem[2] wd_in[3]          memory input  16     3     1%
    -35.7  u_map_fifo.read_low[0]/QN    u_map_store.load_point[5]/D                control       15     3     1%
    -35.5  u_map_fifo.read_low[0]/QN    u_map_store.load_point[2]/D                control       15     3     1%
    -35.3  u_map_fifo.read_low[0]/QN    u_map_store.load_point[3]/D                control       15     3     1%
    -35.2  u_map_fifo.read_low[0]/QN    u_map_store.load_point[4]/D                control       15     3     1%
    -35.2  s_axis_tvalid                u_pixel_in.skid[14]/D                      port          10     2     2%
    -35.1  u_map_fifo.read_low[0]/QN    u_map_store.g_row_mem[2] wd_in[18]         memory input  11     4     2%
    -35.0  u_map_fifo.read_low[0]/QN    u_map_store.g_row_mem[2] wd_in[20]         memory input  13     3     1%

The 1.3 netlist was then placed afresh at 833 ps on the frozen outline, in
a work tree and build folder of its own. After placement and its setup
repair on ideal clocks it met 833 ps with +33.8 ps. The 263 endpoints under
60 ps were multiply reductions (158, worst +33.8 ps), carry-propagate adds
(8, +39.7 ps), control (61, +40.1 ps), memory inputs (13, +44.7 ps),
reciprocals (22, +46.3 ps) and one port (+53.7 ps). No class therefore
lacked the logic depth for 833 ps under the grade, and the RTL was left as
it is: the routed misses were hold padding laid out against 909 ps and
reductions mapped for 909 ps, which a layout of a netlist synthesized for
833 ps redoes.

2  The 833 ps layout (runs 66 and 67)
=====================================

Synthesis for 833 ps gave 54,614 cells (1.3: 53,220) and 18.7% SLVT. With
the outline taken from the freeze table the floorplan check read a starting
utilization of 52.0%. No register was added, so the tree has the same
sinks less six spare flops (140 against 146, since the spare clusters follow
the placement). After the tree the latest pin read 338.6 ps and the skew
40.8 ps, against 1.3's 356.6 and 56.1 ps at that stage and the 366 ps bar.
Routed, the flow read +10.2 ps of setup and +6.1 ps of hold, insertion
321.8 ps and skew 45.0 ps.

The sign-off's slack and electrical checks (run 66) passed setup at
+13.3 ps and hold at +4.2 ps, and failed the data transition limit at one
pin::

    FAIL  electrical   11 of 13 items passed, 439 s
            fail slew/func/SS: 1 pins over; worst hold60150/Y 0.1048 ns (at most 0.1)
    PASS  slack        42 of 42 items passed, 440 s

The pin is the output of a hold buffer that the repair of the routed block
placed at the end of a long wire. The flow's extraction read it under
100 ps. The repair now runs a slew repair with a 10% margin behind hold
repair (``flow/route_repair.tcl``), which resized two drivers. Run 67 passed
both checks with the same slacks, and the ECO built on it by the same
scripts passed them too (setup +14.4 ps, hold +4.2 ps). The profile of the
routed 2.0 base has no failing endpoint in either mode. The 29 endpoints
under 20 ps of setup are given in the following table.

======================  ============  ====  ==========
Unit                    Path kind     Ends  Worst (ps)
======================  ============  ====  ==========
u_coef_gen.u_map_store  crossing      6     10.2
u_coef_gen.u_map_store  memory input  20    10.7
u_pixel_in              port          3     12.9
======================  ============  ====  ==========

The map store's write paths are still the closest, with up to 8 hold cells
for the shift mode's crossing hold.

3  Record and release (runs 68 and 69)
======================================

Run 68 was ``make signoff SIGNOFF_FLAGS=--record`` in the work tree. The
base passed every check and wrote its figures to ``runs/signoff.csv``. The
ECO's own scan shift check then failed on its layout::

    FAIL scan_shift chain broken: scan_in[1] stops after 414 flops at net _000032_

The patch takes over the loads of the output code registers. On the 2.0
base, ``norm_c[1]``'s output drove a repair buffer (``rebuffer52288``) whose
output fed both a functional inverter and a hold cell in front of the next
scan input, so moving the buffer behind the patch put the clip logic into
chain 1. The layout script now moves such a repeater with its functional
loads and puts the part of its tree that leads to scan inputs alone back on
the register's output (one input here, ``hold60249``), and stops with an
error if that way holds an odd count of inverters. The sign-off's own checks
cannot see this, since its equivalence holds ``scan_en`` at 0. The ECO was
laid out again, passed its checks, and was recorded by ``make eco-signoff
SIGNOFF_FLAGS=--record``.

The ECO on the 2.0 base uses 54 gates on 27 inputs of the base, 91 spares
of 33 clusters (9 dense, the new register on ``spare_091_flop_0`` at
(274.1, 51.2) um), and reroutes 155 nets. Its repair split 4 nets and left
no pin over 100 ps (14 before). Its sign-off (run 68) reads, in part::

    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       9 of 9 items passed
            base_layers 0 changes
            placement 0 changes
            layer/M8 0 changes
    PASS  equiv        6 of 6 items passed
            registers 13133 of 13133 registers' next states proved equal to the synthesised netlist
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.013685 ns (at least 0), s_axis_tvalid to u_pixel_in.head[15]$_DFFE_PP_/D
            hold/func/FF 0.006075 ns (at least 0), u_coef_gen.u_recip_hc.g_step[7].g_next.quotient_q[1]$_DFF_P_/QN to ...
    PASS  electrical   13 of 13 items passed
            slew/func/SS 0 pins over; worst spare_144_nand2_1/B 0.08848 ns (at most 0.1)
    PASS  power        4 of 4 items passed
            total 203.6 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS aaf_eco: 30 passed; not applicable: antenna, levels, faults, record

with cells added, removed, resized and moved 0, 0, 0 and 0. The ECO's
figures against release 1.3 are given in the following table.

=============================================  ======================  ======================
ECO figure                                     1.3 (run 64)            2.0 (run 68)
=============================================  ======================  ======================
Gates, base inputs                             58, 27                  54, 27
Spares used, clusters (dense)                  102, 33 (10)            91, 33 (9)
Nets rerouted                                  162                     155
Setup, hold slack (sign-off)                   +29.9, +7.3 ps          +13.7, +4.2 ps
Worst data transition at SS                    90.9 ps                 88.5 ps
The patch's nets: setup, hold, transition      +64.9, +18.9, 90.5 ps   +17.1, +20.0, 91.3 ps
Layout and repair, wall time                   4.8 s, 11.9 s           5.9 s, 14.0 s
=============================================  ======================  ======================

The patch's setup margin fell with the period, as the base's did.

The sign-off's report on the base (run 68) reads, in part::

    PASS  slack        42 of 42 items passed
            setup/func/SS 0.01325 ns (at least 0), s_axis_tvalid to u_pixel_in.head[15]$_DFFE_PP_/D
            hold/func/FF 0.005917 ns (at least 0), u_coef_gen.u_recip_hc.g_step[7].g_next.quotient_q[1]$_DFF_P_/QN to ...
    PASS  electrical   13 of 13 items passed
            slew/func/SS 0 pins over; worst _097862_/Y 0.0884 ns (at most 0.1)
    PASS  equiv        6 of 6 items passed
            registers 13133 of 13133 registers' next states proved equal to the synthesised netlist
    PASS  ir           2 of 2 items passed
            drop/VDD 2.1047 % (at most 3), 14.7 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro (367.441, 95.904)
            drop/VSS 1.4807 % (at most 3), 10.4 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro (367.441, 95.52)
    PASS  power        4 of 4 items passed
            total 203.5 mW on the run test=workload, mode func, corner TT
            period/clk the workload test=workload runs clk at 0.833 ns, and the mode func signs it off at 0.833 ns
    PASS  goals        5 of 5 items passed
            period_ns 0.833 (at most 0.833)
            die_area_um2/max 88488 (at most 88495)
    SIGNOFF PASS aaf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The base's figures against release 1.3 are given in the following table.

=============================================  ===============  ===============
Figure                                         1.3 (run 64)     2.0 (run 68)
=============================================  ===============  ===============
clk period                                     909 ps           833 ps
Setup, hold slack (sign-off)                   +29.9, +7.4 ps   +13.3, +4.2 ps
Cells, synthesized                             53,220           54,614
Cells, routed, besides the spares              70,425           75,737
Spares and their tie cells, clusters           1,973, 163       1,966, 162
Cell area, sign-off                            11,211 um2       11,440 um2
SLVT share                                     11.5%            13.9%
Hold cells (by master and name)                1,665            2,098
Skew, insertion at SS                          53.0, 338.6 ps   45.0, 321.8 ps
After the tree, on placement wires             356.6, 56.1 ps   338.6, 40.8 ps
Clock slew at SS                               52.6 ps          54.0 ps
Clock nets above the leaf on M6-M7             240 of 240       232 of 232
Power, of it standard cells                    194.4, 33.6 mW   203.5, 37.0 mW
Memories (95 mW fixed and clock pins)          160.8 mW         166.6 mW
IR drop VDD, VSS                               1.99, 1.40%      2.10, 1.48%
Wire                                           858,216 um       871,628 um
Scan chains                                    8 x 1,646        8 x 1,645-1,646
=============================================  ===============  ===============

Run 69 is ``make signoff`` from a clean clone of the release commit (6f88a78) beside
the locked files, with an empty build folder. It took 72 minutes.

Both passed under the release bars, with the same figures as run 68 and
layouts equal to the work tree's, DEF for DEF. The report of the base ends::

    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS aaf: 30 passed; not applicable: frozen, antenna, levels, faults

and that of the ECO::

    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       9 of 9 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS aaf_eco: 31 passed; not applicable: antenna, levels, faults

Every project check passed on both layouts: clock tree (skew 45.0 ps,
insertion 321.8 ps, slew 54.0 ps), clock layers (232 of 232, lowest 97.3%),
scan shift (8 chains of 1,645 to 1,646), four-state reset, SLVT share
(13.9%), spares (162 clusters, largest distance 19.9 um) and the floorplan
check, and the view checks (LEF, Liberty within 0.48 ps of the layout, and
the models' gap against the sign-off).

.. image:: img/r20_final.png
   :width: 480

4  Not done or not checked
==========================

* The grade was closed without an RTL change, so no stage was added and
  none of the profile's classes was treated in the RTL. The closest paths
  at 833 ps are the map store's write paths, whose hold cells for the shift
  mode's crossing hold take up to 8 cells of the setup path.
* Hold leaves 4.2 ps at sign-off, against 7.4 ps in 1.3.
* The profile of the 1.3 netlist placed afresh ran at placement only, on
  ideal clocks, and was not routed.
* The memories' views are typical only, so paths through them, power and
  drop are estimates, and the DRC deck ran on 183 of the die's 912 windows.
* The ECO's repair still checks shift paths under the flow's constraints,
  not the shift mode's own.
