.. ----------------------------------------------------------------------------
.. r21_power_recovery.rst  Runs 70 to 76, memory clock gating, release 2.1
.. ----------------------------------------------------------------------------

###############################################################################
Runs 70 to 76: memory clock gating, release 2.1
###############################################################################

Release 2.0 took 203.5 mW on the workload at 1.2 GHz, 166.6 mW of it in
the memories, whose clock pins ran on every ``clk`` edge. Release 2.1 puts
a clock gate in every memory wrapper, enabled by a superset of the macro's
chip enable built from registers, and hangs each gate on the clock tree
where 2.0 hung the memory's BUFx24. Function, ports, outline, latency,
grade and spare rules are unchanged. The base signs off at 160.2 mW
against the 170 mW goal, with setup +26.5 ps and hold +4.8 ps, and the
metal-only ECO is rebuilt on it by the same scripts.

.. image:: img/r21_floorplan.png
   :width: 600

The picture shows the 2.1 base (run 75) with its 181 spare clusters. The
macros, pins and clock trunk stand where 2.0 put them.

1  Profile of release 2.0 (run 69)
==================================

``scripts/power_profile.py`` (``make power-profile``) classes the power of
a sign-off run by memory kind, clock tree part, register unit, logic unit
and cell class, with each memory kind's chip-enable duty from the
workload's activity. On the release run of 2.0 it gives the memories in
the following table (mW).

==================  ======  =====  =========  =========  =======  ======  ==========
Kind                Macros  Fixed  Clock pin  Data pins  Leakage  Total   CE duty
==================  ======  =====  =========  =========  =======  ======  ==========
Line store 256x256  10      80.00  32.29      1.05       1.29     114.63  13.8-13.9%
Kernel 64x28        8       12.00  25.83      0.00       1.03     38.87   34.1-99.0%
Map rows 256x32     3       3.00   9.69       0.01       0.39     13.08   3.8-3.9%
Total               21      95.00  67.82      1.06       2.71     166.58
==================  ======  =====  =========  =========  =======  ======  ==========

The rest of the block is given in the following table, with the clock-pin
power of the registers estimated from each cell's Liberty clock-pin energy
at 20 ps and the pin's toggle rate.

==================================  ======  ======
Class                               Cells   mW
==================================  ======  ======
Clock tree (buffers, 64 gates)      730     7.53
Registers, clock pins behind gates  8,709   6.78
Registers, clock pins ungated       4,323   5.99
Registers, data                             4.23
Combinational logic                 44,732  8.23
Hold cells                          2,098   0.05
Repeaters                           15,145  3.96
Spares                              1,966   0.21
Leakage, LVT, RVT, SLVT (cells)             0.06, 0.00, 0.10
Total                               77,724  203.55
==================================  ======  ======

The profile decided the measures. The memory clock pins (67.8 mW) are the
largest row, and each kind's duty leaves most of it to save: a gate per
macro, with its enable as below. The ungated registers' clock pins take
6.0 mW over 4,323 registers, the largest unit 1.8 mW (``u_horizontal``),
while the workload idles on about 8.5% of its clocks (``s_axis_tvalid``
high 91.5%), so no pipeline bank would save the 1 mW that its own gate is
worth, and none was gated (review case H3). Hold cells (0.05 mW),
repeaters (4.0 mW) and SLVT leakage (0.10 mW) offer nothing worth a change
of the layout.

2  Memory clock gates (RTL)
===========================

