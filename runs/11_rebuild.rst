.. ===========================================================================
.. 11_rebuild.rst : assertion fix, lane tree, ECO stage and second sign-off
.. ===========================================================================

=================================================
Run 11: both levels rebuilt after the assertion fix
=================================================

The assertion change listed under the RTL freeze (specification, section
11) changed the synthesized netlists of both levels, so both were built
again from synthesis. The lane's clock tree, the top's lane clock chains
and the flow's last stages changed at the same time. Flat timing and the
insertion report were run for the first time, on the sign-off outputs of
record 10.

1 Gate-level start states
=========================

Every gate-level run of record 10 that started from random or all-ones
state stopped at the first clock edge (6 ns), on RTL assertions of the
level that was not the netlist: ``alder_bank``, ``alder_cce_input`` in the
lane's run and ``alder_lane`` in the top's. Their disable terms are
registers of the reset pipeline or the flush, which start at 1 before reset
reaches them. Each assertion now waits for a flag that its block's reset or
flush sets. With the top's netlist of the new RTL the top's gate-level runs
on the synthesized netlist passed from all four start states (the final
netlist did not exist yet).

The flag is read only by assertions, but both netlists changed: the lane's
``synth.v`` differed from the old one in 32,155 diff lines, and a second
synthesis of the old RTL gave the old netlist byte for byte.

2 Flat timing and insertion of record 10
========================================

``flow/run_flat.sh timing`` and ``insertion`` ran on record 10's sign-off
outputs (``runs/signoff_11/flat_timing_record10.txt`` and
``insertion_record10.txt``). Flat setup was -0.506 ns at ss, the lane's own
miss. Flat hold was -0.235 ns at ss and -0.148 ns at ff, from the top's ring
stages into the lanes' ring inputs, where the top's own sign-off, timed with
views of the clocked lane, read no hold miss at ss.

=================== =========== =========== ==========
Clock arrival (ss)  Lane pin    Lane flops  Verdict
=================== =========== =========== ==========
u_lane0             1.63 ns     5.19-5.83   PASS
u_lane1             2.10 ns     5.67-6.31   FAIL
u_lane2             2.70 ns     6.26-6.90   FAIL
u_lane3             3.21 ns     6.77-7.41   FAIL
top flops           --          3.91-4.79   PASS
SRAM clk0/clk1      --          4.14-4.69   PASS
=================== =========== =========== ==========

The path to a lane 1 flop read 0.70 ns in the top's root buffer, which drove
0.53 pF at a 0.80 ns slew because the first stage of each lane chain stood
800 um away, 1.37 ns in two chain stages, 1.22 ns from the lane's clock pin
through two tree buffers and the root gate, 0.38 ns in a buffer between the
gate and the register tree, and 2.56 ns in five levels of that tree.

3 Lane clock tree
=================

The tree builder takes the lane's root gate for a macro sink and put two
buffers before it and one after it. On the placed lane of record 10, trials
of the builder's own settings (larger clusters, longer buffer distance,
one clustering level) left the mean arrival at 4.20 to 4.51 ns at ss.
Removing the three buffers took it from 4.21 to 3.61 ns and the spread from
0.88 to 0.66 ns. The tree stage now removes them.

Clock leaves are split where their register pins estimate over 0.12 ns of
slew at ss. At 0.1 ns every one of the lane's 316 leaves was split.

The new lane's tree stage read, at ss, arrivals of 3.06 to 3.80 ns (mean
3.61 ns) with 18 leaves split, against 3.57 to 4.45 ns (mean 4.21 ns) in
record 10. The port registers stand 0.17 ns from the mean.

4 Global route
==============

Three global routes of the new lane stopped. The first stopped with
GRT-0183 (heap underflow) on ``delaynet_3_clk``, a net of the lane's delay
chain, during repair. The next three, with the tree's non-default rule taken
off every clock net, the leaf split at 0.1 and then 0.12 ns, and repair
margins on slew (30%), capacitance (20%), setup (0.2 ns) and hold
(0.1 ns), stopped on congestion (GRT-0232) in the reroute after the first
or second round of antenna repair. Usage before antenna repair was the same
as in record 10 (met1 79%, met3 66%, no overflow). The run that passed took
the non-default rule off the delay-chain nets only and went back to the
repair settings of record 10. The causes were not separated.

5 ECO stage
===========

A trial of the ECO stage on the routed lane of record 10 found 371 slew and
33 capacitance misses, repaired setup from -0.339 ns to +0.278 ns in the
global-route estimate and rerouted 1,073 nets globally. Its detailed route
then started over the whole lane (45,079 violations in the first
iteration, none after 17), and antenna repair to a 15% margin added 231
diodes and a second detailed route, which was stopped after 95 minutes in
all. The stage now repairs only on negative setup or hold slack.

The ECO stage's first legalization of the rebuilt lane, with every
unchanged cell locked, left five upsized flops of the row store without a
site (DPL-0036). The stage now legalizes again with every cell free.

6 Rebuilt levels
================

The lane was built with ``make abstract-lane`` and the top with ``make
eco-top LANE_VIEW_STAGE=route``: the top was floorplanned on the views of
the routed lane (``build/alder_lane/views_route``) so that it could run
beside the lane's ECO stage. Its final database and its sign-off take the
views of the finished lane. The figures below are the flow's own, from its
extraction after detailed routing.

=================== ============ =============
Figure              Lane         Top
=================== ============ =============
Setup WNS (ss)      -0.163 ns    +0.335 ns
Hold WNS (ss)       +0.464 ns    +0.105 ns
Hold WNS (ff)       +0.091 ns    -0.030 ns
DRC after routing   0            0
Global overflow     0            0
Cell area           437,249 um2  5,781,749 um2
                    (57%)        (71%, macros)
=================== ============ =============

The lane's congestion map at global route (``doc/figures/
alder_lane_groute_11.png``) is red over most of the block, as in record 10:
the lane has little routing capacity to spare, which fits the reroutes
that stopped on congestion. The top's map (``alder_cce_groute_11.png``)
shows the crossbar band between the banks and the lanes as the only
crowded region.

The top's first ECO round found 229 slew and 23 capacitance misses and hold
-0.028 ns, rerouted 1,287 nets globally and added 484 antenna diodes after
its detailed route, and took 20 minutes. It ended with hold met (+0.093 ns
at ff) but setup at -2.121 ns: repair_design had put ``clkbuf_1`` repeaters
on long lane-to-bank write-data nets (``wire14745``, 0.159 pF at a 2.9 ns
slew after routing), which the global-route estimate had passed. The stage
now keeps ``clkbuf_1`` and ``buf_1`` out of its repairs, and fails when it
leaves setup or hold more than 0.05 ns worse than it found them.

Run again with that change, the top's ECO stage (16 minutes) rerouted 1,286
nets, added 461 antenna diodes and ended at setup +0.195 ns at ss and hold
+0.311 ns at ss and +0.094 ns at ff, in the flow's own extraction. The
lane's ECO stage, run again at the same time, was at its third detailed
route iteration (25,167 violations) after 40 minutes when this record was
written, and was stopped with the session, so the lane has no final
database of the new RTL and the top no final GDS.

7 Not run
=========

No sign-off run of the rebuilt levels, flat timing or insertion report of
the rebuilt assembly, scan shift simulation or gate-level simulation of the
final netlists was finished for this record.
