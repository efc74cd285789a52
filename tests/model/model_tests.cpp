// Unit tests of the bit-exact model
#include <cmath>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "golden.h"
#include "lfb_model.h"

namespace {

constexpr int kBuckets = 1000;
constexpr int kTurnSamples = 4000;

std::string coefficient_dir = "tests/cases/coefficients";

// check bookkeeping
class Check {
public:
    bool equal(int64_t got, int64_t want, const char* what, int64_t turn = -1, int bucket = -1,
               int k = -1)
    {
        ++checks;
        if (got == want)
            return true;
        ++failures;
        ++failed_by_name[what];
        if (failures <= 12) {
            std::printf("  mismatch %s", what);
            if (turn >= 0)
                std::printf(" turn %lld", static_cast<long long>(turn));
            if (bucket >= 0)
                std::printf(" bucket %d", bucket);
            if (k >= 0)
                std::printf(" k %d", k);
            std::printf(": got %lld, want %lld\n", static_cast<long long>(got),
                        static_cast<long long>(want));
        }
        return false;
    }

    bool that(bool condition, const char* what) { return equal(condition, true, what); }

    void error(const std::string& message)
    {
        ++failures;
        std::printf("  error: %s\n", message.c_str());
    }

    void summary() const
    {
        for (const auto& entry : failed_by_name)
            std::printf("  failed: %s, %ld times\n", entry.first.c_str(), entry.second);
    }

