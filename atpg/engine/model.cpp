#include "model.h"

#include <algorithm>
#include <cstdlib>
#include <fstream>

namespace tre {

namespace {

struct Reader {
    std::string path;
    std::ifstream stream;
    std::string line;
    long number = 0;
    std::vector<std::string> words;

    explicit Reader(const std::string& file_path) : path(file_path), stream(file_path)
    {
        if (!stream)
            throw LoadError(path + ": cannot open");
    }

    bool next()
    {
        while (std::getline(stream, line)) {
            ++number;
            if (!line.empty() && line.back() == '\r')
                line.pop_back();
            words.clear();
            size_t start = 0;
            while (start < line.size()) {
                size_t end = line.find(' ', start);
                if (end == std::string::npos)
                    end = line.size();
                if (end == start)
                    fail("empty field (fields are separated by single spaces)");
                words.emplace_back(line, start, end - start);
                start = end + 1;
                if (start == line.size())
                    fail("trailing space");
            }
            if (words.empty() || words[0][0] == '#')
                continue;
            return true;
        }
        return false;
    }

    [[noreturn]] void fail(const std::string& message) const
    {
        throw LoadError(path + ":" + std::to_string(number) + ": " + message + ": '" + line + "'");
    }

    void expect_words(size_t low, size_t high = 0) const
    {
        if (words.size() < low || (high ? words.size() > high : words.size() != low))
            fail("wrong number of fields");
    }

    long integer(const std::string& text) const
    {
        if (text.empty())
            fail("empty number");
        char* end = nullptr;
        long value = std::strtol(text.c_str(), &end, 10);
        if (*end != '\0')
            fail("not a number '" + text + "'");
        return value;
    }

