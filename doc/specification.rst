Feedback processor specification
================================

The processor samples the phase error of each of the 1,000 bunches once per
turn, filters every bunch over its own last 16 turns and sends the correction
back as a short burst of 125 MHz carrier that reaches the kicker as that bunch
passes one turn later. The signal path runs on the 100 MHz bunch clock with one
bucket per cycle, so a turn is exactly 1,000 cycles. Every cycle carries a
label (bucket, turn) and every stage knows the label of the sample it holds.
The DAC side produces four samples per cycle at 400 MS/s.

Everything that decides what the datapath does is triplicated, and every block
RAM word carries SECDED check bits. This document fixes the formats, the
timing and the protection scheme. The ports and registers are in the interface
specification (Feedback processor interface), and the pins, clocks and bands in
the pin and bank plan.

Number formats
--------------

All datapath values are two's complement. ``Qm.n`` means a signed value with
``m`` integer bits including the sign and ``n`` fraction bits. Every rescaling
rounds half up and then saturates::

    round_shift(x, s) = (x + 2**(s-1)) >> s        (arithmetic shift)
    sat(x, w)         = min(max(x, -2**(w-1)), 2**(w-1) - 1)

A negation is saturated as well, so ``-(-32768)`` gives ``32767`` at 16 bits.

Signal path
-----------

The stages below are given for one output label (bucket ``b``, turn ``t``).
Buckets run 0 to 999 and then wrap to 0 of the next turn, so every filter that
looks back over neighbouring buckets sees a continuous stream across the turn
boundary (bucket 999 of turn ``t`` is followed by bucket 0 of turn ``t+1``).

.. list-table:: Formats along the signal path
   :header-rows: 1

   * - Stage
     - Input
     - Coefficient
     - Output
   * - ADC
     - 12-bit offset binary at the pins
     -
     - ``x``, 12 bits signed (MSB inverted)
   * - Front end
     - ``x``
     - pedestal, setpoint per bunch (16 bits each), front-end gain Q6.10
     - ``e``, 16 bits
   * - Filter
     - ``e`` of 16 turns
     - 16 taps Q2.16 (18 bits)
     - ``f``, 16 bits
   * - Gain
     - ``f``
     - gain per bunch Q4.12 (16 bits)
     - ``u``, 16 bits
   * - Kick phasor
     - ``u``
     - cosine and sine per bunch Q1.15
     - ``z`` complex, 16 bits each
   * - Pre-rotation
     - ``z``
     - ``(-j)**(b mod 4)``
     - ``r`` complex, 16 bits each
   * - Equalizer
     - ``r`` of 8 buckets
     - 8 complex taps Q2.16
     - ``w`` complex, 16 bits each
   * - Interpolation
     - ``w`` of 6 buckets
     - 24-tap prototype Q2.16, 4 phases
     - ``v`` complex, 4 per cycle, 16 bits each
   * - Carrier
     - ``v``
     - 16-phase table Q1.17
     - ``s``, 4 per cycle, 14 bits
   * - DAC
     - ``s``
     - fine trim 0 to 3 samples, mute
     - 14-bit two's complement at the pins, mute code 0

Front end
~~~~~~~~~

The ADC word is offset binary, so its MSB is inverted to give ``x`` in
two's complement. The front-end table holds a pedestal ``P[b]`` (ADC counts)
and a setpoint ``S[b]`` for every bunch, read at the ADC-side label. The
front-end gain ``G_fe`` is a coefficient of the active bank (Q6.10, so 1024 is
unity)::

    d = x - P[b]                                  17 bits
    g = sat(round_shift(d * G_fe, 10), 16)
    e = sat(g - S[b], 16)

The front end writes ``e`` into history lane ``t mod 16`` at address ``b``,
where ``t`` is the ADC-side turn of the sample.

Filter bank
~~~~~~~~~~~

History lane ``j`` holds the samples of the turns congruent to ``j`` modulo 16,
so at output label ``(b, t)`` lane ``j`` holds the sample of turn
``t - ((t - j) mod 16)``. The taps rotate with the turn so that ``h[0]``
always multiplies the newest sample::

    acc = sum over j = 0..15 of h[(t - j) mod 16] * lane_j[b]     38 bits
    f   = sat(round_shift(acc, 16), 16)
    u   = sat(round_shift(f * K[b], 12), 16)     if gate, else 0

``K[b]`` is the per-bunch gain (Q4.12) from the gain table, read at the
output-side label. The gate is true for buckets from ``gate_first`` to
``gate_last`` inclusive (wrapping past 999 when ``gate_first > gate_last``),
both coefficients of the active bank.

