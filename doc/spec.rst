gfec specification
==================

gfec is the echo canceller of a DAB/DAB+ on-channel repeater. It takes
complex samples from the down-converter's ADC on the west edge, subtracts an
adaptive estimate of the repeater's own signal coupled back from the transmit
antenna, and drives the up-converter's DAC on the east edge. The core runs on
one 114.688 MHz clock (8.72 ns) from a pad. One complex sample arrives every
56 core cycles (2.048 MS/s), so every unit works in a fixed 56-cycle
schedule.

The chip is built in IHP SG13G2 with a 59-pad ring (43 signal and 16 supply
pads). It has ``LANES`` = 3 FIR lanes of 56 taps (168 taps, 82 us span),
seven SRAMs, full scan, memory BIST and an IEEE 1149.1 TAP. Ports, registers,
the SPI frame and the TAP are specified in the interface document.

Signal model
------------

We write x(n) for the received sample after DC removal, y(n) for the
transmitted sample (the DAC word pair), and s(n) for the off-air signal
that the repeater must pass on. The antenna coupling adds a filtered copy of
y to the input::

    x(n) = s(n) + sum_k h(k) y(n - k)

The chip estimates the coupled part with an FIR filter of 56 ``LANES``
complex taps
w(k) placed at the loop delay D::

    yhat(n) = sum_{k=0}^{56 LANES - 1} w(k) y(n - D - k)
    e(n)    = x(n) - yhat(n)
    y(n)    = sat(round(g e(n)))

and adapts the taps by LMS, ``w(k) += mu e(n) conj(y(n - D - k))``. The
taps model the path after the gain, so they stay valid when the gain
changes.

Number formats
--------------

All values are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift right. ``sat_N`` clips to the range of an N-bit signed
integer. ``rnd_k(v)`` is ``(v + 2^(k-1)) >>> k``, which rounds half up.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - fraction bits
     - note
   * - ADC word, DAC word, y
     - 12
     - 0
     - sample units (LSB)
   * - DC estimate accumulator
     - 24
     - 12
     - per component
   * - x after DC removal
     - 12
     - 0
     -
   * - tap w
     - 16
     - 14
     - range -2 to 2, per component
   * - product w y, one component
     - 29
     - 14
     - exact
   * - lane accumulator
     - 35
     - 14
     - exact over 56 products
   * - lane sum
     - 24
     - 8
     - ``sat_24(rnd_6(acc))``
   * - yhat
     - 26
     - 8
     - exact sum of the lane sums
   * - e (full)
     - 27
     - 8
     - ``(x << 8) - yhat``, exact
   * - residual e_r
     - 16
     - 4
     - ``sat_16(rnd_4(e))``
   * - gain g
     - 16 unsigned
     - 12
     - 0x1000 is unity
   * - y
     - 12
     - 0
     - ``sat_12(rnd_16(e_r * g))``
   * - scaled residual me
     - 16
     - 4
     - ``rnd_a(e_r)``, or ``e_r`` when a = 0
   * - update term u
     - 29
     - 4
     - ``me * conj(yr)``, exact
   * - tap step
     - 17
     - 14
     - ``rnd_12(u)``

DC removal
~~~~~~~~~~

Each component has its own 24-bit accumulator ``acc`` (reset 0). For every
captured word ``r``, x is formed with the accumulator as it was before the
word, and the accumulator is then updated::

    dc   = acc >>> 12
    x    = DCR_EN ? sat_12(r - dc) : r
    acc <= acc + (((r << 12) - acc) >>> 10)

The accumulator runs whether or not DC removal is enabled. The time constant
is 1,024 samples (0.5 ms), well below the lowest DAB subcarrier spacing of
1 kHz.

FIR and output stage
~~~~~~~~~~~~~~~~~~~~

For lane L (0 to ``LANES``-1) and tap position k (0 to 55), the complex
product is ``p = w(56L+k) * y(n - D - 56L - k)`` with
``p_re = w_re y_re - w_im y_im`` and ``p_im = w_re y_im + w_im y_re``. The
lane accumulator adds the 56 products exactly. The lane sum is
``sat_24(rnd_6(acc))`` per component, yhat is the exact sum of the lane sums,
and then, per component::

    e   = (x << 8) - yhat
    e_r = sat_16(rnd_4(e))
    y   = muted ? 0 : sat_12(rnd_16(e_r * g))

g is the effective gain of the sample (see start-up gain). A DAC word is
counted as saturated when ``sat_12`` clips it and it is not muted.

LMS update
~~~~~~~~~~

The step exponent a is ``MU_TRAIN`` for a sample in a training window and
``MU_DATA`` otherwise (including while unlocked). With yr the regressor of
the tap::

    me   = (a == 0) ? e_r : rnd_a(e_r)
    u_re = me_re yr_re + me_im yr_im
    u_im = me_im yr_re - me_re yr_im
    w   <= sat_16(w + rnd_12(u))         per component

With the reset values (a = 6 in training, 10 in data), the step is
2^-28 and 2^-32 in sample units, about a third of the stability bound for a
signal of -10 dBFS over 168 taps.

Sample schedule
---------------

The word timer counts the core cycles of a sample period as ``s`` = 0 to 55.
"At ``s`` = k" means at the rising ``core_clk`` edge after which the counter
reads k. Period n is the period in which sample n is captured.

