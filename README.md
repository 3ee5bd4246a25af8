# Alder-CCE

Alder-CCE is the coil covariance and compression-matrix estimator of a
16-channel MRI receiver. Noise vectors build a Givens-rotation QR factor of
the coil covariance, 240 calibration vectors are whitened through it into
eight SRAM banks, one-sided Jacobi sweeps rotate the bank columns towards
orthogonality, and the factor, the column norms and the leading vectors are
streamed out. It is built in sky130 (`sky130_fd_sc_hd`, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks) at 82 MHz, hardened as four
copies of the rotation lane `alder_lane` and the top `alder_cce`.

![Routed ECO'd top of release 1.3, run record 24](doc/figures/alder_cce_eco_final_23.png)

**Release 1.3** is the build of commit 24075ac. The lane `alder_lane`,
release 1.2's top `alder_cce` and the ECO'd top `alder_cce-eco` are
**signed off**: all three are SIGNOFF PASS, and the release runs
(`signoff run --release`) of the ECO configuration and of the lane pass.
The project's own checks pass on both tops: flat timing of both levels in
func and shift at ss, tt and ff, clock insertion, the scan shift, the bank
read latency, the four-state reset and, on the ECO'd top, the register
file bench. The build is one `make signoff` from an empty `build/` in a
fresh clone, with no stage carried over (5 h 09 min). The figures below come
from run record 24 (`runs/24_release.rst`). Release 1.3's hand-off is the
lane of release 1.2 and the ECO'd top; its netlists, parasitics and views
are byte-identical to those of run record 23's build, and so is the
picture above, which was committed from that build.

Release 1.3 adds, against release 1.2:
- The read-only register SAT_COUNT (0x0C), the number of the lanes'
  saturation reports in a run, 16 bits, saturating at 0xFFFF and cleared by
  START and reset (interface, section 2.4). ERROR bit 0 keeps its meaning;
  no other register, port or result word changes.
- It is a functional ECO on release 1.2's routed top, on every layer since
  the design has no spare cells: the patch set in `eco/` is applied to a
  copy of the sources, and `flow/eco_function.tcl` adds the resynthesized
  delta (401 cells) to release 1.2's final database (integration notes,
  section 7). No start cell moved; 571 cells were added, 139 swept and
  1,170 nets rerouted, within the goals of `signoff/alder_cce_eco.toml`,
  whose `[frozen]` table holds release 1.2's pins, pin order, outline,
  placement and clock tree.
- Margins against release 1.2's top: setup +0.934 ns at ss (+0.938), hold
  +0.085 ns at ff (the same), both estimates on the SRAM's typical-only
  model; flat hold +0.054 ns at ff (+0.057); the latest lane flop is
  clocked 5.492 ns after the edge at ss (5.477) against the 5.5 ns target.
- The bench has an eleventh run, `test=sat_count`, and a unit bench
  checks the count's saturation; both fail on release 1.2's RTL (Tests,
  section 5).

**Release 1.2** is the build of commit f6641d5 (run record 22). Both
levels were signed off; the build was one `make signoff` from an empty
`build/` in a clone of 0071569, continued in the same clone at e8128bc,
9598839 and f6641d5, and a second build from an empty `build/` wrote
byte-identical netlists and parasitics (record 22, section 4). Its RTL is
release 1.1's. `make` without the ECO targets still rebuilds it.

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
estimates. "Sign-off" is the machine's `signoff run` of run record 24, the
build of release 1.3. The top's rows give the ECO'd top of release 1.3,
with release 1.2's top of the same build in brackets where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Noise vector rate (sample_cycles) | at most 170 cycles | 163.4 | bench `test=workload`, sign-off runs/24 |
| Jacobi sweep (sweep_cycles) | at most 40,000 cycles | 32,600 | bench `test=workload`, sign-off runs/24 |
| Diagonal cell latency | at most 12 cycles | 12, asserted | `tests/unit/run_diag.sh` |
| Bank read latency | at most 6, equal for all pairs | 5 for all 64 pairs | `tests/bank_latency`, runs/24 |
| Control outputs after reset (four-state) | none unknown | none unknown | `tests/reset_xcheck`, runs/24 |
| SAT_COUNT (release 1.3) | counts every saturation report, saturates at 0xFFFF | bench `test=sat_count` and every full run; unit bench to 0xFFFF | sign-off bench of the ECO'd top, `tests/unit/run_regfile.sh`, runs/24 |
| Coverage, lines / branches | at least 90% / 90% | lane 99.6% / 98.5%, ECO'd top 99.6% / 98.6% (release 1.2's 99.6% / 98.7%) | sign-off coverage, runs/24 |
| Lane cells (MULTIPLIERS 4) | estimate 17,000; ceiling 51,000 | 39,430 | synthesis, runs/24, specification 10.4 |
| Top's own cells | estimate 14,000; ceiling 42,000 | 21,815 (21,757) | synthesis, runs/24, specification 10.4 |
| Die | aspect at most 1.4, channels at most 40 um | 3,308.20 x 2,498.80 um (1.32), 8.27 mm2, 40 um | specification 10.2, sign-off goals runs/24 |
| Layers | lane met1 to met4, top met1 to met5 | as planned | floorplan check, CI |
| Lane setup / hold | 0 / 0 | +0.137 ns at ss / +0.100 ns at ff | sign-off, runs/24 |
| Top setup / hold | 0 / 0 | +0.934 ns at ss / +0.085 ns at ff (estimate; +0.938 / +0.085) | sign-off, runs/24 |
| Flat setup / hold | 0 / 0 | +0.137 ns at ss / +0.054 ns at ff (estimate; +0.057 at ff), func and shift at ss, tt and ff: PASS | `flow/run_flat.sh timing`, runs/24 |
| Clock insertion | at most 6.0 ns at every flop and macro clock pin | 5.492 ns at ss (lane 0 flops), 3.05 ns at tt, 2.024 ns at ff: PASS (5.477 ns at ss) | `flow/run_flat.sh insertion`, runs/24 |
| Lane clock pins (release 1.2 target) | within 0.15 ns at every corner; worst flop at most 5.5 ns at ss | 0.076 / 0.044 / 0.028 ns at ss / tt / ff; 5.492 ns (0.073 / 0.042 / 0.027; 5.477 ns) | `flow/run_flat.sh insertion`, runs/24 |
| IR drop | at most 1.5% | 0.011% (lane), 0.043% (both tops, estimate) | sign-off, runs/24 |
| Scan chains | ten, shift without error | PASS on the final netlists of both tops | `tests/scan`, runs/24 |
| ECO'd top (release 1.3) | no start cell moved, at most 802 cells added, at most 1,203 nets rerouted; setup at least +0.5 ns, hold at least +0.05 ns | 0 moved, 571 added, 1,170 rerouted; +0.934 ns / +0.085 ns (estimate); SIGNOFF PASS | sign-off of `alder_cce-eco`, runs/24 |

