// ============================================================================
// mdio.hpp  Clause 22 register model of the six PHYs
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "bench.hpp"

namespace tb {

// PHY i of port i answers at address i, and the other addresses stay silent
class MdioPhys {
public:
    static constexpr int phys = 6;
    std::array<std::array<uint16_t, 32>, phys> registers{};
    struct Transfer { bool write; int phy, reg; uint16_t data; bool answered; Time time; };
    std::vector<Transfer> transfers;

    // Worst timing seen at the PHYs' pins, in ns
    double shortest_high = 1.0e9, shortest_low = 1.0e9, shortest_period = 1.0e9;
    double shortest_setup = 1.0e9, shortest_hold = 1.0e9;

    MdioPhys();
    int edge(bool rising, bool sensed);   // 1 drives MDIO low after the output delay
    void change(bool sensed);
    void check_timing();

private:
    enum class State { preamble, start, header, turnaround, data } state_ = State::preamble;
    int  ones_ = 0, index_ = 0;
    uint32_t header_ = 0, data_ = 0;
    bool driving_ = false, read_ = false, present_ = false;
    int  phy_ = 0, reg_ = 0;
    Time last_rise_ = 0, last_fall_ = 0, last_change_ = 0;
    bool started_ = false;
    void fail(const std::string& message);
};

MdioPhys& mdio_phys();

}  // namespace tb
