#include "sim.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <climits>
#include <condition_variable>
#include <functional>
#include <memory>
#include <mutex>
#include <numeric>
#include <string>
#include <thread>
#include <tuple>

namespace tre {

// A chain shorter than the longest takes 0 in its first cycles of each load, and 0 again during the
// final unload, so that its cells see what the tester applies
int IntegrityStimulus::scan_in_bit(int chain_length, int cycle) const
{
    static const int stream[4] = {0, 0, 1, 1};
    int phase = cycle / chain_cycles;
    int shift = cycle % chain_cycles;
    if (phase > 1 || shift < chain_cycles - chain_length)
        return 0;
    return phase == 0 ? stream[shift % 4] : 1 - stream[shift % 4];
}

namespace {

struct Force {
    uint64_t mask;
    uint64_t one;
};

inline void apply(Word3& value, const Force& force)
{
    value.one = (value.one & ~force.mask) | (force.one & force.mask);
    value.zero = (value.zero & ~force.mask) | (~force.one & force.mask);
}

struct Step {
    int output;
    Op op;
    int force;
    int first;
    int count;
};

struct Latch {
    int state;
    int next;
    int force;
    int node;
    uint64_t invert;
};

struct Tap {
    int node;
    bool invert;
};

// A flop behind clock gates, with the enable and data terms of its next state
struct Gated {
    int state;
    int enable;
    int data;
};

// The model writes a gated flop's next state as en & d | ~en & q | d & q, under any set or reset
std::vector<Gated> gated_flops(const Model& model)
{
    std::vector<Gated> gated;
    for (auto& flop : model.flops) {
        std::vector<int> stack{flop.next};
        for (int depth = 0; depth < 4 && !stack.empty(); ++depth) {
            std::vector<int> deeper;
            bool found = false;
            for (int node : stack) {
                if (model.op[node] == Op::Or && model.fanins(node).size() == 3) {
                    // Two terms hold the state: ~en & q and d & q, where d may itself be an inverter
                    std::vector<int> with_state;
                    for (int term : model.fanins(node)) {
                        IdRange pair = model.fanins(term);
                        if (model.op[term] != Op::And || pair.size() != 2)
                            continue;
                        if (pair[0] == flop.state)
                            with_state.push_back(pair[1]);
                        else if (pair[1] == flop.state)
                            with_state.push_back(pair[0]);
                    }
                    int enable = -1, data = -1;
                    for (size_t i = 0; i < with_state.size() && enable < 0; ++i)
                        for (size_t j = 0; j < with_state.size() && enable < 0; ++j) {
                            if (i == j || model.op[with_state[i]] != Op::Not)
                                continue;
                            int candidate = model.fanins(with_state[i])[0];
                            for (int term : model.fanins(node)) {
                                IdRange pair = model.fanins(term);
                                if (model.op[term] == Op::And && pair.size() == 2 &&
                                    ((pair[0] == candidate && pair[1] == with_state[j]) ||
                                     (pair[1] == candidate && pair[0] == with_state[j]))) {
                                    enable = candidate;
                                    data = with_state[j];
                                }
                            }
                        }
                    if (enable >= 0) {
                        gated.push_back({flop.state, enable, data});
                        found = true;
                        break;
                    }
                }
                if (is_gate(model.op[node]))
                    for (int fanin : model.fanins(node))
                        deeper.push_back(fanin);
            }
            if (found)
                break;
            stack = deeper;
        }
    }
    return gated;
}

// Shift-mode constants and simplified fanins of the fault-free design, shared by every runner
struct ShiftBase {
    bool plain = false;
    std::vector<int> rank;
    std::vector<Word3> constants;
    std::vector<int> alias;
    std::vector<int> reduced_begin;
    std::vector<int> reduced_end;
    std::vector<int> reduced_ids;
};

// Shift-mode machine for up to 64 copies of the design, each with its own stuck nodes. Only the
// nodes that can still change and reach a scan output are kept, renumbered densely so that a cycle
// stays in cache. Constants and fanins are those of the shared fault-free base, redone only in the
// fanout of the stuck nodes.
class ShiftRunner {
public:
    ShiftRunner(const Machine& machine, const ShiftBase& base)
        : machine(machine), model(machine.model), base(base), rank(base.rank)
    {
        int count = model.node_count();
        force_of.assign(count, -1);
        stamp.assign(count, 0);
        queued.assign(count, 0);
        changed.assign(count, 0);
        constants = base.constants;
        alias = base.alias;
        reduced_begin = base.reduced_begin;
        reduced_end = base.reduced_end;
        local_of.assign(count, -1);
        buckets.resize(model.max_level + 1);
    }

    // Constant analysis with scan_in and every state X, so whatever is known here holds in every cycle
    void start(const std::vector<std::pair<int, Force>>& stuck)
    {
        restore_simplified();
        for (int node : constant_touched)
            constants[node] = base.constants[node];
        constant_touched.clear();
        for (int node : forced_nodes)
            force_of[node] = -1;
        forced_nodes.clear();
        forces.clear();
        for (auto& entry : stuck) {
            int node = entry.first;
            if (force_of[node] < 0) {
                force_of[node] = int(forces.size());
                forces.push_back({0, 0});
                forced_nodes.push_back(node);
            }
            Force& force = forces[force_of[node]];
            force.mask |= entry.second.mask;
            force.one |= entry.second.one & entry.second.mask;
        }

        next_epoch();
        for (int node : forced_nodes)
            schedule(node);
        drain([&](int node) {
            Word3 value = is_gate(model.op[node]) ? eval_word(model.op[node], model.fanins(node), constants.data())
                                                 : base.constants[node];
            if (force_of[node] >= 0)
                apply(value, forces[force_of[node]]);
            if (value == constants[node])
                return;
            constants[node] = value;
            constant_touched.push_back(node);
            for (int fanout : model.fanouts(node))
                schedule(fanout);
        });

        for (int node : global_of)
            local_of[node] = -1;
        global_of.clear();
        values.clear();
        latches.clear();
        delayed_of_latch.clear();
    }

    // Builds the cycle program for the copies in live. Copies outside it may hold any value later.
    void prepare(uint64_t live, bool every_flop)
    {
        live_mask = live;

        // States carried over from the previous program
        std::vector<std::pair<int, Word3>> carried;
        for (auto& latch : latches)
            carried.push_back({latch.node, state_value(latch.state)});
        for (int node : global_of)
            local_of[node] = -1;
        global_of.clear();

        // Simplified fanins again where constants, forces or fanins differ from the base
        restore_simplified();
        next_epoch();
        uint32_t seed_epoch = epoch;
        for (int node : constant_touched)
            schedule(node);
        for (int node : forced_nodes)
            schedule(node);
        drain([&](int node) {
            simplify(node);
            bool differs = is_seed(node);
            differs = differs || alias[node] != base.alias[node] || !same_reduced(node);
            differs = differs || (alias[node] != node && changed[alias[node]] == seed_epoch);
            if (alias[node] != base.alias[node] || reduced_begin[node] != base.reduced_begin[node] ||
                reduced_end[node] != base.reduced_end[node])
                simplified_touched.push_back(node);
            if (!differs)
                return;
            changed[node] = seed_epoch;
            for (int fanout : model.fanouts(node))
                schedule(fanout);
        });

        if (++trace_epoch == 0) {
            std::fill(stamp.begin(), stamp.end(), 0);
            trace_epoch = 1;
        }
        std::vector<int> gates, states, scan_ins;
        std::vector<int> stack;
        for (int node : machine.scan_out_of_chain)
            stack.push_back(tap(node).node);
        if (every_flop)
            for (auto& flop : model.flops)
                stack.push_back(flop.state);
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (stamp[node] == trace_epoch)
                continue;
            stamp[node] = trace_epoch;
            if (fixed(node) && !base.plain)
                continue;
            Op op = model.op[node];
            if (is_gate(op)) {
                gates.push_back(node);
                for (int fanin : reduced(node))
                    stack.push_back(fanin);
            } else if (model.flop_of_state[node] >= 0) {
                // Flops outside the chains that the model writer settled into constants start at X
                // here like every other flop and settle as the shift runs
                states.push_back(node);
                stack.push_back(tap(model.flops[model.flop_of_state[node]].next).node);
            } else if (op == Op::Input && model.inputs[model.input_of_node[node]].role == Role::ScanIn) {
                scan_ins.push_back(node);
            }
        }

