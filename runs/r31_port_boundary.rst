.. ----------------------------------------------------------------------------
.. r31_port_boundary.rst  Runs 93 to 98, the port boundary of release 3.1
.. ----------------------------------------------------------------------------

###############################################################################
Runs 93 to 98: the port boundary, release 3.1
###############################################################################

Release 3.1 gives the notched block, its ECO and the compact derivative one
fixed port boundary (specification, section 14): a BUFx4 at every port but
the clocks, fixed within 5 um of its pin, the port registers held within
30 um of their pins, each scan chain's ends held by its scan pins, and the
data ports loaded with the 18.9 fF of 100 um of M4. The netlist is release
3.0's (digest 3bef7f29 before and after). Six runs built and checked the
boundary in the work tree. The record and release runs of ``make signoff``
and the views built with the models timed as the sign-off times them have
not been run yet, so release 3.1 is not signed off.

.. image:: img/r31_floorplan.png
   :width: 600

The picture shows the notched block's routed layout (run 97). The compact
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

5  Not run or open
==================

* The views of the three builds with the models timed in OpenROAD as the
  sign-off times them, and ``make liberty-gap`` failing on an optimistic
  arc or one more than 10 ps pessimistic, are not yet in the repository.
  On the compact 3.0 layout and its sign-off run, with the old environment,
  such models came within 0.01 ps of the sign-off at SS, against up to
  12.5 ps optimistic before.
* ``make signoff SIGNOFF_FLAGS=--record`` and the release run from a clean
  checkout have not been run, so the bench, coverage, mutant, lock, rebuilt
  and record checks of release 3.1 have not run on these layouts, and
  ``runs/signoff.csv`` still holds release 3.0's rows.
* The power at 909 ps of the compact derivative and of the ECO was not
  measured.
* The port registers are chosen by a depth rule. ``m_axis_tready`` feeds
  545 registers of the output FIFO three or more cells deep, which stay
  where placement puts them.
* The lumped port model is faster at an input than the real wire, by up to
  8.5 ps on the port buffer at SS.
