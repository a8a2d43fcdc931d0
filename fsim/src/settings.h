#pragma once

#include <map>
#include <string>
#include <vector>

struct Settings {
  int chains = -1;
  std::string scan_in = "scan_in";
  std::string scan_out = "scan_out";
  std::string scan_enable = "scan_en";
  std::string test_mode = "test_mode";
  std::string scan_clock;
  std::vector<std::string> capture_order;
  std::vector<std::pair<std::string, std::string>> held;
};

Settings read_settings(const std::string &path);
std::vector<std::string> tcl_list(const std::string &text, const std::string &where);