        // Level order with like gates together, which keeps the branches in the cycle loop predictable
        auto key = [&](int node) {
            return std::make_tuple(model.level[node], model.op[node], reduced(node).size(), rank[node]);
        };
        std::sort(gates.begin(), gates.end(), [&](int a, int b) { return key(a) < key(b); });
        std::sort(states.begin(), states.end());

        // Dense numbering: sources first, then gates in evaluation order
        values.clear();
        auto local = [&](int node) {
            if (local_of[node] < 0) {
                local_of[node] = int(global_of.size());
                global_of.push_back(node);
                values.push_back(constants[node]);
            }
            return local_of[node];
        };
        for (int node : states)
            local(node);
        for (int node : scan_ins)
            local(node);
        for (int node : gates)
            local(node);
        steps.clear();
        fanins.clear();
        for (int node : gates) {
            Step step{local_of[node], model.op[node], force_of[node], int(fanins.size()), 0};
            for (int fanin : reduced(node))
                fanins.push_back(local(fanin));
            step.count = int(fanins.size()) - step.first;
            steps.push_back(step);
        }
        inputs.clear();
        for (int node : scan_ins)
            inputs.push_back({local_of[node], force_of[node], chain_of_scan_in(node)});
        latches.clear();
        for (int node : states) {
            Tap next = tap(model.flops[model.flop_of_state[node]].next);
            latches.push_back({local_of[node], local(next.node), force_of[node], node, next.invert ? all_bits : 0});
        }
        outputs.clear();
        for (int node : machine.scan_out_of_chain) {
            Tap out = tap(node);
            outputs.push_back({local(out.node), out.invert});
        }

        // A state the previous program did not latch restarts at X, which can only hide a difference
        for (auto& entry : carried)
            if (local_of[entry.first] >= 0)
                values[local_of[entry.first]] = entry.second;
        build_delay_lines(int(states.size()));

        watched.clear();
        if (gated)
            for (const Gated& flop : *gated)
                if (!fixed_one(flop.enable) && local_of[flop.state] >= 0)
                    watched.push_back(flop);
    }

    // The cell's UDP keeps its state on an unknown clock edge only if its data equal the state, and
    // turns unknown on any change of its data while the clock stays unknown. A gated flop whose enable
    // was unknown at the edge is therefore checked against its data once more after the edge, and
    // again after every flop this turned unknown.
    void record_gates()
    {
        edge.resize(watched.size());
        for (size_t i = 0; i < watched.size(); ++i)
            edge[i] = {current(watched[i].enable), current(watched[i].data)};
    }

    void unknown_clocks()
    {
        for (;;) {
            bool pending = false;
            for (size_t i = 0; i < watched.size() && !pending; ++i) {
                uint64_t unknown_clock = ~(edge[i].first.one | edge[i].first.zero);
                Word3 state = current(watched[i].state);
                pending = unknown_clock & (state.one | state.zero);
            }
            if (!pending)
                return;
            evaluate();
            bool changed = false;
            for (size_t i = 0; i < watched.size(); ++i) {
                uint64_t unknown_clock = ~(edge[i].first.one | edge[i].first.zero);
                if (!unknown_clock)
                    continue;
                Word3 data = current(watched[i].data);
                const Word3& before = edge[i].second;
                Word3 state = current(watched[i].state);
                uint64_t lanes = unknown_clock & ((data.one ^ before.one) | (data.zero ^ before.zero)) &
                                 (state.one | state.zero);
                if (!lanes)
                    continue;
                state.one &= ~lanes;
                state.zero &= ~lanes;
                set_state(watched[i].state, state);
                changed = true;
            }
            if (!changed)
                return;
        }
    }

    bool has_watched() const { return !watched.empty(); }
    const std::vector<Gated>* gated = nullptr;

    void cycle(const IntegrityStimulus& stimulus, int cycle)
    {
        for (auto& input : inputs) {
            Word3& value = values[input.local];
            value = word_of(stimulus.scan_in_bit(model.chain_length(input.chain), cycle));
            if (input.force >= 0)
                apply(value, forces[input.force]);
        }
        evaluate();
    }

    // scan_bits holds the value applied at each chain's scan input in this cycle
    void cycle(const int8_t* scan_bits)
    {
        for (auto& input : inputs) {
            Word3& value = values[input.local];
            value = word_of(scan_bits[input.chain]);
            if (input.force >= 0)
                apply(value, forces[input.force]);
        }
        evaluate();
    }

    // One capture cycle of the whole design with scan_en at 0, for every copy, from the states the
    // runner holds. The shift program stays valid after it, since its constants hold for any state.
    void capture(int8_t tms, int8_t tdi, std::vector<Word3>& full)
    {
        full.resize(model.node_count());
        for (auto& input : model.inputs) {
            if (input.role == Role::Tms)
                full[input.node] = word_of(tms);
            else if (input.role == Role::Tdi)
                full[input.node] = word_of(tdi);
            else
                full[input.node] = capture_input(input.role);
        }
        for (auto& constant : model.constants)
            full[constant.node] = word_of(constant.value);
        for (auto& unknown : model.unknowns)
            full[unknown.node] = word_of(VX);
        for (auto& flop : model.flops)
            full[flop.state] = node_value(flop.state);
        for (int node : forced_nodes)
            if (!is_gate(model.op[node]))
                apply(full[node], forces[force_of[node]]);
        for (int node : model.order) {
            Op op = model.op[node];
            if (!is_gate(op))
                continue;
            Word3 result = eval_word(op, model.fanins(node), full.data());
            if (force_of[node] >= 0)
                apply(result, forces[force_of[node]]);
            full[node] = result;
        }

        std::vector<std::pair<int, Word3>> next;
        next.reserve(model.flops.size());
        for (auto& flop : model.flops) {
            Word3 value = full[flop.next];
            if (force_of[flop.state] >= 0)
                apply(value, forces[force_of[flop.state]]);
            next.push_back({flop.state, value});
        }
        if (gated)
            capture_unknown_clocks(full, next);
        set_states(next);
    }

