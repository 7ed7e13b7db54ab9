.. ----------------------------------------------------------------------------
.. r31_port_boundary.rst  Runs 93 to 104, the port boundary of release 3.1
.. ----------------------------------------------------------------------------

###############################################################################
Runs 93 to 104: the port boundary, release 3.1
###############################################################################

Release 3.1 gives the notched block, its ECO and the compact derivative one
fixed port boundary (specification, section 14): a BUFx4 at every port but
the clocks, fixed within 5 um of its pin, the port registers held within
30 um of their pins, each scan chain's ends held by its scan pins, and the
data ports loaded with the 18.9 fF of 100 um of M4. The netlist is release
3.0's (digest 3bef7f29 before and after). Six runs built and checked the
boundary in the work tree, run 99 (``r31_views.rst``) timed the models as
the sign-off times them, runs 100 and 101 brought the clock insertion back
under its limit, run 102 recorded the figures and run 104 is the release
run from a clean checkout.

.. image:: img/r31_floorplan.png
   :width: 600

The picture shows the notched block's routed layout (run 102). The compact
derivative is ``img/r31_compact_floorplan.png`` and the ECO
``img/r31_eco_floorplan.png``. The close view below (``make ports-image``)
shows the map pins on the notch floor, now clear of the three map memories,
with their port buffers (green) at the pins and the held port registers
(yellow) 6 um into the core. ``img/r31_compact_ports.png`` shows the
compact block's pixel input pins.

.. image:: img/r31_notched_ports.png
   :width: 600

1  First layouts (run 93)
=========================

The first constraints added the wire's Elmore delay, 22 ps, and then the
lumped model's whole shortfall against the distributed wire, 60 ps, to the
late input budgets, and 16 ps to the output budgets. The notched layout
stopped at global route, where the flow holds setup within 20 ps:

.. code-block:: text

   The worst path runs from m_axis_tready to u_pixel_out.entry\[6\]\[1\]$_DFFE_PP_/D,
   with slack -27.749. ... it needs a period of 896.678
   Error: route.tcl, 63 setup WNS -27.7 ps after repair at global route, beyond 20 ps

The ready input reaches the output FIFO's 545 entry registers through
three to four logic cells, and 60 ps more input delay took more than its
margin. The port budgets of the specification count at the pin (section
8.5), so the wire's delay belongs to the neighbour's share, and the
constraints now give only the driver and the loads. What the lumped model
leaves out at an input, a slower edge worth up to 8.5 ps on the port
buffer, is given in section 14.1 of the specification.

The compact layout stopped placing its port buffers:

.. code-block:: text

   Error: pins.tcl, 203 no free site within 5 um of (231.804, 0.042) for BUFx4_ASAP7_75t_L

Its south pins, from 14 um west of the east strip, stood over the east
channel, a placement blockage without rows. North and south pins now keep
off blockages within 10 um of their edge, as they keep 1.5 um from
memories, which moves the compact south group to x 237.6 to 271.6 um.

2  Budgets at the pin (runs 94 and 95)
======================================

Both layouts closed in the flow's own timing (notched +24.3 ps setup and
+6.0 ps hold, compact +21.8 and +7.1), and the ECO on the notched base gave
+13.1 and +7.0. The sign-off's timing group on the two blocks (run 95)
passed slack and electrical but failed parasitics:

.. code-block:: text

   fail SS: 95 of 81194 loaded nets have no or partial parasitics (unrouted or open?):
        boundary_m_axis_tdata_0, boundary_m_axis_tdata_1, ...

Each port buffer and its inner net had one name, and the extracted SPEF's
name map then held that name twice. The inner nets now end in ``_net``.

3  Named nets, registers looked up again (run 96)
=================================================

The floorplan check, written from the rule rather than from the flow's
script, found on one intermediate build that ``u_pixel_out.write_ptr[0]``
stood 69 um from ``m_axis_tready``: repair had merged two of the three
cells in front of it, which made it a port register after the flow had
chosen them. The flow now looks the registers up again after each repair.
The compact placement then stopped with ODB-0370, where the placer's
repeater reset tried to move a fixed port buffer off a repeater tree; it
now leaves fixed buffers where they hang. The sign-off's timing group
(run 96) failed two items:

.. code-block:: text

   aaf          fail slew/func/SS: 8 pins over; worst m_axis_tdata[20] 0.1233 ns (at most 0.1)
   aaf_compact  fail slew/func/SS: 8 pins over; worst m_axis_tdata[20] 0.1248 ns (at most 0.1)
   aaf_eco      fail setup/func/SS: -0.005729 ns, u_pixel_in.head[17]$_DFFE_PP_/QN to spare_101_flop_0/D

The constant outputs ``m_axis_tdata[23:20]`` are driven by synthesis's
BUFx2 behind a tie cell, too weak for 19.5 fF. They now hang on the tie
cell alone. The ECO's patch starts on the configuration decode behind the
held input registers, which now reaches its tap 423 ps after the clock,
and its placement had put the new register 230 um from that tap, with ten
spares in the path. The ECO placement now adds each input's lateness at
its tap to the patch's longest path (``doc/eco_guide.rst``).

