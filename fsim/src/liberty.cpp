#include "liberty.h"

#include <zlib.h>

#include <cctype>
#include <cstring>
#include <fstream>
#include <sstream>

std::string read_text_file(const std::string &path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file)
    fail("cannot read " + path);
  gzbuffer(file, 1 << 20);
  std::string text;
  std::vector<char> buffer(1 << 20);
  for (;;) {
    int count = gzread(file, buffer.data(), (unsigned)buffer.size());
    if (count < 0) {
      gzclose(file);
      fail("cannot read " + path);
    }
    if (count == 0)
      break;
    text.append(buffer.data(), count);
  }
  gzclose(file);
  return text;
}

namespace {

struct Token {
  enum Type { WORD, STRING, PUNCT, END } type;
  std::string text;
};

class LibertyParser {
public:
  LibertyParser(const std::string &text, const std::string &path, Library &library)
      : text_(text), path_(path), library_(library) {}

  void run() {
    Token head = next();
    if (head.type != Token::WORD || head.text != "library")
      error("expected 'library'");
    expect('(');
    read_args();
    expect('{');
    body([&](const std::string &name, const std::string &args) {
      if (name == "cell") {
        parse_cell(args);
        return true;
      }
      if (name == "type") {
        parse_type(args, library_types_);
        return true;
      }
      return false;
    }, [&](const std::string &, const std::string &) {});
  }

private:
  const std::string &text_;
  const std::string &path_;
  Library &library_;
  size_t pos_ = 0;
  std::map<std::string, std::pair<int, int>> library_types_;

  [[noreturn]] void error(const std::string &what) {
    int line = 1;
    for (size_t i = 0; i < pos_ && i < text_.size(); ++i)
      line += text_[i] == '\n';
    fail(path_ + ":" + std::to_string(line) + ": " + what);
  }

  void skip_space() {
    for (;;) {
      while (pos_ < text_.size() && (std::isspace((unsigned char)text_[pos_]) || text_[pos_] == '\\'))
        ++pos_;
      if (pos_ + 1 < text_.size() && text_[pos_] == '/' && text_[pos_ + 1] == '*') {
        size_t end = text_.find("*/", pos_ + 2);
        if (end == std::string::npos)
          error("unterminated comment");
        pos_ = end + 2;
      } else if (pos_ + 1 < text_.size() && text_[pos_] == '/' && text_[pos_ + 1] == '/') {
        while (pos_ < text_.size() && text_[pos_] != '\n')
          ++pos_;
      } else {
        return;
      }
    }
  }

  Token next() {
    skip_space();
    if (pos_ >= text_.size())
      return {Token::END, ""};
    char c = text_[pos_];
    if (c == '"') {
      size_t start = ++pos_;
      while (pos_ < text_.size() && text_[pos_] != '"')
        ++pos_;
      if (pos_ >= text_.size())
        error("unterminated string");
      std::string s = text_.substr(start, pos_ - start);
      ++pos_;
      std::string clean;
      for (size_t i = 0; i < s.size(); ++i) {
        if (s[i] == '\\' && i + 1 < s.size() && (s[i + 1] == '\n' || s[i + 1] == '\r'))
          continue;
        clean += s[i];
      }
      return {Token::STRING, clean};
    }
    if (std::strchr("(){}:;,", c)) {
      ++pos_;
      return {Token::PUNCT, std::string(1, c)};
    }
    size_t start = pos_;
    while (pos_ < text_.size() && !std::isspace((unsigned char)text_[pos_]) && !std::strchr("(){}:;,\"", text_[pos_]))
      ++pos_;
    return {Token::WORD, text_.substr(start, pos_ - start)};
  }

  Token peek() {
    size_t saved = pos_;
    Token t = next();
    pos_ = saved;
    return t;
  }

  void expect(char c) {
    Token t = next();
    if (t.type != Token::PUNCT || t.text[0] != c)
      error(std::string("expected '") + c + "'" + (t.type == Token::END ? " before end of file" : ", found '" + t.text + "'"));
  }