    // Gated flops whose enable was unknown at the capture edge, against their data after the edge
    void capture_unknown_clocks(const std::vector<Word3>& full, std::vector<std::pair<int, Word3>>& next)
    {
        std::vector<int> index_of_state;
        std::vector<Word3> after;
        for (;;) {
            bool pending = false;
            if (index_of_state.empty()) {
                index_of_state.assign(model.node_count(), -1);
                for (size_t i = 0; i < next.size(); ++i)
                    index_of_state[next[i].first] = int(i);
            }
            for (const Gated& flop : *gated) {
                const Word3& enable = full[flop.enable];
                const Word3& state = next[index_of_state[flop.state]].second;
                if (~(enable.one | enable.zero) & (state.one | state.zero)) {
                    pending = true;
                    break;
                }
            }
            if (!pending)
                return;
            after = full;
            for (auto& entry : next)
                after[entry.first] = entry.second;
            for (int node : model.order) {
                Op op = model.op[node];
                if (!is_gate(op))
                    continue;
                Word3 result = eval_word(op, model.fanins(node), after.data());
                if (force_of[node] >= 0)
                    apply(result, forces[force_of[node]]);
                after[node] = result;
            }
            bool changed = false;
            for (const Gated& flop : *gated) {
                const Word3& enable = full[flop.enable];
                const Word3& before = full[flop.data];
                const Word3& data = after[flop.data];
                Word3& state = next[index_of_state[flop.state]].second;
                uint64_t lanes = ~(enable.one | enable.zero) & ((data.one ^ before.one) | (data.zero ^ before.zero)) &
                                 (state.one | state.zero);
                if (!lanes)
                    continue;
                state.one &= ~lanes;
                state.zero &= ~lanes;
                if (force_of[flop.state] >= 0)
                    apply(state, forces[force_of[flop.state]]);
                changed = true;
            }
            if (!changed)
                return;
        }
    }

    // New values for flop states, which restart the delay lines
    void set_states(const std::vector<std::pair<int, Word3>>& states)
    {
        for (int i = 0; i < int(latches.size()); ++i)
            values[latches[i].state] = state_value(latches[i].state);
        for (auto& entry : states) {
            if (local_of[entry.first] < 0 || local_of[entry.first] >= int(latches.size()))
                throw LoadError("flop state node " + std::to_string(entry.first) + " is not in the shift program");
            values[local_of[entry.first]] = entry.second;
        }
        build_delay_lines(int(latches.size()));
    }

    void evaluate()
    {
        Word3* value = values.data();
        const int* list = fanins.data();
        for (const Step& step : steps) {
            const int* in = list + step.first;
            Word3 result;
            switch (step.op) {
            case Op::Buf:
                result = value[in[0]];
                break;
            case Op::Not:
                result = {value[in[0]].zero, value[in[0]].one};
                break;
            case Op::And:
            case Op::Nand:
                result = {all_bits, 0};
                for (int i = 0; i < step.count; ++i) {
                    result.one &= value[in[i]].one;
                    result.zero |= value[in[i]].zero;
                }
                if (step.op == Op::Nand)
                    result = {result.zero, result.one};
                break;
            case Op::Or:
            case Op::Nor:
                result = {0, all_bits};
                for (int i = 0; i < step.count; ++i) {
                    result.one |= value[in[i]].one;
                    result.zero &= value[in[i]].zero;
                }
                if (step.op == Op::Nor)
                    result = {result.zero, result.one};
                break;
            default: {
                result = value[in[0]];
                for (int i = 1; i < step.count; ++i) {
                    const Word3& next = value[in[i]];
                    Word3 mixed{(result.one & next.zero) | (result.zero & next.one),
                                (result.one & next.one) | (result.zero & next.zero)};
                    result = mixed;
                }
                if (step.op == Op::Xnor)
                    result = {result.zero, result.one};
                break;
            }
            }
            if (step.force >= 0)
                apply(result, forces[step.force]);
            value[step.output] = result;
        }
    }

    // Only heads are latched, and a cell fed straight from another cell reads its head's history.
    // Inversion is branch-free, since Q and QN cells alternate at random along a chain.
    void latch()
    {
        for (size_t i = 0; i < heads.size(); ++i) {
            const Latch& latch = latches[heads[i]];
            const Word3& next = values[latch.next];
            uint64_t swap = latch.invert;
            latched[i] = {(next.one & ~swap) | (next.zero & swap), (next.zero & ~swap) | (next.one & swap)};
        }
        ++tick;
        for (size_t i = 0; i < heads.size(); ++i) {
            const Latch& latch = latches[heads[i]];
            Word3& value = values[latch.state];
            value = latched[i];
            if (latch.force >= 0)
                apply(value, forces[latch.force]);
            if (history_mask[i] >= 0)
                history[history_offset[i] + (tick & history_mask[i])] = value;
        }
        for (const Delayed& cell : read_cells)
            values[cell.state] = delayed_value(cell);
    }

    Word3 output(int chain) const
    {
        const Word3& out = values[outputs[chain].node];
        return outputs[chain].invert ? Word3{out.zero, out.one} : out;
    }
    // Value of any node the program reads, through its alias
    Word3 current(int node) const
    {
        int target = alias[node];
        if (local_of[target] < 0)
            return constants[target];
        return state_value(local_of[target]);
    }

    // A latched state changed after the edge; a cell fed from it sees the change a cycle later
    void set_state(int node, Word3 value)
    {
        int local = local_of[node];
        int head = local >= 0 && local < int(latches.size()) ? head_of_latch[local] : -1;
        if (head < 0)
            throw LoadError("state node " + std::to_string(node) + " is not latched by the shift program");
        if (latches[local].force >= 0)
            apply(value, forces[latches[local].force]);
        values[local] = value;
        if (history_mask[head] >= 0)
            history[history_offset[head] + (tick & history_mask[head])] = value;
    }

    Word3 node_value(int node) const
    {
        if (local_of[node] < 0)
            return constants[node];
        return state_value(local_of[node]);
    }
    int program_size() const { return int(steps.size()); }

    // Fanins with identity constants removed, every fanin replaced by the node it equals, and terms
    // absorbed (x | x&y = x and x & (x|y) = x, which hold in three values too). The scan mux and the
    // clock-enable consensus terms read the functional D input even with scan_en at 1, and without
    // this every shift cycle would evaluate the whole design.
    void simplify(int node)
    {
        alias[node] = node;
        reduced_begin[node] = reduced_end[node] = 0;
        Op op = model.op[node];
        if (base.plain && is_gate(op)) {
            reduced_begin[node] = -int(extension.size()) - 1;
            extension.insert(extension.end(), model.fanins(node).begin(), model.fanins(node).end());
            reduced_end[node] = -int(extension.size()) - 1;
            return;
        }
        if (!is_gate(op) || fixed(node))
            return;
        bool forced = force_of[node] >= 0;
        bool conjunction = op == Op::And || op == Op::Nand;
        bool disjunction = op == Op::Or || op == Op::Nor;
        members.clear();
        for (int fanin : model.fanins(node)) {
            if ((conjunction && fixed_one(fanin)) || (disjunction && fixed_zero(fanin)))
                continue;
            int target = alias[fanin];
            if ((conjunction || disjunction) && std::find(members.begin(), members.end(), target) != members.end())
                continue;
            members.push_back(target);
        }
        if ((conjunction || disjunction) && members.size() > 1) {
            Op inner = conjunction ? Op::Or : Op::And;
            for (size_t i = 0; i < members.size();) {
                int term = members[i];
                bool absorbed = false;
                if (model.op[term] == inner && force_of[term] < 0 && !fixed(term))
                    for (int literal : reduced(term))
                        for (size_t j = 0; j < members.size() && !absorbed; ++j)
                            absorbed = j != i && members[j] == literal;
                if (absorbed)
                    members.erase(members.begin() + i);
                else
                    ++i;
            }
        }
        if (!forced && members.size() == 1 && (op == Op::Buf || op == Op::And || op == Op::Or)) {
            alias[node] = members[0];
            return;
        }
        reduced_begin[node] = -int(extension.size()) - 1;
        extension.insert(extension.end(), members.begin(), members.end());
        reduced_end[node] = -int(extension.size()) - 1;
    }

