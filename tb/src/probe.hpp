// ============================================================================
// probe.hpp  Probe operations through the bridge and case plumbing
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "bench.hpp"
#include "frames.hpp"
#include "scoreboard.hpp"
#include "ribbonfish/policy.hpp"

namespace tb {

namespace reg {
constexpr uint32_t identity        = 0x0000;
constexpr uint32_t version         = 0x0001;
constexpr uint32_t configuration   = 0x0002;
constexpr uint32_t status          = 0x0003;
constexpr uint32_t scratch         = 0x0004;
constexpr uint32_t domain_reset    = 0x0008;
constexpr uint32_t theta           = 0x0100;
constexpr uint32_t tick_period     = 0x0101;
constexpr uint32_t now             = 0x0102;
constexpr uint32_t keys_held_aside = 0x0120;
constexpr uint32_t event_drops     = 0x0123;
constexpr uint32_t unexpected      = 0x0124;
constexpr uint32_t hand_overs      = 0x0128;
constexpr uint32_t owner_mismatch  = 0x0129;
constexpr uint32_t stale_keys      = 0x012A;
constexpr uint32_t port_counters   = 0x0200;
constexpr uint32_t staging_pattern = 0x0400;
constexpr uint32_t staging_mask    = 0x0408;
constexpr uint32_t staging_control = 0x0410;
constexpr uint32_t commit          = 0x0411;
constexpr uint32_t readback_slot   = 0x0412;
constexpr uint32_t commits         = 0x0413;
constexpr uint32_t readback        = 0x0420;
constexpr uint32_t watchdog        = 0x0500;
constexpr uint32_t watchdog_cause  = 0x0501;
constexpr uint32_t watchdog_trips  = 0x0502;
constexpr uint32_t forward         = 0x0510;
constexpr uint32_t sample_period   = 0x0580;
constexpr uint32_t token_interval  = 0x0581;
constexpr uint32_t token_depth     = 0x0582;
constexpr uint32_t export_counters = 0x0588;
constexpr uint32_t policy          = 0x0600;
constexpr uint32_t statistics      = 0x1000;
}  // namespace reg

namespace reset_bit {
constexpr uint32_t tx   = 1u << 6;
constexpr uint32_t core = 1u << 7;
constexpr uint32_t sram = 1u << 8;
constexpr uint32_t host = 1u << 9;
}  // namespace reset_bit

// Two endpoints of a flow and the PHY ports each side sends on
struct Flow {
    Endpoint client;
    Endpoint server;
    uint8_t  protocol    = 6;
    int      client_port = 0;
    int      server_port = 1;
};

class Probe {
public:
    int variant = 0;
    int slots   = 64;
    std::string signature_path;
    std::vector<ribbonfish::SignatureEntry> signatures;
    bool core_reset_seen = false;

    bool power_up();
    bool load_signature_file();
    bool program_slot(int slot, const ribbonfish::Slot& value, bool readback = true);
    bool program_named(const std::vector<std::string>& names);
    bool program_all();
    const ribbonfish::SignatureEntry* signature(const std::string& name) const;

    bool write(uint32_t address, uint32_t data);
    uint32_t read(uint32_t address);
    bool domain_reset(uint32_t mask);
    bool set_theta(uint8_t theta);

    // Inline unit
    bool set_policy(int app, const ribbonfish::Policy& policy);
    bool read_forward_counters(std::array<std::array<uint32_t, 8>, 6>& counters);
    bool forward_checked = false;

    // Traffic
    Frame& client(const Flow& flow, const std::vector<uint8_t>& payload, uint8_t flags = 0x18,
                  const std::string& note = "", uint32_t gap = 12);
    Frame& server(const Flow& flow, const std::vector<uint8_t>& payload, uint8_t flags = 0x18,
                  const std::string& note = "", uint32_t gap = 12);
    void handshake(const Flow& flow);
    bool phys_idle() const;
    bool wait_sent(Time timeout = 2 * ms);
    bool wait_verdicts(Time timeout = 500 * us);
    bool wait_quiet(Time timeout = 2 * ms);

    // End-of-case checks through the bridge and at the SRAMs
    bool check_port_counters();
    bool check_statistics();
    void finish();
};

Probe& probe();

}  // namespace tb
