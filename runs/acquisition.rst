.. ----------------------------------------------------------------------------
.. acquisition.rst  Bench run past the end of acquisition
.. ----------------------------------------------------------------------------

=============================================
Run acquisition-1: the end of the acquisition
=============================================

After reset the first 2,048 applied updates take the shift ``mu - 3``
(specification, section 3.3). At two updates a frame that is about 1.05
million ``clk_mod`` cycles, far beyond the sign-off's bench runs, so the end
of the acquisition has its own bench run, ``+test=acquisition`` with the
scenario ``tests/cases/long/acquisition.scn``. ``make
check-acquisition-long`` writes the scenario's vectors with the model into
the build folder (25 MB), builds the testbench with room for 1,051,200
cycles and 2,054 decisions, and runs it. The bench judges every output
sample and reads the taps and ``UPDATES`` after every 256th decision and
after each of decisions 2,044 to 2,050.

The input is random with stage 2 on 12 levels, so no random block is held.
Block 1024 has stage 2 at 0 and is held, and blocks 2048 and 2049 hold a
pattern with a large step. The model gives the following taps 0 to 2 around
the end of the acquisition (MU at its reset value of 18).

========  =======  =====  ==================  ===================
Decision  Applied  Shift  Taps 0 to 2 after   Step of taps 0 to 2
========  =======  =====  ==================  ===================
2047      2,047    15     -15, 31, -12        1, -2, 1
2048      2,048    15     254, -477, 257      269, -508, 269
2049      2,049    18     288, -541, 291      34, -64, 34
2050      2,050    18     287, -540, 291      -1, 1, 0
========  =======  =====  ==================  ===================

The run on the RTL as written passes. Three runs took 52 s to 76 s with
the machine shared, of which about 14 s are the model and 22 s the
simulation::

    ACQUISITION PASS: 1051200 cycles, taps and counts as the model's through decision 2050, 52 s

Copies of the RTL with a fault in the acquisition each fail, as the
following table gives. The first is the bad input of
``check-acquisition-long-bad``, the others were run by hand.

==========================================  ==============  ======================================================
Fault in ``ncf_correlator``                 Run             First error
==========================================  ==============  ======================================================
acquisition ends after 2,047 updates        acquisition     cycle 1049402: output word 524680 is fc4befda, expected fc4cefd9
acquisition ends after 2,049 updates        acquisition     cycle 1049914: output word 524936 is 189df9d1, expected 189cf9d1
held blocks counted                         acquisition     cycle 1049402: output word 524680 is fc4befda, expected fc4cefd9
shift ``mu`` and ``mu - 3`` swapped         acquisition     cycle 828: output word 393 is d2a8fccf, expected d2a7fccf
commit leaves the acquisition running       update_rule     cycle 1848 of ``update_taps``: output word 903 is 3f483d3a, expected 3f493d3a
==========================================  ==============  ======================================================

The end by a commit is judged in the bench run ``update_rule``, whose first
scenario already fails when a commit does not end the acquisition.

The swapped shift first ran 951 s and was stopped by the script's time-out
of 900 s. After a lost lock the testbench searches for every output word
over all the vectors, which in this run grows with the cycle count. A run
now ends once it has more than 40 errors, and the same copy fails in 39 s.

Not run: the long run on the synthesized or final netlist, and a commit
within the long run.