The counts are far above the plan's estimates of 17,000 cells a lane and
14,000 in the top. Nothing was padded or cut. The specification, section
10.4, gives the cells by unit and the reasons. MULTIPLIERS is 4, the
smallest setting that meets both throughput targets (2: 248 cycles per
noise vector, 3: 184).

## Closed and open

Closed:
- Specification, interface and design review table (`doc/`), with the
  outline derived in the specification, section 10.
- Bit-exact reference model with its checks, and the generated cases.
- Full RTL of both levels and a top-level testbench written from the
  specification. The RTL changes after freeze are listed with their reasons
  in the specification, section 11, the last being the row scheduler's
  first entry column (run record 19).
- The lane: every sign-off check passes, and its release run passes
  (runs/24, as in runs/22). Its sign-off proves every register and output equal to the
  RTL with no `[[retimed]]` list; the list of release 1.1 had its cause in
  the FIFOs' memory mapping (run record 20).
- The top: release 1.2's top passes every sign-off check (runs/24; its
  release run passed in runs/22 and was not run again on this build,
  whose top is byte-identical), and the ECO'd top of release 1.3 passes
  every sign-off check and its release run (runs/24).
- Mutants pass at both levels (lane and top in CI). The top's control
  figure stands on its bar of 14 of 20. Of its six survivors, 95, 99, 101,
  105 and 109 are proved unobservable at the ports, and 96 is too, but for
  a power-up value of the reset pipeline that the proofs do not cover
  (`tests/mutants/prove.py`, run record 14, Tests, section 4.5). Survivor
  95's proof rests on a chain of proofs of the ring's rules and the lanes'
  side of them, with the wiring steps that Tests, section 4.5, lists read
  from the RTL.
- Coverage, the rtl equivalence and the gate-level runs of the synthesized
  and final netlists pass at both levels and on the ECO'd top (sign-off,
  runs/24).
- Flat timing across both levels in func and shift at ss, tt and ff, clock
  insertion within 6.0 ns at every flop and macro clock pin, the scan shift
  simulation, the bank read latency and the four-state reset simulation,
  on release 1.2's top and on the ECO'd top, with the register file bench
  on the latter, all in the closing run (runs/24).
- Balanced lane clocks: the lane clock pins within 0.15 ns of each other at
  every corner and the worst flop or macro clock pin at most 5.5 ns at ss
  (0.076 ns and 5.492 ns on the ECO'd top, 0.073 ns and 5.477 ns on
  release 1.2's, runs/24).
- Hand-off views (`make handoff`): GDS, LEF, Liberty and SPEF at three
  corners, netlists and SDCs of the lane and of the ECO'd top (integration
  notes, section 6).
- Release 1.3: the SAT_COUNT ECO on release 1.2's routed top, with the
  patch set in `eco/` and its reviewed plan (design review, section 2),
  the ECO stage and its sign-off configuration, SIGNOFF PASS with the
  frozen placement, pins and clock tree of release 1.2 and the goals met,
  the release run, and the project's checks on the ECO'd top, all from one
  `make signoff` from an empty `build/` (runs/24; the trials in runs/23).
  The new bench run `test=sat_count` and the register file unit bench fail
  on release 1.2's RTL (Tests, section 5).

