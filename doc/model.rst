Bit-exact model
===============

The model computes every DAC sample of the feedback processor from the ADC
codes and the configuration, bit for bit as the specification defines the
signal path (Feedback processor specification, sections Number formats and
Signal path). It is written in C++17 and built into one static library that the
testbench reaches through DPI-C and the beam model links directly.

We work with labels rather than clock cycles. Every output cycle has a label
(bucket ``b``, turn ``t``), and the correction for ``(b, t)`` uses the history
of bunch ``b`` up to and including turn ``t``. The equalizer and the
interpolation look back along the continuous label stream, so bucket 999 of one
turn is followed by bucket 0 of the next. The output of a label therefore does
not depend on the coarse trim. The trim and the pipeline only decide when that
output reaches the pins, which the stream view below adds on top.

Building and running
--------------------

Everything is built from the repository root and lands in ``build/model``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make model-lib``
     - ``liblfbmodel.a`` and ``liblfbmodel.so`` (model, SECDED code, DPI entry)
   * - ``make model-smoke``
     - smoke program, closes with ``N passed, M failed``
   * - ``make model-mutants``
     - rebuilds the smoke program against planted faults and expects each to fail
   * - ``make model-dpi-smoke``
     - Verilator run of ``sim/model/lfb_model_dpi_smoke.sv`` through the DPI imports
   * - ``make model-example``
     - the worked example below
   * - ``make model-coefficients``
     - regenerates the committed coefficient files
   * - ``make model-coefficients-check``
     - regenerates them into ``build/model`` and compares

The library is compiled with ``-std=c++17 -O2`` only. A C++ user includes
``model/lfb_model.h`` and links ``build/model/liblfbmodel.a``. The DPI build
compiles ``lfb_dpi.cpp`` against the header that Verilator generates from the
package, so a prototype that drifts from the package fails to compile.

Units
-----

Each unit is a free function or a small class with its own state. Widths,
rounding and saturation are those of the specification, and
``round_shift`` and ``saturate`` implement its two rescaling rules.

.. list-table::
   :header-rows: 1

   * - Function
     - Computes
   * - ``adc_to_signed(code)``
     - ``x``, the 12-bit code with its MSB inverted
   * - ``front_end(code, pedestal, setpoint, fe_gain)``
     - ``e`` of the Front end section
   * - ``history_write(history, b, t, e)``
     - writes ``e`` to lane ``t mod 16`` at address ``b``
   * - ``filter_sum(history, b, t, taps)``
     - ``f``, taps rotated so that ``h[0]`` meets turn ``t``
   * - ``gate_open(b, first, last)``
     - the gate, wrapping past 999 when ``first > last``
   * - ``bunch_gain(f, gain, gate)``
     - ``u``, 0 outside the gate
   * - ``filter_bank(history, b, t, taps, gain, gate)``
     - ``filter_sum`` followed by ``bunch_gain``
   * - ``kick_phasor(u, cosine, sine)``
     - ``z``
   * - ``pre_rotate(z, b)``
     - ``r``, with saturated negation
   * - ``Equalizer::step(r, taps)``
     - ``w``, holding the last 8 labels
   * - ``Synthesizer::step(w, b, prototype)``
     - ``v(k)``, ``s(k)`` and the carrier index ``c`` of the four samples
   * - ``mix_carrier(v, c)``
     - one 14-bit sample from ``v`` and the 16-phase carrier
   * - ``DacGearing::step(s, fine_trim, mute)``
     - ``out[n] = s[n - d]``, or four zeros when muted
   * - ``secded_encode``, ``secded_decode``
     - the RAM word code of the interface specification, section SECDED code

Top level
---------

``lfb::Model`` holds two banks of coefficient sets (``CoefficientSet``: 16
filter taps, 8 complex equalizer taps, 24 prototype taps, front-end gain,
``gate_first``, ``gate_last``) and two banks of per-bunch tables
(``BunchTables``: pedestal, setpoint, gain, cosine, sine), the active bank, the
coarse and fine trims and the mute. Its constructor takes the pipeline latency
``L``.

.. list-table:: Configuration methods
   :header-rows: 1

   * - Method
     - Refused when
   * - ``write_register(address, data)``
     - as the method it decodes to, ``BadAddress`` for an unmodelled address
   * - ``write_coefficient(bank, index, data)``
     - bank active, swap pending, gate above 999
   * - ``write_table(table, bank, bucket, word)``
     - bank active, swap pending
   * - ``request_swap()``
     - swap pending
   * - ``set_coarse_trim(D)``
     - not muted, ``D`` outside 2 to 999
   * - ``set_fine_trim(d)``
     - not muted, ``d`` outside 0 to 3
   * - ``set_mute(m)``
     - never
   * - ``read_register(address, data)``
     - ``BadAddress`` for an unmodelled address

