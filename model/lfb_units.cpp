// Signal path units of the bit-exact model
#include "lfb_model.h"

#include <stdexcept>

namespace lfb {

int64_t round_shift(int64_t value, int shift)
{
    if (shift <= 0)
        return value;
    return (value + (int64_t(1) << (shift - 1))) >> shift;
}

int64_t saturate(int64_t value, int width)
{
    const int64_t high = (int64_t(1) << (width - 1)) - 1;
    const int64_t low = -(int64_t(1) << (width - 1));
    return value > high ? high : (value < low ? low : value);
}

int64_t sign_extend(uint32_t field, int width)
{
    const uint64_t mask = (uint64_t(1) << width) - 1;
    const uint64_t value = field & mask;
    const uint64_t sign = uint64_t(1) << (width - 1);
    return int64_t(value ^ sign) - int64_t(sign);
}

static int16_t sat16(int64_t value) { return int16_t(saturate(value, kSampleBits)); }

// round(131071 * cos(2 pi i / 16)) and the same for sine
const std::array<int32_t, kCarrierPhases> kCarrierCos = {
    131071, 121094, 92681,   50159,   0,       -50159, -92681, -121094,
    -131071, -121094, -92681, -50159, 0,       50159,  92681,  121094};
const std::array<int32_t, kCarrierPhases> kCarrierSin = {
    0,      50159,   92681,   121094, 131071, 121094, 92681,  50159,
    0,      -50159,  -92681,  -121094, -131071, -121094, -92681, -50159};

int carrier_phase(int64_t sample)
{
    const int64_t phase = (5 * sample) % kCarrierPhases;
    return int(phase < 0 ? phase + kCarrierPhases : phase);
}

// front end

int16_t adc_to_signed(uint16_t code)
{
    return int16_t(sign_extend((code & 0xfffu) ^ 0x800u, kAdcBits));
}

int16_t front_end(uint16_t code, int16_t pedestal, int16_t setpoint, int16_t fe_gain)
{
    const int64_t d = int64_t(adc_to_signed(code)) - pedestal;
    const int64_t g = saturate(round_shift(d * fe_gain, 10), kSampleBits);
    return sat16(g - setpoint);
}

// history and filter bank

static int lane_of(int64_t turn)
{
    const int64_t lane = turn % kLanes;
    return int(lane < 0 ? lane + kLanes : lane);
}

void history_write(History& history, int bucket, int64_t turn, int16_t sample)
{
    history[lane_of(turn)][bucket] = sample;
}

bool gate_open(int bucket, int gate_first, int gate_last)
{
    if (gate_first <= gate_last)
        return bucket >= gate_first && bucket <= gate_last;
    return bucket >= gate_first || bucket <= gate_last;
}

int16_t filter_sum(const History& history, int bucket, int64_t turn, const FilterTaps& taps)
{
    int64_t acc = 0;
    for (int lane = 0; lane < kLanes; ++lane)
        acc += int64_t(taps[lane_of(turn - lane)]) * history[lane][bucket];
    return sat16(round_shift(acc, 16));
}

int16_t bunch_gain(int16_t filtered, int16_t gain, bool gate)
{
    if (!gate)
        return 0;
    return sat16(round_shift(int64_t(filtered) * gain, 12));
}

int16_t filter_bank(const History& history, int bucket, int64_t turn, const FilterTaps& taps,
                    int16_t gain, bool gate)
{
    return bunch_gain(filter_sum(history, bucket, turn, taps), gain, gate);
}

// kick phasor, pre-rotation, equalizer

Complex16 kick_phasor(int16_t correction, int16_t cosine, int16_t sine)
{
    Complex16 z;
    z.re = sat16(round_shift(int64_t(correction) * cosine, 15));
    z.im = sat16(round_shift(int64_t(correction) * sine, 15));
    return z;
}

Complex16 pre_rotate(Complex16 z, int bucket)
{
    auto negate = [](int16_t value) { return sat16(-int64_t(value)); };
    Complex16 r;
    switch (bucket % 4) {
    case 0: r.re = z.re;          r.im = z.im;          break;
    case 1: r.re = z.im;          r.im = negate(z.re);  break;
    case 2: r.re = negate(z.re);  r.im = negate(z.im);  break;
    default: r.re = negate(z.im); r.im = z.re;          break;
    }
    return r;
}

Complex16 Equalizer::step(Complex16 r, const EqualizerTaps& taps)
{
    for (int k = kEqTaps - 1; k > 0; --k)
        inputs_[k] = inputs_[k - 1];
    inputs_[0] = r;

    int64_t acc_re = 0;
    int64_t acc_im = 0;
    for (int k = 0; k < kEqTaps; ++k) {
        acc_re += int64_t(taps.re[k]) * inputs_[k].re - int64_t(taps.im[k]) * inputs_[k].im;
        acc_im += int64_t(taps.re[k]) * inputs_[k].im + int64_t(taps.im[k]) * inputs_[k].re;
    }
    Complex16 w;
    w.re = sat16(round_shift(acc_re, 16));
    w.im = sat16(round_shift(acc_im, 16));
    return w;
}

// interpolation and carrier

int16_t mix_carrier(Complex16 v, int phase)
{
    const int64_t acc = int64_t(v.re) * kCarrierCos[phase] - int64_t(v.im) * kCarrierSin[phase];
    return int16_t(saturate(round_shift(acc, 19), kDacBits));
}

SynthOutput Synthesizer::step(Complex16 w, int bucket, const InterpTaps& taps)
{
    for (int m = kInterpTapsPerPhase - 1; m > 0; --m)
        inputs_[m] = inputs_[m - 1];
    inputs_[0] = w;

    SynthOutput out;
    for (int k = 0; k < kPhases; ++k) {
        int64_t acc_re = 0;
        int64_t acc_im = 0;
        for (int m = 0; m < kInterpTapsPerPhase; ++m) {
            acc_re += int64_t(taps[4 * m + k]) * inputs_[m].re;
            acc_im += int64_t(taps[4 * m + k]) * inputs_[m].im;
        }
        out.v[k].re = sat16(round_shift(acc_re, 16));
        out.v[k].im = sat16(round_shift(acc_im, 16));
        out.carrier[k] = (4 * (bucket % 4) + 5 * k) % kCarrierPhases;
        out.s[k] = mix_carrier(out.v[k], out.carrier[k]);
    }
    return out;
}

// DAC gearing

std::array<int16_t, kPhases> DacGearing::step(const std::array<int16_t, kPhases>& samples,
                                              int fine_trim, bool mute)
{
    if (fine_trim < 0 || fine_trim > kFineTrimMax)
        throw std::invalid_argument("fine trim outside 0 to 3");

    std::array<int16_t, 2 * kPhases> joined{};
    for (int k = 0; k < kPhases; ++k) {
        joined[k] = previous_[k];
        joined[kPhases + k] = samples[k];
    }
    previous_ = samples;

    std::array<int16_t, kPhases> out{};
    if (mute)
        return out;
    for (int k = 0; k < kPhases; ++k)
        out[k] = joined[kPhases + k - fine_trim];
    return out;
}

}  // namespace lfb
