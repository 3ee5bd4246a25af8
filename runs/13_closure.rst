.. ===========================================================================
.. 13_closure.rst : causes of the record-12 misses, rebuilt levels
.. ===========================================================================

====================================================
Run 13: causes of the record-12 misses and the fixes
====================================================

Each class that the sign-off runs of record 12 left open was traced in the
reports of those runs and in the flow's own databases, and fixed where the
trace ended. Both levels were then built again from synthesis (lane) and
from the floorplan (top), and went through ``signoff run``.

1 Lane RTL equivalence
======================

The ``rtl`` check's points file paired ``u_diag.factor_a_q[1][k]`` of the
RTL with a netlist register of the same name and found their next states
different, and it listed ``factor_a_q[0][18]`` to ``[35]`` of the netlist
without a partner. The diagonal cell's elaborated netlist held::

    memory width 18 size 3 \factor_a_q

Synthesis made memories of the three-entry unpacked arrays ``operand_q``,
``factor_a_q`` and ``factor_b_q``. The memory passes widened their write
ports, so the netlist's words were ``factor_a_q[0]`` (36 bits, entries 0
and 1) and ``factor_a_q[1]`` (entry 2), while the check's reading of the RTL
names each entry. The arrays are now packed. Their entries are only moved
and shifted left, so the logic is unchanged, and the unit benches and the
top's bench pass. The netlist now names the bits ``factor_a_q[0]`` to
``[53]`` on both sides. Why record 10 passed with the same arrays was not
found.

2 Lane setup
============

The worst paths at ss in sign-off::

    Startpoint: u_rotator/sum_valid$_SDFF_PP0_
    Endpoint: u_ring/u_own_fifo/words[0][40]$_DFFE_PP_
    ... u_rotator/_8421_/Y (nor3_4)    rotator idle
    ... u_control/_1533_/Y (nand2b_1)  accept, active
    ... _468_/X (mux2_4)               row-store read select
    ... u_row_store/_3630_/Y           read multiplexer
    ... _142_/X (mux2_4)               own-FIFO data select
                                       -0.3507   slack (VIOLATED)

The control's ``active`` output includes its ``accept`` decision, which
waits for the rotator's idle flag, and it selected the row store's read
port and the own FIFO's data. The two selects now take ``owner``, a decode
of the control's state register. In the accept cycle neither the control
nor the scheduler reads the row store or pushes into the FIFO, which an
assertion in ``alder_lane`` checks in every bench run. The specification's
freeze table lists the change.

3 Lane slew and capacitance
===========================

The worst slew, 6.24 ns at ``u_diag/g_mult[3].u_mult/_4695_/Y``, was a
``nor3_1`` 410 um from its two loads, with 129 fF of wire. A timing report
through the pin found no path, and ``repair_design`` run again on the
global-route database left it as it was. The fourth multiplier's rounding
input is zero, and so are most bits of the others'. The diagonal cell was
synthesized with its modules kept, so the constants did not reach that
logic. In the flat layout its nets were constant, so timing-driven
placement ignored them and repair skipped them. The diagonal cell is now
flattened in synthesis, which also took the lane from 44,561 to 39,020
cells. The lane's core width stays at the 1,410.36 um fixed at RTL freeze,
which the new netlist fills to 46.9%.

The largest capacitance, 188.6 fF on ``scan_lockup_5/Q``, was a lockup
latch placed at the last flop of one clock group, driving 400 um to the
first flop of the next, with 17 antenna diodes on the way. Lockup latches
are now placed halfway between the two flops. Most of the other 350 slew
misses were 1.5 to 2.0 ns against 1.5 ns, on nets that the global-route
repair had left inside the limit in its estimate. That repair now works
to margins of 20% on slew and 10% on capacitance, and the ECO stage repairs
the rest on the routed database.

4 Lane clock pins
=================

Twenty row-store clock pins read up to 154.53 ps at tt, against 150 ps. The
clock stage splits leaves whose pins read over 0.12 ns at ss in the
placement estimate. The row store's leaves are now split again at
0.105 ns, which split 23 more of them.

5 Antennas
==========

The two lane nets were not a rule difference. The flow's own check after
the route stage's last detailed route reported the same two nets with the
same ratio (``Found 2 net violations``, 970.83 of 400 on met3 for
``u_control/net7258``, a net with no diode). The stage had repaired once,
then routed the diodes' nets again, and the new detours were never checked
against. The stage now repairs in rounds until the check passes, up to
four.

