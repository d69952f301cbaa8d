// Scrambler and CRCs
#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace analyzer {

class Lfsr {
 public:
  void reset() { state_ = 0xFFFF; }
  uint8_t next_byte();
  void advance() { next_byte(); }

 private:
  uint16_t state_ = 0xFFFF;
};

// Scrambling is its own inverse, so one routine serves both ends.
void scramble_lane(std::vector<uint16_t>& lane);

bool scrambler_self_check();

uint32_t crc32_update(uint32_t crc, uint8_t byte);
uint32_t lcrc32(const uint8_t* bytes, size_t count);
uint16_t crc16(const uint8_t* bytes, size_t count);

}  // namespace analyzer
