#include "faults.h"

#include <algorithm>
#include <numeric>
#include <set>
#include <unordered_map>

namespace {

enum Lane { TIE = 0, HELD = 1, SHIFT = 2 };

Word lane_bit(int lane) { return Word(1) << lane; }
Word all_lanes(Word bit) { return bit ? ~Word(0) : 0; }

}  // namespace

const char *class_name(int fault_class) {
  static const char *names[] = {"-", "clock", "scan", "held", "macro", "tied", "unobserved", "macro_input", "blocked", "resistant"};
  return names[fault_class];
}

std::string FaultList::site_instance(const Site &site) const {
  return site.instance < 0 ? design_->ports[site.pin].name : design_->instances[site.instance].name;
}

std::string FaultList::site_pin(const Site &site) const {
  return site.instance < 0 ? "-" : design_->instances[site.instance].cell->pins[site.pin].name;
}

void FaultList::analyse() {
  const Design &d = *design_;
  int n = d.num_nets;
  value_.assign(n, 0);
  unknown_.assign(n, ~Word(0));

  // constants with ties alone, with the held inputs, and in shift
  for (size_t p = 0; p < d.ports.size(); ++p) {
    const Design::Port &port = d.ports[p];
    if (port.direction != Netlist::Port::INPUT)
      continue;
    bool is_clock = std::find(d.clock_ports.begin(), d.clock_ports.end(), (int)p) != d.clock_ports.end();
    Word known = 0, one = 0;
    if (!is_clock && d.capture_value[p] >= 0) {
      known = lane_bit(HELD) | lane_bit(SHIFT);
      one = d.capture_value[p] ? known : 0;
    }
    if ((int)p == d.scan_enable_port) {
      known = lane_bit(HELD) | lane_bit(SHIFT);
      one = lane_bit(SHIFT);
    }
    value_[port.net] = one;
    unknown_[port.net] = ~known;
  }
  Word in_v[Func::kMaxInputs], in_x[Func::kMaxInputs];
  for (const Design::Node &node : d.nodes) {
    for (size_t s = 0; s < node.in_nets.size(); ++s) {
      in_v[s] = value_[node.in_nets[s]];
      in_x[s] = unknown_[node.in_nets[s]];
    }
    node.func->eval3(in_v, in_x, value_[node.out_net], unknown_[node.out_net]);
  }

  macro_cone_.assign(n, 0);
  for (int net = 0; net < n; ++net)
    if (d.driver[net] == Design::MACRO)
      macro_cone_[net] = 1;
  for (const Design::Node &node : d.nodes)
    for (int in : node.in_nets)
      if (macro_cone_[in])
        macro_cone_[node.out_net] = 1;

  // nets unknown for every value of the flops: macro read data and logic it alone decides
  always_unknown_.assign(n, 0);
  for (int net = 0; net < n; ++net)
    if (d.driver[net] == Design::MACRO || d.driver[net] == Design::UNDRIVEN)
      always_unknown_[net] = 1;
  for (const Design::Node &node : d.nodes) {
    bool any = false;
    for (int in : node.in_nets)
      any |= always_unknown_[in] != 0;
    int constant_output;
    if (any && !known_difference(node, {}, constant_output) && constant_output == -2)
      always_unknown_[node.out_net] = 1;
  }

  // observation, structural and with the held constants
  structural_.assign(n, 0);
  observable_.assign(n, 0);
  macro_reach_.assign(n, 0);
  for (int net = 0; net < n; ++net) {
    for (const Design::Load &load : d.loads[net]) {
      if (load.kind == Design::Load::FLOP) {
        const Design::Flop &flop = d.flops[load.index];
        if (flop.model->next_state.depends_on(load.slot))
          structural_[net] = 1;
        if (flop_captures(load.index) && sensitizable(flop.model->next_state, flop.in_nets, load.slot, HELD))
          observable_[net] = 1;
      } else if (load.kind == Design::Load::GATE) {
        structural_[net] = 1;
        const Design::Gate &gate = d.gates[load.index];
        bool other_one = false;
        for (size_t e = 0; e < gate.enable_nets.size(); ++e) {
          int other = gate.enable_nets[e];
          if ((int)e != load.slot && !(unknown_[other] & lane_bit(HELD)) && (value_[other] & lane_bit(HELD)))
            other_one = true;
        }
        if (!other_one && !gate.flops.empty())
          observable_[net] = 1;
      } else if (load.kind == Design::Load::PORT) {
        if (d.chain_ports.count(load.index))
          structural_[net] = observable_[net] = 1;
      } else if (load.kind == Design::Load::MACRO) {
        macro_reach_[net] = 1;
      }
    }
  }
  for (size_t k = d.nodes.size(); k-- > 0;) {
    const Design::Node &node = d.nodes[k];
    int out = node.out_net;
    for (size_t s = 0; s < node.in_nets.size(); ++s) {
      int in = node.in_nets[s];
      if (macro_reach_[out])
        macro_reach_[in] = 1;
      if (structural_[out] && node.func->depends_on((int)s))
        structural_[in] = 1;
      if (observable_[out] && sensitizable(*node.func, node.in_nets, (int)s, HELD))
        observable_[in] = 1;
    }
  }

  // nets that set SE pins of flops and clock gates
  se_cone_.assign(n, 0);
  for (const Design::Flop &flop : d.flops)
    if (flop.se_slot >= 0)
      se_cone_[flop.in_nets[flop.se_slot]] = 1;
  for (const Design::Gate &gate : d.gates)
    for (size_t e = 0; e < gate.enable_nets.size(); ++e)
      if (gate.enable_is_test[e])
        se_cone_[gate.enable_nets[e]] = 1;
  for (size_t k = d.nodes.size(); k-- > 0;) {
    const Design::Node &node = d.nodes[k];
    if (!se_cone_[node.out_net])
      continue;
    for (int in : node.in_nets)
      se_cone_[in] = 1;
  }
  for (size_t k = 0; k < d.nodes.size(); ++k)
    if (se_cone_[d.nodes[k].out_net])
      se_nodes_.push_back((int)k);

  // the abstract shift needs every SE pin and clock gate enabled
  for (const Design::Flop &flop : d.flops) {
    int net = flop.in_nets[flop.se_slot];
    if ((unknown_[net] & lane_bit(SHIFT)) || !(value_[net] & lane_bit(SHIFT)))
      fail("SE of flop " + d.instances[flop.instance].name + " is not 1 while " + d.settings.scan_enable + " is 1");
  }
  for (const Design::Gate &gate : d.gates) {
    bool on = false;
    for (int net : gate.enable_nets)
      on |= !(unknown_[net] & lane_bit(SHIFT)) && (value_[net] & lane_bit(SHIFT));
    if (!on)
      fail("clock gate " + d.instances[gate.instance].name + " is not enabled while " + d.settings.scan_enable + " is 1");
  }
}

