// Closed-loop beam model on the bit-exact processor model
//
// Each of the 1,000 bunches carries a phase and an energy coordinate that turn
// once per turn by the synchrotron tune. One resonator per chosen mode couples
// the bunches so that mode grows at its stated rate. Every bunch passage feeds
// one ADC code to lfb::Model, and the complex envelope of the burst at each
// bucket centre drives the kicker, which kicks the bunches one turn later.
#include "lfb_model.h"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <complex>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <stdexcept>
#include <random>
#include <string>
#include <vector>

using namespace lfb;

namespace {

using Phasor = std::complex<double>;

constexpr double kPi = 3.14159265358979323846;
constexpr double kDacFullScale = 8191.0;
constexpr double kCarrierScale = 131071.0 / 524288.0;
constexpr int kKickerLength = 32;
constexpr int kEnvelopeDepth = 2048;

struct GrowingMode {
    int number;
    double growth;   // per turn, from the coupling alone
};

// assumed beam figures
struct BeamFigures {
    double tune = 0.01;
    double radiation_damping = 0.001;       // per turn
    double counts_per_degree = 100.0;       // ADC codes per degree of RF phase
    double adc_noise = 0.5;                 // codes rms
    double full_scale_kick = 4.0;           // degrees per turn at DAC full scale
    double design_damping = 0.04;           // per turn, sets the per-bunch gain
    double resonator_decay = 1.0;           // turns
    double initial_amplitude = 0.05;        // degrees per chosen mode
    double bunch_noise = 0.01;              // degrees rms per bunch at the start
    double static_offset = 1.0;             // degrees, peak of the pattern along the train
    double stable_limit = 0.01;             // degrees, one ADC code
    std::vector<GrowingMode> modes = {{1, 0.006},   {3, 0.010},   {250, 0.005},
                                      {501, 0.015}, {760, 0.008}, {998, 0.004}};
};

struct KickerFigures {
    double fill = 0;
    double decay = 0;
    double offset = 0;
    double detune = 0;
};

struct Options {
    std::string coefficients;
    std::string csv;
    int grow_turns = 300;
    int damp_turns = 700;
    int stable_turns = 50000;
    unsigned seed = 1;
    std::vector<GrowingMode> modes;
};

[[noreturn]] void fail(const std::string& message)
{
    std::fprintf(stderr, "beam: %s\n", message.c_str());
    std::exit(2);
}

// kicker figures from the generator's header

double header_value(const std::string& header, const std::string& key)
{
    const size_t at = header.find(key);
    if (at == std::string::npos)
        fail("coefficient file header has no '" + key + "'");
    const char* start = header.c_str() + at + key.size();
    char* end = nullptr;
    const double value = std::strtod(start, &end);
    if (end == start)
        fail("coefficient file header: no number after '" + key + "'");
    return value;
}

KickerFigures read_kicker(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        fail(path + ": cannot open");
    std::string header;
    std::string line;
    while (std::getline(file, line))
        if (!line.empty() && line[0] == '#')
            header += line + "\n";

    KickerFigures kicker;
    kicker.fill = header_value(header, "--fill-time ");
    kicker.offset = header_value(header, "--kicker-offset ");
    kicker.detune = header_value(header, "--kicker-detune ");
    kicker.decay = header_value(header, "decay ");
    return kicker;
}

// bucket response of the kicker, normalized to 1 at its peak
std::vector<Phasor> kicker_response(const KickerFigures& kicker, int& peak)
{
    std::vector<Phasor> response(kKickerLength);
    for (int n = 0; n < kKickerLength; ++n) {
        const double t = n + kicker.offset;
        const double shape = std::exp(-t / kicker.decay) - std::exp(-t / kicker.fill);
        response[n] = shape * std::polar(1.0, kicker.detune * kPi / 180.0 * n);
    }
    peak = 0;
    for (int n = 1; n < kKickerLength; ++n)
        if (std::abs(response[n]) > std::abs(response[peak]))
            peak = n;
    const Phasor scale = response[peak];
    for (Phasor& value : response)
        value /= scale;
    return response;
}

// combined kicker and quantized equalizer at the main sample
Phasor main_response(const std::vector<Phasor>& kicker, int peak, const EqualizerTaps& taps)
{
    Phasor sum = 0;
    for (int k = 0; k < kEqTaps; ++k) {
        const int n = kEqMainTap + peak - k;
        if (n >= 0 && n < kKickerLength)
            sum += kicker[n] * Phasor(taps.re[k], taps.im[k]) / 65536.0;
    }
    return sum;
}

struct Resonator {
    Phasor pole;
    Phasor coupling;
    Phasor state;
};

// Size each resonator so that its mode gains exp(growth) per turn. The mode is
// sampled once per bucket at (2 pi m + mu) / 1000, and the resonator sits on it.
std::vector<Resonator> make_resonators(const BeamFigures& beam)
{
    const double mu = 2 * kPi * beam.tune;
    const double alpha = 1.0 / (beam.resonator_decay * kBuckets);
    const double rho = std::exp(-alpha);
    const Phasor response = rho / (1.0 - rho);

    std::vector<Resonator> resonators;
    for (const GrowingMode& mode : beam.modes) {
        Resonator resonator;
        const double theta = (2 * kPi * mode.number + mu) / kBuckets;
        resonator.pole = std::polar(rho, theta);
        resonator.coupling = Phasor(0, 4) * (std::exp(mode.growth) - 1.0) / response;
        resonators.push_back(resonator);
    }
    return resonators;
}

double fit_rate(const std::vector<double>& amplitude, int first, int last)
{
    double sum_t = 0, sum_y = 0, sum_tt = 0, sum_ty = 0;
    int count = 0;
    for (int turn = first; turn <= last; ++turn) {
        const double y = std::log(std::max(amplitude[turn], 1e-30));
        sum_t += turn;
        sum_y += y;
        sum_tt += double(turn) * turn;
        sum_ty += turn * y;
        ++count;
    }
    return (count * sum_ty - sum_t * sum_y) / (count * sum_tt - sum_t * sum_t);
}

Phasor modal_amplitude(const std::vector<double>& phase, const std::vector<double>& energy,
                       int mode)
{
    Phasor sum = 0;
    for (int bunch = 0; bunch < kBuckets; ++bunch)
        sum += Phasor(phase[bunch], -energy[bunch]) *
               std::polar(1.0, -2 * kPi * double(mode) * bunch / kBuckets);
    return sum / double(kBuckets);
}

struct Setup {
    BeamFigures beam;
    CoefficientSet coefficients;
    std::vector<Phasor> kicker;
    int kicker_peak = 0;
    Phasor main;
    int gain = 0;
    int16_t cosine = 0;
    int16_t sine = 0;
};

class Ring {
public:
    Ring(const Setup& setup, unsigned seed)
        : setup_(setup), model_(0), random_(seed), phase_(kBuckets), energy_(kBuckets),
          offset_(kBuckets), envelope_(kEnvelopeDepth)
    {
        BunchTables tables;
        tables.gain.fill(int16_t(setup.gain));
        tables.cosine.fill(setup.cosine);
        tables.sine.fill(setup.sine);
        model_.preset(0, setup.coefficients, tables);
        model_.set_mute(true);
        resonators_ = make_resonators(setup.beam);

        // start: chosen modes at one amplitude, random bunch motion, static pattern
        const BeamFigures& beam = setup.beam;
        std::normal_distribution<double> spread(0.0, beam.bunch_noise);
        for (int bunch = 0; bunch < kBuckets; ++bunch) {
            Phasor start = 0;
            for (const GrowingMode& mode : beam.modes)
                start += std::polar(beam.initial_amplitude,
                                    2 * kPi * double(mode.number) * bunch / kBuckets);
            phase_[bunch] = start.real() + spread(random_);
            energy_[bunch] = -start.imag() + spread(random_);
            offset_[bunch] = beam.static_offset * std::sin(2 * kPi * bunch / kBuckets);
        }
    }

