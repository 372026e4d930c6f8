#include "model.h"
#include "sim.h"

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>

using namespace tre;

namespace {

const char* usage =
    "usage: tre_atpg <command> [options]\n"
    "  check     --model M [--faults F]\n"
    "  targets   --model M --faults F --capture OUT --serial OUT\n"
    "  integrity --model M --patterns OUT\n"
    "  random    --model M --faults F --targets T --grades OUT --patterns OUT\n"
    "            [--seed 1] [--first 2] [--min-gain 0.001] [--window 1] [--max-blocks 1000] [--threads 8]\n"
    "  fsim      --model M --faults F --targets T --patterns IN --grades OUT\n"
    "            [--patterns-out OUT] [--fill-seed S] [--reverse] [--threads 8]\n"
    "  cubes     --model M --cubes IN --patterns OUT\n"
    "  crosscheck --model M --faults F --targets T --patterns IN [--sample 500] [--threads 8]\n"
    "  serial    --model M --faults F --targets T --grades OUT [--word-log OUT] [--plain] [--threads 8]\n"
    "  serial-patterns --model M --faults F --targets T --patterns IN --grades OUT [--curve OUT]\n"
    "            [--stop-after 0] [--max-patterns 0] [--setup-pulses 8] [--plain] [--threads 8]\n";

struct Options {
    std::map<std::string, std::string> values;
    std::map<std::string, bool> flags;

    std::string get(const std::string& name) const
    {
        auto found = values.find(name);
        if (found == values.end())
            throw std::runtime_error("missing --" + name);
        return found->second;
    }
    std::string get(const std::string& name, const std::string& fallback) const
    {
        auto found = values.find(name);
        return found == values.end() ? fallback : found->second;
    }
    bool has(const std::string& name) const { return values.count(name) || flags.count(name); }
};

Options parse_options(int argc, char** argv, const std::vector<std::string>& known,
                      const std::vector<std::string>& switches)
{
    Options options;
    for (int i = 2; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.compare(0, 2, "--") != 0)
            throw std::runtime_error("unexpected argument " + arg);
        std::string name = arg.substr(2);
        if (std::find(switches.begin(), switches.end(), name) != switches.end()) {
            options.flags[name] = true;
            continue;
        }
        if (std::find(known.begin(), known.end(), name) == known.end())
            throw std::runtime_error("unknown option " + arg);
        if (i + 1 >= argc)
            throw std::runtime_error(arg + " needs a value");
        options.values[name] = argv[++i];
    }
    return options;
}

double seconds_since(std::chrono::steady_clock::time_point start)
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

std::vector<int> read_targets(const std::string& path, const Model& model)
{
    std::ifstream stream(path);
    if (!stream)
        throw LoadError(path + ": cannot open");
    std::vector<int> ids;
    std::string line;
    long number = 0;
    while (std::getline(stream, line)) {
        ++number;
        if (line.empty() || line[0] == '#')
            continue;
        char* end = nullptr;
        long id = std::strtol(line.c_str(), &end, 10);
        if (*end != '\0' || id < 0 || id >= long(model.fault_of_id.size()) || model.fault_of_id[id] < 0)
            throw LoadError(path + ":" + std::to_string(number) + ": not a fault id: '" + line + "'");
        if (!model.is_representative(model.fault(int(id))))
            throw LoadError(path + ":" + std::to_string(number) + ": fault " + line + " is not a representative");
        ids.push_back(int(id));
    }
    return ids;
}

void write_grades(const std::string& path, const std::vector<int>& ids, const std::vector<Grade>& grades)
{
    std::ofstream out(path);
    for (size_t i = 0; i < ids.size(); ++i) {
        const Grade& grade = grades[i];
        if (grade.first_detect >= 0)
            out << ids[i] << " DT " << grade.first_detect << '\n';
        else if (grade.first_possible >= 0)
            out << ids[i] << " PT " << grade.first_possible << '\n';
        else
            out << ids[i] << " ND -\n";
    }
    if (!out)
        throw LoadError(path + ": write failed");
}

