#include "seginus/config.hpp"

#include <algorithm>
#include <cerrno>
#include <cmath>
#include <cstdlib>
#include <sstream>
#include <stdexcept>
#include <vector>

namespace seginus {

Config::Config()
{
    for (PassConfig& pass : pass) {
        for (auto& stream : pass.table) {
            for (int bank = 0; bank < kBanks; ++bank) {
                stream[0][bank].fill({kGainUnity, 0});
                stream[1][bank].fill({0, 0});
            }
        }
    }
    for (auto& stream : dpd) {
        for (int bank = 0; bank < kBanks; ++bank) {
            stream[0][bank].fill({kGainUnity, 0});
            for (int tap = 1; tap < kPredistorterTaps; ++tap)
                stream[tap][bank].fill({0, 0});
        }
    }
    for (Complex& gain : trim)
        gain = {kGainUnity, 0};
}

void expand_table(const Complex coefficient[3], GainTable& table)
{
    for (int i = 0; i < kTableSize; ++i) {
        const int64_t u = (2 * i + 1) * 128;
        const int64_t u2 = asr(u * u, 16);
        auto part = [&](int64_t c0, int64_t c1, int64_t c2) {
            return static_cast<int32_t>(sat(c0 + asr(c1 * u, 16) + asr(c2 * u2, 16), 17));
        };
        table[i] = {part(coefficient[0].i, coefficient[1].i, coefficient[2].i),
                    part(coefficient[0].q, coefficient[1].q, coefficient[2].q)};
    }
}

std::array<uint16_t, kTableSize> scale_table(uint32_t t, uint32_t t2, unsigned k)
{
    std::array<uint16_t, kTableSize> table{};
    for (int index = 0; index < kTableSize; ++index) {
        const double magnitude = std::sqrt(double(t2) + (index + 0.5) * std::ldexp(1.0, static_cast<int>(k)));
        const double value = std::round(4096.0 * (1.0 - double(t) / magnitude));
        table[index] = static_cast<uint16_t>(std::clamp(value, 0.0, 4095.0));
    }
    return table;
}

namespace {

class Record {
public:
    Record(const std::string& text, int line) : line_(line)
    {
        std::istringstream in(text);
        std::string word;
        while (in >> word)
            words_.push_back(word);
    }

    [[noreturn]] void fail(const std::string& what) const
    {
        throw std::runtime_error("config line " + std::to_string(line_) + ": " + what);
    }

    size_t size() const { return words_.size(); }
    const std::string& word(size_t index) const { return words_.at(index); }

    void expect(size_t count) const
    {
        if (words_.size() != count)
            fail("expected " + std::to_string(count) + " fields, found " + std::to_string(words_.size()));
    }

    int64_t number(size_t index, int64_t low, int64_t high) const
    {
        const std::string& text = words_.at(index);
        errno = 0;
        char* end = nullptr;
        const long long value = std::strtoll(text.c_str(), &end, 10);
        if (text.empty() || *end != '\0' || errno == ERANGE)
            fail("'" + text + "' is not a decimal integer");
        if (value < low || value > high)
            fail(text + " is outside " + std::to_string(low) + " to " + std::to_string(high));
        return value;
    }

    int64_t signed_field(size_t index, int bits) const
    {
        return number(index, -(int64_t(1) << (bits - 1)), (int64_t(1) << (bits - 1)) - 1);
    }

    int64_t unsigned_field(size_t index, int bits) const
    {
        return number(index, 0, (int64_t(1) << bits) - 1);
    }

private:
    std::vector<std::string> words_;
    int line_;
};

void read_table(const Record& record, size_t first, GainTable& table)
{
    record.expect(first + 2 * kTableSize);
    for (int k = 0; k < kTableSize; ++k)
        table[k] = {static_cast<int32_t>(record.signed_field(first + 2 * k, 17)),
                    static_cast<int32_t>(record.signed_field(first + 2 * k + 1, 17))};
}

void read_pass(const Record& record, PassConfig& pass)
{
    if (record.size() < 2)
        record.fail("missing field");
    const std::string& field = record.word(1);

    if (field == "enable") {
        record.expect(3);
        pass.enable = record.number(2, 0, 1) != 0;
    } else if (field == "t") {
        record.expect(3);
        pass.t = static_cast<uint32_t>(record.unsigned_field(2, 17));
    } else if (field == "t2") {
        record.expect(3);
        pass.t2 = static_cast<uint32_t>(record.unsigned_field(2, 32));
    } else if (field == "k") {
        record.expect(3);
        pass.k = static_cast<unsigned>(record.unsigned_field(2, 5));
    } else if (field == "pulse") {
        record.expect(2 + pass.pulse.size());
        for (size_t k = 0; k < pass.pulse.size(); ++k)
            pass.pulse[k] = static_cast<int32_t>(record.signed_field(2 + k, 12));
    } else if (field == "scale") {
        record.expect(2 + kTableSize);
        for (int k = 0; k < kTableSize; ++k)
            pass.scale[k] = static_cast<uint16_t>(record.unsigned_field(2 + k, 12));
    } else if (field == "table" || field == "poly") {
        if (record.size() < 5)
            record.fail("missing stream, tap or bank");
        const int stream = static_cast<int>(record.number(2, 0, kStreams - 1));
        const int tap = static_cast<int>(record.number(3, 0, kPredictorTaps - 1));
        const int bank = static_cast<int>(record.number(4, 0, kBanks - 1));
        GainTable& table = pass.table[stream][tap][bank];
        if (field == "table") {
            read_table(record, 5, table);
        } else {
            record.expect(11);
            Complex coefficient[3];
            for (int c = 0; c < 3; ++c)
                coefficient[c] = {static_cast<int32_t>(record.signed_field(5 + 2 * c, 24)),
                                  static_cast<int32_t>(record.signed_field(6 + 2 * c, 24))};
            expand_table(coefficient, table);
        }
    } else {
        record.fail("unknown field '" + field + "'");
    }
}

}

void read_config(std::istream& in, Config& config)
{
    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        ++line;
        const size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        const Record record(text, line);
        if (record.size() == 0)
            continue;

        const std::string& key = record.word(0);
        if (key == "variant") {
            record.expect(2);
            config.variant = static_cast<int>(record.number(1, 0, 1));
        } else if (key == "cfr1" || key == "cfr2") {
            read_pass(record, config.pass[key == "cfr1" ? 0 : 1]);
        } else if (key == "dpd") {
            if (record.size() < 5 || record.word(1) != "table")
                record.fail("expected 'dpd table <stream> <tap> <bank>'");
            const int stream = static_cast<int>(record.number(2, 0, kStreams - 1));
            const int tap = static_cast<int>(record.number(3, 0, kPredistorterTaps - 1));
            const int bank = static_cast<int>(record.number(4, 0, kBanks - 1));
            read_table(record, 5, config.dpd[stream][tap][bank]);
        } else if (key == "trim") {
            record.expect(4);
            const int stream = static_cast<int>(record.number(1, 0, kStreams - 1));
            config.trim[stream] = {static_cast<int32_t>(record.signed_field(2, 17)),
                                   static_cast<int32_t>(record.signed_field(3, 17))};
        } else {
            record.fail("unknown record '" + key + "'");
        }
    }
    if (in.bad())
        throw std::runtime_error("config: read error");
}

}
