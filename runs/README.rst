.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

====
Runs
====

The runs that decided something are listed below, each with its record.
Timing is setup at ss_100C_1v60, with ideal clocks before the clock tree.
Hold is the worst of ss_100C_1v60 and ff_n40C_1v95 once a tree is built.
DRC is not measured before detailed routing.

====== ============ =============== ========== ========== ====== ======== ===== ====================== =================
Run    Level        Stage reached   WNS (ns)   TNS (ns)   Hold   Overflow DRC   Area (um2, cells)      Record
====== ============ =============== ========== ========== ====== ======== ===== ====================== =================
01     model        model check     --         --         --     --       --    --                     01_model_root
02     both         RTL bench       --         --         --     --       --    --                     02_bench_first
03a    alder_lane   placement       -0.182     -0.182     n/r    n/r      n/r   407,105 (scan flops)   03_lane_size
03b    alder_lane   placement       -4.02      not kept   n/r    n/r      n/r   not kept               03_lane_size
04a    alder_cce    placement       -0.774     not kept   n/r    n/r      n/r   not kept               04_top_place
04b    alder_cce    placement       -0.116     -0.222     n/r    n/r      n/r   5,911,379 (73%)        04_top_place
05a    alder_lane   placement       -0.476     -1.101     n/r    n/r      n/r   418,141 (54%)          05_split_place
05b    alder_cce    placement       +1.280     0          n/r    n/r      n/r   5,760,061 (73%)        05_split_place
06     both         mutant check    --         --         --     --       --    --                     06_mutants
07a    alder_lane   clock tree      -0.037     -0.037     +0.091 n/r      n/r   not kept               07_lane_cts_groute
07b    alder_lane   global route    -0.418     -1.083     +0.098 0        n/r   not kept               07_lane_cts_groute
08a    alder_lane   placement       +0.009     0          n/r    n/r      n/r   412,115 (53%)          08_lane_rotator_scan
08b    alder_lane   global route    -0.318     -2.103     +0.088 0        n/r   436,098 (56%)          08_lane_rotator_scan
09     alder_cce    global route    +0.382     0          +0.018 0        n/r   5,782,348 (71%)        09_top_tree_route
10a    alder_lane   sign-off        -0.506     -22.95     +0.090 0        0     423,415 (57%)          10_first_signoff
10b    alder_cce    sign-off        +0.595     0          -0.087 0        0     284,970 own cells      10_first_signoff
11a    alder_lane   detailed route  -0.163     -1.833     +0.091 0        0     437,249 (57%)          11_rebuild
11b    alder_cce    detailed route  +0.335     0          -0.030 0        0     5,781,749 (71%)        11_rebuild
11c    alder_cce    ECO             +0.195     0          +0.094 0        0     not kept               11_rebuild
12a    alder_cce    detailed route  +0.624     0          +0.033 0        0     not kept               12_second_signoff
12b    alder_lane   sign-off        -0.351     -7.219     +0.104 0        0     424,296 (57%)          12_second_signoff
12c    alder_cce    sign-off        +1.085     0          -0.003 0        0     283,353 own cells      12_second_signoff
13a    alder_lane   global route    -0.004     -0.004     +0.063 0        n/r   411,466 (53%)          13_closure
13b    alder_lane   sign-off        +0.171     0          +0.095 0        0     399,740 (52%)          13_closure
13c    alder_cce    detailed route  -0.195     -4.884     +0.005 0        n/r   not kept               13_closure
13d    alder_cce    sign-off        +1.189     0          +0.005 0        0     284,720 own cells      13_closure
14     alder_cce    mutant check    --         --         --     --       --    --                     14_mutants
15a    alder_lane   global route    -0.117     -0.265     +0.075 0        n/r   not kept               15_closing
15b    alder_lane   sign-off        +0.056     0          +0.063 0        0     399,572 (52%)          15_closing
15c    alder_cce    detailed route  -0.417     -5.289     +0.047 0        n/r   not kept               15_closing
15d    alder_cce    sign-off        +0.750     0          +0.047 0        0     297,107 own cells      15_closing
16a    alder_lane   global route    +0.081     0          +0.075 0        n/r   not kept               16_closing
16b    alder_lane   sign-off        +0.029     0          +0.064 0        0     407,885 (55%)          16_closing
16c    alder_cce    detailed route  -0.433     -0.458     +0.032 0        n/r   not kept               16_closing
16d    alder_cce    ECO (antennas)  -0.449     -0.493     +0.036 0        n/r   not kept               16_closing
16e    alder_cce    sign-off        +0.797     0          +0.036 0        0     296,577 own cells      16_closing
17a    alder_cce    global route    -0.003     -0.003     +0.053 0        n/r   not kept               17_closing
17b    alder_lane   sign-off        +0.029     0          +0.064 0        0     407,885 (55%)          17_closing
17c    alder_cce    detailed route  -0.353     -0.353     +0.014 0        n/r   not kept               17_closing
17d    alder_cce    sign-off        +0.794     0          +0.014 0        0     297,012 own cells      17_closing
17e    alder_cce    detailed route  -0.350     -0.350     -0.001 0        n/r   not kept               17_closing
17f    alder_cce    detailed route  -0.316     -0.316     +0.028 0        n/r   not kept               17_closing
18a    alder_lane   sign-off        +0.029     0          +0.064 0        0     407,885 (55%)          18_closing
18b    alder_cce    detailed route  -0.316     -0.316     +0.028 0        n/r   not kept               18_closing
18c    alder_cce    ECO (antennas)  -0.331     -0.331     +0.029 0        n/r   not kept               18_closing
18d    alder_cce    sign-off        +0.288     0          +0.029 0        0     297,269 own cells      18_closing
19a    alder_lane   sign-off        +0.051     0          +0.025 0        0     409,593 (55%)          19_closing
19b    alder_cce    detailed route  -0.135     -0.135     +0.047 0        n/r   not kept               19_closing
19c    alder_cce    sign-off        +0.589     0          +0.047 0        0     295,513 own cells      19_closing
20a    alder_lane   detailed route  -0.033     -0.117     +0.083 0        n/r   not kept               20_closing
20b    alder_lane   ECO             +0.137     0          +0.103 0        n/r   not kept               20_closing
20c    alder_lane   sign-off        +0.137     0          +0.100 0        0     416,430 (54%)          20_closing
20d    alder_cce    global route    stopped    --         --     --       n/r   not kept               20_closing
20e    alder_cce    detailed route  -0.108     -1.763     +0.006 0        n/r   not kept               20_closing
20f    alder_cce    ECO (antennas)  -0.108     -1.753     -0.022 0        n/r   not kept               20_closing
20g    alder_cce    sign-off        +0.250     0          -0.036 0        0     295,830 own cells      20_closing
21a    alder_cce    global route    +0.423     0          +0.100 0        n/r   not kept               21_release
21b    alder_cce    sign-off        +0.371     0          +0.079 0        0     293,650 own cells      21_release
21c    alder_lane   sign-off        +0.137     0          +0.100 0        0     416,428 (54%)          21_release
21d    alder_cce    detailed route  +0.050     0          +0.079 0        n/r   not kept               21_release
21e    alder_cce    ECO (detours)   +0.069     0          +0.079 0        n/r   not kept               21_release
21f    alder_cce    sign-off        +0.373     0          +0.079 0        0     293,652 own cells      21_release
21g    both         flat timing     +0.137     0          -0.043 --       --    --                     21_release
22a    alder_cce    detailed route  +0.622     0          -0.036 0        n/r   not kept               22_release
22b    alder_cce    ECO (reroute)   +0.621     0          -0.026 0        n/r   not kept               22_release
22c    alder_cce    sign-off        +0.938     0          +0.085 0        0     296,370 own cells      22_release
22d    alder_cce    ECO (drivers)   +0.621     0          -0.026 0        n/r   not kept               22_release
22e    alder_lane   sign-off        +0.137     0          +0.100 0        0     416,428 (54%)          22_release
22f    alder_cce    sign-off        +0.938     0          +0.085 0        0     296,370 own cells      22_release
22g    both         flat timing     +0.137     0          +0.057 --       --    --                     22_release
23a    alder_cce    ECO (no repair) -4.965     not kept   -0.029 0        n/r   not kept               23_eco
23b    alder_cce    ECO (repair)    -0.235     -0.235     -0.028 0        n/r   not kept               23_eco
23c    alder_cce    ECO (build)     +0.622     0          -0.031 0        n/r   not kept               23_eco
23d    alder_cce    sign-off (ECO)  +0.934     0          +0.085 0        0     300,219 own cells      23_eco
24a    alder_lane   sign-off        +0.137     0          +0.100 0        0     416,428 (54%)          24_release
24b    alder_cce    sign-off        +0.938     0          +0.085 0        0     296,370 own cells      24_release
24c    alder_cce    ECO (build)     +0.622     0          -0.031 0        n/r   not kept               24_release
24d    alder_cce    sign-off (ECO)  +0.934     0          +0.085 0        0     300,219 own cells      24_release
24e    both         flat timing     +0.137     0          +0.054 --       --    --                     24_release
25a    alder_lane   detailed route  -0.033     -0.117     +0.083 0        0     not kept               25_release
25b    alder_lane   sign-off        -0.033     -0.117     +0.073 0        0     415,889 (56%)          25_release
25c    alder_cce    global route    +0.273     0          +0.100 0        n/r   not kept               25_release
25d    alder_cce    detailed route  +0.531     0          -0.067 0        0     not kept               25_release
26a    alder_lane   ECO (build)     +0.131     0          +0.103 0        0     not kept               26_release
26b    alder_lane   sign-off        +0.131     0          +0.100 0        0     416,428 (56%)          26_release
26c    alder_cce    global route    +0.539     0          +0.100 0        n/r   not kept               26_release
26d    alder_cce    detailed route  +0.499     0          -0.006 0        0     not kept               26_release
26e    alder_cce    sign-off        +0.662     0          +0.070 0        0     296,935 own cells      26_release
26f    both         flat timing     +0.131     0          +0.070 --       --    --                     26_release
27a    alder_lane   sign-off        +0.131     0          +0.100 0        0     416,428 (56%)          27_antennas
27b    alder_cce    global route    +0.538     0          +0.086 0        n/r   not kept               27_antennas
27c    alder_cce    detailed route  +0.424     0          +0.024 0        0     not kept               27_antennas
27d    alder_cce    sign-off        +0.580     0          +0.078 0        0     300,498 own cells      27_antennas
28a    alder_cce    ECO (build)     +0.428     0          +0.015 0        0     not kept               28_slew
28b    alder_cce    sign-off        +0.580     0          +0.078 0        0     300,506 own cells      28_slew
28c    both         flat timing     +0.131     0          +0.078 --       --    --                     28_slew
====== ============ =============== ========== ========== ====== ======== ===== ====================== =================

