.. ===========================================================================
.. interface.rst : Alder-CCE ports, registers and handshakes
.. ===========================================================================

===================
Alder-CCE interface
===================

1 Ports
=======

Alder-CCE has one clock, one synchronous reset and three data ports. Every
input is sampled and every output is driven by a register at the block's
edge. The ports are listed below by edge.

========== ======================= ===== =========================================================
Edge       Port                    Dir   Function
========== ======================= ===== =========================================================
north      ``clk``                 in    clock, 82 MHz in mode ``func``, 20 MHz in mode ``shift``
north      ``rst_n``               in    synchronous reset, active low
north      ``reg_req``             in    register request
north      ``reg_write``           in    1 write, 0 read
north      ``reg_addr[7:0]``       in    register address
north      ``reg_wdata[31:0]``     in    write data
north      ``reg_ack``             out   register acknowledge, one cycle
north      ``reg_rdata[31:0]``     out   read data, valid while ``reg_ack`` is high
west       ``in_valid``            in    input word valid
west       ``in_ready``            out   input word accepted when both are high
west       ``in_data[31:0]``       in    sample, I in bits 31:16, Q in bits 15:0
west       ``in_coil[3:0]``        in    coil index 0 to 15
west       ``in_tag[1:0]``         in    0 noise, 1 calibration, 2 and 3 illegal
east       ``out_valid``           out   result word valid
east       ``out_ready``           in    result word accepted when both are high
east       ``out_data[31:0]``      out   result word
east       ``out_type[2:0]``       out   0 factor, 1 norm, 2 vector, 3 end
south      ``scan_enable``         in    scan shift enable, held at 0 in mode ``func``
south      ``scan_in[9:0]``        in    scan chain inputs
south      ``scan_out[9:0]``       out   scan chain outputs, 0 in mode ``func``
========== ======================= ===== =========================================================

Samples and result words carry two 16-bit two's complement values, I in bits
31:16 and Q in bits 15:0.

2 Register port
===============

2.1 Handshake
-------------

A request is presented by raising ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``. The requester holds all four stable until it
samples ``reg_ack`` high at a rising edge, which completes the transfer.
``reg_ack`` is high for exactly one cycle, and read data are valid in that
cycle. If the request is first presented in cycle t, ``reg_ack`` is high in
cycle t+2.

In the cycle after ``reg_ack`` the requester may present the next request or
lower ``reg_req``. ``reg_req`` need not fall between requests, so a requester
that holds it high issues one request every three cycles. A write takes
effect in cycle t+2, and a read returns the value of cycle t+1. START is
decided on the phase of cycle t+1. ABORT acts only if the phase is neither
IDLE nor CLEAR in cycles t+1 and t+2. Either changes the phase in cycle t+3.

2.2 Register map
----------------

The registers are listed below. Addresses not listed read 0 and ignore
writes. Bits not listed read 0.

======== ============= ====== ======= ===================================================
Address  Name          Access Reset   Contents
======== ============= ====== ======= ===================================================
0x00     CONTROL       W      --      bit 0 START, bit 1 ABORT; reads 0
0x01     STATUS        R      0       bits 2:0 phase, bit 3 busy, bit 4 done
0x02     ERROR         R/W1C  0       error flags, section 2.3
0x03     SWEEPS        R/W    6       bits 3:0, Jacobi sweeps of a run (0 to 15)
0x04     LEADING       R/W    4       bits 4:0, leading vectors sent (0 to 16; 17 to 31 read as written, 16 used)
0x05     NOISE_SHIFT   R/W    0       bits 3:0, right shift of every input sample
0x06     CAL_SHIFT     R/W    12      bits 3:0, scale of the whitened samples
0x07     NOISE_COUNT   R      0       noise vectors admitted in this run (16 bits, saturating)
0x08     CAL_COUNT     R      0       calibration vectors admitted in this run (8 bits)
0x09     SKIP_COUNT    R      0       Jacobi pairs skipped in this run (16 bits, saturating)
0x0A     SWEEP_COUNT   R      0       Jacobi sweeps finished in this run
0x0B     ID            R      --      0x414C4343
0x0C     SAT_COUNT     R      0       saturation reports in this run (16 bits, saturating), section 2.4
======== ============= ====== ======= ===================================================

