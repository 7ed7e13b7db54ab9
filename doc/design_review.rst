.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their cover
.. ----------------------------------------------------------------------------

##############################################################################
AAF prefilter design review
##############################################################################

==============================================================================
1  Findings
==============================================================================

Before RTL work the plan was checked by working concrete cases through it,
and every fault that could be shown with a failing case was fixed in the
plan. Cases C1 to C3 were found later by a second reading of the plan, and
were handled the same way. The following table keeps each fault with its failing
case, its severity, the fix and the testbench run (``+test=NAME``) or flow
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 3840 with 80 idle clocks after every line. Outputs (3835 to
       3839, y) waited for beats (0 to 4, y+5), a latency of 4 lines + 102
       clocks. A full-rate bench cannot see it.
     - high
     - On idle clocks after a line's last beat the horizontal pass shifts
       the clamped edge column in by itself, up to NH times. Horizontal
       coefficient sets have their own FIFO.
     - workload (second frame with line blanking and gaps, latency over
       both frames), gaps
   * - R2
     - Core reset in vertical blanking after a 1920 by 1080 frame's
       configuration packet. Geometry returned to 3840 by 2160, the packet
       became pixels, and the block made up 1,080 lines with ready low in
       every later frame.
     - high
     - Bit 23 marks configuration in any state, held until the pipeline is
       empty. An early start of frame or a configuration beat ends the
       frame with the lines received, and no lines are made up.
     - core_reset (reset between a packet and its frame, which runs at the
       reset geometry until the next packet ends it), lines
   * - R3
     - Core reset after row 0 of map N+1 had loaded. Flushing the map store
       threw map N+1 away, so every later frame N+k used map N+k+1.
     - high
     - The map path is reset by ``map_rst_n`` alone. A core reset releases
       the dropped frame's rows and drops the rest of its map only.
     - core_reset (reset in the last grid row with the next map begun, the
       next two frames checked)
   * - R4
     - A map one row short at H = 2160. Map N+1's first point loaded as row
       135 and every later frame's factors sat 16 lines high, or refusing
       it stalled the input for good.
     - high
     - Every ``map_tuser`` starts a map and every row ends at ``map_tlast``.
       Short rows repeat their last point, excess points and rows are
       dropped, and an early ``map_tuser`` leaves the frame on its last row.
     - maps (short and long map, short and long row, each followed by a
       clean frame)
   * - R5
     - ``rst_n`` falls just after an edge with valid and ready high. At the
       next edge the source retires its beat, possibly a start of frame,
       into logic that is in reset.
     - high
     - Staged reset in each domain. Ready and valid clear on the first edge,
       the logic one edge later, and a beat completing on the first edge is
       discarded as the specification states.
     - core_reset, map_reset (reset with a transfer in flight, and a
       transfer in the first clock after release)
   * - R6
     - The generator filled its FIFO with positions of frame N+1 using the
       old kernel and width before the new configuration arrived, and with
       pass-through sets at power-up.
     - high
     - A frame's positions start only after its start of frame is accepted
       and every configuration write is complete. Generator latency plus
       FIFO depth stays under four lines of the smallest frame.
     - geometry (kernel and width change between frames, a 16 by 16 frame
       right after a kernel load)
   * - R7
     - A gap at a word boundary issued the reads of word 0 long before the
       first beat, and the data was taken from a memory output assumed to
       hold. The kit's models drive X there.
     - medium
     - Read data is captured only in the clock after the read. Each wrapper
       has the project's own macro model, with X on the read data after a
       clock without a read.
     - gaps (gaps at word boundaries and long idle periods), on the RTL
       and at gate level with these models
   * - R8
     - Clamping factors at the full-width coverage left vertical tap 4 and
       the outermost horizontal tap at K(2.0) or beyond for every factor, so
       two kernel memories and three multipliers had no function.
     - medium
     - Factors below the coverage are not clamped. The kernel is cut at the
       outermost tap and still normalized, and factors above 1.0 are taken
       as 1.0.
     - factors (constant factors from 1:1 to 32:1 and above 1.0, random
       fields under five kernels, outermost taps checked)
   * - R9
     - A 20 um channel gave 971 vertical tracks for 1,044 pins of a facing
       pair before straps. The fifth memory of a row had a channel too
       narrow for taps, and the north row's clock pins lay 84 um from the
       logic.
     - high
     - Rows of two facing pairs and one memory facing an east channel,
       23 um channels without rows or straps, shared write-data nets, escape
       on M6 and M7, north row flipped.
     - global route congestion map (no overflow in the line-store
       channels)
   * - R10
     - A flat 5% on all cells gave the memories 0.95 and 1.05, where
       typical-only views need 10% each way and 1.155 late with aging.
     - medium
     - The grade file derates the memories 0.90 early, 1.10 late and 1.155
       late at the slow corner.
     - early sign-off sdc check (both modes, every corner)
   * - R11
     - About 55 ps of memory hold against 36 ps of flop clock-to-output
       needs about two buffers per memory input, 5,900 to 11,700 cells
       missing from the estimate.
     - medium
     - Shared write-data nets, memory clocks up to about 30 ps early within
       the skew limit, and 2,500 cells added to the estimate.
     - hold-repair cell count (against the 2,500 cells estimated). Run 16
       added 7,311, 6,108 of them on scan links between clock leaves. With
       the chains regrouped by leaf after the tree, the release run 27
       added 1,266 (runs/r08_grid_and_tree.rst).
   * - C1
     - A single reset on one side drops a frame or a map. With pairing by
       order alone, every later frame then uses the wrong map.
     - high
     - Frame numbers in bits 22:20 of the start-of-frame beat and
       ``map_tid`` on the map. Frames and maps pair by number, stale maps
       are discarded and early ones kept.
     - maps (stale map discarded, map ahead kept), core_reset, map_reset
   * - C2
     - Pixels could reach the filters before their coefficients existed,
       for example with a late map or a slow first set.
     - high
     - A column enters the vertical pass only when its vertical coefficient
       set is available, and the input stalls otherwise.
     - maps (late map), geometry (one line then an early start of frame,
       16 by 16 frame after a kernel load)
   * - C3
     - The map FIFO's read side could leave reset before the write pointer
       had cleared, and pop a stale entry after a short map reset.
     - high
     - The clk-side map reset is released only after the map domain's
       release has been seen through three flops.
     - map_reset (reset about one ``map_clk`` period long while the map
       FIFO is backed up)

