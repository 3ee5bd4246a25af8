.. ===========================================================================
.. 14_mutants.rst : the top's control survivors and their proofs
.. ===========================================================================

=======================================
Run 14: the top's control survivors
=======================================

The top's control figure stood exactly on its bar, 14 of 20 mutants caught
against 14. Each of the six control survivors of the current draw was read
against the RTL, for a legal input sequence that shows it at a port or for
a formal proof that none does. The first round proved one survivor
equivalent and left five open.

A second round took the five open survivors again. It proved 101, 105 and
109 equivalent at the ports, each with smaller units whose rules are proved
in turn, multipliers cut out of the miter and an invariant that the proof
states itself. For 95 and 96 no input sequence was found that shows them at
a port, in side-by-side runs of the bench on the design and on each mutant,
and neither has a proof. No bench run was added, so the score is unchanged.
The RTL, the draw and the mutant settings were not changed.

1 Draw
======

Every run used
``signoff run signoff/alder_cce.toml --only design,bench,mutants -j 2``.
The first round's first run went into ``/var/cache/alder-build/mut/first``
before any change, and the second round's into ``/var/cache/mut6/first``.
Both drew the same mutants and scored the same. The second round's lines
were these.

::

    PASS  mutants      2 of 2 items passed, 1488 s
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
input free, and proved them equivalent in 13 to 20 s.

The extra compare (105) writes ``best_valid``, ``best_norm`` and
``best_column`` once after a reset, a clear or ``select_clear``. The next
``select_leading`` clears ``best_valid``, so the first unselected column
replaces them, and ``leading_column`` is read only with ``leading_ready``.
The compared column is 0, since ``scan_column`` is 0 whenever a selection
reset of one cycle can begin, so no extra ``leading_ready`` or selection
results. The first round's proof stayed undecided after 900 s of property
directed reachability. The second round compares the two formatters by
induction over an invariant that the proof states: the selection registers
of the two copies agree but for the extra compare and its result, one
column is selected per selection, and while no best column is held every
column before the next compare is selected. Counting the selections needs
two more rules, that a selection starts only after the last one ended and
that at most 16 start between two selection resets. The sequencer starts at
most ``run_leading`` selections after each ``select_clear``, one at a time,
and the register file caps ``run_leading`` at 16 (Alder-CCE interface,
section 2.2). ``leading_rules`` proves that cap and that ``run_leading``
changes only after a cycle in IDLE or reset. ``compare_valid_rules`` proves
that the sequencer keeps all four selection rules, given that rule and a
``reset_n`` low for at least two cycles. ``compare_valid`` proved in 5 to
7 s.

The extra factor load (109) happens only when a clear arrives at forming
step 21. ``factor_a_q`` is reloaded before any product of it is used
(``qr_scale`` at QR step 7, ``form_mantissa`` at forming step 2), and the
norm accumulators take the port operands, since norm words never arrive
while the cell is busy (its ``norm_idle`` assertion). The first round's
proof on the diagonal cell stopped at its CPU limit of 1,200 s, since the
two copies' multiplier registers differ for some cycles and register
correspondence can't merge them. The second round cut the four multipliers
out of the miter (Tests, section 4.1) and stated the invariant: the cell's
sequencer and strobes follow ``op_q`` and ``step_q``, the factor registers
of the two copies differ only from a clear until their next load, and the
multipliers see different inputs only in cycles whose products nothing
takes. ``form_scale_n`` proved in 39 to 46 s. ``norm_idle`` proves the
rule it assumes on the scheduler, control and cell together, in 14 s.

The extra reciprocal strobes (101) overwrite the cell's ``recip_inv``,
``recip_shift`` and ``recip_zero`` during QR and forming, and load the
reciprocal unit early, which the root's start reloads at QR step 6 and
forming step 9. The lane control stores a reciprocal only in FREEZE while
it waits, and in FREEZE no QR or forming can run, since the scheduler is
held while a command waits or runs. The first round's proof on the
scheduler, control and cell together (2,486 latches) stopped at its CPU
limit of 1,200 s in register correspondence. The second round split it in
two. ``next_recip`` compares the two cells with the multipliers cut out,
with ``recip_valid`` compared while a reciprocal is pending and the other
three reciprocal outputs with that ``recip_valid``, every other output in
every cycle, and every input free. Its invariant says that the reciprocal
unit of the two copies agrees from the cycle after its last load, the
quotient four bits a cycle. It proved in 34 to 40 s. ``recip_reads``
proves on the scheduler, control and cell that the control waits in FREEZE
only while the cell has a reciprocal pending, in 2 to 3 s.

The ignored hold (95) matters only if a noise or calibration packet waits in
a lane while a command waits or runs. The sequencer sends FREEZE after the
triangle has drained, IDENT after it is empty again, and every other command
in SWEEP and OUTPUT, when no packet is in the ring. ABORT and reset clear the
lanes' FIFOs. A proof needs the input stage, the ring and the lanes
together, and was not attempted. ``recip_reads`` does fail with 95's change
in place (Tests, section 4.3), so the hold is what keeps a QR away from a
waiting FREEZE.

The early end of the reset tail (96) drops one clock edge of every lane,
about the ninth after ``rst_n`` is first sampled high, when the lanes have
left reset and have seen idle inputs for about five edges. If START arrives
before then, both tails are replaced by the run's enable. If START arrives
in the one cycle between the two ends, the mutant's lanes miss one idle
edge before the clear that START performs. A proof needs a whole lane, to
show that an idle lane's edge changes nothing that an output later shows,
and was not attempted.

