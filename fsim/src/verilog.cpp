#include "verilog.h"

#include <cctype>
#include <cstring>
#include <fstream>
#include <functional>
#include <numeric>
#include <set>
#include <sstream>

#include "util.h"

namespace {

struct Token {
  enum Type { IDENT, NUMBER, PUNCT, END } type;
  std::string text;
  int line;
};

struct Range {
  int msb = 0, lsb = 0;
  bool vector = false;
};

struct Module {
  std::string name;
  std::vector<std::string> port_order;
  std::map<std::string, Netlist::Port::Direction> directions;
  std::map<std::string, Range> ranges;
  std::vector<std::pair<std::vector<std::string>, std::vector<std::string>>> assigns;
  struct Inst {
    std::string name, cell;
    std::vector<std::pair<std::string, std::vector<std::string>>> pins;
    int line;
  };
  std::vector<Inst> instances;
};

class VerilogParser {
public:
  VerilogParser(const std::string &text, const std::string &path) : text_(text), path_(path) {}

  std::map<std::string, Module> run() {
    std::map<std::string, Module> modules;
    for (;;) {
      Token t = next();
      if (t.type == Token::END)
        break;
      if (t.type == Token::IDENT && (t.text == "module" || t.text == "macromodule")) {
        Module m = parse_module();
        modules[m.name] = std::move(m);
      } else if (t.type == Token::PUNCT && t.text == "`") {
        while (pos_ < text_.size() && text_[pos_] != '\n')
          ++pos_;
      } else {
        error(t, "expected 'module', found '" + t.text + "'");
      }
    }
    return modules;
  }

private:
  const std::string &text_;
  const std::string &path_;
  size_t pos_ = 0;
  int line_ = 1;
  bool has_peek_ = false;
  Token peeked_;
  Module *module_ = nullptr;

  [[noreturn]] void error(const Token &t, const std::string &what) {
    fail(path_ + ":" + std::to_string(t.line) + ": " + what);
  }

  void skip_space() {
    for (;;) {
      while (pos_ < text_.size() && std::isspace((unsigned char)text_[pos_])) {
        line_ += text_[pos_] == '\n';
        ++pos_;
      }
      if (text_.compare(pos_, 2, "//") == 0) {
        while (pos_ < text_.size() && text_[pos_] != '\n')
          ++pos_;
      } else if (text_.compare(pos_, 2, "/*") == 0) {
        size_t end = text_.find("*/", pos_ + 2);
        if (end == std::string::npos)
          fail(path_ + ":" + std::to_string(line_) + ": unterminated comment");
        for (size_t i = pos_; i < end; ++i)
          line_ += text_[i] == '\n';
        pos_ = end + 2;
      } else if (text_.compare(pos_, 2, "(*") == 0 && text_.compare(pos_, 3, "(*)") != 0) {
        size_t end = text_.find("*)", pos_ + 2);
        if (end == std::string::npos)
          fail(path_ + ":" + std::to_string(line_) + ": unterminated attribute");
        for (size_t i = pos_; i < end; ++i)
          line_ += text_[i] == '\n';
        pos_ = end + 2;
      } else {
        return;
      }
    }
  }

  Token next() {
    if (has_peek_) {
      has_peek_ = false;
      return peeked_;
    }
    skip_space();
    if (pos_ >= text_.size())
      return {Token::END, "", line_};
    char c = text_[pos_];
    int line = line_;
    if (c == '\\') {
      size_t start = ++pos_;
      while (pos_ < text_.size() && !std::isspace((unsigned char)text_[pos_]))
        ++pos_;
      return {Token::IDENT, text_.substr(start, pos_ - start), line};
    }
    if (std::isalpha((unsigned char)c) || c == '_' || c == '$') {
      size_t start = pos_;
      while (pos_ < text_.size() && (std::isalnum((unsigned char)text_[pos_]) || text_[pos_] == '_' || text_[pos_] == '$'))
        ++pos_;
      return {Token::IDENT, text_.substr(start, pos_ - start), line};
    }
    if (std::isdigit((unsigned char)c) || c == '\'') {
      size_t start = pos_;
      while (pos_ < text_.size() && (std::isalnum((unsigned char)text_[pos_]) || text_[pos_] == '\'' || text_[pos_] == '_'))
        ++pos_;
      return {Token::NUMBER, text_.substr(start, pos_ - start), line};
    }
    ++pos_;
    return {Token::PUNCT, std::string(1, c), line};
  }

