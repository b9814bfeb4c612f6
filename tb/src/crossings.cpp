// ============================================================================
// crossings.cpp  Crossing ports around domain resets
// ============================================================================
#include "crossings.hpp"

#include <cstdio>
#include <cstdlib>

#include "svdpi.h"

namespace tb {

namespace {
enum Kind {
    down_event = 0, up_event = 1, in_reset = 2, other_reset = 3, first_transfer = 4,
    release_event = 5, other_free_event = 6, withdrawn = 7, late_ready = 8
};
}

Crossings& crossings()
{
    static Crossings instance;
    return instance;
}

std::string Crossings::name(int index)
{
    using namespace crossing;
    static const char* sides[2] = {"A", "B"};
    if (index < manager_intake)
        return "record write of port " + std::to_string(index);
    if (index < manager_request)
        return "manager intake of port " + std::to_string(index - manager_intake);
    if (index < manager_response)
        return std::string("manager request to bank ") + sides[index - manager_request];
    if (index < engine_request)
        return std::string("manager response from bank ") + sides[index - manager_response];
    if (index < engine_response)
        return std::string("engine request read of bank ") + sides[index - engine_request];
    if (index < command_write)
        return std::string("engine response write of bank ") + sides[index - engine_response];
    static const char* bridge[5] = {"bridge command write", "bridge command read", "bridge response write",
                                    "bridge response read", "bridge chip read"};
    return bridge[index - command_write];
}

void Crossings::event(int index, int kind, int detail)
{
    if (index < 0 || index >= crossing::count) {
        log().fail("reset_transfer", "crossing monitor index " + std::to_string(index) + " unknown");
        return;
    }
    Time time = simulation().now();
    std::vector<CrossingPeriod>& list = periods_[size_t(index)];
    switch (kind) {
    case down_event: {
        CrossingPeriod period;
        period.down = time;
        list.push_back(period);
        break;
    }
    case up_event:
        if (!list.empty()) {
            CrossingPeriod& period = list.back();
            period.up = time;
            period.waiting  = detail & 4;
            period.valid_up = detail & 2;
            period.ready_up = detail & 1;
            period.release = release_[size_t(index)];
            period.other_free = other_free_[size_t(index)];
            if (inject == "first_cycle" && injected && !*injected && period.ready_up) {
                *injected = true;
                period.ready_up = false;
                log().fail("first_cycle", name(index) + ": not ready in the first cycle up (" +
                                              describe(period) + ")");
            }
        }
        break;
    case in_reset:
        log().fail("reset_transfer", name(index) + ": transfer while " +
                                         ((detail & 2) ? "its own domain is in reset" : "the port is down"));
        break;
    case other_reset:
        log().fail("reset_transfer", name(index) + ": transfer while the other side of the crossing has been " +
                                         "in reset for three edges");
        break;
    case first_transfer:
        if (!list.empty() && list.back().first_cycles < 0) {
            list.back().first = time;
            list.back().first_cycles = detail;
            if (inject == "reset_transfer" && injected && !*injected) {
                *injected = true;
                log().fail("reset_transfer", name(index) + ": first transfer after the reset counted as taken " +
                                                 "in reset");
            }
        }
        break;
    case release_event:
        release_[size_t(index)] = time;
        break;
    case other_free_event:
        other_free_[size_t(index)] = time;
        break;
    case withdrawn:
        log().fail("first_cycle", name(index) + ": the transfer waiting through the reset was withdrawn " +
                                      "in the first cycle up");
        break;
    case late_ready:
        log().fail("first_cycle", name(index) + ": not ready in the first cycle after both sides left reset");
        break;
    default:
        log().fail("reset_transfer", name(index) + ": unknown monitor event " + std::to_string(kind));
    }
}

std::vector<CrossingPeriod> Crossings::periods(int index, Time since) const
{
    std::vector<CrossingPeriod> found;
    for (const CrossingPeriod& period : periods_[size_t(index)])
        if (period.down >= since)
            found.push_back(period);
    return found;
}

std::string Crossings::describe(const CrossingPeriod& period) const
{
    auto at = [](Time time) {
        char text[32];
        std::snprintf(text, sizeof text, "%.3f us", double(time) / double(us));
        return std::string(text);
    };
    std::string text = "down " + at(period.down);
    if (period.release >= period.down)
        text += ", own reset released " + at(period.release);
    if (period.other_free >= period.down)
        text += ", other side released " + at(period.other_free);
    if (period.up == 0)
        return text + ", still down";
    text += ", up " + at(period.up) + (period.waiting ? " with a transfer waiting" : "") +
            (period.ready_up ? ", ready" : ", not ready");
    if (period.first_cycles >= 0)
        text += ", first transfer " + std::to_string(period.first_cycles) + " edges after up";
    return text;
}

}  // namespace tb

extern "C" void tb_crossing(int index, int kind, int detail)
{
    tb::crossings().event(index, kind, detail);
}
