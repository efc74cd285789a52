// Bit-exact model of the feedback processor signal path
#ifndef LFB_MODEL_H
#define LFB_MODEL_H

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace lfb {

// ring and datapath sizes
constexpr int kBuckets = 1000;
constexpr int kLanes = 16;
constexpr int kEqTaps = 8;
constexpr int kEqMainTap = 2;
constexpr int kPhases = 4;
constexpr int kInterpTapsPerPhase = 6;
constexpr int kInterpTaps = kPhases * kInterpTapsPerPhase;
constexpr int kCarrierPhases = 16;
constexpr int kSamplesPerTurn = kPhases * kBuckets;

// widths and limits
constexpr int kAdcBits = 12;
constexpr int kSampleBits = 16;
constexpr int kCoeffBits = 18;
constexpr int kDacBits = 14;
constexpr int kCoarseTrimMin = 2;
constexpr int kCoarseTrimMax = 999;
constexpr int kFineTrimMax = 3;

// Placeholder only. The RTL fixes the real figure and the testbench passes it in.
constexpr int kDefaultPipelineLatency = 0;
constexpr int kMaxPipelineLatency = 2000;

// output sample of label b, k = 3 at the prototype centre
constexpr int bucket_centre_sample(int bucket) { return 4 * bucket + 4 * kEqMainTap + 11; }

// arithmetic primitives
int64_t round_shift(int64_t value, int shift);
int64_t saturate(int64_t value, int width);
int64_t sign_extend(uint32_t field, int width);

struct Complex16 {
    int16_t re = 0;
    int16_t im = 0;
};

// carrier tables, Q1.17
extern const std::array<int32_t, kCarrierPhases> kCarrierCos;
extern const std::array<int32_t, kCarrierPhases> kCarrierSin;
int carrier_phase(int64_t sample);

// unit 2: front end
int16_t adc_to_signed(uint16_t code);
int16_t front_end(uint16_t code, int16_t pedestal, int16_t setpoint, int16_t fe_gain);

// unit 3: history and filter bank
using History = std::array<std::array<int16_t, kBuckets>, kLanes>;
using FilterTaps = std::array<int32_t, kLanes>;

void history_write(History& history, int bucket, int64_t turn, int16_t sample);
bool gate_open(int bucket, int gate_first, int gate_last);
int16_t filter_sum(const History& history, int bucket, int64_t turn, const FilterTaps& taps);
int16_t bunch_gain(int16_t filtered, int16_t gain, bool gate);
int16_t filter_bank(const History& history, int bucket, int64_t turn, const FilterTaps& taps,
                    int16_t gain, bool gate);

// unit 4: kick phasor, pre-rotation and equalizer
Complex16 kick_phasor(int16_t correction, int16_t cosine, int16_t sine);
Complex16 pre_rotate(Complex16 z, int bucket);

struct EqualizerTaps {
    std::array<int32_t, kEqTaps> re{};
    std::array<int32_t, kEqTaps> im{};
};

class Equalizer {
public:
    // r[0] is the newest label
    Complex16 step(Complex16 r, const EqualizerTaps& taps);
    void clear() { inputs_ = {}; }
    const std::array<Complex16, kEqTaps>& inputs() const { return inputs_; }

private:
    std::array<Complex16, kEqTaps> inputs_{};
};

// unit 5: interpolation and carrier
using InterpTaps = std::array<int32_t, kInterpTaps>;

struct SynthOutput {
    std::array<Complex16, kPhases> v{};
    std::array<int16_t, kPhases> s{};
    std::array<int, kPhases> carrier{};
};

class Synthesizer {
public:
    SynthOutput step(Complex16 w, int bucket, const InterpTaps& taps);
    void clear() { inputs_ = {}; }

private:
    std::array<Complex16, kInterpTapsPerPhase> inputs_{};
};

int16_t mix_carrier(Complex16 v, int phase);

// unit 6: DAC gearing
class DacGearing {
public:
    std::array<int16_t, kPhases> step(const std::array<int16_t, kPhases>& samples, int fine_trim,
                                      bool mute);
    void clear() { previous_ = {}; }

private:
    std::array<int16_t, kPhases> previous_{};
};

// configuration
struct CoefficientSet {
    FilterTaps filter{};
    EqualizerTaps equalizer{};
    InterpTaps interp{};
    int16_t fe_gain = 0;
    int gate_first = 0;
    int gate_last = 0;
};

struct BunchTables {
    std::array<int16_t, kBuckets> pedestal{};
    std::array<int16_t, kBuckets> setpoint{};
    std::array<int16_t, kBuckets> gain{};
    std::array<int16_t, kBuckets> cosine{};
    std::array<int16_t, kBuckets> sine{};
};

// operation status, same codes as the register protocol
enum class Status : int { Done = 0, Refused = 1, BadAddress = 2 };

enum class Table : int { FrontEnd = 0, Gain = 1, Phasor = 2 };

// register map
constexpr uint32_t kRegMute = 0x000005;
constexpr uint32_t kRegSwap = 0x000006;
constexpr uint32_t kRegCoarseTrim = 0x000007;
constexpr uint32_t kRegFineTrim = 0x000008;
constexpr uint32_t kCoeffBase = 0x000100;
constexpr uint32_t kCoeffBankStride = 0x100;
constexpr int kCoeffWords = 0x3b;
constexpr uint32_t kTableBase[3] = {0x010000, 0x020000, 0x030000};
constexpr uint32_t kTableBankStride = 0x1000;

// coefficient word indices inside a bank
constexpr int kCoeffFilter = 0x00;
constexpr int kCoeffEqReal = 0x10;
constexpr int kCoeffEqImag = 0x18;
constexpr int kCoeffInterp = 0x20;
constexpr int kCoeffFeGain = 0x38;
constexpr int kCoeffGateFirst = 0x39;
constexpr int kCoeffGateLast = 0x3a;

// every intermediate value of one label
struct LabelTrace {
    int bucket = 0;
    int64_t turn = 0;
    int bank = 0;
    uint16_t code = 0;
    int16_t x = 0;
    int16_t e = 0;
    int16_t f = 0;
    bool gate = false;
    int16_t u = 0;
    Complex16 z;
    Complex16 r;
    Complex16 w;
    SynthOutput synth;
    std::array<int16_t, kPhases> dac{};
};

struct TurnResult {
    int64_t turn = 0;
    std::array<int16_t, kSamplesPerTurn> synth{};   // s[n] of the turn's labels
    std::array<int16_t, kSamplesPerTurn> dac{};     // label view after fine trim and mute
    std::array<int16_t, kSamplesPerTurn> pins{};    // stream view of the same 1,000 cycles
    std::array<uint8_t, kBuckets> carrier{};        // c(n_c(b))
};

class Model {
public:
    explicit Model(int pipeline_latency = kDefaultPipelineLatency);

    // register and table access under the refusal rules
    Status write_register(uint32_t address, uint32_t data);
    Status read_register(uint32_t address, uint32_t& data) const;
    Status write_coefficient(int bank, int index, uint32_t data);
    Status write_table(Table table, int bank, int bucket, uint32_t word);
    Status request_swap();
    Status set_coarse_trim(int cycles);
    Status set_fine_trim(int samples);
    void set_mute(bool mute) { mute_ = mute; }

    // Bypasses every refusal rule, for start-up and unit tests only.
    void preset(int bank, const CoefficientSet& coefficients, const BunchTables& tables);

    // restart keeps the configuration and mutes
    void restart();

    // label view of one ADC turn from bucket 0
    bool run_turn(const std::array<uint16_t, kBuckets>& codes, TurnResult& result);

    // stream view of one bunch cycle and its four pin samples
    std::array<int16_t, kPhases> step(uint16_t code);

    // state
    int active_bank() const { return active_bank_; }
    bool swap_pending() const { return swap_pending_; }
    bool muted() const { return mute_; }
    int coarse_trim() const { return coarse_trim_; }
    int fine_trim() const { return fine_trim_; }
    int pipeline_latency() const { return pipeline_latency_; }
    int64_t labels() const { return labels_; }
    int64_t next_bucket() const { return labels_ % kBuckets; }
    int64_t next_turn() const { return labels_ / kBuckets; }
    const CoefficientSet& coefficients(int bank) const { return coefficients_[bank & 1]; }
    const BunchTables& tables(int bank) const { return tables_[bank & 1]; }
    const History& history() const { return history_; }
    const std::array<LabelTrace, kBuckets>& traces() const { return traces_; }
    const LabelTrace& last_label() const { return traces_[(labels_ + kBuckets - 1) % kBuckets]; }

    // label stream sample n, 0 before the first label and beyond the last 16,384
    int16_t label_sample(int64_t n) const;

private:
    bool writable(int bank) const;
    const LabelTrace& process_label(uint16_t code);
    std::array<int16_t, kPhases> pin_cycle();

    int pipeline_latency_;
    std::array<CoefficientSet, 2> coefficients_{};
    std::array<BunchTables, 2> tables_{};
    int active_bank_ = 0;
    bool swap_pending_ = false;
    bool swap_waiting_turn_ = false;
    int64_t swap_label_ = 0;
    int coarse_trim_ = kCoarseTrimMin;
    int fine_trim_ = 0;
    bool mute_ = true;

    int64_t labels_ = 0;
    History history_{};
    Equalizer equalizer_;
    Synthesizer synthesizer_;
    DacGearing label_gearing_;
    DacGearing pin_gearing_;
    std::vector<int16_t> label_stream_;
    std::array<LabelTrace, kBuckets> traces_{};
};

// coefficient files written by tools/coefficients.py
bool read_coefficient_file(const std::string& path, std::vector<int32_t>& values,
                           std::string& error);
CoefficientSet coefficients_from_words(const std::vector<int32_t>& words);

// SECDED code of the RAM words
enum class SecdedResult : int { Clean = 0, Corrected = 1, Double = 2 };
int secded_check_bits(int data_bits);
uint64_t secded_encode(uint64_t data, int data_bits);
SecdedResult secded_decode(uint64_t codeword, int data_bits, uint64_t& data);

}  // namespace lfb

#endif
