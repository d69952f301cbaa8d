// Trace checker command
#include <algorithm>
#include <cstdio>
#include <iostream>

#include "options.h"
#include "records.h"
#include "textfiles.h"

using namespace analyzer;

namespace {

struct Entry {
  size_t index;
  const Record* record;
};

class Checker {
 public:
  Checker(const std::vector<Record>& trace, const std::vector<Record>& model, uint64_t link_slack)
      : trace_(trace), model_(model), link_slack_(link_slack) {}

  void run();
  size_t passed() const { return passed_; }
  size_t failed() const { return failed_; }

 private:
  void fail(size_t index, const std::string& why) {
    std::printf("FAIL record %zu: %s\n", index, why.c_str());
    ++failed_;
  }
  bool same(const Record& trace, const Record& model) const;
  void check_direction(int direction, const std::vector<Entry>& trace, const std::vector<Entry>& model);
  static std::string show(const Record& record) { return describe_record(record); }

  const std::vector<Record>& trace_;
  const std::vector<Record>& model_;
  uint64_t link_slack_;
  size_t passed_ = 0;
  size_t failed_ = 0;
  uint64_t dropped_[2] = {0, 0};
  std::vector<bool> bad_;
};

bool Checker::same(const Record& trace, const Record& model) const {
  const bool link = model.type() == REC_LINK_DOWN || model.type() == REC_LINK_UP;
  if (!link || link_slack_ == 0) return trace.words == model.words;
  if (trace.type() != model.type() || trace.direction() != model.direction() || trace.length() != model.length())
    return false;
  const uint64_t a = trace.stamp(), b = model.stamp();
  return (a > b ? a - b : b - a) <= link_slack_;
}

void Checker::check_direction(int direction, const std::vector<Entry>& trace, const std::vector<Entry>& model) {
  constexpr size_t WINDOW = 1024;
  std::vector<bool> matched(model.size(), false);
  size_t next = 0;
  bool after_gap = false;
  bool covered_by_bad_gap = false;

  for (size_t t = 0; t < trace.size(); ++t) {
    const size_t index = trace[t].index;
    const Record& record = *trace[t].record;

    // Match a gap record against the model records it replaces
    if (record.type() == REC_GAP) {
      const uint64_t packets = record.words[3], symbol_times = record.words[4];
      dropped_[direction] += packets;
      bool good = true;
      if (after_gap) {
        fail(index, "second gap record in a row");
        good = false;
      }
      after_gap = true;
      if (next >= model.size()) {
        fail(index, "gap record after the last model record");
        bad_[index] = true;
        continue;
      }
      if (record.stamp() != model[next].record->stamp()) {
        char text[128];
        std::snprintf(text, sizeof text, "gap stamp %012llx, first dropped model record %zu has %012llx",
                      (unsigned long long)record.stamp(), model[next].index,
                      (unsigned long long)model[next].record->stamp());
        fail(index, text);
        good = false;
      }
      uint64_t sum_packets = 0, sum_symbols = 0;
      size_t end = next;
      while (end < model.size() && sum_symbols < symbol_times) {
        const Record& dropped = *model[end].record;
        if (record_symbol_times(dropped) == 0) break;
        sum_packets += record_packets(dropped);
        sum_symbols += record_symbol_times(dropped);
        ++end;
      }
      if (end == next || sum_symbols != symbol_times || sum_packets != packets) {
        char text[200];
        std::snprintf(text, sizeof text,
                      "gap counts %llu packets, %llu symbol times do not match model records from %zu "
                      "(%llu packets, %llu symbol times over %zu records)",
                      (unsigned long long)packets, (unsigned long long)symbol_times, model[next].index,
                      (unsigned long long)sum_packets, (unsigned long long)sum_symbols, end - next);
        fail(index, text);
        good = false;
      }
      if (good) {
        ++passed_;
        for (size_t k = next; k < end; ++k) matched[k] = true;
        next = end;
      } else {
        // Leave the position alone so the next record finds its own place
        bad_[index] = true;
        covered_by_bad_gap = true;
      }
      continue;
    }
    after_gap = false;

    if (next < model.size() && same(record, *model[next].record)) {
      ++passed_;
      matched[next++] = true;
      covered_by_bad_gap = false;
      continue;
    }
    bad_[index] = true;

    // Find the record among the unmatched model records nearby
    const size_t low = next > WINDOW ? next - WINDOW : 0;
    const size_t high = std::min(model.size(), next + WINDOW);
    size_t found = model.size();
    for (size_t k = low; k < high && found == model.size(); ++k)
      if (!matched[k] && same(record, *model[k].record)) found = k;

    if (found < next) {
      fail(index, "record out of place, it is model record " + std::to_string(model[found].index) + ": " +
                      show(record));
      matched[found] = true;
    } else if (found < model.size()) {
      if (covered_by_bad_gap) {
        fail(index, "record follows a bad gap record: " + show(record));
      } else {
        char text[200];
        std::snprintf(text, sizeof text, "model records %zu to %zu missing with no gap record ahead of %s",
                      model[next].index, model[found - 1].index, show(record).c_str());
        fail(index, text);
      }
      matched[found] = true;
      next = found + 1;
    } else if (next < model.size()) {
      fail(index, "got " + show(record) + ", model record " + std::to_string(model[next].index) + " is " +
                      show(*model[next].record));
      matched[next++] = true;
    } else {
      fail(index, "extra record " + show(record));
    }
    covered_by_bad_gap = false;
  }

  // Report model records never seen
  size_t missing = 0, first_missing = 0;
  for (size_t k = 0; k < model.size(); ++k)
    if (!matched[k] && k >= next && missing++ == 0) first_missing = k;
  if (missing) {
    char text[160];
    std::snprintf(text, sizeof text, "direction %c: %zu model records from %zu missing at the end with no gap record",
                  "AB"[direction], missing, model[first_missing].index);
    fail(trace_.empty() ? 0 : trace_.size() - 1, text);
  }
}

void Checker::run() {
  bad_.assign(trace_.size(), false);
  if (model_.size() < 2 || model_.front().type() != REC_START || model_.back().type() != REC_END)
    throw FileError("model file does not begin with capture start and end with capture end");
  for (const auto& record : model_)
    if (!record_problem(record).empty()) throw FileError("model file has a malformed record");

  // Find the end record, ignoring padding after it
  size_t count = trace_.size();
  size_t end = trace_.size();
  for (size_t i = 0; i < trace_.size(); ++i)
    if (!trace_[i].words.empty() && trace_[i].words[0] != 0 && trace_[i].type() == REC_END) end = i;
  if (end < trace_.size()) {
    for (size_t i = end + 1; i < trace_.size(); ++i) {
      bool padding = true;
      for (uint32_t word : trace_[i].words) padding = padding && word == 0;
      if (!padding) fail(i, "data after capture end");
    }
    count = end + 1;
  }

  // Check each record's form
  std::vector<bool> usable(count, true);
  for (size_t i = 0; i < count; ++i) {
    const std::string problem = record_problem(trace_[i]);
    if (!problem.empty()) {
      fail(i, "malformed: " + problem);
      usable[i] = false;
    }
  }
  if (count == 0 || !usable[0] || trace_[0].type() != REC_START) {
    fail(0, "trace does not begin with a capture start record");
  } else if (trace_[0].words != model_.front().words) {
    fail(0, "capture start " + show(trace_[0]) + ", model " + show(model_.front()));
    bad_[0] = true;
  }
  if (end == trace_.size()) fail(count ? count - 1 : 0, "trace has no capture end record");

  // Check merge order
  for (size_t i = 1; i < count; ++i) {
    if (!usable[i] || !usable[i - 1]) continue;
    const Record& previous = trace_[i - 1];
    const Record& current = trace_[i];
    const bool framing = previous.type() == REC_START || current.type() == REC_END;
    if (current.stamp() < previous.stamp()) {
      char text[96];
      std::snprintf(text, sizeof text, "stamp %012llx below previous %012llx", (unsigned long long)current.stamp(),
                    (unsigned long long)previous.stamp());
      fail(i, text);
      bad_[i] = true;
    } else if (!framing && current.stamp() == previous.stamp() && previous.direction() == 1 &&
               current.direction() == 0) {
      fail(i, "equal stamps with B ahead of A");
      bad_[i] = true;
    }
  }

  // Walk each direction against the model
  for (int direction = 0; direction < 2; ++direction) {
    std::vector<Entry> trace_entries, model_entries;
    for (size_t i = 1; i < count; ++i) {
      if (!usable[i] || i == end) continue;
      const Record& record = trace_[i];
      if (record.type() == REC_START || record.type() == REC_END) {
        fail(i, "capture start or end record inside the trace");
        continue;
      }
      if (record.direction() == direction) trace_entries.push_back({i, &record});
    }
    for (size_t i = 1; i + 1 < model_.size(); ++i)
      if (model_[i].direction() == direction) model_entries.push_back({i, &model_[i]});
    check_direction(direction, trace_entries, model_entries);
  }

  // Check the end record against the model and the gap totals
  if (end < trace_.size() && usable[end]) {
    const Record& record = trace_[end];
    const Record& expected = model_.back();
    bool good = true;
    if (record.stamp() != expected.stamp()) {
      fail(end, "capture end stamp differs from model " + show(expected));
      good = false;
    }
    if ((record.info() & ~1u) != (expected.info() & ~1u)) {
      fail(end, "capture end info differs from model");
      good = false;
    }
    if (record.words[3] != uint32_t(dropped_[0]) || record.words[4] != uint32_t(dropped_[1])) {
      fail(end, "capture end drop counts differ from the sums of the gap records (A " + std::to_string(dropped_[0]) +
                    ", B " + std::to_string(dropped_[1]) + ")");
      good = false;
    }
    if (good) ++passed_;
  }
  if (count && usable[0] && trace_[0].type() == REC_START && !bad_[0]) ++passed_;
}

}  // namespace

int main(int argc, char** argv) {
  try {
    Options options(argc, argv, {"link-slack"}, {"help"});
    if (options.has("help") || options.positional().size() != 2) {
      std::cerr << "usage: check [--link-slack UNITS] TRACE MODEL_RECORDS\n";
      return 2;
    }
    const std::string trace_path = options.positional()[0];
    const std::string model_path = options.positional()[1];
    std::cerr << "check: reading trace " << trace_path << "\n";
    const auto trace = read_record_file(trace_path);
    std::cerr << "check: reading model records " << model_path << "\n";
    const auto model = read_record_file(model_path);
    std::cerr << "check: comparing " << trace.size() << " trace records against " << model.size()
              << " model records\n";

    Checker checker(trace, model, options.number("link-slack", 0));
    checker.run();
    std::printf("%zu passed, %zu failed\n", checker.passed(), checker.failed());
    return checker.failed() || checker.passed() == 0 ? 1 : 0;
  } catch (const std::exception& error) {
    std::cerr << "check: " << error.what() << "\n";
    std::printf("0 passed, 1 failed\n");
    return 1;
  }
}