Open:
- The ECO'd top's eleven bench runs took 43.6 s together in its sign-off's
  bench check (record 24, section 3; 43 s in the continuous integration),
  over the 40 s that the change asks for; the check passes with a note, and
  the runs were not shortened.
- The ECO rerouted 1,170 nets against its goal of 1,203, a bound raised
  from 600 after a trial of the ECO stage (record 23, section 1): every start net
  that a new buffer, clock leaf or scan link joins is routed again in whole,
  and the router changed 281 more. The lane clock pins of the ECO'd top
  arrive up to 0.03 ns later at ss, and its latest lane flop 5.492 ns after
  the edge, 0.008 ns inside the 5.5 ns target. The detailed router rerouted
  24 clock nets that gained no pin, the lane trunk's first net among
  them (record 23, section 5); holding other nets' wiring was not tried.
- The ECO's copied cones repeat start logic (the address decoder), and
  SAT_COUNT's clear mask acts only on a report already on its way when a
  clear begins, which no test produces (design review, E7 and E8).
- The timing views (Liberty) of both levels carry no on-chip variation and
  no clock transition: on the lane they read hold 0.089 ns (ff) and
  0.135 ns (tt) better than the derated requirement at a ring input
  (integration notes, section 6.1; record 22, section 1). The top's flow
  covers the lane pins with 0.22 ns of hold uncertainty, and flat timing
  passes; the views themselves are not corrected, so a user of the top's
  views keeps the margin that section 6.1 gives.
- The worst lane flop keeps 0.023 ns of the 5.5 ns target at ss. The lane
  pins arrive 0.15 ns later than in record 21's build because the router
  put 894 um of the trunk's first net on met2 (1,738 against 515 ohm,
  record 22, section 6). Its global-route guides already hold that met2,
  below the clock nets' minimum layer met3, as the global router does
  where a channel has no room on met4; the congestion there was not read.
- The top's own traffic does not hold a lane's output credits long enough
  to reach release 1.0's scheduler fault (specification, section 6.2). The
  bound is derived from the RTL and is not proved.
- The lane ECO stage's retries on wires that the router refuses did not
  converge in run records 20 and 21; the stage then routed the lane again
  in full (about 55 minutes).
- The bank clock pins far from any register leaf hang a long wire on a
  level-5 net of the register tree (record 21, section 7); sign-off passes
  on it.

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU
`patch` (for the ECO's patch set), and the sky130A kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the continuous integration: model and unit checks (the ECO's register file bench included), the sign-off function checks (bench, mutants, coverage) at both levels and the ECO's bench and coverage, the placement of both levels with the floorplan check and its fault test, and early sign-off runs of both levels |
| `make final-lane`, `make final-top` | a level from its RTL to its final database, netlist, parasitics and GDS under `build/`; the lane takes its timing ECO stage (`LANE_FINAL_SOURCE=route` takes its routed database) and the top its ECO stage for antennas and slew misses (`TOP_FINAL_SOURCE=route` takes the routed one) |
| `make eco`, `make final-eco` | release 1.3's functional ECO on the top's final database, and the ECO'd top's final database, netlist, parasitics and GDS under `build/alder_cce_eco/` |
| `make handoff` | the hand-off views under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of the lane and of the ECO'd top |
| `make signoff` | every level from a clean checkout to GDS and the ECO, `signoff run --record` on the lane, the top and the ECO'd top, the scan shift, bank latency and reset simulations, flat timing and the insertion report on the top and on the ECO'd top (`make checks-eco`); 5 h 09 min in run record 24 |
| `make pictures-eco` | pictures of the ECO'd top with the ECO's cells marked |
| `make pictures` | routed layout pictures of both final databases under `build/pictures/` |
| `tb/run_bench.sh` | the testbench's ten runs, with a table of times; eleven in the ECO's patched copy (`build/eco/src/`) |
| `python3 tests/mutants/prove.py` | the equivalence proofs of the top's control survivors, the ring's rules at the lanes' ports and the lanes' side of them |
| `tests/unit/run_lane.sh` | the lane unit bench, each lane with its output credits on time and held back |
| `flow/run_flat.sh timing`, `flow/run_flat.sh insertion` | flat timing and clock insertion of both levels from their sign-off outputs |

The flow runs at six threads for the lane and eight for the top, fixed in
the Makefile, since placement and routing repeat exactly only at one count.
`build/` is a link to a folder outside the checkout, made by hand.

## Documents

- `doc/specification.rst`: the design, arithmetic, memories, schedule,
  latencies, ring, lane, clocking, floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers, runs and the result stream.
- `doc/integration.rst`: constraints, port budgets, floorplans, the flow
  and the hand-off.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table and a record of each run that decided something.
- `tests/README.rst`: the project's own simulations and proofs.
