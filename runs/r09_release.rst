.. ----------------------------------------------------------------------------
.. r09_release.rst  Run 27, make signoff from a clean checkout, release 1.0
.. ----------------------------------------------------------------------------

###############################################################################
Run 27: make signoff from a clean checkout, release 1.0
###############################################################################

Commit a4e23f1 was cloned into an empty folder with an empty build folder,
and ``make signoff`` ran there from synthesis to GDS, the views, the
project's checks, the checks of the views and the whole sign-off with
``--record`` (38 minutes of wall time, eight threads for the layout). The
layout came out identical to run 26, built in the work tree, and the views
equal to the committed ones.

.. image:: img/r09_floorplan.png
   :width: 600

Result
======

The sign-off command gave ``SIGNOFF PASS``, and every project check passed.
The main lines of its report::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      4 of 4 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1375 of 42217 compare points rest on 20000 random cycles
    PASS  slack        42 of 42 items passed
            setup/func/SS pass 0.039243 ns, u_map_fifo.storage[6][22] to ...g_row_mem[1]...wd_in[22]
            hold/func/SS pass 0.014974 ns, u_coef_gen.delay_v[8][0] to u_line_store.mem_addr[9][6]/SI
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
            note: 74042 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
            drop/VDD pass 1.9877 % (at most 3), 13.9 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro
            drop/VSS pass 1.3984 % (at most 3), 9.79 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS aaf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks::

    PASS clock_tree skew 47.6 ps (max 80), insertion 332.7 ps (max 350), slew 58.5 ps (max 60)
    PASS clock_layers 247 of 247 nets above the leaf level at least 90% on M6-M7, lowest 91.5%
    PASS scan_shift 8 chains, lengths 1627-1628, 1884 cycles, pattern out after exactly the chain length
    PASS reset_x 5 control outputs over 540 clock edges, none X or Z after reset
    PASS slvt_share 11.1% of 84007 standard cells (max 25%)
    PASS lef_check 110 pins, outline of 6 points, notch 244.08 142.56 375.84 235.44
    PASS liberty_check SS: 392 figures, largest gap -0.48 ps
    PASS liberty_check TT: 392 figures, largest gap -0.36 ps
    PASS liberty_check FF: 392 figures, largest gap -0.28 ps

The floorplan and scan checks (``check-layout``) passed every item. The
per-net clock layer report is ``r09_clock_layers.rpt``, which also stands in
the views folder.

The static drop of both rails is drawn below on the same scale as in
``r08_grid_and_tree.rst``. The kernel column stays the worst point, now at
13.9 mV on VDD and 9.8 mV on VSS. The line store follows at 8.5 mV.

.. image:: img/r09_ir_drop.png
   :width: 576

Figures before and after
========================

The figures of the first whole sign-off and of this run are compared in the
following table.

=================================  ==============  ==============
Figure                             Run 16          Run 27
=================================  ==============  ==============
Verdict                            FAIL, 25 pass   PASS
Setup slack, all modes, corners    +25.6 ps        +39.2 ps
Hold slack, all modes, corners     +4.8 ps         +6.2 ps
Static drop VDD, VSS               10.49%, 9.94%   1.99%, 1.40%
DRC markers beyond stock classes   334             0
Clock nets above the leaves        224 of 247      247 of 247
Clock skew, insertion at SS        35.8, 331.2 ps  47.6, 332.7 ps
Worst clock-network slew at SS     52.7 ps         58.5 ps
Cells after routing                91,548          84,007
Hold cells                         7,311           1,266
SLVT share                         10.2%           11.1%
Power on the workload              196.1 mW        195.6 mW
Mutants caught, all and control    27/30, 18/20    29/30, 18/20
=================================  ==============  ==============

Register match
==============

The register match passes without a retimed entry. 1,375 of its 42,217
compare points rest on 20,000 random cycles instead of a proof. They are the
registers of the multiply arrays and their interpolation (the split products
of the vertical and horizontal passes and of normalization, the kernel
taps' segment steps, and the map interpolation's slot and history data),
whose cones the command's solver leaves undecided within its budget. The
project's equivalence job (``make equiv``, in CI) proves the placed netlist
equal to the RTL in full, and the sign-off's equiv check proves the final
netlist equal to the synthesized one.

Not checked
===========

The drop analysis takes the memories' power from their Liberty views, which
are typical only, so the drop is an estimate. The deck ran on 183 of the
die's 912 windows, as the command chooses them. The map_clk delay and the
adder and write-word repeaters proposed in ``r06_cell_growth.rst`` were not
tried.
