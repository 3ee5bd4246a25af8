.. ===========================================================================
.. specification.rst : Alder-CCE design specification
.. ===========================================================================

==============================
Alder-CCE design specification
==============================

1 Design
========

Alder-CCE estimates the noise covariance of a 16-coil MRI receiver and the
coil compression matrix that follows from it. It runs at 82 MHz (12.2 ns) in
sky130 with the ``sky130_fd_sc_hd`` cells, and is hardened as two levels:
four copies of the rotation lane ``alder_lane`` (``u_lane0`` to ``u_lane3``)
and the top ``alder_cce``, which holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` banks, the crossbar, the sequencer, the
ring stages, the register file and the formatter. The ports, registers and
result stream are given in the interface document.

A run has four phases.

1. NOISE. Noise-only vectors update a Givens-rotation QR triangle. Its upper
   triangular factor R (136 complex entries, real diagonal) is the whitening
   factor.
2. CALIBRATE. The triangle is frozen and the reciprocals of its diagonal are
   formed. 240 calibration vectors cross it by forward substitution and are
   written, whitened, into the banks.
3. SWEEP. SWEEPS one-sided Jacobi sweeps rotate the 16 bank columns towards
   orthogonality and accumulate the right singular vectors V in 16 more bank
   rows. A norm pass follows the last sweep.
4. OUTPUT. The formatter sends the factor, the 16 column norms and the
   leading vectors.

2 Arithmetic
============

2.1 Formats
-----------

Samples, R entries, bank words and ring words are 16-bit two's complement I
and Q values, I in bits 31:16. Rotation coefficients are 17-bit two's
complement with 15 fraction bits (Q15), so that 1.0 (32768) is exact, and are
clamped to -32768 to 32768 without an error. Every intermediate value is
exact. A result is rounded by an arithmetic right shift after adding half of
its last place (round half up), then saturated to 16 bits, and each
saturation sets SATURATION.

A lane reports saturations on ``sts_saturated`` (section 7.2), one cycle for
each result that saturates. A result is a new diagonal (section 2.3), one
entry update of the QR with its vector element, one whitened leading
element, one updated element of the forward substitution (section 2.4), or
one rotated row, a' and b' together, of a Jacobi step (section 2.5). The
rotator finishes at most one result a cycle, but the diagonal cell's new
diagonal can finish in the same cycle as a rotator result, and two such
saturations would be one report. In the case ``extremes`` the reference
model counts 21,602 saturated results and the lanes give 21,602 reports.
From release 1.3 on, SAT_COUNT counts the reports of a run (interface,
section 2.4).

The reference model is bit-exact to the rules below and is the arbiter of
any case they leave unclear.

2.2 Square root and reciprocal
------------------------------

The square root of an operand below 2^33 is rounded half up: the floor root,
plus one when the remainder exceeds the root. A floor root biased every
diagonal low by about a quarter of a step a vector. In the reference model's
whitening check (2,000 vectors) it left the whitened covariance up to 1.17
from the identity, against 0.125 with the rounded root.
The reciprocal of v (0 <= v < 2^17) is a pair (inv, n). The operand is
shifted left by n so that m = v * 2^n lies in [2^16, 2^17), and
inv = min(floor(2^33 / m), 2^17 - 1), so 1/v is close to inv * 2^n / 2^33.
The reciprocal of 0 is (2^17 - 1, 16).

A quotient x * 2^f / v is formed as round(x * inv / 2^(33 - n - f)). The
rotation coefficients use f = 15 and whitening uses f = CAL_SHIFT.

2.3 QR update
-------------

For row i with diagonal r and leading element a (the element in column i of
the vector that reaches the row), ``t = r^2 + |a|^2``. If t = 0 the rotation is
the identity, and the row and the passed elements are unchanged. Otherwise
rho = sqrt(t), (inv, n) is the reciprocal of rho, and

* c = r / rho, si = Re(a) / rho, sq = Im(a) / rho, as Q15 quotients,
* the new diagonal is rho, saturated to 32767,
* each entry r of the row and the matching element x of the vector become
  r' = c r + conj(s) x and x' = c x - s r, each real part a sum of three
  products rounded by 15 bits.

The updated elements x' of columns i+1 to 15 form the vector that reaches
row i+1. With this update R^H R accumulates conj(x) x^T. A diagonal of zero
is allowed in NOISE (R is zero after START), and the first nonzero element
rotates it with c = 0.

2.4 Forward substitution
------------------------

At freeze the reciprocal of each diagonal is formed. A zero diagonal sets
ZERO_DIAGONAL and keeps the reciprocal of 0. Whitening solves R^T w = y
with r(i,j) unconjugated. At row i the leading element y gives
w(i) = y * 2^CAL_SHIFT / r(i,i) per component, saturated, and each later
element becomes y(j) - round(r(i,j) w(i) / 2^CAL_SHIFT), saturated, where the
complex product is exact before the shift.

2.5 Jacobi rotation
-------------------

A step of a sweep takes a pair of columns a (column p) and b (column q) and
forms over rows 0 to 239 the norms ``alpha = sum |a|^2`` and ``beta = sum |b|^2`` and
the inner product gamma = sum conj(a) b, all exact in 40 bits.

The four sums are normalized by the shift e = max(0, L - 14), where L is the
bit length of the largest of alpha, beta, ``|Re gamma|`` and ``|Im gamma|``, giving
mantissas A, B, Gi and Gq (arithmetic shifts). Then

* g = sqrt(Gi^2 + Gq^2). If g = 0 the pair is skipped: nothing is written,
  SKIP_COUNT counts it, and no error is set.
* ei = Gi / g and eq = Gq / g (Q15), the phase of gamma.
* d = B - A, h = sqrt(d^2 + 4 (Gi^2 + Gq^2)), ``P = |d| + h``, Q = 2 g and
  N = sqrt(P^2 + Q^2).
* c = P / N and s = Q / N (Q15), with s negated when d < 0.
* u = s e, each part round(s ei / 2^15) and round(s eq / 2^15).

Each row of the two columns, the 16 rows of V included, is rotated as
a' = c a - conj(u) b and b' = u a + c b, each real part a sum of three
products rounded by 15 bits. The tangent of the rotation is at most 1.

3 Memories
==========

Bank b (0 to 7) holds column b at words 0 to 255 and column b+8 at words 256
to 511. Row t of a column is at word t of its half. Rows 0 to 239 hold the
whitened calibration samples and rows 240 to 255 hold V, with V(m,j) at row
240+m of column j. The lanes set V to the identity at the end of CALIBRATE.
V is held with 14 fraction bits (16384 is 1.0), so that the rounding gain of
a rotation can't saturate an entry of a unitary matrix.

Port 1 (read only) serves every read and port 0 every write. Each column half
has a read pointer and a write pointer beside its bank. The sequencer loads
them at the start of a pass, and each read or write enable of that half
advances its pointer by one, since every pass streams rows in order. A lane
port therefore carries only enables, the column half and write data. A row is
written only after it was read in the same pass, so a word is never read and
written in one cycle.

In CALIBRATE lane k writes columns k and k+8 through port A to bank k, and
columns k+4 and k+12 through port B to bank k+4, so no two lanes share a
bank.

4 Pair schedule
===============

A sweep has 30 steps of four pairs, one pair a lane. Steps 0 to 27 come from
the 7 perfect matchings of the 8 banks. Matching m (0 to 6) pairs bank 7 with
bank m, and banks (m+i) mod 7 and (m-i) mod 7 for i = 1, 2, 3. Each pair is
written low bank first, and the four pairs are sorted by low bank, so that
lane l takes the l-th pair. Step 4m+k (k = 0 to 3) gives lane l the columns
p = low + 8 (k div 2) and q = high + 8 (k mod 2) of its bank pair. Steps 28 and
29 give lane l the columns p = l + 4 (s - 28) and q = p + 8, which share bank
p.

Port A takes column p and port B column q. Every step uses each bank for one
lane only, and each of the 120 pairs occurs once a sweep. The norm pass has two
steps, in which lane l reads columns l and l+4, then l+8 and l+12.

In the two same-bank steps pass 1 reads the two columns on alternate cycles,
and pass 2 puts both reads on port 1 and both writes on port 0 within its
3-cycle row.

5 Latency and throughput
========================

5.1 Bank read
-------------

A bank read takes 5 cycles from the lane's port register to data in the
lane's input register, for every lane port and bank. The stages are listed
below.

===== ================================= ==========================
Edge  Register                          Place
===== ================================= ==========================
0     lane port register                lane, beside its west pin
1     bank input register (after 8:1)   band, beside the macro
2     macro input latch                 macro
3     capture register                  band, beside the macro
4     read-mux output register          band, at the lane's edge
5     lane input register               lane, beside its west pin
===== ================================= ==========================

The macro drives read data after the falling edge of the cycle after edge 2,
so the capture register sits beside the macro. The requirement allows 6
cycles. The spare cycle is kept in reserve, to be added to every path or to
none.

5.2 Diagonal cell
-----------------

The rotation is ready exactly 12 cycles after a row's leading element enters
the diagonal cell: 1 cycle of squares, 5 of square root, 4 of reciprocal, 1 of
products and 1 of hand-off. The row schedule counts on this figure.

5.3 Throughput
--------------

Lane 0 bounds the QR rate, since four vectors can share the ring (section
6.2). It updates 36 off-diagonal entries a vector at 12
real products each, 3 cycles each with 4 multipliers (108 cycles), and forms 4
rotations of 12 cycles (48), so a vector takes 156 cycles against the
required 170.

A Jacobi step reads 240 rows in pass 1 at one row a cycle, forms the rotation
in at most 40 cycles, and rotates 256 rows in pass 2 at 3 cycles a row (768).
With fill and drain a step takes about 1,070 cycles, and a same-bank step
about 1,310, so a sweep takes about 32,600 cycles against the required
40,000.

These are the figures of ``MULTIPLIERS`` 4. Pass 1 takes
ceil(4 / ``MULTIPLIERS``) cycles a row, and pass 2 and the QR update take
ceil(12 / ``MULTIPLIERS``) cycles a row or an entry. At 2, 3 and 6
multipliers pass 1 takes 524, 524 and 284 cycles, and pass 2 takes 1,552,
1,040 and 528.

6 Ring
======

6.1 Words and credits
---------------------

The ring carries one 32-bit word a cycle with a sideband, from lane 0 through
the 2-word stages after lanes 0, 1 and 2 to lane 3, and from lane 3 through
the wrap stage back to lane 0. The sideband is listed below.

================ ===== ===========================================================
Field            Bits  Meaning
================ ===== ===========================================================
``valid``        1     a word is sent this cycle
``kind``         3     0 noise element, 1 calibration element, 2 retire, 3 factor, 4 norm, 5 vector
``row``          4     kinds 0 and 1: the row that takes the packet; 3: the row sent; 4: the column; 5: 0
``first``        1     first word of a packet
``last``         1     last word of a packet
================ ===== ===========================================================

Every buffer has one writer, which holds its credits. A lane's output writes
the 2-word stage after it (the wrap stage for lane 3) and starts with 2
credits. Each stage writes the next lane's 16-word FIFO and starts with 16
credits. A receiver returns one credit, as a one-cycle pulse, for each word it
removes.

6.2 Packets
-----------

A packet for row i has 16-i words, the elements of columns i to 15, and is
taken by lane i mod 4. The lane sends the updated elements of columns i+1 to
15 as the packet for row i+1. After row 15 it sends a one-word retire packet
instead. Packets of kinds 2 to 5 pass through a lane unchanged.

The wrap stage takes lane 3's packets: retire packets decrease the count of
vectors in the triangle, factor, norm and vector packets go to the formatter,
and noise and calibration packets go to lane 0's FIFO. It alone writes lane
0's FIFO, merging lane 3's packets with new vectors from the input stage. It
changes source only between packets, and lane 3's packets have priority.

A vector is admitted only while fewer than four vectors are in the
triangle. A vector has at most 16 words on the ring at once, since a lane
sends at most one word for each word it takes, so at most 64 words are in
flight against the 72 places of the four lane FIFOs and four 2-word stages.
A lane waits on nothing outside itself but credits. If no word could move,
every FIFO or stage that holds a word would wait for a full one after it,
so all of them would be full, which needs 72 words, and the ring can't
deadlock. Three vectors would leave lane 0 idle part of the time, because a
vector takes about 513 cycles around the ring (171 cycles a vector at
three).

A packet's first entry waits for its coefficients when all four places of
the lane's own FIFO are then taken, which needs the lane to get no credit
from the cycle after the previous packet's last entry to the cycle before
the coefficients: at least 13 cycles in NOISE and 6 in CALIBRATE. In these
phases no ring word waits for the east port, since factor, norm and vector
words are sent only in SWEEP and OUTPUT, so a lane's two credits are held
only while the next lane's 16-word FIFO is full. With four vectors in the
ring that can happen while the next lane waits for a packet's
coefficients, so the top's own traffic can reach the case, as the lane
unit bench does with a source that holds credits back. The scheduler then
keeps the entry's column and issues it with the next own place. The
bounds of this paragraph are derived from the RTL and are not proved.

7 Lane
======

7.1 Units
---------

The lane holds rows k, k+4, k+8 and k+12 of R in flip-flops, where k is the
tied input ``lane_id``. All copies have one netlist with 40 entries.

===================== =======================================================================
Unit                  Contents
===================== =======================================================================
row store             40 entries of 16-bit I/Q, one clock-gated group a row
diagonal cell         four multipliers, square root and reciprocal recurrences, the two norm accumulators
rotation datapath     ``MULTIPLIERS`` 16 by 17 signed multipliers, adders, rounding, saturation
inner product         one complex 40-bit accumulator on the rotation multipliers
ring interface        16-word input FIFO, output register, credit counter
crossbar ports        ports A and B, each a port register and an input register
lane control          command decoder, row scheduler
===================== =======================================================================

7.2 Ports
---------

Every lane pin is on the lane's west edge, and every port is registered
inside the lane beside its pin. The ports are listed below.

================================= ===== ===================================================
Port                              Dir   Function
================================= ===== ===================================================
``clk``, ``rst_n``                in    clock; reset from the top's reset pipeline
``clock_enable``                  in    enables the lane's root clock gate, and commands, ring words and credits are taken from the cycle after the first cycle in which it is high
``lane_id[1:0]``                  in    tied lane number
``scan_enable``                   in    scan shift enable
``scan_in[1:0]``                  in    scan chain inputs
``scan_out[1:0]``                 out   scan chain outputs
``ring_in_valid``                 in    ring word from the stage before
``ring_in_data[31:0]``            in
``ring_in_kind[2:0]``             in
``ring_in_row[3:0]``              in
``ring_in_first``                 in
``ring_in_last``                  in
``ring_in_credit``                out   one FIFO word removed
``ring_out_valid``                out   ring word to the stage after
``ring_out_data[31:0]``           out
``ring_out_kind[2:0]``            out
``ring_out_row[3:0]``             out
``ring_out_first``                out
``ring_out_last``                 out
``ring_out_credit``               in    one word removed from the stage after
``cmd_valid``                     in    command strobe
``cmd_op[3:0]``                   in    command, section 7.3
``cmd_arg[3:0]``                  in    command argument
``cmd_clear``                     in    clear, held for the CLEAR phase
``cmd_cal_shift[3:0]``            in    CAL_SHIFT of the run
``sts_done``                      out   one-cycle pulse when a command ends
``sts_skip``                      out   with ``sts_done`` of PASS1: the pair is skipped
``sts_saturated``                 out   one-cycle pulse for a saturation
``sts_zero_diagonal``             out   one-cycle pulse for a zero diagonal at FREEZE
``xa_rd_en``, ``xb_rd_en``        out   bank read enable
``xa_rd_half``, ``xb_rd_half``    out   column half of the read
``xa_wr_en``, ``xb_wr_en``        out   bank write enable
``xa_wr_half``, ``xb_wr_half``    out   column half of the write
``xa_wr_data[31:0]``              out   write data
``xb_wr_data[31:0]``              out
``xa_rd_data[31:0]``              in    read data, on the pin 4 cycles after the read enable (5 from port register to input register, section 5.1)
``xb_rd_data[31:0]``              in
================================= ===== ===================================================

7.3 Commands
------------

The sequencer sends one command at a time to a lane and waits for its
``sts_done``. The commands are listed below. ``cmd_arg`` bit 0 is port A's
column half, bit 1 port B's and bit 2 marks a same-bank step.

===== ========= =================================================================
Op    Name      Action
===== ========= =================================================================
1     FREEZE    form the reciprocals of the lane's four diagonals
2     IDENT     write rows 240 to 255 of the lane's four columns as the identity
3     PASS1     read 240 rows on both ports, form the sums and the rotation
4     PASS2     read 256 rows on both ports, rotate and write them back; nothing if skipped
5     NORM      read 240 rows on both ports, send alpha then beta, each as one packet of two words (bits 31:0, then bits 39:32) whose row is its column
6     DUMP      send row lane_id + 4 cmd_arg[1:0] as factor words
7     VREAD     read 16 rows on port A and send them as vector words
===== ========= =================================================================

QR and whitening need no command: the lane takes every noise or calibration
packet from its FIFO, and in CALIBRATE writes w(i) of column i through port A
(columns k, k+8) or port B (k+4, k+12), half i div 8. ``cmd_clear`` clears
R, the reciprocals, the FIFO, the credits and any command. ``cmd_clear``
opens the lane's clock gates itself, as reset does.

8 Top
=====

The top's units are listed below.

===================== ============================================================
Unit                  Contents
===================== ============================================================
input stage           west port registers, 16-word vector buffer with framing check, admission counter
ring stages           2-word stages after lanes 0, 1 and 2, and the wrap stage
crossbar              8 lane ports by 8 banks
banks                 eight macros behind ``alder_bank``, each with its input and capture registers and row pointers
sequencer             phase state machine, 30-step pair table, lane commands, crossbar selects, pointer loads
register file         north port, control, status, error and configuration registers
formatter             norm table, leading-column selection, east output FIFO
reset and clock       reset pipeline, lane clock enables
===================== ============================================================

9 Clocks, reset and test
========================

``clk`` is the only clock: 12.2 ns in mode ``func`` and 50 ns in mode
``shift``. Uncertainty is 0.37 ns for setup and 0.05 ns for hold. Setup is met
at ss, 1.60 V, 100 C, and hold there and at ff.

``rst_n`` is synchronous and active low, at least 16 cycles long. A two-stage
pipeline in the top and one register in each lane carry it, so the last
register leaves reset 3 cycles after ``rst_n`` rises. While any reset stage is
active, every lane's root clock gate and row gates are held open, so that a
gated lane is reset too. 16 cycles cover the 3-cycle pipeline, the longest
ring and command path and the register port's 3-cycle handshake, with margin.

Full scan has ten chains, two in each lane and two in the top.
``scan_enable`` is held at 1 in mode ``shift`` and 0 in mode ``func``. The
top gates the input and output of each lane chain with ``scan_enable``, so
``scan_out`` reads 0 in ``func`` and no path between a south scan pin and a
lane is timed there. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` with the test enable on ``scan_enable``.

