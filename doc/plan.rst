Marten-CORR specification
=========================

Marten-CORR is the PMCW range-Doppler correlator of one receive beam. Four
converter lanes bring the X and Y polarizations' I and Q samples in on their
own recovered clocks. The block deskews the lanes in two-clock SRAMs,
removes the tracked carrier offset, correlates each polarization against the
transmitted code at ``LAGS`` range lags, keeps sixteen periods of sums, and
runs a 16-point Doppler FFT, power detection and a lag-Doppler peak search
once per dwell. Detections leave on an AXI4-Stream port. Search and track
control closes the loop on code phase and carrier frequency. Registers and
the code memory are reached over AHB-Lite.

The design is one flat block, ``marten_corr``, in ASAP7. Ports and registers
are specified in the companion document *Marten-CORR interface*.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Sample rate
     - 1.2 GS/s, one complex sample per polarization per ``core_clk`` cycle
   * - Chip rate
     - 600 Mchip/s, so one chip spans two samples and one lag is one sample (12.5 cm)
   * - Code period
     - 1,024 chips, 2,048 samples, 512 lane words
   * - Code sequence
     - eight codes in turn, 8,192 chips, 16,384 samples
   * - Dwell
     - 16 periods, 32,768 core cycles
   * - Lags per polarization
     - ``LAGS``, 40 to 64 in steps of 4 (set at synthesis)
   * - Lane marker
     - every 256 lane words, so two per period; one coincides with the period start
   * - Planned size
     - about 125,000 synthesized cells at ``LAGS`` = 40 (126,450 in the first synthesis), 13 SRAM macros
   * - Outline
     - 50% utilization of the frozen netlist counting macros, 2:1 and long east-west (313.2 x 157.68 um)

Elaboration stops on a ``LAGS`` outside 40 to 64 or not a multiple of 4,
because the period-buffer layout below needs ``LAGS/4`` whole words per SRAM
per period and sixteen periods of them must fit in 256 words.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 0.833 ns
     - everything except what follows
   * - ``rx0_clk`` to ``rx3_clk``
     - 3.333 ns
     - lane N's input register, marker logic, write pointer and elastic-buffer write port
   * - ``hclk``
     - 2.5 ns
     - AHB slave, register file and the hclk half of the configuration handshake

The lane clocks are frequency-locked to ``core_clk`` but of unknown and
wandering phase, so the three groups are treated as asynchronous. Every
flip-flop uses a synchronous reset, since no ASAP7 scan flip-flop has an
asynchronous one.

.. list-table::
   :header-rows: 1

   * - Reset
     - Handling
     - Clears
     - Minimum length
   * - ``core_rst_n``
     - asynchronous, two-flop synchronizer in ``core_clk``
     - the whole core domain: read schedule, period and dwell counters, track control (back to acquisition), staged and applied configuration, counters, detection FIFO and stream; not the register link's read data
     - 12 ``core_clk`` cycles and 4 ``hclk`` cycles (10 ns)
   * - ``rxN_rst_n``
     - asynchronous, two-flop synchronizer in ``rxN_clk``
     - lane N's write side only: input register, alignment state, write pointer
     - 4 ``rxN_clk`` cycles
   * - ``hresetn``
     - deasserted synchronously to ``hclk`` (AMBA), used directly and timed as an AHB input
     - AHB slave state and register file (back to reset values), handshake request; not the handshake payload
     - 4 ``hclk`` cycles

What the other domains see:

* During and after ``core_rst_n`` the hclk side reads the core as "in reset".
  A core-side access that is outstanding when the core enters reset ends with
  an ERROR response and its request is withdrawn. One that the core had
  already answered can instead end OKAY, a read with the data that the core
  served. Once the core leaves reset
  the hclk side sends the whole register image again. Core-side accesses
  answer ERROR until the image is acknowledged. The core ignores period
  strobes until the image has been applied, so the read schedule never starts
  with reset values of ``RELEASE_DELAY``.
* ``rxN_rst_n`` alone: the core finds lane N unaligned and reads zeros from
  it. The lane realigns on its next marker and the core admits it again at the
  next read of address 0, with no change to the read schedule.
* ``hresetn`` alone: the register file returns to its reset values and the
  whole image is sent again, so both domains hold the same configuration
  afterwards. The handshake payload registers are not reset and stay stable
  until the core has finished or dropped the request, so the core never
  captures a half-changed address or data word. After ``hresetn`` the hclk
  side starts no request until the core's acknowledge is low.