    // The fault-free base: a full pass in topological order
    static ShiftBase build_base(const Machine& machine, bool plain)
    {
        const Model& model = machine.model;
        ShiftBase base;
        base.plain = plain;
        base.rank.resize(model.node_count());
        for (size_t i = 0; i < model.order.size(); ++i)
            base.rank[model.order[i]] = int(i);
        machine.shift_sources(base.constants);
        machine.eval_gates(base.constants);
        base.alias.resize(model.node_count());
        for (int node = 0; node < model.node_count(); ++node)
            base.alias[node] = node;
        base.reduced_begin.assign(model.node_count(), 0);
        base.reduced_end.assign(model.node_count(), 0);

        ShiftRunner runner(machine, base);
        for (int node : model.order)
            runner.simplify(node);
        base.alias = runner.alias;
        base.reduced_ids = runner.extension;
        for (int node = 0; node < model.node_count(); ++node) {
            base.reduced_begin[node] = -runner.reduced_begin[node] - 1;
            base.reduced_end[node] = -runner.reduced_end[node] - 1;
            if (runner.reduced_begin[node] == 0)
                base.reduced_begin[node] = base.reduced_end[node] = 0;
        }
        return base;
    }

private:
    bool fixed(int node) const
    {
        return ((constants[node].one | constants[node].zero) & live_mask) == live_mask;
    }
    bool fixed_one(int node) const { return (constants[node].one & live_mask) == live_mask; }
    bool fixed_zero(int node) const { return (constants[node].zero & live_mask) == live_mask; }

    // Lists of the base are kept at offsets from 0, and lists made for this word at -1 - offset
    IdRange reduced(int node) const
    {
        int first = reduced_begin[node], last = reduced_end[node];
        if (first >= 0)
            return {base.reduced_ids.data() + first, base.reduced_ids.data() + last};
        return {extension.data() + (-first - 1), extension.data() + (-last - 1)};
    }
    bool same_reduced(int node) const
    {
        IdRange mine = reduced(node);
        IdRange theirs{base.reduced_ids.data() + base.reduced_begin[node],
                       base.reduced_ids.data() + base.reduced_end[node]};
        return std::equal(mine.begin(), mine.end(), theirs.begin(), theirs.end());
    }
    // Inverters in front of a flop or a scan output are read through, since the scan path of
    // every QN cell has one and they would make up most of a cycle
    Tap tap(int node) const
    {
        Tap result{alias[node], false};
        while (!base.plain && model.op[result.node] == Op::Not && force_of[result.node] < 0 && !fixed(result.node)) {
            result.node = reduced(result.node)[0];
            result.invert = !result.invert;
        }
        return result;
    }

    bool is_seed(int node) const
    {
        return force_of[node] >= 0 || constants[node] != base.constants[node];
    }

    void restore_simplified()
    {
        for (int node : simplified_touched) {
            alias[node] = base.alias[node];
            reduced_begin[node] = base.reduced_begin[node];
            reduced_end[node] = base.reduced_end[node];
        }
        simplified_touched.clear();
        extension.clear();
    }

    void next_epoch()
    {
        if (++epoch == 0) {
            std::fill(queued.begin(), queued.end(), 0);
            std::fill(changed.begin(), changed.end(), 0);
            epoch = 1;
        }
    }
    void schedule(int node)
    {
        if (queued[node] == epoch)
            return;
        queued[node] = epoch;
        int level = model.level[node];
        buckets[level].push_back(node);
        low = std::min(low, level);
        high = std::max(high, level);
    }
    template <typename Visit>
    void drain(Visit visit)
    {
        for (int level = low; level <= high; ++level) {
            auto& bucket = buckets[level];
            for (size_t k = 0; k < bucket.size(); ++k)
                visit(bucket[k]);
            bucket.clear();
        }
        low = model.max_level + 1;
        high = -1;
    }

    const Machine& machine;
    const Model& model;
    const ShiftBase& base;
    const std::vector<int>& rank;
    uint64_t live_mask = all_bits;

    std::vector<int> force_of;
    std::vector<int> forced_nodes;
    std::vector<Force> forces;
    std::vector<Word3> constants;
    std::vector<int> constant_touched;
    std::vector<uint32_t> queued;
    std::vector<uint32_t> changed;
    uint32_t epoch = 0;
    std::vector<std::vector<int>> buckets;
    int low = 1 << 30;
    int high = -1;
    std::vector<uint32_t> stamp;
    uint32_t trace_epoch = 0;

    std::vector<int> alias;
    std::vector<int> reduced_begin;
    std::vector<int> reduced_end;
    std::vector<int> extension;
    std::vector<int> simplified_touched;
    std::vector<int> members;

    std::vector<int> local_of;
    std::vector<int> global_of;
    std::vector<Word3> values;
    std::vector<Step> steps;
    std::vector<int> fanins;
    struct ScanInput {
        int local;
        int force;
        int chain;
    };
    std::vector<ScanInput> inputs;

    int chain_of_scan_in(int node) const
    {
        for (int c = 0; c < model.chain_count(); ++c)
            if (machine.scan_in_of_chain[c] == node)
                return c;
        throw LoadError("scan input node " + std::to_string(node) + " belongs to no chain");
    }
    std::vector<Latch> latches;
    std::vector<Word3> latched;
    std::vector<Gated> watched;
    std::vector<std::pair<Word3, Word3>> edge;

    struct Delayed {
        int state;
        int head;
        int delay;
        uint64_t invert;
    };
    std::vector<int> heads;
    std::vector<int> head_of_latch;
    std::vector<Delayed> delayed;
    std::vector<int> delayed_of_latch;
    std::vector<Delayed> read_cells;
    std::vector<int> history_offset;
    std::vector<int> history_mask;
    std::vector<Word3> history;
    long long tick = 0;

    Word3 delayed_value(const Delayed& cell) const
    {
        const Word3& past = history[history_offset[cell.head] + ((tick - cell.delay) & history_mask[cell.head])];
        uint64_t swap = cell.invert;
        return {(past.one & ~swap) | (past.zero & swap), (past.zero & ~swap) | (past.one & swap)};
    }

    // Local ids of states come first, in latch order
    Word3 state_value(int local) const
    {
        if (local < int(delayed_of_latch.size()) && delayed_of_latch[local] >= 0)
            return delayed_value(delayed[delayed_of_latch[local]]);
        return values[local];
    }