==============================================================================
2  Review of release 1.2
==============================================================================

The plan of release 1.2, spare cells in the base layers and a first
metal-only ECO on them, was checked the same way before it was issued. The
following table keeps its five cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spare flops with the clock pin on a tie cell are about 115 unclocked
       registers, whose D, SI and SE are unconstrained ends. Hanging one on
       a leaf later moves a tree with 8.6 ps of insertion and 2.9 ps of
       clock slew in hand, and no cell may be resized then.
     - high
     - Spare flops are sinks of the tree in the base, on ungated leaves
       (``map_clk`` beside the map logic), with D on the tie net, SE on
       ``scan_en`` and SI and QN in the chains.
     - runs 54 and 57, base sign-off (constrained and clocks checks); the
       clock tree check counts 12,913 clk sinks with the 143 spare flops
       on clk
   * - E2
     - A change behind a define in the base's RTL, model and bench edits
       signed-off and locked files, and never tests the path that a change
       after tape-out takes.
     - high
     - The base's RTL and scripts stay as they are. The RTL, model, bench
       and specification changes are patches in ``eco/`` that make applies
       to a copy, which is synthesized for the gate patch and for the
       ECO's equivalence.
     - run 57, ``make signoff`` from a clean checkout, which builds the
       copy and signs off the ECO against it (equivalence passed)
   * - E3
     - ``make signoff`` builds the ECO too and runs under the release bars,
       so an ECO miss in pending fails the release run that the plan
       accepted beside a signed-off base.
     - medium
     - The ECO's pass is part of done. A miss after three well-founded
       attempts stays in pending with its best figure, and the README says
       the ECO is not signed off.
     - run 57, verdicts of both configurations
       (``runs/r12_spares_eco.rst``)
   * - E4
     - The bench has 11 runs, and the sign-off allows twelve and 40 s
       together, so several new runs would fail the design check.
     - medium
     - One added run in the patched bench copy hits both clip bounds of
       each component, the reset value of the new bit and pass-through
       with the bit set.
     - runs 56 and 57, the ECO's design and bench checks: twelve runs,
       9.3 s in the sign-off's bench
   * - E5
     - Leaving the new flop out of the chains gives up full scan while the
       chain check still passes.
     - medium
     - The new register is a spare flop that is already in a chain, so
       the chains keep their lengths.
     - runs 56 and 57, scan shift check on the ECO layout (eight chains of
       1,646 flops)

