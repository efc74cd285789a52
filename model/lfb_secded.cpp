// Extended Hamming code of the RAM words
#include "lfb_model.h"

#include <stdexcept>

namespace lfb {

namespace {

int hamming_bits(int data_bits)
{
    int r = 1;
    while ((1 << r) < data_bits + r + 1)
        ++r;
    return r;
}

int parity(uint64_t value) { return __builtin_parityll(value); }

// Hamming position (from 1) of data bit i
int data_position(int index)
{
    int position = 0;
    int placed = -1;
    while (placed < index) {
        ++position;
        if ((position & (position - 1)) != 0)
            ++placed;
    }
    return position;
}

}  // namespace

int secded_check_bits(int data_bits) { return hamming_bits(data_bits) + 1; }

uint64_t secded_encode(uint64_t data, int data_bits)
{
    const int r = hamming_bits(data_bits);
    if (data_bits < 1 || data_bits + r + 1 > 64)
        throw std::invalid_argument("SECDED data width outside 1 to 57");
    data &= (uint64_t(1) << data_bits) - 1;

    int syndrome = 0;
    for (int i = 0; i < data_bits; ++i)
        if ((data >> i) & 1)
            syndrome ^= data_position(i);

    uint64_t word = data | uint64_t(syndrome) << data_bits;
    word |= uint64_t(parity(word)) << (data_bits + r);
    return word;
}

SecdedResult secded_decode(uint64_t codeword, int data_bits, uint64_t& data)
{
    const int r = hamming_bits(data_bits);
    if (data_bits < 1 || data_bits + r + 1 > 64)
        throw std::invalid_argument("SECDED data width outside 1 to 57");
    const int width = data_bits + r + 1;
    if (width < 64)
        codeword &= (uint64_t(1) << width) - 1;

    const uint64_t data_mask = (uint64_t(1) << data_bits) - 1;
    data = codeword & data_mask;

    // syndrome over data and check positions
    int syndrome = int((codeword >> data_bits) & ((uint64_t(1) << r) - 1));
    for (int i = 0; i < data_bits; ++i)
        if ((data >> i) & 1)
            syndrome ^= data_position(i);
    const bool odd = parity(codeword) != 0;

    if (syndrome == 0)
        return odd ? SecdedResult::Corrected : SecdedResult::Clean;
    if (!odd || syndrome > data_bits + r)
        return SecdedResult::Double;

    // single error: a check bit leaves the data as it is
    if ((syndrome & (syndrome - 1)) != 0)
        for (int i = 0; i < data_bits; ++i)
            if (data_position(i) == syndrome)
                data ^= uint64_t(1) << i;
    return SecdedResult::Corrected;
}

}  // namespace lfb
