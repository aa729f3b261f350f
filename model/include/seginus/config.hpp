#pragma once

#include <array>
#include <cstdint>
#include <istream>
#include <string>

#include "seginus/arith.hpp"

namespace seginus {

constexpr int kStreams = 8;
constexpr int kPasses = 2;
constexpr int kPredictorTaps = 2;
constexpr int kPredistorterTaps = 4;
constexpr int kBanks = 2;
constexpr int kTableSize = 256;
constexpr int kPulseHalf = 16;
constexpr int kPulseTaps = 2 * kPulseHalf + 1;
constexpr int kContexts = 2;
constexpr int kGainUnity = 16384;
constexpr int kStreamTimesPerFrame = 5;
constexpr int kTicksPerStreamTime = 4;
constexpr int kTicksPerFrame = kStreamTimesPerFrame * kTicksPerStreamTime;

using GainTable = std::array<Complex, kTableSize>;

struct PassConfig {
    bool enable = false;
    uint32_t t = 0;
    uint32_t t2 = 0;
    unsigned k = 0;
    std::array<int32_t, kPulseHalf + 1> pulse{};
    std::array<uint16_t, kTableSize> scale{};
    GainTable table[kStreams][kPredictorTaps][kBanks];
};

struct Config {
    int variant = 0;
    PassConfig pass[kPasses];
    GainTable dpd[kStreams][kPredistorterTaps][kBanks];
    Complex trim[kStreams];

    Config();

    int antennas() const { return variant == 0 ? 8 : 4; }
};

// throws std::runtime_error naming the line on any malformed or out-of-range record
void read_config(std::istream& in, Config& config);

void expand_table(const Complex coefficient[3], GainTable& table);

std::array<uint16_t, kTableSize> scale_table(uint32_t t, uint32_t t2, unsigned k);

}
