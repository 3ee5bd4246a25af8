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

6 Third round, survivor 95
==========================

The specification leaves the host no way to place a noise or calibration
packet in a lane while a lane command waits or runs. The first complete
calibration vector is held in the input stage until every earlier noise
vector has left the triangle and the reciprocals are formed, a noise
vector that completes in CALIBRATE is dropped, and after the 240th
calibration vector ``in_ready`` stays low until the next run (Alder-CCE
interface, sections 3.1 and 3.2). FREEZE and IDENT are the only commands
before SWEEP, and SWEEP and OUTPUT admit no vector. The input stage holds
one vector, so while the calibration vector waits no other enters. No
bench run was written, and the round took the proof route.

The proof is split at the scheduler's input. ``start_ready`` compares the
scheduler and its mutant under the rule that no noise or calibration word
waits at the scheduler while ``hold`` is high, and proved them equivalent
in 11 to 12 s. ``hold_packets`` proves that the ring interface, decoder,
scheduler and lane control keep that rule, given the ring's rules at the
lane's ports (Tests, section 4.5). These are that at most 16 words are
held, that no noise or calibration word arrives from a command's
``cmd_valid`` until its ``sts_done``, and that a command arrives one at a
time and only after every noise or calibration word that arrived has been
taken. It states its own invariant and proved in 2 to 3 s. Without the
invariant, property directed reachability proved it in about 500 s.

The ring's rules at each lane's ports have no proof, so 95 stays open. The
sequencer sends FREEZE when the input stage's count of vectors in the
triangle is 0, and a proof has to show that a count of 0 leaves no noise,
calibration or retire word and no part-processed vector anywhere in the
ring. That needs a count of the vectors held in each lane, kept through
the lane's FIFO, scheduler, rotator and own FIFO. A unit of the ring
interface, decoder, scheduler, control and rotator, with a port watch of
those counts, was tried once. ``dprove`` stayed undecided after 600 s, and
``bmc3`` reached 14 frames in 300 s. The unit was not kept.

::

    python3 tests/mutants/prove.py start_ready hold_packets
    PASS start_ready          PROVED       12.4 s  rtl/alder_lane_scheduler.sv:122: equivalent (88 latches, 6657 AND nodes)
    PASS hold_packets         PROVED        2.4 s  rtl/alder_lane_ring.sv: property holds (269 latches, 4333 AND nodes)

Each proof was seen to fail. With the rule dropped from the unit,
``start_ready`` found the mutant's difference in frame 0. A calibration
packet started while the rotator is not ready also differed in frame 0,
and ``hold_packets`` found a counterexample in frame 2 when factor words
reach the scheduler as packets.

::

    PASS start_ready_unruled  DIFFERS       0.8 s  rtl/alder_lane_scheduler.sv:122: counterexample in frame 0 (86 latches, 5352 AND nodes)
    PASS start_ready_scale    DIFFERS       0.9 s  rtl/alder_lane_scheduler.sv:124: counterexample in frame 0 (88 latches, 6657 AND nodes)
    PASS hold_packets_factor  DIFFERS       1.9 s  rtl/alder_lane_ring.sv:94: counterexample in frame 2 (269 latches, 4333 AND nodes)

====== ================================ ==================================== ============================================
Number Place                            Second round                         Third round
====== ================================ ==================================== ============================================
95     ``alder_lane_scheduler.sv:122``  open, no difference in 42            open, ``start_ready`` and ``hold_packets``
                                        side-by-side runs                    proved, the ring's rules at the lanes' ports
                                                                             unproved
====== ================================ ==================================== ============================================

That the two proofs compose into the lane is read from the RTL, as for the
other survivors. No side-by-side runs were made in this round, and the
mutant scoring was not run again. Neither the bench nor the RTL changed, so the draw and the
score stay as in section 4.

7 Third round, survivor 96
==========================

Survivor 96 drops ``open_stage4`` from ``reset_hold``, so the idle count
of the lanes' clock tail starts one cycle before the ports open. Take cycle
0 as the last cycle in which the top's ``reset_n`` is low. If
``lanes_active`` stays low in cycles 2 to 6, the mutant's lane clock enable
falls in cycle 7 and the original's in cycle 8, and each lane of the
original takes one more edge, on the values of cycle 8. That is the ninth
edge after the one that first samples ``rst_n`` high. Then the enables
agree again. The lane is idle then, and the side-by-side runs of the
second round found no difference, so no bench run was written and the
round took the proof route.

The proof has three parts, with the units in ``tests/mutants/tail.sv``
(Tests, section 4.6). ``tail_enable`` compares the original and the mutated
reset pipeline and proves that their outputs agree in every cycle, and
their lane clock enables in every cycle but cycle 7 of such a run, a tail
cycle. ``tail_window`` proves that in a tail cycle the enables were high in
each of the six cycles before. ``tail_settle`` takes one lane from a free
state through a flush and six idle edges and proves that one more edge
changes no register behind a clock gate but four that take a lane input at
every edge, ``op_q``, ``arg_q``, ``cal_shift`` and ``in_word_q``, and that
the lane is then idle. ``tail_step`` proves that from an idle state those
four reach no other register and no output at the lane's next edge. The
quiet window rule, that a lane sees no command, ring word, credit or clear
in the cycles after a reset until ``lanes_active`` rises, is proved on the
top by ``tail_inputs``, given that no lane sends a ring word or a credit
in the window. ``tail_quiet`` proves that of the lane under the rule. Each
assumes the other in earlier cycles only, and both are also proved with
96's change in place.