.. list-table::
   :header-rows: 1

   * - s
     - event
   * - 0, 28
     - ``adc_clk`` and ``dac_clk`` rise (high for s = 0 to 13 and 28 to 41)
   * - 1
     - ``adc_iq`` and ``dac_iq`` fall, Q word of sample n-1 loaded into the
       output pad register
   * - 20
     - input pad register captures the I word of sample n
   * - 29
     - ``adc_iq`` and ``dac_iq`` rise, I word of sample n loaded into the
       output pad register
   * - 48
     - input pad register captures the Q word of sample n
   * - 12 of period n-1 to 11 of period n
     - FIR pass for yhat(n)
   * - by 21
     - yhat(n) at the subtractor
   * - by 52
     - e_r(n), both components, at the update engine

``adc_iq`` is high across the ``s`` = 0 edge, which launches the I word at
the ADC, and low across the ``s`` = 28 edge, which launches the Q word. It
changes at s = 1 and 29, half a word away from both edges, so the ADC samples
a settled level. ``dac_iq`` has the same waveform and is high while
``dac_data`` holds the I word.

The ADC launches a word at its ``adc_clk`` edge (s = 0 or 28) and its data is
valid at most 110 ns later. The chip captures 20 cycles after the launch,
and the next word is launched 8 cycles after the capture. The output pad
register loads 9 cycles after the input pad register and the DAC captures
on the next ``dac_clk`` edge, 27 cycles later. The margins are derived under
"Sizes and margins". So every word leaves the DAC pins exactly 56 cycles (488.28 ns) after it
entered at the ADC pins, in every configuration.

Datapath timing
~~~~~~~~~~~~~~~

Inside the core every unit decodes the counter. A register "at s = k" holds
its new value while the counter reads k. A macro request "at s = k" is on
the macro pins while the counter reads k and is sampled by the edge that
follows. For the sample period of x(n):

.. list-table::
   :header-rows: 1

   * - s
     - unit
     - event
   * - 0
     - all
     - register settings taken for this period, clear point pulse
   * - 2
     - delay line
     - write of y(n-1) on the pins
   * - 3
     - delay line
     - lane 0 read of y(n+1-D) on the pins
   * - 6
     - delay line
     - y(n+1-D) in lane 0's input register
   * - 9 to 16
     - delay line
     - estimator reads on the pins, one lag a cycle
   * - 11
     - FIR lanes
     - last cycle of the pass of yhat(n), every lane takes its incoming
       sample for the next pass
   * - 12
     - FIR lanes
     - first cycle of the pass of yhat(n+1)
   * - 17
     - FIR lanes, update engine
     - lane sums of yhat(n), scaled residual of e_r(n-1) for the pass of
       yhat(n+1)
   * - 18
     - adder tree
     - half sums
   * - 19
     - adder tree
     - yhat(n), zero inside the freeze
   * - 22
     - receive front end
     - x_re(n) after DC removal
   * - 23 to 28
     - output stage
     - I word: difference, residual, two gain partial products, product,
       rounded and saturated word
   * - 50
     - receive front end
     - x_im(n) after DC removal
   * - 51 to 0
     - output stage
     - Q word, same stages
   * - 52
     - output stage
     - e_r(n), both components, to the update engine
   * - 54
     - frame timing
     - lock and training flags of sample n

The output stage takes yhat three cycles after it settles, and the
residual and the words of one sample share every pipeline stage, the I
word 28 cycles ahead of the Q word. ``mute`` is sampled at s = 28 and 0,
one cycle ahead of each load of the output pad register.

FIR lanes and banks
-------------------

Lane L holds taps 56L to 56L+55 and its window is y(n-D-56L-k) for k = 0 to
55. Each lane owns two 64x64 SRAMs:

* the tap bank, word j holding taps 2j (bits 31:0) and 2j+1 (bits 63:32),
  each as I in the low and Q in the high 16 bits, words 0 to 27 used;
* the history bank, a circular store of 128 samples, two a word, each as I
  and Q sign-extended to 16 bits. A lane keeps its 56-sample window, the two
  samples beyond it that the update needs, and the sample being written.

In each pass a lane writes its incoming sample with the bit mask, reads 28
tap words and 28 history words, and does one complex MAC a cycle. The window
moves by one sample a pass, so on every other pass (the straddle pass) a tap
word's two samples lie in two history words; the lane then keeps the last
sample from a register instead of reading a 29th word. Lane 0's incoming sample for the pass of yhat(m) is
y(m-D), read from the delay line. Lane L+1's incoming sample for that pass
is y(m-D-56L-56), which is lane L's position k = 55 in the pass of
yhat(m-1). Lane L reads that word first in its pass, so the sample reaches
lane L+1 a whole pass before lane L+1 reads it.

Update schedule
~~~~~~~~~~~~~~~

The update engine serves one lane in the pass of yhat(m), with
the residual e_r(m-2) and, for tap k of the lane, the regressor
yr = y(m-2-D-56L-k). In that pass the regressor sits two positions further
along the window (k+2) than the sample that the FIR reads with the same
tap. The update engine makes no bank reads of its own: its regressor is the
FIR's sample stream delayed by two taps, and the regressors of taps 54 and
55 sit in the hand-over registers. The FIR of the served lane uses the taps as they were before
the pass, and the new taps are read from the next pass on. In the served
lane the tap bank does 28 reads and 28 writes a pass; the last writes spill
into the odd cycles of the next pass. Every lane has the same number of
register stages to the update engine and to the adder tree.

