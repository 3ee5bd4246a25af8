.. ===========================================================================
.. 21_release.rst : release 1.2, bank clocks, lane clock trunk, detoured nets
.. ===========================================================================

==================================================================
Run 21: bank clocks, the lane clock trunk and the top's detours
==================================================================

Run record 20's build signed off the lane but not the top: hold from bank
1's write data failed at ff and tt, and two bank clock pins read over the
1.0 ns slew limit, after the antenna repair had put 171 diodes on one bank
clock leaf. The lane's worst flop was reached 5.639 ns after the clock edge
at ss, 0.139 ns over the 5.5 ns target. The RTL is unchanged. This run
gives each bank clock pin a buffer of its own (section 1), takes a stage
off the lane clock trunk (section 2), and reroutes the top's detoured nets
in its ECO stage (section 3). Section 4 is the closing build.

1 Bank clocks
=============

The tree builder puts the SRAM clock pins on a macro tree of their own.
Read from the clock-tree stage's database of record 20 (driver chains from
each pin, ``runs/signoff_21/clock_trials.txt``), its four leaves each drove
two pins, up to 1,200 um apart: bank 1's and bank 3's ``clk0`` hung on one
leaf 600 um from each, over bank 2, and a ``clk1`` pin shared a leaf with
another bank's ``clk0``. Such a wire ends on a pin of 0.0069 pF with an
antenna gate area of 0.06 um2 in the run-time LEF, and its met5 side-area
ratio is what the antenna repair then fought with diodes.

Three designs were tried on record 20's placed top, each through the
clock-tree and global-route stages (ss, global-route estimate):

* A ``clkbuf_2`` placed at each pin before the tree. The builder took the
  buffers' inputs as macro sinks and strung each leaf across four of them
  again, up to 1,200 um apart.
* The builder's macro clustering options. ``-macro_clustering_size 1``
  crashed the builder (segmentation fault). Size 2 with a diameter of
  100 um gave two buffers, each driving eight pins over half the die.
* The pins off the clock net while the tree is built, then a ``clkbuf_4``
  beside each pin, fed from the input net of the register tree's nearest
  leaf buffer (``flow/alder_cce/sram_clocks.tcl``). The pin buffer stands in
  a leaf's place. The pins are 61 to 942 um from their leaves; the far ones
  are the ``clk1`` pins on the outer column's west edge, where no register
  sits.

The third is built. With it the bank clock pins read 0.09 to 0.12 ns of
slew at global route (0.23 to 0.59 ns before) and the banks arrive within
the spread of the top's registers (table in section 2).

2 Lane clock trunk
==================

Record 20's balanced tree drives the four lane clock pins through
``clkbuf_16`` stages of 0.5 to 0.65 ns each at ss: a buffer beside the
port, a repeater on the trunk (over 1,300 um to the middle of the pins), a
fork pair and a pair at each half. The trunk is one stage now (spacing
2,600 um). A spine, one buffer driving all four pins from their middle,
was tried as well.

While the trials ran, the global-route stage's clock repeaters took the
root buffer's own net once, at 0.603 ns of slew against its 0.6 ns
threshold: the chain starts from the driver's input, which there is the
clock port's net, so its first repeater stood 435 um from the port and that
wire slowed every clock path from the port. The root's net is left out of
the repeaters since (``flow/route.tcl``).

At ss, global-route estimate, flow SDC, on record 20's placed top
(``runs/signoff_21/clock_trials.txt``):

=============================== ============ ============ ============ ========= ======== ==========
Trial                           Lane pins    Top flops    Banks        Bank slew Setup    Hold (ff)
=============================== ============ ============ ============ ========= ======== ==========
Record 20                       2.088-2.167  3.849-4.764  3.915-4.821  0.591     +0.258   +0.101
Bank pin buffers                2.311-2.352  4.108-5.040  4.221-4.990  0.119     +0.236   +0.103
 + spine, spacing 1,500 um      1.840-2.237  3.432-4.332  3.547-4.313  0.120     +0.450   +0.105
 + one-stage trunk              1.999-2.086  4.114-5.079  4.228-5.031  0.113     +0.347   +0.100
 + root net without repeaters   1.769-1.855  3.532-4.492  3.646-4.444  0.113     +0.423   +0.100
=============================== ============ ============ ============ ========= ======== ==========

The second and fourth rows had the repeaters on the root's net, which is
why their registers are late. The spine's end pins read 1.089 and 1.198 ns
of slew and 0.4 ns of spread, so the pins keep their matched forks. The
last row is what the flow builds (commit 0071569): the lane pins arrive
0.31 ns earlier than in record 20 and within 0.086 ns of each other.

