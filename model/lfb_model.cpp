// Top level of the bit-exact model
#include "lfb_model.h"

#include <algorithm>
#include <cerrno>
#include <cstdint>
#include <cstdlib>
#include <fstream>
#include <stdexcept>

namespace lfb {

namespace {

constexpr int64_t kStreamDepth = 16384;

uint32_t low16(int16_t value) { return uint32_t(uint16_t(value)); }

}  // namespace

Model::Model(int pipeline_latency)
    : pipeline_latency_(pipeline_latency), label_stream_(kStreamDepth, 0)
{
    if (pipeline_latency < 0 || pipeline_latency > kMaxPipelineLatency)
        throw std::invalid_argument("pipeline latency outside 0 to 2000 cycles");
}

void Model::restart()
{
    labels_ = 0;
    history_ = {};
    equalizer_.clear();
    synthesizer_.clear();
    label_gearing_.clear();
    pin_gearing_.clear();
    std::fill(label_stream_.begin(), label_stream_.end(), 0);
    traces_ = {};
    swap_pending_ = false;
    swap_waiting_turn_ = false;
    mute_ = true;
}

void Model::preset(int bank, const CoefficientSet& coefficients, const BunchTables& tables)
{
    coefficients_[bank & 1] = coefficients;
    tables_[bank & 1] = tables;
}

// refusal rules

bool Model::writable(int bank) const
{
    return !swap_pending_ && bank != active_bank_;
}

Status Model::request_swap()
{
    if (swap_pending_)
        return Status::Refused;
    swap_pending_ = true;
    swap_waiting_turn_ = true;
    return Status::Done;
}

Status Model::set_coarse_trim(int cycles)
{
    if (!mute_ || cycles < kCoarseTrimMin || cycles > kCoarseTrimMax)
        return Status::Refused;
    coarse_trim_ = cycles;
    return Status::Done;
}

Status Model::set_fine_trim(int samples)
{
    if (!mute_ || samples < 0 || samples > kFineTrimMax)
        return Status::Refused;
    fine_trim_ = samples;
    return Status::Done;
}

Status Model::write_coefficient(int bank, int index, uint32_t data)
{
    if (bank < 0 || bank > 1 || index < 0 || index >= kCoeffWords)
        return Status::BadAddress;
    if (!writable(bank))
        return Status::Refused;

    CoefficientSet& set = coefficients_[bank];
    const int32_t tap = int32_t(sign_extend(data, kCoeffBits));
    if (index < kCoeffEqReal) {
        set.filter[index - kCoeffFilter] = tap;
    } else if (index < kCoeffEqImag) {
        set.equalizer.re[index - kCoeffEqReal] = tap;
    } else if (index < kCoeffInterp) {
        set.equalizer.im[index - kCoeffEqImag] = tap;
    } else if (index < kCoeffFeGain) {
        set.interp[index - kCoeffInterp] = tap;
    } else if (index == kCoeffFeGain) {
        set.fe_gain = int16_t(sign_extend(data, 16));
    } else {
        if (data >= uint32_t(kBuckets))
            return Status::Refused;
        (index == kCoeffGateFirst ? set.gate_first : set.gate_last) = int(data);
    }
    return Status::Done;
}

Status Model::write_table(Table table, int bank, int bucket, uint32_t word)
{
    if (bank < 0 || bank > 1 || bucket < 0 || bucket >= kBuckets)
        return Status::BadAddress;
    if (!writable(bank))
        return Status::Refused;

    BunchTables& tables = tables_[bank];
    const int16_t low = int16_t(sign_extend(word, 16));
    const int16_t high = int16_t(sign_extend(word >> 16, 16));
    switch (table) {
    case Table::FrontEnd:
        tables.pedestal[bucket] = low;
        tables.setpoint[bucket] = high;
        break;
    case Table::Gain:
        tables.gain[bucket] = low;
        break;
    case Table::Phasor:
        tables.cosine[bucket] = low;
        tables.sine[bucket] = high;
        break;
    default:
        return Status::BadAddress;
    }
    return Status::Done;
}

// register map

Status Model::write_register(uint32_t address, uint32_t data)
{
    address &= 0xffffff;
    switch (address) {
    case kRegMute:
        mute_ = true;
        return Status::Done;
    case kRegSwap:
        return request_swap();
    case kRegCoarseTrim:
        return data > uint32_t(kCoarseTrimMax) ? Status::Refused : set_coarse_trim(int(data));
    case kRegFineTrim:
        return data > uint32_t(kFineTrimMax) ? Status::Refused : set_fine_trim(int(data));
    default:
        break;
    }

    if (address >= kCoeffBase && address < kCoeffBase + 2 * kCoeffBankStride) {
        const uint32_t offset = address - kCoeffBase;
        return write_coefficient(int(offset / kCoeffBankStride), int(offset % kCoeffBankStride),
                                 data);
    }
    for (int table = 0; table < 3; ++table) {
        if (address >= kTableBase[table] && address < kTableBase[table] + 2 * kTableBankStride) {
            const uint32_t offset = address - kTableBase[table];
            return write_table(Table(table), int(offset / kTableBankStride),
                               int(offset % kTableBankStride), data);
        }
    }
    return Status::BadAddress;
}

Status Model::read_register(uint32_t address, uint32_t& data) const
{
    address &= 0xffffff;
    data = 0;
    if (address == kRegCoarseTrim) {
        data = uint32_t(coarse_trim_);
        return Status::Done;
    }
    if (address == kRegFineTrim) {
        data = uint32_t(fine_trim_);
        return Status::Done;
    }

    if (address >= kCoeffBase && address < kCoeffBase + 2 * kCoeffBankStride) {
        const uint32_t offset = address - kCoeffBase;
        const int index = int(offset % kCoeffBankStride);
        const CoefficientSet& set = coefficients_[offset / kCoeffBankStride];
        if (index < kCoeffEqReal)
            data = uint32_t(set.filter[index - kCoeffFilter]);
        else if (index < kCoeffEqImag)
            data = uint32_t(set.equalizer.re[index - kCoeffEqReal]);
        else if (index < kCoeffInterp)
            data = uint32_t(set.equalizer.im[index - kCoeffEqImag]);
        else if (index < kCoeffFeGain)
            data = uint32_t(set.interp[index - kCoeffInterp]);
        else if (index == kCoeffFeGain)
            data = uint32_t(int32_t(set.fe_gain));
        else if (index == kCoeffGateFirst)
            data = uint32_t(set.gate_first);
        else if (index == kCoeffGateLast)
            data = uint32_t(set.gate_last);
        else
            return Status::BadAddress;
        return Status::Done;
    }

    for (int table = 0; table < 3; ++table) {
        if (address < kTableBase[table] || address >= kTableBase[table] + 2 * kTableBankStride)
            continue;
        const uint32_t offset = address - kTableBase[table];
        const int bucket = int(offset % kTableBankStride);
        if (bucket >= kBuckets)
            return Status::BadAddress;
        const BunchTables& tables = tables_[offset / kTableBankStride];
        if (table == int(Table::FrontEnd))
            data = low16(tables.pedestal[bucket]) | low16(tables.setpoint[bucket]) << 16;
        else if (table == int(Table::Gain))
            data = uint32_t(int32_t(tables.gain[bucket]));
        else
            data = low16(tables.cosine[bucket]) | low16(tables.sine[bucket]) << 16;
        return Status::Done;
    }
    return Status::BadAddress;
}

// one label through every unit

const LabelTrace& Model::process_label(uint16_t code)
{
    const int bucket = int(labels_ % kBuckets);
    const int64_t turn = labels_ / kBuckets;

    // bank swap at the ADC-side turn boundary
    if (bucket == 0 && swap_waiting_turn_) {
        active_bank_ ^= 1;
        swap_waiting_turn_ = false;
        swap_label_ = labels_;
    }

    const CoefficientSet& set = coefficients_[active_bank_];
    const BunchTables& tables = tables_[active_bank_];
    LabelTrace& trace = traces_[bucket];
    trace.bucket = bucket;
    trace.turn = turn;
    trace.bank = active_bank_;
    trace.code = code;

    // front end and history write
    trace.x = adc_to_signed(code);
    trace.e = front_end(code, tables.pedestal[bucket], tables.setpoint[bucket], set.fe_gain);
    history_write(history_, bucket, turn, trace.e);

    // filter bank and gain
    trace.f = filter_sum(history_, bucket, turn, set.filter);
    trace.gate = gate_open(bucket, set.gate_first, set.gate_last);
    trace.u = bunch_gain(trace.f, tables.gain[bucket], trace.gate);

    // rotate and equalize
    trace.z = kick_phasor(trace.u, tables.cosine[bucket], tables.sine[bucket]);
    trace.r = pre_rotate(trace.z, bucket);
    trace.w = equalizer_.step(trace.r, set.equalizer);

    // synthesizer and label-view gearing
    trace.synth = synthesizer_.step(trace.w, bucket, set.interp);
    trace.dac = label_gearing_.step(trace.synth.s, fine_trim_, mute_);

    for (int k = 0; k < kPhases; ++k)
        label_stream_[(kPhases * labels_ + k) % kStreamDepth] = trace.synth.s[k];
    ++labels_;
    return trace;
}

int16_t Model::label_sample(int64_t n) const
{
    const int64_t end = kPhases * labels_;
    if (n < 0 || n >= end || n < end - kStreamDepth)
        return 0;
    return label_stream_[n % kStreamDepth];
}

std::array<int16_t, kPhases> Model::pin_cycle()
{
    const int64_t cycle = labels_ - 1;
    const int64_t pin_label = cycle - coarse_trim_ - pipeline_latency_;

    std::array<int16_t, kPhases> delayed{};
    for (int k = 0; k < kPhases; ++k)
        delayed[k] = label_sample(kPhases * pin_label + k);

    // the swap is acknowledged once its first label reaches the pins
    if (swap_pending_ && !swap_waiting_turn_ && pin_label >= swap_label_)
        swap_pending_ = false;

    return pin_gearing_.step(delayed, fine_trim_, mute_);
}

std::array<int16_t, kPhases> Model::step(uint16_t code)
{
    process_label(code);
    return pin_cycle();
}

bool Model::run_turn(const std::array<uint16_t, kBuckets>& codes, TurnResult& result)
{
    if (labels_ % kBuckets != 0)
        return false;

    result.turn = labels_ / kBuckets;
    for (int bucket = 0; bucket < kBuckets; ++bucket) {
        const std::array<int16_t, kPhases> pins = step(codes[bucket]);
        const LabelTrace& trace = traces_[bucket];
        for (int k = 0; k < kPhases; ++k) {
            result.synth[kPhases * bucket + k] = trace.synth.s[k];
            result.dac[kPhases * bucket + k] = trace.dac[k];
            result.pins[kPhases * bucket + k] = pins[k];
        }
        result.carrier[bucket] = uint8_t(carrier_phase(bucket_centre_sample(bucket)));
    }
    return true;
}

// coefficient files

bool read_coefficient_file(const std::string& path, std::vector<int32_t>& values,
                           std::string& error)
{
    std::ifstream file(path);
    if (!file) {
        error = path + ": cannot open";
        return false;
    }

    values.clear();
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        ++number;
        const size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        const size_t first = line.find_first_not_of(" \t\r");
        if (first == std::string::npos)
            continue;
        const size_t last = line.find_last_not_of(" \t\r");
        const std::string token = line.substr(first, last - first + 1);

        char* end = nullptr;
        errno = 0;
        const long value = std::strtol(token.c_str(), &end, 10);
        if (errno != 0 || *end != '\0' || value < INT32_MIN || value > INT32_MAX) {
            error = path + ":" + std::to_string(number) + ": not an integer: " + token;
            return false;
        }
        values.push_back(int32_t(value));
    }
    return true;
}