10 Floorplan and budgets
========================

10.1 Lane outline
-----------------

The lane is a rectangle 558.40 um high, on the row grid (2.72 um) with a
5.44 um margin, so that its core holds 201 rows. Its core width follows from
the area of its standard cells after scan replacement at 50% utilization,
rounded up to two placement sites (0.92 um).

========================================= ===================
Lane                                      Size
========================================= ===================
Cell area with scan flops                 385,536 um2
Core area at 50% utilization              771,072 um2
Core height, 201 rows                     546.72 um
Core width                                1,410.36 um
Die                                       1,421.40 x 558.40 um
========================================= ===================

The flow holds the core width fixed at RTL freeze. The netlist of run
record 13, in which the diagonal cell is flattened in synthesis, fills
46.9% of that core.

The height is the free figure. A lane of the banks' pitch (about 436 um)
would be about 1,780 um wide and the top's aspect about 1.8, above the
limit of 1.4.

10.2 Top outline
----------------

The eight banks (683.10 x 416.54 um each) stand on the west in two columns,
mirrored so that their port-0 controls face east, with 60 um between the
columns and a 20 um strip under a placement blockage at the west edge. A band
of top logic 420 um wide lies east of them and holds the crossbar, the bank
registers and the sequencer. At 300 um the crossbar's wires overflowed the
band's vertical tracks beside lanes 1 and 2 in global routing. The four lanes stand against the east edge
with lane k facing bank k and 40 um channels between them. Strips of top
rows 60 um high run along the north and south edges. The outline is summed
below, with each figure rounded up to the row or site grid.

