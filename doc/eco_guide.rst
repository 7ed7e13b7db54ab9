.. ----------------------------------------------------------------------------
.. eco_guide.rst  Metal-only changes on the spare cells
.. ----------------------------------------------------------------------------

###############################################################################
aaf: ECO guide
###############################################################################

The routed ``aaf`` block of release 2.1 carries 181 clusters of spare cells
in its base layers, 163 standard clusters and 18 dense ones (specification,
section 7.8). A functional change after tape-out is
made by wiring some of them into the design in the metal layers alone, with
no cell added, removed, moved or resized. This guide gives what the spares
can build, the steps from an RTL change to a signed-off layout, what such a
change cannot do and the views of the changed layout. The first change made
this way, the legal output range of ``KERNEL_CONTROL`` bit 1, serves as the
example.

The metal-only ECO is built on the notched block only. The compact
derivative of release 3.0 (``aaf_compact``, specification section 13)
carries spare clusters by the same rules, listed in
``views/compact/aaf_spares.txt``, but no ECO script, patch or sign-off
configuration serves it, and a change on it would need its own.

==============================================================================
1  Spares by region
==============================================================================

A standard cluster holds one INVx3, one BUFx12f, one BUFx4, two NAND2x2,
two NOR2x2, one AOI21x1, one OAI21x1, one XOR2x2 and one SDFHx1 on its own
tie cell. A dense cluster holds two INVx3, one BUFx12f, two BUFx4, two
NAND2x2, two NOR2x2, one AOI21x1, one OAI21x1 and one XOR2x2, and no flop.
The clusters of each region of the floorplan are counted in the following
table, from the spare map of release 2.1 (``views/aaf_spares.txt``). The
middle band lies west of x = 243.0 between y = 85.1 and 150.4, the east
region below the notch floor is that east of x = 243.0 from y = 93.5 up,
the low east region the rest east of x = 243.0, and the channels the rest.

=============================================================  ========  =====  =========================
Region                                                         Standard  Dense  Spare flops
=============================================================  ========  =====  =========================
Middle band (pixel input, line staging, vertical pass)         91        2      91 on clk
East, low (horizontal pass, normalization, output)             47        12     47 on clk
East, below the notch floor (map store, coefficients)          21        4      16 on clk, 5 on map_clk
Channels of the south memory row                               4         0      4 on clk
=============================================================  ========  =====  =========================

Standard clusters stand about 20 um apart, and no two cluster centres
closer than 5 um. The dense clusters stand around the output code
registers, the output FIFO and the configuration bank, 10 um apart. The
legal-range clip, 56 gates and one new register, took 98 spares of 29
clusters, 21 of them from 6 dense clusters, on the 2.1 base (run 75), 91
spares of 33 clusters on the 2.0 base (run 68) and 102 spares of 33
clusters on the 1.3 base (run 63). A patch elsewhere
spreads further, and its wires then need more repeaters.

==============================================================================
2  Steps
==============================================================================

The base's RTL and scripts stay as they are, so that make rebuilds the
base database unchanged. The change is written as patches in ``eco/`` and
built on a copy of the block under ``build/eco/``.

1. Write the change to the RTL, the reference model, the testbench and the
   documents in a copy of the tree, and save it as unified diffs in
   ``eco/`` (``diff -ruN``, paths ``a/`` and ``b/``), applied in name order.
   Put the new logic in a module of its own, whose inputs are signals that
   exist in the base (register outputs, ports, clock gate enables), and
   keep every register name. A new register may hold a combination of
   bits written together, which saves gates and wire behind it.
2. ``make eco-src`` builds the copy and applies the patches, and fails on
   any fuzz or reject. ``make eco-sim`` runs the copy's bench in the
   simulator, and ``make eco-bench`` the sign-off's design and bench checks
   on the copy (at most twelve runs and 40 s).
3. ``make eco-synth`` synthesizes the copy as the base is synthesized, with
   the change's module kept whole (``ECO_KEEP`` in ``eco/eco.mk``). Its
   netlist is the reference of the ECO's equivalence check.
4. ``make eco-patch`` derives the gate patch (section 3) and maps it onto
   the spare functions. ``build/eco/patch/ports.txt`` names the pins of the
   base that the patch reads and drives, and ``gates.txt`` its gates.
5. ``make eco-layout`` runs the ECO on the base's routed database
   (``flow/spare_eco.tcl`` and ``flow/eco_repair.tcl``, section 4), writes
   ``build/eco/pnr/final.def`` and its GDS, and times both modes.
   ``build/eco/pnr/reports/spares_used.txt`` lists the spares taken.
6. ``make eco-signoff`` builds and checks the changed layout's views, runs
   the project's checks on it, the spare check with the used spares named,
   and the sign-off with ``signoff/aaf_eco.toml``, whose ``[frozen]`` table
   holds the base layers, placement, ports, pins and outline against the
   base's DEF. ``make signoff`` runs it after the base's sign-off, with the
   same flags.
