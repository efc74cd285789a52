// Smoke run of the bit-exact model
#include "lfb_model.h"

#include <cstdio>
#include <string>

using namespace lfb;

namespace {

int passed = 0;
int failed = 0;

void check(bool condition, const std::string& name)
{
    if (condition) {
        ++passed;
        std::printf("pass  %s\n", name.c_str());
    } else {
        ++failed;
        std::printf("FAIL  %s\n", name.c_str());
    }
}

// unity path: newest sample, unit gain, zero kick phase, single taps
void unity_config(CoefficientSet& set, BunchTables& tables)
{
    set = CoefficientSet{};
    set.filter[0] = 65536;
    set.equalizer.re[kEqMainTap] = 65536;
    set.interp[11] = 65536;
    set.fe_gain = 1024;
    set.gate_first = 0;
    set.gate_last = kBuckets - 1;
    tables = BunchTables{};
    tables.gain.fill(4096);
    tables.cosine.fill(32767);
}

Model unity_model(int latency)
{
    Model model(latency);
    CoefficientSet set;
    BunchTables tables;
    unity_config(set, tables);
    model.preset(0, set, tables);
    model.set_mute(false);
    return model;
}

std::array<uint16_t, kBuckets> flat_turn(uint16_t code)
{
    std::array<uint16_t, kBuckets> codes;
    codes.fill(code);
    return codes;
}

bool all_zero(const std::array<int16_t, kSamplesPerTurn>& samples)
{
    for (int16_t sample : samples)
        if (sample != 0)
            return false;
    return true;
}

}  // namespace