* No port accepts a transfer while the logic behind it is in reset:
  ``det_tvalid`` falls at the fourth ``core_clk`` edge after ``core_rst_n``
  is asserted and stays low while it is asserted, ``hreadyout`` is high and no
  transfer is taken during ``hresetn``, and a lane writes nothing in reset.

Lane receiver
-------------

Each lane word is 42 bits, launched on the rising edge of its lane clock and
registered at the pin.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0], [19:10], [29:20], [39:30]
     - samples 0 to 3, 10-bit two's complement, oldest in [9:0]
   * - [40]
     - alignment marker
   * - [41]
     - error flag from the PHY

After its reset a lane writes nothing until it sees a marker, which it writes
at address 0 of its elastic buffer. From then on it writes every word at the
next address. The write pointer has 6 bits and the buffer address is its low
5 bits. Since 256 is a multiple of 64, every later marker must land at
pointer 0. A marker anywhere else counts a slip, clears the aligned state and
writes nothing more until the next marker, which again goes to address 0.
The write pointer leaves the lane in Gray code.

The elastic-buffer entry has 46 bits: the 42-bit word in [41:0] and one even
parity bit per sample in [45:42] (bit 42 for sample 0). A parity bit is the
XOR of its sample's ten bits.

The lane also receives the core's read pointer in Gray code through a
two-flop synchronizer. While that pointer is moving (it changes once per lane
cycle when the core reads), a write made with an occupancy
(the write pointer after the write minus the synchronized read pointer,
modulo 64) above 24 is reported to the
core as an overrun event. The pointer counts as moving when the value that the
write is judged against and the value before it were each reached by a step
of one or two words. A jump of the pointer, as at a core reset or a restart,
is therefore never judged. The core takes overrun events only while its read
schedule runs.

Slips and overruns reach the core as toggles. The lane sends its reset state
to the core as well, one lane cycle ahead of the toggles' return to 0. The
core ignores the toggles during either side's reset and for three cycles after
a core reset, so no reset is counted as a slip or an overrun, and no event
still on its way at a core reset is counted after it.

Release and unpack
------------------

The core counts cycles in periods of 2,048 from the first period strobe that
it accepts. The first strobe accepted after reset or after a
``RELEASE_DELAY`` change starts the read schedule. Later strobes are only
checked. A strobe that starts the read schedule or arrives when the period
counter is at a period start is in place. Any other strobe is misplaced: it
is counted in ``STROBE_ERRORS``, realigns the counter, restarts the read
schedule at that strobe and restarts acquisition. A missing strobe is not an
error. ``CONTROL.RESTART`` restarts acquisition only, and the read schedule,
the dwell numbers and the NCO phase go on.

Let edge E0 be the ``core_clk`` edge that samples the accepted strobe at the
pin. The elastic buffers capture read address 0 at edge E0 + RD + 1, and one
further word every four cycles, for all four lanes in the same cycle. RD is
``RELEASE_DELAY``, except that a value below 6 acts as 6 (see the code
generator below). The read pointer is 6 bits and runs continuously;
it leaves the core in Gray code towards each lane. At a restart the old
schedule's last read is at edge E0 + 1 at the latest, every sample not
unpacked by that edge is dropped, and the read pointer then holds until
address 0 is read.

For each word read, lane N's state is judged from its synchronized write
pointer W and the read pointer R. The occupancy is (W - R) modulo 64. A word
with occupancy 0 or above 32 has not been written yet and is late: its
samples are zeroed and ``LATE_WORDS`` counts it. A lane is usable from a read
of address 0 at which it is aligned and not late, until its aligned state
falls. Samples of an unusable lane are zero. A word whose error flag is set
or whose parity does not match is zeroed and counted in ``ERROR_WORDS``.

The unpacker emits one sample per cycle per lane, oldest first. Lanes 0 and 1
are X-I and X-Q, lanes 2 and 3 are Y-I and Y-Q.

Samples are numbered n = 0, 1, ... from the first sample of the read
schedule. Sample n belongs to period p = n div 2048 and dwell d = n div 32768
(counted from the schedule's start; the dwell number itself keeps counting
across restarts, see below). Each sample carries a tag:

* period start (n mod 2048 = 0) and the period index within the dwell, p mod 16
* first of dwell (n mod 32768 = 0) and the dwell parity
* restart (the first sample of a schedule), so that the partial period in the
  accumulators at a restart is discarded