7. ``make eco-views`` builds the views of the changed layout into
   ``build/eco/views``, ``make eco-check-views`` checks them, and ``make
   eco-port-moves`` lists the port timing that the change moved (section
   6). ``make eco-views-update`` copies the LEF, Liberty and spare map into
   ``views/eco/`` for a commit.

==============================================================================
3  Gate patch
==============================================================================

No tool computes a functional patch here, so the patch is taken from the
copy's synthesis as follows (``scripts/eco_patch.py``).

* Registers are matched by name. A register of the copy that the base
  lacks is a new register, and takes a spare flop.
* Each kept module of the change is copied gate by gate. An output bit that
  only passes its input through is left out. Any other output takes the
  place of its input's register at every functional load of that register
  (``--after code=clipped``), with the register's polarity.
* A new register is loaded where its clock gate's enable is high and its
  next value differs from holding. Its fan-in is copied twice, with the
  register's own output fixed at 0 and at 1, which gives the load
  condition and the value. Only the multiplexer between the value and the
  register's output reads the register, so the load condition and the
  value can be built where their inputs lie and cross the die as two nets
  with the whole clock period.
* The result is written as plain logic and mapped by synthesis onto the
  spare functions alone, for delay under a virtual clock of 100 ps.

The patch reads what the base already computes (``--read-base``). Every
net of the copy's fan-in and of the kept module's inputs is given a
signature, its values under 4,096 random words on the registers, ports and
memory outputs, which both netlists share by name. A net whose signature,
or its complement, equals that of a gate output of the routed base is read
from that gate. The routed base's own netlist is written from its database
for this (``build/eco/patch/layout.v``), because repair can move an
inversion across a gate that keeps its synthesized name: read by the
synthesized netlist, the new register took a flop's inverted output for its
true value (run 62). A logic gate that carries the value or its complement
is read in preference to a buffer or inverter that carries the value,
because the layout can tap a gate's value anywhere along its repeater tree
but a repeater's value only where that repeater stands. On the 2.1 base the
configuration write decode was otherwise read from the one inverter at the
east end of its 300 ps repeater chain (run 72). The address decode
and the reset of the configuration write are found so, and the output
codes behind the base's inverters. A net of the base that depends on a
register whose loads the patch takes over carries the new value once the
patch is in, so such nets are left out of the match. A signature is a
strong hint, not a proof. The ECO's equivalence check proves the changed
layout equal to the copy's netlist, register by register, so a wrong match
fails there.

==============================================================================
4  Layout of the patch
==============================================================================

``flow/spare_eco.tcl`` places the patch on free spares and wires it, and
``flow/eco_repair.tcl`` then repairs its transitions on the routed layout.

* A value of the base is read from any net of its tree of buffers and
  inverters in the same polarity, counted from the tree's root, the output
  of the gate or register ahead of it. Each repeater between the root and
  a tap costs ``ECO_TAP_LEVEL`` (50 um), since it adds some 50 ps at SS.
  Read at the end of the base's repeaters, the decode of the configuration
  write arrived 380 ps late in a trial.
* Each gate and the new register are drawn to the weighted mean of what
  their signals join, and take the nearest free spare that fits, one at a
  time. An inverter may take a NAND2 or NOR2 with both inputs joined.
  Moves to other free spares within ``ECO_SEARCH`` then shorten the wires,
  and the longest path of the patch, from a tap through its gates to their
  loads or to the new register's input, is weighed with
  ``ECO_PATH_WEIGHT``. The new register's input counts like any other end,
  because a tap on its fan-in can arrive late in the base. Left out, as up
  to release 2.0, it let the patch on the 2.1 base wander 359 um from the
  east to the west and back (run 72).
* A value of the base that reaches its tap late leaves the patch less of
  the cycle. Each input of the patch therefore adds its lateness to the
  longest path, at ``ECO_TAP_ARRIVAL_WEIGHT`` (1 um a ps): the base's latest
  arrival at its tap nearest the root, on the placement's estimate, less
  the clock's arrival at the free spare flops. On the 3.1 base the
  configuration decode behind the held input registers reaches its tap
  423 ps after the clock. Without the lateness the new register stood
  230 um from that tap, at the far end of the path, and missed setup by
  5.7 ps in the sign-off (run 96).
* A signal whose loads lie further than its driver can carry is given a
  chain of spare buffers, one every ``ECO_REPEAT_SPAN``. The first, beside
  a flop or gate of drive 1, is a BUFx4, and the rest are BUFx12f.
* Where the patch takes over a register's loads, its scan input stays on
  the register. A repeater of the base that carries both functional loads
  and the next scan input (on the 2.0 base, a repair buffer and a hold cell
  behind ``norm_c[1]``) moves with its functional loads, and the part of its
  tree that leads to scan inputs alone goes back on the register's output.
  That keeps the value at the scan input where the way holds an even count
  of inverters, and an odd count stops the layout with an error.