At the top, diodes at global route (about 2,900) stopped the global
router's reroute on congestion (GRT-0232) in four trials, with and without
the new repair margins (the SRAM buffers of section 8 were not yet in
place). With
``-allow_congestion`` the reroute ended, but the clock to bank 1's SRAM
then arrived 2.2 ns late and hold read -1.5 ns. The top's global-route
repair now inserts layer jumpers only, and diodes follow after detailed
routing. On the lane's clock-stage views that global route read setup
+0.519 ns and hold +0.050 ns, with no overflow.

6 Extraction
============

The flow's stages extracted with the flow platform's single rule set,
which read the lane's setup 0.19 ns better than sign-off (-0.163 against
-0.351 ns). Sign-off extracts each corner with the kit's rule sets and the
cut resistances of the kit's technology LEF. The route, ECO and final
stages now extract the same way, one SPEF a corner.

7 ECO stage
===========

The locked legalization of record 12 failed on five instances::

    [INFO DPL-0035]  u_row_store/g_row\[0\].entries\[0\]\[457\]$_SDFFCE_PN0P_
    ...
    [INFO DPL-0035]  u_ring/u_input_fifo/words\[5\]\[19\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

These were flops that the repair had upsized in the row store's full rows,
with their neighbours locked. The stage now frees the cells within a window
around each added or resized instance (10 um, then 25 and 60 um if that
fails), removes the wires of every net whose pins changed or moved, and
routes those nets. It always repairs slew, capacitance, setup and hold, and
reads hold at tt as well.

In its first run on the rebuilt lane, the window of 10 um served (8,255 of
42,910 cells free, 1,172 nets to route), but the detailed route stopped at
once with DRT-1010 (a non-orthogonal wire) on 21 nets of the routed
database. The stage now removes every signal wire when that happens and
routes the level again from its global routes.

8 SRAM read-data pins
=====================

A ``buf_8`` is placed at each bank's ``dout1`` pins before the top's clock
tree. The first version of the script found the pins but inserted nothing,
since the load names it passed matched no pin, and it reported 256 buffers
all the same. It now takes the pins from the timing graph and fails when
a buffer is missing after insertion.

9 Runs
======

The lane was built from synthesis and the top from its floorplan, in the
order below. Timing is the flow's own: the placement estimate up to global
route, then the kit's extraction (route and ECO stages).

============ ======================================== ========= ========= ========
Level        Stage                                    Setup     Hold (ff) Overflow
============ ======================================== ========= ========= ========
alder_lane   placement (ideal clocks)                 -0.023    --        --
alder_lane   clock tree                               +0.043    +0.054    --
alder_lane   global route, before repair              -1.642    +0.062    0
alder_lane   global route, after antenna repair       -0.004    +0.063    0
alder_lane   detailed route, antenna rounds 2 of 4    +0.065    +0.070    --
alder_lane   ECO, every wire routed again             +0.171    +0.108    --
alder_cce    global route, clock-stage lane views     +0.519    +0.050    0
alder_cce    clock tree, final lane views             +0.272    +0.051    --
alder_cce    global route                             +0.209    +0.054    0
alder_cce    detailed route, antenna rounds 8 of 8    -0.195    +0.005    --
============ ======================================== ========= ========= ========

The lane's global route stopped twice with EST-0104 (inconsistent
parasitics) in a design repair placed after the antenna repair. That
repair was removed, and the ECO stage covers what the diodes load. The
lane's ECO stage read 25 slew and 1 capacitance misses before its repair
and 10 and 1 after it. Its detailed route with kept wires stopped with
DRT-1010, and the stage routed every net again (about 40 minutes) to no
violation, with two antenna rounds.

The top's detailed route needed eight antenna rounds (136, 38, 13, 6, 2, 2,
2 and 1 nets over the ratio) and its diodes took setup to -0.195 ns. Its ECO
stage then stopped in the incremental global route on congestion
(GRT-0232), with 572 instances added or resized and 3,414 nets to route in
the band beside the banks. No time was left for another round, so the top's
final database is its routed one (``TOP_FINAL_SOURCE=route``).

