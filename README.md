# Alder-CCE

Alder-CCE is the coil covariance and compression-matrix estimator of a
16-channel MRI receiver. Noise vectors build a Givens-rotation QR factor of
the coil covariance, 240 calibration vectors are whitened through it into
eight SRAM banks, one-sided Jacobi sweeps rotate the bank columns towards
orthogonality, and the factor, the column norms and the leading vectors are
streamed out. It is built in sky130 (`sky130_fd_sc_hd`, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks) at 82 MHz, hardened as four
copies of the rotation lane `alder_lane` and the top `alder_cce`.

![Routed top, run record 15](doc/figures/alder_cce_final_15.png)

The design is **not signed off**, and release 1.0 is **not declared**. The
figures below come from one `make signoff` from an empty `build/`, run
record 15 (`runs/15_closing.rst`), at commit c1f60a5. The run began at
19f409f, whose lane ECO stage stopped on its own guard, and went on in the
same checkout at c1f60a5, which takes the lane's routed database instead;
the stages before it were unchanged in content. Later commits change the
Makefile's sign-off target (the top's run no longer depends on the lane's
phony target, which ran the lane's sign-off twice) and documents only. The lane is SIGNOFF OPEN
(25 checks pass; open electrical). The top is SIGNOFF OPEN (26 checks pass; open antenna, electrical and levels, the last because the lane is open). The release
runs (`signoff run --release`) of both levels give SIGNOFF FAIL on the
same open rows, listed under Open below.

## Targets and results

Figures that rest on the SRAM's typical-only model are marked as
estimates. "Sign-off" is the machine's `signoff run` of run record 15.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Noise vector rate (sample_cycles) | at most 170 cycles | 163.4 | bench `test=workload`, sign-off runs/15 |
| Jacobi sweep (sweep_cycles) | at most 40,000 cycles | 32,600 | bench `test=workload`, sign-off runs/15 |
| Diagonal cell latency | at most 12 cycles | 12, asserted | `tests/unit/run_diag.sh` |
| Bank read latency | at most 6, equal for all pairs | 5 for all 64 pairs | `tests/bank_latency`, runs/15 |
| Control outputs after reset (four-state) | none unknown | none unknown | `tests/reset_xcheck`, runs/15 |
| Coverage, lines / branches | at least 90% / 90% | pass at both levels | sign-off coverage, runs/15 |
| Lane cells (MULTIPLIERS 4) | estimate 17,000; ceiling 51,000 | 39,128 | synthesis, runs/15, specification 10.4 |
| Top's own cells | estimate 14,000; ceiling 42,000 | 21,757 | synthesis, runs/15, specification 10.4 |
| Die | aspect at most 1.4, channels at most 40 um | 3,308.20 x 2,498.80 um (1.32), 8.27 mm2, 40 um | specification 10.2, sign-off goals runs/15 |
| Layers | lane met1 to met4, top met1 to met5 | as planned | floorplan check, CI |
| Lane setup / hold | 0 / 0 | +0.056 ns at ss / +0.063 ns | sign-off, runs/15 |
| Top setup / hold | 0 / 0 | +0.750 ns at ss / +0.047 ns (estimate) | sign-off, runs/15 |
| Flat setup / hold | 0 / 0 | +0.056 ns at ss / +0.047 ns at ff (estimate), func and shift at ss, tt and ff: PASS | `flow/run_flat.sh timing`, runs/15 |
| Clock insertion | at most 6.0 ns at every flop and macro clock pin | 5.548 ns at ss (lane 3 flops), 3.036 ns at tt, 1.985 ns at ff: PASS | `flow/run_flat.sh insertion`, runs/15 |
| IR drop | at most 1.5% | 0.013% (lane), 0.043% (top, estimate) | sign-off, runs/15 |
| Scan chains | ten, shift without error | PASS on the final netlists | `tests/scan`, runs/15 |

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
  in the specification, section 11.
- Mutants pass at both levels (lane and top in CI). The top's control
  figure stands on its bar of 14 of 20. Of its six survivors, four are
  proved equivalent at the ports (`tests/mutants/prove.py`, run record 14)
  and two are open there.
- Coverage, the rtl equivalence and the gate-level runs of the synthesized
  and final netlists pass at both levels (sign-off, runs/15).
- Lane setup, hold, clock pins, antennas, LVS, DRC and IR drop
  (sign-off, runs/15); top setup, hold (estimate), clock pins, LVS, DRC,
  IR drop (estimate) and its outline goal (sign-off, runs/15).
- Flat timing across both levels in func and shift at ss, tt and ff, clock
  insertion within 6.0 ns at every flop and macro clock pin, the scan shift
  simulation, the bank read latency and the four-state reset simulation,
  all in the closing run (runs/15).
- Hand-off views (`make handoff`): GDS, LEF, Liberty and SPEF at three
  corners, netlists and SDCs of both levels (integration notes, section 6).

Open (each stands in `signoff/pending` with its figure and cause):
- Lane electrical: 25 slew pins (worst `u_control/_1189_/X`, 1.738 ns of
  1.497) and 2 capacitance pins at ss. The lane's final database is its
  routed one, since its ECO stage, which repairs these, left setup at
  -0.248 ns after routing every net again.
- Top electrical: 35 slew pins at ss on antenna diodes of the route stage
  (worst 1.082 ns of 1.0). The top's final database is its routed one,
  since its ECO stage stopped on congestion (run records 13 and 15).
- Top antenna: 1 net over the ratio after eight rounds, at the lane's
  reserved input `cmd_arg[3]` of `u_lane0`.
- Top levels: follows the lane's open row.
- Release 1.0: the release runs of both levels fail on the rows above.
- The top's mutant survivors 95 and 96 have neither a killing test nor a
  proof (run record 14).

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the sky130A kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the continuous integration: model and unit checks, the sign-off function checks (bench, mutants, coverage) at both levels, the lane's placement with the floorplan check and its fault test, and early sign-off runs of both levels |
| `make final-lane`, `make final-top` | a level from its RTL to its final database, netlist, parasitics and GDS under `build/`; both take their routed databases, and `LANE_FINAL_SOURCE=eco` or `TOP_FINAL_SOURCE=eco` takes a level's ECO stage |
| `make handoff` | the hand-off views of both levels under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` on both levels (the lane's while the top is built), the scan shift, bank latency and reset simulations, flat timing and the insertion report; about four hours |
| `make pictures` | routed layout pictures of both final databases under `build/pictures/` |
| `tb/run_bench.sh` | the testbench's ten runs, with a table of times |
| `python3 tests/mutants/prove.py` | the equivalence proofs of the top's control survivors |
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
