// ============================================================================
// cases.hpp  Named testbench cases
// ============================================================================
#pragma once

#include <functional>
#include <string>
#include <vector>

namespace tb {

struct Case {
    std::string name;
    std::string set;      // ci, full or small on the tap, inline or inline_full on the inline unit
    std::function<void()> run;
};

const std::vector<Case>& cases();

// Cases of the inline unit's forwarder and watchdog
std::vector<Case> inline_cases();

// Cases of the tap export, the bridge rate and the MDIO master
std::vector<Case> tap_cases();

// Cases of commands around domain resets
std::vector<Case> bridge_reset_cases();

// Cases of the bank fronts' end and response order
std::vector<Case> front_cases();

}  // namespace tb