  Token peek() {
    if (!has_peek_) {
      peeked_ = next();
      has_peek_ = true;
    }
    return peeked_;
  }

  bool accept(const char *punct) {
    Token t = peek();
    if (t.type == Token::PUNCT && t.text == punct) {
      next();
      return true;
    }
    return false;
  }

  void expect(const char *punct) {
    Token t = next();
    if (t.type != Token::PUNCT || t.text != punct)
      error(t, std::string("expected '") + punct + "', found '" + t.text + "'");
  }

  std::string ident() {
    Token t = next();
    if (t.type != Token::IDENT)
      error(t, "expected a name, found '" + t.text + "'");
    return t.text;
  }

  int number() {
    Token t = next();
    if (t.type != Token::NUMBER || t.text.find('\'') != std::string::npos)
      error(t, "expected a number, found '" + t.text + "'");
    return std::stoi(t.text);
  }

  Range range() {
    Range r;
    if (accept("[")) {
      r.msb = number();
      expect(":");
      r.lsb = number();
      expect("]");
      r.vector = true;
    }
    return r;
  }

  void declare(const std::string &keyword, const std::string &name, const Range &r, const Token &where) {
    if (keyword == "input" || keyword == "output" || keyword == "inout") {
      module_->directions[name] = keyword == "input" ? Netlist::Port::INPUT
                                  : keyword == "output" ? Netlist::Port::OUTPUT : Netlist::Port::INOUT;
    }
    auto it = module_->ranges.find(name);
    if (it != module_->ranges.end() && r.vector &&
        (!it->second.vector || it->second.msb != r.msb || it->second.lsb != r.lsb) && it->second.vector)
      error(where, "conflicting ranges for " + name);
    if (it == module_->ranges.end() || r.vector)
      module_->ranges[name] = r;
  }

  // declaration after its keyword, up to ';' (or ',' / ')' in an ANSI header)
  void declaration(const std::string &keyword, bool ansi) {
    std::string kind = keyword;
    while (peek().type == Token::IDENT && (peek().text == "wire" || peek().text == "reg" || peek().text == "signed" ||
                                           peek().text == "logic" || peek().text == "tri"))
      next();
    Range r = range();
    for (;;) {
      Token where = peek();
      std::string name = ident();
      declare(kind, name, r, where);
      if (ansi)
        module_->port_order.push_back(name);
      if (accept("=")) {
        std::vector<std::string> rhs = expression();
        module_->assigns.push_back({bits_of(name, where), rhs});
      }
      if (ansi) {
        Token t = peek();
        if (t.type == Token::PUNCT && t.text == ",") {
          next();
          Token after = peek();
          if (after.type == Token::IDENT && (after.text == "input" || after.text == "output" || after.text == "inout"))
            return;
          continue;
        }
        return;
      }
      if (accept(";"))
        return;
      expect(",");
    }
  }

  std::vector<std::string> bits_of(const std::string &name, const Token &where) {
    auto it = module_->ranges.find(name);
    if (it == module_->ranges.end() || !it->second.vector)
      return {name};
    std::vector<std::string> bits;
    int step = it->second.msb >= it->second.lsb ? -1 : 1;
    for (int i = it->second.msb;; i += step) {
      bits.push_back(name + "[" + std::to_string(i) + "]");
      if (i == it->second.lsb)
        break;
    }
    return bits;
  }