    void set_mute(bool mute) { model_.set_mute(mute); }

    // one turn of bunch passages, leaving the passage coordinates behind
    void turn(std::vector<double>& phase, std::vector<double>& energy)
    {
        const BeamFigures& beam = setup_.beam;
        const double mu = 2 * kPi * beam.tune;
        const double damping = std::exp(-beam.radiation_damping);
        const double cos_mu = std::cos(mu) * damping;
        const double sin_mu = std::sin(mu) * damping;
        const double kick_per_count = beam.full_scale_kick / kDacFullScale;
        std::normal_distribution<double> noise(0.0, beam.adc_noise);

        for (int bunch = 0; bunch < kBuckets; ++bunch) {
            const int64_t label = turn_ * kBuckets + bunch;

            // feedback kick from the previous turn's bursts
            Phasor drive = 0;
            for (int n = 0; n < kKickerLength; ++n) {
                const int64_t source = label - kBuckets + setup_.kicker_peak - n;
                if (source >= 0)
                    drive += setup_.kicker[n] * envelope_[source % kEnvelopeDepth];
            }
            const int carrier = carrier_phase(bucket_centre_sample(bunch));
            const double dac = (std::polar(1.0, 2 * kPi * carrier / kCarrierPhases) * drive).real() *
                               kCarrierScale;
            double kick = dac * kick_per_count;

            // wake
            for (const Resonator& resonator : resonators_)
                kick += (resonator.coupling * resonator.state).real();
            energy_[bunch] += kick;

            // ADC
            const double measured = beam.counts_per_degree * (phase_[bunch] + offset_[bunch]) +
                                    noise(random_);
            const long code = std::lround(measured);
            if (code < -2048 || code > 2047)
                ++adc_clips_;
            const int clipped = int(std::clamp(code, -2048L, 2047L));
            model_.step(uint16_t((clipped + 2048) & 0xfff));

            // envelope at the centre of label - 4, sample 3 of this label
            const LabelTrace& trace = model_.last_label();
            const Complex16 v = trace.synth.v[3];
            if (label >= 4)
                envelope_[(label - 4) % kEnvelopeDepth] =
                    model_.muted() ? Phasor(0) : Phasor(v.re, v.im);

            // The kicker takes the envelope before the DAC coding, so count the
            // centre samples in which the 14-bit DAC sample departs from it.
            const int centre = trace.synth.carrier[3];
            const double projected = (v.re * double(kCarrierCos[centre]) -
                                      v.im * double(kCarrierSin[centre])) / 524288.0;
            if (std::abs(projected - trace.synth.s[3]) > 1.0)
                ++dac_clips_;

            for (Resonator& resonator : resonators_)
                resonator.state = resonator.pole * (resonator.state + phase_[bunch]);

            phase[bunch] = phase_[bunch];
            energy[bunch] = energy_[bunch];

            // one synchrotron turn
            const double x = phase_[bunch];
            const double p = energy_[bunch];
            phase_[bunch] = cos_mu * x + sin_mu * p;
            energy_[bunch] = -sin_mu * x + cos_mu * p;
        }
        ++turn_;
    }

