# Alder-CCE

Alder-CCE is the coil covariance and compression-matrix estimator of a
16-channel MRI receiver. Noise vectors build a Givens-rotation QR factor of
the coil covariance, 240 calibration vectors are whitened through it into
eight SRAM banks, one-sided Jacobi sweeps rotate the bank columns towards
orthogonality, and the factor, the column norms and the leading vectors are
streamed out. It is built in sky130 (`sky130_fd_sc_hd`, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks) at 82 MHz, hardened as four
copies of the rotation lane `alder_lane` and the top `alder_cce`.

![Top after global route, congestion](doc/figures/alder_cce_groute.png)

The design is **not signed off**. This is the first full pass: both levels
are placed, clocked and routed with stitched scan chains. The RTL is frozen
(specification, section 11). The lane's whole sign-off run is OPEN (22 checks pass, 5 open) and the top's is FAIL, since its pending rows were written after the run (run record 10).

## Targets and results

Layout and sign-off figures come from the flow at commit fcae0a3 (RTL of commit 328ff6e), run record 10; simulation figures from the same RTL.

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
| Lane WNS / hold at ss, ff | 0 / 0 | setup -0.506 ns (117 endpoints), hold +0.090 ns | sign-off, runs/10 |
| Top WNS / hold at ss, ff | 0 / 0 | setup +0.595 ns, hold -0.087 ns (37 endpoints at ff) | sign-off, runs/10 |
| Flat WNS / hold | 0 / 0 | not run | - |
| Clock insertion | at most 6.0 ns at every flop and macro clock pin | not measured; top registers 3.8 to 4.5 ns at ss (tree stage), lane registers estimated up to about 7 ns | runs/09 |
| IR drop | at most 1.5% | 0.013% (lane), 0.043% (top) | sign-off, runs/10 |
| Scan chains | ten, shift without error | PASS, ten chains of 1,848 to 2,437 flops, routed netlists | `tests/scan` |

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
- Lane setup misses by 0.506 ns at ss. The ECO stage repaired it to
  +0.029 ns in estimate but failed its placement check (upsized cells stayed
  locked); the fix is written and not yet run, so the final stage takes the
  routed database.
- Top hold misses by 0.087 ns at ff into lane 3's ring inputs; the top was
  built on views of the clocked lane.
- Clock insertion: the lanes' own trees take 3.1 to 3.9 ns at ss and lane 3's
  clock pin is reached at about 3.0 ns, so its registers are expected above
  the 6.0 ns limit. The insertion report and flat timing were not run.
- Gate-level simulation fails at both levels on assertions under seeded
  start states (alder_bank's pointer clash in the lane's run, which fires at
  the first edge before reset reaches its disable term; alder_lane.sv:714 in
  the top's run, not yet traced).
- Antenna (2 lane nets, 34 top nets), slew and capacitance limits after
  routing, clock pin slew on a few pins, the lane's port-register skew
  (0.321 ns against 0.3 ns), the top's unlisted constant outputs and unread
  inputs, and 8 top wires touching the lane's edge in LVS.
- The top's LEF of the lane comes from the clocked lane and differs from the
  routed lane's in its obstructions.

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
