#include <cstdint>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>

#include "Vdpd_engine.h"
#include "verilated.h"

#include "seginus/config.hpp"
#include "seginus/stages.hpp"

#ifndef VARIANT
#error VARIANT must be defined
#endif

namespace {

constexpr int kStreams = seginus::kStreams;

// tick_t bit positions
constexpr int kQ = 0;
constexpr int kI = 128;
constexpr int kBank = 256;
constexpr int kGap = 264;
constexpr int kFrameStart = 265;
constexpr int kFrame = 266;

template <typename W>
void put(W& word, int lsb, int width, uint32_t value)
{
    for (int b = 0; b < width; ++b) {
        const int bit = lsb + b;
        const uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1)
            word[bit / 32] |= mask;
        else
            word[bit / 32] &= ~mask;
    }
}

template <typename W>
uint32_t get(const W& word, int lsb, int width)
{
    uint32_t value = 0;
    for (int b = 0; b < width; ++b) {
        const int bit = lsb + b;
        value |= ((word[bit / 32] >> (bit % 32)) & 1u) << b;
    }
    return value;
}

int32_t signed16(uint32_t value)
{
    return static_cast<int16_t>(value & 0xFFFF);
}

struct Tick {
    seginus::Complex x[kStreams];
    uint8_t bank = 0;
    uint8_t frame = 0;
    bool frame_start = false;
    bool gap = false;
    bool released = true;
};

struct Expected {
    seginus::Complex y[kStreams];
    uint8_t bank = 0;
    uint8_t frame = 0;
    bool frame_start = false;
    bool gap = false;
    bool released = true;
};

class Bench {
public:
    Bench() : dut(new Vdpd_engine), config(new seginus::Config)
    {
        config->variant = VARIANT;
        for (int a = 0; a < kStreams; ++a)
            engines.emplace_back(*config);
    }

    ~Bench() { dut->final(); }

    void dpd_cycle()
    {
        ++cycles;
        if (dut->in_strobe && first_in < 0)
            first_in = cycles;
        if (dut->out_strobe && first_out < 0)
            first_out = cycles;
        dut->dpd_clk = 1;
        dut->eval();
        collect();
        dut->dpd_clk = 0;
        dut->eval();
    }

    void host_cycle()
    {
        dut->host_clk = 1;
        dut->eval();
        dut->host_clk = 0;
        dut->eval();
    }

    void reset()
    {
        dut->dpd_rst = 1;
        dut->host_rst = 1;
        for (int k = 0; k < 4; ++k) {
            dpd_cycle();
            host_cycle();
        }
        dut->dpd_rst = 0;
        dut->host_rst = 0;
    }

    void write_table(int stream, int tap, int bank, int index, int32_t i, int32_t q)
    {
        dut->dpd_we = 1;
        dut->dpd_addr = (stream << 11) | (tap << 9) | (bank << 8) | index;
        dut->dpd_wdata = (static_cast<uint64_t>(i & 0x1FFFF) << 17) | (q & 0x1FFFF);
        host_cycle();
        dut->dpd_we = 0;
        config->dpd[stream][tap][bank][index] = {i, q};
    }

    void flush_writes()
    {
        for (int k = 0; k < 4; ++k)
            host_cycle();
    }

    void send(const Tick& tick, int spacing)
    {
        for (int s = 0; s < kStreams; ++s) {
            put(dut->in_tick, kI + 16 * s, 16, static_cast<uint32_t>(tick.x[s].i));
            put(dut->in_tick, kQ + 16 * s, 16, static_cast<uint32_t>(tick.x[s].q));
        }
        put(dut->in_tick, kBank, 8, tick.bank);
        put(dut->in_tick, kGap, 1, tick.gap);
        put(dut->in_tick, kFrameStart, 1, tick.frame_start);
        put(dut->in_tick, kFrame, 8, tick.frame);
        dut->in_released = tick.released;
        dut->in_strobe = 1;
        dpd_cycle();
        dut->in_strobe = 0;
        for (int k = 1; k < spacing; ++k)
            dpd_cycle();

        expected.push_back(model(tick));
    }

    Expected model(const Tick& tick)
    {
        Expected result;
        result.bank = tick.bank;
        result.frame = tick.frame;
        result.frame_start = tick.frame_start;
        result.gap = tick.gap;
        result.released = tick.released;
        if (!tick.released) {
            paused = true;
            return result;
        }
        if (paused) {
            for (auto& engine : engines)
                engine.clear();
            paused = false;
        }
        for (int s = 0; s < kStreams; ++s) {
            const int engine = VARIANT == 0 ? s : s / 2;
            result.y[s] = engines[engine].push(tick.x[s], s, (tick.bank >> s) & 1);
        }
        // +bad_expected corrupts one expected sample, so the bench must fail
        if (corrupt && ++released_ticks == 1000)
            result.y[3].q ^= 1;
        return result;
    }

