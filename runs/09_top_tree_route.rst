.. ===========================================================================
.. 09_top_tree_route.rst : top clock tree, band width and routing
.. ===========================================================================

=================================================
Run 09: top clock tree, band width and global route
=================================================

This run takes the top from synthesis to global route on the RTL of commit
328ff6e, with the lane's views from its clocked database (run 08), at six
threads. Command: ``make groute-top``. The flow changed three times in the
run, each on a report below.

1 Lanes' clock pins
===================

The tree builder put the four lanes' clock pins on its macro tree with the
SRAMs and balanced them with the top's registers, and inserted no delay for
the lane's own tree (``Balancing latency for clock clk: inserted 0 delay
buffers``), although the lane's view gives 3.1 to 3.9 ns of clock tree path.
The lane pins arrived at 4.0 to 4.2 ns at ss with the top's registers, so
the lanes' registers would have been clocked about 3.5 ns after the top's,
and hold repair put 1,104 buffers on the lane inputs.

The lanes' clock pins now leave the clock net before the tree is built, and
each gets a chain of ``clkbuf_16`` stages of its own (``flow/cts.tcl``).
With 400 um stages from a buffer beside the port, the port's own net (0.4 pF
at a 0.85 ns slew, to the tree's first buffer) and the short stages put lane
3's pin at 4.26 ns. A root buffer at the port ahead of both the tree and the
chains, and 800 um stages, gave the figures below (placement parasitics,
rising edge at ss).

========= ======== ===================
Lane      Stages   Clock pin arrival
========= ======== ===================
u_lane0   1        1.60 ns
u_lane1   2        2.09 ns
u_lane2   3        2.56 ns
u_lane3   4        3.02 ns
========= ======== ===================

The top's registers arrive at 3.76 to 4.53 ns (mean 4.16 ns), and hold
repair after the tree took 54 buffers. With the lane's own 3.1 to 3.9 ns the
registers of lane 3 are estimated at up to 7 ns, over the 6.0 ns limit;
the insertion report of the routed levels gives the measured figure.

2 Band width
============

The first global route, with the lane's layer adjustments (0.45 on met1 and
met2) and a band of 300 um, overflowed (3,056 edges on met2, 920 on met4,
4,385 in all) where the band meets lanes 1 and 2. An experiment on the same
clocked database with 0.2 on met1 and met2 left the same hot spot.

.. image:: ../doc/figures/alder_cce_groute_band300.png

The band is now 420 um wide (die 3,310.04 um, aspect 1.32), the placement
density 0.45, and the top's adjustments 0.2, 0.2, 0.1, 0.1 and 0 on met1 to
met5. The flow's route stage takes them from ``GRT_LAYER_ADJUSTMENTS``.

.. image:: ../doc/figures/alder_cce_groute.png

=========================== ============= ==============
Top                         Band 300 um   Band 420 um
=========================== ============= ==============
Placed WNS (ideal clocks)   not kept      +0.630 ns
Setup after tree            +0.063 ns     +0.172 ns
Global route overflow       4,385         0
Setup after global route    not reached   +0.382 ns
Hold at ff after repair     not reached   +0.018 ns
=========================== ============= ==============

3 Open at this point
====================

The top's own port registers sit 0.40 ns from the mean arrival (sign-off
allows 0.5 ns with macros). Global routing left 20 antenna violations after
five rounds of repair, which detailed routing and the sign-off antenna check
judge.