Kick phasor and pre-rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phasor table holds ``C[b] = cos(phi_b)`` and ``S[b] = sin(phi_b)`` in
Q1.15. The product is then rotated by ``-90`` degrees per bucket, which takes
out the carrier's own advance of 90 degrees per bucket (see Carrier), so a
phasor of ``phi_b`` puts the phase ``phi_b`` plus one constant on the carrier at
every bucket centre when the equalizer is a single unit tap. The constant
(15/16 of a carrier cycle, 337.5 degrees) is calibrated out with the rest of the kicker's phase::

    z_re = sat(round_shift(u * C[b], 15), 16)
    z_im = sat(round_shift(u * S[b], 15), 16)

    b mod 4 = 0:  r = ( z_re,  z_im)
    b mod 4 = 1:  r = ( z_im, -z_re)
    b mod 4 = 2:  r = (-z_re, -z_im)
    b mod 4 = 3:  r = (-z_im,  z_re)

Equalizer
~~~~~~~~~

The equalizer is a causal complex FIR over the last 8 labels with taps
``q[k] = qr[k] + j qi[k]`` in Q2.16. The kicker's fill time needs a pre-cursor,
so the main tap is placed at ``k = 2`` by convention (EQ_MAIN_TAP) and the
coarse trim absorbs the two buckets::

    acc_re = sum over k = 0..7 of qr[k]*r_re[b-k] - qi[k]*r_im[b-k]
    acc_im = sum over k = 0..7 of qr[k]*r_im[b-k] + qi[k]*r_re[b-k]
    w_re   = sat(round_shift(acc_re, 16), 16)
    w_im   = sat(round_shift(acc_im, 16), 16)

Here ``b-k`` is the label ``k`` cycles earlier, across the turn boundary.

Polyphase interpolation
~~~~~~~~~~~~~~~~~~~~~~~

Each cycle produces four output samples ``n = 4b + k`` (``k = 0..3``, sample
``k`` is sent ``k`` times 2.5 ns after sample 0). The prototype ``p[0..23]``
(Q2.16) is split into four phases of six taps::

    acc_re(k) = sum over m = 0..5 of p[4m + k] * w_re[b - m]
    v_re(k)   = sat(round_shift(acc_re(k), 16), 16)

and the same for the imaginary part.

Carrier
~~~~~~~

The carrier runs at 125 MHz, which is 5/16 of the 400 MS/s sample rate, so it
takes exactly 16 phases and the phase index of sample ``n`` is
``c(n) = 5n mod 16 = (4 (b mod 4) + 5k) mod 16``. A turn holds 4,000 samples,
which is a whole number of carrier cycles (1,250), so the phase is coherent
from bucket to bucket and from turn to turn. The tables are constants in
logic::

    CC[i] = round(131071 * cos(2 pi i / 16))
    SC[i] = round(131071 * sin(2 pi i / 16))
    s(k)  = sat(round_shift(v_re(k) * CC[c] - v_im(k) * SC[c], 19), 14)

The 18-bit products are 34 bits and the difference is 35 bits.

The bucket centre of label ``b`` is output sample ``n_c(b) = 4b + 4*2 + 11``.
The 8 comes from the equalizer's main tap at ``k = 2`` and the 11 from the
prototype's centre, because the generated prototype is symmetric about
``p[11]`` with ``p[23] = 0``. Its carrier index is ``c(n_c(b)) =
(4b + 15) mod 16``, and the verification compares this index at every bucket
centre.

