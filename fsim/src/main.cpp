#include <sys/stat.h>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <regex>
#include <sstream>
#include <thread>

#include "design.h"
#include "faults.h"
#include "liberty.h"
#include "scandef.h"
#include "settings.h"
#include "sim.h"
#include "verilog.h"

namespace {

struct Options {
  std::string netlist, top, settings, scandef, out;
  std::vector<std::string> liberty;
  int patterns = 32768;
  long long faults = -1;
  uint64_t seed = 1;
  int threads = 0;
  int unload_patterns = 1;
  int cross_check = 0;
  int shift_patterns = 256;
};

long long number_argument(const std::string &option, const std::string &text, long long low, long long high) {
  char *end = nullptr;
  long long value = std::strtoll(text.c_str(), &end, 10);
  if (text.empty() || *end || value < low || value > high)
    fail(option + " expects an integer from " + std::to_string(low) + " to " + std::to_string(high) + ", found '" + text + "'");
  return value;
}

Options parse_options(int argc, char **argv) {
  Options o;
  for (int i = 1; i < argc; ++i) {
    std::string option = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc)
        fail(option + " needs a value");
      return argv[++i];
    };
    if (option == "-netlist") o.netlist = value();
    else if (option == "-top") o.top = value();
    else if (option == "-settings") o.settings = value();
    else if (option == "-scandef") o.scandef = value();
    else if (option == "-out") o.out = value();
    else if (option == "-liberty") {
      o.liberty.push_back(value());
      while (i + 1 < argc && argv[i + 1][0] != '-')
        o.liberty.push_back(argv[++i]);
    } else if (option == "-patterns") o.patterns = (int)number_argument(option, value(), 1, 1 << 24);
    else if (option == "-faults") {
      std::string v = value();
      o.faults = v == "all" ? -1 : number_argument(option, v, 1, 1LL << 40);
    } else if (option == "-fault_seed") o.seed = (uint64_t)number_argument(option, value(), 0, (1LL << 62));
    else if (option == "-threads") o.threads = (int)number_argument(option, value(), 1, 1024);
    else if (option == "-unload_patterns") o.unload_patterns = (int)number_argument(option, value(), 0, 1 << 24);
    else if (option == "-cross_check") o.cross_check = (int)number_argument(option, value(), 0, 1 << 24);
    else if (option == "-shift_patterns") o.shift_patterns = (int)number_argument(option, value(), 1, 1 << 24);
    else fail("unknown option " + option);
  }
  if (o.netlist.empty()) fail("-netlist is required");
  if (o.liberty.empty()) fail("-liberty is required");
  if (o.top.empty()) fail("-top is required");
  if (o.settings.empty()) fail("-settings is required");
  if (o.out.empty()) fail("-out is required");
  if (o.threads == 0)
    o.threads = std::max(1u, std::thread::hardware_concurrency());
  return o;
}

void compare_scandef(const Design &design, const ScanDef &def, const std::string &path, const std::string &top) {
  if (!def.design.empty() && def.design != top)
    fail(path + ": DESIGN " + def.design + " is not " + top);
  std::regex name("chain([0-9]+)_seg([0-9]+)");
  std::map<int, std::map<int, const ScanDef::Chain *>> physical;
  for (const ScanDef::Chain &chain : def.chains) {
    std::smatch m;
    if (!std::regex_match(chain.name, m, name))
      fail(path + ": chain " + chain.name + " is not named chain<i>_seg<j>");
    int c = std::stoi(m[1]), s = std::stoi(m[2]);
    if (physical[c].count(s))
      fail(path + ": chain " + chain.name + " appears twice");
    physical[c][s] = &chain;
  }
  for (const auto &entry : physical)
    if (entry.first >= (int)design.chains.size())
      fail(path + ": chain" + std::to_string(entry.first) + " is beyond the " + std::to_string(design.chains.size()) + " chains of the settings");
  std::map<std::string, int> instance_of;
  for (size_t i = 0; i < design.instances.size(); ++i)
    instance_of[design.instances[i].name] = (int)i;
  for (size_t c = 0; c < design.chains.size(); ++c) {
    auto it = physical.find((int)c);
    if (it == physical.end())
      fail(path + ": chain " + std::to_string(c) + " is missing");
    std::vector<std::pair<std::string, std::string>> listed;
    for (const auto &segment : it->second)
      for (const std::string &element : segment.second->elements)
        listed.push_back({element, segment.second->name});
    const Design::Chain &chain = design.chains[c];
    for (size_t k = 0; k < std::max(listed.size(), chain.elements.size()); ++k) {
      std::string traced;
      if (k < chain.elements.size()) {
        const Design::Element &e = chain.elements[k];
        traced = e.latch ? design.instances[design.nodes[e.index].instance].name : design.flop_name(e.index);
      }
      if (k < listed.size() && !instance_of.count(listed[k].first))
        fail(path + ": " + listed[k].second + " names instance " + listed[k].first + ", which is not in the netlist");
      if (k >= listed.size())
        fail(path + ": chain " + std::to_string(c) + " ends after " + std::to_string(k) + " elements, the netlist continues with " + traced);
      if (k >= chain.elements.size())
        fail(path + ": chain " + std::to_string(c) + " lists " + listed[k].first + " at position " + std::to_string(k) +
             " after the traced chain has ended");
      if (listed[k].first != traced)
        fail(path + ": chain " + std::to_string(c) + " position " + std::to_string(k) + " is " + listed[k].first + " in " +
             listed[k].second + ", but the netlist traces " + traced);
    }
  }
}