bool FaultList::flop_captures(int flop) const {
  const Design &d = *design_;
  for (int g : d.flops[flop].gates) {
    bool can_enable = false;
    for (int net : d.gates[g].enable_nets)
      if ((unknown_[net] & lane_bit(HELD)) || (value_[net] & lane_bit(HELD)))
        can_enable = true;
    if (!can_enable)
      return false;
  }
  return true;
}

bool FaultList::sensitizable(const Func &func, const std::vector<int> &nets, int slot, int lane) const {
  uint32_t fixed_mask = 0, fixed_value = 0;
  for (size_t s = 0; s < nets.size(); ++s) {
    if ((int)s == slot || (unknown_[nets[s]] & lane_bit(lane)))
      continue;
    fixed_mask |= 1u << s;
    if (value_[nets[s]] & lane_bit(lane))
      fixed_value |= 1u << s;
  }
  uint32_t minterms = 1u << func.inputs;
  for (uint32_t m = 0; m < minterms; ++m) {
    if ((m & fixed_mask) != fixed_value || ((m >> slot) & 1))
      continue;
    if (func.value(m) != func.value(m | (1u << slot)))
      return true;
  }
  return false;
}

void FaultList::site_observation(const Site &site, bool &structural, bool &observable, bool &macro_reach) const {
  const Design &d = *design_;
  structural = observable = macro_reach = false;
  if (site.output) {
    structural = structural_[site.net];
    observable = observable_[site.net];
    macro_reach = macro_reach_[site.net];
    return;
  }
  if (site.instance < 0) {
    structural = observable = d.chain_ports.count(site.pin) > 0;
    return;
  }
  const Design::Instance &in = d.instances[site.instance];
  int slot = in.model->input_slot[site.pin];
  if (in.flop >= 0) {
    const Design::Flop &flop = d.flops[in.flop];
    structural = flop.model->next_state.depends_on(slot);
    observable = flop_captures(in.flop) && sensitizable(flop.model->next_state, flop.in_nets, slot, HELD);
    return;
  }
  if (in.gate >= 0) {
    const Design::Gate &gate = d.gates[in.gate];
    for (size_t e = 0; e < gate.enable_pins.size(); ++e) {
      if (gate.enable_pins[e] != site.pin)
        continue;
      structural = true;
      bool other_one = false;
      for (size_t o = 0; o < gate.enable_nets.size(); ++o) {
        int other = gate.enable_nets[o];
        if (o != e && !(unknown_[other] & lane_bit(HELD)) && (value_[other] & lane_bit(HELD)))
          other_one = true;
      }
      observable = !other_one && !gate.flops.empty();
    }
    return;
  }
  for (int k : in.nodes) {
    const Design::Node &node = d.nodes[k];
    if (node.func->depends_on(slot) && structural_[node.out_net])
      structural = true;
    if (observable_[node.out_net] && sensitizable(*node.func, node.in_nets, slot, HELD))
      observable = true;
    if (macro_reach_[node.out_net])
      macro_reach = true;
  }
}

