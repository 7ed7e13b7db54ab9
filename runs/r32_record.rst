.. ----------------------------------------------------------------------------
.. r32_record.rst  Runs 109 and 110, record and release run of release 3.2
.. ----------------------------------------------------------------------------

###############################################################################
Runs 109 and 110: record and release run of release 3.2
###############################################################################

Run 108 signed off the notched and compact blocks of release 3.2 against
the figures of release 3.1 in ``signoff.csv``, and failed the ECO on its
record item alone: the patched copy synthesized to 56,773 cells against
55,216 recorded, more than the 2% bound. Run 109 records the figures of
release 3.2, and run 110 is the release run that compares with them.

1  Record run (run 109)
=======================

The sign-off command takes ``--record`` in a run of its own, and with
``--only`` renews the figures of the checks named. Run 109 ran it with
``--only bench,size,placement,routing,power,slack,constrained,exceptions``,
the checks that carry the recorded figures, on each of the three
configurations, in the clone of run 108 brought to 00340bb. That commit
changes documents and the line offsets of the ECO's spec patch only, and
``make final eco-layout eco-views views`` and ``make OUTLINE=compact final
views`` rebuilt no layout there (the views were written again, with
LEFs unchanged). Each configuration had its own output folder. The notched
block and the ECO ran side by side; the compact block ran after them,
since three together filled the 47 GB of memory and swapped 10 GB.

.. code-block:: text

   SIGNOFF PARTIAL aaf (not signed off): 8 passed; not applicable: record; not run: lock, design, ...
   SIGNOFF FAIL aaf_eco (not signed off): 8 passed; failed: record; not run: lock, design, ...
           fail pending/synth_cells: nothing fails under the pending row aaf_eco:record:synth_cells: remove the row
   SIGNOFF PARTIAL aaf_compact (not signed off): 8 passed; not applicable: record; not run: lock, design, ...

The ECO's record item failed only on the pending row, under which nothing
fails any more, and the row was then taken out of ``signoff/pending``.
The figures written (``signoff.csv``):

.. code-block:: text

   aaf          synth_cells=54573 cell_area_um2=11502 wire_length_um=8.9377e+05 power_mw=160.42
                setup_slack_ns=0.019084 hold_slack_ns=0.003777 timed_endpoints=58551
   aaf_eco      synth_cells=56773 cell_area_um2=11502 wire_length_um=8.9602e+05 power_mw=160.49
                setup_slack_ns=0.018294 hold_slack_ns=0.003777 timed_endpoints=58553
   aaf_compact  synth_cells=54573 cell_area_um2=11526 wire_length_um=8.6869e+05 power_mw=160.27
                setup_slack_ns=0.001169 hold_slack_ns=0.007841 timed_endpoints=58577

These are the figures of run 108, from the same layouts.

2  Power at 1.1 GHz
===================

The workload power at 909 ps was measured on the same layouts, in the
same clone, while run 110 was under way: ``make power-1100``, ``make
eco-power-1100`` and ``make OUTLINE=compact power-1100``, each at
``NUM_CORES=4``, one after another. Each runs the sign-off's power check
alone with copies of the design file and the constraints that set ``clk``
to 909 ps, and prints its figures beside those of run 108's sign-off at
833 ps:

.. code-block:: text

   aaf           Power on the workload, mW   155.22   160.42   -3.2%
   aaf_eco       Power on the workload, mW   155.29   160.49   -3.2%
   aaf_compact   Power on the workload, mW   155.09   160.27   -3.2%

The memories' fixed figures fall by 1.7% (123.18 to 121.06 mW in the
notched block) and the standard cells' internal and switching power by
8.3%, with the clock. The ECO's run printed the note that the two runs
judged different layouts, although both name the same ECO ``final.def``:
the ECO's sign-off also names the base's ``final.def``, which the power run
does not, and ``scripts/power_figures.py`` compared the two lists whole. It
now compares only the layouts that both runs name, and gives no note on
this pair.

3  Release run (run 110)
========================

Run 110 is ``make signoff`` from a clean clone of e8971a7 (the record of
run 109, the pending row taken out and the documents) with an empty build
folder, beside the locked files. As in run 108, the compact layout and
views were built in the same clone by ``make OUTLINE=compact final views``
while the ECO was being signed off, and ``make signoff`` then found them
up to date. The sign-off command ran one configuration at a time. The
verdicts:

.. code-block:: text

   SIGNOFF PASS aaf: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS aaf_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS aaf_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every project check and view check passed on the three revisions, and the
models came within 0.000 to 0.011 ps of the sign-off's port timing. Each
revision's ``final.def`` has the same digest as in run 108, and every
recorded figure equals run 109's; only the GDS digests differ. The ECO's
record lines:

.. code-block:: text

   synth_cells 56773, recorded as 56773 (within 1.14e+03)
   setup_slack_ns 0.018294, recorded as 0.018294 (within 0.0167)
   hold_slack_ns 0.003777, recorded as 0.003777 (within 0.0167)
   power_mw 160.49, recorded as 160.49 (within 3.21)

4  Not run or not checked
=========================

No layout was changed in runs 109 and 110, so no picture is new: those of
run 108 (``img/r32_*.png``) show the released layouts. The compact block's
``m_axis_tready`` input path keeps +1.2 ps of setup at SS in the sign-off,
which times the lumped port environment; against the channel's 100 um wire
it may miss by up to 7.3 ps (specification, section 14.7). It was not timed
with the distributed wire and was not repaired here, since no work beyond
the two faults came with this release. Run 111 later timed it at the pin,
where the budget counts, and found +17.4 ps with the wire
(``r32_input_wire.rst``), so the weakness does not stand. The testbench's
gap latency reference stays as the README states it.
