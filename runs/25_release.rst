.. ===========================================================================
.. 25_release.rst : release 1.4, four RTL faults and a new top
.. ===========================================================================

=======================
Run 25: release 1.4
=======================

Release 1.3's RTL had four faults, and two of the project's checks could
not see the faults that they stand for. The RTL was mended, the bench
gained a run that fails on each fault, and the noise-rate figure and the
floorplan check were made to fail where they should. Both levels were then
built from an empty ``build/``, the top from its own sources, which hold
SAT_COUNT, so release 1.3's functional ECO is not part of the build. The
lane's ECO stage did not converge and was stopped, the lane is SIGNOFF
OPEN on a setup miss of 0.033 ns, and the top's layout had not finished
when the build stopped, so release 1.4 is not signed off.

1 Faults and fixes
==================

The four faults and their causes:

================================= ==================================================
Fault                             Cause and fix
================================= ==================================================
ABORT around the end word leaves  ``end_pending`` in the formatter was set by
the block in CLEAR until reset    ``send_end`` and cleared only by the end word's
                                  push, which the flush blocks. The flush emptied
                                  the FIFO and kept the end word pending, so
                                  ``east_idle`` never rose. The flush and the clear
                                  now clear it.
STATUS reads IDLE with done clear ``done_set`` was registered on the edge that
in the second cycle after the end  entered IDLE, so done followed the phase by a
word                              cycle. It is now formed from the end word's
                                  acceptance in S_END_WAIT and S_ABORT_WAIT and
                                  sets done on that edge.
``triangle_count_low`` fires on   The input stage's clear starts with the ABORT
a legal ABORT                     strobe and zeroes the count, and a retire packet
                                  can still reach the wrap stage. Both input-stage
                                  assertions are off while the clear lasts, as the
                                  ring stages' and the wrap stage's are.
171.0 cycles a noise vector       At most three vectors were admitted, and a vector
                                  takes about 513 cycles around the ring, so the
                                  cap set the rate. Four are admitted now
                                  (specification, section 6.2, gives the deadlock
                                  argument, 64 words against 72 places).
================================= ==================================================

The other assertions of the units that a clear resets were read. The ring
buffers, ring stages and wrap stage already disable theirs during the
clear, the formatter's FIFO check cannot see a push while the FIFO is full
in a clear or flush, and the lanes' checks hold during their flush. The
phase changes that STATUS or a counter could trail were read too: SWEEP
and CALIBRATE end only after their counts are final, and the value of
STATUS in the cycle between START's decision and the phase change cannot
be read, since the register port takes the next request only after it.

2 Tests before and after
========================