Together they give the equivalence. Outside the reset pipeline the two
designs have the same logic, and the pipeline's outputs agree but for the
lanes' enables in a tail cycle, which reach only the lanes. Until a tail
cycle the two designs therefore hold the same state. Before it, each lane
has taken its flush edges and six idle edges under the quiet window rule,
as ``lane_settle`` drives it. The original's lanes then take their extra
edge, after which the two designs' lanes differ at most in the four
captures. All lane outputs are registers outside these four, so they
agree, and so does the rest of the top. The enables agree again from cycle
8 on, so the next edge of a lane, whenever it comes, is taken in both
designs, and after it the lanes hold the same state. Until then neither
design changes a register behind a lane's gates. A later reset starts the
argument again from equal states. The four lanes are one module with a
tied ``lane_id``, which the lane proofs leave free and fixed, so they cover
each lane.

A first formulation compared two lanes and the reset pipeline from a free
state through a reset of 16 cycles and the tail. ``bmc3`` reached 17 of
the 28 frames it needed in 1,000 s, and the formulation was dropped for
the split above. The lane proofs rebuild the unit's registers around its
logic, so that a gated clock is an enable and two copies can share their
state.

::

    python3 tests/mutants/prove.py tail_enable tail_window tail_settle tail_step tail_quiet tail_quiet_mutant tail_inputs tail_inputs_mutant
    PASS tail_enable          PROVED        0.3 s  rtl/alder_cce_reset.sv:40: equivalent (35 latches, 237 AND nodes)
    PASS tail_window          PROVED        0.2 s  rtl/alder_cce_reset.sv: property holds (20 latches, 115 AND nodes)
    PASS tail_settle          PROVED      139.0 s  rtl/alder_lane.sv: holds in all 14 frames (9252 latches, 130084 AND nodes)
    PASS tail_step            PROVED      130.9 s  rtl/alder_lane.sv: equivalent (0 latches, 83769 AND nodes)
    PASS tail_quiet           PROVED      267.5 s  rtl/alder_lane.sv: property holds (4573 latches, 106149 AND nodes)
    PASS tail_quiet_mutant    PROVED      307.4 s  rtl/alder_lane.sv: property holds (4572 latches, 106145 AND nodes)
    PASS tail_inputs          PROVED       18.8 s  rtl/alder_cce.sv: property holds (1138 latches, 13364 AND nodes)
    PASS tail_inputs_mutant   PROVED       18.3 s  rtl/alder_cce.sv: property holds (1138 latches, 13364 AND nodes)
    8 passed, 0 failed

Each method was seen to fail on a change (``--observable``). A tail of
three cycles made ``tail_enable`` differ in frame 8, and a tail of two
cycles broke ``tail_window`` in frame 8. With the quiet window rule
dropped, ``tail_settle`` found a changed register in frame 8 and
``tail_quiet`` a ring word in frame 22. ``tail_step`` found a difference
when a ring word may wait in the lane's input register, and
``tail_inputs`` a clear in the window when ``lanes_active`` rises a cycle
after START.

::

    PASS tail_enable_short    DIFFERS       0.2 s  rtl/alder_cce_reset.sv:17: counterexample in frame 8 (35 latches, 236 AND nodes)
    PASS tail_window_short    DIFFERS       0.2 s  rtl/alder_cce_reset.sv:17: counterexample in frame 8 (20 latches, 116 AND nodes)
    PASS tail_settle_free     DIFFERS     112.8 s  rtl/alder_lane.sv: counterexample in frame 8 (9252 latches, 130049 AND nodes)
    PASS tail_step_word       DIFFERS     129.4 s  rtl/alder_lane.sv: counterexample (0 latches, 83768 AND nodes)
    PASS tail_quiet_free      DIFFERS     256.1 s  rtl/alder_lane.sv: counterexample in frame 22 (4573 latches, 106143 AND nodes)
    PASS tail_inputs_late     DIFFERS      19.8 s  rtl/alder_cce_sequencer.sv:205: counterexample in frame 22 (1138 latches, 13363 AND nodes)
    6 passed, 0 failed

====== ================================ ==================================== ============================================
Number Place                            Second round                         Third round
====== ================================ ==================================== ============================================
96     ``alder_cce_reset.sv:40``        open, no difference in 55            proved equivalent at the ports by eight
                                        side-by-side runs                    proofs, but for the power-up case below
====== ================================ ==================================== ============================================

The mutant scoring was run once more, with
``signoff run signoff/alder_cce.toml --only design,bench,mutants -j 2``
into ``/var/cache/alder-build/mut/s7_96``, while other runs shared the
machine. It drew the same mutants, and 96 is still a survivor
there, since the score counts only bench kills. The proofs are recorded
here and in Tests, section 4.6.

::

    PASS  bench        13 of 13 items passed, 114 s
    PASS  mutants      2 of 2 items passed, 1500 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

=============== ============== ================= ==========
Run             All (bar 26)   Control (bar 14)  Time
=============== ============== ================= ==========
round 2, second 26 of 30       14 of 20          1,637 s
round 3, 96     26 of 30       14 of 20          1,500 s
=============== ============== ================= ==========

The following were not checked. ``tail_enable``, ``tail_window`` and
``tail_inputs`` start from zeros, as the proofs of section 3 do, and the
lane proofs from a free state. At power-up the reset pipeline holds its
power-up value until the first edge loads ``rst_n``. If that value opens
the mutant's tail a cycle early, a lane can take one edge in one design and
not in the other before it is flushed, and whether the lane's registers
without reset then differ at a port was not examined. That the units
compose into the top, with the enables reaching only the lanes and each
lane wired as in ``lane_settle`` and ``lane_quiet``, is read from the RTL.
The clock gate is modelled by its function, with the latch open while
``clk`` is low, as in the bench's cell model, and the kit's model was not
used.
