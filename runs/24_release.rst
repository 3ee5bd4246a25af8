.. ===========================================================================
.. 24_release.rst : release 1.3, the ECO'd top from an empty build
.. ===========================================================================

=======================
Run 24: release 1.3
=======================

Release 1.3 is the build of commit 24075ac: one ``make signoff`` from an
empty ``build/`` in a fresh clone, with no stage continued from an earlier
build. It builds the lane and release 1.2's top from their sources, applies
the SAT_COUNT change of run record 23 as a functional ECO on that top's
final database, and signs off all three. The lane, release 1.2's top and
the ECO'd top are SIGNOFF PASS, the project's checks pass on both tops, and
the release runs (``signoff run --release``) of the ECO configuration and
of the lane pass after it. The RTL of the lane and of release 1.2's top is
release 1.1's; the ECO'd top's is the patched copy under ``build/eco/src/``.

1 The build
===========

The build ran at six threads for the lane and eight for the top, as the
Makefile fixes them. Times are from the build's stamps, counted from the
start of ``make signoff``:

=============================================== ============== ===========
Stage                                           Done after     Took
=============================================== ============== ===========
lane synthesis                                  0 h 02 min     2 min
lane detailed route                             1 h 13 min     71 min
lane ECO stage (timing, then a full reroute)    2 h 21 min     68 min
lane final                                      2 h 22 min     2 min
top floorplan to detailed route                 3 h 33 min     71 min
top ECO stage (antennas, slew), final           3 h 38 min     5 min
functional ECO stage (``make eco``)             3 h 58 min     20 min
ECO'd top final, hand-off views                 4 h 02 min     4 min
sign-off of release 1.2's top                   4 h 25 min     23 min
sign-off of the ECO'd top                       4 h 49 min     24 min
project checks of both tops                     5 h 09 min     20 min
=============================================== ============== ===========

``make signoff`` ended with status 0 after 5 h 09 min. The lane's sign-off
ran beside the top's stages and passed at 2 h 42 min.
The lane's ECO stage stopped its retries on wires that the router refused
(``DRT-1010``, two nets) and routed the lane again in full, as in run
records 20 to 22 (README, open items). The lane's detailed route took
71 minutes against 52 in record 22's second build, with the same result
(section 2); the cause was not read.

2 Same as record 23's build
===========================

The build's netlists, parasitics, timing views and scan chain list are
byte-identical to those of run record 23's build, the clone continued from
release 1.2's (``runs/signoff_24/same_build.txt``, written by
``runs/signoff_24/compare_builds.sh``; SPEF compared without its date
line)::

    alder_lane/final.v                       first e4a9e80a1151  second e4a9e80a1151  same
    alder_cce/final.v                        first 2623195925e7  second 2623195925e7  same
    alder_cce_eco/delta.tcl                  first 51d1a0edafb1  second 51d1a0edafb1  same
    alder_cce_eco/final.v                    first 1fb1f5e20f3e  second 1fb1f5e20f3e  same
    alder_cce_eco/final_slow.spef            first c319abe80fbb  second c319abe80fbb  same

All 24 files compared are the same, the hand-off views of the ECO'd top
among them, and so are the two pictures of section 4. Release 1.2's top
in this build is therefore release 1.2's (its netlist and parasitics match
record 22's closing build too, record 22, section 4), and the ECO stage,
which record 23 ran in the continued clone, gives the same database from
nothing. The probe exits with 2 on a missing file (it was run once against
a build without the ECO) and with 1 on any difference.

3 Sign-off runs
===============

The lane, release 1.2's top and the ECO'd top are SIGNOFF PASS
(``runs/signoff_24/alder_lane_signoff.txt``, ``alder_cce_signoff.txt``,
``alder_cce_eco_signoff.txt``)::

    SIGNOFF PASS alder_lane: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS alder_cce: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS alder_cce-eco: 30 passed; not applicable: lock, rebuilt, faults, record

The ``lock`` item reads N/A in the build's clone, which has no locked limits
beside it; ``signoff run --only lock`` in the project's checkout passes on
all three configurations, the ECO's by the top's locked limits under its
own name (record 23, section 4). The ``record`` item is N/A in these runs,
since they write the figures to ``runs/signoff.csv``; the release runs
compare with it.

