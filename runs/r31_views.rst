.. ----------------------------------------------------------------------------
.. r31_views.rst  Run 99, the hand-off models against the sign-off
.. ----------------------------------------------------------------------------

###############################################################################
Run 99: the hand-off models against the sign-off, release 3.1
###############################################################################

Release 3.1's views carry a Liberty model of each build (the notched block,
its ECO and the compact derivative) at SS, TT and FF. Run 99 ran the
sign-off's timing and parasitics groups on the three routed layouts of run
97, built the views of each and compared every model arc with the
sign-off's own timing of the same layout (``make liberty-gap``). The
layouts, netlist and constraints are those of run 97.

1  Cause
========

The models were timed on the router's extraction and in the router's timer.
The sign-off extracts the final layout afresh and times it in OpenROAD. The
models of the old flow (the views scripts of cc0bec0), built on the 3.1
notched layout and compared at the port environment of
``constraints/aaf_ports.tcl``, failed the new bound at every corner:

.. code-block:: text

   SS hold s_axis_tdata[1] rise against clk: model 173.650 ps, sign-off 184.743 ps, 11.093 ps optimistic
   SS output_max s_axis_tready rise against clk: model 473.766 ps, sign-off 480.106 ps, 6.340 ps optimistic
   FAIL liberty_signoff SS: 175 arcs optimistic and 22 pessimistic by more than 10 ps;
        396 figures read, pessimism -11.093 to 17.203 ps
   FAIL liberty_signoff TT: 184 arcs optimistic and 3 pessimistic by more than 10 ps;
        396 figures read, pessimism -8.408 to 12.238 ps
   FAIL liberty_signoff FF: 178 arcs optimistic and 0 pessimistic by more than 10 ps;
        396 figures read, pessimism -6.952 to 9.808 ps

Both steps differ from the sign-off's. The router's extraction of the same
layout with the same rules gave the ``clk`` port net 0.361 fF and 143.7
ohm, against the sign-off's 0.338 fF and 147.5 ohm. On the sign-off's own
parasitics the router's timer still times some multi-input cells
differently (an AO32x1 on the early path of ``s_axis_tdata[7]``, 23.8 ps
against 39.0 ps on run 27).

2  Fix
======

The views' extraction now runs in OpenROAD on the routed DEF, with the
platform's RC rules and via resistances (``flow/views_extract.tcl``). Its
SPEF equals the sign-off's line for line on all three layouts, the header
aside. Each port is then timed in OpenROAD as the sign-off times it
(``flow/views_ports.tcl``), and the router's model session moves each
setup, hold and clock-to-output table onto that figure at the port's own
point. The moves are given in the following table, in ps.

=======  ======  ===============  ===============
Build    Corner  Setup and hold   Clock-to-output
=======  ======  ===============  ===============
Notched  SS      -13.76 to +0.13  -0.01 to +0.08
Notched  TT      -9.37 to +0.08   -0.02 to +0.06
Notched  FF      -6.87 to +0.07   -0.07 to +0.05
ECO      SS      -13.76 to +0.13  -0.01 to +0.08
ECO      TT      -9.37 to +0.08   -0.02 to +0.06
ECO      FF      -6.87 to +0.07   -0.07 to +0.05
Compact  SS      -14.46 to +0.11  -0.07 to +0.02
Compact  TT      -9.89 to +0.09   -0.05 to +0.07
Compact  FF      -7.20 to +0.08   -0.05 to +0.03
=======  ======  ===============  ===============

The output tables gained the environment's 19.5 fF as a load point, and
values are rounded to 0.01 ps away from the optimistic side. A first build
rounded from the port figures as stated, to 0.001 ps, and two setup
figures of the ECO at TT came out 0.001 ps optimistic:

.. code-block:: text

   TT setup s_axis_tlast fall against clk: model -36.400 ps, sign-off -36.399 ps, 0.001 ps optimistic
   TT setup scan_in[3] rise against clk: model -104.520 ps, sign-off -104.519 ps, 0.001 ps optimistic

Each value is now moved by 0.001 ps to the safe side before it is rounded.

3  Results
==========

The pessimism of the models against the sign-off is given in the following
table, in ps, before and after the fix. A negative figure is optimistic.

=======  ======  =================  ==============
Build    Corner  Router alone       Release 3.1
=======  ======  =================  ==============
Notched  SS      -11.093 to 17.203  0.001 to 0.011
Notched  TT      -8.408 to 12.238   0.001 to 0.011
Notched  FF      -6.952 to 9.808    0.001 to 0.011
ECO      SS      not built          0.000 to 0.011
ECO      TT      not built          0.001 to 0.011
ECO      FF      not built          0.001 to 0.011
Compact  SS      not built          0.000 to 0.011
Compact  TT      not built          0.001 to 0.011
Compact  FF      not built          0.000 to 0.011
=======  ======  =================  ==============

``make check-views`` passed on each build, with every model within 0.01 ps
of the block's own timing in OpenROAD and no data input over 0.73 fF,
against the 1.5 fF limit. The notched views, built twice, gave the same
LEF, Liberty and spare map byte for byte. The build times are given in the
following table, two builds side by side with other runs on the machine.

=======================  ========
Build                    Time
=======================  ========
Notched                  7 min 47
Notched, second build    8 min 16
ECO                      7 min 32
Compact                  7 min 44
=======================  ========

The OpenROAD port sessions took 2.5 to 4 minutes a corner, the router's
model sessions about 15 seconds.

4  Not run or open
==================

* The whole sign-off, with its rebuilt check on the committed views, has
  not run on these layouts. Only the timing and parasitics groups ran.
* The ECO's and the derivative's models of the old flow were not built, so
  the figures before the fix are the notched block's alone.
* The tables are exact at the port environment's point only. Away from it
  they keep the router's slopes, and the pins' capacitances, the output
  transitions and the reset ports' tables are the router's.
