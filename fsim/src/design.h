#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "liberty.h"
#include "settings.h"
#include "verilog.h"

struct Design {
  enum Driver : uint8_t { UNDRIVEN, PORT, NODE, FLOP, MACRO, GATE };

  struct Instance {
    std::string name;
    const LibCell *cell;
    const CellModel *model;
    std::vector<int> pin_net;
    std::vector<int> nodes;
    int flop = -1;
    int gate = -1;
  };
  struct Node {
    int instance;
    int output;
    int out_net;
    const Func *func;
    std::vector<int> in_nets;
    int level = 0;
    bool latch = false;
  };
  struct Flop {
    int instance;
    const CellModel *model;
    std::vector<int> in_nets;
    std::vector<int> out_nets;
    int clock = -1;
    bool falling = false;
    std::vector<int> gates;
    int event = -1;
    int chain = -1;
    int position = -1;
    int si_slot = -1, se_slot = -1, d_slot = -1;
    int scan_output = -1;
    // SI is sampled before the rising edge of the shift pulse, to keep a lost-bit link one stage
    bool si_before_rise = false;
  };
  struct Latch {
    int node;
    int clock;
    bool transparent_low;
    int q_parity = 0;
    int chain = -1, link = -1, index = -1;
    int d_net = -1;
    // the bit held at the end of a load: scan output of chain flop `source` (-1 for scan_in)
    // at load cycle L - 1 + offset, with parity to Q
    int source = -1;
    int offset = 0;
    int parity = 0;
  };
  struct Gate {
    int instance;
    std::vector<int> enable_nets;
    std::vector<bool> enable_is_test;
    std::vector<int> enable_pins;
    int clock = -1;
    int event = -1;
    std::vector<int> flops;
  };
  struct Port {
    std::string name;
    Netlist::Port::Direction direction;
    int net;
  };
  struct Event {
    int clock;
    bool falling;
    std::vector<int> flops;
    std::vector<int> gates;
    std::vector<int> latches;
  };
  struct Element {
    bool latch;
    int index;
    int clock;
    bool edge;
    int inverting;
  };
  struct Link {
    std::vector<std::pair<int, int>> nets;
    int parity = 0;
  };
  struct Chain {
    int in_port = -1, out_port = -1;
    std::vector<Element> elements;
    std::vector<int> flops;
    std::vector<Link> links;
    std::vector<int> suffix;
    std::vector<int> prefix;
  };
  struct Load {
    enum Kind : uint8_t { NODE, FLOP, GATE, MACRO, PORT } kind;
    int index;
    int slot;
  };

  Settings settings;
  std::vector<std::string> net_names;
  int num_nets = 0;
  std::vector<Instance> instances;
  std::vector<Node> nodes;
  std::vector<Flop> flops;
  std::vector<Latch> latches;
  std::vector<int> latch_of_node;
  std::vector<Gate> gates;
  std::vector<Port> ports;
  std::map<std::string, int> port_index;
  std::vector<Event> events;
  std::vector<Chain> chains;
  int longest = 0;
  int max_level = 0;

  std::vector<Driver> driver;
  std::vector<int> driver_index;
  std::vector<std::vector<Load>> loads;
  std::vector<int> node_of_net;
  std::vector<char> clock_net;
  // nets and instances on the clock path of a chain flop, where a stuck
  // value stops the shift; a latch stuck transparent would still shift
  std::vector<char> shift_clock_net;
  std::vector<char> shift_clock_instance;
  std::vector<int> clock_ports;
  int scan_clock = -1;
  int scan_enable_port = -1, test_mode_port = -1;

  // per net: chain and link that carries it in shift, and parity to the link end
  std::vector<int> path_chain, path_link, path_parity, path_index;
  std::set<std::pair<int, int>> chain_load_pins;
  std::set<int> chain_ports;

  // logic BIST values of input ports in capture; -1 for a scan_in bit
  std::map<int, std::pair<int, int>> latch_clock;
  std::vector<std::string> warnings;

  std::vector<int> capture_value;
  std::vector<int> scan_in_chain;

  void build(const Netlist &netlist, const Library &library, const Settings &settings);

  // a latch is transparent at capture event `event`, or in shift before the rising edge (-1) or
  // between the rising and the falling edge (-2)
  bool latch_open(int latch, int event) const {
    const Latch &l = latches[latch];
    bool high = event == -2 || (event >= 0 && events[event].clock == l.clock && events[event].falling);
    return l.transparent_low != high;
  }

  int net_of_port(const std::string &name) const;
  std::string instance_name(int index) const { return instances[index].name; }
  std::string flop_name(int flop) const { return instances[flops[flop].instance].name; }

private:
  void elaborate(const Netlist &netlist, const Library &library);
  void levelize();
  void trace_clocks();
  void trace_chains();
  void mark_shift_clocks();
  void bist_values();
};
