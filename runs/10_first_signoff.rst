.. ===========================================================================
.. 10_first_signoff.rst : first whole sign-off runs of both levels
.. ===========================================================================

=========================================
Run 10: first whole sign-off of both levels
=========================================

Both levels were routed (``make final-top``, which builds the lane's final
database and GDS first) and ``signoff run`` judged each in full, in both
modes: the lane with ``--record`` after its pending rows were written, the
top once, before its rows were. The verdict lines are kept in
``runs/signoff_10/``. Flat timing and the insertion report were not run
before this record was written.

1 Lane
======

The lane's run is OPEN: 22 checks pass, among them DRC (0 violations), LVS,
equivalence, IR drop (0.013%), placement, grid, routing, corners and
crossings. Open are setup (-0.506 ns at ss, 117 of 12,690 endpoints, worst
in ``u_ring/u_input_fifo``), antenna (2 nets), clocks (port registers
0.321 ns from the mean, clock pin slew 212 ps at tt on 14 pins), electrical
(slew on 304 pins, worst in the diagonal cell's multipliers) and gate-level
simulation. Detailed routing ended with no DRC violation. Setup stood at
-0.339 ns in the flow's own extraction.

The ECO stage on the routed lane repaired setup to +0.029 ns in the timer's
estimate and rerouted 72 nets, then failed the placement check with 15
overlaps, since the 20 upsized cells stayed locked. The stage now unlocks
resized cells, and was not run again; the final database is the routed one.

Gate-level simulation stops at the first clock edge (6 ns) in every run
seeded with a random or all-ones start state, on the top's assertion
``no_pointer_clash`` in ``alder_bank``. Its disable term ``reset_n`` is a
register of the reset pipeline, which starts at 1 before reset reaches it.
That cause is read from the failure time and the assertion, and was not
confirmed by a run.

2 Top
=====

The top's run is FAIL only because rows of the pending list written before
the run had nothing left to fail under them. The rows now stand for what
failed: hold -0.087 ns at ff (37 endpoints, ring stage 2 into lane 3),
34 antenna nets, slew on 493 pins (antenna diodes on long bank read nets),
capacitance on 20 pins, clock pin slew on 2 pins, 12 constant outputs and 27
unread inputs not yet listed, the lane's LEF from the clocked lane against
the routed one, 8 top wires touching the lane's edge in LVS, gate-level
simulation (an assertion at ``alder_lane.sv`` line 714 in lane 0) and the
levels and record checks. Setup is +0.595 ns, DRC 0, IR drop 0.043%.

3 Scan shift
============

``tests/scan/run_scan_shift.sh`` on the routed netlists of both levels
passed on all ten chains (1,848 to 2,437 flops, 4 lockup latches in each lane
chain). Its first run, on the placed netlists, found that no chain took its
scan input, since the head registers kept their SCD on their own Q; the
stitching script was fixed before this layout was built.

=================== ============ =============
Figure              Lane         Top
=================== ============ =============
Setup WNS           -0.506 ns    +0.595 ns
Hold WNS            +0.090 ns    -0.087 ns
IR drop             0.013%       0.043%
DRC violations      0            0
Power (workload)    40.1 mW      111.9 mW
Die                 1,423.24 x   3,310.04 x
                    558.40 um    2,498.80 um
=================== ============ =============
