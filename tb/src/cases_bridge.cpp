// ============================================================================
// cases_bridge.cpp  Commands around domain resets
// ============================================================================
#include "cases.hpp"

#include <algorithm>
#include <cstdio>
#include <random>

#include "crossings.hpp"
#include "host.hpp"
#include "phy.hpp"
#include "probe.hpp"
#include "scoreboard.hpp"

namespace tb {

namespace {

constexpr uint32_t identity_value = 0x52464450;
constexpr Time     host_period    = 10 * ns;

// Board fault that brings the bridge's response FIFO up four host_clk
// edges after its command FIFO
constexpr int late_response_fifo = 3;

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------
std::string microseconds(Time time)
{
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", double(time) / double(us));
    return text;
}

// Known flows on every port, each greeting three times and then sending data
void traffic(int frames_each, int seed)
{
    std::mt19937_64 random{uint64_t(seed)};
    for (int port = 0; port < port_count; ++port) {
        for (int count = 0; count < frames_each; ++count) {
            Flow flow;
            flow.client = Endpoint{0x0A200000u + uint32_t(port) * 256 + uint32_t(count % 3), uint16_t(41000 + count % 3)};
            flow.server = Endpoint{0xC0A80B01u, 80};
            flow.client_port = port;
            flow.server_port = port;
            bool greeting = count < 3;
            std::string payload = greeting ? "GET /status HTTP/1.1\r\n" : "data " + std::to_string(count);
            probe().client(flow, text_payload(payload), 0x18, greeting ? "greeting" : "data",
                           60 + uint32_t(random() % 40));
        }
    }
}

struct Access {
    bool     write   = false;
    uint32_t address = 0;
    uint32_t value   = 0;     // data written, or the data a read must return

