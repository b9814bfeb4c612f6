// ============================================================================
// mdio.cpp  Clause 22 register model of the six PHYs
// ============================================================================
#include "mdio.hpp"

#include <algorithm>

#include "scoreboard.hpp"

namespace tb {

MdioPhys& mdio_phys()
{
    static MdioPhys model;
    return model;
}

MdioPhys::MdioPhys()
{
    // Identifier words and a distinct value in every other register
    for (int phy = 0; phy < phys; ++phy)
        for (int reg = 0; reg < 32; ++reg)
            registers[size_t(phy)][size_t(reg)] = uint16_t(0x1000 * phy + 0x0101 * reg);
    for (auto& file : registers) {
        file[2] = 0x0022;
        file[3] = 0x1622;
    }
}

void MdioPhys::fail(const std::string& message)
{
    log().fail("mdio", message);
}

// MDIO changes made by the master, for setup and hold at the rising edge
void MdioPhys::change(bool sensed)
{
    (void)sensed;
    if (driving_)
        return;
    Time now = simulation().now();
    last_change_ = now;
    if (started_ && last_rise_ && now - last_rise_ < 300 * ns)
        shortest_hold = std::min(shortest_hold, double(now - last_rise_) / double(ns));
}

int MdioPhys::edge(bool rising, bool sensed)
{
    Time now = simulation().now();
    if (!rising) {
        if (last_rise_)
            shortest_high = std::min(shortest_high, double(now - last_rise_) / double(ns));
        last_fall_ = now;
        return driving_ ? 1 : 0;
    }
    if (last_fall_)
        shortest_low = std::min(shortest_low, double(now - last_fall_) / double(ns));
    if (last_rise_ && now - last_rise_ < 10 * us)
        shortest_period = std::min(shortest_period, double(now - last_rise_) / double(ns));
    if (!driving_ && last_change_)
        shortest_setup = std::min(shortest_setup, double(now - last_change_) / double(ns));
    last_rise_ = now;
    started_ = true;

    bool bit = sensed;
    switch (state_) {
    case State::preamble:
        if (bit) {
            ++ones_;
        } else if (ones_ >= 32) {
            state_ = State::start;
        } else {
            fail("a frame starts after a preamble of " + std::to_string(ones_) + " ones");
            ones_ = 0;
        }
        return 0;
    case State::start:
        if (!bit) {
            fail("start field 00");
            state_ = State::preamble;
            ones_ = 0;
            return 0;
        }
        state_ = State::header;
        index_ = 0;
        header_ = 0;
        return 0;
    case State::header:
        header_ = header_ << 1 | uint32_t(bit);
        if (++index_ < 12)
            return 0;
        {
            int op = int(header_ >> 10);
            phy_ = int(header_ >> 5 & 31);
            reg_ = int(header_ & 31);
            if (op != 1 && op != 2)
                fail("operation " + std::to_string(op) + " in a clause 22 frame");
            read_ = op == 2;
            present_ = phy_ < phys;
        }
        state_ = State::turnaround;
        index_ = 0;
        return 0;
    case State::turnaround:
        if (index_ == 0) {
            if (!read_ && !bit)
                fail("write turnaround starts with 0");
            if (read_ && !bit)
                fail("MDIO driven low in the first turnaround bit of a read");
            index_ = 1;
            // The PHY drives the second turnaround bit low
            driving_ = read_ && present_;
            return driving_ ? 1 : 0;
        }
        if (!read_ && bit)
            fail("write turnaround ends with 1");
        state_ = State::data;
        index_ = 0;
        data_ = 0;
        if (read_ && present_) {
            uint16_t value = registers[size_t(phy_)][size_t(reg_)];
            driving_ = !(value >> 15 & 1);
            return driving_ ? 1 : 0;
        }
        return 0;
    case State::data:
        data_ = data_ << 1 | uint32_t(bit);
        ++index_;
        if (index_ < 16) {
            if (read_ && present_) {
                uint16_t value = registers[size_t(phy_)][size_t(reg_)];
                driving_ = !(value >> (15 - index_) & 1);
                return driving_ ? 1 : 0;
            }
            return 0;
        }
        driving_ = false;
        if (!read_ && present_)
            registers[size_t(phy_)][size_t(reg_)] = uint16_t(data_);
        if (read_ && present_ && data_ != registers[size_t(phy_)][size_t(reg_)])
            fail("read of PHY " + std::to_string(phy_) + " register " + std::to_string(reg_) +
                 " sensed " + hex(data_, 4) + " on its own drive");
        transfers.push_back(Transfer{!read_, phy_, reg_, uint16_t(data_), present_, now});
        state_ = State::preamble;
        ones_ = 0;
        return 0;
    }
    return 0;
}

// Clause 22 limits, with MDIO set up and held around the rising edge
void MdioPhys::check_timing()
{
    if (!started_)
        return;
    double least_hold = 10.0;
    if (scoreboard().inject == "mdio_timing" && !scoreboard().injected) {
        scoreboard().injected = true;
        least_hold = 300.0;
    }
    if (shortest_period < 400.0 || shortest_high < 160.0 || shortest_low < 160.0)
        fail("MDC period " + std::to_string(shortest_period) + " ns, high " + std::to_string(shortest_high) +
             " ns, low " + std::to_string(shortest_low) + " ns (at least 400, 160 and 160)");
    if (shortest_setup < 10.0 || shortest_hold < least_hold)
        fail("MDIO setup " + std::to_string(shortest_setup) + " ns, hold " + std::to_string(shortest_hold) +
             " ns around the rising MDC edge (at least 10 each)");
}

}  // namespace tb

// ----------------------------------------------------------------------------
// DPI
// ----------------------------------------------------------------------------
extern "C" int tb_mdio_edge(int rising, int sensed) { return tb::mdio_phys().edge(rising != 0, sensed != 0); }

extern "C" void tb_mdio_change(int sensed) { tb::mdio_phys().change(sensed != 0); }
