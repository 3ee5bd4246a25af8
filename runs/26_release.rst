.. ===========================================================================
.. 26_release.rst : release 1.4, lane ECO reroute and sign-off
.. ===========================================================================

=======================
Run 26: release 1.4
=======================

Run record 25 left release 1.4's lane SIGNOFF OPEN on a setup miss of
0.033 ns, because its ECO stage did not converge, and the top unfinished.
The lane's ECO stage now removes every signal wire before its one detailed
route. It converged in 45 minutes, the lane passed sign-off, and the top
was built again on the new lane views and signed off.

1 The lane's ECO stage
======================

The ECO stage repairs the routed lane on the kit's extraction and then
routes what the repair touched. In record 25 the detailed router refused
kept wires (``DRT-1010``) six times, on 21, 4, 2, 1, 1 and 6 nets. In the
sixth call its count rose from 0 to 93,651 violations between 20% and 30%
of the first iteration, and the full reroute that followed, in the same
session, began at that count and stayed near it until it was stopped::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.46, 353.94) end=(13.8, 354.62), layer met3 on net xa_rd_en
        Completing 30% with 93651 violations.
    eco: detailed route 6 stopped (DRT-1010), 6 of 6 refused nets lose their wires
    eco: routing every signal net again
        Completing 10% with 93651 violations.

A fresh call cannot start from 93,651 violations, so state that the failed
calls left in the router is the likely cause. It was not examined further.
The refused wires are not in the routed database: a scan of
``route.odb`` for segments that are neither horizontal nor vertical found
none, so the router's own state or the stage's edits produce them.

``ECO_REROUTE=full`` (set for the lane in the Makefile) removes every
signal wire after the incremental global route and runs one detailed route
in the stage's own session, on the kept global routes, at 12 threads,
since the top waits for the lane's views anyway. The repair itself is
unchanged (2 cells upsized for setup, 124 resized and 5 buffers for slew
margin, 4 hold buffers, 135 cells in all):

