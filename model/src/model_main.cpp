// Reference model command
#include <cstdio>
#include <iostream>

#include "capture.h"
#include "coding.h"
#include "options.h"
#include "textfiles.h"

using namespace analyzer;

static int usage() {
  std::cerr << "usage: model [--truncate BYTES] [--t0 STAMP] [--t1 STAMP] [--build-id ID] [--end-info BITS] BLOCKS_A BLOCKS_B RECORDS\n"
               "       model --decode RECORDS\n";
  return 2;
}

static int decode(const std::string& path) {
  std::vector<size_t> lines;
  const auto records = read_record_file(path, &lines);
  std::cerr << "model: decoding " << records.size() << " records from " << path << "\n";
  int malformed = 0;
  for (size_t i = 0; i < records.size(); ++i) {
    const auto& record = records[i];
    const bool padding = !record.words.empty() && record.words[0] == 0;
    std::string text = padding ? "padding" : describe_record(record);
    if (!padding && !record_problem(record).empty()) ++malformed;
    std::printf("%6zu %s\n", i, text.c_str());
  }
  if (malformed) {
    std::cerr << "model: " << malformed << " malformed records\n";
    return 1;
  }
  return 0;
}

int main(int argc, char** argv) {
  try {
    Options options(argc, argv, {"truncate", "t0", "t1", "build-id", "end-info", "decode"}, {"help"});
    if (options.has("help")) return usage();
    if (options.has("decode")) return decode(options.text("decode"));
    if (options.positional().size() != 3) return usage();

    if (!scrambler_self_check()) {
      std::cerr << "model: scrambler self-check failed\n";
      return 1;
    }

    CaptureSettings settings;
    settings.truncate_bytes = uint32_t(options.number("truncate", 256));
    settings.window_start = options.number("t0", 0) & STAMP_MASK;
    settings.window_end_given = options.has("t1");
    settings.window_end = options.number("t1", 0) & STAMP_MASK;
    settings.build_id = uint32_t(options.number("build-id", 0));
    settings.end_info = uint32_t(options.number("end-info", 2));
    if (options.number("truncate", 256) > 4096)
      std::cerr << "model: truncation above 4096 bytes is taken as 4096\n";

    const auto& files = options.positional();
    DirectionResult results[2];
    for (int direction = 0; direction < 2; ++direction) {
      std::cerr << "model: reading direction " << "AB"[direction] << " from " << files[size_t(direction)] << "\n";
      const auto blocks = read_block_file(files[size_t(direction)]);
      results[direction] = compress_direction(blocks, direction, settings.truncate_bytes);
      std::cerr << "model: direction " << "AB"[direction] << ": " << results[direction].symbol_times
                << " symbol times, " << results[direction].records.size() << " records\n";
    }

    uint64_t window_end = 0;
    const auto capture = build_capture(results[0], results[1], settings, &window_end);
    if (settings.window_end_given) {
      for (int direction = 0; direction < 2; ++direction)
        if (results[direction].end_stamp < window_end)
          std::cerr << "model: warning: direction " << "AB"[direction]
                    << " input ends before T1, so its last record may be cut short\n";
    }

    char window[96];
    std::snprintf(window, sizeof window, "window %012llx to %012llx, truncate %u",
                  (unsigned long long)settings.window_start, (unsigned long long)window_end,
                  effective_truncate(settings.truncate_bytes));
    write_record_file(files[2], capture, {window});
    std::cerr << "model: wrote " << capture.size() << " records to " << files[2] << "\n";
    return 0;
  } catch (const std::exception& error) {
    std::cerr << "model: " << error.what() << "\n";
    return 1;
  }
}