    // A cell whose next value is another cell's state, with nothing but inverters between, holds that
    // cell's value of one cycle before. Most of a chain is like this, so each run of such cells keeps
    // the history of the cell at its head and is never latched itself.
    void build_delay_lines(int state_count)
    {
        int count = int(latches.size());
        std::vector<int> feed(count, -1);
        for (int i = 0; i < count; ++i)
            if (latches[i].force < 0 && latches[i].next < state_count)
                feed[i] = latches[i].next;

        // Head, delay and inversion of each fed cell, by walking its feed to a head
        std::vector<int> head(count, -2), delay(count, 0);
        std::vector<uint64_t> invert(count, 0);
        std::vector<int> path;
        for (int i = 0; i < count; ++i) {
            path.clear();
            int at = i;
            while (head[at] == -2 && feed[at] >= 0) {
                head[at] = -3;
                path.push_back(at);
                at = feed[at];
            }
            if (head[at] == -3) {
                // A ring of plain cells has no head, so every cell in it is latched
                for (int member : path) {
                    feed[member] = -1;
                    head[member] = member;
                }
                continue;
            }
            if (head[at] == -2)
                head[at] = at;
            for (auto step = path.rbegin(); step != path.rend(); ++step) {
                int member = *step, from = feed[member];
                head[member] = head[from];
                delay[member] = delay[from] + 1;
                invert[member] = invert[from] ^ latches[member].invert;
            }
        }

        heads.clear();
        head_of_latch.assign(count, -1);
        for (int i = 0; i < count; ++i)
            if (head[i] == i) {
                head_of_latch[i] = int(heads.size());
                heads.push_back(i);
            }
        latched.resize(heads.size());

        std::vector<int> longest(heads.size(), -1);
        for (int i = 0; i < count; ++i)
            if (head[i] != i)
                longest[head_of_latch[head[i]]] = std::max(longest[head_of_latch[head[i]]], delay[i]);
        history_offset.assign(heads.size(), 0);
        history_mask.assign(heads.size(), -1);
        int total = 0;
        for (size_t h = 0; h < heads.size(); ++h) {
            if (longest[h] < 0)
                continue;
            int size = 1;
            while (size < longest[h] + 1)
                size <<= 1;
            history_offset[h] = total;
            history_mask[h] = size - 1;
            total += size;
        }
        history.assign(total, Word3{});

        // Histories start from the values the cells hold now
        tick = 0;
        delayed.clear();
        delayed_of_latch.assign(count, -1);
        for (int i = 0; i < count; ++i) {
            int h = head_of_latch[head[i]];
            if (history_mask[h] < 0)
                continue;
            Word3 value = values[latches[i].state];
            uint64_t swap = invert[i];
            history[history_offset[h] + ((-delay[i]) & history_mask[h])] = {
                (value.one & ~swap) | (value.zero & swap), (value.zero & ~swap) | (value.one & swap)};
            if (head[i] != i) {
                delayed_of_latch[i] = int(delayed.size());
                delayed.push_back({latches[i].state, h, delay[i], invert[i]});
            }
        }

        // Cells that gates, outputs or heads read are copied out every cycle
        std::vector<uint8_t> read(count, 0);
        for (int fanin : fanins)
            if (fanin < count)
                read[fanin] = 1;
        for (auto& out : outputs)
            if (out.node < count)
                read[out.node] = 1;
        for (int h : heads)
            if (latches[h].next < count)
                read[latches[h].next] = 1;
        read_cells.clear();
        for (int i = 0; i < count; ++i)
            if (read[i] && delayed_of_latch[i] >= 0)
                read_cells.push_back(delayed[delayed_of_latch[i]]);
    }
    std::vector<Tap> outputs;
};

}  // namespace

std::vector<Pattern> integrity_patterns(const Machine& machine)
{
    const Model& model = machine.model;
    ShiftBase base = ShiftRunner::build_base(machine, false);
    ShiftRunner runner(machine, base);
    runner.start({});
    runner.prepare(all_bits, true);
    IntegrityStimulus stimulus{model.max_chain_length()};

    std::vector<Pattern> patterns(2);
    for (int cycle = 0; cycle < 2 * stimulus.chain_cycles; ++cycle) {
        runner.cycle(stimulus, cycle);
        runner.latch();
        if ((cycle + 1) % stimulus.chain_cycles)
            continue;
        Pattern& pattern = patterns[cycle / stimulus.chain_cycles];
        pattern.number = cycle / stimulus.chain_cycles;
        pattern.kind = "integrity";
        pattern.load.resize(model.chain_count());
        for (int c = 0; c < model.chain_count(); ++c) {
            auto& load = pattern.load[c];
            load.assign(model.chain_length(c), VX);
            for (int p = 0; p < model.chain_length(c); ++p) {
                const Flop& flop = model.flops[model.chains[c][p]];
                Word3 state = runner.node_value(flop.state);
                if (state.one & 1)
                    load[p] = int8_t(1 ^ int(flop.held));
                else if (state.zero & 1)
                    load[p] = int8_t(0 ^ int(flop.held));
                else
                    throw LoadError("integrity load leaves " + flop.instance + " unknown");
            }
        }
        pattern.unload = pattern.load;
    }
    return patterns;
}

