#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "design.h"
#include "faults.h"

struct SimOptions {
  int patterns = 32768;
  int threads = 1;
  int unload_patterns = 1;
  // explicit shift simulation of faults that disturb the shift stops after this many patterns
  int shift_patterns = 256;
};

class Simulator {
public:
  Simulator(const Design &design, const SimOptions &options);

  void good_machine();
  uint32_t signature() const { return signature_; }
  const std::string &unload_text() const { return unload_text_; }

  void simulate(const std::vector<Fault *> &parallel, const std::vector<Fault *> &sequential);
  // runs faults through the explicit shift engine and returns those whose result differs
  std::vector<std::string> cross_check(const std::vector<Fault *> &faults, const FaultList &list);

  struct GoodWord;
  struct Scratch;
  struct SeqScratch;

private:
  const Design &design_;
  SimOptions options_;
  int length_;
  int words_;
  size_t stream_words_;
  std::vector<uint32_t> prpg_;
  std::vector<Word> stream_;
  uint32_t signature_ = 0;
  std::string unload_text_;
  std::vector<int> out_parity_;
  std::vector<int> total_parity_;
  std::vector<int> shift_base_;
  std::vector<uint64_t> node_events_;
  std::vector<std::vector<int>> event_nodes_;
  std::vector<int> port_nets_, flop_nets_, unknown_nets_, gate_nets_;

  int phase(int chain, uint32_t p) const {
    return ((p >> (chain % 32)) ^ (p >> ((chain + 7) % 32)) ^ (p >> ((chain + 19) % 32))) & 1;
  }
  Word stream_bits(int pattern, int chain, int t) const {
    return (stream_[((size_t)pattern * design_.chains.size() + chain) * stream_words_ + t / 64] >> (t % 64)) & 1;
  }

  void compute_good(int word, GoodWord &good, std::string *error) const;
  Word simulate_fault(const Fault &fault, const GoodWord &good, Scratch &scratch) const;
  void run_sequential(const std::vector<Fault *> &group, int pattern_limit, SeqScratch &scratch,
                      std::vector<int> *first_pattern, Word *unknown = nullptr) const;
};
