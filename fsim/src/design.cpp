#include "design.h"

#include <algorithm>
#include <cctype>
#include <deque>
#include <functional>
#include <unordered_map>

namespace {

bool physical_only(const std::string &cell) {
  std::string upper;
  for (char c : cell)
    upper += (char)std::toupper((unsigned char)c);
  for (const char *prefix : {"TAPCELL", "FILLER", "FILLCELL", "FILL", "DECAP"})
    if (upper.rfind(prefix, 0) == 0)
      return true;
  return false;
}

int single_input_parity(const CellModel &model) { return model.shape == CellModel::INVERTER ? 1 : 0; }

bool is_buffer_or_inverter(const CellModel &model) {
  return model.kind == CellModel::COMB && (model.shape == CellModel::BUFFER || model.shape == CellModel::INVERTER);
}

long long parse_value(const std::string &text, const std::string &where) {
  std::string s;
  for (char c : text)
    if (c != '_')
      s += c;
  size_t quote = s.find('\'');
  try {
    if (quote != std::string::npos) {
      char base = (char)std::tolower(s[quote + 1]);
      std::string digits = s.substr(quote + 2);
      int radix = base == 'b' ? 2 : base == 'o' ? 8 : base == 'd' ? 10 : base == 'h' ? 16 : 0;
      if (!radix || digits.empty())
        throw std::invalid_argument(s);
      size_t used = 0;
      long long v = std::stoll(digits, &used, radix);
      if (used != digits.size())
        throw std::invalid_argument(s);
      return v;
    }
    size_t used = 0;
    long long v = std::stoll(s, &used, 0);
    if (used != s.size())
      throw std::invalid_argument(s);
    return v;
  } catch (const std::exception &) {
    fail(where + ": bad value '" + text + "'");
  }
}

}  // namespace

int Design::net_of_port(const std::string &name) const {
  auto it = port_index.find(name);
  return it == port_index.end() ? -1 : ports[it->second].net;
}

void Design::build(const Netlist &netlist, const Library &library, const Settings &s) {
  settings = s;
  elaborate(netlist, library);
  levelize();
  trace_clocks();
  trace_chains();
  mark_shift_clocks();
  bist_values();
}

void Design::mark_shift_clocks() {
  shift_clock_net.assign(num_nets, 0);
  shift_clock_instance.assign(instances.size(), 0);
  auto walk = [&](int instance, int net) {
    shift_clock_instance[instance] = 1;
    for (int depth = 0; net >= 0 && depth < 10000; ++depth) {
      if (shift_clock_net[net])
        return;
      shift_clock_net[net] = 1;
      if (driver[net] == NODE) {
        const Node &node = nodes[driver_index[net]];
        shift_clock_instance[node.instance] = 1;
        net = node.in_nets[0];
      } else if (driver[net] == GATE) {
        const Instance &in = instances[gates[driver_index[net]].instance];
        shift_clock_instance[gates[driver_index[net]].instance] = 1;
        net = in.pin_net[in.model->clock_pin];
      } else {
        return;
      }
    }
  };
  for (const Flop &flop : flops)
    if (flop.chain >= 0) {
      const Instance &in = instances[flop.instance];
      walk(flop.instance, in.pin_net[flop.model->clock_pin]);
    }
}

