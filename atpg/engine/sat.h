// Test cubes and untestable-fault classes by SAT over the cycle model
//
// Results: "<fid> <SAT|UNSAT|AB|RE|UM|UB|UO|UN|UX|NA> <pattern|-> <key=value ...>"
// Cubes:   "pattern <k> <flop-index>=<state value> ... tms=<v> tdi=<v>"
#pragma once

#include "model.h"

#include <cstdint>
#include <string>
#include <utility>
#include <vector>

namespace tre {

// Unknown sources a miter may set free
enum SourceGroup : uint8_t {
    MacroOutputs = 1,
    BoundaryInputs = 2,
    OutsideFlops = 4,
    AllUnknowns = 7,
};

// Sinks a miter may observe
enum SinkGroup : uint8_t {
    ChainNext = 1,
    OutsideNext = 2,
    FunctionalOutputs = 4,
    TdoOutput = 8,
    ScanOutputs = 16,
    MacroInputs = 32,
    AllSinks = 63,
};

struct Miter {
    const char* name;
    uint8_t free_sources;
    uint8_t sinks;
};

extern const Miter detect_miter;
extern const Miter class_miters[5];

enum class Solved { Sat, Unsat, Abort };

// Specified bits of a pattern as (source node, value), sorted by node
using Cube = std::vector<std::pair<int, int8_t>>;

struct SatSettings {
    uint64_t detect_limit = 2000000;
    uint64_t miter_limit = 5000000;
    uint64_t merge_limit = 200000;
    int merge_tries = 16;
    int merge_aborts = 1;
    int merge_cone_limit = 20000;
    int detect_cone_limit = 100000;
    int sink_subset = 8;
    int batch_size = 32;
    int threads = 1;
    bool active_path = true;
    bool minimize = true;
    bool classify = true;
    std::string phase = "always_true";
};

// Per-node view of the model that every target shares
struct SatCircuit {
    enum Kind : uint8_t { Gate, Free, Zero, One, Unknown };

    const Model& model;
    std::vector<int> rank;
    std::vector<uint8_t> kind;
    std::vector<uint8_t> group;
    std::vector<uint8_t> sinks;
    std::vector<Value> fixed;
    std::vector<uint8_t> unknown_groups;
    std::vector<int> tms_tdi;

    explicit SatCircuit(const Model& model);
    std::string source_name(int node) const;
};

struct SatCall {
    const char* miter = "";
    Solved solved = Solved::Abort;
    int cone = 0;
    int faulty = 0;
    int observed = 0;
    int variables = 0;
    uint64_t effort = 0;
    double seconds = 0;
    double build_seconds = 0;
    std::string reason;
    bool check_failed = false;
    bool partial = false;
};

struct TargetResult {
    int fault = -1;
    std::string status;
    int pattern = -1;
    std::string detail;
    std::vector<SatCall> calls;
};

struct SatRun {
    std::vector<Cube> cubes;
    std::vector<TargetResult> results;
    int check_failures = 0;
    int merge_rejections = 0;
};

// Targets are split into fixed batches, so the answer does not depend on the thread count
SatRun run_targets(const SatCircuit& circuit, const std::vector<int>& fault_ids, const SatSettings& settings,
                   bool classify_only);

// Command line of tre_atpg_sat; returns the exit status
int sat_command(int argc, char** argv);

// Three-valued check of one cube against one fault, every unspecified source X
class CubeCheck {
public:
    explicit CubeCheck(const SatCircuit& circuit);
    void load(const Cube& cube);
    Value good(int node) const { return good_[node]; }
    const std::vector<Value>& values() const { return good_; }
    bool detects(int node, int stuck);

private:
    const SatCircuit& circuit_;
    std::vector<Value> good_;
    std::vector<int8_t> faulty_;
    std::vector<int8_t> queued_;
    std::vector<int> touched_;
};

}  // namespace tre
