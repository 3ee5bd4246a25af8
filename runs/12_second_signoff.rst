.. ===========================================================================
.. 12_second_signoff.rst : lane clock chains, final parasitics, sign-off of
..                         the rebuilt levels
.. ===========================================================================

=====================================================
Run 12: lane clock chains and the rebuilt levels' sign-off
=====================================================

The lane of record 11 went through its ECO stage and final stage, the top's
clock stage was changed and the top built again from it, and both levels
went through ``signoff run`` whole with ``--record``. Flat timing, the
insertion report and the scan shift simulation then ran on the sign-off
outputs.

1 Lane clock chains at the top
==============================

In the top's routed ECO database of record 11, the path to lane 3's clock
pin read 0.55 ns in the root buffer beside the clock port (0.41 pF at a
0.62 ns slew, since it drives the trees of the registers and the banks and
the first buffer of each lane chain), then five ``clkbuf_16`` chain stages
of 0.41 to 0.56 ns each, to 3.09 ns at ss.

Trials of the clock stage on the top's placed database (placement estimate,
ss, arrival at each lane's clock pin):

===== ============================================== ====== ====== ====== ======
Trial Chains                                         Lane 0 Lane 1 Lane 2 Lane 3
===== ============================================== ====== ====== ====== ======
A     from the root buffer, 800 um stages (record 11) 1.70   2.12   2.53   2.94
B     from a second root beside the port, 800 um      1.19   1.60   2.01   2.42
C     second root, 1300 um, two stages each           1.38   1.60   1.81   2.03
D     second root, 1300 um, stages by length          1.19   1.60   1.81   2.03
F     first buffer on the port's net, 1300 um, two    1.25   1.47   1.68   1.89
G     first buffer on the port's net, 1000 um, three  1.44   1.66   1.88   2.09
H     first buffer on the port's net, 1300 um, by     1.05   1.47   1.68   1.89
      length
===== ============================================== ====== ====== ====== ======

Trial A read lane 3 0.15 ns earlier than the routed database of record 11.
In F the last stage, 10 um from the pin, took 0.56 ns behind an 1,270 um
wire. The clock stage now builds F: every chain has the longest chain's
stage count, which keeps the lanes' pins within 0.64 ns of each other
(H leaves lane 0 0.84 ns ahead of lane 3 for 0.2 ns less at lane 0 only).
The lane's clock stage, run again with the changed script, wrote a database
identical byte for byte, so the lane was not rebuilt.

2 Names shared by a net and an instance
=======================================

Split clock leaves give the new buffer and its output net the same name.
SPEF names an internal node ``net:index``, which OpenSTA read as a pin of
the buffer and dropped (STA-1652, over 1,000 warnings in the route and ECO
stages of both levels, on 17 nets at the top and 18 in the lane). The final
stage now renames every net that shares an instance's name (``_net`` is
appended) and extracts ``final.spef``, which the lane's views and the
hand-off use. A read of the top's ECO database with the nets renamed and
extracted again gave no STA-1652 warning. The route and ECO stages still
time those nets without their internal nodes; the clock stage is left
unchanged so that the lane keeps its database.

3 Lane ECO stage
================

The lane's ECO stage read setup -0.163 ns at ss, hold +0.092 ns at ff, 224
slew and 34 capacitance misses in the flow's extraction of the routed lane.
Its legalization with the unchanged cells locked failed again (DPL-0036),
the retry with every cell free moved enough cells that 1,218 nets were
rerouted globally, and its detailed route then started over the whole lane.
Violations by iteration: 64,554, 30,012, 25,167, 11,263, 4,916, 3,264,
2,147, 1,690, 1,337, 1,140, 632, 384, 241, 169, ... 24, 15, 14, then 9
from iteration 30 to 41, while later iterations took up to 10 minutes each.
It was stopped after 3 hours 26 minutes (log kept outside the repository),
since it had not converged and its antenna repair and second route were
still to come.

The lane's final database was then taken from its routed database
(``make abstract-lane LANE_FINAL_SOURCE=route``); the default stays the ECO
stage. The top had been built on views of the same routed lane
(``LANE_VIEW_STAGE=route``), and the final lane's LEF is identical to those
views' LEF, so the top was not built again: ``make final-top
LANE_VIEW_STAGE=route LANE_FINAL_SOURCE=route -o abstract-lane-views``.

4 Top after the chain change
============================

The top was built again from its clock stage with the chains of section 1.
In the flow's own extraction after detailed routing (30 minutes, 8 threads)
setup was +0.624 ns at ss, hold +0.227 ns at ss and +0.033 ns at ff, with no
DRC violation, so the ECO stage passed it through (214 slew and 16
capacitance misses left). The clock stage read the top's registers at 3.90
to 4.39 ns at ss (mean 4.09 ns) and the lanes' clock pins, after detailed
routing, at 1.17, 1.32, 1.63 and 1.80 ns. The congestion map at global
route is ``doc/figures/alder_cce_groute_12.png``: as in record 11, the band
between the banks and the lanes is the only crowded region.

5 Sign-off runs
===============

Both levels went through ``signoff run`` whole, the lane at ``-j 6`` and
the top at ``-j 8`` side by side (17 and 33 minutes). The first runs ended
FAIL on pending rows written for record 10 under which nothing failed any
more (lane gatesim; top gatesim, structure, macros, clocks, record) and on
the lane's ``rtl`` check. The rows were rewritten from these runs and both
runs were repeated with ``--record`` (section 8). Excerpts are in
``runs/signoff_12/``.