void Design::elaborate(const Netlist &netlist, const Library &library) {
  net_names = netlist.net_names;
  int unconnected = (int)net_names.size();
  net_names.push_back("<unconnected>");
  num_nets = (int)net_names.size();
  driver.assign(num_nets, UNDRIVEN);
  driver_index.assign(num_nets, -1);
  loads.assign(num_nets, {});
  node_of_net.assign(num_nets, -1);

  auto drive = [&](int net, Driver kind, int index, const std::string &who) {
    if (driver[net] != UNDRIVEN) {
      std::string other;
      if (driver[net] == PORT)
        other = "port " + ports[driver_index[net]].name;
      else if (driver[net] == NODE)
        other = nodes[driver_index[net]].instance >= 0 ? instances[nodes[driver_index[net]].instance].name : "a constant";
      else if (driver[net] == FLOP)
        other = instances[flops[driver_index[net]].instance].name;
      else
        other = instances[driver_index[net]].name;
      fail("net " + net_names[net] + " is driven by both " + other + " and " + who);
    }
    driver[net] = kind;
    driver_index[net] = index;
  };

  for (const Netlist::Port &p : netlist.ports) {
    if (p.direction == Netlist::Port::INOUT)
      fail("inout port " + p.name + " is not supported");
    port_index[p.name] = (int)ports.size();
    ports.push_back({p.name, p.direction, p.net});
  }

  // constants as source nodes without an instance
  static Func zero = compile_func(parse_expr("0"), 0, [](const std::string &) { return 0; });
  static Func one = compile_func(parse_expr("1"), 0, [](const std::string &) { return 0; });
  for (int constant : {netlist.const0, netlist.const1}) {
    Node node{-1, -1, constant, constant == netlist.const0 ? &zero : &one, {}, 0, false};
    drive(constant, NODE, (int)nodes.size(), "a constant");
    node_of_net[constant] = (int)nodes.size();
    nodes.push_back(node);
  }
  for (size_t i = 0; i < ports.size(); ++i) {
    if (ports[i].direction == Netlist::Port::INPUT)
      drive(ports[i].net, PORT, (int)i, "port " + ports[i].name);
    else
      loads[ports[i].net].push_back({Load::PORT, (int)i, 0});
  }

  for (const Netlist::Instance &ni : netlist.instances) {
    const LibCell *cell = library.find(ni.cell);
    if (!cell) {
      if (physical_only(ni.cell))
        continue;
      fail("unknown cell " + ni.cell + " (instance " + ni.name + ")");
    }
    const CellModel &model = cell_model(*cell);
    Instance inst{ni.name, cell, &model, std::vector<int>(cell->pins.size(), -1), {}, -1, -1};
    for (const auto &pin : ni.pins) {
      auto bus = cell->buses.find(pin.first);
      if (bus != cell->buses.end()) {
        if (!pin.second.empty() && pin.second.size() != bus->second.size())
          fail("instance " + ni.name + ": bus pin " + pin.first + " of " + ni.cell + " has " +
               std::to_string(bus->second.size()) + " bits, connection has " + std::to_string(pin.second.size()));
        for (size_t b = 0; b < pin.second.size(); ++b)
          inst.pin_net[cell->pin(bus->second[b])] = pin.second[b];
        continue;
      }
      int index = cell->pin(pin.first);
      if (index < 0 || cell->pins[index].direction == LibPin::INTERNAL)
        fail("instance " + ni.name + ": cell " + ni.cell + " has no pin " + pin.first);
      if (pin.second.size() > 1)
        fail("instance " + ni.name + ": pin " + pin.first + " connected to " + std::to_string(pin.second.size()) + " bits");
      if (pin.second.size() == 1)
        inst.pin_net[index] = pin.second[0];
    }
    int id = (int)instances.size();
    instances.push_back(inst);
    Instance &in = instances.back();
    auto input_nets = [&]() {
      std::vector<int> nets;
      for (int pin : model.inputs)
        nets.push_back(in.pin_net[pin] >= 0 ? in.pin_net[pin] : unconnected);
      return nets;
    };

    switch (model.kind) {
    case CellModel::COMB:
    case CellModel::LATCH:
      for (size_t o = 0; o < model.outputs.size(); ++o) {
        int net = in.pin_net[model.outputs[o]];
        if (net < 0)
          continue;
        Node node{id, (int)o, net, &model.output_funcs[o], input_nets(), 0, model.kind == CellModel::LATCH};
        drive(net, NODE, (int)nodes.size(), ni.name);
        node_of_net[net] = (int)nodes.size();
        in.nodes.push_back((int)nodes.size());
        nodes.push_back(node);
      }
      break;
    case CellModel::FLOP: {
      Flop flop;
      flop.instance = id;
      flop.model = &model;
      flop.in_nets = input_nets();
      for (int pin : model.outputs)
        flop.out_nets.push_back(in.pin_net[pin]);
      auto slot = [&](const char *name) {
        int pin = cell->pin(name);
        return pin >= 0 ? model.input_slot[pin] : -1;
      };
      flop.si_slot = slot("SI");
      flop.se_slot = slot("SE");
      flop.d_slot = slot("D");
      in.flop = (int)flops.size();
      for (size_t o = 0; o < flop.out_nets.size(); ++o)
        if (flop.out_nets[o] >= 0)
          drive(flop.out_nets[o], FLOP, (int)flops.size(), ni.name);
      flops.push_back(flop);
      break;
    }
    case CellModel::ICG: {
      Gate gate;
      gate.instance = id;
      for (int pin : model.enable_pins) {
        gate.enable_nets.push_back(in.pin_net[pin] >= 0 ? in.pin_net[pin] : unconnected);
        gate.enable_is_test.push_back(cell->pins[pin].gate_test);
        gate.enable_pins.push_back(pin);
      }
      in.gate = (int)gates.size();
      int out = in.pin_net[model.gated_output];
      if (out >= 0)
        drive(out, GATE, (int)gates.size(), ni.name);
      gates.push_back(gate);
      break;
    }
    case CellModel::MACRO:
      for (int pin : model.outputs)
        if (in.pin_net[pin] >= 0)
          drive(in.pin_net[pin], MACRO, id, ni.name);
      break;
    }
  }

  // loads
  for (size_t n = 0; n < nodes.size(); ++n)
    for (size_t s = 0; s < nodes[n].in_nets.size(); ++s)
      loads[nodes[n].in_nets[s]].push_back({Load::NODE, (int)n, (int)s});
  for (size_t f = 0; f < flops.size(); ++f) {
    int clock_slot = flops[f].model->input_slot[flops[f].model->clock_pin];
    for (size_t s = 0; s < flops[f].in_nets.size(); ++s)
      if ((int)s != clock_slot)
        loads[flops[f].in_nets[s]].push_back({Load::FLOP, (int)f, (int)s});
  }
  for (size_t g = 0; g < gates.size(); ++g)
    for (size_t e = 0; e < gates[g].enable_nets.size(); ++e)
      loads[gates[g].enable_nets[e]].push_back({Load::GATE, (int)g, (int)e});
  for (size_t i = 0; i < instances.size(); ++i) {
    const Instance &in = instances[i];
    if (in.model->kind != CellModel::MACRO)
      continue;
    for (int pin : in.model->inputs)
      if (in.pin_net[pin] >= 0)
        loads[in.pin_net[pin]].push_back({Load::MACRO, (int)i, pin});
  }
}

