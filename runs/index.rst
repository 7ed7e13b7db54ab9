.. ----------------------------------------------------------------------------
.. index.rst  Table of layout and sign-off runs
.. ----------------------------------------------------------------------------

###############################################################################
Runs of the aaf block
###############################################################################

Each run that decided something has a record in this folder. The runs are
listed in the following table. WNS and TNS are setup at SS, hold at FF, in ps.
Area is the utilization of the notched core. From run 4 on, WNS and hold are
the sign-off command's extracted slacks over all modes and corners, and DRC
counts router markers (runs 4 to 15) or the sign-off deck's markers outside
the stock rules (from run 16), except that rows marked with a star give the
flow's own extracted report, where no sign-off timing ran on that layout.
``signoff.csv`` holds the figures that run 109 recorded for the three
revisions of release 3.2, against which run 110 was compared; run 104 and
run 108 were compared with those that run 102 recorded for release 3.1.
Rows 105 to 111 are release 3.2, with the notched block's figures except
that row 107 gives the compact block's. Run 111 rebuilt the layouts of run
108 and timed their inputs at the pins. Rows 93 to 104 are release 3.1, with the notched block's figures except
that row 96 gives the ECO's setup miss and row 103 the compact block's
flow figures; the compact derivative's other figures are in
``r31_port_boundary.rst``. Run 100 was stopped after the notched block,
and run 102 recorded the figures of release 3.1 in ``signoff.csv``. Rows 77 to 92 are the compact derivative, whose area is the utilization
of its rectangular core. Run 92 also signed off the notched block and its
ECO again, with the figures of run 75. The row of runs 82 to 85 gives the
worst figures of runs 83 to 85, and the reports of runs 82 and 86 to 88
were overwritten before they were kept. Run 68 had
recorded those of release 2.0, against which run 69 was compared, and runs
62 and 63 those of release 1.3, against which run 64 was compared. Run 70
ran the whole sign-off without the release bars, and runs 71 to 73 only the
layout, the flow's report and the project's checks. Rows of runs 47 to 53 give
the best ECO attempt, run 51. Runs 58 to 63 are the ECO and base runs of
release 1.3 and ran the sign-off's checks named in their record, as do
runs 65 to 67 for release 2.0 (run 65 timed the 1.3 layout at 833 ps with
the flow's timer, a star giving its figures). From run 28 on, overflow is that of the last global route,
which detailed routing clears.

=====  ==============  ==========  =======  ======  ========  ========  ===  =====  ========================
Run    Stage reached   Commit      WNS      TNS     Hold WNS  Overflow  DRC  Area   Record
=====  ==============  ==========  =======  ======  ========  ========  ===  =====  ========================
1      synthesis       0368f13     +10      0       n/a       n/a       n/a  n/a    r01_synthesis_sizing
2      global route    e30d0c7     +40.6    0       -13.0     16        n/a  55.2%  r02_placement_taps11
3      global route    56bedb9     +36.5    0       -17.6     8         n/a  55.0%  r03_placement_taps9
4-15   GDS             c7610ed     +32.7    0       +6.6      4         89   55.9%  r04_clock_tree_and_route
16     sign-off        7131b3b     +25.6    0       +4.8      0         334  55.9%  r05_first_signoff
17-19  GDS             b35b5ab     +26.5*   0       +7.0*     0         n/a  n/a    r08_grid_and_tree
18     sign-off, part  ac3c165     n/a      n/a     n/a       0         0    n/a    r08_grid_and_tree
20     bench           1fd94ac     n/a      n/a     n/a       n/a       n/a  n/a    r07_mutant_tests
21     sign-off, part  b35b5ab     +34.7    0       +4.1      0         n/a  n/a    r08_grid_and_tree
22     make signoff    3b0f441     +31.6    0       +6.4      0         0    55.0%  r08_grid_and_tree
23-26  GDS             39e79b8     +29.9*   0       +6.4*     0         n/a  n/a    r08_grid_and_tree
27     make signoff    a4e23f1     +39.2    0       +6.2      0         0    55.1%  r09_release
28     sign-off, part  work tree   +31.4    0       -1.7      n/a       n/a  n/a    r10_cell_recovery
29     GDS             work tree   +22.4*   0       +2.0*     n/a       n/a  n/a    r10_cell_recovery
30     sign-off, part  9a5515a     +38.4    0       -1.4      n/a       n/a  n/a    r10_cell_recovery
31     sign-off, part  d208b6f     +32.5    0       +0.6      9         n/a  n/a    r10_cell_recovery
32     sign-off, part  not kept    +33.5    0       +4.3      n/a       n/a  n/a    r10_cell_recovery
33     sign-off        e48e26c     +32.5    0       +6.9      9         0    54.3%  r11_release
34     make signoff    0d9ac23     +32.5    0       +6.9      9         0    54.3%  r11_release
35     sign-off, part  work tree   +30.9    0       n/a       n/a       n/a  n/a    r12_spares_eco
36     GDS             work tree   n/a      n/a     n/a       n/a       n/a  n/a    r12_spares_eco
37     sign-off, part  work tree   +24.0    0       +5.9      n/a       n/a  n/a    r12_spares_eco
38-45  GDS             not kept    n/a      n/a     n/a       n/a       n/a  n/a    r12_spares_eco
46     sign-off, part  7f2549b     +33.5    0       +6.9      n/a       n/a  n/a    r12_spares_eco
47-53  ECO, part       not kept    +10.4    0       +6.9      n/a       n/a  n/a    r12_spares_eco
54     sign-off        37f189d     +33.5    0       +6.9      n/a       0    54.8%  r12_spares_eco
55     ECO, part       not kept    -164.3   -2224   +6.9      n/a       n/a  n/a    r12_spares_eco
56     ECO sign-off    d943977     +10.4    0       +6.9      n/a       0    54.8%  r12_spares_eco
57     make signoff    a1463d8     +33.5    0       +6.9      n/a       0    54.8%  r12_spares_eco
58     ECO, part       c5e7ad0     +24.6    0       +6.9      n/a       n/a  n/a    r13_eco_closure
59     ECO, part       903b5ca     +24.7    0       +6.8      n/a       n/a  n/a    r13_eco_closure
60     GDS, trial      trial tree  +20.9*   0       +7.9*     n/a       n/a  n/a    r13_eco_closure
61     ECO, part       trial tree  +29.9    0       +7.5      n/a       n/a  n/a    r13_eco_closure
62     make signoff    work tree   +29.9    0       +7.4      n/a       0    54.4%  r13_eco_closure
63     ECO sign-off    3aedc74     +29.9    0       +7.3      n/a       0    54.4%  r13_eco_closure
64     make signoff    1f2f6c4     +29.9    0       +7.4      n/a       0    54.4%  r13_eco_closure
65     STA, placement  816e4eb     -46.6*   -4669   +7.4*     n/a       n/a  n/a    r20_speed_grade
66     sign-off, part  816e4eb     +13.3    0       +4.2      n/a       n/a  55.0%  r20_speed_grade
67     sign-off, part  9f73a05     +13.3    0       +4.2      n/a       n/a  55.0%  r20_speed_grade
68     make signoff    work tree   +13.3    0       +4.2      n/a       0    55.0%  r20_speed_grade
69     make signoff    6f88a78     +13.3    0       +4.2      n/a       0    55.0%  r20_speed_grade
70     make signoff    work tree   +28.9    0       +6.6      n/a       0    55.1%  r21_power_recovery
71     GDS, checks     work tree   +24.3*   0       +6.0*     n/a       0*   55.1%  r21_power_recovery
72     ECO layout      work tree   -310.1*  -310.1  +6.0*     n/a       0*   55.1%  r21_power_recovery
73     ECO layout      work tree   -246.1*  -246.1  +6.0*     n/a       0*   55.1%  r21_power_recovery
74     ECO, part       work tree   +26.5    0       +4.8      n/a       n/a  55.1%  r21_power_recovery
75     make signoff    4c59db3     +26.5    0       +4.8      n/a       0    55.1%  r21_power_recovery
76     make signoff    335c086     +26.5    0       +4.8      n/a       0    55.1%  r21_power_recovery
77     global route    work tree   +15.2*   0       n/a       6         n/a  64.5%  r30_compact
78     global route    work tree   +28.9*   0       n/a       29        n/a  65.3%  r30_compact
79     global route    work tree   +34.9*   0       n/a       14        n/a  64.5%  r30_compact
80     GDS, checks     work tree   n/a      n/a     n/a       9         n/a  n/a    r30_compact
81     GDS, checks     work tree   +15.6*   0       +5.3*     27        n/a  n/a    r30_compact
82-85  GDS, checks     work tree   +14.1*   0       +5.4*     23-38     n/a  n/a    r30_compact
86-88  GDS, checks     work tree   n/a      n/a     n/a       n/a       n/a  n/a    r30_compact
89     GDS, checks     work tree   +21.8*   0       +7.1*     36        0*   65.5%  r30_compact
90     sign-off        work tree   +30.8    0       +7.4      36        0    65.5%  r30_compact
91     make signoff-   a2e1d30     +30.8    0       +7.4      36        0    65.5%  r30_compact
       compact
92     make signoff    d21d346     +30.8    0       +7.4      36        0    65.5%  r30_compact
93     global route    work tree   -27.7*   n/a     n/a       n/a       n/a  n/a    r31_port_boundary
94     GDS, checks     work tree   +24.3*   0       +6.0*     n/a       0*   52.1%  r31_port_boundary
95     sign-off, part  work tree   n/a      0       n/a       n/a       n/a  52.1%  r31_port_boundary
96     sign-off, part  work tree   -5.7     -5.7    +7.3      n/a       n/a  52.1%  r31_port_boundary
97     sign-off, part  work tree   +23.7    0       +7.3      n/a       n/a  52.1%  r31_port_boundary
98     sign-off, part  work tree   n/a      n/a     n/a       n/a       0    52.1%  r31_port_boundary
99     sign-off, part  work tree   +23.7    0       +7.3      n/a       n/a  52.1%  r31_views
100    make signoff    88b65d8     +23.7    0       +7.3      n/a       0    52.1%  r31_port_boundary
101    sign-off, part  work tree   +22.5    0       +6.9      n/a       n/a  52.1%  r31_port_boundary
102    make signoff    8230c56     +22.5    0       +6.9      n/a       0    52.1%  r31_port_boundary
103    GDS, checks     work tree   +18.7*   0       +8.1*     n/a       n/a  61.7%  r31_port_boundary
104    make signoff    b425b17     +22.5    0       +6.9      n/a       0    52.1%  r31_port_boundary
105    GDS, checks     work tree   +22.2*   0       +6.9*     n/a       0*   52.0%  r32_config_and_shift
106    sign-off, part  work tree   +19.1    0       +3.8      n/a       n/a  52.0%  r32_config_and_shift
107    sign-off, part  work tree   +1.2     0       +7.8      n/a       n/a  61.8%  r32_config_and_shift
108    make signoff    c7635e8     +19.1    0       +3.8      n/a       0    52.0%  r32_config_and_shift
109    sign-off, part  00340bb     +19.1    0       +3.8      n/a       n/a  52.0%  r32_record
110    make signoff    e8971a7     +19.1    0       +3.8      n/a       0    52.0%  r32_record
111    sign-off, part  71229df     +19.1    0       +3.8      n/a       n/a  52.0%  r32_input_wire
=====  ==============  ==========  =======  ======  ========  ========  ===  =====  ========================
