# Alder-CCE

Alder-CCE is the coil covariance and compression-matrix estimator of a
16-channel MRI receiver. Noise vectors build a Givens-rotation QR factor of
the coil covariance, 240 calibration vectors are whitened through it into
eight SRAM banks, one-sided Jacobi sweeps rotate the bank columns towards
orthogonality, and the factor, the column norms and the leading vectors are
streamed out. It is built in sky130 (`sky130_fd_sc_hd`, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks) at 82 MHz, hardened as four
copies of the rotation lane `alder_lane` and the top `alder_cce`.

![Routed top of the release 1.2 build, run record 21 (not released)](doc/figures/alder_cce_final_21.png)

**Release 1.1** is the build of commit 3754f85. Both levels are **signed
off**: the lane `alder_lane` and the top `alder_cce` are SIGNOFF PASS, and
the release runs (`signoff run --release`) of both pass. The figures below
come from run record 19 (`runs/19_closing.rst`): one `make signoff` from an
empty `build/` in a clone of commit 0aeb01e, whose lane failed only the rtl
check, then `make signoff` again in that clone at 3754f85, which changes
only the lane's sign-off configuration, so that every stage was up to date
and only the sign-off runs and the project's checks ran again. Later
commits change the flow for a release 1.2 that is not released (below),
and a checkout of main builds that flow, not release 1.1's.

Release 1.0 (commit 432bb4b, run record 18) has a fault that release 1.1
fixes: a lane whose output credits are held back can give a packet's
first entry a stale column (run record 19). No run of the top's bench
reaches it, and the top's own traffic holds a lane's credits at most one
cycle short of that (specification, section 6.2).