void Design::levelize() {
  size_t count = nodes.size();
  std::vector<int> pending(count, 0);
  std::vector<std::vector<int>> fanout(count);
  for (size_t n = 0; n < count; ++n)
    for (int net : nodes[n].in_nets)
      if (driver[net] == NODE) {
        pending[n]++;
        fanout[driver_index[net]].push_back((int)n);
      }
  std::vector<int> order;
  std::deque<int> ready;
  for (size_t n = 0; n < count; ++n)
    if (!pending[n])
      ready.push_back((int)n);
  std::vector<int> level(count, 0);
  while (!ready.empty()) {
    int n = ready.front();
    ready.pop_front();
    order.push_back(n);
    for (int m : fanout[n]) {
      level[m] = std::max(level[m], level[n] + 1);
      if (--pending[m] == 0)
        ready.push_back(m);
    }
  }
  if (order.size() != count) {
    for (size_t n = 0; n < count; ++n)
      if (pending[n])
        fail("combinational loop through instance " + instances[nodes[n].instance].name);
  }
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
  std::vector<int> position(count);
  std::vector<Node> sorted;
  for (size_t i = 0; i < count; ++i) {
    position[order[i]] = (int)i;
    sorted.push_back(nodes[order[i]]);
    sorted.back().level = level[order[i]];
    max_level = std::max(max_level, level[order[i]]);
  }
  nodes.swap(sorted);
  for (int net = 0; net < num_nets; ++net) {
    if (driver[net] == NODE)
      driver_index[net] = position[driver_index[net]];
    if (node_of_net[net] >= 0)
      node_of_net[net] = position[node_of_net[net]];
    for (Load &load : loads[net])
      if (load.kind == Load::NODE)
        load.index = position[load.index];
  }
  for (Instance &in : instances)
    for (int &n : in.nodes)
      n = position[n];
}

