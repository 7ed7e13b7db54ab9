.. ----------------------------------------------------------------------------
.. integration.rst  Datasheet of the aaf block for the channel's top level
.. ----------------------------------------------------------------------------

###############################################################################
aaf: integration datasheet
###############################################################################

The ``aaf`` block is the antialiasing prefilter of a DVE channel, delivered
as a hardened ASAP7 block with 21 fakeram7 memories and about 79,000 cells,
181 clusters of spare cells among them. It runs on ``clk`` from the channel
and ``map_clk`` from the warp address engine. Release 2.1 is closed at
``clk`` = 833 ps and serves any ``clk`` up to 1.2 GHz, as release 2.0 does,
with every memory clocked through a gate of its own, which takes the
power at 1.2 GHz from 203.5 mW to 160.2 mW (section 3). Release 1.3,
closed at 909 ps, serves up to 1.1 GHz. The three have the same ports,
outline, function and latency: an output pixel leaves four lines plus 21
clocks after its input at any ``clk``, within the specification's 27
clocks. Release 2.1 comes in two revisions: the base, and the base with its
first metal-only change, the legal output range of ``KERNEL_CONTROL`` bit 1
(section 11). The figures come from the record run of release 2.1 (run 75,
``runs/r21_power_recovery.rst``), whose sign-off passed for both revisions.
They are the base's unless a section names the ECO. Release 3.0 keeps both
revisions unchanged and adds the compact derivative ``aaf_compact``, the
same netlist in a plain rectangle, described in section 13.

1  Outline
==========

The die is 375.84 by 235.44 um, with the core 1.08 um inside it. Its
north-east corner is cut away for the warp address engine, which the top
places there. The outline is given by the points in the following table, in
block coordinates (um), clockwise from the origin.

======  ======  =========================================
x       y       Corner
======  ======  =========================================
0       0       south-west
0       235.44  north-west
244.08  235.44  notch wall, top
244.08  142.56  notch, inner corner
375.84  142.56  notch floor, east end
375.84  0       south-east
======  ======  =========================================

The notch is 131.76 by 92.88 um, from (244.08, 142.56) to the die's box
corner (375.84, 235.44). The outline therefore encloses 76,249.901 um2, the
box's 88,487.770 um2 less the notch's 12,237.869 um2. The block has no cell,
wire, via or grid strap there. The ASAP7 technology LEF defines no OVERLAP
layer, so the LEF cannot carry the rectilinear outline as an overlap shape.
It gives the full box as ``SIZE`` and states the outline in two macro
properties, ``OUTLINE`` (the six points) and ``NOTCH`` (x0 y0 x1 y1). No
obstruction of any layer reaches into the notch, so the top's placer and
router can use it. A top-level tool that only reads ``SIZE`` must be given a
placement and routing blockage over the notch by hand, or it will keep the
notch empty.

2  Pins
=======

Every signal pin is placed on an edge, on the layer of that edge, as the
following table shows. Positions are in the LEF and match the routed DEF
(``lef_check``).

=============================================  ======  ===================  =====
Pins                                           Shapes  Edge                 Layer
=============================================  ======  ===================  =====
``s_axis_*``                                   28      west, x = 0          M4
``m_axis_*``                                   28      east, x = 375.84     M4
``map_*``, ``map_clk``, ``map_rst_n``          33      notch floor          M5
``clk``, ``rst_n``, ``scan_en``, ``scan_*``    19      south, y = 0         M5
``VDD``, ``VSS``                               36      over the core        M9
=============================================  ======  ===================  =====

The map pins stop 0.096 um short of the notch floor (y = 142.464 um), one
wide-metal spacing, which kept the block's router clear of the notch. The
LEF leaves a lane free of obstruction from each of them to the floor, and
the top's M5 wire must cover that gap.

3  Supply
=========

``VDD`` and ``VSS`` are 18 straps each on M9, 1.6 um wide at a 21.6 um
pitch, over the M8/M9 mesh of the block. The straps west of the notch run
the full height of the core and those below it end at y = 141.56 um. The
top's own M9 straps must land on them. The figures in the following table
are those of run 75, on the workload test at TT with ``clk`` at 833 ps.