A build for release 1.2 (run record 21, `runs/21_release.rst`, commit
e8128bc, RTL unchanged) is **not released**, so release 1.1 stands. Both
levels are SIGNOFF PASS and both release runs pass: lane setup +0.137 ns
at ss and hold +0.100 ns at ff, top setup +0.373 ns and hold +0.079 ns
(estimates on the SRAM's typical-only model). The scan shift, bank read
latency, four-state reset and clock insertion checks pass, and the lane
clock targets are met (lane clock pins within 0.073 ns at ss, worst flop
5.348 ns against 5.5). Flat timing of both levels fails on hold into lane
1's ring inputs (-0.018 ns at ff, -0.043 ns at tt), where the top's
sign-off, which times the lanes by their views, read +0.079 and +0.126 ns.
The build was one `make signoff` from an empty `build/` at 0071569, pulled
to e8128bc before the top's ECO stage (record 21, section 4). The build of
record 20 (commit 1a21079) failed the top's sign-off on a bank clock leaf
that this build replaces.

## Targets and results

Figures that rest on the SRAM's typical-only model are marked as
estimates. "Sign-off" is the machine's `signoff run` of run record 19.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Noise vector rate (sample_cycles) | at most 170 cycles | 163.4 | bench `test=workload`, sign-off runs/19 |
| Jacobi sweep (sweep_cycles) | at most 40,000 cycles | 32,600 | bench `test=workload`, sign-off runs/19 |
| Diagonal cell latency | at most 12 cycles | 12, asserted | `tests/unit/run_diag.sh` |
| Bank read latency | at most 6, equal for all pairs | 5 for all 64 pairs | `tests/bank_latency`, runs/19 |
| Control outputs after reset (four-state) | none unknown | none unknown | `tests/reset_xcheck`, runs/19 |
| Coverage, lines / branches | at least 90% / 90% | lane 99.6% / 98.5%, top 99.6% / 98.7% | sign-off coverage, runs/19 |
| Lane cells (MULTIPLIERS 4) | estimate 17,000; ceiling 51,000 | 39,144 | synthesis, runs/19, specification 10.4 |
| Top's own cells | estimate 14,000; ceiling 42,000 | 21,757 | synthesis, runs/19, specification 10.4 |
| Die | aspect at most 1.4, channels at most 40 um | 3,308.20 x 2,498.80 um (1.32), 8.27 mm2, 40 um | specification 10.2, sign-off goals runs/19 |
| Layers | lane met1 to met4, top met1 to met5 | as planned | floorplan check, CI |
| Lane setup / hold | 0 / 0 | +0.051 ns at ss / +0.025 ns at ff | sign-off, runs/19 |
| Top setup / hold | 0 / 0 | +0.589 ns at ss / +0.047 ns at ff (estimate) | sign-off, runs/19 |
| Flat setup / hold | 0 / 0 | +0.051 ns at ss / +0.025 ns at ff (estimate), func and shift at ss, tt and ff: PASS | `flow/run_flat.sh timing`, runs/19 |
| Clock insertion | at most 6.0 ns at every flop and macro clock pin | 5.759 ns at ss (lane 3 flops), 3.175 ns at tt, 2.083 ns at ff: PASS | `flow/run_flat.sh insertion`, runs/19 |
| IR drop | at most 1.5% | 0.011% (lane), 0.043% (top, estimate) | sign-off, runs/19 |
| Scan chains | ten, shift without error | PASS on the final netlists | `tests/scan`, runs/19 |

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
  (runs/19). Release 1.1's sign-off lists the scheduler's state and the
  FIFOs' counts and read pointers under `[[retimed]]`. Their cause is
  traced in run record 20: yosys took each FIFO's read pointer into its
  memory read port and left unnamed copies of it. The lane is now
  synthesized with the FIFOs mapped to registers beforehand, and its
  sign-off proves every register with no list (runs/20).
- The top: every sign-off check passes, and its release run passes
  (runs/19).
- Mutants pass at both levels (lane and top in CI). The top's control
  figure stands on its bar of 14 of 20. Of its six survivors, 95, 99, 101,
  105 and 109 are proved unobservable at the ports, and 96 is too, but for
  a power-up value of the reset pipeline that the proofs do not cover
  (`tests/mutants/prove.py`, run record 14, Tests, section 4.5). Survivor
  95's proof rests on a chain of proofs of the ring's rules and the lanes'
  side of them, with the wiring steps that Tests, section 4.5, lists read
  from the RTL.
- Coverage, the rtl equivalence and the gate-level runs of the synthesized
  and final netlists pass at both levels (sign-off, runs/19).
- Flat timing across both levels in func and shift at ss, tt and ff, clock
  insertion within 6.0 ns at every flop and macro clock pin, the scan shift
  simulation, the bank read latency and the four-state reset simulation,
  all in the closing run (runs/19).
- Hand-off views (`make handoff`): GDS, LEF, Liberty and SPEF at three
  corners, netlists and SDCs of both levels (integration notes, section 6).

Open:
- Release 1.2 is not declared: flat timing of both levels fails on hold
  from the top's ring stage 0 into lane 1's ring input registers, -0.018 ns
  at ff and -0.043 ns at tt (run record 21, section 6). The lanes' timing
  views read those paths 0.097 and 0.169 ns better. Part of that (0.034 ns
  at ff) is the clock transition at the lane pins, which the views are
  written without; the rest is not traced. Commit c00cbe3 gives the top's
  flow 0.22 ns of hold uncertainty at the lanes' clock pins (0.05 ns
  elsewhere) to cover that gap. Its build reached global route (record 21,
  section 8: 185 hold buffers against 81, lane 1's ring input +0.485 ns at
  ff against the sign-off modes' uncertainty, setup +0.596 ns) and is not
  signed off, so the main branch's flow is built only up to global route.
- Everything else that release 1.2 asks for passes in that build: both
  sign-offs and release runs, the scan shift, bank latency, reset and
  insertion checks, and the lane clock targets (pins within 0.073 ns at ss,
  worst flop 5.348 ns against the 5.5 ns target, on the third attempt).
  The top's bank clocks get a buffer at each SRAM clock pin, and the top's
  ECO stage reroutes nets that the route stage's antenna rounds detoured,
  with their global-route guides (record 21, sections 1 and 3).
- The top's setup is +0.373 ns against release 1.1's +0.589 ns, on the same
  path from the `rst_n` port; what moved it was not traced.
- The four lane clock chains of release 1.1 are not balanced (lane 3's
  clock pin about 0.81 ns after lane 0's at ss), which leaves 0.24 ns of
  the 6.0 ns insertion limit. The main branch balances them.
- The top's own traffic does not hold a lane's output credits long enough
  to reach release 1.0's scheduler fault (specification, section 6.2). The
  bound is derived from the RTL and is not proved.
- The lane ECO stage's retries on wires that the router refuses did not
  converge in run records 20 and 21; the stage then routed the lane again
  in full.

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the sky130A kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the continuous integration: model and unit checks, the sign-off function checks (bench, mutants, coverage) at both levels, the lane's placement with the floorplan check and its fault test, and early sign-off runs of both levels |
| `make final-lane`, `make final-top` | a level from its RTL to its final database, netlist, parasitics and GDS under `build/`; the lane takes its timing ECO stage (`LANE_FINAL_SOURCE=route` takes its routed database) and the top its antenna ECO stage (`TOP_FINAL_SOURCE=route` takes the routed one) |
| `make handoff` | the hand-off views of both levels under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` on both levels (the lane's while the top is built), the scan shift, bank latency and reset simulations, flat timing and the insertion report; 2 h 20 min in run record 19 |
| `make pictures` | routed layout pictures of both final databases under `build/pictures/` |
| `tb/run_bench.sh` | the testbench's ten runs, with a table of times |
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