CoefficientSet coefficients_from_words(const std::vector<int32_t>& words)
{
    if (words.size() != size_t(kCoeffWords))
        throw std::invalid_argument("a coefficient set has 59 words");

    CoefficientSet set;
    for (int i = 0; i < kLanes; ++i)
        set.filter[i] = int32_t(sign_extend(uint32_t(words[kCoeffFilter + i]), kCoeffBits));
    for (int k = 0; k < kEqTaps; ++k) {
        set.equalizer.re[k] = int32_t(sign_extend(uint32_t(words[kCoeffEqReal + k]), kCoeffBits));
        set.equalizer.im[k] = int32_t(sign_extend(uint32_t(words[kCoeffEqImag + k]), kCoeffBits));
    }
    for (int m = 0; m < kInterpTaps; ++m)
        set.interp[m] = int32_t(sign_extend(uint32_t(words[kCoeffInterp + m]), kCoeffBits));
    set.fe_gain = int16_t(sign_extend(uint32_t(words[kCoeffFeGain]), 16));
    set.gate_first = words[kCoeffGateFirst];
    set.gate_last = words[kCoeffGateLast];
    if (set.gate_first < 0 || set.gate_first >= kBuckets || set.gate_last < 0 ||
        set.gate_last >= kBuckets)
        throw std::invalid_argument("gate outside 0 to 999");
    return set;
}

}  // namespace lfb