==============================================================================
3  Review of release 1.3
==============================================================================

The plan of release 1.3, which closes the metal-only ECO, was read against
the requirements, the record of release 1.2 (runs 47 to 57) and the ECO's
scripts. Four faults were shown with a failing case and fixed in the plan
before the work began. The following table keeps them with the run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A transition repair that keeps each spare split while the count of
       slow pins falls can take the patch's worst path (``norm_y[4]`` to
       ``m_axis_tdata[2]``, +10.4 ps at SS in run 51) below zero, since a
       spare 10 to 20 um off the wire adds a cell and a detour of some 20
       to 40 ps (run 53 lost 115 ps so). A split that puts base loads
       behind a spare also slows base paths.
     - high
     - A split is kept only if its nets get fewer slow pins and setup at
       SS and hold at FF through them stay at zero or above, or no worse
       where they were below, in the flow's constraints, which time the
       functional and the shift paths together. It is undone otherwise.
       The base's own loads stay on their driver.
     - ``flow/eco_repair.tcl``, runs 58, 59, 61 and 63 (splits and their
       slacks in the repair log), with setup and hold of both modes in the
       ECO's sign-off
   * - F2
     - With the new register in the configuration bank, its output
       crosses 150 to 300 um to the clip on spare buffer chains, from the
       drive-1 output of a spare flop that also drives the next scan
       input, and must arrive in the cycle that the clip's code inputs (at
       0.42 ns) share.
     - medium
     - The new register's input is split into a load condition and a
       value, built beside their inputs from the base's nets. The
       longest-path weight of the placement leaves the register's input
       side out, so the register goes beside the clip and only those two
       nets cross the die, with the whole period.
     - runs 61 and 63, the new register beside the clip (its paths
       in the ECO's slack check)
   * - F3
     - If the spare scripts are revised in place, the ECO's frozen start
       follows the new base, the ECO passes against a base that was never
       released, the 1.2 base has no fix that the checkout builds, and a
       revision that misses a base figure leaves a release worse than 1.2.
     - high
     - The revised spare plan was built as a trial in a folder of its own
       beside the released base (runs 60 and 61), and released as the 1.3
       base only once the base held every 1.2 figure (run 62) and the ECO
       signed off on it (run 63). The README and the integration notes say
       that the ECO applies to the 1.3 base, and the 1.2 base's ECO stays
       open with its best figure. The 1.2 base stays buildable from its
       commit (a1463d8).
     - runs 60 to 63, and run 64 (base and ECO under the release bars)
   * - F4
     - Larger or denser clusters with their own spare flops add sinks to
       the ``clk`` leaves of the output stage and the configuration bank,
       on a tree whose latest pin is at 339.0 ps of 350 ps and that moved
       by up to 30 ps with each layout change of runs 35 to 45.
     - medium
     - The revision adds combinational spares only. The 146 spare flops
       stay on their leaves, and the trial's insertion and skew were
       judged at the clock tree stage before routing.
     - run 60: 356.6 ps and 56.1 ps after the tree against the 1.2 base's
       355.8 ps and 48.5 ps at that stage, 338.6 ps and 53.0 ps routed

==============================================================================
4  Review of release 2.0
==============================================================================

The plan of release 2.0, which closes the same block at ``clk`` = 833 ps
(1.2 GHz), was read against the requirements, the record of release 1.3
(run 64), the specification, the constraints, the floorplan script and the
sign-off's help, and its budgets were recomputed at 833 ps. Five faults were
shown with a failing case and fixed in the plan before the work began. The
port delays (floors), the memory read at SS (251.8 ps with 50 ps of setup)
and the latency (21 clocks, limit 27) were found sound. The following table
keeps the faults with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The floorplan script sized the core from the cell and macro area at
       52%, rounding the sides to 2.16 um. The 373.68 um core width of 1.3
       held only up to 38,928 um2, so about 480 added flops, or 2% more
       area from mapping at 833 ps, give a 378.00 x 237.60 um die, outside
       the die area goal, and move every macro and pin.
     - high
     - The floorplan takes the core and notch corner from the RTL freeze
       table (specification, section 1.1) and reports the starting
       utilization of the netlist it reads. The floorplan check holds that
       within one point of 52%.
     - ``make check-floorplan`` (52.0% at 833 ps, run 66), the die area
       goal and the unchanged LEF view (runs 68 and 69)
   * - G2
     - ``set_max_delay 909`` on the reset ports and on both crossing
       directions would stay in both modes' constraints, and a goal on the
       period reads only the clock's definition. The map FIFO's read
       pointer then steps on 833 ps edges while its bits may arrive 909 ps
       apart, so the writer can see a place that the reader has not
       reached.
     - high
     - Each mode's constraints hold one period, from which the crossing and
       reset bounds and the scan port delays are derived. Both sign-off
       configurations carry a goal on ``period_ns`` (at most 0.833) and
       ``max_delay_ns = 0.833`` under ``[timing]``.
     - the sign-off's goals and constrained checks (runs 68 and 69)
   * - G3
     - ``design.json`` would give the bench and the power workload the
       909 ps period, which the power check compares with the constraints'
       833 ps, so no run could pass, and power would be read at 1.1 GHz.
     - medium
     - ``period_ns`` and ``target_ns`` are 0.833 in ``design.json``, and the
       four-state reset bench runs at 833 ps.
     - the sign-off's power check and ``make checks`` (reset_x) (runs 67
       to 69)
   * - G4
     - The 350 ps insertion limit holds routed (1.3: 338.6 ps). After the
       tree, on placement wires, the same tree reads about 17 ps more, so a
       350 ps bar at that stage fails every trial and a loose one lets added
       sinks through to routing.
     - medium
     - Each trial is judged after the tree against 1.3's reading there, at
       most 366 ps, and 350 ps is confirmed routed.
     - run 66: 338.6 ps and 40.8 ps after the tree, 321.8 ps and 45.0 ps
       routed (no register added)
   * - G5
     - The sign-off adds the specification's 95 mW for the memories to
       their clock-pin power from Liberty (65.8 mW in run 64), which grows
       with the clock, so the 1.3 aim of 195.6 mW and the integration
       notes' rail current and drop share no longer hold at 1.2 GHz.
     - medium
     - The aims at 1.2 GHz are 40 mW for the standard cells and 207 mW in
       all. The rail current, the static drop and the top's share of the
       drop are brought up to date in the integration notes.
     - runs 68 and 69: 203.5 mW in all, 37.0 mW of standard cells and
       166.6 mW of memories at 833 ps, drop 2.10% and 1.48%

