#pragma once

#include <cmath>
#include <cstdint>

namespace seginus {

struct Complex {
    int32_t i = 0;
    int32_t q = 0;
};

inline bool operator==(const Complex& a, const Complex& b) { return a.i == b.i && a.q == b.q; }
inline bool operator!=(const Complex& a, const Complex& b) { return !(a == b); }

// g++ defines >> on negative values as an arithmetic shift, which is the floor the formats need
inline int64_t asr(int64_t value, int shift) { return value >> shift; }

inline int64_t sat(int64_t value, int bits)
{
    const int64_t high = (int64_t(1) << (bits - 1)) - 1;
    const int64_t low = -high - 1;
    return value > high ? high : value < low ? low : value;
}

inline bool fits_signed(int64_t value, int bits)
{
    return value == sat(value, bits);
}

inline bool fits_unsigned(int64_t value, int bits)
{
    return value >= 0 && value < (int64_t(1) << bits);
}

inline uint64_t isqrt(uint64_t value)
{
    uint64_t root = static_cast<uint64_t>(std::sqrt(static_cast<double>(value)));
    while (root * root > value)
        --root;
    while ((root + 1) * (root + 1) <= value)
        ++root;
    return root;
}

struct Wide {
    int64_t re = 0;
    int64_t im = 0;
};

// sample (a + jb) times gain (c + jd) in the three-multiplier form of the DSP blocks
inline Wide cmul3(const Complex& sample, const Complex& gain)
{
    const int64_t a = sample.i, b = sample.q, c = gain.i, d = gain.q;
    const int64_t k1 = c * (a + b);
    const int64_t k2 = a * (d - c);
    const int64_t k3 = b * (c + d);
    return {k1 - k3, k1 + k2};
}

inline Wide cmul4(const Complex& sample, const Complex& gain)
{
    const int64_t a = sample.i, b = sample.q, c = gain.i, d = gain.q;
    return {a * c - b * d, a * d + b * c};
}

inline Complex round_shift(const Wide& value, int shift, int bits)
{
    const int64_t half = int64_t(1) << (shift - 1);
    return {static_cast<int32_t>(sat(asr(value.re + half, shift), bits)),
            static_cast<int32_t>(sat(asr(value.im + half, shift), bits))};
}

}