4  The boundary closed (runs 97 and 98)
=======================================

Run 97 laid out both blocks and the ECO with these fixes and ran the
sign-off's timing and parasitics groups on each. Run 98 ran the layout,
power and equivalence groups on both blocks and the frozen, structure and
equivalence groups on the ECO. Every group that ran passed. The figures are
given in the following table beside release 3.0 (runs 91 and 92, and run 75
for the notched block and its ECO).

=============================================  ===============  ===============  ===============  ===============
Figure                                         Notched 3.0      Notched 3.1      Compact 3.0      Compact 3.1
=============================================  ===============  ===============  ===============  ===============
Setup, hold slack (sign-off, all modes)        +26.5, +4.8 ps   +23.7, +7.3 ps   +30.8, +7.4 ps   +14.7, +7.7 ps
ECO setup, hold slack                          +26.5, +4.8 ps   +23.8, +7.3 ps   n/a              n/a
Clock skew, mean latency (sign-off)            n/a              39.1, 298.7 ps   n/a              30.7, 299.5 ps
Port skew                                      n/a              13.7 ps          n/a              17.5 ps
Power on the workload at 1.2 GHz               160.2 mW         160.3 mW         160.7 mW         160.5 mW
Static IR drop, worse rail                     2.09%            2.09%            2.37%            2.49%
Placed cells                                   n/a              77,326           n/a              77,398
Wire length                                    n/a              883,267 um       869,880 um       877,297 um
Port buffers, largest distance to the pin      none             102, 1.46 um     none             102, 1.45 um
Port registers, largest distance               n/a              122, 12.0 um     n/a              122, 7.1 um
Scan chain ends, largest distance              n/a              6.1 um           n/a              6.2 um
Spare clusters (dense)                         181 (18)         176 (19)         192 (18)         181 (14)
=============================================  ===============  ===============  ===============  ===============

The notched block's power at the mission's 1.1 GHz, measured by the
sign-off's power group with ``clk`` at 909 ps on the run 97 layout (``make
power-1100``), is 155.1 mW against 160.3 mW at 833 ps. The memories' fixed
figures make up most of it, so it falls by 3.2% where the logic falls by
8.3%. The figures rest on typical-only memory views and are estimates.

The floorplan check passes on both placed blocks with its new items
(``port_buffers``, ``pin_clearance``, ``port_registers``, ``scan_ends``),
and fails the bad case of ``tests/test_check_floorplan.py`` on exactly the
buffer moved 10 um, the unfixed buffer and the register moved 40 um.

5  Clock insertion (runs 100 and 101)
====================================

Run 100 was the first ``make signoff SIGNOFF_FLAGS=--record`` of the
boundary, on commit 88b65d8, from a clean clone with an empty build
folder. The notched block's sign-off passed every check but ``rebuilt``,
whose committed views were still release 3.0's, but two project checks
failed:

.. code-block:: text

   clk   12922  21   308.9   363.5   54.6  u_pixel_out.m_axis_tdata[11]$_DFFE_PP_/CLK
                                           u_coef_gen.g_tap_v[3].u_tap.u_kernel_mem.u_macro/clk
   FAIL clock_tree skew 54.6 ps (max 80), insertion 363.5 ps (max 350), slew 54.6 ps (max 60)
   FAIL power_profile no class for boundary_m_axis_tdata_0 (BUFx4_ASAP7_75t_L)

Runs 97 and 98 had not run the project's clock tree check. The compact
block gave 356.7 ps by the same check. Every clock pin had moved about
28 ps later than in release 3.0, because the tree builder now put a
buffer of its own 79 um above the root, which stands at the clk pin, and
only then the trunk's branches to the six taps. In release 3.0 the root
drove those branches itself. The root buffer was therefore moved up to
where the trunk branches. The tree builder's own latency at the clock tree step, for
each height of the root above the pin, is given in the following table
(run 101, one step from the same placement).

=========  ======================  ======================
Root (um)  Notched                 Compact
=========  ======================  ======================
3          288.7 to 305.2 ps       284.2 to 300.9 ps
35         n/a                     274.2 to 291.1 ps
40         279.4 to 294.9 ps       n/a
60         n/a                     256.8 to 275.5 ps
70         280.5 to 296.8 ps       n/a
80         n/a                     261.0 to 277.8 ps
=========  ======================  ======================

The notched root went to 40 um, the row of the east taps, and the compact
one to 60 um, between its south-east tap and the band of taps. The
compact layout then failed the clock slew limit at the line store's
memory gates, because two memory gates now shared one net, 32 um either
side of its BUFx6f:

.. code-block:: text

   clock slew  15058 pins, worst 76.8 ps at u_line_store.g_mem[8].u_sram.u_clock_gate.u_icg/CLK, 20 over 60 ps