==============================================================================
5  Review of release 2.1
==============================================================================

The plan of release 2.1, which gates the memory clocks of the 2.0 block to
recover power at ``clk`` = 833 ps, was read against the requirements, the
record of release 2.0 (run 69), the specification, the RTL of the memory
wrappers, line store, map store and kernel tap, the clock tree script and
the memories' Liberty, and its budgets were recomputed. Five faults were
shown with a failing case and fixed in the plan before the work began. The
memories' clock pins take 1.345 pJ an edge whatever ``ce_in`` holds (3.2 mW
a macro at 1.2 GHz), the expected saving of about 44 mW leaves some 10 mW
of margin under the 170 mW goal, the line store's enables are already
register outputs, and the gates do not move the starting utilization. The
following table keeps the faults with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The tree script hung each memory clock pin on a BUFx24 leaf that it
       matched by net name to an ungated leaf. Behind a gate the pin's net
       is the gate's output, no leaf matches, and the stage stops. A gate
       kept behind the BUFx24 adds about 55 ps at SS (memory pins near
       353 to 394 ps, over the 366 ps bar after the tree, skew near 96 ps)
       and about 28 ps at FF, which undoes the early memory clocking.
     - high
     - The gate replaces the BUFx24. Its clock pin is taken off the clock
       before the tree and hung on the input net of the nearest ungated
       leaf, one level above the registers around the memory, and it
       stands beside the memory pin. The tree and skew scripts time
       through the gate.
     - run 71: 340.2 ps and 41.6 ps after the tree, 323.8 ps and 43.4 ps
       routed, clock slew 57.4 ps; runs 75 and 76 (make checks)
   * - H2
     - The map rows' chip enable (``write || read`` in ``aaf_map_store``) is
       combinational and lies in the cone of 2.0's closest endpoints
       (+10.2 ps). A gate's clock arrives about 54 ps before the macro pin
       and its enable needs 54 ps of setup at SS, so a gate on that enable
       fails by about 40 ps. The kernel tap's enable depends on
       ``advance``, known only late in its own clock.
     - high
     - Each gate's enable is a superset of the chip enable built from
       registers and shallow logic on them, without the frame controls,
       the FIFO pop or ``advance``. The exact chip enable stays on
       ``ce_in``, and each wrapper asserts that every access finds its gate
       open. No register was added.
     - the gating checks of the sign-off's slack (runs 70, 75, 76), the
       wrappers' assertions in every bench run, and the late-capture check
   * - H3
     - Bank gates on the input pixel valid would stop the frame-end drain
       (four rows with no input) and the horizontal pass's line tails,
       which leave on idle clocks. Gated on the vertical valid, the tails
       would wait through the line blanking, about 100 clocks after their
       input.
     - medium
     - Banks are gated only on their own stage's valid, and only where the
       profile shows a share worth a gate.
     - ``doc/spec.rst`` section 12 (about 6 mW of ungated register clock
       pins and 8.5% idle clocks, run 69); no bank gate was added, and the
       bench's latency figure stays 21 (runs 70, 75, 76)
   * - H4
     - Memory gates closed in shift would leave the layout's repair, which
       frees ``scan_en``, and the shift constraints at odds. With the
       gated clocks constant in shift, some 2,900 memory input pins have no
       clocked check, which the sign-off's constrained check rejects.
     - medium
     - The memory gates take ``scan_en`` as test enable like every other
       gate and open in shift. The shift constraints hold the scan flops'
       SE pins at 1 and leave ``scan_en`` free, since a gate whose test
       enable is held constant passes no clock edge in the timer, so the
       shift mode times the memory inputs and every gated register.
     - the sign-off's constrained and slack checks in the shift mode, with
       the memory inputs and the gated scan links timed from release 3.2
       on (runs 106 and 108); up to release 3.1 a case analysis on
       ``scan_en`` left them untimed in shift
   * - H5
     - The line store's duty was read from the specification (one read and
       one write a word period, 7.5% of clocks) and not from the RTL, which
       reads every slot word at positions 10 and 11 and again on each
       stalled clock there, about 14.2% at full rate.
     - medium
     - Duties are taken from ``mem_ce`` in the workload simulation, and
       section 6.2 of the specification gives the RTL's schedule. The rule
       that no memory output is assumed to hold stays, so the repeat reads
       stay, knowingly (about 2 mW).
     - the power profile of run 69 (line store chip enable 13.8% of
       clocks, the same in run 75)