    long checks = 0;
    long failures = 0;
    std::map<std::string, long> failed_by_name;
};

// configuration helpers
struct Fixture {
    lfb::CoefficientSet set[2];
    lfb::BunchTables tables[2];
};

bool load_set(Check& check, const std::string& name, lfb::CoefficientSet& set)
{
    std::string error;
    if (!golden::read_coefficients(coefficient_dir + "/" + name, set, error)) {
        check.error(error);
        return false;
    }
    return true;
}

lfb::BunchTables uniform_tables(int gain, int cosine, int sine)
{
    lfb::BunchTables tables;
    for (int b = 0; b < kBuckets; ++b) {
        tables.pedestal[b] = 0;
        tables.setpoint[b] = 0;
        tables.gain[b] = static_cast<int16_t>(gain);
        tables.cosine[b] = static_cast<int16_t>(cosine);
        tables.sine[b] = static_cast<int16_t>(sine);
    }
    return tables;
}

lfb::BunchTables realistic_tables(std::mt19937& rng)
{
    std::uniform_int_distribution<int> pedestal(-100, 100), setpoint(-50, 50), gain(3000, 5000);
    std::uniform_real_distribution<double> phase(-M_PI, M_PI);
    lfb::BunchTables tables;
    for (int b = 0; b < kBuckets; ++b) {
        const double angle = phase(rng);
        tables.pedestal[b] = static_cast<int16_t>(pedestal(rng));
        tables.setpoint[b] = static_cast<int16_t>(setpoint(rng));
        tables.gain[b] = static_cast<int16_t>(gain(rng));
        tables.cosine[b] = static_cast<int16_t>(std::lround(32767 * std::cos(angle)));
        tables.sine[b] = static_cast<int16_t>(std::lround(32767 * std::sin(angle)));
    }
    return tables;
}

int16_t pick_extreme(std::mt19937& rng)
{
    const int choice = static_cast<int>(rng() % 4);
    if (choice == 0)
        return 32767;
    if (choice == 1)
        return -32768;
    return static_cast<int16_t>(rng() & 0xffff);
}

// label comparison
void compare_label(Check& check, const lfb::LabelTrace& got, const golden::Label& want)
{
    const int64_t t = want.turn;
    const int b = want.bucket;
    check.equal(got.bucket, want.bucket, "bucket", t, b);
    check.equal(got.turn, want.turn, "turn", t, b);
    check.equal(got.bank, want.bank, "bank", t, b);
    check.equal(got.x, want.x, "x", t, b);
    check.equal(got.e, want.e, "e", t, b);
    check.equal(got.f, want.f, "f", t, b);
    check.equal(got.gate, want.gate, "gate", t, b);
    check.equal(got.u, want.u, "u", t, b);
    check.equal(got.z.re, want.z_re, "z_re", t, b);
    check.equal(got.z.im, want.z_im, "z_im", t, b);
    check.equal(got.r.re, want.r_re, "r_re", t, b);
    check.equal(got.r.im, want.r_im, "r_im", t, b);
    check.equal(got.w.re, want.w_re, "w_re", t, b);
    check.equal(got.w.im, want.w_im, "w_im", t, b);
    for (int k = 0; k < 4; ++k) {
        check.equal(got.synth.v[k].re, want.v_re[k], "v_re", t, b, k);
        check.equal(got.synth.v[k].im, want.v_im[k], "v_im", t, b, k);
        check.equal(got.synth.s[k], want.s[k], "s", t, b, k);
        check.equal(got.synth.carrier[k], want.c[k], "carrier index", t, b, k);
    }
}

// one turn through the label view and the reference, bank fixed for the turn
void run_turn_checked(Check& check, lfb::Model& model, golden::Stream& stream, const Fixture& fixture,
                      int bank, const std::array<uint16_t, kBuckets>& codes, lfb::TurnResult& result)
{
    if (!model.run_turn(codes, result)) {
        check.error("run_turn refused a turn");
        return;
    }
    for (int b = 0; b < kBuckets; ++b) {
        const golden::Label& want = stream.step(codes[b], fixture.set[bank], fixture.tables[bank], bank);
        compare_label(check, model.traces()[b], want);
        for (int k = 0; k < 4; ++k)
            check.equal(result.synth[4 * b + k], want.s[k], "synth", want.turn, b, k);
    }
}

std::array<uint16_t, kBuckets> random_codes(std::mt19937& rng, int low = 0, int high = 4095)
{
    std::uniform_int_distribution<int> code(low, high);
    std::array<uint16_t, kBuckets> codes;
    for (auto& value : codes)
        value = static_cast<uint16_t>(code(rng));
    return codes;
}

int64_t expect_round(int64_t product, int shift, int width)
{
    return golden::clamp(golden::round_half_up(product, shift), width);
}

// impulse on one bunch
void impulse_one_bunch(Check& check)
{
    Fixture fixture;
    if (!load_set(check, "default.txt", fixture.set[0]))
        return;
    lfb::CoefficientSet& set = fixture.set[0];
    for (int k = 0; k < 16; ++k)
        set.filter[k] = (k % 2 ? -1 : 1) * (70001 - 4099 * k);
    const int32_t qr[8] = {3001, -9000, 60000, 12000, -4000, 2000, -1000, 500};
    const int32_t qi[8] = {-2000, 5000, 0, -7000, 3000, -1500, 800, -301};
    for (int k = 0; k < 8; ++k) {
        set.equalizer.re[k] = qr[k];
        set.equalizer.im[k] = qi[k];
    }
    set.fe_gain = 1024;
    set.gate_first = 0;
    set.gate_last = 999;
    fixture.tables[0] = uniform_tables(4096, 32767, 0);

    const int bunch = 501;
    const int first_turn = 3;
    const int amplitude = 1500;
    const int gain = 5000, cosine = 25101, sine = 21062;
    fixture.tables[0].gain[bunch] = gain;
    fixture.tables[0].cosine[bunch] = cosine;
    fixture.tables[0].sine[bunch] = sine;

    lfb::Model model(0);
    model.preset(0, set, fixture.tables[0]);
    model.set_mute(false);
    golden::Stream stream;
    lfb::TurnResult result;

    for (int t = 0; t < first_turn + 18; ++t) {
        std::array<uint16_t, kBuckets> codes;
        codes.fill(2048);
        if (t == first_turn)
            codes[bunch] = 2048 + amplitude;
        run_turn_checked(check, model, stream, fixture, 0, codes, result);

        // the bunch's own correction walks through the taps
        const int age = t - first_turn;
        const bool active = age >= 0 && age < 16;
        const lfb::LabelTrace& own = model.traces()[bunch];
        const int64_t f = active ? expect_round(int64_t(amplitude) * set.filter[age], 16, 16) : 0;
        const int64_t u = expect_round(f * gain, 12, 16);
        const int64_t z_re = expect_round(u * cosine, 15, 16);
        const int64_t z_im = expect_round(u * sine, 15, 16);
        check.equal(own.f, f, "impulse f", t, bunch);
        check.equal(own.u, u, "impulse u", t, bunch);
        check.equal(own.z.re, z_re, "impulse z_re", t, bunch);
        check.equal(own.z.im, z_im, "impulse z_im", t, bunch);
        // bucket 501 is rotated by -90 degrees
        check.equal(own.r.re, z_im, "impulse r_re", t, bunch);
        check.equal(own.r.im, -z_re, "impulse r_im", t, bunch);

        // equalizer spread into the next 7 labels, interpolation into 5 more
        std::map<int, std::pair<int64_t, int64_t>> w;
        for (int b = 0; b < kBuckets; ++b) {
            const lfb::LabelTrace& trace = model.traces()[b];
            const int k = b - bunch;
            int64_t w_re = 0, w_im = 0;
            if (k >= 0 && k < 8) {
                w_re = expect_round(qr[k] * int64_t(z_im) - qi[k] * int64_t(-z_re), 16, 16);
                w_im = expect_round(qr[k] * int64_t(-z_re) + qi[k] * int64_t(z_im), 16, 16);
            }
            w[b] = {w_re, w_im};
            if (b != bunch) {
                check.equal(trace.f, 0, "f of another bunch", t, b);
                check.equal(trace.u, 0, "u of another bunch", t, b);
            }
            check.equal(trace.w.re, w_re, "impulse w_re", t, b);
            check.equal(trace.w.im, w_im, "impulse w_im", t, b);
            for (int phase = 0; phase < 4; ++phase) {
                int64_t v_re = 0, v_im = 0;
                for (int m = 0; m < 6; ++m) {
                    if (b - m < 0)
                        continue;
                    v_re += int64_t(set.interp[4 * m + phase]) * w[b - m].first;
                    v_im += int64_t(set.interp[4 * m + phase]) * w[b - m].second;
                }
                v_re = expect_round(v_re, 16, 16);
                v_im = expect_round(v_im, 16, 16);
                check.equal(trace.synth.v[phase].re, v_re, "impulse v_re", t, b, phase);
                check.equal(trace.synth.v[phase].im, v_im, "impulse v_im", t, b, phase);
                const int index = (4 * (b % 4) + 5 * phase) % 16;
                const int64_t s = expect_round(v_re * golden::carrier_cos(index) -
                                                   v_im * golden::carrier_sin(index), 19, 14);
                check.equal(trace.synth.s[phase], s, "impulse s", t, b, phase);
                if (b < bunch || b > bunch + 12)
                    check.equal(trace.synth.s[phase], 0, "s outside the spread", t, b, phase);
            }
        }
    }
}

// filter against the lane form and the age form
void filter_random_history(Check& check)
{
    std::mt19937 rng(20240611);
    Fixture fixture;
    if (!load_set(check, "default.txt", fixture.set[0]))
        return;
    lfb::CoefficientSet& set = fixture.set[0];
    std::uniform_int_distribution<int> tap(-20000, 20000);
    for (int k = 0; k < 16; ++k)
        set.filter[k] = tap(rng);
    set.fe_gain = 1536;
    set.gate_first = 900;
    set.gate_last = 100;
    fixture.tables[0] = realistic_tables(rng);
    std::uniform_int_distribution<int> pedestal(-300, 300), setpoint(-2000, 2000), gain(-8192, 8192);
    for (int b = 0; b < kBuckets; ++b) {
        fixture.tables[0].pedestal[b] = static_cast<int16_t>(pedestal(rng));
        fixture.tables[0].setpoint[b] = static_cast<int16_t>(setpoint(rng));
        fixture.tables[0].gain[b] = static_cast<int16_t>(gain(rng));
    }

    lfb::Model model(0);
    model.preset(0, set, fixture.tables[0]);
    golden::Stream stream;
    lfb::TurnResult result;
    const int turns = 40;
    std::vector<std::array<int, kBuckets>> e;

    for (int t = 0; t < turns; ++t) {
        run_turn_checked(check, model, stream, fixture, 0, random_codes(rng), result);
        e.push_back({});
        for (int b = 0; b < kBuckets; ++b)
            e.back()[b] = stream.label(int64_t(t) * kBuckets + b).e;

        // lane j holds turn t - ((t - j) mod 16), multiplied by h[(t - j) mod 16]
        for (int b = 0; b < kBuckets; b += 37) {
            int64_t acc = 0;
            for (int j = 0; j < 16; ++j) {
                const int age = ((t - j) % 16 + 16) % 16;
                const int turn = t - age;
                acc += int64_t(set.filter[age]) * (turn >= 0 ? e[turn][b] : 0);
            }
            check.equal(model.traces()[b].f, expect_round(acc, 16, 16), "lane-form f", t, b);
        }
    }

    // unit function on the model's own history after the last turn
    for (int b = 0; b < kBuckets; b += 13)
        check.equal(lfb::filter_sum(model.history(), b, turns - 1, set.filter),
                    model.traces()[b].f, "filter_sum", turns - 1, b);
}

// continuous stream across the turn boundary
void bucket_999_to_0(Check& check)
{
    Fixture fixture;
    lfb::CoefficientSet& set = fixture.set[0];
    set.filter[0] = 65536;
    set.filter[1] = -40000;
    set.filter[5] = 12345;
    const int32_t qr[8] = {5001, -12000, 62000, 15000, -6000, 3000, -1700, 900};
    const int32_t qi[8] = {-2500, 7000, 1000, -9000, 4000, -2100, 1100, -450};
    for (int k = 0; k < 8; ++k) {
        set.equalizer.re[k] = qr[k];
        set.equalizer.im[k] = qi[k];
    }
    for (int k = 0; k < 24; ++k)
        set.interp[k] = (k % 3 ? 1 : -1) * (3001 + 997 * k);
    set.fe_gain = 1024;
    set.gate_first = 0;
    set.gate_last = 999;
    fixture.tables[0] = uniform_tables(4096, 32767, 0);
    const int bunch = 999;
    fixture.tables[0].gain[bunch] = 7000;
    fixture.tables[0].cosine[bunch] = -20000;
    fixture.tables[0].sine[bunch] = 27000;

    lfb::Model model(0);
    model.preset(0, set, fixture.tables[0]);
    golden::Stream stream;
    lfb::TurnResult result;
    const int impulse_turn = 2;
    lfb::Complex16 r_last;
    std::map<int64_t, std::pair<int64_t, int64_t>> w;

    for (int t = 0; t < impulse_turn + 3; ++t) {
        std::array<uint16_t, kBuckets> codes;
        codes.fill(2048);
        if (t == impulse_turn)
            codes[bunch] = 2048 - 1777;
        run_turn_checked(check, model, stream, fixture, 0, codes, result);

        if (t == impulse_turn) {
            r_last = model.traces()[bunch].r;
            check.that(r_last.re != 0 && r_last.im != 0, "impulse reaches bucket 999");
            const int64_t label = int64_t(t) * kBuckets + bunch;
            w[label] = {expect_round(qr[0] * int64_t(r_last.re) - qi[0] * int64_t(r_last.im), 16, 16),
                        expect_round(qr[0] * int64_t(r_last.im) + qi[0] * int64_t(r_last.re), 16, 16)};
            check.equal(model.traces()[bunch].w.re, w[label].first, "w at 999", t, bunch);
            check.equal(model.traces()[bunch].w.im, w[label].second, "w at 999", t, bunch);
        }
        if (t != impulse_turn + 1)
            continue;

        // buckets 0 to 6 see taps 1 to 7 applied to r of bucket 999
        for (int b = 0; b < 999; ++b) {
            const int64_t label = int64_t(t) * kBuckets + b;
            const int k = b + 1;
            int64_t w_re = 0, w_im = 0;
            if (k < 8) {
                w_re = expect_round(qr[k] * int64_t(r_last.re) - qi[k] * int64_t(r_last.im), 16, 16);
                w_im = expect_round(qr[k] * int64_t(r_last.im) + qi[k] * int64_t(r_last.re), 16, 16);
            }
            w[label] = {w_re, w_im};
            const lfb::LabelTrace& trace = model.traces()[b];
            check.equal(trace.w.re, w_re, "w after the boundary", t, b);
            check.equal(trace.w.im, w_im, "w after the boundary", t, b);
            if (k < 8)
                check.that(w_re != 0 || w_im != 0, "equalizer tap reaches across the boundary");

            // interpolation over labels of both turns
            for (int phase = 0; phase < 4; ++phase) {
                int64_t v_re = 0, v_im = 0;
                for (int m = 0; m < 6; ++m) {
                    const auto found = w.find(label - m);
                    if (found == w.end())
                        continue;
                    v_re += int64_t(set.interp[4 * m + phase]) * found->second.first;
                    v_im += int64_t(set.interp[4 * m + phase]) * found->second.second;
                }
                v_re = expect_round(v_re, 16, 16);
                v_im = expect_round(v_im, 16, 16);
                check.equal(trace.synth.v[phase].re, v_re, "v after the boundary", t, b, phase);
                check.equal(trace.synth.v[phase].im, v_im, "v after the boundary", t, b, phase);
                const int index = (4 * (b % 4) + 5 * phase) % 16;
                check.equal(trace.synth.s[phase],
                            expect_round(v_re * golden::carrier_cos(index) - v_im * golden::carrier_sin(index), 19, 14),
                            "s after the boundary", t, b, phase);
                if (b > 11)
                    check.equal(trace.synth.s[phase], 0, "s beyond the spread", t, b, phase);
            }
        }
    }
}

// bank swap at the turn boundary
void swap_turn_boundary(Check& check)
{
    std::mt19937 rng(7);
    Fixture fixture;
    if (!load_set(check, "default.txt", fixture.set[0]))
        return;
    fixture.set[0].gate_first = 0;
    fixture.set[0].gate_last = 999;
    fixture.tables[0] = realistic_tables(rng);

    lfb::CoefficientSet& next = fixture.set[1];
    next = fixture.set[0];
    for (int k = 0; k < 16; ++k)
        next.filter[k] = (k % 2 ? 1 : -1) * (9000 + 1111 * k);
    next.equalizer = {};
    next.equalizer.re[2] = 65536;
    next.equalizer.im[1] = 8000;
    next.equalizer.re[5] = -3000;
    next.fe_gain = 1300;
    next.gate_first = 100;
    next.gate_last = 900;
    fixture.tables[1] = realistic_tables(rng);

    const int latency = 3, trim = 7;
    lfb::Model model(latency);
    model.preset(0, fixture.set[0], fixture.tables[0]);

    // bank 1 through the register map
    auto coefficient_word = [](const lfb::CoefficientSet& set, int index) -> uint32_t {
        if (index < 0x10) return static_cast<uint32_t>(set.filter[index]) & 0x3ffff;
        if (index < 0x18) return static_cast<uint32_t>(set.equalizer.re[index - 0x10]) & 0x3ffff;
        if (index < 0x20) return static_cast<uint32_t>(set.equalizer.im[index - 0x18]) & 0x3ffff;
        if (index < 0x38) return static_cast<uint32_t>(set.interp[index - 0x20]) & 0x3ffff;
        if (index == 0x38) return static_cast<uint16_t>(set.fe_gain);
        return static_cast<uint32_t>(index == 0x39 ? set.gate_first : set.gate_last);
    };
    auto table_word = [](const lfb::BunchTables& tables, int table, int b) -> uint32_t {
        if (table == 0)
            return static_cast<uint16_t>(tables.pedestal[b]) | uint32_t(static_cast<uint16_t>(tables.setpoint[b])) << 16;
        if (table == 1)
            return static_cast<uint16_t>(tables.gain[b]);
        return static_cast<uint16_t>(tables.cosine[b]) | uint32_t(static_cast<uint16_t>(tables.sine[b])) << 16;
    };
    const uint32_t table_base[3] = {0x010000, 0x020000, 0x030000};
    const int done = static_cast<int>(lfb::Status::Done);
    const int refused = static_cast<int>(lfb::Status::Refused);

    for (int index = 0; index < 0x3b; ++index) {
        check.equal(static_cast<int>(model.write_register(0x100 + 0x100 + index, coefficient_word(next, index))),
                    done, "coefficient write to the inactive bank", -1, -1, index);
        check.equal(static_cast<int>(model.write_register(0x100 + index, 0)), refused,
                    "coefficient write to the active bank", -1, -1, index);
    }
    for (int table = 0; table < 3; ++table)
        for (int b = 0; b < kBuckets; ++b) {
            check.equal(static_cast<int>(model.write_register(table_base[table] + 0x1000 + b,
                                                              table_word(fixture.tables[1], table, b))),
                        done, "table write to the inactive bank", -1, b, table);
            if (b % 97 == 0)
                check.equal(static_cast<int>(model.write_register(table_base[table] + b, 0)), refused,
                            "table write to the active bank", -1, b, table);
        }
    uint32_t readback = 0;
    check.equal(static_cast<int>(model.read_register(0x200, readback)), done, "tap read");
    check.equal(static_cast<int32_t>(readback), next.filter[0], "tap read sign-extended");
    check.equal(static_cast<int>(model.write_coefficient(0, 3, 1)), refused, "write_coefficient active bank");
    check.equal(static_cast<int>(model.write_table(lfb::Table::Gain, 0, 3, 1)), refused, "write_table active bank");

    check.equal(static_cast<int>(model.set_coarse_trim(trim)), done, "coarse trim");
    model.set_mute(false);
    golden::Stream stream;
    lfb::TurnResult result;
    for (int t = 0; t < 3; ++t)
        run_turn_checked(check, model, stream, fixture, 0, random_codes(rng, 1500, 2600), result);

    // request in the middle of turn 3
    auto codes = random_codes(rng, 1500, 2600);
    int64_t cycle = 3 * kBuckets;
    auto step_label = [&](int b, int bank) {
        model.step(codes[b]);
        compare_label(check, model.last_label(), stream.step(codes[b], fixture.set[bank], fixture.tables[bank], bank));
        ++cycle;
    };
    for (int b = 0; b < 437; ++b)
        step_label(b, 0);
    check.equal(static_cast<int>(model.request_swap()), done, "swap request");
    check.that(model.swap_pending(), "swap pending after the request");
    check.equal(static_cast<int>(model.request_swap()), refused, "second swap request while pending");
    check.equal(static_cast<int>(model.write_register(0x200, 5)), refused, "inactive bank write while pending");
    check.equal(static_cast<int>(model.write_register(0x100, 5)), refused, "active bank write while pending");
    check.equal(static_cast<int>(model.write_table(lfb::Table::FrontEnd, 1, 5, 1)), refused, "table write while pending");
    check.equal(static_cast<int>(model.write_coefficient(1, 0x39, 1)), refused, "coefficient write while pending");
    for (int b = 437; b < kBuckets; ++b)
        step_label(b, 0);
    check.equal(model.active_bank(), 0, "active bank before the boundary");

    // turn 4 runs on bank 1 from bucket 0, pending until that label reaches the pins
    codes = random_codes(rng, 1500, 2600);
    const int64_t release = 4 * kBuckets + trim + latency;
    for (int b = 0; b < kBuckets; ++b) {
        step_label(b, 1);
        const int64_t this_cycle = cycle - 1;
        if (this_cycle == release - 1)
            check.that(model.swap_pending(), "swap pending until the new bank reaches the pins");
        if (this_cycle == release) {
            check.that(!model.swap_pending(), "swap done when the new bank reaches the pins");
            check.equal(static_cast<int>(model.write_register(0x200, 5)), refused,
                        "write to the new active bank");
            check.equal(static_cast<int>(model.write_table(lfb::Table::Gain, 0, 10, 2222)), done,
                        "write to the new inactive bank");
            fixture.tables[0].gain[10] = 2222;
        }
    }
    check.equal(model.active_bank(), 1, "active bank after the swap");

    // swap back requested just before the last label of turn 5
    codes = random_codes(rng, 1500, 2600);
    for (int b = 0; b < kBuckets - 1; ++b)
        step_label(b, 1);
    check.equal(static_cast<int>(model.request_swap()), done, "swap request at bucket 999");
    step_label(kBuckets - 1, 1);
    codes = random_codes(rng, 1500, 2600);
    for (int b = 0; b < kBuckets; ++b)
        step_label(b, 0);
    check.equal(model.active_bank(), 0, "active bank after the second swap");
}

// stage arithmetic at full scale and at exact halves
void saturation_stages(Check& check)
{
    std::mt19937 rng(99);

    // front end, gain rescale and setpoint subtraction
    check.equal(lfb::front_end(4095, -32768, 0, 32767), 32767, "front end gain, high");
    check.equal(lfb::front_end(0, 32767, 0, 32767), -32768, "front end gain, low");
    check.equal(lfb::front_end(4095, -32768, 0, 1), 34, "front end 17-bit difference");
    check.equal(lfb::front_end(3048, 0, -32768, 1024), 32767, "front end setpoint, high");
    check.equal(lfb::front_end(1048, 0, 32767, 1024), -32768, "front end setpoint, low");
    check.equal(lfb::front_end(2049, 0, 0, 512), 1, "front end +0.5");
    check.equal(lfb::front_end(2047, 0, 0, 512), 0, "front end -0.5");
    check.equal(lfb::front_end(2045, 0, 0, 512), -1, "front end -1.5");
    for (int i = 0; i < 20000; ++i) {
        const int code = rng() & 0xfff;
        const int16_t pedestal = pick_extreme(rng), setpoint = pick_extreme(rng), gain = pick_extreme(rng);
        check.equal(lfb::front_end(code, pedestal, setpoint, gain),
                    golden::front_end(code, pedestal, setpoint, gain), "front end random");
    }
    for (int code = 0; code < 4096; ++code)
        check.equal(lfb::adc_to_signed(code), golden::adc_value(code), "adc_to_signed", -1, code);

    // filter
    lfb::History history{};
    lfb::FilterTaps taps{};
    auto fill = [&](int value) {
        for (auto& lane : history)
            lane.fill(static_cast<int16_t>(value));
    };
    fill(32767);
    taps.fill(131071);
    check.equal(lfb::filter_sum(history, 5, 20, taps), 32767, "filter, high");
    taps.fill(-131072);
    check.equal(lfb::filter_sum(history, 5, 20, taps), -32768, "filter, low");
    fill(-32768);
    check.equal(lfb::filter_sum(history, 5, 20, taps), 32767, "filter, -32768 times -131072");
    fill(0);
    taps.fill(0);
    taps[0] = 32768;
    const int turn = 37;
    const int values[3] = {1, -1, -3};
    const int expected[3] = {1, 0, -1};
    for (int i = 0; i < 3; ++i) {
        lfb::history_write(history, 8, turn, static_cast<int16_t>(values[i]));
        check.equal(lfb::filter_sum(history, 8, turn, taps), expected[i], "filter half", turn, 8, i);
    }
    for (int i = 0; i < 3000; ++i) {
        std::array<int, 16> newest_first;
        std::array<int32_t, 16> random_taps;
        const int b = rng() % kBuckets;
        const int64_t t = rng() % 100000;
        for (int k = 0; k < 16; ++k) {
            newest_first[k] = pick_extreme(rng);
            random_taps[k] = (rng() % 4 == 0) ? ((rng() & 1) ? 131071 : -131072)
                                              : static_cast<int32_t>(rng() % 262144) - 131072;
            lfb::history_write(history, b, t - k, static_cast<int16_t>(newest_first[k]));
        }
        lfb::FilterTaps model_taps;
        for (int k = 0; k < 16; ++k)
            model_taps[k] = random_taps[k];
        check.equal(lfb::filter_sum(history, b, t, model_taps), golden::filter(newest_first, random_taps),
                    "filter random", t, b);
    }

    // per-bunch gain
    check.equal(lfb::bunch_gain(32767, 32767, true), 32767, "gain, high");
    check.equal(lfb::bunch_gain(-32768, 32767, true), -32768, "gain, low");
    check.equal(lfb::bunch_gain(-32768, -32768, true), 32767, "gain, -32768 times -32768");
    check.equal(lfb::bunch_gain(12345, 4096, false), 0, "gain, gate closed");
    check.equal(lfb::bunch_gain(1, 2048, true), 1, "gain +0.5");
    check.equal(lfb::bunch_gain(-1, 2048, true), 0, "gain -0.5");
    check.equal(lfb::bunch_gain(-3, 2048, true), -1, "gain -1.5");
    for (int i = 0; i < 20000; ++i) {
        const int16_t f = pick_extreme(rng), gain = pick_extreme(rng);
        check.equal(lfb::bunch_gain(f, gain, true), golden::bunch_gain(f, gain, true), "gain random");
    }

    // kick phasor
    lfb::Complex16 z = lfb::kick_phasor(-32768, -32768, -32768);
    check.equal(z.re, 32767, "phasor, -32768 times -32768");
    check.equal(z.im, 32767, "phasor, -32768 times -32768");
    z = lfb::kick_phasor(-32768, 32767, -32768);
    check.equal(z.re, -32767, "phasor, -32768 times 32767");
    check.equal(z.im, 32767, "phasor, -32768 times -32768");
    z = lfb::kick_phasor(1, 16384, -16384);
    check.equal(z.re, 1, "phasor +0.5");
    check.equal(z.im, 0, "phasor -0.5");
    for (int i = 0; i < 20000; ++i) {
        const int16_t u = pick_extreme(rng), cosine = pick_extreme(rng), sine = pick_extreme(rng);
        int re, im;
        golden::phasor(u, cosine, sine, re, im);
        z = lfb::kick_phasor(u, cosine, sine);
        check.equal(z.re, re, "phasor random");
        check.equal(z.im, im, "phasor random");
    }

    // pre-rotation with saturated negation
    const int rotated[4][2] = {{-32768, -32768}, {-32768, 32767}, {32767, 32767}, {32767, -32768}};
    for (int b = 996; b < 1000; ++b) {
        const lfb::Complex16 r = lfb::pre_rotate(lfb::Complex16{-32768, -32768}, b);
        check.equal(r.re, rotated[b % 4][0], "rotation of -32768", -1, b);
        check.equal(r.im, rotated[b % 4][1], "rotation of -32768", -1, b);
    }
    for (int i = 0; i < 20000; ++i) {
        const int16_t re = pick_extreme(rng), im = pick_extreme(rng);
        const int b = rng() % kBuckets;
        int want_re, want_im;
        golden::rotate(re, im, b, want_re, want_im);
        const lfb::Complex16 r = lfb::pre_rotate(lfb::Complex16{re, im}, b);
        check.equal(r.re, want_re, "rotation random", -1, b);
        check.equal(r.im, want_im, "rotation random", -1, b);
    }

    // equalizer
    {
        lfb::Equalizer equalizer;
        lfb::EqualizerTaps eq{};
        eq.re[0] = 32768;
        lfb::Complex16 w = equalizer.step(lfb::Complex16{1, -1}, eq);
        check.equal(w.re, 1, "equalizer +0.5");
        check.equal(w.im, 0, "equalizer -0.5");
        equalizer.clear();
        eq.re.fill(131071);
        eq.im.fill(131071);
        for (int n = 0; n < 8; ++n)
            w = equalizer.step(lfb::Complex16{32767, -32768}, eq);
        check.equal(w.re, 32767, "equalizer, high");
        check.equal(w.im, -16, "equalizer cross terms");
        eq.im.fill(-131072);
        for (int n = 0; n < 8; ++n)
            w = equalizer.step(lfb::Complex16{-32768, -32768}, eq);
        check.equal(w.re, -32768, "equalizer, low");
    }
    {
        lfb::Equalizer equalizer;
        std::array<int, 8> history_re{}, history_im{};
        for (int i = 0; i < 20000; ++i) {
            lfb::EqualizerTaps eq;
            for (int k = 0; k < 8; ++k) {
                eq.re[k] = (rng() % 3 == 0) ? ((rng() & 1) ? 131071 : -131072) : static_cast<int32_t>(rng() % 262144) - 131072;
                eq.im[k] = (rng() % 3 == 0) ? ((rng() & 1) ? 131071 : -131072) : static_cast<int32_t>(rng() % 262144) - 131072;
            }
            const lfb::Complex16 r{pick_extreme(rng), pick_extreme(rng)};
            for (int k = 7; k > 0; --k) {
                history_re[k] = history_re[k - 1];
                history_im[k] = history_im[k - 1];
            }
            history_re[0] = r.re;
            history_im[0] = r.im;
            int64_t acc_re = 0, acc_im = 0;
            for (int k = 0; k < 8; ++k) {
                acc_re += int64_t(eq.re[k]) * history_re[k] - int64_t(eq.im[k]) * history_im[k];
                acc_im += int64_t(eq.re[k]) * history_im[k] + int64_t(eq.im[k]) * history_re[k];
            }
            const lfb::Complex16 w = equalizer.step(r, eq);
            check.equal(w.re, expect_round(acc_re, 16, 16), "equalizer random");
            check.equal(w.im, expect_round(acc_im, 16, 16), "equalizer random");
        }
    }

    // interpolation and carrier
    {
        lfb::Synthesizer synthesizer;
        lfb::InterpTaps prototype;
        prototype.fill(131071);
        lfb::SynthOutput out;
        for (int n = 0; n < 6; ++n)
            out = synthesizer.step(lfb::Complex16{32767, -32768}, n, prototype);
        for (int k = 0; k < 4; ++k) {
            check.equal(out.v[k].re, 32767, "interpolation, high", -1, 5, k);
            check.equal(out.v[k].im, -32768, "interpolation, low", -1, 5, k);
        }
        lfb::Synthesizer half;
        prototype.fill(0);
        prototype[0] = 32768;
        prototype[1] = 32768;
        prototype[2] = -32768 * 3;
        out = half.step(lfb::Complex16{1, -1}, 0, prototype);
        check.equal(out.v[0].re, 1, "interpolation +0.5");
        check.equal(out.v[0].im, 0, "interpolation -0.5");
        check.equal(out.v[2].re, -1, "interpolation -1.5");
    }
    {
        lfb::Synthesizer synthesizer;
        std::array<int, 6> history_re{}, history_im{};
        for (int i = 0; i < 5000; ++i) {
            lfb::InterpTaps prototype;
            for (auto& p : prototype)
                p = (rng() % 3 == 0) ? ((rng() & 1) ? 131071 : -131072) : static_cast<int32_t>(rng() % 262144) - 131072;
            const lfb::Complex16 w{pick_extreme(rng), pick_extreme(rng)};
            for (int m = 5; m > 0; --m) {
                history_re[m] = history_re[m - 1];
                history_im[m] = history_im[m - 1];
            }
            history_re[0] = w.re;
            history_im[0] = w.im;
            const int b = i % kBuckets;
            const lfb::SynthOutput out = synthesizer.step(w, b, prototype);
            for (int k = 0; k < 4; ++k) {
                int64_t acc_re = 0, acc_im = 0;
                for (int m = 0; m < 6; ++m) {
                    acc_re += int64_t(prototype[4 * m + k]) * history_re[m];
                    acc_im += int64_t(prototype[4 * m + k]) * history_im[m];
                }
                const int v_re = static_cast<int>(expect_round(acc_re, 16, 16));
                const int v_im = static_cast<int>(expect_round(acc_im, 16, 16));
                const int index = (4 * (b % 4) + 5 * k) % 16;
                check.equal(out.v[k].re, v_re, "interpolation random", -1, b, k);
                check.equal(out.v[k].im, v_im, "interpolation random", -1, b, k);
                check.equal(out.carrier[k], index, "synthesizer carrier index", -1, b, k);
                check.equal(out.s[k], golden::mix(v_re, v_im, index), "synthesizer s", -1, b, k);
            }
        }
    }

    // carrier tables and the 14-bit mix
    for (int i = 0; i < 16; ++i) {
        check.equal(lfb::kCarrierCos[i], golden::carrier_cos(i), "carrier cosine table", -1, -1, i);
        check.equal(lfb::kCarrierSin[i], golden::carrier_sin(i), "carrier sine table", -1, -1, i);
    }
    check.equal(lfb::mix_carrier(lfb::Complex16{32767, -32768}, 2), 8191, "carrier, high");
    check.equal(lfb::mix_carrier(lfb::Complex16{-32768, 32767}, 2), -8192, "carrier, low");
    check.equal(lfb::mix_carrier(lfb::Complex16{32767, 0}, 0), 8191, "carrier, full-scale cosine");
    check.equal(lfb::mix_carrier(lfb::Complex16{-32768, 0}, 0), -8192, "carrier, negative full scale");
    int halves = 0;
    for (int re = -2000; re <= 2000 && halves < 6; ++re)
        for (int im = -2000; im <= 2000 && halves < 6; ++im) {
            const int64_t acc = int64_t(re) * golden::carrier_cos(1) - int64_t(im) * golden::carrier_sin(1);
            if (acc % (int64_t(1) << 19) != (int64_t(1) << 18) && acc % (int64_t(1) << 19) != -(int64_t(1) << 18))
                continue;
            // an exact half rounds towards plus infinity
            const int64_t want = (acc + (int64_t(1) << 18)) / (int64_t(1) << 19);
            check.equal(lfb::mix_carrier(lfb::Complex16{static_cast<int16_t>(re), static_cast<int16_t>(im)}, 1),
                        want, "carrier exact half", -1, re, im);
            ++halves;
        }
    check.that(halves > 0, "exact half found for the carrier");
    for (int i = 0; i < 50000; ++i) {
        const int16_t re = pick_extreme(rng), im = pick_extreme(rng);
        const int index = rng() % 16;
        check.equal(lfb::mix_carrier(lfb::Complex16{re, im}, index), golden::mix(re, im, index),
                    "carrier random", -1, -1, index);
    }

    // shared primitives
    check.equal(lfb::round_shift(-3, 1), -1, "round_shift -1.5");
    check.equal(lfb::round_shift(3, 1), 2, "round_shift 1.5");
    check.equal(lfb::saturate(40000, 16), 32767, "saturate high");
    check.equal(lfb::saturate(-40000, 16), -32768, "saturate low");
}

// whole chain at full-scale coefficients
void saturation_chain(Check& check)
{
    std::mt19937 rng(4242);
    golden::Saturations total;
    for (int variant = 0; variant < 2; ++variant) {
        Fixture fixture;
        if (!load_set(check, "corners.txt", fixture.set[0]))
            return;
        if (variant == 1) {
            fixture.set[0].gate_first = 0;
            fixture.set[0].gate_last = 999;
        }
        lfb::BunchTables& tables = fixture.tables[0];
        for (int b = 0; b < kBuckets; ++b) {
            tables.pedestal[b] = pick_extreme(rng);
            tables.setpoint[b] = pick_extreme(rng);
            tables.gain[b] = pick_extreme(rng);
            tables.cosine[b] = pick_extreme(rng);
            tables.sine[b] = pick_extreme(rng);
        }
        lfb::Model model(0);
        model.preset(0, fixture.set[0], tables);
        golden::Stream stream;
        lfb::TurnResult result;
        for (int t = 0; t < 18; ++t) {
            auto codes = random_codes(rng);
            for (auto& code : codes)
                if (rng() % 3 == 0)
                    code = (rng() & 1) ? 4095 : 0;
            run_turn_checked(check, model, stream, fixture, 0, codes, result);
        }
        const golden::Saturations& s = stream.saturations;
        total.fe_gain += s.fe_gain;
        total.fe_setpoint += s.fe_setpoint;
        total.filter += s.filter;
        total.gain += s.gain;
        total.phasor += s.phasor;
        total.equalizer += s.equalizer;
        total.interpolation += s.interpolation;
        total.carrier += s.carrier;
    }

    // every stage must have saturated somewhere in the run
    check.that(total.fe_gain > 0, "front-end gain saturated");
    check.that(total.fe_setpoint > 0, "setpoint subtraction saturated");
    check.that(total.filter > 0, "filter saturated");
    check.that(total.gain > 0, "gain saturated");
    check.that(total.phasor > 0, "phasor saturated");
    check.that(total.equalizer > 0, "equalizer saturated");
    check.that(total.interpolation > 0, "interpolation saturated");
    check.that(total.carrier > 0, "carrier saturated");
    std::printf("  saturations: fe gain %ld, setpoint %ld, filter %ld, gain %ld, phasor %ld, "
                "equalizer %ld, interpolation %ld, carrier %ld\n",
                total.fe_gain, total.fe_setpoint, total.filter, total.gain, total.phasor,
                total.equalizer, total.interpolation, total.carrier);
}

// coarse trim range and stream alignment
void coarse_trim(Check& check)
{
    const int done = static_cast<int>(lfb::Status::Done);
    const int refused = static_cast<int>(lfb::Status::Refused);
    {
        lfb::Model model(0);
        check.equal(static_cast<int>(model.set_coarse_trim(1)), refused, "trim 1");
        check.equal(static_cast<int>(model.set_coarse_trim(1000)), refused, "trim 1000");
        check.equal(static_cast<int>(model.set_coarse_trim(2)), done, "trim 2");
        check.equal(model.coarse_trim(), 2, "trim 2 kept");
        check.equal(static_cast<int>(model.set_coarse_trim(999)), done, "trim 999");
        check.equal(model.coarse_trim(), 999, "trim 999 kept");
        check.equal(static_cast<int>(model.write_register(0x000007, 1)), refused, "trim 1 by register");
        check.equal(static_cast<int>(model.write_register(0x000007, 1000)), refused, "trim 1000 by register");
        check.equal(static_cast<int>(model.write_register(0x000007, 2)), done, "trim 2 by register");
        check.equal(model.coarse_trim(), 2, "trim 2 by register kept");
        model.set_mute(false);
        check.equal(static_cast<int>(model.set_coarse_trim(500)), refused, "trim change while unmuted");
        check.equal(model.coarse_trim(), 2, "trim unchanged while unmuted");
    }

    std::mt19937 rng(31);
    Fixture fixture;
    if (!load_set(check, "default.txt", fixture.set[0]))
        return;
    fixture.tables[0] = realistic_tables(rng);
    const int latency = 4;
    struct Setting { int coarse, fine; };
    const Setting settings[3] = {{2, 0}, {999, 0}, {500, 3}};
    std::vector<std::unique_ptr<lfb::Model>> models;
    for (const Setting& setting : settings) {
        models.emplace_back(new lfb::Model(latency));
        models.back()->preset(0, fixture.set[0], fixture.tables[0]);
        check.equal(static_cast<int>(models.back()->set_coarse_trim(setting.coarse)), done, "trim setting");
        check.equal(static_cast<int>(models.back()->set_fine_trim(setting.fine)), done, "fine trim setting");
        models.back()->set_mute(false);
    }

    golden::Stream stream;
    const int cycles = 3500;
    std::vector<std::vector<int16_t>> pins(3);
    std::uniform_int_distribution<int> code(1700, 2400);
    for (int c = 0; c < cycles; ++c) {
        const int value = code(rng);
        stream.step(value, fixture.set[0], fixture.tables[0], 0);
        for (int i = 0; i < 3; ++i) {
            const auto out = models[i]->step(value);
            pins[i].insert(pins[i].end(), out.begin(), out.end());
        }
    }
    long nonzero = 0;
    for (int i = 0; i < 3; ++i)
        for (int64_t n = 0; n < 4 * cycles; ++n) {
            const int64_t source = n - 4 * (settings[i].coarse + latency) - settings[i].fine;
            check.equal(pins[i][n], stream.sample(source), "pin stream", settings[i].coarse, -1,
                        static_cast<int>(n));
            nonzero += pins[i][n] != 0;
        }
    check.that(nonzero > 1000, "pin streams carry signal");

    // 999 against 2 moves the stream by exactly 997 cycles
    for (int64_t n = 4 * 997; n < 4 * cycles; ++n)
        check.equal(pins[1][n], pins[0][n - 4 * 997], "trim 999 against trim 2", -1, -1, static_cast<int>(n));
}

// fine trim and mute
void fine_trim_and_mute(Check& check)
{
    const int done = static_cast<int>(lfb::Status::Done);
    const int refused = static_cast<int>(lfb::Status::Refused);
    std::mt19937 rng(5);
    Fixture fixture;
    if (!load_set(check, "default.txt", fixture.set[0]))
        return;
    fixture.tables[0] = realistic_tables(rng);
    const int coarse = 2;

    for (int d = 0; d < 4; ++d) {
        lfb::Model model(0);
        model.preset(0, fixture.set[0], fixture.tables[0]);
        check.equal(static_cast<int>(model.set_fine_trim(4)), refused, "fine trim 4");
        check.equal(static_cast<int>(model.set_fine_trim(-1)), refused, "fine trim -1");
        check.equal(static_cast<int>(model.set_fine_trim(d)), done, "fine trim", -1, -1, d);
        model.set_mute(false);
        check.equal(static_cast<int>(model.set_fine_trim((d + 1) % 4)), refused, "fine trim while unmuted");
        golden::Stream stream;
        lfb::TurnResult result;

        for (int t = 0; t < 5; ++t) {
            if (t == 3)
                model.set_mute(true);
            if (t == 4) {
                // a trim changed while muted moves the stream at once
                check.equal(static_cast<int>(model.set_fine_trim((d + 1) % 4)), done, "fine trim while muted");
                model.set_mute(false);
            }
            const int trim = t == 4 ? (d + 1) % 4 : d;
            run_turn_checked(check, model, stream, fixture, 0, random_codes(rng, 1700, 2400), result);
            for (int n = 0; n < kTurnSamples; ++n) {
                const int64_t label_sample = int64_t(t) * kTurnSamples + n;
                const int64_t dac = t == 3 ? 0 : stream.sample(label_sample - trim);
                const int64_t pin = t == 3 ? 0 : stream.sample(label_sample - 4 * coarse - trim);
                check.equal(result.dac[n], dac, "dac label view", t, n / 4, d);
                check.equal(result.pins[n], pin, "pin stream view", t, n / 4, d);
            }
        }

        // mute set between cycles gates the next cycle
        for (int c = 0; c < 100; ++c)
            model.step(2048 + 300);
        model.set_mute(true);
        for (int c = 0; c < 10; ++c) {
            const auto out = model.step(2048 + 300);
            for (int k = 0; k < 4; ++k)
                check.equal(out[k], 0, "muted pin", -1, c, k);
        }
    }
}

// carrier index and coherence
void carrier_index(Check& check)
{
    for (int64_t n = 0; n < 200000; ++n)
        check.equal(lfb::carrier_phase(n), (5 * n) % 16, "carrier_phase", -1, -1, static_cast<int>(n % 16));
    const int64_t far = 4000LL * 123456789 + 4 * 997 + 2;
    check.equal(lfb::carrier_phase(far), (4 * (997 % 4) + 5 * 2) % 16, "carrier_phase far turn");
    for (int b = 0; b < kBuckets; ++b)
        check.equal(lfb::carrier_phase(lfb::bucket_centre_sample(b)), (4 * b + 15) % 16, "centre index", -1, b);

    std::mt19937 rng(77);
    Fixture fixture;
    if (!load_set(check, "default.txt", fixture.set[0]))
        return;
    lfb::CoefficientSet& set = fixture.set[0];
    set.filter = {};
    set.filter[0] = 65536;
    set.equalizer = {};
    set.equalizer.re[2] = 65536;
    set.gate_first = 0;
    set.gate_last = 999;
    for (int phase = 0; phase < 6; ++phase)
        if (phase != 2)
            check.equal(set.interp[4 * phase + 3], 0, "prototype phase 3 is the centre alone", -1, -1, phase);
    check.equal(set.interp[11], 65536, "prototype centre");
    fixture.tables[0] = realistic_tables(rng);

    lfb::Model model(0);
    model.preset(0, set, fixture.tables[0]);
    golden::Stream stream;
    lfb::TurnResult result;
    const auto codes = random_codes(rng, 1000, 3000);
    std::vector<int16_t> labels;
    std::vector<std::array<int16_t, kTurnSamples>> turns;

    for (int t = 0; t < 5; ++t) {
        run_turn_checked(check, model, stream, fixture, 0, codes, result);
        labels.insert(labels.end(), result.synth.begin(), result.synth.end());
        turns.push_back(result.synth);
        for (int b = 0; b < kBuckets; ++b) {
            check.equal(result.carrier[b], (4 * b + 15) % 16, "carrier index at the centre", t, b);
            for (int k = 0; k < 4; ++k)
                check.equal(model.traces()[b].synth.carrier[k], (4 * (b % 4) + 5 * k) % 16,
                            "carrier index of a sample", t, b, k);
        }
    }

    // with a steady input every turn repeats sample for sample
    for (int t = 2; t < 5; ++t)
        for (int n = 0; n < kTurnSamples; ++n)
            check.equal(turns[t][n], turns[1][n], "turn repeats", t, n / 4, n % 4);

    // at every centre the carrier sits at the kick phase plus 15/16 of a cycle
    for (int t = 1; t < 4; ++t)
        for (int b = 0; b < kBuckets; ++b) {
            const golden::Label& label = stream.label(int64_t(t) * kBuckets + b);
            const int64_t centre = int64_t(t) * kTurnSamples + 4 * b + 19;
            const int64_t want = expect_round(int64_t(label.z_re) * golden::carrier_cos(15) -
                                                  int64_t(label.z_im) * golden::carrier_sin(15), 19, 14);
            check.equal(labels[centre], want, "centre sample at the kick phase", t, b);
        }
}

// SECDED code
void secded(Check& check)
{
    std::mt19937_64 rng(11);
    // the model counts the overall parity bit among the check bits
    check.equal(16 + lfb::secded_check_bits(16), 22, "22-bit word");
    check.equal(32 + lfb::secded_check_bits(32), 39, "39-bit word");
    check.equal(17 + golden::check_bits(16), 22, "reference 22-bit word");
    check.equal(33 + golden::check_bits(32), 39, "reference 39-bit word");

    for (int bits : {16, 32}) {
        const int width = bits + golden::check_bits(bits) + 1;
        const uint64_t mask = (uint64_t(1) << bits) - 1;
        std::vector<uint64_t> words = {0, mask, 1, uint64_t(1) << (bits - 1), 0x5555555555555555ULL & mask,
                                       0xaaaaaaaaaaaaaaaaULL & mask};
        for (int i = 0; i < 200; ++i)
            words.push_back(rng() & mask);

        for (size_t i = 0; i < words.size(); ++i) {
            const uint64_t data = words[i];
            const uint64_t code = golden::secded_encode(data, bits);
            check.equal(static_cast<int64_t>(lfb::secded_encode(data, bits)), static_cast<int64_t>(code),
                        "encode", bits, -1, static_cast<int>(i));

            // reference code has zero syndrome and even parity
            const int r = golden::check_bits(bits);
            int syndrome = 0, parity = 0, next = 0;
            for (int position = 1; position <= bits + r; ++position) {
                int bit;
                if ((position & (position - 1)) == 0) {
                    int level = 0;
                    while ((1 << level) != position)
                        ++level;
                    bit = (code >> (bits + level)) & 1;
                } else {
                    bit = (data >> next++) & 1;
                }
                if (bit)
                    syndrome ^= position;
                parity ^= bit;
            }
            parity ^= (code >> (bits + r)) & 1;
            check.equal(syndrome, 0, "reference syndrome", bits);
            check.equal(parity, 0, "reference parity", bits);

            uint64_t decoded = ~uint64_t(0);
            check.equal(static_cast<int>(lfb::secded_decode(code, bits, decoded)),
                        static_cast<int>(lfb::SecdedResult::Clean), "clean decode", bits);
            check.equal(static_cast<int64_t>(decoded), static_cast<int64_t>(data), "clean data", bits);

            // every single error
            for (int bit = 0; bit < width; ++bit) {
                decoded = ~uint64_t(0);
                check.equal(static_cast<int>(lfb::secded_decode(code ^ (uint64_t(1) << bit), bits, decoded)),
                            static_cast<int>(lfb::SecdedResult::Corrected), "single error", bits, -1, bit);
                check.equal(static_cast<int64_t>(decoded), static_cast<int64_t>(data), "corrected data", bits,
                            -1, bit);
            }

            // double errors, every pair on the first words and a sample on the rest
            for (int first = 0; first < width; ++first)
                for (int second = first + 1; second < width; ++second) {
                    if (i >= 6 && (rng() % 8) != 0)
                        continue;
                    const uint64_t bad = code ^ (uint64_t(1) << first) ^ (uint64_t(1) << second);
                    check.equal(static_cast<int>(lfb::secded_decode(bad, bits, decoded)),
                                static_cast<int>(lfb::SecdedResult::Double), "double error", bits, first, second);
                }
        }
    }
}

// realistic coefficients over the whole chain
void default_chain(Check& check)
{
    std::mt19937 rng(2718);
    Fixture fixture;
    if (!load_set(check, "default.txt", fixture.set[0]))
        return;
    fixture.tables[0] = realistic_tables(rng);
    lfb::Model model(0);
    model.preset(0, fixture.set[0], fixture.tables[0]);
    golden::Stream stream;
    lfb::TurnResult result;
    std::normal_distribution<double> noise(0.0, 20.0);
    for (int t = 0; t < 24; ++t) {
        std::array<uint16_t, kBuckets> codes;
        for (int b = 0; b < kBuckets; ++b) {
            const double oscillation = 200.0 * std::sin(2 * M_PI * (0.01 * t + b / 97.0));
            codes[b] = static_cast<uint16_t>(std::lround(2048 + oscillation + noise(rng)));
        }
        run_turn_checked(check, model, stream, fixture, 0, codes, result);
    }
}

struct Test {
    const char* name;
    void (*run)(Check&);
};

const Test tests[] = {
    {"impulse_one_bunch", impulse_one_bunch},
    {"filter_random_history", filter_random_history},
    {"bucket_999_to_0", bucket_999_to_0},
    {"swap_turn_boundary", swap_turn_boundary},
    {"saturation_stages", saturation_stages},
    {"saturation_chain", saturation_chain},
    {"coarse_trim", coarse_trim},
    {"fine_trim_and_mute", fine_trim_and_mute},
    {"carrier_index", carrier_index},
    {"secded", secded},
    {"default_chain", default_chain},
};

}  // namespace

int main(int argc, char** argv)
{
    if (argc == 2 && std::strcmp(argv[1], "--list") == 0) {
        for (const Test& test : tests)
            std::printf("%s\n", test.name);
        return 0;
    }
    if (argc < 2 || argc > 3) {
        std::fprintf(stderr, "usage: %s --list | TEST [COEFFICIENT_DIR]\n", argv[0]);
        return 2;
    }
    if (argc == 3)
        coefficient_dir = argv[2];

    for (const Test& test : tests) {
        if (std::strcmp(test.name, argv[1]) != 0)
            continue;
        Check check;
        test.run(check);
        // a test that checked nothing has not passed
        if (check.failures == 0 && check.checks > 0) {
            std::printf("PASS %s (%ld checks)\n", test.name, check.checks);
            return 0;
        }
        check.summary();
        std::printf("FAIL %s (%ld of %ld checks failed)\n", test.name, check.failures, check.checks);
        return 1;
    }
    std::fprintf(stderr, "unknown test %s\n", argv[1]);
    return 2;
}
