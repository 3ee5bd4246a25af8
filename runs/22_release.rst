.. ===========================================================================
.. 22_release.rst : release 1.2, the views' hold gap, the top's stronger drivers
.. ===========================================================================

==========================================================
Run 22: release 1.2
==========================================================

Run record 21's build signed off both levels, but flat timing of both
levels failed on hold from the top's ring stage 0 into lane 1's ring input
registers (-0.018 ns at ff, -0.043 ns at tt), where the top's sign-off on
the lanes' views read +0.079 and +0.126 ns. This run traces that gap
(section 1), builds the top with hold margin at the lane clock pins
(section 2), gives the top's ECO stage stronger drivers for nets with a
slew miss (section 3), and is the closing build of release 1.2 (sections 4
to 6). The RTL is unchanged.

1 The views' hold gap
=====================

The lane's timing models are written by OpenSTA's ``write_timing_model``
(``flow/abstract.tcl``). A probe on the lane of record 21's build
(``runs/signoff_22/view_derate.tcl``, output in ``view_derate.txt``) reads
the hold requirement at ``ring_in_kind[0]`` with the SDC's 5% early and
late derates and without them, and writes a model from each:

=========== ============================= ============================= =================
Corner      Hold slack, derated (0 ns in) Hold slack, no derate         Model's hold arc
=========== ============================= ============================= =================
ff          -0.9979 ns                    -0.9094 ns                    0.85935 ns
tt          -1.5579 ns                    -1.4226 ns                    1.37257 ns
=========== ============================= ============================= =================