The first sign-off run of the top failed ``grid`` on 1,024 supply pins of
the SRAM buffers: ``global_connect`` had left the cells that were kept out
of repair unconnected. The final stage now clears that mark, connects every
cell and fails on any supply pin left on no net. The top's final stage ran
again with it and the top's sign-off was run again. This check was not yet
seen to fail on a faulty database. The lane's final database was written
before this change, which does nothing there (the lane has no marked cells).

10 Rebuilding this record
=========================

The lane's global-route and route stages ran with ``flow/route.tcl`` before
its last two changes, which a level's settings switch on
(``GROUTE_ANTENNA_OPTIONS``, ``ANTENNA_ROUNDS``) and which leave the lane's
commands as they were. Its ECO and final stages likewise ran before the
antenna-round setting and the final stage's supply check. The later stages
were started with ``-o`` on the lane targets so that make did not rebuild
them. From a clean checkout the record is rebuilt by::

    make signoff TOP_FINAL_SOURCE=route

11 Sign-off runs
================

Both levels went through ``signoff run`` whole, with ``--record``. The
lane's run was made after its pending rows had been rewritten, the top's
before, so the top's verdict is FAIL on two rows that no longer fail (lvs,
slack) and on ``clocks``, which was new. The pending list was rewritten
from that run and the top was not run again. The figures are compared
below with record 12. Run again on the same outputs with the rewritten
pending list (without ``--record``, ``runs/signoff_13/alder_cce_second.txt``),
the top gave SIGNOFF OPEN with 27 checks passed, open antenna, clocks,
electrical and levels.

====================== ===================== ===================== ===================== =====================
Figure                 Lane, record 12       Lane, record 13       Top, record 12        Top, record 13
====================== ===================== ===================== ===================== =====================
Verdict                OPEN                  OPEN                  OPEN                  FAIL (stale rows)
Checks passed          22                    24                    25                    24
Setup at ss            -0.351 ns             +0.171 ns             +1.085 ns             +1.189 ns
Hold, worst corner     +0.104 ns             +0.095 ns (ff)        -0.0104 ns (tt)       +0.005 ns (ff, tt)
Slew misses at ss      350 pins              10 pins               307 pins              35 pins
Capacitance misses     47 pins               1 pin                 17 pins and dout1     none
Clock pin slew at tt   154.53 ps, 20 pins    235.62 ps, 13 pins    passed                216.34 ps, 7 pins
Antenna nets           2                     none                  40                    1
rtl                    134 registers         994 registers         passed                passed
LVS                    passed                passed                lane not clean        passed
IR drop                0.011%                0.013%                0.043%                0.043%
Cells at synthesis     44,561                39,020                21,757                21,757
====================== ===================== ===================== ===================== =====================

The top's setup, hold and IR figures rest on the SRAM's typical-only model
and are estimates. The top's hold of +0.005 ns is on
``g_bank[3].u_bank/wr_data_q[18]`` to the SRAM's ``din0[18]``, a margin
within the gap between the flow and sign-off that record 12 measured.

12 Flat timing, insertion and scan
==================================

On the sign-off outputs, flat timing passed in both modes at ss, ff and tt
(``runs/signoff_13/flat_timing.txt``)::

    mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  verdict
    func   slow        0.171        0.000      0.050        0.000  PASS
    func   fast        3.953        0.000      0.005        0.000  PASS
    func   typical      3.176        0.000      0.005        0.000  PASS
    FLAT TIMING PASS

Insertion passed at every corner, worst 5.845 ns at ss at lane 3's flops
(limit 6.0 ns), and the scan shift simulation passed on the final netlists
of both levels. The lane clock pins arrive from 1.342 ns (lane 0) to
2.131 ns (lane 3) at ss. The four lane chains were not balanced.

13 Not done
===========

- The lane's ``rtl`` check now fails on 994 registers whose next states
  depend on registers without a partner (state registers and FIFO
  pointers, listed in the pending row). That they were re-encoded in
  synthesis is likely but was not verified, and no fix was tried.
- The lane's lockup latches, placed halfway between their flops, broke the
  clock pin slew at their gate pins. Placing them near the flop whose clock
  they take, with a repeater on the data net, was not tried.
- The top's ECO stage did not complete, so its 35 slew misses and one
  antenna net stand, and its hold margin is 5 ps.
- The new clock pin slew misses at the top (7 pins) were not traced.
- ``signoff run --release`` was not run on either level, and no clean
  ``make signoff`` was run.