bool FaultList::changes_shift(const Fault &fault) const {
  const Design &d = *design_;
  std::vector<std::pair<int, std::pair<Word, Word>>> saved;
  auto &value = const_cast<std::vector<Word> &>(value_);
  auto &unknown = const_cast<std::vector<Word> &>(unknown_);
  auto set = [&](int net, Word v, Word x) {
    saved.push_back({net, {value[net], unknown[net]}});
    value[net] = v;
    unknown[net] = x;
  };
  Word stuck = fault.stuck ? ~Word(0) : 0;
  if (fault.forced_net >= 0)
    set(fault.forced_net, stuck, 0);
  Word in_v[Func::kMaxInputs], in_x[Func::kMaxInputs];
  for (int k : se_nodes_) {
    const Design::Node &node = d.nodes[k];
    if (node.out_net == fault.forced_net)
      continue;
    for (size_t s = 0; s < node.in_nets.size(); ++s) {
      in_v[s] = value[node.in_nets[s]];
      in_x[s] = unknown[node.in_nets[s]];
    }
    for (auto &pin : fault.node_pins)
      if (pin.first == k) {
        in_v[pin.second] = stuck;
        in_x[pin.second] = 0;
      }
    Word v, x;
    node.func->eval3(in_v, in_x, v, x);
    set(node.out_net, v, x);
  }
  auto is_one = [&](int net) { return !(unknown[net] & lane_bit(SHIFT)) && (value[net] & lane_bit(SHIFT)); };
  bool changed = false;
  for (size_t f = 0; f < d.flops.size() && !changed; ++f) {
    const Design::Flop &flop = d.flops[f];
    bool one = is_one(flop.in_nets[flop.se_slot]);
    for (auto &pin : fault.flop_pins)
      if (pin.first == (int)f && pin.second == flop.se_slot)
        one = fault.stuck;
    changed = !one;
  }
  for (size_t g = 0; g < d.gates.size() && !changed; ++g) {
    const Design::Gate &gate = d.gates[g];
    bool on = false;
    for (size_t e = 0; e < gate.enable_nets.size(); ++e) {
      bool one = is_one(gate.enable_nets[e]);
      for (auto &pin : fault.gate_pins)
        if (pin.first == (int)g && pin.second == (int)e)
          one = fault.stuck;
      on |= one;
    }
    changed = !on;
  }
  for (size_t i = saved.size(); i-- > 0;) {
    value[saved[i].first] = saved[i].second.first;
    unknown[saved[i].first] = saved[i].second.second;
  }
  return changed;
}

