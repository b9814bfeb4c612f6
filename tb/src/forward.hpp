// ============================================================================
// forward.hpp  Checks of the inline unit's forwarded frames
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "bench.hpp"
#include "phy.hpp"
#include "ribbonfish/policy.hpp"

namespace tb {

// Direction d carries the frames received on port d to port d XOR 1
constexpr int direction_count = 6;
constexpr Time forward_deadline = 1850 * ns;

namespace forward_word {
constexpr int sent = 0, policy_drops = 1, remarked = 2, late = 3, overflows = 4, underruns = 5,
              short_gaps = 6, stray = 7;
}

struct PolicyChange {
    Time issued = 0;     // write sent by the host
    Time answered = 0;   // its acknowledge seen
    int  app = 0;
    ribbonfish::Policy policy;
};

// Results of one direction, for the cases
struct DirectionResult {
    int matched = 0, policy_drops = 0, remarked = 0, late = 0, skipped = 0, underruns = 0;
    int short_gaps = 0, stray_low = 0, stray_high = 0, late_low = 0, late_high = 0;
    int policy_low = 0, policy_high = 0, remark_low = 0, remark_high = 0;
    std::vector<Time> latencies;          // receive pins to transmit pins, first preamble byte
    Time worst_latency = 0;
    std::string worst_frame;
    std::vector<Time> whole_ends;         // last byte of every frame sent whole
    std::vector<int> transmit_cuts;       // bytes still to send of frames cut by a transmit reset
};

// One assertion of a reset port of the forwarder; released is 0 while held
struct ResetPeriod {
    Time asserted = 0;
    Time released = 0;
};

class ForwardCheck {
public:
    std::vector<PolicyChange> changes;
    std::array<DirectionResult, direction_count> results;
    // Verdicts this close to a frame's deadline may fall on either side of it
    Time deadline_margin = 150 * ns;
    // Times in which a port's frames were cut from the forwarder by a case,
    // so a frame that started inside may be missing without being counted
    std::array<std::vector<std::pair<Time, Time>>, port_count> cut_times;

    // Reset ports of the forwarder
    std::array<std::vector<ResetPeriod>, direction_count> receive_resets;
    std::vector<ResetPeriod> transmit_resets;
    std::vector<ResetPeriod> core_resets;
    bool resets_seen = false;

    void policy_written(int app, const ribbonfish::Policy& policy, Time issued, Time answered);
    void reset_levels(int receive, bool transmit, bool core);

    // Matches the frames sent on every port with the frames received on its
    // pair, and compares the direction counters when they are given
    void check(const std::array<std::array<uint32_t, 8>, direction_count>* counters);

private:
    std::vector<ribbonfish::Policy> policies_at(int app, Time time) const;
};

ForwardCheck& forward_check();

}  // namespace tb
