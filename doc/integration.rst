.. ----------------------------------------------------------------------------
.. integration.rst  Datasheet of the aaf block for the channel's top level
.. ----------------------------------------------------------------------------

###############################################################################
aaf: integration datasheet
###############################################################################

The ``aaf`` block is the antialiasing prefilter of a DVE channel, delivered
as a hardened ASAP7 block with 21 fakeram7 memories and about 78,000 cells,
180 clusters of spare cells among them. It runs on ``clk`` from the channel
and ``map_clk`` from the warp address engine. Release 3.2 is closed at
``clk`` = 833 ps and serves any ``clk`` up to 1.2 GHz, with every memory
clocked through a gate of its own. An output pixel leaves four lines plus 21
clocks after its input at any ``clk``, and in the last four lines of a frame
two clocks later, within the specification's 27 clocks. A configuration beat
is held at the port until every output pixel of earlier frames has left, and
it is written only while the sequencer is idle, also when it follows a start
of frame in the next clock (the specification, section 2.3). The block comes
in three revisions: the notched block, the same block with its first
metal-only change, the legal output range of ``KERNEL_CONTROL`` bit 1
(section 11), and the compact derivative ``aaf_compact``, the same netlist
in a plain rectangle (section 13).

All three keep the port boundary of release 3.1 (section 14). Every port but
the clocks has a BUFx4 fixed at its pin, the registers behind the ports
stand near their pins, the scan chains start and end by their scan pins, and
every data port is timed against 100 um of M4 to a BUFx4 of the top, a rule
that the top must keep. Release 3.2 is laid out again from a new netlist in
every revision. The pins and LEFs are those of release 3.1, while the port
timing and the Liberty models are new (section 12). The models follow the
port timing of each layout in the sign-off's timer within 0.01 ps (section
9). In shift mode the block's constraints time every register and memory
behind a clock gate (section 6). The figures come from the sign-off run of
release 3.2 (run 108, which the release run 110 repeated on the same
layouts) and from runs 105 to 107, which built the same layouts
in the work tree, as the run record "Runs 105 to 108" gives them. The power
at 1.1 GHz was measured on the layouts of run 108 (section 14.3). Each figure names its run, and figures are
the notched block's unless a section names another revision.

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

Since release 3.1 no map pin stands over one of the three map memories
that hang from the notch floor. The pins lie in the three stretches of the
floor that the following table gives, at least 1.5 um clear of each
memory's sides, so the notched LEF moves them against release 3.0, whose
pins ran evenly from x = 249.2 to 322.0 um. ``clk``, ``rst_n`` and the scan
pins on the south edge keep their places.

=====================================  =======================  ==============================
Stretch of the notch floor             x (um)                   Pins, west to east
=====================================  =======================  ==============================
West of the first map memory           248.70 to 258.78         ``map_clk``, ``map_rst_n``,
                                                                ``map_tdata[6:0]``
Between the first and second           271.40 to 285.23         ``map_tdata[18:7]``
Between the second and third           297.85 to 311.72         ``map_tdata[23:19]``,
                                                                ``map_tid``, ``map_tuser``,
                                                                ``map_tlast``, ``map_tvalid``,
                                                                ``map_tready``
=====================================  =======================  ==============================

The map memories span x = 261.04 to 269.40, 287.44 to 295.80 and 313.85 to
322.21 um. A top that was floorplanned on release 3.0 must move its map
port wires to these places.

3  Supply
=========

``VDD`` and ``VSS`` are 18 straps each on M9, 1.6 um wide at a 21.6 um
pitch, over the M8/M9 mesh of the block. The straps west of the notch run
the full height of the core and those below it end at y = 141.56 um. The
top's own M9 straps must land on them. The figures in the following table
are those of run 108, on the workload test at TT with ``clk`` at 833 ps.

=======================================  ======================================
Item                                     Value
=======================================  ======================================
Power on the workload                    160.4 mW, of which 123.2 mW memories
                                         and 0.25 mW spare cells
Current per rail                         about 229 mA at 0.70 V
Static drop inside the block, VDD        2.09% (14.6 mV), at the east kernel
                                         memories
Static drop inside the block, VSS        1.47% (10.3 mV), at the same place
Drop limit of the whole chip             3%
=======================================  ======================================