* Only the nets whose pins changed lose their wires. They are routed again
  by an incremental global route and a detailed route on the signal layers
  M2 to M7, with the clock trunk nets held on M6 and M7. Power and fill are
  not touched.

The transition repair times the routed patch on extracted wires, with
setup at SS and hold at FF under the flow's constraints, which time the
functional and the shift paths together at the functional clock. Each net
with a pin over 100 ps at SS is split once a round. The loads of the patch
on it move to the nearest free repeater that fits. Beside a weak driver or
a driver of the base that is a BUFx4 beside the driver, and on a long wire
of a spare a BUFx12f half way to the loads. An inverter with a joined NAND2
or NOR2 serves where no buffer is free. The base's own loads and scan
inputs stay on their driver. The round is routed and timed, and a split is
kept only where its nets have fewer slow pins than before and setup and
hold through them stay at zero or above, or no worse where they were below.
The rest are undone and rerouted. Rounds go on while the count falls and
stop when no free repeater lies within ``ECO_REPAIR_REACH`` (40 um) of a
slow net's driver. What is left is written by cause to
``build/eco/pnr/reports/eco_repair_left.txt``, in the classes of
``flow/eco_classes.tcl``: a base driver that carries a new tap, a wire
between clusters, a segment of a repeater chain and the fan-out of one
spare. ``make eco-diagnose`` classes the slow pins of the ECO's sign-off
the same way, into ``build/eco/slow_pins.txt``.

==============================================================================
5  Limits
==============================================================================

A metal-only change here cannot do the following.

* Add, remove, move or resize a cell. A patch larger than the free spares
  of its region, or one that needs more of a function than the region
  offers, cannot be built there.
* Pad hold beyond the spares. Hold repair adds cells, so a path that misses
  hold can only take spare buffers or inverter pairs as delay.
* Change a clock or the power grid. Spare flops are already sinks on
  ungated leaves, and no clock gate, tree branch, strap or via of M8 and M9
  can be added. A new register behind a clock gate takes a hold multiplexer
  instead.
* Add or move a port or pin, or change the outline.
* Drive a long wire or a heavy load from one spare. Every spare has a
  fixed size, and the repeaters are two or three buffers per cluster.
* Buffer a register of drive 1 where no BUFx4 is free within some 10 um.
  Such a register reaches the slew limit with a new load 30 to 60 um away
  (run 59), so a change that reads many of them needs dense clusters
  beside them.
* Repair antennas with diodes. Only the router's layer changes are left.

==============================================================================
6  Views of the changed layout
==============================================================================

The changed layout gets the same views as the base (integration notes,
section 9), built by the rules of ``flow/views.mk`` from ``eco.odb``,
``final.def`` and ``aaf.gds`` of ``build/eco/pnr``. ``eco/eco_views.mk``
runs those rules with the variables in the following table set on the make
command line.

===================  ======================  ======================
Variable             Base                    ECO
===================  ======================  ======================
``VIEWS_RESULTS``    ``build/pnr``           ``build/eco/pnr``
``VIEWS_DB_NAME``    ``12_repair.odb``       ``eco.odb``
``VIEWS_DIR``        ``build/views``         ``build/eco/views``
``VIEWS_COMMITTED``  ``views``               ``views/eco``
``LIBERTY_GAP_RUN``  ``build/signoff/aaf``   ``build/eco/signoff``
===================  ======================  ======================

The patches leave ``constraints/`` alone, so both sets are timed under the
same SDC. ``make eco-check-views`` runs the LEF and Liberty checks of the
base's views on the ECO's, and ``make eco-liberty-gap`` measures the
models against the ECO's own sign-off run, which reads the base's DEF as
its frozen start as well and is therefore given the ECO's own DEF by name.
``make eco-signoff`` runs the views, their checks, the sign-off, the gap
and the port moves in that order.

A change in the metal layers leaves the LEF as it is, but its rerouted
nets move the port timing. ``scripts/liberty_compare.py`` compares the
base's models in ``views/`` with the ECO's in ``build/eco/views``, corner by
corner, and ``make eco-port-moves`` writes its report to
``build/eco/views/port_moves.txt``. Each timing arc is matched by pin,
related pin, timing type and, for clock-to-output, early or late. Each table
is evaluated at the union of both tables' index points, because the model
adds the sign-off driver's slew to every setup and hold table as a point
of its own. Every arc whose value moved is listed with its largest change,
the table and point of that change and the share of points that moved. The
pin capacitances and transition limits that moved follow, and one summary
line per corner ends the report. The script fails when a model is missing
or cannot be read, or when the two models differ in units or cell. The
moves of the legal-range ECO on the 2.1 base (run 75) are given in the
integration notes, section 11. The largest is 1.34 ps (0.65 ps on the 2.0
base, run 68, and 0.81 ps on the 1.3 base, run 63).
