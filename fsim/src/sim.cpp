#include "sim.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <exception>
#include <memory>
#include <mutex>
#include <stdexcept>
#include <thread>
#include <unordered_map>

namespace {

inline Word all(int bit) { return bit ? ~Word(0) : 0; }

// en ? a : b in three values
inline void mux3(Word en_v, Word en_x, Word a_v, Word a_x, Word b_v, Word b_x, Word &o_v, Word &o_x) {
  Word en1 = en_v, en0 = ~en_v & ~en_x;
  Word same = ~a_x & ~b_x & ~(a_v ^ b_v);
  o_v = (en1 & a_v) | (en0 & b_v) | (en_x & same & a_v);
  o_x = (en1 & a_x) | (en0 & b_x) | (en_x & ~same);
}

inline void eval_func(const Func &f, const Word *v, const Word *x, Word &out_v, Word &out_x) {
  Word unknown = 0;
  for (int i = 0; i < f.inputs; ++i)
    unknown |= x[i];
  if (!unknown) {
    out_v = f.eval(v);
    out_x = 0;
  } else {
    f.eval3(v, x, out_v, out_x);
  }
}

template <class Fn> void parallel_for(int threads, int count, int chunk, Fn fn) {
  std::atomic<int> next{0};
  std::exception_ptr error;
  std::mutex error_lock;
  auto worker = [&](int thread) {
    try {
      for (;;) {
        int start = next.fetch_add(chunk);
        if (start >= count)
          break;
        int end = std::min(count, start + chunk);
        for (int i = start; i < end; ++i)
          fn(i, thread);
      }
    } catch (...) {
      std::lock_guard<std::mutex> lock(error_lock);
      if (!error)
        error = std::current_exception();
      next = count;
    }
  };
  int used = std::max(1, std::min(threads, (count + chunk - 1) / chunk));
  std::vector<std::thread> pool;
  for (int t = 1; t < used; ++t)
    pool.emplace_back(worker, t);
  worker(0);
  for (auto &t : pool)
    t.join();
  if (error)
    std::rethrow_exception(error);
}

}  // namespace

struct Simulator::GoodWord {
  int word = -1;
  Word valid = 0;
  std::vector<Word> load, cap_v, cap_x, unload;
  std::vector<Word> net_v, net_x;
  std::vector<Word> gate_v, gate_x;
  std::vector<Word> pass1, pass0, scan_in;
  std::vector<Word> latch_v, latch_x;
};

struct Simulator::Scratch {
  std::vector<Word> fv, fx;
  std::vector<uint32_t> net_stamp, node_stamp;
  std::vector<std::vector<int>> bucket;
  std::vector<Word> sv, sx;
  std::vector<uint32_t> flop_stamp, candidate_stamp;
  std::vector<int> flop_list, candidates;
  std::vector<Word> gv, gx;
  std::vector<uint32_t> gate_stamp, gate_touch;
  std::vector<int> gate_list, touched_gates;
  std::vector<Word> lv, lx;
  std::vector<uint32_t> latch_stamp;
  std::vector<int> latch_list;
  Word unknown_seen = 0;
  uint32_t event_stamp = 0, fault_stamp = 0;

  explicit Scratch(const Design &d) {
    fv.assign(d.num_nets, 0);
    fx.assign(d.num_nets, 0);
    net_stamp.assign(d.num_nets, 0);
    node_stamp.assign(d.nodes.size(), 0);
    bucket.assign(d.max_level + 1, {});
    sv.assign(d.flops.size(), 0);
    sx.assign(d.flops.size(), 0);
    flop_stamp.assign(d.flops.size(), 0);
    candidate_stamp.assign(d.flops.size(), 0);
    gv.assign(d.gates.size(), 0);
    gx.assign(d.gates.size(), 0);
    gate_stamp.assign(d.gates.size(), 0);
    gate_touch.assign(d.gates.size(), 0);
    lv.assign(d.latches.size(), 0);
    lx.assign(d.latches.size(), 0);
    latch_stamp.assign(d.latches.size(), 0);
  }
  void next_fault() {
    if (event_stamp > 0xF0000000u || fault_stamp > 0xF0000000u) {
      std::fill(net_stamp.begin(), net_stamp.end(), 0);
      std::fill(node_stamp.begin(), node_stamp.end(), 0);
      std::fill(flop_stamp.begin(), flop_stamp.end(), 0);
      std::fill(candidate_stamp.begin(), candidate_stamp.end(), 0);
      std::fill(gate_stamp.begin(), gate_stamp.end(), 0);
      std::fill(gate_touch.begin(), gate_touch.end(), 0);
      std::fill(latch_stamp.begin(), latch_stamp.end(), 0);
      event_stamp = fault_stamp = 0;
    }
    ++fault_stamp;
    flop_list.clear();
    gate_list.clear();
    latch_list.clear();
    unknown_seen = 0;
  }
};

struct PinForce {
  int slot;
  Word mask;
  Word one;
};

struct Simulator::SeqScratch {
  std::vector<Word> v, x;
  std::vector<Word> sv, sx, nv, nx;
  std::vector<Word> gv, gx;
  std::vector<Word> lv, lx;
  std::vector<Word> si_v, si_x;
  std::vector<Word> force_mask, force_one;
  std::vector<int> forced;
  std::unordered_map<int, std::vector<PinForce>> node_force, flop_force, gate_force;
  std::vector<char> mark;

  explicit SeqScratch(const Design &d) {
    v.assign(d.num_nets, 0);
    x.assign(d.num_nets, ~Word(0));
    sv.assign(d.flops.size(), 0);
    sx.assign(d.flops.size(), 0);
    nv = sv;
    nx = sx;
    gv.assign(d.gates.size(), 0);
    gx.assign(d.gates.size(), 0);
    lv.assign(d.latches.size(), 0);
    lx.assign(d.latches.size(), ~Word(0));
    si_v.assign(d.flops.size(), 0);
    si_x.assign(d.flops.size(), 0);
    force_mask.assign(d.num_nets, 0);
    force_one.assign(d.num_nets, 0);
  }
};

