#include "sat.h"

#include <z3++.h>

#include <algorithm>
#include <atomic>
#include <charconv>
#include <chrono>
#include <queue>
#include <thread>

namespace tre {

const Miter detect_miter = {"detect", 0, ChainNext};

const Miter class_miters[5] = {
    {"RE", AllUnknowns, AllSinks},
    {"UM", MacroOutputs, ChainNext | MacroInputs},
    {"UB", BoundaryInputs, ChainNext},
    {"UO", 0, ChainNext | FunctionalOutputs | TdoOutput},
    {"UN", OutsideFlops, ChainNext | OutsideNext},
};

namespace {

bool known(int8_t value)
{
    return value == V0 || value == V1;
}

bool starts_with(const std::string& text, const char* prefix)
{
    return text.compare(0, std::char_traits<char>::length(prefix), prefix) == 0;
}

bool is_source(Op op)
{
    return op == Op::Input || op == Op::Const || op == Op::Unknown || op == Op::State;
}

}  // namespace

SatCircuit::SatCircuit(const Model& source) : model(source)
{
    int count = model.node_count();
    rank.assign(count, 0);
    for (int i = 0; i < count; ++i)
        rank[model.order[i]] = i;

    // Sources under the capture constants
    kind.assign(count, Gate);
    group.assign(count, 0);
    for (auto& input : model.inputs) {
        switch (input.role) {
        case Role::TestMode:
        case Role::TrstN:
        case Role::RstN:
            kind[input.node] = One;
            break;
        case Role::ScanEn:
        case Role::ScanIn:
            kind[input.node] = Zero;
            break;
        case Role::Tms:
        case Role::Tdi:
            kind[input.node] = Free;
            tms_tdi.push_back(input.node);
            break;
        case Role::ScanClk:
        case Role::Tck:
        case Role::Functional:
            kind[input.node] = Unknown;
            group[input.node] = BoundaryInputs;
            break;
        }
    }
    for (auto& constant : model.constants)
        kind[constant.node] = constant.value ? One : Zero;
    for (auto& unknown : model.unknowns) {
        kind[unknown.node] = Unknown;
        group[unknown.node] = MacroOutputs;
    }
    // A flop outside the chains that the model settled into a constant keeps that constant
    for (auto& flop : model.flops) {
        if (flop.chain >= 0) {
            kind[flop.state] = Free;
        } else if (model.op[flop.state] == Op::State) {
            kind[flop.state] = Unknown;
            group[flop.state] = OutsideFlops;
        }
    }

    // Sinks
    sinks.assign(count, 0);
    for (auto& flop : model.flops)
        sinks[flop.next] |= flop.chain >= 0 ? ChainNext : OutsideNext;
    for (auto& output : model.outputs) {
        if (starts_with(output.port, "scan_out"))
            sinks[output.node] |= ScanOutputs;
        else if (output.port == "tdo")
            sinks[output.node] |= TdoOutput;
        else
            sinks[output.node] |= FunctionalOutputs;
    }
    for (auto& pin : model.macro_pins)
        sinks[pin.node] |= MacroInputs;

    // Values that hold whatever the pattern and the unknowns are, and the unknowns each node can see
    fixed.assign(count, VX);
    unknown_groups.assign(count, 0);
    std::vector<Value> buffer;
    for (int node : model.order) {
        Op op = model.op[node];
        if (is_source(op)) {
            fixed[node] = kind[node] == Zero ? V0 : kind[node] == One ? V1 : VX;
            unknown_groups[node] = group[node];
            continue;
        }
        buffer.clear();
        for (int fanin : model.fanins(node)) {
            buffer.push_back(fixed[fanin]);
            unknown_groups[node] |= unknown_groups[fanin];
        }
        fixed[node] = eval_gate(op, buffer.data(), int(buffer.size()));
        if (fixed[node] != VX)
            unknown_groups[node] = 0;
    }
}

std::string SatCircuit::source_name(int node) const
{
    if (model.op[node] == Op::State)
        return std::to_string(model.flop_of_state[node]);
    int input = model.input_of_node[node];
    if (input >= 0)
        return model.inputs[input].role == Role::Tms ? "tms" : "tdi";
    return "node" + std::to_string(node);
}

// Cube check

CubeCheck::CubeCheck(const SatCircuit& circuit) : circuit_(circuit)
{
    int count = circuit.model.node_count();
    good_.assign(count, VX);
    faulty_.assign(count, -1);
    queued_.assign(count, 0);
}

void CubeCheck::load(const Cube& cube)
{
    const Model& model = circuit_.model;
    std::vector<int8_t> given(model.node_count(), -1);
    for (auto& bit : cube)
        given[bit.first] = bit.second;

    std::vector<Value> buffer;
    for (int node : model.order) {
        Op op = model.op[node];
        if (!is_source(op)) {
            buffer.clear();
            for (int fanin : model.fanins(node))
                buffer.push_back(good_[fanin]);
            good_[node] = eval_gate(op, buffer.data(), int(buffer.size()));
            continue;
        }
        switch (circuit_.kind[node]) {
        case SatCircuit::Zero:
            good_[node] = V0;
            break;
        case SatCircuit::One:
            good_[node] = V1;
            break;
        case SatCircuit::Free:
            good_[node] = given[node] < 0 ? VX : Value(given[node]);
            break;
        default:
            good_[node] = VX;
            break;
        }
    }
}

// Event-driven faulty machine from the site; detected when a chain cell's next is known in both and differs
bool CubeCheck::detects(int site, int stuck)
{
    const Model& model = circuit_.model;
    if (good_[site] == Value(stuck))
        return false;

    using Entry = std::pair<int, int>;
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> pending;
    bool detected = false;
    std::vector<Value> buffer;

    faulty_[site] = int8_t(stuck);
    touched_.push_back(site);
    auto visible = [&](int node) {
        return (circuit_.sinks[node] & ChainNext) && good_[node] != VX && faulty_[node] != VX &&
               faulty_[node] != good_[node];
    };
    auto schedule = [&](int node) {
        for (int fanout : model.fanouts(node)) {
            if (queued_[fanout])
                continue;
            queued_[fanout] = 1;
            touched_.push_back(fanout);
            pending.push({circuit_.rank[fanout], fanout});
        }
    };
    detected = visible(site);
    schedule(site);

    while (!pending.empty() && !detected) {
        int node = pending.top().second;
        pending.pop();
        buffer.clear();
        for (int fanin : model.fanins(node))
            buffer.push_back(faulty_[fanin] >= 0 ? Value(faulty_[fanin]) : good_[fanin]);
        Value value = eval_gate(model.op[node], buffer.data(), int(buffer.size()));
        if (value == good_[node])
            continue;
        faulty_[node] = value;
        if (visible(node))
            detected = true;
        schedule(node);
    }

    for (int node : touched_) {
        faulty_[node] = -1;
        queued_[node] = 0;
    }
    touched_.clear();
    return detected;
}

namespace {

// Literals are signed variable numbers; the two constants lie outside any variable range
constexpr int literal_true = 1 << 30;
constexpr int literal_false = -literal_true;

struct Rail {
    int high;
    int low;
};

const Rail rail_one{literal_true, literal_false};
const Rail rail_zero{literal_false, literal_true};
const Rail rail_unknown{literal_false, literal_false};

// Clauses in DIMACS form, the cheapest way to hand a large formula to the solver
class Cnf {
public:
    void clear()
    {
        variables_ = 0;
        clauses_ = 0;
        body_.clear();
        contradiction_ = false;
    }
    int fresh() { return ++variables_; }
    bool contradiction() const { return contradiction_; }
    int variables() const { return variables_; }

