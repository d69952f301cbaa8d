// Stimulus generator
#include "traffic.h"

#include <algorithm>
#include <cmath>
#include <functional>

#include "coding.h"

namespace analyzer {

namespace {

class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}
  uint64_t next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  uint32_t below(uint32_t limit) { return uint32_t(next() % limit); }
  uint32_t range(uint32_t low, uint32_t high) { return low + below(high - low + 1); }
  bool chance(uint32_t percent) { return below(100) < percent; }
  uint8_t byte() { return uint8_t(next()); }

 private:
  uint64_t state_;
};

enum class Ending { GOOD, BAD_LCRC, NULLIFIED, NO_END, K_INSIDE, SHORT };

struct Tlp {
  uint8_t fmt_type = 0x00;
  uint32_t payload_words = 0;
  bool ecrc = false;
  Ending ending = Ending::GOOD;
};

// TLP formats, Fmt in bits 6..5 and Type in 4..0
constexpr uint8_t MRD32 = 0x00, MRD64 = 0x20, MWR32 = 0x40, MWR64 = 0x60;
constexpr uint8_t CPL = 0x0A, CPLD = 0x4A, CFGRD0 = 0x04, CFGWR0 = 0x44;

// DLLP types
constexpr uint8_t DLLP_ACK = 0x00, DLLP_NAK = 0x10;
constexpr uint8_t INITFC1_P = 0x40, INITFC1_NP = 0x50, INITFC1_CPL = 0x60;
constexpr uint8_t INITFC2_P = 0xC0, INITFC2_NP = 0xD0, INITFC2_CPL = 0xE0;
constexpr uint8_t UPDATEFC_P = 0x80, UPDATEFC_NP = 0x90, UPDATEFC_CPL = 0xA0;

uint32_t ack_word(uint8_t type, uint32_t sequence) { return uint32_t(type) << 24 | (sequence & 0xFFF); }

uint32_t fc_word(uint8_t type, uint32_t header_credits, uint32_t data_credits) {
  return uint32_t(type) << 24 | (header_credits & 0xFF) << 14 | (data_credits & 0xFFF);
}

class Traffic {
 public:
  // A SKP seed of its own gives both directions the same SKP schedule
  Traffic(uint64_t seed, GeneratedDirection& out, uint64_t skp_seed = 0)
      : random(seed), skp_random_(skp_seed), skp_source_(skp_seed ? &skp_random_ : &random), out_(out) {
    schedule_skp();
  }

  Random random;
  uint64_t time = 0;
  uint64_t busy = 0;
  uint32_t sequence = 0;
  uint32_t ack_sequence = 0;

  // Emit one symbol time on all lanes
  void symbol_time(const SymbolTime& symbols) {
    StreamLine line;
    line.symbols = symbols;
    out_.logical.push_back(line);
    ++time;
    ++since_skp_;
  }

  void symbols(const std::vector<uint16_t>& sequence_of_symbols) {
    for (size_t i = 0; i < sequence_of_symbols.size(); i += 4)
      symbol_time({sequence_of_symbols[i], sequence_of_symbols[i + 1], sequence_of_symbols[i + 2],
                   sequence_of_symbols[i + 3]});
  }

  void idle(uint64_t count) {
    for (uint64_t i = 0; i < count; ++i) {
      maybe_skp();
      symbol_time({0, 0, 0, 0});
      ++out_.idle_symbol_times;
    }
  }

  // Idle with no SKP set inside, for stretches of an exact length
  void quiet(uint64_t count) {
    for (uint64_t i = 0; i < count; ++i) symbol_time({0, 0, 0, 0});
    out_.idle_symbol_times += count;
  }

  // Pad with idle until busy symbol times are at most the given share
  void fill_to_load(double load) {
    const double wanted = std::ceil(double(busy) / load - double(time - traffic_time_origin_));
    if (wanted > 0) idle(uint64_t(wanted));
  }

  void maybe_skp() {
    if (since_skp_ >= skp_due_) skp();
  }

  void skp() {
    symbol_time({SYM_COM, SYM_COM, SYM_COM, SYM_COM});
    for (int i = 0; i < 3; ++i) symbol_time({SYM_SKP, SYM_SKP, SYM_SKP, SYM_SKP});
    ++out_.skp_sets;
    schedule_skp();
  }