Simulator::Simulator(const Design &design, const SimOptions &options) : design_(design), options_(options) {
  length_ = design.longest;
  words_ = (options.patterns + 63) / 64;
  stream_words_ = std::max<size_t>(1, (length_ + 63) / 64);
  out_parity_.assign(design.flops.size(), 0);
  for (size_t f = 0; f < design.flops.size(); ++f) {
    const Design::Flop &flop = design.flops[f];
    Word zero = 0;
    out_parity_[f] = (int)(flop.model->state_funcs[flop.scan_output].eval(&zero) & 1);
  }
  for (const Design::Chain &chain : design.chains) {
    int total = 0;
    for (const Design::Link &link : chain.links)
      total ^= link.parity;
    total_parity_.push_back(total);
  }
  for (const Design::Latch &latch : design.latches)
    if (!latch.transparent_low && latch.source >= 0 && length_ - 1 + latch.offset < latch.source)
      throw std::runtime_error("latch " + design.instance_name(design.nodes[latch.node].instance) +
                               " would hold a bit from before the load");

  // nets that decide the abstract shift
  std::vector<int> roots;
  for (const Design::Flop &flop : design.flops) {
    roots.push_back(flop.in_nets[flop.si_slot]);
    roots.push_back(flop.in_nets[flop.se_slot]);
  }
  for (const Design::Gate &gate : design.gates)
    for (int net : gate.enable_nets)
      roots.push_back(net);
  for (const Design::Chain &chain : design.chains)
    roots.push_back(design.ports[chain.out_port].net);
  shift_base_ = roots;

  // nodes that can matter at each capture edge: the fan-in of its flops and clock gates
  if (design.events.size() > 64)
    fail("more than 64 capture edges");
  node_events_.assign(design.nodes.size(), 0);
  for (size_t e = 0; e < design.events.size(); ++e) {
    std::vector<int> stack;
    std::vector<char> seen(design.num_nets, 0);
    auto push = [&](int net) {
      if (!seen[net]) {
        seen[net] = 1;
        stack.push_back(net);
      }
    };
    for (int f : design.events[e].flops)
      for (int net : design.flops[f].in_nets)
        push(net);
    for (int g : design.events[e].gates)
      for (int net : design.gates[g].enable_nets)
        push(net);
    for (int l : design.events[e].latches)
      push(design.nodes[design.latches[l].node].out_net);
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (design.driver[net] != Design::NODE)
        continue;
      int k = design.driver_index[net];
      node_events_[k] |= uint64_t(1) << e;
      for (int in : design.nodes[k].in_nets)
        push(in);
    }
  }
  event_nodes_.assign(design.events.size(), {});
  for (size_t k = 0; k < design.nodes.size(); ++k)
    for (size_t e = 0; e < design.events.size(); ++e)
      if (node_events_[k] & (uint64_t(1) << e))
        event_nodes_[e].push_back((int)k);
  for (int net = 0; net < design.num_nets; ++net) {
    switch (design.driver[net]) {
    case Design::PORT: port_nets_.push_back(net); break;
    case Design::GATE: gate_nets_.push_back(net); break;
    case Design::MACRO:
    case Design::UNDRIVEN: unknown_nets_.push_back(net); break;
    default: break;
    }
  }
}

