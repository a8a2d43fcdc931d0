#include "scandef.h"

#include <cctype>
#include <fstream>
#include <sstream>

#include "util.h"

namespace {

std::string unescape(const std::string &name) {
  std::string out;
  for (size_t i = 0; i < name.size(); ++i) {
    if (name[i] == '\\' && i + 1 < name.size())
      ++i;
    out += name[i];
  }
  return out;
}

}  // namespace

ScanDef read_scandef(const std::string &path) {
  std::ifstream in(path);
  if (!in)
    fail("cannot read SCANDEF " + path);
  std::vector<std::pair<std::string, int>> tokens;
  std::string line;
  int line_number = 0;
  while (std::getline(in, line)) {
    ++line_number;
    size_t hash = line.find('#');
    if (hash != std::string::npos && (hash == 0 || std::isspace((unsigned char)line[hash - 1])))
      line = line.substr(0, hash);
    std::istringstream words(line);
    std::string word;
    while (words >> word) {
      // split parentheses that touch a name
      std::string current;
      for (size_t i = 0; i < word.size(); ++i) {
        char c = word[i];
        if (c == '\\' && i + 1 < word.size()) {
          current += c;
          current += word[++i];
        } else if (c == '(' || c == ')' || (c == ';' && i + 1 == word.size())) {
          if (!current.empty())
            tokens.push_back({current, line_number});
          current.clear();
          tokens.push_back({std::string(1, c), line_number});
        } else {
          current += c;
        }
      }
      if (!current.empty())
        tokens.push_back({current, line_number});
    }
  }

  ScanDef def;
  size_t pos = 0;
  auto error = [&](const std::string &what) {
    int at = pos < tokens.size() ? tokens[pos].second : line_number;
    fail(path + ":" + std::to_string(at) + ": " + what);
  };
  auto get = [&]() -> std::string {
    if (pos >= tokens.size())
      error("unexpected end of file");
    return tokens[pos++].first;
  };
  bool found = false;
  while (pos < tokens.size()) {
    std::string t = get();
    if (t == "DESIGN" && pos < tokens.size()) {
      def.design = unescape(get());
    } else if (t == "SCANCHAINS") {
      found = true;
      std::string count = get();
      def.declared = std::atoi(count.c_str());
      if (get() != ";")
        error("expected ';' after SCANCHAINS " + count);
      for (;;) {
        std::string head = get();
        if (head == "END") {
          if (get() != "SCANCHAINS")
            error("expected END SCANCHAINS");
          break;
        }
        if (head != "-")
          error("expected '-' or END SCANCHAINS, found '" + head + "'");
        ScanDef::Chain chain;
        chain.name = unescape(get());
        std::string section;
        for (;;) {
          std::string t2 = get();
          if (t2 == ";")
            break;
          if (t2 == "+") {
            section = get();
            if (section == "START" || section == "STOP") {
              std::string a = get();
              std::string b = get();
              std::string &inst = section == "START" ? chain.start_instance : chain.stop_instance;
              std::string &pin = section == "START" ? chain.start_pin : chain.stop_pin;
              if (a == "PIN") {
                inst = "PIN";
                pin = unescape(b);
              } else {
                inst = unescape(a);
                pin = unescape(b);
              }
            } else if (section == "PARTITION") {
              chain.partition = unescape(get());
              if (pos < tokens.size() && tokens[pos].first == "MAXBITS") {
                ++pos;
                chain.maxbits = std::atoi(get().c_str());
              }
            } else if (section != "FLOATING" && section != "ORDERED" && section != "COMMONSCANPINS") {
              error("unsupported SCANCHAINS keyword " + section);
            }
            continue;
          }
          if (t2 == "(") {
            int depth = 1;
            while (depth) {
              std::string inner = get();
              if (inner == "(") ++depth;
              if (inner == ")") --depth;
              if (inner == ";")
                error("unterminated '('");
            }
            continue;
          }
          if (section == "FLOATING" || section == "ORDERED")
            chain.elements.push_back(unescape(t2));
          else
            error("unexpected '" + t2 + "' in chain " + chain.name);
        }
        def.chains.push_back(std::move(chain));
      }
    }
  }
  if (!found)
    fail(path + ": no SCANCHAINS section");
  return def;
}
