#include "sim.h"

#include <algorithm>
#include <fstream>
#include <sstream>

namespace tre {

namespace {

int chain_of_port(const std::string& port, const std::string& base, int chain_count)
{
    if (port == base && chain_count == 1)
        return 0;
    if (port.size() < base.size() + 3 || port.compare(0, base.size() + 1, base + "[") != 0 || port.back() != ']')
        return -1;
    std::string digits = port.substr(base.size() + 1, port.size() - base.size() - 2);
    if (digits.empty() || digits.find_first_not_of("0123456789") != std::string::npos)
        return -1;
    int chain = std::stoi(digits);
    return chain < chain_count ? chain : -1;
}

Word3 capture_constant(Role role)
{
    switch (role) {
    case Role::TestMode:
    case Role::TrstN:
    case Role::RstN:
        return word_of(V1);
    case Role::ScanEn:
    case Role::ScanIn:
    case Role::ScanClk:
    case Role::Tck:
        return word_of(V0);
    default:
        return word_of(VX);
    }
}

Word3 shift_constant(Role role)
{
    switch (role) {
    case Role::TestMode:
    case Role::TrstN:
    case Role::RstN:
    case Role::ScanEn:
        return word_of(V1);
    case Role::Tms:
    case Role::Tdi:
    case Role::ScanClk:
    case Role::Tck:
        return word_of(V0);
    default:
        return word_of(VX);
    }
}

int8_t parse_bit(char c)
{
    if (c == '0')
        return V0;
    if (c == '1')
        return V1;
    if (c == 'X')
        return VX;
    return -1;
}

char bit_char(int8_t v) { return v == V0 ? '0' : v == V1 ? '1' : 'X'; }

}  // namespace

Word3 capture_input(Role role) { return capture_constant(role); }

std::vector<int> model_chain_lengths(const Model& model)
{
    std::vector<int> lengths;
    for (auto& chain : model.chains)
        lengths.push_back(int(chain.size()));
    return lengths;
}

// Pattern files

PatternSet read_patterns(const std::string& path, const Model& model)
{
    std::ifstream stream(path);
    if (!stream)
        throw LoadError(path + ": cannot open");
    PatternSet set;
    std::string line;
    long number = 0;
    auto fail = [&](const std::string& message) {
        throw LoadError(path + ":" + std::to_string(number) + ": " + message + ": '" + line + "'");
    };
    auto bits_of = [&](const std::string& text, size_t length) {
        if (text.size() != length)
            fail("bit string has the wrong length");
        std::vector<int8_t> bits(length);
        for (size_t i = 0; i < length; ++i) {
            bits[i] = parse_bit(text[i]);
            if (bits[i] < 0)
                fail("bit is not 0, 1 or X");
        }
        return bits;
    };

    std::vector<int> expected_lengths = model_chain_lengths(model);
    Pattern* current = nullptr;
    while (std::getline(stream, line)) {
        ++number;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream words(line);
        std::vector<std::string> w;
        std::string word;
        while (words >> word)
            w.push_back(word);
        if (w[0] == "chains") {
            if (!set.chain_lengths.empty())
                fail("second chains record");
            if (w.size() < 2 || std::stoul(w[1]) != w.size() - 2)
                fail("chain count does not match the lengths given");
            for (size_t i = 2; i < w.size(); ++i)
                set.chain_lengths.push_back(std::stoi(w[i]));
            if (set.chain_lengths != expected_lengths)
                fail("chain lengths differ from the model's");
        } else if (w[0] == "pattern") {
            if (set.chain_lengths.empty())
                fail("pattern before the chains record");
            if (w.size() != 3)
                fail("wrong number of fields");
            if (w[2] != "integrity" && w[2] != "random" && w[2] != "deterministic")
                fail("unknown pattern kind");
            set.patterns.emplace_back();
            current = &set.patterns.back();
            current->number = std::stoi(w[1]);
            current->kind = w[2];
            current->load.resize(expected_lengths.size());
            current->unload.resize(expected_lengths.size());
        } else if (w[0] == "force") {
            if (!current || w.size() != 3 || w[2].size() != 1 || parse_bit(w[2][0]) < 0)
                fail("bad force record");
            if (current->kind == "integrity")
                fail("force in an integrity pattern");
            current->has_force = true;
            if (w[1] == "tms")
                current->tms = parse_bit(w[2][0]);
            else if (w[1] == "tdi")
                current->tdi = parse_bit(w[2][0]);
            else
                fail("force names neither tms nor tdi");
        } else if (w[0] == "load" || w[0] == "unload") {
            if (!current || w.size() != 3)
                fail("bad scan record");
            int chain = std::stoi(w[1]);
            if (chain < 0 || chain >= int(expected_lengths.size()))
                fail("chain out of range");
            auto& target = w[0] == "load" ? current->load[chain] : current->unload[chain];
            if (!target.empty())
                fail("chain given twice");
            target = bits_of(w[2], expected_lengths[chain]);
        } else {
            fail("unknown record");
        }
    }
    if (set.chain_lengths.empty())
        throw LoadError(path + ": no chains record");
    for (auto& pattern : set.patterns)
        for (size_t c = 0; c < expected_lengths.size(); ++c)
            if (pattern.load[c].empty())
                throw LoadError(path + ": pattern " + std::to_string(pattern.number) + " has no load of chain " +
                                std::to_string(c));
    return set;
}

void write_patterns(const std::string& path, const PatternSet& set)
{
    std::ofstream out(path);
    if (!out)
        throw LoadError(path + ": cannot write");
    out << "chains " << set.chain_lengths.size();
    for (int length : set.chain_lengths)
        out << ' ' << length;
    out << '\n';
    std::string text;
    for (auto& pattern : set.patterns) {
        out << "pattern " << pattern.number << ' ' << pattern.kind << '\n';
        if (pattern.kind != "integrity") {
            out << "force tms " << bit_char(pattern.tms) << '\n';
            out << "force tdi " << bit_char(pattern.tdi) << '\n';
        }
        for (size_t c = 0; c < pattern.load.size(); ++c) {
            text.assign(pattern.load[c].size(), 'X');
            for (size_t p = 0; p < text.size(); ++p)
                text[p] = bit_char(pattern.load[c][p]);
            out << "load " << c << ' ' << text << '\n';
        }
        for (size_t c = 0; c < pattern.unload.size(); ++c) {
            if (pattern.unload[c].empty())
                continue;
            text.assign(pattern.unload[c].size(), 'X');
            for (size_t p = 0; p < text.size(); ++p)
                text[p] = bit_char(pattern.unload[c][p]);
            out << "unload " << c << ' ' << text << '\n';
        }
    }
    if (!out)
        throw LoadError(path + ": write failed");
}

// Random patterns and fill

uint64_t mix_seed(uint64_t seed, uint64_t stream)
{
    Random random(seed * 0x2545f4914f6cdd1dULL + stream);
    random.next();
    return random.next();
}

Pattern random_pattern(const Model& model, uint64_t seed, int number)
{
    Pattern pattern;
    pattern.number = number;
    pattern.kind = "random";
    pattern.has_force = true;
    pattern.load.resize(model.chain_count());
    pattern.unload.resize(model.chain_count());
    for (int c = 0; c < model.chain_count(); ++c)
        pattern.load[c].assign(model.chain_length(c), VX);
    fill_pattern(pattern, seed);
    return pattern;
}

void fill_pattern(Pattern& pattern, uint64_t seed)
{
    Random random(mix_seed(seed, uint64_t(pattern.number)));
    uint64_t bits = 0;
    int left = 0;
    auto draw = [&]() -> int8_t {
        if (left == 0) {
            bits = random.next();
            left = 64;
        }
        int8_t bit = int8_t(bits & 1);
        bits >>= 1;
        --left;
        return bit;
    };

    // Every bit is drawn, so a cube's care bits do not shift the fill of the others
    int8_t bit = draw();
    if (pattern.tms == VX)
        pattern.tms = bit;
    bit = draw();
    if (pattern.tdi == VX)
        pattern.tdi = bit;
    for (auto& chain : pattern.load)
        for (auto& value : chain) {
            bit = draw();
            if (value == VX)
                value = bit;
        }
}

// Good machine

Machine::Machine(const Model& model) : model(model)
{
    int count = model.node_count();
    is_observed.assign(count, 0);
    for (auto& flop : model.flops)
        if (flop.chain >= 0 && !is_observed[flop.next]) {
            is_observed[flop.next] = 1;
            observed.push_back(flop.next);
        }

    scan_in_of_chain.assign(model.chain_count(), -1);
    scan_out_of_chain.assign(model.chain_count(), -1);
    for (auto& input : model.inputs) {
        if (input.role != Role::ScanIn)
            continue;
        int chain = chain_of_port(input.port, "scan_in", model.chain_count());
        if (chain < 0 || scan_in_of_chain[chain] >= 0)
            throw LoadError("scan input " + input.port + " matches no chain, or a chain twice");
        scan_in_of_chain[chain] = input.node;
    }
    for (auto& output : model.outputs) {
        int chain = chain_of_port(output.port, "scan_out", model.chain_count());
        if (chain >= 0) {
            if (scan_out_of_chain[chain] >= 0)
                throw LoadError("two outputs for " + output.port);
            scan_out_of_chain[chain] = output.node;
        }
    }
    for (int c = 0; c < model.chain_count(); ++c)
        if (scan_in_of_chain[c] < 0 || scan_out_of_chain[c] < 0)
            throw LoadError("chain " + std::to_string(c) + " has no scan_in or scan_out port");

    // Settle cone: every node that non-chain flops read
    in_settle_cone.assign(count, 0);
    std::vector<int> stack;
    for (auto& flop : model.flops)
        if (flop.chain < 0) {
            stack.push_back(flop.next);
            stack.push_back(flop.state);
        }
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (in_settle_cone[node])
            continue;
        in_settle_cone[node] = 1;
        for (int fanin : model.fanins(node))
            stack.push_back(fanin);
        if (model.op[node] == Op::State) {
            const Flop& flop = model.flops[model.flop_of_state[node]];
            if (flop.chain < 0)
                stack.push_back(flop.next);
        }
    }
    for (int node : model.order)
        if (in_settle_cone[node])
            settle_cone.push_back(node);
    settled = settle(-1, 0);
}

