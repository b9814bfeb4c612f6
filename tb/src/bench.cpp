// ============================================================================
// bench.cpp  Simulation control and failure log
// ============================================================================
#include "bench.hpp"

#include <cstdio>
#include <sstream>

#include "Vtb.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {

// ----------------------------------------------------------------------------
// Log
// ----------------------------------------------------------------------------
Log& log()
{
    static Log instance;
    return instance;
}

void Log::fail(const std::string& check, const std::string& message)
{
    ++failures_;
    int count = ++by_check_[check];
    if (count <= print_limit)
        std::printf("  error %s %s: %s\n", at_time().c_str(), check.c_str(), message.c_str());
    else if (count == print_limit + 1)
        std::printf("  error %s %s: further errors of this check not printed\n",
                    at_time().c_str(), check.c_str());
    std::fflush(stdout);
}

void Log::note(const std::string& message)
{
    std::printf("  note  %s %s\n", at_time().c_str(), message.c_str());
    std::fflush(stdout);
}

int Log::failures(const std::string& check) const
{
    auto found = by_check_.find(check);
    return found == by_check_.end() ? 0 : found->second;
}

void Log::clear()
{
    failures_ = 0;
    by_check_.clear();
}

// ----------------------------------------------------------------------------
// Simulation
// ----------------------------------------------------------------------------
namespace {
Simulation* current = nullptr;
}

Simulation& simulation() { return *current; }
void set_simulation(Simulation* simulation) { current = simulation; }

Simulation::Simulation(int argc, char** argv)
    : context_(new VerilatedContext)
{
    context_->commandArgs(argc, argv);
    context_->fatalOnError(false);
    top_.reset(new Vtb(context_.get(), "TOP"));
    set_simulation(this);
    top_->eval();
}

Simulation::~Simulation()
{
    finish();
    if (current == this)
        current = nullptr;
}

void Simulation::finish()
{
    if (!finished_) {
        finished_ = true;
        top_->final();
#if VM_COVERAGE
        // Written to the file named by +verilator+coverage+file+
        context_->coveragep()->write();
#endif
    }
}

Time Simulation::now() const { return context_->time(); }

void Simulation::seed(int value) { context_->randSeed(value); }

bool Simulation::step()
{
    if (context_->gotFinish() || !top_->eventsPending())
        return false;
    context_->time(top_->nextTimeSlot());
    top_->eval();
    ++steps_;
    for (auto& hook : after_step)
        hook();
    return true;
}

void Simulation::run_for(Time duration)
{
    Time end = now() + duration;
    while (now() < end && top_->nextTimeSlot() <= end)
        if (!step())
            break;
}

bool Simulation::run_until(const std::function<bool()>& done, Time timeout, const std::string& what)
{
    // The condition is looked at every 50 ns of simulated time
    Time end = now() + timeout;
    Time next_check = 0;
    for (;;) {
        if (now() >= next_check) {
            if (done())
                break;
            next_check = now() + 50 * ns;
        }
        if (now() >= end) {
            log().fail("timeout", what + " not reached within " +
                                      std::to_string(double(timeout) / double(us)) + " us");
            return false;
        }
        if (!step()) {
            log().fail("timeout", what + ": simulation stopped");
            return false;
        }
    }
    return true;
}

std::string hex(uint64_t value, int digits)
{
    char text[32];
    if (digits > 0)
        std::snprintf(text, sizeof text, "0x%0*llx", digits, (unsigned long long)value);
    else
        std::snprintf(text, sizeof text, "0x%llx", (unsigned long long)value);
    return text;
}

std::string at_time()
{
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", current ? current->now_us() : 0.0);
    return text;
}

}  // namespace tb