void Design::trace_clocks() {
  clock_net.assign(num_nets, 0);
  for (const std::string &name : settings.capture_order) {
    auto it = port_index.find(name);
    if (it == port_index.end() || ports[it->second].direction != Netlist::Port::INPUT)
      fail("clock " + name + " in capture_order is not an input port");
    if (std::find(clock_ports.begin(), clock_ports.end(), it->second) != clock_ports.end())
      fail("clock " + name + " appears twice in capture_order");
    clock_ports.push_back(it->second);
  }
  auto sc = port_index.find(settings.scan_clock);
  if (sc == port_index.end() || ports[sc->second].direction != Netlist::Port::INPUT)
    fail("scan_clock " + settings.scan_clock + " is not an input port");
  scan_clock = sc->second;

  struct Trace {
    int port;
    int inverted;
    std::vector<int> gates;
  };
  std::unordered_map<int, Trace> memo;
  std::function<Trace(int, const std::string &, int)> trace = [&](int net, const std::string &who, int depth) -> Trace {
    auto it = memo.find(net);
    if (it != memo.end())
      return it->second;
    if (depth > 10000)
      fail("clock pin of " + who + " is on a loop");
    clock_net[net] = 1;
    Trace result;
    switch (driver[net]) {
    case PORT: {
      int port = driver_index[net];
      if (std::find(clock_ports.begin(), clock_ports.end(), port) == clock_ports.end())
        fail("clock pin of " + who + " is driven by port " + ports[port].name + ", which is not in capture_order");
      result = {port, 0, {}};
      break;
    }
    case NODE: {
      const Node &node = nodes[driver_index[net]];
      if (node.instance < 0 || node.latch || !is_buffer_or_inverter(*instances[node.instance].model))
        fail("clock pin of " + who + " is not traced to a clock port (it stops at " +
             (node.instance < 0 ? std::string("a constant") : "instance " + instances[node.instance].name) + ")");
      result = trace(node.in_nets[0], who, depth + 1);
      result.inverted ^= single_input_parity(*instances[node.instance].model);
      break;
    }
    case GATE: {
      int g = driver_index[net];
      const Instance &in = instances[gates[g].instance];
      int clock_net_of_gate = in.pin_net[in.model->clock_pin];
      if (clock_net_of_gate < 0)
        fail("clock gate " + in.name + " has no clock connection");
      result = trace(clock_net_of_gate, who, depth + 1);
      result.gates.push_back(g);
      break;
    }
    default:
      fail("clock pin of " + who + " is not traced to a clock port (net " + net_names[net] + ")");
    }
    memo[net] = result;
    return result;
  };

  for (size_t g = 0; g < gates.size(); ++g) {
    const Instance &in = instances[gates[g].instance];
    int net = in.pin_net[in.model->clock_pin];
    if (net < 0)
      fail("clock gate " + in.name + " has no clock connection");
    Trace t = trace(net, in.name, 0);
    if (t.inverted)
      fail("clock gate " + in.name + " is clocked by an inverted clock, which is not supported");
    gates[g].clock = t.port;
  }
  for (size_t f = 0; f < flops.size(); ++f) {
    const Instance &in = instances[flops[f].instance];
    int net = in.pin_net[flops[f].model->clock_pin];
    if (net < 0)
      fail("flop " + in.name + " has no clock connection");
    Trace t = trace(net, in.name, 0);
    flops[f].clock = t.port;
    flops[f].falling = flops[f].model->falling ^ (t.inverted != 0);
    flops[f].gates = t.gates;
    for (int g : t.gates)
      gates[g].flops.push_back((int)f);
  }
  for (const Node &node : nodes) {
    if (!node.latch)
      continue;
    const Instance &in = instances[node.instance];
    int net = in.pin_net[in.model->clock_pin];
    if (net < 0)
      fail("latch " + in.name + " has no clock connection");
    Trace t = trace(net, in.name, 0);
    if (!t.gates.empty())
      fail("latch " + in.name + " is behind a clock gate, which is not supported");
    int n = (int)(&node - nodes.data());
    latch_clock[n] = {t.port, t.inverted};
    std::vector<Word> zero(node.in_nets.size(), 0);
    Latch latch{n, t.port, in.model->transparent_low != (t.inverted != 0)};
    latch.q_parity = (int)(node.func->eval(zero.data()) & 1);
    latches.push_back(latch);
  }
  latch_of_node.assign(nodes.size(), -1);
  for (size_t l = 0; l < latches.size(); ++l)
    latch_of_node[latches[l].node] = (int)l;

  for (int port : clock_ports) {
    clock_net[ports[port].net] = 1;
    for (int falling = 0; falling <= 1; ++falling) {
      Event event{port, falling != 0, {}, {}, {}};
      for (size_t f = 0; f < flops.size(); ++f)
        if (flops[f].clock == port && flops[f].falling == (falling != 0))
          event.flops.push_back((int)f);
      if (!falling)
        for (size_t g = 0; g < gates.size(); ++g)
          if (gates[g].clock == port)
            event.gates.push_back((int)g);

      // a latch closes as its clock leaves the transparent level
      for (size_t l = 0; l < latches.size(); ++l)
        if (latches[l].clock == port && latches[l].transparent_low == !falling)
          event.latches.push_back((int)l);
      if (event.flops.empty() && event.gates.empty() && event.latches.empty())
        continue;
      int index = (int)events.size();
      for (int f : event.flops)
        flops[f].event = index;
      for (int g : event.gates)
        gates[g].event = index;
      events.push_back(event);
    }
  }
}