// Enumerates the free inputs of a node, with held constants fixed and always-unknown inputs unknown.
// Each (slot, value) of stuck forces that input, and all of them act at once; the result tells
// whether the faulty output can ever differ from the good one with both known, and leak whether the
// faulty output can be unknown where the good one is known. constant_output returns 0 or 1 when the
// faulty output is that constant for every assignment, -2 when it is always unknown, else -1.
bool FaultList::known_difference(const Design::Node &node, const std::vector<std::pair<int, int>> &stuck,
                                 int &constant_output, bool *leak, bool *undecided) const {
  const Func &f = *node.func;
  int count = (int)node.in_nets.size();
  std::vector<char> is_stuck(count, 0);
  for (auto [slot, value] : stuck)
    is_stuck[slot] = 1;
  std::vector<int> free_slots;
  Word v[Func::kMaxInputs], x[Func::kMaxInputs];
  for (int i = 0; i < count; ++i) {
    int net = node.in_nets[i];
    if (always_unknown_[net]) {
      v[i] = 0;
      x[i] = ~Word(0);
    } else if (!(unknown_[net] & lane_bit(HELD))) {
      v[i] = all_lanes((value_[net] >> HELD) & 1);
      x[i] = 0;
    } else {
      v[i] = 0;
      x[i] = 0;
      if (!is_stuck[i])
        free_slots.push_back(i);
    }
  }
  if (free_slots.size() > 12) {
    constant_output = -1;
    if (undecided)
      *undecided = true;
    return true;
  }

  // good values of each stuck input: its constant where held, both where it varies, unknown where
  // always unknown
  std::vector<std::vector<std::pair<Word, Word>>> good_values;
  for (auto [slot, value] : stuck) {
    int net = node.in_nets[slot];
    if (always_unknown_[net])
      good_values.push_back({{0, ~Word(0)}});
    else if (!(unknown_[net] & lane_bit(HELD)))
      good_values.push_back({{all_lanes((value_[net] >> HELD) & 1), 0}});
    else
      good_values.push_back({{0, 0}, {~Word(0), 0}});
  }
  bool known_diff = false;
  int seen = -3;
  for (uint32_t m = 0; m < (1u << free_slots.size()); ++m) {
    for (size_t j = 0; j < free_slots.size(); ++j)
      v[free_slots[j]] = all_lanes((m >> j) & 1);
    Word bad_v = 0, bad_x = 0;
    for (auto [slot, value] : stuck) {
      v[slot] = all_lanes(value);
      x[slot] = 0;
    }
    f.eval3(v, x, bad_v, bad_x);
    if (!stuck.empty()) {
      std::vector<size_t> choice(stuck.size(), 0);
      for (;;) {
        for (size_t k = 0; k < stuck.size(); ++k) {
          v[stuck[k].first] = good_values[k][choice[k]].first;
          x[stuck[k].first] = good_values[k][choice[k]].second;
        }
        Word good_v, good_x;
        f.eval3(v, x, good_v, good_x);
        if (!(good_x & 1) && !(bad_x & 1) && ((good_v ^ bad_v) & 1))
          known_diff = true;
        if (leak && !(good_x & 1) && (bad_x & 1))
          *leak = true;
        size_t k = 0;
        while (k < stuck.size() && ++choice[k] == good_values[k].size())
          choice[k++] = 0;
        if (k == stuck.size())
          break;
      }
    }
    int out = (bad_x & 1) ? -2 : (int)(bad_v & 1);
    seen = seen == -3 ? out : (seen == out ? seen : -1);
  }
  constant_output = seen == -3 ? -1 : seen;
  return known_diff;
}