* marker, the OR of the usable lanes' marker bits on the first sample of a
  word (a word zeroed for its error flag or parity keeps its marker)

Dwell numbers count from 0 after ``core_rst_n``. A restart cuts the current
dwell short unless the first word of the next dwell was read before the
restart's edge E0. A dwell cut short gives no results, and the first dwell
of the new schedule takes its number again. It therefore writes the same
period-buffer half, never the half that the Doppler engine may still be
reading for the dwell before.

Dwell settings
--------------

At each dwell start the core applies one set of values, the dwell settings,
and keeps them in a record for that dwell (two records, by dwell parity):
dwell number, mode (acquisition or track), mode epoch, code phase P, NCO
frequency word F, ``SHIFT`` and ``DET_THRESHOLD``. The other configuration
registers are taken from the staged configuration when they are used. A
``SHIFT`` or ``DET_THRESHOLD`` write staged by the time a dwell's first
sample is unpacked applies to that dwell.

Track control writes the next setting (P and F). The next setting is latched,
with track control's mode and epoch, as sample 32,512 of each dwell is
unpacked (n mod 32768 = 32,512), and the latched value is applied at the
next dwell start. At a restart the latch takes the
restart values three cycles after E0, which track control has set within
two cycles of the restart, so that the code generator can fetch the first
words before sample 0.

NCO and derotators
------------------

One 32-bit phase accumulator serves both polarizations. Its phase is 0 for
sample 0 of a schedule and advances by the dwell's F after every sample:
theta(n+1) = theta(n) + F(n), modulo 2^32.

The quarter-wave table has 256 entries,

    T[i] = round(16383 * sin((2i + 1) * pi / 1024)),   i = 0 .. 255,

so the half-step offset makes the quarter waves fold exactly. With
q = theta[31:30] and i = theta[29:22], sine and cosine are:

.. list-table::
   :header-rows: 1

   * - q
     - s
     - c
   * - 0
     - T[i]
     - T[255-i]
   * - 1
     - T[255-i]
     - -T[i]
   * - 2
     - -T[i]
     - -T[255-i]
   * - 3
     - -T[255-i]
     - T[i]

Each polarization's sample x = xi + j xq (10-bit) is rotated by e^(-j theta):

    yi = sat12((xi * c + xq * s + 2048) >>> 12)
    yq = sat12((xq * c - xi * s + 2048) >>> 12)

where sat12 clamps to [-2047, +2047]. The clamp is symmetric so that a
negated sample still fits 12 bits. The gain is 16383/4096, about 4, so a
full-scale sample near 45 degrees saturates. The derotator has six pipeline
stages from the unpacked sample to the derotated one.

Code generator
--------------

The code SRAM (256 x 32) holds the eight 1,024-chip codes in turn: word a
holds chips 32a to 32a + 31 of the 8,192-chip sequence, chip 32a + j in bit j.

Code phase P is 22 bits, 14 integer bits and 8 fractional bits, in samples.
The code uses only the integer part P_int. For sample n of dwell d, with
n14 = n mod 16384,

    m(n) = (n14 - P_int(d)) mod 16384
    b(n) = bit m[5:1] of code word m[13:6]

so acquisition can find the code index (P_int div 2048) as well as the
delay. Chip value b maps to the sign (-1)^b. The reader takes one word every
64 samples into a double buffer and fetches the first two words of the next
dwell ahead of the dwell start, so the SRAM is busy in fewer than one cycle
in 32. AHB accesses to the code SRAM take a cycle that the reader does not
need. A dwell reading the code while software writes it sees each word
before or after the write, and the order is free.

A restart leaves the reader little time. The latch takes P at E0 + 3, the
reader forms the start address at E0 + 4, and the two words reach their
registers at edges E0 + 7 and E0 + 8. Sample 0 moves them into the double
buffer when it is unpacked, at edge E0 + RD + 3, so RD must be at least 6.
That is why a ``RELEASE_DELAY`` below 6 acts as 6. Every schedule start has
this timing, whether after a reset, a misplaced strobe or a ``RELEASE_DELAY``
change.

Correlator bank
---------------

A code chain delays the chip stream by one sample per lag and is shared by
both polarizations: lag k sees c_k(n) = b(n - k), with b = 0 before sample 0
of the first schedule after reset. After a later restart, the chips that
lag k uses for the schedule's first k samples are free. Across a dwell
start, lag k uses the previous dwell's code for the new dwell's first k
samples.