With c the last clear point (below), the pass of yhat(m) serves lane
``(m - c) mod LANES``.

An update is skipped (the taps stay as read) when ``ADAPT`` is 0, when the
pass lies in the freeze after a clear point (m < c + 256), or when either
DAC word of sample m-2 was muted. ``ADAPT`` and the step exponents are taken
at s = 0, so the pass of yhat(m) uses the values of period m-1.

Pass timing and bank ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

We count the cycles of a pass as c = 0 to 55, with c = s - 12 modulo 56.
The pass of yhat(m) runs from s = 12 of period m-1 to s = 11 of period m,
and every lane runs its pass in the same cycles. Each lane counts its
passes from the live start, so the pass of yhat(m) has the parity of m,
with sample 0 the first live sample.

In the history bank, position p (modulo 128) is held in word p/2, in the
low half for even p and in the high half for odd p. In the pass of yhat(m)
the incoming sample is written to position m and tap k uses position m-k.
We call a pass aligned when m is odd, since its window m-55 to m then starts
at the low half of a word, and straddle when m is even.

The lane multiplies its taps in the order 55 down to 0. Tap word 27-i is read
at c = 2i, and tap 55-c with its sample reaches the operand registers in
cycle c+3. Its product is added at the end of cycle c+4. The sum of tap 0
is therefore complete in cycle 4 of the next pass, when it is rounded into
the lane sum (s = 17).

.. list-table:: Tap bank, both parities
   :header-rows: 1

   * - pass cycle
     - request on the pins
   * - 0, 2, ..., 54
     - read of word 27 - c/2
   * - 11, 13, ..., 55
     - served lane only: write of word 27 - (c-11)/2 (words 27 to 5)
   * - 1, 3, 5, 7, 9
     - lane served in the previous pass only: write of words 4 to 0

.. list-table:: History bank
   :header-rows: 1

   * - 
     - aligned pass (m odd)
     - straddle pass (m even)
   * - reads
     - c = 0, 2, ..., 54, the word holding position m-54+c
     - c = 1, 3, ..., 55, the word holding position m-54+c
   * - incoming sample written
     - c = 1, high half, bit mask
     - c = 0, low half, bit mask
   * - sample of tap 55 (position m-55)
     - from the word read at c = 0
     - kept in a register from the aligned pass before
   * - port cycles
     - 29 of 56
     - 29 of 56

A read is placed one cycle before the first of its two samples is needed,
which puts the reads of the two parities on opposite cycles and leaves the
other cycles for the write. In a straddle pass the word of position m-55 is
not read again, because a read at c = 55 of the aligned pass before would
replace the pin register before its last sample is taken.

.. list-table:: Delay line, every period n
   :header-rows: 1

   * - s
     - request on the pins
   * - 2
     - write of y(n-1) at address (n-1) mod 512
   * - 3
     - read of y(n+1-D) for lane 0
   * - 9 to 16
     - estimator reads of y(n-1-m) for its eight lags m
   * - port cycles
     - at most 10 of 56

Update lag and hand-over
~~~~~~~~~~~~~~~~~~~~~~~~

The update engine loads e_r(m-2), scaled by the step of sample m-2, at
s = 17 of period m-1 (c = 5 of the pass of yhat(m)), when tap 55 of the
served lane reaches it. Tap 55-c is on the lane's update bus in cycle c+4,
at the engine in cycle c+5, and back on the return bus in cycle c+9, after
the product, step and saturation stages. The engine holds the odd tap of a word and writes the
pair at c = 11 + 2i for word 27-i, 11 cycles after the word was read. The
FIR of the served lane has read every word before its write, so it uses
the old taps, and the lane uses the new ones from the pass of yhat(m+1).
Words 4 to 0 are written at c = 1 to 9 of that next pass, before its reads
of them at c = 46 to 54.

The update therefore lags the FIR by two samples. Its regressor for tap k is
the FIR sample of tap k+2 in the same pass, which is the operand stream
delayed by two cycles. The regressors of taps 55 and 54 (positions m-57 and
m-56) left the window in the two passes before and are kept in the lane's
hand-over registers, so the update needs no history bank read of its own.

The hand-over register of lane L takes the sample of tap 55 (position
m-55) in cycle 3 of the pass of yhat(m). Lane L+1 takes it at c = 55 as its
incoming sample for the pass of yhat(m+1), writes it at c = 0 or 1 of that
pass and first reads it, as its tap 0, at c = 54 or 55.

Loop delay
----------

D runs from ``D_MIN`` = 2 to 512 samples. y(n) is written to the delay line
at s = 2 of period n+1, and lane 0's sample y(m-D) is read at s = 3 of
period m-1, before the pass of yhat(m) starts, so D = 2 needs no bypass. D = 1 is impossible because y(m-1) leaves
the output stage after the pass of yhat(m) has begun.

The delay line is a 512x32 SRAM holding y(n) at address n mod 512, I in bits
11:0 and Q in bits 27:16, each sign-extended to 16 bits. Each period it does
one write, one read for lane 0 and up to eight reads for the estimator.

D in use (``D_CUR``) comes from ``D_REG`` when ``EST_EN`` is 0, and from the
estimator when ``EST_EN`` is 1 and a delay has been accepted. Until then it
is ``D_REG``. Both sources are clamped to ``D_MIN`` to 512.