int threads_of(const Options& options)
{
    int threads = std::stoi(options.get("threads", "8"));
    if (threads < 1 || threads > 64)
        throw std::runtime_error("--threads must be 1 to 64");
    return threads;
}

Model load(const Options& options, bool with_faults)
{
    Model model = load_model(options.get("model"));
    if (with_faults)
        load_faults(model, options.get("faults"));
    return model;
}

int command_check(const Options& options)
{
    auto start = std::chrono::steady_clock::now();
    Model model = load_model(options.get("model"));
    std::map<std::string, int> ops;
    for (Op op : model.op)
        ++ops[op_name(op)];
    std::printf("nodes %d levels %d fanin_edges %zu ids_in_order %d load_seconds %.2f\n", model.node_count(),
                model.max_level + 1, model.fanin_ids.size(), int(model.ids_in_order), seconds_since(start));
    for (auto& entry : ops)
        std::printf("op %s %d\n", entry.first.c_str(), entry.second);
    std::map<std::string, int> roles;
    for (auto& input : model.inputs)
        ++roles[role_name(input.role)];
    for (auto& entry : roles)
        std::printf("role %s %d\n", entry.first.c_str(), entry.second);
    int outside = 0;
    for (auto& flop : model.flops)
        outside += flop.chain < 0;
    std::printf("flops %zu outside_chains %d chains %d\n", model.flops.size(), outside, model.chain_count());
    for (int c = 0; c < model.chain_count(); ++c)
        std::printf("chain %d length %d\n", c, model.chain_length(c));
    std::printf("outputs %zu macro_pins %zu unknowns %zu constants %zu sites %zu\n", model.outputs.size(),
                model.macro_pins.size(), model.unknowns.size(), model.constants.size(), model.sites.size());

    Machine machine(model);
    std::printf("observed_nodes %zu settle_cone %zu\n", machine.observed.size(), machine.settle_cone.size());
    for (auto& flop : model.flops)
        if (flop.chain < 0) {
            const Word3& value = machine.settled[flop.index];
            std::printf("settled %s %c\n", flop.instance.c_str(),
                        value.one == all_bits ? '1' : value.zero == all_bits ? '0' : 'X');
        }

    if (options.has("faults")) {
        load_faults(model, options.get("faults"));
        std::map<std::string, std::pair<int, int>> classes;
        for (auto& fault : model.faults) {
            auto& entry = classes[fault.fault_class];
            ++entry.first;
            entry.second += model.is_representative(fault);
        }
        std::printf("faults %zu\n", model.faults.size());
        for (auto& entry : classes)
            std::printf("class %s faults %d representatives %d\n", entry.first.c_str(), entry.second.first,
                        entry.second.second);
    }
    return 0;
}

int command_targets(const Options& options)
{
    Model model = load(options, true);
    Machine machine(model);
    std::vector<Word3> shift_values = shift_constants(machine);
    std::ofstream capture(options.get("capture"));
    std::ofstream serial(options.get("serial"));
    int capture_count = 0, transparent = 0, serial_count = 0;
    for (auto& fault : model.faults) {
        if (!model.is_representative(fault))
            continue;
        if (fault.fault_class == "-") {
            if (fault.node < 0)
                throw LoadError("fault " + std::to_string(fault.id) + " of class - has no node");
            capture << fault.id << '\n';
            ++capture_count;
        } else if (fault.fault_class == "scan_path") {
            if (fault.node < 0)
                throw LoadError("scan path fault " + std::to_string(fault.id) + " has no node");
            if (shift_transparent(shift_values, fault)) {
                capture << fault.id << '\n';
                ++transparent;
            } else {
                serial << fault.id << '\n';
                ++serial_count;
            }
        }
    }
    if (!capture || !serial)
        throw LoadError("target files: write failed");
    std::printf("capture %d scan_path_in_capture %d serial %d\n", capture_count, transparent, serial_count);
    return 0;
}

int command_integrity(const Options& options)
{
    Model model = load(options, false);
    Machine machine(model);
    PatternSet set;
    set.chain_lengths = model_chain_lengths(model);
    set.patterns = integrity_patterns(machine);
    write_patterns(options.get("patterns"), set);
    std::printf("integrity patterns 2 shift_cycles %d\n", model.max_chain_length());
    return 0;
}

