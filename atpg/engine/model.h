// Combinational cycle model of the netlist and its stuck-at fault list
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

namespace tre {

enum class Op : uint8_t {
    Input,
    Const,
    Unknown,
    State,
    Buf,
    Not,
    And,
    Or,
    Nand,
    Nor,
    Xor,
    Xnor,
};

enum class Role : uint8_t {
    ScanIn,
    ScanEn,
    TestMode,
    Tms,
    Tdi,
    TrstN,
    RstN,
    ScanClk,
    Tck,
    Functional,
};

const char* op_name(Op op);
const char* role_name(Role role);

// Three-valued scalar: 0, 1 or unknown
enum Value : int8_t { V0 = 0, V1 = 1, VX = 2 };

struct Input {
    int node;
    std::string port;
    Role role;
};

struct Constant {
    int node;
    int value;
    std::string source;
};

struct UnknownSource {
    int node;
    std::string source;
    std::string kind;
};

struct Flop {
    int index;
    std::string instance;
    int state;
    int next;
    int chain;
    int position;
    bool held;
};

struct Output {
    std::string port;
    int node;
};

struct MacroPin {
    std::string pin;
    int node;
};

struct Site {
    int node;
    std::string name;
};

struct Fault {
    int id;
    std::string site;
    int stuck;
    int node;
    int rep;
    std::string fault_class;
    std::string unit;
};

struct IdRange {
    const int* first;
    const int* last;
    const int* begin() const { return first; }
    const int* end() const { return last; }
    int size() const { return int(last - first); }
    int operator[](int i) const { return first[i]; }
};

class Model {
public:
    // Nodes, indexed by id
    std::vector<Op> op;
    std::vector<int> level;
    std::vector<int8_t> const_value;
    std::vector<int> fanin_offset;
    std::vector<int> fanin_ids;
    std::vector<int> fanout_offset;
    std::vector<int> fanout_ids;
    std::vector<int> order;
    bool ids_in_order = true;
    int max_level = 0;

    // Records by kind, in file order
    std::vector<Input> inputs;
    std::vector<Constant> constants;
    std::vector<UnknownSource> unknowns;
    std::vector<Flop> flops;
    std::vector<Output> outputs;
    std::vector<MacroPin> macro_pins;
    std::vector<Site> sites;

    // Lookups, -1 where none
    std::vector<int> input_of_node;
    // Also set on the constant node of a flop outside the chains that the model writer settled
    std::vector<int> flop_of_state;
    std::unordered_map<std::string, int> site_node;
    std::unordered_map<std::string, int> output_index;

    // chains[c][p] is the flop index at position p of chain c
    std::vector<std::vector<int>> chains;

    std::vector<Fault> faults;
    std::vector<int> fault_of_id;

    int node_count() const { return int(op.size()); }
    IdRange fanins(int node) const
    {
        return {fanin_ids.data() + fanin_offset[node], fanin_ids.data() + fanin_offset[node + 1]};
    }
    IdRange fanouts(int node) const
    {
        return {fanout_ids.data() + fanout_offset[node], fanout_ids.data() + fanout_offset[node + 1]};
    }
    const Fault& fault(int id) const { return faults.at(fault_of_id.at(id)); }
    bool is_representative(const Fault& f) const { return f.rep == f.id; }
    int chain_count() const { return int(chains.size()); }
    int chain_length(int chain) const { return int(chains[chain].size()); }
    int max_chain_length() const;
    std::vector<int> inputs_with_role(Role role) const;
};

struct LoadError : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// Both throw LoadError naming the file and line of the first problem
Model load_model(const std::string& model_path);
void load_faults(Model& model, const std::string& faults_path);

// Scalar three-valued evaluation of one gate, Verilog primitive rules
Value eval_gate(Op op, const Value* fanin_values, int count);

}  // namespace tre