Every ``aaf_sram_*`` wrapper clocks its macro through ``aaf_clock_gate``
with ``scan_en`` as test enable, and the macro's ``ce_in`` stays the exact
chip enable. The gate enables are built from registers and shallow logic
on them (specification, section 8.4): the line store's registered
``mem_ce``, the map rows' loader and fetch state without the frame
controls and the FIFO pop, and the kernel tap's T1 or T2 item in range
without ``advance``. Each wrapper asserts that every access finds its gate
open, and each of the three readers asserts that the data it takes was
read at the edge before, since a gated macro holds its output where the
model gave X. Synthesis gave 54,463 cells (2.0: 54,614) with 85 clock gates
(64). No register was added. The locked bench passed unchanged (latency
21, throughput 1.0, coverage 100%), and the mutant scores rose to 30 of 30
and 19 of 20 (2.0: 29 of 30 and 18 of 20). The one survivor
(``aaf_sequencer.sv:202``, ``row_beyond[1]`` stuck at 1 while idle) also
survived in 2.0 and is equivalent in function, since that bit is read only
while draining and rewritten at every frame open. The tool set three
mutants aside by its own rule, among them one that keeps a row memory's
gate open (``aaf_map_store.sv:302``), which changes no output.

The late-capture check (``make check-late-capture``) takes the read data
one clock late in each reader and runs the stall test::

    line_store     0.4 s  aaf_line_store.sv:323 failed first, BENCH PASS (no repeat read while the stream stalls at the last position)
    map_store      0.4 s  aaf_map_store.sv:368 failed first, BENCH FAIL (pair capture strobe delayed by one register)
    kernel_tap     0.4 s  aaf_kernel_tap.sv:91 failed first, BENCH FAIL (no repeat read of the T2 segment while the pipeline is held)
    PASS late_capture 3 late captures caught by their assertions, clean RTL passes, 1.7 s simulated

The line store's late capture passes the bench, because the held data
happens to be right there, and only its assertion catches it. The
four-state reset run now also samples the 21 gate enables and memory clock
pins, none unknown after reset (``memory gates 0 of 21 enables and 0 of 21
clock pins unknown over 324 edges``), and fails on a case with one enable
left unreset.

3  Gates on the tree (runs 70 and 71)
=====================================

The tree script took each memory's clock pin off the clock before the tree
and hung a BUFx24 on an ungated leaf's input net after it. With the gate in
the wrapper, the gate's clock pin is taken off instead and joined to that
net. Three trials were judged after the tree against 2.0's reading there
(338.6 ps, bar 366 ps):

* The gate where the BUFx24 stood, halfway to the leaf: ICGx5 could not
  drive the wire and the 25 fF pin (70 to 129 ps of slew on placement
  wires) and the latest memory pin read 379.3 ps.
* The gate beside the memory pin: 51 to 56 ps of slew, but the step that
  moves a late memory one level up moved every memory later than the
  latest leaf, and map row 2, moved twice, was clocked 70 ps before its
  write paths' registers, which then missed setup by 41.6 ps after the
  tree.
* A memory moves up only where that brings it nearer the latest leaf (by
  more than half the delay of the buffer it skips): 353.7 ps and 52.2 ps.

Run 70 laid that out: flow setup +24.7 ps, hold +7.0 ps, insertion
337.7 ps, skew 55.6 ps. Its full sign-off passed every check but the
record (power 159.83 mW against the recorded 203.55), and the project's
checks failed twice::

    clock slew  14640 pins, worst 73.6 ps at u_line_store.g_mem[0].u_sram.u_clock_gate.u_icg/GCLK, 21 over 60 ps
    FAIL spares 3 logic cells beyond 20 um of a cluster centre, largest 21.1 um

ICGx5 drives the memory pin at 73.6 ps extracted, so the memory gates are
now ICGx8DC (43 to 47 ps). A first layout with that gate alone moved the
fault to the gate's clock input, 98.9 ps at the end of a 139 um span from
its leaf, so a span over 50 um now gets a BUFx16f halfway. The three far
cells are repair buffers of the west write trees, which the first
placement did not have, so the spare plan now covers the first placement
within 13 um instead of 14, keeping 7 um of the 20 um reach for them. That
gave 181 clusters (18 dense, 163 spare flops) against 2.0's 162 (22, 140).

Run 71 with these: after the tree 340.2 ps and 41.6 ps (2.0: 338.6 and
40.8), routed 323.8 ps and 43.4 ps, clock slew 57.4 ps, setup +24.3 ps and
hold +6.0 ps in the flow, and every project check passed. The sinks added
to the tree are the 21 gates and 23 spare flops. The memory pins arrive at
313.6 to 340.2 ps after the tree, within the registers' 298.7 to 340.2 ps.

