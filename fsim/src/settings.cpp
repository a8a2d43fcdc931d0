#include "settings.h"

#include <cctype>
#include <fstream>
#include <sstream>

#include "util.h"

namespace {

// words of one tcl command; braces and quotes group, backslash-newline joins lines
struct TclReader {
  const std::string &text;
  const std::string &path;
  size_t pos = 0;
  int line = 1;

  [[noreturn]] void error(const std::string &what) { fail(path + ":" + std::to_string(line) + ": " + what); }

  bool command(std::vector<std::string> &words) {
    words.clear();
    for (;;) {
      while (pos < text.size()) {
        char c = text[pos];
        if (c == '\\' && pos + 1 < text.size() && text[pos + 1] == '\n') {
          pos += 2;
          ++line;
        } else if (c == ' ' || c == '\t' || c == '\r') {
          ++pos;
        } else {
          break;
        }
      }
      if (pos >= text.size())
        return !words.empty();
      char c = text[pos];
      if (c == '\n' || c == ';') {
        ++pos;
        line += c == '\n';
        if (!words.empty())
          return true;
        continue;
      }
      if (c == '#' && words.empty()) {
        while (pos < text.size() && text[pos] != '\n') {
          if (text[pos] == '\\' && pos + 1 < text.size())
            ++pos;
          ++pos;
        }
        continue;
      }
      words.push_back(word());
    }
  }

  std::string word() {
    char c = text[pos];
    std::string out;
    if (c == '{') {
      int depth = 1;
      ++pos;
      while (pos < text.size()) {
        char d = text[pos];
        if (d == '\\' && pos + 1 < text.size()) {
          out += d;
          out += text[pos + 1];
          line += text[pos + 1] == '\n';
          pos += 2;
          continue;
        }
        if (d == '{')
          ++depth;
        if (d == '}' && --depth == 0) {
          ++pos;
          return out;
        }
        line += d == '\n';
        out += d;
        ++pos;
      }
      error("missing close-brace");
    }
    if (c == '"') {
      ++pos;
      while (pos < text.size() && text[pos] != '"') {
        if (text[pos] == '[')
          error("command substitution is not allowed in settings");
        if (text[pos] == '$')
          error("variable substitution is not allowed in settings");
        if (text[pos] == '\\' && pos + 1 < text.size())
          ++pos;
        line += text[pos] == '\n';
        out += text[pos++];
      }
      if (pos >= text.size())
        error("missing close-quote");
      ++pos;
      return out;
    }
    while (pos < text.size() && !std::isspace((unsigned char)text[pos]) && text[pos] != ';') {
      if (text[pos] == '[')
        error("command substitution is not allowed in settings");
      if (text[pos] == '$')
        error("variable substitution is not allowed in settings");
      if (text[pos] == '\\' && pos + 1 < text.size())
        ++pos;
      out += text[pos++];
    }
    return out;
  }
};

}  // namespace

std::vector<std::string> tcl_list(const std::string &text, const std::string &where) {
  std::vector<std::string> items;
  std::string joined;
  for (char c : text)
    joined += c == '\n' ? ' ' : c;
  TclReader reader{joined, where};
  std::vector<std::string> words;
  while (reader.command(words))
    items.insert(items.end(), words.begin(), words.end());
  return items;
}

Settings read_settings(const std::string &path) {
  std::ifstream in(path);
  if (!in)
    fail("cannot read settings " + path);
  std::stringstream buffer;
  buffer << in.rdbuf();
  std::string text = buffer.str();
  TclReader reader{text, path};
  Settings settings;
  std::vector<std::string> words;
  bool have_chains = false, have_scan_clock = false, have_order = false;
  while (reader.command(words)) {
    if (words[0] != "set" || words.size() != 3)
      reader.error("only 'set KEY VALUE' is allowed in settings");
    const std::string &key = words[1];
    const std::string &value = words[2];
    std::string where = path + ": setting " + key;
    if (key == "chains") {
      char *end = nullptr;
      long n = std::strtol(value.c_str(), &end, 10);
      if (value.empty() || *end || n < 1 || n > 100000)
        fail(where + ": expected a positive integer, found '" + value + "'");
      settings.chains = (int)n;
      have_chains = true;
    } else if (key == "scan_in" || key == "scan_out" || key == "scan_enable" || key == "test_mode" || key == "scan_clock") {
      std::vector<std::string> items = tcl_list(value, where);
      if (items.size() != 1)
        fail(where + ": expected one name, found '" + value + "'");
      if (key == "scan_in") settings.scan_in = items[0];
      else if (key == "scan_out") settings.scan_out = items[0];
      else if (key == "scan_enable") settings.scan_enable = items[0];
      else if (key == "test_mode") settings.test_mode = items[0];
      else {
        settings.scan_clock = items[0];
        have_scan_clock = true;
      }
    } else if (key == "capture_order") {
      settings.capture_order = tcl_list(value, where);
      if (settings.capture_order.empty())
        fail(where + ": empty list");
      have_order = true;
    } else if (key == "held") {
      std::vector<std::string> items = tcl_list(value, where);
      if (items.size() % 2)
        fail(where + ": a dict needs an even number of words");
      settings.held.clear();
      for (size_t i = 0; i < items.size(); i += 2)
        settings.held.push_back({items[i], items[i + 1]});
    }
  }
  if (!have_chains)
    fail(path + ": setting chains is missing");
  if (!have_scan_clock)
    fail(path + ": setting scan_clock is missing");
  if (!have_order)
    fail(path + ": setting capture_order is missing");
  return settings;
}
