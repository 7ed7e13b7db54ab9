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
