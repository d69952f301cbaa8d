// Scrambler and CRCs
#include "coding.h"

#include "symbols.h"

namespace analyzer {

uint8_t Lfsr::next_byte() {
  uint8_t value = 0;
  for (int i = 0; i < 8; ++i) {
    const int out = (state_ >> 15) & 1;
    state_ = uint16_t(state_ << 1);
    if (out) state_ ^= 0x0039;
    value |= uint8_t(out << i);
  }
  return value;
}

void scramble_lane(std::vector<uint16_t>& lane) {
  Lfsr lfsr;
  int training_left = 0;
  for (size_t i = 0; i < lane.size(); ++i) {
    const uint16_t symbol = lane[i];

    if (symbol == SYM_COM) {
      lfsr.reset();
      const bool training = i + 1 < lane.size() && (!is_k(lane[i + 1]) || lane[i + 1] == SYM_PAD);
      training_left = training ? 15 : 0;
      continue;
    }

    // Count a SKP inside a training set as one of its 15 symbols
    if (training_left > 0) {
      --training_left;
      if (symbol != SYM_SKP) lfsr.advance();
      continue;
    }
    if (symbol == SYM_SKP) continue;

    const uint8_t mask = lfsr.next_byte();
    if (!is_k(symbol)) lane[i] = uint16_t(symbol ^ mask);
  }
}

bool scrambler_self_check() {
  static const uint8_t expected[16] = {0xFF, 0x17, 0xC0, 0x14, 0xB2, 0xE7, 0x02, 0x82,
                                       0x72, 0x6E, 0x28, 0xA6, 0xBE, 0x6D, 0xBF, 0x8D};
  Lfsr lfsr;
  for (uint8_t byte : expected)
    if (lfsr.next_byte() != byte) return false;
  return true;
}

uint32_t crc32_update(uint32_t crc, uint8_t byte) {
  crc ^= byte;
  for (int i = 0; i < 8; ++i) crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
  return crc;
}

uint32_t lcrc32(const uint8_t* bytes, size_t count) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < count; ++i) crc = crc32_update(crc, bytes[i]);
  return ~crc;
}

uint16_t crc16(const uint8_t* bytes, size_t count) {
  uint16_t crc = 0xFFFF;
  for (size_t i = 0; i < count; ++i) {
    crc ^= bytes[i];
    for (int b = 0; b < 8; ++b) crc = (crc & 1) ? uint16_t((crc >> 1) ^ 0xD008) : uint16_t(crc >> 1);
  }
  return uint16_t(~crc);
}

}  // namespace analyzer