4  The ECO on the new base (runs 72 to 74)
==========================================

The ECO's patch applied to the copy unchanged, but its first layout on the
2.1 base (run 72) missed setup by 310.1 ps on the legal-range register's
input::

    _081332_/Y (AND5x1_ASAP7_75t_R)        544.4
    rebuffer47594/Y (BUFx3_ASAP7_75t_R)    827.6
    _081333_/Y (INVx1_ASAP7_75t_R)         857.3
    ... 17 spare cells over 11 clusters ...
    spare_143_flop_0/D                     1332.2   required 1022.1

The patch read the configuration write decode's complement from the one
inverter that the base's repair had placed at the east end of its repeater
chain, and then wandered 359 um west to the input beat's register and back
east to the new register, whose input the placement left out of the
patch's longest path. Counting that input as an end (run 73) left the
inverter tap and -246.1 ps. The patch's reader now prefers a logic gate
carrying a value or its complement to a repeater carrying the value, so it
reads the decode's AND5 and inverts it on a spare, which can tap the
decode anywhere along its chain (run 74): the ECO's worst path became the
base's (+24.3 ps in the flow), its own paths +45.6 ps, and its sign-off
slack and electrical checks read setup +26.5 ps, hold +4.8 ps and a worst
slew of 93.9 ps.

The ECO script's stop on a scan branch with an odd count of inverters was
run once on a bad base: a copy of the 2.1 base in which an inverter on
``norm_y[0]``'s output drives the next scan input and, through a second
inverter, the register's functional load. The layout stopped::

    Error: spare_eco.tcl, 831 scan chain below bad_scan_repeater reaches u_horizontal.norm_set_11\[26\]$_DFF_P_ through an odd number of inverters

and wrote no database. With a buffer there and the inverter inside the
scan-only branch, the same script put that branch back on the register
output without an error, as it should.

5  Record and release (runs 75 and 76)
======================================

Run 75 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
4c59db3 beside the locked files, with an empty build folder. It took 58
minutes. Every project check and view check passed on both layouts, both
sign-offs passed and wrote their figures to ``runs/signoff.csv``, and the
layouts equal the work tree's (runs 71 and 74), DEF for DEF.

The sign-off's report on the base (run 75) reads, in part::

    PASS  slack        42 of 42 items passed
            setup/func/SS 0.026478 ns (at least 0), u_vertical.low_y_4[2][6]$_DFF_P_/QN to u_vertical.product_y_5[2][22]$_DFF_P_/D
            hold/func/FF 0.004836 ns (at least 0), u_coef_gen.delay_h[8][0]$_DFF_P_/QN to u_coef_gen.g_hset[19].slot_data[0]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed
            slew/func/SS 0 pins over; worst _099058_/A 0.07953 ns (at most 0.1)
    PASS  equiv        6 of 6 items passed
            registers 13170 of 13170 registers' next states proved equal to the synthesised netlist
    PASS  ir           2 of 2 items passed
            drop/VDD 2.0913 % (at most 3), 14.6 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro (367.441, 95.904)
            drop/VSS 1.4713 % (at most 3), 10.3 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro (367.441, 95.52)
    PASS  power        4 of 4 items passed
            total 160.2 mW on the run test=workload, mode func, corner TT
    PASS  goals        6 of 6 items passed
            period_ns 0.833 (at most 0.833)
            power_mw 160.16 (at most 170)
    SIGNOFF PASS aaf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The profile of run 75 gives the memories in the following table (mW).

==================  ======  =====  =========  =======  ======  ==========  ===========
Kind                Macros  Fixed  Clock pin  Leakage  Total   CE duty     Gate enable
==================  ======  =====  =========  =======  ======  ==========  ===========
Line store 256x256  10      80.00  4.47       1.29     86.30   13.8-13.9%  13.8%
Kernel 64x28        8       12.00  19.61      1.03     32.64   34.1-99.0%  75.9%
Map rows 256x32     3       3.00   0.84       0.39     4.24    3.8-3.9%    8.7%
Total               21      95.00  24.93      2.71     123.18
==================  ======  =====  =========  =======  ======  ==========  ===========