  void tlp(const Tlp& spec) {
    std::vector<uint8_t> body = header(spec);
    for (uint32_t i = 0; i < spec.payload_words * 4; ++i) body.push_back(random.byte());
    if (spec.ecrc) {
      const uint32_t ecrc = lcrc32(body.data(), body.size());
      for (int i = 3; i >= 0; --i) body.push_back(uint8_t(ecrc >> (8 * i)));
    }

    // Frame with sequence number and LCRC
    std::vector<uint8_t> bytes = {uint8_t((sequence >> 8) & 0x0F), uint8_t(sequence)};
    sequence = (sequence + 1) & 0xFFF;
    bytes.insert(bytes.end(), body.begin(), body.end());
    uint32_t lcrc = lcrc32(bytes.data(), bytes.size());
    if (spec.ending == Ending::BAD_LCRC) lcrc ^= 1u << random.below(32);
    if (spec.ending == Ending::NULLIFIED) lcrc = ~lcrc;
    for (int i = 0; i < 4; ++i) bytes.push_back(uint8_t(lcrc >> (8 * i)));

    std::vector<uint16_t> stream = {SYM_STP};
    for (uint8_t byte : bytes) stream.push_back(byte);
    if (spec.ending == Ending::K_INSIDE) stream[3 + random.below(uint32_t(bytes.size()) - 5)] = SYM_PAD;
    stream.push_back(spec.ending == Ending::NULLIFIED ? SYM_EDB : SYM_END);
    if (spec.ending == Ending::NO_END) stream.back() = random.byte();
    if (spec.ending == Ending::SHORT) stream = {SYM_STP, uint16_t(bytes[0]), uint16_t(bytes[1]), 0x40, 0x01, 0x02, 0x03, SYM_END};
    symbols(stream);
    count_busy(stream.size() / 4);
    ++out_.tlps;
    if (spec.ending != Ending::GOOD) ++out_.errors;
  }

  // A DLLP word that differs from each of the last three drawn
  uint32_t distinct_dllp_word() {
    uint32_t word;
    do {
      const uint32_t pick = random.below(4);
      if (pick == 0) word = ack_word(DLLP_ACK, random.below(4096));
      else word = fc_word(uint8_t(UPDATEFC_P + 0x10 * (pick - 1)), random.below(256), random.below(4096));
    } while (std::find(recent_.begin(), recent_.end(), word) != recent_.end());
    recent_[recent_index_++ % recent_.size()] = word;
    return word;
  }

  void dllp(uint32_t word, bool bad_crc = false, bool no_end = false) {
    const uint8_t bytes[4] = {uint8_t(word >> 24), uint8_t(word >> 16), uint8_t(word >> 8), uint8_t(word)};
    uint16_t crc = crc16(bytes, 4);
    if (bad_crc) crc ^= uint16_t(1u << random.below(16));
    symbols({SYM_SDP, bytes[0], bytes[1], bytes[2], bytes[3], uint16_t(crc & 0xFF), uint16_t(crc >> 8),
             no_end ? uint16_t(random.byte()) : SYM_END});
    count_busy(2);
    ++out_.dllps;
    if (bad_crc || no_end) ++out_.errors;
  }

  // Emit a run of STP-free data long enough to pass the largest TLP
  void oversize_tlp() {
    symbol_time({SYM_STP, 0x00, uint16_t(sequence & 0xFF), 0x60});
    sequence = (sequence + 1) & 0xFFF;
    const uint32_t length = TLP_MAX_SYMBOL_TIMES + random.range(0, 40);
    for (uint32_t i = 1; i < length; ++i) symbol_time({random.byte(), random.byte(), random.byte(), random.byte()});
    count_busy(length);
    ++out_.tlps;
    ++out_.errors;
  }

  void junk() {
    symbol_time({SYM_PAD, SYM_PAD, SYM_PAD, SYM_PAD});
    count_busy(1);
    ++out_.errors;
  }

  // A STP symbol time that the next element cuts, a TLP of one symbol time
  void stub_tlp() {
    symbol_time({SYM_STP, uint16_t((sequence >> 8) & 0x0F), uint16_t(sequence & 0xFF), random.byte()});
    sequence = (sequence + 1) & 0xFFF;
    count_busy(1);
    ++out_.tlps;
    ++out_.errors;
  }

  void training_set(int kind) {
    for (int s = 0; s < 16; ++s) {
      SymbolTime line;
      for (int l = 0; l < 4; ++l) {
        static const uint16_t fixed[6] = {SYM_COM, 0x01, 0x00, 0x40, 0x02, 0x00};
        uint16_t symbol = s < 6 ? fixed[s] : (kind == OS_TS1 ? 0x4A : 0x45);
        if (s == 2) symbol = uint16_t(l);
        line[size_t(l)] = symbol;
      }
      symbol_time(line);
    }
    count_busy(16);
    ++out_.ordered_sets;
  }

  // TS1 of a link in Polling, with PAD link and lane numbers
  void pad_training_set() {
    static const uint16_t fixed[6] = {SYM_COM, SYM_PAD, SYM_PAD, 0x20, 0x02, 0x00};
    for (int s = 0; s < 16; ++s) {
      const uint16_t symbol = s < 6 ? fixed[s] : 0x4A;
      symbol_time({symbol, symbol, symbol, symbol});
    }
    count_busy(16);
    ++out_.ordered_sets;
  }

