#include "sim.h"

#include <atomic>
#include <thread>

namespace tre {

namespace {

// Per-thread faulty machine kept as the good values plus the nodes one fault changed
struct Overlay {
    std::vector<Word3> values;
    std::vector<uint32_t> queued;
    std::vector<std::vector<int>> buckets;
    std::vector<int> touched;
    uint32_t epoch = 0;
    long events = 0;
};

}  // namespace

CaptureSimulator::CaptureSimulator(const Machine& machine, const std::vector<int>& fault_ids, int threads)
    : machine(machine), fault_ids(fault_ids), threads(std::max(1, threads))
{
    const Model& model = machine.model;
    grades.assign(fault_ids.size(), Grade{});
    dropped.assign(fault_ids.size(), 0);

    // Faults inside the reset synchronizers change the settled state of those flops
    settle_seeds.resize(fault_ids.size());
    for (size_t i = 0; i < fault_ids.size(); ++i) {
        const Fault& fault = model.fault(fault_ids[i]);
        if (fault.node < 0)
            throw LoadError("fault " + std::to_string(fault.id) + " has no node to simulate");
        if (!machine.in_settle_cone[fault.node])
            continue;
        std::vector<Word3> states = machine.settle(fault.node, fault.stuck);
        for (auto& flop : model.flops)
            if (flop.chain < 0 && flop.state != fault.node && states[flop.index] != machine.settled[flop.index])
                settle_seeds[i].push_back({flop.state, states[flop.index]});
    }
}

int CaptureSimulator::simulate_block(const Pattern* const* block, int count, std::vector<Pattern>* unloads)
{
    const Model& model = machine.model;
    std::vector<Word3> good;
    machine.capture_sources(block, count, good);
    machine.eval_gates(good);
    if (unloads)
        for (int b = 0; b < count; ++b)
            machine.expected_unload(good, b, (*unloads)[b]);

    uint64_t valid = count == 64 ? all_bits : (uint64_t(1) << count) - 1;
    std::vector<int> numbers(count);
    for (int b = 0; b < count; ++b)
        numbers[b] = block[b]->number;

    std::atomic<size_t> next_chunk{0};
    const size_t chunk = 64;
    std::vector<Overlay> overlays(threads);
    std::vector<int> new_detects(threads, 0);

    auto work = [&](int thread) {
        Overlay& overlay = overlays[thread];
        overlay.values = good;
        overlay.queued.assign(model.node_count(), 0);
        overlay.buckets.assign(model.max_level + 1, {});

        for (;;) {
            size_t start = next_chunk.fetch_add(chunk);
            if (start >= fault_ids.size())
                break;
            size_t stop = std::min(fault_ids.size(), start + chunk);
            for (size_t i = start; i < stop; ++i) {
                if (dropped[i])
                    continue;
                const Fault& fault = model.fault(fault_ids[i]);
                int site = fault.node;
                Word3 forced = word_of(fault.stuck);
                bool active = ((forced.one ^ good[site].one) | (forced.zero ^ good[site].zero)) & valid;
                if (!active && settle_seeds[i].empty())
                    continue;

                if (++overlay.epoch == 0) {
                    std::fill(overlay.queued.begin(), overlay.queued.end(), 0);
                    overlay.epoch = 1;
                }
                uint32_t epoch = overlay.epoch;
                uint64_t detect = 0, possible = 0;
                int low = model.max_level + 1, high = -1;

                auto change = [&](int node, const Word3& value) {
                    overlay.values[node] = value;
                    overlay.touched.push_back(node);
                    if (machine.is_observed[node]) {
                        const Word3& g = good[node];
                        detect |= (g.one & value.zero) | (g.zero & value.one);
                        possible |= (g.one | g.zero) & ~(value.one | value.zero);
                    }
                    for (int fanout : model.fanouts(node)) {
                        if (overlay.queued[fanout] == epoch)
                            continue;
                        overlay.queued[fanout] = epoch;
                        int level = model.level[fanout];
                        overlay.buckets[level].push_back(fanout);
                        low = std::min(low, level);
                        high = std::max(high, level);
                    }
                };

                // Queue the site first so that a seed upstream of it can't overwrite the stuck value
                overlay.queued[site] = epoch;
                for (auto& seed : settle_seeds[i])
                    change(seed.node, seed.value);
                if (active)
                    change(site, forced);

                for (int level = low; level <= high; ++level) {
                    auto& bucket = overlay.buckets[level];
                    for (size_t k = 0; k < bucket.size(); ++k) {
                        int node = bucket[k];
                        ++overlay.events;
                        Word3 value = eval_word(model.op[node], model.fanins(node), overlay.values.data());
                        if (value != good[node])
                            change(node, value);
                    }
                    bucket.clear();
                }
                for (int node : overlay.touched)
                    overlay.values[node] = good[node];
                overlay.touched.clear();

                detect &= valid;
                possible &= valid & ~detect;
                Grade& grade = grades[i];
                if (possible && grade.first_possible < 0)
                    grade.first_possible = numbers[__builtin_ctzll(possible)];
                if (detect) {
                    int bit = __builtin_ctzll(detect);
                    if (grade.first_detect < 0) {
                        grade.first_detect = numbers[bit];
                        ++new_detects[thread];
                    }
                    dropped[i] = 1;
                }
            }
        }
    };

    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t)
        pool.emplace_back(work, t);
    work(0);
    for (auto& thread : pool)
        thread.join();

    int total = 0;
    for (int t = 0; t < threads; ++t) {
        total += new_detects[t];
        events += overlays[t].events;
    }
    return total;
}

}  // namespace tre
