.. ----------------------------------------------------------------------------
.. r07_mutant_tests.rst  Testbench checks for the surviving mutants
.. ----------------------------------------------------------------------------

###############################################################################
Run 20: testbench checks for the surviving mutants
###############################################################################

The first sign-off left five mutants that the testbench did not catch. Two
of them change behaviour that the specification makes visible at the ports,
and the testbench now checks that behaviour. The other three change no
output at any clock, for the reasons given below. The RTL was not changed.

The checks were run with
``signoff run signoff/aaf.toml --only lock,design,bench,coverage,mutants``
before the change and with ``--only design,bench,coverage,mutants`` after it.

Survivors and checks
====================

The survivors of the first run, and what the testbench now does about each,
are listed in the following table.

======  ==========================================================  ==========================================
Mutant  Change                                                      Testbench
======  ==========================================================  ==========================================
20      map FIFO write pointer synchronized by two flops on clk     map row end to input resume, ``maps`` run
11      configuration settle count ends after one calm clock        least settle after the last output,
                                                                    ``config`` run
21      line-store memory 9 clocked on the falling edge             none, not visible at the ports
90      ``row_beyond[1]`` held at 1 while the sequencer is idle     none, not visible at the ports
111     generator row count wraps at row 512                        none, not visible at the ports
======  ==========================================================  ==========================================

Mutant 20. The specification now states the depth of both pointer
synchronizers of the map FIFO (section 8.2). The testbench can't see the
synchronizer itself, because a bench that reaches inside ``dut`` is refused
by the sign-off's design check and would not run on the netlists. It checks
the write pointer's depth at the ports instead. In the ``maps`` run eight
16 by 16 frames each stall at their fifth line until their map arrives. The
testbench takes the ``map_clk`` edge that writes the end of map row 1 into
the FIFO (one edge after the port takes it), counts three ``clk`` edges
after it, and requires ``s_axis_tready`` to rise exactly 24 clocks later.
The 24 clocks are the row load, factor fetch and generator pipeline as
built. A write within 5 ps of a ``clk`` edge is not judged. Over the eight
frames the phase of ``map_clk`` to ``clk`` changes, and the delay was 24
clocks in every frame, in Verilator and in the simulator. With two flops the
input resumes one clock earlier and the run fails.

Mutant 11. Section 2.3 of the specification makes the configuration write
wait for four calm clocks in a row. The testbench already bounded the
turnaround from above (6 clocks). It now also requires that a beat queued
behind a configuration beat, while a frame is still draining, is taken no
sooner than 6 clocks after the last output beat, the wait as built. The
``config`` run measured exactly 6. With the shorter settle count the beat is
taken 3 clocks after the last output.

Mutant 21. The memory samples the same address, data and enables half a
clock earlier. They are held from the rising edge, and the line store takes
the read word from a memory no sooner than the next rising edge, so every
output is the same at every clock. An assertion counting reads per memory
per word period would need the memory's pins, which the testbench may not
reach. The static timing analysis would show such a clock as half-cycle
paths.

Mutant 90. ``row_beyond`` selects line-store rows only while a frame is
active or draining. The idle state writes it to 0 on the clock that opens a
frame, and the drain rewrites it before its first use, so the held value
never selects a row that reaches an output.

Mutant 111. The generator's row count ``y_q`` only stops the generator when
it reaches the frame's rows. With bit 9 lost it wraps at row 512 and keeps
generating sets past the frame's last row. Those sets wait in the set FIFO,
whose depth bounds them, and the end of the frame flushes them, as it does
for every frame. The factors come from the map store's own row count, so no
set that is used differs.

Result
======

Before and after the added checks, the sign-off gave the scores of the
following table.

==========================================  ==============  ==============
Item                                        Before          After
==========================================  ==============  ==============
Bench runs passing                          11 of 11        11 of 11
Lines covered                               995 of 995      995 of 995
Branches covered                            355 of 355      355 of 355
Mutants caught, all                         27 of 30        29 of 30
Mutants caught, control logic               18 of 20        18 of 20
==========================================  ==============  ==============

Both new checks were seen to fail. A first calibration run of ``maps``
with the expected delay set to 0 failed in all eight frames and measured
24. In the mutants check after the change, mutant 20 failed the ``maps``
run and mutant 11 the ``config`` run::

    ERROR 36312278: input resumed 23 clocks after the third clk edge behind the map row end's write, expected 24
    ERROR 23924426: beat after a configuration beat taken 3 clocks after the last output beat, at least 6
    PASS  mutants      2 of 2 items passed, 506 s

The ``maps`` and ``config`` runs were also run in the simulator, and both
passed with the same delays (24 and 6 clocks). The other nine runs were not
repeated there.

Mutants 21, 90 and 111 still survive, for the reasons above. The mutants
check passes its bars with them.

The synchronizer from the read pointer into ``map_clk`` (two flops) is
stated in the specification but not checked by the testbench. Its effect
reaches the ports only through ``map_tready`` after the block frees an
entry, and that read happens at no time that the testbench can see.