void Design::trace_chains() {
  path_chain.assign(num_nets, -1);
  path_link.assign(num_nets, -1);
  path_parity.assign(num_nets, 0);
  path_index.assign(num_nets, -1);

  auto port_bit = [&](const std::string &bus, int i) {
    std::string name = bus + "[" + std::to_string(i) + "]";
    auto it = port_index.find(name);
    if (it == port_index.end() && settings.chains == 1)
      it = port_index.find(bus);
    if (it == port_index.end())
      fail("port " + name + " is missing for chain " + std::to_string(i));
    return it->second;
  };

  struct Found {
    Load load;
    int net;
    int parity;
  };
  struct Step {
    int net;
    int parity;
    Load via;
  };
  // buffers and inverters are followed; the result lists every scan endpoint with its path
  auto search = [&](int start, std::vector<Found> &found, std::unordered_map<int, Step> &previous) {
    found.clear();
    previous.clear();
    std::deque<std::pair<int, int>> queue{{start, 0}};
    previous[start] = {-1, 0, {Load::PORT, -1, 0}};
    while (!queue.empty()) {
      auto [net, parity] = queue.front();
      queue.pop_front();
      for (const Load &load : loads[net]) {
        if (load.kind == Load::NODE) {
          const Node &node = nodes[load.index];
          const CellModel &model = *instances[node.instance].model;
          if (node.latch) {
            if (node.func->depends_on(load.slot))
              found.push_back({load, net, parity});
          } else if (is_buffer_or_inverter(model) && !previous.count(node.out_net)) {
            previous[node.out_net] = {net, parity ^ single_input_parity(model), load};
            queue.push_back({node.out_net, parity ^ single_input_parity(model)});
          }
        } else if (load.kind == Load::FLOP) {
          if (load.slot == flops[load.index].si_slot)
            found.push_back({load, net, parity});
        } else if (load.kind == Load::PORT) {
          const std::string &name = ports[load.index].name;
          if (name.rfind(settings.scan_out, 0) == 0)
            found.push_back({load, net, parity});
        }
      }
    }
  };
  auto describe = [&](const Load &load) {
    if (load.kind == Load::NODE)
      return instances[nodes[load.index].instance].name;
    if (load.kind == Load::FLOP)
      return flop_name(load.index);
    return "port " + ports[load.index].name;
  };

  std::vector<char> latch_used(nodes.size(), 0);
  std::vector<Found> found;
  std::unordered_map<int, Step> previous;
  for (int c = 0; c < settings.chains; ++c) {
    Chain chain;
    chain.in_port = port_bit(settings.scan_in, c);
    chain.out_port = port_bit(settings.scan_out, c);
    if (ports[chain.in_port].direction != Netlist::Port::INPUT)
      fail("port " + ports[chain.in_port].name + " is not an input");
    if (ports[chain.out_port].direction != Netlist::Port::OUTPUT)
      fail("port " + ports[chain.out_port].name + " is not an output");
    chain_ports.insert(chain.in_port);
    chain_ports.insert(chain.out_port);
    std::string chain_name = "chain " + std::to_string(c);
    int net = ports[chain.in_port].net;
    Link link;
    int since_element = 0;
    std::string last_name = "port " + ports[chain.in_port].name;

    // shift timing of the bit on the path: the source's value at A_t (before the rising edge of shift
    // cycle t) is its value after cycle t + early, and at B_t (between the edges) after cycle t + late
    int source = -1, early = 0, late = 0, wanted = 0;
    std::string source_name = last_name, through;
    auto late_error = [&](const std::string &receiver) {
      fail(chain_name + ": the bit of " + source_name + " reaches " + receiver + " one shift cycle late" +
           through + ", since a latch transparent while its clock is high holds it over the rising edge");
    };
    for (;;) {
      search(net, found, previous);
      if (found.empty())
        fail(chain_name + " does not reach " + ports[chain.out_port].name + ": nothing follows " + last_name);
      if (found.size() > 1)
        fail(chain_name + " branches after " + last_name + " to " + describe(found[0].load) + " and " + describe(found[1].load));
      Found end = found[0];

      // path from net to the endpoint, with parity from the link start
      std::vector<Step> path;
      for (int at = end.net; at != -1;) {
        Step step = previous[at];
        path.push_back({at, step.parity, step.via});
        at = step.net;
      }
      std::reverse(path.begin(), path.end());
      int base = link.parity;
      for (size_t i = 0; i < path.size(); ++i) {
        link.nets.push_back({path[i].net, base ^ path[i].parity});
        if (i + 1 < path.size()) {
          const Node &buffer = nodes[path[i + 1].via.index];
          chain_load_pins.insert({buffer.instance, instances[buffer.instance].model->inputs[path[i + 1].via.slot]});
        }
      }
      link.parity = base ^ end.parity;
      since_element ^= end.parity;

      if (end.load.kind == Load::PORT) {
        if (end.load.index != chain.out_port)
          fail(chain_name + " reaches " + ports[end.load.index].name + " instead of " + ports[chain.out_port].name);
        if (early != wanted)
          late_error("port " + ports[chain.out_port].name);
        if (!chain.elements.empty())
          chain.elements.back().inverting ^= since_element;
        chain.links.push_back(link);
        break;
      }
      if (end.load.kind == Load::NODE) {
        int n = end.load.index;
        if (latch_used[n])
          fail(chain_name + " passes latch " + instances[nodes[n].instance].name + " twice");
        latch_used[n] = 1;
        const Instance &in = instances[nodes[n].instance];
        chain_load_pins.insert({nodes[n].instance, in.model->inputs[end.load.slot]});
        std::vector<Word> v(in.model->inputs.size(), 0);
        int latch_parity = (int)(nodes[n].func->eval(v.data()) & 1);
        int port = latch_clock[n].first;
        int inverted = latch_clock[n].second;
        Latch &latch = latches[latch_of_node[n]];
        latch.chain = c;
        latch.link = (int)chain.links.size();
        latch.index = (int)link.nets.size() - 1;
        latch.d_net = end.net;
        latch.source = source;
        latch.parity = link.parity ^ latch_parity;
        if (latch.transparent_low) {
          late = early;
        } else {
          early = late - 1;
        }
        latch.offset = late;
        through += (through.empty() ? " through " : ", ") + in.name;
        link.parity ^= latch_parity;
        since_element ^= latch_parity;
        chain.elements.push_back({true, n, port, (bool)(in.model->transparent_low ^ (inverted != 0)), since_element});
        since_element = 0;
        last_name = "latch " + in.name;
        net = nodes[n].out_net;
        continue;
      }

      int f = end.load.index;
      Flop &flop = flops[f];
      if (flop.chain >= 0)
        fail(chain_name + " reaches flop " + flop_name(f) + ", which is already on chain " + std::to_string(flop.chain));
      if (flop.se_slot < 0)
        fail("flop " + flop_name(f) + " has an SI pin but no SE pin");
      chain_load_pins.insert({flop.instance, flop.model->inputs[flop.si_slot]});

      // stage parity with SE at 1
      int stage = -1;
      for (int d = 0; d <= 1; ++d) {
        for (int si = 0; si <= 1; ++si) {
          std::vector<Word> v(flop.in_nets.size(), 0);
          v[flop.se_slot] = ~Word(0);
          v[flop.si_slot] = si ? ~Word(0) : 0;
          if (flop.d_slot >= 0)
            v[flop.d_slot] = d ? ~Word(0) : 0;
          int next = (int)(flop.model->next_state.eval(v.data()) & 1);
          int p = next ^ si;
          if (stage >= 0 && p != stage)
            fail("flop " + flop_name(f) + " does not shift SI to its state while SE is 1");
          stage = p;
        }
      }
      if (!flop.falling && early != wanted) {
        late_error("flop " + flop_name(f));
      } else if (flop.falling && late != wanted) {
        if (late != wanted + 1 || early != wanted)
          late_error("flop " + flop_name(f));
        flop.si_before_rise = true;
        warnings.push_back(chain_name + ": rising-edge " + source_name + " feeds falling-edge flop " + flop_name(f) +
                           (through.empty() ? " without a lockup latch" : through) +
                           ", so silicon loses a bit in each shift; simulated as one stage");
      }

      // the output that carries the chain on
      int chosen = -1;
      int out_parity = 0;
      for (size_t o = 0; o < flop.out_nets.size(); ++o) {
        if (flop.out_nets[o] < 0)
          continue;
        search(flop.out_nets[o], found, previous);
        if (found.empty())
          continue;
        if (chosen >= 0)
          fail("flop " + flop_name(f) + " continues " + chain_name + " from two outputs");
        chosen = (int)o;
        Word s0 = 0, s1 = ~Word(0);
        int at0 = (int)(flop.model->state_funcs[o].eval(&s0) & 1);
        int at1 = (int)(flop.model->state_funcs[o].eval(&s1) & 1);
        if (at0 == at1)
          fail("flop " + flop_name(f) + ": scan output does not follow the state");
        out_parity = at0;
      }
      if (chosen < 0)
        fail(chain_name + " does not reach " + ports[chain.out_port].name + ": nothing follows flop " + flop_name(f));

      flop.chain = c;
      flop.position = (int)chain.flops.size();
      flop.scan_output = chosen;
      link.parity ^= stage ^ out_parity;
      since_element ^= stage ^ out_parity;
      chain.elements.push_back({false, f, flop.clock, flop.falling, since_element});
      since_element = 0;
      chain.flops.push_back(f);
      chain.links.push_back(link);
      link = Link();
      last_name = "flop " + flop_name(f);
      source = flop.position;
      source_name = last_name;
      through.clear();
      early = -1;
      late = flop.falling ? -1 : 0;
      wanted = -1;
      net = flop.out_nets[chosen];
    }

    size_t n = chain.flops.size();
    chain.prefix.assign(n, 0);
    chain.suffix.assign(n, 0);
    int acc = 0;
    for (size_t k = 0; k < n; ++k) {
      acc ^= chain.links[k].parity;
      chain.prefix[k] = acc;
    }
    acc = chain.links[n].parity;
    for (size_t k = n; k-- > 0;) {
      chain.suffix[k] = acc;
      acc ^= chain.links[k].parity;
    }
    for (size_t k = 0; k < chain.links.size(); ++k) {
      const std::vector<std::pair<int, int>> &link_nets = chain.links[k].nets;
      for (size_t i = 0; i < link_nets.size(); ++i) {
        int pnet = link_nets[i].first;
        if (path_chain[pnet] >= 0)
          fail("net " + net_names[pnet] + " is on two scan chains");
        path_chain[pnet] = c;
        path_link[pnet] = (int)k;
        path_parity[pnet] = chain.links[k].parity ^ link_nets[i].second;
        path_index[pnet] = (int)i;
      }
    }
    longest = std::max(longest, (int)n);
    chains.push_back(std::move(chain));
  }

  for (size_t f = 0; f < flops.size(); ++f)
    if (flops[f].chain < 0)
      fail("flop " + flop_name((int)f) + " is on no scan chain");
  for (size_t n = 0; n < nodes.size(); ++n)
    if (nodes[n].latch && !latch_used[n])
      fail("latch " + instances[nodes[n].instance].name + " is not a lockup latch on a scan chain; functional latches are not supported");
}

