.. ----------------------------------------------------------------------------
.. r03_placement_taps9.rst  Run 3, placement and global route at 9 taps
.. ----------------------------------------------------------------------------

###############################################################################
Run 3: placement and global route at 9 luma taps
###############################################################################

The netlist of run 1 at LUMA_TAPS = 9 (53,220 cells, 21 macros, commit
56bedb9) went through the flow of run 2 unchanged (``make groute
pnr-report``, eight threads, seed 1, about 70 s). The outline shrank with the
cell area, since the core is sized from the netlist.

.. image:: img/r03_layout.png
   :width: 480

Figures
=======

The placed design gives the figures in the following table.

===================================================  ======================
Item                                                 Value
===================================================  ======================
Die (notched, six vertices)                          375.84 x 235.44 um
Core                                                 373.68 x 233.28 um
Notched core area                                    74,934 um2
Utilization after placement (cells, taps, macros)    55.0%
Standard cells after placement                       81,874
Scan chains                                          8, 1,627 to 1,628 flops
Map-domain flops at the head of chain 0              279, then a lockup latch
SLVT share after placement                           10.7%
Setup WNS / TNS at SS, ideal clocks                  +36.5 ps / 0
Hold WNS / TNS at FF, ideal clocks, no repair        -17.6 ps / -332 ps
Global route overflow                                8 tracks, 1 in a channel
Wire length at global route                          1,171,847 um
===================================================  ======================

The worst setup path runs from the vertical pass's partial-product register
(clock 4) through the second half of the multiplier into clock 5, as at 11
taps::

    Startpoint: u_vertical.low_y_4[1][6]$_DFF_P_
    Endpoint: u_vertical.product_y_5[1][23]$_DFF_P_
      -27.0  882.0   clock uncertainty
      -31.6  850.4   library setup time
                     850.4   data required time
                    -813.9   data arrival time
                      36.5   slack (MET)

Congestion
==========

The demand map below is drawn from the global-route guides. The channels
carry the memory pins and stay below capacity on average (vertical demand
0.18 to 0.36 of the tracks left after the router's 25% reduction). Global
route closed with 8 overflowed tracks, one in the south channel at x 124 to
147 um; the rest are in the middle band. Detailed routing has not been run.

.. image:: img/r03_congestion.png
   :width: 480

Not yet checked: clock tree, hold repair, detailed routing, IR drop.
