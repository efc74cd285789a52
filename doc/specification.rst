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

Worked example
--------------

The tables below follow buckets 0 to 4 of turn 1 through the signal path. The
numbers were printed by ``make model-example``, which runs the bit-exact model
for two turns with simple settings:

* front-end gain 1,536 (1.5), pedestal and setpoint 0,
* filter taps ``h[0] = 65536`` and ``h[1] = -32768``, the others 0, so
  ``f = e[t] - e[t-1]/2``,
* gain 4,096 (unity) in every bunch except 8,192 at bucket 2,
* a kick phase of 30 degrees in every bunch (cosine 28,378, sine 16,384),
* a single equalizer tap ``qr[2] = 65536``, the generated interpolation
  prototype, and the gate from 990 to 3.

Turn 0 carries the codes ``2148 + 10 b`` at these buckets (so ``e = 150 + 15 b``)
and turn 1 the codes ``2348 - 20 b``.

.. list-table:: Turn 1, scalar and complex stages
   :header-rows: 1

   * - ``b``
     - code
     - ``x``
     - ``e``
     - ``f``
     - ``u``
     - ``z``
     - ``r``
     - ``w``
   * - 0
     - 2348
     - 300
     - 450
     - 375
     - 375
     - 325 + 188j
     - 325 + 188j
     - 169 + 97j
   * - 1
     - 2328
     - 280
     - 420
     - 338
     - 338
     - 293 + 169j
     - 169 - 293j
     - 120 - 208j
   * - 2
     - 2308
     - 260
     - 390
     - 300
     - 600
     - 520 + 300j
     - -520 - 300j
     - 325 + 188j
   * - 3
     - 2288
     - 240
     - 360
     - 263
     - 263
     - 228 + 132j
     - -132 + 228j
     - 169 - 293j
   * - 4
     - 2268
     - 220
     - 330
     - 225
     - 0
     - 0
     - 0
     - -520 - 300j

.. list-table:: Turn 1, interpolated samples and DAC samples (carrier index in parentheses)
   :header-rows: 1

   * - ``b``
     - ``v(0)``
     - ``v(1)``
     - ``v(2)``
     - ``v(3)``
     - ``s(0)``
     - ``s(1)``
     - ``s(2)``
     - ``s(3)``
   * - 0
     - 6 - 66j
     - -28 - 75j
     - -62 - 73j
     - -91 - 52j
     - 1 (0)
     - 20 (5)
     - -2 (10)
     - -26 (15)
   * - 1
     - -110 - 12j
     - -118 + 39j
     - -108 + 90j
     - -75 + 130j
     - 3 (4)
     - 31 (9)
     - -3 (14)
     - -37 (3)
   * - 2
     - -18 + 155j
     - 57 + 163j
     - 127 + 147j
     - 169 + 97j
     - 4 (8)
     - 43 (13)
     - -4 (2)
     - -48 (7)
   * - 3
     - 172 + 8j
     - 146 - 103j
     - 119 - 191j
     - 120 - 208j
     - 2 (12)
     - 44 (1)
     - 13 (6)
     - -60 (11)
   * - 4
     - 159 - 132j
     - 222 + 7j
     - 283 + 137j
     - 325 + 188j
     - 40 (0)
     - -23 (5)
     - -26 (10)
     - 93 (15)

Take bunch 0. Its code 2,348 gives ``x = 300`` and ``e = 450``. Turn 0 left
``e = 150`` at this bucket, so ``f = 450 - 75 = 375``. The phasor gives ``z =
325 + 188j`` (187.5 rounds up), and bucket 0 needs no rotation. The equalizer's
single tap at ``k = 2`` hands ``r`` on two labels later, so ``w`` of bucket 2
is ``r`` of bucket 0, and ``w`` of buckets 0 and 1 comes from buckets 998 and
999 of turn 0. The prototype's centre ``p[11]`` then puts the same value on
``v(3)`` of bucket 4, which is sample 19, the centre of bucket 0. There it meets
carrier index 15 and gives ``s = 93``. Bucket 4 lies outside the gate, so its
own ``u`` is 0.

Bunch timing
------------

Labels
~~~~~~

The timing unit keeps three triplicated label counters in the bunch domain,
one for each place where the datapath needs a voted label. Each counts buckets
0 to 999 and a turn number modulo 16 and carries the active bank bit.

.. list-table::
   :header-rows: 1

   * - Label
     - Used at
     - Lag behind the front-end label
   * - front end
     - front-end table read, the cycle the sample leaves the ADC FIFO
     - 0
   * - write
     - history write port
     - ``FE_LATENCY`` (8 cycles)
   * - read
     - history read address
     - ``FE_LATENCY + D`` cycles

So the read label at cycle ``c`` is the write label of cycle ``c - D``. The
gate is derived from the label and the active bank's ``gate_first`` and
``gate_last`` where the gain is applied.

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
sample through the ADC FIFO in three LUTRAM bits of their own beside the
12 data bits, behind triplicated pointers, so one upset in a marker bit or a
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

A marker comes only once per turn, so the FIFO's level is watched in every
cycle as well. Each copy of the FIFO's read side samples its own copy of the
Gray write pointer through two flop chains, one on the rising and one on the
falling edge of the bunch clock, and adds the two levels (write pointer minus
read pointer). While the FIFO is read in every cycle, this sum measures the
phase of the ADC clock against the bunch clock in steps of half a cycle. It
moves by one when the ADC edge passes one of the two sampling points, and by
two when an ADC clock edge is lost or added, because that moves the ADC
samples by a whole cycle against the bunch clock.

Two checks in each copy watch the sum, and either one flags a latency step.
Both act only after the read has been enabled for four cycles in a row, and
only on a settled sum. An ADC clock that stops keeps the sum falling by two
per cycle, so it raises no step and is left to the underflow (cause 4).

* The step check flags when the sum of the last cycle differs by two or more
  from the sum two cycles before it, and the current sum lies within one of
  the last.
* The band check keeps the sums seen since the read started. The first
  settled sum opens a band of that value plus or minus one. The first
  neighbour that is seen closes the band to the pair of that neighbour and
  the first value. The check flags while the sum of the last cycle lies
  outside the band and the last three sums lie within one of each other.

The voted flag is treated like a marker with the wrong delay: in ``CONFIRM``
and ``TRACK`` the acquisition restarts from ``CLEAR``, and in ``TRACK`` the
FIFO latency cause is raised. A drop of the read enable clears the band, and
the next enabled run opens it again.

Drift alone keeps the sum on two neighbouring values, as long as the ADC edge
passes only one of the two sampling points. A slip moves that pair by two, so
once the band is closed every lost or extra edge leaves it, at any phase and
while the edge drifts. The ADC clock may therefore drift through one sampling
point and back as often as it likes, but not through both. The points are
5 ns apart. An ADC phase that stays within 2 ns of its value at acquisition
meets this whatever that value is, and leaves 1 ns for the duty cycle of the
bunch clock and the skew between the two flop chains. A drift past both
points is taken as a slip and mutes with cause 3, after which the
acquisition opens a new band at the new phase. A phase step that moves the
sum by two or more, or out of a closed band, also raises the flag. A step of
half a cycle or more that leaves the sum in the band, because the edge also
crosses a sampling point, looks like drift and is left to the marker check, up
to 1,014 + ``G`` cycles after it (section Mute timing).

One case is left to the marker check: a slip in the cycle in which the ADC
edge passes a sampling point for the first time since the read started, in
the direction that cancels one of the slip's two counts, after which the edge
stays on the far side. The sum then moves by one in one step, and the band
takes that value as the drift's neighbour and closes on the wrong pair. For
example, with the band open at 14 to 16 around a sum of 15, the ADC edge
passes the bunch clock's rising edge (15 becomes 14) in the cycle of an extra
ADC edge (plus two), so the sum goes from 15 to 16 and the band closes to 15
and 16, while drift now gives 16 and 17. The band check fires when the edge
passes back (17), and otherwise the next marker does, up to 1,014 + ``G``
cycles after the slip (section Mute timing). An ADC clock that swings once
per turn across a sampling point passes it twice in every turn, and the read
runs for at least 21 turns before ready, so with such a swing the band is
closed long before the host can arm the unit. The case needs a slow drift
that reaches a sampling point for the first time while the unit runs.

Because the level check waits for four enabled cycles, it cannot see a gap in
the read itself, and a read enable that is low for one cycle would otherwise
show only at the next marker. Each copy of the read side therefore also
registers its copy of the read enable and flags a latency step in the cycle
after every fall. The timing unit lowers the enable on purpose only while it
clears the FIFO or holds it for alignment, and it ignores steps in both of
those states, so in normal running every fall is a fault.

Ready is reported once the fiducial is acquired and 16 further turns have
filled the history. The host must then arm the unit.

Clocks
------

The bunch clock is locked to the RF and runs the whole signal path. The DAC's
200 MHz edge clock comes from the same PLL, so the gearbox and the datapath
share one clock and need no crossing between them. Everything the host sees
runs from a 25 MHz local oscillator (LO), so the control path stays alive
through a loss of RF. Net names, pads and the generated FREQUENCY lines are in
the pin and bank plan, section Clocks.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Frequency (MHz)
     - Constraint (MHz)
     - Margin over the true rate
   * - bunch (``clk_bunch``)
     - CLKDIVF, divide by 2 of the RF PLL's CLKOP through ECLKSYNC1 of bank 3
     - 100
     - 110
     - 10 %, for the open-loop drift
   * - edge (``clk_edge``)
     - RF PLL CLKOP, to the ODDRX2F of banks 2 and 3 through one ECLKSYNC0
     - 200
     - 220
     - 10 %, for the open-loop drift
   * - replica (``clk_replica``)
     - CLKDIVF, divide by 2 of the gearbox edge clock, through a DCCA
     - 100
     - 110
     - 10 %, as the bunch clock
   * - release (``clk_release``)
     - RF PLL CLKOS, the divider and phase setting of CLKOP, on a primary clock
     - 200
     - 220
     - 10 %, as the edge clock
   * - adc (``adc_clk``)
     - ADC data clock on PCLKT6_0
     - 100
     - 100
     - none
   * - RF reference (``rf_ref``)
     - PCLKT6_1, into the DCSC and the RF monitor
     - 100
     - 100
     - none
   * - LO (``lo_clk``)
     - oscillator on the upper-left PLL's dedicated input
     - 25
     - 25
     - none
   * - sdram (``clk_sdram``)
     - LO PLL CLKOP, VCO at 500 MHz
     - 100
     - 100
     - none
   * - control (``clk_control``)
     - LO PLL CLKOS
     - 50
     - 50
     - none
   * - eth_tx (``clk_eth_tx``)
     - LO PLL CLKOS2
     - 125
     - 125
     - none
   * - eth_rx (``rgmii_rxc``)
     - PHY receive clock, general routing from bank 4
     - 125
     - 125
     - none