  // after '(' up to and including ')'
  std::string read_args() {
    std::string args;
    for (;;) {
      Token t = next();
      if (t.type == Token::END)
        error("unterminated argument list");
      if (t.type == Token::PUNCT && t.text == ")")
        return args;
      if (!args.empty() && !(t.type == Token::PUNCT && t.text == ","))
        args += ' ';
      args += t.type == Token::PUNCT && t.text == "," ? "," : t.text;
    }
  }

  void skip_group() {
    int depth = 1;
    while (pos_ < text_.size()) {
      char c = text_[pos_];
      if (c == '"') {
        size_t end = text_.find('"', pos_ + 1);
        if (end == std::string::npos)
          error("unterminated string");
        pos_ = end + 1;
        continue;
      }
      if (c == '/' && pos_ + 1 < text_.size() && text_[pos_ + 1] == '*') {
        size_t end = text_.find("*/", pos_ + 2);
        if (end == std::string::npos)
          error("unterminated comment");
        pos_ = end + 2;
        continue;
      }
      ++pos_;
      if (c == '{')
        ++depth;
      else if (c == '}' && --depth == 0)
        return;
    }
    error("unterminated group");
  }

  // group handler returns true when it consumed the body
  template <class GroupFn, class AttrFn> void body(GroupFn group, AttrFn attribute) {
    for (;;) {
      Token t = next();
      if (t.type == Token::END)
        error("unexpected end of file");
      if (t.type == Token::PUNCT && t.text == "}")
        return;
      if (t.type == Token::PUNCT && t.text == ";")
        continue;
      if (t.type != Token::WORD)
        error("unexpected '" + t.text + "'");
      Token sep = next();
      if (sep.type == Token::PUNCT && sep.text == ":") {
        Token value = next();
        if (value.type != Token::WORD && value.type != Token::STRING)
          error("missing value of " + t.text);
        std::string text = value.text;
        // a few values run to the semicolon, for instance "value : 1.0 V ;"
        for (;;) {
          Token more = peek();
          if (more.type == Token::WORD && !line_break_before()) {
            next();
            text += " " + more.text;
          } else {
            break;
          }
        }
        if (peek().type == Token::PUNCT && peek().text == ";")
          next();
        attribute(t.text, text);
      } else if (sep.type == Token::PUNCT && sep.text == "(") {
        std::string args = read_args();
        Token after = peek();
        if (after.type == Token::PUNCT && after.text == "{") {
          next();
          if (!group(t.text, args))
            skip_group();
        } else if (after.type == Token::PUNCT && after.text == ";") {
          next();
        }
      } else {
        error("expected ':' or '(' after " + t.text);
      }
    }
  }

  bool line_break_before() {
    size_t p = pos_;
    while (p < text_.size() && std::isspace((unsigned char)text_[p])) {
      if (text_[p] == '\n')
        return true;
      ++p;
    }
    return false;
  }

  void parse_type(const std::string &args, std::map<std::string, std::pair<int, int>> &types) {
    int from = 0, to = 0;
    body([&](const std::string &, const std::string &) { return false; },
         [&](const std::string &name, const std::string &value) {
           if (name == "bit_from")
             from = std::atoi(value.c_str());
           else if (name == "bit_to")
             to = std::atoi(value.c_str());
         });
    types[trim(args)] = {from, to};
  }

  static std::string trim(const std::string &s) {
    size_t a = s.find_first_not_of(" \t\"");
    size_t b = s.find_last_not_of(" \t\"");
    return a == std::string::npos ? "" : s.substr(a, b - a + 1);
  }

  static std::vector<std::string> split_args(const std::string &args) {
    std::vector<std::string> out;
    std::stringstream stream(args);
    std::string item;
    while (std::getline(stream, item, ','))
      if (!trim(item).empty())
        out.push_back(trim(item));
    return out;
  }