// whether a fault can only ever turn known values unknown (the macro data it lets through), has no
// effect at all, or may change a known value
FaultList::Effect FaultList::effect_of(const Fault &fault) const {
  const Design &d = *design_;
  const Site &site = sites[fault.site];
  bool leak = false, undecided = false;
  if (!site.output) {
    if (site.instance < 0)
      return EFFECT_KNOWN;
    const Design::Instance &in = d.instances[site.instance];
    if (in.flop >= 0 || in.gate >= 0 || in.nodes.empty())
      return EFFECT_KNOWN;
    int slot = in.model->input_slot[site.pin];
    for (int k : in.nodes) {
      int constant_output;
      if (known_difference(d.nodes[k], {{slot, fault.stuck}}, constant_output, &leak, &undecided))
        return undecided ? EFFECT_UNDECIDED : EFFECT_KNOWN;
    }
    return leak ? EFFECT_UNKNOWN : EFFECT_NONE;
  }

  // a forced net: follow single-valued consequences through the fan-out
  // Nodes are taken in level order, so that each is evaluated once with all of its forced inputs and
  // copies of the fault that meet there can cancel.
  std::unordered_map<int, std::pair<int, int>> forced;
  std::vector<int> width(16, 0);
  std::set<int> pending;
  auto force = [&](int net, int value, int level) {
    if (level >= 16 || ++width[level] > 512)
      return EFFECT_UNDECIDED;
    forced[net] = {value, level};
    for (const Design::Load &load : d.loads[net]) {
      if (load.kind == Design::Load::FLOP || load.kind == Design::Load::GATE || load.kind == Design::Load::PORT)
        return EFFECT_KNOWN;
      if (load.kind == Design::Load::NODE)
        pending.insert(load.index);
    }
    return EFFECT_NONE;
  };
  Effect effect = force(site.net, fault.stuck, 0);
  while (effect == EFFECT_NONE && !pending.empty()) {
    const Design::Node &node = d.nodes[*pending.begin()];
    pending.erase(pending.begin());
    std::vector<std::pair<int, int>> stuck;
    int level = 0;
    for (size_t i = 0; i < node.in_nets.size(); ++i) {
      auto it = forced.find(node.in_nets[i]);
      if (it == forced.end())
        continue;
      stuck.push_back({(int)i, it->second.first});
      level = std::max(level, it->second.second + 1);
    }
    int constant_output;
    if (!known_difference(node, stuck, constant_output, &leak, &undecided))
      continue;
    if (undecided)
      return EFFECT_UNDECIDED;
    if (constant_output < 0)
      return EFFECT_KNOWN;
    effect = force(node.out_net, constant_output, level);
  }
  if (effect != EFFECT_NONE)
    return effect;
  return leak ? EFFECT_UNKNOWN : EFFECT_NONE;
}