Each lag cell of each polarization keeps an I and a Q accumulator and adds
the code-signed derotated sample every cycle:

    S(P, k, p) = sum over n in period p of y_P(n) * (-1)^c_k(n)

The code-signed sample is at most 2,047 in magnitude and a period holds
2,048 samples, so the exact sum is at most 4,192,256 and fits 23 bits signed
(the exact bit growth of a sum of 2^11 terms of 12 bits, as in *Generic Model
Library for Rapidly Prototyping Real-Time Two-Dimensional Convolvers*,
section 3.3). The add closes in one cycle. When the period-start sample
arrives, the accumulator's sum moves to the cell's dump register and the
accumulator restarts with that sample, so no sample is lost.

Samples reach the cells through a registered repeater tree of three stages,
the same depth to every cell. The lag-zero accumulator holds sample 0 of a
period at edge E0 + RD + 13:

.. list-table::
   :header-rows: 1

   * - Step
     - Edge after E0
   * - read address 0 captured by the elastic buffers
     - RD + 1
   * - buffer output register
     - RD + 2
   * - unpacked sample 0
     - RD + 3
   * - derotated sample 0 (six stages)
     - RD + 9
   * - lag-cell input register (three repeater stages)
     - RD + 12
   * - sample 0 in the lag-zero accumulator
     - RD + 13

Dump and narrowing
------------------

Each polarization's dump registers form a shift chain that drains one complex
sum per cycle towards lag LAGS-1, so lag LAGS-1 leaves first and lag 0 last.
The dump of the period before a restart is discarded. Each component is
narrowed by

    y = sat16(S >>> SHIFT),   SHIFT = 0 .. 7

an arithmetic shift followed by a monotonic clamp to [-32768, 32767], as in
the saturated narrowing of *An Ultra-Compact Streaming 3 x 3 Convolution
Accelerator*, section 3.3, and the scaling shift of the generic model library,
section 3.4. SHIFT is the value of the dwell that the period belongs to, taken
from that dwell's record, so a SHIFT change never rescales part of a dwell.

Period buffer
-------------

Eight 256 x 64 SRAMs form two halves; half h is SRAMs 4h to 4h + 3. Dwell d
writes half d mod 2 while the Doppler engine reads the other. The sums of lag
k, period p (0 to 15 within the dwell) are one word:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - SRAM
     - 4h + (k mod 4)
   * - address
     - p * LAGS/4 + (k div 4)
   * - data [15:0], [31:16]
     - X I, X Q
   * - data [47:32], [63:48]
     - Y I, Y Q

One period is LAGS words, LAGS/4 in each SRAM, so sixteen periods fill
4 * LAGS of the 256 words, which is why LAGS stops at 64. The writer takes
half and address from the dump's tag, never from the strobe.

Doppler engine
--------------

The engine starts when period 15 of a dwell has been written. For each lag
k = 0 .. LAGS-1 in turn it reads the sixteen words of that lag and runs one
16-point FFT for each polarization, with one butterfly per cycle.

The FFT is radix-2, decimation in time, with the inputs in bit-reversed
order: v[rev4(p)] = z_p. Stages s = 0 to 3 have span h = 2^s. For each group
start g (a multiple of 2h) and j = 0 .. h-1, with a = v[g+j],
b = v[g+j+h] and twiddle index t = j * 8 / h:

    u_re = (b_re * w_re(t) - b_im * w_im(t) + 8192) >>> 14
    u_im = (b_re * w_im(t) + b_im * w_re(t) + 8192) >>> 14
    v[g+j] = a + u,   v[g+j+h] = a - u

The twiddles are w(t) = round(16384 * e^(-j 2 pi t / 16)):

.. list-table::
   :header-rows: 1

   * - t
     - w_re
     - w_im
   * - 0
     - 16384
     - 0
   * - 1
     - 15137
     - -6270
   * - 2
     - 11585
     - -11585
   * - 3
     - 6270
     - -15137
   * - 4
     - 0
     - -16384
   * - 5
     - -6270
     - -15137
   * - 6
     - -11585
     - -11585
   * - 7
     - -15137
     - -6270

The output v[b] is Doppler bin b. Inputs are at most 32,768 in magnitude per
component, so an output is at most 16 * 32768 * sqrt(2) = 741,455 plus
rounding, and 22-bit signed values hold every stage. Bin b's power is

    P(k, b) = sq(X_re >>> 5) + sq(X_im >>> 5) + sq(Y_re >>> 5) + sq(Y_im >>> 5)