A divide by two can start on either edge of its input. After a restart on the
other edge every DAC sample would move by 5 ns, which is 225 degrees of the
125 MHz carrier at every bunch, and calibrated feedback would anti-damp. The RF
PLL therefore takes user-clock feedback from the divider output, so the divided
edge itself is locked to the RF and every restart lands on the same phase.

A CLKDIVF on the right side can only be clocked from an edge-clock net, and only
an ECLKSYNCB drives those (run record Clock-structure run). The divider
therefore has its own ECLKSYNCB (ECLKSYNC1 of bank 3), which is never stopped.
Only the gearbox buffer is stopped when the gearbox is resynchronized, so the
bunch clock and the PLL feedback keep running through it. The replica divider
on the gearbox edge clock tells the DAC end whether the gearboxes restarted in
phase with the bunch clock (DAC end page, Gearbox resynchronization).

The RF PLL's reference passes through a DCSC in plain multiplexer mode, because
its glitchless modes wait for an edge of the clock being left, and a stopped RF
never gives one. The switched reference also clocks a small monitor counter,
because nextpnr puts a DCSC output on the global network only when it has clock
loads. On RF loss the control domain mutes the DAC first and then selects the LO
PLL's 100 MHz, so the bunch domain and the DAC keep a clock while muted. A runt
pulse at the switch does no harm because the DAC is already muted. The select
and the bunch hold are cleared only by the power-on reset, so a control reset
never moves the reference by itself (see Resets).

RF-loss detection time
~~~~~~~~~~~~~~~~~~~~~~

Between the RF stopping and the switch the RF PLL runs open loop. The bunch and
edge clocks are constrained 10 % above their true rates to cover this, so the
switch must come before the PLL output can drift by 10 %. The data sheet gives
no open-loop drift, and we assume at most 1 % of the output frequency per
microsecond (an assumed figure). The longest allowed time from the RF stopping
to the switch is then 10 % / (1 % per us) = 10 us.

The RF monitor watches ``rf_ref`` divided by 8, which toggles every 40 ns, and
declares a loss after ``RF_SILENCE_LIMIT`` (8) control cycles without a toggle.
Its last toggle comes at or before the last RF edge, so the times below count
from the RF stopping.

.. list-table:: RF stop to reference switch
   :header-rows: 1

   * - Step
     - Control cycles
     - Time (ns)
   * - first sampling edge after the last toggle, one more for a metastable sample
     - 2
     - 40
   * - edge detect, then the silence count up to ``RF_SILENCE_LIMIT``
     - 10
     - 200
   * - reference switch enters its mute phase and raises the RF-loss cause
     - 1
     - 20
   * - ``MUTE_SETTLE_CYCLES``, then the DCSC selects the LO
     - 8
     - 160
   * - total
     - 21
     - 420

The loss is detected within 240 ns and the switch follows at 420 ns, so the
design holds for any drift below 10 % in 420 ns, about 24 % per microsecond.
Note that the monitor sees an RF that stops, not one that drifts in frequency.

Clock crossings
~~~~~~~~~~~~~~~

The bunch and edge clocks come from one PLL and one divider, so the gearbox is
not a crossing. The replica clock (``clk_replica``) is the gearbox edge clock
divided by two in a CLKDIVF of its own and put on a primary clock through a
DCCA. It runs at the bunch clock's frequency, in phase with it or half a
period off, but nextpnr times it as a clock of its own, and the crossing list
gives it a domain of its own (replica). Every other path between two clocks is
listed below. A per-copy synchronizer is a two-flop chain in each of
``copy_a``, ``copy_b`` and ``copy_c``, voted on the far side.

.. list-table:: Clock crossings
   :header-rows: 1

   * - From
     - To
     - What crosses
     - How
   * - adc
     - bunch
     - ADC samples and the three fiducial marker bits
     - Gray pointer FIFO in LUT RAM, pointers in three copies. Each copy of
       the write pointer is synchronized on both edges of the bunch clock for
       the level check
   * - adc
     - bunch
     - ADC FIFO overflow flag
     - per-copy synchronizer
   * - ``rf_ref``
     - control
     - divided reference in the RF monitor
     - per-copy synchronizer
   * - RF PLL LOCK
     - control
     - lock
     - per-copy synchronizer
   * - adc, eth_rx, reference
     - control
     - clock presence of the ADC clock, the PHY receive clock and the DCSC
       output (``reference``)
     - third bit of a free-running divider on the watched clock in each copy,
       per-copy synchronizer and an edge register (``lfb_clock_presence``)
   * - control
     - bunch
     - RF fault, off-RF and PLL-fault levels, bank selection, coarse trim,
       fine trim, fiducial bucket, arm count
     - per-copy synchronizer. The trims and the fiducial bucket change only
       while the unit is not armed
   * - control
     - bunch
     - arm and host mute
     - toggle per copy through a three-stage synchronizer, one stage longer
       than the arm count's
   * - control
     - bunch
     - per-bunch table reads and writes, post-mortem reads
     - request/acknowledge crossing, the post-mortem buffer answering as a
       fourth table
   * - control
     - bunch
     - coefficient reads and writes, one request port per copy and unit
     - toggle and held payload per copy, two-flop synchronizer per copy,
       acknowledge toggle, status and read data back the same way (section
       Coefficient banks)
   * - bunch
     - control
     - ready, acquired, confirmed bank, latched causes, mute count, muted,
       bunch reset
     - per-copy synchronizer, the mute count in Gray code
   * - control
     - DCSC
     - reference selection
     - voted select of the DCSC in multiplexer mode, after the mute
   * - bunch
     - replica
     - replica check toggle (``toggle`` into ``toggle_replica`` of each
       gearbox step copy)
     - plain flip-flop, no synchronizer, under the ``phase`` bound
   * - replica
     - bunch
     - replica check sample (``toggle_replica`` into ``toggle_back`` of the
       same copy)
     - plain flip-flop, no synchronizer, under the ``phase`` bound
   * - bunch
     - release
     - gearbox stop request and attempt (``stop_request`` and ``attempt``
       into ``release_chain`` of each gearbox step copy)
     - per-copy synchronizer. A retry steps the attempt at step 28, while no
       stop is requested
   * - eth_rx
     - control
     - received frames, filled-slot pointer, writer ready
     - dual-clock frame buffer in EBR, slot pointer in Gray code with a
       per-copy synchronizer
   * - control
     - eth_rx
     - released-slot pointer, resynchronization request and its keep flag
     - per-copy synchronizer, pointer in Gray code, request held until the
       writer shows that it took it
   * - control
     - eth_tx
     - replies, post
     - dual-clock frame buffer in EBR, post toggle with a per-copy
       synchronizer, slot and length held by the engine until the done toggle
       comes back
   * - eth_tx
     - control
     - transmitter done toggle, eth_tx reset
     - per-copy synchronizer
   * - bunch
     - control
     - bunch reset
     - per-copy synchronizer
   * - eth_rx, control, eth_tx, sdram
     - bunch
     - double-error flags, held three cycles in their own domain, the
       engine's buffer ports included (one control cycle, 20 ns, for the
       checks of the two stream FIFOs and for the error counters' RAM)
     - per-copy synchronizer
   * - bunch
     - sdram
     - recorder records (recorder page)
     - Gray pointer FIFO in EBR
   * - bunch, sdram, control
     - one another
     - recorder run control, host requests and answers, stream chunks
       (recorder page, Clock crossings of the recorder)
     - per-copy synchronizers and request/acknowledge crossings
   * - sdram
     - control
     - words of long block reads of the recorder window
     - SECDED FIFO in LUT RAM, write pointer in Gray code with a per-copy
       synchronizer
   * - bunch
     - control
     - words of long block reads of the post-mortem window (frozen reader)
     - SECDED FIFO in LUT RAM, write pointer in Gray code with a per-copy
       synchronizer
   * - control
     - bunch
     - chunk requests of the frozen reader
     - request/acknowledge crossing
   * - bunch
     - control
     - post-mortem frozen flag of each copy, incomplete mark, newest slot
     - per-copy synchronizer, the slot registered in Gray code before it
       crosses
   * - bunch, eth_rx, eth_tx, sdram
     - control
     - corrected-word and double-error counts
     - 5-bit counter copies in their own domain, each crossing in Gray code
       with a per-copy synchronizer (``tmr_gray_count``), added into the
       totals by median steps (``tmr_gray_total``, section Error counters)
   * - bunch, adc, eth_rx, eth_tx, sdram
     - control
     - events of the error counters
     - toggle per copy, flipped at most every third source cycle, per-copy
       synchronizer (``tmr_event_toggle``, section Error counters)
   * - control, bunch, adc, sdram, eth_rx, eth_tx
     - one another
     - reset requests of another domain: domain resets from the power-on
       counter and the clock-presence flags, and either side's reset at both
       sides of every crossing FIFO and request crossing
     - asserted on the LSR of every stage at once, released through the
       receiving domain's three-stage ``reset_sync`` (section Resets)

Routed bound
^^^^^^^^^^^^

Every routed path from a clocked cell of one domain to a listed crossing
endpoint of another must arrive within the bound of the endpoint's kind. The
arrival counts the clock-to-output of the launching cell and every routing and
logic delay up to the endpoint, and the periods are those of the LPF. Only the
``phase`` bound counts the capturing flop's setup and hold times. The crossing
list gives each endpoint pattern its kind, and where several patterns fit one
endpoint the smallest bound applies.

.. list-table:: Routed bound by kind
   :header-rows: 1

   * - Kind
     - Endpoints
     - Bound
   * - ``sync``
     - first stage of a synchronizer, a Gray pointer bit, and any payload whose
       hold has not been derived
     - one period of the faster of the two clocks
   * - ``held N``
     - a payload that the source launches with its toggle (or before its
       pointer) and holds, and that the far side uses only after the toggle
       or pointer has passed its synchronizer
     - ``N`` periods of the receiving clock
   * - ``async-reset``
     - asynchronous LSR of a reset synchronizer stage
     - one period of the receiving clock
   * - ``phase S``
     - a rising-edge flip-flop that samples one on another clock of the same
       period and a known phase, with no synchronizer (the replica check)
     - latest arrival plus setup within half the receiving period less ``S``,
       earliest arrival later than ``S`` plus hold

The ``sync`` bound keeps the bits of a Gray pointer within one sampling period
of each other, so the far side never sees two of them change in one sample.
For example, a level that crosses from control (50 MHz) into the bunch domain
(110 MHz in the LPF) must arrive within 9.09 ns.

