.. ----------------------------------------------------------------------------
.. r32_config_and_shift.rst  Runs 105 to 108, release 3.2
.. ----------------------------------------------------------------------------

###############################################################################
Runs 105 to 108: configuration write and shift-mode timing, release 3.2
###############################################################################

Release 3.2 mends two faults that all three revisions shared. A
configuration beat in the clock after a lone start of frame was written
inside that frame, and the shift mode timed no register or memory behind a
clock gate. The first is an RTL change, so every revision was laid out
again from the new netlist and the ECO built again on the new notched
block. Runs 105 to 107 built and checked the layouts in the work tree, and
run 108 is the release run from a clean checkout.

.. image:: img/r32_floorplan.png
   :width: 600

The picture shows the notched block's routed layout (run 108, the same
layout as run 106). The compact derivative is
``img/r32_compact_floorplan.png`` and the ECO ``img/r32_eco_floorplan.png``.
The close views of the notched map pins and the compact pixel input pins
are ``img/r32_notched_ports.png`` and ``img/r32_compact_ports.png``.

1  Configuration write inside a frame
=====================================

``aaf_config`` took a write when ``beat_config & quiet``. The flag ``quiet``
is cleared on the edge after ``seq_idle`` falls, while the sequencer opens a
frame on the same edge that moves a configuration beat into the input
port's head register. In the next clock ``quiet`` was still set, so the
beat was written inside the frame that had just opened. Three testbench
cases now offer a lone start of frame and a configuration beat on
consecutive clocks, W = 32 and H = 20. On the RTL without the mend they
fail as follows (the first and third from runs of the case alone, since
the bench prints only its first 40 errors and the second case comes first
in the ``config`` run):

.. code-block:: text

   adjacent case: s_axis_tready rose 3 clocks after the start of frame, with 0 of 32 output pixels of the frame sent
   frame 12 (number 4, 32x1): 32 output pixels differ from Y 738 C 653, the first is Y 1023 C 0
   adjacent case: s_axis_tready rose 34 clocks after the start of frame, with 0 of 32 output pixels of the frame sent
   frame 13 (number 5, 32x20) pixel x=0 y=0: expected tuser 1 tlast 0, got tuser 0 tlast 0 data 0bacbc
   frame 7 (number 4, 32x1): 32 output pixels differ from Y 4 C 1019, the first is Y 0 C 1023

The mend takes a write only while the sequencer is idle in the same clock
(``write_ready = beat_config & quiet & seq_idle``). With it all three pass,
and each case notes that ``s_axis_tready`` stayed low for 91 clocks and
rose 6 clocks after the frame's last output pixel. The kernel case and the
frame-end case are in the ``config`` run of the bench, which grows by
1,998 clocks, and the legal-range case is in the ECO's legal-range run,
which grows by 902. The cases were also run at 13 luma taps in the
simulator, outside the sign-off. Synthesis gives 54,573 cells against
54,463.

2  Shift mode behind the clock gates
====================================

The shift constraints held ``scan_en`` at 1 by case analysis on the port.
The port is also the test enable of all 85 clock gates, and with it
constant the timer disabled each gate's CLK to GCLK arc
(``report_disabled_edges`` listed 170 such arcs), so no register or memory
behind a gate was clocked in shift. The constraints now hold the scan
flops' SE pins at 1 and time ``scan_en`` as a tester input. OpenROAD at FF
on the notched layout of run 106, with the sign-off's parasitics, gives
the following before and after the change.

====================================================  ============  ============
Shift mode at FF                                      Before        After
====================================================  ============  ============
Gates' CLK to GCLK arcs disabled                      170           0
SI pins of the 8,709 flops behind gates with a path   0             8,709
Worst hold on those SI pins                           none          +8.7 ps
Memory input pins with a path (2,890 not on ties)     0             2,890
Worst hold on a memory input                          none          +3.8 ps
Chain 0 head into the map segment                     +150.9 ps     +150.9 ps
Last map flop into the lockup latch                   +37.2 ps      +37.2 ps
Lockup latch into the next flop, which is gated       no path       +5,025 ps
Worst hold in shift over every endpoint               +6.9 ps       +3.8 ps
====================================================  ============  ============

One gated link as the path report gives it after the change (before it,
``report_checks -to`` that SI pin found no path):

