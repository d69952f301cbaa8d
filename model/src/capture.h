// Whole-capture model: both directions, window and merge
#pragma once

#include <cstdint>
#include <vector>

#include "records.h"
#include "textfiles.h"

namespace analyzer {

struct DirectionResult {
  std::vector<Record> records;
  uint64_t symbol_times = 0;
  uint64_t end_stamp = 0;
  bool any_stamp = false;
};

struct CaptureSettings {
  uint32_t truncate_bytes = 256;
  uint64_t window_start = 0;
  bool window_end_given = false;
  uint64_t window_end = 0;
  uint32_t build_id = 0;
  uint32_t end_info = 2;
};

// Register semantics: bits 1..0 ignored, above 4096 reads as 4096
uint32_t effective_truncate(uint64_t bytes);

DirectionResult compress_direction(const std::vector<BlockLine>& blocks, int direction, uint32_t truncate_bytes);

// Stable merge by stamp, A first on equal stamps
std::vector<Record> merge_directions(const std::vector<Record>& a, const std::vector<Record>& b);

std::vector<Record> build_capture(const DirectionResult& a, const DirectionResult& b, const CaptureSettings& settings,
                                  uint64_t* window_end_used = nullptr);

Record make_start(uint64_t stamp, uint32_t truncate_bytes, uint32_t build_id);
Record make_end(uint64_t stamp, uint32_t info, uint64_t dropped_a, uint64_t dropped_b);

}  // namespace analyzer