void FaultList::build(const Design &design) {
  design_ = &design;
  const Design &d = design;
  analyse();

  // sites: ports, then instance pins in library order
  for (size_t p = 0; p < d.ports.size(); ++p)
    sites.push_back({-1, (int)p, d.ports[p].net, d.ports[p].direction == Netlist::Port::INPUT});
  std::vector<std::vector<int>> instance_sites(d.instances.size());
  for (size_t i = 0; i < d.instances.size(); ++i) {
    const Design::Instance &in = d.instances[i];
    if (in.model->kind == CellModel::MACRO)
      continue;
    for (size_t pin = 0; pin < in.cell->pins.size(); ++pin) {
      if (in.pin_net[pin] < 0)
        continue;
      instance_sites[i].push_back((int)sites.size());
      sites.push_back({(int)i, (int)pin, in.pin_net[pin], in.cell->pins[pin].direction == LibPin::OUTPUT});
    }
  }

  // equivalence collapsing
  std::vector<int> parent(sites.size() * 2);
  std::iota(parent.begin(), parent.end(), 0);
  auto find = [&](int x) {
    while (parent[x] != x)
      x = parent[x] = parent[parent[x]];
    return x;
  };
  auto join = [&](int site_a, int stuck_a, int site_b, int stuck_b) {
    int a = find(site_a * 2 + stuck_a), b = find(site_b * 2 + stuck_b);
    if (a != b)
      parent[std::max(a, b)] = std::min(a, b);
  };
  std::vector<int> driver_site(d.num_nets, -1);
  std::vector<std::vector<int>> load_sites(d.num_nets);
  std::vector<int> macro_loads(d.num_nets, 0);
  for (size_t s = 0; s < sites.size(); ++s) {
    if (sites[s].output)
      driver_site[sites[s].net] = (int)s;
    else
      load_sites[sites[s].net].push_back((int)s);
  }
  for (int net = 0; net < d.num_nets; ++net)
    for (const Design::Load &load : d.loads[net])
      if (load.kind == Design::Load::MACRO)
        macro_loads[net]++;
  for (size_t i = 0; i < d.instances.size(); ++i) {
    const Design::Instance &in = d.instances[i];
    const CellModel &m = *in.model;
    if (m.kind != CellModel::COMB || m.shape == CellModel::OTHER || in.nodes.size() != 1)
      continue;
    int out_site = -1;
    std::vector<int> in_sites;
    for (int s : instance_sites[i]) {
      if (sites[s].output)
        out_site = s;
      else
        in_sites.push_back(s);
    }
    if (out_site < 0)
      continue;
    for (int s : in_sites) {
      if (m.shape == CellModel::BUFFER) {
        join(s, 0, out_site, 0);
        join(s, 1, out_site, 1);
      } else if (m.shape == CellModel::INVERTER) {
        join(s, 0, out_site, 1);
        join(s, 1, out_site, 0);
      } else {
        join(s, m.controlling, out_site, m.controlled_response);
      }
    }
  }
  for (int net = 0; net < d.num_nets; ++net)
    if (driver_site[net] >= 0 && load_sites[net].size() == 1 && macro_loads[net] == 0)
      for (int v = 0; v <= 1; ++v)
        join(driver_site[net], v, load_sites[net][0], v);

  // representative: the most downstream cell output, else a port, else an input pin
  auto rank = [&](int s) {
    const Site &site = sites[s];
    if (site.instance >= 0 && site.output) {
      int level = d.driver[site.net] == Design::NODE ? d.nodes[d.driver_index[site.net]].level : 0;
      return std::make_pair(0, -level);
    }
    return std::make_pair(site.instance < 0 ? 1 : 2, 0);
  };
  std::vector<int> best(parent.size(), -1);
  for (size_t f = 0; f < parent.size(); ++f) {
    int root = find((int)f);
    int s = (int)f / 2;
    if (best[root] < 0 || std::make_pair(rank(s), s) < std::make_pair(rank(best[root] / 2), best[root] / 2))
      best[root] = (int)f;
  }
  std::vector<int> representatives;
  for (size_t f = 0; f < parent.size(); ++f)
    if (find((int)f) == (int)f)
      representatives.push_back(best[f]);
  std::sort(representatives.begin(), representatives.end());
  std::vector<int> fault_of(parent.size(), -1);
  for (int f : representatives) {
    Fault fault;
    fault.id = (int)faults.size();
    fault.site = f / 2;
    fault.stuck = f % 2;
    fault_of[find(f)] = fault.id;
    faults.push_back(fault);
  }

  // name of each collapsed fault: its member first in byte order of instance, pin and stuck value
  std::vector<std::string> site_names(sites.size());
  for (size_t s = 0; s < sites.size(); ++s)
    site_names[s] = site_instance(sites[s]) + '\t' + site_pin(sites[s]);
  names.assign(faults.size(), -1);
  for (size_t f = 0; f < parent.size(); ++f) {
    int id = fault_of[find((int)f)];
    int &best_name = names[id];
    if (best_name < 0) {
      best_name = (int)f;
      continue;
    }
    int order = site_names[f / 2].compare(site_names[best_name / 2]);
    if (order < 0 || (order == 0 && (int)(f % 2) < best_name % 2))
      best_name = (int)f;
  }
}

std::string FaultList::fault_name(const Fault &fault) const {
  int member = names[fault.id];
  return site_instance(sites[member / 2]) + '\t' + site_pin(sites[member / 2]) + '\t' + std::to_string(member % 2);
}

