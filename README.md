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

The design is **not signed off**. Both levels are placed, clocked and routed
with stitched scan chains, and the RTL is frozen (specification, section 11).
The latest whole sign-off runs are those of run record 10: the lane's is
OPEN (22 checks pass, 5 open) and the top's is FAIL, since its pending rows
were written after the run. After them the assertions were made to wait for
reset, which changed both netlists, so both levels were built again with a
new lane clock tree and an ECO stage (run record 11). At this commit the
rebuilt lane is routed (setup -0.163 ns in the flow's own extraction) and
its ECO stage did not finish; the rebuilt top passed its ECO stage (setup
+0.195 ns, hold +0.094 ns at ff, flow's own extraction) but has no final
GDS without the lane's. No sign-off run of the rebuilt levels is recorded
yet.

## Targets and results

Layout and sign-off figures come from the flow at commit fcae0a3 (RTL of commit 328ff6e), run record 10, and flat timing and insertion from run record 11 on the sign-off outputs of record 10. Simulation figures come from the RTL of this commit, whose bench and function figures are unchanged.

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
| Flat WNS / hold | 0 / 0 | setup -0.506 ns at ss, hold -0.235 ns at ss and -0.148 ns at ff | `flow/run_flat.sh timing`, runs/11 on record 10's outputs |
| Clock insertion | at most 6.0 ns at every flop and macro clock pin | 7.41 ns at ss (lane 3 flops); lanes 1 to 3 over, top flops 4.79 ns and SRAM pins 4.69 ns within; 2.71 ns at ff | `flow/run_flat.sh insertion`, runs/11 on record 10's outputs |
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
- Flat timing and the insertion report, run on the sign-off outputs of
  record 10 (both fail, figures above).

Open (each stands in `signoff/pending` with its figure or reason):
- The rebuilt levels have no recorded sign-off run yet. The ECO stage
  routes the whole level again, which takes over an hour for the lane, and
  the lane's did not finish. The rows of `signoff/pending` still describe
  the layouts of record 10.
- Lane setup: -0.163 ns at ss in the flow's own extraction of the rebuilt
  lane (record 10: -0.506 ns at sign-off). The ECO stage repairs it.
- Top hold: -0.030 ns at ff in the flow's own extraction of the rebuilt top
  before its ECO stage and +0.094 ns after it (record 10: -0.087 ns at
  sign-off). Flat hold of record 10 was -0.235 ns at ss into the lanes' ring
  inputs.
- Clock insertion: 7.41 ns at lane 3's flops at ss on record 10's layout.
  The rebuilt lane's own tree takes 3.06 to 3.80 ns at ss in the tree stage
  (record 10: 3.57 to 4.45 ns), and lane 3's clock pin is reached at about
  3.2 ns, so lanes 2 and 3 are expected to stay over 6.0 ns.
- Gate-level simulation of record 10 failed on assertions under seeded
  start states. The assertions now wait for reset; the top's synthesized
  netlist passes from all four start states, and the final netlists of the
  rebuilt levels are not yet simulated.
- Antenna, slew and capacitance limits after routing, clock pin slew, the
  lane's port-register skew and LVS at the lane's edge, as listed for
  record 10. The top's constant outputs and unread inputs are now listed
  with their reasons.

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
