.. ===========================================================================
.. 14_mutants.rst : the top's control survivors and their proofs
.. ===========================================================================

=======================================
Run 14: the top's control survivors
=======================================

The top's control figure stood exactly on its bar, 14 of 20 mutants caught
against 14. Each of the six control survivors of the current draw was read
against the RTL, for a legal input sequence that shows it at a port or for
a formal proof that none does. No bench run was added, since no legal input
that shows a survivor at a port was found. One survivor is proved
equivalent, and five are left open. The RTL, the draw and the mutant
settings were not changed.

1 Draw
======

Both runs used
``signoff run signoff/alder_cce.toml --only design,bench,mutants -j 2``,
the first into ``/var/cache/alder-build/mut/first`` before any change. Its
mutant lines were these.

::

    PASS  mutants      2 of 2 items passed, 1546 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

The six control survivors are listed below with what each changes.

====== ====================================== ============================================== =================================================
Number Place                                  Change                                         Effect
====== ====================================== ============================================== =================================================
95     ``alder_lane_scheduler.sv:122`` (lane  ``!hold`` stuck at 1 in ``start_ready``        a packet may start while a lane command waits
       1)                                                                                    or runs
96     ``alder_cce_reset.sv:40``              ``open_stage4`` stuck at 1 in ``reset_hold``   the lanes' clock tail after reset ends one cycle
                                                                                             early
99     ``alder_cce_sequencer.sv:260``         bit 2 of ``quiet_count + 3'd1`` stuck at 1     the landing counter runs 0, 5, 6, 7, 4
101    ``alder_diag.sv:135`` (lane 3)         ``next_recip`` stuck at 1                      reciprocal strobes also at steps 1 and 6 of QR
                                                                                             and forming
105    ``alder_cce_formatter.sv:178``         ``compare_valid`` set, not cleared, by a       one extra compare of column 0 after each
                                              selection reset                                selection reset
109    ``alder_diag.sv:139`` (lane 2)         ``clear`` stuck at 0 for ``form_scale_n``      a clear at forming step 21 loads the factor
                                                                                             registers once more
====== ====================================== ============================================== =================================================

2 Survivors
===========

The landing counter (99) reaches 4 after four quiet cycles either way, and
``landed`` reads nothing else of it. The proof ``quiet_count`` compares the
original and the mutated sequencer at every output, from zeros, with every
input free, and proved them equivalent in 13 to 16 s.

The extra compare (105) writes ``best_valid``, ``best_norm`` and
``best_column`` once after a reset, a clear or ``select_clear``. The next
``select_leading`` clears ``best_valid``, so the first unselected column
replaces them, and ``leading_column`` is read only with ``leading_ready``.
The compared column is 0, since ``scan_column`` is 0 whenever a selection
reset of one cycle can begin, so no extra ``leading_ready`` or selection
results. The proof is split in two. ``compare_valid_rules`` shows that the
sequencer starts no selection in the first cycle after a selection reset
and that a selection reset during a selection lasts two cycles or more,
given a ``reset_n`` low for at least two cycles (Alder-CCE interface,
section 3.3). It proved in 2 to 8 s. ``compare_valid`` compares the two
formatters under those rules. It was undecided after 300 s and again after
900 s of property directed reachability, with 1,143 latches left after
register correspondence. A localization abstraction of that miter to 190 latches was
also undecided after 300 s, and a bounded check found no difference in 34
cycles. A first attempt with the sequencer and formatter together was
undecided after 900 s.

The extra factor load (109) happens only when a clear arrives at forming
step 21. ``factor_a_q`` is reloaded before any product of it is used
(``qr_scale`` at QR step 7, ``form_mantissa`` at forming step 2), and the
norm accumulators take the port operands, since norm words never arrive
while the cell is busy (its ``norm_idle`` assertion). The proof
``form_scale_n`` on the diagonal cell under that rule stopped at its CPU
limit of 1,200 s with 1,574 of 1,940 latches left, since the two copies'
multiplier registers differ for some cycles and register correspondence
can't merge them.