  std::vector<std::string> constant(const Token &t) {
    std::string s = t.text;
    size_t quote = s.find('\'');
    if (quote == std::string::npos)
      error(t, "plain number " + s + " in a connection");
    int width = quote == 0 ? 1 : std::stoi(s.substr(0, quote));
    size_t p = quote + 1;
    if (p < s.size() && (s[p] == 's' || s[p] == 'S'))
      ++p;
    if (p >= s.size())
      error(t, "bad constant " + s);
    char base = (char)std::tolower(s[p++]);
    std::string digits;
    for (; p < s.size(); ++p)
      if (s[p] != '_')
        digits += (char)std::tolower(s[p]);
    if (quote == 0 && (base == '0' || base == '1' || base == 'x' || base == 'z'))
      return std::vector<std::string>(1, std::string("'") + base);
    std::vector<std::string> lsb_first;
    int bits_per_digit = base == 'b' ? 1 : base == 'o' ? 3 : base == 'h' ? 4 : 0;
    if (base == 'd') {
      unsigned long long value = std::stoull(digits.empty() ? "0" : digits);
      for (int i = 0; i < width; ++i)
        lsb_first.push_back(((value >> (i < 64 ? i : 63)) & 1) && i < 64 ? "'1" : "'0");
    } else if (bits_per_digit) {
      for (auto it = digits.rbegin(); it != digits.rend(); ++it) {
        char d = *it;
        for (int b = 0; b < bits_per_digit; ++b) {
          if (d == 'x' || d == 'z')
            lsb_first.push_back(std::string("'") + d);
          else {
            int v = std::isdigit((unsigned char)d) ? d - '0' : d - 'a' + 10;
            lsb_first.push_back((v >> b) & 1 ? "'1" : "'0");
          }
        }
      }
    } else {
      error(t, "bad constant " + s);
    }
    std::string fill = !lsb_first.empty() && (lsb_first.back() == "'x" || lsb_first.back() == "'z") ? lsb_first.back() : "'0";
    lsb_first.resize(width, fill);
    return std::vector<std::string>(lsb_first.rbegin(), lsb_first.rend());
  }

  std::vector<std::string> expression() {
    Token t = next();
    if (t.type == Token::PUNCT && t.text == "{") {
      std::vector<std::string> bits;
      Token first = peek();
      if (first.type == Token::NUMBER && first.text.find('\'') == std::string::npos) {
        int count = number();
        expect("{");
        std::vector<std::string> inner;
        do {
          std::vector<std::string> part = expression();
          inner.insert(inner.end(), part.begin(), part.end());
        } while (accept(","));
        expect("}");
        expect("}");
        for (int i = 0; i < count; ++i)
          bits.insert(bits.end(), inner.begin(), inner.end());
        return bits;
      }
      do {
        std::vector<std::string> part = expression();
        bits.insert(bits.end(), part.begin(), part.end());
      } while (accept(","));
      expect("}");
      return bits;
    }
    if (t.type == Token::NUMBER)
      return constant(t);
    if (t.type != Token::IDENT)
      error(t, "unexpected '" + t.text + "' in an expression");
    if (accept("[")) {
      int msb = number();
      int lsb = msb;
      bool part = false;
      if (accept(":")) {
        lsb = number();
        part = true;
      }
      expect("]");
      if (!part)
        return {t.text + "[" + std::to_string(msb) + "]"};
      std::vector<std::string> bits;
      int step = msb >= lsb ? -1 : 1;
      for (int i = msb;; i += step) {
        bits.push_back(t.text + "[" + std::to_string(i) + "]");
        if (i == lsb)
          break;
      }
      return bits;
    }
    return bits_of(t.text, t);
  }