    void add(std::initializer_list<int> literals) { add(literals.begin(), literals.end()); }

    template <typename Iterator>
    void add(Iterator first, Iterator last)
    {
        size_t mark = body_.size();
        bool any = false;
        for (auto it = first; it != last; ++it) {
            if (*it == literal_true) {
                body_.resize(mark);
                return;
            }
            if (*it == literal_false)
                continue;
            append(*it);
            any = true;
        }
        if (!any)
            contradiction_ = true;
        body_ += "0\n";
        ++clauses_;
    }

    int all_of(std::vector<int>& literals)
    {
        size_t kept = 0;
        for (int literal : literals) {
            if (literal == literal_false)
                return literal_false;
            if (literal != literal_true)
                literals[kept++] = literal;
        }
        literals.resize(kept);
        if (kept == 0)
            return literal_true;
        if (kept == 1)
            return literals[0];
        int result = fresh();
        for (int literal : literals)
            add({-result, literal});
        for (int& literal : literals)
            literal = -literal;
        literals.push_back(result);
        add(literals.begin(), literals.end());
        return result;
    }

    int any_of(std::vector<int>& literals)
    {
        for (int& literal : literals)
            literal = -literal;
        return -all_of(literals);
    }

    int both(int a, int b)
    {
        std::vector<int> pair{a, b};
        return all_of(pair);
    }

    int either(int a, int b)
    {
        std::vector<int> pair{a, b};
        return any_of(pair);
    }

    int differ(int a, int b)
    {
        if (a == literal_true || a == literal_false)
            return a == literal_true ? -b : b;
        if (b == literal_true || b == literal_false)
            return b == literal_true ? -a : a;
        int result = fresh();
        add({-result, a, b});
        add({-result, -a, -b});
        add({result, -a, b});
        add({result, a, -b});
        return result;
    }

