#include "text_io.hpp"

#include <cctype>
#include <cerrno>
#include <cstdlib>
#include <cstring>

namespace seginus {

LineReader::LineReader(const std::string& path, const std::string& what) : what_(what), buffer_(1 << 20)
{
    if (path == "-") {
        file_ = stdin;
    } else {
        file_ = std::fopen(path.c_str(), "rb");
        owned_ = true;
        if (!file_)
            throw std::runtime_error(what + ": cannot open " + path + ": " + std::strerror(errno));
    }
}

LineReader::~LineReader()
{
    if (owned_ && file_)
        std::fclose(file_);
}

void LineReader::fail(const std::string& message) const
{
    throw std::runtime_error(what_ + " line " + std::to_string(line_) + ": " + message);
}

bool LineReader::fill_line()
{
    text_.clear();
    for (;;) {
        if (start_ == end_) {
            if (eof_)
                return !text_.empty();
            end_ = std::fread(buffer_.data(), 1, buffer_.size(), file_);
            start_ = 0;
            if (end_ == 0) {
                if (std::ferror(file_))
                    throw std::runtime_error(what_ + ": read error");
                eof_ = true;
                return !text_.empty();
            }
        }
        const char* begin = buffer_.data() + start_;
        const void* newline = std::memchr(begin, '\n', end_ - start_);
        if (newline) {
            const size_t length = static_cast<const char*>(newline) - begin;
            text_.append(begin, length);
            start_ += length + 1;
            return true;
        }
        text_.append(begin, end_ - start_);
        start_ = end_;
    }
}

bool LineReader::next_words(std::vector<std::string>& words)
{
    for (;;) {
        words.clear();
        if (!fill_line())
            return false;
        ++line_;
        const size_t hash = text_.find('#');
        if (hash != std::string::npos)
            text_.erase(hash);
        size_t position = 0;
        while (position < text_.size()) {
            while (position < text_.size() && std::isspace(static_cast<unsigned char>(text_[position])))
                ++position;
            size_t stop = position;
            while (stop < text_.size() && !std::isspace(static_cast<unsigned char>(text_[stop])))
                ++stop;
            if (stop > position)
                words.emplace_back(text_, position, stop - position);
            position = stop;
        }
        if (!words.empty())
            return true;
    }
}

bool LineReader::next(std::vector<int64_t>& fields)
{
    for (;;) {
        fields.clear();
        if (!fill_line())
            return false;
        ++line_;
        const char* p = text_.c_str();
        for (;;) {
            while (*p == ' ' || *p == '\t' || *p == '\r')
                ++p;
            if (*p == '\0' || *p == '#')
                break;
            bool negative = false;
            if (*p == '-' || *p == '+')
                negative = *p++ == '-';
            if (*p < '0' || *p > '9')
                fail("expected a decimal integer");
            int64_t value = 0;
            while (*p >= '0' && *p <= '9') {
                if (value > (INT64_MAX - 9) / 10)
                    fail("integer out of range");
                value = value * 10 + (*p++ - '0');
            }
            if (*p != '\0' && *p != ' ' && *p != '\t' && *p != '\r' && *p != '#')
                fail("expected a decimal integer");
            fields.push_back(negative ? -value : value);
        }
        if (!fields.empty())
            return true;
    }
}

Writer::Writer(const std::string& path) : path_(path)
{
    buffer_.reserve(1 << 20);
    if (path == "-") {
        file_ = stdout;
    } else {
        file_ = std::fopen(path.c_str(), "wb");
        owned_ = true;
        if (!file_)
            throw std::runtime_error("cannot create " + path + ": " + std::strerror(errno));
    }
}

Writer::~Writer()
{
    if (file_) {
        try {
            close();
        } catch (...) {
        }
    }
}

Writer& Writer::number(int64_t value)
{
    if (!first_)
        buffer_.push_back(' ');
    first_ = false;
    char digits[24];
    int count = 0;
    uint64_t magnitude = value < 0 ? 0 - static_cast<uint64_t>(value) : static_cast<uint64_t>(value);
    do {
        digits[count++] = static_cast<char>('0' + magnitude % 10);
        magnitude /= 10;
    } while (magnitude);
    if (value < 0)
        buffer_.push_back('-');
    while (count)
        buffer_.push_back(digits[--count]);
    return *this;
}

Writer& Writer::word(const char* text)
{
    if (!first_)
        buffer_.push_back(' ');
    first_ = false;
    buffer_.insert(buffer_.end(), text, text + std::strlen(text));
    return *this;
}

void Writer::end_line()
{
    buffer_.push_back('\n');
    first_ = true;
    if (buffer_.size() > (1 << 20) - 4096)
        flush();
}

void Writer::flush()
{
    if (!buffer_.empty() && std::fwrite(buffer_.data(), 1, buffer_.size(), file_) != buffer_.size())
        throw std::runtime_error("write error on " + path_);
    buffer_.clear();
}

void Writer::close()
{
    if (!file_)
        return;
    flush();
    const bool failed = owned_ ? std::fclose(file_) != 0 : std::fflush(file_) != 0;
    file_ = nullptr;
    if (failed)
        throw std::runtime_error("write error on " + path_);
}

}