void Simulator::compute_good(int word, GoodWord &good, std::string *error) const {
  const Design &d = design_;
  int nets = d.num_nets;
  int events = (int)d.events.size();
  int L = length_;
  int p0 = word * 64;
  int lanes = std::min(64, options_.patterns - p0);
  good.word = word;
  good.valid = lanes == 64 ? ~Word(0) : ((Word(1) << lanes) - 1);
  size_t flops = d.flops.size(), chains = d.chains.size();
  good.load.assign(flops, 0);
  good.pass1.assign(chains, 0);
  good.pass0.assign(chains, 0);
  good.scan_in.assign(chains, 0);
  good.net_v.resize((size_t)events * nets);
  good.net_x.resize((size_t)events * nets);
  good.gate_v.assign(d.gates.size(), 0);
  good.gate_x.assign(d.gates.size(), 0);
  good.latch_v.assign(d.latches.size(), 0);
  good.latch_x.assign(d.latches.size(), 0);

  // loaded state, scan_in during capture, and pass-through bits of each unload
  for (int b = 0; b < lanes; ++b) {
    size_t p = (size_t)p0 + b;
    Word bit = Word(1) << b;
    for (size_t c = 0; c < chains; ++c) {
      const Design::Chain &chain = d.chains[c];
      int n = (int)chain.flops.size();
      for (int k = 0; k < n; ++k) {
        int value = phase((int)c, prpg_[p * L + L - 1 - k]) ^ chain.prefix[k] ^ out_parity_[chain.flops[k]];
        if (value)
          good.load[chain.flops[k]] |= bit;
      }
      if (phase((int)c, prpg_[(p + 1) * L]))
        good.scan_in[c] |= bit;

      // a latch open while its clock is high closed on the last falling shift edge
      for (size_t l = 0; l < d.latches.size(); ++l) {
        const Design::Latch &latch = d.latches[l];
        if (latch.chain != (int)c || latch.transparent_low)
          continue;
        size_t cycle = (size_t)((long long)(p * L) + L - 1 + latch.offset - (latch.source >= 0 ? latch.source : 0));
        int value = phase((int)c, prpg_[cycle]) ^ (latch.source >= 0 ? chain.prefix[latch.source] : 0) ^ latch.parity;
        if (value)
          good.latch_v[l] |= bit;
      }
      for (int t = n; t < L; ++t) {
        if (phase((int)c, prpg_[(p + 1) * L + t - n]) ^ total_parity_[c])
          good.pass1[c] |= bit;
        else
          good.pass0[c] |= bit;
      }
    }
  }

  std::vector<Word> state_v = good.load, state_x(flops, 0);
  std::vector<Word> held_v = good.latch_v, held_x(d.latches.size(), 0);
  for (size_t l = 0; l < d.latches.size(); ++l)
    if (d.latches[l].transparent_low)
      held_x[l] = ~Word(0);
  Word in_v[Func::kMaxInputs], in_x[Func::kMaxInputs];
  for (int e = 0; e < events; ++e) {
    Word *V = &good.net_v[(size_t)e * nets];
    Word *X = &good.net_x[(size_t)e * nets];
    for (int net = 0; net < nets; ++net) {
      switch (d.driver[net]) {
      case Design::PORT: {
        int port = d.driver_index[net];
        int value = d.capture_value[port];
        V[net] = value < 0 ? good.scan_in[d.scan_in_chain[port]] : all(value);
        X[net] = 0;
        break;
      }
      case Design::FLOP:
        break;
      case Design::GATE:
        V[net] = 0;
        X[net] = 0;
        break;
      case Design::NODE:
        break;
      default:
        V[net] = 0;
        X[net] = ~Word(0);
        break;
      }
    }
    for (size_t f = 0; f < flops; ++f) {
      const Design::Flop &flop = d.flops[f];
      for (size_t o = 0; o < flop.out_nets.size(); ++o)
        if (flop.out_nets[o] >= 0)
          flop.model->state_funcs[o].eval3(&state_v[f], &state_x[f], V[flop.out_nets[o]], X[flop.out_nets[o]]);
    }
    for (size_t k = 0; k < d.nodes.size(); ++k) {
      const Design::Node &node = d.nodes[k];
      if (node.latch) {
        int l = d.latch_of_node[k];
        if (!d.latch_open(l, e)) {
          V[node.out_net] = held_v[l];
          X[node.out_net] = held_x[l];
          continue;
        }
      }
      for (size_t s = 0; s < node.in_nets.size(); ++s) {
        in_v[s] = V[node.in_nets[s]];
        in_x[s] = X[node.in_nets[s]];
      }
      eval_func(*node.func, in_v, in_x, V[node.out_net], X[node.out_net]);
    }
    for (int l : d.events[e].latches) {
      int net = d.nodes[d.latches[l].node].out_net;
      held_v[l] = V[net];
      held_x[l] = X[net];
    }
    for (int g : d.events[e].gates) {
      Word one = 0, zero = ~Word(0);
      for (int net : d.gates[g].enable_nets) {
        one |= V[net];
        zero &= ~V[net] & ~X[net];
      }
      good.gate_v[g] = one;
      good.gate_x[g] = ~(one | zero);
    }
    for (int f : d.events[e].flops) {
      const Design::Flop &flop = d.flops[f];
      for (size_t s = 0; s < flop.in_nets.size(); ++s) {
        in_v[s] = V[flop.in_nets[s]];
        in_x[s] = X[flop.in_nets[s]];
      }
      Word next_v, next_x;
      eval_func(flop.model->next_state, in_v, in_x, next_v, next_x);
      Word en_v = ~Word(0), en_x = 0;
      for (int g : flop.gates) {
        Word zero = (~en_v & ~en_x) | (~good.gate_v[g] & ~good.gate_x[g]);
        en_v &= good.gate_v[g];
        en_x = ~(en_v | zero);
      }
      mux3(en_v, en_x, next_v, next_x, state_v[f], state_x[f], state_v[f], state_x[f]);
      if (state_x[f] & good.valid) {
        if (error) {
          int lane = ctz64(state_x[f] & good.valid);
          *error = "an unknown value reaches flop " + d.flop_name(f) + " in the capture of pattern " +
                   std::to_string(p0 + lane);
        }
        return;
      }
    }
  }
  good.cap_v = state_v;
  good.cap_x = state_x;
  good.unload.assign(flops, 0);
  for (const Design::Chain &chain : d.chains)
    for (size_t k = 0; k < chain.flops.size(); ++k) {
      int f = chain.flops[k];
      good.unload[f] = state_v[f] ^ all(out_parity_[f] ^ chain.suffix[k]);
    }
}

void Simulator::good_machine() {
  const Design &d = design_;
  int L = length_;
  size_t cycles = ((size_t)options_.patterns + 1) * L + 1;
  prpg_.resize(cycles);
  uint32_t p = 1;
  for (size_t g = 0; g < cycles; ++g) {
    prpg_[g] = p;
    p = (p >> 1) ^ ((p & 1) ? 0x80200003u : 0u);
  }
  size_t chains = d.chains.size();
  stream_.assign((size_t)options_.patterns * chains * stream_words_, 0);

  std::string first_error;
  int first_error_word = -1;
  std::mutex lock;
  std::vector<GoodWord> goods(options_.threads);
  parallel_for(options_.threads, words_, 1, [&](int w, int thread) {
    GoodWord &good = goods[thread];
    std::string error;
    good.cap_v.clear();
    compute_good(w, good, &error);
    if (!error.empty()) {
      std::lock_guard<std::mutex> guard(lock);
      if (first_error_word < 0 || w < first_error_word) {
        first_error_word = w;
        first_error = error;
      }
      return;
    }
    int lanes = std::min(64, options_.patterns - w * 64);
    for (int b = 0; b < lanes; ++b) {
      size_t pattern = (size_t)w * 64 + b;
      for (size_t c = 0; c < chains; ++c) {
        const Design::Chain &chain = d.chains[c];
        int n = (int)chain.flops.size();
        Word *bits = &stream_[(pattern * chains + c) * stream_words_];
        for (int t = 0; t < L; ++t) {
          int bit = t < n ? (int)((good.unload[chain.flops[n - 1 - t]] >> b) & 1)
                          : phase((int)c, prpg_[(pattern + 1) * L + t - n]) ^ total_parity_[c];
          if (bit)
            bits[t / 64] |= Word(1) << (t % 64);
        }
      }
    }
  });
  if (first_error_word >= 0)
    fail(first_error);

  // compactor: held during the load of pattern 0, then running through every unload
  uint32_t misr = 0;
  for (int pattern = 0; pattern < options_.patterns; ++pattern) {
    for (int t = 0; t < L; ++t) {
      uint32_t o = 0;
      for (size_t c = 0; c < chains; ++c)
        o ^= (uint32_t)stream_bits(pattern, (int)c, t) << (c % 32);
      misr = ((misr >> 1) ^ ((misr & 1) ? 0x80200003u : 0u)) ^ o;
    }
  }
  signature_ = misr;

  std::string text;
  int unload = std::min(options_.unload_patterns, options_.patterns);
  for (int pattern = 0; pattern < unload; ++pattern)
    for (size_t c = 0; c < chains; ++c) {
      text += std::to_string(pattern) + " " + std::to_string(c) + " ";
      for (int t = 0; t < L; ++t)
        text += stream_bits(pattern, (int)c, t) ? '1' : '0';
      text += '\n';
    }
  unload_text_ = text;
}

