// Model and testbench text files
#include "textfiles.h"

#include <cstdio>
#include <fstream>
#include <sstream>

namespace analyzer {

namespace {

bool parse_hex(const std::string& token, uint64_t& value, size_t max_digits = 16) {
  if (token.empty() || token.size() > max_digits) return false;
  value = 0;
  for (char c : token) {
    int digit;
    if (c >= '0' && c <= '9') digit = c - '0';
    else if (c >= 'a' && c <= 'f') digit = c - 'a' + 10;
    else if (c >= 'A' && c <= 'F') digit = c - 'A' + 10;
    else return false;
    value = value << 4 | uint64_t(digit);
  }
  return true;
}

std::vector<std::string> split(const std::string& line) {
  std::istringstream stream(line);
  std::vector<std::string> tokens;
  std::string token;
  while (stream >> token) tokens.push_back(token);
  return tokens;
}

bool skip_line(const std::string& line) {
  const size_t first = line.find_first_not_of(" \t\r");
  return first == std::string::npos || line[first] == '#';
}

std::ifstream open_input(const std::string& path) {
  std::ifstream input(path);
  if (!input) throw FileError("cannot open " + path);
  return input;
}

std::ofstream open_output(const std::string& path) {
  std::ofstream output(path);
  if (!output) throw FileError("cannot write " + path);
  return output;
}

[[noreturn]] void bad_line(const std::string& path, size_t number, const std::string& why) {
  throw FileError(path + ":" + std::to_string(number) + ": " + why);
}

void write_comments(std::ofstream& output, const std::vector<std::string>& comments) {
  for (const auto& comment : comments) output << "# " << comment << '\n';
}

void check_written(std::ofstream& output, const std::string& path) {
  output.flush();
  if (!output) throw FileError("write failed on " + path);
}

}  // namespace

uint64_t parse_number(const std::string& text) {
  uint64_t value = 0;
  if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) {
    if (!parse_hex(text.substr(2), value)) throw FileError("bad number '" + text + "'");
    return value;
  }
  if (text.empty() || text.find_first_not_of("0123456789") != std::string::npos || text.size() > 19)
    throw FileError("bad number '" + text + "'");
  return std::stoull(text);
}

void write_stream_file(const std::string& path, const std::vector<StreamLine>& lines,
                       const std::vector<std::string>& comments) {
  auto output = open_output(path);
  write_comments(output, comments);
  char text[64];
  for (const auto& line : lines) {
    switch (line.kind) {
      case StreamLine::SYMBOLS:
        std::snprintf(text, sizeof text, "%03x %03x %03x %03x\n", line.symbols[0], line.symbols[1],
                      line.symbols[2], line.symbols[3]);
        break;
      case StreamLine::DOWN:
        std::snprintf(text, sizeof text, "down %llx\n", (unsigned long long)line.down_length);
        break;
      case StreamLine::UP:
        std::snprintf(text, sizeof text, "up\n");
        break;
    }
    output << text;
  }
  check_written(output, path);
}

std::vector<StreamLine> read_stream_file(const std::string& path) {
  auto input = open_input(path);
  std::vector<StreamLine> lines;
  std::string text;
  size_t number = 0;
  while (std::getline(input, text)) {
    ++number;
    if (skip_line(text)) continue;
    const auto tokens = split(text);
    StreamLine line;
    if (tokens.size() == 1 && tokens[0] == "up") {
      line.kind = StreamLine::UP;
    } else if (tokens.size() == 2 && tokens[0] == "down") {
      line.kind = StreamLine::DOWN;
      if (!parse_hex(tokens[1], line.down_length)) bad_line(path, number, "bad down length");
    } else if (tokens.size() == 4) {
      for (int l = 0; l < 4; ++l) {
        uint64_t value;
        if (tokens[l].size() != 3 || !parse_hex(tokens[l], value, 3) || value > 0x1FF)
          bad_line(path, number, "bad symbol '" + tokens[l] + "'");
        line.symbols[l] = uint16_t(value);
      }
    } else {
      bad_line(path, number, "unrecognized line");
    }
    lines.push_back(line);
  }
  return lines;
}