The block's drop was taken with ideal supplies on its M9 straps, so the
top's grid and bumps add to it. The block takes 2.09% of the 3% that the
chip allows, which leaves the top 0.91% (6.4 mV) on VDD and 1.53% (10.7 mV)
on VSS for its own grid and bumps, since the drops add. The memories' power
is the specification's fixed 95 mW plus the power of their views. Their
clock pins took 67.8 mW in release 2.0, since every macro was clocked on
every edge, and take 24.9 mW behind their gates: 4.5 mW for the line store,
19.6 mW for the kernel memories and 0.8 mW for the map rows (run 108). The
views are typical only and charge the same clock energy with ``ce_in`` low
or high, so the saving is an estimate, and a compiled memory with its own
idle gating would save less. The drop rests on the same views and is an
estimate too. The power at 1.1 GHz is given in section 14.3.

4  Clocks
=========

The block has two clocks, which are asynchronous to each other in normal
operation. Every crossing between them goes through a synchronizer or a Gray
pointer, and the top needs no path between them. Insertion delays are the
mean clock arrival at the block's port registers from the pin, as listed in
the following table (run 108).

=============  =========================  ========  ========  ========  ========
Clock          Source                     Period    SS        TT        FF
=============  =========================  ========  ========  ========  ========
``clk``        the channel                833 ps    273.8 ps  200.0 ps  160.4 ps
``map_clk``    the warp address engine    1364 ps   91.6 ps   65.4 ps   51.7 ps
=============  =========================  ========  ========  ========  ========

