#pragma once

#include <functional>
#include <map>
#include <string>
#include <vector>

#include "util.h"

struct ExprNode {
  enum Op { VAR, ZERO, ONE, NOT, AND, OR, XOR } op;
  int left = -1;
  int right = -1;
  std::string name;
};

struct Expr {
  std::vector<ExprNode> nodes;
  int root = -1;
  bool empty() const { return root < 0; }
};

// throws std::runtime_error on a syntax error
Expr parse_expr(const std::string &text);
std::vector<std::string> expr_vars(const Expr &expr);
Expr substitute(const Expr &expr, const std::map<std::string, Expr> &replacement);
Expr make_not(const Expr &expr);

class Func {
public:
  enum Op : uint8_t { VAR, ZERO, ONE, NOT, AND, OR, XOR };
  struct Instr {
    Op op;
    uint8_t arg;
  };

  std::vector<Instr> code;
  int inputs = 0;
  bool read_once = true;
  std::vector<Word> table;

  Word eval(const Word *in) const {
    Word stack[kStack];
    int top = -1;
    for (const Instr &instr : code) {
      switch (instr.op) {
      case VAR: stack[++top] = in[instr.arg]; break;
      case ZERO: stack[++top] = 0; break;
      case ONE: stack[++top] = ~Word(0); break;
      case NOT: stack[top] = ~stack[top]; break;
      case AND: --top; stack[top] &= stack[top + 1]; break;
      case OR: --top; stack[top] |= stack[top + 1]; break;
      case XOR: --top; stack[top] ^= stack[top + 1]; break;
      }
    }
    return stack[0];
  }

  // three-valued: x marks unknown lanes, and v is 0 wherever x is 1
  void eval3(const Word *v, const Word *x, Word &out_v, Word &out_x) const;
  bool value(uint32_t assignment) const { return (table[assignment >> 6] >> (assignment & 63)) & 1; }
  bool depends_on(int input) const;
  bool is_constant(bool &constant_value) const;

  static constexpr int kStack = 48;
  static constexpr int kMaxInputs = 16;
};

// var_index maps a variable to an input slot and throws for an unknown name
Func compile_func(const Expr &expr, int inputs, const std::function<int(const std::string &)> &var_index);