DAC gearing, fine trim and mute
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fine trim delays the whole sample stream by ``d = 0..3`` samples
(2.5 ns each), so the stream at the pins is ``out[n] = s[n - d]``. The four
samples of a cycle go to the four data inputs of each ODDRX2F, ``D0`` first,
bit ``i`` of each sample on ``dac_data[i]``. The forwarded ``dac_clk`` carries
the pattern 1, 0, 1, 0 and is a 200 MHz DDR clock. A muted sample is the code 0
(mid-scale for a two's complement DAC). The three mute copies are voted in the
LUT directly in front of each ODDRX2F data input and of ``amp_enable``.

Bunch timing
------------

Labels
~~~~~~

The timing unit keeps two triplicated label counters in the bunch domain. The
ADC-side counter gives the label of the sample that the front end takes out of
the ADC FIFO, and the output-side counter gives the label at which the filter
bank reads the history. Both count buckets 0 to 999 and a turn number modulo
16, and both carry the active bank bit and the gate. The output-side label
lags the ADC-side label by exactly the coarse trim ``D`` cycles::

    (b_out, t_out) at cycle c  =  (b_adc, t_adc) at cycle c - D

Coarse trim
~~~~~~~~~~~

The coarse trim ``D`` is the delay from the history write of a sample to the
history read of the same bunch and turn. The smallest delay at which the read
returns the new word is ``D_MIN = 2`` (one cycle for the write through the
voted write port, one for the read address register). The largest is
``D_MAX = 999``, because at 1,000 the write of the next turn, which goes to the
lane that holds turn ``t - 15``, has already replaced the oldest sample. A write
of a value outside 2 to 999 is refused. The trim can be changed only while the
unit is muted.

Fiducial
~~~~~~~~

The revolution fiducial is sampled on the ADC data clock in three flops, one
per copy, and its rising edge sets three marker bits that travel with the
sample through three separate LUTRAM FIFOs, so one upset in a marker bit or a
capture flop is outvoted. The register ``fiducial_bucket`` gives the bucket
number of the sample that carries the marker. The fiducial is also sampled in
the bunch domain, one flop per copy, to predict the ADC-side bucket.

While searching, the ADC-side counter is loaded from the voted marker at the
FIFO output. The fiducial counts as acquired after four consecutive turns in
which the voted marker arrived exactly 1,000 cycles apart at the label
``fiducial_bucket``. It counts as lost, and mutes, when one turn passes
without a marker at that label or a marker arrives at any other label. The
relation between the bunch-domain fiducial and the marker at the FIFO output is
measured once at acquisition and checked every turn, and a change of it (a
change of the ADC FIFO's latency) mutes.

Ready is reported once the fiducial is acquired and 16 further turns have
filled the history. The host must then arm the unit.

Protected state
---------------

Protected state is every counter, state machine, configuration register, FIFO
pointer, register-bus address and data register, and the mute path. Each
protected register has three copies A, B and C held in instances named
``copy_a``, ``copy_b`` and ``copy_c``, kept through synthesis and placed in
three separate bands of the device (see the pin and bank plan).

At 100 and 125 MHz a copy advances from its own state, registers the other two
copies, and reloads from the registered vote, advanced by the known number of
cycles, when that vote disagrees with its own registered state. No single-cycle
path runs from one band through a voter into another band's register. In the
50 MHz control domain each copy's next state is computed from the vote of all
three.

Voted values are registered near each consumer and may then travel on ordinary
datapath registers. RAM write addresses, write data and write enables are voted
at the RAM port itself, because a wrong write persists. Every protected bit that
crosses a clock domain has one synchronizer per copy and is voted on the far
side.

Every flop that drives an EBR address, enable or write input is reset
synchronously, and the EBR ports are disabled for a cycle before a planned bunch
reset, because an address that changes inside the EBR's setup window can
corrupt a word.

Memories
--------

Every table word is protected by an extended Hamming code (SECDED). A data word
of ``k`` bits gets ``r`` Hamming check bits, with ``2**r >= k + r + 1``, and one
overall parity bit, so 16 data bits take 22 bits and 32 data bits take 39 bits.
The codeword layout is fixed by the SECDED encoder in the RTL library and by
the model (see Feedback processor interface, SECDED code).

.. list-table:: Block RAMs
   :header-rows: 1

   * - Memory
     - Words
     - Data bits
     - Port A (bunch clock)
     - Port B (bunch clock)
   * - Front-end table
     - 2 banks of 1,000
     - 32 (pedestal 15:0, setpoint 31:16)
     - datapath read at the ADC-side label
     - host, write-back, inactive-bank sweep
   * - History, 16 lanes
     - 1,000 each
     - 16
     - datapath read at the output-side label
     - datapath write at the ADC-side label
   * - Gain table
     - 2 banks of 1,000
     - 16
     - datapath read at the output-side label
     - host, write-back, inactive-bank sweep
   * - Phasor table
     - 2 banks of 1,000
     - 32 (cosine 15:0, sine 31:16)
     - datapath read at the output-side label
     - host, write-back, inactive-bank sweep

A single error is corrected in the data that leaves the RAM and, for the
tables, written back through port B. Port B's arbiter takes a host write first,
then a write-back, then the sweep. A write-back to an address that the host has
written since the faulty read is dropped. A write-back to the active bank is
issued in the cycle after the datapath has read that address. A double error on
any read of any RAM raises the mute. A history word is rewritten every 16 turns
and corrected on every read.

Mute
----

Mute is latched in three copies until the host re-arms. Every cause is detected
and latched in three copies, so one upset can neither raise nor clear a mute.
Muted output is the DAC's code 0 within one turn of the cause.

.. list-table:: Mute causes
   :header-rows: 1

   * - Cause
     - Bit in ``mute_cause``
   * - RF loss
     - 0
   * - RF PLL unlock
     - 1
   * - fiducial lost or misplaced
     - 2
   * - ADC FIFO latency changed
     - 3
   * - ADC FIFO overflow or underflow
     - 4
   * - double error on a RAM read
     - 5
   * - interlock input
     - 6
   * - host request
     - 7
   * - bunch reset
     - 8
