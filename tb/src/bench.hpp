// ============================================================================
// bench.hpp  Simulation control, time units and failure log
// ============================================================================
#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

class VerilatedContext;
class Vtb;

namespace tb {

// Simulation time in femtoseconds
using Time = uint64_t;
constexpr Time fs = 1;
constexpr Time ps = 1000;
constexpr Time ns = 1000 * ps;
constexpr Time us = 1000 * ns;
constexpr Time ms = 1000 * us;

// Buckets a bank, log2, of the probe built into this binary
int bucket_bits();

// True when the probe's flow manager is built from port sequencers and bank
// fronts, whose intake the testbench then observes
bool split_manager();

// Units of the variants that the probe instantiates
namespace unit {
constexpr int forwarder = 1, watchdog = 2, mdio = 4, tap_export = 8;
}
bool has_unit(int unit_bit);

// Faults forced in the board: 0 core_clk stopped, 1 PLL B unlocked, 2
// direction 0's head frame held, 3 the bridge's response FIFO up four
// host_clk edges after its command FIFO, 8 + i port i cut from the forwarder
void force_fault(int what, bool on);

// ----------------------------------------------------------------------------
// Failure log of the running case
// ----------------------------------------------------------------------------
class Log {
public:
    void fail(const std::string& check, const std::string& message);
    void note(const std::string& message);
    int failures() const { return failures_; }
    int failures(const std::string& check) const;
    const std::map<std::string, int>& by_check() const { return by_check_; }
    void clear();
    int print_limit = 20;

private:
    int failures_ = 0;
    std::map<std::string, int> by_check_;
};

Log& log();

// ----------------------------------------------------------------------------
// Simulation
// ----------------------------------------------------------------------------
class Simulation {
public:
    Simulation(int argc, char** argv);
    ~Simulation();

    Time now() const;
    double now_us() const { return double(now()) / double(us); }

    // Advance one time slot; false when nothing is left to simulate
    bool step();

    void run_for(Time duration);

    // Run until done() holds. A time-out fails the check named in what.
    bool run_until(const std::function<bool()>& done, Time timeout, const std::string& what);

    // Called after every time slot (monitors that poll)
    std::vector<std::function<void()>> after_step;

    uint64_t steps() const { return steps_; }
    Vtb& top() { return *top_; }
    VerilatedContext& context() { return *context_; }
    void finish();
    void seed(int value);

private:
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb> top_;
    bool finished_ = false;
    uint64_t steps_ = 0;
};

Simulation& simulation();
void set_simulation(Simulation* simulation);

std::string hex(uint64_t value, int digits = 0);
std::string at_time();

}  // namespace tb