=============================== ================ ================
Lane ECO stage                  Record 25        Record 26
=============================== ================ ================
Wires rerouted                  691, then 41,891 41,926
Detailed route                  stopped, 111 min converged
Violations after iteration 0    121,072          27,421
Antenna rounds                  not reached      30 and 2 diodes
Setup at ss (stage's report)    -0.033 ns        +0.131 ns
Hold at ff (stage's report)     +0.083 ns        +0.103 ns
Stage time                      stopped          45 min
=============================== ================ ================

2 The build
===========

``make signoff`` ran in the project's checkout at commit 4fa353b, from the
routed lane of record 25 (whose stamps and sources were unchanged) and the
top's synthesis of record 25. Stages ran again only where their inputs
changed. The lane's sign-off read a stale pending row (the row for the
lane's slack, removed during the run) and failed on it alone::

    FAIL  slack        30 of 31 items passed, 297 s
            fail pending/*: nothing fails under the pending row alder_lane:slack: remove the row

It was run again (``make signoff-lane``) with the row removed, beside the
top's detailed route. Times from the stamps and logs:

=============================================== ============== ===========
Stage                                           Done at        Took
=============================================== ============== ===========
lane ECO stage                                  02:10          45 min
lane final and views                            02:14          4 min
top floorplan to placement                      02:24          10 min
top clock tree and global route                 02:34          10 min
top detailed route, four antenna rounds         03:53          79 min
top ECO stage (antennas, slew)                  03:59          7 min
sign-off of the lane (second run)               03:12          29 min
sign-off of the top                             04:38          34 min
project checks of the final netlists            04:55          17 min
=============================================== ============== ===========

The top's global route has no overflow (17.1% of the resources used) and
reads +0.539 ns of setup at ss and +0.100 ns of hold at ff in the flow's
estimate. Its detailed route reached 0 violations, and four antenna rounds
(2,264, 466, 109 and 23 diodes) took every net under the ratio. The route
stage's extraction reads +0.499 ns of setup at ss and -0.006 ns of hold at
ff in the flow SDC, whose hold carries 0.22 ns of uncertainty at the lane
clock pins, and 21 slew misses. The ECO stage, on the kit's extraction,
found one net with a slew miss at ss, upsized its driver and rerouted two
nets, which left +0.497 ns, +0.004 ns and no slew or capacitance miss.

3 Sign-off
==========

Both levels are SIGNOFF PASS (``runs/signoff_26/alder_lane_signoff.txt``,
``alder_cce_signoff.txt``)::

    PASS  slack        31 of 31 items passed, 554 s
    SIGNOFF PASS alder_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    PASS  slack        36 of 36 items passed, 262 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS alder_cce: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's figures rest on the SRAM's typical-only model and are estimates:

=========================== ================== ================== ==================
Figure                      Lane, release 1.4  Top, release 1.4   Lane, release 1.3
=========================== ================== ================== ==================
Setup slack, ss             +0.131 ns          +0.662 ns          +0.137 ns
Hold slack, ff              +0.100 ns          +0.070 ns          +0.100 ns
Hold slack, tt              +0.213 ns          +0.152 ns          +0.213 ns
Cell area                   416,428 um2        296,935 um2 (own)  416,428 um2
Wire length                 1,780,229 um       2,629,159 um       1,780,193 um
Power                       39.0 mW            269.6 mW           38.8 mW
IR drop                     0.0115%            0.043%             0.011%
Lines / branches covered    99.6 / 98.5%       99.6 / 98.6%       99.6 / 98.5%
Mutants, all / control      96.7 / 90%         86.7 / 70%         96.7 / 90%
Bench, all runs             44 s               89 s               37.1 s
=========================== ================== ================== ==================

The lane's cell area equals release 1.3's and its wire length differs by
36 um. Its sources and its ECO repair are those of release 1.3's lane.
The bench times were taken on a machine running other work: the top's 89 s
ran beside its own DRC and mutant runs.

The project's checks of the final netlists pass
(``runs/signoff_26/project_checks.txt``): the scan shift of all ten
chains (1,856 to 2,422 flops each), the bank read latency (5 for all 64
pairs), the four-state reset, the register file bench and flat timing of
both levels in func and shift at ss, tt and ff::

    mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  verdict
    func   slow        0.131        0.000      0.338        0.000  PASS
    func   fast        3.858        0.000      0.070        0.000  PASS
    func   typical      3.079        0.000      0.111        0.000  PASS
    FLAT TIMING PASS

The latest flop is clocked 5.382 ns after the edge at ss (lane 1), against
the limit of 6.0 ns, and the twelve lane clock pins arrive within 0.044,
0.034 and 0.024 ns of each other at ss, tt and ff.

After ``make signoff``, the release runs (``signoff run --release``,
``-j 6`` each, side by side) of both levels passed, each with its
``record`` item against the figures just written, and the bench with the
new check of ``test=two_runs`` (``runs/signoff_26/release.txt``)::

    SIGNOFF PASS alder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS alder_cce: 31 passed; not applicable: frozen, rebuilt, faults

The continuous integration's check of a567f61 (``.ci/run`` in a clean
clone with an empty HOME) passed in 48 minutes, beside the release runs,
with the floorplan check's fault test at 26 passed and 0 failed. The
commits after it change only the documents and ``runs/``.

.. image:: ../doc/figures/alder_cce_final_26.png

.. image:: ../doc/figures/alder_lane_final_26.png

The pictures of the final top and lane were written by ``make pictures``
(``flow/picture.tcl``).


4 Tests and checks added
========================

* ``test=two_runs`` holds ``out_ready`` low for 150 cycles from the ninth
  norm word before the vectors of its second run, so lane 3 reads its first
  vector with no credit and its own FIFO must keep the reads to four. With
  the own place for a VREAD read removed by hand from a scratch copy of
  lane 3's control, 2 of 201 result words differ.
* Five new proofs in ``tests/mutants/prove.py`` settle survivors 3 and 16
  of the top and 107 of the lane, and show that lanes 0 to 2 never receive
  the VREAD op, where survivor 32 was drawn. Each has a failing variant that
  ends in a counterexample.
* The floorplan check traces the top's scan ports to the lane pins that
  the RTL gives (16 connections). Five faulty tops (lane scan inputs
  swapped, a lane scan output open, a lane input from the wrong port, lane
  outputs crossed, lane inputs shorted) pass the old check and fail the
  new one.

Each survivor of release 1.4 and its outcome is listed in Tests, section
4.7.

5 Open and unchecked
====================

* Survivors T19, T94, L25 and L100 have no proof. The proof
  ``ring_elements`` assumes at most three vectors in the triangle and is
  undecided on release 1.4's RTL, which leaves T94 open. Sign-off does not
  read the proofs, so its mutants check lists every survivor.
* The cause of the 93,651 violations that the router's retries left in
  record 25 was not examined; the lane's ECO stage no longer takes the
  retries.
* The twelve bench runs take about 55 s against 40 s; ``test=edges``
  takes 11.6 s of it.
* The retirement windows of ``test=edges`` meet no assertion on the
  mended RTL, since the assertion is off during the clear.
* A word still presented by the west source when START is written is taken
  by the next run once ``in_ready`` rises. The interface states no rule for
  it.
* Four vectors in the triangle rest on the derived argument of the
  specification, section 6.2, which is not proved.
* The lane's sign-off read the bench before the new check of
  ``test=two_runs``. The top's sign-off and both release runs read it with
  the check.