==============================================================================
6  Review of release 3.0
==============================================================================

The plan of release 3.0, which adds the compact derivative ``aaf_compact``
in a plain rectangle beside the released notched block, was read against
the requirements, the floorplan sections of the specification, the
floorplan, macro, pin, grid, trunk, tree and spare scripts, the sign-off
configurations and limits, and the record of release 2.1 (runs 75 and 76),
and its budgets were recomputed. Five faults were shown with a failing case
and fixed in the plan. The fixed area at the 2.1 floorplan is about 38,640
um2 by the plan's reckoning (38,879 um2 by the floorplan script), so the
core at 62% is about 62,800 um2 and the die about 63,900 um2. A row of five
line-store memories and three channels is 235.25 um, and each pair channel
keeps 1,476 tracks for its 740 nets. The following table keeps the faults
with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The memories stay upright, so the band between the line-store rows
       is the core height less 168 um. At 62% a 1.6:1 outline (317.5 by
       198.7 um) leaves a 30.7 um band against 2.1's 65.3 um, 3.8 um
       between the two mouth blockages, and about 840 M4 and M6 tracks
       after the router's reduction against some 880 nets crossing between
       the first pair channels.
     - high
     - The height is the two rows plus the band that the crossing nets
       need, and the width follows from the area. Three outlines near
       1.2:1 to 1.3:1 were placed and globally routed before the choice.
     - runs 77 to 79 (``doc/spec.rst`` section 13.2): bands of 63.1, 50.2
       and 56.6 um, 6, 29 and 14 overflowing gcell edges
   * - I2
     - The M9 straps repeat every 21.6 um from core x = 2.0 um. At a core
       width of 280.8 um the last pair ends about 15 um short of the east
       edge, so a kernel column against that edge is crossed by neither
       rail and its own M8 pairs have no via to M9.
     - medium
     - The mesh offset is a setting of the outline, 10.8 um in the
       derivative, which puts a pair over the kernel column. The floorplan
       check holds every memory with its own grid to vias of both rails.
     - the floorplan check (``memory_supply``) in CI and in every
       ``make signoff``; the bad case fails it in both outlines
       (``tests/test_check_floorplan.py``); the derivative's static IR
       drop in its sign-off
   * - I3
     - The floorplan check held utilization to 52 +- 1 and a notch, so a
       derivative at 62%, or a fallback outline at another density, fails
       every landing whatever its pending list says.
     - medium
     - The floorplan check takes its targets (shape, utilization) from the
       outline's settings file.
     - the floorplan check on both outlines in ``make ci``; the
       derivative's outline passes at 61.7%, and the notched block's
       check is unchanged at 52.0%
   * - I4
     - A check in ``make signoff`` that builds a bad base and passes only
       when the ECO script stops is a test of a build script, out of
       scope, and adds a base build to every release run.
     - medium
     - Dropped. The stop was seen failing once on a bad base, with its
       error text, in the record of release 2.1.
     - ``runs/r21_power_recovery.rst`` section 4 (runs 72 to 74)
   * - I5
     - A limits file of the project's own would let the derivative pass
       sign-off with limits that nobody locked, and a test comparing it
       with the notched block's would copy the lock check.
     - medium
     - The derivative's limits are the locked
       ``signoff/aaf_compact.limits.toml``, which its configuration
       includes. No comparison test was written.
     - the sign-off's lock check on both configurations (every CI run and
       every ``make signoff``)

