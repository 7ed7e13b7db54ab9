.. ----------------------------------------------------------------------------
.. r01_synthesis_sizing.rst  Run 1, first synthesis and the tap count
.. ----------------------------------------------------------------------------

###############################################################################
Run 1: first synthesis and the choice of LUMA_TAPS
###############################################################################

The whole RTL was synthesized at the slow corner with the grade and a 5%
synthesis-only margin (``make synth``, four threads), once for each allowed
tap count. LUMA_TAPS was overridden in the environment for the sizing runs
only. The RTL was at commit 0368f13.

The counts are given in the following table. Cells are every standard cell
of the synthesized netlist, macros aside.

===========  =======  =======  ==========  =======  ===========  ============
LUMA_TAPS    Cells    Flops    Inverters   Macros   SLVT share   Worst path
===========  =======  =======  ==========  =======  ===========  ============
9            53,220   13,031   12,598      21       13.7%        met (+10 ps)
11           55,611   13,834   13,247      22       14.0%        met (+6 ps)
13           58,746   14,794   14,299      23       13.3%        met
===========  =======  =======  ==========  =======  ===========  ============

The worst-path column is the synthesis estimate with the extra 5% margin. A
step of two luma taps moved about 2,400 to 3,100 cells, a little more than the
plan's 2,000.

Decision
========

LUMA_TAPS was set to 9, the count nearest the planned 50,000 cells. The
design then has 8 kernel memories and 21 SRAM macros, and the horizontal
pass covers 2:1 compression at full width, the low end of the accepted
range. The count is still 6.4% above the plan. No logic was added or removed
to move it.

About a quarter of the cells are inverters. Every flop of the kit that has a
scan twin gives only QN, and synthesis keeps each register's polarity so that
equivalence and the sign-off register match can pair registers by name. The
coefficient generator is the largest unit (about 20,600 cells at 11 taps
against the plan's 14,500), mostly the 28-entry horizontal set FIFO.