  // The first symbol times of a TS1 with link number 3, an EIOS or an Ack DLLP, which a link-down cuts
  void partial_element(const std::string& kind, uint32_t length) {
    std::vector<SymbolTime> whole;
    if (kind == "ts1") {
      static const uint16_t fixed[6] = {SYM_COM, 0x03, 0x00, 0x20, 0x02, 0x00};
      for (int s = 0; s < 16; ++s) {
        SymbolTime line;
        for (int l = 0; l < 4; ++l) line[size_t(l)] = s == 2 ? uint16_t(l) : s < 6 ? fixed[s] : 0x4A;
        whole.push_back(line);
      }
    } else if (kind == "eios") {
      whole.push_back({SYM_COM, SYM_COM, SYM_COM, SYM_COM});
      for (int i = 0; i < 3; ++i) whole.push_back({SYM_IDL, SYM_IDL, SYM_IDL, SYM_IDL});
    } else {
      const uint32_t word = ack_word(DLLP_ACK, ack_sequence);
      const uint8_t bytes[4] = {uint8_t(word >> 24), uint8_t(word >> 16), uint8_t(word >> 8), uint8_t(word)};
      const uint16_t crc = crc16(bytes, 4);
      whole.push_back({SYM_SDP, bytes[0], bytes[1], bytes[2]});
      whole.push_back({bytes[3], uint16_t(crc & 0xFF), uint16_t(crc >> 8), SYM_END});
    }
    if (length == 0 || length >= whole.size()) throw FileError("a partial " + kind + " takes 1 to " +
                                                               std::to_string(whole.size() - 1) + " symbol times");
    for (uint32_t i = 0; i < length; ++i) symbol_time(whole[i]);
    count_busy(length);
    ++out_.errors;
  }

  void short_set(uint16_t second) {
    symbol_time({SYM_COM, SYM_COM, SYM_COM, SYM_COM});
    for (int i = 0; i < 3; ++i) symbol_time({second, second, second, second});
    count_busy(4);
    ++out_.ordered_sets;
  }

  // COM and 15 data symbols whose symbol 6 names neither TS1 nor TS2
  void unknown_long_set() {
    symbol_time({SYM_COM, SYM_COM, SYM_COM, SYM_COM});
    for (int s = 1; s < 16; ++s) {
      const uint16_t symbol = uint16_t(s == 6 ? 0x33 : 0x10 + s);
      symbol_time({symbol, symbol, symbol, symbol});
    }
    count_busy(16);
    ++out_.ordered_sets;
  }

  void eieos() {
    symbol_time({SYM_COM, SYM_COM, SYM_COM, SYM_COM});
    for (int i = 0; i < 14; ++i) symbol_time({SYM_EIE, SYM_EIE, SYM_EIE, SYM_EIE});
    symbol_time({0x4A, 0x4A, 0x4A, 0x4A});
    count_busy(16);
    ++out_.ordered_sets;
  }

  // Repeat the training prefix until it covers the given symbol times
  void training_for(uint64_t length) {
    const uint64_t start = time;
    do training(); while (time - start < length);
  }

  void training() {
    training_set(OS_TS1);
    training_set(OS_TS1);
    training_set(OS_TS2);
    training_set(OS_TS2);
    skp();
  }

  void down(uint64_t length) {
    StreamLine line;
    line.kind = StreamLine::DOWN;
    line.down_length = length;
    out_.logical.push_back(line);
    time += length;
  }

  void up() {
    StreamLine line;
    line.kind = StreamLine::UP;
    out_.logical.push_back(line);
    since_skp_ = 0;
  }

  void start_traffic_clock() { traffic_time_origin_ = time; busy = 0; }

 private:
  std::vector<uint8_t> header(const Tlp& spec) {
    const bool four_words = (spec.fmt_type & 0x20) != 0;
    const uint32_t length = spec.payload_words & 0x3FF;
    std::vector<uint8_t> bytes = {spec.fmt_type, 0x00, uint8_t((spec.ecrc ? 0x80 : 0) | (length >> 8)),
                                  uint8_t(length)};
    // Requester or completer ID, tag and byte enables or status
    bytes.push_back(0x01);
    bytes.push_back(random.byte());
    bytes.push_back(random.byte());
    bytes.push_back(spec.payload_words > 1 ? 0xFF : 0x0F);
    const int address_words = four_words ? 2 : 1;
    for (int i = 0; i < 4 * address_words; ++i) bytes.push_back(random.byte());
    bytes.back() &= 0xFC;
    return bytes;
  }

  void count_busy(uint64_t symbol_times) { busy += symbol_times; }

  void schedule_skp() {
    since_skp_ = 0;
    skp_due_ = skp_source_->range(1180, 1538);
  }

  Random skp_random_;
  Random* skp_source_;
  GeneratedDirection& out_;
  std::array<uint32_t, 3> recent_{{~0u, ~0u, ~0u}};
  size_t recent_index_ = 0;
  uint64_t since_skp_ = 0;
  uint64_t skp_due_ = 0;
  uint64_t traffic_time_origin_ = 0;
};

