.. ===========================================================================
.. 08_lane_rotator_scan.rst : lane with stitched scan and free sums
.. ===========================================================================

============================================================
Run 08: lane with free-running sums and stitched scan chains
============================================================

This run takes the lane from synthesis to global route on the RTL of commit
328ff6e with the flow of commit 90641da, at six threads. Commands: ``make
abstract-lane-views`` (through the clock tree and the views for the top) and
``make groute-lane``.

1 Rotator sums
==============

In run 07 the worst path after global route ran from the rotator's sum
registers into the pair sums (``u_rotator/sum`` to ``u_rotator/combined``),
at -0.418 ns. Both ends were enable flops, mapped to
``sky130_fd_sc_hd__sedfxbp_1`` once the scan twins went in, which take
0.93 ns of setup and 0.95 to 1.07 ns from clock to output at ss. Both
registers are read only in one cycle after they are written (the cycle that
``sum_valid`` or ``combined_valid`` marks), and the products are zero between
operations, so the enables were removed (``rtl/alder_lane_rotator.sv``). The
top-level testbench passes its ten runs and the lane unit bench passes on the
changed RTL.

========================== ============ ============
Lane, placed, ideal clocks Run 05       Run 08
========================== ============ ============
WNS at ss                  -0.476 ns    +0.009 ns
TNS at ss                  -1.101 ns    0
Cell area                  418,141 um2  412,115 um2
========================== ============ ============

2 Scan chains
=============

``flow/scan.tcl`` stitched the two chains after global placement, grouped by
clock net and ordered by location, with a lockup latch at each change of
branch::

    scan: 6 clock nets: lane_clk=3653, u_row_store/g_row\[0\].row_clk=495, ...
    scan: chain 0 from scan_in_q\[0\]$_DFF_P_: 2437 flops, 4 lockup latches
    scan: chain 1 from scan_in_q\[1\]$_DFF_P_: 2435 flops, 4 lockup latches

3 Clock tree
============

The first tree of this run delayed the whole lane by 0.5 ns. With
``scan_enable`` free in the flow at the lane's 6.1 ns input budget, the root
gate's test-enable gating check failed by 0.034 ns after repair, and the
tree stage's delay-buffer step, written for the accumulate above, put a
delay buffer on the root gate's own clock pin (mean arrival 4.18 to
4.68 ns). The flow SDC now gives the static ``scan_enable`` 2.0 ns, and the
delay-buffer step was removed. The tree below is the second one::

    adjusted slow: 4880 register clock pins, arrival 3.565 to 4.445 ns, mean 4.209 ns, spread 0.880 ns
    adjusted fast: 4880 register clock pins, arrival 1.387 to 1.713 ns, mean 1.604 ns, spread 0.326 ns
    cts_timing.rpt: setup slow: WNS 0.061 ns, TNS 0.000 ns
    cts_timing.rpt: hold fast: WNS 0.068 ns, TNS 0.000 ns

4 Global route
==============

Global routing on met1 to met4 ended without overflow. On the routed wires
the worst path before repair was -2.097 ns (a ``nand2_1`` in the diagonal
cell's multiplier driving 0.1 pF at a 1.6 ns slew); repair took it to
-0.296 ns, and antenna repair (699 violations before, 12 left after five
rounds) to -0.318 ns::

    groute_timing.rpt: setup slow: WNS -0.318 ns, TNS -2.103 ns
    groute_timing.rpt: hold slow: WNS 0.550 ns, TNS 0.000 ns
    groute_timing.rpt: hold fast: WNS 0.088 ns, TNS 0.000 ns

The worst path is again in the rotator, now sum to sum through the
accumulate, launched by a ``sdfxtp_1`` with six loads (0.81 ns slew). The
diagonal cell's reciprocal to multiplier path follows at -0.17 ns. Detailed
routing was started at this figure, and the last violations are left to a
timing repair stage on the routed database.
