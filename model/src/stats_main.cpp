// Compression and gap statistics command
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>

#include "capture.h"
#include "coding.h"
#include "flow.h"
#include "options.h"
#include "traffic.h"

using namespace analyzer;

namespace {

constexpr double SYMBOL_TIMES_PER_SECOND = 250e6;

struct Row {
  std::string mix;
  uint64_t symbol_times = 0;
  uint64_t records = 0;
  uint64_t record_bytes = 0;
  double ratio = 0;
  double records_per_second = 0;
  double bytes_per_second = 0;
  FlowResult flow;
};

std::string fixed(double value, int digits) {
  char text[64];
  std::snprintf(text, sizeof text, "%.*f", digits, value);
  return text;
}

std::string grouped(uint64_t value) {
  std::string digits = std::to_string(value);
  for (int i = int(digits.size()) - 3; i > 0; i -= 3) digits.insert(size_t(i), ",");
  return digits;
}

std::string table(const std::vector<Row>& rows, uint64_t symbol_times, uint32_t truncate) {
  std::ostringstream text;
  const double duration_ms = double(symbol_times) / SYMBOL_TIMES_PER_SECOND * 1e3;
  text << "Model statistics\n================\n\n"
       << "Each mix was generated for " << grouped(symbol_times) << " symbol times per direction ("
       << fixed(duration_ms, 3) << " ms at 250 M symbol times/s) and run through the reference model with a "
       << "payload truncation length of " << truncate << " bytes. The compression ratio is the symbol bytes of "
       << "both directions (4 bytes per symbol time) over the record bytes written. Record rates are at line "
       << "rate over the same time.\n\n"
       << "The gap figures come from a flow model of the record path, not from the RTL. It admits records "
       << "into per-direction record FIFOs of 8,192 data words and 1,024 headers, merges at most one record per "
       << "direction per 16 ns cycle in stamp order, packs 16 words per cycle into 192 KB of staging and drains "
       << "staging at 950 MB/s. The figures cover the duration stated above.\n\n"
       << ".. list-table::\n   :header-rows: 1\n\n"
       << "   * - Mix\n     - Records\n     - Record bytes\n     - Compression ratio\n"
       << "     - Records/s (M)\n     - MB/s\n     - First gap (us)\n     - Dropped packets\n"
       << "     - Dropped symbol times\n     - Records dropped (%)\n     - Gap records\n";
  for (const auto& row : rows) {
    const FlowResult& flow = row.flow;
    const std::string first_gap =
        flow.any_gap ? fixed(double(flow.first_gap_stamp) * 4e-3, 2) : std::string("none");
    const double dropped_share = row.records ? 100.0 * double(flow.dropped_records) / double(row.records) : 0;
    text << "   * - " << row.mix << "\n     - " << grouped(row.records) << "\n     - " << grouped(row.record_bytes)
         << "\n     - " << fixed(row.ratio, 1) << "\n     - " << fixed(row.records_per_second / 1e6, 2)
         << "\n     - " << fixed(row.bytes_per_second / 1e6, 1) << "\n     - " << first_gap << "\n     - "
         << grouped(flow.dropped_packets[0] + flow.dropped_packets[1]) << "\n     - "
         << grouped(flow.dropped_symbol_times[0] + flow.dropped_symbol_times[1]) << "\n     - "
         << fixed(dropped_share, 2) << "\n     - " << grouped(flow.gap_records) << "\n";
  }
  return text.str();
}

}  // namespace

int main(int argc, char** argv) {
  try {
    Options options(argc, argv, {"mix", "seed", "symbol-times", "truncate", "output", "keep"}, {"help"});
    if (options.has("help") || !options.positional().empty()) {
      std::cerr << "usage: stats --mix NAME [--mix NAME ...] [--seed N] [--symbol-times N] [--truncate BYTES]\n"
                   "             [--output FILE] [--keep DIRECTORY]\n";
      return 2;
    }
    if (!scrambler_self_check()) {
      std::cerr << "stats: scrambler self-check failed\n";
      return 1;
    }

    std::vector<std::string> mixes = options.all("mix");
    if (mixes.empty()) mixes = {"b2b_min_tlp", "typical", "dllp_flood", "idle", "mw256_65"};
    const uint64_t symbol_times = options.number("symbol-times", 1000000);
    const uint32_t truncate = effective_truncate(options.number("truncate", 256));
    const std::string keep = options.text("keep");

    std::vector<Row> rows;
    for (const auto& mix : mixes) {
      std::cerr << "stats: generating " << mix << "\n";
      GeneratorSettings settings;
      settings.mix = mix;
      settings.seed = options.number("seed", 1);
      settings.symbol_times = symbol_times;
      GeneratedDirection generated[2];
      generate(settings, generated);

      std::cerr << "stats: modelling " << mix << "\n";
      DirectionResult results[2];
      for (int d = 0; d < 2; ++d) results[d] = compress_direction(generated[d].blocks, d, truncate);
      CaptureSettings capture_settings;
      capture_settings.truncate_bytes = truncate;
      const auto capture = build_capture(results[0], results[1], capture_settings);

      Row row;
      row.mix = mix;
      row.symbol_times = results[0].symbol_times + results[1].symbol_times;
      for (const auto& record : capture) {
        if (record.type() == REC_START || record.type() == REC_END) continue;
        ++row.records;
        row.record_bytes += 4 * record.words.size();
      }
      row.ratio = row.record_bytes ? 4.0 * double(row.symbol_times) / double(row.record_bytes) : 0;
      const double seconds = double(std::max(results[0].symbol_times, results[1].symbol_times)) / SYMBOL_TIMES_PER_SECOND;
      row.records_per_second = double(row.records) / seconds;
      row.bytes_per_second = double(row.record_bytes) / seconds;

      std::cerr << "stats: running the flow model on " << row.records << " records\n";
      FlowSettings flow_settings;
      flow_settings.truncate_bytes = truncate;
      row.flow = run_flow(capture, flow_settings);
      std::cerr << "stats: " << mix << ": ratio " << fixed(row.ratio, 1) << ", "
                << fixed(row.bytes_per_second / 1e6, 1) << " MB/s, " << row.flow.dropped_records
                << " records dropped, peak staging " << row.flow.peak_staging_words * 4 << " bytes\n";

      if (!keep.empty()) {
        const std::string stem = keep + "/" + mix;
        for (int d = 0; d < 2; ++d) write_block_file(stem + (d ? "_b" : "_a") + ".blocks", generated[d].blocks, generated[d].notes);
        write_record_file(stem + ".records", capture, {"model records, mix " + mix});
        write_record_file(stem + ".flow_trace", row.flow.trace, {"flow-model trace with gap records, mix " + mix});
        std::cerr << "stats: kept " << stem << ".blocks, .records and .flow_trace\n";
      }
      rows.push_back(row);
    }

    const std::string text = table(rows, symbol_times, truncate);
    std::cout << text;
    if (options.has("output")) {
      std::ofstream output(options.text("output"));
      output << text;
      if (!output) throw FileError("cannot write " + options.text("output"));
      std::cerr << "stats: wrote " << options.text("output") << "\n";
    }
    return 0;
  } catch (const std::exception& error) {
    std::cerr << "stats: " << error.what() << "\n";
    return 1;
  }
}