int command_random(const Options& options)
{
    auto start = std::chrono::steady_clock::now();
    Model model = load(options, true);
    std::vector<int> targets = read_targets(options.get("targets"), model);
    uint64_t seed = std::stoull(options.get("seed", "1"));
    int first = std::stoi(options.get("first", "2"));
    double min_gain = std::stod(options.get("min-gain", "0.001"));
    int max_blocks = std::stoi(options.get("max-blocks", "1000"));
    int window = std::max(1, std::stoi(options.get("window", "1")));
    std::vector<int> recent;
    int threads = threads_of(options);

    Machine machine(model);
    CaptureSimulator simulator(machine, targets, threads);
    std::printf("setup targets %zu seconds %.2f\n", targets.size(), seconds_since(start));
    std::fflush(stdout);

    PatternSet set;
    set.chain_lengths = model_chain_lengths(model);
    int detected = 0;
    for (int block = 0; block < max_blocks; ++block) {
        auto block_start = std::chrono::steady_clock::now();
        std::vector<Pattern> patterns;
        for (int b = 0; b < 64; ++b)
            patterns.push_back(random_pattern(model, seed, first + block * 64 + b));
        std::vector<const Pattern*> pointers;
        for (auto& pattern : patterns)
            pointers.push_back(&pattern);
        int gained = simulator.simulate_block(pointers.data(), 64, &patterns);
        detected += gained;
        for (auto& pattern : patterns)
            set.patterns.push_back(std::move(pattern));
        std::printf("block %d patterns %zu new_dt %d dt %d of %zu (%.3f%%) seconds %.2f\n", block,
                    set.patterns.size(), gained, detected, targets.size(),
                    targets.empty() ? 0.0 : 100.0 * detected / targets.size(), seconds_since(block_start));
        std::fflush(stdout);
        if (detected == int(targets.size()))
            break;

        // A window of blocks smooths out one lucky or unlucky block
        recent.push_back(gained);
        if (recent.size() > size_t(window))
            recent.erase(recent.begin());
        long sum = 0;
        for (int value : recent)
            sum += value;
        if (int(recent.size()) == window && sum < min_gain * window * double(targets.size()))
            break;
    }
    write_patterns(options.get("patterns"), set);
    write_grades(options.get("grades"), targets, simulator.grades);
    std::printf("random patterns %zu dt %d events %ld seconds %.2f\n", set.patterns.size(), detected,
                simulator.events, seconds_since(start));
    return 0;
}

int command_fsim(const Options& options)
{
    auto start = std::chrono::steady_clock::now();
    Model model = load(options, true);
    std::vector<int> targets = read_targets(options.get("targets"), model);
    PatternSet set = read_patterns(options.get("patterns"), model);
    int threads = threads_of(options);
    bool reverse = options.has("reverse");
    if (options.has("fill-seed")) {
        uint64_t seed = std::stoull(options.get("fill-seed"));
        for (auto& pattern : set.patterns)
            if (pattern.kind != "integrity")
                fill_pattern(pattern, seed);
    }

    std::vector<Pattern*> capture;
    for (auto& pattern : set.patterns) {
        if (pattern.kind == "integrity")
            continue;
        if (pattern.tms == VX || pattern.tdi == VX)
            throw LoadError("pattern " + std::to_string(pattern.number) + " has an unfilled force");
        for (auto& chain : pattern.load)
            for (int8_t bit : chain)
                if (bit == VX)
                    throw LoadError("pattern " + std::to_string(pattern.number) + " has an unfilled load bit");
        capture.push_back(&pattern);
    }
    if (reverse)
        std::reverse(capture.begin(), capture.end());

    Machine machine(model);
    CaptureSimulator simulator(machine, targets, threads);
    int detected = 0;
    for (size_t first = 0; first < capture.size(); first += 64) {
        int count = int(std::min<size_t>(64, capture.size() - first));
        std::vector<Pattern> unloads(count);
        const Pattern* const* block = const_cast<const Pattern* const*>(capture.data() + first);
        detected += simulator.simulate_block(block, count, &unloads);
        for (int b = 0; b < count; ++b)
            capture[first + b]->unload = std::move(unloads[b].unload);
    }
    write_grades(options.get("grades"), targets, simulator.grades);
    if (options.has("patterns-out"))
        write_patterns(options.get("patterns-out"), set);
    std::printf("fsim patterns %zu targets %zu dt %d events %ld seconds %.2f\n", capture.size(), targets.size(),
                detected, simulator.events, seconds_since(start));
    return 0;
}