The second round looked for an input sequence that shows 95 or 96 with
``tests/mutants/compare.py`` (Tests, section 4.4). It runs the bench on the
design and on one mutant side by side and compares every output in every
cycle, valid or not. Its own run ``reset_tail`` writes START a chosen
number of cycles after reset, so that it lands in the lanes' clock tail,
and streams case ``short_b`` at the reset configuration to the end of the
run. The runs below found no output that differed in any cycle. With a
change to STATUS that shows at the ports (``status_busy``) the same script
reported a difference in cycle 54 of ``gaps``::

    status_busy +test=gaps +seed=1           DIFFERS cycle 54 (short_a: NOISE): reg_ack 1/1 reg_rdata 00000009/00000001 ...

========== ======================================================== ========================
Mutants    Runs                                                     Result
========== ======================================================== ========================
95, 96,    the ten bench runs of ``design.json``                    no difference in 50 runs
101, 105,
109
95, 96     ``gaps``, ``abort``, ``reset_phases`` and ``reset_min``, no difference in 64 runs
           seeds 11 to 18
96         ``reset_tail``, START written 0 to 12 cycles after       no difference in 13 runs
           reset and taken in each of the 10 cycles from the port's
           opening on
========== ======================================================== ========================

3 Proofs
========

The proofs are ``python3 tests/mutants/prove.py``, described in Tests,
section 4. Only a completed proof passes, and no proof is left undecided.

=================== =============================================== ================ ==========
Proof               Unit                                            Result           Time
=================== =============================================== ================ ==========
quiet_count         sequencer                                       proved           13 to 20 s
compare_valid       formatter under the selection rules             proved           5 to 7 s
compare_valid_rules sequencer keeps the selection rules             proved           60 to 79 s
leading_rules       register file keeps the ``run_leading`` rule    proved           0.1 to 0.3 s
form_scale_n        diagonal cell under ``norm_idle``, cut          proved           39 to 46 s
norm_idle           scheduler, control and cell keep ``norm_idle``  proved           14 s
next_recip          diagonal cell, reciprocal outputs while pending proved           34 to 40 s
recip_reads         scheduler, control and cell read them only then proved           2 to 3 s
=================== =============================================== ================ ==========

Each method was seen to fail on a change that shows at the ports
(``--observable``). With bit 1 of ``quiet_count + 3'd1`` stuck at 1,
``quiet_count`` found a difference in frame 24. With the ``reset_n`` rule
dropped, ``compare_valid_rules`` found a one-cycle reset that ends a
selection, in frame 89. The cut proofs ``next_recip`` and ``form_scale_n``
found a difference in frame 1 when ``busy`` falls during a reciprocal, and
``compare_valid`` when ``words_received`` counts two a word.
``recip_reads`` failed in frame 2 with 95's change, ``norm_idle`` in frame 1
when norm words leave the control outside its stream state, and
``leading_rules`` in frame 5 without the cap at 16.

::

    PASS next_recip_busy      DIFFERS       9.8 s  rtl/alder_diag.sv:163: counterexample in frame 1 (1443 latches, 56235 AND nodes)
    PASS form_scale_n_busy    DIFFERS       8.9 s  rtl/alder_diag.sv:163: counterexample in frame 1 (1443 latches, 57231 AND nodes)
    PASS recip_reads_unheld   DIFFERS       1.4 s  rtl/alder_lane_scheduler.sv:122: counterexample in frame 2 (217 latches, 7876 AND nodes)

4 Result
========

====== ================================== ==================================== ==============================================
Number Place                              First round                          Second round
====== ================================== ==================================== ==============================================
95     ``alder_lane_scheduler.sv:122``    open, reasoned only                  open, no difference in 42 side-by-side runs
96     ``alder_cce_reset.sv:40``          open, reasoned only                  open, no difference in 55 side-by-side runs
99     ``alder_cce_sequencer.sv:260``     ``quiet_count``, proved equivalent   unchanged
101    ``alder_diag.sv:135``              open, ``next_recip`` undecided       ``next_recip`` and ``recip_reads``, proved
105    ``alder_cce_formatter.sv:178``     open, ``compare_valid`` undecided    ``compare_valid``, ``compare_valid_rules`` and
                                                                               ``leading_rules``, proved
109    ``alder_diag.sv:139``              open, ``form_scale_n`` undecided     ``form_scale_n`` and ``norm_idle``, proved
====== ================================== ==================================== ==============================================

The second round's second run, into ``/var/cache/mut6/second``, read the
lines below, with the same six control survivors. Neither the bench nor the
RTL changed, so the draw and the score are the same, and the proofs do not
enter sign-off's count. Its bench step noted that the ten runs took 40 s in
all, against 107 s for the whole step in the first run and 137 s here,
while a place-and-route run held most of the machine.

::

    PASS  bench        13 of 13 items passed, 137 s
            note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1637 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

=============== ============== ================= ==========
Run             All (bar 26)   Control (bar 14)  Time
=============== ============== ================= ==========
round 1, first  26 of 30       14 of 20          1,546 s
round 1, second 26 of 30       14 of 20          1,415 s
round 2, first  26 of 30       14 of 20          1,488 s
round 2, second 26 of 30       14 of 20          1,637 s
=============== ============== ================= ==========

5 Not checked
=============

Survivors 95 and 96 have no proof. The side-by-side runs only show that the
bench's input sequences, some more seeds and START at each cycle of the
reset tail leave every output the same. The proofs of 101, 105 and 109
hold for units with free inputs under rules that are proved on other units
of the unchanged RTL; that the rules and the units compose into the top is
read from the RTL, not proved. The cut proofs take the multiplier to be a
function behind one register, which is read from ``alder_diag_mult.sv``.
The top's control figure stays on its bar, and a change that draws one
more control survivor would fail it. The survivors of the draw over all
modules were not examined.
