// Symbol-time parser
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "symbols.h"

namespace analyzer {

struct Element {
  enum Kind { IDLE, JUNK, SKP, TLP, DLLP, OS } kind = IDLE;
  uint64_t stamp = 0;
  uint32_t symbol_times = 0;

  // TLP
  uint32_t flags = 0;
  uint32_t sequence = 0;
  bool cut = false;
  int header_words = 3;
  std::vector<uint32_t> body;

  // DLLP
  uint32_t dllp_word = 0;
  bool dllp_ok = true;

  // Ordered set, symbols kept for 16-symbol-time sets that start with COM
  int os_kind = 0;
  bool os_long = false;
  std::array<uint16_t, 16> os_symbols{};
};

class Parser {
 public:
  void push(const SymbolTime& symbols, uint64_t stamp, int block_index, std::vector<Element>& out);

  // Close whatever is open, for link-down and end of input
  void flush(std::vector<Element>& out);

 private:
  enum State { OUTSIDE, IN_TLP, IN_DLLP, OS_FIRST, OS_FIXED, IN_SKP };

  void start(const SymbolTime& symbols, uint64_t stamp, std::vector<Element>& out);
  void close_tlp(uint16_t end_symbol, bool cut, std::vector<Element>& out);
  void emit_junk(std::vector<Element>& out);
  void emit(std::vector<Element>& out);

  State state_ = OUTSIDE;
  Element current_;
  std::vector<uint8_t> tlp_bytes_;
  std::array<uint8_t, 4> dllp_bytes_{};
  bool dllp_bad_ = false;
  int os_remaining_ = 0;
  int skp_symbol_times_ = 0;
  int block_index_ = 0;
  int tlp_start_index_ = 0;
};

}  // namespace analyzer