using Step = std::function<void(Traffic&)>;

Tlp random_tlp(Random& random, uint8_t fmt_type, uint32_t low_words, uint32_t high_words) {
  Tlp spec;
  spec.fmt_type = fmt_type;
  if (fmt_type & 0x40) spec.payload_words = random.range(low_words, high_words);
  return spec;
}

void dllp_group(Traffic& t) {
  Random& r = t.random;
  const uint32_t pick = r.below(100);
  if (pick < 25) {
    const uint32_t word = ack_word(DLLP_ACK, r.below(4096));
    for (uint32_t i = r.range(2, 40); i > 0; --i) t.dllp(word);
  } else if (pick < 45) {
    for (uint32_t i = r.range(2, 10); i > 0; --i) t.dllp(ack_word(DLLP_ACK, t.ack_sequence++));
  } else if (pick < 65) {
    const uint32_t words[3] = {fc_word(UPDATEFC_P, r.below(256), r.below(4096)),
                               fc_word(UPDATEFC_NP, r.below(256), 0), fc_word(UPDATEFC_CPL, 0, 0)};
    const uint32_t size = r.range(1, 3);
    for (uint32_t i = r.range(1, 8) * size; i > 0; --i) t.dllp(words[i % size]);
  } else if (pick < 90) {
    for (uint32_t i = r.range(1, 6); i > 0; --i) {
      t.dllp(fc_word(INITFC1_P, 32, 256));
      t.dllp(fc_word(INITFC1_NP, 32, 0));
      t.dllp(fc_word(INITFC1_CPL, 0, 0));
    }
    for (uint32_t i = r.range(1, 6); i > 0; --i) {
      t.dllp(fc_word(INITFC2_P, 32, 256));
      t.dllp(fc_word(INITFC2_NP, 32, 0));
      t.dllp(fc_word(INITFC2_CPL, 0, 0));
    }
  } else {
    t.dllp(ack_word(DLLP_NAK, r.below(4096)));
  }
}

void acknowledge(Traffic& t) {
  Random& r = t.random;
  if (r.chance(70)) {
    const uint32_t word = ack_word(DLLP_ACK, t.ack_sequence);
    t.ack_sequence = (t.ack_sequence + r.range(1, 4)) & 0xFFF;
    for (uint32_t i = r.chance(20) ? 2 : 1; i > 0; --i) t.dllp(word);
  } else {
    static const uint8_t kinds[3] = {UPDATEFC_P, UPDATEFC_NP, UPDATEFC_CPL};
    t.dllp(fc_word(kinds[r.below(3)], r.below(256), r.below(4096)));
  }
}

// A good TLP that starts an element, so a framing error before it is cut cleanly
void follow_up(Traffic& t) { t.tlp(random_tlp(t.random, MRD32, 0, 0)); }

void error_case(Traffic& t) {
  Random& r = t.random;
  Tlp spec = random_tlp(r, r.chance(50) ? MWR32 : MRD64, 1, 32);
  switch (r.below(10)) {
    case 0: spec.ending = Ending::BAD_LCRC; t.tlp(spec); break;
    case 1: spec.ending = Ending::NULLIFIED; t.tlp(spec); break;
    case 2: t.dllp(fc_word(UPDATEFC_P, r.below(256), r.below(4096)), true); break;
    case 3: spec.ending = Ending::NO_END; t.tlp(spec); follow_up(t); break;
    case 4: spec.ending = Ending::K_INSIDE; t.tlp(spec); break;
    case 5: spec.ending = Ending::SHORT; t.tlp(spec); break;
    case 6: t.dllp(ack_word(DLLP_ACK, r.below(4096)), false, true); follow_up(t); break;
    case 7: t.junk(); break;
    case 8: if (r.chance(20)) { t.oversize_tlp(); follow_up(t); } else { spec.ending = Ending::BAD_LCRC; t.tlp(spec); } break;
    default: t.dllp(ack_word(DLLP_ACK, r.below(4096)), true); break;
  }
}