========================================= ===================
West to east                              Width
========================================= ===================
Die margin                                10.12 um
Strip under a placement blockage          20.00 um
Outer bank column (banks 4 to 7)          683.10 um
Channel                                   60.00 um
Inner bank column (banks 0 to 3)          683.10 um
Band of top logic                         420.48 um
Lane                                      1,421.40 um
Die margin                                10.00 um
Die width                                 3,308.20 um
========================================= ===================

========================================= ===================
South to north                            Height
========================================= ===================
Die margin                                10.88 um
South strip of top rows                   62.56 um
Lane stack, 3 x 598.40 + 558.40           2,353.60 um
North strip of top rows                   61.76 um
Die margin                                10.00 um
Die height                                2,498.80 um
========================================= ===================

The die is 3,308.20 by 2,498.80 um (8.27 mm2), with an aspect of 1.32.
The top's own cells fill about a tenth of the core area that the macros
leave, so the outline is set by the lanes and the banks.

10.3 Budgets and clock
----------------------

Every lane port is registered beside its pin, so each lane path to or from
the top has one short end. The lane's inputs are budgeted to arrive 6.1 ns
after the clock and its outputs to leave 3.5 ns after it (an output delay of
8.7 ns), which gives the top's side of the crossbar write path to the far
banks 8.3 ns. The split is derived in the integration notes, section 2.4.
The top's port budgets are the requirement's: 4.9 ns on the west port,
6.1 ns on the east port and 6.7 ns on the register port.