Clear points
~~~~~~~~~~~~

A clear point c is a sample at which the taps are set to zero. It happens
after every reset and BIST run (c is the first live sample), when ``CLEAR``
is written, and when D changes. From c on:

* yhat(m) for m >= c uses the new D;
* yhat(m) is zero for c <= m < c + 256 (the freeze), while the update
  engine writes zero to every tap of the lane that it serves, so all taps
  are zero long before the freeze ends;
* updates with e_r(n) for n < c + 254 are skipped, so the first update runs
  in the pass of yhat(c+256), when every lane's window and regressors hold
  only samples taken with the new D;
* the effective gain returns to ``GAIN_START`` (see start-up gain).

A ``D_REG`` or ``CLEAR`` write (or an ``EST_EN`` change that changes D) is
taken at the next s = 0, which starts period q, and the clear point is
sample q + 1. A delay accepted by the estimator applies at the next
frame boundary: the clear point is the first sample of the frame.

Start-up gain
~~~~~~~~~~~~~

A repeater whose gain exceeds its isolation oscillates with zero taps. So
after every clear point the effective gain is ``GAIN_START`` (reset 1/4,
-12 dB). A training window qualifies when its first sample is at or after
the clear point and D is accepted (or ``EST_EN`` is 0) on every sample of it.
If n is the first sample after a qualifying window, the gain becomes
``GAIN`` from sample n+1. The output stage learns that the window has ended
from the flag of sample n, after the I word of sample n has left, so sample n
itself still has the start-up gain. The gain then stays at ``GAIN`` until
the next clear point. A loss of lock does not lower it.

Note that the taps adapt more slowly at the start-up gain, since the
regressors scale with the gain. ``GAIN_START`` must keep the loop gain below
one with zero taps, and no lower than that.

Frame timing
------------

A DAB mode I frame has 196,608 samples at 2.048 MS/s (96 ms): a null symbol
of 2,656 samples and 76 symbols of 2,552, the first being the phase
reference symbol (PRS). The lengths are registers (``FRAME_LEN``,
``NULL_LEN``, ``SYMBOL_LEN``) with the mode I values at reset, so modes II to
IV and short test frames are also served.

.. list-table:: Mode I frame at reset values, f counted from the null
   :header-rows: 1

   * - part
     - f
     - samples
     - window while locked
   * - null symbol
     - 0 to 2,655
     - 2,656
     - training
   * - phase reference symbol
     - 2,656 to 5,207
     - 2,552
     - data
   * - symbols 2 to 76
     - 5,208 to 196,607
     - 75 x 2,552
     - data

The chip times the PRS only through f, since it starts at f = ``NULL_LEN``.
Since the training window is the null alone, ``SYMBOL_LEN`` is held for
software and read back, and the datapath does not use it.
The estimator window of a frame is f = 64 to 2,591.

Power detection, per sample, on x::

    p      = min(x_re^2 + x_im^2, 2^23 - 1)         (23 bits unsigned)
    s_acc <= s_acc + p - (s_acc >> 5)               (28 bits, short term)
    l_acc <= l_acc + p - (l_acc >> 12)              (35 bits, long term)
    dip    = ((s_acc >> 5) << NULL_SHIFT) < (l_acc >> 12)

The dip of sample n uses both accumulators after they have taken p(n).

``NULL_SHIFT`` (reset 3) sets the dip threshold at 2^-NULL_SHIFT of the long
term power (-9 dB).

A 12-bit counter, saturating at 4,095, counts consecutive dip samples. A
null end is a sample without a dip after at least ``NULL_LEN``/2 dip
samples (integer division).

The frame counter f runs from 0 to frame length - 1 and advances by one
every sample, f = 0 being the first sample of the null. It is 0 for sample
0. Write f' for the advanced count of sample n, and call sample n in place
when ``|f' - NULL_LEN| <= 16``.

* Unlocked: a null end sets f to ``NULL_LEN`` and arms the search. A null
  end that is in place while armed sets ``LOCK``. A null end out of place
  re-arms the search at its own position.
* Locked: only a null end in place sets f to ``NULL_LEN``. The miss check
  is made at the sample whose advanced count f' is ``NULL_LEN`` + 17 and
  that is no null end. It counts a miss unless a null end has been taken
  since the last check or since lock was gained, and a hit clears the miss
  count. The fourth miss in a row clears ``LOCK`` at that sample and disarms
  the search, so two null ends are needed to lock again.

The miss check is skipped on any sample that is a null end, taken or not,
and the null end that gains lock counts as a hit. The hit flag is cleared
at every check.

The frame length, ``NULL_LEN``, ``SYMBOL_LEN`` and ``NULL_SHIFT`` are taken
at each s = 0 and apply to that period's sample. A change while locked can
misplace one frame boundary or window.

While locked, the training window is the null, f < ``NULL_LEN``. There the
direct signal is absent and the input holds the echo and noise alone, so the
large step converges without the signal's own disturbance. The rest of the
frame is the data window. A frame boundary is the sample with f = 0. While
unlocked every sample is in the data window. The lock and training flags of
sample n are taken after sample n has been processed.

Loop-delay estimator
--------------------