=======================================  ======================================
Item                                     Value
=======================================  ======================================
Power on the workload                    160.2 mW, of which 123.2 mW memories
                                         and 0.23 mW spare cells
Current per rail                         about 229 mA at 0.70 V
Static drop inside the block, VDD        2.09% (14.6 mV), at the east kernel
                                         memories
Static drop inside the block, VSS        1.47% (10.3 mV), at the same place
Drop limit of the whole chip             3%
=======================================  ======================================

The block's drop was taken with ideal supplies on its M9 straps, so the top's
grid and bumps add to it. The block takes 2.09% of the 3% that the chip
allows, which leaves the top 0.91% (6.4 mV) on VDD and 1.53% (10.7 mV) on
VSS for its own grid and bumps, since the drops add. The memories' power is
the specification's fixed 95 mW plus the power of their views. Their clock
pins took 67.8 mW in release 2.0, since every macro was clocked on every
edge, and take 24.9 mW behind their gates: 4.5 mW for the line store, 19.6
mW for the kernel memories and 0.8 mW for the map rows. The views are
typical only and charge the same clock energy with ``ce_in`` low or high,
so the saving is an estimate, and a compiled memory with its own idle
gating would save less. The drop rests on the same views and is an estimate
too. The 2.1 layout's power at 1.1 GHz was not measured.

4  Clocks
=========

The block has two clocks, which are asynchronous to each other in normal
operation. Every crossing between them goes through a synchronizer or a Gray
pointer, and the top needs no path between them. Insertion delays are the
mean clock arrival at the block's port registers from the pin, as listed
in the following table (run 75).

=============  =========================  ========  ========  ========  ========
Clock          Source                     Period    SS        TT        FF
=============  =========================  ========  ========  ========  ========
``clk``        the channel                833 ps    274.1 ps  202.5 ps  163.5 ps
``map_clk``    the warp address engine    1364 ps   107.4 ps  77.6 ps   61.8 ps
=============  =========================  ========  ========  ========  ========