    std::string text() const
    {
        return "p cnf " + std::to_string(variables_) + " " + std::to_string(clauses_) + "\n" + body_;
    }

private:
    void append(int literal)
    {
        char digits[16];
        auto end = std::to_chars(digits, digits + sizeof digits, literal).ptr;
        body_.append(digits, end);
        body_ += ' ';
    }

    int variables_ = 0;
    long clauses_ = 0;
    std::string body_;
    bool contradiction_ = false;
};

struct Query {
    const Miter* miter = &detect_miter;
    uint64_t limit = 0;

    // How many reachable sinks to observe (0: all), and the largest cone worth a solver (0: any)
    int sink_limit = 0;
    int cone_limit = 0;

    // Good values that hold for every completion of the bits a pattern has taken already
    const std::vector<Value>* implied = nullptr;

    Cube* found = nullptr;
};

// One target's cone and its solver, inside a context that lives for one batch
class Encoder {
public:
    Encoder(const SatCircuit& circuit, const SatSettings& settings)
        : circuit_(circuit), model_(circuit.model), settings_(settings),
          boolean_(context_.bool_sort())
    {
        int count = model_.node_count();
        reached_.assign(count, 0);
        live_.assign(count, 0);
        on_path_.assign(count, 0);
        chosen_.assign(count, 0);
        faulty_fixed_.assign(count, VX);
        local_.assign(count, -1);
    }

    SatCall solve(const Fault& fault, const Query& query);

private:
    void clear();
    void build_cone(int site, int stuck, const Miter& miter);
    template <typename FaninRail>
    Rail encode_binary(int node, FaninRail&& fanin_rail);
    template <typename FaninRail>
    Rail encode_gate(int node, FaninRail&& fanin_rail);
    void cone_values(const std::vector<int8_t>& source_value, int stuck);
    void evaluate(int i, const std::vector<int8_t>& source_value, int stuck, Value& good, Value& faulty);
    bool visible(int i) const;
    bool try_unknown(int source, std::vector<int8_t>& source_value, int stuck);
    void index_cone_fanouts();

    const SatCircuit& circuit_;
    const Model& model_;
    const SatSettings& settings_;
    z3::context context_;
    z3::sort boolean_;
    Cnf cnf_;

    std::vector<int8_t> reached_;
    std::vector<int8_t> live_;
    std::vector<int8_t> on_path_;
    std::vector<int8_t> chosen_;
    int sink_limit_ = 0;
    int reachable_sinks_ = 0;
    std::vector<int8_t> faulty_fixed_;
    std::vector<int> local_;
    std::vector<int> forward_;
    std::vector<int8_t> faulty_local_;
    std::vector<int> cone_;
    std::vector<int> observed_;
    int site_ = -1;
    uint64_t effort_seen_ = 0;
    const std::vector<Value>* implied_ = nullptr;

