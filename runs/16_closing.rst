.. ===========================================================================
.. 16_closing.rst : slew after antenna repair, reserved input, closing run
.. ===========================================================================

==================================================================
Run 16: slew after antenna repair, the reserved input, closing run
==================================================================

Run record 15 left the lane open on slew and capacitance at two nets, and
the top open on one antenna net, 35 slew pins and the lane's verdict. Both
causes were found at global route, each fix was judged on a trial of the
global-route stage from record 15's clocked databases, and one ``make
signoff`` from a clean checkout of commit 1ae4180 then rebuilt both levels
and ran sign-off and the project's own checks.

1 Lane slew after antenna repair
================================

The lane's misses of record 15 were two nets: ``u_control/_0337_`` from a
``mux4_2`` to one ``a22oi_1`` 552 um away, with 11 antenna diodes, and
``net6900`` from a ``buf_2`` to seven gates over 513 um, with four. Read
again in the global-route estimate of record 15's ``groute.odb``, the first
was already over its limit there.

::

    u_control/_1189_/X                      1.50    1.65   -0.15 (VIOLATED)
    u_control/_1189_/X                      0.19    0.21   -0.02 (VIOLATED)

The global-route stage repairs design and timing, and then repairs
antennas with diodes and reroutes. The repair had passed these nets, and
the antenna repair's diodes and detours then slowed them. A first trial
that only cut the lane's nets at 400 um left no miss before the antenna
repair and 25 slew pins and 2 capacitance pins over after it, worst 1.79 ns on ``u_ring/_064_`` (a
``mux2_1`` driving 308 um with seven diodes). The stage now repairs design
and timing again after the antenna repair, and runs the antenna repair once
more for the nets that this splits.

The second repair stopped at first with EST-0104 (inconsistent parasitics
state): the antenna repair leaves its nets pending, and a global-route
estimate does not clear them. A placement estimate just before the
global-route estimate does. With the lane's 400 um limit in the second
repair as well, it buffered 142 nets again and setup fell from +0.019 to
-0.550 ns, so the second repair takes no wire length and is followed by
timing repair.

===================================== ============ ============ =====================
Global route of the lane (ss)         Setup (ns)   Slew misses  Worst slew slack (ns)
===================================== ============ ============ =====================
Record 15, after antenna repair       -0.117       13 pins      -0.155
Cut at 400 um, after antenna repair   -0.032       25 pins      -0.298
Repair again, cut at 400 um           -0.550       0            +0.302
Repair again without cut, and timing  +0.081       0            +0.302
===================================== ============ ============ =====================

2 Top antenna and slew
======================

The top's antenna net and all 35 of its slew pins were one net,
``net11666``, from ``place11666`` (a ``buf_2``) up the lane's west edge on
met4 to ``u_lane0/cmd_arg[3]``, with 36 diodes that the route stage's eight
rounds had put on it. The lane reserves ``cmd_arg[3]`` and does not read
it, so inside the lane the pin reaches no gate. The lane's abstract gave
every input a gate area of 0.06 um2, and with it about 430 um of met4
reads a side-area ratio of 11,466.93, which no number of diodes on the
net brought under 8,516.24. The abstract now gives the gate area only to
the 128 inputs that reach a gate, and none to ``cmd_arg[3]``. A trial of
the top's global-route stage with the new repair read setup -0.104 ns at
ss, as in record 15.

3 Top antenna after the route stage
===================================

In the closing run the top's route stage took eight antenna rounds (2,383,
519, 193, 97, 106, 67, 37 and 33 diodes) and left one net over the ratio,
``net12155`` on met3 at ``u_lane3/xb_rd_data[26]``, 8,538.53 against
8,516.24 on side area. Its first sign-off run read the same net. The top's
ECO stage now repairs antennas only (``flow/eco_antenna.tcl``): it removes
the fillers, puts diodes on the nets that the check reports, routes what
they touch and keeps the rest of the routed database. On the routed top of
this run one round took the net under.

::

    eco: 1 nets over the ratio in the routed database
    eco: antenna round 1, 11 diodes added, 0 nets over the ratio

The design and timing repair of ``flow/eco.tcl`` stays the lane's ECO
stage and is not run by default.

4 Top clock branch
==================

The top's first sign-off run read 13 clock pins over the slew limit at ss,
worst ``clkbuf_leaf_24_clock_root_net_regs/A`` at 1.575 ns against 1.0,
and a port register skew of 0.724 ns against 0.5. All of them sit on one
branch of the tree. ``clkbuf_5_21__f_clock_root_net_regs`` stands at
(962.8, 1207.7) um and drives nine leaf buffers at y 2,274 to 2,426 um, about
1,150 um away, the leaves of the input stage's registers. The tree builder
placed the branch so in the clock stage of this run, and record 15's tree,
built on other lane views, had no such branch. The clock stage's placement
estimate read 0.80 ns at those pins, under the limit, and no later stage
repairs clock nets.

::

    fail slew/func/ss_100C_1v60: 13 pins over; worst clkbuf_leaf_24_clock_root_net_regs/A 1.575 ns (at most 1)
    fail port_skew/func/ss_100C_1v60/clk: 0.72407 ns (at most 0.5), u_input/word_tag[1]$_DFF_P_/CLK at 4.837, mean 4.113; 27 of 117 port registers over

The fix belongs in the clock stage, which both levels share: a repeater on
clock nets longer than the estimate can carry. That rebuilds both levels,
about four hours, and did not fit in this run. Both rows are pending.

5 Closing run
=============

