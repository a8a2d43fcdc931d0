#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vbench_top.h"
#include "verilated.h"

namespace {

const uint32_t kPolynomial = 0x80200003u;

uint32_t step(uint32_t value) { return (value >> 1) ^ ((value & 1u) ? kPolynomial : 0u); }

int phase_bit(uint32_t prpg, int chain) {
  return ((prpg >> (chain % 32)) ^ (prpg >> ((chain + 7) % 32)) ^ (prpg >> ((chain + 19) % 32))) & 1;
}

struct Chain {
  int length = 0;
  int parity = 0;
  bool complete = false;
  std::vector<std::string> flops;
};

struct Options {
  std::string config, summary, chains, unload, signature, prefix;
  std::vector<std::string> shift_order;
  bool flush = false, flush_each_late = false, bist = false;
  int patterns = -1;
  int flush_cycles = 0;
};

class Bench {
 public:
  Bench(const Options& options, int argc, char** argv) : options_(options) {
    context_.commandArgs(argc, argv);
    top_.reset(new Vbench_top(&context_));
  }

  bool load() {
    std::ifstream config(options_.config);
    if (!config) return error("cannot read " + options_.config);
    std::string line;
    while (std::getline(config, line)) {
      std::istringstream fields(line);
      std::string key;
      fields >> key;
      if (key == "chains") fields >> chain_count_;
      else if (key == "clocks") { std::string name; while (fields >> name) clocks_.push_back(name); }
      else if (key == "scan_clock") fields >> scan_clock_;
      else if (key == "capture_order") { int index; while (fields >> index) capture_order_.push_back(index); }
      else if (key == "bist_length") fields >> bist_length_;
      else if (key == "bist_patterns") fields >> bist_patterns_;
    }
    chains_.resize(chain_count_);
    std::ifstream summary(options_.summary);
    if (!summary) return error("cannot read " + options_.summary);
    std::getline(summary, line);
    while (std::getline(summary, line)) {
      std::istringstream fields(line);
      int index, complete, length, latches, parity;
      if (!(fields >> index >> complete >> length >> latches >> parity) || index < 0 || index >= chain_count_)
        return error("cannot parse chain summary line '" + line + "'");
      chains_[index].length = length;
      chains_[index].parity = parity;
      chains_[index].complete = complete != 0;
    }
    if (!options_.chains.empty()) {
      std::ifstream elements(options_.chains);
      if (!elements) return error("cannot read " + options_.chains);
      std::getline(elements, line);
      while (std::getline(elements, line)) {
        std::istringstream fields(line);
        int index, position;
        std::string instance, kind;
        if (!(fields >> index >> position >> instance >> kind)) return error("cannot parse '" + line + "'");
        if (index >= 0 && index < chain_count_ && kind == "flop") chains_[index].flops.push_back(instance);
      }
    }
    for (const Chain& chain : chains_) longest_ = std::max(longest_, chain.length);
    for (const std::string& name : options_.shift_order) {
      int found = -1;
      for (size_t index = 0; index < clocks_.size(); ++index)
        if (clocks_[index] == name) found = static_cast<int>(index);
      if (found < 0) return error("shift order names unknown clock " + name);
      late_.push_back(found);
    }
    top_->use_bist = 0;
    top_->scan_en_in = 1;
    top_->clock_in = 0;
    top_->bist_rst = 1;
    top_->bist_clk = 0;
    top_->eval();
    return chain_count_ > 0 && !clocks_.empty();
  }

  bool error(const std::string& message) {
    std::printf("bench: error: %s\n", message.c_str());
    return false;
  }

  void result(const std::string& name, bool passed, const std::string& reason) {
    if (passed) std::printf("PASS %s%s\n", options_.prefix.c_str(), name.c_str());
    else std::printf("FAIL %s%s: %s\n", options_.prefix.c_str(), name.c_str(), reason.c_str());
    failed_ |= !passed;
  }

  bool failed() const { return failed_; }