  Module parse_module() {
    Module m;
    module_ = &m;
    m.name = ident();
    if (accept("#")) {
      expect("(");
      int depth = 1;
      while (depth) {
        Token t = next();
        if (t.type == Token::END)
          error(t, "unterminated parameter list");
        if (t.type == Token::PUNCT && t.text == "(") ++depth;
        if (t.type == Token::PUNCT && t.text == ")") --depth;
      }
    }
    if (accept("(")) {
      if (!accept(")")) {
        for (;;) {
          Token t = peek();
          if (t.type == Token::IDENT && (t.text == "input" || t.text == "output" || t.text == "inout")) {
            next();
            declaration(t.text, true);
          } else {
            m.port_order.push_back(ident());
            if (accept(","))
              continue;
            expect(")");
            break;
          }
          if (accept(")"))
            break;
        }
      }
    }
    expect(";");
    for (;;) {
      Token t = next();
      if (t.type == Token::END)
        error(t, "missing endmodule");
      if (t.type != Token::IDENT)
        error(t, "unexpected '" + t.text + "'");
      if (t.text == "endmodule")
        break;
      if (t.text == "input" || t.text == "output" || t.text == "inout" || t.text == "wire" || t.text == "tri" ||
          t.text == "reg" || t.text == "logic") {
        declaration(t.text, false);
      } else if (t.text == "supply0" || t.text == "supply1") {
        Range r = range();
        do {
          Token where = peek();
          std::string name = ident();
          declare("wire", name, r, where);
          for (const std::string &bit : bits_of(name, where))
            m.assigns.push_back({{bit}, {t.text == "supply0" ? "'0" : "'1"}});
        } while (accept(","));
        expect(";");
      } else if (t.text == "assign") {
        do {
          std::vector<std::string> lhs = expression();
          expect("=");
          std::vector<std::string> rhs = expression();
          if (lhs.size() != rhs.size())
            error(t, "assign with widths " + std::to_string(lhs.size()) + " and " + std::to_string(rhs.size()));
          m.assigns.push_back({lhs, rhs});
        } while (accept(","));
        expect(";");
      } else if (t.text == "parameter" || t.text == "localparam" || t.text == "specify" || t.text == "initial" ||
                 t.text == "always" || t.text == "generate") {
        error(t, "'" + t.text + "' is not supported in a gate-level netlist");
      } else {
        Module::Inst inst;
        inst.cell = t.text;
        inst.line = t.line;
        if (accept("#")) {
          expect("(");
          int depth = 1;
          while (depth) {
            Token p = next();
            if (p.type == Token::END)
              error(p, "unterminated parameter list");
            if (p.type == Token::PUNCT && p.text == "(") ++depth;
            if (p.type == Token::PUNCT && p.text == ")") --depth;
          }
        }
        inst.name = ident();
        if (peek().type == Token::PUNCT && peek().text == "[")
          error(peek(), "instance arrays are not supported");
        expect("(");
        if (!accept(")")) {
          for (;;) {
            Token dot = next();
            if (dot.type != Token::PUNCT || dot.text != ".")
              error(dot, "positional connections are not supported (instance " + inst.name + ")");
            std::string pin = ident();
            expect("(");
            std::vector<std::string> bits;
            if (!accept(")")) {
              bits = expression();
              expect(")");
            }
            inst.pins.push_back({pin, bits});
            if (accept(")"))
              break;
            expect(",");
          }
        }
        expect(";");
        m.instances.push_back(std::move(inst));
      }
    }
    module_ = nullptr;
    return m;
  }
};

}  // namespace

