# Alder-CCE

Alder-CCE is the coil covariance and compression-matrix estimator of a
16-channel MRI receiver. Noise vectors build a Givens-rotation QR factor of
the coil covariance, 240 calibration vectors are whitened through it into
eight SRAM banks, one-sided Jacobi sweeps rotate the bank columns towards
orthogonality, and the factor, the column norms and the leading vectors are
streamed out. It is built in sky130 (`sky130_fd_sc_hd`, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks) at 82 MHz, hardened as four
copies of the rotation lane `alder_lane` and the top `alder_cce`.

![Routed top of release 1.4, run record 28](doc/figures/alder_cce_final_28.png)

**Release 1.4** RTL, layout of run record 28: both levels are **SIGNOFF
PASS**. Run record 26's layout passed sign-off, but measured on its
merged GDS one net across lane 2's edge broke the kit's antenna rule: the
crossbar gate on `xb_wr_data[94]` read 975 on met3 against 400. The
lane's abstract LEF holds no metal and no gates, so neither the flow's
`check_antennas` nor sign-off's antenna check counts the lane's metal on
nets across its edge. Run record 27 puts a diode beside each lane input
and each gate that a lane output drives (integration notes, section 5.2)
and adds a check of the merged GDS that sees through the macros
(`make check-gds-antenna`, integration notes, section 5.5); it rebuilt
both levels from an empty `build/` (commits 20f90d1 to b386e07). Its top
missed the slew limit on one net, a size-1 hold buffer driving 270 um
into `u_lane1/cmd_clear`. Run record 28 (commit 35cbaba, the top's ECO
stage and final stage again on record 27's routed top) puts a buffer
after such a driver: the top is SIGNOFF PASS with setup +0.580 ns at ss
and hold +0.078 ns at ff (estimates on the SRAM's typical-only model),
the lane is record 27's SIGNOFF PASS, and the GDS check finds 0 nets over
the limit on both levels (125 on the same top without its edge diodes,
record 27).
The release runs (`signoff run --release`) of both levels pass on this
build (runs/28). The picture above is record 28's top.

**Release 1.3** (commit 24075ac, run record 24) was the previous
signed-off release. Its RTL has the four faults that release 1.4 fixes.

Release 1.4 fixes, against release 1.3:
- An ABORT while the run's end word waited to enter the east FIFO (one
  cycle after the last stream word, or any time in a stall with the FIFO
  full) left the block in CLEAR until reset. The flush now drops the
  waiting end word, and the aborted end word follows (interface, section
  3.3).
- STATUS read IDLE with done clear in the second cycle after the end word's
  acceptance. Done is now set on the edge that enters IDLE (interface,
  section 3.1).
- The input stage's assertion `triangle_count_low` fired on a legal ABORT
  as vectors retired. The input stage's assertions are off while its clear
  lasts, as the ring stages' are.
- A source that always has a noise vector got 171.0 cycles a vector
  against the required 170, since three vectors in the triangle left lane 0
  idle. The bench's figure averaged a window that was not a whole number of
  the admission pattern's periods and read 163.4; it now averages whole
  periods. Four vectors are admitted, and the rate is 155.25 (specification,
  sections 5.3 and 6.2).
- The floorplan check holds each lane channel to at most 40 um and traces
  every scan chain of each level against its chain list, on the placed
  databases.
- The interface and the specification give the cycles in which START and
  ABORT act (t+3), the reset cycles, the return to IDLE and ten other
  statements that were missing or wrong.
- The lane's ECO stage routes every signal net again in one detailed
  route (integration notes, section 5.2). Its retries on wires that the
  router refused ended at 93,651 violations in run record 25.
- The top is built from its own sources, which hold SAT_COUNT.
  Release 1.3's ECO scripts, patches and sign-off configuration
  (`eco/`, `flow/eco_*`, `flow/alder_cce_eco/`,
  `signoff/alder_cce_eco.toml`) stay in the tree, outside the build and
  the continuous integration, and run at commit 154233b.

Release 1.3 added the read-only register SAT_COUNT (0x0C, interface
section 2.4) as a functional ECO on release 1.2's routed top: 401 cells of
delta, no start cell moved, 1,170 nets rerouted, SIGNOFF PASS with release
1.2's pins, placement and clock tree frozen.

**Release 1.2** is the build of commit f6641d5 (run record 22). Both
levels were signed off; the build was one `make signoff` from an empty
`build/` in a clone of 0071569, continued in the same clone at e8128bc,
9598839 and f6641d5, and a second build from an empty `build/` wrote
byte-identical netlists and parasitics (record 22, section 4). Its RTL is
release 1.1's.

Release 1.2 fixes, against release 1.1:
- The lane's sign-off proves every register and output equal to the RTL
  with no `[[retimed]]` list. The list's cause was yosys taking each ring
  FIFO's read pointer into its memory read port and leaving unnamed copies
  of it; the FIFOs are now mapped to registers before synthesis (run
  record 20).
- The four lane clock pins are fed by one trunk and arrive within 0.073 ns
  of each other at ss (0.81 ns apart in release 1.1), and the latest flop
  is clocked 5.477 ns after the edge at ss against 5.759 ns (target 5.5,
  limit 6.0). Each SRAM clock pin has a buffer of its own (records 21, 22).
- The lanes' timing views read hold up to 0.17 ns better than flat timing,
  since they carry no on-chip variation and no clock transition
  (integration notes, section 6.1). The top's flow keeps 0.22 ns of hold
  uncertainty at the lane clock pins, and flat timing of both levels
  passes with +0.057 ns at ff.
- The top's ECO stage reroutes nets that the antenna rounds detoured and
  gives a stronger driver to a net with a slew miss (records 21, 22).
- The specification, section 6.2, bounds how long the top's own traffic
  holds a lane's output credits back.

Release 1.1 (commit 3754f85, run record 19) fixes release 1.0's fault: a
lane whose output credits are held back can give a packet's first entry a
stale column (run record 19). No run of the top's bench reaches it, and the
top's own traffic holds a lane's credits at most one cycle short of that
(specification, section 6.2). Release 1.0 is commit 432bb4b (run record 18).

## Targets and results

Figures that rest on the SRAM's typical-only model are marked as
estimates. "Sign-off" is the machine's `signoff run`. Rows that name
runs/26 are record 26's build of release 1.4, signed off before the
antenna fault was found; rows that name runs/27 and runs/28 are the
rebuild with edge diodes, whose top record 28 finished.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Noise vector rate (sample_cycles) | at most 170 cycles | 155.25, over whole periods of the admission pattern (171.00 on release 1.3's RTL) | bench `test=workload` and `test=edges`, sign-off runs/26 |
| Jacobi sweep (sweep_cycles) | at most 40,000 cycles | 32,600 | bench `test=workload`, sign-off runs/26 |
| Diagonal cell latency | at most 12 cycles | 12, asserted | `tests/unit/run_diag.sh` |
| Bank read latency | at most 6, equal for all pairs | 5 for all 64 pairs, on the final netlists | `tests/bank_latency`, runs/26 |
| Control outputs after reset (four-state) | none unknown | none unknown, on the final netlists | `tests/reset_xcheck`, runs/26 |
| SAT_COUNT | counts every saturation report, saturates at 0xFFFF | bench `test=sat_count` and every full run; unit bench to 0xFFFF | sign-off bench, `tests/unit/run_regfile.sh`, runs/26 |
| Coverage, lines / branches | at least 90% / 90% | lane 99.6% / 98.5%, top 99.6% / 98.6% | sign-off coverage, runs/26 |
| Lane cells (MULTIPLIERS 4) | estimate 17,000; ceiling 51,000 | 39,430 | synthesis, runs/26, specification 10.4 |
| Top's own cells | estimate 14,000; ceiling 42,000 | 21,847 | synthesis, runs/26, specification 10.4 |
| Die | aspect at most 1.4, channels at most 40 um | 3,308.20 x 2,498.80 um (1.32), 8.27 mm2, 40 um | specification 10.2, floorplan check, sign-off goals runs/26 |
| Layers | lane met1 to met4, top met1 to met5 | as planned | floorplan check, CI |
| Lane setup / hold | 0 / 0 | +0.131 ns at ss / +0.100 ns at ff | sign-off, runs/26 |
| Top setup / hold | 0 / 0 | +0.580 ns at ss / +0.078 ns at ff (estimate); record 26: +0.662 / +0.070 | sign-off, runs/28 |
| Top slew at ss | at most 1.0 ns | 0.839 ns, an SRAM address pin (record 27: 1.128 ns on one net, FAIL) | sign-off, runs/28 |
| Flat setup / hold | 0 / 0 | +0.131 ns at ss / +0.078 ns at ff (estimate), func and shift at ss, tt and ff: PASS | `flow/run_flat.sh timing`, runs/28 |
| Clock insertion | at most 6.0 ns at every flop and macro clock pin | 5.382 ns at ss (lane 1 flops), 2.987 ns at tt, 1.992 ns at ff: PASS | `flow/run_flat.sh insertion`, runs/26 |
| Lane clock pins (release 1.2 target) | within 0.15 ns at every corner; worst flop at most 5.5 ns at ss | mean arrivals within 0.123 / 0.073 / 0.047 ns at ss / tt / ff; 5.350 ns (record 26: 0.044 / 0.034 / 0.024; 5.382 ns) | `flow/run_flat.sh insertion`, runs/28 |
| IR drop | at most 1.5% | 0.0115% (lane), 0.043% (top, estimate) | sign-off, runs/26 |
| Antenna ratios on the merged GDS, the lanes' and SRAMs' metal and gates included | the kit's technology LEF: side area at most 400 times the gate area without diffusion, more with it (piecewise linear) | lane 0 and top 0 nets over the limit (record 27's top: 125 with its edge diodes removed) | `make check-gds-antenna`, runs/28, runs/27 |
| Scan chains | ten, shift without error | PASS on the final netlists; traced on the placed databases of both levels, the top's wiring to the lanes too | `tests/scan` runs/26, floorplan check |

The counts are far above the plan's estimates of 17,000 cells a lane and
14,000 in the top. Nothing was padded or cut. The specification, section
10.4, gives the cells by unit and the reasons. MULTIPLIERS is 4, the
smallest setting that meets both throughput targets (2: 264 cycles per
noise vector, 3: 192).

## Closed and open

Closed:
- Specification, interface and design review table (`doc/`), with the
  outline derived in the specification, section 10.
- Bit-exact reference model with its checks, and the generated cases.
- Full RTL of both levels and a top-level testbench written from the
  specification. The RTL changes after freeze are listed with their reasons
  in the specification, section 11, the last being release 1.4's four
  fixes (run record 25).
- Antennas across the lanes' edges: a diode beside each lane input and
  each gate that a lane output drives, checked in the top's ECO stage, and
  a GDS antenna check with its test layouts; on record 28's build the
  check passes on both levels, and it finds 125 nets over the limit on
  record 27's top without its edge diodes (runs/27). Flat timing, clock
  insertion, scan shift, bank latency, reset and register file checks pass
  on record 28's final netlists.
- Release 1.4's lane (record 27) and top (record 28) with edge diodes:
  SIGNOFF PASS. The top's ECO stage puts a buffer after a slew-missed
  net's driver that has no stronger size (runs/28).
- Release 1.4's lane and top of record 26: every sign-off check passes
  (runs/26), and the release runs of both levels pass. Release 1.3's lane, release 1.2's top and
  the ECO'd top passed before it (runs/24).
- Mutants pass their bars at both levels in the sign-off runs of record
  26: the lane at 96.7% of all and 90% of control mutants, the top at
  86.7% and 70% (14 of 20, its bar).
- Flat timing across both levels in func and shift at ss, tt and ff, clock
  insertion within 6.0 ns, the scan shift of all ten chains, the bank read
  latency, the four-state reset and the register file bench, on release
  1.4's final netlists (runs/26).
- Hand-off views (`make handoff`): GDS, LEF, Liberty and SPEF at three
  corners, netlists and SDCs of the lane and of the top (integration
  notes, section 6).
- Release 1.4's fixes: the end word at ABORT, done with IDLE, the input
  checks in a clear and the noise rate (155.25 cycles a vector), each with
  a bench case that fails on release 1.3's RTL (run record 25, section 2),
  the noise-rate figure over whole periods, and the floorplan check's
  channel bound and chain traces, the top's wiring to the lanes included,
  each seen to fail on a faulty input (record 25, sections 3 and 4; record
  26, section 4).
- The lane's ECO stage converges in one full reroute (record 26, section
  1).
