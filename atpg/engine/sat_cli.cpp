#include "sat.h"
#include "sim.h"

#include <algorithm>
#include <chrono>
#include <climits>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>

namespace tre {

namespace {

const char* usage =
    "usage: tre_atpg_sat --model FILE --faults FILE --targets FILE --results FILE [--cubes FILE]\n"
    "                    [--stats FILE] [--classify-only | --no-classify] [--threads N] [--batch N]\n"
    "                    [--merge-tries N] [--merge-aborts N] [--merge-cone-limit N] [--detect-cone-limit N]\n"
    "                    [--sink-subset N] [--detect-limit N] [--miter-limit N] [--merge-limit N]\n"
    "                    [--first-pattern K] [--phase NAME] [--no-active-path] [--no-minimize]\n"
    "  top-off rounds:   --patterns-out FILE --grades FILE [--fill-seed S] [--round N] [--budget N]\n";

struct Options {
    std::string model;
    std::string faults;
    std::string targets;
    std::string results;
    std::string cubes;
    std::string stats;
    std::string patterns_out;
    std::string grades;
    bool classify_only = false;
    int first_pattern = 0;
    uint64_t fill_seed = 1;
    int round = 512;
    long budget = 0;
    SatSettings settings;
};

long number(const std::string& option, const std::string& text)
{
    char* end = nullptr;
    long value = std::strtol(text.c_str(), &end, 10);
    if (text.empty() || *end != '\0' || value < 0)
        throw std::runtime_error(option + " takes a number, not '" + text + "'");
    return value;
}

Options parse(int argc, char** argv)
{
    Options options;
    std::map<std::string, std::string*> files = {
        {"--model", &options.model},     {"--faults", &options.faults}, {"--targets", &options.targets},
        {"--results", &options.results}, {"--cubes", &options.cubes},   {"--stats", &options.stats},
        {"--patterns-out", &options.patterns_out}, {"--grades", &options.grades},
    };
    SatSettings& s = options.settings;
    for (int i = 1; i < argc; ++i) {
        std::string option = argv[i];
        if (option == "--classify-only") {
            options.classify_only = true;
            continue;
        }
        if (option == "--no-classify") {
            s.classify = false;
            continue;
        }
        if (option == "--no-active-path") {
            s.active_path = false;
            continue;
        }
        if (option == "--no-minimize") {
            s.minimize = false;
            continue;
        }
        if (i + 1 >= argc)
            throw std::runtime_error("unknown option or missing value: " + option);
        std::string value = argv[++i];
        if (files.count(option))
            *files[option] = value;
        else if (option == "--threads")
            s.threads = int(number(option, value));
        else if (option == "--batch")
            s.batch_size = int(number(option, value));
        else if (option == "--sink-subset")
            s.sink_subset = int(number(option, value));
        else if (option == "--merge-cone-limit")
            s.merge_cone_limit = int(number(option, value));
        else if (option == "--detect-cone-limit")
            s.detect_cone_limit = int(number(option, value));
        else if (option == "--merge-aborts")
            s.merge_aborts = int(number(option, value));
        else if (option == "--merge-tries")
            s.merge_tries = int(number(option, value));
        else if (option == "--detect-limit")
            s.detect_limit = uint64_t(number(option, value));
        else if (option == "--miter-limit")
            s.miter_limit = uint64_t(number(option, value));
        else if (option == "--merge-limit")
            s.merge_limit = uint64_t(number(option, value));
        else if (option == "--phase")
            s.phase = value;
        else if (option == "--fill-seed")
            options.fill_seed = uint64_t(number(option, value));
        else if (option == "--round")
            options.round = int(number(option, value));
        else if (option == "--budget")
            options.budget = number(option, value);
        else if (option == "--first-pattern")
            options.first_pattern = int(number(option, value));
        else
            throw std::runtime_error("unknown option " + option);
    }
    if (options.model.empty() || options.faults.empty() || options.targets.empty() || options.results.empty())
        throw std::runtime_error("--model, --faults, --targets and --results are required");
    if (s.threads < 1 || s.batch_size < 1 || options.round < 1)
        throw std::runtime_error("--threads, --batch and --round must be at least 1");
    if (options.patterns_out.empty() != options.grades.empty())
        throw std::runtime_error("--patterns-out and --grades go together");
    if (!options.patterns_out.empty() && (options.classify_only || !options.cubes.empty()))
        throw std::runtime_error("top-off rounds take neither --classify-only nor --cubes");
    return options;
}

std::vector<int> read_targets(const Model& model, const std::string& path)
{
    std::ifstream stream(path);
    if (!stream)
        throw std::runtime_error(path + ": cannot open");
    std::vector<int> ids;
    std::string line;
    long number_of_line = 0;
    while (std::getline(stream, line)) {
        ++number_of_line;
        if (!line.empty() && line.back() == '\r')
            line.pop_back();
        if (line.empty() || line[0] == '#')
            continue;
        char* end = nullptr;
        long id = std::strtol(line.c_str(), &end, 10);
        if (*end != '\0' || id < 0 || id >= long(model.fault_of_id.size()) || model.fault_of_id[id] < 0)
            throw std::runtime_error(path + ":" + std::to_string(number_of_line) + ": not a fault id: '" + line +
                                     "'");
        ids.push_back(int(id));
    }
    return ids;
}

// Written beside the target and renamed, so a reader never sees half a file
void write_file(const std::string& path, const std::string& text)
{
    std::string temporary = path + ".part";
    {
        std::ofstream stream(temporary);
        if (!stream)
            throw std::runtime_error(temporary + ": cannot write");
        stream << text;
        if (!stream.flush())
            throw std::runtime_error(temporary + ": write failed");
    }
    if (std::rename(temporary.c_str(), path.c_str()) != 0)
        throw std::runtime_error(path + ": cannot rename into place");
}

std::string cube_line(const SatCircuit& circuit, int pattern, const Cube& cube)
{
    std::vector<std::pair<int, int>> flops;
    std::string ports;
    for (auto& bit : cube) {
        int flop = circuit.model.flop_of_state[bit.first];
        if (flop >= 0)
            flops.push_back({flop, bit.second});
    }
    std::sort(flops.begin(), flops.end());
    for (int node : circuit.tms_tdi)
        for (auto& bit : cube)
            if (bit.first == node)
                ports += " " + circuit.source_name(node) + "=" + std::to_string(int(bit.second));

    std::string line = "pattern " + std::to_string(pattern);
    for (auto& flop : flops)
        line += " " + std::to_string(flop.first) + "=" + std::to_string(flop.second);
    return line + ports + "\n";
}

const char* answer_name(Solved solved)
{
    return solved == Solved::Sat ? "sat" : solved == Solved::Unsat ? "unsat" : "abort";
}

// Care bits of a cube as held load bits and forces, everything else X
Pattern cube_pattern(const SatCircuit& circuit, int number, const Cube& cube)
{
    const Model& model = circuit.model;
    Pattern pattern;
    pattern.number = number;
    pattern.kind = "deterministic";
    pattern.has_force = true;
    pattern.load.resize(model.chain_count());
    pattern.unload.resize(model.chain_count());
    for (int c = 0; c < model.chain_count(); ++c)
        pattern.load[c].assign(model.chain_length(c), VX);
    for (auto& bit : cube) {
        int flop = model.flop_of_state[bit.first];
        int input = model.input_of_node[bit.first];
        if (flop >= 0 && model.flops[flop].chain >= 0) {
            const Flop& cell = model.flops[flop];
            pattern.load[cell.chain][cell.position] = int8_t(bit.second ^ int(cell.held));
        } else if (input >= 0 && model.inputs[input].role == Role::Tms) {
            pattern.tms = bit.second;
        } else if (input >= 0 && model.inputs[input].role == Role::Tdi) {
            pattern.tdi = bit.second;
        } else {
            throw std::runtime_error("cube bit on node " + std::to_string(bit.first) +
                                     ", which is neither a chain cell nor tms or tdi");
        }
    }
    return pattern;
}

// Calls, time and effort by miter and answer, for the run log
struct Profile {
    struct Entry {
        long calls = 0;
        double seconds = 0;
        double build_seconds = 0;
        double effort = 0;
    };
    std::map<std::string, Entry> entries;