The status values are those of the register protocol (0 done, 1 refused, 2 bad
address). ``write_register`` decodes the coefficient banks, the three per-bunch
tables, ``mute``, ``swap``, ``coarse_trim`` and ``fine_trim`` at the addresses
of the interface specification. ``preset(bank, set, tables)`` loads a bank
without any rule and is meant for start-up and unit tests.

A swap requested at any time takes effect at the next ADC-side turn boundary.
Every label of that turn then uses the new bank in every stage, and every stage
uses the bank of the label it produces. The equalizer and the interpolation of
bucket 0 therefore apply new taps to older labels that were computed with the
old tables. The swap stays pending, and writes stay refused, until the first
label of the new bank reaches the pins, that is the cycle ``c`` with
``c = 1000 T + D + L`` for a swap at the start of turn ``T``.

Output views
------------

The model is driven one bunch cycle at a time by ``step(code)``, or one whole
turn at a time by ``run_turn(codes, result)``, which must start at bucket 0.
Both advance the same ADC-side label, so they can be mixed.

.. list-table:: ``TurnResult`` of one turn
   :header-rows: 1

   * - Field
     - Contents
   * - ``synth[n]``
     - ``s[n]`` of the turn's own labels, ``n = 4b + k``
   * - ``dac[n]``
     - label view after the DAC gearing, ``s[n - d]`` across the turn boundary,
       0 while muted
   * - ``pins[n]``
     - stream view of the same 1,000 cycles
   * - ``carrier[b]``
     - carrier index at the bucket centre, ``c(4b + 19) = (4b + 15) mod 16``

The stream view counts bunch cycles ``c`` from the first call, and cycle ``c``
takes the ADC code of label ``c`` (bucket ``c mod 1000``, turn ``c / 1000``).
The four pin samples of cycle ``c`` are the pin stream ``N = 4c + k``, and

.. code-block:: text

   pin[N] = 0                          while muted
          = s[N - 4 (D + L) - d]       otherwise, 0 for a negative index

where ``s`` is the label stream (``s[4000 t + 4b + k]`` is sample ``k`` of label
``(b, t)``). So the first DAC sample of label ``(b, t)`` leaves in the cycle
``D + L`` after its ADC code was taken, ``d`` samples late, and the pin-to-pin
latency at the smallest trim is ``2 + L`` cycles. ``L`` must be set to the
figure that the RTL fixes, counted from the cycle in which the testbench feeds
the code to the model. The default ``kDefaultPipelineLatency`` is 0 and only a
placeholder. The mute gates the pins in the cycle it is set. A trim changed
while muted moves the stream at once, because the label stream is kept for the
last 16,384 samples.

The carrier index of a pin sample follows from the same relation. At the pins
the centre of label ``b`` is sample ``4 (b + D + L) + 19 + d`` of the pin
stream, and its carrier index stays ``(4b + 15) mod 16`` because the carrier
belongs to the label sample, not to the pin position.

Initial condition
-----------------

A new model, and one after ``restart()``, starts at label ``(0, 0)`` with all
16 history lanes, the equalizer and interpolation inputs and the gearing at 0,
and muted. During the first 15 turns the lanes not yet written therefore read
as 0. The configuration is kept over ``restart()``. The RTL does not clear its
history RAMs on a restart, so a comparison after a restart must wait for the
16 turns that the unit itself waits before reporting ready.

Power-on values of the model, which the specification does not fix, are all
coefficients and table words 0, bank 0 active, coarse trim 2, fine trim 0 and
muted.

DPI entry
---------

``sim/model/lfb_model_dpi.sv`` declares the imports in package
``lfb_model_dpi``. A handle is a ``chandle``. Codes are passed one bucket at a
time and samples are read back one at a time, which keeps every argument a
plain ``int``.