std::vector<SerialResult> serial_simulate(const Machine& machine, const std::vector<int>& fault_ids, int threads,
                                          SerialStats& stats, bool plain)
{
    auto start_time = std::chrono::steady_clock::now();
    const Model& model = machine.model;
    ShiftBase base = ShiftRunner::build_base(machine, plain);
    const std::vector<int>& rank = base.rank;
    IntegrityStimulus stimulus{model.max_chain_length()};
    for (int id : fault_ids)
        if (model.fault(id).node < 0)
            throw LoadError("scan path fault " + std::to_string(id) + " has no node to simulate");
    int pool_size = std::max(1, threads);
    const int per_word = 63;
    auto parallel = [&](int jobs, const std::function<void(ShiftRunner&, int)>& body) {
        std::atomic<int> next_job{0};
        auto loop = [&]() {
            ShiftRunner runner(machine, base);
            for (int job = next_job++; job < jobs; job = next_job++)
                body(runner, job);
        };
        std::vector<std::thread> pool;
        for (int t = 1; t < pool_size; ++t)
            pool.emplace_back(loop);
        loop();
        for (auto& thread : pool)
            thread.join();
    };
    auto stuck_of = [&](const std::vector<int>& indices, int first, int count) {
        std::vector<std::pair<int, Force>> stuck;
        for (int k = 0; k < count; ++k) {
            const Fault& fault = model.fault(fault_ids[indices[first + k]]);
            uint64_t bit = uint64_t(1) << (k + 1);
            stuck.push_back({fault.node, {bit, fault.stuck ? bit : 0}});
        }
        return stuck;
    };
    auto live_of = [](int count) { return count == 63 ? all_bits : (uint64_t(1) << (count + 1)) - 1; };

    // Neighbouring sites share most of their cones, so words are filled in node order
    std::vector<int> sorted(fault_ids.size());
    std::iota(sorted.begin(), sorted.end(), 0);
    std::stable_sort(sorted.begin(), sorted.end(), [&](int a, int b) {
        return rank[model.fault(fault_ids[a]).node] < rank[model.fault(fault_ids[b]).node];
    });

    // A few faults (the scan enable tree near its root) make most of the design switch in every cycle.
    // They are found by their program size and given words of their own, so that they don't hold
    // 62 cheap faults to their cost.
    int good_size = 0;
    {
        ShiftRunner runner(machine, base);
        runner.start({});
        runner.prepare(1, false);
        good_size = runner.program_size();
    }
    int heavy_size = std::max(2 * good_size, model.node_count() / 20);
    int first_words = int((sorted.size() + per_word - 1) / per_word);
    std::vector<uint8_t> heavy(sorted.size(), 0);
    std::vector<int> first_sizes(first_words, 0);
    parallel(first_words, [&](ShiftRunner& runner, int word) {
        int first = word * per_word;
        int count = std::min(per_word, int(sorted.size()) - first);
        runner.start(stuck_of(sorted, first, count));
        runner.prepare(live_of(count), false);
        first_sizes[word] = runner.program_size();
        if (runner.program_size() <= heavy_size)
            return;
        for (int k = 0; k < count; ++k) {
            runner.start(stuck_of(sorted, first + k, 1));
            runner.prepare(3, false);
            heavy[first + k] = runner.program_size() > heavy_size;
        }
    });
    std::vector<int> grouped;
    for (size_t i = 0; i < sorted.size(); ++i)
        if (!heavy[i])
            grouped.push_back(sorted[i]);
    for (size_t i = 0; i < sorted.size(); ++i)
        if (heavy[i])
            grouped.push_back(sorted[i]);
    sorted = grouped;
    stats.heavy_faults = int(std::count(heavy.begin(), heavy.end(), 1));
    stats.good_program = good_size;
    int words = int((sorted.size() + per_word - 1) / per_word);

    // Largest programs first, so that none of them is left running alone at the end
    int cheap_words = int((sorted.size() - stats.heavy_faults) / per_word);
    std::vector<int> schedule(words);
    std::iota(schedule.begin(), schedule.end(), 0);
    auto estimate = [&](int word) { return word >= cheap_words ? INT_MAX : first_sizes[word]; };
    std::stable_sort(schedule.begin(), schedule.end(), [&](int a, int b) { return estimate(a) > estimate(b); });

    stats.setup_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_time).count();
    std::vector<SerialResult> results(fault_ids.size());
    stats.per_word.assign(words, WordStats{});
    std::atomic<int> next_word{0};
    std::vector<long long> node_cycles(pool_size, 0);
    std::vector<long long> cycles(pool_size, 0);

    auto work = [&](int thread) {
        ShiftRunner runner(machine, base);
        for (;;) {
            int job = next_word.fetch_add(1);
            if (job >= words)
                break;
            int word = schedule[job];
            auto word_start = std::chrono::steady_clock::now();
            int first = word * per_word;
            int count = std::min(per_word, int(sorted.size()) - first);
            runner.start(stuck_of(sorted, first, count));
            uint64_t pending = live_of(count) & ~uint64_t(1);
            runner.prepare(pending | 1, false);
            WordStats& word_stats = stats.per_word[word];
            word_stats.faults = count;
            word_stats.gates = runner.program_size();

            // Once half the copies are detected their cones are dropped from a program that is still large
            int prepared_count = __builtin_popcountll(pending);
            int last_cycle = -1;
            for (int cycle = 0; cycle < stimulus.total_cycles() && pending; ++cycle) {
                runner.cycle(stimulus, cycle);
                node_cycles[thread] += runner.program_size();
                ++cycles[thread];
                int phase = stimulus.phase(cycle);
                int shift = cycle % stimulus.chain_cycles;
                if (phase > 0)
                    for (int c = 0; c < model.chain_count(); ++c) {
                        if (shift >= model.chain_length(c))
                            continue;
                        Word3 out = runner.output(c);
                        uint64_t differ;
                        if (out.one & 1)
                            differ = out.zero;
                        else if (out.zero & 1)
                            differ = out.one;
                        else
                            continue;
                        uint64_t found = differ & pending;
                        while (found) {
                            int bit = __builtin_ctzll(found);
                            found &= found - 1;
                            SerialResult& result = results[sorted[first + bit - 1]];
                            result.cycle = cycle;
                            result.pattern = phase - 1;
                        }
                        pending &= ~differ;
                    }
                runner.latch();
                last_cycle = cycle;
                int left = __builtin_popcountll(pending);
                if (left && 2 * left <= prepared_count && runner.program_size() > heavy_size / 4 && !plain) {
                    runner.prepare(pending | 1, false);
                    prepared_count = left;
                }
            }
            word_stats.cycles = last_cycle + 1;
            word_stats.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - word_start).count();
        }
    };

    std::vector<std::thread> pool;
    for (int t = 1; t < pool_size; ++t)
        pool.emplace_back(work, t);
    work(0);
    for (auto& thread : pool)
        thread.join();

    stats.words = words;
    for (int t = 0; t < pool_size; ++t) {
        stats.node_cycles += node_cycles[t];
        stats.cycles += cycles[t];
    }
    stats.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_time).count();
    return results;
}

}  // namespace tre