    std::vector<Value> good_value_;
    std::vector<Value> faulty_value_;
    std::vector<Value> buffer_;
    std::vector<int> local_fanout_offset_;
    std::vector<int> local_fanouts_;
    std::vector<int8_t> observed_local_;
    std::vector<int8_t> queued_local_;
    int detecting_ = 0;
};

void Encoder::clear()
{
    for (int node : forward_) {
        reached_[node] = 0;
        live_[node] = 0;
        on_path_[node] = 0;
        chosen_[node] = 0;
        faulty_fixed_[node] = VX;
    }
    for (int node : cone_)
        local_[node] = -1;
    forward_.clear();
    cone_.clear();
    observed_.clear();
    faulty_local_.clear();
}

void Encoder::build_cone(int site, int stuck, const Miter& miter)
{
    const std::vector<Value>& implied = *implied_;
    clear();
    site_ = site;

    // Fanout cone, dropping nodes that the test constants hold equal in both machines
    using Entry = std::pair<int, int>;
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> pending;
    std::vector<Value> buffer;
    reached_[site] = 1;
    pending.push({circuit_.rank[site], site});
    while (!pending.empty()) {
        int node = pending.top().second;
        pending.pop();
        forward_.push_back(node);
        Value value;
        if (node == site) {
            value = Value(stuck);
        } else {
            buffer.clear();
            for (int fanin : model_.fanins(node))
                buffer.push_back(reached_[fanin] ? Value(faulty_fixed_[fanin]) : implied[fanin]);
            value = eval_gate(model_.op[node], buffer.data(), int(buffer.size()));
        }
        faulty_fixed_[node] = value;
        if (known(value) && value == implied[node])
            continue;
        live_[node] = 1;
        for (int fanout : model_.fanouts(node)) {
            if (reached_[fanout])
                continue;
            reached_[fanout] = 1;
            pending.push({circuit_.rank[fanout], fanout});
        }
    }

    // Sinks the fault can reach; a few shallow ones first keep the cone small for wide fanouts
    for (int node : forward_)
        if (live_[node] && (circuit_.sinks[node] & miter.sinks))
            observed_.push_back(node);
    reachable_sinks_ = int(observed_.size());
    if (sink_limit_ > 0 && int(observed_.size()) > sink_limit_) {
        std::stable_sort(observed_.begin(), observed_.end(),
                         [&](int a, int b) { return model_.level[a] < model_.level[b]; });
        observed_.resize(sink_limit_);
        std::sort(observed_.begin(), observed_.end(),
                  [&](int a, int b) { return circuit_.rank[a] < circuit_.rank[b]; });
    }
    if (observed_.empty())
        return;
    for (int node : observed_)
        chosen_[node] = 1;

    // Live nodes on a path to a chosen sink carry the faulty machine
    for (auto it = forward_.rbegin(); it != forward_.rend(); ++it) {
        int node = *it;
        if (!live_[node])
            continue;
        bool onward = chosen_[node];
        for (int fanout : model_.fanouts(node))
            if (reached_[fanout] && on_path_[fanout])
                onward = true;
        on_path_[node] = onward;
    }

    // Good cone of the observed sinks
    std::vector<int> stack(observed_.begin(), observed_.end());
    for (int node : observed_)
        local_[node] = 0;
    cone_.assign(observed_.begin(), observed_.end());
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (is_source(model_.op[node]))
            continue;
        if (known(implied[node]) && !on_path_[node])
            continue;
        for (int fanin : model_.fanins(node)) {
            if (local_[fanin] >= 0)
                continue;
            local_[fanin] = 0;
            cone_.push_back(fanin);
            stack.push_back(fanin);
        }
    }
    std::sort(cone_.begin(), cone_.end(), [&](int a, int b) { return circuit_.rank[a] < circuit_.rank[b]; });
    faulty_local_.assign(cone_.size(), 0);
    for (size_t i = 0; i < cone_.size(); ++i) {
        local_[cone_[i]] = int(i);
        faulty_local_[i] = on_path_[cone_[i]];
    }
}

// Two-valued gate, for nodes that no unknown source reaches
template <typename FaninRail>
Rail Encoder::encode_binary(int node, FaninRail&& fanin_rail)
{
    Op op = model_.op[node];
    std::vector<int> values;
    for (int fanin : model_.fanins(node))
        values.push_back(fanin_rail(fanin).high);
    int value = values[0];
    switch (op) {
    case Op::Buf:
    case Op::Not:
        break;
    case Op::And:
    case Op::Nand:
        value = cnf_.all_of(values);
        break;
    case Op::Or:
    case Op::Nor:
        value = cnf_.any_of(values);
        break;
    case Op::Xor:
    case Op::Xnor:
        for (size_t k = 1; k < values.size(); ++k)
            value = cnf_.differ(value, values[k]);
        break;
    default:
        throw std::logic_error("encode_binary on a source node");
    }
    if (op == Op::Not || op == Op::Nand || op == Op::Nor || op == Op::Xnor)
        value = -value;
    return {value, -value};
}

// Dual-rail gate: high is "known 1", low is "known 0", and never both
template <typename FaninRail>
Rail Encoder::encode_gate(int node, FaninRail&& fanin_rail)
{
    Op op = model_.op[node];
    auto fanins = model_.fanins(node);

    if (op == Op::Xor || op == Op::Xnor) {
        Rail sum = fanin_rail(fanins[0]);
        for (int k = 1; k < fanins.size(); ++k) {
            const Rail& next = fanin_rail(fanins[k]);
            int one = cnf_.either(cnf_.both(sum.high, next.low), cnf_.both(sum.low, next.high));
            int zero = cnf_.either(cnf_.both(sum.high, next.high), cnf_.both(sum.low, next.low));
            sum = {one, zero};
        }
        return op == Op::Xnor ? Rail{sum.low, sum.high} : sum;
    }

    std::vector<int> highs;
    std::vector<int> lows;
    for (int fanin : fanins) {
        const Rail& rail = fanin_rail(fanin);
        highs.push_back(rail.high);
        lows.push_back(rail.low);
    }
    switch (op) {
    case Op::Buf:
        return {highs[0], lows[0]};
    case Op::Not:
        return {lows[0], highs[0]};
    case Op::And:
        return {cnf_.all_of(highs), cnf_.any_of(lows)};
    case Op::Nand:
        return {cnf_.any_of(lows), cnf_.all_of(highs)};
    case Op::Or:
        return {cnf_.any_of(highs), cnf_.all_of(lows)};
    case Op::Nor:
        return {cnf_.all_of(lows), cnf_.any_of(highs)};
    default:
        throw std::logic_error("encode_gate on a source node");
    }
}

// Three-valued values over the cone, both machines
void Encoder::cone_values(const std::vector<int8_t>& source_value, int stuck)
{
    int size = int(cone_.size());
    good_value_.assign(size, VX);
    faulty_value_.assign(size, VX);
    for (int i = 0; i < size; ++i)
        evaluate(i, source_value, stuck, good_value_[i], faulty_value_[i]);
    detecting_ = 0;
    for (int node : observed_)
        detecting_ += visible(local_[node]);
}

void Encoder::evaluate(int i, const std::vector<int8_t>& source_value, int stuck, Value& good, Value& faulty)
{
    int node = cone_[i];
    Op op = model_.op[node];
    buffer_.clear();
    if (known((*implied_)[node]))
        good = (*implied_)[node];
    else if (is_source(op))
        good = Value(source_value[i]);
    else {
        for (int fanin : model_.fanins(node))
            buffer_.push_back(good_value_[local_[fanin]]);
        good = eval_gate(op, buffer_.data(), int(buffer_.size()));
    }
    if (!faulty_local_[i]) {
        faulty = good;
        return;
    }
    if (node == site_) {
        faulty = Value(stuck);
        return;
    }
    buffer_.clear();
    for (int fanin : model_.fanins(node))
        buffer_.push_back(faulty_value_[local_[fanin]]);
    faulty = eval_gate(op, buffer_.data(), int(buffer_.size()));
}

bool Encoder::visible(int i) const
{
    return good_value_[i] != VX && faulty_value_[i] != VX && good_value_[i] != faulty_value_[i];
}

// Sets one source to X and follows the change; undoes it and returns false when the fault is lost
bool Encoder::try_unknown(int source, std::vector<int8_t>& source_value, int stuck)
{
    struct Change {
        int index;
        Value good;
        Value faulty;
        bool seen;
    };
    std::vector<Change> changes;
    std::priority_queue<int, std::vector<int>, std::greater<int>> pending;

    int8_t kept = source_value[source];
    source_value[source] = VX;
    pending.push(source);
    queued_local_[source] = 1;
    while (!pending.empty()) {
        int i = pending.top();
        pending.pop();
        queued_local_[i] = 0;
        Value good, faulty;
        evaluate(i, source_value, stuck, good, faulty);
        if (good == good_value_[i] && faulty == faulty_value_[i])
            continue;
        bool seen = visible(i);
        changes.push_back({i, good_value_[i], faulty_value_[i], seen});
        good_value_[i] = good;
        faulty_value_[i] = faulty;
        if (observed_local_[i])
            detecting_ += int(visible(i)) - int(seen);
        for (int k = local_fanout_offset_[i]; k < local_fanout_offset_[i + 1]; ++k) {
            int j = local_fanouts_[k];
            if (!queued_local_[j]) {
                queued_local_[j] = 1;
                pending.push(j);
            }
        }
    }
    if (detecting_ > 0)
        return true;

    for (auto it = changes.rbegin(); it != changes.rend(); ++it) {
        if (observed_local_[it->index])
            detecting_ += int(it->seen) - int(visible(it->index));
        good_value_[it->index] = it->good;
        faulty_value_[it->index] = it->faulty;
    }
    source_value[source] = kept;
    return false;
}

void Encoder::index_cone_fanouts()
{
    int size = int(cone_.size());
    local_fanout_offset_.assign(size + 1, 0);
    local_fanouts_.clear();
    observed_local_.assign(size, 0);
    queued_local_.assign(size, 0);
    for (int node : observed_)
        observed_local_[local_[node]] = 1;
    for (int i = 0; i < size; ++i) {
        int node = cone_[i];
        for (int fanout : model_.fanouts(node)) {
            int j = local_[fanout];
            if (j < 0 || cone_[j] != fanout)
                continue;
            if (known((*implied_)[fanout]) && !faulty_local_[j])
                continue;
            local_fanouts_.push_back(j);
        }
        local_fanout_offset_[i + 1] = int(local_fanouts_.size());
    }
}

SatCall Encoder::solve(const Fault& fault, const Query& query)
{
    int site = fault.node;
    int stuck = fault.stuck;
    const Miter& miter = *query.miter;
    Cube* found = query.found;
    auto start = std::chrono::steady_clock::now();
    implied_ = query.implied ? query.implied : &circuit_.fixed;
    SatCall call;
    call.miter = miter.name;
    sink_limit_ = query.sink_limit;
    build_cone(site, stuck, miter);
    call.partial = int(observed_.size()) < reachable_sinks_;
    call.cone = int(cone_.size());
    call.observed = int(observed_.size());
    for (int8_t faulty : faulty_local_)
        call.faulty += faulty;
    auto finish = [&](Solved solved, const char* reason) {
        call.solved = solved;
        call.reason = reason;
        call.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        return call;
    };
    if (observed_.empty())
        return finish(Solved::Unsat, "unobserved");
    if (query.cone_limit > 0 && call.cone > query.cone_limit)
        return finish(Solved::Abort, "cone-limit");

    // Good machine over the cone, faulty machine over its live part
    cnf_.clear();
    int size = int(cone_.size());
    std::vector<Rail> good;
    std::vector<Rail> faulty;
    good.reserve(size);
    faulty.reserve(size);
    std::vector<int> free_sources;
    for (int i = 0; i < size; ++i) {
        int node = cone_[i];
        Op op = model_.op[node];
        Value fixed = (*implied_)[node];
        bool binary = !(circuit_.unknown_groups[node] & ~miter.free_sources);
        auto good_fanin = [&](int fanin) -> const Rail& { return good[local_[fanin]]; };

        if (known(fixed)) {
            good.push_back(fixed == V1 ? rail_one : rail_zero);
        } else if (is_source(op)) {
            bool free = circuit_.kind[node] == SatCircuit::Free ||
                        (circuit_.kind[node] == SatCircuit::Unknown && (circuit_.group[node] & miter.free_sources));
            if (free) {
                int variable = cnf_.fresh();
                good.push_back({variable, -variable});
                if (circuit_.kind[node] == SatCircuit::Free)
                    free_sources.push_back(i);
            } else {
                good.push_back(rail_unknown);
            }
        } else {
            good.push_back(binary ? encode_binary(node, good_fanin) : encode_gate(node, good_fanin));
        }

        if (!faulty_local_[i]) {
            faulty.push_back(good.back());
            continue;
        }
        if (node == site) {
            faulty.push_back(stuck ? rail_one : rail_zero);
            continue;
        }
        auto faulty_fanin = [&](int fanin) -> const Rail& {
            int j = local_[fanin];
            return faulty_local_[j] ? faulty[j] : good[j];
        };
        // The faulty machine can lose a constant that the good machine keeps, which lets an unknown through
        // where the good machine has none, so its own fanins decide between one and two rails
        bool faulty_binary = true;
        for (int fanin : model_.fanins(node)) {
            const Rail& rail = faulty_fanin(fanin);
            faulty_binary = faulty_binary && rail.low == -rail.high;
        }
        faulty.push_back(faulty_binary ? encode_binary(node, faulty_fanin) : encode_gate(node, faulty_fanin));
    }

    // Activation, and a difference that reaches a sink
    int site_index = local_[site];
    cnf_.add({stuck ? good[site_index].low : good[site_index].high});
    auto differs = [&](int i) {
        return cnf_.either(cnf_.both(good[i].high, faulty[i].low), cnf_.both(good[i].low, faulty[i].high));
    };
    std::vector<int> difference(size, literal_false);
    for (int i = 0; i < size; ++i)
        if (faulty_local_[i])
            difference[i] = differs(i);
    std::vector<int> seen;
    for (int node : observed_)
        seen.push_back(difference[local_[node]]);
    cnf_.add(seen.begin(), seen.end());

    // A chain of differing nodes from the site to a sink, which prunes blocked branches early
    if (settings_.active_path) {
        std::vector<int> active(size, literal_false);
        for (int i = 0; i < size; ++i)
            if (faulty_local_[i])
                active[i] = cnf_.fresh();
        cnf_.add({active[site_index]});
        for (int i = 0; i < size; ++i) {
            if (!faulty_local_[i])
                continue;
            int node = cone_[i];
            cnf_.add({-active[i], difference[i]});
            if (chosen_[node])
                continue;
            std::vector<int> onward{-active[i]};
            for (int fanout : model_.fanouts(node)) {
                int j = local_[fanout];
                if (j >= 0 && cone_[j] == fanout && faulty_local_[j])
                    onward.push_back(active[j]);
            }
            cnf_.add(onward.begin(), onward.end());
        }
    }
    if (cnf_.contradiction())
        return finish(Solved::Unsat, "constant");

    // One solver for one call keeps the answer independent of what the batch did before
    z3::solver solver = z3::tactic(context_, "sat").mk_solver();
    z3::params params(context_);
    params.set("rlimit", unsigned(std::min<uint64_t>(query.limit, 4000000000u)));
    // Every decision starts at true, which took about half the effort of the default phase caching on the
    // detection miters of this netlist
    if (!settings_.phase.empty())
        params.set("phase", settings_.phase.c_str());
    solver.set(params);
    Z3_solver_from_string(context_, solver, cnf_.text().c_str());
    context_.check_error();
    call.variables = cnf_.variables();
    call.build_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    z3::check_result answer = solver.check();

    // The context counts effort over the whole batch
    auto statistics = solver.statistics();
    for (unsigned k = 0; k < statistics.size(); ++k) {
        if (statistics.key(k) != "rlimit count")
            continue;
        uint64_t total = statistics.is_uint(k) ? statistics.uint_value(k) : uint64_t(statistics.double_value(k));
        call.effort = total - effort_seen_;
        effort_seen_ = total;
    }

    if (answer == z3::unsat) {
        call.solved = Solved::Unsat;
    } else if (answer == z3::unknown) {
        call.solved = Solved::Abort;
        call.reason = solver.reason_unknown();
    } else {
        call.solved = Solved::Sat;
        if (found) {
            // Each DIMACS variable comes back as the constant named by its number
            z3::model solution = solver.get_model();
            std::vector<int8_t> value(size, VX);
            for (int i : free_sources) {
                z3::expr variable(context_, Z3_mk_const(context_, Z3_mk_int_symbol(context_, good[i].high), boolean_));
                value[i] = solution.eval(variable, true).is_true() ? V1 : V0;
            }

            index_cone_fanouts();
            cone_values(value, stuck);
            if (detecting_ == 0) {
                call.check_failed = true;
                return finish(Solved::Abort, "model-check");
            }

            // Drop bits one at a time while the cone still sees the fault
            if (settings_.minimize)
                for (int i : free_sources)
                    try_unknown(i, value, stuck);
            found->clear();
            for (int i : free_sources)
                if (value[i] != VX)
                    found->push_back({cone_[i], value[i]});
            std::sort(found->begin(), found->end());
        }
    }
    call.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    return call;
}

std::string cone_detail(const SatCall& call)
{
    return "cone=" + std::to_string(call.cone) + "/" + std::to_string(call.faulty) +
           " observed=" + std::to_string(call.observed);
}

// The solver's own reason can hold spaces, and the effort limit is all it means there
std::string abort_reason(const SatCall& call)
{
    if (call.reason == "cone-limit" || call.reason == "model-check")
        return call.reason;
    return "effort-limit";
}

struct BatchOutput {
    std::vector<Cube> cubes;
    std::vector<TargetResult> results;
    std::vector<int> cube_of_result;
    int check_failures = 0;
    int merge_rejections = 0;
};

Cube merge_cubes(const Cube& base, const Cube& extra)
{
    Cube merged = base;
    merged.insert(merged.end(), extra.begin(), extra.end());
    std::sort(merged.begin(), merged.end());
    return merged;
}

void classify(Encoder& encoder, const Fault& fault, const SatSettings& settings, TargetResult& result)
{
    for (const Miter& miter : class_miters) {
        Query query;
        query.miter = &miter;
        query.limit = settings.miter_limit;
        SatCall call = encoder.solve(fault, query);
        result.calls.push_back(call);
        if (call.solved == Solved::Abort) {
            result.status = "AB";
            result.detail = std::string("at=") + miter.name + " " + abort_reason(call) + " " + cone_detail(call);
            return;
        }
        bool is_redundancy = std::string(miter.name) == "RE";
        if (is_redundancy && call.solved == Solved::Unsat) {
            result.status = "RE";
            result.detail = cone_detail(call);
            return;
        }
        if (!is_redundancy && call.solved == Solved::Sat) {
            result.status = miter.name;
            result.detail = cone_detail(call);
            return;
        }
    }
    result.status = "UX";
    result.detail = cone_detail(result.calls.front());
}

// Shallow sinks first, and all of them when those give no test
SatCall detect(Encoder& encoder, const Fault& fault, const SatSettings& settings, TargetResult& result, Cube& cube)
{
    Query query;
    query.limit = settings.detect_limit;
    query.sink_limit = settings.sink_subset;
    query.cone_limit = settings.detect_cone_limit;
    query.found = &cube;
    SatCall call = encoder.solve(fault, query);
    result.calls.push_back(call);
    if (call.solved == Solved::Sat || !call.partial)
        return call;
    query.sink_limit = 0;
    call = encoder.solve(fault, query);
    result.calls.push_back(call);
    return call;
}

BatchOutput run_batch(const SatCircuit& circuit, const std::vector<int>& fault_ids, const SatSettings& settings,
                      bool classify_only)
{
    const Model& model = circuit.model;
    BatchOutput output;
    Encoder encoder(circuit, settings);
    CubeCheck check(circuit);

    int count = int(fault_ids.size());
    output.results.resize(count);
    output.cube_of_result.assign(count, -1);
    std::vector<int8_t> done(count, 0);
    for (int t = 0; t < count; ++t)
        output.results[t].fault = fault_ids[t];

    for (int t = 0; t < count; ++t) {
        if (done[t])
            continue;
        done[t] = 1;
        TargetResult& result = output.results[t];
        const Fault& fault = model.fault(fault_ids[t]);
        if (fault.node < 0) {
            result.status = "NA";
            result.detail = "site=" + fault.site;
            continue;
        }
        if (classify_only) {
            classify(encoder, fault, settings, result);
            continue;
        }

        Cube cube;
        SatCall call = detect(encoder, fault, settings, result, cube);
        if (call.solved == Solved::Abort) {
            result.status = "AB";
            result.detail = "at=detect " + abort_reason(call) + " " + cone_detail(call);
            continue;
        }
        if (call.solved == Solved::Unsat) {
            result.status = "UNSAT";
            result.detail = cone_detail(call);
            if (settings.classify)
                classify(encoder, fault, settings, result);
            continue;
        }

        check.load(cube);
        if (!check.detects(fault.node, fault.stuck)) {
            ++output.check_failures;
            result.status = "AB";
            result.detail = "at=check " + cone_detail(call);
            continue;
        }
        result.status = "SAT";
        result.detail = cone_detail(call);
        std::vector<int> merged{t};

        // Further targets of the batch under the bits taken so far
        int tries = 0;
        int aborts = 0;
        for (int u = t + 1; u < count && tries < settings.merge_tries && aborts < settings.merge_aborts; ++u) {
            if (done[u])
                continue;
            const Fault& other = model.fault(fault_ids[u]);
            if (other.node < 0 || check.good(other.node) == Value(other.stuck))
                continue;
            TargetResult& other_result = output.results[u];
            if (check.detects(other.node, other.stuck)) {
                done[u] = 1;
                other_result.status = "SAT";
                other_result.detail = "merged=free";
                merged.push_back(u);
                continue;
            }
            ++tries;
            Cube extra;
            Query query;
            query.limit = settings.merge_limit;
            query.sink_limit = settings.sink_subset;
            query.cone_limit = settings.merge_cone_limit;
            query.implied = &check.values();
            query.found = &extra;
            SatCall other_call = encoder.solve(other, query);
            other_call.miter = "merge";
            result.calls.push_back(other_call);
            aborts += other_call.solved == Solved::Abort && other_call.reason != "cone-limit";
            if (other_call.solved != Solved::Sat)
                continue;
            Cube extended = merge_cubes(cube, extra);
            check.load(extended);
            if (!check.detects(other.node, other.stuck)) {
                ++output.merge_rejections;
                check.load(cube);
                continue;
            }
            cube = std::move(extended);
            done[u] = 1;
            other_result.status = "SAT";
            other_result.detail = "merged=sat " + cone_detail(other_call);
            merged.push_back(u);
        }

        // Every target of the pattern again, on its final bits
        check.load(cube);
        int index = int(output.cubes.size());
        for (int u : merged) {
            const Fault& member = model.fault(fault_ids[u]);
            if (check.detects(member.node, member.stuck)) {
                output.cube_of_result[u] = index;
                continue;
            }
            ++output.check_failures;
            output.results[u].status = "AB";
            output.results[u].detail = "at=check";
        }
        output.cubes.push_back(std::move(cube));
    }
    return output;
}

}  // namespace

