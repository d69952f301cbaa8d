// Model and testbench text files
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

#include "records.h"
#include "symbols.h"

namespace analyzer {

class FileError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

struct StreamLine {
  enum Kind { SYMBOLS, DOWN, UP } kind = SYMBOLS;
  SymbolTime symbols{};
  uint64_t down_length = 0;
};

struct BlockLine {
  enum Kind { BLOCK, DOWN, UP } kind = BLOCK;
  uint64_t stamp = 0;
  SymbolTime symbols[SYMBOL_TIMES_PER_BLOCK]{};
  uint32_t cause = 0;
};

void write_stream_file(const std::string& path, const std::vector<StreamLine>& lines,
                       const std::vector<std::string>& comments);
std::vector<StreamLine> read_stream_file(const std::string& path);

void write_block_file(const std::string& path, const std::vector<BlockLine>& lines,
                      const std::vector<std::string>& comments);
std::vector<BlockLine> read_block_file(const std::string& path);

void write_record_file(const std::string& path, const std::vector<Record>& records,
                       const std::vector<std::string>& comments);
// Each record carries the line it came from in lines, when given
std::vector<Record> read_record_file(const std::string& path, std::vector<size_t>* lines = nullptr);

// Plain or 0x-prefixed hexadecimal, or decimal for command-line values
uint64_t parse_number(const std::string& text);

}  // namespace analyzer