The model's arc is the requirement without derates less the 0.05 ns
uncertainty (0.9094 - 0.05 and 1.4226 - 0.05), the same with or without
them: the arcs leave out the on-chip variation of the lane's own clock
tree and input path, 0.089 ns at ff and 0.135 ns at tt on this pin. The
arcs are scalars, so the transition of the top's trunk at the lane's clock
pin, which a view written with 0.22 ns there raised by 0.034 ns at ff
(record 21, section 6), is left out too. Together, 0.123 ns at ff and
about 0.18 ns at tt (the transition's share at tt was not measured)
against the 0.097 and 0.169 ns by which the views read better than flat
timing: the gap is the views' missing variation and clock transition, to
within 0.03 ns. The probe keeps the SDC's driving cell on the clock port,
which the written views leave out, so its arcs are not the views' own
values (0.609 ns at ff); the lane of this run's build is the same as
record 21's (section 4). The top's hand-off models are written the same
way; the integration notes, section 6.1, give the margin to keep.

2 Hold margin at the lane clock pins
====================================

Commit c00cbe3 gives the top's flow SDC 0.22 ns of hold uncertainty at the
four lane clock pins (0.05 ns elsewhere), more than the gap of section 1;
the sign-off modes and flat timing keep 0.05 ns. With it the top's
clock-tree stage inserted 109 hold buffers (18 in record 21) and the global
route 76 (63). Record 21, section 8, gives the global-route figures of
lane 1's ring input (+0.485 ns at ff against 0.05 ns of uncertainty).

3 Stronger drivers in the top's ECO stage
=========================================

The first sign-off of this build (at 9598839, before section 3's change)
failed the top on one item, ``electrical``: six pins over 1.0 ns of slew
at ss in func and shift, worst 1.048 ns, all on ``u_crossbar/net10171``
(``runs/signoff_22/alder_cce_9598839.txt``). The net runs 507 um from
``u_crossbar/place10171``, a ``buf_2``, to one flop and four diodes, close
to its global route (180 um of it on met2), at 0.129 pF in the route
stage's extraction. The ECO stage of record 21 had routed it again inside
its global-route guides, which helps a detour but not a long direct wire:
the flow's reading went from 1.021 to 1.048 ns. Everything else passed,
with setup +0.938 ns and hold +0.085 ns.

Commit f6641d5 gives the stage stronger drivers: each listed net's driving
cell takes the next size of its family with at least twice its drive, the
placement is legalized, and the listed nets and those of every resized or
moved cell lose their wires and are routed inside their guides. On this
build's routed top the stage gave ``place10171`` a ``buf_4``, moved one
more cell, rerouted five nets and left no slew or capacitance miss (worst
slew slack +0.071 ns in the flow's extraction), with setup and hold as
before. A trial at four threads and the build at eight gave the same
figures.

4 Closing build
===============

The closing build is the clone of record 21: one ``make signoff`` from an
empty ``build/`` at 0071569, pulled to e8128bc before the top's ECO stage
(record 21, section 4), then ``make signoff`` again at 9598839 (c00cbe3's
margin), and again at f6641d5. Each stage ran again only when the content
of its inputs changed. Every stage of the lane found its inputs unchanged
at 9598839 and f6641d5, so the lane is record 21's. At 9598839 the top's
synthesis ran again and wrote the same netlist, and its power grid,
placement, clock tree, global and detailed route and ECO stage ran with
the margin; at f6641d5 only the top's ECO stage and what follows it ran.
The release runs ran on the same build.

A second build checks that the release rebuilds from nothing: one ``make
signoff`` from an empty ``build/`` in a fresh clone of 9598839, pulled to
f6641d5 before the top's ECO stage, as between record 21's commits. Both
levels are SIGNOFF PASS with the same figures, and flat timing,
insertion, scan shift, bank latency and reset pass. Both levels' synthesis
netlists, final netlists and SPEF at the three corners, and the lane's
timing views, are byte-identical to the closing build's, the SPEF but for
its date line (``runs/signoff_22/empty_build.txt``). It took 3 h 32 min
beside other runs.

Per stage, top, flow SDC (0.22 ns of hold uncertainty at the lane clock
pins), the flow's own extraction with the kit's rule sets after routing:

=============================================== ========= ========= ========= ===========
Stage                                           Setup     Hold (ss) Hold (ff) Slew misses
=============================================== ========= ========= ========= ===========
clock tree                                      +0.514    +0.190    +0.050    --
global route                                    +0.596    +0.322    +0.101    0
detailed route, antenna rounds                  +0.622    +0.230    -0.036    6
ECO of 9598839 (reroute only)                   +0.621    +0.250    -0.026    6
ECO of f6641d5 (buf_4, 5 nets rerouted)         +0.621    +0.250    -0.026    0
=============================================== ========= ========= ========= ===========

The negative hold at ff is at lane pins, read with their 0.22 ns: a
session on the ECO database of section 3's trial lists ``u_lane3/scan_enable``
(-0.03 ns, held constant in both sign-off modes), ``u_lane0/xa_rd_data[9]``
(-0.02) and ``u_lane3/ring_in_data[5]`` (-0.01) as the worst. Sign-off and
flat timing read them with 0.05 ns (sections 5 and 6).

5 Sign-off runs
===============

Both levels are SIGNOFF PASS (``runs/signoff_22/alder_lane_signoff.txt``,
``alder_cce_signoff.txt``), and both release runs pass (``release.txt``).
The runs' ``lock`` item is not applicable in the build's clone, which has
no locked limits beside it; ``signoff lock`` in the project's checkout at
f6641d5 found both locked limit files unchanged (LOCK PASS). A first
release run of the top, started while ``make signoff`` ran the lane's
sign-off again into the folder that the top's run reads, found no lane
report (``error inside/alder_lane``) and was stopped; the release run
recorded here started after the lane's sign-off had finished. Figures, the
top's on the SRAM's typical-only model and so estimates:

============================ =================== =================== =================== ===================
Figure                       Lane, record 21     Lane, run 22        Top, record 21      Top, run 22
============================ =================== =================== =================== ===================
Verdict                      PASS                PASS                PASS                PASS
Release run                  PASS                PASS                PASS                PASS
Setup slack, ss              +0.137 ns           +0.137 ns           +0.373 ns           +0.938 ns
Hold slack                   +0.100 ns           +0.100 ns           +0.079 ns           +0.085 ns
Cell area                    416,428 um2         416,428 um2         293,652 um2         296,370 um2
Wire length                  1,780,190 um        1,780,190 um        2,655,980 um        2,644,060 um
Power                        38.8 mW             38.8 mW             268.0 mW            268.0 mW
============================ =================== =================== =================== ===================

The top's worst setup path now runs from the ``out_ready`` port into the
formatter; no path from ``rst_n`` is among the five worst at ss. Its worst
hold, +0.085 ns at ff, is inside the formatter; at tt the worst is bank
1's write data (+0.150 ns). The top has 2,718 um2 more cells than in
record 21, and 104 more hold buffers (185 against 81, section 2).

6 Project checks
================

The scan shift passed on all ten chains, the bank read latency is 5 cycles
for every lane, port and bank, and no control output is unknown after
reset (``runs/signoff_22/own_checks.txt``). Flat timing of both levels
passed in func and shift at every corner (``flat_timing.txt``):

====== ======= ========== ========== ==========================================================
Mode   Corner  Setup WNS  Hold WNS   Worst hold path
====== ======= ========== ========== ==========================================================
func   ss      +0.137     +0.285     --
func   tt      +3.072     +0.076     ``u_crossbar/xa_rd_data[9]`` to ``u_lane0/u_ports/data_a[9]``
func   ff      +3.863     +0.057     the same; lane 3's ring input +0.069
shift  ss      +20.341    +0.285     --
shift  tt      +22.154    +0.076     as func
shift  ff      +22.859    +0.057     as func
====== ======= ========== ========== ==========================================================

Lane 1's ring inputs, which failed in record 21 at -0.018 ns (ff) and
-0.043 ns (tt), are not among the five worst hold paths of either report;
lane 3's ring input from ring stage 2 reads +0.069 ns at ff and +0.079 ns
at tt.

Clock insertion passed (``insertion.txt``), in ns, worst of each group;
the lane clock pins are given as the range over the four lanes:

=============================== ============= ============= ============= =============
Clock pins                      ss, rec. 21   ss, run 22    tt, run 22    ff, run 22
=============================== ============= ============= ============= =============
``u_lane0/clk`` to ``u_lane3``  1.95-2.03     2.10-2.17     1.19-1.23     0.78-0.81
SRAM ``clk0`` and ``clk1``      4.41          4.20          2.39          1.60
Top flip-flops                  4.45          4.22          2.40          1.61
Lane 0 flip-flops               5.30          5.48          3.04          2.02
Lane 1 flip-flops               5.35          5.46          3.03          2.01
Lane 3 flip-flops               5.28          5.42          3.01          2.00
=============================== ============= ============= ============= =============

The lane clock pins arrive within 0.073 ns of each other at ss (0.042 at
tt, 0.027 at ff), and the worst flop, in lane 0, at 5.477 ns at ss: both
targets of the balanced lane clocks are met, the second by 0.023 ns. The
lane pins arrive 0.15 ns later at ss than in record 21, while the top's
registers and banks arrive 0.23 ns earlier. Traced flat at ss on both
builds' sign-off outputs (``runs/signoff_22/trunk_arrival.txt``, and
``trunk_net.txt`` for the layers, each with the probe that wrote it), the
difference is on the trunk's first net,
``early_clock_net_0``, from ``early_clock_0`` beside the clock port to the
two branch buffers 1,230 um south: its wire delay is 0.289 ns against
0.093 ns in record 21, while the buffer itself is 0.095 ns faster. The
router put 894 um of the net on met2 and 340 um on met4 (record 21: 35 um
on met2, 1,198 um on met4), 1,738 against 515 ohm at about the same
capacitance (0.302 and 0.315 pF). The global route's guides of the net
already hold 952 um on met2 (record 21: 62 um), although the flow's clock
nets take met3 and up (the platform's ``MIN_CLK_ROUTING_LAYER``). The
global router is known to put clock nets on met1 and met2 where a channel
between macros has no room on met4 (integration notes, section 5.2, record
16); the congestion along this net was not read, and no rebuild with the
trunk kept off met2 was made. The stage's repeaters for slow clock branches
(over 0.6 ns of slew) did not take the net.

7 Against release 1.1
=====================

======================== ===================== ====================
Margin                   Release 1.1 (rec. 19) Release 1.2 (run 22)
======================== ===================== ====================
Lane setup, ss           +0.051 ns             +0.137 ns
Lane hold, ff            +0.025 ns             +0.100 ns
Top setup, ss (estimate) +0.589 ns             +0.938 ns
Top hold (estimate)      +0.047 ns             +0.085 ns
Flat hold, ff / tt       +0.025 / +0.070 ns    +0.057 / +0.076 ns
Worst flop clock, ss     5.759 ns              5.477 ns
======================== ===================== ====================

Every margin of release 1.1 is kept. Record 21's top setup (+0.373 ns),
lower than release 1.1's on the same path from ``rst_n`` to the formatter,
is read from the two builds' sign-off reports: record 21's path carried a
``dlygate4sd3_1`` of the flow's hold repair on the port (1.388 ns at ss),
which release 1.1's did not, and with it the port's data path was 0.119 ns
longer; its capturing flop's setup time for a falling input was 0.484 ns
against 0.273 ns for release 1.1's rising one; and its launch and capture
clocks together were 0.114 ns kinder: 0.589 - 0.119 - 0.211 + 0.114 =
0.373 ns.

8 Not checked and open
======================

* The views' hold arcs carry no on-chip variation and no clock transition
  (section 1). The top's flow covers the lane pins with 0.22 ns of hold
  uncertainty, and flat timing checks both levels; the views themselves
  are unchanged, and a user of the top's views needs the margin that the
  integration notes, section 6.1, give.
* The share of the lane clock transition at tt (section 1) was not
  measured.
* The lane trunk's first net runs 894 um on met2 in this build (section
  6), which costs its lane pins 0.15 ns at ss against record 21; the
  worst lane flop keeps 0.023 ns of the 5.5 ns target. The net's
  global-route guides hold 952 um of met2, below the clock nets' met3;
  the congestion along it was not read.
* The ECO stage's stronger drivers are legalized by a detailed placement of
  the whole top; in this build it moved one cell beside the resized one.
  Nets that the stage reroutes are not checked for slew again before the
  final extraction, which read no miss.
* The bank clock pins far from any register leaf hang a long wire on a
  level-5 net of the register tree (record 21, section 7).
* The ring credit bound (specification 6.2) is derived from the RTL, not
  proved.
* The lane ECO stage's retries on refused wires do not converge (record
  21); the lane of this build is record 21's.
