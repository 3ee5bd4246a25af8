.. ===========================================================================
.. 15_closing.rst : causes of the record-13 misses and the closing run
.. ===========================================================================

===================================================
Run 15: causes of the record-13 misses, closing run
===================================================

Run record 13 left the lane open on its rtl check, on 13 clock pins and on
slew at 10 pins, and the top open on one antenna net, 35 slew pins, 7 clock
pins and the lane's verdict. Each class was traced to its cause on the
databases of record 13, and each fix was judged on a trial of the stage
that it changes. One ``make signoff`` from a clean checkout then rebuilt
both levels and ran sign-off and the project's own checks. The lane is
SIGNOFF OPEN on slew and capacitance only, the top on one antenna net,
slew on diodes and the lane's verdict, and both release runs fail on those.

1 Lane RTL equivalence
======================

The diagonal cell is synthesized flat on its own, with the lane's
``SYNTH_ARGS``, so Yosys's FSM passes ran on it. They took the cell's
two-bit sequencer register ``op_q`` as a state machine and recoded it one-hot.

::

    Found FSM state register alder_diag.op_q.
    Recoding FSM `$fsm$\op_q$6976' from module `\alder_diag' using `auto' encoding:
      mapping auto encoding to `one-hot` for this FSM.

The netlist then held four ``op_q`` flops and two unnamed ones
(``u_diag._35330_`` and ``_35331_``) where the RTL has two bits. The rtl
check found ``op_q`` and ``busy`` different, and every register whose next
state reads the cell's busy or result strobes lost its partner, 994 in all.
The FIFO registers ``_817_`` to ``_820_`` are copies of the read pointer
that memory mapping rebuilt, and the check pairs them once the cell's
registers pair. The rotator's ``operand_cycle_q`` and ``product_cycle`` are
constant in function and removed in synthesis, which the check accepts.

The cell is now synthesized with ``-nofsm``. The rtl check, run alone on
databases built from the synthesis netlists, read these lines.

::

    baseline   OPEN  rtl  4 of 5 items passed: 994 of 4916 registers' next states differ from the RTL
    -nofsm     ports, outputs (119 of 119), registers (4940 of 4940), clocks and resets pass

The second run's only failure was the pending row for the rtl check, which
no longer covered a miss. The cell grows from 18,822 to 18,930 cells.

2 Lane clock pins
=================

The 13 clock pins over 150 ps at tt were one leaf of the row store with
``scan_lockup_7`` and ``scan_lockup_3``. The scan stitching of record 13
placed each lockup latch halfway between its two flops, so the leaf's wire
ran out to the latch. Each latch now sits at its launching flop, and a
``buf_4`` halfway along drives the jump to the next chain flop. In a trial
of the placement and clock tree stages, the pins over 0.12 ns at the slow
corner in the placement estimate fell from 13 to 0, and the clock spread at
ss from 1.344 to 0.948 ns.

3 Top clock pins
================

The 7 top clock pins over 150 ps were the leaf ``clknet_leaf_11`` of bank
1's read pointers. Its nine registers sit within 50 um of the buffer, but a
dummy load of the tree builder, ``clkload8``, had been legalized 683 um
away. The clock stage now moves every dummy load that lies more than 20 um
from its leaf back to the leaf's buffer and legalizes it there. In a trial
of the clock tree stage on the placed top of record 13, one load moved, and
the register clock pins over 0.15 ns in the placement estimate fell from 11
to 4, the four lane clock pins.

4 ECO repair
============

The lane's 10 slew misses of record 13 were all on one net of 450 um,
``net7791``, with five antenna diodes. The ECO stage reads the routed
database with extracted parasitics, but once its repair changes a net it
has no estimate to fall back on, and it read that net by wire load models.

::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

A probe of the stage's repair on the routed lane of record 13 found 229
slew violations. With a placement
estimate made before the extracted parasitics are read again, the same
repair found 223, and no pin was over its limit afterwards. The stage now
does so. In the probe without the estimate the 26 pins over their limits
stayed over, by less than 0.01 ns.

5 Top slew
==========

The top's 35 slew misses lay on eight nets of 440 to 890 um, among them
``bank_wr_data[218]`` from a ``nand2_4`` with 11 diodes and
``u_sequencer/net10324`` from a ``buf_2`` with 10. The global-route repair
with a 20% margin had passed them. The top's repair now keeps a 30% slew
margin and cuts nets at 600 um.

6 Top ECO stage
===============

