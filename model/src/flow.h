// Flow model of the record path, for gap estimates
#pragma once

#include <cstdint>
#include <vector>

#include "records.h"

namespace analyzer {

struct FlowSettings {
  uint32_t truncate_bytes = 256;
  double drain_bytes_per_second = 950e6;
  double core_hertz = 62.5e6;
};

struct FlowResult {
  uint64_t records = 0;
  uint64_t dropped_records = 0;
  uint64_t dropped_packets[2] = {0, 0};
  uint64_t dropped_symbol_times[2] = {0, 0};
  uint64_t gap_records = 0;
  bool any_gap = false;
  uint64_t first_gap_stamp = 0;
  uint64_t peak_staging_words = 0;
  uint64_t peak_fifo_words[2] = {0, 0};
  // Capture with drops turned into gap records, for the checker
  std::vector<Record> trace;
};

// Records of both directions, stamp order within each; start and end records are rebuilt
FlowResult run_flow(const std::vector<Record>& capture, const FlowSettings& settings);

}  // namespace analyzer