The twiddle magnitude is slightly above 16,384, so a shifted component can
reach 23,172 and a term 23,172^2, just above 2^29. Four such terms stay
below 2^32, so P fits 32 bits unsigned.

Peak search
-----------

Neighbours of (k, b) are E = P(k-1, b), L = P(k+1, b) (0 outside the window),
Dm = P(k, b-1 mod 16) and Dp = P(k, b+1 mod 16). A detection is a bin with
P > ``DET_THRESHOLD`` (the dwell's value) and P greater than or equal to each
of its four neighbours. Detections are emitted in order of lag, then bin.
The dwell's peak is the greatest P, the first in that order on a tie, kept
with its E, L, Dm and Dp for track control. The engine takes at most 128
cycles per lag, under 8,200 cycles for LAGS = 64.

Detection stream
----------------

A FIFO of sixteen 64-bit words feeds the AXI4-Stream output register. Each
dwell gives its detection words and then three summary words, the last with
``det_tlast``. Formats are given in *Marten-CORR interface*.

A detection enters the FIFO only if at least four words are free (itself and
the dwell's summary) and the pending summary register is empty; otherwise it
is dropped and counted. A summary goes into the FIFO when three words are
free and the pending register is empty. Otherwise it waits in the pending
register; a summary that finds the pending register full is merged into it:
the merged summary takes the newer dwell's fields and adds up the dropped
counts, and its dropped-dwell count grows by one. A dwell that delivered any
detection always finds room for its own summary, so every delivered
detection is followed by the summary that ranges it. The pending summary
goes into the FIFO as soon as three words are free, one word per cycle, and
the register is empty again from the first of those cycles. A summary that
arrives in the cycle in which the pending register would empty is merged
first, and the merged summary leaves one cycle later. A summary that arrives
in either of the other two cycles waits in the register on its own and
follows. No detection enters the FIFO during the three cycles. The sample
path never stalls.

Search and track control
------------------------

Track control has two modes, acquisition and track, and a 2-bit mode epoch
that counts up at every mode change and restart. Two bits are needed because
a lock and a restart can both come while one dwell is in flight. The results of dwell d arrive
during dwell d+1 and set the next setting, which is applied at dwell d+2.
Results of a dwell whose epoch is not the current one are ignored: the
dwell in flight at a change of mode neither steps nor counts toward loss.

An acquisition step starts from the newest setting, the one that the next
setting holds when dwell d's results are used. That is P(d+1), the setting
of the dwell in flight, since the next setting is latched before each dwell
start and a dwell's results cannot arrive before the dwell ends. So every
acquisition dwell searches a new phase, CODE_STEP after the one before it.
This holds whether dwell d had no peak over ``ACQ_THRESHOLD`` or had one with
``TRACK_EN`` clear. Every other update starts from dwell d's own recorded
setting, never from the live one: centring on a peak (the peak lag is
relative to dwell d's window), the track updates and the step out of a lost
track.

The track control makes the acquisition step without a second input to its
code-phase adder: in the state before the add, an acquisition step loads
the dwell's own-setting register again from the next-setting register, and
the add then starts from it as for every other update.

Errors are in units of 1/256 sample or 1/256 bin. With peak lag k, peak bin
b and bs = b for b < 8, else b - 16::

    frac(A, B) = sign(A - B) * floor(|A - B| * 256 / (A + B)),  0 if A + B = 0
    e_code = (k - LAGS/2) * 256 + frac(L, E)
    e_freq = bs * 256 + frac(Dp, Dm)

The error is the peak's distance from the window centre (or from bin 0) plus
the neighbours' fraction, so whole-lag and whole-bin offsets are corrected.
One serial divider computes both fractions. One bin is 2^17 in F, so
e_freq * 2^9 is the frequency error in F units.

.. list-table::
   :header-rows: 1

   * - Case
     - Next P
     - Next F
     - Mode
   * - acquisition, peak P not above ``ACQ_THRESHOLD``, or above it with ``TRACK_EN`` clear
     - P(d+1) + CODE_STEP * 256
     - F(d)
     - acquisition
   * - acquisition, peak above ``ACQ_THRESHOLD``, ``TRACK_EN`` set
     - P(d) + (k - LAGS/2) * 256
     - F(d) + bs * 2^17
     - track (loss count 0)
   * - track, peak not below ``TRACK_THRESHOLD``
     - P(d) + (e_code >>> CODE_GAIN)
     - F(d) + ((e_freq * 2^9) >>> FREQ_GAIN)
     - track (loss count 0)
   * - track, peak below ``TRACK_THRESHOLD``, loss count + 1 < ``LOSS_DWELLS``
     - unchanged
     - unchanged
     - track (loss count + 1)
   * - track, peak below ``TRACK_THRESHOLD``, loss count + 1 at least ``LOSS_DWELLS``
     - P(d) + CODE_STEP * 256
     - F(d)
     - acquisition

P wraps modulo 2^22 (16,384 samples) and F modulo 2^32. The gains are
shifts of 1 to 7 (0 acts as 1 and reads back as 0), so each loop is stable:
x(n+2) = (1 - g) x(n) with g at most 1/2. A ``LOSS_DWELLS`` of 0 acts as 1
and reads back as 0.
In acquisition F(d+1) equals F(d), so the acquisition row may take F from
either.

A restart sets the next setting to P = ``CODE_PHASE_INIT`` * 256 and
F = ``NCO_INIT``, as the two registers stand at the restart, sets the mode to
acquisition and changes the epoch. Values written to them later wait for the
next restart. Restarts come from ``core_rst_n``, a misplaced strobe, a
``RELEASE_DELAY`` change (at the next strobe) and ``CONTROL.RESTART`` (at the
write). The read schedule goes on through a ``CONTROL.RESTART``, so the first
dwell to run with the restart values is the one after the next latch point.

After a restart or a loss of lock the first acquisition phase is searched by
two dwells, because the next setting does not change while the results of
the dwell in flight are ignored, and every later dwell searches a new phase.
Counting dwells from 0 at a restart, with ``CODE_STEP`` = ``LAGS``:

.. list-table::
   :header-rows: 1

   * - Dwell
     - P
   * - 0
     - ``CODE_PHASE_INIT``
   * - j, from 1 on
     - ``CODE_PHASE_INIT`` + (j - 1) * ``CODE_STEP``, so dwell 1 searches dwell 0's phase again
   * - k + 1, for a target k windows from ``CODE_PHASE_INIT`` (k at least 1)
     - the window that holds the target, which the dwell finds
   * - k + 3
     - centred on the target, first dwell in track

For example, with ``CODE_STEP`` = 40, ``CODE_PHASE_INIT`` = 0 and a target at
210, dwell 6 runs at 200 and finds it at lag 10, and dwell 8 runs at P = 190
with the target at lag 20. A whole search of the 16,384-sample sequence
takes 16,384 / ``CODE_STEP`` dwells, 410 at ``LAGS`` = 40 (11.2 ms).

Lane latency
------------

The arrival window: the latest lane's marked word reaches its pin between 0
and 4 core cycles (one word) after E0, and the other lanes up to eight words
earlier. RD must cover the pin-to-buffer path of the latest lane:

.. list-table::
   :header-rows: 1

   * - Step, from the latest lane's marked word at its pin
     - Core cycles
   * - to the lane input register (next lane edge, 0.40 to 1.30 ns after launch)
     - 2.4 to 3.5
   * - to the elastic-buffer write and pointer update (next lane edge)
     - 4
   * - Gray pointer through two synchronizer flip-flops
     - 2 to 3
   * - latest lane's phase within one word, and one word of margin in RD
     - up to 8
   * - buffer read and output register
     - 2
   * - unpack
     - 1
   * - derotator
     - 6
   * - repeater tree and lag-zero add
     - 4
   * - total
     - at most 32 of 40

With the reset value RD = 18 the latency from E0 to lag zero is exactly
RD + 13 = 31 cycles, whatever the lanes' phases and skews within the window,
and at most 31 cycles from the latest lane's pin. A ``RELEASE_DELAY`` below 6
acts as 6, so the latency is then 19 cycles.

``LANE_LATENCY`` reports the cycles from E0 of the last in-place strobe to the
first marked word that reaches lag zero after it. That is the strobe's own
marked word, RD + 13 cycles later. A misplaced strobe neither restarts nor
stops the count. If it comes RD + 2 or more cycles after the in-place strobe,
the marked word has already been unpacked and goes on to lag zero, so the
register still reads RD + 13. An earlier one drops the word with the rest of
the schedule, the new schedule reads the same word again from address 0, and
the register gives that later arrival, RD + 13 plus the misplaced strobe's
offset. If no marked word arrives within 255 cycles, the register keeps its
old value.

Floorplan and clocking
----------------------

See *Marten-CORR integration notes* for the floorplan, pin sides and clock
trees.
