.. ===========================================================================
.. integration.rst : constraints, budgets, floorplans and physical flow
.. ===========================================================================

===========================
Alder-CCE integration notes
===========================

1 Design
========

Alder-CCE is hardened as two levels. The lane ``alder_lane`` is hardened
once, and its views (abstract LEF and one Liberty model a corner) are
instantiated four times in the top ``alder_cce``, beside the eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` banks. Synthesis runs in
OpenROAD-flow-scripts on platform sky130hd. The later stages are the
project's own openroad scripts: floorplan, power grid and placement, each of
which saves a database under ``build/LEVEL/``.

Setup is timed at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95
in every stage, and the ECO stage reads hold at tt_025C_1v80 as well. The
placed timing is read with ideal clocks. Each level goes through clock tree,
global route, detailed route, ECO and final stages (Section 5.2). The top
is built on the views of the finished lane.

2 Constraints
=============

2.1 Clock and modes
-------------------

Each level has one SDC a mode, which sets the clock and the mode's case
analysis and then reads a file of settings shared by both modes. The modes
are listed below.

======== =========== ================ ================= ===============
Mode     Period      ``scan_enable``  Setup uncertainty Hold uncertainty
======== =========== ================ ================= ===============
func     12.2 ns     0                0.37 ns           0.05 ns
shift    50.0 ns     1                0.37 ns           0.05 ns
======== =========== ================ ================= ===============

Case analysis on ``scan_enable`` is the only exception in either level. The
flow reads a third SDC of each level (``*_flow.sdc``): the func mode's clock
and port budgets with ``scan_enable`` left free, so that the shift paths
are repaired with func (hold above all). The top's flow SDC also sets 0.22 ns of hold uncertainty
at the four lane clock pins, where the lane views' hold arcs are, against
0.05 ns elsewhere: the views carry no on-chip variation and no clock
transition (section 6.1), and in record 21 they read hold at lane 1's ring
inputs up to 0.169 ns better than flat timing. The modes' SDCs, which
sign-off and flat timing read, keep 0.05 ns.

2.2 Variation and boundary
--------------------------

Cell and net delays are derated by 5% early and late. The SRAM has a
typical view alone, so its cell delays are derated by 10%. The SRAM states a
0.04 ns limit on its address and mask pins, which no cell meets and which
stops ``repair_design`` at ss. The flow therefore reads a run-time copy of
its Liberty without that figure, and the top's SDC sets a 1.0 ns limit on
every net in its place. Sign-off holds the 22 pins of each bank to that
limit through its macro pin list.

Every input of both levels is driven by ``sky130_fd_sc_hd__buf_4`` and every
output is loaded with 20 fF. Port delays count from the mean clock arrival
at the registers (``at_mean_arrival clk``), which is the clock edge itself
until the tree is built.

2.3 Top port budgets
--------------------

The top's budgets are the specification's. They are listed below as the
external delay of each port group. Inputs and outputs of a group share it,
and every ``-min`` delay is 0.

============================ ============ ============
Ports                        func         shift
============================ ============ ============
``in_*``                     4.9 ns       10.0 ns
``out_*``                    6.1 ns       10.0 ns
``reg_*``, ``rst_n``         6.7 ns       10.0 ns
``scan_*``                   10.0 ns      10.0 ns
============================ ============ ============

2.4 Lane port budgets
---------------------

Every lane port has its register inside the lane beside the west pin. On the
top side every lane signal comes from or goes to a register in the band near
the lane's edge (ring stage registers, read-mux output registers, sequencer
command registers), except the crossbar port outputs (``xa_*`` and ``xb_*``
enables, halves and write data), which travel up to about 2.6 mm to the bank
input registers beside the far banks, through the 8:1 bank select.

The lane's own share of each path is therefore short, and the budgets give
the spare time to the top side, mostly to the crossbar outputs. The split is
listed below for func mode, with the worst placed paths of both levels at ss
(ideal clocks, before timing repair).

================================== ================== ==================
Path part                          Inputs             Outputs
================================== ================== ==================
External delay in the lane SDC     6.1 ns             8.7 ns
Lane's share                       5.73 ns            3.13 ns
Lane's worst path, with setup      1.49 ns            1.60 ns
Top's share                        6.10 ns            8.33 ns
Top's worst path, with setup       4.93 ns            6.84 ns
================================== ================== ==================

The lane's share is the period less the 0.37 ns uncertainty and the
external delay. Its worst input path is a port buffer and the setup of a
``sky130_fd_sc_hd__sedfxbp_1`` port register (0.94 ns), and its worst output
path is the clock-to-output of such a register (1.15 ns) and the port buffer.
The top's share of an output is the period less the uncertainty and the 3.5 ns
by which the lane's outputs leave. The top's worst input path is the reset
pipeline's last register to lane 0, and its worst output path is lane 1's
port A write enable through the crossbar to bank 4's input register. Both
levels keep more than 1.1 ns of their share.

In shift mode every lane port has 10 ns, as every top port has.

3 Lane floorplan
================

3.1 Size
--------

The lane's outline was sized at 50% utilization, counted with the scan flops
and before the port buffers and repair, and was fixed at RTL freeze. Its core
height is chosen for the top's outline (Section 4.1). The figures are listed
below.

================================================ ==================
Figure                                           Value
================================================ ==================
Cells at first synthesis, one mapping script     56,678
Cells at freeze, diagonal cell kept hierarchical 44,522
Cells now, diagonal cell flattened (record 15)   39,128
Core height, 201 rows of 2.72 um                 546.72 um
Core width, fixed at freeze                      1,410.36 um
Utilization of the current netlist               46.9%
Die                                              1,421.40 x 558.40 um
================================================ ==================

The core is inset by 5.52 um at the west and east edges and by 5.44 um at
the south edge, and the north edge takes the remaining 6.24 um.

The die height of 558.40 um makes the lane pitch at the top, with its 40 um
channel, 598.40 um (220 rows). The lane's settings give the core width
(``CORE_WIDTH``), and the floorplan script fails when the netlist would need
more than that at 50%. The top follows the lane's LEF.

3.2 Pins and grid
-----------------

Every signal pin is on the west edge, on met3, in the groups listed below
from north to south. The clock is at the middle of the edge. The ring
enters at the north end and leaves at the south end, so that the stage
between lane k and lane k+1 sits between their pins.

================= ==================================================
Group             Ports
================= ==================================================
ring in           ``ring_in_*``
control           ``rst_n``, ``clock_enable``, ``lane_id``, ``cmd_*``, ``sts_*``
port A            ``xa_*``
clock             ``clk``
port B            ``xb_*``
scan              ``scan_enable``, ``scan_in``, ``scan_out``
ring out          ``ring_out_*``
================= ==================================================

The grid has met1 rails and met4 straps (1.6 um wide, 27.14 um pitch), and
the met4 straps are the lane's supply pins. Routing is met1 to met4, so
that the top can cross the lane on met5.

4 Top floorplan
===============

4.1 Outline
-----------

The outlines of the lane and the top, and their derivation, are given in the
Alder-CCE specification, section 10. The flow computes them from the lane's
cell area after scan replacement, the bank's LEF and the settings
``BAND_WIDTH``, ``SRAM_SPACING``, ``LANE_CHANNEL``, ``STRIP_HEIGHT`` and
``WEST_KEEPOUT`` of the top's flow configuration, so a change in the lane's
area moves the top's east edge.

4.2 Banks and lanes
-------------------

The floorplan finds the banks and lanes by their master names and takes
each one's number from its instance name. Lane k stands at the east core
edge, lane 0 at the north, on a pitch of 598.40 um. Bank k (k = 0 to 3) is
in the inner column beside lane k and bank k+4 in the outer column beside
it. Every bank is mirrored (MY), so that its port 0 controls (``clk0``,
``csb0``, ``web0``, ``addr0``) face east.

The bank pitch is the lane pitch rounded to 6.9 um (600.30 um, which leaves
183.76 um between banks), and the column is centred on the lane stack and
moved down until each top edge lies 0.8 um above a multiple of 6.9 um.
Such top edges are known to route on sky130, and others have overflowed.
Bank pins do not fall on the routing tracks in any
position, and the placer warns of it.

The strip between the outer column and the west core edge is kept free of
cells for the port 1 pins that face it. Its rows are removed as well,
because tap insertion ignores placement blockages.

4.3 Pins and grid
-----------------

Each port group is on the edge that the interface gives it. The positions
are listed below.

================================== ======== ===== =======================================
Ports                              Edge     Layer Position
================================== ======== ===== =======================================
``clk``, ``rst_n``, ``reg_*``      north    met2  over the band, ``clk`` at its west end
``in_*``                           west     met3  beside the north strip
``out_*``                          east     met3  beside the south strip
``scan_*``                         south    met2  under the band
================================== ======== ===== =======================================

The grid has met1 rails, met4 straps at a 27.14 um pitch and met5 straps at
a 27.20 um pitch, with the supply pins on met5. The banks' and the lanes'
met4 supply pins are joined to the met5 straps that cross them.

5 Flow
======

5.1 Targets
-----------

The flow is run from the project's root. The targets are listed below.

=========================== =========================================================
Target                      Result
=========================== =========================================================
``make synth-lane``         ``build/alder_lane/synth.v``
``make place-lane``         floorplan, grid, placement and scan chains of the lane
``make cts-lane``           the lane's clock tree, with repair
``make groute-lane``        global route, repair and antenna repair
``make route-lane``         detailed route, fill and extraction
``make eco-lane``           timing repair on the routed database
``make final-lane``         ``final.odb``, ``final.v`` and the merged ``final.gds``
``make abstract-lane``      the lane's LEF and Liberty at slow, fast and typical, from the final stage
``make synth-top`` to
``make final-top``          the same stages for the top, on the finished lane's views; the top's ECO stage repairs antennas and slew misses only
``make handoff``            GDS, LEF, Liberty, netlist, SPEF and SDC of the lane and of the top, from each level's final database
``make signoff``            every level, ``signoff run`` on each, scan shift, bank latency, reset, register file bench, flat timing, insertion
``make check-floorplan``    the floorplan check on the placed lane and the placed top
``make ci-flow``            the check and its test, on views of the placed lane
=========================== =========================================================

Each make target runs its stage only when the content of the stage's inputs
has changed. A stamp beside each database holds the SHA-256 digest of every
input (script, settings, SDC, previous database, views) and of the command;
file dates are not read. Synthesis counts the RTL files among its inputs and
clears the flow's own synthesis results before it runs. Runs use six threads,
fixed in the Makefile, because placement and routing repeat exactly only at
one thread count and the command, with its count, is part of each stamp.

The top is implemented on the views of the finished lane (``make
abstract-lane``), the same views that its sign-off reads, so that the LEF in
the top's database and the LEF that sign-off compares it with agree. Flat
timing reads both finished levels.

5.2 Stages
----------

The stages and their databases are listed below.

=============== ======================= ==============================================================
Stage           Database                Steps
=============== ======================= ==============================================================
synthesis       ``synth.v``             hierarchical, no adder map, ``-noabc``; lane: see below
floorplan       ``floorplan.odb``       scan flops, die and core, rows, tracks, macros, blockages, pins, taps
power grid      ``pdn.odb``             supply connections and grid
placement       ``place.odb``           port buffers, global placement, scan chains, ``repair_design``, ``repair_timing``, detailed placement
clock tree      ``cts.odb``             tree, port-register adjustment, SDC read again, setup and hold repair
global route    ``groute.odb``          global route, repair on routed wires with margins, antenna repair
detailed route  ``route.odb``           detailed route, antenna repair in rounds, fill, extraction at each corner
ECO             ``eco.odb``             lane: extraction, slew, capacitance, setup and hold repair, local legalization, route of the touched nets, antenna rounds, fill; top: see below
final           ``final.odb``           from ``route.odb`` (or ``eco.odb`` with ``*_FINAL_SOURCE=eco``): DEF, netlist without fill and taps, GDS merged by KLayout, SPEF at each corner
=============== ======================= ==============================================================

The lane is synthesized in two parts, joined into one netlist by
``flow/synth.sh``. The diagonal cell is a black box in the lane's run, which
uses ``ABC_AREA = 0`` (the flow's ``abc_speed`` script), and is synthesized
alone and flattened with ``ABC_AREA = 1`` (the ``abc_area`` script, which
maps with buffering and sizing), without FSM extraction, which had recoded
its two-bit ``op_q`` one-hot and failed the rtl check in record 13. Flattening lets the constant rounding
inputs of its multipliers reach their logic. Kept as modules, that logic
stayed in the netlist with constant nets, which placement did not time and
repair did not buffer (6.24 ns of slew at ss in record 12). With ``ABC_AREA = 1`` for the whole lane the netlist
held 56,846 cells, over the ceiling of 51,000, and with ``ABC_AREA = 0`` for
the whole lane the diagonal cell's root missed 12.2 ns by 4.0 ns after
placement. The top uses ``ABC_AREA = 1``. Before the lane's synthesis, a yosys hook
(``flow/alder_lane/canonicalize.tcl``) maps the word arrays of the two ring
FIFOs to registers and read multiplexers. Left as memories, each FIFO's
asynchronous read at ``read_pointer`` took the pointer's flip-flops into the
read port (the ``MEMORY_DFF`` pass), and mapping the memory then built
unnamed copies of the pointer beside the named one. The rtl check of record
19 paired no register with those copies, or with the pointers, counts and
scheduler state whose next states read them, so that build listed them under
``[[retimed]]``. With the hook the netlist holds exactly the RTL's registers
and the rtl check proves every one with no list (record 20).

Every flop takes its scan twin before the core is sized. After global
placement ``flow/scan.tcl`` stitches two chains a level between the RTL's
head and tail registers. Flops are grouped by the net on their clock pin,
the largest group is split between the chains by height, and each group is
ordered out and back in 20 um columns. Wherever a chain changes clock
net, a ``sky130_fd_sc_hd__dlxtn_1`` lockup latch sits at the launching flop,
on that flop's clock leaf, and a ``buf_4`` halfway to the next flop drives
the jump (eight in the lane, none in the top, whose flops share one net).
Placed halfway itself, a latch drew its leaf's wire out to it, and 13 clock
pins of that leaf read up to 235.62 ps at tt in record 13. The chain lists go to
``scan_chains.txt`` for the shift simulation. The flow's SDCs
(``*_flow.sdc``) leave ``scan_enable`` free, so that shift paths are timed
and repaired with func.

At the top, the lanes' clock pins leave the clock net before the tree is
built, since the tree builder balanced them with the registers and ignored
the lanes' own trees. A ``clkbuf_16`` beside the clock port (``clock_root``)
drives the tree of the registers. The lane pins are fed from one balanced
tree of ``clkbuf_16`` (``attach_block_clocks`` in ``flow/cts.tcl``, which
finds the pins by query): its first buffer stands beside the root on the
port's own net, so that the lanes do not wait for the loaded root, and one
stage drives the trunk to the middle of the column of lane pins. There a
buffer pair forks to the middle of each half, and a pair there drives each
pin, so every pin has the same wire length and the same buffers. Record 19's
chains of their own, one a lane, reached the pins 0.81 ns apart at ss. With
the balanced tree and a repeater on the trunk (record 20) they arrived
within 0.072 ns, at 2.25 to 2.32 ns. Each ``clkbuf_16`` stage on these
wires takes 0.5 to 0.65 ns at ss, so the trunk is one stage since record
21, which brought the pins 0.31 ns earlier at global route in a trial. A
single buffer driving all four pins along one spine from the middle read
1.84 to 2.24 ns, with up to 1.2 ns of slew at the spine's ends, in the same
trials.

The SRAM clock pins leave the clock net as well while the tree is built,
and afterwards each gets a ``clkbuf_4`` beside it, whose input joins the
input net of the register tree's nearest leaf buffer
(``flow/alder_cce/sram_clocks.tcl``). Left to the tree builder, the 16 pins
went to a macro tree whose four leaves each drove pins up to 1,200 um apart
over the banks on met5. Each such wire ends on a pin of 0.0069 pF with an
antenna gate area of 0.06 um2 in the run-time LEF, and in record 20 the
antenna repair put 171 diodes on one of them, which slowed two bank clock
pins over the 1.0 ns slew limit and moved bank 1's clock late enough to fail
hold from its write data. Buffers placed at the pins before the tree did not
help, since the builder took their inputs as macro sinks and again strung
each leaf across four banks. With the pin buffers the bank clock pins read
0.11 ns of slew at ss at global route, and the banks are clocked within the
spread of the top's registers.

In the lane, the tree builder takes the root gate for a macro sink. The two
buffers that it puts between the clock port and the gate, and the one
between the gate and the register tree, are removed after the tree is built.
The port registers, which sit on the ungated clock behind a chain of delay
buffers, are then brought to within 0.25 ns of the mean arrival by removing
buffers from that chain. A clock leaf whose register pins read over 0.12 ns
of slew at ss in the placement estimate gets a second buffer for the far
half of its loads, since routed slews come out above the estimate and
sign-off limits clock pins to 150 ps at tt. The row store's leaves are split
again at 0.105 ns, since its dense rows read up to 154.53 ps at tt in
record 12. Registers on a branch net move to the nearest leaf. The tree's non-default rule is taken off the lane's delay
chain nets before global routing, which otherwise stopped with GRT-0183.
The split buffer's net takes the suffix ``_net``, since a net named like
an instance makes SPEF ambiguous. A dummy load of the tree builder that
legalization left more than 20 um from its leaf buffer is moved back beside
it, since one such load 683 um away put 7 of the top's clock pins over 150
ps in record 13.

At the top, a ``buf_8`` is placed at each SRAM ``dout1`` pin before the
tree (``flow/alder_cce/sram_buffers.tcl``, which finds the pins by query),
since the pins' Liberty limit is 27.56 fF and sign-off read up to 35.43 fF
on the routed nets of record 12.

Parasitics are extracted at each corner with the kit's rule sets (max at
ss, nom at tt, min at ff) and the cut resistances of the kit's technology
LEF, as sign-off extracts them. The flow platform's single rule set had read
the lane's setup 0.19 ns better than sign-off in record 12.

The repair at global route keeps a slew margin of 20% in the lane and 30%
in the top, whose routed nets between banks and lanes grew most. It cuts
nets at 400 um in the lane and 600 um in the top. Design and timing repair
run again after the global route's antenna repair, without the cut, since
the diodes and detours of that repair had slowed the nets that the lane's
sign-off found over their limits in record 15. Their nets are then
checked for antennas once more.

The global router puts some of the top's clock nets on met1 and met2,
below the clock layers, where a channel between macros has no room on
met4. In record 16 one branch of the register tree ran 1,067 um on met2
between the bank columns, and its nine leaves read 1.575 ns of slew at ss
against 1.0 at sign-off. After its first route the global-route stage
therefore reads the slew at the loads of every net inside a clock tree,
and a branch over 0.6 ns gets repeaters: its loads farther than 500 um from
the driver are grouped by direction, and each group gets a chain of
``clkbuf_16`` at most 500 um apart, routed before the stage's repair. The
chain starts from the branch buffer's input and takes the buffer's place
for its group, and a buffer left without loads is removed (record 18). The
net of ``clock_root`` is left out: a chain there starts on the clock port's
own net, and in a trial of record 21 its first repeater, 435 um from the
port, slowed the lanes' trunk by 0.2 ns and the register tree by 0.3 ns.
With the chain after the buffer instead, as built in record 17, the slowest branch's
registers arrived 0.603 ns after the mean at sign-off, against 0.5. The
lane has no branch over 0.6 ns. The top's global route keeps 0.1 ns of
hold margin (``GROUTE_HOLD_MARGIN``) and the lane's 0.05 ns, since the
top's ECO stage repairs no timing and the moved bank clocks lost 0.055 ns
of hold in detailed routing in a trial (record 17, section 3).

Antenna repair after detailed routing runs in rounds: diodes to a margin of
15% on the ratio, a detailed route of what they touch, and the check again,
up to four rounds in the lane and eight in the top. In record 12 one round ran before the last detailed
route, whose detours left two nets over the ratio that the flow's own check
reported and sign-off read the same.

The ECO stage always repairs slew and capacitance (margins 30% and 20%),
setup (to 0.1 ns in the kit's extraction) and hold (to 0.1 ns at ss, ff and
tt, since sign-off reads hold at tt as well), keeping ``clkbuf_1`` and
``buf_1`` out of the repair. Nets that the repair changes take the
placement estimate and the others keep their extracted parasitics; without
an estimate the repair read changed nets by wire load models and left a
450 um net at 1.65 ns in record 13. Only the instances that the repair added or
resized, and the cells within a window around them, are free in the
legalization; the window grows from 10 to 25 and 60 um when legalization
fails. The wires of every net whose pins changed or moved are removed, and
an incremental global route and a detailed route follow. The stage fails
when it leaves setup or hold more than 0.05 ns worse than it found them. In
record 12 a legalization with only the changed cells free failed on five
upsized flops in the row store (DPL-0036), and the fallback that freed every
cell led to a detailed route of 1,218 nets that had not converged after 3.5
hours. The detailed router can refuse wires kept from the routed database
(DRT-1010). The refused nets then lose their wires and the route runs
again, up to six times, and after that the stage routes every signal net
again, which takes about 40 minutes in the lane. In record 15 that reroute
left the lane's setup at -0.248 ns, against +0.056 ns before the stage, and
the stage's guard stopped it. In record 20 the retries found new nets each
time (21, 4, 2, 1, 1 and 6), and the full reroute took the lane from
-0.033 to +0.137 ns. In record 25 the same retries ended with the router at
93,651 violations, and the full reroute in the same session never left
that count. The lane's stage therefore removes every signal wire before its
first detailed route (``ECO_REROUTE=full``, 12 threads), which took 45
minutes in record 26 and left the lane at +0.131 ns, so the lane's final
database is its ECO stage's. This
repair stage stopped on congestion at the top, in the incremental global
route (GRT-0232, record 13) and, with congestion allowed, on the congested
guides of its first antenna round (DRT-0352, record 15).

The top's ECO stage therefore repairs no timing
(``flow/eco_antenna.tcl``), and its final database is that stage's. It
removes the fillers, puts diodes on the nets that the check reports, routes
what they touch and keeps the rest of the routed database, in up to the
level's eight rounds. In record 16 the route stage's eighth round left one
net over the ratio, and one round here took it under with 11 diodes. In
record 20 a bank clock leaf on met5 took six rounds and 66 diodes, which
left bank 1's hold and two bank clock pins' slew over their limits.

The stage then reads the route stage's extraction at ss and lists the nets
with a slew or capacitance miss. Each such net's driving cell takes the
next size of its family with at least twice its drive, the placement is
legalized, and the listed nets and the nets of every resized or moved cell
lose their wires and are routed again inside their global-route guides
(from ``groute.odb``), with a met1 guide to any pin outside them; the
antenna rounds then run again. In record 21 the route stage's antenna
rounds had detoured four nets across the band (one at 0.417 pF), which
the guides brought back. In record 22 one net of 507 um from a ``buf_2``
read 1.048 ns at sign-off without a detour, and ``buf_4`` took it to a
slew slack of +0.071 ns. A driver with no stronger size (the hold delay
cell ``dlygate4sd3_1`` comes in size 1 only) keeps its size and gets a
``buf_4`` after it: the buffer takes the net and its loads, is legalized
beside the driver, and the driver reaches it over a new short net with
guides from li1 to met3 around its two pins. The buffer's delay adds to
both setup and hold slack of the path. In record 28 a hold buffer drove
270 um into lane 1's ``cmd_clear`` at 1.128 ns of slew at ss; with the
buffer the top's sign-off reads no slew miss. The stage does not extract before it routes: with
an extraction in the same session the detailed router refused 52 kept
wires (DRT-1010) in a trial of record 21.

The lane's views are written one corner a session, since with several
corners loaded every model gets the slow clock-to-output. The SDC is read
without its driving cell, which the model would count into every arc. The
abstract LEF gives every input that reaches a gate inside the lane an
antenna gate area of 0.06 um2, as the SRAM's run-time LEF does, below the
smallest cell input of the library (0.126 um2). The one input that reaches
no gate, the reserved ``cmd_arg[3]``, gets none: it has no gate oxide that a
wire of the top could charge. The top's hand-off LEF is written the same
way, and its inputs ``reg_wdata[31:5]``, which the register file does not
read, carry no gate area.

The abstract LEF holds no metal and no gates of the lane, so the top's
``check_antennas`` counts only the top's own wires on a net that crosses
the lane's edge. In the merged GDS the lane's metal joins them: the metal
inside the lane that reaches an output pin counts toward the top's gates on
that pin's net, and the top's metal to an input pin counts toward the
lane's gates behind it. A driver or diode protects a gate only from the
lowest layer that joins the two. The top therefore puts a diode
(``diode_2``, 0.4347 um2 of diffusion, which lifts the kit's side-area
limit on met1 to met5 from 400 to about 2,770) beside each lane input, just
outside the lane's edge, and beside each cell or SRAM input that a lane
output drives (``flow/edge_diodes.tcl``, ``EDGE_DIODE_BLOCK``). The clock
stage places them once the tree is built (a hook in ``CTS_POST_TREE_TCL``),
so that legalization, repair and global routing take them. Repair after
that puts new gates on those nets (hold buffers, split nets), and the
top's ECO stage adds or moves their diodes, legalizes them, routes each
net that gained, lost or moved a diode, and each net of a moved cell,
again from its global-route guides, and then fails unless every lane input
and every gate that a lane output drives has its diode on its net within
``EDGE_DIODE_DISTANCE`` (20 um) of its place. ``flow/test_edge_diodes.tcl``
(in ``make test``) requires that check to fail on the placed top without
diodes, with a diode removed, on another net, 100 um away, and with a new
gate on a lane output, and to pass once the diodes are in.

5.3 Floorplan check
-------------------

``flow/check_floorplan.tcl`` reads a level's placed database with its Liberty,
func SDC and chain list (``scan_chains.txt``) and fails when an item listed
below fails or cannot be checked. At the top it also reads the RTL's lane
instances and the gated assigns of ``lane_scan_in`` and ``lane_scan_out``,
which give the port that each lane scan pin must reach. The database under
check is not used for that.
``flow/test_check_floorplan.py`` writes faulty copies of both levels and
requires each to fail its item.

=============== ===================================================================== ===================
Item            Requirement                                                           Faulty copy
=============== ===================================================================== ===================
utilization     lane: 45 to 55% of the free core, without repair buffers              --
outline         top: a rectangle with an aspect of 1.4 at most                        --
macros          inside the core, on the manufacturing grid, placed, not overlapping   two banks overlap
orientation     banks MY, lanes R0                                                    a bank turned R0
spacing         60 um from a bank to any macro, lane channels 40 um, no wider         a lane 1.40 um lower
keepout         a strip of 20 um at least under a blockage, with no cell in it        blockage removed
pins            lane: every signal pin on the west edge, top: each group on its edge  a lane pin moved north
layers          lane met1 to met4, top met1 to met5, in settings and database         --
scan            no plain flop, every scan enable connected, each chain traced from    a chain broken, a
                ``scan_in`` to ``scan_out`` through the flops and lockup latches      flop's own output,
                listed, every scan flop in a chain. At the top, each lane's           a flop bypassed or
                ``scan_in`` and ``scan_out`` pins traced through the ``scan_enable``  left out, no chain,
                gates and buffers to the top ports that the RTL connects them to,     a list that differs,
                and every ``scan_in`` and ``scan_out`` port above the top's own       is missing, unread
                chains connected to exactly one lane pin                              or empty, a port
                                                                                      removed, two lanes'
                                                                                      inputs swapped, a
                                                                                      lane output open, a
                                                                                      lane input from the
                                                                                      wrong port, a lane's
                                                                                      outputs crossed or
                                                                                      inputs shorted
supply          every supply pin on a supply net, and supply pins on the block        a supply pin cut off
sdc             every name in the SDC matches                                         an unmatched port
constrained     ``check_setup`` reports nothing                                       output delays dropped
=============== ===================================================================== ===================

5.4 Flat timing and insertion
-----------------------------

``flow/run_flat.sh timing`` reads each level's sign-off output (the lane's
and the top's ``layout/final.v`` and ``parasitics/CORNER.spef``), links the
lane netlist under the top and reads the lane's parasitics once for each of
``u_lane0`` to ``u_lane3``. Each of six sessions (func and shift, slow,
fast and typical) loads one corner, reads the mode's SDC with propagated clocks and
writes its report under ``build/flat/``. Port delays count from the top's own
flops, as at the top's sign-off. The run fails on negative setup or hold
slack, a missing or unreadable file, a link error, any reader warning, or
more than 10 loaded drivers without parasitics.

``flow/run_flat.sh insertion`` uses the same load at each corner and reports
the clock arrival at each lane's clock pin, at each SRAM's ``clk0`` and
``clk1``, and at the flops of the top and of each lane. It fails above 6.0 ns
at any flop or macro clock pin.

5.5 Antennas on the GDS
-----------------------

``tests/antenna/gds_antenna.py`` reads a level's merged GDS (``final.gds``,
with the lanes' and the SRAMs' layouts) and applies the antenna rules of
the kit's technology LEF to each net of the top cell. For each routing
layer, li1 and met1 to met5, it extracts the layout as it stands when that
layer is etched (poly, diffusion and the layers up to it) and divides the
side area (perimeter times ``THICKNESS``) of each net's shapes on the layer
by the gate area (poly over diffusion) on the net, against
``ANTENNADIFFSIDEAREARATIO`` at the diffusion area (source and drain
diffusion, taps and diodes) that the same partial net holds. The cut above
the layer is checked on the same net against ``ANTENNADIFFAREARATIO``. A
driver or diode that only a higher layer joins therefore does not count.
Nets that lie wholly inside one cell (a lane's own nets, a cell's or an
SRAM's internal nets) are left to that cell's own checks. The check fails
on any net over its limit, and cannot pass when a drawing layer that it
needs is empty, or when no net reaches a gate. ``make signoff`` runs it on
both levels' final GDS (``make check-gds-antenna``).
``tests/antenna/test_gds_antenna.py`` (in ``make test``) builds three small
layouts from the kit's ``inv_1`` and ``diode_2`` with a 200 um met3 wire on
the inverter's input and requires the check to fail without a diode, pass
with the diode joined on met1, and fail with the diode joined only on met4.

6 Hand-off
==========

6.1 Views
---------

``make handoff`` writes the views below under ``build/handoff/``, from the
final databases of the lane and of the top. The top's views are
those that chip integration uses. The
lane's are the views that the top was built with.

============ ===================================================== =====================
View         Files                                                 Corners
============ ===================================================== =====================
Layout       ``final.gds``                                         --
Abstract     ``alder_cce.lef``, ``alder_lane.lef``                 --
Timing model ``alder_cce_CORNER.lib``, ``alder_lane_CORNER.lib``   slow, fast, typical
Netlist      ``final.v``, without fill or taps                     --
Parasitics   ``final_CORNER.spef``                                 slow, fast, typical
Constraints  ``*_func.sdc``, ``*_shift.sdc``, ``*_common.sdc``     --
============ ===================================================== =====================

The SPEF files are extracted with the kit's rule sets (max at slow, nom at
typical, min at fast). The top's timing models rest on the SRAM's typical
model, derated by 10% at every corner, so every figure that
crosses a bank is an estimate.

The timing models are written by OpenSTA's ``write_timing_model`` on the
SDC's clock and loads, without its driving cells. They hold no on-chip
variation: the model leaves out the SDC's 5% early and late derates (and
its uncertainty), so a port's setup and hold arcs carry the block's own
clock and data delays underated, and the arcs are scalars, the same for
any transition at the clock or data pin. On the lane, the hold arc at
``ring_in_kind[0]`` reads 0.089 ns (ff) and 0.135 ns (tt) below the hold
requirement with the derates (``runs/signoff_22/view_derate.txt``), and the
top's trunk gives the lane's clock pin a transition that the arc leaves
out (0.034 ns of hold at ff, record 21). Together they account for the
0.097 ns (ff) and 0.169 ns (tt) by which the top's sign-off on the views
read hold at lane 1's ring inputs better than flat timing in record 21,
to within 0.03 ns. The top's flow therefore gives the lane clock pins
0.22 ns of hold uncertainty (0.05 ns elsewhere), and its sign-off and the
flat timing of both levels keep the modes' 0.05 ns. A design that places
``alder_cce`` by these views should keep hold margin of that order at its
input ports, whose arcs carry the top's clock tree of up to 2.4 ns at tt
without derate, or time the block flat with its netlist and SPEF.

6.2 Rebuilding
--------------

From a clean checkout, with the tools of the README and the kit in
``$PDK_ROOT``, ``make signoff`` builds both levels, the hand-off views, the
sign-off runs and the project's own checks. The lane's sign-off runs while
the top is built, and the top's run reads the lane's verdict. The whole run
takes about four hours. ``build/`` may be a link to a
folder outside the checkout. The flow runs at six threads for the lane and
eight for the top, fixed in the Makefile, since placement and routing repeat
exactly only at one thread count.


6.3 Clock insertion and flat timing
-----------------------------------

The clock insertion of release 1.2 (run record 22), read flat on the
sign-off outputs of the closing ``make signoff`` (``flow/run_flat.sh
insertion``), is listed below in ns, worst of each group, with the lane
clock pins as the range over the four lanes. The top's own figures and
the banks' rest on the SRAM's typical-only model and are estimates.

=============================== ========= ========= =========
Clock pins                      ss        tt        ff
=============================== ========= ========= =========
``u_lane0/clk`` to ``u_lane3``  2.10-2.17 1.19-1.23 0.78-0.81
SRAM ``clk0`` and ``clk1``      4.20      2.39      1.60
Top flip-flops                  4.22      2.40      1.61
Lane 0 flip-flops               5.48      3.04      2.02
Lane 1 flip-flops               5.46      3.03      2.01
Lane 2 flip-flops               5.43      3.01      2.00
Lane 3 flip-flops               5.42      3.01      2.00
=============================== ========= ========= =========

The lane clock pins arrive within 0.073 ns of each other at ss (0.042 ns at
tt, 0.027 ns at ff), and the latest flop, in lane 0, 5.477 ns after the
clock edge at the ``clk`` port at ss, 0.52 ns inside the 6.0 ns limit. The
skew that chip integration adds around the block comes on top. Flat timing
of both levels (``flow/run_flat.sh timing``) passed in func and shift at
every corner in record 22: setup +0.137 ns at ss (the lane's own path),
hold +0.057 ns at ff and +0.076 ns at tt, from the top's crossbar into lane
0's port registers.

On the ECO'd top of record 23, read the same way, the lane clock pins
arrive at 2.13-2.19 ns at ss (1.21-1.24 at tt, 0.80-0.82 at ff), up to
0.03 ns later, and the latest lane flop at 5.492 ns at ss. The SRAM and top
flip-flop figures are unchanged to 0.01 ns, and flat timing passes with
+0.137 ns of setup and +0.054 ns of hold at ff.

The earlier builds read as follows. Release 1.1, run record 19:

=============================== ========= ========= =========
Clock pins                      ss        tt        ff
=============================== ========= ========= =========
``u_lane0/clk`` to ``u_lane3``  1.35-2.21 0.77-1.26 0.52-0.83
SRAM ``clk0`` and ``clk1``      4.67      2.67      1.78
Top flip-flops                  4.71      2.68      1.79
Lane 0 flip-flops               4.95      2.72      1.80
Lane 3 flip-flops               5.76      3.18      2.08
=============================== ========= ========= =========

The four lane clock chains are not balanced: lane 3's pin is reached about
0.81 ns after lane 0's at ss.

The build of record 20 (commit 1a21079, not signed off) feeds the lane
clock pins from one balanced tree. Read the same way, in ns:

=============================== ========= ========= =========
Clock pins                      ss        tt        ff
=============================== ========= ========= =========
``u_lane0/clk`` to ``u_lane3``  2.25-2.32 1.28-1.32 0.86-0.88
SRAM ``clk0`` and ``clk1``      4.54      2.59      1.72
Top flip-flops                  4.60      2.61      1.73
Lane 0 flip-flops               5.64      3.14      2.09
Lane 3 flip-flops               5.59      3.11      2.08
=============================== ========= ========= =========

The build of record 21 (commit e8128bc, both levels SIGNOFF PASS, flat
timing failing on hold, see below) gives each SRAM clock pin a buffer of
its own and drives the lane trunk in one stage. Read the same way, in ns:

=============================== ========= ========= =========
Clock pins                      ss        tt        ff
=============================== ========= ========= =========
``u_lane0/clk`` to ``u_lane3``  1.95-2.03 1.12-1.16 0.75-0.78
SRAM ``clk0`` and ``clk1``      4.41      2.51      1.65
Top flip-flops                  4.45      2.54      1.68
Lane 0 flip-flops               5.30      2.95      1.97
Lane 1 flip-flops               5.35      2.98      1.99
Lane 3 flip-flops               5.28      2.94      1.97
=============================== ========= ========= =========

The top's trunk gives the lane clock pins a transition of about 0.50 ns at
ss, 0.32 ns at tt and 0.22 ns at ff (sign-off of record 21, lane 1). In
record 21 the lane's views read hold at lane 1's ring inputs 0.097 ns (ff)
and 0.169 ns (tt) better than flat timing of both levels, which failed
there at -0.018 and -0.043 ns; section 6.1 gives the cause and the margin
that release 1.2 keeps.

In release 1.1 (record 19) flat timing passed in func and shift at every
corner, with setup +0.051 ns at ss (the lane's own path) and hold +0.025 ns
at ff and +0.070 ns at tt.

7 Functional ECO
================

7.1 Flow
--------

The checkout's sources contain the register SAT_COUNT (interface, section
2.4), and the top is built from them. The ECO's scripts, patches and sign-off
configuration stay in the tree, outside the build and the continuous
integration, and run at commit 154233b, whose ``make signoff`` builds and
signs off the ECO'd top as well.

Release 1.3 added SAT_COUNT to release 1.2's routed top by a functional ECO,
as a change after freeze would be made. The lanes, the banks, the top's pins
and its wiring stayed as released. The design has no spare cells, so the ECO
adds cells on every layer and is not a metal-only change.

The change is the patch set in ``eco/`` (RTL, reference model, testbench and
tests), which ``flow/eco_source.sh`` applies to a copy of release 1.2's
sources under ``build/eco/src/``. The stages, which are make targets at
commit 154233b, are listed below.

=================== =======================================================================
Stage               Work
=================== =======================================================================
``eco-source``      patched copy, its test cases regenerated from the patched model
``synth-eco``       the patched top, synthesized by ``flow/synth.sh`` with the top's settings
``delta-eco``       ``flow/eco_delta.py``: new registers (names absent from release 1.2's
                    netlist), changed registers (whose fan-in reaches a new register), and
                    the fan-in of both copied from the new netlist back to registers, ports
                    and macro pins
``eco``             ``flow/eco_function.tcl`` on release 1.2's ``final.odb``
``final-eco``       final database, netlist, SPEF at three corners and merged GDS
``signoff-eco``     ``signoff run signoff/alder_cce_eco.toml``
``checks-eco``      scan shift, bank latency, reset, register file bench, flat timing and
                    insertion on the ECO'd top
=================== =======================================================================

The ECO stage reads release 1.2's final top database and locks every cell
in it. It adds the delta's cells with the scan twin of each new register,
takes each new cell to the mean of the pins that it connects, and reconnects
the changed registers' inputs. The gates that then reach nothing are swept,
back from those inputs only, with their repair buffers and diodes. Every
start net that the new logic reads feeds it through a buffer of its own, and
every start pin that it drives takes a buffer beside it, so that design and
timing repair can size and buffer the new logic without touching a start
cell or a start net. Each new register joins the clock leaf of the nearest
start register on the same clock, and the new registers go into the top's
chain between two neighbours on that clock. The detailed placer then places
only the new cells. Only the nets whose pins changed lose their wires, the
incremental global route gives them guides, and the detailed router, the
antenna rounds and the fill follow. The stage fails if a start cell moved.

The ECO's sign-off configuration, ``signoff/alder_cce_eco.toml``, includes
the top's locked limits unchanged. Its design description is the patched
copy's, so that the ``rtl`` check proves the ECO netlist against the new
RTL and the bench is the patched bench, and its ``synth`` file is the
resynthesized top, against which ``equiv`` proves the ECO netlist. Its
``[frozen]`` table starts from release 1.2's final database and keeps the
pins, their order, the outline, the placement and the clock tree, with the
new registers and the swept cells excepted. Its goals come from the delta:
no start cell moved, at most twice the delta added, and at most three
rerouted nets for each delta cell, a bound raised from 600 after a trial of
the stage (run record 23).

7.2 Checks
----------

A later ECO of this kind follows the same steps. The delta script fails on a
removed register, on a new register read by an output or a macro, and on a
constant or an undriven bit in a copied cone. A register whose function
changes without reading a new register is not in the delta, and the
sign-off ``equiv`` check then fails. The copied cones repeat logic that start
cells already form, such as the register address decoder, because the
start cells are kept as they are.