The extra reciprocal strobes (101) overwrite the cell's ``recip_inv``,
``recip_shift`` and ``recip_zero`` during QR and forming, and load the
reciprocal unit early, which the root's start reloads at QR step 6 and
forming step 9. The
lane control stores a reciprocal only in FREEZE while it waits, and in FREEZE
no QR or forming can run, since the scheduler is held while a command waits
or runs. The proof ``next_recip`` on the scheduler, control and cell
together (2,486 latches) stopped at its CPU limit of 1,200 s in register
correspondence.

The ignored hold (95) matters only if a noise or calibration packet waits in
a lane while a command waits or runs. The sequencer sends FREEZE after the
triangle has drained, IDENT after it is empty again, and every other command
in SWEEP and OUTPUT, when no packet is in the ring. ABORT and reset clear the
lanes' FIFOs. A proof needs the input stage, the ring and the lanes
together, and was not attempted.

The early end of the reset tail (96) drops one clock edge of every lane,
about the ninth after ``rst_n`` is first sampled high, when the lanes have
left reset and have seen idle inputs for about five edges. If START arrives
before then, both tails are replaced by the run's enable. A proof needs a whole lane, to show
that an idle lane's edge changes nothing that an output later shows, and was
not attempted.

3 Proofs
========

The proofs are ``python3 tests/mutants/prove.py`` (settled) and
``python3 tests/mutants/prove.py --open`` (undecided), described in Tests,
section 4. Only a completed proof passes.

======================= ============================================= ========== ==================================
Proof                   Unit                                          Result     Time
======================= ============================================= ========== ==================================
quiet_count             sequencer                                     proved     13 to 16 s
compare_valid_rules     sequencer, selection rules                    proved     2 to 8 s
compare_valid           formatter under the selection rules           undecided  900 s reachability step
form_scale_n            diagonal cell under ``norm_idle``             undecided  1,200 s CPU limit
next_recip              scheduler, lane control and diagonal cell     undecided  1,200 s CPU limit
======================= ============================================= ========== ==================================

The two proofs that passed were each seen to fail once on a change that
shows at the ports (``--observable``). With bit 1 of ``quiet_count + 3'd1`` stuck at 1 the
counter lands after two quiet cycles and ``quiet_count`` found a difference
in frame 24. With the ``reset_n`` rule dropped, ``compare_valid_rules``
found a one-cycle reset that ends a selection, in frame 89.

4 Result
========

====== ================================== ======================================
Number Place                              Settled by
====== ================================== ======================================
95     ``alder_lane_scheduler.sv:122``    open, reasoned only
96     ``alder_cce_reset.sv:40``          open, reasoned only
99     ``alder_cce_sequencer.sv:260``     ``quiet_count``, proved equivalent
101    ``alder_diag.sv:135``              open, ``next_recip`` undecided
105    ``alder_cce_formatter.sv:178``     open, ``compare_valid`` undecided
109    ``alder_diag.sv:139``              open, ``form_scale_n`` undecided
====== ================================== ======================================

The second run, into ``/var/cache/alder-build/mut/second``, read the lines
below, with the same six control survivors. Neither the bench nor the RTL
changed, so the draw and the score are the same, and the proof above does
not enter sign-off's count.

::

    PASS  mutants      2 of 2 items passed, 1415 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

========== ============== ================= ==========
Run        All (bar 26)   Control (bar 14)  Time
========== ============== ================= ==========
first      26 of 30       14 of 20          1,546 s
second     26 of 30       14 of 20          1,415 s
========== ============== ================= ==========

5 Not checked
=============

Survivors 95 and 96 have no proof, and the proofs of 101, 105 and 109
ended undecided, so those five rest on the reading above. The top's control
figure stays on its bar, and a change that draws one more control survivor
would fail it. The survivors of the draw over all modules were not
examined.