The phase codes in STATUS are 0 IDLE, 1 NOISE, 2 CALIBRATE, 3 SWEEP,
4 OUTPUT and 5 CLEAR. Busy is 1 in every phase but IDLE. Done is set when a
run's end word (aborted or not) has been accepted, and is cleared by START.
STATUS reads NOISE during the clear that START performs, CALIBRATE from the
fourth cycle after the word that completes the first calibration vector is
accepted (while earlier vectors drain and the reciprocals are formed), and
CLEAR during the clear that ABORT performs and while an aborted run waits
for its end word to be accepted.

SWEEPS, LEADING, NOISE_SHIFT and CAL_SHIFT are sampled at START. A write
during a run is stored and used by the next run.

2.3 Error flags
---------------

The error flags are sticky. Writing 1 to a bit clears it, and a flag that is
set in the same cycle as its clear stays set. START clears every flag.

==== ============== ===========================================================
Bit  Name           Set when
==== ============== ===========================================================
0    SATURATION     a rotation, whitening or Jacobi result, or a diagonal, saturated
1    ZERO_DIAGONAL  a diagonal of R was zero when its reciprocal was formed
2    MALFORMED      a partial, interrupted or illegally tagged vector was discarded
3    NOISE_IN_CAL   a complete noise vector arrived in CALIBRATE and was dropped
4    START_BUSY     START was written while busy and was ignored
==== ============== ===========================================================

2.4 Saturation count
--------------------

SAT_COUNT is present from release 1.3 on. In release 1.2 address 0x0C reads 0.

SAT_COUNT counts the saturation reports of the lanes in the current run. A
lane reports a saturated result with a one-cycle pulse, at most one a cycle,
and up to four lanes report in one cycle. Section 2.1 of the specification
lists the results and when two of them share a report. SAT_COUNT adds every
report of a cycle and stops at 0xFFFF. ERROR bit 0 is set by the same
reports, so SAT_COUNT is nonzero exactly when ERROR bit 0 has been set since
START, whether or not a write has cleared the flag since.

The count is a register, and a report is taken at the end of its cycle. A
read returns the value of cycle t+1 (section 2.1), which holds the reports
of cycle t and earlier. A report of cycle t+1 appears in the next read.

The following rules apply.

* START clears SAT_COUNT. A report in the cycle in which START is accepted
  counts in the new run, as it sets ERROR bit 0 there.
* Reports during the clear of R that START performs, and during the clear
  that follows ABORT, are ignored, as for ERROR bit 0.
* After ABORT, SAT_COUNT keeps the reports of the aborted run until the
  next START.
* Reset clears SAT_COUNT, and a write to 0x0C is acknowledged and ignored.
* At 0xFFFF the count stays 0xFFFF. A run of six sweeps rotates 184,320
  rows, so a run that saturates in more than about a third of its results
  reads 0xFFFF.

3 Runs
======

3.1 Normal operation
--------------------

Writing START in IDLE begins a run. START samples the configuration, clears
R, its reciprocals, the counters and the error flags, and enters NOISE.
``in_ready`` rises only after R is clear.

In NOISE each complete noise vector updates the QR triangle. The first
complete calibration vector ends NOISE. It is held in the input stage until
every earlier noise vector has left the triangle and the reciprocals are
formed. CALIBRATE then opens with that vector as its first.

In CALIBRATE exactly 240 calibration vectors are admitted. After the 240th
``in_ready`` stays low until the next run. SWEEP starts when the last whitened
sample has been written, and runs SWEEPS one-sided Jacobi sweeps followed by a
norm pass. OUTPUT then sends the result stream of section 4. STATUS reads
IDLE, with done set, from the second cycle after the end word is accepted.

3.2 Input framing
-----------------