// Every record type and flag that the link can produce, in a fixed order
void every_kind(Traffic& t) {
  Random& r = t.random;
  const auto between = [&t]() { t.maybe_skp(); };
  Tlp spec;

  // Run TLP formats and flags
  t.tlp(random_tlp(r, MRD32, 0, 0));
  t.tlp(random_tlp(r, MRD64, 0, 0));
  t.tlp(random_tlp(r, MWR32, 8, 8));
  t.tlp(random_tlp(r, MWR64, 8, 8));
  t.tlp(random_tlp(r, MWR32, 128, 128));
  between();
  spec = random_tlp(r, MWR64, 4, 4);
  spec.ending = Ending::BAD_LCRC;
  t.tlp(spec);
  spec.ending = Ending::NULLIFIED;
  t.tlp(spec);
  spec.ending = Ending::K_INSIDE;
  t.tlp(spec);
  spec.ending = Ending::SHORT;
  t.tlp(spec);
  between();

  // Cut TLPs by STP, SDP and COM
  spec = random_tlp(r, MWR32, 2, 2);
  spec.ending = Ending::NO_END;
  t.tlp(spec);
  t.tlp(random_tlp(r, MRD32, 0, 0));
  t.tlp(spec);
  t.dllp(ack_word(DLLP_ACK, t.ack_sequence++));
  t.tlp(spec);
  t.short_set(SYM_IDL);
  between();

  // Put stretches of 1 to 8 idle symbol times before TLPs, DLLPs and ordered sets
  for (uint32_t length = 1; length <= 8; ++length) {
    t.quiet(length);
    t.tlp(random_tlp(r, MRD32, 0, 0));
  }
  between();
  for (uint32_t length = 1; length <= 8; ++length) {
    t.quiet(length);
    t.dllp(ack_word(DLLP_ACK, t.ack_sequence++));
  }
  between();
  for (uint32_t length = 1; length <= 8; ++length) {
    t.quiet(length);
    t.short_set(SYM_FTS);
  }
  between();

  // Run DLLP patterns of 1, 2 and 3 and a CRC error
  const uint32_t ack = ack_word(DLLP_ACK, t.ack_sequence);
  for (int i = 0; i < 4; ++i) t.dllp(ack);
  const uint32_t update_p = fc_word(UPDATEFC_P, 8, 32), update_np = fc_word(UPDATEFC_NP, 8, 0);
  for (int i = 0; i < 3; ++i) {
    t.dllp(update_p);
    t.dllp(update_np);
  }
  for (int i = 0; i < 2; ++i) {
    t.dllp(fc_word(INITFC1_P, 32, 256));
    t.dllp(fc_word(INITFC1_NP, 32, 0));
    t.dllp(fc_word(INITFC1_CPL, 0, 0));
  }
  t.dllp(ack, true);
  t.quiet(2);
  between();

  // Run every ordered set kind
  t.training_set(OS_TS1);
  t.training_set(OS_TS1);
  t.training_set(OS_TS2);
  t.training_set(OS_TS2);
  t.unknown_long_set();
  t.short_set(K_FLAG | 0x9C);
  t.short_set(SYM_IDL);
  t.short_set(SYM_FTS);
  t.short_set(SYM_FTS);
  t.eieos();
  between();

  // Put a SKP set and junk inside idle runs
  t.quiet(10);
  t.skp();
  t.quiet(10);
  t.tlp(random_tlp(r, MRD32, 0, 0));
  t.quiet(3);
  t.junk();
  t.quiet(4);
  t.tlp(random_tlp(r, MRD32, 0, 0));

  // Reach RUN_LIMIT with a DLLP run and an idle run, and close an oversize TLP; a SKP set first keeps each whole
  t.skp();
  for (int i = 0; i < 520; ++i) t.dllp(ack);
  t.skp();
  t.quiet(1100);
  t.tlp(random_tlp(r, MRD32, 0, 0));
  t.skp();
  t.oversize_tlp();
  follow_up(t);
}