void Machine::capture_sources(const Pattern* const* block, int count, std::vector<Word3>& values) const
{
    values.resize(model.node_count());
    Word3 tms, tdi;
    for (int b = 0; b < count; ++b) {
        uint64_t bit = uint64_t(1) << b;
        if (block[b]->tms == V1)
            tms.one |= bit;
        else if (block[b]->tms == V0)
            tms.zero |= bit;
        if (block[b]->tdi == V1)
            tdi.one |= bit;
        else if (block[b]->tdi == V0)
            tdi.zero |= bit;
    }
    for (auto& input : model.inputs) {
        if (input.role == Role::Tms)
            values[input.node] = tms;
        else if (input.role == Role::Tdi)
            values[input.node] = tdi;
        else
            values[input.node] = capture_constant(input.role);
    }
    for (auto& constant : model.constants)
        values[constant.node] = word_of(constant.value);
    for (auto& unknown : model.unknowns)
        values[unknown.node] = word_of(VX);
    for (auto& flop : model.flops) {
        if (flop.chain < 0) {
            values[flop.state] = settled[flop.index];
            continue;
        }
        Word3 state;
        for (int b = 0; b < count; ++b) {
            int8_t held = block[b]->load[flop.chain][flop.position];
            if (held == VX)
                continue;
            int value = held ^ int(flop.held);
            (value ? state.one : state.zero) |= uint64_t(1) << b;
        }
        values[flop.state] = state;
    }
}