After ``make signoff`` had written the three verdicts, the release runs of
the ECO configuration (``-j 8``, 24 minutes, beside the project checks of section 5)
and of the lane (``-j 6``, started once the lane's sign-off had passed,
beside the top's stages) passed, each with its ``record`` item against the
figures just written (``runs/signoff_24/release.txt``)::

    SIGNOFF PASS alder_cce-eco: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS alder_lane: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

The release run of release 1.2's top was not run on this build: that top is
byte-identical to the one whose release run passed in record 22 (section 2),
and release 1.3's top is the ECO'd one.

Figures (the tops' on the SRAM's typical-only model, and so estimates):

============================ ============= ================= =================
Figure                       Lane          Top, release 1.2  ECO'd top (1.3)
============================ ============= ================= =================
Verdict                      PASS          PASS              PASS
Release run                  PASS          not run (rec. 22) PASS
Setup slack, ss              +0.137 ns     +0.938 ns         +0.934 ns
Hold slack, ff               +0.100 ns     +0.085 ns         +0.085 ns
Hold slack, tt               +0.213 ns     +0.150 ns         +0.147 ns
Cell area                    416,428 um2   296,370 um2       300,219 um2
Wire length                  1,780,193 um  2,644,061 um      2,684,579 um
Power                        38.8 mW       268.0 mW          268.1 mW
IR drop                      0.011%        0.043%            0.043%
Cells after synthesis        39,430        21,757            21,815
Lines / branches covered     99.6 / 98.5%  99.6 / 98.7%      99.6 / 98.6%
Bench, all runs              37.1 s        36.6 s            43.6 s
============================ ============= ================= =================

The bench of the ECO'd top has eleven runs, and the sign-off's bench check
measured them at 43.6 s together (41 s in record 23's sign-off, 43 s in
the continuous integration's run of f78e22d, where only four checks run);
the check passes with a note that over 40 s makes gatesim and mutants
slow. The change asks for the new run
within the 40 s of all runs together, which this figure misses by 3.6 s
(section 7).

4 The ECO
=========

The delta is record 23's: the patched top synthesizes to 21,815 cells
against release 1.2's 21,757, with 16 new registers (``sat_count[15:0]``),
16 changed registers (``reg_rdata[15:0]``) and 401 cells in the delta (16
registers, 385 gates). The ECO stage's summary (``eco_summary.txt``)::

    cells in the delta: 401
    cells swept: 139
    nets with changed pins, rerouted: 714
    other nets whose wiring changed: 281
    scan: 16 registers between u_crossbar/xb_rd_data\[21\]$_DFF_P_ and g_stage\[0\].u_stage/u_buffer/entry\[1\]\[12\]$_DFFE_PP_

The sign-off's ``frozen`` and ``goals`` checks, against release 1.2's
final database of this build::

    frozen pins | 0 changes
    frozen pin_order | 0 changes
    frozen outline | 0 changes
    frozen placement | 0 changes      (139 swept cells excepted)
    frozen clock_tree | 0 changes     (16 new registers excepted)
    goals cells_moved | 0 (at most 0)
    goals cells_added | 571 (at most 802)
    goals nets_rerouted | 1170 (at most 1203)

The 571 added cells are the 401 of the delta, 118 buffers on start nets and
pins and the repair's 52 buffers; 139 cells were removed and none resized
or moved. Timing before and after the ECO, setup at ss and hold at ff:

=============================================== ============ ============
Reading                                         Release 1.2  ECO'd top
=============================================== ============ ============
ECO stage's own extraction, flow SDC, setup     +0.621 ns    +0.622 ns
ECO stage's own extraction, flow SDC, hold      -0.026 ns    -0.031 ns
sign-off, setup (estimate)                      +0.938 ns    +0.934 ns
sign-off, hold (estimate)                       +0.085 ns    +0.085 ns
flat timing, setup / hold at ff                 +0.137 ns    +0.137 ns
                                                / +0.057 ns  / +0.054 ns
=============================================== ============ ============

The stage's hold figure is a start path from ``scan_enable`` into lane 3,
read with the flow SDC's 0.22 ns of hold uncertainty at the lane clock pins
(record 23, section 2); sign-off and flat timing keep 0.05 ns there. The
worst setup path of the ECO'd top's sign-off (``out_ready`` into the
formatter) and its worst hold path (within the formatter's norm table) are
release 1.2's; the count's own paths are not among them.

The picture marks the ECO's cells in yellow on the routed top (``make
pictures-eco`` on this build; the files are byte-identical to record 23's
``doc/figures/alder_cce_eco_cells_23.png`` and
``alder_cce_eco_final_23.png``). They lie within 410 x 1,246 um between
the bank columns and lane 0, most of them beside the register file.

.. image:: ../doc/figures/alder_cce_eco_cells_23.png
   :width: 350

5 Project checks
================

All of the project's checks passed in ``make signoff``
(``runs/signoff_24/own_checks.txt``), on release 1.2's top and then on the
ECO'd top (``make checks-eco``, the RTL checks in the patched copy):

* scan shift through all ten chains of both tops, chain 1 of the ECO'd top
  with the sixteen new registers (1,865 flops against 1,849);
* bank read latency 5 for all 64 pairs, and the four-state reset, on both;
* the register file unit bench on the patched copy;
* flat timing of both levels in func and shift at ss, tt and ff, on both;
* clock insertion within 6.0 ns at every flip-flop and macro clock pin, on
  both.

Flat timing and insertion, in ns, the latest pin of each group:

=================================== =================== ===================
Figure                              Release 1.2's top   ECO'd top
=================================== =================== ===================
Flat setup at ss                    +0.137              +0.137
Flat hold at ff / tt                +0.057 / +0.076     +0.054 / +0.069
Lane clock pins, ss                 2.10-2.17           2.11-2.19
Lane clock pins, tt                 1.19-1.23           1.19-1.24
Lane clock pins, ff                 0.78-0.81           0.79-0.82
Lane pins' spread, ss / tt / ff     0.073/0.042/0.027   0.076/0.044/0.028
SRAM clock pins, ss / tt / ff       4.20 / 2.39 / 1.60  4.20 / 2.39 / 1.60
Top flip-flops, ss / tt / ff        4.22 / 2.40 / 1.61  4.21 / 2.40 / 1.61
Lane 0 flip-flops, ss / tt / ff     5.48 / 3.04 / 2.02  5.49 / 3.05 / 2.02
=================================== =================== ===================

Both are as in records 22 and 23. The ECO'd top keeps both targets of the
balanced lane clocks: its lane pins within 0.15 ns of each other at every
corner, and its latest lane flop at 5.492 ns at ss, 0.008 ns inside the
5.5 ns target, against release 1.2's 5.477 ns. The cause of the 0.015 ns is
the detailed router's reroute of the lane trunk's first net and of 23 more
clock nets that gained no pin (record 23, section 5).

6 Against release 1.2
=====================

The change asks that release 1.2's top margins stay within reason: setup at
least +0.5 ns at ss and hold at least +0.05 ns, as estimates.

========================== ====================== ====================
Margin                     Release 1.2 (run 22)   Release 1.3 (run 24)
========================== ====================== ====================
Top setup, ss (estimate)   +0.938 ns              +0.934 ns
Top hold, ff (estimate)    +0.085 ns              +0.085 ns
Flat hold, ff / tt         +0.057 / +0.076 ns     +0.054 / +0.069 ns
Worst flop clock, ss       5.477 ns               5.492 ns
Lane setup / hold          +0.137 / +0.100 ns     the same lane
========================== ====================== ====================

Both margins of the change are met. The flat hold figure drops by 0.003 ns
at ff and 0.007 ns at tt on release 1.2's worst hold path (the crossbar's
``xa_rd_data[9]`` into lane 0's port register), whose launch clock arrives
later with the rerouted clock nets (record 23, section 5).
``runs/signoff.csv`` was written again by the three sign-off runs; its
content is the same as record 23's, since every figure is.

7 Not done and open
===================

* The ECO'd top's bench, eleven runs, took 43.6 s in the sign-off's bench
  check (41 s in record 23's, 43 s in the continuous integration), over the
  40 s of all runs together that the change asks for. The check passes with
  a note. The runs were not shortened, and which run grew was not read.
* ``nets_rerouted`` is 1,170 against the goal's 1,203, a bound raised from
  600 after a trial of the ECO stage (record 23, section 1). The router
  changes 281 nets whose pins did not change, 24 clock nets among them;
  holding other nets' wiring (the changed nets routed in a session of their
  own, with every other net as special wires) was not tried.
* The lane's ECO stage still ends in a full reroute of the lane (section 1).
* The release run of release 1.2's top was not repeated on this build
  (section 3).
* The open items of release 1.2 and of the ECO stand as the README lists
  them (copied cones, the clear mask of E8, views without on-chip
  variation, the trunk on met2, the credit bound, the far bank clock pins).
