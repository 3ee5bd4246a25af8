.. ===========================================================================
.. 19_closing.rst : closing run of the scheduler's first entry column
.. ===========================================================================

===========================================================
Run 19: closing run with the scheduler's first entry column
===========================================================

The proof of the lane's side of the ring's rules (Tests, section 4.5) could
not hold on the row scheduler of release 1.0. When a packet's first entry
misses the cycle in which the rotation's coefficients arrive, with no word
at the input or no place in the own FIFO, the scheduler enters its entry
state with the column that the packet before left behind. The own FIFO is
full when the next stage holds back the lane's output credits. The lane
unit bench now runs each lane a second time with 80% of its output credits
held back during the noise and calibration streams, and on the RTL of
release 1.0 every lane failed the scheduler's assertion that a packet's
last word is its last entry::

    lane 0, MULTIPLIERS 4, credits 20%: FAIL (Aborting...)
    [11785000] %Error: alder_lane_scheduler.sv:312: Assertion failed in lane_tb.dut.u_scheduler: 'assert' failed.

Commit 0aeb01e sets the column while the scheduler waits for the
rotation, and every lane then passes both runs at MULTIPLIERS 2, 3, 4 and
6. No run of the top's bench reaches the case, since no lane's output is
held back that long there, and no run of it failed. Release 1.0 keeps the
fault.

1 Closing run
=============

``make signoff`` ran in a fresh clone of commit 0aeb01e with an empty
``build/``. The stages read as below, in the flow's own timing: the
placement estimate up to global route, then the kit's extraction. Setup is
at ss and hold at ff, in ns.

============ ======================================== ========= ========= ===========
Level        Stage                                    Setup     Hold (ff) Slew misses
============ ======================================== ========= ========= ===========
alder_lane   clock tree                               +0.043    +0.050    --
alder_lane   global route, before repair              -1.460    +0.051    79
alder_lane   global route, before antenna repair      -0.072    +0.051    0
alder_lane   global route, repaired after antennas    +0.076    +0.061    0
alder_lane   detailed route, antenna rounds 1 of 4    +0.051    +0.025    0
alder_cce    clock tree                               +0.472    +0.051    --
alder_cce    global route, before repair              +0.504    -0.397    128
alder_cce    global route, before antenna repair      +0.128    +0.097    0
alder_cce    global route, repaired after antennas    +0.169    +0.100    0
alder_cce    detailed route, antenna rounds 7 of 8    -0.135    +0.047    0
alder_cce    ECO, no antenna left                     -0.135    +0.047    0
============ ======================================== ========= ========= ===========

The top's global route found five clock branches over 0.6 ns and put 10
repeaters on them, removing ``clkbuf_1_1__f_clock_root_net``. Two branches
stayed over (``clock_root_net`` at 0.636 ns and
``clknet_5_11__leaf_clock_root_net_regs`` at 0.674 ns, estimate), and
sign-off found no slew miss. The detailed route's seven antenna rounds
(2,408, 602, 183, 78, 34, 37 and 17 diodes) left no net over the ratio.
The top's worst flow path again starts at the ``scan_enable`` port, which
sign-off holds at 0 in func.

2 Sign-off runs
===============