The kernel memories keep most of their clock power, because a tap's
argument lies inside the kernel on most clocks (the inner taps on 99%).
The map rows' gates open on 8.7% of clocks against a chip enable of 3.8%,
since a gate opens whenever a pair could be fetched. The rest of the block
is given in the following table beside 2.0.

==================================  ======  =======  ======  =======
Class                               2.0     mW       2.1     mW
                                    cells            cells
==================================  ======  =======  ======  =======
Clock tree (buffers, gates)         730     7.53     802     7.45
Registers                           13,032  16.99    13,032  16.97
Combinational logic                 44,732  8.23     44,842  8.23
Hold cells                          2,098   0.05     1,511   0.04
Repeaters                           15,145  3.96     14,826  4.04
Spares                              1,966   0.21     2,190   0.25
Standard cells in all                       36.97            36.98
==================================  ======  =======  ======  =======

The base's figures against release 2.0 are given in the following table.

=============================================  ===============  ===============
Figure                                         2.0 (run 69)     2.1 (run 75)
=============================================  ===============  ===============
Setup, hold slack (sign-off)                   +13.3, +4.2 ps   +26.5, +4.8 ps
Cells, synthesized                             54,614           54,463
Cells, routed, besides the spares              75,737           75,013
Spares and their tie cells, clusters           1,966, 162       2,190, 181
Cell area, sign-off                            11,440 um2       11,506 um2
SLVT share                                     13.9%            13.4%
Skew, insertion at SS                          45.0, 321.8 ps   43.4, 323.8 ps
After the tree, on placement wires             338.6, 40.8 ps   340.2, 41.6 ps
Clock slew at SS                               54.0 ps          57.4 ps
Clock nets above the leaf on M6-M7             232 of 232       222 of 222
Power, of it standard cells                    203.5, 37.0 mW   160.2, 37.0 mW
Memories (95 mW fixed, clock and data pins)    166.6 mW         123.2 mW
Current per rail at 0.70 V                     about 291 mA     about 229 mA
IR drop VDD, VSS                               2.10, 1.48%      2.09, 1.47%
Wire                                           871,628 um       885,936 um
Scan chains                                    8 x 1,645-1,646  8 x 1,648-1,649
Starting utilization                           52.0%            52.0%
=============================================  ===============  ===============

Counted by class on the routed DEFs (by master and instance name), the 2.1
base has 21 more clock gates, 450 more buffers and 101 more logic cells
than 2.0, and 587 fewer hold cells and 709 fewer inverters, with the same
13,032 registers.

The ECO on the 2.1 base uses 56 gates on 26 inputs of the base, 98 spares
of 29 clusters (6 dense, the new register on ``spare_102_flop_0`` at
(293.0, 50.1) um), and reroutes 152 nets. Its repair split 3 nets and left
no pin over 100 ps (15 before). Its sign-off (run 75) reads, in part::

    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       9 of 9 items passed
            base_layers 0 changes
            placement 0 changes
            layer/M8 0 changes
    PASS  equiv        6 of 6 items passed
            registers 13170 of 13170 registers' next states proved equal to the synthesised netlist
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.026478 ns (at least 0), u_vertical.low_y_4[2][6]$_DFF_P_/QN to u_vertical.product_y_5[2][22]$_DFF_P_/D
            hold/func/FF 0.004818 ns (at least 0), u_coef_gen.delay_h[8][0]$_DFF_P_/QN to u_coef_gen.g_hset[19].slot_data[0]$_DFF_P_/D
    PASS  electrical   13 of 13 items passed
            slew/func/SS 0 pins over; worst spare_064_inv_0/A 0.09385 ns (at most 0.1)
    PASS  goals        6 of 6 items passed
            power_mw 160.23 (at most 170)
    SIGNOFF PASS aaf_eco: 30 passed; not applicable: antenna, levels, faults, record