namespace tre {

namespace {

// Held value of each chain cell when 0 is shifted in, and the scan_out pin against the held value
struct ChainPolarity {
    std::vector<std::vector<int8_t>> load;
    std::vector<std::vector<int8_t>> unload;
};

ChainPolarity probe_polarity(const Machine& machine, const ShiftBase& base, int shift)
{
    const Model& model = machine.model;
    ShiftRunner runner(machine, base);
    runner.start({});
    runner.prepare(1, true);
    int chains = model.chain_count();
    std::vector<int8_t> zeros(chains, V0);
    for (int cycle = 0; cycle < shift; ++cycle) {
        runner.cycle(zeros.data());
        runner.latch();
    }

    ChainPolarity polarity;
    polarity.load.resize(chains);
    polarity.unload.resize(chains);
    for (int c = 0; c < chains; ++c) {
        polarity.load[c].resize(model.chain_length(c));
        polarity.unload[c].resize(model.chain_length(c));
        for (int p = 0; p < model.chain_length(c); ++p) {
            const Flop& flop = model.flops[model.chains[c][p]];
            Word3 state = runner.node_value(flop.state);
            if (!((state.one | state.zero) & 1))
                throw LoadError("a shift of zeros leaves " + flop.instance + " unknown");
            polarity.load[c][p] = int8_t(int(state.one & 1) ^ int(flop.held));
        }
    }
    for (int cycle = 0; cycle < shift; ++cycle) {
        runner.cycle(zeros.data());
        for (int c = 0; c < chains; ++c) {
            int length = model.chain_length(c);
            if (cycle >= length)
                continue;
            Word3 out = runner.output(c);
            if (!((out.one | out.zero) & 1))
                throw LoadError("scan_out of chain " + std::to_string(c) + " unknown after a load of zeros");
            int position = length - 1 - cycle;
            polarity.unload[c][position] = int8_t(int(out.one & 1) ^ polarity.load[c][position]);
        }
        runner.latch();
    }
    return polarity;
}

// What the tester applies and expects in one load_unload: shift cycle major, chain minor
struct ScanStep {
    std::vector<int8_t> scan_in;
    std::vector<int8_t> expect;
};

void scan_step(const Model& model, const ChainPolarity& polarity, const PatternSet& set, int shift, int load,
               int unload, ScanStep& step)
{
    int chains = model.chain_count();
    step.scan_in.assign(size_t(shift) * chains, V0);
    step.expect.assign(size_t(shift) * chains, VX);
    for (int c = 0; c < chains; ++c) {
        int length = model.chain_length(c);
        if (load >= 0) {
            const Pattern& pattern = set.patterns[load];
            for (int p = 0; p < length; ++p) {
                int8_t held = pattern.load[c][p];
                if (held == VX)
                    throw LoadError("pattern " + std::to_string(pattern.number) + " has an unfilled load bit");
                step.scan_in[size_t(shift - 1 - p) * chains + c] = int8_t(held ^ polarity.load[c][p]);
            }
        }
        if (unload >= 0) {
            const Pattern& pattern = set.patterns[unload];
            if (int(pattern.unload[c].size()) != length)
                throw LoadError("pattern " + std::to_string(pattern.number) + " has no unload of chain " +
                                std::to_string(c));
            for (int p = 0; p < length; ++p) {
                int8_t held = pattern.unload[c][p];
                if (held != VX)
                    step.expect[size_t(length - 1 - p) * chains + c] = int8_t(held ^ polarity.unload[c][p]);
            }
        }
    }
}

struct TesterWord {
    std::unique_ptr<ShiftRunner> runner;
    int first = 0;
    int count = 0;
    uint64_t pending = 0;
    uint64_t detecting = 0;
    int prepared = 0;
    int next_step = 0;
    bool busy = false;
    bool done = false;
    long long node_cycles = 0;
    long long captures = 0;
    std::vector<Word3> full;
};

// Per fault, by pattern index: detection, unknown bits so far, and where they first showed
struct TesterTrace {
    int detected_at = -1;
    int first_unknown_at = -1;
    std::vector<std::pair<int, long>> unknown_after;
};

}  // namespace

TesterRun tester_simulate(const Machine& machine, const std::vector<int>& fault_ids, const PatternSet& set,
                          const TesterOptions& options, void (*progress)(int graded, int detected, double seconds))
{
    auto start_time = std::chrono::steady_clock::now();
    auto elapsed = [&]() { return std::chrono::duration<double>(std::chrono::steady_clock::now() - start_time).count(); };
    const Model& model = machine.model;
    ShiftBase base = ShiftRunner::build_base(machine, options.plain);
    const std::vector<int>& rank = base.rank;
    int shift = model.max_chain_length();
    int chains = model.chain_count();
    for (int id : fault_ids)
        if (model.fault(id).node < 0)
            throw LoadError("scan path fault " + std::to_string(id) + " has no node to simulate");
    if (set.patterns.empty())
        throw LoadError("no patterns to shift");
    int total = int(set.patterns.size());
    int limit = options.max_patterns > 0 ? std::min(total, options.max_patterns) : total;
    ChainPolarity polarity = probe_polarity(machine, base, shift);
    std::vector<Gated> gated = gated_flops(model);

    // Words in node order, with the few faults that make most of the design switch in words of their own
    const int per_word = 63;
    std::vector<int> sorted(fault_ids.size());
    std::iota(sorted.begin(), sorted.end(), 0);
    std::stable_sort(sorted.begin(), sorted.end(), [&](int a, int b) {
        return rank[model.fault(fault_ids[a]).node] < rank[model.fault(fault_ids[b]).node];
    });
    auto stuck_of = [&](int first, int count) {
        std::vector<std::pair<int, Force>> stuck;
        for (int k = 0; k < count; ++k) {
            const Fault& fault = model.fault(fault_ids[sorted[first + k]]);
            uint64_t bit = uint64_t(1) << (k + 1);
            stuck.push_back({fault.node, {bit, fault.stuck ? bit : 0}});
        }
        return stuck;
    };
    auto live_of = [](int count) { return count == 63 ? all_bits : (uint64_t(1) << (count + 1)) - 1; };
    int pool_size = std::max(1, options.threads);
    auto parallel = [&](int jobs, const std::function<void(int)>& body) {
        std::atomic<int> next_job{0};
        std::string error;
        std::mutex error_lock;
        auto loop = [&]() {
            for (int job = next_job++; job < jobs; job = next_job++) {
                try {
                    body(job);
                } catch (const std::exception& caught) {
                    std::lock_guard<std::mutex> guard(error_lock);
                    if (error.empty())
                        error = caught.what();
                    next_job = jobs;
                }
            }
        };
        std::vector<std::thread> pool;
        for (int t = 1; t < std::min(pool_size, jobs); ++t)
            pool.emplace_back(loop);
        loop();
        for (auto& thread : pool)
            thread.join();
        if (!error.empty())
            throw LoadError(error);
    };

    int good_size = 0;
    {
        ShiftRunner runner(machine, base);
        runner.start({});
        runner.prepare(1, true);
        good_size = runner.program_size();
    }
    int heavy_size = std::max(2 * good_size, model.node_count() / 20);
    std::vector<uint8_t> heavy(sorted.size(), 0);
    {
        int first_words = int((sorted.size() + per_word - 1) / per_word);
        parallel(first_words, [&](int word) {
            ShiftRunner runner(machine, base);
            int first = word * per_word;
            int count = std::min(per_word, int(sorted.size()) - first);
            runner.start(stuck_of(first, count));
            runner.prepare(live_of(count), true);
            if (runner.program_size() <= heavy_size)
                return;
            for (int k = 0; k < count; ++k) {
                runner.start(stuck_of(first + k, 1));
                runner.prepare(3, true);
                heavy[first + k] = runner.program_size() > heavy_size;
            }
        });
    }
    std::vector<int> grouped;
    for (size_t i = 0; i < sorted.size(); ++i)
        if (!heavy[i])
            grouped.push_back(sorted[i]);
    for (size_t i = 0; i < sorted.size(); ++i)
        if (heavy[i])
            grouped.push_back(sorted[i]);
    sorted = grouped;

    TesterRun run;
    run.gated_flops = int(gated.size());
    run.heavy_faults = int(std::count(heavy.begin(), heavy.end(), 1));
    run.results.assign(fault_ids.size(), TesterResult{});
    run.new_per_pattern.assign(total, 0);

    // Every copy starts with the chains unknown and the flops outside them settled, then takes the setup pulses
    std::vector<std::pair<int, Word3>> outside;
    for (auto& flop : model.flops)
        if (flop.chain < 0)
            outside.push_back({flop.state, machine.settled[flop.index]});
    int word_count = int((sorted.size() + per_word - 1) / per_word);
    std::vector<TesterWord> words(word_count);
    std::vector<int8_t> zeros(chains, V0);
    parallel(word_count, [&](int w) {
        TesterWord& word = words[w];
        word.first = w * per_word;
        word.count = std::min(per_word, int(sorted.size()) - word.first);
        word.runner.reset(new ShiftRunner(machine, base));
        word.runner->gated = &gated;
        word.pending = live_of(word.count) & ~uint64_t(1);
        word.prepared = word.count;
        word.runner->start(stuck_of(word.first, word.count));
        word.runner->prepare(word.pending | 1, true);
        word.runner->set_states(outside);
        for (int pulse = 0; pulse < options.setup_pulses; ++pulse) {
            word.runner->cycle(zeros.data());
            if (word.runner->has_watched())
                word.runner->record_gates();
            word.runner->latch();
            if (word.runner->has_watched())
                word.runner->unknown_clocks();
        }
    });
    run.words = word_count;
    run.setup_seconds = elapsed();

    // Step k shifts in the load of pattern k while pattern k - 1 is unloaded, after the capture of k - 1.
    // Words go at their own pace, up to a window ahead of the slowest, and a pattern's count of new
    // detections is complete once every word has unloaded it.
    std::vector<TesterTrace> traces(fault_ids.size());
    std::vector<int> found_at(total, 0);
    const int window = 32;
    int stop_at = -1;
    int checked = -1;
    int last_gain = -1;
    int detected = 0;
    std::mutex lock;
    std::condition_variable wake;
    std::string error;

    auto run_step = [&](TesterWord& word, int k, ScanStep& step) {
        ShiftRunner& runner = *word.runner;
        int load = k < total ? k : -1;
        int unload = k - 1;
        scan_step(model, polarity, set, shift, load, unload, step);
        if (unload >= 0 && set.patterns[unload].kind != "integrity") {
            const Pattern& pattern = set.patterns[unload];
            runner.capture(pattern.tms, pattern.tdi, word.full);
            ++word.captures;
        }
        for (int cycle = 0; cycle < shift; ++cycle) {
            runner.cycle(&step.scan_in[size_t(cycle) * chains]);
            word.node_cycles += runner.program_size();
            if (unload >= 0) {
                uint64_t watch = word.pending | word.detecting;
                for (int c = 0; c < chains; ++c) {
                    int8_t wanted = step.expect[size_t(cycle) * chains + c];
                    if (wanted == VX)
                        continue;
                    Word3 out = runner.output(c);
                    if (!((wanted == V1 ? out.one : out.zero) & 1))
                        throw LoadError("the fault-free machine unloads pattern " +
                                        std::to_string(set.patterns[unload].number) + " chain " + std::to_string(c) +
                                        " cycle " + std::to_string(cycle) + " unlike the pattern set");
                    uint64_t differ = (wanted == V1 ? out.zero : out.one) & watch;
                    uint64_t unknown = ~(out.one | out.zero) & watch;
                    while (differ) {
                        int bit = __builtin_ctzll(differ);
                        differ &= differ - 1;
                        int index = sorted[word.first + bit - 1];
                        TesterResult& result = run.results[index];
                        if ((word.pending >> bit) & 1) {
                            traces[index].detected_at = unload;
                            result.cycle = cycle;
                            result.chain = c;
                            result.position = model.chain_length(c) - 1 - cycle;
                            word.pending &= ~(uint64_t(1) << bit);
                            word.detecting |= uint64_t(1) << bit;
                        }
                        ++result.wrong;
                    }
                    while (unknown) {
                        int bit = __builtin_ctzll(unknown);
                        unknown &= unknown - 1;
                        int index = sorted[word.first + bit - 1];
                        if (traces[index].first_unknown_at < 0)
                            traces[index].first_unknown_at = unload;
                        ++run.results[index].unknown;
                    }
                }
            }
            if (runner.has_watched())
                runner.record_gates();
            runner.latch();
            if (runner.has_watched())
                runner.unknown_clocks();
        }

        // The fault-free copy must hold exactly the load
        if (load >= 0)
            for (auto& flop : model.flops) {
                if (flop.chain < 0)
                    continue;
                int8_t held = set.patterns[load].load[flop.chain][flop.position];
                Word3 state = runner.node_value(flop.state);
                uint64_t bit = (held ^ int(flop.held)) ? state.one : state.zero;
                if (!(bit & 1))
                    throw LoadError("the fault-free machine does not hold the load of pattern " +
                                    std::to_string(set.patterns[load].number) + " in " + flop.instance);
            }

        if (unload >= 0)
            for (int bit = 1; bit <= word.count; ++bit) {
                int index = sorted[word.first + bit - 1];
                long unknown = run.results[index].unknown;
                auto& after = traces[index].unknown_after;
                if (unknown && (after.empty() || after.back().second != unknown))
                    after.push_back({unload, unknown});
            }
        int found = __builtin_popcountll(word.detecting);
        word.detecting = 0;
        int left = __builtin_popcountll(word.pending);
        if (left && 2 * left <= word.prepared && !options.plain) {
            runner.prepare(word.pending | 1, true);
            word.prepared = left;
        }
        return found;
    };

    // Patterns whose counts are complete extend the curve, and the stop rule is tried on each. Called
    // with the lock held.
    auto advance = [&]() {
        int frontier = INT_MAX;
        for (auto& word : words)
            if (!word.done)
                frontier = std::min(frontier, word.next_step);
        int complete = frontier == INT_MAX ? total : std::min(total, frontier - 1);
        for (int u = checked + 1; u < complete && stop_at < 0; ++u) {
            checked = u;
            detected += found_at[u];
            if (found_at[u])
                last_gain = u;
            if (progress)
                progress(u + 1, detected, elapsed());
            bool rule = options.stop_after > 0 && u - last_gain >= options.stop_after;
            if (u + 1 >= limit || rule || detected == int(fault_ids.size())) {
                stop_at = u;
                run.stopped_by_rule = rule;
            }
        }
    };

    auto worker = [&]() {
        ScanStep step;
        std::unique_lock<std::mutex> guard(lock);
        for (;;) {
            if (!error.empty() || stop_at >= 0)
                break;
            int frontier = INT_MAX;
            for (auto& word : words)
                if (!word.done)
                    frontier = std::min(frontier, word.next_step);
            TesterWord* chosen = nullptr;
            for (auto& word : words)
                if (!word.done && !word.busy && word.next_step <= frontier + window &&
                    (!chosen || word.next_step < chosen->next_step))
                    chosen = &word;
            bool anyone_busy = std::any_of(words.begin(), words.end(), [](const TesterWord& word) { return word.busy; });
            if (!chosen) {
                if (!anyone_busy)
                    break;
                wake.wait(guard);
                continue;
            }
            chosen->busy = true;
            int k = chosen->next_step;
            guard.unlock();
            int found = 0;
            try {
                found = run_step(*chosen, k, step);
            } catch (const std::exception& caught) {
                guard.lock();
                if (error.empty())
                    error = caught.what();
                chosen->busy = false;
                wake.notify_all();
                break;
            }
            guard.lock();
            chosen->busy = false;
            if (k >= 1)
                found_at[k - 1] += found;
            chosen->next_step = k + 1;
            if (!chosen->pending || k >= total)
                chosen->done = true;
            advance();
            wake.notify_all();
        }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < pool_size; ++t)
        pool.emplace_back(worker);
    worker();
    for (auto& thread : pool)
        thread.join();
    if (!error.empty())
        throw LoadError(error);
    if (stop_at < 0)
        throw LoadError("the serial grade ended without a last pattern");

    // Words that ran past the last pattern give back what they saw after it
    run.graded = stop_at + 1;
    run.new_per_pattern.assign(run.graded, 0);
    for (size_t i = 0; i < traces.size(); ++i) {
        TesterTrace& trace = traces[i];
        TesterResult& result = run.results[i];
        if (trace.detected_at > stop_at) {
            trace.detected_at = -1;
            result = TesterResult{};
        }
        long unknown = 0;
        for (auto& entry : trace.unknown_after)
            if (entry.first <= stop_at)
                unknown = entry.second;
        result.unknown = unknown;
        if (trace.first_unknown_at >= 0 && trace.first_unknown_at <= stop_at)
            result.first_unknown = set.patterns[trace.first_unknown_at].number;
        if (trace.detected_at >= 0) {
            result.pattern = set.patterns[trace.detected_at].number;
            ++run.new_per_pattern[trace.detected_at];
        }
    }
    for (auto& word : words) {
        run.node_cycles += word.node_cycles;
        run.captures += word.captures;
    }
    run.seconds = elapsed();
    return run;
}

}  // namespace tre