Word Simulator::simulate_fault(const Fault &fault, const GoodWord &good, Scratch &s) const {
  const Design &d = design_;
  int nets = d.num_nets;
  s.next_fault();
  Word stuck = all(fault.stuck);
  Word in_v[Func::kMaxInputs], in_x[Func::kMaxInputs];

  // only lanes below the first detecting one can still change the result
  Word detect = 0;
  Word live = good.valid;
  auto narrow = [&]() {
    detect &= good.valid;
    live = detect ? good.valid & ((detect & (~detect + 1)) - 1) : good.valid;
  };

  auto record_state = [&](int f, Word v, Word x) {
    if (s.flop_stamp[f] != s.fault_stamp) {
      s.flop_stamp[f] = s.fault_stamp;
      s.flop_list.push_back(f);
    }
    s.sv[f] = v;
    s.sx[f] = x;
  };

  auto record_latch = [&](int l, Word v, Word x) {
    if (s.latch_stamp[l] != s.fault_stamp) {
      s.latch_stamp[l] = s.fault_stamp;
      s.latch_list.push_back(l);
    }
    s.lv[l] = v;
    s.lx[l] = x;
  };

  // a stuck scan path loads constants beyond the fault and unloads a constant for everything before it
  const Design::Chain *chain = fault.chain >= 0 ? &d.chains[fault.chain] : nullptr;
  int blocked_below = -1;
  if (chain) {
    int n = (int)chain->flops.size();
    blocked_below = fault.link;
    int at_out = fault.link < n ? fault.link_end ^ chain->suffix[fault.link] : fault.link_end;
    Word constant = all(at_out);
    for (int j = 0; j < std::min(fault.link, n); ++j)
      detect |= good.unload[chain->flops[j]] ^ constant;
    detect |= at_out ? good.pass0[fault.chain] : good.pass1[fault.chain];
    narrow();
    int value = fault.link_end;
    for (int k = fault.link; k < n; ++k) {
      if (k > fault.link)
        value ^= chain->links[k].parity;
      int f = chain->flops[k];
      Word v = all(value ^ out_parity_[f]);
      if ((v ^ good.load[f]) & live)
        record_state(f, v, 0);
    }

    // latches that hold a bit over the capture hold the constant too where the fault is ahead of them
    for (size_t l = 0; l < d.latches.size(); ++l) {
      const Design::Latch &latch = d.latches[l];
      if (latch.chain != fault.chain || latch.transparent_low || latch.link < fault.link)
        continue;
      if (latch.link == fault.link && latch.index < fault.link_index)
        continue;
      if (latch.link == fault.link && latch.index == fault.link_index && fault.forced_net < 0 && fault.link_latch != (int)l)
        continue;
      int at_end = fault.link_end;
      for (int k = fault.link + 1; k <= latch.link; ++k)
        at_end ^= chain->links[k].parity;
      Word v = all(at_end ^ d.path_parity[latch.d_net] ^ latch.q_parity);
      if (((v ^ good.latch_v[l]) | good.latch_x[l]) & live)
        record_latch((int)l, v, 0);
    }
  }

  for (size_t e = 0; e < d.events.size() && live; ++e) {
    const Word *GV = &good.net_v[e * nets];
    const Word *GX = &good.net_x[e * nets];
    uint32_t ev = ++s.event_stamp;
    s.candidates.clear();
    s.touched_gates.clear();
    int low = d.max_level + 1, high = -1;
    uint64_t event_bit = uint64_t(1) << e;

    auto schedule = [&](int k) {
      if (s.node_stamp[k] == ev || !(node_events_[k] & event_bit))
        return;
      s.node_stamp[k] = ev;
      int level = d.nodes[k].level;
      s.bucket[level].push_back(k);
      low = std::min(low, level);
      high = std::max(high, level);
    };
    auto candidate = [&](int f) {
      if (s.candidate_stamp[f] == ev)
        return;
      s.candidate_stamp[f] = ev;
      s.candidates.push_back(f);
    };
    auto set_net = [&](int net, Word v, Word x) {
      s.fv[net] = v;
      s.fx[net] = x;
      s.net_stamp[net] = ev;
      for (const Design::Load &load : d.loads[net]) {
        if (load.kind == Design::Load::NODE)
          schedule(load.index);
        else if (load.kind == Design::Load::FLOP && d.flops[load.index].event == (int)e)
          candidate(load.index);
        else if (load.kind == Design::Load::GATE && d.gates[load.index].event == (int)e && s.gate_touch[load.index] != ev) {
          s.gate_touch[load.index] = ev;
          s.touched_gates.push_back(load.index);
        }
      }
    };

    // sources
    if (fault.forced_net >= 0)
      set_net(fault.forced_net, stuck, 0);
    for (auto &pin : fault.node_pins)
      schedule(pin.first);
    for (int f : s.flop_list) {
      const Design::Flop &flop = d.flops[f];
      if (flop.event == (int)e)
        candidate(f);
      for (size_t o = 0; o < flop.out_nets.size(); ++o) {
        int net = flop.out_nets[o];
        if (net < 0 || net == fault.forced_net)
          continue;
        Word v, x;
        flop.model->state_funcs[o].eval3(&s.sv[f], &s.sx[f], v, x);
        if (((v ^ GV[net]) | (x ^ GX[net])) & live)
          set_net(net, v, x);
      }
    }
    for (int l : s.latch_list) {
      int net = d.nodes[d.latches[l].node].out_net;
      if (net != fault.forced_net && !d.latch_open(l, (int)e) && (((s.lv[l] ^ GV[net]) | (s.lx[l] ^ GX[net])) & live))
        set_net(net, s.lv[l], s.lx[l]);
    }
    for (auto &pin : fault.flop_pins)
      if (d.flops[pin.first].event == (int)e)
        candidate(pin.first);
    for (auto &pin : fault.gate_pins)
      if (d.gates[pin.first].event == (int)e && s.gate_touch[pin.first] != ev) {
        s.gate_touch[pin.first] = ev;
        s.touched_gates.push_back(pin.first);
      }

    // propagate in level order
    for (int level = low; level <= high; ++level) {
      std::vector<int> &list = s.bucket[level];
      for (size_t i = 0; i < list.size(); ++i) {
        int k = list[i];
        const Design::Node &node = d.nodes[k];
        if (node.out_net == fault.forced_net || (node.latch && !d.latch_open(d.latch_of_node[k], (int)e)))
          continue;
        Word unknown = 0;
        for (size_t slot = 0; slot < node.in_nets.size(); ++slot) {
          int net = node.in_nets[slot];
          if (s.net_stamp[net] == ev) {
            in_v[slot] = s.fv[net];
            in_x[slot] = s.fx[net];
          } else {
            in_v[slot] = GV[net];
            in_x[slot] = GX[net];
          }
          unknown |= in_x[slot];
        }
        for (auto &pin : fault.node_pins)
          if (pin.first == k) {
            in_v[pin.second] = stuck;
            in_x[pin.second] = 0;
          }
        Word v, x = 0;
        if (unknown)
          node.func->eval3(in_v, in_x, v, x);
        else
          v = node.func->eval(in_v);
        int out = node.out_net;
        if (((v ^ GV[out]) | (x ^ GX[out])) & live)
          set_net(out, v, x);
      }
      list.clear();
    }

    auto value = [&](int net, Word &v, Word &x) {
      if (s.net_stamp[net] == ev) {
        v = s.fv[net];
        x = s.fx[net];
      } else {
        v = GV[net];
        x = GX[net];
      }
    };

    // latches closing at this edge keep the value they pass
    for (int l : d.events[e].latches) {
      int net = d.nodes[d.latches[l].node].out_net;
      Word v, x;
      value(net, v, x);
      if (s.latch_stamp[l] == s.fault_stamp || (((v ^ GV[net]) | (x ^ GX[net])) & live))
        record_latch(l, v, x);
    }

    // clock gates sampled at this edge
    for (int g : s.touched_gates) {
      const Design::Gate &gate = d.gates[g];
      Word one = 0, zero = ~Word(0);
      for (size_t i = 0; i < gate.enable_nets.size(); ++i) {
        Word v, x;
        value(gate.enable_nets[i], v, x);
        for (auto &pin : fault.gate_pins)
          if (pin.first == g && pin.second == (int)i) {
            v = stuck;
            x = 0;
          }
        one |= v;
        zero &= ~v & ~x;
      }
      Word x = ~(one | zero);
      if (((one ^ good.gate_v[g]) | (x ^ good.gate_x[g])) & live) {
        if (s.gate_stamp[g] != s.fault_stamp) {
          s.gate_stamp[g] = s.fault_stamp;
          s.gate_list.push_back(g);
        }
        s.gv[g] = one;
        s.gx[g] = x;
      } else if (s.gate_stamp[g] == s.fault_stamp) {
        s.gv[g] = one;
        s.gx[g] = x;
      }
    }
    for (int g : s.gate_list)
      for (int f : d.gates[g].flops)
        if (d.flops[f].event == (int)e)
          candidate(f);

    // flops of this edge; each captures once, so a known difference here is final
    for (int f : s.candidates) {
      const Design::Flop &flop = d.flops[f];
      for (size_t slot = 0; slot < flop.in_nets.size(); ++slot)
        value(flop.in_nets[slot], in_v[slot], in_x[slot]);
      for (auto &pin : fault.flop_pins)
        if (pin.first == f) {
          in_v[pin.second] = stuck;
          in_x[pin.second] = 0;
        }
      Word next_v, next_x;
      eval_func(flop.model->next_state, in_v, in_x, next_v, next_x);
      Word en_v = ~Word(0), en_x = 0;
      for (int g : flop.gates) {
        Word gv = s.gate_stamp[g] == s.fault_stamp ? s.gv[g] : good.gate_v[g];
        Word gx = s.gate_stamp[g] == s.fault_stamp ? s.gx[g] : good.gate_x[g];
        Word zero = (~en_v & ~en_x) | (~gv & ~gx);
        en_v &= gv;
        en_x = ~(en_v | zero);
      }
      bool has = s.flop_stamp[f] == s.fault_stamp;
      Word old_v = has ? s.sv[f] : good.load[f];
      Word old_x = has ? s.sx[f] : 0;
      Word new_v, new_x;
      mux3(en_v, en_x, next_v, next_x, old_v, old_x, new_v, new_x);
      Word differ = ((new_v ^ good.cap_v[f]) | new_x) & live;
      s.unknown_seen |= new_x & live;
      if (differ || has)
        record_state(f, new_v, new_x);
      if (!(flop.chain == fault.chain && flop.position < blocked_below))
        detect |= (new_v ^ good.cap_v[f]) & ~new_x & live;
    }
    narrow();
  }
  return detect & good.valid;
}