The Liberty models carry the trees of the release 3.2 layouts as
``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin
(section 13.3), and their port arcs count from the clock edge at the pin.
The top's tree builder can read the insertion from there to balance the
block against its own registers. The block's own clock skew at SS is 38.9 ps
with the memory clock pins included, and its latest clock pin is reached
320.5 ps after the clock port at SS, with a worst clock slew of 56.1 ps (the
project's clock tree check, run 108). The registers at the ports lie within
14.0 ps of the mean arrival at SS (run 108). Each memory is clocked through
its own gate, which stands beside the memory and hangs one level above the
registers around it, so the memories stay within the same skew. The root
buffer of ``clk`` stands 40 um above the pin, so the pin presents 6.6 fF at
SS, and ``map_clk`` 6.2 fF (section 14.2).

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
logic only after it. A frame whose start-of-frame beat is accepted 40
``clk`` periods or more after ``map_rst_n`` rises pairs with its map
normally. The details are in the specification, section 4.

6  Scan
=======

All flops except the nine of the reset synchronizers are on eight full-scan
chains of 1,648 or 1,649 flops, from ``scan_in[i]`` to ``scan_out[i]``, the 164
spare flops among them. The ECO's new register is one of those spare
flops, so both revisions have the same chains. Each chain starts and ends
on a ``clk`` flop held within 6.1 um of its scan pin. Chain 0 runs from its
``clk`` head through the 283 ``map_clk`` flops and a DLLx1 lockup latch on
``map_clk`` to ``clk`` flops. In shift ``map_clk`` reaches its flops about
180 ps before ``clk`` reaches its own at SS, so the step from the head into the
map segment needs no latch, and the sign-off's shift-mode hold check times
it (+150.9 ps of hold at FF, run 106). The order within each chain is
set after the clock tree, by clock leaf, so test patterns must be generated
from the routed netlist (``aaf.v`` of the views). In shift mode the tester drives
``clk`` and ``map_clk`` with one 10 ns waveform and holds ``scan_en`` at 1.
``scan_en`` is also the test enable of every integrated clock gate, so with
it high every gated register is clocked and shifts. The block's shift
constraints (``sdc/aaf_shift.sdc`` of the views) hold the scan flops' SE
pins at 1 and time ``scan_en`` as an input, because a case analysis on the
port would hold every gate's test enable constant and the timer would then
pass no clock through the gates. A top that times the block in shift must
do the same, or the 8,709 gated flops and the memory inputs go untimed. In
functional mode the top must hold ``scan_en`` at 0, and its paths are not
timed.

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
the 10 ns period. The budgets count at the pin. Since release 3.1 every data
input is driven by a BUFx4_ASAP7_75t_L, every data pin is loaded with the
18.9 fF of 100 um of M4 and every output with 0.6 fF more for the
neighbour's BUFx4, in both modes, which section 14.1 sets as the top's
rule. The clock pins keep 5 fF.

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

==========================================  ==============================  =========================  ==================
Revision                                    Built by                        Views                      Committed
==========================================  ==============================  =========================  ==================
3.2 notched block                           ``make final``                  ``build/views``            ``views/``
3.2 notched block with the legal-range ECO  ``make eco-layout``             ``build/eco/views``        ``views/eco/``
3.2 compact derivative                      ``make OUTLINE=compact final``  ``build/compact/views``    ``views/compact/``
==========================================  ==============================  =========================  ==================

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
RC rules and via resistances, as the sign-off extracts the final layout. On
the notched layout of run 108 the SPEF equals the sign-off's line for line,
apart from the date in its header. The views are built from the routed
layout alone, so a clean checkout rebuilds the ones built in a work tree
that holds sign-off runs. As in the sign-off, which has a single RC corner,
one SPEF serves SS, TT and FF.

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
also timed in OpenROAD, as the sign-off times it, on the routed DEF with the
sign-off driver on the data ports, the environment's loads and the clock
ports undriven (``flow/views_ports.tcl``). Each setup, hold and
clock-to-output table is then moved by the difference between that figure
and its own value at the port's point, the driver's slew or 19.5 fF at zero
clock slew, and keeps the router's shape around it. On the layouts of runs
107 and 108 setup and hold moved by -14.09 to +0.14 ps at SS, and
clock-to-output by -0.06 to +0.09 ps, over the three builds. Values are
written to 0.01 ps, rounded away from the optimistic side after a move of
0.001 ps, the port figures' own resolution.

``make check-views`` compares the views with the layout. ``lef_check``
compares pins (name, layer, position, edge) and the outline with the DEF.
``liberty_check`` times every port of the routed DEF in OpenROAD at each
corner, with the port environment of ``constraints/aaf_ports.tcl`` on the
same SPEF as the model, and compares every setup, hold and clock-to-output
figure with the model, within 1 ps. It also holds the model's area to the
area of the DEF's outline, within 0.001 um2, and each data input's
capacitance to the pin limit of 1.5 fF. The resets are bounded by path
delays alone, which a model cannot hold, so they are listed and not
compared. The model gives them setup arcs against the clock pin. The results
on the layouts of run 108 (notched block and ECO) and run 107 (compact
derivative) are given in the following table.

=======  ======  =======  ===========  ===================================  =============
Build    Corner  Figures  Largest gap  Where                                Largest input
=======  ======  =======  ===========  ===================================  =============
Notched  SS      396      +0.01 ps     hold, ``map_tdata[18]`` rising       0.66 fF
Notched  TT      396      +0.01 ps     hold, ``map_tdata[10]`` falling      0.69 fF
Notched  FF      396      +0.01 ps     setup, ``map_tdata[20]`` falling     0.73 fF
ECO      SS      396      +0.01 ps     hold, ``map_tdata[18]`` rising       0.66 fF
ECO      TT      396      +0.01 ps     hold, ``map_tdata[10]`` falling      0.69 fF
ECO      FF      396      +0.01 ps     setup, ``map_tdata[20]`` falling     0.73 fF
Compact  SS      396      +0.01 ps     setup, ``map_tdata[9]`` falling      0.65 fF
Compact  TT      396      +0.01 ps     hold, ``map_tdata[22]`` rising       0.68 fF
Compact  FF      396      +0.01 ps     hold, ``map_tlast`` falling          0.73 fF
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
smaller. The pessimism of the release 3.2 models against the sign-off's
timing in the release run (run 108) is given in the following table, in ps,
over every figure of a corner: 132 setup and 132 hold figures and 66 of each
clock-to-output kind. Each kind on its own lies within 0.00 to 0.01 ps as
the check rounds it.

=======  ==============  ==============  ==============
Build    SS              TT              FF
=======  ==============  ==============  ==============
Notched  0.000 to 0.011  0.001 to 0.011  0.001 to 0.011
ECO      0.001 to 0.011  0.001 to 0.011  0.001 to 0.011
Compact  0.001 to 0.011  0.000 to 0.011  0.001 to 0.011
=======  ==============  ==============  ==============

No figure is optimistic. The largest pessimism, 0.011 ps, is the rounding of
the model's values to 0.01 ps away from the optimistic side. The ECO's and
the derivative's models were measured against their own sign-off runs of
run 108 (``make eco-liberty-gap``, ``make OUTLINE=compact liberty-gap``).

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

The block carries 180 clusters of spare cells in its base layers, so that a
functional change after tape-out can be made in the metal layers alone. The
164 standard clusters each hold an INVx3, a BUFx12f, a BUFx4, two NAND2x2,
two NOR2x2, an AOI21x1, an OAI21x1, an XOR2x2 and an SDFHx1 on one tie cell.
The 16 dense clusters beside the output code registers, the output FIFO and
the configuration bank hold two INVx3, a BUFx12f, two BUFx4, two NAND2x2,
two NOR2x2, an AOI21x1, an OAI21x1 and an XOR2x2. The clusters are placed by
the rules of release 2.1 and follow the placement, so each layout has its
own count and places. Every placed cell lies within 19.0 um of a cluster,
within the 20 um rule (run 108). The spare flops are clock sinks of the
block's own tree and sit in the scan chains, so a change that uses them
moves no clock and no chain. The spare map among the views
(``aaf_spares.txt``) lists every spare with its function, place and clock.
The 2,176 spares take 2.8% of the cells and 0.25 mW of the power, the spare
flops' clock pins included (run 108).

A metal-only change leaves the block's outline, pins, LEF and supply as they
are, and changes its timing only on the paths it touches. The ECO guide
gives the spares by region, the steps from an RTL change to a signed-off
layout and the limits of such a change. The first such change, the legal
output range of ``KERNEL_CONTROL`` bit 1, is built again on the 3.2 notched
block from the patches in ``eco/`` (run 108). It uses 92 spares of 33
clusters (6 of them dense), the new register on ``spare_109_flop_0``, and
reroutes 149 nets. A part built from an earlier base takes that release's
ECO and views from its commit (b425b17 for release 3.1, d21d346 for release
3.0). On the base of release 1.2, which had no dense clusters, the same
change stays open with 67 pins over the data transition limit at SS (run
51).

The ECO's models differ from the base's in port timing as the following
table gives, by kind of arc, from ``make eco-port-moves`` on the layouts of
run 108. Each of the 209 arcs of a model is counted once, and a positive
change is later or larger in the ECO. The largest move is 0.76 ps, on the
setup of ``s_axis_tdata[1]`` at SS, and the top needs no new margin for it.
The LEF does not move, and of the 465 pin values four move, all on ``clk``,
by at most 0.002 fF and 0.001 ps.

===================  ====  ================  ================  ================
Kind                 Arcs  SS (ps)           TT (ps)           FF (ps)
===================  ====  ================  ================  ================
Setup                38    -0.1 to +0.8      -0.1 to +0.5      -0.1 to +0.3
Hold                 36    -0.5 to 0         -0.3 to 0         -0.2 to +0.1
Clock-to-output      64    0 to +0.3         0 to +0.2         0 to +0.1
Clock tree           2     0 to 0            0 to 0            0 to 0
Minimum period       1     0 to 0            0 to 0            0 to +0.1
Minimum pulse width  1     0 to 0            0 to +0.3         0 to +0.4
===================  ====  ================  ================  ================

The arcs column counts those that moved at some corner.

12  Port timing against earlier releases
========================================

Release 3.2 lays every revision out again from its new netlist, so every
port arc of its models differs from release 3.1's, and a top that takes
release 3.2 must be timed again on its views. ``make release-port-moves``
compares the committed models with those of the release that
``PREVIOUS_RELEASE`` names, read from its commit (b425b17 for release 3.1,
and by default d21d346 for release 3.0), each revision against its own
folder (``make eco-release-port-moves`` for the ECO, ``OUTLINE=compact`` for
the derivative). The largest moves against release 3.1 over every point of
each table, from the committed views of the layouts of runs 107 and 108, are
given in the following table, by kind of arc, with a positive change later
or larger in 3.2.

===================  ====  ========  ================  ================  ================
Kind                 Arcs  Build     SS (ps)           TT (ps)           FF (ps)
===================  ====  ========  ================  ================  ================
Setup                69    notched   -35.3 to +51.1    -28.0 to +32.0    -25.4 to +21.4
Hold                 66    notched   -42.0 to +22.0    -26.8 to +6.3     -18.9 to +2.0
Clock-to-output      66    notched   -58.6 to +40.3    -39.1 to +22.3    -29.1 to +14.5
Clock tree           4     notched   -25.4 to +2.4     -13.4 to +1.5     -9.9 to +1.1
Minimum period       2     notched   -87.1 to 0        -50.5 to 0        -36.7 to +25.6
Minimum pulse width  2     notched   -5.1 to +2.8      -3.9 to 0         -2.1 to +0.7
Setup                69    compact   -73.4 to +40.4    -45.1 to +25.3    -28.7 to +17.7
Hold                 66    compact   -38.1 to +64.3    -25.1 to +38.5    -17.7 to +25.7
Clock-to-output      66    compact   -12.2 to +71.2    -9.4 to +43.2     -7.4 to +29.4
Clock tree           4     compact   -2.7 to +21.2     -1.0 to +15.7     -0.5 to +15.1
Minimum period       2     compact   -77.7 to +4.7     -47.3 to +9.9     -33.6 to 0
Minimum pulse width  2     compact   0 to +3.2         0 to +1.3         0 to +2.6
===================  ====  ========  ================  ================  ================

The ECO's moves equal the notched block's within the ECO's own moves of
section 11. The largest move of each build is that of the minimum period of
``map_clk`` at SS, from 744.0 to 656.9 ps in the notched block. The data
pins' capacitance moves by less than 0.02 fF. ``clk`` presents 0.4 fF more
at SS in the notched block and 0.6 fF more in the derivative, and the
notched block's ``map_clk`` 1.1 fF more (section 14.2).

A top that was timed on release 3.0 sees the moves of the following table,
against the views of d21d346, with the arcs that both releases have.

===================  ====  ========  ================  ================  ================
Kind                 Arcs  Build     SS (ps)           TT (ps)           FF (ps)
===================  ====  ========  ================  ================  ================
Setup                68    notched   -79.8 to +60.5    -47.8 to +33.3    -38.6 to +20.6
Hold                 65    notched   -39.6 to +41.1    -30.3 to +27.4    -24.1 to +21.2
Clock-to-output      66    notched   -632.4 to 0       -442.9 to 0       -343.0 to 0
Clock tree           4     notched   -17.5 to 0        -12.8 to 0        -10.1 to 0
Setup                68    compact   -160.8 to +74.0   -110.4 to +36.5   -82.1 to +26.6
Hold                 65    compact   -51.6 to +90.9    -30.6 to +59.5    -24.6 to +41.7
Clock-to-output      66    compact   -814.7 to 0       -484.3 to 0       -313.7 to 0
Clock tree           4     compact   -34.2 to +14.8    -25.0 to +5.1     -21.3 to +4.2
===================  ====  ========  ================  ================  ================

The largest of these moves lie at the tables' far corners (100 ps of data
slew, or 184 fF on an output). Every output has a BUFx4 at its pin since
release 3.1, so the clock-to-output arcs only fall. The rising transition of
``scan_out[0]`` into 184 fF was 1,218 ps in release 3.0 and is 585 ps. The
data inputs' capacitance is up to 6.4 fF lower, at 0.62 to 0.73 fF (section
14.2), and that of ``clk`` rose from 2.6 to 6.6 fF with the root buffer 40
um up its wire (section 4). ``scan_in[0]`` has its setup and hold arcs
against ``clk`` in place of ``map_clk``, since chain 0 starts on a ``clk``
flop, and the constant outputs ``m_axis_tdata[23:20]`` have no
``max_capacitance``.