With congestion allowed in its incremental global route, the top's ECO
stage went on past GRT-0232. The detailed router then refused 19 kept wires
(DRT-1010), and the stage removed all 24,124 signal wires and routed the top
again, to no violations in 16 minutes. The first antenna round after it
stopped on the congested guides.

::

    eco: 3414 nets rerouted
    [WARNING GRT-0115] Global routing finished with congestion.
    eco: detailed route stopped (DRT-1010), routing every signal net again
    [INFO DRT-0199]   Number of violations = 0.
    [ERROR DRT-0352] Input route guides are congested.

This trial ran the stage's repair of record 13, before the change of
section 4. The top's final database stays its routed one.

7 ECO detailed route
====================

The ECO stage's detailed route refused kept wires with DRT-1010 in every
run since record 13, and the stage then routed every net again, about 40
minutes in the lane. On the routed lane of this record, a detailed route
straight after reading the database passed, and the same route after an
extraction stopped with DRT-1010 on port nets such as ``xa_wr_data[30]``.
Extraction reorders the routed wires, and the router then reads short jogs
at the pins as diagonal segments. Clearing the parasitics before the route
did not help.

A trial of the ECO stage that read the route stage's parasitics instead of
extracting them routed only the 1,069 touched nets, with no DRT-1010, and
reached no violations in about 8 minutes. Setup then read -0.064 ns at ss
in the stage's extraction, against +0.056 ns before the stage, and 24 slew
misses remained, so the stage's own guard stopped it. The likely cause,
not traced, is that the repair judges the nets it changes by the placement
estimate, and the routed nets came out longer. The trial's change was not
kept. The closing run's ECO stage, which routed every
net again, fared worse (section 8).

8 Closing run
=============

``make signoff`` ran in a fresh clone of commit 19f409f with an empty
``build/``. The lane's ECO stage routed every net again, as in record 13,
and then read setup -0.248 ns at ss against +0.056 ns before it, on
``u_scheduler/state[1]`` to ``u_ring/u_own_fifo/words[0][37]`` through an
``a221o_1`` of 1.378 ns on a rerouted net. Its guard stopped the run.

::

    eco_timing.rpt: setup slow: WNS -0.248 ns, TNS -0.996 ns
    eco_timing.rpt: slew misses 7, capacitance misses 1
    Error: eco.tcl, 287 eco: setup -0.248 ns and hold 0.108 ns after repair, against 0.056 and 0.073 ns before

The lane's final database was then taken from its routed stage by default
(commit 14642a3, and c1f60a5 for two pending rows), and ``make signoff``
went on in the same checkout at c1f60a5. The stages rerun only when the
content of their inputs changes, so synthesis to the lane's detailed route
were kept as built. A clean run at c1f60a5 builds the same databases, since
it does not run the lane's ECO stage at all.

The stages read as below, in the flow's own timing: the placement estimate
up to global route, then the kit's extraction. Setup is at ss and hold at
ff, in ns.

============ ======================================== ========= ========= ========
Level        Stage                                    Setup     Hold (ff) Overflow
============ ======================================== ========= ========= ========
alder_lane   placement (ideal clocks)                 -0.063    --        --
alder_lane   clock tree                               +0.051    +0.054    --
alder_lane   global route, before repair              -1.309    +0.076    0
alder_lane   global route, after antenna repair       -0.117    +0.075    0
alder_lane   detailed route, antenna rounds 2 of 4    +0.056    +0.073    --
alder_lane   ECO, every wire routed again (stopped)   -0.248    +0.108    --
alder_cce    placement (ideal clocks)                 +0.294    --        --
alder_cce    clock tree                               +0.064    +0.051    --
alder_cce    global route, before repair              -0.222    -0.475    0
alder_cce    global route, after antenna repair       -0.104    +0.053    0
alder_cce    detailed route, antenna rounds 8 of 8    -0.417    +0.047    --
============ ======================================== ========= ========= ========

The lane's detailed route needed two antenna rounds (99 diodes, then 2).
The top's needed all eight (2,572, 464, 156, 59, 25, 39, 24 and 13 diodes),
and one net stayed over the ratio, ``net11666`` on met4 at
``u_lane0/cmd_arg[3]`` (11,466.93 of 8,516.24 on side area). The top's
worst flow path, -0.417 ns at ss, runs from the ``scan_enable`` port into
``u_lane0``: the flow's SDC leaves ``scan_enable`` free so that shift paths
are repaired with func, and sign-off holds it at 0 in func.