====================== ===================== =====================
Figure (sign-off)      Lane                  Top
====================== ===================== =====================
Setup WNS, ss, func    -0.351 ns (62 of      +1.085 ns
                       12,690 endpoints)
Hold WNS               +0.104 ns             -0.0104 ns at tt,
                                             -0.0034 ns at ff (one
                                             endpoint)
Antenna                2 nets                40 nets
Slew over limit, ss    350 pins (worst       307 pins (worst
                       6.24 ns)              1.70 ns)
Capacitance over, ss   47 pins               17 pins
Clock pin slew, tt     154.53 ps on 20 pins  85.3 ps (passes)
DRC, LVS               pass                  DRC pass; LVS open on
                                             the lane's own run
IR drop                0.011%                0.043%
Cell area              424,296 um2           283,353 um2 own cells
Die                    1,421.40 x 558.40 um  3,308.20 x 2,498.80 um
====================== ===================== =====================

What changed against record 10: the lane's gate-level runs now pass from
every start state, and so do the top's; the lane's port registers are
within 0.3 ns of the mean; the top's constant outputs and unread inputs are
listed and its structure check passes; the top's macros check passes, with
the top built on the same lane LEF that sign-off reads; the top's clock pin
slew passes. New is the lane's ``rtl`` miss: 134 registers of ``u_diag``
whose next states differ from the RTL, beside 9 RTL registers and 54
netlist registers without a partner. The netlist names ``factor_a_q[0]``
bits 0 to 35, where the RTL declares 18-bit entries. Record 10 passed this
check; the cause was not traced. The equivalence check between the
synthesized and the final netlist and the gate-level bench on the final
netlist pass.

The lane's setup miss is on its own paths (``u_rotator/sum_valid`` to
``u_ring/u_own_fifo``), which the ECO stage would have repaired. The
lane's slew misses are worst in ``u_diag/g_mult[3]``, a net that the ECO
stage's repair would also have taken; the top's are antenna diodes on long
crossbar nets, which its ECO stage does not repair while setup and hold are
met.

6 Flat timing, insertion and scan
=================================

All three ran on copies of the first sign-off runs' outputs, which the
runs of section 8 repeat on the same databases.

``flow/run_flat.sh timing`` (``runs/signoff_12/flat_timing.txt``): setup
-0.351 ns at ss in func (the lane's own miss, in every lane), hold
+0.078 ns at ss and -0.003 ns at ff (the top's own miss into g_bank[3]'s
din0[11]). Record 10's hold misses from the top's ring stages into the
lanes' ring inputs (-0.235 ns at ss) are gone with the lanes' clock pins
closer together. FLAT TIMING FAIL.

``flow/run_flat.sh insertion`` (``runs/signoff_12/insertion.txt``):

=================== =========== =============== ==========
Clock arrival (ss)  Lane pin    Flops or pins   Verdict
=================== =========== =============== ==========
u_lane0             1.36 ns     4.44-4.90       PASS
u_lane1             1.55 ns     4.63-5.10       PASS
u_lane2             1.94 ns     5.03-5.49       PASS
u_lane3             2.15 ns     5.23-5.70       PASS
top flops           --          4.06-4.55       PASS
SRAM clk0/clk1      --          4.04-4.74       PASS
=================== =========== =============== ==========

At ff every arrival is at most 2.04 ns. INSERTION DELAY PASS, against 7.41
ns at lane 3's flops in record 10. Sign-off's extraction reads the lanes'
pins 0.19 to 0.35 ns later than the flow's own.

``bash tests/scan/run_scan_shift.sh`` on the final netlists
(``runs/signoff_12/scan_shift.txt``): ten chains of 1,848 to 2,437 flops
shift without error. SCAN SHIFT PASS.

7 Rebuilding this record
========================

From a clean checkout, ``make signoff LANE_VIEW_STAGE=route
LANE_FINAL_SOURCE=route`` builds the same levels: the top on views of the
routed lane, the lane's final database from its routed one. The records
of this run were made stage by stage with the commands above, on stage
databases that the content stamps of ``flow/run_stage.py`` showed as
current; the lane's clock stage was run again and gave the same database.

The flow's figures above come from the stage logs, which are not kept in
the repository.

8 Recorded runs
===============

With the pending rows rewritten, both runs were repeated with ``--record``
on the same databases (lane at ``-j 5``, top at ``-j 7``, side by side),
and their figures are in ``runs/signoff.csv``:

- ``alder_lane``: SIGNOFF OPEN, 22 checks pass; open: rtl, antenna, slack,
  clocks, electrical (``runs/signoff_12/alder_lane.txt``).
- ``alder_cce``: SIGNOFF OPEN, 25 checks pass; open: antenna, lvs, slack,
  electrical, levels (``runs/signoff_12/alder_cce.txt``).

Their figures equal those of the first runs in section 5.

9 Not done
==========

- The lane's ECO stage: its legalization with locked cells fails, and its
  retry with every cell free leads to a detailed route over the whole lane
  that did not converge. The lane's setup, slew, capacitance and antenna
  misses wait for it.
- The top's slew and capacitance misses and its one hold miss: the ECO
  stage passes a level through while setup and hold are met in the flow's
  extraction, and sign-off read hold 0.037 ns worse than the flow did.
- The lane's ``rtl`` miss is not traced.
- The route and ECO stages still time the split clock leaves without their
  internal nodes (section 2).