Step mix_step(const std::string& mix, int direction) {
  if (mix == "b2b_min_tlp") return [](Traffic& t) { t.tlp(random_tlp(t.random, MRD32, 0, 0)); };

  if (mix == "typical" && direction == 0)
    return [](Traffic& t) {
      Random& r = t.random;
      const uint32_t pick = r.below(100);
      if (pick < 45) t.tlp(random_tlp(r, r.chance(50) ? MWR32 : MWR64, 16, 64));
      else if (pick < 75) t.tlp(random_tlp(r, r.chance(50) ? MRD32 : MRD64, 0, 0));
      else acknowledge(t);
      t.fill_to_load(0.5);
    };
  if (mix == "typical")
    return [](Traffic& t) {
      Random& r = t.random;
      const uint32_t pick = r.below(100);
      if (pick < 50) t.tlp(random_tlp(r, CPLD, 16, 64));
      else if (pick < 60) t.tlp(random_tlp(r, CPL, 0, 0));
      else acknowledge(t);
      t.fill_to_load(0.4);
    };

  if (mix == "dllp_flood") return [](Traffic& t) { dllp_group(t); };

  // Dense DLLP streams load direction A alone and leave B idle
  const bool dense_dllps = mix == "dllp_distinct" || mix == "dllp_alt_idle" || mix == "junk_dllp" ||
                           mix == "initfc1_stuck" || mix == "densest";
  if (dense_dllps && direction == 1) return [](Traffic& t) { t.idle(1); };

  if (mix == "dllp_distinct") return [](Traffic& t) { t.dllp(t.distinct_dllp_word()); };

  if (mix == "dllp_alt_idle")
    return [](Traffic& t) {
      t.dllp(t.distinct_dllp_word());
      t.quiet(1);
    };

  // Both directions share the SKP schedule and take 5 symbol times a step, so B's Acks stay aligned with A's TLPs
  if (mix == "tlp_ack" && direction == 0) return [](Traffic& t) { t.tlp(random_tlp(t.random, MRD32, 0, 0)); };
  if (mix == "tlp_ack")
    return [](Traffic& t) {
      t.quiet(3);
      t.dllp(ack_word(DLLP_ACK, t.ack_sequence));
      t.ack_sequence = (t.ack_sequence + 1) & 0xFFF;
    };

  // A minimum TLP with an Ack right behind it, back to back on A while B idles
  if (mix == "tlp_ack_one" && direction == 0)
    return [](Traffic& t) {
      t.tlp(random_tlp(t.random, MRD32, 0, 0));
      t.dllp(ack_word(DLLP_ACK, t.ack_sequence));
      t.ack_sequence = (t.ack_sequence + 1) & 0xFFF;
    };
  if (mix == "tlp_ack_one") return [](Traffic& t) { t.idle(1); };

  if (mix == "junk_dllp")
    return [](Traffic& t) {
      t.junk();
      t.dllp(ack_word(DLLP_ACK, t.random.below(4096)), true);
    };

  // Stride each group by a length prime to the block, so an element falls on every symbol time of a block
  // in turn whatever the block phase that the receive path picks
  if (mix == "watermark_edges" && direction == 0)
    return [group = uint32_t(0)](Traffic& t) mutable {
      const uint32_t stretch = 8 + (group / SYMBOL_TIMES_PER_BLOCK) % 5;
      t.tlp(random_tlp(t.random, MRD32, 0, 0));
      t.quiet(stretch);
      t.tlp(random_tlp(t.random, MRD32, 0, 0));
      t.dllp(ack_word(DLLP_ACK, t.ack_sequence));
      t.ack_sequence = (t.ack_sequence + 1) & 0xFFF;
      t.quiet(21 - stretch);
      ++group;
    };
  if (mix == "watermark_edges")
    return [](Traffic& t) {
      t.tlp(random_tlp(t.random, MRD32, 0, 0));
      t.quiet(1);
    };

  if (mix == "initfc1_stuck" && direction == 0)
    return [](Traffic& t) {
      t.dllp(fc_word(INITFC1_P, 32, 256));
      t.dllp(fc_word(INITFC1_NP, 32, 0));
      t.dllp(fc_word(INITFC1_CPL, 0, 0));
    };

  // Three minimum TLPs and one of 6 symbol times back to back, the second TLP without its END
  if (mix == "cut_end")
    return [](Traffic& t) {
      Tlp cut = random_tlp(t.random, MRD32, 0, 0);
      cut.ending = Ending::NO_END;
      t.tlp(random_tlp(t.random, MRD32, 0, 0));
      t.tlp(cut);
      t.tlp(random_tlp(t.random, MRD32, 0, 0));
      t.tlp(random_tlp(t.random, MWR32, 1, 1));
    };

  // A TLP of one symbol time, then three CRC-error DLLPs each followed by junk, every 10 symbol times.
  // Every 100th group takes one more junk symbol time, so the TLP visits each block phase in turn.
  if (mix == "densest" && direction == 0)
    return [group = uint32_t(0)](Traffic& t) mutable {
      t.stub_tlp();
      for (int i = 0; i < 3; ++i) {
        t.dllp(ack_word(DLLP_ACK, t.random.below(4096)), true);
        t.junk();
      }
      if (++group % 100 == 0) t.junk();
    };

  // Direction A trains as a link in Polling, with TS1s back to back, while B idles
  if (mix == "ts1_pad" && direction == 0) return [](Traffic& t) { t.pad_training_set(); };
  if (mix == "ts1_pad") return [](Traffic& t) { t.idle(1); };

  if (mix == "all_kinds") return [](Traffic& t) { every_kind(t); };

  if (mix == "idle") return [](Traffic& t) { t.idle(1); };

  if (mix == "mw256_65" && direction == 0)
    return [](Traffic& t) {
      t.tlp(random_tlp(t.random, MWR32, 64, 64));
      t.fill_to_load(0.65);
    };
  if (mix == "mw256_65")
    return [](Traffic& t) {
      acknowledge(t);
      t.fill_to_load(0.02);
    };

  if (mix == "max_tlp")
    return [direction](Traffic& t) {
      Tlp spec = random_tlp(t.random, direction == 0 ? MWR64 : CPLD, 1024, 1024);
      spec.ecrc = true;
      t.tlp(spec);
      acknowledge(t);
    };

  if (mix == "errors")
    return [](Traffic& t) {
      Random& r = t.random;
      const uint32_t pick = r.below(100);
      if (pick < 30) t.tlp(random_tlp(r, r.chance(50) ? MWR64 : MRD32, 1, 32));
      else if (pick < 45) acknowledge(t);
      else error_case(t);
      t.fill_to_load(0.6);
    };

  if (mix == "short")
    return [](Traffic& t) {
      Random& r = t.random;
      static const uint8_t formats[8] = {MRD32, MRD64, MWR32, MWR64, CPL, CPLD, CFGRD0, CFGWR0};
      const uint32_t pick = r.below(100);
      if (pick < 35) {
        const uint8_t format = formats[r.below(8)];
        Tlp spec = random_tlp(r, format, 1, format == CFGWR0 ? 1 : 64);
        spec.ecrc = r.chance(20);
        t.tlp(spec);
      } else if (pick < 50) {
        acknowledge(t);
      } else if (pick < 58) {
        dllp_group(t);
      } else if (pick < 62) {
        for (uint32_t i = r.range(1, 4); i > 0; --i) t.training_set(OS_TS1);
      } else if (pick < 65) {
        for (uint32_t i = r.range(1, 3); i > 0; --i) t.training_set(OS_TS2);
      } else if (pick < 67) {
        t.short_set(SYM_IDL);
      } else if (pick < 69) {
        t.eieos();
      } else if (pick < 72) {
        for (uint32_t i = r.range(1, 4); i > 0; --i) t.short_set(SYM_FTS);
      } else if (pick < 73) {
        t.short_set(SYM_PAD);
      } else if (pick < 80) {
        error_case(t);
      } else {
        t.idle(r.range(1, 40));
      }
      t.fill_to_load(0.5);
    };

  return nullptr;
}