    void collect()
    {
        if (!dut->out_strobe)
            return;
        if (expected.empty()) {
            ++failed;
            std::printf("FAIL output tick with nothing expected\n");
            return;
        }
        const Expected want = expected.front();
        expected.pop_front();
        bool match = get(dut->out_tick, kBank, 8) == want.bank && get(dut->out_tick, kGap, 1) == want.gap &&
                     get(dut->out_tick, kFrameStart, 1) == want.frame_start &&
                     get(dut->out_tick, kFrame, 8) == want.frame && dut->out_released == want.released;
        // an unreleased tick is never ramped open, so only its flags matter
        for (int s = 0; s < kStreams && want.released; ++s) {
            const int32_t i = signed16(get(dut->out_tick, kI + 16 * s, 16));
            const int32_t q = signed16(get(dut->out_tick, kQ + 16 * s, 16));
            if (i != want.y[s].i || q != want.y[s].q) {
                match = false;
                if (failed < 10)
                    std::printf("FAIL tick %d stream %d: got (%d, %d), model (%d, %d)\n", checked, s, i, q,
                                want.y[s].i, want.y[s].q);
            }
        }
        if (!match) {
            ++failed;
            if (failed < 10)
                std::printf("FAIL tick %d\n", checked);
        }
        ++checked;
    }

    void drain()
    {
        for (int k = 0; k < 64; ++k)
            dpd_cycle();
    }

    std::unique_ptr<Vdpd_engine> dut;
    std::unique_ptr<seginus::Config> config;
    std::vector<seginus::Predistorter> engines;
    std::deque<Expected> expected;
    bool paused = true;
    bool corrupt = false;
    long released_ticks = 0;
    long cycles = 0;
    long first_in = -1;
    long first_out = -1;
    int checked = 0;
    int failed = 0;
};

int32_t random_sample(std::mt19937& random)
{
    const int kind = random() % 8;
    if (kind == 0)
        return (random() & 1) ? 32767 : -32768;
    if (kind == 1)
        return static_cast<int32_t>(random() % 2048) - 1024;
    return static_cast<int32_t>(random() % 65536) - 32768;
}

int32_t random_gain(std::mt19937& random)
{
    const int kind = random() % 8;
    if (kind == 0)
        return (random() & 1) ? 65535 : -65536;
    return static_cast<int32_t>(random() % 131072) - 65536;
}

Tick random_tick(std::mt19937& random, int index)
{
    Tick tick;
    for (int s = 0; s < kStreams; ++s)
        tick.x[s] = {random_sample(random), random_sample(random)};
    tick.bank = static_cast<uint8_t>(random());
    tick.frame = static_cast<uint8_t>(index / 20);
    tick.frame_start = index % 20 == 0;
    tick.gap = (random() % 16) == 0;
    return tick;
}

}

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::mt19937 random(12345 + VARIANT);
    Bench bench;
    bench.corrupt = Verilated::commandArgsPlusMatch("bad_expected")[0] != '\0';
    bench.reset();

    // unity tables after configuration
    for (int k = 0; k < 400; ++k)
        bench.send(random_tick(random, k), 4);
    bench.drain();

    // random tables in both banks, then a pause and a new release
    for (int s = 0; s < kStreams; ++s)
        for (int m = 0; m < 4; ++m)
            for (int b = 0; b < 2; ++b)
                for (int k = 0; k < 256; ++k)
                    bench.write_table(s, m, b, k, random_gain(random), random_gain(random));
    bench.flush_writes();

    Tick idle;
    idle.released = false;
    for (int k = 0; k < 3; ++k)
        bench.send(idle, 4);
    for (int k = 0; k < 3000; ++k)
        bench.send(random_tick(random, k), (random() % 10 == 0) ? 4 + random() % 4 : 4);
    // the release unit plays at least three zero ticks before a release
    for (int k = 0; k < 3; ++k)
        bench.send(idle, 5);
    for (int k = 0; k < 500; ++k)
        bench.send(random_tick(random, k), 4);
    bench.drain();

    if (!bench.expected.empty()) {
        ++bench.failed;
        std::printf("FAIL %zu ticks never came out\n", bench.expected.size());
    }
    if (bench.checked <= 3000) {
        ++bench.failed;
        std::printf("FAIL only %d ticks checked\n", bench.checked);
    }
    std::printf("dpd_engine variant %d: latency %ld cycles, %d ticks checked\n", VARIANT,
                bench.first_out - bench.first_in, bench.checked);
    std::printf("engine_%c: %d passed, %d failed\n", VARIANT == 0 ? 'a' : 'b', bench.checked - bench.failed,
                bench.failed);
    return bench.failed == 0 ? 0 : 1;
}