For ``held N``, ``N`` is the least number of receiving edges that lie between
the source edge that launches the payload and the first receiving edge at
which a register takes a value of the payload that the design goes on to use.
In ``tmr_request_crossing`` the toggle reaches ``request_chain[0]`` at the
first edge after its launch at the earliest and ``request_chain[1]`` at the
second, and the strobe that lets the payload in is registered at the third,
so ``N`` is 2. A table request (``request_held``) into the bunch domain
therefore has 18.18 ns. The coefficient ports, the answers of both, and the
LUT RAM FIFOs, which are read only after the write pointer has passed two
stages, give 2 as well. Registers that sample a payload every cycle
(``value_seen`` of ``tmr_counter``, the head flags of the stream FIFOs, the
address stages of the SDRAM controller) count at the sample that is used,
because the logic drops the others. The crossing list names the payload
registers of every held pattern, and the check refuses the held bound to an
endpoint that is also reached from another register of that domain.

A reset assertion is asynchronous and needs no bound. The release reaches
every stage of the synchronizer, and a stage released after a 0 has reached
its D input leaves reset at the release itself and can go metastable. The
first stage clocks its 0 at the earliest at the first receiving edge after
the release, so every stage must see the release within one receiving
period. For example, the release of the power-on reset into the adc domain
must arrive within 10 ns.

The replica check (DAC end page, Gearbox resynchronization) takes ``toggle``
from the bunch clock into ``toggle_replica`` on the replica clock, and that
back into ``toggle_back`` on the bunch clock, with no synchronizer on either
path. The two clocks have one period ``T`` and lie either in phase or half a
period apart, so we time each path as a path within one clock whose edges may
be skewed by up to ``S`` at these flip-flops. In phase, the receiving edge
that comes with the launching edge must still take the old value, so the
earliest arrival must be later than ``S`` plus the hold time. Half a period
apart, the new value must be set up for the receiving edge half a period after
the launch, so the latest arrival plus the setup time must stay within
``T/2 - S``. ``T`` is the period of the constraint, 9.091 ns at 110 MHz, so
``T/2`` is 4.545 ns.

.. list-table:: Figures of the phase bound
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - skew ``S`` between ``clk_bunch`` and ``clk_replica`` at these
       flip-flops
     - 0.5
     - assumed, because nextpnr does not model the clock networks
   * - clock-to-output of a slice flip-flop
     - 0.329 to 0.395
     - Trellis timing database, speed grade 8 (SLOGICB, CLK to Q0 and Q1),
       included in nextpnr's arrivals
   * - setup of M and DI
     - 0
     - Trellis timing database, speed grade 8 (SLOGICB)
   * - hold of M and DI
     - 0.232
     - Trellis timing database, speed grade 8 (SLOGICB), the largest figure
       of either flip-flop of the slice

The latest arrival must then be at most 4.545 - 0.5 - 0 = 4.045 ns, and the
earliest must be later than 0.5 + 0.232 = 0.732 ns. The earliest and latest
arrivals are nextpnr's minimum and maximum. On a direct path between two
flip-flops they share one routed delay and differ only by the clock-to-output
spread. The check reads setup and hold from
the database itself, and it fails a phase endpoint when a figure is missing,
when the report has no minimum arrival (nextpnr without hold analysis), or
when either end is not a rising-edge slice flip-flop. The crossing list
carries ``S`` with each entry (``phase 0.5``).

The hold bound is the harder one. A flip-flop that feeds the M input of a
neighbour arrives after about 0.64 ns at the earliest in the routed images we
have, and a ``toggle_replica`` placed next to its ``toggle`` failed it on one
seed of a clocks-and-DAC image (run record Clock crossings, section Replica
clock). Each path therefore passes three kept LUT4s (``lfb_delay_line``).

The control inputs of the clock cells (DCSC select, ECLKSYNCB stop, PLL reset),
the PLL LOCK outputs and the paths from pins are not clocked launches and are
not covered by these bounds. The phase at which ``edge_stop`` reaches the
gearbox buffer needs no bound, because the replica check and the attempts
repair a restart on the wrong edge. Only the difference between the delays of
the two kinds of release is bounded (DAC end page, Restart of the gearbox edge
clock).

The RST of the replica divider is driven from the bunch clock by the gearbox
reset vote, like the RST of every ODDRX2F. The check takes an ODDRX2F's RST
(the LSR of its IOLOGIC) as an input clocked by SCLK, and it takes the
divider's RST in the same way, as an input clocked by the divider's CLKI. That
clock is the gearbox edge clock, which is in the bunch domain, so neither
reset is a crossing and neither has an entry or a bound. A reset launched from
another domain would be a crossing with no routed arrival, which fails the
check. nextpnr times the ODDRX2F's RST against the bunch clock and takes the
divider's RST as an unclocked endpoint. Both resets are released while the
edge clock is stopped.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously through a three-stage synchronizer held in three copies and voted.
The control, sdram and eth_tx domains follow the LO PLL's lock, the bunch domain
the RF PLL's lock and the reference switch, adc the presence of the ADC clock,
and eth_rx the presence of the PHY clock. The rules are:

* Configuration lives in the control domain (registers, the bank selection,
  the session counter and the event counters), in the coefficient banks of the
  datapath units and in the RAM tables. Only the power-on reset clears it. The
  error counters' RAM is not cleared at all, because it holds zeros from the
  configuration, and their event toggles take the power-on reset of their own
  clock (``adc_power_on_reset`` for the ADC capture).
* A protected register takes a write only in a cycle in which its own copy's
  registered reset is low, so a reset asserted near the writing edge cannot
  leave the copies with different values. In the bunch domain each copy of the
  timing state and of the mute takes only its own copy's registered reset, as
  the coefficient bank copies do. One registered reset set alone for a cycle
  therefore restarts one copy, which the other two outvote and repair, and it
  changes no label, sample or mute.
* A bunch reset clears timing and pipeline state, reloads the active-bank
  selection from the control domain in its first 8 cycles
  (``BANK_LOAD_CYCLES``) and leaves the DAC muted.
* Every port between two domains refuses a transfer while either side is in
  reset and says so in its status (``NOT_READY`` on a register operation,
  ``status`` bit 10 for the bunch domain).
* A reset of either side of a streaming crossing FIFO (the ADC FIFO and the
  recorder FIFO) clears both of its pointers. The two stream FIFOs of long
  block reads are the exception: their write pointers and Gray registers take
  only the power-on reset, and a long read that lost words leaves its stream
  marked stale for the next one (Register path, Frozen reader).
* A control reset ends the register session, because the session, the last
  sequence number and the cached reply live in the control domain.
* Every flop that drives an EBR address, enable or write input is reset
  synchronously.
* Both ports of every bunch-domain block RAM are shut while the bunch reset is
  high. Port A's enable comes from one flop per copy on the falling edge of the
  bunch clock, which samples the reset half a cycle before each rising edge.
  Port A is therefore disabled at every rising edge that follows a falling edge
  with the reset high, which is at most one rising edge after the assertion,
  and enabled again at the first rising edge after the release, so the
  datapath's first read after a reset returns its word. Port B's enable flops
  use the rising edge, so port B is disabled from the second rising edge after
  the assertion up to and including the first one after the release. A read
  that a shut port skips is not checked and gives no single or double error.
* A control reset leaves the reference select and the bunch hold as they
  were. The reference switch restarts, waits ``START_CYCLES`` (16) control
  cycles for the RF monitor to settle, and then goes on as after power-on: on
  the RF it either runs or, with the RF absent, switches to the LO through the
  planned mute and quiet cycles, and on the LO it stays there until the RF has
  been steady for 1 ms. The RF-loss count ignores the monitor during these 16
  cycles, so a loss that spans a control reset is counted once.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Cleared
     - Seen from outside
   * - control
     - the register engine with ``S``, ``L``, the nonce and the cache select,
       the register operation in hand, the RF monitor, the reference switch's
       sequence and lock age, the status synchronizers
     - The reference switch restarts, which raises the RF-loss and PLL-unlock
       causes, so the DAC mutes. The select stays where it was and changes
       later only through the planned sequence. The PLL-unlock cause stays up
       for 1,024 control cycles (20 us), and the host can re-arm after that.
       The session ends (``S`` becomes 0). The datagram in hand is handled
       again and gets ``NO_SESSION``, and the frames waiting behind it are
       dropped.
   * - bunch
     - labels, acquisition, datapath pipelines, table port control, the bunch
       sides of every crossing, both ADC FIFO pointers
     - The DAC is muted at once and the bunch-reset cause is latched. A swap
       shows as pending, so table and coefficient writes are refused. The
       fiducial is reacquired, ready returns after the history has refilled,
       and the host re-arms. Latched causes and the mute count are kept. A
       recording post-mortem buffer freezes at once with its newest turn
       marked incomplete, and a running recorder stops and marks its newest
       turn incomplete. Frozen data stay readable.
   * - adc
     - capture registers, both ADC FIFO pointers
     - The FIFO's read side shows not ready, which counts as an underflow, so
       a tracking unit mutes (cause 4) and realigns the FIFO to the fiducial.
   * - eth_rx
     - MAC receive and the receive buffer's write port. The filled-slot
       pointer takes only the power-on reset
     - The frame being received is dropped. Committed frames are kept and
       executed. The session is kept.
   * - eth_tx
     - transmitter and the transmit buffer's read port
     - The frame being sent is dropped, and a reply not yet taken by the
       transmitter is lost. The session and the cached reply are kept, so the
       host's repeat is answered from the cache.
   * - sdram
     - SDRAM controller, both recorder FIFO pointers (recorder page)
     - Recording stops and the recorded data are given up. Recorder requests
       get ``NOT_READY`` during the reset, and block reads are refused until
       the next run has stopped. No mute.

