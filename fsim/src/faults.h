#pragma once

#include <string>
#include <vector>

#include "design.h"

enum FaultClass {
  CLASS_NONE,
  CLASS_CLOCK,
  CLASS_SCAN,
  CLASS_HELD,
  CLASS_MACRO,
  CLASS_TIED,
  CLASS_UNOBSERVED,
  CLASS_MACRO_INPUT,
  CLASS_BLOCKED,
  CLASS_RESISTANT,
  CLASS_COUNT
};

const char *class_name(int fault_class);

struct Site {
  int instance;
  int pin;
  int net;
  bool output;
};

struct Fault {
  enum Mode { SKIP, PARALLEL, SEQUENTIAL };
  int id = 0;
  int site = 0;
  int stuck = 0;
  bool clock = false;
  bool shift_clock = false;
  bool scan = false;
  int known_class = CLASS_NONE;
  Mode mode = SKIP;

  int forced_net = -1;
  int forced_port = -1;
  std::vector<std::pair<int, int>> node_pins;
  std::vector<std::pair<int, int>> flop_pins;
  std::vector<std::pair<int, int>> gate_pins;
  int chain = -1;
  int link = -1;
  int link_end = 0;
  int link_index = -1;
  int link_latch = -1;

  bool detected = false;
  int pattern = -1;
  // set where the static effect analysis gave up, and where simulation captured an unknown
  bool undecided = false;
  bool unknown_effect = false;
  int final_class = CLASS_NONE;
};

class FaultList {
public:
  std::vector<Site> sites;
  std::vector<Fault> faults;

  void build(const Design &design);
  void prepare(Fault &fault) const;
  void finish(Fault &fault) const;
  std::string site_instance(const Site &site) const;
  std::string site_pin(const Site &site) const;
  std::string fault_name(const Fault &fault) const;

private:
  const Design *design_ = nullptr;
  std::vector<Word> value_, unknown_;
  std::vector<char> macro_cone_, structural_, observable_, macro_reach_, se_cone_, always_unknown_;
  std::vector<int> se_nodes_;
  // per fault: member site * 2 + stuck that names it in the class list
  std::vector<int> names;

  void analyse();
  bool sensitizable(const Func &func, const std::vector<int> &nets, int slot, int lane) const;
  bool flop_captures(int flop) const;
  void site_observation(const Site &site, bool &structural, bool &observable, bool &macro_reach) const;
  bool changes_shift(const Fault &fault) const;
  enum Effect { EFFECT_KNOWN, EFFECT_NONE, EFFECT_UNKNOWN, EFFECT_UNDECIDED };
  Effect effect_of(const Fault &fault) const;
  bool known_difference(const Design::Node &node, const std::vector<std::pair<int, int>> &stuck,
                        int &constant_output, bool *leak = nullptr, bool *undecided = nullptr) const;
};
