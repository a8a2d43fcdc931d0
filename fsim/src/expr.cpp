#include "expr.h"

#include <cctype>
#include <set>

namespace {

class ExprParser {
public:
  explicit ExprParser(const std::string &text) : text_(text) {}

  Expr run() {
    expr_.root = parse_or();
    skip_space();
    if (pos_ != text_.size())
      throw std::runtime_error("unexpected '" + text_.substr(pos_, 1) + "' in \"" + text_ + "\"");
    return expr_;
  }

private:
  const std::string &text_;
  size_t pos_ = 0;
  Expr expr_;

  void skip_space() {
    while (pos_ < text_.size() && (std::isspace((unsigned char)text_[pos_]) || text_[pos_] == '"'))
      ++pos_;
  }
  char peek() {
    skip_space();
    return pos_ < text_.size() ? text_[pos_] : '\0';
  }
  static bool ident_char(char c) {
    return std::isalnum((unsigned char)c) || c == '_' || c == '[' || c == ']' || c == '.' || c == '$';
  }
  int add(ExprNode::Op op, int left = -1, int right = -1, const std::string &name = "") {
    expr_.nodes.push_back({op, left, right, name});
    return (int)expr_.nodes.size() - 1;
  }

  // precedence from low to high: or, and, xor, inversion
  int parse_or() {
    int left = parse_and();
    for (;;) {
      char c = peek();
      if (c == '+' || c == '|') {
        ++pos_;
        left = add(ExprNode::OR, left, parse_and());
      } else {
        return left;
      }
    }
  }
  int parse_and() {
    int left = parse_xor();
    for (;;) {
      char c = peek();
      if (c == '*' || c == '&') {
        ++pos_;
        left = add(ExprNode::AND, left, parse_xor());
      } else if (c == '(' || c == '!' || ident_char(c)) {
        left = add(ExprNode::AND, left, parse_xor());
      } else {
        return left;
      }
    }
  }
  int parse_xor() {
    int left = parse_unary();
    while (peek() == '^') {
      ++pos_;
      left = add(ExprNode::XOR, left, parse_unary());
    }
    return left;
  }
  int parse_unary() {
    if (peek() == '!') {
      ++pos_;
      return add(ExprNode::NOT, parse_unary());
    }
    int node = parse_primary();
    while (peek() == '\'') {
      ++pos_;
      node = add(ExprNode::NOT, node);
    }
    return node;
  }
  int parse_primary() {
    char c = peek();
    if (c == '(') {
      ++pos_;
      int node = parse_or();
      if (peek() != ')')
        throw std::runtime_error("missing ')' in \"" + text_ + "\"");
      ++pos_;
      return node;
    }
    if (!ident_char(c))
      throw std::runtime_error(c ? "unexpected '" + std::string(1, c) + "' in \"" + text_ + "\""
                                 : "incomplete expression \"" + text_ + "\"");
    size_t start = pos_;
    while (pos_ < text_.size() && ident_char(text_[pos_]))
      ++pos_;
    std::string word = text_.substr(start, pos_ - start);
    if (word == "0")
      return add(ExprNode::ZERO);
    if (word == "1")
      return add(ExprNode::ONE);
    return add(ExprNode::VAR, -1, -1, word);
  }
};

int copy_into(Expr &target, const Expr &source, int node, const std::map<std::string, Expr> &replacement) {
  const ExprNode &n = source.nodes[node];
  if (n.op == ExprNode::VAR) {
    auto it = replacement.find(n.name);
    if (it != replacement.end())
      return copy_into(target, it->second, it->second.root, {});
  }
  int left = n.left >= 0 ? copy_into(target, source, n.left, replacement) : -1;
  int right = n.right >= 0 ? copy_into(target, source, n.right, replacement) : -1;
  target.nodes.push_back({n.op, left, right, n.name});
  return (int)target.nodes.size() - 1;
}

struct Compiler {
  const Expr &expr;
  const std::function<int(const std::string &)> &var_index;
  Func &func;
  std::vector<int> uses;
  int depth = 0;
  int max_depth = 0;

  void emit(int node) {
    const ExprNode &n = expr.nodes[node];
    switch (n.op) {
    case ExprNode::VAR: {
      int index = var_index(n.name);
      if (index < 0 || index >= func.inputs)
        throw std::runtime_error("bad variable " + n.name);
      uses[index]++;
      push({Func::VAR, (uint8_t)index});
      break;
    }
    case ExprNode::ZERO: push({Func::ZERO, 0}); break;
    case ExprNode::ONE: push({Func::ONE, 0}); break;
    case ExprNode::NOT:
      emit(n.left);
      func.code.push_back({Func::NOT, 0});
      break;
    default:
      emit(n.left);
      emit(n.right);
      func.code.push_back({n.op == ExprNode::AND ? Func::AND : n.op == ExprNode::OR ? Func::OR : Func::XOR, 0});
      --depth;
      break;
    }
  }
  void push(Func::Instr instr) {
    func.code.push_back(instr);
    max_depth = std::max(max_depth, ++depth);
  }
};

}  // namespace