void Simulator::run_sequential(const std::vector<Fault *> &group, int pattern_limit, SeqScratch &s,
                               std::vector<int> *first_pattern, Word *unknown) const {
  const Design &d = design_;
  int L = length_;
  int lanes = (int)group.size();
  Word alive = lanes == 64 ? ~Word(0) : ((Word(1) << lanes) - 1);
  first_pattern->assign(lanes, -1);
  if (unknown)
    *unknown = 0;

  // per-lane fault injection
  for (int net : s.forced) {
    s.force_mask[net] = 0;
    s.force_one[net] = 0;
  }
  s.forced.clear();
  s.node_force.clear();
  s.flop_force.clear();
  s.gate_force.clear();
  std::vector<int> roots = shift_base_;
  std::vector<int> sites;
  std::vector<std::pair<Word, Word>> port_force(d.chains.size(), {0, 0});
  for (int lane = 0; lane < lanes; ++lane) {
    const Fault &fault = *group[lane];
    for (size_t c = 0; c < d.chains.size(); ++c)
      if (fault.forced_port == d.chains[c].out_port) {
        port_force[c].first |= Word(1) << lane;
        if (fault.stuck)
          port_force[c].second |= Word(1) << lane;
      }
  }
  for (int lane = 0; lane < lanes; ++lane) {
    const Fault &fault = *group[lane];
    Word bit = Word(1) << lane;
    Word one = fault.stuck ? bit : 0;
    if (fault.forced_net >= 0) {
      if (!s.force_mask[fault.forced_net])
        s.forced.push_back(fault.forced_net);
      s.force_mask[fault.forced_net] |= bit;
      s.force_one[fault.forced_net] |= one;
      sites.push_back(fault.forced_net);
    }
    for (auto &pin : fault.node_pins) {
      s.node_force[pin.first].push_back({pin.second, bit, one});
      sites.push_back(d.nodes[pin.first].out_net);
    }
    for (auto &pin : fault.flop_pins) {
      s.flop_force[pin.first].push_back({pin.second, bit, one});
      if (pin.second == d.flops[pin.first].se_slot)
        for (int net : d.flops[pin.first].in_nets)
          roots.push_back(net);
    }
    for (auto &pin : fault.gate_pins)
      s.gate_force[pin.first].push_back({pin.second, bit, one});
  }

  // flops whose SE may drop in shift need their D logic evaluated every shift cycle
  std::vector<char> reach(d.num_nets, 0), whole(d.flops.size(), 0);
  for (const Fault *fault : group)
    for (auto &pin : fault->flop_pins)
      if (pin.second == d.flops[pin.first].se_slot)
        whole[pin.first] = 1;
  std::vector<int> stack = sites;
  for (int net : sites)
    reach[net] = 1;
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    for (const Design::Load &load : d.loads[net]) {
      if (load.kind == Design::Load::NODE) {
        int out = d.nodes[load.index].out_net;
        if (!reach[out]) {
          reach[out] = 1;
          stack.push_back(out);
        }
      } else if (load.kind == Design::Load::FLOP && load.slot == d.flops[load.index].se_slot) {
        whole[load.index] = 1;
      }
    }
  }
  for (size_t f = 0; f < d.flops.size(); ++f)
    if (whole[f])
      for (int in : d.flops[f].in_nets)
        roots.push_back(in);

  // the falling edge of a shift pulse sees the rising-edge flops' new state, so the inputs of the
  // falling-edge flops and of the latches closing then are evaluated again
  std::vector<int> fall_roots;
  bool any_fall = false;
  for (size_t f = 0; f < d.flops.size(); ++f) {
    const Design::Flop &flop = d.flops[f];
    if (!flop.falling)
      continue;
    any_fall = true;
    if (whole[f]) {
      fall_roots.insert(fall_roots.end(), flop.in_nets.begin(), flop.in_nets.end());
    } else {
      fall_roots.push_back(flop.in_nets[flop.si_slot]);
      fall_roots.push_back(flop.in_nets[flop.se_slot]);
    }
  }
  for (const Design::Latch &latch : d.latches)
    if (!latch.transparent_low) {
      any_fall = true;
      fall_roots.push_back(d.nodes[latch.node].out_net);
    }
  auto cone = [&](const std::vector<int> &from) {
    std::fill(s.mark.begin(), s.mark.end(), 0);
    std::vector<char> seen(d.num_nets, 0);
    std::vector<int> pending = from;
    for (int net : from)
      seen[net] = 1;
    while (!pending.empty()) {
      int net = pending.back();
      pending.pop_back();
      if (d.driver[net] != Design::NODE)
        continue;
      int k = d.driver_index[net];
      s.mark[k] = 1;
      for (int in : d.nodes[k].in_nets)
        if (!seen[in]) {
          seen[in] = 1;
          pending.push_back(in);
        }
    }
    std::vector<int> list;
    for (size_t k = 0; k < d.nodes.size(); ++k)
      if (s.mark[k])
        list.push_back((int)k);
    return list;
  };
  s.mark.assign(d.nodes.size(), 0);
  std::vector<int> shift_nodes = cone(roots);
  std::vector<int> fall_nodes = cone(fall_roots);

  std::fill(s.v.begin(), s.v.end(), 0);
  std::fill(s.x.begin(), s.x.end(), ~Word(0));
  std::fill(s.sv.begin(), s.sv.end(), 0);
  std::fill(s.sx.begin(), s.sx.end(), ~Word(0));
  std::fill(s.lv.begin(), s.lv.end(), 0);
  std::fill(s.lx.begin(), s.lx.end(), ~Word(0));

  auto force = [&](int net) {
    Word m = s.force_mask[net];
    if (m) {
      s.v[net] = (s.v[net] & ~m) | s.force_one[net];
      s.x[net] &= ~m;
    }
  };
  auto flop_outputs = [&](int f) {
    const Design::Flop &flop = d.flops[f];
    for (size_t o = 0; o < flop.out_nets.size(); ++o) {
      int net = flop.out_nets[o];
      if (net < 0)
        continue;
      flop.model->state_funcs[o].eval3(&s.sv[f], &s.sx[f], s.v[net], s.x[net]);
      force(net);
    }
  };
  auto sources = [&](bool shift, size_t pattern, int t) {
    for (int net : port_nets_) {
      int port = d.driver_index[net];
      int value;
      if (port == d.scan_enable_port)
        value = shift ? 1 : 0;
      else if (d.scan_in_chain[port] >= 0)
        value = phase(d.scan_in_chain[port], prpg_[shift ? pattern * L + t : (pattern + 1) * L]);
      else
        value = d.capture_value[port];
      s.v[net] = all(value);
      s.x[net] = 0;
      force(net);
    }
    for (int net : gate_nets_) {
      s.v[net] = 0;
      s.x[net] = 0;
      force(net);
    }
    for (int net : unknown_nets_) {
      s.v[net] = 0;
      s.x[net] = ~Word(0);
      force(net);
    }
    for (size_t f = 0; f < d.flops.size(); ++f)
      flop_outputs((int)f);
  };
  Word in_v[Func::kMaxInputs], in_x[Func::kMaxInputs];
  auto evaluate = [&](const std::vector<int> &list, int when) {
    for (int k : list) {
      const Design::Node &node = d.nodes[k];
      if (node.latch) {
        int l = d.latch_of_node[k];
        if (!d.latch_open(l, when)) {
          s.v[node.out_net] = s.lv[l];
          s.x[node.out_net] = s.lx[l];
          force(node.out_net);
          continue;
        }
      }
      for (size_t slot = 0; slot < node.in_nets.size(); ++slot) {
        in_v[slot] = s.v[node.in_nets[slot]];
        in_x[slot] = s.x[node.in_nets[slot]];
      }
      if (!s.node_force.empty()) {
        auto it = s.node_force.find(k);
        if (it != s.node_force.end())
          for (const PinForce &pf : it->second) {
            in_v[pf.slot] = (in_v[pf.slot] & ~pf.mask) | pf.one;
            in_x[pf.slot] &= ~pf.mask;
          }
      }
      eval_func(*node.func, in_v, in_x, s.v[node.out_net], s.x[node.out_net]);
      force(node.out_net);
    }
  };
  auto close_latch = [&](int l) {
    int net = d.nodes[d.latches[l].node].out_net;
    s.lv[l] = s.v[net];
    s.lx[l] = s.x[net];
  };
  auto sample_gate = [&](int g) {
    const Design::Gate &gate = d.gates[g];
    Word one = 0, zero = ~Word(0);
    auto it = s.gate_force.find(g);
    for (size_t i = 0; i < gate.enable_nets.size(); ++i) {
      Word v = s.v[gate.enable_nets[i]], x = s.x[gate.enable_nets[i]];
      if (it != s.gate_force.end())
        for (const PinForce &pf : it->second)
          if (pf.slot == (int)i) {
            v = (v & ~pf.mask) | pf.one;
            x &= ~pf.mask;
          }
      one |= v;
      zero &= ~v & ~x;
    }
    s.gv[g] = one;
    s.gx[g] = ~(one | zero);
  };
  auto next_state = [&](int f, bool early_si, Word &out_v, Word &out_x) {
    const Design::Flop &flop = d.flops[f];
    for (size_t slot = 0; slot < flop.in_nets.size(); ++slot) {
      in_v[slot] = s.v[flop.in_nets[slot]];
      in_x[slot] = s.x[flop.in_nets[slot]];
    }
    if (early_si) {
      in_v[flop.si_slot] = s.si_v[f];
      in_x[flop.si_slot] = s.si_x[f];
    }
    auto it = s.flop_force.find(f);
    if (it != s.flop_force.end())
      for (const PinForce &pf : it->second) {
        in_v[pf.slot] = (in_v[pf.slot] & ~pf.mask) | pf.one;
        in_x[pf.slot] &= ~pf.mask;
      }
    Word next_v, next_x;
    eval_func(flop.model->next_state, in_v, in_x, next_v, next_x);
    Word en_v = ~Word(0), en_x = 0;
    for (int g : flop.gates) {
      Word zero = (~en_v & ~en_x) | (~s.gv[g] & ~s.gx[g]);
      en_v &= s.gv[g];
      en_x = ~(en_v | zero);
    }
    mux3(en_v, en_x, next_v, next_x, s.sv[f], s.sx[f], out_v, out_x);
  };

  std::vector<int> rising, falling, early_si;
  for (size_t f = 0; f < d.flops.size(); ++f) {
    (d.flops[f].falling ? falling : rising).push_back((int)f);
    if (d.flops[f].si_before_rise)
      early_si.push_back((int)f);
  }
  for (int pattern = 0; pattern <= pattern_limit; ++pattern) {
    for (int t = 0; t < L; ++t) {
      sources(true, pattern, t);
      evaluate(shift_nodes, -1);
      if (pattern >= 1) {
        for (size_t c = 0; c < d.chains.size(); ++c) {
          int net = d.ports[d.chains[c].out_port].net;
          Word good = all((int)stream_bits(pattern - 1, (int)c, t));
          Word out_v = (s.v[net] & ~port_force[c].first) | port_force[c].second;
          Word out_x = s.x[net] & ~port_force[c].first;
          Word differ = (out_v ^ good) & ~out_x & alive;
          while (differ) {
            int lane = ctz64(differ);
            (*first_pattern)[lane] = pattern - 1;
            differ &= differ - 1;
          }
          alive &= ~((out_v ^ good) & ~out_x);
          if (unknown)
            *unknown |= out_x;
        }
        if (!alive)
          return;
      }
      if (pattern == pattern_limit && t == L - 1)
        break;

      // rising edge of every clock
      for (size_t g = 0; g < d.gates.size(); ++g)
        sample_gate((int)g);
      for (int f : early_si) {
        s.si_v[f] = s.v[d.flops[f].in_nets[d.flops[f].si_slot]];
        s.si_x[f] = s.x[d.flops[f].in_nets[d.flops[f].si_slot]];
      }
      for (int f : rising)
        next_state(f, false, s.nv[f], s.nx[f]);
      for (size_t l = 0; l < d.latches.size(); ++l)
        if (d.latches[l].transparent_low)
          close_latch((int)l);
      for (int f : rising) {
        s.sv[f] = s.nv[f];
        s.sx[f] = s.nx[f];
      }

      // falling edge
      if (!any_fall)
        continue;
      for (int f : rising)
        flop_outputs(f);
      evaluate(fall_nodes, -2);
      for (int f : falling)
        next_state(f, d.flops[f].si_before_rise, s.nv[f], s.nx[f]);
      for (size_t l = 0; l < d.latches.size(); ++l)
        if (!d.latches[l].transparent_low)
          close_latch((int)l);
      for (int f : falling) {
        s.sv[f] = s.nv[f];
        s.sx[f] = s.nx[f];
      }
    }
    if (pattern == pattern_limit)
      break;
    for (size_t e = 0; e < d.events.size(); ++e) {
      const Design::Event &event = d.events[e];
      sources(false, pattern, 0);
      evaluate(event_nodes_[e], (int)e);
      for (int g : event.gates)
        sample_gate(g);
      for (int f : event.flops)
        next_state(f, false, s.nv[f], s.nx[f]);
      for (int l : event.latches)
        close_latch(l);
      for (int f : event.flops) {
        s.sv[f] = s.nv[f];
        s.sx[f] = s.nx[f];
      }
    }
  }
}