    std::string name() const { return (write ? "write " : "read ") + hex(address, 4); }
};

// A domain reset write and the accesses queued straight behind it. Returns
// the time each was answered (0 if never), the acknowledge first. The host
// driver fails a response out of order or of the wrong kind, and this fails
// one that is missing or returns the wrong data. Planted faults are named
// after the prefix given.
std::vector<Time> reset_with_accesses(uint32_t mask, const std::vector<Access>& accesses, Time timeout,
                                      const std::string& faults)
{
    Scoreboard& board = scoreboard();
    Host& bridge = host();
    std::vector<uint64_t> commands;
    uint64_t words = bridge.words_sent() + 2;
    commands.push_back(bridge.write(reg::domain_reset, mask));
    for (const Access& access : accesses) {
        commands.push_back(access.write ? bridge.write(access.address, access.value) : bridge.read(access.address));
        words += access.write ? 2 : 1;
    }

    // RXF_N stalls are held off until every word has passed, so the
    // accesses are in the bridge before its acknowledge leaves
    double stall_rate = bridge.rxf_stall_rate;
    bridge.rxf_stall_rate = 0.0;
    std::vector<Time> answered(commands.size(), 0);
    simulation().run_until([&] {
        if (bridge.words_sent() >= words)
            bridge.rxf_stall_rate = stall_rate;
        bool all = true;
        for (size_t index = 0; index < commands.size(); ++index) {
            if (answered[index] == 0 && bridge.done(commands[index]))
                answered[index] = simulation().now();
            all = all && answered[index] != 0;
        }
        return all;
    }, timeout, "responses to the domain reset write " + hex(mask, 4) + " and the accesses behind it");
    bridge.rxf_stall_rate = stall_rate;
    if (board.inject == faults + "_missing" && !board.injected) {
        board.injected = true;
        answered.back() = 0;
    }

    // Missing responses and read data
    for (size_t index = 0; index < commands.size(); ++index) {
        std::string name = index == 0 ? "the domain reset write" : accesses[index - 1].name();
        if (answered[index] == 0) {
            log().fail("bridge_reset", name + " (command " + std::to_string(index) +
                                           " of the sequence) was not answered");
            continue;
        }
        log().note(name + " answered at " + microseconds(answered[index]));
        if (index > 0 && !accesses[index - 1].write) {
            uint32_t value = bridge.result(commands[index]);
            uint32_t expected = accesses[index - 1].value;
            if (board.inject == faults + "_data" && !board.injected) {
                board.injected = true;
                expected ^= 0x100;
            }
            if (value != expected)
                log().fail("bridge_reset", name + " returned " + hex(value, 8) + ", expected " + hex(expected, 8));
        }
    }
    return answered;
}

bool all_answered(const std::vector<Time>& answered)
{
    for (Time time : answered)
        if (time == 0)
            return false;
    return true;
}

// The accesses behind a reset write must be answered only once the domain
// has left reset, as seen at the given crossing port
void answered_after_release(const std::vector<Time>& answered, int port, Time since, const std::string& domain,
                            const std::string& faults)
{
    Scoreboard& board = scoreboard();
    if (board.inject == faults + "_unseen" && !board.injected) {
        board.injected = true;
        since = simulation().now();
    }
    std::vector<CrossingPeriod> periods = crossings().periods(port, since);
    if (periods.empty() || periods.front().up == 0) {
        log().fail("case", "the " + domain + " reset was never seen at the " + crossings().name(port));
        return;
    }
    const CrossingPeriod& period = periods.front();
    log().note(crossings().name(port) + ": " + crossings().describe(period));
    Time release = period.release;
    if (board.inject == faults + "_early" && !board.injected) {
        board.injected = true;
        release = *std::max_element(answered.begin(), answered.end()) + ns;
    }
    for (size_t index = 1; index < answered.size(); ++index)
        if (answered[index] != 0 && answered[index] < release)
            log().fail("bridge_reset", "command " + std::to_string(index) + " of the sequence was answered at " +
                                           microseconds(answered[index]) + ", before the " + domain +
                                           " left reset at " + microseconds(release));
}

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------

// A read waits at power-up while the command FIFO comes up ahead of the
// response FIFO. Every later domain reset write must still be acknowledged.
void bridge_count_power_up()
{
    Probe& unit = probe();
    Scoreboard& board = scoreboard();
    if (!unit.load_signature_file())
        return;

    // Read waiting through power-up
    bool late_response = true;
    if (board.inject == "power_up_lead" && !board.injected) {
        board.injected = true;
        late_response = false;
    }
    force_fault(late_response_fifo, late_response);
    uint64_t waiting = host().read(reg::identity);
    if (!unit.power_up())
        return;
    force_fault(late_response_fifo, false);
    uint32_t expected = identity_value;
    if (board.inject == "power_up_answer" && !board.injected) {
        board.injected = true;
        expected ^= 1;
    }
    if (!host().done(waiting) || host().result(waiting) != expected)
        log().fail("bridge_reset", "the read waiting at power-up was not answered with " + hex(expected, 8));

    // The case holds only if the read was in the bridge before the command
    // FIFO came up, and the command FIFO came up first
    Time since = 0;
    if (board.inject == "power_up_unseen" && !board.injected) {
        board.injected = true;
        since = simulation().now();
    }
    std::vector<CrossingPeriod> chip = crossings().periods(crossing::chip_read, since);
    std::vector<CrossingPeriod> command = crossings().periods(crossing::command_write, since);
    std::vector<CrossingPeriod> response = crossings().periods(crossing::response_read, since);
    if (chip.empty() || command.empty() || response.empty() || command.front().up == 0 ||
        response.front().up == 0) {
        log().fail("case", "the bridge was never seen coming up at power-up");
        return;
    }
    for (int port : {crossing::chip_read, crossing::command_write, crossing::response_read})
        log().note(crossings().name(port) + ": " + crossings().describe(crossings().periods(port, 0).front()));
    Time lead = response.front().up > command.front().up ? response.front().up - command.front().up : 0;
    Time chip_first = chip.front().first_cycles < 0 ? 0 : chip.front().first;
    if (board.inject == "power_up_idle" && !board.injected) {
        board.injected = true;
        chip_first = command.front().up;
    }
    if (chip_first == 0 || chip_first >= command.front().up)
        log().fail("case", "no read was waiting in the bridge when the command FIFO came up");
    if (lead < 2 * host_period)
        log().fail("case", "the command FIFO came up " + std::to_string(lead / ns) +
                               " ns ahead of the response FIFO, at least two host_clk edges are needed");
    if (log().failures())
        return;

    // Traffic on every port with every command answered
    if (!unit.program_named({"http_get"}))
        return;
    traffic(12, 23);
    simulation().run_for(15 * us);
    if (!host().wait_all(200 * us))
        return;

    // SRAM reset
    Time begin = simulation().now();
    uint32_t reset_register = reg::domain_reset;
    if (board.inject == "sram_reset_lost" && !board.injected) {
        board.injected = true;
        reset_register = reg::scratch;
    }
    if (board.inject == "sram_reset_ack" && !board.injected) {
        board.injected = true;
        host().hold_txe = true;
    }
    uint64_t reset = host().write(reset_register, reset_bit::sram);
    if (!simulation().run_until([&] { return host().done(reset); }, 100 * us, "acknowledge of the SRAM reset"))
        return;
    log().note("SRAM reset acknowledged at " + microseconds(simulation().now()));
    for (int bank = 0; bank < 2; ++bank)
        if (!simulation().run_until([&] { return !crossings().periods(crossing::manager_request + bank, begin).empty(); },
                                    20 * us, "SRAM reset at the " + crossings().name(crossing::manager_request + bank)))
            return;

    // Later commands
    uint32_t theta = 0;
    uint32_t theta_expected = 6;
    if (board.inject == "sram_theta" && !board.injected) {
        board.injected = true;
        theta_expected = 7;
    }
    if (host().read_wait(reg::theta, theta, 100 * us) && theta != theta_expected)
        log().fail("register", "theta " + std::to_string(theta) + " after the SRAM reset, expected " +
                                   std::to_string(theta_expected));
    traffic(6, 29);
    simulation().run_until([&] { return (probe().read(reg::status) & 0xC) == 0xC; }, 2 * ms, "banks ready again");
    unit.finish();
}

// A host reset followed back to back by accesses to the scratch and
// identity registers
void bridge_after_host_reset()
{
    Probe& unit = probe();
    if (!unit.load_signature_file() || !unit.power_up() || !unit.program_named({"http_get"}))
        return;
    if (!host().wait_all(200 * us))
        return;

    Time begin = simulation().now();
    std::vector<Time> answered = reset_with_accesses(reset_bit::host, {
        {true, reg::scratch, 0x13579BDF},
        {false, reg::scratch, 0x13579BDF},
        {false, reg::identity, identity_value},
        {true, reg::scratch, 0x2468ACE0},
        {false, reg::scratch, 0x2468ACE0},
    }, 100 * us, "host");
    answered_after_release(answered, crossing::chip_read, begin, "host domain", "host");
    if (!all_answered(answered))
        return;

    traffic(8, 31);
    unit.finish();
}

// A core reset followed back to back by accesses to registers of the core
void bridge_after_core_reset()
{
    Probe& unit = probe();
    if (!unit.load_signature_file() || !unit.power_up() || !unit.program_named({"http_get"}))
        return;
    if (!host().wait_all(200 * us))
        return;

    Time begin = simulation().now();
    unit.core_reset_seen = true;
    std::vector<Time> answered = reset_with_accesses(reset_bit::core, {
        {true, reg::scratch, 0x0F1E2D3C},
        {false, reg::scratch, 0x0F1E2D3C},
        {false, reg::identity, identity_value},
        {false, reg::theta, 6},
    }, 200 * us, "core");
    answered_after_release(answered, crossing::command_read, begin, "core domain", "core");
    if (!all_answered(answered))
        return;

    traffic(8, 37);
    unit.finish();
}

}  // namespace

std::vector<Case> bridge_reset_cases()
{
    return {
        {"bridge_count_power_up", "ci", bridge_count_power_up},
        {"bridge_after_host_reset", "ci", bridge_after_host_reset},
        {"bridge_after_core_reset", "ci", bridge_after_core_reset},
    };
}

}  // namespace tb