void Design::bist_values() {
  capture_value.assign(ports.size(), 0);
  scan_in_chain.assign(ports.size(), -1);
  auto find_port = [&](const std::string &name, const char *what) {
    auto it = port_index.find(name);
    if (it == port_index.end() || ports[it->second].direction != Netlist::Port::INPUT)
      fail(std::string(what) + " " + name + " is not an input port");
    return it->second;
  };
  scan_enable_port = find_port(settings.scan_enable, "scan_enable");
  test_mode_port = find_port(settings.test_mode, "test_mode");
  capture_value[test_mode_port] = 1;
  for (size_t c = 0; c < chains.size(); ++c) {
    capture_value[chains[c].in_port] = -1;
    scan_in_chain[chains[c].in_port] = (int)c;
  }
  for (const auto &item : settings.held) {
    std::string where = "held input " + item.first;
    std::vector<int> bits;
    auto it = port_index.find(item.first);
    if (it != port_index.end()) {
      bits.push_back(it->second);
    } else {
      std::vector<std::pair<int, int>> indexed;
      std::string prefix = item.first + "[";
      for (const auto &p : port_index)
        if (p.first.rfind(prefix, 0) == 0)
          indexed.push_back({std::atoi(p.first.c_str() + prefix.size()), p.second});
      if (indexed.empty())
        fail(where + " is not a port");
      std::sort(indexed.begin(), indexed.end());
      if (indexed.front().first != 0)
        fail(where + " is a bus that does not start at bit 0");
      for (auto &b : indexed)
        bits.push_back(b.second);
    }
    long long value = parse_value(item.second, where);
    for (size_t b = 0; b < bits.size(); ++b) {
      int port = bits[b];
      if (ports[port].direction != Netlist::Port::INPUT)
        fail(where + " is not an input");
      if (std::find(clock_ports.begin(), clock_ports.end(), port) != clock_ports.end() || port == scan_enable_port ||
          scan_in_chain[port] >= 0)
        fail(where + ": clocks, " + settings.scan_enable + " and " + settings.scan_in + " cannot be held");
      int bit = b < 63 ? (int)((value >> b) & 1) : 0;
      if (port == test_mode_port && bit != 1)
        fail(where + ": " + settings.test_mode + " is 1 throughout logic BIST");
      capture_value[port] = bit;
    }
    if (bits.size() < 63 && (value >> bits.size()) != 0)
      fail(where + ": value " + item.second + " does not fit " + std::to_string(bits.size()) + " bits");
  }
}
