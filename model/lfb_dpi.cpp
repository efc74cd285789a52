// DPI-C entry to the bit-exact model
#include "lfb_model.h"

#include <map>
#include <new>
#include <string>

#ifdef LFB_DPI_HEADER
#include LFB_DPI_HEADER
#endif

namespace {

struct Handle {
    explicit Handle(int latency) : model(latency) {}
    lfb::Model model;
    std::array<uint16_t, lfb::kBuckets> codes{};
    lfb::TurnResult result;
    std::array<int16_t, lfb::kPhases> step{};
};

Handle* handle_of(void* handle) { return static_cast<Handle*>(handle); }

const std::vector<int32_t>* coefficient_file(const char* path)
{
    static std::map<std::string, std::vector<int32_t>> cache;
    const auto found = cache.find(path);
    if (found != cache.end())
        return &found->second;
    std::vector<int32_t> values;
    std::string error;
    if (!lfb::read_coefficient_file(path, values, error))
        return nullptr;
    return &cache.emplace(path, values).first->second;
}

bool in_range(int value, int limit) { return value >= 0 && value < limit; }

}  // namespace

extern "C" {

// life cycle

void* lfb_model_new(int pipeline_latency)
{
    if (pipeline_latency < 0 || pipeline_latency > lfb::kMaxPipelineLatency)
        return nullptr;
    return new (std::nothrow) Handle(pipeline_latency);
}

void lfb_model_delete(void* handle) { delete handle_of(handle); }

void lfb_model_restart(void* handle) { handle_of(handle)->model.restart(); }

// configuration

int lfb_model_write(void* handle, int address, int data)
{
    return int(handle_of(handle)->model.write_register(uint32_t(address), uint32_t(data)));
}

int lfb_model_read(void* handle, int address, int* data)
{
    uint32_t value = 0;
    const lfb::Status status = handle_of(handle)->model.read_register(uint32_t(address), value);
    *data = int(value);
    return int(status);
}

int lfb_model_load_coefficients(void* handle, int bank, const char* path)
{
    const std::vector<int32_t>* words = coefficient_file(path);
    if (words == nullptr || words->size() != size_t(lfb::kCoeffWords) || !in_range(bank, 2))
        return -1;
    for (int index = 0; index < lfb::kCoeffWords; ++index) {
        const uint32_t address = lfb::kCoeffBase + lfb::kCoeffBankStride * bank + index;
        if (handle_of(handle)->model.write_register(address, uint32_t((*words)[index])) !=
            lfb::Status::Done)
            return -2;
    }
    return lfb::kCoeffWords;
}

int lfb_coefficient_file_word(const char* path, int index, int* value)
{
    const std::vector<int32_t>* words = coefficient_file(path);
    *value = 0;
    if (words == nullptr || !in_range(index, int(words->size())))
        return -1;
    *value = (*words)[index];
    return 0;
}

void lfb_model_set_mute(void* handle, int mute) { handle_of(handle)->model.set_mute(mute != 0); }

int lfb_model_muted(void* handle) { return handle_of(handle)->model.muted(); }

int lfb_model_active_bank(void* handle) { return handle_of(handle)->model.active_bank(); }

int lfb_model_swap_pending(void* handle) { return handle_of(handle)->model.swap_pending(); }

// label view, one turn

void lfb_model_set_adc(void* handle, int bucket, int code)
{
    if (in_range(bucket, lfb::kBuckets))
        handle_of(handle)->codes[bucket] = uint16_t(code & 0xfff);
}

int lfb_model_run_turn(void* handle)
{
    Handle* h = handle_of(handle);
    return h->model.run_turn(h->codes, h->result) ? 0 : -1;
}

int lfb_model_turn(void* handle) { return int(handle_of(handle)->result.turn); }

int lfb_model_dac(void* handle, int sample)
{
    return in_range(sample, lfb::kSamplesPerTurn) ? handle_of(handle)->result.dac[sample] : 0;
}

int lfb_model_synth(void* handle, int sample)
{
    return in_range(sample, lfb::kSamplesPerTurn) ? handle_of(handle)->result.synth[sample] : 0;
}

int lfb_model_pin(void* handle, int sample)
{
    return in_range(sample, lfb::kSamplesPerTurn) ? handle_of(handle)->result.pins[sample] : 0;
}

int lfb_model_carrier(void* handle, int bucket)
{
    return in_range(bucket, lfb::kBuckets) ? handle_of(handle)->result.carrier[bucket] : -1;
}

// stream view, one cycle

void lfb_model_step(void* handle, int code)
{
    Handle* h = handle_of(handle);
    h->step = h->model.step(uint16_t(code & 0xfff));
}

int lfb_model_step_sample(void* handle, int k)
{
    return in_range(k, lfb::kPhases) ? handle_of(handle)->step[k] : 0;
}

// SECDED words

long long lfb_secded_encode(long long data, int data_bits)
{
    if (data_bits < 1 || data_bits > 57)
        return -1;
    return (long long)lfb::secded_encode(uint64_t(data), data_bits);
}

int lfb_secded_decode(long long codeword, int data_bits, long long* data)
{
    uint64_t value = 0;
    *data = 0;
    if (data_bits < 1 || data_bits > 57)
        return -1;
    const lfb::SecdedResult result = lfb::secded_decode(uint64_t(codeword), data_bits, value);
    *data = (long long)value;
    return int(result);
}

}  // extern "C"
