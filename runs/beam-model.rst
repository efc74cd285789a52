Closed-loop beam model
======================

The beam model of the bit-exact model page (section Closed-loop beam model)
was run with ``make -f model/beam/beam.mk beam`` on the code of commit
``7c49fa7`` and the committed default coefficients. It simulates the 1,000
bunches with linear synchrotron motion, one resonator per growing mode, an ADC
that turns each bunch's phase into a 12-bit code, the whole bit-exact signal
path from front end to synthesizer, and a kicker driven by the burst envelope
at each bucket centre. Six modes spread over the band first grow for 300 turns
with the DAC muted, and the host then unmutes it for 700 turns. A second run
keeps the feedback on for 50,000 turns (0.5 s of beam) and checks all 1,000
modes. The program took 24 to 28 s in three runs, and the whole target 32 s
with the model library built from scratch, on the shared 15-core machine.

The kicker takes the complex envelope of the burst at each bucket centre from
the model, before the carrier and the DAC coding, instead of demodulating the
DAC samples. The kicker responds to that envelope, and a bucket-rate
demodulation of real samples would fold the carrier's image onto mode 500.
The run checks the centre DAC samples against the envelope instead.

Assumed figures
---------------

None of these figures comes from the machine. They were picked so that the
modes grow well within the ADC range while muted and the loop gain sits in
the middle of the per-bunch gain's range.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synchrotron tune
     - 0.01 per turn, the tune the filter was designed for
   * - Radiation damping
     - 0.001 per turn (10 ms)
   * - Phase detector and ADC
     - 100 codes per degree of RF phase, full scale about 20 degrees
   * - ADC noise
     - 0.5 codes rms
   * - Static phase pattern at the ADC
     - one sine period along the train, 1 degree peak
   * - Kick at DAC full scale
     - 4 degrees per turn
   * - Design damping, which sets the per-bunch gain
     - 0.04 per turn, giving a gain of 27,414 (6.69)
   * - Resonator decay
     - 1 turn
   * - Start
     - 0.05 degrees in each growing mode, 0.01 degrees rms in ``x`` and ``p``
       of every bunch
   * - Kicker
     - the coefficient generator's default kicker (fill time 0.5 bucket,
       decay 0.79 bucket, offset 0.1 bucket, detune 10 degrees per bucket)

Rates
-----

Rates are per turn, and a turn is 10 us. The feedback column is the closed-loop
rate minus the muted rate, which is the damping that the feedback adds.

.. list-table:: Default case, seed 1
   :header-rows: 1

   * - Mode
     - Assumed growth
     - Expected muted (growth minus radiation damping)
     - Measured muted
     - Feedback
     - Closed loop
     - Closed-loop damping time
   * - 1
     - 0.006
     - 0.005
     - 0.00486
     - -0.0385
     - -0.0337
     - 0.30 ms
   * - 3
     - 0.010
     - 0.009
     - 0.00873
     - -0.0381
     - -0.0293
     - 0.34 ms
   * - 250
     - 0.005
     - 0.004
     - 0.00397
     - -0.0365
     - -0.0325
     - 0.31 ms
   * - 501
     - 0.015
     - 0.014
     - 0.01322
     - -0.0358
     - -0.0226
     - 0.44 ms
   * - 760
     - 0.008
     - 0.007
     - 0.00691
     - -0.0320
     - -0.0251
     - 0.40 ms
   * - 998
     - 0.004
     - 0.003
     - 0.00261
     - -0.0388
     - -0.0362
     - 0.28 ms

All 13 checks passed. No ADC code clipped and no DAC centre sample left the
envelope. After 50,000 turns with feedback the largest of the 1,000 modes was
mode 686 at 4.9e-4 degrees, against the limit of 0.01 degrees. Seeds 2 and 3
(with a 5,000-turn second run) moved no rate by more than 0.0002.

The feedback adds 0.032 to 0.039 per turn against the design figure of 0.04.
The one-turn loop delay turns the filter's phase at the tune by 3.6 degrees,
which costs little. Most of the spread comes from the equalized kicker, which
is not a perfect impulse (largest residual 0.12 of the main sample), so its
response to a mode pattern changes with the mode. A set generated for a
kicker leakage of 0.3 instead of 0.4, whose equalized residual is 0.18,
widened the spread to 0.029 to 0.040 per turn.

Mode 998 grows 13 % slower than expected while muted, which is the largest
departure from the stated growth. Run alone (``--mode 998:0.004``) it grows at
0.00299 per turn, so the shortfall comes from the resonators of modes 1 and 3,
which lie one mode spacing from its lower sideband.

Check seen to fail
------------------

``make -f model/beam/beam.mk test-beam`` runs the short case (150 turns muted,
150 with feedback, a 2,000-turn second run) on the default coefficients and on
a set generated with ``--filter-phase 90``, which puts the kick in phase with
the energy error instead of against it. The short case passed its 13 checks in
1.4 s. The wrong-phase case failed every damping check and the all-modes
check, and passed its six growth checks, so the target reported
``PASS wrong_filter_phase_caught`` and ``14 passed, 0 failed``.

.. list-table:: Closed-loop rates of the short case
   :header-rows: 1

   * - Mode
     - Filter phase -90 degrees (default)
     - Filter phase +90 degrees
   * - 1
     - -0.0337
     - +0.0272
   * - 3
     - -0.0292
     - +0.0366
   * - 250
     - -0.0324
     - +0.0273
   * - 501
     - -0.0225
     - +0.0403
   * - 760
     - -0.0251
     - +0.0306
   * - 998
     - -0.0364
     - +0.0301

With the wrong phase the second run reached 2.4e12 degrees, the ADC clipped
45,868 codes and 8,939 centre samples left the envelope because the DAC
saturated. The growth in that case is understated, because the model's beam
stays linear far outside the RF bucket and the kicker sees the unsaturated
envelope. A missing or unreadable coefficient file also fails the target
(``FAIL beam_short``, exit status 2), which was tried with a missing file and
with the corner set, whose header has no kicker.

Not modelled
------------

* Nonlinear synchrotron motion, tune spread between bunches and Landau
  damping.
* Coherent tune shifts. Every resonator sits exactly on its mode, so the
  feedback was not tried at a tune away from the filter's design tune.
* A kicker that differs from the one the equalizer was designed for, DAC
  saturation in the kick, and the 14-bit coding of the burst.
* The coarse and fine trims, the pipeline latency and the pin stream. The loop
  delay is exactly one turn, and the mute acts on the label being processed.
* Pickup and front-end response, crosstalk between bunches at the ADC, and
  noise other than white noise at the ADC.
* Upsets, coefficient swaps and register traffic during the run.