struct Segment {
  size_t first_line = 0;
  size_t end_line = 0;
  uint64_t start_time = 0;
  uint64_t block_start_time = 0;
  uint64_t down_length = 0;
};

void build_outputs(GeneratedDirection& out, const std::vector<Segment>& segments, const std::array<uint32_t, 4>& skew,
                   uint64_t base) {
  const uint32_t most = *std::max_element(skew.begin(), skew.end());
  const uint64_t stamp_offset = base + skew[0];

  for (size_t index = 0; index < segments.size(); ++index) {
    const Segment& segment = segments[index];

    // Scramble each lane, then delay it by its skew
    const size_t length = segment.end_line - segment.first_line;
    std::vector<std::vector<uint16_t>> lanes(4);
    for (int l = 0; l < 4; ++l) {
      auto& lane = lanes[size_t(l)];
      lane.assign(skew[size_t(l)], 0x000);
      std::vector<uint16_t> scrambled(length);
      for (size_t i = 0; i < length; ++i) scrambled[i] = out.logical[segment.first_line + i].symbols[size_t(l)];
      scramble_lane(scrambled);
      lane.insert(lane.end(), scrambled.begin(), scrambled.end());
      lane.resize(length + most, 0x000);
    }
    if (index > 0) {
      StreamLine line;
      line.kind = StreamLine::UP;
      out.wire.push_back(line);
    }
    for (size_t i = 0; i < length + most; ++i) {
      StreamLine line;
      for (int l = 0; l < 4; ++l) line.symbols[size_t(l)] = lanes[size_t(l)][i];
      out.wire.push_back(line);
    }
    if (segment.down_length) {
      StreamLine line;
      line.kind = StreamLine::DOWN;
      line.down_length = segment.down_length - most;
      out.wire.push_back(line);
    }

    // Cut whole blocks after the training prefix
    if (index > 0) {
      BlockLine line;
      line.kind = BlockLine::UP;
      line.stamp = stamp_offset + segment.block_start_time;
      out.blocks.push_back(line);
    }
    const uint64_t segment_end = segment.start_time + length;
    for (uint64_t start = segment.block_start_time; start + SYMBOL_TIMES_PER_BLOCK <= segment_end;
         start += SYMBOL_TIMES_PER_BLOCK) {
      BlockLine line;
      line.stamp = stamp_offset + start;
      for (int k = 0; k < SYMBOL_TIMES_PER_BLOCK; ++k)
        line.symbols[k] = out.logical[segment.first_line + size_t(start - segment.start_time) + size_t(k)].symbols;
      out.blocks.push_back(line);
    }
    // Complete a partial last block with logical idle, as the receive path's flush does
    uint64_t blocks_end = segment_end;
    const uint64_t left = (segment_end - segment.block_start_time) % SYMBOL_TIMES_PER_BLOCK;
    if (segment.down_length && left) {
      BlockLine line;
      line.stamp = stamp_offset + segment_end - left;
      for (uint64_t k = 0; k < left; ++k)
        line.symbols[k] = out.logical[segment.first_line + size_t(segment_end - left - segment.start_time + k)].symbols;
      out.blocks.push_back(line);
      blocks_end = segment_end - left + SYMBOL_TIMES_PER_BLOCK;
    }
    if (segment.down_length) {
      BlockLine line;
      line.kind = BlockLine::DOWN;
      line.stamp = stamp_offset + blocks_end;
      line.cause = LINK_DOWN_CAUSE;
      out.blocks.push_back(line);
    }
  }
}

}  // namespace