Netlist read_verilog(const std::string &path, const std::string &top) {
  std::ifstream in(path, std::ios::binary);
  if (!in)
    fail("cannot read " + path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  std::string text = buffer.str();
  std::map<std::string, Module> modules = VerilogParser(text, path).run();
  auto found = modules.find(top);
  if (found == modules.end())
    fail(path + ": module " + top + " not found");
  Module &m = found->second;

  Netlist netlist;
  netlist.top = top;
  std::map<std::string, int> ids;
  std::vector<int> parent;
  auto net = [&](const std::string &name) {
    auto it = ids.find(name);
    if (it != ids.end())
      return it->second;
    int id = (int)netlist.net_names.size();
    ids[name] = id;
    netlist.net_names.push_back(name);
    parent.push_back(id);
    return id;
  };
  std::function<int(int)> find = [&](int x) {
    while (parent[x] != x) {
      parent[x] = parent[parent[x]];
      x = parent[x];
    }
    return x;
  };
  netlist.const0 = net("1'b0");
  netlist.const1 = net("1'b1");
  int floating = 0;
  auto bit_net = [&](const std::string &bit) {
    if (bit == "'0")
      return netlist.const0;
    if (bit == "'1")
      return netlist.const1;
    if (bit == "'x" || bit == "'z")
      return net("<floating " + std::to_string(floating++) + ">");
    return net(bit);
  };

  // ports first, so that a merged net keeps a port name
  for (const std::string &name : m.port_order) {
    auto dir = m.directions.find(name);
    if (dir == m.directions.end())
      fail(path + ": port " + name + " of " + top + " has no direction");
    Range r = m.ranges[name];
    std::vector<std::string> bits;
    if (!r.vector) {
      bits.push_back(name);
    } else {
      int step = r.msb >= r.lsb ? -1 : 1;
      for (int i = r.msb;; i += step) {
        bits.push_back(name + "[" + std::to_string(i) + "]");
        if (i == r.lsb)
          break;
      }
    }
    for (const std::string &bit : bits) {
      netlist.port_index[bit] = (int)netlist.ports.size();
      netlist.ports.push_back({bit, dir->second, net(bit)});
    }
  }
  for (auto &assign : m.assigns) {
    for (size_t i = 0; i < assign.first.size(); ++i) {
      int a = find(bit_net(assign.first[i]));
      int b = find(bit_net(assign.second[i]));
      if (a == b)
        continue;
      // constants and ports keep their identity
      if (b == netlist.const0 || b == netlist.const1 || (b < (int)netlist.ports.size() + 2 && a >= (int)netlist.ports.size() + 2))
        parent[a] = b;
      else
        parent[b] = a;
    }
  }
  std::set<std::string> names;
  for (auto &inst : m.instances) {
    if (modules.count(inst.cell))
      fail(path + ":" + std::to_string(inst.line) + ": hierarchical netlists are not supported (instance " + inst.name + " of module " + inst.cell + ")");
    if (!names.insert(inst.name).second)
      fail(path + ":" + std::to_string(inst.line) + ": duplicate instance " + inst.name);
    Netlist::Instance out;
    out.name = inst.name;
    out.cell = inst.cell;
    for (auto &pin : inst.pins) {
      std::vector<int> bits;
      for (const std::string &bit : pin.second)
        bits.push_back(bit_net(bit));
      out.pins.push_back({pin.first, bits});
    }
    netlist.instances.push_back(std::move(out));
  }

  // renumber to the merged nets
  std::vector<int> remap(netlist.net_names.size(), -1);
  std::vector<std::string> merged_names;
  for (size_t i = 0; i < netlist.net_names.size(); ++i) {
    int root = find((int)i);
    if (remap[root] < 0) {
      remap[root] = (int)merged_names.size();
      merged_names.push_back(netlist.net_names[root]);
    }
    remap[i] = remap[root];
  }
  netlist.net_names = merged_names;
  netlist.const0 = remap[netlist.const0];
  netlist.const1 = remap[netlist.const1];
  if (netlist.const0 == netlist.const1)
    fail(path + ": an assign joins constant 0 and constant 1");
  for (auto &port : netlist.ports)
    port.net = remap[port.net];
  for (auto &inst : netlist.instances)
    for (auto &pin : inst.pins)
      for (int &bit : pin.second)
        bit = remap[bit];
  return netlist;
}