The estimator measures lags m from ``EST_LAG_MIN`` to ``EST_LAG_MAX``
(clamped to ``D_MIN`` to 511), eight a frame, so a full sweep of 510 lags
takes 64 frames (6.1 s). In each locked frame it accumulates, over the
samples with 64 <= f < ``NULL_LEN`` - 64 and for its eight lags::

    C(m) += x(n) conj(y(n-m))          (complex, 38 bits per component)
    E(m) += |y(n-m)|^2                 (36 bits unsigned)

Lags are normalised by their y energy and compared exactly as integers::

    P(m) = (C_re >>> 8)^2 + (C_im >>> 8)^2         (61 bits unsigned)
    Q(m) = (E >> 8) + 1                             (28 bits)
    m beats b  when  P(m) Q(b) > P(b) Q(m)

y before sample 0 and muted words read as zero. Lags are compared in
increasing order, so the lower lag wins a tie. A frame counts only when
``LOCK`` is high and no word is muted on every sample of its window.
Otherwise it is discarded and its lags are measured again in the next frame.
The comparison of a window's eight lags takes up to 3,874 core cycles
(69.2 sample periods) after the flag that ends the window. A window that
begins before it has finished is discarded in the same way, so a window
that begins within 70 sample periods of the last one's end may be
discarded and a later one never is. In locked DAB frames windows are far
apart, so this happens only to a window that a change of the frame length
or ``NULL_LEN`` misplaces, or in frames shorter than about ``NULL_LEN`` - 58
samples, where every other window is measured.
A loss of lock restarts the sweep from ``EST_LAG_MIN``, forgets the
previous sweep's peak and drops a delay that is waiting for its frame
boundary. An accepted delay stays accepted. The lag range is taken at the
s = 0 of the first window sample of each sweep (when ``EST_LAG_MIN``
exceeds ``EST_LAG_MAX`` the sweep is the single lag ``EST_LAG_MIN``), and
the first lag of a sweep is its best until another beats it. After the last
lag of a sweep the sweep's peak p is known. The decision is made, and
``EST_PEAK`` set, within 72 sample periods after the sweep's last window
sample. A write of ``EST_GUARD`` or ``EST_HOLD`` that lands in those
periods may or may not apply to it, an earlier one does, and a later one
does not. With the guard ``EST_GUARD`` (reset 16) and the hold range
``EST_HOLD`` (reset 8):

* the candidate delay is ``max(D_MIN, p - EST_GUARD)``, so the window begins
  before the strongest path and covers any earlier, weaker path and the
  leading side of a fractional delay;
