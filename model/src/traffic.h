// Stimulus generator
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "textfiles.h"

namespace analyzer {

struct GeneratorSettings {
  uint64_t seed = 1;
  std::string mix = "short";
  uint64_t symbol_times = 20000;
  uint64_t base = 0;
  std::array<std::array<uint32_t, 4>, 2> skew{};
  bool down_given = false;
  std::vector<uint64_t> down_at;  // traffic symbol times, in order
  uint64_t down_length = 400;
  uint64_t training = 0;
  bool retraining_given = false;
  uint64_t retraining = 0;  // after each link-up, training when not given
  bool end_down = false;     // the last link-down ends the stream of each direction that goes down
  int down_direction = 0;  // 0 A, 1 B, 2 both
  std::string partial_kind;  // ts1, eios or dllp cut by each link-down, none when empty
  uint32_t partial_length = 0;
};

struct GeneratedDirection {
  std::vector<StreamLine> logical;
  std::vector<StreamLine> wire;
  std::vector<BlockLine> blocks;
  std::vector<std::string> notes;
  uint64_t tlps = 0, dllps = 0, ordered_sets = 0, skp_sets = 0, idle_symbol_times = 0, errors = 0;
};

constexpr uint32_t LINK_DOWN_CAUSE = 0x02;

const std::vector<std::string>& mix_names();

// Throws FileError on bad settings
void generate(const GeneratorSettings& settings, GeneratedDirection out[2]);

}  // namespace analyzer