With one memory gate to a net, as in the notched block, both layouts pass
the project's clock tree check, as the following table gives. The
notched block's sign-off timing and parasitics groups on the run 101
layout gave +22.5 ps setup and +6.9 ps hold, 283.5 ps of mean latency and
30.8 ps of skew.

=======================  ========================  ========================
Figure (clock check)     Notched                   Compact
=======================  ========================  ========================
Skew, memories included  47.3 ps                   46.1 ps
Latest clock pin         341.3 ps                  325.0 ps
Worst clock slew         53.3 ps                   58.1 ps
Router's own timing      +17.2 ps setup,           +18.7 ps setup,
                         +5.4 ps hold              +8.1 ps hold
=======================  ========================  ========================

The power profile now counts the port buffers among the repeaters.

6  Record and release (runs 102 to 104)
======================================

Run 102 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
8230c56 with an empty build folder. Every sign-off check of the three
revisions passed but ``rebuilt``, since that commit did not yet hold the
views of the moved clock root, and the figures went into
``runs/signoff.csv`` (b425b17). The views were then rebuilt from the same
layouts (caf8f03) and the models compared with run 102's timing, within
0.000 to 0.011 ps at every corner of every revision. One project check
failed, on the compact block only:

.. code-block:: text

   clknet_2_1__f__015921_                        0.6 um   86.6% on M6-M7
   clk_memory_repeat61908                        0.2 um    0.0% on M6-M7
   _015955_                                      0.1 um    0.0% on M6-M7
   FAIL clock_layers 296 of 299 nets above the leaf level at least 90% on M6-M7, lowest 0.0% (_015955_)

Each net joins two abutting cells: the line store's slot 6 gate and its
first buffer, a kernel memory's last clock repeater and its gate, and two
tree buffers. Run 103 swept the short clock nets once more after the memory
gates were hung, in the compact outline alone, and left four nets short,
``_015955_`` among them, so that change was dropped and the item stays
open. The figures of run 102 are given in the following table beside
release 3.0 (runs 75 and 91).

=============================================  ===============  ===============  ===============  ===============
Figure                                         Notched 3.0      Notched 3.1      Compact 3.0      Compact 3.1
=============================================  ===============  ===============  ===============  ===============
Setup, hold slack (sign-off, all modes)        +26.5, +4.8 ps   +22.5, +6.9 ps   +30.8, +7.4 ps   +16.3, +7.8 ps
ECO setup, hold slack                          +26.5, +4.8 ps   +22.4, +6.8 ps   n/a              n/a
Clock skew, insertion (project check, SS)      43.4, 323.8 ps   47.3, 341.3 ps   39.1, 325.8 ps   46.1, 325.0 ps
Clock nets above the leaf on M6-M7             222 of 222       257 of 257       269 of 269       296 of 299
Port skew (sign-off, SS)                       n/a              12.2 ps          n/a              14.3 ps
Power at 833 ps, at 909 ps                     160.2, n/a mW    160.3, 155.2 mW  160.7, n/a mW    160.7, 155.5 mW
Static IR drop, worse rail                     2.09%            2.09%            2.37%            2.48%
Routed cells besides the spares                75,013           75,029           74,743           75,293
Wire length                                    885,936 um       884,156 um       869,880 um       882,136 um
Model pessimism against the sign-off           -10.3 to +17.4   0.000 to 0.011   -12.5 to +22.8   0.001 to 0.011
=============================================  ===============  ===============  ===============  ===============

Run 104 is ``make signoff`` from a clean clone of b425b17 beside the
locked files, with an empty build folder, under the release bars.

The notched block gave ``SIGNOFF PASS`` (30 passed; not applicable:
frozen, antenna, levels, faults) and the ECO ``SIGNOFF PASS`` (31 passed;
not applicable: antenna, levels, faults), with every project check, view
check and model gap passing on both. The compact derivative gave
``SIGNOFF PASS`` (30 passed; not applicable: frozen, antenna, levels,
faults), and its project checks failed only the clock layer rule, as in
run 102:

.. code-block:: text

   SIGNOFF PASS aaf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS aaf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS aaf_compact: 30 passed; not applicable: frozen, antenna, levels, faults
   FAIL clock_layers 296 of 299 nets above the leaf level at least 90% on M6-M7, lowest 0.0% (_015955_)

7  Not run or open
==================

* The compact block's clock layer rule is missed on three stub nets of
  0.1 to 0.6 um (above), after one attempt. The release goes on from the
  run 102 layout.
* The power at 909 ps was measured on the run 102 layouts by the
  sign-off's power check alone, and is no sign-off.
* The port registers are chosen by a depth rule. ``m_axis_tready`` feeds
  545 registers of the output FIFO three or more cells deep, which stay
  where placement puts them.
* The lumped port model is faster at an input than the real wire, by up to
  8.5 ps on the port buffer at SS.
* The models keep the router's table slopes away from each port's own
  point (``r31_views.rst``), so their figures far from the environment's
  slew and load were not compared with the sign-off.