* while a delay is accepted and p lies within ``EST_HOLD`` of
  D + ``EST_GUARD`` (D being the estimator's own accepted delay), D is
  kept. A delay between two samples therefore does
  not move D back and forth;
* otherwise the candidate is accepted when the previous complete sweep's
  peak was within one lag of p. The new D applies at the next frame
  boundary, where ``D_ACCEPTED`` rises. That sample is a clear point when
  the new D differs from D in use, and not otherwise.

The estimator runs only while ``LOCK`` is high. Its decisions are made
whatever ``EST_EN`` is, but D in use is the estimator's accepted delay only
while ``EST_EN`` is 1. D in use is chosen at every s = 0 and is ``D_REG``
(clamped to 2 to 512) until a delay is accepted. A pending delay applies at
the s = 0 of period c-1 while ``LOCK`` is high and f(c-2) is the frame
length minus 2, so c is the first sample of the next frame. A ``CLEAR``
write while the datapath is not live is dropped. A ``RESTART`` is taken at
the next s = 0 if the datapath is live from that s = 0 on, and is dropped
otherwise.

Memories, BIST and zero fill
----------------------------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 2 x ``LANES``
     - tap and history bank of each lane
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 1
     - delay line

Every ``A_DOUT`` goes straight into a register at its pin; the datapath and
the BIST compare both read that register. Functional requests are applied
to the macro pins in the cycle before the edge that samples them, and the
read data is in the pin register after the following edge. ``A_DLY`` is tied
to 1.

March C- runs on all seven macros in parallel through their BIST ports, over
addresses 0 to 511. A macro ignores addresses beyond its depth, which keeps
the march order on each macro::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is 10 operations a word, 5,120 cycles a data background for the 512
addresses. Four backgrounds (solid, alternate bits, bit pairs and nibbles,
with their complements) take 20,480 cycles. A run takes less than 22,000
cycles with the idle cycles and the zero fill, under the 50,000-cycle limit.

The datasheet allows no access in the cycle before or after ``A_BIST_EN``
changes. BIST therefore first takes the datapath down (functional
``A_MEN`` low and the lane clocks gated), waits an idle cycle, raises
``A_BIST_EN``, waits another, runs, and leaves the same way. With the
datapath stopped, BIST draws less than a training window.

The macros power up with random contents and BIST leaves its last background
in them. After every core reset and every BIST run the controller writes
zero to every word of every macro in parallel through the BIST ports
(512 cycles), with the DAC words held at zero. The datapath becomes live at
the first s = 0 after the fill. After a core reset the fill ends within 560
cycles, so the datapath becomes live at s = 0 of period 10, counting the
period that begins when the core reset is released as period 0. Sample 0 is
the sample captured in that period, and it is a clear point.

A write of ``RESTART`` restarts the datapath with the register file kept.
The command is taken at the next s = 0, which starts period q. The datapath
is held in reset, the fill runs as after a core reset, and the datapath
becomes live at s = 0 of period q+10 with sample 0 captured in that period.
Sample q-1 is still sent whole: its Q word loads at s = 1 of period q, and
the DAC words are zero from s = 29 of period q, the first load point after
LIVE falls. A BIST run restarts the datapath in the same way. Frame timing and the
estimator restart too, so lock is acquired again.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - modes
   * - ``core_clk``
     - pad
     - 8.72 ns (40 ns in shift and capture)
     - all
   * - ``word_clk``
     - divider register, core/28
     - 244.16 ns
     - func, mbist
   * - ``adc_clk``, ``dac_clk``
     - forwarded on their ports
     - 244.16 ns
     - func, mbist
   * - ``spi_sck``
     - pad, asynchronous
     - 50 ns
     - func, mbist, jtag
   * - ``jtag_tck``
     - pad, asynchronous
     - 100 ns
     - func, mbist, jtag

Every datapath register runs on ``core_clk``. The word clock is only driven
out, and units decode the word timer's count. In ``test_mode`` a clock mux
replaces ``spi_sck`` and ``jtag_tck`` by ``core_clk``, so scan needs one
clock. Each lane's logic is behind a clock gate that is closed while the
datapath is not live. Every crossing between clocks goes through a two-flop
synchroniser or a handshake behind one.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n`` low
     - core, register file, SPI logic, word timer; starts the zero fill
     - 4 ``core_clk`` cycles, with ``spi_cs_n`` high and ``spi_sck`` idle
       at the release
   * - ``spi_cs_n`` high
     - SPI bit counter and MISO enable only
     - one ``spi_sck`` period (50 ns)
   * - ``jtag_trst_n`` low, or Test-Logic-Reset
     - TAP controller, instruction register (to IDCODE)
     - 2 ``jtag_tck`` periods, or five TCK cycles with TMS high
   * - datapath reset, from ``RESTART`` or a BIST run
     - every datapath unit, from the receive front end to the output stage;
       the output pad register has no reset and loads zero at its load
       points while the datapath is down
     - the zero fill (531 cycles) or the BIST run (21,010 cycles)

``rst_n`` is asserted asynchronously and released through a two-flop reset
synchroniser on ``core_clk``. The SPI logic is released by the same
synchronised reset while SCK is idle, so the first edges of a frame are not
lost. The received SPI word and its request toggle sit in ``spi_sck``
registers that only ``rst_n`` clears, so a host that raises ``spi_cs_n``
right after the last edge does not lose a write. ``jtag_trst_n`` and
Test-Logic-Reset reset the TAP alone, so the core can stay in reset during
boundary scan. The board holds ``jtag_trst_n`` low at power-up, because the
pads have no pull resistors.

While a logic block is in reset its port accepts nothing. SPI frames while
``rst_n`` is low are ignored and MISO stays high-impedance. The SPI target
can't tell a frame that began before the release from a new one, so the
host must raise ``spi_cs_n`` before ``rst_n`` rises and keep it high, with
``spi_sck`` low, for at least 50 ns after. A frame cut by a reset is
therefore ended by the host while ``rst_n`` is still low, and it does
nothing. ADC words are not captured and the DAC words are zero until the
datapath is live, and the TAP stays in Test-Logic-Reset while
``jtag_trst_n`` is low.

Each reset alone does the following:

* ``rst_n`` sets the registers to their reset values, stops the word timer
  at s = 0, aborts a BIST run (DONE reads 0 after it)
  and holds the datapath in reset until the fill after release has ended.
  The TAP and the boundary register keep their state, so pins under EXTEST
  stay under the TAP.
* ``spi_cs_n`` high ends a frame. A write whose last edge has passed is
  still taken.
* ``jtag_trst_n`` resets the TAP, the boundary register and the MBIST
  request. A BIST run under way continues, and its result can be read
  after the TAP is back.
* The datapath reset clears the sample state, frame timing and the
  estimator, while the register file, the SPI target, the word timer and
  the TAP keep running. The datapath is live again at s = 0 of period q+10
  (see below).

Every reset is asserted asynchronously on every flop that it clears, the
synchronisers included, so no clock has to run while it is low and no
pipeline needs extra cycles. The converter pins are the exception:
``adc_clk``, ``dac_clk``, ``adc_iq``, ``dac_iq`` and ``dac_data`` come from
registers without reset, which go low at the first ``core_clk`` edge after
``rst_n`` falls, so a reset that falls at any phase changes them only one
core cycle or more after the last converter edge. After the release the
first converter edge is at s = 28 of period 0, with ``dac_data`` at zero
since that first edge in reset. The minimum lengths
cover the reset pads and trees with margin. The release is what carries the
rules:

* ``rst_n`` is released through the reset synchroniser, which needs
  ``core_clk`` running. The SPI logic is released by the same reset, so
  ``spi_cs_n`` must be high and ``spi_sck`` idle from before ``rst_n``
  rises until 50 ns after. The core reset is released at most three core cycles after the
  pin rises (26.2 ns, one edge lost to recovery included), and the core
  sees ``spi_cs_n`` high one edge later, at most 34.9 ns after the pin.
* The fill is not part of the ``rst_n`` length. It starts at the release
  and a new ``rst_n`` pulse during a fill or a BIST run starts it again.
* ``jtag_trst_n`` is not synchronised to TCK, so TMS must be high, or TCK
  stopped, while it rises. The controller then stays in Test-Logic-Reset.
* A core reset leaves an MBIST request in the TAP standing, and the run
  starts after the fill. A TAP reset drops the request, and the core's
  acknowledge falls within three core cycles of the request.

``mute`` is synchronised by two flops and takes effect at the next load of
the output pad register, so a DAC word never changes between its edges. A
change of the pin at least four core cycles before a load edge applies at
that load. ``scan_en`` acts only while ``test_mode`` is high.

Test modes
----------

In ``test_mode`` every asynchronous reset comes straight from ``rst_n`` and
the TAP's instruction decode is forced to its normal state, so shifting the
TAP's own registers can't switch the boundary cells under the scan pins.
Scan has eight chains, balanced within one flop and ordered by placement
from west to east, chain i from ``adc_data[i]`` to ``dac_data[i]``. Scan
flops are ``sg13g2_sdfrbpq_1``, clock gates ``sg13g2_slgcp_1`` with the test
enable on the qualified scan enable, and a lockup latch
(``sg13g2_dllrq_1``) goes wherever a chain passes between the core, SPI and
TCK domains. Scan capture is timed at the 25 MHz shift clock (stuck-at test);
MBIST runs at the core clock.

With ``test_mode`` high the clocking and resets change as follows:

* ``spi_sck`` and ``jtag_tck`` are replaced by ``core_clk`` in their clock
  muxes, so the SPI and TAP flops shift on the scan clock in their own
  branches.
* The core, datapath and SPI resets come straight from the ``rst_n`` pin,
  bypassing the reset synchroniser and the fill, and the TAP is reset by
  ``rst_n`` instead of ``jtag_trst_n``.
* ``spi_cs_n`` no longer resets the SPI bit counter, so that the counter is
  scan-controllable.
* The lane clock gates take ``scan_en`` as their test enable and are open
  during shift.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - clocks
     - pins
   * - func
     - 0
     - ``core_clk`` 8.72 ns, ``spi_sck``, ``jtag_tck``
     - converter, SPI and JTAG budgets
   * - mbist
     - 0
     - as func, run started through the TAP
     - as func
   * - jtag
     - 0
     - ``jtag_tck`` 100 ns, pins under EXTEST, CLAMP or HIGHZ
     - JTAG budgets on every pin
   * - shift
     - 1
     - ``core_clk`` 40 ns on every branch, ``scan_en`` high
     - 10 ns in and out
   * - capture
     - 1
     - ``core_clk`` 40 ns on every branch, ``scan_en`` low
     - 10 ns in and out

Size
----

The number of lanes is the size parameter. The plan took four lanes (224
taps, nine SRAMs) for about 32,000 cells and accepts three to five. The
first synthesis of the whole chip at four lanes gave about 50,800 logic
cells (106,853 with the buffers and ties that ABC leaves, which the flow
removes). One lane with its two collars is about 5,600 cells, so three
lanes give about 45,000 and five about 56,000. Three lanes come nearest the
planned size, so ``LANES`` = 3: 168 taps spanning 82 us, six bank SRAMs and
the delay line. The run records give the counts. With three lanes the
update engine serves every tap every third sample.

Floorplan
---------

The core is square and sized for 53% utilization, counting standard cells,
taps and macros over the core area. At three lanes the budget is:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 6 banks of 784.48 x 64.36 um
     - 302,900
   * - delay line, 416.64 x 191.34 um
     - 79,700
   * - logic after synthesis, buffers removed
     - 650,000
   * - scan flops, 5,400 at 14.5 um2 more each
     - 78,000
   * - clock tree, hold cells and repair, about 15%
     - 110,000

That is about 1,220,000 um2, so a core of about 1.52 mm a side at 53%. With
the pad ring (180 um pads, 70 um bond pads and the seal ring) the die is
about 2.2 mm. The west and east pad rows carry 18 pads of 80 um, 1,440 um of
the 1,520 um beside the core.

* The lane banks form one column, 784 um wide, 225 um from the core's west
  edge, starting at the north edge of the core. From north to south: T0,
  C0, H0, H1, C1, T1, corridor, T2, C2, H2. T is a tap bank, H a history
  bank and C the channel between them that holds the lane's logic. Banks
  that face a channel put their pins on it (R0 above the channel, MX
  below). H0 and H1 meet back to back, 10 um apart under a placement
  blockage.
* Six banks take 386 um, the back-to-back gap 10 um, the corridor 200 um
  and three channels of 250 um, 1,346 um in all, which leaves about 200 um
  below H2. With a 10 um halo at each pin edge a channel has 230 um of rows,
  180,000 um2 under the column and 46,000 um2 more in the west strip, for a
  lane of about 110,000 um2 after synthesis, so about 50% full. The first
  plan's channels of 200 um and corridor of 140 um were sized for a lane of
  80,000 um2.
* Each unit stands on one side of every bank, since the router can't cross
  a bank below TopMetal1. Regions hold each lane in its channel, the update
  engine and the adder tree's last stage in the corridor, the receive front
  end in the west strip beside the ADC pads and the output stage in the
  east strip where the corridor meets it, while the cells are globally
  placed. The half sum of lanes 0 and 1 is formed in lane 1's channel and
  that of lane 2 in its own. The buses between the lanes and the update
  engine are registered at both ends.
* The corridor runs the full width of the core, between lanes 1 and 2 near
  mid height. It carries the subtractor path from the ADC registers on the
  west edge through the adder tree and the update engine at the centre of
  the column to the output stage and the DAC registers on the east edge.
* Boundary cells, the input and output pad registers and the gates between
  them and the pad stand at the core edge in front of their pad.
* A 25 um flank on each side of the column stays free of cells for routes
  along it.
* The west strip, 200 um wide, holds the receive front end, the SPI target
  and the register file at its north end, and the TAP and BIST sequencer at
  its south end, beside their pads. Frame timing sits below the column,
  south of H2, next to the estimator.
* The east strip, about 460 um wide, holds the delay-line SRAM against the
  north edge of the core with its pins facing south, the estimator below it,
  and the output stage where the corridor meets it. y(n-D) runs west into
  C0.
* Only TopMetal1 runs north-south over a bank, since the banks block Metal1
  to Metal4 and Metal5 carries their straps. That gives about 150 tracks
  over a bank, and each flank adds about 100 on Metal2 and Metal4. The wires
  that cross T1 or T2 are one update bus (about 100), one half sum (48) and
  the hand-over between lanes 1 and 2 (24), about 170 in all, registered at
  each channel.
* ``core_clk`` enters at the north pad nearest the column's west flank and
  the root of its tree sits at the centre of the corridor.

Power
-----

A ring on TopMetal1 and TopMetal2 joins the four core VDD/VSS pad pairs, one
on each side. The grid is TopMetal2 straps one way and TopMetal1 the other,
with Metal5 straps over each macro to its Metal4 pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and the cells' Metal1 rails below. The IR limit is
2% per rail at 1.25 times the power of a training window with all lanes, the
update engine and every SRAM busy. Static drop is linear in current, so the
drop at the workload's own power is held to 1.6%.

Sizes and margins
-----------------

Converter buses
~~~~~~~~~~~~~~~

Both converters are timed against the forwarded clocks, which leave the
core on the same edge as the schedule's counter. The pad and clock
insertion delays of the forwarded clock move both margins of a bus by the
same amount in opposite directions, and sign-off timing includes them.

.. list-table::
   :header-rows: 1

   * - path
     - available
     - budget
     - margin before pad delays
   * - ADC word to the capture at s = 20 or 48
     - 20 cycles, 174.4 ns
     - 110 ns
     - 64.4 ns setup
   * - ADC word held after the capture
     - next launch 8 cycles later, 69.8 ns
     - 0 ns
     - 69.8 ns hold
   * - DAC word from its load to the ``dac_clk`` edge
     - 27 cycles, 235.4 ns
     - 100 ns
     - 135.4 ns setup
   * - DAC word held after the ``dac_clk`` edge
     - next load 1 cycle later, 8.72 ns
     - 0 ns
     - 8.72 ns hold

SRAM read paths
~~~~~~~~~~~~~~~

Every ``A_DOUT`` goes straight into its pin register, so the read path is
the macro's clock-to-data and one wire. The macros are clocked about 0.5 ns
ahead of their registers. At the slow corner:

.. list-table::
   :header-rows: 1

   * - term (ns)
     - 64x64
     - 512x32
   * - clock period
     - 8.72
     - 8.72
   * - macro clock ahead of the register
     - +0.50
     - +0.50
   * - read data after the macro clock
     - -5.30
     - -6.70
   * - 5% derate on the read
     - -0.27
     - -0.34
   * - setup uncertainty
     - -0.26
     - -0.26
   * - left for the register's setup and the wire
     - 3.39
     - 1.92

The early macro clock also covers part of the macro's input hold of up to
1.2 ns at the slow corner, and hold repair covers the remaining 0.7 ns on
the request pins.

BIST and fill
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - BIST run (cycles)
     - fill alone (cycles)
   * - stop the datapath and settle
     - 12
     - 12
   * - ``A_BIST_EN`` high, no access
     - 2
     - 2
   * - March C-, 4 backgrounds of 10 x 512 operations
     - 20,480
     -
   * - zero fill of 512 addresses
     - 512
     - 512
   * - leave, ``A_BIST_EN`` low before the datapath returns
     - 4
     - 4
   * - total
     - 21,010 (183.2 us)
     - 530

A BIST run is under the 50,000-cycle limit with 58% to spare, and its cycle
count fits the 16-bit CYCLES field. The fill after a core reset ends 530
cycles after the release, inside the window of cycles 504 to 559 that
makes the datapath live at s = 0 of period 10. After ``RESTART`` the fill
starts one cycle after the s = 0 that takes the command and ends 531
cycles after that s = 0, so the datapath is live at s = 0 of period q+10.

Estimator sweep
~~~~~~~~~~~~~~~

The estimator measures eight lags a frame on the delay line's free cycles.
The full range of 510 lags (2 to 511) therefore takes 64 frames, 6.14 s. A
delay is accepted only when two complete sweeps in a row peak within one lag
of each other, so the first delay is accepted no sooner than 128 locked
frames (12.3 s) after lock, and it applies at the next frame boundary. Every
discarded frame adds 96 ms. A narrower range set by ``EST_LAG_MIN`` and
``EST_LAG_MAX`` shortens the sweep in proportion.

IR drop
~~~~~~~

The limit of 2% per rail is 24 mV at the nominal 1.20 V, at 1.25 times the
power of a training window. Static drop is linear in current, so the drop at
the training window's own power must stay below 24 / 1.25 = 19.2 mV.
BIST stops the datapath first and therefore draws less than that window.