void Simulator::simulate(const std::vector<Fault *> &parallel, const std::vector<Fault *> &sequential) {
  const Design &d = design_;
  int threads = std::max(1, options_.threads);

  // pattern-parallel faults, word by word with fault dropping
  std::vector<Fault *> active = parallel;
  std::vector<Scratch> scratch;
  if (!active.empty())
    for (int t = 0; t < threads; ++t)
      scratch.emplace_back(d);
  std::vector<GoodWord> goods(active.empty() ? 0 : threads);
  auto started = std::chrono::steady_clock::now();
  for (int first = 0; first < words_ && !active.empty(); first += threads) {
    if (std::getenv("FSIM_VERBOSE"))
      std::fprintf(stderr, "fsim: word %d, %zu faults active, %.1f s\n", first, active.size(),
                   std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count());
    int batch = std::min(threads, words_ - first);
    parallel_for(threads, batch, 1, [&](int i, int) { compute_good(first + i, goods[i], nullptr); });
    for (int i = 0; i < batch && !active.empty(); ++i) {
      const GoodWord &good = goods[i];
      int chunk = std::max(1, std::min(64, (int)active.size() / (threads * 8)));
      parallel_for(threads, (int)active.size(), chunk, [&](int index, int thread) {
        Fault *fault = active[index];
        Word detect = simulate_fault(*fault, good, scratch[thread]);
        if (scratch[thread].unknown_seen)
          fault->unknown_effect = true;
        if (detect) {
          fault->detected = true;
          fault->pattern = good.word * 64 + ctz64(detect);
        }
      });
      active.erase(std::remove_if(active.begin(), active.end(), [](Fault *f) { return f->detected; }), active.end());
    }
  }

  auto now = [] { return std::chrono::steady_clock::now(); };
  static const bool verbose = std::getenv("FSIM_VERBOSE") != nullptr;
  auto mark = now();
  if (verbose)
    std::fprintf(stderr, "fsim: pattern-parallel done, %zu of %zu faults left\n", active.size(), parallel.size());

  // faults that change the shift itself, 64 to a group; survivors of a short first round are regrouped
  std::vector<Fault *> pending = sequential;
  int limits[2] = {std::min(options_.patterns, 8), std::min(options_.patterns, options_.shift_patterns)};
  for (int round = 0; round < 2 && !pending.empty(); ++round) {
    if (round == 1 && limits[1] == limits[0])
      break;
    int size = round == 0 ? 64 : std::max(1, std::min(64, ((int)pending.size() + threads - 1) / threads));
    int groups = ((int)pending.size() + size - 1) / size;
    std::vector<std::unique_ptr<SeqScratch>> seq(threads);
    parallel_for(threads, groups, 1, [&](int g, int thread) {
      if (!seq[thread])
        seq[thread] = std::make_unique<SeqScratch>(d);
      std::vector<Fault *> group(pending.begin() + g * size, pending.begin() + std::min((int)pending.size(), g * size + size));
      std::vector<int> first;
      Word unknown = 0;
      run_sequential(group, limits[round], *seq[thread], &first, &unknown);
      for (size_t lane = 0; lane < group.size(); ++lane) {
        group[lane]->unknown_effect = (unknown >> lane) & 1;
        if (first[lane] >= 0) {
          group[lane]->detected = true;
          group[lane]->pattern = first[lane];
        }
      }
    });
    pending.erase(std::remove_if(pending.begin(), pending.end(), [](Fault *f) { return f->detected; }), pending.end());
    if (verbose)
      std::fprintf(stderr, "fsim: explicit shift round %d, %d patterns, %zu of %zu left, %.1f s\n", round, limits[round],
                   pending.size(), sequential.size(), std::chrono::duration<double>(now() - mark).count());
  }
}

