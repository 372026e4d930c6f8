// Three-valued bit-parallel simulation and fault simulation on the cycle model
#pragma once

#include "model.h"

#include <cstdint>
#include <string>
#include <vector>

namespace tre {

// A known 1 sets its bit in one, a known 0 in zero, and X sets neither
struct Word3 {
    uint64_t one = 0;
    uint64_t zero = 0;
};

inline bool operator==(const Word3& a, const Word3& b) { return a.one == b.one && a.zero == b.zero; }
inline bool operator!=(const Word3& a, const Word3& b) { return !(a == b); }

constexpr uint64_t all_bits = ~uint64_t(0);
inline Word3 word_of(int value)
{
    if (value == V1)
        return {all_bits, 0};
    if (value == V0)
        return {0, all_bits};
    return {0, 0};
}

inline Word3 eval_word(Op op, IdRange fanins, const Word3* values)
{
    Word3 result;
    switch (op) {
    case Op::Buf:
        return values[fanins[0]];
    case Op::Not: {
        const Word3& in = values[fanins[0]];
        return {in.zero, in.one};
    }
    case Op::And:
    case Op::Nand:
        result = {all_bits, 0};
        for (int fanin : fanins) {
            result.one &= values[fanin].one;
            result.zero |= values[fanin].zero;
        }
        break;
    case Op::Or:
    case Op::Nor:
        result = {0, all_bits};
        for (int fanin : fanins) {
            result.one |= values[fanin].one;
            result.zero &= values[fanin].zero;
        }
        break;
    case Op::Xor:
    case Op::Xnor: {
        result = values[fanins[0]];
        for (int i = 1; i < fanins.size(); ++i) {
            const Word3& in = values[fanins[i]];
            Word3 next;
            next.one = (result.one & in.zero) | (result.zero & in.one);
            next.zero = (result.one & in.one) | (result.zero & in.zero);
            result = next;
        }
        break;
    }
    default:
        return values[fanins.size() ? fanins[0] : 0];
    }
    if (op == Op::Nand || op == Op::Nor || op == Op::Xnor)
        return {result.zero, result.one};
    return result;
}

inline bool is_gate(Op op) { return op >= Op::Buf; }

// Pattern file records, with values V0, V1 or VX
struct Pattern {
    int number = 0;
    std::string kind;
    int8_t tms = VX;
    int8_t tdi = VX;
    bool has_force = false;
    std::vector<std::vector<int8_t>> load;
    std::vector<std::vector<int8_t>> unload;
};

struct PatternSet {
    std::vector<int> chain_lengths;
    std::vector<Pattern> patterns;
};

PatternSet read_patterns(const std::string& path, const Model& model);
void write_patterns(const std::string& path, const PatternSet& set);
std::vector<int> model_chain_lengths(const Model& model);

// Deterministic generator, the same on every host and thread count
struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed) {}
    uint64_t next()
    {
        uint64_t z = (state += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }
};

uint64_t mix_seed(uint64_t seed, uint64_t stream);
Pattern random_pattern(const Model& model, uint64_t seed, int number);
void fill_pattern(Pattern& pattern, uint64_t seed);

// Good machine of one cycle, up to 64 patterns a word
class Machine {
public:
    explicit Machine(const Model& model);

    const Model& model;
    std::vector<Word3> settled;
    std::vector<int> settle_cone;
    std::vector<uint8_t> in_settle_cone;
    std::vector<int> observed;
    std::vector<uint8_t> is_observed;
    std::vector<int> scan_in_of_chain;
    std::vector<int> scan_out_of_chain;

    void capture_sources(const Pattern* const* block, int count, std::vector<Word3>& values) const;
    void shift_sources(std::vector<Word3>& values) const;
    void eval_gates(std::vector<Word3>& values) const;
    void expected_unload(const std::vector<Word3>& values, int bit, Pattern& pattern) const;

    // Non-chain flop states after a long shift from an all-X start, with an optional stuck node
    std::vector<Word3> settle(int fault_node, int stuck) const;
};

// Capture fault simulation results per target fault
struct Grade {
    int first_detect = -1;
    int first_possible = -1;
};

class CaptureSimulator {
public:
    CaptureSimulator(const Machine& machine, const std::vector<int>& fault_ids, int threads);

    // Returns how many faults the block detected first
    int simulate_block(const Pattern* const* block, int count, std::vector<Pattern>* unloads = nullptr);

    const Machine& machine;
    std::vector<int> fault_ids;
    std::vector<Grade> grades;
    std::vector<uint8_t> dropped;
    int threads;
    long events = 0;

private:
    struct SettleSeed {
        int node;
        Word3 value;
    };
    std::vector<std::vector<SettleSeed>> settle_seeds;
};

// Serial shift simulation of the integrity patterns
struct IntegrityStimulus {
    int chain_cycles;
    int total_cycles() const { return 3 * chain_cycles; }
    int scan_in_bit(int chain_length, int cycle) const;
    int phase(int cycle) const { return cycle / chain_cycles; }
};

std::vector<Pattern> integrity_patterns(const Machine& machine);

struct SerialResult {
    int cycle = -1;
    int pattern = -1;
};

struct WordStats {
    int faults = 0;
    int gates = 0;
    int cycles = 0;
    double seconds = 0;
};

struct SerialStats {
    std::vector<WordStats> per_word;
    int heavy_faults = 0;
    int good_program = 0;
    double setup_seconds = 0;
    int words = 0;
    long long node_cycles = 0;
    long long cycles = 0;
    double seconds = 0;
};

// Plain evaluates every node of the fanin cone of the scan outputs each cycle, as a check of the pruning
std::vector<SerialResult> serial_simulate(const Machine& machine, const std::vector<int>& fault_ids, int threads,
                                          SerialStats& stats, bool plain = false);

// Serial fault simulation of a pattern set in the tester's order: the setup pulses, then every
// pattern's load shifted in while the one before it is unloaded, with its capture cycle after it
struct TesterOptions {
    int setup_pulses = 8;
    int stop_after = 0;
    int max_patterns = 0;
    int threads = 1;
    bool plain = false;
};

struct TesterResult {
    int pattern = -1;
    int cycle = -1;
    int chain = -1;
    int position = -1;
    int wrong = 0;
    long unknown = 0;
    int first_unknown = -1;
};

struct TesterRun {
    std::vector<TesterResult> results;
    std::vector<int> new_per_pattern;
    int graded = 0;
    int words = 0;
    int heavy_faults = 0;
    int gated_flops = 0;
    bool stopped_by_rule = false;
    long long node_cycles = 0;
    long long captures = 0;
    double setup_seconds = 0;
    double seconds = 0;
};

TesterRun tester_simulate(const Machine& machine, const std::vector<int>& fault_ids, const PatternSet& set,
                          const TesterOptions& options, void (*progress)(int graded, int detected, double seconds));

Word3 capture_input(Role role);

bool shift_transparent(const std::vector<Word3>& shift_values, const Fault& fault);
std::vector<Word3> shift_constants(const Machine& machine);

}  // namespace tre