This is the third attempt at the 5.5 ns target of the lane flops. The
first two, in record 20, were the clock port at the band's east end
(stopped by congestion at the top's global route) and larger clusters in
the lane's own tree (worse).

3 Detoured nets at the top
==========================

The top of 0071569 was first built in a scratch clone on record 20's lane
views (the lane's stages of the closing build wrote byte-identical
``cts.odb`` and ``route.odb``, so the top saw the same lane) and signed off
there. Setup passed at +0.371 ns and hold at +0.079 ns, and the bank clocks
passed, but electrical failed: 35 slew misses (worst 2.531 ns against 1.0
at ss) and one capacitance miss (423.9 fF against 353.4), on four nets
(``runs/signoff_21/alder_cce_scratch_0071569.txt``; that build had no lane
sign-off, so lvs and levels could not pass there).

The four nets had read at most 0.431 ns at global route. All four had
diodes from the route stage's antenna rounds, and their routed wires ran
far around. ``u_crossbar/net12581`` spans 500 um from its ``buf_4`` to an
``inv_1``; its guides at global route were 13 boxes on met3 and met4 along
that span, and after the route stage 98 boxes on met1 and met2 reaching
west to the channel between the bank columns, 0.417 pF and 4.6 kohm
(``runs/signoff_21/detour_net12581.txt``). A stronger driver cannot bring
such a wire under 1.0 ns.

The top's ECO stage (``flow/eco_antenna.tcl``) now reads the route stage's
slow extraction, and each net with a slew or capacitance miss gets its
guides from ``groute.odb``, a met1 guide to each pin they miss (the
diodes), and loses its wires before the stage's detailed route. Trials on
the scratch build's routed top:

* An incremental global route of the four nets took the same detours
  (worst slew slack -1.518 ns).
* Diodes destroyed before or inside the incremental route crashed a later
  antenna repair (segmentation fault in ``RepairAntennas::setDiodeLoc``),
  so the diodes stay.
* An extraction in the same session made the detailed router refuse 52
  kept wires as non-orthogonal (DRT-1010), as in the lane's ECO stage, so
  the check reads the route stage's extraction.
* The guides of the global route: 0 slew and 0 capacitance misses in the
  stage's extraction (worst slew slack +0.009 ns), no antenna violation and
  no DRC. This is commit e8128bc.

The stage's list of nets fails when the report lists fewer pins than the
tool counts; on a report stripped of its violator lines it stopped with
"lists 0 pins over their limits, the tool counts 36". The bank clock hook
stopped with "0 SRAM clock pins, expected 16" when sourced on the lane.

4 Closing build
===============

The closing build is one ``make signoff`` from an empty ``build/`` in a
clone of 0071569, pulled to e8128bc while the top was routed, so that the
top's ECO stage ran at e8128bc. Between the two commits only
``flow/eco_antenna.tcl`` and the documents changed, so every other stage
ran on the inputs of e8128bc. The lane's ``cts.odb`` and ``route.odb`` are
byte-identical to record 20's, and the top's ECO database to the scratch
trial's of section 3. The release runs (``signoff run --release``) ran on
the same build.

Per stage, flow SDC, the flow's own extraction with the kit's rule sets
after routing:

============ ========================================= ========= ========= ===========
Level        Stage                                     Setup     Hold (ff) Slew misses
============ ========================================= ========= ========= ===========
alder_lane   detailed route                            -0.033    +0.083    0
alder_lane   ECO (full reroute after 6 retries)        +0.137    +0.103    0
alder_cce    global route                              +0.423    +0.100    0
alder_cce    detailed route, antenna rounds 6 of 8     +0.050    +0.079    35
alder_cce    ECO, 4 detoured nets rerouted             +0.069    +0.079    0
============ ========================================= ========= ========= ===========

The top's worst setup path in the flow SDC runs from ``scan_enable``, which
sign-off holds constant in both modes.

5 Sign-off runs
===============

Both levels are SIGNOFF PASS, and both release runs pass
(``runs/signoff_21/alder_lane_signoff.txt``, ``alder_cce_signoff.txt``,
``release.txt``). Figures, the top's on the SRAM's typical-only model and
so estimates:

============================ =================== =================== =================== ===================
Figure                       Lane, record 20     Lane, run 21        Top, record 20      Top, run 21
============================ =================== =================== =================== ===================
Verdict                      PASS                PASS                FAIL                PASS
Release run                  PASS                PASS                not run             PASS
Setup slack, ss              +0.137 ns           +0.137 ns           +0.250 ns           +0.373 ns
Hold slack                   +0.100 ns           +0.100 ns           -0.036 ns           +0.079 ns
Cell area                    416,430 um2         416,428 um2         295,830 um2         293,652 um2
Wire length                  1,780,190 um        1,780,190 um        2,686,020 um        2,655,980 um
Power                        38.8 mW             38.8 mW             269.1 mW            268.0 mW
============================ =================== =================== =================== ===================

Against release 1.1 (record 19): lane setup +0.137 against +0.051 ns and
hold +0.100 against +0.025 ns; top setup +0.373 against +0.589 ns and hold
+0.079 against +0.047 ns. The top's setup is lower than release 1.1's: its
worst path is the same as in records 19 and 20, from the ``rst_n`` port to
``u_formatter/out_valid``, at +0.373 against +0.589 ns. The port's budget
counts from the mean arrival of the top's registers, which moved with the
new tree; what moved the slack was not traced further.

6 Project checks
================

The scan shift passed on all ten chains, the bank read latency is 5 cycles
for every lane, port and bank, and no control output is unknown after
reset. Clock insertion passed (``runs/signoff_21/insertion.txt``), in ns,
worst of each group:

=============================== ============= ============= ============= =============
Clock pins                      ss, rec. 20   ss, run 21    tt, run 21    ff, run 21
=============================== ============= ============= ============= =============
``u_lane0/clk`` to ``u_lane3``  2.25-2.32     1.95-2.03     1.12-1.16     0.75-0.78
SRAM ``clk0`` and ``clk1``      4.54          4.41          2.51          1.65
Top flip-flops                  4.60          4.45          2.54          1.68
Lane 0 flip-flops               5.64          5.30          2.95          1.97
Lane 1 flip-flops               --            5.35          2.98          1.99
Lane 3 flip-flops               5.59          5.28          2.94          1.97
=============================== ============= ============= ============= =============

The lane clock pins arrive within 0.073 ns of each other at ss (0.044 at
tt, 0.029 at ff), and the worst flop, in lane 1, at 5.348 ns at ss: both
targets of the balanced lane clocks are met, 0.152 ns inside 5.5 ns.

Flat timing of both levels failed on hold at ff and tt in both modes
(``runs/signoff_21/flat_timing.txt``): -0.018 ns at ff and -0.043 ns at tt,
TNS -0.069 and -0.218 ns, from the top's ring stage 0
(``g_stage[0].u_stage/out_*``) into lane 1's ring input registers
(``u_lane1/u_ring/in_word_q``). Setup passed at every corner (+0.137 ns at
ss, the lane's own path). The top's sign-off, which times the lanes by
their views, read the same paths at +0.079 ns (ff) and +0.126 ns (tt): the
views are 0.097 and 0.169 ns optimistic there. In the flat reading at ff,
lane 1's capturing flop is clocked 0.63 ns after the launching flop of
ring stage 0, and the data takes 0.62 ns.

Part of the gap is the clock edge at the lane's pin: the views are written
with no transition at the clock port (no driving cell), and the top's
trunk gives the lane pins 0.501 ns at ss, 0.319 at tt and 0.221 at ff. A
lane view written at ff with 0.22 ns there raised the hold arc at
``ring_in_kind[0]`` from 0.609 to 0.642 ns, 0.034 of the 0.097 ns. The
rest is not traced; flat timing reads the lane's sign-off parasitics and
the views the flow's extraction, and that difference was not measured.
Release 1.2 is therefore not declared.

7 Not checked and open
======================

* Flat timing fails on hold into lane 1's ring inputs (section 6). The
  margin of section 8 is built only to global route.
* The lane views' clock transition (section 6) is not set.
* The bank clock pins far from any register leaf (bank 4's ``clk1``, 942
  um) hang a long wire on a level-5 net of the register tree. Sign-off
  passed on it; its effect on that net's other leaves was not measured.
* The top's ECO stage reroutes nets with guides copied from the global
  route; nets it reroutes can need antenna diodes again, which the stage
  repairs in up to eight rounds, and a rerouted net is not checked for
  slew again before the final extraction (the final report reads 0 misses
  in this build).
* The ring credit bound (specification 6.2) is derived from the RTL, not
  proved.
* The lane ECO stage's retries on refused wires did not converge again
  (1, 1, 6 new nets), and the stage rerouted the lane in full (54 min).

8 Hold margin at the lanes' clock pins
======================================

Commit c00cbe3 gives the top's flow SDC 0.22 ns of hold uncertainty at the
four lane clock pins, where the views' hold checks are, and keeps 0.05 ns
elsewhere; the sign-off modes keep 0.05 ns. In a session on this build's
ECO database the setting turned ``u_lane1/ring_in_kind[0]`` from +0.08 to
-0.09 ns at ff in ``report_checks``. At this build's global route the same
path read +0.177 ns at ff with 0.05 ns: the launching register of ring
stage 0 is clocked at 1.387 ns in the global-route estimate and at
1.299 ns in sign-off's extraction, so 0.098 ns of the path's hold went in
routing and extraction.

The same clone ran ``make signoff`` again at 46d167d (c00cbe3 and the
documents). Every stage of the lane found its inputs unchanged and did not
run. The top's synthesis ran again and wrote the same netlist, so its
floorplan did not run, and the top's power grid, placement, clock tree and
global route ran with the new margin. The clock-tree stage inserted 109
hold buffers (18 in section 4) and the global route 76 (63). At global
route ``u_lane1/ring_in_kind[0]`` carries a ``dlygate4sd3_1`` (0.394 ns)
and reads +0.315 ns at ff with the 0.22 ns, +0.485 ns against the sign-off
modes' 0.05 ns; the stage read setup +0.596 ns and hold +0.101 ns at ff
over all paths. The build was stopped in its detailed route, before
sign-off, so none of it is signed off and flat timing was not run on it.