- Mutant survivors of release 1.4: T3, T16, T32 (lane 0) and L107 are
  proved equivalent by new proofs, T32 in lane 3 is caught by
  `test=two_runs`, and T95, T98, T100, T104 and T108 keep their proofs
  (Tests, section 4.7).

Open:
- Record 26's layout breaks the kit's antenna rule on a net across lane
  2's edge (975 on met3 against 400, measured on its GDS outside this
  project's runs); that measurement was not repeated here. The project's
  GDS check covers the nets of each level's top cell with the metal and
  gates of the cells they enter; nets wholly inside the SRAM are not
  checked. Sign-off's antenna check does not see a macro's metal or gates.
- The lane's reserved input `cmd_arg[3]` reaches no gate and carries no
  antenna gate area in the lane's LEF (integration notes, section 5.2).
- The twelve bench runs took 55.0 s together in a run of
  `tb/run_bench.sh` on a machine with other work (44 s in the lane's
  sign-off bench check and 89 s in the top's, run record 26), over the
  40 s at which the tool notes that gate-level runs and mutants slow down.
  The run `test=edges` takes about 11.6 s, most of it in 18 complete runs
  around the end word. The runs were not shortened.
- The continuous integration took 48 minutes in a clean checkout of
  a567f61 (record 26, section 3), beside the release runs, and 29 minutes
  beside the top's sign-off (record 27), over the 20 minutes it aims at;
  alone on the machine it took 17 minutes on 2c34949 (record 28). The
  top's placement runs in it for the floorplan check and its fault test,
  and the top's mutants run the longer bench.
- Four vectors in the triangle rest on the deadlock argument of the
  specification, section 6.2, which is derived from the RTL and not
  proved; the bench's runs with a full-rate source and the lane unit bench
  with credits held back pass. The proof `ring_elements` assumes at most
  three vectors in the triangle and is undecided on release 1.4's RTL, so
  survivor T94 has no proof (Tests, section 4.7). The bound on how long the
  top's traffic holds a lane's credits (section 6.2) no longer keeps the
  top's traffic from the first-entry case, which the scheduler handles and
  the lane unit bench exercises.
- Survivors T19, L25 and L100 are equivalent by the arguments of Tests,
  section 4.7, with no proof. Sign-off does not read the proofs, so its
  mutants check lists all of release 1.4's survivors.
- With the mended RTL the `test=edges` windows around retirements no longer
  meet an assertion, so they show only that the runs after the ABORT are
  right.
- A word that the west source still presents when START is written is
  taken by the next run once `in_ready` rises, as a valid and ready
  handshake gives; the bench's source withdraws its word at the end of
  each run, and the interface states no rule for it.
- SAT_COUNT's clear mask acts only on a report already on its way when a
  clear begins, which no test produces (design review, E8).
- The timing views (Liberty) of both levels carry no on-chip variation and
  no clock transition (integration notes, section 6.1; record 22, section
  1). The top's flow covers the lane pins with 0.22 ns of hold uncertainty,
  and flat timing passes; the views themselves are not corrected, so a user
  of the top's views keeps the margin that section 6.1 gives.
- The lane's trunk net runs partly on met2 below the clock nets' minimum
  layer met3, where the global router found no room on met4 (record 22,
  section 6); the congestion there was not read.
- The ECO stage's retries on wires that the router refuses (`DRT-1010`),
  which the lane no longer takes, did not converge in any build, and the
  cause of the 93,651 violations they left in record 25 was not examined.
- The bank clock pins far from any register leaf hang a long wire on a
  level-5 net of the register tree (record 21, section 7); sign-off passes
  on it.

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the sky130A kit in `$PDK_ROOT`. The GDS antenna check needs KLayout's
Python module (`klayout.db`) in `python3`. Sign-off's antenna check reads
the routed database, where a lane or an SRAM is an abstract without metal
or gates; the project's GDS check stands in for the nets across their
edges, and it is the project's own check, not part of sign-off.

| Command | What it does |
|---|---|
| `make test` | the continuous integration: model and unit checks, the sign-off function checks (bench, mutants, coverage) at both levels, the placement of both levels with the floorplan check and its fault test, and early sign-off runs of both levels |
| `make final-lane`, `make final-top` | a level from its RTL to its final database, netlist, parasitics and GDS under `build/`; the lane takes its timing ECO stage (`LANE_FINAL_SOURCE=route` takes its routed database) and the top its ECO stage for antennas and slew misses (`TOP_FINAL_SOURCE=route` takes the routed one) |
| `make handoff` | the hand-off views under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of the lane and of the top |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` on the lane and the top, the scan shift, bank latency, reset and register file simulations, flat timing and the insertion report |
| `make check-gds-antenna` | antenna ratios of each level's merged GDS, layer by layer, with the metal and gates inside the lanes and SRAMs (`tests/antenna/gds_antenna.py`); part of `make signoff` |
| `make pictures` | routed layout pictures of both final databases under `build/pictures/` |
| `tb/run_bench.sh` | the testbench's twelve runs, with a table of times |
| `python3 tests/mutants/prove.py` | the equivalence proofs of the top's control survivors, the ring's rules at the lanes' ports and the lanes' side of them |
| `tests/unit/run_lane.sh` | the lane unit bench, each lane with its output credits on time and held back |
| `flow/run_flat.sh timing`, `flow/run_flat.sh insertion` | flat timing and clock insertion of both levels from their sign-off outputs |

The flow runs at six threads for the lane (twelve in its ECO stage) and
eight for the top, fixed in the Makefile, since placement and routing repeat exactly only at one count.
`build/` is a link to a folder outside the checkout, made by hand.
Release 1.3's functional ECO runs at commit 154233b (`make signoff`
there builds release 1.2's top and the ECO'd top).

## Documents

- `doc/specification.rst`: the design, arithmetic, memories, schedule,
  latencies, ring, lane, clocking, floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers, runs and the result stream.
- `doc/integration.rst`: constraints, port budgets, floorplans, the flow
  and the hand-off.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table and a record of each run that decided something.
- `tests/README.rst`: the project's own simulations and proofs.