The bench's new run ``test=edges`` covers the four faults
(``runs/signoff_25/bench_before_after.txt``, written from the bench's logs):

* ABORT on every cycle from 12 before to 4 after each of the first two
  admissions that wait for a retirement, in NOISE and in CALIBRATE, each
  followed by a run compared word by word with the model (68 runs);
* ABORT presented on every cycle from L-4 to L+6 around the last stream
  word L with LEADING 1, from L-1 to L+1 with LEADING 0, and once during a
  stall with the end word waiting behind eight queued words, each followed
  by the aborted end word, STATUS and a run compared with the model;
* STATUS read from 1 to 6 cycles after normal and aborted end words, and in
  every run of the bench, done set whenever STATUS reads IDLE after an end
  word;
* the noise rate with a source that always has a vector (120 vectors) and
  with 5 idle cycles between vectors (80 vectors), at most 170 each.

On the RTL of 77bc013 (release 1.3 with SAT_COUNT in the sources) each part
fails. Later parts were reached with a copy of the bench whose earlier
checks were off::

    %Error: alder_cce_input.sv:308: Assertion failed in alder_tb.dut.u_input.triangle_count_low: 'assert' failed.
    BENCH FAIL edges: STATUS 00: IDLE with done clear, request presented in cycle E+1 after the end word of cycle E
    BENCH FAIL edges: no aborted end word 300 cycles after ABORT in L+1: 184 result words taken, STATUS 0d
    BENCH FAIL edges: no aborted end word 200 cycles after out_ready rose (... ABORT in OUTPUT, last STATUS 0d)
    BENCH FAIL edges: 120 vectors back to back: 171.00 cycles a noise vector, above 170

Five existing runs (malformed, extremes, two_runs, abort, sat_count) fail
there on the check that STATUS shows done with IDLE. On the mended RTL all
twelve runs pass.

3 The noise-rate figure
=======================

The bench took ``sample_cycles`` as the mean of the 32 gaps between the
first words of noise vectors 16 and 48. In ``test=workload`` the gaps
repeat 43, 56 and 414 cycles, and those 32 gaps are ten whole periods and
two short gaps, which read 163.41. The figure is now the mean over the
largest whole number of periods of the gap pattern (the smallest period up
to 8 that repeats at least three times), and the run fails if no period is
found:

=============================== =================== ===================
Source                          RTL of 77bc013      Release 1.4
=============================== =================== ===================
``test=workload``               171.00 (163.41 old) 155.25
120 vectors back to back        171.00              155.25
80 vectors, 5 idle cycles apart 171.00              155.25
Gap pattern                     43, 56, 414         402, 63, 56, 100
=============================== =================== ===================

4 The floorplan check
=====================

The check's ``spacing`` item held the lanes 40 um apart only as a minimum,
and its ``scan`` item passed whenever every flop was a scan flop with its
scan enable and scan input connected, which ``replace_scan_flops`` gives
before any chain exists (each scan input on its own Q). At the top it ran
on ``pdn.odb``, before the chains are stitched. The spacing item now also
fails a lane channel wider than 40 um, and the scan item traces every chain
of the level from its ``scan_out`` port back through each listed flop and
lockup latch (and the buffers, inverters and scan-enable gates between) to
its ``scan_in`` port, against ``scan_chains.txt``. Both levels are checked
on ``place.odb``, so the continuous integration now places the top too.

Every fault case below passes the old check, so the fault test fails
against it, and the new check rejects each with its item:

=============================== ==============================================
Fault case                      New check
=============================== ==============================================
``lane_channel_wide``           spacing: u_lane3 to u_lane2 41.40 um, 40.0 at most
``chain_broken``                scan: SCD driven by a net that is not the
                                listed flop's output
``scan_input_own_output``       scan: SCD from its own output
``flop_bypassed``               scan: the next flop's SCD comes from the wrong flop
``flop_left_out``               scan: 1 flops in no chain
``lane_no_chain``               scan: 4,842 self-loops
``top_no_chain``                scan: 3,713 self-loops
``chain_list_differs``          scan: 3 mismatches (two flops swapped)
``chain_list_missing``          scan: no chain list
``chain_list_unparsed``         scan: line 4855 unread
``chain_list_empty``            scan: 0 chains listed, SCAN_CHAINS is 2
``scan_output_removed``         scan: no port scan_out[1]
=============================== ==============================================

On the placed databases of the continuous integration's run of 89801b5,
and on this build's placed lane and top, both levels pass every item (``runs/signoff_25/floorplan_check.txt``)::

    PASS spacing: banks 60.0 um from any macro, 3 lane channels 40.00 to 40.00 um, 40.0 planned
    PASS scan: 4842 scan flops, 0 plain flops; 2 chains of 4842 flops and 8 lockup latches traced from scan_in to scan_out as listed in scan_chains.txt
    PASS scan: 3713 scan flops, 0 plain flops; 2 chains of 3713 flops and 0 lockup latches traced from scan_in to scan_out as listed in scan_chains.txt
    21 passed, 0 failed

The top's trace covers its own two chains. The top's wiring from its scan
ports to the lane pins, which carries chains 2 to 9, is not traced by the
check; the scan shift simulation shifts through it on final netlists,
which this build did not reach (run record 24 ran it on release 1.3's).


5 The build
===========

The build ran at six threads for the lane and eight for the top, as the
Makefile fixes them, in the project's checkout with an empty ``build/``.
The lane was built from 18:53 at commit 77bc013 (its sources are release
1.3's), the top's synthesis at 420a22c, and ``make signoff
LANE_FINAL_SOURCE=route`` at 89801b5 continued both, each stage running
again only where its inputs changed (the top's synthesis, since
``design.json`` lists the bench's new run). The continuous integration's
check of 89801b5 ran beside the lane's ECO stage. Times from the stamps:

=============================================== ============== ===========
Stage                                           Done at        Took
=============================================== ============== ===========
lane synthesis                                  18:53          1 min
lane detailed route                             20:37          78 min
lane ECO stage (stopped, section 5.1)           22:28          111 min
lane final and views (from the routed database) 22:32          4 min
top floorplan to global route                   23:00          28 min
top detailed route, six antenna rounds          00:30          90 min
top ECO stage (antennas, slew)                  not finished
sign-off of the lane                            22:58          25 min
=============================================== ============== ===========

5.1 The lane's ECO stage
------------------------

The routed lane misses setup at ss by 0.033 ns on the scheduler's row into
the own FIFO, as in run records 20 to 24, and the ECO stage resized or
added 135 cells and rerouted 691 nets. Its detailed route then refused
kept wires (``DRT-1010``) six times, on 21, 4, 2, 1, 1 and 6 nets, the same
sequence as in record 20, and the stage removed all 41,891 signal wires
and routed the lane again. In records 20 to 24 that reroute converged in
about 54 minutes. Here it did not::

    [INFO DRT-0199]   Number of violations = 121072.      (0th iteration)
    [INFO DRT-0199]   Number of violations = 107948.
    [INFO DRT-0199]   Number of violations = 106344.
    [INFO DRT-0199]   Number of violations = 94973.
    [INFO DRT-0199]   Number of violations = 93715.
    [INFO DRT-0199]   Number of violations = 93651.      (5th to 63rd)

The report's first entries are shorts and spacing markers on met1, many of
them against VDD. The stage was stopped in its 64th iteration, and the
lane's final database and views are the routed database's
(``LANE_FINAL_SOURCE=route``), so the lane keeps its 0.033 ns miss, and
the top is built on those views. The cause was not read: the same script
and sources converged in record 24's build, so either the tool on this
machine or an input the stage does not list differs, and neither was
checked. The lane ECO stage's retries did not converge in any build
(README, open items).

6 Sign-off and checks
=====================

The lane is SIGNOFF OPEN on its setup miss alone
(``runs/signoff_25/alder_lane_signoff.txt``; the pending row's text was
made exact after the run)::

    OPEN  slack        29 of 30 items passed, 578 s
            fail setup/func/ss_100C_1v60: -0.032566 ns (at least 0), u_scheduler/row[2]$_DFFE_PP_/Q to u_ring/u_own_fifo/words[2][41]$_DFFE_PP_/D; 4 of 12637 endpoints miss, by 0.1168 ns in all
    SIGNOFF OPEN alder_lane (not signed off): 26 passed; open: slack; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

=========================== ================== ==================
Figure                      Lane, release 1.4  Lane, release 1.3
=========================== ================== ==================
Setup slack, ss             -0.033 ns          +0.137 ns
Hold slack, ff              +0.073 ns          +0.100 ns
Hold slack, tt              +0.133 ns          +0.213 ns
Cell area                   415,889 um2        416,428 um2
Wire length                 1,779,614 um       1,780,193 um
Power                       39.0 mW            38.8 mW
IR drop                     0.011%             0.011%
Lines / branches covered    99.6 / 98.5%       99.6 / 98.5%
Bench, all runs             60 s               37.1 s
=========================== ================== ==================

The top's global route has no overflow and reads +0.273 ns of setup at ss
and +0.100 ns of hold at ff in the flow's estimate. Its detailed route
reached 0 violations, and the first antenna round added 2,453 diodes and
left 86 nets over the ratio. Five more rounds (491, 131, 73, 47 and 1
diodes) took the last net under, and the route stage's own extraction
reads +0.531 ns of setup at ss and -0.067 ns of hold at ff (two
endpoints, 0.134 ns in all) in the flow SDC, whose hold carries 0.22 ns
of uncertainty at the lane clock pins. The build stopped in the top's ECO
stage, with the session's time. The top's sign-off, the
hand-off views, the project's checks of the final netlists (scan shift,
flat timing, insertion) and the release runs were not reached.

The continuous integration's check of 89801b5 (``.ci/run`` in a clean
clone with an empty HOME) passed in 49 minutes, beside the lane's ECO
stage; its bank latency, reset and register file checks run on the RTL.

7 Open and unchecked
====================

* The lane's ECO stage and its cause (section 5.1), and the top's layout,
  sign-off and checks of layout.
* The twelve bench runs take about 54 s against 40 s; ``test=edges``
  takes 11.6 s of it.
* The retirement windows of ``test=edges`` meet no assertion on the
  mended RTL, since the assertion is off during the clear.
* A word still presented by the west source when START is written is taken
  by the next run once ``in_ready`` rises. The bench's source withdraws its
  word at the end of each run, and the interface states no rule for it.
* The floorplan check does not trace the top's scan wiring to the lanes.
* Four vectors in the triangle rest on the derived argument of the
  specification, section 6.2, which is not proved.
* The top's mutant run in the continuous integration passes its bars
  (control 14 of 20) with survivors 3, 16, 19 and 32 (all) and 94, 95, 98,
  100, 104 and 108 (control) on release 1.4's RTL. They were not analysed,
  and the proofs of ``tests/mutants/prove.py`` were not run on this RTL.


