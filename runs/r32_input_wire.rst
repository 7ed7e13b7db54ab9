.. ----------------------------------------------------------------------------
.. r32_input_wire.rst  Run 111, data inputs timed at their pins
.. ----------------------------------------------------------------------------

###############################################################################
Run 111: data inputs timed at their pins
###############################################################################

The documents of release 3.2 held that the compact block's
``m_axis_tready`` path, +1.2 ps of setup at SS in the sign-off, might miss
by up to 7.3 ps with the channel's 100 um wire, because the lumped port
model makes the block's port buffer up to 8.5 ps faster than the wire does
(specification, section 14.1). That comparison left out the driving cell.
The constraints set a BUFx4_ASAP7_75t_L ahead of every data input, and the
timer adds its delay after the input delay, while the budgets count at the
pin. In the channel that delay lies in the neighbour's share, like the
wire's own.

1  The driver's delay in the sign-off
=====================================

The layouts of run 108 were rebuilt from 3a31d89 in a new build folder
(``make final views``, ``make eco-layout eco-views`` and ``make
OUTLINE=compact final views``), and the sign-off's slack check was run on
the notched and compact blocks, each with its own output folder. Both gave
the figures of run 108: setup +19.084 ps and hold +3.777 ps in the notched
block, +1.169 ps and +7.841 ps in the compact one. Its report of the
compact block's worst path at SS shows the driver's 25.8 ps between the
input delay and the pin:

.. code-block:: text

                              0.4100    0.7373 v input external delay
     1   19.5479    0.0516    0.0258    0.7631 v m_axis_tready (in)
     2    7.2875    0.0290    0.0540    0.8170 v boundary_m_axis_tready/Y (BUFx4_ASAP7_75t_L)
   ...
                                        0.0012   slack (MET)

On a rising edge the driver gives 29.7 ps at SS, and at FF 12.7 ps, which
the hold check counts after the minimum input delay of 0 in the same way.

2  The case
===========

``scripts/input_wire.tcl`` times every data input of a routed block at one
corner, on the views' extraction and the delivered functional SDC, in the
sign-off's timer, with the parasitics read before the constraints as the
sign-off reads them, so that the budgets take the same reference register.
Each input is timed three times: with the constraints' driving cell, which
gives the sign-off's own slacks (+19.084 ps and +1.169 ps above, and the
ECO's recorded +18.294 ps), and twice with no driver, the data at the pin
at its input delay, once with the wire's transitions of specification
section 14.1 and once with 100 ps, the grade's limit. The clock pins keep
their driver throughout. ``make input-wire``, ``make eco-input-wire`` and
``make OUTLINE=compact input-wire`` run it at SS, TT and FF.

The least change against the sign-off's environment over the 68 data
inputs (setup) and the 66 with a hold check is given in the following
table, in ps.

======================  ==============  ==============  ==============
Change (wire, 100 ps)   Notched         ECO             Compact
======================  ==============  ==============  ==============
Setup at SS             +15.8, +12.4    +15.8, +12.4    +15.8, +12.4
Setup at TT             +8.7, +3.3      +8.7, +3.3      +8.8, +3.4
Setup at FF             +5.1, -0.5      +5.1, -0.5      +5.1, -0.6
Hold at SS              -21.3, -20.7    -21.3, -20.7    -21.5, -20.8
Hold at TT              -12.9, -10.5    -12.9, -10.5    -12.8, -10.4
Hold at FF              -8.3, -5.8      -8.3, -5.8      -8.2, -5.6
======================  ==============  ==============  ==============

At setup the driver's delay, which the data at the pin no longer carries,
outweighs what the slower edge costs inside the block. At hold that delay
is lost from the earliest arrival, and the slower edge wins back only part
of it. The worst input at its pin is given in the following table, in ps,
with the wire and with 100 ps.

======================  ==============  ==============  ==============
Worst input             Notched         ECO             Compact
======================  ==============  ==============  ==============
Setup at SS             +40.3, +37.2    +39.5, +36.4    +17.4, +14.2
Hold at SS              +41.2, +41.8    +40.3, +41.0    +43.3, +46.1
Hold at TT              +27.5, +32.3    +27.5, +32.3    +28.8, +33.6
Hold at FF              +16.3, +21.0    +16.3, +21.0    +17.6, +22.2
======================  ==============  ==============  ==============

The worst setup is ``m_axis_tready`` in every revision, and the worst hold
with the wire at TT and FF is ``map_tuser``. Every data input therefore
meets its budget at the pin in each revision, with the wire's edge and with
the grade's 100 ps, and the compact block's ``m_axis_tready`` keeps
+17.4 ps with the wire. The weakness that release 3.2's documents gave was
taken out of the README, the specification (sections 14.1 and 14.7) and
the integration notes (sections 14.1 and 15), and the hold at the pins was
added to the specification and the integration notes.

3  Not run or not checked
=========================

No layout, constraint or limit changed, so no picture is new (those of
run 108, ``img/r32_*.png``, show the layouts timed), and no whole sign-off
was run. The
sign-off times its own environment, so these figures are the project's own.
The shift mode was not timed at the pins, since its ports have 5 ns of the
10 ns period. The outputs were not timed with the wire, since their budgets
count at the pin, where the lumped model already loads the wire's whole
capacitance. The wire is given as a ramp with its transition at the pin,
so the tail of a distributed line's waveform was not modelled. The ECO got
no sign-off slack run here, and its figure in the constraints' environment
is compared with the one that run 109 recorded (+18.294 ps).
