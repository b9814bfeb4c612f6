// ============================================================================
// crossings.hpp  Crossing ports around domain resets
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "bench.hpp"

namespace tb {

namespace crossing {
constexpr int record_write    = 0;    // + port
constexpr int manager_intake  = 6;    // + port
constexpr int manager_request = 12;   // + bank
constexpr int manager_response = 14;  // + bank
constexpr int engine_request  = 16;   // + bank
constexpr int engine_response = 18;   // + bank
constexpr int command_write   = 20;
constexpr int command_read    = 21;
constexpr int response_write  = 22;
constexpr int response_read   = 23;
constexpr int chip_read       = 24;
constexpr int count           = 25;
}  // namespace crossing

// One down period of a port and what followed it
struct CrossingPeriod {
    Time down = 0, up = 0, release = 0, other_free = 0, first = 0;
    int  first_cycles = -1;       // edges from the first up edge to the first transfer
    bool waiting = false, valid_up = false, ready_up = false;
};

class Crossings {
public:
    void event(int index, int kind, int detail);

    // Periods whose down edge came at or after since
    std::vector<CrossingPeriod> periods(int index, Time since) const;
    std::string describe(const CrossingPeriod& period) const;
    static std::string name(int index);

    std::string inject;
    bool* injected = nullptr;

private:
    std::array<std::vector<CrossingPeriod>, crossing::count> periods_;
    std::array<Time, crossing::count> release_{}, other_free_{};
};

Crossings& crossings();

}  // namespace tb