n/r: not reached in that run. Runs 03a, 04a and 04b ran on RTL that
changed afterwards. Runs 05 and 07 ran on the RTL of commit 55a9ce0, which
later commits changed only by an equivalent rewrite for Icarus and by the
reset of the east port's type and data in the top.
Runs 11a to 11c and 12a give the flow's own extraction after detailed
routing and after the top's ECO stage, not sign-off figures. Sign-off also reads hold at tt: run 12c
read -0.0104 ns there. In run 12 the lane is the routed lane without its
ECO stage.
Run 13c is the flow's own extraction with the kit's rule sets. Run 13d's
hold is read at tt and ff; it rests on the SRAM's typical-only model.
Run 15c is the flow's own extraction with the kit's rule sets; its worst
path starts at the ``scan_enable`` port, which the flow's SDC leaves free
and sign-off holds at 0 in func. Run 15d's setup and hold rest on the
SRAM's typical-only model. Runs 15b and 15d come from one ``make signoff``
from an empty ``build/``.
Runs 16c and 16d are the flow's own extraction with the kit's rule sets,
with the same worst path as 15c. Run 16e's setup and hold rest on the
SRAM's typical-only model. Runs 16b and 16e come from one ``make signoff``
from an empty ``build/`` at 1ae4180, continued at b8c7b36 for the top's
ECO stage (record 16, section 5).
Runs 17a to 17d come from one ``make signoff`` from an empty ``build/`` at
e29eb9e, the top's sign-off at 8b5c881, which changed a pending row only
(record 17, section 4). Runs 17c, 17e and 17f are the flow's own extraction
with the kit's rule sets; runs 17e and 17f are trials of the repeater chain
from the branch buffer's input at six threads, 17f with the top's hold
margin of 0.1 ns at global route. Run 17d's setup and hold rest on
the SRAM's typical-only model.
Runs 18a to 18d come from one ``make signoff`` from an empty ``build/`` at
432bb4b, the build of release 1.0. Runs 18b and 18c are the flow's own
extraction with the kit's rule sets, with the same worst path as 15c. Run
18d's setup and hold rest on the SRAM's typical-only model.
Runs 19a to 19c come from one ``make signoff`` from an empty ``build/`` at
0aeb01e, whose lane failed only the rtl check, and the sign-off runs of
``make signoff`` again at 3754f85 on the same build, the build of release
1.1. Run 19b is the flow's own extraction with the kit's rule sets, with the
same worst path as 15c, and the top's ECO stage read the same. Run 19c's
setup and hold rest on the SRAM's typical-only model.
Runs 20a to 20g come from one ``make signoff`` from an empty ``build/`` at
e8c492e, continued in the same clone at a8f7b0d (the lane's ECO stage),
3aa0896 (the top's clock port back at the west end) and 1a21079 (eight
antenna rounds in the top's ECO stage), each time with the unchanged
stages up to date. Run 20d stopped on congestion (GRT-0232) with the clock
port at the band's east end. Runs 20a, 20e and 20f are the flow's own
extraction with the kit's rule sets; 20e and 20f have the worst path from
the ``rst_n`` port, which sign-off reads with its own budget. Run 20g's
hold is read at tt; its setup and hold rest on the SRAM's typical-only
model.
Run 21a is the global route of commit 0071569's clock trials on record
20's placed top, and of the closing build, which read the same. Run 21b is
the sign-off of a scratch build of 0071569's top on record 20's lane views,
which failed on 35 slew misses and a capacitance miss on four detoured nets
(and on lvs and levels, with no lane sign-off in that build). Runs 21c to
21g come from one ``make signoff`` from an empty ``build/`` at 0071569,
pulled to e8128bc (the top's ECO stage) before that stage ran. Runs 21d and
21e are the flow's own extraction with the kit's rule sets, in the flow SDC,
whose worst path at the top starts at ``scan_enable``. Run 21f's setup and
hold rest on the SRAM's typical-only model; both release runs passed. Run
21g's hold is read at tt (-0.018 ns at ff), on lane 1's ring inputs.
Runs 22a to 22g are the build of release 1.2: the clone of runs 21c to
21g, with ``make signoff`` again at 9598839 (0.22 ns of hold uncertainty at
the lane clock pins in the top's flow SDC, runs 22a to 22c) and at f6641d5
(stronger drivers in the top's ECO stage, runs 22d to 22g), each stage
running again only where its inputs changed. Runs 22a, 22b and 22d are the
flow's own extraction with the kit's rule sets, in the flow SDC, whose hold
at ff carries the 0.22 ns at the lane pins. Run 22c failed sign-off on six
pins over the slew limit on one net (1.048 ns); runs 22e and 22f are SIGNOFF
PASS, with both release runs passing, and run 22f's setup and hold rest on
the SRAM's typical-only model. Run 22g's hold is read at ff (+0.076 ns at
tt).

Runs 23a to 23d are release 1.3's functional ECO (SAT_COUNT) on the build
of release 1.2, the clone of runs 22d to 22g. Runs 23a to 23c are the ECO
stage's own extraction with the kit's rule sets, in the flow SDC, whose hold
at ff carries the 0.22 ns at the lane clock pins and reads a start path.
Run 23d is the sign-off of the ECO configuration; its setup and hold rest on
the SRAM's typical-only model. Run 23b's TNS is its one failing endpoint.

Runs 24a to 24e are release 1.3: one ``make signoff`` from an empty
``build/`` in a fresh clone of 24075ac. Run 24b is release 1.2's top of that
build, and runs 24c to 24e are the ECO'd top. Run 24c is the ECO stage's own
extraction with the kit's rule sets, in the flow SDC, whose hold at ff
carries the 0.22 ns at the lane clock pins and reads a start path. Runs 24b
and 24d rest on the SRAM's typical-only model. Run 24e is flat timing of
the lanes and the ECO'd top, with hold read at ff (+0.069 ns at tt). Every
netlist and parasitics file of runs 24a to 24e is byte-identical to that of
runs 22e, 22f and 23c to 23d.

Runs 25a to 25d are release 1.4's build, from an empty ``build/``. Run 25a
is the lane's route stage with the flow's extraction; the lane's ECO stage
that follows did not converge and was stopped, so run 25b, the lane's
sign-off, is on the routed database and is SIGNOFF OPEN on setup. Run 25c
is the flow's estimate, and run 25d the top's route stage with the flow's
extraction, whose hold at ff carries the 0.22 ns at the lane clock pins;
the build stopped in the top's ECO stage that follows.

Runs 26a to 26f are release 1.4's build, continued from run 25's routed
lane and the top's synthesis. Run 26a is the lane's ECO stage with one full
reroute, and runs 26c and 26d the flow's estimate and extraction of the
top, whose hold at ff carries the 0.22 ns at the lane clock pins. Run 26e
rests on the SRAM's typical-only model.

Runs 27a to 27d are the build of run record 27 from an empty ``build/``,
with diodes at the lanes' edges: run 27b is the flow's estimate and run 27c
the route stage's extraction of the top's second build (the fourth reran
only the ECO stage), whose hold at ff carries the 0.22 ns at the lane clock
pins. Run 27d, of the fourth build, is SIGNOFF FAIL on one net's slew and
rests on the SRAM's typical-only model.

Runs 28a to 28c are the top's ECO and final stages again on run record
27's routed top, with a buffer after a slew-missed net's driver that has no
stronger size. Run 28a is the ECO stage's own extraction, whose hold at ff
carries the 0.22 ns at the lane clock pins; run 28b, SIGNOFF PASS, rests on
the SRAM's typical-only model, and run 28c is flat timing of record 27's
lane and record 28's top, with hold read at ff.