==============================================================================
7  Review of release 3.1
==============================================================================

The plan of release 3.1, which gives both builds one fixed port boundary,
was read against the requirements, the constraints, the port-buffer, pin,
placement, scan and view scripts, the interface, the budgets and scan
sections of the specification, the integration notes and the record of
release 3.0, and its budgets were recomputed. Three faults were shown with a
failing case and fixed in the plan. 100 um of M4 is 18.9 fF and 2.03 kOhm.
At 833 ps the budgets inside the block are 396 ps for pixel inputs, 446 ps
for pixel outputs, 644 ps for map inputs and 714 ps for ``map_tready``,
against about 110 to 150 ps for a port path at SS with its register within
30 um. A BUFx2 or BUFx4 input with 5 um of M4 stub presents about 1.47 fF,
which no "f" buffer meets (BUFx4f 1.93 fF). The following table keeps the
faults with the run or test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The chain ends counted among the port registers, but chain 0 starts
       with the 283 ``map_clk`` flops, which the same rule holds within
       30 um of the map pins, far from ``scan_in[0]``. Before stitching the
       scan ports are unloaded and tied, so a query from the ports finds no
       end, and the serpentine split put chain 4's head mid-die and chain
       7's tail about 230 um from ``scan_out``.
     - high
     - After the first placement the stitcher takes each chain's head and
       tail from the ``clk`` flops nearest its scan pins, holds them
       there, and keeps them for later stitches. Chain 0 runs from a
       ``clk`` head through the ``map_clk`` segment and its lockup latch.
       ``map_clk`` reaches its flops before ``clk`` in shift, so the step
       into the map segment needs no latch.
     - the floorplan check (``scan_ends``) in CI and on the routed
       layouts, with the bad case in ``tests/test_check_floorplan.py``;
       the sign-off's shift-mode hold check and the scan shift simulation
       (``make checks``) on every build
   * - J2
     - The gap between the models and the sign-off comes from the two
       timers' delays of multi-input cells on the port paths (an AO32x1 on
       the early path of ``s_axis_tdata[7]``, 23.8 ps in the router's
       timer and 39.0 ps in the sign-off's), which moving registers does
       not remove. A 5 ps allowance would leave 12.0 ps of hold optimism
       and let setup optimism grow fiftyfold.
     - medium
     - No arc of a model may be optimistic against the sign-off, and none
       pessimistic by more than 10 ps, at any corner. The models are
       extracted and timed as the sign-off does it, in OpenROAD.
     - ``make liberty-gap`` and ``make eco-liberty-gap`` in every
       ``make signoff``, which fail on either, with the bad case in
       ``tests/``
   * - J3
     - The 33 notch-floor pins spread from x = 247.0 to 322.7 um over the
       three 8.36 um wide map memories, so about 11 stood over memory
       bodies, where the nearest site is 5.47 um from a memory's middle
       and a buffer cannot stand within 5 um.
     - medium
     - The pins are spread over the stretches of the notch floor west of
       and between the map memories, 1.5 um clear of each memory's sides
       and off the placement blockages. The notched LEF moves.
     - the floorplan check (``pin_clearance``, ``port_buffers``) on both
       outlines in CI, with the bad case in
       ``tests/test_check_floorplan.py``; the LEF check on the views
