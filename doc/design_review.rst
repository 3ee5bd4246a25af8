.. ===========================================================================
.. design_review.rst : findings of the architecture review
.. ===========================================================================

=============
Design review
=============

1 Findings
==========

The architecture was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added cases
C1 to C6. The table below gives each finding with its failing case, severity,
fix, and the test or run that covers it. Bench runs are named by their
plusargs (``test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - After reset R is zero, and an identity rotation for a zero diagonal kept
       every row at zero, so CALIBRATE divided by zero.
     - serious
     - Rotate whenever rho > 0 (r = 0 gives c = 0). Identity only when rho = 0.
       A zero diagonal is an error only at freeze.
     - ``test=workload`` and every other run start from an empty triangle and
       compare the factor with the model; the model check compares R with a
       floating-point QR.
   * - R2
     - In the two same-bank steps both lane ports read one bank in the same
       cycle, and one column got the other's data.
     - serious
     - Same-bank steps read the two columns on alternate cycles in pass 1, and
       share the bank's ports within the 3-cycle row of pass 2.
     - ``test=workload`` compares the bank contents through the norms and
       vectors after six sweeps, steps 28 and 29 included; the top asserts
       that two enables never meet at one bank.
   * - R3
     - With r' = c r + conj(s) x, whitening by R^-H y gave a wrong covariance.
     - serious
     - Whiten by w = R^-T y with r(i,j) unconjugated.
     - Model check (a): whitened noise has unit covariance, and fails with the
       entries conjugated. Every bench run compares the whitened results with
       the model.
   * - R4
     - Lane 0's FIFO had two writers and one credit counter, so a 17th word
       was lost.
     - serious
     - Every buffer has one writer. The wrap stage alone writes lane 0's
       FIFO.
     - ``test=gaps`` with random input gaps and output back-pressure; FIFO and
       credit assertions in the lane and the ring stages.
   * - R5
     - A lane whose root gate was closed missed the synchronous reset.
     - serious
     - Every lane root gate and row gate is held open while any reset stage
       is active.
     - ``test=reset_min``: reset in IDLE with every lane gated, then a full run
       compared with the model.
   * - R6
     - The first calibration vector switched the lanes while noise vectors
       were still in the triangle.
     - serious
     - Phase tag in the ring sideband. NOISE ends only when every admitted
       vector has retired. SWEEP starts after the last calibration write.
     - ``test=calib_behind``: a calibration vector in the cycle after the last
       noise word.
   * - R7
     - A malformed or interrupted vector left a row half updated and could
       stall the ring.
     - serious
     - A 16-word vector buffer admits only complete vectors. The wrap stage
       switches source only between packets.
     - ``test=malformed``, and ``test=reset_phases`` (reset mid-vector), each
       followed by a run compared with the model.
   * - R8
     - With banks on both sides of the lanes, about 720 crossbar signals
       crossed the lane stack and global routing would fail.
     - serious
     - All banks in one west block, the crossbar in one central band, all lane
       pins on the west edge.
     - Top placement and global route with the congestion map in the run
       record; pin sides in the floorplan check.
   * - R9
     - Lanes 0 and 3 lay against the core edge, so their north and south ring
       ports had no route.
     - serious
     - All lane pins on the west edge, and strips of top rows along the north
       and south edges.
     - Floorplan check: lane pin sides and the strips.
   * - R10
     - With banks flush to the core edge, some SRAM pins faced the edge in
       every orientation.
     - serious
     - Banks mirrored (MY) with port-0 controls facing the band, and a 20 um
       strip under a placement blockage at the west edge.
     - Floorplan check: macro orientation and keep-outs; top detailed route
       with no open.
   * - R11
     - The locked cell counts are twice the estimates, so an oversized design
       passes the size check.
     - not adopted
     - The locked figure is a ceiling on synthesis. The estimates are tracked
       in the project's figures.
     - README table of cells a level against the estimate.
   * - R12
     - The lanes had no port budgets.
     - minor
     - Budgets derived from the top's plan, in the integration notes and the
       lane's constraints.
     - Lane sign-off run with those budgets.
   * - R13
     - The 6-cycle bank read and the 12-cycle rotation are locked nowhere.
     - minor
     - Measured by the project's own simulations.
     - Diagonal cell unit bench and its 12-cycle assertion; the bank latency
       simulation of all 64 pairs.
   * - R14
     - Norms came from pass 1, before each step's rotation.
     - minor
     - A norm pass after the last sweep.
     - ``test=gaps`` and ``test=two_runs`` compare norms with SWEEPS = 1.
   * - R15
     - More than 240 calibration vectors overwrote V rows.
     - minor
     - Exactly 240 are accepted.
     - ``test=regs``: a 241st vector is refused for 2,000 cycles.
   * - R16
     - A converged pair set the sticky error bit in every run.
     - minor
     - Such a pair is skipped without error and counted.
     - ``test=two_runs`` (case converged) checks SKIP_COUNT and a clear ERROR.
   * - C1
     - Nothing cleared R between runs, so a second run without reset whitened
       with a mix of both runs' factors.
     - serious
     - START clears every R entry and reciprocal, with the row gates open,
       before ``in_ready`` rises (interface section 3.1).
     - ``test=two_runs``: three different runs with no reset between them;
       ``test=abort``: a run after each ABORT.
   * - C2
     - With no resynchronization rule, one partial vector could misframe every
       later vector.
     - serious
     - Coil 0 always starts a vector. On an unexpected coil or tag the partial
       vector is discarded and words are discarded until coil 0 (interface
       section 3.2).
     - ``test=malformed``: stray words, a missing coil, a tag change and a
       restart at coil 0.
   * - C3
     - ABORT cleared the two ends of the ring in different cycles, which
       corrupted credits and left stray words.
     - serious
     - ABORT holds the clear in the top and every lane together for 16 cycles
       with clocks running, discarding arrivals, and START is busy meanwhile.
     - ``test=abort``: ABORT in each phase, then a run compared with the model.
   * - C4
     - ABORT withdrew a presented east-port word and left the mixer without an
       end word.
     - serious
     - The presented word stays until accepted, the rest is discarded, and an
       end word with bit 31 set follows.
     - ``test=abort``: ABORT in OUTPUT with ``out_ready`` held low.
   * - C5
     - The 40-bit norms had no defined form in a 32-bit word.
     - serious
     - Norms are kept and compared in 40 bits and sent as two words, bits 31:0
       then bits 39:32.
     - Every bench run compares the norm words with the model; case extremes
       has norms above 2^32.
   * - C6
     - The register handshake did not say when a request ends, so
       back-to-back writes could be lost.
     - serious
     - One rule: ``reg_ack`` for one cycle in cycle t+2, and a request held
       high afterwards is the next request (interface section 2.1).
     - ``test=regs``: back-to-back requests with ``reg_req`` held high.

2 SAT_COUNT and its ECO
=======================

Release 1.3 adds the register SAT_COUNT as a functional ECO on release 1.2's
routed top. Before the RTL patch was written, the register's definition and
the ECO plan were reviewed against the requirements alone, by working cases
through them. The table below gives each finding, its severity, the fix or
the reason for none, and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The plan had no timing repair. The resynthesized cells come unsized
       and the swept read multiplexer takes its hold buffers with it.
     - serious
     - The ECO stage sizes and buffers the new logic by ``repair_design`` and
       ``repair_timing`` on the placement estimate, with every start cell and
       every start net whose pins did not change kept out of the repair. In
       the first trial without it the count's cone read -4.965 ns of setup
       at ss.
     - The ECO stage's timing report, and the ECO's sign-off run (slack,
       electrical).
   * - E2
     - Antenna repair with start cells movable could move a start cell beside
       a new diode, and diodes need a detailed route.
     - moderate
     - Start cells stay LOCKED until the database is written, and each
       antenna round ends with a detailed route.
     - The stage fails if a start cell moved. Sign-off ``frozen``
       (placement) and the goal ``cells_moved`` at 0.
   * - E3
     - A sweep of every cell without loads would take taps, decaps and the
       diodes of untouched nets.
     - moderate
     - The sweep starts only at the changed registers' old inputs and goes
       back through gates whose outputs reach nothing, with their diodes.
     - Sign-off ``frozen`` (placement) lists every removed cell, and only
       the swept ones are excepted.
   * - E4
     - The frozen table excepted only the multiplexer cells, while the ECO
       also removes their buffers and diodes, moves fill and adds diodes.
     - moderate
     - The exceptions name the new registers (clock tree) and the swept
       cells by the names the stage prints; the goals are set from the
       delta.
     - The ECO's sign-off run (``frozen``, ``goals``).
   * - E5
     - Nothing showed that the incremental route kept the other nets.
     - moderate
     - Only nets whose pins changed lose their wires. The stage counts the
       other nets whose wiring changed, and ``nets_rerouted`` is bounded.
     - The stage's summary and the sign-off figure ``nets_rerouted``.
   * - E6
     - The nearest clock leaf could be a macro's, early by the lane's
       insertion delay.
     - moderate
     - A new register takes the leaf of the nearest start register on the
       same clock in the new netlist, never a macro pin.
     - Sign-off ``clocks`` and the insertion report on the ECO'd top.
   * - E7
     - The cone copy duplicates logic that start cells already form (the
       address decoder, the clear), and finds only registers whose fan-in
       reaches a new register.
     - moderate
     - The duplicates stay, since removing them would change start cells.
       A register changed in another way is not found by the delta.
     - Sign-off ``equiv`` proves the ECO netlist equal to the resynthesized
       one, so a missed change fails there.
   * - E8
     - The clear mask was untested, and the count after ABORT undefined.
     - moderate
     - Interface section 2.4 states both. ``test=sat_count`` aborts a run in
       CALIBRATE while the lanes report and checks that the count holds.
       A lane holds ``sts_saturated`` low while it is cleared, so only a
       report already on its way when a clear begins meets the mask. No
       test places one there, and a mutant that drops the mask can
       survive.
     - ``test=sat_count``.
   * - E9
     - A 16-bit count reaches 0xFFFF in a run that saturates in about a third
       of its results, and adds NOISE and CALIBRATE reports together.
     - moderate
     - None. The change fixes one 16-bit register, and interface section 2.4
       says when it saturates.
     - --
   * - E10
     - With START and a report in one cycle ERROR bit 0 is set, while a count
       cleared by START would read 0.
     - minor
     - A report in START's cycle counts in the new run. A write to 0x0C is
       ignored.
     - Register file unit bench (``tests/unit/regfile_tb.sv``), and
       ``test=regs``.
   * - E11
     - One report for each saturated result rests on one case, since a new
       diagonal and a rotator result can finish in one cycle.
     - minor
     - The register counts reports. Specification section 2.1 says when two
       results share one.
     - ``test=sat_count`` compares the count with the model's on
       ``extremes``.
   * - E12
     - The chain list that the shift simulation reads was not updated.
     - minor
     - The ECO stage writes the chains with the new registers.
     - Scan shift simulation on the ECO'd top.
