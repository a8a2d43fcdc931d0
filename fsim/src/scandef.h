#pragma once

#include <string>
#include <vector>

struct ScanDef {
  struct Chain {
    std::string name;
    std::string partition;
    int maxbits = -1;
    std::string start_instance, start_pin;
    std::string stop_instance, stop_pin;
    std::vector<std::string> elements;
  };
  std::string design;
  int declared = 0;
  std::vector<Chain> chains;
};

ScanDef read_scandef(const std::string &path);