    void add(const TargetResult& result)
    {
        for (auto& call : result.calls) {
            Entry& entry = entries[std::string(call.miter) + "/" + answer_name(call.solved)];
            ++entry.calls;
            entry.seconds += call.seconds;
            entry.build_seconds += call.build_seconds;
            entry.effort += double(call.effort);
        }
    }
    void print() const
    {
        for (auto& item : entries)
            std::cerr << "tre_atpg_sat: profile " << item.first << " calls " << item.second.calls << " seconds "
                      << item.second.seconds << " build_seconds " << item.second.build_seconds
                      << " mean_effort " << (item.second.calls ? item.second.effort / item.second.calls : 0)
                      << "\n";
    }
};

std::string stats_lines(const std::vector<TargetResult>& results)
{
    std::ostringstream stats;
    for (auto& result : results)
        for (auto& call : result.calls)
            stats << result.fault << " " << call.miter << " " << answer_name(call.solved) << " " << call.cone << " "
                  << call.faulty << " " << call.observed << " " << call.variables << " " << call.effort << " "
                  << call.seconds << " " << call.build_seconds << " " << (call.reason.empty() ? "-" : call.reason)
                  << "\n";
    return stats.str();
}

double seconds_between(std::chrono::steady_clock::time_point from, std::chrono::steady_clock::time_point to)
{
    return std::chrono::duration<double>(to - from).count();
}

// Rounds of targets in the given order, each round's cubes filled and fault-simulated on every target left, so
// that a target detected by an earlier pattern is never handed to the solver. Rounds and batches are fixed by
// the target order, never by the thread count or the clock.
int run_topoff(const Options& options, const SatCircuit& circuit, const std::vector<int>& targets)
{
    const Model& model = circuit.model;
    const SatSettings& settings = options.settings;
    auto start = std::chrono::steady_clock::now();
    Machine machine(model);
    CaptureSimulator simulator(machine, targets, settings.threads);
    std::cerr << "tre_atpg_sat: top-off of " << targets.size() << " targets, simulator ready in "
              << seconds_between(start, std::chrono::steady_clock::now()) << " s\n";

    PatternSet set;
    set.chain_lengths = model_chain_lengths(model);
    std::vector<TargetResult> results;
    Profile profile;
    int next_number = options.first_pattern;
    long attempted = 0;
    size_t cursor = 0;
    long unconfirmed = 0;
    int check_failures = 0;
    int merge_rejections = 0;
    double solve_total = 0, simulate_total = 0;

    for (int round = 1;; ++round) {
        std::vector<int> batch;
        std::vector<size_t> where;
        long room = options.budget > 0 ? options.budget - attempted : LONG_MAX;
        while (cursor < targets.size() && long(batch.size()) < std::min<long>(options.round, room)) {
            if (!simulator.dropped[cursor]) {
                batch.push_back(targets[cursor]);
                where.push_back(cursor);
            }
            ++cursor;
        }
        if (batch.empty())
            break;
        attempted += long(batch.size());

        auto began = std::chrono::steady_clock::now();
        SatRun run = run_targets(circuit, batch, settings, false);
        auto solved = std::chrono::steady_clock::now();
        check_failures += run.check_failures;
        merge_rejections += run.merge_rejections;

        // Filled patterns of the round, simulated on every target not yet detected
        int round_first = next_number;
        std::vector<Pattern> fresh;
        for (size_t k = 0; k < run.cubes.size(); ++k) {
            fresh.push_back(cube_pattern(circuit, round_first + int(k), run.cubes[k]));
            fill_pattern(fresh.back(), options.fill_seed);
        }
        next_number += int(fresh.size());
        int gained = 0;
        for (size_t first = 0; first < fresh.size(); first += 64) {
            int count = int(std::min<size_t>(64, fresh.size() - first));
            std::vector<const Pattern*> block;
            for (int b = 0; b < count; ++b)
                block.push_back(&fresh[first + b]);
            std::vector<Pattern> unloads(count);
            gained += simulator.simulate_block(block.data(), count, &unloads);
            for (int b = 0; b < count; ++b)
                fresh[first + b].unload = std::move(unloads[b].unload);
        }
        auto simulated = std::chrono::steady_clock::now();

        // Every test the solver claims must be seen by the simulator
        std::map<std::string, int> tally;
        int missed = 0;
        for (size_t k = 0; k < run.results.size(); ++k) {
            TargetResult& result = run.results[k];
            if (result.pattern >= 0)
                result.pattern += round_first;
            if (result.status == "SAT" && !simulator.dropped[where[k]])
                ++missed;
            ++tally[result.status];
            profile.add(result);
            results.push_back(std::move(result));
        }
        unconfirmed += missed;
        for (auto& pattern : fresh)
            set.patterns.push_back(std::move(pattern));

        double solve_seconds = seconds_between(began, solved);
        double simulate_seconds = seconds_between(solved, simulated);
        solve_total += solve_seconds;
        simulate_total += simulate_seconds;
        long left = 0;
        for (size_t i = 0; i < targets.size(); ++i)
            left += !simulator.dropped[i];
        std::cerr << "tre_atpg_sat: round " << round << " targets " << batch.size() << " patterns "
                  << run.cubes.size() << " new_dt " << gained << " left " << left << " attempted " << attempted
                  << " unconfirmed " << missed << " solve " << solve_seconds << " s simulate " << simulate_seconds
                  << " s";
        for (auto& entry : tally)
            std::cerr << " " << entry.first << "=" << entry.second;
        std::cerr << "\n";
    }

    // Results in the order tried, grades of every target, and the filled patterns
    std::ostringstream text;
    std::map<std::string, int> tally;
    for (auto& result : results) {
        text << result.fault << " " << result.status << " "
             << (result.pattern >= 0 ? std::to_string(result.pattern) : "-") << " " << result.detail << "\n";
        ++tally[result.status];
    }
    write_file(options.results, text.str());
    std::ostringstream grades;
    long detected = 0;
    for (size_t i = 0; i < targets.size(); ++i) {
        const Grade& grade = simulator.grades[i];
        if (grade.first_detect >= 0) {
            grades << targets[i] << " DT " << grade.first_detect << "\n";
            ++detected;
        } else if (grade.first_possible >= 0) {
            grades << targets[i] << " PT " << grade.first_possible << "\n";
        } else {
            grades << targets[i] << " ND -\n";
        }
    }
    write_file(options.grades, grades.str());
    write_patterns(options.patterns_out, set);
    if (!options.stats.empty())
        write_file(options.stats, "# fault miter answer cone faulty observed variables effort seconds "
                                  "build_seconds reason\n" + stats_lines(results));

    profile.print();
    std::cerr << "tre_atpg_sat: top-off attempted " << attempted << " of " << targets.size() << " targets, "
              << set.patterns.size() << " patterns, " << detected << " detected, solve " << solve_total
              << " s, simulate " << simulate_total << " s, total "
              << seconds_between(start, std::chrono::steady_clock::now()) << " s\n";
    std::cerr << "tre_atpg_sat:";
    for (auto& entry : tally)
        std::cerr << " " << entry.first << "=" << entry.second;
    std::cerr << "\n";
    // A cube that fails a check leaves its target AB, so only a test the simulator does not confirm fails the run
    std::cerr << "tre_atpg_sat: merges rejected by the three-valued check " << merge_rejections
              << ", targets left AB by a failed check " << check_failures << "\n";
    if (unconfirmed) {
        std::cerr << "tre_atpg_sat: the simulator did not confirm " << unconfirmed << " tests\n";
        return 1;
    }
    return 0;
}

}  // namespace

int sat_command(int argc, char** argv)
{
    Options options;
    try {
        options = parse(argc, argv);
    } catch (const std::exception& error) {
        std::cerr << "tre_atpg_sat: " << error.what() << "\n" << usage;
        return 2;
    }

    try {
        auto start = std::chrono::steady_clock::now();
        Model model = load_model(options.model);
        load_faults(model, options.faults);
        SatCircuit circuit(model);
        std::vector<int> targets = read_targets(model, options.targets);
        if (!options.patterns_out.empty())
            return run_topoff(options, circuit, targets);
        auto loaded = std::chrono::steady_clock::now();

        SatRun run = run_targets(circuit, targets, options.settings, options.classify_only);
        auto solved = std::chrono::steady_clock::now();

        // Results and cubes
        std::ostringstream results;
        std::map<std::string, int> tally;
        for (auto& result : run.results) {
            std::string pattern = result.pattern >= 0 ? std::to_string(options.first_pattern + result.pattern) : "-";
            results << result.fault << " " << result.status << " " << pattern << " " << result.detail << "\n";
            ++tally[result.status];
        }
        write_file(options.results, results.str());
        if (!options.cubes.empty()) {
            std::string cubes;
            for (size_t k = 0; k < run.cubes.size(); ++k)
                cubes += cube_line(circuit, options.first_pattern + int(k), run.cubes[k]);
            write_file(options.cubes, cubes);
        }

        // Per-call effort and times, which vary from run to run
        size_t calls = 0;
        int largest_cone = 0;
        long cone_total = 0;
        Profile profile;
        for (auto& result : run.results) {
            profile.add(result);
            for (auto& call : result.calls) {
                ++calls;
                largest_cone = std::max(largest_cone, call.cone);
                cone_total += call.cone;
            }
        }
        if (!options.stats.empty())
            write_file(options.stats, "# fault miter answer cone faulty observed variables effort seconds "
                                      "build_seconds reason\n" + stats_lines(run.results));
        profile.print();

        double load_time = std::chrono::duration<double>(loaded - start).count();
        double run_time = std::chrono::duration<double>(solved - loaded).count();
        std::cerr << "tre_atpg_sat: " << targets.size() << " targets, " << run.cubes.size() << " patterns, "
                  << calls << " calls, load " << load_time << " s, run " << run_time << " s ("
                  << (run_time > 0 ? targets.size() / run_time : 0) << " targets/s, " << options.settings.threads
                  << " threads), mean cone " << (calls ? cone_total / long(calls) : 0) << ", largest cone "
                  << largest_cone << "\n";
        std::cerr << "tre_atpg_sat:";
        for (auto& entry : tally)
            std::cerr << " " << entry.first << "=" << entry.second;
        std::cerr << "\n";
        std::cerr << "tre_atpg_sat: merges rejected by the three-valued check " << run.merge_rejections << "\n";
        if (run.check_failures) {
            std::cerr << "tre_atpg_sat: " << run.check_failures
                      << " cubes failed the three-valued check and were not returned\n";
            return 1;
        }
        return 0;
    } catch (const std::exception& error) {
        std::cerr << "tre_atpg_sat: " << error.what() << "\n";
        return 1;
    }
}

}  // namespace tre
