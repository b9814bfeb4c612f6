// ============================================================================
// main.cpp  Top-level testbench runner, one case a process
// ============================================================================
#include <cstdio>
#include <cstring>
#include <string>

#include "bench.hpp"
#include "cases.hpp"
#include "crossings.hpp"
#include "host.hpp"
#include "phy.hpp"
#include "probe.hpp"
#include "scoreboard.hpp"
#include "sram.hpp"

#ifndef TB_VARIANT
#define TB_VARIANT 0
#endif

using namespace tb;

int main(int argc, char** argv)
{
    std::string name, inject, signatures = "tests/cases/signatures.txt";
    uint64_t seed = 1;
    bool list = false;
    for (int index = 1; index < argc; ++index) {
        std::string argument = argv[index];
        if (argument == "--case" && index + 1 < argc)
            name = argv[++index];
        else if (argument == "--inject" && index + 1 < argc)
            inject = argv[++index];
        else if (argument == "--signatures" && index + 1 < argc)
            signatures = argv[++index];
        else if (argument == "--seed" && index + 1 < argc)
            seed = std::stoull(argv[++index]);
        else if (argument == "--list")
            list = true;
    }
    if (list) {
        for (const Case& entry : cases())
            std::printf("%s %s\n", entry.set.c_str(), entry.name.c_str());
        return 0;
    }
    const Case* selected = nullptr;
    for (const Case& entry : cases())
        if (entry.name == name)
            selected = &entry;
    if (!selected) {
        std::printf("FAIL %s (no such case)\n0 passed, 1 failed\n", name.c_str());
        return 1;
    }

    // Board
    Simulation sim(argc, argv);
    sim.seed(int(seed));
    host().seed(seed);
    const double drift[port_count] = {-140.0, -70.0, -10.0, 40.0, 95.0, 145.0};
    for (int port = 0; port < port_count; ++port) {
        phy(port).base_ppm = drift[port] + double((seed * 7 + uint64_t(port) * 3) % 11) - 5.0;
        phy(port).amplitude_ppm = 45.0;
        phy(port).drift_period = 150.0 + 37.0 * port;
        phy(port).drift_phase = double(port) + double(seed % 7);
    }
    probe().variant = TB_VARIANT;
    probe().signature_path = signatures;
    scoreboard().inject = inject;
    crossings().inject = inject;
    crossings().injected = &scoreboard().injected;
    scoreboard().variant = TB_VARIANT;

    std::printf("case %s, variant %d, seed %llu\n", name.c_str(), TB_VARIANT, (unsigned long long)seed);
    std::fflush(stdout);
    try {
        if (inject == "timeout") {
            scoreboard().injected = true;
            sim.run_until([] { return false; }, 5 * us, "a condition planted never to hold");
        }
        selected->run();
    } catch (const std::exception& error) {
        log().fail("case", std::string("stopped by an exception: ") + error.what());
    }
    if (!inject.empty() && !scoreboard().injected)
        log().fail("inject", "the fault " + inject + " was never injected");

    Scoreboard& board = scoreboard();
    int frames = board.frame_count();
    std::printf("  %d frames, %llu keys, %llu verdicts, %llu statistics updates, %d unclassified explained, "
                "%d verdicts lost to resets, %.1f us simulated, %.0f time slots a us\n",
                frames, (unsigned long long)board.keys_seen, (unsigned long long)board.verdicts_seen,
                (unsigned long long)board.stats_seen, board.explained_unclassified, board.optional_verdicts,
                sim.now_us(), double(sim.steps()) / sim.now_us());
    if (board.commit_old_results + board.commit_new_results + board.commit_either_results)
        std::printf("  windows compared during commits: %d with the old slot, %d with the new, %d alike\n",
                    board.commit_old_results, board.commit_new_results, board.commit_either_results);
    if (board.tails_before_window)
        std::printf("  %d tails taken before their frame's window\n", board.tails_before_window);
    if (board.early_records)
        std::printf("  %d windows or tails taken before their frame's key\n", board.early_records);
    for (const std::string& line : board.first_accesses)
        std::printf("  %s\n", line.c_str());
    for (const auto& [check, count] : log().by_check())
        std::printf("  %-18s %d error(s)\n", check.c_str(), count);
    bool pass = log().failures() == 0 && frames > 0;
    if (frames == 0 && log().failures() == 0)
        std::printf("  no frame was sent\n");
    std::printf("%s %s\n", pass ? "PASS" : "FAIL", name.c_str());
    std::printf("%d passed, %d failed\n", pass ? 1 : 0, pass ? 0 : 1);
    std::fflush(stdout);
    sim.finish();
    return pass ? 0 : 1;
}
