// Command-line options
#include "options.h"

#include "textfiles.h"

namespace analyzer {

Options::Options(int argc, char** argv, const std::set<std::string>& valued, const std::set<std::string>& flags) {
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    if (argument.size() < 3 || argument.compare(0, 2, "--") != 0) {
      positional_.push_back(argument);
      continue;
    }
    std::string name = argument.substr(2);
    std::string value;
    const size_t equals = name.find('=');
    const bool inline_value = equals != std::string::npos;
    if (inline_value) {
      value = name.substr(equals + 1);
      name = name.substr(0, equals);
    }
    if (flags.count(name) && !inline_value) {
      values_[name].push_back("1");
    } else if (valued.count(name)) {
      if (!inline_value) {
        if (i + 1 >= argc) throw FileError("option --" + name + " needs a value");
        value = argv[++i];
      }
      values_[name].push_back(value);
    } else {
      throw FileError("unknown option --" + name);
    }
  }
}

std::string Options::text(const std::string& name, const std::string& fallback) const {
  const auto found = values_.find(name);
  return found == values_.end() ? fallback : found->second.back();
}

std::vector<std::string> Options::all(const std::string& name) const {
  const auto found = values_.find(name);
  return found == values_.end() ? std::vector<std::string>() : found->second;
}

uint64_t Options::number(const std::string& name, uint64_t fallback) const {
  return has(name) ? parse_number(text(name)) : fallback;
}

}  // namespace analyzer