  void pin_attribute(LibPin &pin, const std::string &name, const std::string &value) {
    if (name == "direction")
      pin.direction = value == "output" ? LibPin::OUTPUT : value == "inout" ? LibPin::INOUT
                      : value == "internal" ? LibPin::INTERNAL : LibPin::INPUT;
    else if (name == "function")
      pin.function = value;
    else if (name == "state_function" && pin.function.empty())
      pin.function = value;
    else if (name == "clock")
      pin.clock = value == "true";
    else if (name == "clock_gate_enable_pin")
      pin.gate_enable = value == "true";
    else if (name == "clock_gate_test_pin")
      pin.gate_test = value == "true";
    else if (name == "clock_gate_clock_pin")
      pin.gate_clock = value == "true";
    else if (name == "clock_gate_out_pin")
      pin.gate_out = value == "true";
  }

  void add_pin(LibCell &cell, const LibPin &pin) {
    if (cell.pin_index.count(pin.name)) {
      cell.pins[cell.pin_index[pin.name]] = pin;
      return;
    }
    cell.pin_index[pin.name] = (int)cell.pins.size();
    cell.pins.push_back(pin);
  }

  void parse_cell(const std::string &args) {
    LibCell cell;
    cell.name = trim(args);
    cell.source = path_;
    std::map<std::string, std::pair<int, int>> cell_types;
    body([&](const std::string &group, const std::string &group_args) {
      if (group == "pin") {
        LibPin pin;
        body([&](const std::string &, const std::string &) { return false; },
             [&](const std::string &name, const std::string &value) { pin_attribute(pin, name, value); });
        for (const std::string &name : split_args(group_args)) {
          pin.name = name;
          add_pin(cell, pin);
        }
        return true;
      }
      if (group == "bus") {
        LibPin pin;
        std::string bus_type;
        std::map<std::string, LibPin> bit_pins;
        body([&](const std::string &inner, const std::string &inner_args) {
          if (inner != "pin")
            return false;
          LibPin bit = pin;
          body([&](const std::string &, const std::string &) { return false; },
               [&](const std::string &name, const std::string &value) { pin_attribute(bit, name, value); });
          for (const std::string &name : split_args(inner_args))
            bit_pins[name] = bit;
          return true;
        }, [&](const std::string &name, const std::string &value) {
          if (name == "bus_type")
            bus_type = trim(value);
          else
            pin_attribute(pin, name, value);
        });
        std::string bus = trim(group_args);
        auto type = cell_types.count(bus_type) ? cell_types.find(bus_type) : library_types_.find(bus_type);
        if (type == library_types_.end())
          error("bus " + bus + " of cell " + cell.name + " has unknown bus_type " + bus_type);
        int from = type->second.first, to = type->second.second;
        int step = from <= to ? 1 : -1;
        std::vector<std::string> bits;
        for (int i = from;; i += step) {
          LibPin bit = pin;
          bit.name = bus + "[" + std::to_string(i) + "]";
          auto own = bit_pins.find(bit.name);
          if (own != bit_pins.end()) {
            LibPin copy = own->second;
            copy.name = bit.name;
            bit = copy;
          }
          add_pin(cell, bit);
          bits.push_back(bit.name);
          if (i == to)
            break;
        }
        cell.buses[bus] = bits;
        return true;
      }
      if (group == "type") {
        parse_type(group_args, cell_types);
        return true;
      }
      if (group == "ff" || group == "latch") {
        cell.sequential_groups++;
        cell.ff_kind = group;
        std::vector<std::string> vars = split_args(group_args);
        if (vars.size() != 2)
          error(group + " group of cell " + cell.name + " needs two variables");
        cell.state_var = vars[0];
        cell.state_var_inverse = vars[1];
        body([&](const std::string &, const std::string &) { return false; },
             [&](const std::string &name, const std::string &value) {
               if (name == "clocked_on") cell.clocked_on = value;
               else if (name == "next_state") cell.next_state = value;
               else if (name == "clear") cell.clear = value;
               else if (name == "preset") cell.preset = value;
               else if (name == "clocked_on_also") cell.clocked_on_also = value;
               else if (name == "enable") cell.enable = value;
               else if (name == "data_in") cell.data_in = value;
             });
        return true;
      }
      if (group == "ff_bank" || group == "latch_bank") {
        cell.sequential_groups += 2;
        return false;
      }
      if (group == "statetable") {
        cell.has_statetable = true;
        return false;
      }
      return false;
    }, [&](const std::string &name, const std::string &value) {
      if (name == "clock_gating_integrated_cell")
        cell.gating = value;
    });
    if (!library_.cells.count(cell.name))
      library_.cells[cell.name] = std::move(cell);
  }
};

[[noreturn]] void cell_error(const LibCell &cell, const std::string &pin, const std::string &what) {
  fail("cell " + cell.name + (pin.empty() ? "" : " pin " + pin) + ": " + what);
}

Expr parse_cell_expr(const LibCell &cell, const std::string &pin, const std::string &text) {
  try {
    return parse_expr(text);
  } catch (const std::runtime_error &e) {
    cell_error(cell, pin, std::string("cannot parse function: ") + e.what());
  }
}

Func compile_cell_func(const LibCell &cell, const CellModel &model, const std::string &pin, const Expr &expr) {
  try {
    return compile_func(expr, (int)model.inputs.size(), [&](const std::string &var) {
      int index = cell.pin(var);
      if (index < 0 || model.input_slot[index] < 0)
        throw std::runtime_error("unknown input " + var);
      return model.input_slot[index];
    });
  } catch (const std::runtime_error &e) {
    cell_error(cell, pin, std::string("cannot use function: ") + e.what());
  }
}

// single variable or its inversion, as used by clocked_on and enable
bool clock_expression(const LibCell &cell, const std::string &text, int &pin, bool &inverted) {
  Expr expr = parse_cell_expr(cell, "", text);
  const ExprNode &root = expr.nodes[expr.root];
  inverted = false;
  const ExprNode *var = &root;
  if (root.op == ExprNode::NOT) {
    inverted = true;
    var = &expr.nodes[root.left];
  }
  if (var->op != ExprNode::VAR)
    return false;
  pin = cell.pin(var->name);
  return pin >= 0;
}

void classify_shape(CellModel &model) {
  if (model.outputs.size() != 1 || model.output_funcs.size() != 1)
    return;
  const Func &f = model.output_funcs[0];
  int n = f.inputs;
  bool value;
  if (n == 0 || f.is_constant(value)) {
    model.tie = n == 0;
    return;
  }
  if (n == 1) {
    if (!f.value(0) && f.value(1))
      model.shape = CellModel::BUFFER;
    else if (f.value(0) && !f.value(1))
      model.shape = CellModel::INVERTER;
    return;
  }
  for (int c = 0; c <= 1; ++c) {
    uint32_t all_other = c ? 0 : (1u << n) - 1;
    int response = f.value(c ? (1u << n) - 1 : 0);
    if (f.value(all_other) == response)
      continue;
    bool ok = true;
    for (uint32_t m = 0; m < (1u << n) && ok; ++m) {
      if (m == all_other)
        continue;
      bool has_controlling = c ? m != 0 : m != (1u << n) - 1;
      if (has_controlling && f.value(m) != response)
        ok = false;
    }
    if (ok) {
      model.shape = CellModel::AND_TYPE;
      model.controlling = c;
      model.controlled_response = response;
      return;
    }
  }
}

}  // namespace