The ECO's figures against release 2.0 are given in the following table.

=============================================  ======================  ======================
ECO figure                                     2.0 (run 68)            2.1 (run 75)
=============================================  ======================  ======================
Gates, base inputs                             54, 27                  56, 26
Spares used, clusters (dense)                  91, 33 (9)              98, 29 (6)
Nets rerouted                                  155                     152
Setup, hold slack (sign-off)                   +13.7, +4.2 ps          +26.5, +4.8 ps
Worst data transition at SS                    88.5 ps                 93.9 ps
The patch's nets: setup, hold, transition      +17.1, +20.0, 91.3 ps   +45.6, +18.7, 97.9 ps
Largest port move against the base             0.65 ps                 1.34 ps
Layout and repair, wall time                   5.9 s, 14.0 s           3.2 s, 6.9 s
=============================================  ======================  ======================

Run 76 is ``make signoff`` from a clean clone of the release commit
(335c086) beside the locked files, with an empty build folder. It took
65 minutes. Both sign-offs passed under the release bars, with the
same figures as run 75 and layouts equal to run 75's and the work tree's,
DEF for DEF. The report of the base ends::

    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS aaf: 30 passed; not applicable: frozen, antenna, levels, faults

and that of the ECO::

    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       9 of 9 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS aaf_eco: 31 passed; not applicable: antenna, levels, faults

Every project check passed on both layouts: clock tree (skew 43.4 ps,
insertion 323.8 ps, slew 57.4 ps), clock layers (222 of 222, lowest
96.8%), scan shift (8 chains of 1,648 to 1,649), four-state reset with the
21 memory gates, late capture, SLVT share (13.4%), spares (181 clusters,
largest distance 18.9 um) and the floorplan check, and the view checks
(LEF, Liberty within 0.47 ps of the layout, and the models' gap against the
sign-off). CI (``.ci/run`` with an empty home folder) passed on 335c086 in
8 minutes 43 seconds.

.. image:: img/r21_final.png
   :width: 480

6  Profile by unit (runs 69 and 75)
===================================

