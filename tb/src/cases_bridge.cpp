// ============================================================================
// cases_bridge.cpp  Commands around domain resets
// ============================================================================
#include "cases.hpp"

namespace tb {

std::vector<Case> bridge_reset_cases()
{
    return {};
}

}  // namespace tb