.. list-table:: Crossing ports at a reset of either side
   :header-rows: 1

   * - Port
     - While either side is in reset
     - First cycle after the reset ends
   * - Gray pointer FIFO (ADC, recorder)
     - Both pointers are held at 0. Writes are dropped, reads return nothing
       and the read side shows not ready.
     - Each side stays held until the release has passed its own three-stage
       synchronizer, so a write or read in that cycle is still refused. The
       FIFO then starts empty.
   * - Stream FIFO of long block reads (frozen reader, recorder's stream)
     - The chunk crossing is held, drops a pending chunk and shows
       ``stream_ready`` low, and the engine latches a loss. The write pointer,
       its Gray register and the stored words are kept, and answers already on
       their way are still written. A control reset clears the filled
       pointer's synchronizers (0) together with the engine.
     - The chunk crossing is held for the same three cycles. The next long
       read of that stream waits until ``stream_ready`` has been high for 64
       control cycles, at most 1 ms, and then takes the write pointer.
   * - Request/acknowledge crossing (register operations, tables and
       post-mortem reads, recorder host port)
     - Both sides are held, a pending request is dropped, and the source
       answers ``NOT_READY``.
     - Still held for the same three cycles, so an operation in that cycle is
       answered ``NOT_READY``.
   * - Per-copy synchronizer of a level
     - The far side shows its reset value (faults raised, bunch in reset,
       status cleared).
     - The reset value for two more cycles, then the source value.
   * - Arm and host-mute toggles
     - The control side refuses both requests.
     - The bunch side ignores toggles for its first 15 cycles, so a change made
       during the reset is absorbed and never replayed.
   * - Coefficient banks
     - Kept. A pending coefficient operation is answered ``REFUSED``, a new
       one ``NOT_READY``, and a swap request is refused while the bunch domain
       is in reset.
     - The bunch side takes the bank selection during its first 8 cycles.
   * - Receive frame buffer
     - An eth_rx reset keeps both slot pointers and the committed frames. A
       control reset keeps them as well, and the engine asks the writer to
       resynchronize, which drops the frames behind the datagram in hand.
     - The writer takes frames again once its own release is complete. After a
       control reset the engine reads again once the writer has
       resynchronized.
   * - Transmit frame buffer
     - The engine stops at its reset, the transmitter at its own. A reply
       that the transmitter has started is sent to its end, and one cut short
       by an eth_tx reset is sent again whole after it.
     - The engine posts again once it sees the transmitter idle.
   * - Double-error flags
     - Cleared in their own domain. That domain reads no RAM while in reset.
     - Live again from the first read.

The power-on reset clears everything that the domain resets clear and the
configuration as well. The block RAMs are cleared by the device configuration,
and the all-zero word is a valid codeword, so every table word reads back 0
without an error. After power-on the unit is muted with bank 0 active, coarse
trim 2, fine trim 0, fiducial bucket 0, every coefficient and table word 0,
session 0 and every counter 0.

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
three. The register engine, the register bank and the error counters form that
next state once, in one combinational function of the voted state and the
voted inputs, and every copy registers it. An upset in one copy is outvoted
and overwritten at the next edge exactly as with three functions, because the
upsets that the unit must mask are those of flip-flops and block RAM, and the
function holds no state. Three functions cost three times the logic and three
times the wires between the bands, which kept the image from routing.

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
     - Port A
     - Port B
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
   * - Post-mortem buffer
     - 32 slots of 512, 500 used
     - 32 (two records)
     - unused
     - record writes while recording, host reads, write-back and sweep while
       frozen
   * - Recorder FIFO
     - 1,024
     - 32 (two records)
     - writer pushes and rewrites free words
     - controller pops, write-back and sweep on ``clk_sdram``
   * - Error counters
     - 25 counters of 3 words, 75 of 128 addresses used
     - 12 (a third of a counter)
     - round-robin write-back on ``clk_control``
     - round-robin read on ``clk_control``

Every port runs on the bunch clock except the recorder FIFO's port B and both
ports of the error counters' RAM (section Error counters). The Ethernet frame
buffers are described in the register path page.

A single error is corrected in the data that leaves the RAM and, for the
tables, written back through port B. A double error on any read of any RAM
raises the mute, and the word is written back in the same way with its data
bits as read (section Double errors). Port B's arbiter takes a host write first,
then a write-back, then the sweep. A write-back to an address that the host has
written since the faulty read is dropped. A write-back to the active bank is
issued in the cycle after the datapath has read that address. A word read
from the inactive bank (by the sweep or a host read) is written back in the
next free cycle, and its write-back is dropped if its bank has become active
since the read, up to and including the cycle in which port B would write it.
The word is then in the active bank, which the datapath reads every turn, so
the error is found again within a turn and written back by the active-bank
rule, and the sweep reaches the word again once its bank is inactive. A
history word is rewritten every 16 turns and corrected on every read.

Coefficient banks
~~~~~~~~~~~~~~~~~

Every coefficient word lives in the unit that reads it, in a coefficient bank
(instance ``coefficients`` of ``lfb_coeff_bank``) clocked by ``clk_bunch``. The
register bank keeps no copy. Each unit holds both banks of its own words in
three copies (``copy_a``, ``copy_b``, ``copy_c``), and only the power-on reset
clears them. A bunch reset never clears a coefficient word.

.. list-table:: Words of each unit's coefficient bank
   :header-rows: 1

   * - Unit
     - Register index (interface)
     - Local word
     - Stored bits
   * - front end
     - 0x38
     - 0
     - 16
   * - filter bank
     - 0x00 to 0x0f, 0x39, 0x3a
     - 0 to 15, 16, 17
     - 18 (gate words 10)
   * - equalizer
     - 0x10 to 0x1f
     - 0 to 15
     - 18
   * - synthesizer
     - 0x20 to 0x37
     - 0 to 23
     - 18

A unit hands each request to its bank with the local word turned into a
slot, so that neighbouring slots feed neighbouring multipliers. In the front
end and the filter bank the slot is the local word. The equalizer keeps qr
and qi of tap ``k`` (local words ``k`` and ``8 + k``) in slots ``2k`` and
``2k + 1``. The synthesizer keeps the taps of one phase side by side, so tap
``4m + k``, which feeds phase ``k``, is slot ``6k + m``. A local word past the
last is passed on unchanged and refused by the bank.

A copy keeps its ``2 * WORDS`` words (``SLOTS``) as registers of their own
stored widths, each behind its own clock enable, and only a host write or a
sweep write-back of that word raises the enable. Slot ``s`` of bank ``b`` is
stored word ``2 * s + b``. For example, in the synthesizer (24 words, 48
stored words) tap 5 of bank 1 is slot 7 and stored word 15.

The datapath gives the bank of the sample in hand every cycle. The bank
selects stored word ``2 * s`` or ``2 * s + 1`` in each copy, the three are
voted next to the multipliers, and the vote is registered twice, so the voted
words reach the datapath two cycles after the bank (``COEFF_LATENCY``). These
registers are rewritten every cycle, so an upset in one of them spoils one
bunch for one turn.

A sweep repairs the copies. One sweep pointer in three copies (a
copy-and-repair counter) counts 0 to ``SLOTS - 1`` in every cycle. Each copy
reads the stored word that its own pointer names through a multiplexer built
from the slices' own multiplexers (``lfb_wide_mux``), registers it with the
pointer, registers the three copies' registered reads in a register of its
own and votes them there. If the three registered pointers agree and the vote
differs from its own read, the copy writes the vote back into that word three
cycles after the read, through its own write path. A copy writes back only
when its own registered reset and registered hold are low, no host write
takes its write path in that cycle, and the word is not the last one that the
copy took from the host, if that was in the last 16 cycles. Every copy has its own read,
vote and write-back path, so no single path can write one wrong word into all
three copies. A full pass takes ``SLOTS`` cycles (at most 48, 0.48 us).

The register bank reaches a unit through one request port per copy. Copy ``k``
of the register bank drives a request toggle, the operation (write or read),
the bank, the local word and 18 bits of data, all held until the next
request. Copy ``k`` of the unit passes the toggle through its own two-flop
synchronizer and latches the operation, the word and the data masked to the
stored bits. A write is taken by that copy alone in the next cycle, if its
registered reset and its registered hold are low, and the copy answers done in
the same cycle. A copy whose synchronizer resolved a cycle later than the
others takes the write a cycle later, long before a swap requested after the
voted done can reach the bunch domain. The last word that a copy took is not
written back by its own sweep for 16 cycles, because the vote is still the old
word until a second copy has taken it. One window is enough, because the next
write reaches a copy only after two copies have answered and the answers have
crossed to the control domain and back, long after the third copy has taken
the write before it. A read slot past the last, which only an upset can
latch, is refused at once. A read waits for the copy's pointer to
name the word and returns that copy's vote of the three registered reads, at
most ``SLOTS + 3`` cycles after the synchronizer. In both cases the copy then
flips its acknowledge toggle and holds a status (done or refused) and the read
data. A copy whose reset or hold is set answers refused and writes nothing.

The register bank issues the next request once two copies have answered, so
the third can still be busy with a read. A copy that sees the next toggle
while busy drops its operation and answers it refused with the old toggle, so
that the new request is seen as pending.

On the control side each register bank copy synchronizes the three
acknowledge toggles with a two-flop chain each. The operation completes when at
least two acknowledges have arrived, and its status and read data are the vote
of the three. While its registered reset or its hold is set, a unit copy
answers a pending request refused at once and executes nothing, and the hold is
set while the control domain is in reset. A request pending at a reset of
either domain therefore never executes later. After a bunch reset the operation
is answered ``REFUSED``, and after a control reset the access crossing answers
it ``NOT_READY``. A coefficient operation that arrives while the bunch domain
is in reset, or while the unit's port still waits for the answer to an
abandoned request, is answered ``NOT_READY``. The
register bank takes no coefficient write from the mute phase of the reference
switch until the switch is back in ``RUN``, and a write that meets the mute
phase at its commit is answered ``REFUSED`` without being sent. The units'
hold (``coefficient_hold``, registered per copy in the control domain and
synchronized per copy into the bunch domain) rises four control cycles after
the mute phase begins, from the first quiet cycle before the switch, so a
write sent before the mute phase has been taken by every copy before any copy
sees the hold. Otherwise the copies' synchronizers could resolve the write and
the hold in a different order, two copies would take the word and one would
not, and the hold would keep the sweep from evening them out. The hold blocks
writes and sweep write-backs until the RF PLL has locked on the LO (256
control cycles of steady lock), rises again at the first quiet cycle before
the switch back and stays up until the switch is back in ``RUN``. A write to
the active bank, or to either bank
while a swap is pending, is refused in the control domain as before.

Scrub periods
~~~~~~~~~~~~~

Every RAM word must be read and corrected, or rewritten, at least every 10 ms,
which is the specification's scrub limit. The table gives the worst case for
every RAM at the true clock rates. The measured figures are the longest gap
of any word in the top-level case ``scrub_periods`` (Top-level testbench,
Scrub periods), in which the tables take host writes, reads and a swap, the
post-mortem buffer is frozen, records with the recorder running and is frozen
again under block reads, and the Ethernet buffers are idle and under traffic.
Where the long case ``scrub_periods_long`` gave a higher figure, that figure
is given instead.

.. list-table:: Worst-case scrub periods
   :header-rows: 1

   * - RAM
     - How every word is reached
     - Worst case
     - Measured
   * - front-end, gain and phasor tables, active bank
     - read by the datapath at every label, and the label counters run free
       while the timing unit searches
     - 1 turn, 10 us
     - 10.0 us
   * - the same tables, inactive bank
     - port B sweep, one word in every free cycle. A host access takes port B
       for one cycle per request crossing round trip (at least 10 bunch
       cycles), and a write-back one cycle per word written back
     - 1,112 cycles plus one per write-back, about 11 us
     - 10.1 us (20.2 us while the sweep still skipped the bucket that a host
       access displaced)
   * - history, 16 lanes
     - read and corrected every turn, rewritten every 16 turns
     - 16 turns, 160 us
     - 160.0 us
   * - Ethernet receive buffer, 4 slots of 1,024 bytes
     - each side sweeps the slots that it owns with one pointer per slot, and
       its free cycles go to the four slots in turn (below)
     - idle: 4,096 cycles of 8 ns, 33 us. Any traffic: 5.7 ms
     - idle: 32.8 us. Traffic: 150.6 us, which does not reach the worst case
   * - Ethernet transmit buffer, 3 slots of 2,048 bytes
     - as the receive buffer. The engine owns every slot but the one being
       sent, and the transmitter owns that one while it sends it
     - idle: 6,144 control cycles, 123 us. Any traffic: 3.6 ms
     - idle: 122.9 us. Traffic: 158.7 us, which does not reach the worst case
   * - post-mortem buffer, 16,384 words of 39 bits
     - rewritten every 32 turns while recording. While frozen it is swept in
       every cycle that no host read or write-back takes
     - 32 turns (320 us) while recording, 16,384 cycles plus one per host read
       and write-back while frozen. That is about 164 us under single reads,
       and at most about 33,000 cycles (330 us) under streamed long block
       reads, which take at most every other cycle
     - recording: 320.0 us. Frozen: 167.3 us, which is 16,384 cycles and
       the 448 host reads in that gap
   * - recorder FIFO, 1,024 words of 39 bits
     - the reader checks every word that it pops and sweeps the occupied words
       outside write bursts, and the writer rewrites the free words in its idle
       cycles, at least every other cycle
     - two cycles per word of depth, 20 us for 1,024 words
     - 20.5 us
   * - recorder stream FIFO, 32 words of 41 bits in LUT RAM
     - holds a word only from its write to the engine's take, every word is
       decoded when it is taken, and no place is written again before the
       engine has passed it, so a word in transit is always checked before use
       and a free word holds nothing. A word waits at most until the engine
       writes its frame, one frame on the link and the headers of the next
       (about 16 us, an estimate from the engine's steps), longer only while
       the transmitter is held in reset
     - the time a word spends in the FIFO, about 16 us
     - not measured
   * - frozen reader's FIFO, 32 words of 41 bits in LUT RAM
     - holds a word only from its write, about 9 bunch cycles after the
       buffer read, to the engine's take, and every word is decoded when it is
       taken, as in the recorder's stream FIFO. The engine asks for at most 32
       words ahead, so a word waits at most for the rest of its frame, one
       frame on the link and the headers of the next (about 16 us, an
       estimate from the engine's steps). Words left behind by a lost stream
       are never decoded, because the next long read takes the write pointer
     - the time a word spends in the FIFO, about 16 us
     - not measured
   * - error counters, 75 words of 18 bits
     - corrected and written back by the round robin, one word per control
       cycle
     - 75 control cycles, 1.5 us
     - 1.5 us

A word of an Ethernet buffer is swept by whichever side owns its slot. Each
side keeps one sweep pointer per slot, and a pointer moves only when it has
read its word, so it never passes a word of a slot that its side does not own.
The free cycles of a port go to the slots in a fixed turn, one slot per free
cycle, so every slot that a side owns gets at least a quarter (a third in the
transmit buffer) of that side's free cycles. A word is therefore swept once either pointer of its slot has
advanced by a whole slot, and a change of owner only decides which of the two
pointers advances. With ``Ta`` the time that the side on port A needs to
advance one pointer by a whole slot while it owns that slot, and ``Tb`` the
same for port B, a word is swept within ``Ta + Tb``, whatever the order of
owners.

For the receive buffer the writer is the receive MAC on ``rgmii_rxc`` (8 ns).
A frame takes at most 1,040 byte times (1,020 stored bytes, preamble, SFD and
gap, longer frames are cut at the slot and their tails leave the port free), of
which the MAC writes at most 1,023 (the frame and the descriptor), so at least
17 cycles are free and each slot gets at least 4 of them. The slot being filled
is not owned in two of those free cycles (the verdict and the commit), so every
slot that is not committed advances by at least 2 words per frame, and
``Ta`` = 1,024 / 2 x 1,040 cycles, 4.26 ms. The reader is the register engine on
``clk_control`` (20 ns). Per datagram its receive port reads at most 2,100
bytes (the read-back of the datagram, the header, four bytes per operation in
the check and twelve in the fetch) and is free in at least 130 cycles (read
latencies, the bank accesses, the reply build and the post), an estimate from
the engine's steps, so at least one cycle in 17 is free and each slot gets one
cycle in 68. ``Tb`` = 1,024 x 68 cycles, 1.39 ms, and the bound is 5.7 ms.

For the transmit buffer the engine owns a slot except while it is posted or
sent. Its transmit port writes at most 20 bytes in a row and is free at least
one cycle in four, an estimate from the engine's steps, so each slot gets one
cycle in 12, and ``Ta`` = 2,048 x 12 control cycles, 0.49 ms. The transmitter
reads one byte per position and is free in at least 24 positions of every
frame (preamble, FCS and gap), so the sent slot advances by at least 8 words
per frame. The longest reply (1,470 bytes) takes 1,494 cycles, and the
hand-over around each post adds at most 6 control cycles in which neither side
owns the slot, so ``Tb`` = 2,048 / 8 x (1,494 x 8 ns + 120 ns), 3.09 ms, and
the bound is 3.6 ms. Both figures hold at full line rate in both directions and for
any timing of the frames, and both are below the 10 ms limit.

The periods exclude the time that the bunch domain is held in reset, in which
no table is read. That time is set by the RF PLL's lock time and the relock
sequence, and it must stay well below 10 ms.

Double errors
~~~~~~~~~~~~~

A double error cannot be corrected, so the unit mutes (cause 5) and counts it.
The word is then written back with its data bits as read and fresh check bits,
through the path that writes back a single error, and from then on it reads as
a clean word that holds the damaged data. We need this because normal
operation never rewrites many words: the active bank of a table, the bytes of
a frame-buffer slot beyond the longest frame that has used it (byte 1,600 of a
reply slot, for example, since the longest reply is 1,470 bytes), the
post-mortem buffer while frozen, and words that wait in the recorder FIFO. Such
a word would otherwise mute the unit again at every sweep pass or datapath
read, and an arm would hold only until the next one. With the write-back a
double error mutes the unit once and adds one to ``double_error_count`` and to
its RAM's own counter, and an arm after it holds.

The write-back follows the read that found the error by a few cycles, and by a
turn in the active bank of a table, so other reads can meet the word before it
is rewritten. Each copy of a RAM's port control remembers the word that waits
for its double-error write-back and masks its own double-error flag for a read
of that word, so those reads raise no mute and add no count. A host read that
meets the word still answers ``RAM_ERROR``.

.. list-table:: Double errors by RAM
   :header-rows: 1

   * - RAM
     - Write-back
     - Reads not flagged again
     - Flagged again when
   * - front-end, gain and phasor tables
     - through the write-back slot, which a double error takes from a single
       error. In the inactive bank in the next free port B cycle, in the
       active bank in the cycle after the datapath's next read of the word,
       one turn later
     - reads on either port issued while the word waits in the slot, the
       datapath read one turn later among them
     - its bank turns active before the write-back lands (the datapath's first
       read in the new bank flags it once more), a second double error is
       found while the slot holds one, or a host read is issued within 3
       cycles after the read that found it
   * - history, 16 lanes
     - none. Port B writes one lane in every cycle, so every word is rewritten
       every 16 turns
     - none
     - at every read until its lane is written, at most 16 times in 160 us.
       An arm after that holds
   * - post-mortem buffer, frozen
     - in the next cycle that no host read takes. A double error takes the
       place of a waiting single error
     - host reads issued while the word waits
     - a host read is issued within 3 cycles after the read that found it
   * - recorder FIFO
     - through the reader's write-back slot, in its next quiet cycle while the
       reader still owns the word
     - pops and sweep reads of the word issued before its write-back or its
       pop
     - a second double error is found while the slot holds one
   * - Ethernet frame buffers
     - by the port that read it, in the cycle in which a sweep read or a single
       access returns. As for a single error, the write-back is dropped when a
       user takes the port in that cycle, the word was written since the read
       or its slot changed owner, and a sweep read then steps its pointer back
       to the word. Stream reads write nothing back, and the sweep of the same
       side rewrites the word later
     - reads on the same port until the word has been written back and every
       read issued before the write-back has returned, until a read of it comes
       back clean, or until its slot leaves that side. Each port copy
       remembers one word
     - its slot changes owner before the write-back (the other side flags it
       once when it reads it), or a second double error is flagged on the
       same port before the first word is rewritten. The transmitter gives its
       slot back after every frame, so the engine's port flags a byte of a sent
       reply once more, and a repeat of the cached reply before the engine's
       sweep reaches the byte flags it once per repeat
   * - error counters
     - by the round robin, at the visit that reads it (section Errors in the
       counters' RAM)
     - no read meets it before the write-back
     - never
   * - stream FIFOs of the frozen reader and the recorder
     - none. Each word is decoded once, when the engine takes it, and its
       place is written again before the next take
     - no read meets it again
     - never

The damaged data stay in the word. A table or post-mortem word that gave
``RAM_ERROR`` once is later read as done with the data as written back, and a
word found by a sweep or a datapath read is known only by its RAM's counter.
After a double error in a table the host therefore loads that table again
(the inactive bank, a swap, then the other bank) before it re-arms, or the
damaged value is used for its bunch.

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

Cause 5 comes from every block RAM: the three per-bunch tables, the history
lanes and the post-mortem buffer in the bunch domain, the recorder FIFO in the
sdram domain, the two Ethernet frame buffers and the error counters' RAM in
the control domain. Each checks a word as it leaves the RAM's output register
and registers the double-error flag in each copy, and the flags of the other
domains join the bunch-domain flags after their per-copy synchronizers. The
FIFOs of the two streams of long block reads (the frozen reader's and the
recorder's) are LUT RAM with one decoder each, whose flags each copy registers
for itself when its engine copy takes a word, and their double-error flags join
those of the engine's buffer ports in the control domain.

Mute timing
~~~~~~~~~~~

Every cause must bring the DAC to code 0 within one turn (10 us). The bunch
domain registers the three copies of each cause, votes them and sets the mute
latch two cycles after the cause arrives. The latch copies are voted in the LUT
in front of each ODDRX2F, and we write ``G`` for the time from the latch to the
pins. ``G`` is the ODDRX2F's own latency and is to be measured once the DAC
gearing is built. Times are in bunch cycles of 10 ns unless marked.

.. list-table:: Cause to code 0
   :header-rows: 1

   * - Cause
     - Path
     - Worst case
   * - RF loss
     - RF monitor and reference switch in the control domain (260 ns, see
       RF-loss detection time), per-copy synchronizer (3), mute latch (2)
     - 310 ns + ``G``
   * - RF PLL unlock
     - LOCK low asserts the bunch reset asynchronously, which sets the mute
       copies at once. The cause is latched after the reset, because the
       control domain holds it for 1,024 control cycles (20 us) after relock
     - ``G`` after LOCK falls, to be measured. The PLL's own unlock detection
       comes first
   * - fiducial lost or misplaced
     - marker at the ADC FIFO output (about 12 cycles after the pins, see
       Pin-to-pin latency), acquisition input and state (2), for a missing
       marker the grace period ``MARKER_GRACE`` (4) and one more cycle, mute
       latch (2)
     - misplaced: 16 + ``G`` after the fiducial at the pins. Missing: 21 +
       ``G`` after the fiducial was due
   * - ADC FIFO latency changed
     - write pointer level on both clock edges, its two-flop chains and the
       register after the falling-edge chain (3), sum compared with its value
       two cycles earlier or with the band, and settled (2), acquisition input
       and state (3), mute latch (2)
     - 10 + ``G`` after the lost or extra ADC clock edge, at any phase once
       the band is closed. A slip at the ADC edge's first passage through a
       sampling point (see Fiducial) is caught at the next marker, up to
       1,014 + ``G`` after the slip, which misses the limit
   * - ADC FIFO read stalled
     - fall of the read enable registered per copy in the stalled cycle,
       acquisition input and state (3), mute latch (2)
     - 5 + ``G`` after the first bunch clock edge without a read
   * - ADC FIFO overflow or underflow
     - underflow flag registered on the read side (1), mute latch (2).
       Overflow is registered on the adc side (1) and crosses with a per-copy
       synchronizer (3)
     - underflow 3 + ``G``, overflow 6 + ``G``
   * - double error on a RAM read
     - bunch-domain RAMs: the port's decoder flags the word into every copy
       3 cycles after the read address, mute latch (2). Ethernet buffers and the recorder
       FIFO: flag held 3 cycles in its own domain, per-copy synchronizer (3),
       mute latch (2). Error counters: flag registered a control cycle after
       the word leaves the RAM, per-copy synchronizer (3), mute latch (2).
       Stream FIFOs: flag registered a control cycle after the engine takes
       the word and held one control cycle, per-copy synchronizer (3), mute
       latch (2)
     - 5 + ``G`` after the read address. Other domains: about 7 + ``G`` after
       the word leaves the RAM. Stream FIFOs: about 9 + ``G`` after the take
   * - interlock input
     - per-copy synchronizer (3), mute latch (2)
     - 5 + ``G``, to be measured at the top level
   * - host request
     - from the ``mute`` write in the control domain: one control cycle, the
       toggle's three-stage synchronizer, mute latch (2)
     - about 7 + ``G``, network and register path not counted
   * - bunch reset
     - mute copies set asynchronously by the reset
     - ``G``, to be measured

A corrupt history or table word never reaches the pins, because the mute
latch is set 5 cycles after the read address while the word needs at least 21
cycles from its read address to the synthesizer output (the phasor table is
the last one read). On RF loss the mute must reach the
pins before the DCSC switches at 420 ns, which holds while ``G`` stays below 11
cycles.

A latency change normally comes from a pointer reset, which shows at once as an
underflow (cause 4). A change without a reset (a lost or extra ADC clock edge)
is seen by the level check within 10 + ``G`` cycles, and a stall of the read
side by the read enable check within 5 + ``G`` cycles. On ``53b26f9`` the
unit testbench (``make test-timing``) measures 9 and 5 cycles to the mute
copies, for lost and extra edges at nine points of the turn and at eleven ADC
phases around a sampling point (cases ``latency_slip``,
``latency_slip_crossing`` and ``latency_stall``).

The marker check stays as a backstop, and one case waits for it: a slip at
the ADC edge's first passage through a sampling point since the read started
(section Fiducial). We count from ``c0``, the first bunch cycle in which the
capture flop holds the fiducial. The marker of that turn is written into the
FIFO in cycle ``c0`` + 2 and leaves it in ``c0`` + 12, so a slip from cycle
``c0`` + 3 on moves only the next turn's marker. After an extra edge that
marker leaves one cycle late, in ``c0`` + 1,013 (``c0`` + 1,011 after a lost
edge), and the mute copies are set 4 cycles after it. The slip is therefore
caught at most 1,013 + 4 - 3 = 1,014 cycles after it, and the DAC reaches
code 0 at most 1,014 + ``G`` cycles after it, which is over the limit of one
turn. The unit testbench places an extra edge at this point and measures
1,014 cycles on ``53b26f9`` (case ``latency_slip_first_crossing``).

Error counters
--------------

The unit counts corrected reads and double errors per RAM and repairs per unit
in 25 counters of 32 bits (interface specification, section Registers, Error
counters). They live in one block RAM in the control domain beside the register
bank (instance ``error_counters`` of ``lfb_error_counters``). The totals
``corrected_count`` and ``double_error_count`` keep their own counters
(section Totals), so they stay exact whatever the per-RAM counters miss.

Storage and round robin
~~~~~~~~~~~~~~~~~~~~~~~

Counter ``k`` keeps bits 11:0 at address ``4 k``, bits 23:12 at ``4 k + 1``
and bits 31:24 at ``4 k + 2``. Each is a SECDED word of 12 data bits, 5
Hamming bits and the parity bit, because 18 bits is the widest port of a
true dual-port block and 32 data bits would need 39. One port only reads and
the other only writes (synthesis puts the writes on port A).

A round robin visits the 75 used words in address order, one per control
cycle, so a pass takes 75 cycles (1.5 us). The word read two cycles
earlier leaves the block's output register, is corrected, advanced, encoded
again and written through the other port in the same cycle. The lowest word
adds the counter's voted pending flag, the two upper words add the carry of the
word below, and the top word keeps 8 bits, so a counter wraps at 2**32. No
count therefore sits in a plain register, and the pass is also the RAM's
scrub. The block holds zeros from the configuration, and the power-on reset
runs once after it, so the counters need no clearing pass.

The round robin (counter, word and a three-cycle fill of the read pipeline),
the carry, the pending flags and the last votes of the event toggles and the
engine's flags form a voted loop. Its next state is formed once from the vote of the three copies and
loaded into all three, so an upset in one copy is outvoted and overwritten at
the next edge, at a third of the logic of three separate next-state functions.
These flops take the power-on reset synchronously, because they drive the
block's addresses, enables and write data (section Protected state).

Events
~~~~~~

Each source flips one toggle per copy for every event (``tmr_event_toggle``),
in its own clock and band. Each copy of the counters passes its toggle through
a two-flop synchronizer, and a change of the vote of the three synchronized
toggles sets the counter's pending flag. The visit of the counter's lowest word
adds the flag and clears it. An event seen in that very cycle sets the flag
again, so it is counted in the next pass. The engine's buffer ports run on the
control clock and set their flags directly at the rise of the vote of their
copies. The round robin keeps the last vote of these four flags, because a
port holds its double-error flag for three cycles for the synchronizers into
the bunch domain, and a visit inside the hold would otherwise count the read
twice. The checks of the words that the engine takes from the two streams set
the counters of the post-mortem buffer (4 and 12, frozen reader) and of the
recorder FIFO (5 and 13, recorder's stream) directly from the vote of their
copies. Those flags last one cycle, so they count at every cycle in which they
are set. A stream's event and a change of the same counter's toggle in one
control cycle count once, which the rule for close events below allows.

.. list-table:: Sources of the error counters
   :header-rows: 1

   * - Counter
     - Source
     - Clock
     - Event
   * - 0 to 3
     - front-end, gain and phasor tables, history lanes
     - bunch
     - the RAM's corrected-read flag (``sec``)
   * - 4
     - post-mortem buffer, and the frozen reader's FIFO
     - bunch, control
     - the buffer's corrected-read flag (``sec``), and a corrected word taken
       by the engine from the frozen reader
   * - 5
     - recorder FIFO, and the recorder's stream FIFO
     - sdram, control
     - corrected pop, sweep or write-back read, and a corrected word taken by
       the engine from the stream
   * - 6, 7
     - receive and transmit frame buffers
     - eth_rx and control, control and eth_tx
     - corrected read of either port
   * - 8 to 15
     - the same RAMs in the same order, the two stream FIFOs included
     - as above
     - vote of the three double-error flags of the RAM
   * - 16
     - bunch timing
     - bunch
     - repair in the acquisition state, the two label followers or the mute
   * - 17 to 20
     - coefficient banks of the front end, filter bank, equalizer and
       synthesizer
     - bunch
     - a sweep rewrite of one copy's word, or a repair of the sweep pointer
   * - 21
     - ADC capture
     - adc
     - repair of the FIFO write pointer or the overflow flag
   * - 22
     - SDRAM controller
     - sdram
     - repair of the controller state or of one of its eight library counters
       (power-up wait, refresh interval, word address, position, slot,
       post-turn count, the stream's issued and chunk counts), an illegal
       voted phase included
   * - 23
     - receive MAC
     - eth_rx
     - repair of the slot pointer or the resynchronization count
   * - 24
     - transmit MAC
     - eth_tx
     - repair of the done toggle or the frame state (position, slot and
       length)

Repairs
~~~~~~~

A copy-and-repair register reloads a copy from the registered vote when that
copy's registered state disagrees with the vote, which happens exactly in the
cycles in which the three registered states differ. Every copy already
registers all three, so copy A of each counted register compares them and
raises ``repair`` in those cycles (parameter ``WATCH``). This one compare costs
about half as much as a compare of its own state with the vote in every copy,
and it is built from one LUT4 per bit (``tmr_disagree``). Each unit registers
the OR of its flags once, and its source flips the toggles at the rising edge,
so a disagreement that lasts several cycles is one repair.

Three kinds of event count as repairs although no upset hit the register
itself: an upset in one of copy A's registered copies of another copy, copies
that leave a reset a cycle apart, and copies that see a signal from another
clock a cycle apart (the ADC FIFO pointers, the toggles of the MACs). In
simulation every copy sees its inputs in the same cycle, so only the first
kind can arise there.

The SDRAM controller's phase is one-hot. When two of its copies are a cycle
apart and an upset hits the phase of the third in that cycle, the vote of the
three phases can have no bit set or two. Such a vote is never advanced. Every
copy enters a recovery at the next edge instead: it waits out ``tRAS`` and
``tRFC`` from any command of the cycle of the vote, issues PRECHARGE ALL and
then AUTO REFRESH, and is idle again 16 cycles after the vote. A running
recorder ends its run as after an overflow, with its newest turn marked
incomplete. The copies disagree in the cycle of such a vote, so it counts as a
repair of the controller (counter 22). The cycle table, the handling of host
reads and stream words and the SAT proof are on the recorder page
(Post-mortem buffer and transient recorder, Copies of the controller).

The control domain's registers are voted loops, whose copies are rewritten from
the vote at every edge without an event, so their upsets are not counted. The
copy-and-repair registers outside the nine units are not counted either: the
ADC FIFO's read pointer and started flag in the bunch domain, the DAC gearbox
counter, the sweep pointers of the tables and of the frame buffers' ports, the
post-mortem buffer, the frozen reader, the recorder's writer, FIFO pointers and run control, and
the counters behind the totals.

Event spacing
~~~~~~~~~~~~~

A source flips its toggles only when its event was low in the two cycles
before, so two flips are at least three source cycles apart, 24 ns at 125 MHz.
That is longer than a control period and the synchronizer's setup window
together, so every flip is seen. Events in three neighbouring source cycles
merge into one.

Two events of one counter are counted twice when a visit of the counter's
lowest word falls between the cycles in which the two are seen, which is
certain for every phase of the round robin once those cycles are 75 apart. The
crossing takes two or three control cycles, and the vote follows the middle
copy, so the two crossing times differ by at most one cycle, and the sampling
of each flip by a control edge adds at most one more. Two events at least 77
control cycles (1.54 us) apart are therefore always counted twice, and the
interface gives 2 us. Closer events count once or twice, and never not at
all, because a flag stays set until a visit adds it. Two events of different
sources of one counter (the two ports of a frame buffer) follow the same
rule.

A read waits for the visit of the counter's lowest word and takes the three
words as they are written, in each copy of the register bank's operation in
hand (``WAIT_COUNTER``). It is answered at most 77 control cycles after it is
taken, within the interface's 1.6 us.

Errors in the counters' RAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single error is corrected in the word that is written back, so it lasts at
most one pass, and it raises ``corrected`` for the total ``corrected_count``.
That flag is ORed with the corrected reads of the engine's two buffer ports,
so a corrected counter word in the same control cycle as one of them counts
once, as the two ports already do.

A double error follows the rule for every RAM and mutes the unit (cause 5).
Each copy decodes the word in hand with its own decoder and registers the
flag, which joins the double-error flags of the engine's buffer ports before
their per-copy synchronizers into the bunch domain, where it is counted in
``double_error_count``. The word is written back with its data bits as read
(section Double errors), so the counter goes on from a damaged value, and a
read that meets it answers ``RAM_ERROR``.

Totals
~~~~~~

The totals are 32-bit voted loops in the control domain, ``corrected_total``
and ``double_error_total`` (``tmr_gray_total``), fed by narrow counts from the
domains where the events happen. Each source keeps a 5-bit copy-and-repair
counter per copy (``tmr_gray_count``), registers each copy in Gray code and
passes it through that copy's own two-flop synchronizer.

.. list-table:: Sources of the totals
   :header-rows: 1

   * - Instance
     - Clock
     - Events
     - Total
   * - ``bunch_corrected_count``
     - bunch
     - corrected read of a table, a history lane or the post-mortem buffer
     - ``corrected_count``
   * - ``rx_corrected_count``
     - eth_rx
     - corrected read on the receive buffer's eth_rx port
     - ``corrected_count``
   * - ``tx_corrected_count``
     - eth_tx
     - corrected read on the transmit buffer's eth_tx port
     - ``corrected_count``
   * - ``sdram_corrected_count``
     - sdram
     - corrected read of the recorder FIFO
     - ``corrected_count``
   * - ``corrected_total`` itself
     - control
     - corrected read on either buffer's control port or of a counter word,
       and a corrected word taken from either stream
     - ``corrected_count``
   * - ``double_error_count``
     - bunch
     - double error of a bunch-domain RAM, and the rise of a synchronized
       double-error flag from another domain
     - ``double_error_count``

At every control edge a total adds, for each source, the step of the source's
count since the last count that the total took. The step is the difference
modulo 32, read as a signed number from -16 to 15, so the total follows the
count exactly as long as no step leaves that range. ``corrected_total`` also
adds one for a voted event of its own clock. The step of a source is the median
of the steps of its three copies, because two copies that are not upset can be
a count apart while the third is upset (RTL library page, Clock-domain
crossings, with an example).

The width follows from the largest step between two control edges, 20 ns
apart. The fastest sources are eth_rx and eth_tx at 125 MHz, with at most one
event per source cycle. We assume that the Gray bits of one copy reach the
first synchronizer stage within one source period of each other, as every Gray
crossing in the image needs. This is not yet checked in routed delays.

.. list-table:: Largest step of a 5-bit count
   :header-rows: 1

   * - Case
     - Step
   * - Steady counting at 125 MHz: 3 events between two control edges, and
       one more when the first stage at the earlier edge resolved to the value
       before the last source edge
     - 4
   * - ``double_error_count`` at 100 MHz: 3 events as above, and a copy whose
       events arrive a cycle late is one count behind before its repair and
       one count ahead for a cycle after it
     - 5, or -1
   * - Power-on: all power-on resets are released from one request, a
       125 MHz source counts from its fourth edge (24 ns), and the first
       sample that reaches a total is taken at the fourth control edge (80 ns)
     - 7

A signed 4-bit step would hold the power-on step with no margin, so the counts
have 5 bits, which hold about twice the largest step. ``tb_gray_total`` in the
library suite failed with 3 bits in its first burst after power-on
(``test-lib-mutants`` on ``604cce4``).

The totals take only the power-on resets: each source counter that of its
own clock, and the synchronizers, last counts and totals
``control_power_on_reset``. A count that restarted alone would look like a
step, but every power-on reset comes from the same request, so both sides
always restart together. A stop of the control clock while a source keeps
counting is outside this rule. After 16 or more events the step wraps and the
total loses counts. The control clock stops only when the LO PLL does.

One upset in any flop of these instances does not change the voted totals.
An upset count copy leaves the median between the two sound steps, and an
upset last count or total copy is outvoted and rewritten at the next edge.
There is one exception, in ``double_error_count``. If a double error from
another domain reaches one copy a bunch cycle late, that copy runs one count
ahead for one bunch cycle, and if another copy is upset at the same time the
median can take that count. ``double_error_count`` then reads one high for
one control cycle and steps back at the next edge. A probe in a copy of
``tb_gray_total`` on ``604cce4`` saw this case 0 to 3 times per run over five
seeds.

Cost
~~~~

On the RTL of ``429f0fd`` the whole-image synthesis has 1,100 LUT4, 522
flip-flops, 10 CCU2C and one DP16KD more than main at ``c5652af``. Of the
LUT4, 160 are in modules whose RTL did not change and come from the order of
synthesis, and the rest are the counters and their glue (327), the event
toggles (75), the register bank's reads (195) and the repair watches (343).
The aim was under 1,000 LUT4 and 600 flip-flops (run record Error counters,
synthesis of the whole image). Out of context the counters reach 103.06 MHz
against the control domain's 67. The last votes of the engine's four flags
(``b9bd005``) add 12 flip-flops and 6 LUT4 out of context, where the counters
reach 99.59 MHz on seed 1 (``make ooc UNIT=lfb_error_counters``, 342 LUT4 and
367 flip-flops against 336 and 355). The whole image was not synthesized again
for them.

The narrow counts behind the totals (section Totals) took the whole image from
44,390 LUT4, 5,624 CCU2C and 44,337 flip-flops on ``5569e6d`` to 41,192 LUT4,
5,475 CCU2C and 41,268 flip-flops on the RTL of ``f5529ae`` (``make synth``).
The kept copies behind the totals hold 897 flip-flops instead of 3,966. A
source copy has 42 instead of 258, of which 27 are in the counter, 5 in the
Gray register and 10 in the synchronizer. Six of the 27 are the load registers
of ``tmr_counter``, which the kept hierarchy keeps although their inputs are
tied to zero. A copy of ``corrected_total`` has 52 and one of
``double_error_total`` 37. The medians and adds are formed once outside the
copies, and the unkept logic of ``lfb_top`` went from 15,832 LUT4 and 3,104
CCU2C to 14,363 and 3,198, because the 32-bit Gray decoders and the per-copy
sums went away and the median compares came in. Out of context, with four
sources and the image's static placer at 67 MHz, ``tmr_gray_total`` routes at
76.59, 77.08 and 77.04 MHz on seeds 1 to 3 (53.76 MHz on seed 1 with the
compares of the median in series and the steps added in a chain, ``8bc908b``).

Register protocol
-----------------

The host works in sessions that the unit numbers. An open starts a session, and
within it every request carries a sequence number. A number above the last one
executed is executed and its reply cached, a repeat of the last number gets the
cached reply without being executed, and a lower number is refused as stale. A
lost reply is therefore recovered by sending the same request again, and a
delayed duplicate can never overwrite a newer write. The arm carries the mute
count that the host last read and is refused if a mute has latched since, so a
repeated arm cannot hide a fault. The exact rules, their order and the results
are in the interface specification, section Sessions and ordering.

The register engine runs in the control domain, so ``S``, ``L``, the open nonce
and the choice of cache buffer sit in one domain with the register bank, and no
decision depends on a synchronized copy. The engine reads each committed
datagram back out of the receive buffer and checks its IPv4 and UDP checksums
in a first pass, and reads the operations again in a second pass to execute
them. Between the two passes the slot stays owned by the engine, so the bytes it
executes are the bytes it checked. A reply is handed to the transmitter with a
toggle and its slot and length, and the transmitter returns the toggle when the
frame and its gap are done. The engine writes the header-only slot, commits a
reply buffer or hands over another reply only when the two toggles agree, which
holds a datagram for at most one longest reply (7.92 us).

The slot pointers of both frame buffers, the two toggles and the synchronizers
that carry them are cleared only by the power-on reset. A reset of one side
therefore never makes the other side see a committed frame as free or a reply
buffer in use as idle. After a control reset the engine takes no datagram
until the toggles agree, because the reply buffer that it builds into next may
still be on its way out.

Model check
~~~~~~~~~~~

The rules were model-checked in Murphi before the register path was reworked
(``make model``, records Register protocol model check, engine in the control
domain, and Register protocol model check, datagram in hand across a control
reset, in ``runs/``). The message model has a host with one restart, a network
that loses, duplicates and reorders datagrams, and the unit with a control
reset, an eth_rx reset, a mute event and a post-mortem buffer that records
until a mute freezes it. The engine model runs the engine, the eth_rx writer of
the receive buffer and the eth_tx transmitter cycle by cycle, with spoilt and
zero-checksum frames and a reset of each domain. Both pass. Each rule below was
taken out in a variant of its model, which then failed, and each counterexample
is a case in ``tests/cases/protocol``.

.. list-table:: Decisions and the counterexamples behind them
   :header-rows: 1

   * - Decision
     - Without it
     - Case
   * - A control reset ends the session.
     - Keeping ``S`` and ``L`` let the half-executed datagram, handled again
       after the reset, execute its write a second time.
     - ``control-reset-ends-session``
   * - An eth_rx reset loses only the frame being written, and the engine
       finishes the datagram in hand.
     - Restarting the writer's pointer at the reader's pointer, as the writer
       sees it through its synchronizer, handed the slot in the engine's hand
       back to the writer, which overwrote it. Starting the datagram again
       executed its write twice.
     - ``eth-rx-reset-keeps-committed``,
       ``engine-finishes-across-eth-rx-reset``
   * - A swap names the bank that it selects.
     - A host that sent its swap again after ``NO_SESSION`` switched back to
       the bank it had left.
     - ``swap-names-bank``
   * - A long block read executes only on frozen data, and a repeat reads
       again.
     - On a recording buffer the host joined the first frame of one read to
       the second frame of the repeat.
     - ``block-read-frozen``
   * - Operations execute only after the checksum pass, and a datagram with
       a zero UDP checksum is dropped without a reply.
     - Executing while the check pass read, or trusting a datagram without a
       checksum, executed an operation word spoilt in the byte path.
     - ``check-before-execute``, ``zero-checksum-refused``
   * - The header-only slot is written only when the toggles agree.
     - A second header-only reply overwrote the first while it was sent.
     - ``header-reply-waits``
   * - Toggles and their synchronizers keep their value through a domain
       reset, and the engine waits for them after a control reset.
     - Clearing them on an eth_tx reset made the transmitter serve a request
       that had already been served, after its slot had been reused. Clearing
       them on a control reset, or starting without the wait, let the engine
       build into the buffer that was being sent.
     - ``eth-tx-reset-resends``, ``control-reset-handshake``,
       ``control-reset-waits``

A delayed copy of the host's own earlier open still ends its session, as in the
first version of the rules, and the host sends its request again in the new
session (case ``duplicate-open``). Ignoring foreign opens instead locks out a
restarted host (case ``open-after-restart``).

The models keep one request in flight. They leave out several requests in
flight, tables and coefficients (so the refused second write of a table word
after a control reset is argued, not checked), the pending state of a swap, a
long block read beside other operations, sequence wrap, the power cycle, ARP and
ICMP. The message model is run in two cuts to stay under five minutes, one with
the restart and without swaps and long block reads, one without the restart and
with both. The engine model is run with every reset on good frames, with
spoilt and zero-checksum frames across an eth_rx reset alone, and without the
control reset for its liveness. It has no open, and a good datagram with
sequence 1 stands for one while no session is open.

Budgets
-------

Resources
~~~~~~~~~

The LUT4 figures are the requirements' estimates until synthesis reports the
real ones. The EBR and multiplier figures are derived from the memory table and
the signal path, and the requirements' estimates stand beside them.

.. list-table:: Resources per unit
   :header-rows: 1

   * - Unit
     - LUT4 (estimate)
     - EBR (estimate)
     - EBR (derived)
     - MULT18X18D (estimate)
     - MULT18X18D (derived)
   * - 1 bunch timing
     - 2,500
     - 0
     - 0
     - 0
     - 0
   * - 2 ADC capture and front end
     - 1,500
     - 2
     - 6
     - 2
     - 1
   * - 3 filter bank
     - 7,500
     - 36
     - 36
     - 16
     - 17
   * - 4 kicker equalizer
     - 5,000
     - 2
     - 6
     - 32
     - 34
   * - 5 burst synthesizer
     - 8,000
     - 4
     - 0
     - 56
     - 56
   * - 6 DAC gearing
     - 1,500
     - 0
     - 0
     - 0
     - 0
   * - 7 post-mortem and recorder
     - 5,000
     - 68
     - 42
     - 0
     - 0
   * - 8 Ethernet and register path
     - 3,500
     - 10
     - 12
     - 0
     - 0
   * - 9 register bank, scrubbers, voters, error counters
     - 10,000
     - 0
     - 1
     - 0
     - 0
   * - total
     - 44,500
     - 122
     - 103
     - 106
     - 108
   * - LFE5U-85F
     - 83,640
     - 208
     - 208
     - 156
     - 156
   * - share
     - 53 %
     - 59 %
     - 49 %
     - 68 %
     - 69 %

Two PLLs of the device's four are used (RF and LO), one DCSC of two and, in the
clock-structure run, three ECLKSYNCB cells of ten.

We count every block as 1,024 words of 18 bits in true dual-port mode. A 22-bit
word (16 data bits) then takes two blocks per 1,000-word bank, and a 39-bit word
(32 data bits) three. That gives 6 blocks for the front-end table and 6 for the
phasor table (two banks each), 4 for the gain table, 32 for the 16 history lanes
and 39 for the post-mortem buffer (16,384 words of 39 bits, as 16,384 x 1
blocks). The recorder FIFO takes 3 (1,024 words of 39 bits). The Ethernet buffers store a
byte and 5 check bits per word, 4,096 words for receive (4 blocks used as
4,096 x 4) and 6,144 for transmit in four byte lanes of 1,536 words, so that
32 bits are written in one cycle (8 blocks, two per lane used as 2,048 x 9). The carrier is a
table of constants, so unit 5 needs no block. Synthesis may pack the
double-banked tables as 2,048 x 9, which saves three blocks. The ADC and marker
FIFOs are LUT RAM, and so are the FIFOs of the two streams of long block reads
(32 words of 41 bits each). The error counters take one block, of which 75 words of
18 bits are used.

Every product of the signal path takes one MULT18X18D, and every operand pair
fits 18 x 18. The front end needs one (``d`` times the front-end gain), the
filter bank 17 (16 lanes and the gain), the equalizer 34 (two for the phasor and
four for each of the 8 complex taps), and the synthesizer 56 (48 interpolation
products and 8 carrier products).

SDRAM bandwidth
~~~~~~~~~~~~~~~

The recorder writes one 16-bit record per bunch per turn, which is 1,000 records
every 10 us, or 200 MB/s. Two records fill one 32-bit word, so the SDRAM must
take 50 million words per second. The part is not chosen yet, and the derivation
uses these assumed figures:

.. list-table:: Assumed SDRAM figures
   :header-rows: 1

   * - Figure
     - Value
     - Cycles at 100 MHz
   * - organization
     - 512 Mbit, 32 bits wide, 4 banks of 8,192 rows
     -
   * - page size
     - 512 words (2 KB)
     -
   * - ``tRCD``
     - 20 ns
     - 2
   * - ``tRP``
     - 20 ns
     - 2
   * - ``tWR``
     - 20 ns
     - 2
   * - ``tRFC``
     - 70 ns
     - 7
   * - CAS latency
     - 3 (reads only)
     - 3
   * - refresh
     - 8,192 rows in 64 ms, one command every 7.8 us
     - 780

Recording writes full-page bursts. A page takes ``tRCD`` after its ACTIVE, 512
data cycles, then ``tWR`` and ``tRP`` before the next row, so 518 cycles carry
512 words. A refresh breaks into a burst every 780 cycles and costs ``tWR`` and
``tRP`` (4), ``tRFC`` (7) and a new ACTIVE with ``tRCD`` (2), which is 13
cycles. The usable share is (780 - 13) / 780 x 512 / 518 = 0.972 of the
400 MB/s peak, or about 389 MB/s. A readout burst adds the CAS latency to every
page and changes this by less than 1 %.

The requirements quote about 280 MB/s usable, which is below this derivation.
We keep the requirements' figure for the budget, so the record stream uses 71 %
of it (51 % of the derived rate). The 64 MB hold 67,108,864 / 2,000 = 33,554
whole turns, which is 0.34 s of beam.

Pin-to-pin latency
~~~~~~~~~~~~~~~~~~

The latency is counted from a bunch's sample at the ADC pins to the centre of
its burst at the DAC pins, at the smallest coarse trim and fine trim 0. The
specification's limit is 2 us, which is 200 bunch cycles. The ADC FIFO and the
I/O stages are estimates until the top-level latency test measures them.

.. list-table:: Latency at the smallest coarse trim
   :header-rows: 1

   * - Stage
     - Cycles
     - Source
   * - ADC pins to ADC FIFO write
     - 3
     - ``ADC_CAPTURE_LATENCY``
   * - ADC FIFO, write to read
     - about 9
     - estimate, from the fiducial alignment, which places the marker
       ``MARKER_DELAY`` (12) cycles after the fiducial's capture in the bunch
       domain
   * - front end, table address to history write
     - 8
     - ``FE_LATENCY``
   * - history write to read
     - 2
     - ``COARSE_TRIM_MIN``
   * - filter, history read address to ``u``
     - 11
     - ``FILTER_LATENCY``
   * - equalizer, ``u`` to ``w``
     - 14
     - ``EQUALIZER_LATENCY``
   * - synthesizer, ``w`` to DAC samples
     - 10
     - ``SYNTH_LATENCY``
   * - burst centre after the label's first sample (19 samples)
     - 4.75
     - Signal path, section Carrier
   * - DAC gearing and ODDRX2F to the pins
     - about 3
     - estimate
   * - total
     - about 65 (0.65 us)
     -

This leaves about 135 cycles (1.35 us) for the cables, the amplifier and the
kicker, so that the correction still lands on its own bunch one turn later. The
first sample of a label leaves 4.75 cycles before its centre. The model's stream
view counts to that first sample, so its ``2 + L`` equals the total above
without the centre row.

Ethernet readout
~~~~~~~~~~~~~~~~

A request may read at most 224 words, so the largest reply carries one block
read of 896 bytes. With the 20-byte header, the 8-byte operation header, UDP,
IPv4, Ethernet and the FCS the frame has 970 bytes, and preamble and gap add 20
byte times. A full reply therefore takes 990 byte times, 7.92 us at 1 Gb/s, and
carries data at 113 MB/s.

.. list-table:: Readout at 1 Gb/s
   :header-rows: 1

   * - Buffer
     - Data
     - Replies
     - Time on the link
   * - post-mortem buffer
     - 32 turns x 1,000 records x 16 bits = 64,000 bytes, 16,000 words at two
       records per word
     - 72
     - 0.57 ms
   * - recorder, full
     - 64 MB, 16,777,216 words
     - 74,899
     - 0.59 s

These times assume that the host keeps enough requests in flight to fill the
link. A long block read answers up to 65,535 words in frames of 224 words, and
the register engine writes each word into the transmit buffer in one control
cycle (200 MB/s), with a free cycle after every three words for the buffer's
sweep (150 MB/s). The post-mortem words reach it through the frozen reader and
the recorder words through the recorder's stream, each of which keeps up to 32
words on their way, so the link sets the rate of both windows. The measured
figures are on the register path page (Readout rate).