The top's sign-off target depended on the lane's, which is a phony target,
so the second make in ``make signoff`` ran the lane's sign-off a second
time on the same outputs before the top's. The Makefile no longer makes the
top's target depend on the lane's.

9 Sign-off runs
===============

Both levels went through ``signoff run --record`` whole, in the closing
run (``runs/signoff_15/alder_lane.txt`` and ``alder_cce.txt``). The lane is
SIGNOFF OPEN with 25 checks passed and only ``electrical`` open. Its rtl
check and its clock pins, open in record 13, pass. The top is SIGNOFF OPEN
with 26 checks passed and ``antenna``, ``electrical`` and ``levels`` open.
Its clock pins pass. The ``lock`` check reads N/A, since the clean clone
has no locked limits beside it. The figures are compared below with
record 13.

====================== ===================== ===================== ===================== =====================
Figure                 Lane, record 13       Lane, record 15       Top, record 13        Top, record 15
====================== ===================== ===================== ===================== =====================
Verdict                OPEN                  OPEN                  OPEN (second run)     OPEN
Checks passed          24                    25                    27                    26
Setup at ss            +0.171 ns             +0.056 ns             +1.189 ns             +0.750 ns
Hold, worst corner     +0.095 ns (ff)        +0.063 ns             +0.005 ns (ff, tt)    +0.047 ns
Slew misses at ss      10 pins               25 pins               35 pins               35 pins
Capacitance misses     1 pin                 2 pins                none                  none
Clock pin slew at tt   235.62 ps, 13 pins    passed                216.34 ps, 7 pins     passed
Antenna nets           none                  none                  1                     1
rtl                    994 registers         passed                passed                passed
Cells at synthesis     39,020                39,128                21,757                21,757
Cell area (um2)        399,738               399,572               284,717               297,107
====================== ===================== ===================== ===================== =====================

The top's setup, hold and IR figures rest on the SRAM's typical-only model
and are estimates. The lane's slew misses sit on its routed database,
without the ECO stage of record 13. The worst is ``u_control/_1189_/X``,
1.738 ns against 1.497, which also holds the worst capacitance, 220.3 fF
of 187.7. The top's 35 slew misses are on antenna diodes of the route
stage, worst ``ANTENNA_835/DIODE`` at 1.082 ns against 1.0, against 1.178 ns
in record 13. The top's remaining antenna net ends at the lane's
``cmd_arg[3]``, an input that the lane reserves and does not read.
The routed layouts of both levels from this run are
``doc/figures/alder_cce_final_15.png`` and ``alder_lane_final_15.png``.

10 Release runs
===============

``signoff run --release`` ran on each level's outputs of the closing run
(``runs/signoff_15/alder_lane_release.txt`` and
``alder_cce_release.txt``). A release allows no pending row, so both give
SIGNOFF FAIL on the classes above.

::

    SIGNOFF FAIL alder_lane (not signed off): 26 passed; failed: electrical
    SIGNOFF FAIL alder_cce (not signed off): 27 passed; failed: antenna, electrical, levels

Release 1.0 is not declared.

11 Project checks
=================

The project's own checks ran in the same ``make signoff`` on the sign-off
outputs, and all passed (``runs/signoff_15/flat_timing.txt``,
``insertion.txt`` and ``own_checks.txt``).

::

    mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  verdict
    func   slow        0.056        0.000      0.243        0.000  PASS
    func   fast        3.858        0.000      0.047        0.000  PASS
    func   typical      3.103        0.000      0.055        0.000  PASS
    FLAT TIMING PASS

Shift passed at every corner too. Insertion passed at every corner, worst
5.548 ns at ss at lane 3's flops against 6.0 ns (5.845 ns in record 13).
The lane clock pins arrive from 1.339 ns (lane 0) to 2.086 ns (lane 3) at
ss. The scan shift simulation passed on all ten chains of the final
netlists, with the lockup buffers in the lane's eight jumps. The bank read
latency is 5 cycles for every pair, and the four-state reset simulation
left no control output unknown. These two run on the RTL.

12 Not done
===========

The lane's slew and capacitance misses stay open: the ECO stage that
should repair them routes every net again and lost setup, and no other
route to them was tried in this record. The top's ECO stage was not
rerun, and its 35 slew misses on antenna diodes and the one antenna net at
``u_lane0/cmd_arg[3]`` stay open. The four lane clock chains were not
balanced. The trials of sections 2, 3, 4 and 7 ran on copies of the
databases of record 13 or of this run, and only the closing run's
figures are sign-off figures.
