#pragma once

#include <map>
#include <memory>
#include <string>
#include <vector>

#include "expr.h"

struct LibPin {
  enum Direction { INPUT, OUTPUT, INOUT, INTERNAL };
  std::string name;
  Direction direction = INPUT;
  std::string function;
  bool clock = false;
  bool gate_enable = false;
  bool gate_test = false;
  bool gate_clock = false;
  bool gate_out = false;
};

struct CellModel;

struct LibCell {
  std::string name;
  std::string source;
  std::vector<LibPin> pins;
  std::map<std::string, int> pin_index;
  std::map<std::string, std::vector<std::string>> buses;
  std::string gating;
  bool has_statetable = false;
  int sequential_groups = 0;
  std::string ff_kind;
  std::string state_var, state_var_inverse;
  std::string clocked_on, next_state, clear, preset, clocked_on_also;
  std::string enable, data_in;
  std::shared_ptr<CellModel> model;

  int pin(const std::string &name) const {
    auto it = pin_index.find(name);
    return it == pin_index.end() ? -1 : it->second;
  }
};

// compiled behaviour of a cell, built on first use
struct CellModel {
  enum Kind { COMB, FLOP, LATCH, ICG, MACRO };
  Kind kind = COMB;
  std::vector<int> inputs;
  std::vector<int> outputs;
  std::vector<int> input_slot;
  std::vector<Func> output_funcs;

  // flops: next_state over input slots, outputs over the state
  Func next_state;
  int clock_pin = -1;
  bool falling = false;
  bool transparent_low = false;
  std::vector<Func> state_funcs;

  // clock gates
  std::vector<int> enable_pins;
  int gated_output = -1;

  // single-output combinational cells
  enum Shape { OTHER, BUFFER, INVERTER, AND_TYPE };
  Shape shape = OTHER;
  int controlling = 0;
  int controlled_response = 0;
  bool tie = false;
};

struct Library {
  std::map<std::string, LibCell> cells;
  void read(const std::string &path);
  const LibCell *find(const std::string &name) const {
    auto it = cells.find(name);
    return it == cells.end() ? nullptr : &it->second;
  }
};

// builds the model of a cell, throwing InputError on a function that cannot be used
const CellModel &cell_model(const LibCell &cell);
