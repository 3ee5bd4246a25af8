# Alder-CCE

Alder-CCE is the coil covariance and compression-matrix estimator of a
16-channel MRI receiver. Noise vectors build a Givens-rotation QR factor of
the coil covariance, 240 calibration vectors are whitened through it into
eight SRAM banks, one-sided Jacobi sweeps rotate the bank columns towards
orthogonality, and the factor, the column norms and the leading vectors are
streamed out. It is built in sky130 (`sky130_fd_sc_hd`, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks) at 82 MHz, hardened as four
copies of the rotation lane `alder_lane` and the top `alder_cce`.

![Routed lane](doc/figures/alder_lane_route.png)

The design is **not signed off**. This is the first full pass: both levels
are placed, clocked and routed with stitched scan chains. The RTL is frozen
(specification, section 11). SIGNOFF_STATUS

## Targets and results

FIGURES_NOTE

| Target | Specification | Measured | Run |
|---|---|---|---|
| Noise vector rate (sample_cycles) | at most 170 cycles | 163.4 | bench `test=workload` |
| Jacobi sweep (sweep_cycles) | at most 40,000 cycles | 32,600 | bench `test=workload` |
| Diagonal cell latency | at most 12 cycles | 12, asserted | `tests/unit/run_diag.sh` |
| Bank read latency | at most 6, equal for all pairs | 5 for all 64 pairs | `tests/bank_latency` |
| Control outputs after reset (four-state) | none unknown | none unknown | `tests/reset_xcheck` |
| Coverage, lines / branches | at least 90% / 90% | 99.3% / 98.5% (top), 99.2% / 98.0% (lane) | sign-off coverage, CI |
| Lane cells (MULTIPLIERS 4) | estimate 17,000; ceiling 51,000 | 44,594 | synthesis, runs/08 |
| Top's own cells | estimate 14,000; ceiling 42,000 | 21,757 | synthesis, runs/09 |
| Die | aspect at most 1.4, channels at most 40 um | 3,310.04 x 2,498.80 um (1.32), 8.27 mm2, 40 um | specification 10.2 |
| Lane WNS / hold at ss, ff | 0 / 0 | LANE_TIMING | LANE_RUN |
| Top WNS / hold at ss, ff | 0 / 0 | TOP_TIMING | TOP_RUN |
| Flat WNS / hold | 0 / 0 | FLAT_TIMING | FLAT_RUN |
| Clock insertion | at most 6.0 ns at every flop and macro clock pin | INSERTION | INSERTION_RUN |
| IR drop | at most 1.5% | IR_DROP | IR_RUN |
| Scan chains | ten, shift without error | SCAN_RESULT | `tests/scan` |

The counts are far above the plan's estimates of 17,000 cells a lane and
14,000 in the top. Nothing was padded or cut. MULTIPLIERS is 4, the smallest
setting that meets both throughput targets (2: 248 cycles per noise vector,
3: 184).

## Closed and open

Closed:
- Specification, interface and design review table (`doc/`), with the
  outline derived in the specification, section 10.
- Bit-exact reference model with its checks, and the generated cases.
- Full RTL of both levels, frozen, and a top-level testbench written from
  the specification: 10 runs pass in the sign-off bench check at both levels.
- Mutants (lane 29 of 30 and 18 of 20, top 27 of 30 and 14 of 20) and
  coverage pass at both levels, both in CI.
- Scan: ten chains stitched by location with lockup latches where a lane's
  chain changes clock branch, and a shift simulation of all ten chains.
- Both levels placed, clocked, routed and streamed to GDS by `make`.
- Bank read latency of all 64 pairs and the four-state reset simulation.

Open (each stands in `signoff/pending` with its figure or reason):
OPEN_LIST

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the sky130A kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the continuous integration: model and unit checks, the sign-off function checks (bench, mutants, coverage) at both levels, the lane's placement with the floorplan check and its fault test, and early sign-off runs of both levels |
| `make final-lane`, `make final-top` | a level from its RTL to its final database, netlist and GDS under `build/` |
| `make handoff` | the hand-off views of both levels under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, the scan shift simulation, flat timing and the insertion report |
| `tb/run_bench.sh` | the testbench's ten runs, with a table of times |
| `bash tests/scan/run_scan_shift.sh` | the shift simulation of the ten chains on the final netlists |
| `flow/run_flat.sh timing`, `flow/run_flat.sh insertion` | flat timing and clock insertion of both levels from their sign-off outputs |

The flow runs at six threads, fixed in the Makefile, since placement and
routing repeat exactly only at one count. `build/` is a link to a folder
outside the checkout, made by hand.

## Documents

- `doc/specification.rst`: the design, arithmetic, memories, schedule,
  latencies, ring, lane, clocking, floorplan and the RTL freeze.
- `doc/interface.rst`: ports, registers, runs and the result stream.
- `doc/integration.rst`: constraints, port budgets, floorplans and the flow.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the run table and a record of each run that decided something.
- `tests/README.rst`: the project's own simulations.