void write_block_file(const std::string& path, const std::vector<BlockLine>& lines,
                      const std::vector<std::string>& comments) {
  auto output = open_output(path);
  write_comments(output, comments);
  char text[128];
  for (const auto& line : lines) {
    const unsigned long long stamp = line.stamp & STAMP_MASK;
    switch (line.kind) {
      case BlockLine::BLOCK: {
        int used = std::snprintf(text, sizeof text, "B %012llx", stamp);
        for (const auto& symbols : line.symbols) {
          const unsigned long long packed = uint64_t(symbols[0]) | uint64_t(symbols[1]) << 9 |
                                            uint64_t(symbols[2]) << 18 | uint64_t(symbols[3]) << 27;
          used += std::snprintf(text + used, sizeof text - size_t(used), " %09llx", packed);
        }
        break;
      }
      case BlockLine::DOWN:
        std::snprintf(text, sizeof text, "D %012llx %02x", stamp, line.cause);
        break;
      case BlockLine::UP:
        std::snprintf(text, sizeof text, "U %012llx", stamp);
        break;
    }
    output << text << '\n';
  }
  check_written(output, path);
}

std::vector<BlockLine> read_block_file(const std::string& path) {
  auto input = open_input(path);
  std::vector<BlockLine> lines;
  std::string text;
  size_t number = 0;
  while (std::getline(input, text)) {
    ++number;
    if (skip_line(text)) continue;
    const auto tokens = split(text);
    BlockLine line;
    if (tokens.size() < 2 || !parse_hex(tokens[1], line.stamp, 12)) bad_line(path, number, "unrecognized line");

    if (tokens[0] == "B" && tokens.size() == 2 + SYMBOL_TIMES_PER_BLOCK) {
      line.kind = BlockLine::BLOCK;
      for (int k = 0; k < SYMBOL_TIMES_PER_BLOCK; ++k) {
        uint64_t packed;
        if (!parse_hex(tokens[2 + k], packed, 9) || packed >> 36)
          bad_line(path, number, "bad symbol time '" + tokens[2 + k] + "'");
        for (int l = 0; l < 4; ++l) line.symbols[k][l] = uint16_t((packed >> (9 * l)) & 0x1FF);
      }
    } else if (tokens[0] == "D" && tokens.size() == 3) {
      line.kind = BlockLine::DOWN;
      uint64_t cause;
      if (!parse_hex(tokens[2], cause, 2) || cause > 0x1F) bad_line(path, number, "bad link-down cause");
      line.cause = uint32_t(cause);
    } else if (tokens[0] == "U" && tokens.size() == 2) {
      line.kind = BlockLine::UP;
    } else {
      bad_line(path, number, "unrecognized line");
    }
    lines.push_back(line);
  }
  return lines;
}

void write_record_file(const std::string& path, const std::vector<Record>& records,
                       const std::vector<std::string>& comments) {
  auto output = open_output(path);
  write_comments(output, comments);
  std::string line;
  char word[16];
  for (const auto& record : records) {
    line.clear();
    for (size_t i = 0; i < record.words.size(); ++i) {
      std::snprintf(word, sizeof word, i ? " %08x" : "%08x", record.words[i]);
      line += word;
    }
    output << line << '\n';
  }
  check_written(output, path);
}

std::vector<Record> read_record_file(const std::string& path, std::vector<size_t>* lines) {
  auto input = open_input(path);
  std::vector<Record> records;
  std::string text;
  size_t number = 0;
  while (std::getline(input, text)) {
    ++number;
    if (skip_line(text)) continue;
    Record record;
    for (const auto& token : split(text)) {
      uint64_t value;
      if (token.size() != 8 || !parse_hex(token, value, 8)) bad_line(path, number, "bad word '" + token + "'");
      record.words.push_back(uint32_t(value));
    }
    records.push_back(record);
    if (lines) lines->push_back(number);
  }
  return records;
}

}  // namespace analyzer
