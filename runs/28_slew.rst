.. ===========================================================================
.. 28_slew.rst : a buffer after a driver with no stronger size
.. ===========================================================================

=========================================
Run 28: the slew of one net into lane 1
=========================================

Run record 27's top was SIGNOFF FAIL on one item: the slew of ``net15471``
read 1.128 ns against 1.0 at ss on its 14 pins. This run changes the top's
ECO stage (``flow/eco_antenna.tcl``) only, and runs that stage, the final
stage and every check again on record 27's routed top and lane.

1 The net
=========

Read on record 27's final database with its ss and ff parasitics
(OpenSTA in the flow's environment, a probe outside the build):

============================ =============================================
Item                         Record 27
============================ =============================================
Driver                       ``hold15471``, ``dlygate4sd3_1``, a hold
                             buffer, at (1821, 1493) um
Loads                        ``u_lane1/cmd_clear`` (met3 pin on the lane's
                             left edge, at (1877, 1710) um), its edge
                             diode and 11 diodes of the route stage's
                             antenna rounds, all within 14 um of the pin
Capacitance at ss            0.02 pF of pins, 0.06 pF of wire
Slew at ss                   1.128 ns (limit 1.0)
Setup slack at ss            +8.415 ns (from ``u_sequencer/cmd_clear[2]``)
Hold slack at ff             +0.551 ns, the hold buffer's 0.547 ns included
============================ =============================================

The delay cell comes in one size, so the ECO stage's stronger-driver step
(record 21) kept it, and the reroute in its global-route guides gave the
same wire. The net runs about 270 um, which a size-1 delay cell cannot
drive within the limit; replacing the delay cell by a buffer would have
taken most of the path's 0.551 ns of hold slack away.

2 The repair
============

In the top's ECO stage, a net with a slew or capacitance miss whose driver
has no stronger size now gets a ``buf_4`` after the driver: the buffer
takes the net and its loads, the driver drives the buffer over a new short
net, and the buffer is legalized beside the driver. The old net takes its
global-route guides back and is routed again; the short net takes guides
from li1 to met3 around its two pins. The buffer's delay adds to the
path's setup and hold slack alike, and the path has 8.4 ns of setup slack.

The ECO stage (734 s, 8 threads) on record 27's ``route.odb``, in its log::

    eco: 3 nets with a slew or capacitance miss at ss: net15471 {g_bank[0].u_bank/net9541} u_crossbar/net10131
    eco: net15471: hold15471 (sky130_fd_sc_hd__dlygate4sd3_1) has no stronger size, eco_drive_hold15471 (sky130_fd_sc_hd__buf_4) drives the net after it
    eco: g_bank\[0\].u_bank/net9541: g_bank\[0\].u_bank/place9541 from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4
    eco: u_crossbar/net10131: u_crossbar/place10131 from sky130_fd_sc_hd__buf_2 to sky130_fd_sc_hd__buf_4
    eco: 3 drivers resized or buffered, 0 more cells moved, 6 nets touched
    eco: 6 nets rerouted

The edge diodes' steps and the four antenna rounds before it ran as in
record 27 (93 edge diodes added, 205 moved, 0 nets over the ratio after
the fourth round), and no net was over the ratio after the reroute. The
stage's own extraction (flow SDC, with 0.22 ns of hold uncertainty at the
lane clock pins)::

    setup slow: WNS 0.428 ns, TNS 0.000 ns
    hold slow: WNS 0.350 ns, TNS 0.000 ns
    hold fast: WNS 0.015 ns, TNS 0.000 ns
    electrical: 0 slew and 0 capacitance misses, worst slew slack 0.013 ns

3 Sign-off
==========

The top is SIGNOFF PASS (``runs/signoff_28/alder_cce_signoff.txt``)::

    PASS  electrical   19 of 19 items passed, 134 s
    PASS  antenna      1 of 1 items passed, 97 s
    SIGNOFF PASS alder_cce: 30 passed; not applicable: frozen, rebuilt, faults, record

The worst slew at ss is now 0.839 ns, on an SRAM address pin
(``g_bank[0].u_bank/u_sram/addr1[3]``). The lane was not built or signed
off again: its databases and views are record 27's, SIGNOFF PASS there.
The top's figures rest on the SRAM's typical-only model and are
estimates:

=========================== ================== ==================
Figure                      Top, run 28        Top, run 27
=========================== ================== ==================
Setup slack, ss             +0.580 ns          +0.580 ns
Hold slack, ff              +0.078 ns          +0.078 ns
Cell area (own cells)       300,506 um2        300,498 um2
Wire length                 2,632,949 um       2,632,940 um (six digits)
Power                       269.6 mW           269.6 mW
=========================== ================== ==================

The GDS antenna check (``make check-gds-antenna``) passes on both levels
with 0 nets over the limit (``runs/signoff_28/gds_antenna_lane.txt``,
``runs/signoff_28/gds_antenna_cce.txt``). The project's checks on the
final netlists pass with record 27's figures
(``runs/signoff_28/project_checks.txt``): the scan shift of all ten
chains, the bank read latency (5), the four-state reset, the register
file bench, flat timing of both levels in func and shift at ss, tt and ff
(+0.131 ns of setup at ss, +0.078 ns of hold at ff) and the clock
insertion (5.350 ns at ss against 6.0; lane clock pins' mean arrivals
within 0.123 ns at ss). ``make handoff`` wrote the top's views again.

.. image:: ../doc/figures/alder_cce_final_28.png

The picture of the final top was written by ``make pictures``.

4 Release runs
==============

After the top's sign-off, the release runs (``signoff run --release``,
``-j 6`` each, side by side) of both levels passed, each with its
``record`` item against the figures in ``runs/signoff.csv``
(``runs/signoff_28/release.txt``)::

    SIGNOFF PASS alder_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS alder_cce: 31 passed; not applicable: frozen, rebuilt, faults

The lane's release run is on record 27's lane, unchanged here.

The continuous integration's check of 2c34949 (``.ci/run`` in a clean
clone with an empty HOME) passed in 17 minutes, with no other run on the
machine, with ``test_gds_antenna``, ``test_edge_diodes`` and the floorplan
check's fault test (26 passed, 0 failed). The commits after it change only
the documents.

5 Open
======

* The lane's reserved input ``cmd_arg[3]`` reaches no gate inside the lane
  and has no antenna gate area in its LEF (integration notes, section
  5.2); the edge diode beside it is placed all the same.
* The GDS check covers the nets of each level's top cell, with the metal
  and gates of every cell that they enter; nets wholly inside the SRAM
  were not checked.
* The measurement of commit 00696cb's GDS that found the antenna fault was
  not repeated here (run record 27, section 6).
