// ============================================================================
// probe.cpp  Probe operations through the bridge and case plumbing
// ============================================================================
#include "probe.hpp"

#include <cstdio>

#include "forward.hpp"
#include "host.hpp"
#include "phy.hpp"
#include "sram.hpp"
#include "transmit.hpp"

namespace tb {

using namespace ribbonfish;

Probe& probe()
{
    static Probe instance;
    return instance;
}

bool Probe::write(uint32_t address, uint32_t data) { return host().write_wait(address, data); }

uint32_t Probe::read(uint32_t address) { return host().read_value(address); }

// ----------------------------------------------------------------------------
// Inline unit
// ----------------------------------------------------------------------------
bool Probe::set_policy(int app, const Policy& policy)
{
    Time issued = simulation().now();
    bool ok = write(reg::policy + uint32_t(app), uint32_t(policy.action) | uint32_t(policy.dscp & 0x3F) << 2);
    forward_check().policy_written(app, policy, issued, simulation().now());
    return ok;
}

bool Probe::read_forward_counters(std::array<std::array<uint32_t, 8>, 6>& counters)
{
    std::array<std::array<uint64_t, 8>, 6> commands{};
    for (int direction = 0; direction < 6; ++direction)
        for (int word = 0; word < 8; ++word)
            commands[size_t(direction)][size_t(word)] = host().read(reg::forward + uint32_t(8 * direction + word));
    if (!host().wait_all(500 * us))
        return false;
    for (int direction = 0; direction < 6; ++direction)
        for (int word = 0; word < 8; ++word)
            counters[size_t(direction)][size_t(word)] = host().result(commands[size_t(direction)][size_t(word)]);
    return true;
}

// ----------------------------------------------------------------------------
// Power-up
// ----------------------------------------------------------------------------
bool Probe::power_up()
{
    Simulation& sim = simulation();

    // The bridge answers once host_clk and core_clk are out of reset
    uint32_t identity = 0;
    Time end = sim.now() + 3 * ms;
    while (identity != 0x52464450) {
        uint64_t command = host().read(reg::identity);
        sim.run_until([&] { return host().done(command) || sim.now() > end; }, 4 * ms, "identity read");
        if (!host().done(command)) {
            log().fail("power_up", "no answer to the identity read within 3 ms");
            return false;
        }
        identity = host().result(command);
        if (identity != 0x52464450)
            log().fail("power_up", "identity " + hex(identity, 8));
    }
    host().pins_checked = true;

    uint32_t version = read(reg::version);
    if (version != 0x00010000)
        log().fail("register", "version " + hex(version, 8) + ", expected 0x00010000");
    uint32_t configuration = read(reg::configuration);
    uint32_t want = uint32_t(variant) | uint32_t(slots) << 8;
    if (configuration != want)
        log().fail("register", "configuration " + hex(configuration, 8) + ", expected " + hex(want, 8));

    // PLLs, banks and ports
    uint32_t status = 0;
    bool ready = sim.run_until([&] {
        status = read(reg::status);
        return (status & 0x3FF) == 0x3FF;
    }, 3 * ms, "status ready (PLLs locked, banks initialized, ports up)");
    if (!ready)
        log().fail("power_up", "status " + hex(status, 3) + " after 3 ms");
    scoreboard().pins_checked = true;
    scoreboard().variant = variant;

    uint32_t scratch = 0xA5C3F00Du;
    write(reg::scratch, scratch);
    if (read(reg::scratch) != scratch)
        log().fail("register", "scratch does not hold its value");
    if (read(reg::theta) != 6)
        log().fail("register", "theta not at its default 6");
    if (read(reg::tick_period) != 1000000000u)
        log().fail("register", "tick period not at its default");
    return ready;
}

// ----------------------------------------------------------------------------
// Signatures
// ----------------------------------------------------------------------------
bool Probe::load_signature_file()
{
    try {
        signatures = read_signature_file(signature_path);
    } catch (const std::exception& error) {
        log().fail("signatures", std::string("signature set not readable: ") + error.what());
        return false;
    }
    if (signatures.empty()) {
        log().fail("signatures", "signature set " + signature_path + " is empty");
        return false;
    }
    return true;
}

const SignatureEntry* Probe::signature(const std::string& name) const
{
    for (const SignatureEntry& entry : signatures)
        if (entry.name == name)
            return &entry;
    return nullptr;
}

bool Probe::program_slot(int slot, const Slot& value, bool readback)
{
    Host& bridge = host();
    uint32_t before = read(reg::commits);
    for (int word = 0; word < 8; ++word) {
        uint32_t pattern = 0, mask = 0;
        for (int byte = 0; byte < 4; ++byte) {
            pattern |= uint32_t(value.pattern[size_t(4 * word + byte)]) << (8 * byte);
            mask    |= uint32_t(value.mask[size_t(4 * word + byte)]) << (8 * byte);
        }
        bridge.write(reg::staging_pattern + uint32_t(word), pattern);
        bridge.write(reg::staging_mask + uint32_t(word), mask);
    }
    bridge.write(reg::staging_control, uint32_t(value.app) | (value.enable ? 0x100u : 0u));
    if (!bridge.wait_all(200 * us))
        return false;

    scoreboard().commit_started(slot, value);
    write(reg::commit, uint32_t(slot));
    bool done = simulation().run_until([&] { return (read(reg::commit) & 1) == 0; }, 200 * us, "commit busy clear");
    scoreboard().commit_finished();
    uint32_t after = read(reg::commits);
    if (after != before + 1)
        log().fail("register", "commits went from " + std::to_string(before) + " to " + std::to_string(after));

    if (readback) {
        write(reg::readback_slot, uint32_t(slot));
        std::vector<uint64_t> commands;
        for (uint32_t word = 0; word < 17; ++word)
            commands.push_back(bridge.read(reg::readback + word));
        bridge.wait_all(200 * us);
        for (int word = 0; word < 17; ++word) {
            uint32_t want = 0;
            if (word < 16)
                for (int byte = 0; byte < 4; ++byte) {
                    const Window& source = word < 8 ? value.pattern : value.mask;
                    want |= uint32_t(source[size_t(4 * (word % 8) + byte)]) << (8 * byte);
                }
            else
                want = uint32_t(value.app) | (value.enable ? 0x100u : 0u);
            uint32_t got = bridge.done(commands[size_t(word)]) ? bridge.result(commands[size_t(word)]) : 0xDEADDEAD;
            if (got != want)
                log().fail("register", "slot " + std::to_string(slot) + " readback word " + std::to_string(word) +
                                           " " + hex(got, 8) + ", expected " + hex(want, 8));
        }
    }
    return done;
}

bool Probe::program_named(const std::vector<std::string>& names)
{
    bool ok = true;
    for (const std::string& name : names) {
        const SignatureEntry* entry = signature(name);
        if (!entry) {
            log().fail("signatures", "no signature named " + name);
            ok = false;
            continue;
        }
        ok = program_slot(entry->slot, entry->value, false) && ok;
    }
    return ok;
}

bool Probe::program_all()
{
    bool ok = true;
    for (const SignatureEntry& entry : signatures)
        ok = program_slot(entry.slot, entry.value, entry.slot % 16 == 0) && ok;
    return ok;
}

// ----------------------------------------------------------------------------
// Registers with side effects
// ----------------------------------------------------------------------------
bool Probe::domain_reset(uint32_t mask)
{
    if (mask & reset_bit::core)
        core_reset_seen = true;
    return write(reg::domain_reset, mask);
}

bool Probe::set_theta(uint8_t theta)
{
    bool ok = write(reg::theta, theta);
    scoreboard().set_theta(theta);
    return ok;
}

// ----------------------------------------------------------------------------
// Traffic
// ----------------------------------------------------------------------------
Frame& Probe::client(const Flow& flow, const std::vector<uint8_t>& payload, uint8_t flags,
                     const std::string& note, uint32_t gap)
{
    FrameSpec spec;
    spec.source      = flow.client;
    spec.destination = flow.server;
    spec.protocol    = flow.protocol;
    spec.payload     = payload;
    spec.tcp_flags   = flags;
    return scoreboard().send(flow.client_port, build_frame(spec), gap, false, note);
}

Frame& Probe::server(const Flow& flow, const std::vector<uint8_t>& payload, uint8_t flags,
                     const std::string& note, uint32_t gap)
{
    FrameSpec spec;
    spec.source      = flow.server;
    spec.destination = flow.client;
    spec.protocol    = flow.protocol;
    spec.payload     = payload;
    spec.tcp_flags   = flags;
    return scoreboard().send(flow.server_port, build_frame(spec), gap, false, note);
}

// SYN, SYN-ACK and ACK, each waiting for the previous one's verdict
void Probe::handshake(const Flow& flow)
{
    client(flow, {}, 0x02, "SYN");
    wait_verdicts();
    server(flow, {}, 0x12, "SYN-ACK");
    wait_verdicts();
    client(flow, {}, 0x10, "ACK");
    wait_verdicts();
}

bool Probe::phys_idle() const
{
    for (int port = 0; port < port_count; ++port)
        if (!phy(port).idle())
            return false;
    return true;
}

bool Probe::wait_sent(Time timeout)
{
    return simulation().run_until([&] { return phys_idle(); }, timeout, "PHY queues empty");
}

bool Probe::wait_verdicts(Time timeout)
{
    if (!wait_sent(timeout))
        return false;
    simulation().run_for(3 * us);
    auto all_answered = [] {
        for (int port = 0; port < port_count; ++port)
            for (const Frame& frame : scoreboard().frames(port))
                if (frame.key_seen && !frame.verdict_seen && frame.generation == scoreboard().generation(port) &&
                    simulation().now() < frame.key_time + 400 * us)
                    return false;
        return true;
    };
    return simulation().run_until(all_answered, timeout, "verdicts of the frames sent");
}

bool Probe::wait_quiet(Time timeout)
{
    bool ok = wait_verdicts(timeout);
    simulation().run_for(20 * us);
    return ok;
}

// ----------------------------------------------------------------------------
// End-of-case checks
// ----------------------------------------------------------------------------
bool Probe::check_port_counters()
{
    Scoreboard& board = scoreboard();
    std::vector<uint64_t> commands;
    for (int port = 0; port < port_count; ++port)
        for (uint32_t word = 0; word < 8; ++word)
            commands.push_back(host().read(reg::port_counters + 16 * uint32_t(port) + word));
    if (!host().wait_all(500 * us))
        return false;

    std::array<int, port_count> skipped = board.skipped_drops();
    bool ok = true;
    for (int port = 0; port < port_count; ++port) {
        const Scoreboard::PortTotals& totals = board.port_totals[port];
        uint64_t want[8] = {totals.frames, totals.bytes & 0xFFFFFFFFu, totals.fcs_errors, totals.runts,
                            totals.rx_errors, board.drops_accumulated[size_t(port)], totals.no_lookup, 0};
        static const char* names[8] = {"frames", "bytes", "FCS errors", "runts", "receive errors",
                                       "intake drops", "no-lookup frames", "word 7"};
        for (int word = 0; word < 8; ++word) {
            uint32_t got = host().result(commands[size_t(8 * port + word)]);
            uint32_t expected = uint32_t(want[word]);
            if (board.inject == "counters" && !board.injected && word == 0) {
                board.injected = true;
                expected += 1;
            }
            if (got != expected) {
                ok = false;
                log().fail("port_counters", "port " + std::to_string(port) + " " + names[word] + " " +
                                                std::to_string(got) + ", expected " + std::to_string(expected));
            }
        }
    }
    // Frames missing at the manager against the drops the port reports. A
    // frame that started while its port was down may be either.
    for (int port = 0; port < port_count; ++port) {
        uint64_t drops = board.drops_accumulated[size_t(port)];
        uint64_t judged = uint64_t(skipped[size_t(port)]);
        uint64_t either = uint64_t(board.ambiguous[size_t(port)]);
        if (drops < judged || drops > judged + either) {
            ok = false;
            const std::array<int, 7>& intake = board.intake;
            log().note("manager intake now: key valid " + hex(uint64_t(intake[0]), 2) + " ready " +
                       hex(uint64_t(intake[1]), 2) + ", window valid " + hex(uint64_t(intake[2]), 2) + " ready " +
                       hex(uint64_t(intake[3]), 2) + ", tail valid " + hex(uint64_t(intake[4]), 2) + " ready " +
                       hex(uint64_t(intake[5]), 2) + "; valid/ready pairs (record, response 1:0, request 1:0, " +
                       "compare, stat) " + hex(uint64_t(intake[6]), 4));
            log().fail("port_counters", "port " + std::to_string(port) + ": " + std::to_string(judged) +
                                            " frames never reached the flow manager (" +
                                            std::to_string(either) + " more started while it was down), " +
                                            "the port reports " + std::to_string(drops) + " intake drops; first " +
                                            board.first_missing[size_t(port)]);
        }
    }
    return ok;
}

bool Probe::check_statistics()
{
    Scoreboard& board = scoreboard();
    bool ok = true;
    for (const auto& [port, app] : board.statistics_pairs()) {
        uint32_t base = reg::statistics + 4 * uint32_t(256 * port + app);
        uint64_t words[4];
        uint64_t first = host().read(base);
        uint64_t rest[3] = {host().read(base + 1), host().read(base + 2), host().read(base + 3)};
        if (!host().wait_all(200 * us))
            return false;
        words[0] = host().result(first);
        for (int word = 1; word < 4; ++word)
            words[word] = host().result(rest[word - 1]);
        uint64_t packets = words[0] | (words[1] & 0xFFFF) << 32;
        uint64_t bytes   = words[2] | (words[3] & 0xFFFF) << 32;
        Scoreboard::Counts want = board.expected_count(port, app);
        if (board.inject == "statistics" && !board.injected && want.packets) {
            board.injected = true;
            want.bytes += 1;
        }
        if (packets != want.packets || bytes != want.bytes || (words[1] >> 16) || (words[3] >> 16)) {
            ok = false;
            log().fail("statistics", "port " + std::to_string(port) + " app " + std::to_string(app) + ": " +
                                         std::to_string(packets) + " packets " + std::to_string(bytes) +
                                         " bytes, expected " + std::to_string(want.packets) + " packets " +
                                         std::to_string(want.bytes) + " bytes");
        }
    }
    return ok;
}

void Probe::finish()
{
    Scoreboard& board = scoreboard();
    wait_quiet();
    simulation().run_until([] { return scoreboard().record_idle(); }, 200 * us, "record stream idle");
    board.settle();
    board.check_frames();
    board.event_drops = read(reg::event_drops);
    if (board.inject == "event_drops" && !board.injected) {
        board.injected = true;
        ++board.event_drops;
    }
    board.check_statistics_stream();
    check_port_counters();
    check_statistics();
    board.settle();
    for (int bank = 0; bank < 2; ++bank)
        board.check_image(bank);

    // Forwarded frames once every transmitter is idle
    if (variant == 1 && has_unit(unit::forwarder)) {
        simulation().run_until(
            [] {
                for (int port = 0; port < port_count; ++port)
                    if (transmit(port).in_frame())
                        return false;
                return true;
            },
            200 * us, "transmitters idle");
        std::array<std::array<uint32_t, 8>, 6> counters{};
        if (read_forward_counters(counters)) {
            if (board.inject == "forward_counter" && !board.injected) {
                board.injected = true;
                ++counters[0][forward_word::sent];
            }
            forward_check().check(&counters);
            forward_checked = true;
        }
    }
    if (board.split_build) {
        std::string text = "bank fronts took " + std::to_string(board.front_keys) + " keys and " +
                           std::to_string(board.front_ends) + " ends (" + std::to_string(board.reset_ends) +
                           " port resets); answers hit, parked, unclassified, inserted, reset done:";
        for (int bank = 0; bank < 2; ++bank) {
            text += bank ? "; front B" : " front A";
            for (int kind = 0; kind < 5; ++kind)
                text += " " + std::to_string(board.answers[size_t(bank)][size_t(kind)]);
        }
        log().note(text);
    }
    for (int bank = 0; bank < 2; ++bank) {
        const SramCounters& counts = sram_monitor().counters[bank];
        log().note(std::string(bank ? "SRAM B" : "SRAM A") + ": " + std::to_string(counts.writes) + " writes, " +
                   std::to_string(board.replay(bank).responses) + " responses, unwritten reads by word " +
                   std::to_string(counts.unwritten_reads[0] + counts.unwritten_reads[1] + counts.unwritten_reads[2] +
                                  counts.unwritten_reads[3]) + " (words 0-3)");
    }
}

}  // namespace tb
