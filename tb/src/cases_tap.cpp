// ============================================================================
// cases_tap.cpp  Tap export, bridge rate and PHY management cases
// ============================================================================
#include "cases.hpp"

#include <algorithm>
#include <array>
#include <cstdio>

#include "host.hpp"
#include "mdio.hpp"
#include "phy.hpp"
#include "probe.hpp"
#include "scoreboard.hpp"

namespace tb {

using namespace ribbonfish;

namespace {

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------
bool start(const std::vector<std::string>& names, bool needs_export)
{
    Probe& unit = probe();
    if (needs_export && (unit.variant != 0 || !has_unit(unit::tap_export))) {
        log().fail("case", "needs the tap with its export");
        return false;
    }
    if (!has_unit(unit::mdio)) {
        log().fail("case", "needs the MDIO master");
        return false;
    }
    if (!unit.load_signature_file() || !unit.power_up())
        return false;
    return names.empty() ? true : unit.program_named(names);
}

Flow tcp(uint32_t client, uint16_t client_port, uint32_t server, uint16_t server_port, int client_phy)
{
    Flow flow;
    flow.client = Endpoint{client, client_port};
    flow.server = Endpoint{server, server_port};
    flow.protocol = 6;
    flow.client_port = client_phy;
    flow.server_port = client_phy ^ 1;
    return flow;
}

HashSplit split_of(const Flow& flow)
{
    Tuple tuple;
    tuple.source_address = flow.client.address;
    tuple.destination_address = flow.server.address;
    tuple.source_port = flow.client.port;
    tuple.destination_port = flow.server.port;
    tuple.protocol = flow.protocol;
    return split_hash(flow_hash(canonical_key(tuple)), bucket_bits());
}

// A frame whose window matches no signature, of a flow of its own
Frame& unmatched(int port, uint32_t number, const std::string& note)
{
    FrameSpec spec;
    spec.source      = Endpoint{0x0A300000u + number, uint16_t(10000 + number % 50000)};
    spec.destination = Endpoint{0x0A3F0001, 7000};
    spec.protocol    = 17;
    spec.payload.assign(40, uint8_t(0xC0 + number % 32));
    return scoreboard().send(port, build_frame(spec), 12, false, note);
}

void configure_sampler(uint32_t period, uint32_t interval, uint32_t depth)
{
    Probe& unit = probe();
    unit.write(reg::sample_period, period);
    unit.write(reg::token_interval, interval);
    unit.write(reg::token_depth, depth);
}

// ----------------------------------------------------------------------------
// Export check
// ----------------------------------------------------------------------------
// The records the host received must be the manager's records in stream
// order with some left out. Flow starts and ends may be left out only when
// counted as dropped, samples also when the sampler passed them over or
// found no token. The export's counters must add up to the stream.
struct ExportCounts {
    uint32_t starts_sent, ends_sent, samples_sent, starts_dropped, ends_dropped, samples_dropped, no_token;
};

ExportCounts read_export_counters()
{
    Probe& unit = probe();
    std::array<uint32_t, 7> words{};
    for (uint32_t index = 0; index < 7; ++index)
        words[index] = unit.read(reg::export_counters + index);
    return ExportCounts{words[0], words[1], words[2], words[3], words[4], words[5], words[6]};
}

ExportCounts check_export(uint32_t period)
{
    Scoreboard& board = scoreboard();
    ExportCounts counts = read_export_counters();
    if (board.inject == "export_counter" && !board.injected) {
        board.injected = true;
        ++counts.starts_sent;
    }

    std::vector<const Scoreboard::StreamRecord*> stream;
    for (const Scoreboard::StreamRecord& record : board.stream_records)
        if (record.epoch == board.epoch())
            stream.push_back(&record);
    std::array<uint32_t, 4> streamed{}, received{};
    for (const Scoreboard::StreamRecord* record : stream)
        ++streamed[record->kind & 3];

    size_t cursor = 0;
    int strays = 0;
    for (const HostRecord& record : host().records) {
        if (record.time < board.last_core_reset)
            continue;
        std::vector<uint32_t> words = record.words;
        if (board.inject == "export_record" && !board.injected && !words.empty()) {
            board.injected = true;
            words.back() ^= 0x10000000u;
        }
        size_t found = cursor;
        while (found < stream.size() && !(stream[found]->kind == record.kind && stream[found]->words == words))
            ++found;
        if (found == stream.size()) {
            if (strays++ < 5)
                log().fail("export", "a record of kind " + std::to_string(record.kind) + " received at " +
                                         std::to_string(double(record.time) / double(us)) + " us (" +
                                         std::to_string(words.size()) +
                                         " words) is not in the manager's stream after the one before it");
            continue;
        }
        cursor = found + 1;
        ++received[record.kind & 3];
    }

    char text[300];
    std::snprintf(text, sizeof text,
                  "export: stream %u flow starts, %u flow ends, %u samples; host %u, %u, %u; counters sent %u, %u, %u, "
                  "dropped %u, %u, %u, without a token %u",
                  streamed[1], streamed[2], streamed[3], received[1], received[2], received[3], counts.starts_sent,
                  counts.ends_sent, counts.samples_sent, counts.starts_dropped, counts.ends_dropped,
                  counts.samples_dropped, counts.no_token);
    log().note(text);

    auto equal = [](const char* what, uint64_t got, uint64_t want) {
        if (got != want)
            log().fail("export", std::string(what) + " " + std::to_string(got) + ", expected " + std::to_string(want));
    };
    equal("flow starts sent", counts.starts_sent, received[1]);
    equal("flow ends sent", counts.ends_sent, received[2]);
    equal("samples sent", counts.samples_sent, received[3]);
    equal("flow starts sent and dropped", uint64_t(counts.starts_sent) + counts.starts_dropped, streamed[1]);
    equal("flow ends sent and dropped", uint64_t(counts.ends_sent) + counts.ends_dropped, streamed[2]);
    if (period > 0) {
        // Every Nth window is chosen, so the count is exact up to where the
        // count of the first window starts
        uint64_t chosen = uint64_t(counts.samples_sent) + counts.samples_dropped + counts.no_token;
        uint64_t low = streamed[3] / period, high = (streamed[3] + period - 1) / period;
        if (chosen < low || chosen > high)
            log().fail("export", "samples chosen " + std::to_string(chosen) + " of " + std::to_string(streamed[3]) +
                                     " in the stream with period " + std::to_string(period) + ", expected " +
                                     std::to_string(low) + (low == high ? "" : " or " + std::to_string(high)));
    } else if (counts.samples_sent + counts.samples_dropped + counts.no_token != 0) {
        log().fail("export", "samples chosen with sampling stopped");
    }
    return counts;
}

// ----------------------------------------------------------------------------
// Records through the export
// ----------------------------------------------------------------------------
// Flow starts of new flows, a flow end from an eviction, and unmatched
// windows sampled one in three with a token every 2 us, four at most.
void export_records()
{
    if (!start({"http_get"}, true))
        return;
    Probe& unit = probe();
    configure_sampler(3, 200, 4);

    for (int port = 0; port < port_count; ++port)
        for (int count = 0; count < 3; ++count) {
            Flow flow = tcp(0x0A310000u + uint32_t(port * 16 + count), uint16_t(30000 + count), 0x0A318001, 80, port);
            unit.client(flow, text_payload("GET /export HTTP/1.1\r\n"), 0x18, "new flow");
        }
    unit.wait_verdicts();

    // Five flows of one bucket, so the fifth insert evicts a way
    std::vector<Flow> bucket;
    HashSplit first{};
    for (uint32_t trial = 0; bucket.size() < 5 && trial < 2000000; ++trial) {
        Flow flow = tcp(0x0A320000u + trial, uint16_t(20000 + trial % 40000), 0x0A328001, 80, 2);
        HashSplit split = split_of(flow);
        if (bucket.empty())
            first = split;
        if (split.bank == first.bank && split.bucket == first.bucket)
            bucket.push_back(flow);
    }
    for (const Flow& flow : bucket) {
        unit.client(flow, text_payload("GET /bucket HTTP/1.1\r\n"), 0x18, "bucket flow");
        unit.wait_verdicts();
    }

    for (uint32_t number = 0; number < 120; ++number)
        unmatched(int(number % port_count), number, "unmatched");
    unit.wait_verdicts();
    simulation().run_for(50 * us);
    unit.finish();
    ExportCounts counts = check_export(3);
    if (counts.ends_sent == 0 || counts.starts_sent < 20 || counts.samples_sent == 0 || counts.no_token == 0)
        log().fail("case", "the case needs flow ends, flow starts, samples sent and samples without a token");
}

// ----------------------------------------------------------------------------
// Host stalled until the export FIFO overflows
// ----------------------------------------------------------------------------
void export_overflow()
{
    if (!start({"http_get"}, true))
        return;
    Probe& unit = probe();
    configure_sampler(1, 1, 255);

    host().hold_txe = true;
    Time stalled = simulation().now();
    uint32_t number = 0;
    for (int round = 0; round < 150; ++round)
        for (int port = 0; port < port_count; ++port) {
            unmatched(port, number++, "unmatched, host stalled");
            if (round % 25 == 0) {
                Flow flow = tcp(0x0A330000u + number, uint16_t(31000 + port), 0x0A338001, 80, port);
                unit.client(flow, text_payload("GET /stalled HTTP/1.1\r\n"), 0x18, "new flow, host stalled");
            }
        }
    unit.wait_sent();
    simulation().run_for(20 * us);
    host().hold_txe = false;
    log().note("host stalled for " + std::to_string(double(simulation().now() - stalled) / double(us)) + " us");
    unit.wait_verdicts();
    simulation().run_for(200 * us);
    unit.finish();
    ExportCounts counts = check_export(1);
    if (counts.samples_dropped == 0)
        log().fail("case", "no sample was dropped, so the export FIFO never filled");
}

// ----------------------------------------------------------------------------
// Bridge rate
// ----------------------------------------------------------------------------
// Records are piled up in the export FIFO while the host is stalled, then
// drained with the host always ready, one word a cycle. Host writes then go
// the other way while their acknowledges come back.
void bridge_rate()
{
    if (!start({}, true))
        return;
    Probe& unit = probe();
    configure_sampler(1, 1, 255);
    Host& bridge = host();

    bridge.hold_txe = true;
    for (uint32_t number = 0; number < 600; ++number)
        unmatched(int(number % port_count), number, "unmatched, host stalled");
    unit.wait_sent();
    unit.wait_verdicts();
    bridge.rxf_stall_rate = 0.0;
    bridge.txe_stall_rate = 0.0;
    bridge.clear_runs();
    uint64_t cycles = bridge.cycles(), received = bridge.words_received();
    bridge.hold_txe = false;
    simulation().run_until([&] { return bridge.words_received() >= received + 4000; }, 200 * us,
                           "4,000 record words at the host");
    double drain = double(bridge.words_received() - received) / double(bridge.cycles() - cycles);
    uint64_t drain_run = bridge.longest_received_run;

    simulation().run_for(100 * us);
    bridge.clear_runs();
    cycles = bridge.cycles();
    uint64_t sent = bridge.words_sent();
    received = bridge.words_received();
    std::vector<uint64_t> writes;
    for (uint32_t count = 0; count < 400; ++count)
        writes.push_back(bridge.write(reg::scratch, count));
    bridge.wait_all(500 * us);
    uint64_t busy = bridge.cycles() - cycles;
    double inward = double(bridge.words_sent() - sent) / double(busy);
    double outward = double(bridge.words_received() - received) / double(busy);
    uint32_t scratch = unit.read(reg::scratch);

    char text[300];
    std::snprintf(text, sizeof text,
                  "bridge: record drain %.3f words a cycle (longest run %llu); 400 writes: %.3f words a cycle in, "
                  "%.3f out, %.3f in all over %llu cycles (longest run in %llu)",
                  drain, (unsigned long long)drain_run, inward, outward, inward + outward, (unsigned long long)busy,
                  (unsigned long long)bridge.longest_sent_run);
    log().note(text);
    double planted = drain;
    if (scoreboard().inject == "bridge_rate" && !scoreboard().injected) {
        scoreboard().injected = true;
        planted = 0.5;
    }
    if (planted < 0.98)
        log().fail("bridge_rate", "records drained at " + std::to_string(planted) + " words a cycle, expected one");
    if (bridge.longest_sent_run < 32)
        log().fail("bridge_rate", "host-to-probe words ran for at most " + std::to_string(bridge.longest_sent_run) +
                                      " cycles in a row, expected a burst of 32 or more");
    if (scratch != 399)
        log().fail("bridge_rate", "scratch " + std::to_string(scratch) + " after 400 writes, expected 399");
    unit.finish();
}

// ----------------------------------------------------------------------------
// PHY management
// ----------------------------------------------------------------------------
constexpr uint32_t mdio_command   = 0x0540;
constexpr uint32_t mdio_status    = 0x0541;
constexpr uint32_t mdio_read_data = 0x0542;

bool mdio_wait()
{
    Probe& unit = probe();
    for (int poll = 0; poll < 400; ++poll) {
        if ((unit.read(mdio_status) & 1) == 0)
            return true;
        simulation().run_for(2 * us);
    }
    log().fail("mdio", "the master stayed busy");
    return false;
}

uint32_t mdio_frame(bool write, int phy, int reg, uint32_t data)
{
    return uint32_t(write) << 26 | uint32_t(phy & 31) << 21 | uint32_t(reg & 31) << 16 | (data & 0xFFFF);
}

void mdio_registers()
{
    if (!start({}, false))
        return;
    Probe& unit = probe();
    MdioPhys& phys = mdio_phys();

    // Writes to every PHY, read back through the master
    for (int phy = 0; phy < MdioPhys::phys; ++phy) {
        uint16_t value = uint16_t(0x1E1 + 0x111 * phy);
        unit.write(mdio_command, mdio_frame(true, phy, 4, value));
        mdio_wait();
        if (phys.registers[size_t(phy)][4] != value)
            log().fail("mdio", "PHY " + std::to_string(phy) + " register 4 holds " +
                                   hex(phys.registers[size_t(phy)][4], 4) + " after a write of " + hex(value, 4));
    }
    for (int phy = 0; phy < MdioPhys::phys; ++phy)
        for (int reg : {2, 3, 4, 17}) {
            unit.write(mdio_command, mdio_frame(false, phy, reg, 0));
            mdio_wait();
            uint32_t got = unit.read(mdio_read_data);
            uint32_t status = unit.read(mdio_status);
            uint32_t want = phys.registers[size_t(phy)][size_t(reg)];
            if (scoreboard().inject == "mdio_read" && !scoreboard().injected) {
                scoreboard().injected = true;
                want ^= 1;
            }
            if (got != want || (status & 6) != 0)
                log().fail("mdio", "read of PHY " + std::to_string(phy) + " register " + std::to_string(reg) + " gave " +
                                       hex(got, 4) + " with status " + hex(status, 1) + ", expected " + hex(want, 4));
        }

    // No PHY at address 17, so nothing drives the turnaround
    unit.write(mdio_command, mdio_frame(false, 17, 1, 0));
    mdio_wait();
    uint32_t status = unit.read(mdio_status);
    if ((status & 2) == 0)
        log().fail("mdio", "a read of the missing PHY 17 left status " + hex(status, 1) + " without no-response");

    // A command while busy is lost and flagged
    unit.write(mdio_command, mdio_frame(true, 1, 9, 0x1234));
    unit.write(mdio_command, mdio_frame(true, 1, 10, 0x5678));
    mdio_wait();
    status = unit.read(mdio_status);
    if ((status & 4) == 0 || phys.registers[1][9] != 0x1234 || phys.registers[1][10] == 0x5678)
        log().fail("mdio", "a command written while busy: status " + hex(status, 1) + ", register 9 " +
                               hex(phys.registers[1][9], 4) + ", register 10 " + hex(phys.registers[1][10], 4));

    phys.check_timing();
    char text[200];
    std::snprintf(text, sizeof text,
                  "MDIO: %zu frames, MDC period %.0f ns, high %.0f ns, low %.0f ns, MDIO setup %.0f ns, hold %.0f ns",
                  phys.transfers.size(), phys.shortest_period, phys.shortest_high, phys.shortest_low,
                  phys.shortest_setup, phys.shortest_hold);
    log().note(text);
    if (phys.transfers.size() != size_t(MdioPhys::phys * 5 + 2))
        log().fail("mdio", std::to_string(phys.transfers.size()) + " frames seen by the PHYs, expected " +
                               std::to_string(MdioPhys::phys * 5 + 2));
    scoreboard().send(0, arp_frame(0x0A340001, 0x0A340002), 12, false, "one frame");
    unit.finish();
}

}  // namespace

std::vector<Case> tap_cases()
{
    return {
        {"export_records", "ci", export_records},
        {"export_overflow", "ci", export_overflow},
        {"bridge_rate", "ci", bridge_rate},
        {"mdio_registers", "ci", mdio_registers},
    };
}

}  // namespace tb