.. list-table::
   :header-rows: 1

   * - Function
     - Use
   * - ``lfb_model_new(latency)``
     - new model with pipeline latency ``L`` (0 to 2,000), ``null`` when out of range
   * - ``lfb_model_delete(h)``, ``lfb_model_restart(h)``
     - free, restart
   * - ``lfb_model_write(h, address, data)``
     - register or table write, returns the status
   * - ``lfb_model_read(h, address, data)``
     - register or table read, returns the status
   * - ``lfb_model_load_coefficients(h, bank, path)``
     - writes a coefficient file to a bank, returns 59, -1 for a bad file or
       -2 for a refused write
   * - ``lfb_coefficient_file_word(path, index, value)``
     - one word of a coefficient file, returns 0 or -1
   * - ``lfb_model_set_mute(h, m)``, ``lfb_model_muted(h)``
     - mute
   * - ``lfb_model_active_bank(h)``, ``lfb_model_swap_pending(h)``
     - bank state
   * - ``lfb_model_set_adc(h, b, code)``, ``lfb_model_run_turn(h)``
     - one turn, returns 0, or -1 when not at bucket 0
   * - ``lfb_model_turn(h)``
     - turn of the last result
   * - ``lfb_model_dac(h, n)``, ``lfb_model_synth(h, n)``, ``lfb_model_pin(h, n)``
     - sample ``n`` of ``dac``, ``synth`` and ``pins``
   * - ``lfb_model_carrier(h, b)``
     - carrier index at the centre of bucket ``b``
   * - ``lfb_model_step(h, code)``, ``lfb_model_step_sample(h, k)``
     - one cycle of the stream view and its four pin samples
   * - ``lfb_secded_encode(data, bits)``, ``lfb_secded_decode(word, bits, data)``
     - SECDED word, decode returns 0 clean, 1 corrected, 2 double error

Coefficient files
-----------------

``tools/coefficients.py`` writes one coefficient bank as 59 signed decimal
register values in word order 0x00 to 0x3a, one a line, after a ``#`` header
that names the generator and every parameter. The committed sets are in
``tests/cases/coefficients``: ``default.txt`` from the default parameters and
``corners.txt`` with full-scale taps for saturation tests.

The filter is the minimum-norm 16-tap FIR (least white-noise gain) with zero DC
gain and a set gain and phase at the synchrotron tune ``nu``::

    f[t] = sum over k of h[k] e[t-k]
    H(1) = 0,  H(exp(j 2 pi nu)) = G exp(j theta)

The defaults are ``nu = 0.01``, ``G = 1`` and ``theta = -90`` degrees. A 16-turn
window covers only 0.16 of a synchrotron period at this tune, so the taps are
large (the newest is about -1.75) and the noise gain is high. The one-turn loop
delay is not included and can be folded into ``theta``.

The kicker is taken as an overdamped two-pole response seen by the bunches
once per bucket and rotated by a detuning ``psi`` per bucket::

    g[n] = (exp(-t/tau_d) - exp(-t/tau_f)) exp(j psi n),   t = n + t0

normalized to 1 at its peak ``n = m``. The fill time ``tau_f`` and the leakage
``|g[m+1]|`` are given, and the decay ``tau_d`` is solved for. The defaults
(``tau_f = 0.5``, leakage 0.4, ``t0 = 0.1``, ``psi = 10`` degrees) give
``g = 0.45, 1, 0.40, 0.13, ...`` with the peak at ``m = 1``. The equalizer is
the least-squares solution of ``g * q = delta[n - 2 - m]`` over 8 complex taps,
so its main tap lands at ``k = 2``. With the defaults the combined response
keeps 0.98 at the main sample and 0.12 at worst elsewhere.

The prototype is a Kaiser-windowed sinc (``beta = 5``) for 4x interpolation,
``p[n] = sinc((n - 11)/4) w(n)`` for ``n = 0`` to 22 and ``p[23] = 0``. Each
phase is scaled to unity DC gain and the rounding residue is placed on the taps
beside the centre, so every phase sums to exactly 65,536 and the prototype
stays symmetric about ``p[11]``. Phase 3 is the centre tap alone.

Worked example
--------------

``model/worked_example.cpp`` runs two turns with simple taps and prints the
last three labels of turn 0 and the first five of turn 1. It uses the
generated prototype and these settings: front-end gain 1,536 (1.5), pedestal
and setpoint 0, ``h[0] = 65536`` and ``h[1] = -32768`` (so ``f = e[t] -
e[t-1]/2``), gain 4,096 (unity) except 8,192 at bucket 2, a kick phase of 30
degrees (cosine 28,378, sine 16,384), a single equalizer tap ``qr[2] = 65536``
and the gate from 990 to 3.

Take label ``(0, 1)``. The code 2,348 gives ``x = 300`` and ``e = 450``. Bucket
0 of turn 0 held ``e = 150``, so ``f = 450 - 75 = 375``. Bucket 0 is inside the
gate, so ``u = 375`` and ``z = 325 + 188j`` (``375 * 16384 / 32768 = 187.5``
rounds up). Bucket 0 needs no rotation, and ``w`` is ``r`` of two labels
earlier, which is bucket 998 of turn 0. Its bucket centre is sample 3 of bucket
4, where ``v[3] = r(0, 1) = 325 + 188j`` meets carrier index 15 and gives
``(325 * 121094 + 188 * 50159) / 2**19``, or 93. Bucket 4 is outside the gate,
so its own ``u`` is 0. Turn 0 shows the initial condition, because its ``f``
equals ``e``.

