.. ----------------------------------------------------------------------------
.. r02_placement_taps11.rst  Run 2, placement at 11 taps
.. ----------------------------------------------------------------------------

###############################################################################
Run 2: floorplan, scan and placement at 11 luma taps
###############################################################################

The first full netlist (55,611 cells, 22 macros) went through the floorplan,
scan swap, macro placement, power grid, pins, scan stitching, placement and
global route (``make groute pnr-report``, eight threads, seed 1). Both corners
were loaded, the grade applied with the slow and fast parts together, and
clocks were ideal.

Congestion
==========

The first placement overflowed 178 tracks at global route, 8 of them in the
line-store channels, because the placer packed logic into the channel mouths
at a density of 0.62. Each change below was kept for the next run.

=================================================  ==========  ===========  ========
Change                                             Overflow    In channels  WNS
=================================================  ==========  ===========  ========
density 0.62, timing-driven, halo 1.08 um          178         8            +29 ps
routability-driven placement                       97                       +1 ps
density 0.50                                       28          2            +37 ps
row halo 3.24 um at the memories                   14 to 20    0 to 4       +32 ps
soft blockages 10 um deep at the channel mouths    16          0            +41 ps
=================================================  ==========  ===========  ========

Lower layer reductions (0.10 on M4 to M7) also removed the overflow, but the
router then rated 2% of the die above what detailed routing can fill, so the
platform's 0.25 was kept. Seeds 2 and 3 left the channels clear as well (19
and 12 tracks elsewhere, WNS +28 and +25 ps).

Result
======

Setup WNS at SS was +40.5 ps after placement (target: no worse than -45 ps)
with scan flops, clock gates, the grade, OCV and uncertainty in. The tightest
paths were in the vertical pass (coefficient register into the partial
products). Hold at FF was -13.0 ps with ideal clocks and no hold repair.
Scan stitched 13,825 flops into eight chains of 1,728 or 1,729.
