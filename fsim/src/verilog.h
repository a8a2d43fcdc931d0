#pragma once

#include <map>
#include <string>
#include <vector>

// flat gate-level netlist of one module; nets merged through assign statements
struct Netlist {
  struct Port {
    std::string name;
    enum Direction { INPUT, OUTPUT, INOUT } direction;
    int net;
  };
  struct Instance {
    std::string name;
    std::string cell;
    // pin name and its bits, first bit at the left of the connection
    std::vector<std::pair<std::string, std::vector<int>>> pins;
  };

  std::string top;
  std::vector<std::string> net_names;
  std::vector<Port> ports;
  std::vector<Instance> instances;
  int const0 = -1;
  int const1 = -1;
  std::map<std::string, int> port_index;
};

Netlist read_verilog(const std::string &path, const std::string &top);