The output below was generated by ``make model-example``.

.. code-block:: text

     t   b code     x     e     f g     u            z            r            w
     0 997 1948  -100  -150  -150 1  -150  -130  -75j   -75 +130j    30  -52j
     0 998 1918  -130  -195  -195 1  -195  -169  -97j   169  +97j   -91  -52j
     0 999 1888  -160  -240  -240 1  -240  -208 -120j   120 -208j   -75 +130j
     1   0 2348   300   450   375 1   375   325 +188j   325 +188j   169  +97j
     1   1 2328   280   420   338 1   338   293 +169j   169 -293j   120 -208j
     1   2 2308   260   390   300 1   600   520 +300j  -520 -300j   325 +188j
     1   3 2288   240   360   263 1   263   228 +132j  -132 +228j   169 -293j
     1   4 2268   220   330   225 0     0     0   +0j     0   +0j  -520 -300j

     t   b         v[0]        v[1]        v[2]        v[3]  s/c[0]  s/c[1]  s/c[2]  s/c[3]
     0 997    65  +14j    51   -6j    31  -20j    15  -26j   -3/4   -12/9     2/14    7/3
     0 998     7  -21j     5   -9j     7   +3j    13   +7j   -2/8    -2/13    1/2    -4/7
     0 999    23   -1j    33  -17j    38  -35j    30  -52j    0/12    9/1    -1/6   -15/11
     1   0     6  -66j   -28  -75j   -62  -73j   -91  -52j    1/0    20/5    -2/10  -26/15
     1   1  -110  -12j  -118  +39j  -108  +90j   -75 +130j    3/4    31/9    -3/14  -37/3
     1   2   -18 +155j    57 +163j   127 +147j   169  +97j    4/8    43/13   -4/2   -48/7
     1   3   172   +8j   146 -103j   119 -191j   120 -208j    2/12   44/1    13/6   -60/11
     1   4   159 -132j   222   +7j   283 +137j   325 +188j   40/0   -23/5   -26/10   93/15

Model conventions
-----------------

The specification leaves the following open, and the model takes them as
stated here.

* Pedestal, setpoint, gain, cosine and sine are signed 16-bit values.
* A coefficient write keeps bits 17:0 of a tap and bits 15:0 of the front-end
  gain and ignores the rest. The front-end gain reads back sign-extended.
* The coarse and fine trims are refused while the model is not muted, which
  stands for the interface rule that they are refused while armed. The ``arm``
  register is not modelled, and ``set_mute(false)`` takes its place.
* The gate and the per-bunch gain and phasor follow the output label, in the
  bank of that label.

Closed-loop beam model
----------------------

``model/beam/beam.cpp`` closes the loop around ``lfb::Model``. It keeps a
phase ``x`` and an energy coordinate ``p`` for each of the 1,000 bunches, both
in degrees of RF phase and scaled so that one turn of synchrotron motion is a
rotation by ``2 pi nu`` with a small radiation damping on top. Every bunch
passage goes through these steps in bucket order:

1. the feedback kick and the wake kick are added to ``p``,
2. ``x`` plus a static offset and Gaussian noise becomes a 12-bit
   offset-binary ADC code, clipped at the ends, and goes to ``Model::step``,
3. the bunch is added into every resonator,
4. the bunch turns by one synchrotron step.

The processor therefore sees one code per cycle, as the front end does, and
the correction computed for label ``(b, t)`` reaches bunch ``b`` at turn
``t + 1``. The loop delay is exactly one turn, and the coarse trim, the fine
trim and the pipeline latency play no part.

Coupling
~~~~~~~~

A growing mode ``m`` gets its own resonator, which stands for a narrow-band
impedance. It is a complex one-pole filter stepped once per bucket, with its
pole on the frequency at which mode ``m`` appears in the stream of bunch
passages, ``(2 pi m + 2 pi nu) / 1000`` radians per bucket. Each bunch takes
the real part of the resonator state times a coupling constant ``c`` as its
kick. For a stated growth ``gamma`` per turn we set::

    c = 4j (exp(gamma) - 1) / H,   H = rho / (1 - rho),   rho = exp(-1 / (1000 T))

where ``T`` is the resonator's decay time in turns and ``H`` its response at
the mode frequency. The phase of ``c`` makes the mode grow without a tune
shift. The other resonators and the off-resonant half of each kick move the
measured rate a little away from ``gamma``.