const std::vector<std::string>& mix_names() {
  static const std::vector<std::string> names = {"b2b_min_tlp",   "typical",   "dllp_flood", "idle",
                                                 "mw256_65",      "max_tlp",   "errors",     "short",
                                                 "dllp_distinct", "dllp_alt_idle", "tlp_ack", "junk_dllp",
                                                 "all_kinds",     "watermark_edges", "initfc1_stuck", "cut_end",
                                                 "densest",       "tlp_ack_one", "ts1_pad"};
  return names;
}

void generate(const GeneratorSettings& settings, GeneratedDirection out[2]) {
  if (std::find(mix_names().begin(), mix_names().end(), settings.mix) == mix_names().end())
    throw FileError("unknown mix '" + settings.mix + "'");
  for (const auto& skew : settings.skew)
    for (uint32_t delay : skew)
      if (delay > 7) throw FileError("lane skew above 7 symbol times");

  // Take a link-down from the mix unless it is given
  std::vector<uint64_t> downs = settings.down_at;
  if (settings.down_given && !downs.empty() && downs.front() == 0) downs.clear();
  int down_direction = settings.down_direction;
  if (!settings.down_given && (settings.mix == "short" || settings.mix == "all_kinds"))
    downs = {settings.mix == "short" ? settings.symbol_times / 2 : 1};
  if (!downs.empty() && settings.down_length < 8) throw FileError("link-down length below 8 symbol times");
  const uint64_t retraining = settings.retraining_given ? settings.retraining : settings.training;

  for (int direction = 0; direction < 2; ++direction) {
    GeneratedDirection& result = out[direction];
    result = GeneratedDirection();
    const bool aligned = settings.mix == "tlp_ack";
    Traffic traffic(settings.seed * 2 + uint64_t(direction) + 1, result, aligned ? settings.seed * 2 + 1 : 0);
    const Step step = mix_step(settings.mix, direction);
    const bool goes_down = !downs.empty() && (down_direction == 2 || down_direction == direction);
    size_t next_down = 0;
    bool ended_down = false;

    std::vector<Segment> segments(1);
    traffic.training_for(settings.training);
    segments.back().block_start_time = traffic.time;
    traffic.start_traffic_clock();
    const uint64_t traffic_start = traffic.time;

    while (traffic.time < settings.symbol_times + traffic_start) {
      traffic.maybe_skp();

      // Take the link down after an EIOS, padded to a whole block, or in the middle of an element
      if (goes_down && next_down < downs.size() && traffic.time >= downs[next_down] + traffic_start) {
        ++next_down;
        if (settings.partial_kind.empty()) {
          traffic.short_set(SYM_IDL);
          const uint64_t into_block = (traffic.time - segments.back().block_start_time) % SYMBOL_TIMES_PER_BLOCK;
          if (into_block) traffic.idle(SYMBOL_TIMES_PER_BLOCK - into_block);
        } else {
          traffic.quiet(20);
          traffic.dllp(ack_word(DLLP_ACK, traffic.ack_sequence));
          traffic.ack_sequence = (traffic.ack_sequence + 1) & 0xFFF;
          traffic.partial_element(settings.partial_kind, settings.partial_length);
        }
        segments.back().end_line = result.logical.size();
        segments.back().down_length = settings.down_length;
        traffic.down(settings.down_length);
        if (settings.end_down && next_down == downs.size()) {
          ended_down = true;
          break;
        }
        traffic.up();

        Segment next;
        next.first_line = result.logical.size();
        next.start_time = traffic.time;
        segments.push_back(next);
        traffic.training_for(retraining);
        segments.back().block_start_time = traffic.time;
        traffic.start_traffic_clock();
        continue;
      }
      step(traffic);
    }

    // End on idle at a block boundary so the last element is whole, unless the stream ends down
    if (!ended_down) {
      traffic.idle(SYMBOL_TIMES_PER_BLOCK);
      const uint64_t into_block = (traffic.time - segments.back().block_start_time) % SYMBOL_TIMES_PER_BLOCK;
      if (into_block) traffic.idle(SYMBOL_TIMES_PER_BLOCK - into_block);
      segments.back().end_line = result.logical.size();
    }

    build_outputs(result, segments, settings.skew[size_t(direction)], settings.base);

    const uint64_t offset = settings.base + settings.skew[size_t(direction)][0];
    result.notes.push_back("mix " + settings.mix + ", seed " + std::to_string(settings.seed) + ", direction " +
                           "AB"[direction]);
    for (const auto& segment : segments) {
      char text[160];
      std::snprintf(text, sizeof text,
                    "segment from symbol time %llu: training %u symbol times, blocks from symbol time %llu, "
                    "stamp %012llx",
                    (unsigned long long)segment.start_time,
                    unsigned(segment.block_start_time - segment.start_time),
                    (unsigned long long)segment.block_start_time,
                    (unsigned long long)(offset + segment.block_start_time));
      result.notes.push_back(text);
    }
  }
}

}  // namespace analyzer