The clock enters on the north edge above the band's west end. A trunk from
it runs to the middle of the column of lane clock pins, where a balanced
tree of buffer pairs feeds the four pins with equal wire length and equal
buffers. Each SRAM clock pin has a clock buffer of its own beside it, fed
from beside the nearest leaf of the top's register tree. Clock insertion must stay
within 6.0 ns at every flip-flop and macro clock pin of both levels, at
every corner.

10.4 Size by unit
-----------------

The requirements estimate 17,000 cells a lane and 14,000 in the top. The
synthesized netlists of run record 15 are larger, and the tables below give
their standard cells by unit, counted by ``flow/unit_cells.py``. Nothing was
padded or cut to reach them.

========================= ========= =================================================
Lane unit                 Cells     Content
========================= ========= =================================================
Diagonal cell             18,930    four 18 by 18 carry-save multipliers, square root,
                                    reciprocal and their sequencing
Rotator                   10,754    four 16 by 17 multipliers, adders, rounding,
                                    saturation and the free-running sums
Row store                 4,001     36 entries of 32 bits with their read multiplexer
Ring and FIFOs            1,566     16-word input FIFO, 4-word own FIFO, arbiter
Control                   1,490     command execution
Gamma accumulator         1,035     accumulation of the gamma terms
Scheduler                 762       rotation issue and retirement
Ports, decoder and rest   590       port registers, command decoder, scan heads
Lane                      39,128
========================= ========= =================================================

