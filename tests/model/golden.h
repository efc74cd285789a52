// Reference signal path for the model tests
#ifndef LFB_GOLDEN_H
#define LFB_GOLDEN_H

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "lfb_model.h"

namespace golden {

constexpr int kBuckets = 1000;

// arithmetic
int64_t floor_shift(int64_t value, int shift);
int64_t round_half_up(int64_t value, int shift);
int64_t clamp(int64_t value, int width);
int adc_value(int code);
bool gate(int bucket, int first, int last);
int carrier_cos(int index);
int carrier_sin(int index);
int carrier_index(int64_t sample);

// saturation events per stage
struct Saturations {
    long fe_gain = 0;
    long fe_setpoint = 0;
    long filter = 0;
    long gain = 0;
    long phasor = 0;
    long rotation = 0;
    long equalizer = 0;
    long interpolation = 0;
    long carrier = 0;
};

// stages
int front_end(int code, int pedestal, int setpoint, int fe_gain, Saturations* count = nullptr);
int filter(const std::array<int, 16>& newest_first, const std::array<int32_t, 16>& taps,
           Saturations* count = nullptr);
int bunch_gain(int f, int gain, bool open, Saturations* count = nullptr);
void phasor(int u, int cosine, int sine, int& re, int& im, Saturations* count = nullptr);
void rotate(int re, int im, int bucket, int& out_re, int& out_im, Saturations* count = nullptr);
int mix(int v_re, int v_im, int index, Saturations* count = nullptr);

struct Label {
    int bucket = 0;
    int64_t turn = 0;
    int bank = 0;
    int x = 0;
    int e = 0;
    int f = 0;
    bool gate = false;
    int u = 0;
    int z_re = 0, z_im = 0;
    int r_re = 0, r_im = 0;
    int w_re = 0, w_im = 0;
    std::array<int, 4> v_re{}, v_im{}, s{}, c{};
};

// continuous label stream from label (0, 0), all state 0 at the start
class Stream {
public:
    const Label& step(int code, const lfb::CoefficientSet& set, const lfb::BunchTables& tables,
                      int bank);
    int64_t labels() const { return static_cast<int64_t>(trace_.size()); }
    const Label& label(int64_t index) const { return trace_.at(index); }
    int sample(int64_t n) const;
    Saturations saturations;

private:
    std::vector<std::array<int, kBuckets>> e_;
    std::array<int, 8> r_re_{}, r_im_{};
    std::array<int, 6> w_re_{}, w_im_{};
    std::vector<int> s_;
    std::vector<Label> trace_;
};

// extended Hamming code of the RAM words
int check_bits(int data_bits);
uint64_t secded_encode(uint64_t data, int data_bits);

// coefficient file in register order, own reader
bool read_coefficients(const std::string& path, lfb::CoefficientSet& set, std::string& error);

}  // namespace golden

#endif