    std::string keyed(const std::string& text, const std::string& key) const
    {
        if (text.compare(0, key.size() + 1, key + "=") != 0)
            fail("expected " + key + "=");
        return text.substr(key.size() + 1);
    }
};

bool parse_gate_op(const std::string& name, Op& op)
{
    static const std::pair<const char*, Op> table[] = {
        {"buf", Op::Buf}, {"not", Op::Not}, {"and", Op::And}, {"or", Op::Or},
        {"nand", Op::Nand}, {"nor", Op::Nor}, {"xor", Op::Xor}, {"xnor", Op::Xnor},
    };
    for (auto& entry : table)
        if (name == entry.first) {
            op = entry.second;
            return true;
        }
    return false;
}

bool parse_role(const std::string& name, Role& role)
{
    static const std::pair<const char*, Role> table[] = {
        {"scan_in", Role::ScanIn}, {"scan_en", Role::ScanEn}, {"test_mode", Role::TestMode},
        {"tms", Role::Tms}, {"tdi", Role::Tdi}, {"trst_n", Role::TrstN}, {"rst_n", Role::RstN},
        {"scan_clk", Role::ScanClk}, {"tck", Role::Tck}, {"functional", Role::Functional},
    };
    for (auto& entry : table)
        if (name == entry.first) {
            role = entry.second;
            return true;
        }
    return false;
}

}  // namespace

const char* op_name(Op op)
{
    switch (op) {
    case Op::Input: return "input";
    case Op::Const: return "const";
    case Op::Unknown: return "unknown";
    case Op::State: return "state";
    case Op::Buf: return "buf";
    case Op::Not: return "not";
    case Op::And: return "and";
    case Op::Or: return "or";
    case Op::Nand: return "nand";
    case Op::Nor: return "nor";
    case Op::Xor: return "xor";
    case Op::Xnor: return "xnor";
    }
    return "?";
}

const char* role_name(Role role)
{
    switch (role) {
    case Role::ScanIn: return "scan_in";
    case Role::ScanEn: return "scan_en";
    case Role::TestMode: return "test_mode";
    case Role::Tms: return "tms";
    case Role::Tdi: return "tdi";
    case Role::TrstN: return "trst_n";
    case Role::RstN: return "rst_n";
    case Role::ScanClk: return "scan_clk";
    case Role::Tck: return "tck";
    case Role::Functional: return "functional";
    }
    return "?";
}

int Model::max_chain_length() const
{
    int longest = 0;
    for (auto& chain : chains)
        longest = std::max(longest, int(chain.size()));
    return longest;
}

std::vector<int> Model::inputs_with_role(Role role) const
{
    std::vector<int> nodes;
    for (auto& input : inputs)
        if (input.role == role)
            nodes.push_back(input.node);
    return nodes;
}

Model load_model(const std::string& model_path)
{
    Model model;
    Reader reader(model_path);

    // Fanins are kept per node until every record is read
    std::vector<Op> ops;
    std::vector<int8_t> defined;
    std::vector<std::vector<int>> fanins;
    std::vector<int8_t> values;
    std::vector<int> order;

    auto define = [&](const std::string& text, Op op) -> int {
        long id = reader.integer(text);
        if (id < 0 || id > 100000000)
            reader.fail("node id out of range");
        if (size_t(id) >= defined.size()) {
            defined.resize(id + 1, 0);
            ops.resize(id + 1, Op::Input);
            fanins.resize(id + 1);
            values.resize(id + 1, VX);
        }
        if (defined[id])
            reader.fail("node " + std::to_string(id) + " defined twice");
        defined[id] = 1;
        ops[id] = op;
        order.push_back(int(id));
        return int(id);
    };
    auto reference = [&](const std::string& text) -> int {
        long id = reader.integer(text);
        if (id < 0 || size_t(id) >= defined.size() || !defined[id])
            reader.fail("node " + text + " read before it is defined");
        return int(id);
    };

    struct Pending {
        long line;
        std::string text;
        int node;
    };
    std::vector<Pending> site_lines;
    std::vector<Pending> flop_lines;

    while (reader.next()) {
        auto& w = reader.words;
        const std::string& kind = w[0];
        Op gate_op;
        if (kind == "gate") {
            reader.expect_words(4, 1u << 20);
            if (!parse_gate_op(w[2], gate_op))
                reader.fail("unknown gate op");
            if ((gate_op == Op::Buf || gate_op == Op::Not) && w.size() != 4)
                reader.fail("buf and not take exactly one fanin");
            std::vector<int> list;
            for (size_t i = 3; i < w.size(); ++i)
                list.push_back(reference(w[i]));
            int id = define(w[1], gate_op);
            fanins[id] = std::move(list);
        } else if (kind == "input") {
            reader.expect_words(4);
            Role role;
            if (!parse_role(w[3], role))
                reader.fail("unknown role");
            int id = define(w[1], Op::Input);
            model.inputs.push_back({id, w[2], role});
        } else if (kind == "const") {
            reader.expect_words(4);
            if (w[2] != "0" && w[2] != "1")
                reader.fail("constant must be 0 or 1");
            int id = define(w[1], Op::Const);
            values[id] = w[2] == "1" ? V1 : V0;
            model.constants.push_back({id, int(values[id]), w[3]});
        } else if (kind == "unknown") {
            reader.expect_words(4);
            int id = define(w[1], Op::Unknown);
            model.unknowns.push_back({id, w[2], w[3]});
        } else if (kind == "state") {
            reader.expect_words(3);
            int id = define(w[1], Op::State);
            long flop = reader.integer(w[2]);
            if (flop < 0)
                reader.fail("negative flop index");
            if (size_t(flop) >= model.flops.size())
                model.flops.resize(flop + 1, Flop{-1, "", -1, -1, -1, -1, false});
            if (model.flops[flop].state >= 0)
                reader.fail("flop has two state nodes");
            model.flops[flop].state = id;
        } else if (kind == "site") {
            reader.expect_words(3);
            site_lines.push_back({reader.number, reader.line, int(reader.integer(w[1]))});
            model.sites.push_back({int(reader.integer(w[1])), w[2]});
        } else if (kind == "flop") {
            reader.expect_words(8);
            long index = reader.integer(w[1]);
            if (index < 0)
                reader.fail("negative flop index");
            if (size_t(index) >= model.flops.size())
                model.flops.resize(index + 1, Flop{-1, "", -1, -1, -1, -1, false});
            Flop& flop = model.flops[index];
            if (flop.index >= 0)
                reader.fail("flop defined twice");
            int state = int(reader.integer(reader.keyed(w[3], "state")));
            if (flop.state >= 0 && flop.state != state)
                reader.fail("state= differs from the state record");
            flop.index = int(index);
            flop.instance = w[2];
            flop.state = state;
            flop.next = int(reader.integer(reader.keyed(w[4], "next")));
            flop.chain = int(reader.integer(reader.keyed(w[5], "chain")));
            flop.position = int(reader.integer(reader.keyed(w[6], "position")));
            std::string held = reader.keyed(w[7], "held");
            if (held != "0" && held != "1")
                reader.fail("held must be 0 or 1");
            flop.held = held == "1";
            flop_lines.push_back({reader.number, reader.line, int(index)});
        } else if (kind == "output") {
            reader.expect_words(3);
            model.outputs.push_back({w[1], reference(w[2])});
        } else if (kind == "macro_pin") {
            reader.expect_words(3);
            model.macro_pins.push_back({w[1], reference(w[2])});
        } else {
            reader.fail("unknown record");
        }
    }

    // Ids dense
    int count = int(defined.size());
    for (int id = 0; id < count; ++id)
        if (!defined[id])
            throw LoadError(model_path + ": node " + std::to_string(id) + " never defined");
    if (count == 0)
        throw LoadError(model_path + ": no nodes");

    auto late = [&](const Pending& pending, const std::string& message) {
        throw LoadError(model_path + ":" + std::to_string(pending.line) + ": " + message + ": '" +
                        pending.text + "'");
    };

    // Sites and flops may name nodes defined after them
    for (auto& pending : site_lines)
        if (pending.node < 0 || pending.node >= count)
            late(pending, "site names an undefined node");
    for (auto& site : model.sites)
        if (!model.site_node.emplace(site.name, site.node).second)
            throw LoadError(model_path + ": site " + site.name + " named twice");

    std::vector<int> flop_line_of(model.flops.size(), -1);
    for (size_t i = 0; i < flop_lines.size(); ++i)
        flop_line_of[flop_lines[i].node] = int(i);
    model.flop_of_state.assign(count, -1);
    for (size_t index = 0; index < model.flops.size(); ++index) {
        Flop& flop = model.flops[index];
        if (flop.index < 0)
            throw LoadError(model_path + ": flop " + std::to_string(index) + " has no flop record");
        const Pending* pending = &flop_lines[flop_line_of[index]];
        // A flop outside the chains may have been settled into a constant by the model writer
        bool settled = flop.state >= 0 && flop.state < count && ops[flop.state] == Op::Const && flop.chain < 0;
        if (flop.state < 0 || flop.state >= count || (ops[flop.state] != Op::State && !settled))
            late(*pending, "state= is neither a state node nor a settled constant");
        if (model.flop_of_state[flop.state] >= 0)
            late(*pending, "state node shared by two flops");
        model.flop_of_state[flop.state] = int(index);
        if (flop.next < 0 || flop.next >= count)
            late(*pending, "next= is not a node");
    }
    for (int id = 0; id < count; ++id)
        if (ops[id] == Op::State && model.flop_of_state[id] < 0)
            throw LoadError(model_path + ": state node " + std::to_string(id) + " has no flop");

    // Chains dense by position
    int chain_count = 0;
    for (auto& flop : model.flops)
        chain_count = std::max(chain_count, flop.chain + 1);
    model.chains.assign(chain_count, {});
    for (auto& flop : model.flops) {
        if (flop.chain < -1)
            throw LoadError(model_path + ": flop " + flop.instance + " has chain " +
                            std::to_string(flop.chain));
        if (flop.chain < 0)
            continue;
        auto& chain = model.chains[flop.chain];
        if (flop.position < 0)
            throw LoadError(model_path + ": flop " + flop.instance + " has a negative position");
        if (size_t(flop.position) >= chain.size())
            chain.resize(flop.position + 1, -1);
        if (chain[flop.position] >= 0)
            throw LoadError(model_path + ": two flops at chain " + std::to_string(flop.chain) +
                            " position " + std::to_string(flop.position));
        chain[flop.position] = flop.index;
    }
    for (int c = 0; c < chain_count; ++c) {
        if (model.chains[c].empty())
            throw LoadError(model_path + ": chain " + std::to_string(c) + " is empty");
        for (size_t p = 0; p < model.chains[c].size(); ++p)
            if (model.chains[c][p] < 0)
                throw LoadError(model_path + ": chain " + std::to_string(c) + " has no flop at position " +
                                std::to_string(p));
    }

    // Node arrays
    model.op = std::move(ops);
    model.const_value = std::move(values);
    model.order = std::move(order);
    model.fanin_offset.assign(count + 1, 0);
    for (int id = 0; id < count; ++id)
        model.fanin_offset[id + 1] = model.fanin_offset[id] + int(fanins[id].size());
    model.fanin_ids.reserve(model.fanin_offset[count]);
    for (int id = 0; id < count; ++id)
        model.fanin_ids.insert(model.fanin_ids.end(), fanins[id].begin(), fanins[id].end());

    std::vector<int> fanout_count(count, 0);
    for (int fanin : model.fanin_ids)
        ++fanout_count[fanin];
    model.fanout_offset.assign(count + 1, 0);
    for (int id = 0; id < count; ++id)
        model.fanout_offset[id + 1] = model.fanout_offset[id] + fanout_count[id];
    model.fanout_ids.assign(model.fanout_offset[count], 0);
    std::vector<int> fill(model.fanout_offset.begin(), model.fanout_offset.end() - 1);
    for (int id = 0; id < count; ++id)
        for (int fanin : fanins[id])
            model.fanout_ids[fill[fanin]++] = id;

    // Levels, and the topological check
    model.level.assign(count, 0);
    model.ids_in_order = true;
    std::vector<int8_t> seen(count, 0);
    for (int id : model.order) {
        int level = 0;
        for (int fanin : model.fanins(id)) {
            if (!seen[fanin])
                throw LoadError(model_path + ": node " + std::to_string(id) + " reads node " +
                                std::to_string(fanin) + " before its definition");
            if (fanin >= id)
                model.ids_in_order = false;
            level = std::max(level, model.level[fanin] + 1);
        }
        seen[id] = 1;
        model.level[id] = level;
        model.max_level = std::max(model.max_level, level);
    }

    model.input_of_node.assign(count, -1);
    for (size_t i = 0; i < model.inputs.size(); ++i)
        model.input_of_node[model.inputs[i].node] = int(i);
    for (size_t i = 0; i < model.outputs.size(); ++i)
        if (!model.output_index.emplace(model.outputs[i].port, int(i)).second)
            throw LoadError(model_path + ": output " + model.outputs[i].port + " given twice");
    return model;
}

void load_faults(Model& model, const std::string& faults_path)
{
    Reader reader(faults_path);
    model.faults.clear();
    while (reader.next()) {
        auto& w = reader.words;
        if (w[0] != "fault")
            reader.fail("unknown record");
        reader.expect_words(8);
        Fault fault;
        fault.id = int(reader.integer(w[1]));
        if (fault.id < 0)
            reader.fail("negative fault id");
        fault.site = w[2];
        if (w[3] != "0" && w[3] != "1")
            reader.fail("stuck value must be 0 or 1");
        fault.stuck = w[3] == "1";
        std::string node = reader.keyed(w[4], "node");
        fault.node = node == "-" ? -1 : int(reader.integer(node));
        if (fault.node >= model.node_count())
            reader.fail("node out of range");
        fault.rep = int(reader.integer(reader.keyed(w[5], "rep")));
        fault.fault_class = reader.keyed(w[6], "class");
        fault.unit = reader.keyed(w[7], "unit");
        if (fault.fault_class.empty())
            reader.fail("empty class");
        model.faults.push_back(std::move(fault));
    }

    int largest = -1;
    for (auto& fault : model.faults)
        largest = std::max(largest, fault.id);
    model.fault_of_id.assign(largest + 1, -1);
    for (size_t i = 0; i < model.faults.size(); ++i) {
        int id = model.faults[i].id;
        if (model.fault_of_id[id] >= 0)
            throw LoadError(faults_path + ": fault " + std::to_string(id) + " listed twice");
        model.fault_of_id[id] = int(i);
    }
    for (auto& fault : model.faults) {
        if (fault.rep < 0 || fault.rep > largest || model.fault_of_id[fault.rep] < 0)
            throw LoadError(faults_path + ": fault " + std::to_string(fault.id) + " has an unknown rep");
        const Fault& rep = model.faults[model.fault_of_id[fault.rep]];
        if (rep.rep != rep.id)
            throw LoadError(faults_path + ": fault " + std::to_string(fault.id) + " has rep " +
                            std::to_string(rep.id) + ", which is not a representative");
        if (fault.site.compare(0, 5, "port:") != 0 && fault.node >= 0) {
            auto site = model.site_node.find(fault.site);
            if (site != model.site_node.end() && site->second != fault.node)
                throw LoadError(faults_path + ": fault " + std::to_string(fault.id) + " sticks node " +
                                std::to_string(fault.node) + " but site " + fault.site + " is node " +
                                std::to_string(site->second));
        }
    }
}

Value eval_gate(Op op, const Value* in, int count)
{
    auto invert = [](Value v) { return v == VX ? VX : Value(1 - v); };
    Value result = VX;
    switch (op) {
    case Op::Buf:
    case Op::Not:
        result = in[0];
        break;
    case Op::And:
    case Op::Nand: {
        result = V1;
        for (int i = 0; i < count; ++i) {
            if (in[i] == V0) {
                result = V0;
                break;
            }
            if (in[i] == VX)
                result = VX;
        }
        break;
    }
    case Op::Or:
    case Op::Nor: {
        result = V0;
        for (int i = 0; i < count; ++i) {
            if (in[i] == V1) {
                result = V1;
                break;
            }
            if (in[i] == VX)
                result = VX;
        }
        break;
    }
    case Op::Xor:
    case Op::Xnor: {
        result = V0;
        for (int i = 0; i < count; ++i) {
            if (in[i] == VX) {
                result = VX;
                break;
            }
            result = Value(result ^ in[i]);
        }
        break;
    }
    default:
        throw std::logic_error("eval_gate on a source node");
    }
    if (op == Op::Not || op == Op::Nand || op == Op::Nor || op == Op::Xnor)
        result = invert(result);
    return result;
}

}  // namespace tre