The Liberty models carry the same trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin, and their port arcs count from
the clock edge at the pin. The top's tree builder can read the insertion
from there to balance the block against its own registers. The block's own
clock skew at SS is 43.4 ps with the memory clock pins included (the
project's clock tree check), and its latest clock pin is reached 323.8 ps
after the clock port at SS. The registers at the ports lie within 12.9 ps
of the mean arrival at SS. Each memory is clocked through its own gate,
which stands beside the memory and hangs one level above the registers
around it, so the memories stay within the same skew.

5  Resets
=========

``rst_n`` and ``map_rst_n`` are active low. Each asserts its domain
asynchronously and is released through a three-flop synchronizer on its own
clock, so the top needs no reset synchronizer and no removal timing. Their
spread inside the block is bounded to one ``clk`` period (833 ps) from the
pin. Either may be asserted and released in any order. What each does alone
is given in the following table.

===============  ===============================================================
Reset            Effect
===============  ===============================================================
``rst_n``        Clears the video pipeline, the output FIFO and the
                 configuration, drops the frame in progress and its outputs,
                 and resets the held factors. Maps for later frames are kept.
``map_rst_n``    Resets the map port, the map FIFO and the loader, and drops
                 every map not yet paired. A frame in progress continues with
                 constant factors. Video, configuration and kernel are kept.
===============  ===============================================================

The ``map_clk`` side leaves reset first, and the ``clk`` side of the map
logic only after it. A frame that starts 40 ``clk`` periods or more after
``map_rst_n`` rises pairs with its map normally. The details are in
``doc/spec.rst``, section 4.

6  Scan
=======

All flops except the nine of the reset synchronizers are on eight full-scan
chains of 1,648 or 1,649 flops, from ``scan_in[i]`` to ``scan_out[i]``, the 163
spare flops among them. The ECO's new register is one of those spare
flops, so both revisions have the same chains. Chain 0 starts with the 283 ``map_clk`` flops, followed by a DLLx1 lockup
latch on ``map_clk``, then ``clk`` flops. The order within each chain is
set after the clock tree, by clock leaf, so test patterns must be generated
from the routed netlist (``aaf.v`` of the views). In shift mode the tester drives
``clk`` and ``map_clk`` with one 10 ns waveform and holds ``scan_en`` at 1.
``scan_en`` is also the test enable of every integrated clock gate, so with
it high every gated register is clocked and shifts. In functional mode the
top must hold ``scan_en`` at 0, and its paths are not timed.

7  Port budgets
===============

The SDC views give each input an external delay and each output an external
requirement, counted from the mean clock arrival at the block's registers.
The budgets in the functional mode are listed in the following table. The
top owns the input delay (its launch and wire to the pin) and the output
delay (its wire and capture after the pin). The block keeps the rest of the
period, less the clock uncertainty (27 ps setup on ``clk``, 40 ps on
``map_clk``, 8 ps hold on both).

================================================  ===========  ========  ========
Ports                                             Clock        Input     Output
================================================  ===========  ========  ========
``s_axis_t*`` in, ``s_axis_tready`` out           ``clk``      410 ps    360 ps
``m_axis_t*`` out, ``m_axis_tready`` in           ``clk``      410 ps    360 ps
``scan_in``, ``scan_out``                         ``clk``      416.5 ps  416.5 ps
``map_t*`` in, ``map_tready`` out                 ``map_clk``  680 ps    610 ps
================================================  ===========  ========  ========

The ``clk`` port delays are those of release 1.3 and hold at any period
up to 833 ps, so the block keeps 396 ps of an input's period and 446 ps of
an output's at 833 ps. The scan port delays are half the period. Minimum delays are 0 on
every port. In shift mode every port gets 5 ns of
the 10 ns period. The sign-off times each data input from a
BUFx4_ASAP7_75t_L driver with 18.9 fF on the pin, each output into 19.5 fF
and each clock pin with 5 fF (``constraints/aaf_ports.tcl``).

8  Routing over the block
=========================

The top may route over the block on M8 and M9 only for power, by landing its
M9 straps on ``VDD`` and ``VSS``. M1 to M7 are obstructed over the whole
block outside the notch, less a spacing and a lane to the edge around each
signal pin. M8 is obstructed likewise, and M9 everywhere outside the supply
straps. Signal routes of the top must go round the block or through the
notch.

9  Views
========

The views are built from the routed database by ``make views NUM_CORES=4``
into ``build/views/``. The LEF and the Liberty models are also committed in
``views/``, refreshed by ``make views-update``, and the sign-off's rebuilt
check holds them equal to the built ones. The ECO's revision gets the same
views from its own routed database by ``make eco-views`` into
``build/eco/views/``, committed in ``views/eco/`` (``make
eco-views-update``) and held equal by the ECO's sign-off. The revisions and
their views are given in the following table.

=========================================  =====================  ================  ===========
Revision                                   Built by               Views             Committed
=========================================  =====================  ================  ===========
2.1 base                                   ``make final``         ``build/views``   ``views/``
2.1 base with the legal-range ECO          ``make eco-layout``    ``build/eco/      ``views/eco/``
                                                                  views``
=========================================  =====================  ================  ===========

The files of each set are listed in the following table.

=======================  ==================================================  =========
File                     Content                                             Committed
=======================  ==================================================  =========
``aaf.gds``              the flow's GDS, which DRC and LVS read (a link)      no
``aaf.v``                routed netlist, fill and taps left out              no
``aaf.pg.v``             the same with supply connections, for LVS           no
``aaf.lef``              abstract with the notch, pins and obstructions      yes
``aaf_SS.lib``           model at SS, slow grade                             yes
``aaf_TT.lib``           model at TT, typical grade                          yes
``aaf_FF.lib``           model at FF, fast grade                             yes
``spef/aaf_*.spef``      parasitics, one extraction linked for each corner   no
``sdc/aaf_func.sdc``     functional mode, the grade written in               no
``sdc/aaf_shift.sdc``    shift mode, the grade written in                    no
``clock_layers.rpt``     routed layers of each clock net above the leaves    no
=======================  ==================================================  =========

Each model comes from sessions with its corner alone, in the functional
mode, from the sign-off SDC with the grade's derates and on-chip variation,
but with no driving cell on the clock ports. The parasitics are extracted
from the routed DEF in the sign-off's tool (OpenROAD), with the platform's
RC rules and via resistances, as the sign-off extracts the final layout.
On the run 99 layouts of all three builds the SPEF equals the sign-off's
line for line. The views are built from the routed layout alone, so a clean
checkout rebuilds the ones built in a work tree that holds sign-off runs.
As in the sign-off, which has a single RC corner, one SPEF serves SS, TT
and FF.

The ``area`` of the cell in each model is the area that the notched outline
encloses (section 1), computed by ``flow/views_timing.tcl`` from the die
polygon of the routed database and written to 0.001 um2. It is the block's
footprint for the top's floorplan. The model writer's own figure, the sum of
the instances' areas (40,733.801 um2 on run 27), is replaced, and neither
the die's box nor the notch is counted.

The model writer leaves the derates out of its clock-to-output arcs, so
those tables are timed again at each of their points with the grade in
force. Early delays stand in the timing groups that carry an ``sdf_cond``,
late ones in the others. The output load of the port environment, 19.5 fF
(``constraints/aaf_ports.tcl``), is a load point of every table.

The setup and hold tables are timed again as well, with a ramp at the pin
at each index point. The slew that the sign-off driver gives at the port is
added to each table as a data slew point of its own, and the table states
its index. A ramp reaches the far end of a long port net up to 2 ps sooner
than a driver of the same slew does. Ports bounded by a path delay alone
keep the writer's tables.

The tables are timed in the router's timer, which times some multi-input
cells differently from the sign-off's (section 10). Every port is therefore
also timed in OpenROAD, as the sign-off times it, on the routed DEF with
the sign-off driver on the data ports, the environment's loads and the
clock ports undriven (``flow/views_ports.tcl``). Each setup, hold and
clock-to-output table is then moved by the difference between that figure
and its own value at the port's point, the driver's slew or 19.5 fF at zero
clock slew, and keeps the router's shape around it. On run 99 the moves at
SS were -14.46 to +0.13 ps for setup and hold and -0.07 to +0.08 ps for
clock-to-output, over the three builds. Values are written to 0.01 ps,
rounded away from the optimistic side after a move of 0.001 ps, the port
figures' own resolution.

``make check-views`` compares the views with the layout. ``lef_check``
compares pins (name, layer, position, edge) and the outline with the DEF.
``liberty_check`` times every port of the routed DEF in OpenROAD at each
corner, with the port environment of ``constraints/aaf_ports.tcl`` on the
same SPEF as the model, and compares every setup, hold and clock-to-output
figure with the model, within 1 ps. It also holds the model's area to the
area of the DEF's outline, within 0.001 um2, and each data input's
capacitance to the pin limit of 1.5 fF. The resets are bounded by path
delays alone, which a model cannot hold, so they are listed and not
compared. The model gives them setup arcs against the clock pin. The
results on the run 99 layouts are given in the following table.

=======  ======  =======  ===========  ===================================  =============
Build    Corner  Figures  Largest gap  Where                                Largest input
=======  ======  =======  ===========  ===================================  =============
Notched  SS      396      +0.01 ps     hold, ``map_tdata[0]`` rising        0.66 fF
Notched  TT      396      +0.01 ps     hold, ``map_tdata[11]`` rising       0.69 fF
Notched  FF      396      +0.01 ps     hold, ``map_tdata[15]`` rising       0.73 fF
ECO      SS      396      +0.01 ps     setup, ``s_axis_tdata[19]`` falling  0.66 fF
ECO      TT      396      +0.01 ps     hold, ``map_tdata[11]`` rising       0.69 fF
ECO      FF      396      +0.01 ps     hold, ``map_tdata[15]`` rising       0.73 fF
Compact  SS      396      +0.01 ps     hold, ``s_axis_tdata[7]`` falling    0.65 fF
Compact  TT      396      +0.01 ps     setup, ``map_tdata[9]`` rising       0.68 fF
Compact  FF      396      +0.01 ps     setup, ``map_tvalid`` rising         0.73 fF
=======  ======  =======  ===========  ===================================  =============

The check prints its largest gap only. On the layouts of run 68 every
setup and hold figure was within 0.01 ps. With a BUFx2_ASAP7_75t_L or a BUFx12_ASAP7_75t_L driver in place of the sign-off driver, which gave port
slews of 14 to 65 ps at SS, the setup and hold figures stayed within 0.33 ps
of the model.

10  Model error against the sign-off
====================================

``make liberty-gap`` times every port of a sign-off run again in the
sign-off's timer (OpenROAD), on that run's database, SPEF and effective
SDC, with the sign-off driver on the data ports, the clock ports undriven
and the environment's loads, exactly as ``liberty_check`` does. It then
looks up each figure in the model at the same slews and at 19.5 fF and
writes the difference, model less sign-off, to
``build/views/checks/liberty_gap.tsv``. It fails if an input is missing, a
line cannot be read, a port of the model has no figure in the run, or the
run timed another layout than the views (the digest of ``final.def`` in its
``report.json``). It also fails on every arc that is optimistic, or
pessimistic by more than 10 ps (``LIBERTY_GAP_PESSIMISM``), and names the
arc, the corner and both figures. ``LIBERTY_GAP_RUN`` names the run folder,
by default ``build/signoff/aaf``, and ``make eco-liberty-gap`` and ``make
OUTLINE=compact liberty-gap`` measure the other two builds against their
own runs.

A model is pessimistic where its setup, hold or latest clock-to-output
figure is larger than the sign-off's, or its earliest clock-to-output figure
smaller. The pessimism of the release 3.1 models against the sign-off's
timing and parasitics groups of run 99 is given in the following table, in
ps. Each corner has 132 setup and 132 hold figures and 66 of each
clock-to-output kind.

=======  ======  ==============  ==============  ==============  ===============
Build    Corner  Setup           Hold            Latest output   Earliest output
=======  ======  ==============  ==============  ==============  ===============
Notched  SS      0.001 to 0.011  0.001 to 0.011  0.001 to 0.010  0.001 to 0.010
Notched  TT      0.001 to 0.011  0.001 to 0.011  0.001 to 0.010  0.001 to 0.010
Notched  FF      0.001 to 0.011  0.001 to 0.011  0.001 to 0.010  0.001 to 0.010
ECO      SS      0.000 to 0.011  0.001 to 0.011  0.001 to 0.010  0.001 to 0.010
ECO      TT      0.001 to 0.011  0.001 to 0.011  0.001 to 0.010  0.001 to 0.010
ECO      FF      0.001 to 0.011  0.001 to 0.011  0.001 to 0.010  0.001 to 0.010
Compact  SS      0.000 to 0.011  0.001 to 0.011  0.001 to 0.010  0.001 to 0.010
Compact  TT      0.001 to 0.011  0.001 to 0.011  0.001 to 0.010  0.001 to 0.010
Compact  FF      0.000 to 0.011  0.001 to 0.011  0.001 to 0.010  0.001 to 0.010
=======  ======  ==============  ==============  ==============  ===============

No figure is optimistic. The largest pessimism, 0.011 ps, is the rounding
of the model's values to 0.01 ps away from the optimistic side.

Before release 3.1 the models were timed on the router's extraction and in
the router's timer alone. On the 3.1 notched layout such models were
optimistic by up to 11.1 ps in hold, 6.3 ps on the latest and 2.1 ps on the
earliest clock-to-output at SS, and pessimistic by up to 17.2 ps in setup
(run 99). Both the extraction and the timer differed from the sign-off's.
At SS on run 27, the router's timer on the sign-off's own SPEF gave setup
and hold figures up to 15 ps away from the sign-off's, in the delays of
multi-input cells on the port paths. An AO32x1_ASAP7_75t_R on the early
path of ``s_axis_tdata[7]``, for example, took 23.8 ps in the router's
timer and 39.0 ps in the sign-off's. The moves of the ECO's models
against the base's models are given in section 11.

11  Spare cells and changes in metal
====================================

The block carries 181 clusters of spare cells in its base layers, so that a
functional change after tape-out can be made in the metal layers alone.
The 163 standard clusters each hold an INVx3, a BUFx12f, a BUFx4, two
NAND2x2, two NOR2x2, an AOI21x1, an OAI21x1, an XOR2x2 and an SDFHx1 on one
tie cell. The 18 dense clusters beside the output code registers, the
output FIFO and the configuration bank hold two INVx3, a BUFx12f, two
BUFx4, two NAND2x2, two NOR2x2, an AOI21x1, an OAI21x1 and an XOR2x2. The
clusters are placed by the rules of release 1.3, with the first placement
covered within 13 um instead of 14 um since release 2.1, and follow the
placement, so 2.1 has 19 clusters more than 2.0, four fewer dense ones and
23 more spare flops. Every placed cell lies within 20 um of a cluster. The
spare flops are clock sinks of the block's own tree and sit in the scan
chains, so a change that uses them moves no clock and no chain. The spare
map among the views (``aaf_spares.txt``) lists every spare with its
function, place and clock. The spares take 2.8% of the cells and 0.25 mW
of the power, the spare flops' clock pins included.

A metal-only change leaves the block's outline, pins, LEF and supply as they
are, and changes its timing only on the paths it touches.
``doc/eco_guide.rst`` gives the spares by region, the steps from an RTL
change to a signed-off layout and the limits of such a change. The first
such change, the legal output range of ``KERNEL_CONTROL`` bit 1, is built
on the 2.1 base by the scripts of 2.0, whose patch reader and placement
were improved for it (``doc/eco_guide.rst``), and is signed off on it. It
uses 98 spares of 29 clusters (6 of them dense), the new register on
``spare_102_flop_0``, and reroutes 152 nets. A part built from the 2.0 or
1.3 base takes that release's ECO and views from its commit (6f88a78 or
1f2f6c4). On the base of release 1.2, which had no dense clusters, the same
change stays open with 67 pins over the data transition limit at SS (run
51).