The top passed every check but ``levels``, and the lane every check but
``rtl``::

    SIGNOFF FAIL alder_lane (not signed off): 25 passed; failed: rtl; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL alder_cce (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record

The lane's rtl check proved all 119 outputs equal to the RTL but paired no
register of the final netlist with 26 of the RTL's. Apart from the
rotator's cycle counters, which record 18 also left unpaired, these are
the scheduler's state, the input FIFO's count and read pointer, the own
FIFO's read pointer, three bits of the diagonal cell's operand and factor
registers and one bit of the control's ``jacobi_c``::

    FAIL  rtl          4 of 5 items passed, 779 s
            fail registers: 970 of 4910 registers' next states differ from the RTL: sts_done, sts_saturated, u_control.arrived[0], u_control.arrived[1], u_control.arrived[2] and 965 more
            note: 26 registers of the RTL have no partner: u_scheduler.state[1], u_scheduler.state[0], u_rotator.operand_cycle_q[1], u_rotator.operand_cycle_q[0], u_rotator.product_cycle[1] and 21 more
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The layout and the RTL are the same commit. Commit 3754f85 lists the
scheduler's state and the two FIFOs' counts and read pointers under
``[[retimed]]`` in the lane's sign-off configuration, with that reason. A
trial of the rtl check alone then proved every register and output::

    PASS  rtl          5 of 5 items passed, 138 s
            pass outputs: 119 of 119 outputs proved equal to the RTL
            pass registers: 4940 of 4940 registers' next states proved equal to the RTL

``make signoff`` ran again in the same clone, moved to 3754f85, which
changes no input of a stage, so every stage's stamp matched and only the
sign-off runs and the project's checks ran. Both levels are SIGNOFF PASS
(``runs/signoff_19/``).

::

    SIGNOFF PASS alder_lane: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS alder_cce: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    pass port_skew/func/ss_100C_1v60/clk: 0.32762 ns (at most 0.5), u_regfile/wdata_q[0]$_DFF_P_/CLK at 3.708, mean 4.036; 0 of 117 port registers over

====================== ===================== ===================== =====================
Figure                 Lane, record 18       Lane, record 19       Top, record 19
====================== ===================== ===================== =====================
Verdict                PASS                  PASS                  PASS
Checks passed          26                    26                    29
Setup at ss            +0.029 ns             +0.051 ns             +0.589 ns
Hold, worst corner     +0.064 ns (ff)        +0.025 ns (ff)        +0.047 ns (ff)
Slew misses at ss      none                  none                  none
Port register skew     passed                0.189 ns of 0.3       0.328 ns of 0.5
Antenna nets           none                  none                  none
Cells at synthesis     39,128                39,144                21,757
Cell area (um2)        407,885               409,593               295,513
IR drop                0.013%                0.011%                0.043%
====================== ===================== ===================== =====================

The top's record 18 figures were +0.288 ns of setup, +0.029 ns of hold,
0.355 ns of port register skew and 297,269 um2. The lane's worst setup
path now runs from the scheduler's ``row`` to the own FIFO's data, and the
top's from the ``rst_n`` port to ``u_formatter/out_data[31]``, as in
record 18.

The top's setup, hold and IR figures rest on the SRAM's typical-only model
and are estimates. The routed top of this run is
``doc/figures/alder_cce_final_19.png``.

3 Release runs
==============

``signoff run --release`` ran on each level's outputs of the closing run
at 3754f85, the two beside each other and beside the end of ``make
signoff`` (``runs/signoff_19/alder_lane_release.txt`` and
``alder_cce_release.txt``). No pending row stands. Both pass.

::

    SIGNOFF PASS alder_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS alder_cce: 30 passed; not applicable: lock, frozen, rebuilt, faults

Release 1.1 is the build of commit 3754f85.

4 Project checks
================

The project's own checks ran in the second ``make signoff`` on the
sign-off outputs, and all passed (``runs/signoff_19/flat_timing.txt``,
``insertion.txt`` and ``own_checks.txt``). The first ``make signoff`` ran
them too, with the same figures. The scan shift passed on all ten chains,
the bank read latency is 5 cycles for every lane, port and bank, and no
control output is unknown after reset.

================ ============================================ ============================================
Check            Record 18                                    Record 19
================ ============================================ ============================================
Flat setup, ss   +0.029 ns (the lane's own path)              +0.051 ns (the lane's own path)
Flat hold        +0.029 ns at ff, +0.030 ns at tt             +0.025 ns at ff, +0.070 ns at tt
Insertion, ss    5.722 ns (lane 3 flip-flops)                 5.759 ns (lane 3 flip-flops)
Insertion, tt    3.127 ns                                     3.175 ns
Insertion, ff    2.042 ns                                     2.083 ns
Top flip-flops   4.746 ns at ss                               4.708 ns at ss
Lane clock pins  1.33 to 2.29 ns at ss                        1.35 to 2.21 ns at ss
================ ============================================ ============================================

The top's hold and the bank figures rest on the SRAM's typical-only model
and are estimates.

5 Proofs
========

The lane's side of the ring's rules is now proved by ``lane_elements``
(Tests, section 4.5), which takes the lane's ring interface, decoder,
control, scheduler, rotator, diagonal cell and bank ports with the cell's
datapath cut, and states its own invariant. The proof is one step of
induction as ``bmc3`` over two frames from a free start, with each group of
the invariant on its own output. ``ring_elements`` now also proves the
packet shape at every lane's input and that a command finds no last element
word or retire word held. Both failing changes of ``lane_elements`` end in
a counterexample to the step.

::

    PASS lane_elements        PROVED      754.2 s  rtl/alder_lane_scheduler.sv: holds in 2 frames (734 latches, 25538 AND nodes)
    PASS lane_elements_start  PROVED      160.9 s  rtl/alder_lane_scheduler.sv: holds in 12 frames (731 latches, 23327 AND nodes)
    PASS lane_elements_stale  DIFFERS      79.5 s  rtl/alder_lane_scheduler.sv:209: counterexample in frame 1 (734 latches, 25509 AND nodes)
    PASS lane_elements_latency DIFFERS      81.4 s  rtl/alder_diag.sv:52: counterexample in frame 1 (734 latches, 25538 AND nodes)

A first version of the step, with the terms on one output, was undecided
after 3,074 s, and ``ind -F 2`` after 1,100 s. The proofs that take the
scheduler (``start_ready``, ``hold_packets``, ``recip_reads``,
``norm_idle`` and ``lane_ports``) and their failing changes were run again
on the fixed scheduler, and all pass. With ``lane_elements`` survivor 95 is
settled as unobservable at the ports, on the steps that Tests, section 4.5,
lists as read from the RTL.

6 Not checked
=============

The top's release run ran beside the lane's at four threads. The lane's
four clock chains are still not balanced (lane 3's pin about 0.81 ns after
lane 0's at ss). The first ``make signoff``'s lane sign-off log was replaced
by the second one's, and its rtl lines above come from the same check run
alone on the same database and RTL (``alder_lane_rtl_0aeb01e.txt``). Why
the rtl check paired none of the listed registers was not traced further
than the check's own notes.
