# Alder-CCE

Alder-CCE is the coil covariance and compression-matrix estimator of a
16-channel MRI receiver. Noise vectors build a Givens-rotation QR factor of
the coil covariance, 240 calibration vectors are whitened through it into
eight SRAM banks, one-sided Jacobi sweeps rotate the bank columns towards
orthogonality, and the factor, the column norms and the leading vectors are
streamed out. It is built in sky130 (`sky130_fd_sc_hd`, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks) at 82 MHz, hardened as four
copies of the rotation lane `alder_lane` and the top `alder_cce`.

![Routed top, run record 13](doc/figures/alder_cce_final_13.png)

The design is **not signed off**. The latest whole sign-off runs are those
of run record 13 (`runs/13_closure.rst`), recorded in `runs/signoff.csv`,
on the RTL and flow of commit c82879b (section 10 of the record lists the
lane stages that ran on earlier versions of their scripts). The lane is
SIGNOFF OPEN (24 checks pass; open rtl, clocks, electrical). The top's
recorded run gave SIGNOFF FAIL on two pending rows that no longer failed
(lvs, slack) and on a new clock pin slew miss. Run again on the same
outputs with the pending list rewritten, it is SIGNOFF OPEN (27 checks
pass; open antenna with 1 net, electrical with 35 slew pins, clocks with 7
pins, and levels). Flat timing, insertion and the scan shift pass. Release
1.0 is not declared.

## Targets and results

Layout, sign-off, flat timing, insertion and scan figures come from run
record 13: the lane final from its ECO stage, the top final from its routed
database (`TOP_FINAL_SOURCE=route`) on the lane's final views. Figures that
rest on the SRAM's typical-only model are marked as estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Noise vector rate (sample_cycles) | at most 170 cycles | 163.4 | bench `test=workload`, sign-off runs/13 |
| Jacobi sweep (sweep_cycles) | at most 40,000 cycles | 32,600 | bench `test=workload`, sign-off runs/13 |
| Diagonal cell latency | at most 12 cycles | 12, asserted | `tests/unit/run_diag.sh` |
| Bank read latency | at most 6, equal for all pairs | 5 for all 64 pairs | `tests/bank_latency` |
| Control outputs after reset (four-state) | none unknown | none unknown | `tests/reset_xcheck` |
| Coverage, lines / branches | at least 90% / 90% | pass at both levels | sign-off coverage, runs/13 |
| Lane cells (MULTIPLIERS 4) | estimate 17,000; ceiling 51,000 | 39,020 | synthesis, runs/13, specification 10.4 |
| Top's own cells | estimate 14,000; ceiling 42,000 | 21,757 | synthesis, runs/13, specification 10.4 |
| Die | aspect at most 1.4, channels at most 40 um | 3,308.20 x 2,498.80 um (1.32), 8.27 mm2, 40 um | specification 10.2, sign-off goals runs/13 |
| Layers | lane met1 to met4, top met1 to met5 | as planned | floorplan check, CI |
| Lane setup / hold | 0 / 0 | +0.171 ns at ss / +0.095 ns at ff | sign-off, runs/13 |
| Top setup / hold | 0 / 0 | +1.189 ns at ss / +0.005 ns at ff and tt (estimate) | sign-off, runs/13 |
| Flat setup / hold | 0 / 0 | +0.171 ns at ss / +0.005 ns at ff and tt (estimate): PASS | `flow/run_flat.sh timing`, runs/13 |
| Clock insertion | at most 6.0 ns at every flop and macro clock pin | 5.845 ns at ss (lane 3 flops), 3.21 ns at tt, 2.09 ns at ff: PASS | `flow/run_flat.sh insertion`, runs/13 |
| IR drop | at most 1.5% | 0.013% (lane), 0.043% (top, estimate) | sign-off, runs/13 |
| Scan chains | ten, shift without error | PASS on the final netlists | `tests/scan`, runs/13 |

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
  figure stands on its bar of 14 of 20; one survivor is proved equivalent
  (`tests/mutants/prove.py`, run record 14) and five are open there.
- Coverage and the gate-level runs of the synthesized and final netlists
  pass at both levels (sign-off, runs/13).
- Lane setup, hold, antennas, LVS, DRC and IR drop; top setup, hold
  (estimate), LVS, DRC, IR drop and its outline goal (sign-off, runs/13).
- Flat timing across both levels in func and shift at ss, tt and ff, clock
  insertion within 6.0 ns at every flop and macro clock pin, the scan shift
  simulation, the bank read latency and the four-state reset simulation.
- Hand-off views (`make handoff`): GDS, LEF, Liberty and SPEF at three
  corners, netlists and SDCs of both levels (integration notes, section 6).

Open (each stands in `signoff/pending` with its figure and cause):
- Lane `rtl`: 994 registers not proved equal to the RTL, which depend on
  state registers and FIFO pointers without a partner in the netlist.
- Lane clocks: 13 clock pins over 150 ps at tt, worst at a lockup latch's
  gate pin. Lane electrical: 10 slew pins and 1 capacitance pin at ss.
- Top: its ECO stage stopped on congestion in the incremental global route,
  so the final database is the routed one, with 35 slew pins at ss, 1
  antenna net and 7 clock pins over 150 ps at tt. Top levels follows the
  lane's run.
- Release 1.0: not declared, since neither level is signed off and
  `signoff run --release` was not run.

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the sky130A kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the continuous integration: model and unit checks, the sign-off function checks (bench, mutants, coverage) at both levels, the lane's placement with the floorplan check and its fault test, and early sign-off runs of both levels |
| `make final-lane`, `make final-top` | a level from its RTL to its final database, netlist, parasitics and GDS under `build/`; `LANE_FINAL_SOURCE=route` and `TOP_FINAL_SOURCE=route` take a level's routed database in place of its ECO stage (the top in run record 13) |
| `make handoff` | the hand-off views of both levels under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, the scan shift simulation, flat timing and the insertion report; run record 13 is rebuilt by `make signoff TOP_FINAL_SOURCE=route` |
| `make pictures` | routed layout pictures of both final databases under `build/pictures/` |
| `tb/run_bench.sh` | the testbench's ten runs, with a table of times |
| `bash tests/scan/run_scan_shift.sh` | the shift simulation of the ten chains on the final netlists |
| `flow/run_flat.sh timing`, `flow/run_flat.sh insertion` | flat timing and clock insertion of both levels from their sign-off outputs |

The flow runs at six threads for the lane and eight for the top, fixed in
the Makefile, since placement and routing repeat exactly only at one count. `build/` is a link to a folder
outside the checkout, made by hand.

## Documents

- `doc/specification.rst`: the design, arithmetic, memories, schedule,
  latencies, ring, lane, clocking, floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers, runs and the result stream.
- `doc/integration.rst`: constraints, port budgets, floorplans and the flow.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table and a record of each run that decided something.
- `tests/README.rst`: the project's own simulations.