Expr parse_expr(const std::string &text) { return ExprParser(text).run(); }

std::vector<std::string> expr_vars(const Expr &expr) {
  std::vector<std::string> out;
  std::set<std::string> seen;
  for (const ExprNode &n : expr.nodes)
    if (n.op == ExprNode::VAR && seen.insert(n.name).second)
      out.push_back(n.name);
  return out;
}

Expr substitute(const Expr &expr, const std::map<std::string, Expr> &replacement) {
  Expr out;
  out.root = copy_into(out, expr, expr.root, replacement);
  return out;
}

Expr make_not(const Expr &expr) {
  Expr out = expr;
  out.nodes.push_back({ExprNode::NOT, expr.root, -1, ""});
  out.root = (int)out.nodes.size() - 1;
  return out;
}

Func compile_func(const Expr &expr, int inputs, const std::function<int(const std::string &)> &var_index) {
  if (inputs > Func::kMaxInputs)
    throw std::runtime_error("function has more than 16 inputs");
  Func func;
  func.inputs = inputs;
  Compiler compiler{expr, var_index, func, std::vector<int>(inputs, 0)};
  compiler.emit(expr.root);
  if (compiler.max_depth > Func::kStack)
    throw std::runtime_error("function too deep");
  for (int count : compiler.uses)
    if (count > 1)
      func.read_once = false;

  // truth table, 64 minterms a word
  size_t minterms = size_t(1) << inputs;
  func.table.assign((minterms + 63) / 64, 0);
  Word in[Func::kMaxInputs];
  for (size_t base = 0; base < minterms; base += 64) {
    for (int i = 0; i < inputs; ++i) {
      Word w = 0;
      for (int b = 0; b < 64; ++b)
        if (((base + b) >> i) & 1)
          w |= Word(1) << b;
      in[i] = w;
    }
    Word out = func.eval(in);
    if (minterms < 64)
      out &= (Word(1) << minterms) - 1;
    func.table[base / 64] = out;
  }
  return func;
}

void Func::eval3(const Word *v, const Word *x, Word &out_v, Word &out_x) const {
  if (read_once || inputs > 8) {
    // kleene evaluation, exact for read-once functions
    Word one[kStack], zero[kStack];
    int top = -1;
    for (const Instr &instr : code) {
      switch (instr.op) {
      case VAR:
        ++top;
        one[top] = v[instr.arg];
        zero[top] = ~v[instr.arg] & ~x[instr.arg];
        break;
      case ZERO: ++top; one[top] = 0; zero[top] = ~Word(0); break;
      case ONE: ++top; one[top] = ~Word(0); zero[top] = 0; break;
      case NOT: std::swap(one[top], zero[top]); break;
      case AND:
        --top;
        one[top] &= one[top + 1];
        zero[top] |= zero[top + 1];
        break;
      case OR:
        --top;
        one[top] |= one[top + 1];
        zero[top] &= zero[top + 1];
        break;
      case XOR: {
        --top;
        Word known = (one[top] | zero[top]) & (one[top + 1] | zero[top + 1]);
        Word result = one[top] ^ one[top + 1];
        one[top] = result & known;
        zero[top] = ~result & known;
        break;
      }
      }
    }
    out_v = one[0];
    out_x = ~(one[0] | zero[0]);
    return;
  }
  Word can1 = 0, can0 = 0;
  uint32_t minterms = 1u << inputs;
  for (uint32_t m = 0; m < minterms; ++m) {
    Word term = ~Word(0);
    for (int i = 0; i < inputs && term; ++i)
      term &= ((m >> i) & 1) ? (v[i] | x[i]) : (~v[i] | x[i]);
    if (value(m))
      can1 |= term;
    else
      can0 |= term;
  }
  out_v = can1 & ~can0;
  out_x = can1 & can0;
}

bool Func::depends_on(int input) const {
  uint32_t minterms = 1u << inputs;
  for (uint32_t m = 0; m < minterms; ++m)
    if (!((m >> input) & 1) && value(m) != value(m | (1u << input)))
      return true;
  return false;
}

bool Func::is_constant(bool &constant_value) const {
  uint32_t minterms = 1u << inputs;
  constant_value = value(0);
  for (uint32_t m = 1; m < minterms; ++m)
    if (value(m) != constant_value)
      return false;
  return true;
}