// Event-driven results against a full evaluation of each faulty machine, on the first 64 capture patterns
int command_crosscheck(const Options& options)
{
    Model model = load(options, true);
    std::vector<int> targets = read_targets(options.get("targets"), model);
    PatternSet set = read_patterns(options.get("patterns"), model);
    int sample = std::stoi(options.get("sample", "500"));
    std::vector<const Pattern*> block;
    for (auto& pattern : set.patterns)
        if (pattern.kind != "integrity" && block.size() < 64)
            block.push_back(&pattern);
    if (block.empty())
        throw LoadError("no capture patterns to check with");
    std::vector<int> chosen;
    Random random(7);
    for (int i = 0; i < sample && !targets.empty(); ++i)
        chosen.push_back(targets[random.next() % targets.size()]);

    Machine machine(model);
    CaptureSimulator simulator(machine, chosen, threads_of(options));
    simulator.simulate_block(block.data(), int(block.size()));

    int count = int(block.size());
    uint64_t valid = count == 64 ? all_bits : (uint64_t(1) << count) - 1;
    std::vector<Word3> good, faulty;
    machine.capture_sources(block.data(), count, good);
    machine.eval_gates(good);
    int mismatches = 0, detected = 0, possible_only = 0;
    for (size_t i = 0; i < chosen.size(); ++i) {
        const Fault& fault = model.fault(chosen[i]);
        machine.capture_sources(block.data(), count, faulty);
        if (machine.in_settle_cone[fault.node]) {
            std::vector<Word3> states = machine.settle(fault.node, fault.stuck);
            for (auto& flop : model.flops)
                if (flop.chain < 0)
                    faulty[flop.state] = states[flop.index];
        }
        for (int node : model.order) {
            if (is_gate(model.op[node]))
                faulty[node] = eval_word(model.op[node], model.fanins(node), faulty.data());
            if (node == fault.node)
                faulty[node] = word_of(fault.stuck);
        }
        uint64_t detect = 0, possible = 0;
        for (int node : machine.observed) {
            const Word3& g = good[node];
            const Word3& f = faulty[node];
            detect |= (g.one & f.zero) | (g.zero & f.one);
            possible |= (g.one | g.zero) & ~(f.one | f.zero);
        }
        detect &= valid;
        possible &= valid & ~detect;
        int first_detect = detect ? block[__builtin_ctzll(detect)]->number : -1;
        int first_possible = possible ? block[__builtin_ctzll(possible)]->number : -1;
        const Grade& grade = simulator.grades[i];
        detected += first_detect >= 0;
        possible_only += first_detect < 0 && first_possible >= 0;
        if (grade.first_detect != first_detect || (first_detect < 0 && grade.first_possible != first_possible)) {
            ++mismatches;
            std::printf("mismatch fault %d event-driven %d/%d full %d/%d\n", fault.id, grade.first_detect,
                        grade.first_possible, first_detect, first_possible);
        }
    }
    std::printf("crosscheck faults %zu patterns %d dt %d pt %d mismatches %d\n", chosen.size(), count, detected,
                possible_only, mismatches);
    return mismatches ? 1 : 0;
}