std::vector<std::string> Simulator::cross_check(const std::vector<Fault *> &faults, const FaultList &list) {
  const Design &d = design_;
  std::vector<std::string> mismatches;
  Fault fault_free;
  std::vector<Fault *> all_faults = faults;
  int threads = std::max(1, options_.threads);
  int groups = ((int)all_faults.size() + 62) / 63;
  std::vector<std::unique_ptr<SeqScratch>> seq(threads);
  std::mutex lock;
  parallel_for(threads, std::max(groups, 1), 1, [&](int g, int thread) {
    if (!seq[thread])
      seq[thread] = std::make_unique<SeqScratch>(d);
    std::vector<Fault *> group{&fault_free};
    for (int i = g * 63; i < std::min((int)all_faults.size(), g * 63 + 63); ++i)
      group.push_back(all_faults[i]);
    std::vector<int> first;
    run_sequential(group, options_.patterns, *seq[thread], &first);
    std::lock_guard<std::mutex> guard(lock);
    if (first[0] >= 0)
      mismatches.push_back("fault-free machine differs from the closed-form unload at pattern " + std::to_string(first[0]));
    for (size_t lane = 1; lane < group.size(); ++lane) {
      const Fault &f = *group[lane];
      int parallel_pattern = f.detected ? f.pattern : -1;
      if (parallel_pattern != first[lane]) {
        const Site &site = list.sites[f.site];
        mismatches.push_back("fault " + std::to_string(f.id) + " " + list.site_instance(site) + "/" + list.site_pin(site) +
                             " stuck-at-" + std::to_string(f.stuck) + ": pattern-parallel " + std::to_string(parallel_pattern) +
                             ", explicit shift " + std::to_string(first[lane]));
      }
    }
  });
  return mismatches;
}