The ECO's models differ from the base's in port timing as the following
table gives, by kind of arc, from ``make eco-port-moves`` on run 75. Each
of the 209 arcs of a model is counted once, and a positive change is later
or larger in the ECO. The largest move is 1.34 ps, on the latest
clock-to-output of ``scan_out[0]`` at SS, and the top needs no new margin
for it. The LEF does not move, and of the 469 pin values only the
capacitance of ``scan_out[0]`` moves, by 0.007 fF.

===================  ====  ===========  ========  ========  ========
Kind                 Arcs  Moved at     Largest   Largest   Largest
                           SS, TT, FF   at SS     at TT     at FF
                                        (ps)      (ps)      (ps)
===================  ====  ===========  ========  ========  ========
Setup                69    57, 54, 45   +0.62     +0.58     +0.49
Hold                 66    40, 47, 39   -0.52     -0.39     -0.31
Clock-to-output      66    64, 65, 64   +1.34     +0.84     +0.60
Clock tree           4     3, 3, 3      +0.03     +0.02     +0.02
Minimum period       2     2, 1, 1      +0.01     +0.01     +0.02
Minimum pulse width  2     1, 1, 1      +0.01     +0.01     +0.01
===================  ====  ===========  ========  ========  ========

12  Port timing against release 2.0
===================================

