# Alder-CCE

Alder-CCE is the coil covariance and compression-matrix estimator of a
16-channel MRI receiver. Noise vectors build a Givens-rotation QR factor of
the coil covariance, 240 calibration vectors are whitened through it into
eight SRAM banks, one-sided Jacobi sweeps rotate the bank columns towards
orthogonality, and the factor, the column norms and the leading vectors are
streamed out. It is built in sky130 (`sky130_fd_sc_hd`, eight
`sky130_sram_2kbyte_1rw1r_32x512_8` banks) at 82 MHz, hardened as four
copies of the rotation lane `alder_lane` and the top `alder_cce`.

![Top after global route, congestion](doc/figures/alder_cce_groute_12.png)

The design is **not signed off**. Both levels are placed, clocked, routed
and streamed to GDS with stitched scan chains, and the RTL is frozen
(specification, section 11). The latest whole sign-off runs are those of
run record 12, recorded in `runs/signoff.csv`, on the flow of commit
28e3c71: both are SIGNOFF OPEN (lane: 22 checks pass, open rtl, antenna,
slack, clocks, electrical; top: 25 pass, open antenna, lvs, slack,
electrical, levels).
The lane in them is the routed lane without its ECO stage, whose detailed
route did not converge (run record 12, section 3).

## Targets and results

Layout, sign-off, flat timing, insertion and scan figures come from run
record 12: the flow of commit 28e3c71 on the RTL of commit 09ce225, lane
final from its routed database (`LANE_FINAL_SOURCE=route`). Simulation
figures come from the RTL of this commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Noise vector rate (sample_cycles) | at most 170 cycles | 163.4 | bench `test=workload`, sign-off |
| Jacobi sweep (sweep_cycles) | at most 40,000 cycles | 32,600 | bench `test=workload`, sign-off |
| Diagonal cell latency | at most 12 cycles | 12, asserted | `tests/unit/run_diag.sh` |
| Bank read latency | at most 6, equal for all pairs | 5 for all 64 pairs | `tests/bank_latency` |
| Control outputs after reset (four-state) | none unknown | none unknown | `tests/reset_xcheck` |
| Coverage, lines / branches | at least 90% / 90% | 99.6% / 98.7% (top) | sign-off coverage, runs/12; CI |
| Lane cells (MULTIPLIERS 4) | estimate 17,000; ceiling 51,000 | 44,561 | synthesis, runs/12 |
| Top's own cells | estimate 14,000; ceiling 42,000 | 21,757 | synthesis, runs/12 |
| Die | aspect at most 1.4, channels at most 40 um | 3,308.20 x 2,498.80 um (1.32), 8.27 mm2, 40 um | specification 10.2, sign-off runs/12 |
| Lane WNS / hold at ss, ff | 0 / 0 | setup -0.351 ns (62 endpoints), hold +0.104 ns | sign-off, runs/12 |
| Top WNS / hold at ss, ff | 0 / 0 | setup +1.085 ns, hold -0.0104 ns at tt and -0.0034 ns at ff (one endpoint) | sign-off, runs/12 |
| Flat WNS / hold | 0 / 0 | setup -0.351 ns at ss, hold +0.078 ns at ss and -0.003 ns at ff | `flow/run_flat.sh timing`, runs/12 |
| Clock insertion | at most 6.0 ns at every flop and macro clock pin | 5.70 ns at ss (lane 3 flops), 2.04 ns at ff: PASS | `flow/run_flat.sh insertion`, runs/12 |
| IR drop | at most 1.5% | 0.011% (lane), 0.043% (top) | sign-off, runs/12 |
| Scan chains | ten, shift without error | PASS, ten chains of 1,848 to 2,437 flops, final netlists | `tests/scan`, runs/12 |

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
- Gate-level runs of the synthesized and final netlists pass at both levels
  from all four start states (sign-off, runs/12).
- Scan: ten chains stitched by location with lockup latches where a lane's
  chain changes clock branch; the shift simulation passes on the final
  netlists.
- Both levels placed, clocked, routed and streamed to GDS by `make`, and a
  whole sign-off run of each recorded (runs/12).
- Clock insertion: every flop and macro clock pin within 6.0 ns at ss
  (5.70 ns worst), after the top's lane clock chains were moved to the
  clock port with two stages each.
- Bank read latency of all 64 pairs and the four-state reset simulation.

Open (each stands in `signoff/pending` with its figure or reason):
- The lane's ECO stage reroutes the whole lane after legalization with every
  cell free, and its detailed route had 9 violations left after 41
  iterations and 3.5 hours, so it was stopped and the lane's final database
  is the routed one. Its misses follow: setup -0.351 ns at ss (62
  endpoints), slew on 350 pins and capacitance on 47 pins, clock pin slew
  154.53 ps at tt on 20 pins, and 2 antenna nets.
- Lane `rtl` check: 134 registers of `u_diag` whose next states differ from
  the RTL, with unpartnered registers on both sides; not traced. The
  synthesized-to-final equivalence and the gate-level bench pass.
- Top: hold -0.0104 ns at tt on one bank write-data pin, slew on 307 pins
  and capacitance on 17 pins (antenna diodes on long crossbar nets, SRAM
  dout1 pins), 40 antenna nets; its ECO stage passes a level through when
  setup and hold are met in the flow's own extraction.
- Top LVS and levels wait for a clean sign-off run of the lane.
- Flat timing fails on the lane's setup miss and the top's hold miss.

## Use

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and
the sky130A kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make test` | the continuous integration: model and unit checks, the sign-off function checks (bench, mutants, coverage) at both levels, the lane's placement with the floorplan check and its fault test, and early sign-off runs of both levels |
| `make final-lane`, `make final-top` | a level from its RTL to its final database, netlist, parasitics and GDS under `build/`; `LANE_FINAL_SOURCE=route` takes the lane's routed database in place of its ECO stage, as in run record 12 |
| `make handoff` | the hand-off views of both levels under `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on both levels, the scan shift simulation, flat timing and the insertion report |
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