int main(int argc, char** argv)
{
    // zero in, zero out
    {
        Model model = unity_model(0);
        TurnResult result;
        bool zero = true;
        for (int turn = 0; turn < 20; ++turn) {
            model.run_turn(flat_turn(0x800), result);
            zero = zero && all_zero(result.synth) && all_zero(result.dac) && all_zero(result.pins);
        }
        check(zero, "mid-scale ADC code gives zero at every output for 20 turns");
    }

    // impulse lands at the bucket centre with one carrier phase everywhere
    {
        bool placed = true;
        int16_t centre_value = 0;
        for (int bucket = 100; bucket < 104; ++bucket) {
            Model model = unity_model(0);
            std::array<uint16_t, kBuckets> codes = flat_turn(0x800);
            codes[bucket] = 0x800 + 1000;
            TurnResult result;
            model.run_turn(codes, result);
            const int centre = bucket_centre_sample(bucket);
            for (int n = 0; n < kSamplesPerTurn; ++n)
                if ((n == centre) != (result.synth[n] != 0))
                    placed = false;
            if (bucket == 100)
                centre_value = result.synth[centre];
            else if (result.synth[centre] != centre_value)
                placed = false;
        }
        const int16_t expected = mix_carrier(Complex16{int16_t(round_shift(1000 * 32767, 15)), 0},
                                             15);
        check(placed && centre_value == expected && expected != 0,
              "impulse at buckets 100 to 103 gives one sample at 4b + 19, same value each");
    }

    // carrier index at the bucket centres
    {
        Model model = unity_model(0);
        TurnResult result;
        model.run_turn(flat_turn(0x800), result);
        bool match = true;
        for (int bucket = 0; bucket < kBuckets; ++bucket)
            match = match && result.carrier[bucket] == (4 * bucket + 15) % 16;
        check(match, "carrier index (4b + 15) mod 16 at every bucket centre");
    }

    // stream view alignment
    {
        const int latency = 7;
        Model model = unity_model(latency);
        model.set_mute(true);
        const bool trims = model.set_coarse_trim(5) == Status::Done &&
                           model.set_fine_trim(2) == Status::Done;
        model.set_mute(false);
        std::array<uint16_t, kBuckets> codes;
        for (int bucket = 0; bucket < kBuckets; ++bucket)
            codes[bucket] = uint16_t(0x800 + (bucket * 37) % 1500 - 700);
        bool aligned = trims;
        TurnResult result;
        for (int turn = 0; turn < 3; ++turn) {
            model.run_turn(codes, result);
            for (int n = 0; n < kSamplesPerTurn; ++n) {
                const int64_t pin = int64_t(kSamplesPerTurn) * result.turn + n;
                if (result.pins[n] != model.label_sample(pin - 4 * (5 + latency) - 2))
                    aligned = false;
            }
        }
        check(aligned, "pin sample N equals label sample N - 4 (D + L) - d");
    }

    // refusal rules
    {
        Model model(0);
        const uint32_t bank0_tap = kCoeffBase;
        const uint32_t bank1_tap = kCoeffBase + kCoeffBankStride;
        bool rules = model.write_register(bank0_tap, 1) == Status::Refused;
        rules = rules && model.write_register(bank1_tap, 1) == Status::Done;
        rules = rules && model.write_register(kTableBase[1] + kTableBankStride + 5, 7) ==
                             Status::Done;
        rules = rules && model.write_register(kTableBase[1] + 5, 7) == Status::Refused;
        rules = rules && model.write_register(kCoeffBase + kCoeffBankStride + kCoeffGateLast,
                                              1000) == Status::Refused;
        rules = rules && model.set_coarse_trim(1) == Status::Refused;
        rules = rules && model.set_coarse_trim(1000) == Status::Refused;
        rules = rules && model.set_coarse_trim(999) == Status::Done;
        rules = rules && model.set_coarse_trim(2) == Status::Done;
        model.set_mute(false);
        rules = rules && model.set_coarse_trim(3) == Status::Refused;
        rules = rules && model.set_fine_trim(1) == Status::Refused;
        rules = rules && model.write_register(kRegSwap, 0) == Status::Done;
        rules = rules && model.write_register(kRegSwap, 0) == Status::Refused;
        rules = rules && model.write_register(bank1_tap, 2) == Status::Refused;
        uint32_t value = 0;
        rules = rules && model.read_register(bank1_tap, value) == Status::Done && value == 1;
        check(rules, "refusal rules of banks, gates, trims and swaps");
    }

    // swap at the next turn boundary, acknowledged at the pins
    {
        const int latency = 30;
        Model model = unity_model(latency);
        for (int bucket = 0; bucket < kBuckets; ++bucket) {
            model.step(0x800);
            if (bucket == 499)
                model.request_swap();
        }
        bool swapped = model.active_bank() == 0 && model.swap_pending();
        for (int bucket = 500; bucket < kBuckets; ++bucket)
            swapped = swapped && model.traces()[bucket].bank == 0;
        int pending_until = -1;
        for (int bucket = 0; bucket < kBuckets; ++bucket) {
            model.step(0x800);
            swapped = swapped && model.last_label().bank == 1;
            if (model.swap_pending())
                pending_until = bucket;
        }
        check(swapped && pending_until == kCoarseTrimMin + latency - 1,
              "swap requested mid-turn applies from the next turn and clears at the pins");
    }

    // SECDED corrects every single flip and flags every double flip
    {
        bool code = secded_check_bits(16) == 6 && secded_check_bits(32) == 7;
        for (int width : {16, 32}) {
            const uint64_t data = width == 16 ? 0xa5c3u : 0xdeadbeefu;
            const uint64_t word = secded_encode(data, width);
            const int bits = width + secded_check_bits(width);
            uint64_t out = 0;
            code = code && secded_decode(word, width, out) == SecdedResult::Clean && out == data;
            for (int i = 0; i < bits; ++i) {
                code = code && secded_decode(word ^ (uint64_t(1) << i), width, out) ==
                                   SecdedResult::Corrected && out == data;
                for (int j = i + 1; j < bits; ++j)
                    code = code && secded_decode(word ^ (uint64_t(1) << i) ^ (uint64_t(1) << j),
                                                 width, out) == SecdedResult::Double;
            }
        }
        check(code, "SECDED on 16 and 32 data bits, every single and double flip");
    }

    // committed coefficient set, if a path is given
    if (argc > 1) {
        std::vector<int32_t> words;
        std::string error;
        const bool read = read_coefficient_file(argv[1], words, error);
        if (!read)
            std::printf("%s\n", error.c_str());
        bool unity = read && words.size() == size_t(kCoeffWords);
        if (unity) {
            const CoefficientSet set = coefficients_from_words(words);
            for (int k = 0; k < kPhases; ++k) {
                int64_t sum = 0;
                for (int m = 0; m < kInterpTapsPerPhase; ++m)
                    sum += set.interp[4 * m + k];
                unity = unity && sum == 65536;
            }
            int64_t dc = 0;
            for (int32_t tap : set.filter)
                dc += tap;
            unity = unity && dc == 0 && set.interp[23] == 0;
        }
        check(unity, std::string("coefficient set ") + argv[1] +
                         ": 59 words, unity interpolation phases, zero filter DC gain");
    }

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