``make signoff`` ran in a fresh clone of commit 1ae4180 with an empty
``build/``. The lane went through sign-off with SIGNOFF PASS. The top's
first sign-off run gave SIGNOFF FAIL on the antenna net of section 3 and
on the clock branch of section 4, for which no pending row stood. Commit
b8c7b36 then made the antenna ECO the top's final source and listed the
clock branch, and ``make signoff`` went on in the same checkout at that
commit. The stages rerun only when the content of their inputs changes,
so the top's ECO stage, its final database, the hand-off and both sign-off
runs ran again, and every stage before them was kept as built. A clean
run at b8c7b36 builds the same databases.

The stages read as below, in the flow's own timing: the placement estimate
up to global route, then the kit's extraction. Setup is at ss and hold at
ff, in ns.

============ ======================================== ========= ========= ===========
Level        Stage                                    Setup     Hold (ff) Slew misses
============ ======================================== ========= ========= ===========
alder_lane   clock tree                               +0.051    +0.054    --
alder_lane   global route, before repair              -1.309    +0.076    44
alder_lane   global route, before antenna repair      +0.019    +0.076    0
alder_lane   global route, repaired after antennas    +0.081    +0.075    0
alder_lane   detailed route, antenna rounds 2 of 4    +0.029    +0.070    0
alder_cce    clock tree                               +0.222    +0.051    --
alder_cce    global route, before repair              +0.483    -0.090    130
alder_cce    global route, before antenna repair      -0.041    +0.051    0
alder_cce    global route, repaired after antennas    -0.038    +0.052    0
alder_cce    detailed route, antenna rounds 8 of 8    -0.433    +0.032    13
alder_cce    ECO, one antenna round                   -0.449    +0.036    11
============ ======================================== ========= ========= ===========

The lane's detailed route needed two antenna rounds (32 diodes, then 3).
The top's worst flow path runs from the ``scan_enable`` port into
``u_lane0``, as in record 15: the flow's SDC leaves ``scan_enable`` free so
that shift paths are repaired with func, and sign-off holds it at 0 in
func. The top's slew misses in the flow are the clock pins of section 4.

6 Sign-off runs
===============

Both levels went through ``signoff run --record`` whole
(``runs/signoff_16/alder_lane.txt`` and ``alder_cce.txt``). The lane is
SIGNOFF PASS with 26 checks passed. The top is SIGNOFF OPEN with 27 checks
passed and ``clocks`` and ``electrical`` open, on the branch of section 4.
Its ``antenna`` and ``levels`` checks pass. The ``lock`` check reads N/A,
since the clean clone has no locked limits beside it.

====================== ===================== ===================== ===================== =====================
Figure                 Lane, record 15       Lane, record 16       Top, record 15        Top, record 16
====================== ===================== ===================== ===================== =====================
Verdict                OPEN                  PASS                  OPEN                  OPEN
Checks passed          25                    26                    26                    27
Setup at ss            +0.056 ns             +0.029 ns             +0.750 ns             +0.797 ns
Hold, worst corner     +0.063 ns             +0.064 ns (ff)        +0.047 ns             +0.036 ns (ff)
Slew misses at ss      25 pins               none                  35 pins               11 clock pins
Capacitance misses     2 pins                none                  none                  none
Port register skew     passed                passed                passed                0.722 ns of 0.5
Antenna nets           none                  none                  1                     none
Cells at synthesis     39,128                39,128                21,757                21,757
Cell area (um2)        399,572               407,885               297,107               296,577
IR drop                0.013%                0.013%                0.043%                0.043%
====================== ===================== ===================== ===================== =====================

The top's setup, hold and IR figures rest on the SRAM's typical-only model
and are estimates. The lane's cell area grew by the repeaters of its
400 um cut and of the second repair. The routed layouts of both levels
from this run are ``doc/figures/alder_cce_final_16.png`` and
``alder_lane_final_16.png``.

7 Release runs
==============

``signoff run --release`` ran on each level's outputs of the closing run
(``runs/signoff_16/alder_lane_release.txt`` and
``alder_cce_release.txt``). A release allows no pending row. The lane's
release run passes, and the top's fails on the two rows of section 4.

::

    SIGNOFF PASS alder_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF FAIL alder_cce (not signed off): 28 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, faults

Release 1.0 is not declared, since the top is not signed off.

8 Project checks
================

The project's own checks ran in the same ``make signoff`` on the sign-off
outputs, and all passed (``runs/signoff_16/flat_timing.txt``,
``insertion.txt`` and ``own_checks.txt``). The scan shift passed on all
ten chains, the bank read latency is 5 cycles for every lane, port and
bank, and no control output is unknown after reset.

================ ============================================ ============================================
Check            Record 15                                    Record 16
================ ============================================ ============================================
Flat setup, ss   +0.056 ns                                    +0.029 ns (the lane's own path)
Flat hold        +0.047 ns at ff, +0.055 ns at tt             +0.036 ns at ff, +0.038 ns at tt
Insertion, ss    5.548 ns (lane 3 flip-flops)                 5.739 ns (lane 3 flip-flops)
Insertion, tt    3.036 ns                                     3.136 ns
Insertion, ff    1.985 ns                                     2.047 ns
================ ============================================ ============================================

The top's hold and the bank figures rest on the SRAM's typical-only model
and are estimates. Insertion keeps 0.26 ns of margin to 6.0 ns at ss,
against 0.45 ns in record 15: lane 3's clock pin is reached at 2.30 ns,
against 2.10 ns.

9 Not checked
=============

The fix for the top's clock branch was not run: it changes the clock
stage of both levels. Its cause was read from the databases and the
sign-off reports only. The lane's four clock chains are still not
balanced. The top's ECO stage was judged on one trial and on the closing
run, both on the same routed database. The lane's global-route changes
were judged on trials from record 15's clocked lane and then on the
closing run; their effect on a lane placed differently was not tried.