========================= ========= =================================================
Top unit                  Cells     Content
========================= ========= =================================================
Crossbar                  9,576     read and write paths between the eight banks and
                                    the lanes' eight ports
Formatter                 3,637     output packets, norms and comparisons
Input stage               1,991     channel inputs and their buffer
Sequencer                 1,839     phase and sweep control
Bank registers            2,543     eight banks' port registers
Register file             794       control and status registers
Ring stages and rest      1,377     three ring stages, wrapper, reset, lane IDs
Top                       21,757
========================= ========= =================================================

The lane's tables are those of run record 15. Since run record 20 the two
ring FIFOs are mapped to registers and read multiplexers before synthesis,
and the lane's netlist of release 1.2 holds 39,430 cells (39,144 in
release 1.1); the units were not counted again.

The lane is larger than estimated because of its multipliers: the diagonal
cell's four multipliers and the rotator's four take about three quarters of
its cells. ``MULTIPLIERS`` is 4, the smallest setting that meets both
throughput targets (2 gives 264 cycles per noise vector, 3 gives 192, by
lane 0's work in section 5.3).
The top's crossbar carries 32-bit words between every bank and every lane
port, and is two thirds of the estimate on its own.

11 RTL freeze
=============

The RTL is frozen at commit 328ff6e, whose last changes were the rotator's
free-running sums (a global-route path of run 08) and the top's scan head
and tail registers. A later RTL change needs a reason from a report, a
review finding or a failing test, given in its commit and in the run
record that follows it.

The changes after the freeze are listed below with their reasons.

========================= ==========================================================
Change                    Reason
========================= ==========================================================
Checks start at reset     Gate-level simulation from random and all-ones start
                          states failed at the first clock edge, before reset had
                          reached the blocks, on assertions in ``alder_bank``,
                          ``alder_cce_input`` and ``alder_lane`` (sign-off run of
                          record 10). Every assertion now waits for a flag that
                          its block's reset or flush sets. The flag is read only by
                          the assertions and is removed in synthesis, but the
                          netlists of both levels changed with the assertions, so
                          both levels were built again (record 11).
Shared ports by state     The lane's row-store read port and own-FIFO data follow
                          the control's state register instead of its accept
                          decision. In the sign-off run of record 12 the path
                          from the rotator's ``sum_valid`` through accept, the
                          read select, the row-store multiplexer and the FIFO's
                          data missed setup by 0.351 ns at ss on 62 endpoints.
                          Neither source reads or pushes in the accept cycle,
                          which an assertion in ``alder_lane`` checks.
Packed factor registers   The diagonal cell's three-entry operand and factor
                          registers are packed arrays. Synthesis made memories of
                          the unpacked ones and widened their ports, so the
                          netlist named two entries as one 36-bit word and the
                          RTL equivalence check of record 12 paired 134
                          registers wrongly. The logic is unchanged.
First entry column        The row scheduler sets a packet's first entry column
                          while it waits for the rotation's coefficients. Before,
                          a first entry that missed the coefficient cycle (no word
                          at the input, or no place in the own FIFO while the next
                          stage held back the lane's credits) took the column left
                          by the packet before. The lane unit bench with 80% of
                          the output credits held back failed the scheduler's
                          packet assertion on every lane, and the lane proof of
                          the ring's rules could not hold. Both levels were built
                          again (record 19).
Saturation count          Release 1.3 adds SAT_COUNT, since ERROR bit 0 gives
                          software no magnitude by which to choose NOISE_SHIFT
                          and CAL_SHIFT. It was built as a functional ECO on
                          release 1.2's routed top (record 23), and its patch
                          set in ``eco/`` is part of the sources since record 25.
End word at ABORT         An ABORT while the end word waited to enter the east
                          FIFO left the block in CLEAR until reset, since the
                          flush emptied the FIFO but kept the end word pending.
                          The flush now drops it (record 25).
Done with IDLE            STATUS read IDLE with done clear in the cycle after
                          the end word's acceptance, because done was set one
                          cycle after the phase. Done is now set on the edge
                          that enters IDLE (record 25).
Input checks in a clear   The input stage's assertions fired on a legal ABORT
                          when a retire packet reached the wrap stage after
                          the clear had zeroed the count. They are off while
                          the clear lasts, as those of the ring stages are
                          (record 25).
Four vectors admitted     With three vectors in the triangle a source that
                          always had a vector got 171.0 cycles a vector against
                          the required 170, because a vector's 16 rows take
                          about 513 cycles around the ring. Four are admitted,
                          and section 6.2 gives the deadlock argument for them
                          (record 25).
========================= ==========================================================