13  Compact derivative
======================

Release 3.0 added ``aaf_compact``, the same netlist in a plain rectangle,
for a channel floorplan that sets the warp address engine beside the block
rather than in its corner. Function, ports, clocks, modes, resets, scan,
port budgets and latency are those of the notched block, and so are the
rules of sections 4 to 8 and of the port boundary of section 14. The figures
of this section come from the derivative's layout of run 107 and from its
views in ``views/compact/``. The two builds serve the processor as the
following table gives.

==================  ==========================================  =====================
Build               Channel floorplan                           Views
==================  ==========================================  =====================
``aaf``             warp address engine in the block's notch    ``views/``
``aaf`` with ECO    the same, with the legal-range change       ``views/eco/``
``aaf_compact``     warp address engine beside the block        ``views/compact/``
==================  ==========================================  =====================

The metal-only ECO of section 11 is built on the notched block only. The
derivative's own placement carries 193 clusters of spare cells, 16 of them
dense, with 2,332 spares and every cell within 13.1 um of a cluster. Its
eight scan chains therefore hold 1,649 or 1,650 flops, and each starts and
ends within 6.2 um of its scan pin (run 107).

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
``clk``, ``rst_n``, ``scan_en``, ``scan_*``    19      south, y = 0, x 237.6 to 271.6             M5
``VDD``, ``VSS``                               26      over the core                              M9
=============================================  ======  =========================================  =====