    long adc_clips() const { return adc_clips_; }
    long dac_clips() const { return dac_clips_; }

private:
    const Setup& setup_;
    Model model_;
    std::mt19937_64 random_;
    std::vector<double> phase_;
    std::vector<double> energy_;
    std::vector<double> offset_;
    std::vector<Phasor> envelope_;
    std::vector<Resonator> resonators_;
    int64_t turn_ = 0;
    long adc_clips_ = 0;
    long dac_clips_ = 0;
};

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name, const std::string& detail)
{
    ++(condition ? passed : failed);
    std::printf("%s %s (%s)\n", condition ? "PASS" : "FAIL", name.c_str(), detail.c_str());
}

template <typename... Values>
std::string format(const char* pattern, Values... values)
{
    char text[200];
    std::snprintf(text, sizeof text, pattern, values...);
    return text;
}

Options parse(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        const std::string name = argv[i];
        if (i + 1 >= argc)
            fail("option " + name + " needs a value");
        const std::string value = argv[++i];
        if (name == "--coefficients")
            options.coefficients = value;
        else if (name == "--csv")
            options.csv = value;
        else if (name == "--grow-turns")
            options.grow_turns = std::stoi(value);
        else if (name == "--damp-turns")
            options.damp_turns = std::stoi(value);
        else if (name == "--stable-turns")
            options.stable_turns = std::stoi(value);
        else if (name == "--seed")
            options.seed = unsigned(std::stoul(value));
        else if (name == "--mode") {
            const size_t colon = value.find(':');
            if (colon == std::string::npos)
                fail("--mode takes NUMBER:GROWTH, growth per turn");
            const int number = std::stoi(value.substr(0, colon));
            const double growth = std::stod(value.substr(colon + 1));
            if (number < 1 || number >= kBuckets || growth <= 0)
                fail("--mode " + value + ": mode 1 to 999, growth above 0");
            options.modes.push_back({number, growth});
        }
        else
            fail("unknown option " + name);
    }
    if (options.coefficients.empty())
        fail("usage: beam --coefficients FILE [--mode NUMBER:GROWTH]... [--grow-turns N] "
             "[--damp-turns N] [--stable-turns N] [--seed N] [--csv FILE]");
    if (options.grow_turns < 50 || options.damp_turns < 50 || options.stable_turns < 100)
        fail("at least 50 turns to grow, 50 to damp and 100 for the stable run");
    return options;
}

}  // namespace

