// Stimulus generator command
#include <iostream>
#include <sstream>

#include "coding.h"
#include "options.h"
#include "traffic.h"

using namespace analyzer;

static int usage() {
  std::cerr << "usage: gen [--mix NAME] [--seed N] [--symbol-times N] [--skew L0,L1,L2,L3] [--skew-b L0,L1,L2,L3]\n"
               "           [--base STAMP] [--down-at N ...] [--down-length N] [--down-direction A|B|both] [--training N]\n"
               "           [--retraining N] [--end-down] [--down-partial ts1|eios|dllp:N]\n"
               "           [--prefix PATH] [--logical-a F] [--logical-b F] [--wire-a F] [--wire-b F]\n"
               "           [--blocks-a F] [--blocks-b F]\n"
               "mixes:";
  for (const auto& name : mix_names()) std::cerr << ' ' << name;
  std::cerr << '\n';
  return 2;
}

static std::array<uint32_t, 4> parse_skew(const std::string& text) {
  std::array<uint32_t, 4> skew{};
  std::stringstream stream(text);
  std::string item;
  size_t count = 0;
  while (std::getline(stream, item, ',')) {
    if (count == 4) throw FileError("--skew takes four values");
    skew[count++] = uint32_t(parse_number(item));
  }
  if (count != 4) throw FileError("--skew takes four values");
  return skew;
}

int main(int argc, char** argv) {
  try {
    Options options(argc, argv,
                    {"mix", "seed", "symbol-times", "skew", "skew-b", "base", "down-at", "down-length",
                     "down-direction", "down-partial", "training", "retraining", "prefix", "logical-a", "logical-b", "wire-a", "wire-b", "blocks-a", "blocks-b"},
                    {"help", "end-down"});
    if (options.has("help") || !options.positional().empty()) return usage();
    if (!scrambler_self_check()) {
      std::cerr << "gen: scrambler self-check failed\n";
      return 1;
    }

    GeneratorSettings settings;
    settings.mix = options.text("mix", "short");
    settings.seed = options.number("seed", 1);
    settings.symbol_times = options.number("symbol-times", settings.mix == "short" ? 4000 : 20000);
    settings.base = options.number("base", 0);
    if (options.has("skew")) settings.skew[0] = settings.skew[1] = parse_skew(options.text("skew"));
    if (options.has("skew-b")) settings.skew[1] = parse_skew(options.text("skew-b"));
    settings.down_given = options.has("down-at");
    for (const auto& text : options.all("down-at")) {
      const uint64_t at = parse_number(text);
      if (!settings.down_at.empty() && at <= settings.down_at.back())
        throw FileError("--down-at values must rise");
      settings.down_at.push_back(at);
    }
    settings.down_length = options.number("down-length", 400);
    settings.training = options.number("training", 0);
    settings.retraining_given = options.has("retraining");
    settings.retraining = options.number("retraining", settings.training);
    settings.end_down = options.has("end-down");
    if (options.has("down-partial")) {
      const std::string text = options.text("down-partial");
      const size_t colon = text.find(':');
      settings.partial_kind = text.substr(0, colon);
      if (colon == std::string::npos || (settings.partial_kind != "ts1" && settings.partial_kind != "eios" &&
                                         settings.partial_kind != "dllp"))
        throw FileError("--down-partial takes ts1, eios or dllp, a colon and a length");
      settings.partial_length = uint32_t(parse_number(text.substr(colon + 1)));
    }
    const std::string direction = options.text("down-direction", "A");
    if (direction == "A") settings.down_direction = 0;
    else if (direction == "B") settings.down_direction = 1;
    else if (direction == "both") settings.down_direction = 2;
    else throw FileError("--down-direction takes A, B or both");

    std::cerr << "gen: mix " << settings.mix << ", seed " << settings.seed << ", " << settings.symbol_times
              << " symbol times per direction\n";
    GeneratedDirection out[2];
    generate(settings, out);

    const std::string prefix = options.text("prefix", "gen");
    for (int d = 0; d < 2; ++d) {
      const std::string suffix = d ? "b" : "a";
      const std::string logical = options.text("logical-" + suffix, prefix + "_" + suffix + ".logical");
      const std::string wire = options.text("wire-" + suffix, prefix + "_" + suffix + ".wire");
      const std::string blocks = options.text("blocks-" + suffix, prefix + "_" + suffix + ".blocks");
      const GeneratedDirection& result = out[d];

      std::cerr << "gen: direction " << "AB"[d] << ": " << result.logical.size() << " logical lines, "
                << result.tlps << " TLPs, " << result.dllps << " DLLPs, " << result.ordered_sets
                << " ordered sets, " << result.skp_sets << " SKP sets, " << result.errors << " injected errors\n";
      write_stream_file(logical, result.logical, result.notes);
      write_stream_file(wire, result.wire, result.notes);
      write_block_file(blocks, result.blocks, result.notes);
      std::cerr << "gen: wrote " << logical << ", " << wire << ", " << blocks << " (" << result.blocks.size()
                << " lines)\n";
    }
    return 0;
  } catch (const std::exception& error) {
    std::cerr << "gen: " << error.what() << "\n";
    return 1;
  }
}
