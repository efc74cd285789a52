// Reference signal path for the model tests
#include "golden.h"

#include <cmath>
#include <fstream>
#include <sstream>

namespace golden {

int64_t floor_shift(int64_t value, int shift)
{
    const int64_t divisor = int64_t(1) << shift;
    int64_t quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
        --quotient;
    return quotient;
}

int64_t round_half_up(int64_t value, int shift)
{
    return floor_shift(value + (int64_t(1) << (shift - 1)), shift);
}

int64_t clamp(int64_t value, int width)
{
    const int64_t high = (int64_t(1) << (width - 1)) - 1;
    const int64_t low = -(int64_t(1) << (width - 1));
    return value > high ? high : value < low ? low : value;
}

static int64_t clamp_counted(int64_t value, int width, long* counter)
{
    const int64_t result = clamp(value, width);
    if (counter && result != value)
        ++*counter;
    return result;
}

int adc_value(int code)
{
    return (code & 0xfff) - 2048;
}

bool gate(int bucket, int first, int last)
{
    if (first <= last)
        return bucket >= first && bucket <= last;
    return bucket >= first || bucket <= last;
}

int carrier_cos(int index)
{
    const double value = std::round(131071.0 * std::cos(2.0 * M_PI * index / 16.0));
    return value == 0.0 ? 0 : static_cast<int>(value);
}

int carrier_sin(int index)
{
    const double value = std::round(131071.0 * std::sin(2.0 * M_PI * index / 16.0));
    return value == 0.0 ? 0 : static_cast<int>(value);
}

int carrier_index(int64_t sample)
{
    return static_cast<int>((5 * (sample % 16)) % 16);
}

// stages
int front_end(int code, int pedestal, int setpoint, int fe_gain, Saturations* count)
{
    const int64_t d = adc_value(code) - int64_t(pedestal);
    const int64_t g = clamp_counted(round_half_up(d * fe_gain, 10), 16, count ? &count->fe_gain : nullptr);
    return static_cast<int>(clamp_counted(g - setpoint, 16, count ? &count->fe_setpoint : nullptr));
}

int filter(const std::array<int, 16>& newest_first, const std::array<int32_t, 16>& taps,
           Saturations* count)
{
    int64_t acc = 0;
    for (int k = 0; k < 16; ++k)
        acc += int64_t(taps[k]) * newest_first[k];
    return static_cast<int>(clamp_counted(round_half_up(acc, 16), 16, count ? &count->filter : nullptr));
}

int bunch_gain(int f, int gain, bool open, Saturations* count)
{
    if (!open)
        return 0;
    return static_cast<int>(
        clamp_counted(round_half_up(int64_t(f) * gain, 12), 16, count ? &count->gain : nullptr));
}

void phasor(int u, int cosine, int sine, int& re, int& im, Saturations* count)
{
    long* counter = count ? &count->phasor : nullptr;
    re = static_cast<int>(clamp_counted(round_half_up(int64_t(u) * cosine, 15), 16, counter));
    im = static_cast<int>(clamp_counted(round_half_up(int64_t(u) * sine, 15), 16, counter));
}

void rotate(int re, int im, int bucket, int& out_re, int& out_im, Saturations* count)
{
    long* counter = count ? &count->rotation : nullptr;
    auto negate = [&](int value) { return static_cast<int>(clamp_counted(-int64_t(value), 16, counter)); };
    switch (bucket % 4) {
    case 0: out_re = re; out_im = im; break;
    case 1: out_re = im; out_im = negate(re); break;
    case 2: out_re = negate(re); out_im = negate(im); break;
    default: out_re = negate(im); out_im = re; break;
    }
}

int mix(int v_re, int v_im, int index, Saturations* count)
{
    const int64_t acc = int64_t(v_re) * carrier_cos(index) - int64_t(v_im) * carrier_sin(index);
    return static_cast<int>(clamp_counted(round_half_up(acc, 19), 14, count ? &count->carrier : nullptr));
}

// label stream
const Label& Stream::step(int code, const lfb::CoefficientSet& set, const lfb::BunchTables& tables,
                          int bank)
{
    Label label;
    const int64_t index = labels();
    label.bucket = static_cast<int>(index % kBuckets);
    label.turn = index / kBuckets;
    label.bank = bank;
    const int b = label.bucket;

    // front end and history
    if (b == 0)
        e_.push_back({});
    label.x = adc_value(code);
    label.e = front_end(code, tables.pedestal[b], tables.setpoint[b], set.fe_gain, &saturations);
    e_.back()[b] = label.e;

    // filter over the bunch's own turns, newest first
    std::array<int, 16> history{};
    for (int k = 0; k < 16; ++k)
        history[k] = label.turn - k >= 0 ? e_[label.turn - k][b] : 0;
    std::array<int32_t, 16> taps;
    for (int k = 0; k < 16; ++k)
        taps[k] = set.filter[k];
    label.f = filter(history, taps, &saturations);
    label.gate = gate(b, set.gate_first, set.gate_last);
    label.u = bunch_gain(label.f, tables.gain[b], label.gate, &saturations);

    // phasor and pre-rotation
    phasor(label.u, tables.cosine[b], tables.sine[b], label.z_re, label.z_im, &saturations);
    rotate(label.z_re, label.z_im, b, label.r_re, label.r_im, &saturations);

    // equalizer
    for (int k = 7; k > 0; --k) {
        r_re_[k] = r_re_[k - 1];
        r_im_[k] = r_im_[k - 1];
    }
    r_re_[0] = label.r_re;
    r_im_[0] = label.r_im;
    int64_t acc_re = 0, acc_im = 0;
    for (int k = 0; k < 8; ++k) {
        const int64_t qr = set.equalizer.re[k], qi = set.equalizer.im[k];
        acc_re += qr * r_re_[k] - qi * r_im_[k];
        acc_im += qr * r_im_[k] + qi * r_re_[k];
    }
    label.w_re = static_cast<int>(clamp_counted(round_half_up(acc_re, 16), 16, &saturations.equalizer));
    label.w_im = static_cast<int>(clamp_counted(round_half_up(acc_im, 16), 16, &saturations.equalizer));

    // interpolation and carrier
    for (int m = 5; m > 0; --m) {
        w_re_[m] = w_re_[m - 1];
        w_im_[m] = w_im_[m - 1];
    }
    w_re_[0] = label.w_re;
    w_im_[0] = label.w_im;
    for (int k = 0; k < 4; ++k) {
        int64_t sum_re = 0, sum_im = 0;
        for (int m = 0; m < 6; ++m) {
            sum_re += int64_t(set.interp[4 * m + k]) * w_re_[m];
            sum_im += int64_t(set.interp[4 * m + k]) * w_im_[m];
        }
        label.v_re[k] = static_cast<int>(clamp_counted(round_half_up(sum_re, 16), 16, &saturations.interpolation));
        label.v_im[k] = static_cast<int>(clamp_counted(round_half_up(sum_im, 16), 16, &saturations.interpolation));
        label.c[k] = carrier_index(4 * index + k);
        label.s[k] = mix(label.v_re[k], label.v_im[k], label.c[k], &saturations);
        s_.push_back(label.s[k]);
    }

    trace_.push_back(label);
    return trace_.back();
}

int Stream::sample(int64_t n) const
{
    if (n < 0 || n >= static_cast<int64_t>(s_.size()))
        return 0;
    return s_[n];
}

// SECDED
int check_bits(int data_bits)
{
    int r = 0;
    while ((1 << r) < data_bits + r + 1)
        ++r;
    return r;
}

uint64_t secded_encode(uint64_t data, int data_bits)
{
    const int r = check_bits(data_bits);
    const int positions = data_bits + r;

    // place data bits at the positions that are not powers of two
    std::vector<int> word(positions + 1, 0);
    int next = 0;
    for (int position = 1; position <= positions; ++position)
        if ((position & (position - 1)) != 0)
            word[position] = (data >> next++) & 1;

    uint64_t checks = 0;
    for (int i = 0; i < r; ++i) {
        int parity = 0;
        for (int position = 1; position <= positions; ++position)
            if ((position >> i) & 1)
                parity ^= word[position];
        word[1 << i] = parity;
        checks |= uint64_t(parity) << i;
    }

    int overall = 0;
    for (int position = 1; position <= positions; ++position)
        overall ^= word[position];

    const uint64_t mask = data_bits == 64 ? ~uint64_t(0) : (uint64_t(1) << data_bits) - 1;
    return (data & mask) | (checks << data_bits) | (uint64_t(overall) << (data_bits + r));
}

// coefficient file
bool read_coefficients(const std::string& path, lfb::CoefficientSet& set, std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = "cannot open " + path;
        return false;
    }
    std::vector<long> words;
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        const auto hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        std::istringstream fields(line);
        long value;
        if (!(fields >> value)) {
            std::string rest;
            if (std::istringstream(line) >> rest) {
                error = path + ":" + std::to_string(number) + ": not a number";
                return false;
            }
            continue;
        }
        std::string rest;
        if (fields >> rest) {
            error = path + ":" + std::to_string(number) + ": trailing text";
            return false;
        }
        words.push_back(value);
    }
    if (words.size() != 59) {
        error = path + ": " + std::to_string(words.size()) + " words, expected 59";
        return false;
    }
    for (int k = 0; k < 16; ++k)
        set.filter[k] = static_cast<int32_t>(words[k]);
    for (int k = 0; k < 8; ++k) {
        set.equalizer.re[k] = static_cast<int32_t>(words[0x10 + k]);
        set.equalizer.im[k] = static_cast<int32_t>(words[0x18 + k]);
    }
    for (int k = 0; k < 24; ++k)
        set.interp[k] = static_cast<int32_t>(words[0x20 + k]);
    set.fe_gain = static_cast<int16_t>(words[0x38]);
    set.gate_first = static_cast<int>(words[0x39]);
    set.gate_last = static_cast<int>(words[0x3a]);
    return true;
}

}  // namespace golden