.. code-block:: text

   Startpoint: spare_099_flop_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_coef_gen.g_hset[0].slot_data[58]$_DFF_P_
     132.8 ^ u_coef_gen.g_hset[0].u_slot_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
     175.5 ^ u_coef_gen.g_hset[0].slot_data[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     184.0   data arrival time
     173.6   data required time
      10.5   slack (MET)

The layout's repair already timed these links, since its constraints free
``scan_en``, so no cell had to be added for them. The worst hold in shift
is that of the functional mode, a line-store memory's write data.

3  Clock tree on the new netlist (runs 105 and 106)
===================================================

The new netlist moved the placement, and the release 3.1 flow missed the
clock limits in both outlines (run 105):

.. code-block:: text

   FAIL clock_tree skew 48.7 ps (max 80), insertion 332.7 ps (max 350), slew 63.2 ps (max 60)
   FAIL clock_tree skew 53.5 ps (max 80), insertion 356.3 ps (max 350), slew 73.0 ps (max 60)

In each outline a line-store memory's gate hung on a BUFx6f net that
already drove ten leaf buffers (63.2 ps at ``u_line_store.g_mem[4]``
notched, 73.0 ps at ``g_mem[6]`` compact, the leaves on that net 60 to 70
ps too). In the compact block the map row's second and third memories
found the one nearby free net taken by the first, hung 93.6 and 120.6 um
away through two repeaters, moved up a level to 132.7 and 147.8 um, and
came last at 356.3 ps. Two rules were added to the memory hookup (section
8.3 of the specification). A gate whose nearest free net lies beyond the
repeat span, while a taken one lies within it, hangs on a copy of that
net's driver fed from the same parent net. Every net that took a gate gets
the next larger driver while its estimated slew is over 55 ps. Run 106
copied four kernel drivers in the notched block and six (four kernel, two
map rows, 9.7 and 17.6 um) in the compact one, and sized up two and one
nets. Both outlines then pass, and the compact block's clock layer rule,
missed on three stub nets in release 3.1, passes too:

.. code-block:: text

   PASS clock_tree skew 38.9 ps (max 80), insertion 320.5 ps (max 350), slew 56.1 ps (max 60)
   PASS clock_layers 255 of 255 nets above the leaf level at least 90% on M6-M7, lowest 93.9% (_015988_)
   PASS clock_tree skew 54.1 ps (max 80), insertion 346.8 ps (max 350), slew 55.7 ps (max 60)
   PASS clock_layers 211 of 211 nets above the leaf level at least 90% on M6-M7, lowest 95.6% (_015955_)

4  Compact setup at the ports (runs 106 and 107)
================================================

The sign-off's slack check on the compact layout of run 106 failed:

.. code-block:: text

   fail setup/func/SS: -0.002992 ns (at least 0), s_axis_tvalid to u_pixel_in.skid[18]$_DFFE_PP_/D; 12 of 29204 endpoints miss, by 0.014 ns in all

The path runs through an AO32x1 and two hold cells (HB3xp67 and HB1xp67,
116 ps at SS) into a port register whose clock arrives 57 ps before the
mean at SS and 32 ps after it at FF, where the path keeps 31.4 ps of hold
in hand. The router's timer read these input paths 9.3 ps better than the
sign-off, which is the known gap of the two timers on multi-input cells,
so its repair after routing, with a 5 ps margin, saw nothing to do. Run
107 sets that margin to 15 ps for the compact outline only. The repair
resized cells and added none, and the sign-off then gives setup +1.2 ps
(``m_axis_tready`` to ``u_pixel_out.write_ptr[4]``) and hold +7.8 ps. The
notched layout is unchanged by it.

5  Release run (run 108)
========================

Run 108 is ``make signoff`` from a clean clone of c7635e8 with an empty
build folder, beside the locked files. A first start with
``SIGNOFF_FLAGS="--release --record"`` built the notched layout and views
and then stopped at the sign-off command, which takes the two flags only
in runs of their own:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That clone was deleted and the run started again from a new clone with the
release flags alone, so ``runs/signoff.csv`` keeps the figures of run 102,
with which run 108 was compared. To finish within the session, the compact
layout and views were built in the same clone by a second ``make
OUTLINE=compact final views`` while the ECO was being signed off, and
``make signoff`` then found them up to date. The sign-off command itself
ran one configuration at a time. The verdicts:

.. code-block:: text

   SIGNOFF PASS aaf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF FAIL aaf_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
   SIGNOFF PASS aaf_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every project check and view check passed on the three revisions. The
models of the notched block and the ECO came within 0.000 to 0.011 ps of
the sign-off's port timing. The record check found every figure of the
notched and compact blocks within 2% of run 102, and failed the ECO on one:

.. code-block:: text

   fail synth_cells: 56773, recorded as 55216 (within 1.1e+03)

The patched copy's synthesis grew by 1,557 cells where the base grew by
110, so the ECO is not signed off under the release bars until a record
run of release 3.2 renews the figures. The notched block's record lines:

.. code-block:: text

   hold_slack_ns     0.003777, recorded as 0.006874 (within 0.0167)
   setup_slack_ns    0.019084, recorded as 0.022524 (within 0.0167)
   power_mw          160.42, recorded as 160.34 (within 3.21)
   wire_length_um    8.9377e+05, recorded as 8.8416e+05 (within 1.77e+04)

6  Figures
==========

The main figures before (release 3.1, run 102) and after (release 3.2, run
108) stand side by side in the README's targets tables.

7  Not run or not checked
=========================

Not run in this session: a record run of release 3.2 and the release run
that must follow it, so ``runs/signoff.csv`` keeps run 102's figures and
the ECO's record item stays open. The power at 1.1 GHz was not measured
on the 3.2 layouts. The compact block's power groups and model gap were
still being written when these files were committed and were read only in
the next session (runs 109 and 110, ``r32_record.rst``).
The first case of section 1 was shown failing in a run of its own, not in
the full ``config`` run, where the second case's errors come first.