The 2.1 base was synthesized from the changed RTL and laid out again, so
every port arc of its models differs from 2.0's, and a top that takes
release 2.1 must be timed again on the 2.1 views. ``make
release-port-moves`` compares the committed models with those of the
release that ``PREVIOUS_RELEASE`` names (by default 6f88a78, release 2.0),
read from its commit. The largest moves over every point of each table are
given in the following table, by kind of arc, with a positive change later
or larger in 2.1.

===================  ====  ================  ================  ================
Kind                 Arcs  SS (ps)           TT (ps)           FF (ps)
===================  ====  ================  ================  ================
Setup                69    -71.4 to +63.2    -48.5 to +41.3    -34.3 to +28.3
Hold                 66    -36.6 to +48.8    -34.1 to +34.6    -27.2 to +23.6
Clock-to-output      66    -42.5 to +52.2    -23.7 to +32.9    -15.6 to +28.0
Clock tree           4     -7.3 to +2.5      -6.0 to +4.9      -5.3 to +5.2
Minimum period       2     -13.7 to +19.9    -14.6 to +10.4    +6.7 to +24.6
Minimum pulse width  2     -2.5 to +38.2     -1.7 to +22.8     -2.3 to +14.2
===================  ====  ================  ================  ================

The largest moves lie at the tables' far corners (100 ps of data slew, or
92 fF on an output). The pins' capacitance moved by -6.2 to +3.1 fF and
their maximum transition by -4.0 to +6.9 ps. The LEF is unchanged. Against
release 1.3 the 2.0 views had moved by as much (up to +99.5 ps of setup at
SS), so every release is timed on its own views.