int run(int argc, char** argv)
{
    const Options options = parse(argc, argv);
    const auto started = std::chrono::steady_clock::now();

    // processor configuration
    Setup setup;
    if (!options.modes.empty())
        setup.beam.modes = options.modes;
    std::vector<int32_t> words;
    std::string error;
    if (!read_coefficient_file(options.coefficients, words, error))
        fail(error);
    setup.coefficients = coefficients_from_words(words);
    setup.kicker = kicker_response(read_kicker(options.coefficients), setup.kicker_peak);
    setup.main = main_response(setup.kicker, setup.kicker_peak, setup.coefficients.equalizer);

    // The kick phase takes out the carrier's 15/16 of a cycle at every bucket
    // centre and the phase of the equalized kicker, as the calibration on the
    // machine would.
    const BeamFigures& beam = setup.beam;
    const double phase = -2 * kPi * 15.0 / kCarrierPhases - std::arg(setup.main);
    setup.cosine = int16_t(std::lround(32767 * std::cos(phase)));
    setup.sine = int16_t(std::lround(32767 * std::sin(phase)));

    // per-bunch gain for the design damping at unit filter gain
    const double fe_gain = setup.coefficients.fe_gain / 1024.0;
    const double loop_per_gain = beam.counts_per_degree * fe_gain * std::abs(setup.main) *
                                 kCarrierScale * beam.full_scale_kick / kDacFullScale;
    setup.gain = int(std::lround(2 * beam.design_damping / loop_per_gain * 4096));
    if (setup.gain > 32767)
        fail("per-bunch gain for the design damping does not fit Q4.12");

    std::printf("coefficients %s\n", options.coefficients.c_str());
    std::printf("tune %.4f, radiation damping %.4f per turn, %.0f codes per degree, "
                "ADC noise %.2f codes rms\n", beam.tune, beam.radiation_damping,
                beam.counts_per_degree, beam.adc_noise);
    std::printf("full-scale kick %.2f deg per turn, design damping %.4f per turn, "
                "resonator decay %.1f turns\n", beam.full_scale_kick, beam.design_damping,
                beam.resonator_decay);
    std::printf("kicker peak at %d, equalized main response %.4f at %.2f deg\n",
                setup.kicker_peak, std::abs(setup.main), std::arg(setup.main) * 180.0 / kPi);
    std::printf("per-bunch gain %d (Q4.12), kick phasor %d %d\n", setup.gain, setup.cosine,
                setup.sine);

    // grow with the DAC muted, then damp
    const int total = options.grow_turns + options.damp_turns;
    std::vector<int> numbers;
    for (const GrowingMode& mode : beam.modes)
        numbers.push_back(mode.number);
    std::vector<std::vector<double>> amplitude(numbers.size(), std::vector<double>(total));

    Ring ring(setup, options.seed);
    std::vector<double> phase_at(kBuckets), energy_at(kBuckets);
    ring.set_mute(true);
    for (int turn = 0; turn < total; ++turn) {
        if (turn == options.grow_turns)
            ring.set_mute(false);
        ring.turn(phase_at, energy_at);
        for (size_t i = 0; i < numbers.size(); ++i)
            amplitude[i][turn] = std::abs(modal_amplitude(phase_at, energy_at, numbers[i]));
    }

    if (!options.csv.empty()) {
        std::ofstream csv(options.csv);
        csv << "turn";
        for (int number : numbers)
            csv << ",mode_" << number;
        csv << "\n";
        for (int turn = 0; turn < total; ++turn) {
            csv << turn;
            for (size_t i = 0; i < numbers.size(); ++i)
                csv << "," << amplitude[i][turn];
            csv << "\n";
        }
    }

    // The growth fit skips the turns in which the resonators fill. The damping
    // fit stops once a mode has fallen by exp(-4), before it reaches the noise.
    const int grow_first = 20;
    const int grow_last = options.grow_turns - 1;
    const int damp_first = options.grow_turns + 3;
    std::printf("\nrates per turn\n%6s %10s %10s %10s %10s %10s %8s\n", "mode", "assumed",
                "expected", "muted", "feedback", "closed", "window");
    for (size_t i = 0; i < numbers.size(); ++i) {
        const std::vector<double>& series = amplitude[i];
        int damp_last = total - 1;
        for (int turn = damp_first; turn < total; ++turn)
            if (series[turn] < series[damp_first] * std::exp(-4.0)) {
                damp_last = std::max(turn, damp_first + 10);
                break;
            }
        const double open = fit_rate(series, grow_first, grow_last);
        const double closed = fit_rate(series, damp_first, damp_last);
        const double assumed = beam.modes[i].growth;
        const double expected = assumed - beam.radiation_damping;
        std::printf("%6d %10.5f %10.5f %10.5f %10.5f %10.5f %4d-%d\n", numbers[i], assumed,
                    expected, open, closed - open, closed, damp_first, damp_last);
        const std::string name = "mode_" + std::to_string(numbers[i]);
        check(std::abs(open - expected) <= 0.2 * expected, name + "_grows_when_muted",
              format("%.5f per turn, expected %.5f", open, expected));
        check(closed < 0, name + "_damped_with_feedback", format("%.5f per turn", closed));
    }
    std::printf("ADC codes clipped %ld, DAC centre samples off the envelope %ld\n",
                ring.adc_clips(), ring.dac_clips());

    // Feedback from turn 16, when the history holds fresh samples, until the end.
    // Every one of the 1,000 modes must then stay below one ADC code.
    Ring stable(setup, options.seed + 1);
    stable.set_mute(true);
    for (int turn = 0; turn < options.stable_turns; ++turn) {
        if (turn == kLanes)
            stable.set_mute(false);
        stable.turn(phase_at, energy_at);
    }
    int largest_mode = 0;
    double largest = 0;
    for (int mode = 0; mode < kBuckets; ++mode) {
        const double value = std::abs(modal_amplitude(phase_at, energy_at, mode));
        if (value > largest) {
            largest = value;
            largest_mode = mode;
        }
    }
    check(largest < beam.stable_limit, "all_modes_bounded_with_feedback",
          format("largest mode %d at %.2e deg after %d turns", largest_mode, largest,
                 options.stable_turns));

    const double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    std::printf("run time %.1f s\n", seconds);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}

int main(int argc, char** argv)
{
    try {
        return run(argc, argv);
    } catch (const std::exception& error) {
        fail(error.what());
    }
}
