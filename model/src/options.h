// Command-line options
#pragma once

#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace analyzer {

class Options {
 public:
  // Names in valued take an argument, names in flags do not; repeated values are kept in order
  Options(int argc, char** argv, const std::set<std::string>& valued, const std::set<std::string>& flags);

  bool has(const std::string& name) const { return values_.count(name) != 0; }
  std::string text(const std::string& name, const std::string& fallback = "") const;
  std::vector<std::string> all(const std::string& name) const;
  uint64_t number(const std::string& name, uint64_t fallback) const;
  const std::vector<std::string>& positional() const { return positional_; }

 private:
  std::map<std::string, std::vector<std::string>> values_;
  std::vector<std::string> positional_;
};

}  // namespace analyzer