13  Compact derivative
======================

Release 3.0 adds ``aaf_compact``, the same netlist in a plain rectangle,
for a channel floorplan that sets the warp address engine beside the block
rather than in its corner. Function, ports, clocks, modes, resets, scan,
port budgets and latency are those of the notched block, and so are the
rules of sections 4 to 8. The figures of this section come from the
derivative's sign-off (run 90, ``runs/r30_compact.rst``) and its views in
``views/compact/``. The two builds serve the processor as the following
table gives.

==================  ==========================================  =====================
Build               Channel floorplan                           Views
==================  ==========================================  =====================
``aaf`` (2.1)       warp address engine in the block's notch    ``views/``
``aaf`` with ECO    the same, with the legal-range change       ``views/eco/``
``aaf_compact``     warp address engine beside the block        ``views/compact/``
==================  ==========================================  =====================

The metal-only ECO of section 11 is built on the notched block only.

13.1  Outline and pins
----------------------

The die is a rectangle of 282.96 by 226.80 um (64,175 um2), with the core
1.08 um inside it. Its pins lie on the edges of the following table.

=============================================  ======  =========================================  =====
Pins                                           Shapes  Edge                                       Layer
=============================================  ======  =========================================  =====
``s_axis_*``                                   28      west, x = 0, y 95.2 to 131.6               M4
``m_axis_*``                                   28      east, x = 282.96, y 10.4 to 79.7           M4
``map_*``, ``map_clk``, ``map_rst_n``          33      north, y = 226.80, x 239.2 to 280.3        M5
``clk``, ``rst_n``, ``scan_en``, ``scan_*``    19      south, y = 0, x 223.9 to 271.3             M5
``VDD``, ``VSS``                               26      over the core                              M9
=============================================  ======  =========================================  =====