void make_directory(const std::string &path) {
  std::string current;
  std::stringstream parts(path);
  std::string part;
  if (!path.empty() && path[0] == '/')
    current = "/";
  while (std::getline(parts, part, '/')) {
    if (part.empty())
      continue;
    current += part + "/";
    mkdir(current.c_str(), 0777);
  }
  struct stat info;
  if (stat(path.c_str(), &info) != 0 || !S_ISDIR(info.st_mode))
    fail("cannot create output folder " + path);
}

uint64_t splitmix(uint64_t &state) {
  uint64_t z = (state += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

int run(int argc, char **argv) {
  auto start = std::chrono::steady_clock::now();
  Options options = parse_options(argc, argv);
  Settings settings = read_settings(options.settings);
  Library library;
  for (const std::string &path : options.liberty)
    library.read(path);
  Netlist netlist = read_verilog(options.netlist, options.top);
  Design design;
  design.build(netlist, library, settings);
  for (const std::string &warning : design.warnings)
    std::cerr << "fsim: warning: " << warning << "\n";
  if (!options.scandef.empty())
    compare_scandef(design, read_scandef(options.scandef), options.scandef, options.top);

  FaultList list;
  list.build(design);
  std::vector<int> chosen(list.faults.size());
  for (size_t i = 0; i < chosen.size(); ++i)
    chosen[i] = (int)i;
  if (options.faults >= 0 && (size_t)options.faults < chosen.size()) {
    uint64_t state = options.seed;
    for (size_t i = 0; i < (size_t)options.faults; ++i) {
      size_t j = i + (size_t)(splitmix(state) % (chosen.size() - i));
      std::swap(chosen[i], chosen[j]);
    }
    chosen.resize(options.faults);
    std::sort(chosen.begin(), chosen.end());
  }
  std::vector<Fault *> parallel, sequential;
  for (int id : chosen) {
    Fault &fault = list.faults[id];
    list.prepare(fault);
    if (fault.mode == Fault::PARALLEL)
      parallel.push_back(&fault);
    else if (fault.mode == Fault::SEQUENTIAL)
      sequential.push_back(&fault);
  }

  SimOptions sim_options;
  sim_options.patterns = options.patterns;
  sim_options.threads = options.threads;
  sim_options.unload_patterns = options.unload_patterns;
  sim_options.shift_patterns = options.shift_patterns;
  Simulator simulator(design, sim_options);
  simulator.good_machine();
  simulator.simulate(parallel, sequential);

  if (options.cross_check > 0) {
    std::vector<Fault *> sample;
    size_t step = std::max<size_t>(1, (parallel.size() + sequential.size()) / options.cross_check);
    std::vector<Fault *> simulated = parallel;
    simulated.insert(simulated.end(), sequential.begin(), sequential.end());
    for (size_t i = 0; i < simulated.size() && (int)sample.size() < options.cross_check; i += step)
      sample.push_back(simulated[i]);
    std::vector<std::string> mismatches = simulator.cross_check(sample, list);
    std::cerr << "fsim: cross-check of " << sample.size() << " faults against the explicit shift: " << mismatches.size()
              << " mismatches\n";
    for (size_t i = 0; i < mismatches.size() && i < 20; ++i)
      std::cerr << "  " << mismatches[i] << "\n";
    if (!mismatches.empty())
      return 1;
  }

  int unknown_unloads = 0;
  for (const Fault *fault : sequential)
    unknown_unloads += !fault->detected && fault->unknown_effect;
  if (unknown_unloads)
    std::cerr << "fsim: note: " << unknown_unloads << " undetected faults that disturb the shift unload unknown bits after "
              << std::min(options.patterns, options.shift_patterns) << " patterns\n";

  // results
  int counts[CLASS_COUNT] = {};
  int detected = 0;
  int shift_clock = 0;
  std::ostringstream faults_text;
  faults_text << "id\tinstance\tpin\tstuck\tclass\tstatus\tpattern\n";
  for (int id : chosen) {
    Fault &fault = list.faults[id];
    list.finish(fault);
    const Site &site = list.sites[fault.site];
    if (fault.detected)
      ++detected;
    if (fault.shift_clock)
      ++shift_clock;
    if (!fault.detected)
      ++counts[fault.final_class];
    faults_text << fault.id << '\t' << list.site_instance(site) << '\t' << list.site_pin(site) << '\t' << fault.stuck << '\t'
                << class_name(fault.final_class) << '\t' << (fault.detected ? "DT" : "UD") << '\t' << fault.pattern << '\n';
  }

  // structural class of every collapsed fault, sampled or not
  std::vector<std::string> class_rows;
  for (const Fault &listed : list.faults) {
    Fault fault = listed;
    list.prepare(fault);
    int structural = fault.clock && !fault.shift_clock ? CLASS_CLOCK : fault.scan ? CLASS_SCAN : fault.known_class;
    if (fault.shift_clock)
      structural = CLASS_NONE;
    class_rows.push_back(list.fault_name(fault) + '\t' + class_name(structural) + '\n');
  }
  std::sort(class_rows.begin(), class_rows.end());
  std::string classes_text = "instance\tpin\tstuck\tclass\n";
  for (const std::string &row : class_rows)
    classes_text += row;

  std::ostringstream chains_text;
  chains_text << "chain\tposition\tinstance\tkind\tclock\tedge\tinverting\n";
  for (size_t c = 0; c < design.chains.size(); ++c) {
    const Design::Chain &chain = design.chains[c];
    for (size_t k = 0; k < chain.elements.size(); ++k) {
      const Design::Element &e = chain.elements[k];
      std::string name = e.latch ? design.instances[design.nodes[e.index].instance].name : design.flop_name(e.index);
      const char *edge = e.latch ? (e.edge ? "low" : "high") : (e.edge ? "fall" : "rise");
      chains_text << c << '\t' << k << '\t' << name << '\t' << (e.latch ? "latch" : "flop") << '\t'
                  << design.ports[e.clock].name << '\t' << edge << '\t' << e.inverting << '\n';
    }
  }

  char signature[16];
  std::snprintf(signature, sizeof signature, "%08x", simulator.signature());
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  int simulated = (int)chosen.size();
  std::ostringstream summary;
  summary << "faults_total " << list.faults.size() << "\n";
  summary << "faults_simulated " << simulated << "\n";
  summary << "detected " << detected << "\n";
  summary << "detected_shift_clock " << shift_clock << "\n";
  summary << "undetected " << simulated - detected << "\n";
  for (int c : {CLASS_CLOCK, CLASS_HELD, CLASS_MACRO, CLASS_TIED, CLASS_UNOBSERVED, CLASS_MACRO_INPUT, CLASS_BLOCKED,
                CLASS_RESISTANT, CLASS_SCAN})
    summary << "undetected_" << class_name(c) << " " << counts[c] << "\n";
  char coverage[32];
  std::snprintf(coverage, sizeof coverage, "%.4f", simulated ? 100.0 * detected / simulated : 0.0);
  summary << "coverage " << coverage << "\n";
  summary << "signature " << signature << "\n";
  summary << "patterns " << options.patterns << "\n";
  summary << "chains " << design.chains.size() << "\n";
  summary << "longest_chain " << design.longest << "\n";
  char elapsed[32];
  std::snprintf(elapsed, sizeof elapsed, "%.1f", seconds);
  summary << "seconds " << elapsed << "\n";

  // every file under a temporary name first, so that a failed run leaves nothing half written
  make_directory(options.out);
  std::vector<std::pair<std::string, std::string>> files = {
      {"faults.tsv", faults_text.str()},
      {"classes.tsv", classes_text},
      {"chains.tsv", chains_text.str()},
      {"unload.txt", simulator.unload_text()},
      {"signature.txt", std::string(signature) + "\n"},
      {"summary.txt", summary.str()},
  };
  for (auto &file : files) {
    std::string temporary = options.out + "/." + file.first + ".tmp";
    std::ofstream out(temporary, std::ios::binary);
    out << file.second;
    out.close();
    if (!out)
      fail("cannot write " + temporary);
  }
  for (auto &file : files) {
    std::string temporary = options.out + "/." + file.first + ".tmp";
    if (std::rename(temporary.c_str(), (options.out + "/" + file.first).c_str()) != 0)
      fail("cannot write " + options.out + "/" + file.first);
  }
  return 0;
}

}  // namespace

int main(int argc, char **argv) {
  try {
    return run(argc, argv);
  } catch (const InputError &e) {
    std::cerr << "fsim: error: " << e.what() << "\n";
    return 2;
  } catch (const std::bad_alloc &) {
    std::cerr << "fsim: internal error: out of memory\n";
    return 1;
  } catch (const std::exception &e) {
    std::cerr << "fsim: internal error: " << e.what() << "\n";
    return 1;
  }
}
