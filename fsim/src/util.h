#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

struct InputError : std::runtime_error {
  explicit InputError(const std::string &message) : std::runtime_error(message) {}
};

[[noreturn]] inline void fail(const std::string &message) { throw InputError(message); }

using Word = uint64_t;

inline int popcount64(Word w) { return __builtin_popcountll(w); }
inline int ctz64(Word w) { return __builtin_ctzll(w); }

std::string read_text_file(const std::string &path);