The map pins reach the top edge itself, since the rectangle has no notch to
keep clear of. M1 to M8 are obstructed over the whole die, less a spacing
and a lane to the edge around each signal pin, as in section 8.

13.2  Supply
------------

``VDD`` and ``VSS`` are 13 straps each on M9, 1.6 um wide at a 21.6 um
pitch, running the full height of the core. The mesh starts 10.8 um from
the core's west edge, 8.8 um further east than the notched block's, so that
a pair crosses the kernel column at the east edge. The figures on the
workload at TT with ``clk`` at 833 ps are given in the following table.

=======================================  ======================================
Item                                     Value
=======================================  ======================================
Power on the workload                    160.7 mW, of which 123.2 mW memories
                                         and 0.27 mW spare cells
Current per rail                         about 230 mA at 0.70 V
Static drop inside the block, VDD        1.87% (13.1 mV), in the map logic
                                         under the top edge
Static drop inside the block, VSS        2.37% (16.6 mV), at the same place
Drop limit of the whole chip             3%
=======================================  ======================================

The block's drop leaves the top 1.13% (7.9 mV) on VDD and 0.63% (4.4 mV)
on VSS for its own grid and bumps. The VSS share is smaller than the
notched block's, so a top that takes the derivative needs its VSS bumps
closer to the block's north-east corner. The power and drop rest on the
memories' typical-only views and are estimates.