A word is accepted in each cycle in which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` is high only in NOISE and CALIBRATE, while the input
stage can take a word, and never during reset or CLEAR. After an ABORT
write it can still be high in cycle t+2 (section 2.1), and a word accepted
then is discarded with the aborted run.

A vector is 16 words with coils 0 to 15 in order and one tag. A word with
coil 0 always starts a new vector. The framing rules are listed below.

============================================== ==================================================
Word                                           Outcome
============================================== ==================================================
coil 0, no vector open                         kept as the first word
coil 0, vector open                            open vector discarded (MALFORMED), word kept as the first word
expected coil and tag of the open vector       kept; coil 15 completes the vector
any other coil or tag with a vector open       vector and word discarded (MALFORMED), words discarded until coil 0
coil other than 0, no vector open              discarded (MALFORMED)
tag 2 or 3, any coil                           discarded with any open vector (MALFORMED), opens no vector
============================================== ==================================================

A complete vector is handled as follows.

============ ========== =========================================================
Phase        Tag        Outcome
============ ========== =========================================================
NOISE        noise      admitted, NOISE_COUNT counts it
NOISE        calib.     ends NOISE, becomes the first calibration vector
CALIBRATE    noise      dropped, NOISE_IN_CAL
CALIBRATE    calib.     admitted, CAL_COUNT counts it, until 240
============ ========== =========================================================

Each sample is shifted right by NOISE_SHIFT with rounding (half up) as it
is accepted. This applies to noise and calibration samples alike, so that R and
the whitened samples share one scale.

3.3 START, ABORT and reset
--------------------------

Writing START and ABORT in one access performs ABORT alone. START while busy is
ignored and sets START_BUSY. ABORT in IDLE has no effect.

ABORT in NOISE, CALIBRATE or SWEEP enters CLEAR in cycle t+3 (section 2.1),
and ``in_ready`` is low from that cycle. For 16 cycles, t+3 to t+18, the top
and every lane are cleared together with their clocks running, and words
arriving on the ring meanwhile are discarded. The block enters IDLE in cycle
t+19. Nothing is sent on the east port.

ABORT in OUTPUT also enters CLEAR in cycle t+3. The word presented on the east
port in that cycle stays presented until it is accepted, and the rest of the
stream is discarded. An end word with bit 31 set is then sent, and the block
enters IDLE once it has been accepted. This holds even when the presented word
is the run's own end word, which is then followed by the aborted one. ABORT
during CLEAR is ignored. The configuration registers keep their values through
ABORT. NOISE_COUNT, CAL_COUNT, SKIP_COUNT, SWEEP_COUNT and ERROR keep their
values through ABORT until the next START, as SAT_COUNT does (section 2.4). A
MALFORMED or NOISE_IN_CAL event still in the input stage when ABORT is
accepted may be lost.

``rst_n`` must be held low for at least 16 cycles. If ``rst_n`` is first
presented low in cycle c, ``in_ready``, ``out_valid`` and ``reg_ack`` are low
from cycle c+1. If it is presented high from cycle 0 on, they stay low through
cycle 4 and can first be high in cycle 5. A request or word presented
meanwhile is not lost: it is taken once the port is ready. Reset returns every
register to its reset value and the block to IDLE, and clears R even in a lane
whose clock was gated.

4 Result stream
===============

Each run sends one stream on the east port, in the order below. A word is
accepted in each cycle in which ``out_valid`` and ``out_ready`` are both high.
Once ``out_valid`` is high, the word and its type are held until accepted.
``out_data`` and ``out_type`` read 0 from reset until the first word.

========== ====== ========================= =============================================================
Part       Type   Words                     Contents
========== ====== ========================= =============================================================
factor     0      136                       r(i,j) for i = 0 to 15 and j = i to 15, row by row; the diagonal has Q = 0
norm       1      32                        for column j = 0 to 15: bits 31:0 of its norm, then bits 39:32 in bits 7:0
vector     2      16 x LEADING              for each leading column j: V(m,j) for m = 0 to 15
end        3      1                         bit 31 aborted, bits 4:0 the error flags
========== ====== ========================= =============================================================

A norm is the 40-bit sum of I squared plus Q squared over rows 0 to 239 of
the column after the last sweep. The leading columns are those with the
largest norms, in order of decreasing norm, and a tie goes to the lower column
index. V has 14 fraction bits (16384 is 1.0) and is held at rows 240 to 255
of each column.
