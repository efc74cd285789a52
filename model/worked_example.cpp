// Worked example for the model documentation
#include "lfb_model.h"

#include <cstdio>
#include <string>

using namespace lfb;

namespace {

uint16_t code_of(int bucket, int turn)
{
    if (turn == 0)
        return uint16_t(bucket < 500 ? 2048 + 100 + 10 * bucket : 2048 - 40 - (bucket - 995) * 30);
    return uint16_t(2048 + 300 - 20 * bucket);
}

void print_path(const LabelTrace& trace)
{
    std::printf("%2lld %3d %4d %5d %5d %5d %d %5d %5d%+5dj %5d%+5dj %5d%+5dj\n",
                (long long)trace.turn, trace.bucket, trace.code, trace.x, trace.e, trace.f,
                trace.gate, trace.u, trace.z.re, trace.z.im, trace.r.re, trace.r.im, trace.w.re,
                trace.w.im);
}

void print_synth(const LabelTrace& trace)
{
    std::printf("%2lld %3d", (long long)trace.turn, trace.bucket);
    for (int k = 0; k < kPhases; ++k)
        std::printf(" %5d%+5dj", trace.synth.v[k].re, trace.synth.v[k].im);
    for (int k = 0; k < kPhases; ++k)
        std::printf(" %4d/%-2d", trace.synth.s[k], trace.synth.carrier[k]);
    std::printf("\n");
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc != 2) {
        std::fprintf(stderr, "usage: worked_example COEFFICIENT_FILE\n");
        return 2;
    }
    std::vector<int32_t> words;
    std::string error;
    if (!read_coefficient_file(argv[1], words, error)) {
        std::fprintf(stderr, "%s\n", error.c_str());
        return 2;
    }

    // generated prototype, simple taps elsewhere
    CoefficientSet set = coefficients_from_words(words);
    set.filter = {};
    set.filter[0] = 65536;
    set.filter[1] = -32768;
    set.equalizer = {};
    set.equalizer.re[kEqMainTap] = 65536;
    set.fe_gain = 1536;
    set.gate_first = 990;
    set.gate_last = 3;

    BunchTables tables;
    tables.gain.fill(4096);
    tables.gain[2] = 8192;
    // kick phase 30 degrees
    tables.cosine.fill(28378);
    tables.sine.fill(16384);

    Model model;
    model.preset(0, set, tables);
    model.set_mute(false);

    std::vector<LabelTrace> shown;
    for (int turn = 0; turn < 2; ++turn) {
        for (int bucket = 0; bucket < kBuckets; ++bucket) {
            model.step(code_of(bucket, turn));
            if ((turn == 0 && bucket >= 997) || (turn == 1 && bucket <= 4))
                shown.push_back(model.last_label());
        }
    }

    std::printf(" t   b code     x     e     f g     u            z            r            w\n");
    for (const LabelTrace& trace : shown)
        print_path(trace);
    std::printf("\n t   b         v[0]        v[1]        v[2]        v[3]"
                "  s/c[0]  s/c[1]  s/c[2]  s/c[3]\n");
    for (const LabelTrace& trace : shown)
        print_synth(trace);
    return 0;
}