void Library::read(const std::string &path) {
  std::string text = read_text_file(path);
  LibertyParser(text, path, *this).run();
}

const CellModel &cell_model(const LibCell &cell) {
  if (cell.model)
    return *cell.model;
  auto model = std::make_shared<CellModel>();
  CellModel &m = *model;
  m.input_slot.assign(cell.pins.size(), -1);
  for (size_t i = 0; i < cell.pins.size(); ++i) {
    const LibPin &pin = cell.pins[i];
    if (pin.direction == LibPin::INPUT) {
      m.input_slot[i] = (int)m.inputs.size();
      m.inputs.push_back((int)i);
    } else if (pin.direction == LibPin::OUTPUT) {
      m.outputs.push_back((int)i);
    } else if (pin.direction == LibPin::INOUT) {
      cell_error(cell, pin.name, "inout pins are not supported");
    }
  }

  bool any_function = false;
  for (int out : m.outputs)
    any_function |= !cell.pins[out].function.empty();

  if (!cell.gating.empty()) {
    if (cell.gating.rfind("latch_posedge", 0) != 0)
      cell_error(cell, "", "clock gate type " + cell.gating + " is not supported");
    m.kind = CellModel::ICG;
    for (size_t i = 0; i < cell.pins.size(); ++i) {
      const LibPin &pin = cell.pins[i];
      if (pin.direction == LibPin::INPUT && (pin.gate_clock || pin.clock))
        m.clock_pin = (int)i;
      else if (pin.direction == LibPin::INPUT && (pin.gate_enable || pin.gate_test))
        m.enable_pins.push_back((int)i);
      else if (pin.direction == LibPin::OUTPUT && (pin.gate_out || m.gated_output < 0))
        m.gated_output = (int)i;
    }
    if (m.clock_pin < 0 || m.enable_pins.empty() || m.gated_output < 0 || m.outputs.size() != 1)
      cell_error(cell, "", "clock gate without clock, enable and output pins");
  } else if (cell.sequential_groups > 1 || (cell.has_statetable && cell.sequential_groups == 0 && any_function)) {
    cell_error(cell, "", "multi-bit or state-table cells are not supported");
  } else if (cell.sequential_groups == 1) {
    if (!cell.clear.empty() || !cell.preset.empty())
      cell_error(cell, "", "asynchronous clear and preset are not supported");
    if (!cell.clocked_on_also.empty())
      cell_error(cell, "", "clocked_on_also is not supported");
    std::map<std::string, Expr> state;
    bool inverted = false;
    if (cell.ff_kind == "ff") {
      m.kind = CellModel::FLOP;
      if (!clock_expression(cell, cell.clocked_on, m.clock_pin, inverted))
        cell_error(cell, "", "clocked_on \"" + cell.clocked_on + "\" is not a single clock pin");
      m.falling = inverted;
      m.next_state = compile_cell_func(cell, m, "next_state", parse_cell_expr(cell, "next_state", cell.next_state));
      Expr s = parse_expr("S");
      state[cell.state_var] = s;
      state[cell.state_var_inverse] = make_not(s);
      for (int out : m.outputs) {
        const LibPin &pin = cell.pins[out];
        if (pin.function.empty())
          cell_error(cell, pin.name, "flop output without a function");
        Expr expr = substitute(parse_cell_expr(cell, pin.name, pin.function), state);
        try {
          m.state_funcs.push_back(compile_func(expr, 1, [&](const std::string &var) {
            if (var != "S")
              throw std::runtime_error("output depends on " + var);
            return 0;
          }));
        } catch (const std::runtime_error &e) {
          cell_error(cell, pin.name, e.what());
        }
      }
    } else {
      m.kind = CellModel::LATCH;
      if (!clock_expression(cell, cell.enable, m.clock_pin, inverted))
        cell_error(cell, "", "enable \"" + cell.enable + "\" is not a single clock pin");
      m.transparent_low = inverted;
      Expr data = parse_cell_expr(cell, "data_in", cell.data_in);
      state[cell.state_var] = data;
      state[cell.state_var_inverse] = make_not(data);
      for (int out : m.outputs) {
        const LibPin &pin = cell.pins[out];
        if (pin.function.empty())
          cell_error(cell, pin.name, "latch output without a function");
        Expr expr = substitute(parse_cell_expr(cell, pin.name, pin.function), state);
        m.output_funcs.push_back(compile_cell_func(cell, m, pin.name, expr));
      }
    }
  } else if (!any_function) {
    m.kind = CellModel::MACRO;
  } else {
    m.kind = CellModel::COMB;
    for (int out : m.outputs) {
      const LibPin &pin = cell.pins[out];
      if (pin.function.empty())
        cell_error(cell, pin.name, "output without a function");
      m.output_funcs.push_back(compile_cell_func(cell, m, pin.name, parse_cell_expr(cell, pin.name, pin.function)));
    }
    classify_shape(m);
  }
  const_cast<LibCell &>(cell).model = model;
  return *model;
}