// Cubes name flops by index with the value of their state node, which the pattern file gives as held values
int command_cubes(const Options& options)
{
    Model model = load(options, false);
    std::ifstream stream(options.get("cubes"));
    if (!stream)
        throw LoadError(options.get("cubes") + ": cannot open");
    PatternSet set;
    set.chain_lengths = model_chain_lengths(model);
    std::string line;
    long number = 0;
    while (std::getline(stream, line)) {
        ++number;
        if (line.empty() || line[0] == '#')
            continue;
        auto fail = [&](const std::string& message) {
            throw LoadError(options.get("cubes") + ":" + std::to_string(number) + ": " + message + ": '" + line +
                            "'");
        };
        std::istringstream words(line);
        std::string word;
        words >> word;
        if (word != "pattern")
            fail("unknown record");
        Pattern pattern;
        if (!(words >> pattern.number))
            fail("no pattern number");
        pattern.kind = "deterministic";
        pattern.has_force = true;
        pattern.load.resize(model.chain_count());
        pattern.unload.resize(model.chain_count());
        for (int c = 0; c < model.chain_count(); ++c)
            pattern.load[c].assign(model.chain_length(c), VX);
        while (words >> word) {
            size_t equals = word.find('=');
            if (equals == std::string::npos || equals + 2 != word.size() || (word.back() != '0' && word.back() != '1'))
                fail("bit is not name=0 or name=1");
            std::string name = word.substr(0, equals);
            int8_t value = int8_t(word.back() - '0');
            if (name == "tms") {
                pattern.tms = value;
                continue;
            }
            if (name == "tdi") {
                pattern.tdi = value;
                continue;
            }
            if (name.find_first_not_of("0123456789") != std::string::npos || name.empty())
                fail("unknown source " + name);
            size_t index = std::stoul(name);
            if (index >= model.flops.size() || model.flops[index].chain < 0)
                fail("flop " + name + " is not a chain cell");
            const Flop& flop = model.flops[index];
            pattern.load[flop.chain][flop.position] = int8_t(value ^ int(flop.held));
        }
        set.patterns.push_back(std::move(pattern));
    }
    write_patterns(options.get("patterns"), set);
    std::printf("cubes %zu\n", set.patterns.size());
    return 0;
}

int command_serial(const Options& options)
{
    Model model = load(options, true);
    std::vector<int> targets = read_targets(options.get("targets"), model);
    Machine machine(model);
    SerialStats stats;
    std::vector<SerialResult> results = serial_simulate(machine, targets, threads_of(options), stats, options.has("plain"));
    std::ofstream out(options.get("grades"));
    int detected = 0;
    for (size_t i = 0; i < targets.size(); ++i) {
        if (results[i].cycle >= 0) {
            out << targets[i] << " SP-DT " << results[i].pattern << " cycle=" << results[i].cycle << '\n';
            ++detected;
        } else {
            out << targets[i] << " SP-ND -\n";
        }
    }
    if (!out)
        throw LoadError(options.get("grades") + ": write failed");
    if (options.has("word-log")) {
        std::ofstream log(options.get("word-log"));
        log << "# word faults gates cycles seconds\n";
        for (size_t w = 0; w < stats.per_word.size(); ++w) {
            const WordStats& word = stats.per_word[w];
            log << w << ' ' << word.faults << ' ' << word.gates << ' ' << word.cycles << ' ' << word.seconds << '\n';
        }
    }
    std::printf("serial faults %zu sp_dt %d words %d heavy_faults %d good_program %d cycles %lld node_cycles %lld "
                "setup_seconds %.2f seconds %.2f\n",
                targets.size(), detected, stats.words, stats.heavy_faults, stats.good_program, stats.cycles,
                stats.node_cycles, stats.setup_seconds, stats.seconds);
    return 0;
}

void report_progress(int graded, int detected, double seconds)
{
    if (graded % 100 == 0 || graded <= 10) {
        std::printf("graded %d detected %d seconds %.1f\n", graded, detected, seconds);
        std::fflush(stdout);
    }
}