The registers' power by unit is given in mW in the following table, as
``make power-profile`` splits it on run 75 (clock-pin power estimated from
the Liberty energy at 20 ps and the pin's toggle rate, data the rest), with
each unit's total in run 69 beside it. A unit that holds more than 40% of
the registers is shown by its second level.

===========================  =====  =======  ============  ==============  ====  =========  =========
Unit                         Gated  Ungated  Clock, gated  Clock, ungated  Data  2.0 total  2.1 total
===========================  =====  =======  ============  ==============  ====  =========  =========
``u_line_store``             2,340  198      2.76          0.28            1.66  4.72       4.70
``u_horizontal``             256    1,295    0.31          1.82            1.03  3.17       3.16
``u_vertical``               0      1,137    0.00          1.59            0.79  2.38       2.38
``u_coef_gen``               1,130  165      1.38          0.24            0.12  1.74       1.74
``u_pixel_out``              0      551      0.00          0.83            0.03  0.85       0.85
``u_normalize``              0      231      0.00          0.33            0.18  0.50       0.50
``u_coef_gen.u_recip_hy``    328    0        0.41          0.00            0.06  0.46       0.46
``u_coef_gen.u_recip_v``     328    0        0.40          0.00            0.04  0.45       0.45
``u_coef_gen.u_recip_hc``    313    0        0.39          0.00            0.04  0.43       0.43
``u_coef_gen.g_tap_h``       283    0        0.35          0.00            0.02  0.37       0.37
``u_coef_gen.g_tap_v``       283    0        0.34          0.00            0.02  0.36       0.36
``u_coef_gen.u_map_interp``  288    131      0.12          0.18            0.02  0.32       0.32
``u_sequencer``              90     100      0.11          0.15            0.01  0.27       0.27
``u_coef_gen.g_hset``        2,660  0        0.12          0.00            0.13  0.24       0.25
``u_map_fifo``               0      266      0.00          0.24            0.00  0.24       0.24
``u_coef_gen.u_map_store``   52     110      0.00          0.16            0.00  0.17       0.17
``u_coef_gen.g_vset``        300    0        0.09          0.00            0.02  0.11       0.11
``u_pixel_in``               0      55       0.00          0.08            0.03  0.11       0.10
``u_config``                 58     40       0.00          0.06            0.00  0.06       0.06
``u_map_in``                 0      31       0.00          0.03            0.00  0.03       0.03
``u_mapc_reset``             0      4        0.00          0.01            0.00  0.01       0.01
``u_core_reset``             0      4        0.00          0.01            0.00  0.01       0.01
``u_map_reset``              0      4        0.00          0.00            0.00  0.00       0.00
top level                    0      1        0.00          0.00            0.00  0.00       0.00
Total                        8,709  4,323    6.78          5.99            4.20  16.99      16.97
===========================  =====  =======  ============  ==============  ====  =========  =========

The combinational cells' power by unit is given in the following table. A
cell belongs to the unit of the registers, memories or gate enables that
its output reaches through the fewest cells, and hold cells and repeaters
are counted apart (section 5).

===========================  =========  ======  =========  ======
Unit                         2.0 cells  2.0 mW  2.1 cells  2.1 mW
===========================  =========  ======  =========  ======
``u_vertical``               9,772      2.90    9,563      2.86
``u_horizontal``             8,850      2.11    8,784      2.12
``u_line_store``             5,657      1.16    5,702      1.15
``u_normalize``              3,575      1.07    3,639      1.10
``u_coef_gen.u_map_interp``  2,012      0.17    2,005      0.18
``u_coef_gen.u_recip_hy``    1,642      0.15    1,680      0.16
``u_coef_gen.g_tap_h``       1,557      0.11    1,587      0.11
``u_coef_gen.u_recip_v``     1,655      0.11    1,692      0.11
``u_coef_gen.u_recip_hc``    1,516      0.11    1,518      0.11
``u_coef_gen.g_tap_v``       1,565      0.08    1,616      0.08
``u_coef_gen``               2,052      0.06    2,111      0.06
``u_coef_gen.g_hset``        386        0.04    402        0.05
``u_pixel_out``              1,596      0.04    1,590      0.04
``u_sequencer``              654        0.03    667        0.04
``u_pixel_in``               145        0.04    150        0.03
``u_coef_gen.g_vset``        226        0.02    212        0.02
``u_config``                 278        0.01    280        0.01
``u_coef_gen.u_map_store``   844        0.01    910        0.01
Output ports                 27         0.00    28         0.01
``u_map_fifo``               637        0.00    595        0.00
``u_coef_gen.u_gen_gate``    10         0.00    28         0.00
``u_map_in``                 59         0.00    66         0.00
``u_core_reset``             6          0.00    6          0.00
``u_map_reset``              6          0.00    6          0.00
``u_mapc_reset``             5          0.00    5          0.00
Total                        44,732     8.23    44,842     8.23
===========================  =========  ======  =========  ======

7  Not done or not checked
==========================

* The saving rests on the memories' typical-only views, which charge the
  same clock energy with ``ce_in`` low or high. It is an estimate, and a
  compiled memory that gates its own idle clocks would save less.
* The kernel memories' gates stay open on 75.9% of clocks. A narrower
  enable would need ``advance``, which arrives too late for a gate, or a
  register added for power alone, and neither was tried.
* No pipeline bank was gated (section 1). The drain and the line tails
  therefore run as in 2.0, and the bench's latency figure (21) is the only
  check made of them.
* The standard cells take 36.98 mW, against 36.97 mW in 2.0 and the aim of
  at most 37.0 mW, so the 21 memory gates and 23 spare flops about used up
  what the 587 fewer hold cells saved.
* The 2.1 layout's power at 1.1 GHz was not measured.
* The clock slew of 57.4 ps at SS leaves 2.6 ps under the 60 ps limit, at
  a memory gate's clock input.
* The scratch script that built the bad base for the odd-inverter stop is
  not part of the flow, and the stop is not run by any test.