  // clock edges of a shift cycle; the clocks named in the shift order follow the others
  // one at a time, each after the logic has settled, which models a receiving clock
  // that arrives later than every clock-to-output delay and earlier than half a period
  void shift_edge(bool high) {
    uint32_t early = 0;
    for (size_t index = 0; index < clocks_.size(); ++index) {
      bool listed = false;
      for (int late : late_) listed |= late == static_cast<int>(index);
      if (!listed) early |= 1u << index;
    }
    uint32_t state = high ? early : (top_->clock_in & ~early);
    top_->clock_in = state;
    top_->eval();
    for (int late : late_) {
      state = high ? (state | (1u << late)) : (state & ~(1u << late));
      top_->clock_in = state;
      top_->eval();
    }
  }

  void shift_cycle(uint64_t scan_in) {
    top_->scan_in_in = scan_in;
    top_->eval();
    shift_edge(true);
    shift_edge(false);
  }

  void capture() {
    top_->scan_en_in = 0;
    top_->eval();
    for (int clock : capture_order_) {
      top_->clock_in = 1u << clock;
      top_->eval();
      top_->clock_in = 0;
      top_->eval();
    }
    top_->scan_en_in = 1;
    top_->eval();
  }

  int out(int chain) const { return static_cast<int>((top_->scan_out >> chain) & 1u); }

