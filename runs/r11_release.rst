.. ----------------------------------------------------------------------------
.. r11_release.rst  Runs 33 and 34, record and release 1.1
.. ----------------------------------------------------------------------------

###############################################################################
Runs 33 and 34: the record and release 1.1
###############################################################################

Run 31 (``r10_cell_recovery.rst``) took the routed block to 71,410 standard
cells and passed the sign-off's slack, electrical and clock checks. Its
layout was built again after the nets behind the placement's inverters were
renamed (e48e26c), and a whole sign-off of it with ``--record`` (run 33)
wrote ``runs/signoff.csv``, since a release run compares its figures with
that file and may not write it. Commit 0d9ac23, which holds that record, was
then cloned into an empty folder with an empty build folder, and ``make
signoff`` ran there from synthesis to GDS, the views, the project's checks,
the checks of the views and the whole sign-off under the release bars, then
the comparison of the models with the sign-off's port timing and the power
split by group (run 34, 40 minutes of wall time, eight threads for the
layout). The layout came out identical to run 33's, DEF for DEF, and the
views equal to the committed ones.

.. image:: img/r11_floorplan.png
   :width: 600

Result
======

The sign-off command gave ``SIGNOFF PASS`` under the release bars, and every
project check passed. The main lines of its report::

    PASS  rebuilt      4 of 4 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1376 of 42217 compare points rest on 20000 random cycles
    PASS  slack        42 of 42 items passed
            setup/func/SS 0.03248 ns, u_map_fifo.read_low[2] to ...g_row_mem[0]...wd_in[4]
            hold/func/FF 0.006913 ns, u_coef_gen.delay_h[8][5] to u_coef_gen.g_hset[27].slot_data[5]
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: 69744 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
            drop/VDD 1.9877 % (at most 3), 13.9 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro
            drop/VSS 1.3984 % (at most 3), 9.79 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS aaf: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check had nothing to compare in the clean checkout, which stands
apart from the locked files. Run 33, in the work tree, passed it (3 of 3)
and gave ``SIGNOFF PASS`` with the same figures.

The project's checks::

    PASS clock_tree skew 50.7 ps (max 80), insertion 341.4 ps (max 350), slew 57.1 ps (max 60)
    PASS clock_layers 213 of 213 nets above the leaf level at least 90% on M6-M7, lowest 96.8%
    PASS scan_shift 8 chains, lengths 1627-1628, 1884 cycles, pattern out after exactly the chain length
    PASS reset_x 5 control outputs over 540 clock edges, none X or Z after reset
    PASS slvt_share 11.3% of 71410 standard cells (max 25%)
    PASS lef_check 110 pins, outline of 6 points, notch 244.08 142.56 375.84 235.44
    PASS liberty_check SS: 392 figures, largest gap -0.48 ps, area 76249.901 um2
    PASS liberty_check TT: 392 figures, largest gap -0.35 ps, area 76249.901 um2
    PASS liberty_check FF: 392 figures, largest gap -0.17 ps, area 76249.901 um2
    PASS liberty_signoff SS, TT, FF: 392 figures read
    PASS power_groups

The floorplan and scan checks (``check-layout``) passed every item. The
per-net clock layer report is ``build/views/clock_layers.rpt``. The routed
view is drawn below.

.. image:: img/r11_final.png
   :width: 480

The static drop of both rails is drawn below on the same scale as in
``r09_release.rst``. It is the drop of release 1.0 to 0.1 mV: the kernel
column stays the worst point at 13.9 mV on VDD and 9.8 mV on VSS, since the
memories draw most of the current and the grid is unchanged.

.. image:: img/r11_ir_drop.png
   :width: 576

Figures before and after
========================

The figures of release 1.0 and of this run are compared in the following
table.

==================================  ==============  ==============
Figure                              Run 27 (1.0)    Run 34 (1.1)
==================================  ==============  ==============
Verdict                             PASS            PASS
Standard cells after routing        84,007          71,410
Cell area (sign-off)                11,581 um2      10,892 um2
Power on the workload               195.6 mW        193.8 mW
Setup slack, all modes, corners     +39.2 ps        +32.5 ps
Hold slack, all modes, corners      +6.2 ps         +6.9 ps
Static drop VDD, VSS                1.99%, 1.40%    1.99%, 1.40%
DRC markers beyond stock classes    0               0
Clock nets above the leaves         247 of 247      213 of 213
Clock skew, insertion at SS         47.6, 332.7 ps  50.7, 341.4 ps
Worst clock-network slew at SS      58.5 ps         57.1 ps
Hold cells                          1,424           1,408
SLVT share                          11.1%           11.3%
Wire length                         1,018,782 um    859,019 um
Mutants caught, all and control     29/30, 18/20    29/30, 18/20
==================================  ==============  ==============

The clock skew and insertion are above release 1.0's and within the
specification's 80 ps and 350 ps. The latest clock pin at SS is a
line-store read staging register behind its clock gate
(``u_line_store.g_slot[7].shifter[20]``), and the registers sit elsewhere
on the new placement. The tree is built as in 1.0.

The power of the sign-off's analysis is split by group of cells in the
following table (``scripts/power_groups.py``, the same workload and
corner). The memories include the 95 mW that the limits add for them.

===================  ========  ========  ==========  ==========
Group                Cells     Cells     Power (mW)  Power (mW)
                     run 27    run 34    run 27      run 34
===================  ========  ========  ==========  ==========
memories             21        21        160.88      160.82
clock network        730       673       7.15        6.60
registers            13,032    13,032    15.69       15.67
combinational logic  38,692    39,602    6.28        6.59
repeaters            31,553    18,103    5.61        4.13
total                84,028    71,431    195.61      193.81
===================  ========  ========  ==========  ==========

The 13,450 repeaters that went took 1.48 mW, and the clock network 0.55 mW
with 57 fewer tree cells. The combinational group counts the inverters that
placement puts in place of an inverting chain of the placer's repeaters and
the logic that setup repair rebuilds, and it grew by 0.31 mW.

Views
=====

The LEF and Liberty models were rebuilt from this layout and equal the
committed ones (``rebuilt``). Each model's area is now the notched outline's,
76,249.901 um2. ``make liberty-gap`` compared the models with this run's
port timing. The largest difference is 17.3 ps, a setup figure of
``s_axis_tdata[22]`` at SS, and where the model is optimistic it is so by up
to 7.7 ps (hold of ``map_tid[0]``, at SS). The table by corner and kind is in
``doc/integration.rst``, section 10.

Not checked
===========

The drop analysis takes the memories' power from their Liberty views, which
are typical only, so the drop and the power are estimates. The deck ran on
183 of the die's 912 windows, as the command chooses them. 1,376 of the
42,217 compare points of the register match rest on 20,000 random cycles,
as in run 27. The write data nets carry 6,754 cells against the aim of
2,500 (``r10_cell_recovery.rst``, section 3).