void Machine::shift_sources(std::vector<Word3>& values) const
{
    values.resize(model.node_count());
    for (auto& input : model.inputs)
        values[input.node] = shift_constant(input.role);
    for (auto& constant : model.constants)
        values[constant.node] = word_of(constant.value);
    for (auto& unknown : model.unknowns)
        values[unknown.node] = word_of(VX);
    for (auto& flop : model.flops)
        values[flop.state] = word_of(VX);
}

void Machine::eval_gates(std::vector<Word3>& values) const
{
    for (int node : model.order) {
        Op op = model.op[node];
        if (is_gate(op))
            values[node] = eval_word(op, model.fanins(node), values.data());
    }
}

void Machine::expected_unload(const std::vector<Word3>& values, int bit, Pattern& pattern) const
{
    pattern.unload.resize(model.chain_count());
    for (int c = 0; c < model.chain_count(); ++c) {
        auto& unload = pattern.unload[c];
        unload.assign(model.chain_length(c), VX);
        for (int p = 0; p < model.chain_length(c); ++p) {
            const Flop& flop = model.flops[model.chains[c][p]];
            const Word3& next = values[flop.next];
            if ((next.one >> bit) & 1)
                unload[p] = int8_t(1 ^ int(flop.held));
            else if ((next.zero >> bit) & 1)
                unload[p] = int8_t(0 ^ int(flop.held));
        }
    }
}

std::vector<Word3> Machine::settle(int fault_node, int stuck) const
{
    // Starting from X covers every state the flops can be in when the shift begins, so whatever
    // becomes known here holds at every capture that follows a full load.
    std::vector<Word3> values(model.node_count());
    shift_sources(values);
    Word3 forced = word_of(stuck);
    std::vector<Word3> states(model.flops.size());
    int limit = std::max(1, std::min(64, model.max_chain_length()));
    for (int iteration = 0; iteration < limit; ++iteration) {
        for (auto& flop : model.flops)
            if (flop.chain < 0)
                values[flop.state] = states[flop.index];
        for (int node : settle_cone) {
            Op op = model.op[node];
            if (is_gate(op))
                values[node] = eval_word(op, model.fanins(node), values.data());
            if (node == fault_node)
                values[node] = forced;
        }
        bool changed = false;
        for (auto& flop : model.flops) {
            if (flop.chain >= 0)
                continue;
            Word3 next = values[flop.next];
            if (flop.state == fault_node)
                next = forced;
            if (next != states[flop.index]) {
                states[flop.index] = next;
                changed = true;
            }
        }
        if (!changed)
            break;
    }
    return states;
}

// Shift-mode constants and transparency

std::vector<Word3> shift_constants(const Machine& machine)
{
    std::vector<Word3> values;
    machine.shift_sources(values);
    machine.eval_gates(values);
    return values;
}

bool shift_transparent(const std::vector<Word3>& shift_values, const Fault& fault)
{
    if (fault.node < 0)
        return false;
    const Word3& value = shift_values[fault.node];
    return fault.stuck ? value.one == all_bits : value.zero == all_bits;
}

}  // namespace tre