The map pins reach the top edge itself, since the rectangle has no notch to
keep clear of. Since release 3.1 the south pins stand east of the east
channel's placement blockage, from x = 237.6 um, with ``clk`` at 254.6 um.
M1 to M8 are obstructed over the whole die, less a spacing
and a lane to the edge around each signal pin, as in section 8.

13.2  Supply
------------

``VDD`` and ``VSS`` are 13 straps each on M9, 1.6 um wide at a 21.6 um
pitch, running the full height of the core. The mesh starts 10.8 um from the
core's west edge, 8.8 um further east than the notched block's, so that a
pair crosses the kernel column at the east edge. The figures on the workload
at TT with ``clk`` at 833 ps are given in the following table, from the
sign-off of the release 3.2 layout (run 108).

=======================================  ======================================
Item                                     Value
=======================================  ======================================
Power on the workload                    160.3 mW, of which 123.2 mW memories
                                         and 0.27 mW spare cells
Current per rail                         about 229 mA at 0.70 V
Static drop inside the block, VDD        2.03% (14.2 mV), at a clock leaf
                                         buffer under the top edge,
                                         (241.4, 222.8) um
Static drop inside the block, VSS        2.52% (17.6 mV), at the same place
Drop limit of the whole chip             3%
=======================================  ======================================