Kicker
~~~~~~

The kicker takes the complex envelope of the burst at each bucket centre,
which is ``v`` of sample 3 of label ``b + 4`` in the model, before the carrier
is mixed in. We use the envelope rather than demodulating the DAC samples,
because the kicker responds to the envelope of the 125 MHz burst, and a
bucket-rate demodulation of single real samples cannot separate it from its
image at twice the carrier, which lands on mode 500. A longer demodulation
window would add smoothing between neighbouring bunches that the equalizer
does not expect. The kick on bunch ``b`` is::

    kick(b) = K / 8191 * 131071 / 2**19 * Re( C(b) * sum over n of g[n] V(b + m_k - n) )

Here ``V(l)`` is the envelope at the centre of label ``l`` of the previous
turn, ``C(b)`` the carrier phasor at the centre of bucket ``b``, and ``K`` the
kick at DAC full scale. ``g[n]`` is the generator's kicker response (32
buckets) with its peak at ``m_k``, so a unit envelope of label ``b`` at the
centre meets bunch ``b`` at the kicker's peak. The fill time, decay, offset
and detune are read from the header of the coefficient file, so the equalizer
always matches the kicker that the beam sees. Every label processed while the
model is muted gives a zero envelope.

The envelope skips the carrier multiply and the 14-bit DAC coding, so the
run compares every centre sample ``s`` of the model with the projection of
``v`` on the carrier and counts those that differ by more than one code. A
saturated DAC shows up there.

Calibration
~~~~~~~~~~~

The kick phasor and the per-bunch gain are set the way a calibration on the
machine would set them. With ``M = (g * q)[m_k + 2]``, the combined kicker and
quantized equalizer at the main sample, the kick phase is ``-337.5`` degrees
(the carrier's constant at the bucket centre) minus ``arg M``. The per-bunch
gain gives a stated design damping ``d`` per turn at unit filter gain::

    gain = 2 d * 4096 / (A * G_fe * |M| * 131071 / 2**19 * K / 8191)

where ``A`` is ADC codes per degree and ``G_fe`` the front-end gain. With the
default coefficients ``|M|`` is 0.979 at 0 degrees, so every bunch gets the
phasor (30,273, 12,539) and the gain 27,414.

Measurement and checks
~~~~~~~~~~~~~~~~~~~~~~

The modal amplitude at turn ``t`` is taken over the passage coordinates::

    A_m(t) = | sum over b of (x_b - j p_b) exp(-j 2 pi m b / 1000) | / 1000

The complex form keeps mode ``m`` apart from mode ``1000 - m``. A rate is the
least-squares slope of ``ln A_m`` over a window of turns. A run first lets the
modes grow from a common start with the DAC muted, then unmutes it. The growth
window runs from turn 20, after the resonators have filled, to the last muted
turn. The damping window starts 3 turns after the unmute and ends when the
amplitude has fallen by ``exp(-4)`` (at least 10 turns), which keeps it above
the noise floor. A second run unmutes at turn 16, when the history holds 16
turns of fresh samples, and runs for the stated number of turns.

.. list-table:: Checks of one run
   :header-rows: 1

   * - Check
     - Passes when
   * - ``mode_<m>_grows_when_muted``
     - the muted rate is within 20 % of the stated growth minus the radiation
       damping
   * - ``mode_<m>_damped_with_feedback``
     - the rate after the unmute is below 0
   * - ``all_modes_bounded_with_feedback``
     - at the end of the second run every one of the 1,000 modal amplitudes is
       below 0.01 degrees (one ADC code)

.. list-table:: Targets of ``model/beam/beam.mk``
   :header-rows: 1

   * - Command
     - Result
   * - ``make beam``
     - default case: 300 turns muted, 700 with feedback, then 50,000 turns
       with feedback. Log in ``build/beam/beam.log``, modal amplitudes per turn
       in ``build/beam/modes.csv``
   * - ``make test-beam``
     - short case (150, 150 and 2,000 turns), which must pass, then the same
       case on coefficients generated with the filter phase at +90 degrees,
       which must fail a damping check

The fragment includes ``model/model.mk`` when it is used on its own
(``make -f model/beam/beam.mk beam``). The program takes ``--coefficients``,
``--mode NUMBER:GROWTH`` (repeated, replacing the default modes),
``--grow-turns``, ``--damp-turns``, ``--stable-turns``, ``--seed`` and
``--csv``. The assumed beam figures are constants in the program, and the run
record Closed-loop beam model lists them with the measured rates.