SatRun run_targets(const SatCircuit& circuit, const std::vector<int>& fault_ids, const SatSettings& settings,
                   bool classify_only)
{
    int size = std::max(1, settings.batch_size);
    int batches = (int(fault_ids.size()) + size - 1) / size;
    std::vector<BatchOutput> outputs(batches);
    std::vector<std::string> errors(batches);
    std::atomic<int> next{0};

    auto worker = [&]() {
        for (int b = next++; b < batches; b = next++) {
            auto first = fault_ids.begin() + size_t(b) * size;
            auto last = fault_ids.begin() + std::min(fault_ids.size(), size_t(b + 1) * size);
            try {
                outputs[b] = run_batch(circuit, std::vector<int>(first, last), settings, classify_only);
            } catch (const std::exception& error) {
                errors[b] = error.what();
            }
        }
    };
    std::vector<std::thread> pool;
    for (int k = 0; k < std::max(1, settings.threads); ++k)
        pool.emplace_back(worker);
    for (auto& thread : pool)
        thread.join();
    for (int b = 0; b < batches; ++b)
        if (!errors[b].empty())
            throw std::runtime_error("batch " + std::to_string(b) + ": " + errors[b]);

    // Pattern numbers in batch order
    SatRun run;
    for (auto& output : outputs) {
        int base = int(run.cubes.size());
        for (size_t t = 0; t < output.results.size(); ++t) {
            if (output.cube_of_result[t] >= 0)
                output.results[t].pattern = base + output.cube_of_result[t];
            run.results.push_back(std::move(output.results[t]));
        }
        for (auto& cube : output.cubes)
            run.cubes.push_back(std::move(cube));
        run.check_failures += output.check_failures;
        run.merge_rejections += output.merge_rejections;
    }

    // A merge whose cube fails a check only leaves its target for a later pattern, so it is counted apart
    for (auto& result : run.results)
        for (auto& call : result.calls) {
            if (std::string(call.miter) == "merge")
                run.merge_rejections += call.check_failed;
            else
                run.check_failures += call.check_failed;
        }
    return run;
}

}  // namespace tre