The block's drop leaves the top 0.97% (6.8 mV) on VDD and 0.48% (3.4 mV)
on VSS for its own grid and bumps. The VSS share is smaller than the
notched block's, so a top that takes the derivative needs its VSS bumps
closer to the block's north-east corner. The power and drop rest on the
memories' typical-only views and are estimates.

13.3  Clocks
------------

The derivative's clock skew at SS is 54.1 ps with the memory clock pins
included, its latest clock pin is reached 346.8 ps after the clock port, and
its worst clock slew is 55.7 ps (the project's clock tree check, run 107).
Every one of its 211 clock nets above the leaves runs at least 90% on M6-M7.
Its root buffer stands 60 um above the ``clk`` pin, and each memory gate
hangs on a leaf net of its own. Its models carry the clock tree paths of the
following table, at the smallest clock slew of their tables.

===========  ======  =================  =================
Clock        Corner  Notched, min-max   Compact, min-max
===========  ======  =================  =================
``clk``      SS      218.8-269.4 ps     231.1-291.0 ps
``clk``      TT      164.6-205.9 ps     176.5-221.0 ps
``clk``      FF      133.9-170.5 ps     145.5-184.9 ps
``map_clk``  SS      59.0-67.2 ps       54.8-62.3 ps
``map_clk``  TT      45.0-51.7 ps       41.8-47.6 ps
``map_clk``  FF      37.4-43.3 ps       34.5-39.7 ps
===========  ======  =================  =================

13.4  Port timing against the notched block
-------------------------------------------

The derivative is laid out anew, so every port arc of its models differs
from the notched block's, and a top that takes it must be timed on its own
views. ``make compact-port-moves`` compares the committed models of the two
port by port, those of the layouts of runs 107 and 108. The largest moves
over every point of each table are given in the following table, by kind of
arc, with a positive change later or larger in the derivative.

===================  ====  ================  ================  ================
Kind                 Arcs  SS (ps)           TT (ps)           FF (ps)
===================  ====  ================  ================  ================
Setup                69    -55.8 to +42.6    -39.8 to +26.3    -29.5 to +17.4
Hold                 66    -48.9 to +40.9    -34.5 to +30.2    -25.2 to +25.2
Clock-to-output      66    -19.7 to +89.1    -5.9 to +59.8     -1.5 to +46.2
Clock tree           4     -5.4 to +24.8     -4.4 to +15.2     -4.0 to +15.3
Minimum period       2     -40.5 to +8.6     -26.9 to +7.8     -17.5 to +0.8
Minimum pulse width  2     -0.7 to +4.6      -0.9 to +3.8      -1.1 to +2.6
===================  ====  ================  ================  ================

The largest move, +89.1 ps, is on the latest clock-to-output of
``m_axis_tdata[18]`` at SS. It holds at the environment's 19.5 fF as well
(+89.0 ps), so the derivative's video outputs leave up to 89 ps later than
the notched block's. Every output is driven by a BUFx4 at its pin in both
builds, and the data pins' capacitance is the same in both within 0.015 fF.
``clk`` presents 9.3 fF at SS in the derivative, 2.7 fF more than in the
notched block, for its root buffer 60 um up the wire, and ``map_clk`` 5.1
fF, 1.2 fF less.

13.5  Model error against the sign-off
--------------------------------------

``make OUTLINE=compact liberty-gap`` measures the derivative's models
against its own sign-off run as section 10 describes, and section 10 gives
its figures with those of the notched block and the ECO.

14  Port boundary
=================

Every port of both builds and of the ECO has one fixed boundary, that of
release 3.1 (the specification, section 14). Each port but ``clk`` and
``map_clk`` drives, or is driven by, one BUFx4_ASAP7_75t_L placed within 1.5
um of its pin and fixed, ``m_axis_tdata[23:20]`` hang on tie cells, the
registers behind the ports stand within 12 um of their pins, and every scan
chain starts and ends by its scan pins. The same pin therefore presents the
same capacitance and drive in every build, and port timing moves between the
builds by the wire from the pin to the registers alone.

14.1  Environment that the top must keep
----------------------------------------

The views were timed against the environment of the following table, in
both modes. The top must keep its port cell at each data pin within this
reach, since a longer wire or a weaker cell is outside what the views
hold. The wire is 100 um of M4 at 0.189 fF and 20.3 ohm an um by the
platform's layer RC, which is 18.9 fF and 2.03 kOhm.

==================================  ===========================================
Item                                Rule for the top
==================================  ===========================================
Input ports                         driven by a BUFx4_ASAP7_75t_L or stronger
                                    across at most 100 um of M4 or its RC
Output ports                        at most 100 um of M4 to one BUFx4 input,
                                    19.5 fF in all
``clk``, ``map_clk``                from the top's tree, 5 fF at the pin
Port budgets                        counted at the pin (section 7)
==================================  ===========================================

The budgets count at the pin, so the wire's own delay lies in the top's
share of each budget, as does the delay of the driving cell that the views'
constraints put ahead of each input. With the data at the pin at its
budget, every data input of each revision meets setup and hold with the
wire's slower edge and with a 100 ps edge, as the specification's section
14.1 derives. The real wire reaches 95 ps at an input pin and 99 ps at the
far end of an output at SS, so 100 um is the longest wire that the top may
leave at a port.

14.2  Pin capacitance and output drive
--------------------------------------

Each data input presents its port buffer's input and a stub of at most 1.5
um, and each output is driven by a BUFx4 within 1.5 um of the pin, so the
figures of the following table hold for every revision within 0.015 fF and
0.4 ps. The capacitance is the models' pin capacitance, and the transition
is the largest of the models' output tables into the environment's 19.5 fF,
interpolated between their load points, over both edges. Each figure spans
the three revisions' committed views, those of the layouts of runs 107 and
108.

=====================================  =====  ================  =================  ======================
Port group                             Pins   Capacitance, SS   Capacitance, FF    Transition into
                                                                                   19.5 fF, SS/TT/FF
=====================================  =====  ================  =================  ======================
``s_axis_tdata``, ``tvalid``,          27     0.62 fF           0.69-0.70 fF       n/a
``tlast``, ``tuser`` in
``m_axis_tready`` in                   1      0.65-0.66 fF      0.73 fF            n/a
``map_t*`` in                          30     0.62-0.64 fF      0.70-0.71 fF       n/a
``rst_n``, ``map_rst_n``               2      0.63 fF           0.70-0.71 fF       n/a
``scan_in``, ``scan_en``               9      0.62-0.63 fF      0.70-0.71 fF       n/a
``m_axis_t*`` out (not tdata[23:20])   23     0.09-0.10 fF      0.09-0.10 fF       67.0 / 44.5 / 32.6 ps
``s_axis_tready``, ``map_tready`` out  2      0.10-0.14 fF      0.10-0.14 fF       67.4 / 44.9 / 33.0 ps
``scan_out``                           8      0.11 fF           0.11 fF            67.5 / 44.9 / 33.1 ps
``clk``                                1      6.6 / 9.3 fF      7.0 / 9.7 fF       n/a
``map_clk``                            1      6.2 / 5.1 fF      6.7 / 5.5 fF       n/a
=====================================  =====  ================  =================  ======================

Where two figures stand for a clock pin, the first is the notched block's
and the second the compact block's, whose root buffer stands 60 um up its
wire. ``m_axis_tdata[23:20]`` are driven by tie cells and have no arcs.
Every output stays well within the grade's 100 ps into 19.5 fF, and every
data input within the limit of 1.5 fF. The largest data input is 0.6556 fF
at SS and 0.7330 fF at FF in the notched block and the ECO, and 0.6490 and
0.7264 fF in the derivative (``liberty_check``, runs 108 and 107).

14.3  Power at 1.1 GHz
----------------------

The mission runs ``clk`` at 1.1 GHz (909 ps). Each revision's workload
power at 909 ps was measured on its release 3.2 layout (that of run 108) by
the sign-off's power check alone, with copies of the design file and the
constraints that set ``clk`` to 909 ps (``make power-1100``, ``make
eco-power-1100``, ``make OUTLINE=compact power-1100``), and is given in the
following table beside the power of run 108 at 833 ps.

========  =================  =================  ==========
Revision  833 ps (run 108)   909 ps             Change
========  =================  =================  ==========
Notched   160.4 mW           155.2 mW           -3.2%
ECO       160.5 mW           155.3 mW           -3.2%
Compact   160.3 mW           155.1 mW           -3.2%
========  =================  =================  ==========

The memories' fixed figures of the specification make up most of the
power, so it falls by about 3% where the clock falls by 8.4%. Like every
power figure here it rests on the memories' typical-only views and is an
estimate.

15  Open items
==============

The notched block, its ECO and the compact derivative pass the sign-off
under the release bars (run 110, on the layouts of run 108), with every
project check and view check passing. The points that the top
should know are these. The memories' timing and power views are typical
only, so paths through them, the memories' power saving and the drop are
estimates. The views' Liberty models meet the port timing of each layout in
the sign-off's timer at the port environment of section 14.1 within 0.01 ps
(section 9). Away from that point their tables keep the router's slopes, and
their pin capacitances and output transitions are the router's. The notched
block's skew of 38.9 ps leaves 41.1 ps of the 80 ps budget, and its
insertion of 320.5 ps at SS leaves 29.5 ps of the 350 ps limit (run 108).
The compact block's skew of 54.1 ps leaves 25.9 ps, and its insertion of
346.8 ps leaves 3.2 ps (run 107). Setup leaves 19.1 ps and hold 3.8 ps at
833 ps (run 108), and in the compact block 1.2 and 7.8 ps (run 108). The
power of 160.4 mW leaves 9.6 mW under the 170 mW goal of release 2.1 (run
108). The sign-off's input figures include the driving cell's delay after
the budget, so at the pin every input keeps more setup at SS and less hold
than the sign-off gives, but still at least 14.2 ps of setup at SS and
16.3 ps of hold at FF (run 111). The top must keep its port cells within the environment of
section 14.1.