void FaultList::prepare(Fault &fault) const {
  const Design &d = *design_;
  const Site &site = sites[fault.site];
  int net = site.net;

  // injection
  if (site.output) {
    fault.forced_net = net;
  } else if (site.instance < 0) {
    fault.forced_port = site.pin;
  } else {
    const Design::Instance &in = d.instances[site.instance];
    int slot = in.model->input_slot[site.pin];
    for (int k : in.nodes)
      fault.node_pins.push_back({k, slot});
    if (in.flop >= 0)
      fault.flop_pins.push_back({in.flop, slot});
    if (in.gate >= 0)
      for (size_t e = 0; e < d.gates[in.gate].enable_pins.size(); ++e)
        if (d.gates[in.gate].enable_pins[e] == site.pin)
          fault.gate_pins.push_back({in.gate, (int)e});
  }

  // clock network
  bool clock_pin = false;
  if (site.instance >= 0) {
    const Design::Instance &in = d.instances[site.instance];
    if ((in.model->kind == CellModel::FLOP || in.model->kind == CellModel::LATCH || in.model->kind == CellModel::ICG) &&
        site.pin == in.model->clock_pin)
      clock_pin = true;
    if (in.model->kind == CellModel::ICG && site.pin == in.model->gated_output)
      clock_pin = true;
  }
  if (clock_pin || d.clock_net[net]) {
    fault.clock = true;
    fault.known_class = CLASS_CLOCK;
    fault.mode = Fault::SKIP;
    // A stuck clock of a chain flop stops the first shift: the elements
    // after it unload a constant where the PRPG's bits are expected.
    bool on_path = d.shift_clock_net[net] && (site.instance < 0 || site.output || d.shift_clock_instance[site.instance]);
    if (on_path) {
      fault.shift_clock = true;
      fault.detected = true;
      fault.pattern = 0;
    }
    return;
  }

  // scan path: chain data and the SE distribution
  bool data = false;
  if (d.path_chain[net] >= 0) {
    if (site.output)
      data = true;
    else if (site.instance < 0)
      data = d.chain_ports.count(site.pin) > 0;
    else
      data = d.chain_load_pins.count({site.instance, site.pin}) > 0;
  }
  bool control = false;
  if (se_cone_[net]) {
    if (site.output) {
      control = true;
    } else if (site.instance >= 0) {
      const Design::Instance &in = d.instances[site.instance];
      for (int k : in.nodes)
        control |= se_cone_[d.nodes[k].out_net] != 0;
      for (auto &pin : fault.flop_pins)
        control |= pin.second == d.flops[pin.first].se_slot;
      for (auto &pin : fault.gate_pins)
        control |= (bool)d.gates[pin.first].enable_is_test[pin.second];
    }
  }
  if (data || control) {
    fault.scan = true;
    if (data) {
      fault.chain = d.path_chain[net];
      fault.link = d.path_link[net];
      fault.link_end = fault.stuck ^ d.path_parity[net];
      fault.link_index = d.path_index[net];
      for (auto &pin : fault.node_pins)
        if (d.latch_of_node[pin.first] >= 0)
          fault.link_latch = d.latch_of_node[pin.first];
    }
    fault.mode = control && changes_shift(fault) ? Fault::SEQUENTIAL : Fault::PARALLEL;
    return;
  }

  // constant at the stuck value
  auto constant = [&](int lane) {
    return !(unknown_[net] & lane_bit(lane)) && ((value_[net] >> lane) & 1) == (Word)fault.stuck;
  };
  bool tied = constant(TIE);
  if (!tied && constant(HELD)) {
    fault.known_class = macro_cone_[net] ? CLASS_MACRO : CLASS_HELD;
    fault.mode = Fault::SKIP;
    return;
  }
  if (tied) {
    fault.known_class = CLASS_TIED;
    fault.mode = Fault::SKIP;
    return;
  }
  Effect effect = effect_of(fault);
  if (effect == EFFECT_UNKNOWN) {
    fault.known_class = CLASS_MACRO;
    fault.mode = Fault::SKIP;
    return;
  }
  bool structural, observable, macro_reach;
  site_observation(site, structural, observable, macro_reach);
  if (!structural) {
    fault.known_class = macro_reach ? CLASS_MACRO_INPUT : CLASS_UNOBSERVED;
    fault.mode = Fault::SKIP;
    return;
  }
  if (effect == EFFECT_NONE || !observable) {
    fault.known_class = CLASS_BLOCKED;
    fault.mode = Fault::SKIP;
    return;
  }
  fault.undecided = effect == EFFECT_UNDECIDED;
  fault.mode = Fault::PARALLEL;
}

void FaultList::finish(Fault &fault) const {
  if (fault.detected) {
    fault.final_class = fault.scan ? CLASS_SCAN : CLASS_NONE;
    return;
  }
  if (fault.clock) {
    fault.final_class = CLASS_CLOCK;
  } else if (fault.scan) {
    fault.final_class = CLASS_SCAN;
  } else if (fault.known_class != CLASS_NONE) {
    fault.final_class = fault.known_class;
  } else {
    fault.final_class = CLASS_RESISTANT;
  }
}