// Scan path faults against the pattern set shifted in the tester's order
int command_serial_patterns(const Options& options)
{
    auto start = std::chrono::steady_clock::now();
    Model model = load(options, true);
    std::vector<int> targets = read_targets(options.get("targets"), model);
    PatternSet set = read_patterns(options.get("patterns"), model);
    TesterOptions tester;
    tester.setup_pulses = std::stoi(options.get("setup-pulses", "8"));
    tester.stop_after = std::stoi(options.get("stop-after", "0"));
    tester.max_patterns = std::stoi(options.get("max-patterns", "0"));
    tester.threads = threads_of(options);
    tester.plain = options.has("plain");
    if (tester.setup_pulses < 0 || tester.stop_after < 0 || tester.max_patterns < 0)
        throw std::runtime_error("--setup-pulses, --stop-after and --max-patterns must not be negative");
    Machine machine(model);
    std::printf("setup targets %zu patterns %zu seconds %.2f\n", targets.size(), set.patterns.size(),
                seconds_since(start));
    std::fflush(stdout);
    TesterRun run = tester_simulate(machine, targets, set, tester, report_progress);

    std::ofstream out(options.get("grades"));
    out << "# fid verdict pattern chain position cycle wrong unknown first_unknown\n";
    int detected = 0, possible = 0;
    for (size_t i = 0; i < targets.size(); ++i) {
        const TesterResult& result = run.results[i];
        std::string first_unknown = result.first_unknown < 0 ? "-" : std::to_string(result.first_unknown);
        if (result.pattern >= 0) {
            out << targets[i] << " DT " << result.pattern << ' ' << result.chain << ' ' << result.position << ' '
                << result.cycle << ' ' << result.wrong << ' ' << result.unknown << ' ' << first_unknown << '\n';
            ++detected;
        } else {
            const char* verdict = result.unknown ? " PT" : " ND";
            possible += result.unknown > 0;
            out << targets[i] << verdict << " - - - - 0 " << result.unknown << ' ' << first_unknown << '\n';
        }
    }
    if (!out)
        throw LoadError(options.get("grades") + ": write failed");
    if (options.has("curve")) {
        std::ofstream curve(options.get("curve"));
        curve << "# pattern graded new detected\n";
        int total = 0;
        for (int u = 0; u < run.graded; ++u) {
            total += run.new_per_pattern[u];
            curve << set.patterns[u].number << ' ' << u + 1 << ' ' << run.new_per_pattern[u] << ' ' << total << '\n';
        }
        if (!curve)
            throw LoadError(options.get("curve") + ": write failed");
    }
    int last = run.graded > 0 ? set.patterns[run.graded - 1].number : -1;
    std::printf("serial-patterns faults %zu dt %d pt %d nd %zu graded %d last_pattern %d stopped_by_rule %d "
                "words %d heavy_faults %d gated_flops %d captures %lld node_cycles %lld setup_seconds %.2f seconds %.2f\n",
                targets.size(), detected, possible, targets.size() - detected - possible, run.graded, last,
                int(run.stopped_by_rule), run.words, run.heavy_faults, run.gated_flops, run.captures, run.node_cycles,
                run.setup_seconds, run.seconds);
    return 0;
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc < 2) {
        std::fputs(usage, stderr);
        return 2;
    }
    std::string command = argv[1];
    try {
        const std::vector<std::string> common = {"model", "faults", "targets", "grades", "patterns", "threads"};
        auto with = [&](std::vector<std::string> extra) {
            extra.insert(extra.end(), common.begin(), common.end());
            return extra;
        };
        if (command == "check")
            return command_check(parse_options(argc, argv, with({}), {}));
        if (command == "targets")
            return command_targets(parse_options(argc, argv, with({"capture", "serial"}), {}));
        if (command == "integrity")
            return command_integrity(parse_options(argc, argv, with({}), {}));
        if (command == "random")
            return command_random(
                parse_options(argc, argv, with({"seed", "first", "min-gain", "window", "max-blocks"}), {}));
        if (command == "fsim")
            return command_fsim(parse_options(argc, argv, with({"patterns-out", "fill-seed"}), {"reverse"}));
        if (command == "crosscheck")
            return command_crosscheck(parse_options(argc, argv, with({"sample"}), {}));
        if (command == "cubes")
            return command_cubes(parse_options(argc, argv, with({"cubes"}), {}));
        if (command == "serial-patterns")
            return command_serial_patterns(parse_options(
                argc, argv, with({"curve", "stop-after", "max-patterns", "setup-pulses"}), {"plain"}));
        if (command == "serial")
            return command_serial(parse_options(argc, argv, with({"word-log"}), {"plain"}));
        std::fputs(usage, stderr);
        return 2;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "tre_atpg %s: error: %s\n", command.c_str(), error.what());
        return 1;
    }
}
