.. ----------------------------------------------------------------------------
.. r08_grid_and_tree.rst  Runs 17 to 26, power grid, clock tree, scan order
.. ----------------------------------------------------------------------------

###############################################################################
Runs 17 to 26: power grid, clock tree structure and scan order
###############################################################################

Run 16 failed the static drop, the DRC and the clock layer rule, and its
hold repair added 7,311 cells (``r06_cell_growth.rst``). These runs mend
each at its cause. Every run is a whole layout from the netlist of commit
5de60d9, whose reciprocals keep their RTL register names (the sign-off's
register match of run 21 passes without a retimed entry). The sign-off
figures come from ``signoff run --only`` on the layout of the run named.

Static drop
===========

The drop of run 16 over the die is drawn below, VDD left and VSS right, on
one scale from no drop (blue) to the 3% limit (red). The logic and the line
store stay under 11 mV. The eight kernel memories at the east edge read 30
to 73 mV.

.. image:: img/r08_ir_run16.png
   :width: 576

The sign-off's power analysis puts 4.6 mW on each kernel memory, 6.6 mA from
88 um2, which is 74 uA/um2 against 1.1 for the logic. Fed by the core grid
alone, three 0.12 um M5 straps a rail carried up to three memories over 10 um
to the M8 straps, 21.6 um apart. Each kernel memory now has its own grid: an
M8 pair over it that crosses the M9 straps of both rails above the column,
and M5 straps at 2.16 um (1.08 um from run 21 on) from its M4 stripes to
that pair. The map memories, 8.36 um wide and crossed by one or two core
straps a rail, got the same M5 straps. doc/spec.rst 7.5 derives the figures.
Run 18 (``--only grid,ir,drc``)::

    PASS  grid         7 of 7 items passed
    ir drop/VDD pass 2.6037 % (at most 3), 18.2 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro
    ir drop/VSS pass 2.0436 % (at most 3), 14.3 mV at u_coef_gen.g_tap_h[1].u_tap.u_kernel_mem.u_macro

.. image:: img/r08_ir_run18.png
   :width: 576

Every kernel memory now reads the same 18.2 mV, most of it along its M8 pair
of up to 12 um to the M9 strap. A wider pair did not fit: pdngen narrowed
1.8 um straps next to the neighbouring memory and the kit's deck then found
M8.S.8. The kernel column stays the worst point of the block. The next
worst points are the line-store memories and the map store at 9 mV.

Grid DRC
========

The 302 M6.W.2 and 32 V7.M7.EN.1 markers of run 16 sat on the M5-to-M8 via
stacks, whose cut arrays filled the 1.6 um M8 strap: the M6 piece was 1.5 um
across the direction of M6, against 640 nm, and the V6 and V7 arrays had 20
and 21 rows, so the end V7 cuts met the end of M7. The stacks now hold eight
rows, spanning 578 nm, with equal V6 and V7 counts. The kit's deck run on the
grid alone (layers M4 to M9 of the grid stage, outside the sign-off) found
1,140 M6.W.2 markers on the old grid and none on the new one, only the
classes that stock blocks show. The sign-off's drc check of run 18 then
found nothing beyond the stock classes.

Clock nets above the leaves
===========================

The 23 misses of run 16 were nets of 0.1 to 2 um between a clock gate and
the buffer the tree builder placed beside it, between the repeated buffers of
its top levels (including a tree that it built on the trunk between the root
and the taps), and from a leaf buffer to a cluster of gates around it. The
rule now applied after the tree is built is that no two tree cells stand
within 10 um across a net above the leaves. Three attempts were run.

=====  ===============================================  ==========  =========  =========  ==========
Run    Change after the tree                            Nets        Skew (ps)  Insertion  Slew (ps)
=====  ===============================================  ==========  =========  =========  ==========
16     none                                             224 of 247  35.8       331.2      52.7
17     every such buffer taken out                      148 of 152  66.2       324.4      n/a
18     as 17, and cluster drivers moved                 154 of 154  70.1       328.2      n/a
19     only the buffer behind a gate taken out, others  165 of 165  42.5       322.5      n/a
       moved halfway to their driver
22     as 19, gate buffers with over 16 loads moved to  194 of 194  49.8       329.4      89.0
       the centre of their loads
23     every gate buffer moved, none taken out          236 of 236  52.7       334.0      62.4
26     as 23, far memory buffers repeated               247 of 247  47.6       332.7      58.5
=====  ===============================================  ==========  =========  =========  ==========

Skew, insertion and slew are the project's clock tree check at SS on the
extracted layout; the slew column is the worst clock-network pin, measured
from run 22 on and, for run 16, afterwards on its saved database. Taking out
the repeated buffers of the tree builder removed the delay it had used to
balance the branches, which doubled the skew (runs 17 and 18). Moving them
keeps that delay. Taking out the buffer behind a gate left the gate driving
its tree: in run 21 one gate drove 53 map-store flops and the sign-off's
electrical check failed on their clock pins (107 ps against 100), and in run
22 the gates' trees ran at up to 89 ps against the grade's 60 ps for clock
nets. The sign-off command judges clock slew at the typical corner only, so
the project's clock tree check now measures every clock-network pin at SS,
and it failed on run 22. From run 23 every gate buffer stays and moves to
the centre of its loads, or halfway to the farthest one where the gate
stands at that centre. Run 23 left two far memory clock pins at 62 ps: a
memory buffer moved up the tree stood halfway along up to 154 um of wire. In
run 26 such a buffer is a BUFx24 at two thirds of the way, behind a repeater
at one third, where the way is longer than 60 um. The per-net report of the
closing run is ``r09_clock_layers.rpt``.

Scan order and hold cells
=========================

``r06_cell_growth.rst`` traced 6,108 of run 16's hold cells to scan links
between flops on different clock leaves, because the chains are stitched by
location before the tree exists. Run 22 regroups each chain's flops by clock
leaf after the tree, keeping the groups in chain order and the chain ends in
place, and removes the 1,621 repeaters that only fed scan inputs.

=================================  ===========  ===========  ===========
Figure                             Run 16       Run 22       Run 26
=================================  ===========  ===========  ===========
Scan links across clock leaves     10,013       976          976
Hold cells (post-tree and route)   7,311        1,347        1,266
Cells after routing                91,548       83,961       84,007
Setup WNS, flow report (ps)        +25.6        +26.0        +29.9
Hold WNS, flow report (ps)         +4.8         +5.6         +6.4
SLVT share                         10.2%        10.9%        11.1%
=================================  ===========  ===========  ===========

The project's checks on run 26 (``make checks``) pass: clock tree skew 47.6
ps, insertion 332.7 ps and slew 58.5 ps, 247 of 247 clock nets, scan shift
through all eight chains of 1,627 and 1,628 flops, reset, SLVT share and the
floorplan. On run 22 the sign-off's slack (42 of 42) and electrical (13 of
13) checks passed, and a whole ``make signoff`` from a clean checkout of
commit 3b0f441 gave SIGNOFF PASS with its drop at 1.99%, but the project's
clock slew check, added afterwards, fails that layout. The closing run is
``r09_release.rst``.

Not done
========

The map_clk delay and the adder and write-word repeaters that
``r06_cell_growth.rst`` proposes were not tried in the flow. The kernel
column's drop was not reduced below 2.6%, which the integration notes give
as the block's share.