  void flush(const std::string& name) {
    for (int chain = 0; chain < chain_count_; ++chain)
      if (!chains_[chain].complete) {
        result(name, false, "chain " + std::to_string(chain) + " has no complete trace");
        return;
      }
    int cycles = options_.flush_cycles > 0 ? options_.flush_cycles : 2 * longest_ + 40;
    std::vector<std::vector<int>> sent(chain_count_), seen(chain_count_);
    uint32_t generator = 0x5eed1234u;
    top_->scan_en_in = 1;
    for (int cycle = 0; cycle < cycles; ++cycle) {
      uint64_t word = 0;
      for (int chain = 0; chain < chain_count_; ++chain) {
        seen[chain].push_back(out(chain));
        // runs of 0011 then pseudo-random bits, so every bit pair appears on every chain
        int bit = cycle < 16 ? ((cycle + chain) >> 1) & 1 : static_cast<int>((generator >> chain) & 1u);
        sent[chain].push_back(bit);
        word |= static_cast<uint64_t>(bit) << chain;
      }
      generator = step(generator) ^ (generator << 7);
      shift_cycle(word);
    }
    std::string reasons;
    for (int chain = 0; chain < chain_count_; ++chain) {
      const Chain& expected = chains_[chain];
      auto matches = [&](int delay, int parity) {
        for (int cycle = delay; cycle < cycles; ++cycle)
          if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ parity)) return false;
        return true;
      };
      if (matches(expected.length, expected.parity)) continue;
      std::string found = "no delay matches";
      for (int delay = 0; delay <= expected.length + 4 && delay < cycles / 2; ++delay)
        for (int parity = 0; parity < 2; ++parity)
          if (matches(delay, parity) && found == "no delay matches")
            found = "bits arrive after " + std::to_string(delay) + " cycles" + (parity ? " inverted" : "");
      if (!reasons.empty()) reasons += "; ";
      reasons += "chain " + std::to_string(chain) + ": expected " + std::to_string(expected.length) +
                 " cycles" + (expected.parity ? " inverted" : "") + ", " + found;
      if (found.find("arrive") != std::string::npos) {
        int delay = std::stoi(found.substr(found.find("after ") + 6));
        if (delay < expected.length)
          reasons += " (" + std::to_string(expected.length - delay) + " bit" +
                     (expected.length - delay > 1 ? "s" : "") + " lost)";
      }
    }
    result(name, reasons.empty(), reasons);
  }

  uint64_t phase_word(uint32_t prpg) const {
    uint64_t word = 0;
    for (int chain = 0; chain < chain_count_; ++chain)
      word |= static_cast<uint64_t>(phase_bit(prpg, chain)) << chain;
    return word;
  }

  // logic-BIST sequence driven from the bench; returns the signature and records every unload
  uint32_t sequence(int patterns, std::vector<std::vector<std::string>>& unloads) {
    uint32_t prpg = 1, misr = 0;
    unloads.assign(patterns, std::vector<std::string>(chain_count_));
    top_->scan_en_in = 1;
    top_->clock_in = 0;
    top_->eval();
    for (int pattern = 0; pattern <= patterns; ++pattern) {
      for (int shift = 0; shift < longest_; ++shift) {
        if (pattern > 0) {
          uint32_t compacted = 0;
          for (int chain = 0; chain < chain_count_; ++chain) {
            compacted ^= static_cast<uint32_t>(out(chain)) << (chain % 32);
            unloads[pattern - 1][chain] += static_cast<char>('0' + out(chain));
          }
          misr = step(misr) ^ compacted;
        }
        shift_cycle(phase_word(prpg));
        prpg = step(prpg);
      }
      if (pattern < patterns) {
        top_->scan_in_in = phase_word(prpg);
        capture();
      }
    }
    return misr;
  }

  bool read_signature(uint32_t& signature) {
    std::ifstream file(options_.signature);
    std::string text;
    if (!file || !(file >> text) || text.size() != 8) return false;
    signature = static_cast<uint32_t>(std::stoul(text, nullptr, 16));
    return true;
  }

  static std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "%08x", value);
    return text;
  }

  void compare_unloads(const std::vector<std::vector<std::string>>& unloads) {
    std::ifstream file(options_.unload);
    if (!file) {
      result("unload", false, "cannot read " + options_.unload);
      return;
    }
    std::string line, reasons;
    int compared = 0, mismatches = 0, unknown = 0, lines = 0;
    while (std::getline(file, line)) {
      if (line.empty() || line[0] == '#') continue;
      std::istringstream fields(line);
      int pattern, chain;
      std::string bits;
      if (!(fields >> pattern >> chain >> bits)) {
        result("unload", false, "cannot parse unload line '" + line + "'");
        return;
      }
      ++lines;
      if (pattern < 0 || pattern >= static_cast<int>(unloads.size()) || chain < 0 || chain >= chain_count_) {
        result("unload", false, "unload line '" + line + "' is outside the simulated patterns or chains");
        return;
      }
      const std::string& got = unloads[pattern][chain];
      if (bits.size() != got.size()) {
        result("unload", false, "pattern " + std::to_string(pattern) + " chain " + std::to_string(chain) + " has " +
                                    std::to_string(bits.size()) + " bits, the bench shifts " +
                                    std::to_string(got.size()));
        return;
      }
      for (size_t bit = 0; bit < bits.size(); ++bit) {
        if (bits[bit] != '0' && bits[bit] != '1') {
          ++unknown;
          continue;
        }
        ++compared;
        if (bits[bit] == got[bit]) continue;
        if (++mismatches <= 8) {
          const Chain& info = chains_[chain];
          int position = info.length - 1 - static_cast<int>(bit);
          std::string where = position >= 0 && position < static_cast<int>(info.flops.size())
                                  ? " (" + info.flops[position] + ")"
                                  : "";
          if (!reasons.empty()) reasons += "; ";
          reasons += "pattern " + std::to_string(pattern) + " chain " + std::to_string(chain) + " bit " +
                     std::to_string(bit) + where + ": got " + got[bit] + ", expected " + bits[bit];
        }
      }
    }
    if (lines == 0) {
      result("unload", false, options_.unload + " holds no unload");
      return;
    }
    std::printf("unload: %d lines, %d bits compared, %d unknown, %d differ\n", lines, compared, unknown, mismatches);
    result("unload", mismatches == 0 && compared > 0,
           std::to_string(mismatches) + " of " + std::to_string(compared) + " bits differ: " + reasons);
  }

  uint32_t run_bist() {
    top_->use_bist = 1;
    top_->bist_rst = 1;
    for (int cycle = 0; cycle < 4; ++cycle) tick();
    top_->bist_rst = 0;
    top_->bist_start = 1;
    tick();
    top_->bist_start = 0;
    uint64_t limit = (3ull * bist_length_ + 2ull * clocks_.size() + 8) * (bist_patterns_ + 2) + 100;
    bist_cycles_ = 0;
    while (bist_cycles_ < limit && !top_->bist_done) {
      tick();
      ++bist_cycles_;
    }
    bist_finished_ = top_->bist_done;
    return top_->bist_signature;
  }

  void tick() {
    top_->bist_clk = 1;
    top_->eval();
    top_->bist_clk = 0;
    top_->eval();
  }

  void run() {
    if (options_.flush) flush("flush");
    if (options_.flush_each_late) {
      std::vector<int> given = late_;
      for (size_t clock = 0; clock < clocks_.size() && clocks_.size() > 1; ++clock) {
        late_.assign(1, static_cast<int>(clock));
        flush("flush_" + clocks_[clock] + "_late");
      }
      late_ = given;
    }
    bool have_signature = false;
    uint32_t expected = 0;
    if (!options_.signature.empty()) {
      have_signature = read_signature(expected);
      if (!have_signature) result("signature_model", false, "cannot read " + options_.signature);
    }
    uint32_t model = 0;
    bool have_model = false;
    if (!options_.unload.empty() || have_signature || options_.bist) {
      int patterns = options_.patterns >= 0 ? options_.patterns : bist_patterns_;
      std::vector<std::vector<std::string>> unloads;
      model = sequence(patterns, unloads);
      have_model = patterns == bist_patterns_;
      std::printf("bench sequence: %d patterns, longest chain %d, signature %s\n", patterns, longest_,
                  hex(model).c_str());
      if (!options_.unload.empty()) compare_unloads(unloads);
      if (have_signature)
        result("signature_model", model == expected, "bench sequence gives " + hex(model) + ", expected " + hex(expected));
    }
    if (options_.bist) {
      if (bist_length_ != longest_)
        result("signature_rtl", false, "the RTL was built for chain length " + std::to_string(bist_length_) +
                                           ", the longest chain is " + std::to_string(longest_));
      uint32_t rtl = run_bist();
      std::printf("RTL logic BIST: %d patterns, %llu controller cycles after start, signature %s\n", bist_patterns_,
                  static_cast<unsigned long long>(bist_cycles_), hex(rtl).c_str());
      if (!bist_finished_) result("signature_rtl", false, "the RTL controller did not finish");
      else if (have_signature)
        result("signature_rtl", rtl == expected, "RTL gives " + hex(rtl) + ", expected " + hex(expected));
      if (bist_finished_ && have_model)
        result("rtl_matches_bench", rtl == model, "RTL gives " + hex(rtl) + ", bench sequence " + hex(model));
    }
  }

 private:
  Options options_;
  VerilatedContext context_;
  std::unique_ptr<Vbench_top> top_;
  int chain_count_ = 0, scan_clock_ = 0, longest_ = 0, bist_length_ = 0, bist_patterns_ = 0;
  std::vector<std::string> clocks_;
  std::vector<int> capture_order_, late_;
  std::vector<Chain> chains_;
  bool failed_ = false, bist_finished_ = false;
  uint64_t bist_cycles_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int index = 1; index < argc; ++index) {
    std::string flag = argv[index];
    auto value = [&]() -> std::string {
      if (index + 1 >= argc) {
        std::printf("bench: error: %s needs a value\n", flag.c_str());
        std::exit(2);
      }
      return argv[++index];
    };
    if (flag == "--config") options.config = value();
    else if (flag == "--summary") options.summary = value();
    else if (flag == "--chains") options.chains = value();
    else if (flag == "--unload") options.unload = value();
    else if (flag == "--signature") options.signature = value();
    else if (flag == "--prefix") options.prefix = value();
    else if (flag == "--patterns") options.patterns = std::stoi(value());
    else if (flag == "--flush-cycles") options.flush_cycles = std::stoi(value());
    else if (flag == "--flush") options.flush = true;
    else if (flag == "--flush-each-late") options.flush_each_late = true;
    else if (flag == "--bist") options.bist = true;
    else if (flag == "--shift-order") {
      std::istringstream list(value());
      std::string name;
      while (std::getline(list, name, ',')) options.shift_order.push_back(name);
    } else if (flag[0] == '+') {
      continue;
    } else {
      std::printf("bench: error: unknown option %s\n", flag.c_str());
      return 2;
    }
  }
  Bench bench(options, argc, argv);
  if (!bench.load()) {
    std::printf("FAIL %sbench: cannot start\n", options.prefix.c_str());
    return 2;
  }
  bench.run();
  return bench.failed() ? 1 : 0;
}