13.3  Clocks
------------

The derivative's clock skew at SS is 39.1 ps with the memory clock pins
included, and its latest clock pin is reached 325.8 ps after the clock port
(the project's clock tree check). Its models carry the clock tree paths of
the following table, at the smallest clock slew of their tables.

===========  ======  =================  =================
Clock        Corner  Notched, min-max   Compact, min-max
===========  ======  =================  =================
``clk``      SS      225.8-276.2 ps     230.0-278.4 ps
``clk``      TT      171.8-209.9 ps     174.3-215.9 ps
``clk``      FF      139.8-172.3 ps     142.2-180.8 ps
``map_clk``  SS      72.2-82.2 ps       83.7-93.5 ps
``map_clk``  TT      55.0-63.7 ps       63.7-71.0 ps
``map_clk``  FF      45.4-53.4 ps       52.5-59.1 ps
===========  ======  =================  =================

13.4  Port timing against the notched block
-------------------------------------------

The derivative is laid out anew, so every port arc of its models differs
from the notched block's, and a top that takes it must be timed on its own
views. ``make compact-port-moves`` compares the committed models of the two
port by port. The largest moves over every point of each table are given
in the following table, by kind of arc, with a positive change later or
larger in the derivative.

===================  ====  ================  ================  ================
Kind                 Arcs  SS (ps)           TT (ps)           FF (ps)
===================  ====  ================  ================  ================
Setup                69    -90.8 to +74.2    -52.2 to +49.4    -32.5 to +33.5
Hold                 66    -45.7 to +73.2    -27.0 to +46.1    -19.9 to +30.8
Clock-to-output      66    -73.0 to +369.1   -50.4 to +210.5   -50.4 to +130.0
Clock tree           4     +6.4 to +12.1     +3.2 to +9.9      +3.0 to +9.1
Minimum period       2     +2.6 to +135.8    +7.3 to +90.5     -3.6 to +69.5
Minimum pulse width  2     -4.4 to +8.7      -1.2 to +3.0      -1.8 to +2.5
===================  ====  ================  ================  ================

The largest moves lie at the tables' far corners. The +369.1 ps is the
output transition of ``m_axis_tdata[5]`` into 92 fF (700.5 ps against
331.4 ps), whose driver in the derivative is weaker, and at the sign-off's
5 fF the port meets its budget. The largest setup move of the map port,
-68.7 ps on ``map_tvalid``, is a gain. The minimum period of ``map_clk``
rose from 689 to 825 ps, within its 1,364 ps period. The pins' capacitance
moved by up to +9.8 fF (``s_axis_tdata[18]``, 10.5 fF against 0.7 fF),
where the input's first cell stands further from its pin.

13.5  Model error against the sign-off
--------------------------------------

``make OUTLINE=compact liberty-gap`` measures the derivative's models
against its own sign-off run as section 10 describes. Its figures on run 99
are given in the table of section 10, with those of the notched block and
the ECO.

14  Open items
================

The base block, its ECO and the compact derivative have no open item, and
the record runs passed the sign-off and every project check on each. The points that the top
should know are these. The memories' timing and power views are typical
only, so paths through them, the memories' power saving and the drop are
estimates. The views' Liberty models meet the sign-off's port timing at
the port environment of section 7 within the rounding of their values (section
10). Away from that point their tables keep the router's slopes, and their
pin capacitances and output transitions are the router's. The
skew of 43.4 ps leaves 36.6 ps of the 80 ps budget, and the insertion of
323.8 ps at SS leaves 26.2 ps. Setup leaves 26.5 ps and hold 4.8 ps at
833 ps. The power of 160.2 mW leaves 9.8 mW under the 170 mW goal of
release 2.1.
