#pragma once

#include <cstdint>
#include <cstdio>
#include <stdexcept>
#include <string>
#include <vector>

namespace seginus {

class LineReader {
public:
    LineReader(const std::string& path, const std::string& what);
    ~LineReader();

    // reads the next record of decimal integers, skipping blank lines and '#' comments
    bool next(std::vector<int64_t>& fields);
    // same, as text words
    bool next_words(std::vector<std::string>& words);

    int line() const { return line_; }
    [[noreturn]] void fail(const std::string& message) const;

private:
    bool fill_line();

    std::FILE* file_ = nullptr;
    bool owned_ = false;
    std::string what_;
    std::string text_;
    std::vector<char> buffer_;
    size_t start_ = 0;
    size_t end_ = 0;
    bool eof_ = false;
    int line_ = 0;
};

class Writer {
public:
    explicit Writer(const std::string& path);
    ~Writer();

    Writer& number(int64_t value);
    Writer& word(const char* text);
    void end_line();
    void close();

private:
    void flush();

    std::FILE* file_ = nullptr;
    bool owned_ = false;
    std::string path_;
    std::vector<char> buffer_;
    bool first_ = true;
};

}
