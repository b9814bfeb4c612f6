// ============================================================================
// cases.cpp  Named testbench cases
// ============================================================================
#include "cases.hpp"

#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>

#include "crossings.hpp"
#include "host.hpp"
#include "phy.hpp"
#include "probe.hpp"
#include "scoreboard.hpp"

namespace tb {

using namespace ribbonfish;

namespace {

// ----------------------------------------------------------------------------
// Traffic helpers
// ----------------------------------------------------------------------------
std::vector<uint8_t> text(const std::string& value) { return text_payload(value); }

Flow tcp_flow(uint32_t client_address, uint16_t client_port, uint32_t server_address, uint16_t server_port,
              int client_phy, int server_phy)
{
    Flow flow;
    flow.client = Endpoint{client_address, client_port};
    flow.server = Endpoint{server_address, server_port};
    flow.protocol = 6;
    flow.client_port = client_phy;
    flow.server_port = server_phy;
    return flow;
}

HashSplit flow_split(const Flow& flow)
{
    Tuple tuple;
    tuple.source_address = flow.client.address;
    tuple.destination_address = flow.server.address;
    tuple.source_port = flow.client.port;
    tuple.destination_port = flow.server.port;
    tuple.protocol = flow.protocol;
    return split_hash(flow_hash(canonical_key(tuple)), bucket_bits());
}

std::vector<uint8_t> dns_query(uint16_t id, int length = 18)
{
    std::vector<uint8_t> payload = {uint8_t(id >> 8), uint8_t(id), 0x01, 0x00, 0x00, 0x01, 0x00, 0x00};
    while (int(payload.size()) < length)
        payload.push_back(uint8_t(payload.size()));
    return payload;
}

Frame& udp(const Flow& flow, bool from_client, const std::vector<uint8_t>& payload, uint32_t gap,
           const std::string& note = "")
{
    FrameSpec spec;
    spec.source      = from_client ? flow.client : flow.server;
    spec.destination = from_client ? flow.server : flow.client;
    spec.protocol    = 17;
    spec.payload     = payload;
    return scoreboard().send(from_client ? flow.client_port : flow.server_port, build_frame(spec), gap, false, note);
}

bool start(const std::vector<std::string>& names)
{
    Probe& unit = probe();
    if (!unit.load_signature_file())
        return false;
    if (!unit.power_up())
        return false;
    return names.empty() ? true : unit.program_named(names);
}

// Steady traffic of known flows on the given ports; each flow greets once
// and then sends data, so most frames hit
void steady_traffic(const std::vector<int>& ports, int frames_each, uint32_t gap, int seed)
{
    std::mt19937_64 random{uint64_t(seed)};
    for (int port : ports) {
        for (int count = 0; count < frames_each; ++count) {
            Flow flow = tcp_flow(0x0A100000u + uint32_t(port) * 256 + uint32_t(count % 7), uint16_t(30000 + count % 7),
                                 0xC0A80A01u, 80, port, port);
            bool greeting = count < 7;
            std::string payload = greeting ? "GET /index.html HTTP/1.1\r\n" : "data " + std::to_string(count);
            probe().client(flow, text(payload), 0x18, greeting ? "steady greeting" : "steady data",
                           gap + uint32_t(random() % 40));
        }
    }
}

// A flow of the given bank found by trying client addresses from base
Flow flow_in_bank(int bank, uint32_t& trial, uint32_t base, uint16_t server_port, int client_phy, int server_phy)
{
    for (;; ++trial) {
        Flow flow = tcp_flow(base + trial, uint16_t(20000 + trial % 40000), 0x0A0C8001, server_port, client_phy,
                             server_phy);
        if (flow_split(flow).bank == bank) {
            ++trial;
            return flow;
        }
    }
}

std::vector<uint8_t> bytes(size_t count, uint8_t value) { return std::vector<uint8_t>(count, value); }

// A greeting that matches http_get, padded to a 1,522-byte frame with its
// VLAN tag
std::vector<uint8_t> longest_frame(const Flow& flow)
{
    FrameSpec spec;
    spec.source      = flow.client;
    spec.destination = flow.server;
    spec.vlan        = true;
    spec.payload     = text("GET /long HTTP/1.1\r\n");
    spec.payload.resize(1522 - 4 - 18 - 20 - 20, 'x');
    return build_frame(spec);
}

// Frames keyed on a port and still without a verdict
int frames_waiting(int port)
{
    int count = 0;
    for (const Frame& frame : scoreboard().frames(port))
        if (frame.key_seen && frame.key.lookup && !frame.verdict_seen &&
            frame.generation == scoreboard().generation(port))
            ++count;
    return count;
}

// ----------------------------------------------------------------------------
// Verdict time
// ----------------------------------------------------------------------------
// Sums of the specification's allowances from the start of frame through the
// verdict release, for the shortest and the longest header
constexpr Time budget_short_header = 1441 * ns;
constexpr Time budget_long_header  = 1793 * ns;
constexpr Time verdict_deadline    = 1850 * ns;

// From the first preamble byte at the pins to the verdict at the manager's
// port, for every frame looked up that got a verdict (of those chosen)
void verdict_times(const std::string& label, Time budget,
                   const std::function<bool(const Frame&)>& chosen = [](const Frame&) { return true; })
{
    std::vector<Time> times, key_times, request_delays, verdict_delays;
    int without = 0;
    for (int port = 0; port < port_count; ++port) {
        std::map<int, Time> starts(phy(port).frame_starts.begin(), phy(port).frame_starts.end());
        for (const Frame& frame : scoreboard().frames(port)) {
            if (!frame.key_seen || !frame.key.lookup || !chosen(frame))
                continue;
            if (frame.request_time != 0 && frame.response_time != 0 && frame.verdict_seen &&
                frame.verdict_time >= frame.response_time) {
                request_delays.push_back(frame.request_time - frame.key_time);
                verdict_delays.push_back(frame.verdict_time - frame.response_time);
            }
            auto start_time = starts.find(frame.id);
            if (!frame.verdict_seen || start_time == starts.end()) {
                ++without;
                continue;
            }
            times.push_back(frame.verdict_time - start_time->second);
            key_times.push_back(frame.key_time - start_time->second);
        }
    }
    if (times.empty()) {
        log().fail("verdict_time", label + ": no verdict to measure");
        return;
    }
    if (scoreboard().inject == "verdict_time" && !scoreboard().injected) {
        scoreboard().injected = true;
        times.front() += budget;
    }
    std::sort(times.begin(), times.end());
    auto late = [&](Time limit) {
        return int(times.end() - std::upper_bound(times.begin(), times.end(), limit));
    };
    int over_budget = late(budget), over_deadline = late(verdict_deadline);
    char line[320];
    std::snprintf(line, sizeof line,
                  "verdict time, %s: %zu verdicts, min %.0f ns, median %.0f ns, max %.0f ns; "
                  "%d above the %.0f ns budget, %d above the 1.85 us deadline, %d lookups without a verdict",
                  label.c_str(), times.size(), double(times.front()) / double(ns),
                  double(times[times.size() / 2]) / double(ns), double(times.back()) / double(ns), over_budget,
                  double(budget) / double(ns), over_deadline, without);
    std::printf("  %s\n", line);
    std::sort(key_times.begin(), key_times.end());
    std::snprintf(line, sizeof line, "of which start of frame to the key taken by the manager: min %.0f ns, median %.0f ns, "
                  "max %.0f ns", double(key_times.front()) / double(ns),
                  double(key_times[key_times.size() / 2]) / double(ns), double(key_times.back()) / double(ns));
    std::printf("  %s\n", line);
    if (!request_delays.empty()) {
        auto [fewest_request, most_request] = std::minmax_element(request_delays.begin(), request_delays.end());
        auto [fewest_verdict, most_verdict] = std::minmax_element(verdict_delays.begin(), verdict_delays.end());
        std::snprintf(line, sizeof line, "frames with their own lookup (%zu): key taken to request at the manager's "
                      "port %.0f to %.0f ns, lookup result to verdict %.0f to %.0f ns", request_delays.size(),
                      double(*fewest_request) / double(ns), double(*most_request) / double(ns),
                      double(*fewest_verdict) / double(ns), double(*most_verdict) / double(ns));
        std::printf("  %s\n", line);
    }
    if (over_budget)
        log().fail("verdict_time", std::to_string(over_budget) + " verdicts later than the budget of " +
                                       std::to_string(budget / ns) + " ns (latest " +
                                       std::to_string(times.back() / ns) + " ns)");
}

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------
void handshake_greeting()
{
    if (!start({"ftp_vsftpd", "ssh_banner", "http_get", "http_response", "smtp_ready"}))
        return;
    Probe& unit = probe();

    // FTP: the server greets first on port 1, the client follows on port 0
    Flow ftp = tcp_flow(0x0A000001, 40001, 0x0A000101, 21, 0, 1);
    unit.handshake(ftp);
    unit.server(ftp, text("220 (vsFTPd 3.0.3)\r\n"), 0x18, "FTP greeting");
    unit.wait_verdicts();
    unit.client(ftp, text("USER anonymous\r\n"), 0x18, "FTP USER");
    unit.wait_verdicts();
    unit.server(ftp, text("331 Please specify the password.\r\n"), 0x18, "FTP 331");

    // SSH: the client speaks first on port 2
    Flow ssh = tcp_flow(0x0A000002, 40002, 0x0A000102, 22, 2, 3);
    unit.handshake(ssh);
    unit.client(ssh, text("SSH-2.0-OpenSSH_9.6\r\n"), 0x18, "SSH client banner");
    unit.wait_verdicts();
    unit.server(ssh, text("SSH-2.0-OpenSSH_8.9p1\r\n"), 0x18, "SSH server banner");
    unit.client(ssh, text("....key exchange...."), 0x18, "SSH data");

    // HTTP on ports 4 and 5, the server's endpoint the lower one
    Flow http = tcp_flow(0xC0A80010, 51000, 0x0A000003, 80, 4, 5);
    unit.handshake(http);
    unit.client(http, text("GET / HTTP/1.1\r\nHost: a\r\n"), 0x18, "HTTP GET");
    unit.wait_verdicts();
    unit.server(http, text("HTTP/1.1 200 OK\r\n"), 0x18, "HTTP response");

    // An unknown protocol in both directions
    Flow other = tcp_flow(0x0A000004, 40004, 0x0A000104, 7777, 0, 1);
    unit.handshake(other);
    unit.client(other, text("hello there"), 0x18, "unknown client");
    unit.wait_verdicts();
    unit.server(other, text("hello yourself"), 0x18, "unknown server");
    unit.finish();
}

void back_to_back()
{
    if (!start({"http_get", "ssh_banner"}))
        return;
    Probe& unit = probe();

    // Eight frames of one flow at the minimum gap on port 0
    Flow one = tcp_flow(0x0A010001, 41000, 0x0A010101, 80, 0, 1);
    unit.client(one, text("GET /first HTTP/1.1\r\n"), 0x18, "first of a burst");
    for (int count = 1; count < 8; ++count)
        unit.client(one, text("GET /next" + std::to_string(count)), 0x18, "burst", 12);
    unit.wait_verdicts();

    // One flow on three ports at once, then both directions at the minimum gap
    Flow shared = tcp_flow(0x0A010002, 41001, 0x0A010102, 22, 2, 3);
    for (int port = 2; port <= 4; ++port) {
        Flow copy = shared;
        copy.client_port = port;
        unit.client(copy, text("SSH-2.0-OpenSSH_9.6\r\n"), 0x18, "SSH on port " + std::to_string(port));
    }
    unit.wait_verdicts();
    Flow pair = tcp_flow(0x0A010003, 41002, 0x0A010103, 80, 2, 3);
    for (int count = 0; count < 6; ++count) {
        unit.client(pair, text(count == 0 ? "GET /pair HTTP/1.1" : "more client data"), 0x18, "pair client", 12);
        unit.server(pair, text("server data"), 0x18, "pair server", 12);
    }
    unit.finish();
}

void bucket_pair()
{
    if (!start({"smtp_ready", "smtp_ehlo"}))
        return;
    Probe& unit = probe();

    // Two flows with one bank and bucket and different signatures
    Flow first = tcp_flow(0x0A020001, 42000, 0x0A020101, 25, 0, 1);
    HashSplit target = flow_split(first);
    Flow second = first;
    for (uint16_t port = 42001; port != 0; ++port) {
        second.client.port = port;
        HashSplit split = flow_split(second);
        if (split.bank == target.bank && split.bucket == target.bucket && split.signature != target.signature)
            break;
    }
    if (second.client.port == first.client.port) {
        log().fail("case", "no second flow in the bucket found");
        return;
    }
    second.client_port = 2;
    second.server_port = 3;
    log().note("bucket " + hex(target.bucket, 4) + " of bank " + std::to_string(target.bank) + ", client ports " +
               std::to_string(first.client.port) + " and " + std::to_string(second.client.port));

    unit.server(first, text("220 mail.example ESMTP\r\n"), 0x18, "SMTP greeting A");
    unit.server(second, text("220 relay.example ESMTP\r\n"), 0x18, "SMTP greeting B");
    unit.wait_verdicts();
    for (int count = 0; count < 3; ++count) {
        unit.client(first, text("EHLO a\r\n"), 0x18, "SMTP client A");
        unit.client(second, text("EHLO b\r\n"), 0x18, "SMTP client B");
    }
    unit.finish();
}

// Five flows in one bucket: the fifth insert evicts a way
void bucket_evict()
{
    if (!start({"smtp_ready", "smtp_ehlo"}))
        return;
    Probe& unit = probe();

    Flow first = tcp_flow(0x0A090001, 49000, 0x0A090101, 25, 0, 1);
    HashSplit target = flow_split(first);
    std::vector<Flow> flows = {first};
    std::set<uint32_t> signatures = {target.signature};
    Flow next = first;
    for (uint32_t trial = 1; trial < (1u << 24) && flows.size() < 5; ++trial) {
        next.client.address = first.client.address + (trial >> 14);
        next.client.port = uint16_t(49000 + (trial & 0x3FFF));
        HashSplit split = flow_split(next);
        if (split.bank == target.bank && split.bucket == target.bucket && !signatures.count(split.signature)) {
            signatures.insert(split.signature);
            flows.push_back(next);
        }
    }
    if (flows.size() < 5) {
        log().fail("case", "fewer than five flows found for one bucket");
        return;
    }
    for (size_t index = 0; index < flows.size(); ++index) {
        flows[index].client_port = int(index % 3) * 2;
        flows[index].server_port = flows[index].client_port + 1;
        unit.server(flows[index], text("220 host" + std::to_string(index) + " ESMTP\r\n"), 0x18, "greeting");
        unit.wait_verdicts();
    }
    for (const Flow& flow : flows)
        unit.client(flow, text("EHLO x\r\n"), 0x18, "client after the fifth insert");
    unit.finish();
}

void commit_mid_traffic()
{
    if (!start({"ftp_vsftpd", "ftp_proftpd", "ftp_filezilla", "ftp_microsoft"}))
        return;
    Probe& unit = probe();

    // New contents for slots 40 and 41, one group of four
    auto slot_for = [](const std::string& marker, uint8_t app) {
        Slot slot{};
        for (size_t index = 0; index < marker.size(); ++index) {
            slot.pattern[index] = uint8_t(marker[index]);
            slot.mask[index] = 0xFF;
        }
        slot.app = app;
        slot.enable = true;
        return slot;
    };

    // Each flow sends one of three windows and then a second frame
    const char* markers[3] = {"NEWAPP-A payload", "NEWAPP-B payload", "NEWAPP-C payload"};
    for (int round = 0; round < 50; ++round)
        for (int port = 0; port < port_count; ++port) {
            Flow flow = tcp_flow(0x0A030000u + uint32_t(round), uint16_t(43000 + port), 0x0A030101, 2121, port, port);
            unit.client(flow, text(markers[(round + port) % 3]), 0x18, "new-app window", 60);
            unit.client(flow, text("follow-up"), 0x18, "follow-up", 60);
        }
    simulation().run_for(15 * us);

    // Slot 40 then 41 take new contents, then 40 is rewritten again
    unit.program_slot(40, slot_for("NEWAPP-A", 200));
    unit.program_slot(41, slot_for("NEWAPP-B", 201));
    unit.program_slot(40, slot_for("NEWAPP-C", 202));
    unit.program_slot(41, slot_for("NEWAPP-A", 203));
    unit.finish();
}

void line_rate()
{
    if (!start({"dns_query"}))
        return;
    Probe& unit = probe();

    // Minimum UDP frames back to back; every fourth repeats an earlier flow
    for (int port = 0; port < port_count; ++port)
        for (int count = 0; count < 160; ++count) {
            int flow_number = (count % 4 == 3) ? count - 3 : count;
            Flow flow;
            flow.client = Endpoint{0x0A400000u + uint32_t(port << 12) + uint32_t(flow_number), uint16_t(5000 + flow_number)};
            flow.server = Endpoint{0x08080808u, 53};
            flow.protocol = 17;
            flow.client_port = port;
            udp(flow, true, dns_query(uint16_t(count)), 12, "line rate");
        }
    unit.finish();
    for (int port = 0; port < port_count; ++port)
        if (scoreboard().drops_accumulated[size_t(port)] != 0)
            log().fail("line_rate", "port " + std::to_string(port) + " dropped " +
                                        std::to_string(scoreboard().drops_accumulated[size_t(port)]) +
                                        " frames at intake at line rate");
    verdict_times("38-byte headers at line rate", budget_short_header);
}

// Frames with 82-byte headers start together on all six ports, all in one
// bank, while sweep passes run back to back
void verdict_time_long_header()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    unit.write(reg::tick_period, 1024);

    std::vector<Flow> flows;
    for (uint32_t trial = 0; flows.size() < 6 * 8 && trial < 100000; ++trial) {
        Flow flow = tcp_flow(0x0A0B0000u + trial, uint16_t(20000 + trial % 4000), 0x0A0B8001, 80, 0, 0);
        if (flow_split(flow).bank == 0)
            flows.push_back(flow);
    }
    if (flows.size() < 6 * 8) {
        log().fail("case", "too few flows of bank 0 found");
        return;
    }

    // Each round of new flows is followed by three rounds of repeats, which
    // hit and queue timestamp writes
    Time spread = 0;
    for (int round = 0; round < 32; ++round) {
        int group = round / 4;
        bool repeat = round % 4 != 0;
        std::vector<size_t> before(port_count);
        for (int port = 0; port < port_count; ++port)
            before[size_t(port)] = phy(port).frame_starts.size();
        for (int port = 0; port < port_count; ++port) {
            const Flow& flow = flows[size_t(group * 6 + port) % flows.size()];
            FrameSpec spec;
            spec.source      = flow.client;
            spec.destination = flow.server;
            spec.vlan        = true;
            spec.ip_options  = 10;
            spec.payload     = text(repeat ? "more data" : "GET /long HTTP/1.1");
            scoreboard().send(port, build_frame(spec), 12, false, repeat ? "82-byte header repeat" : "82-byte header");
        }
        unit.wait_verdicts();
        Time first = ~Time(0), last = 0;
        for (int port = 0; port < port_count; ++port)
            if (phy(port).frame_starts.size() > before[size_t(port)]) {
                Time time = phy(port).frame_starts[before[size_t(port)]].second;
                first = std::min(first, time);
                last = std::max(last, time);
            }
        spread = std::max(spread, last - first);
        simulation().run_for(2 * us);
    }
    char text_line[96];
    std::snprintf(text_line, sizeof text_line, "frames of a round start within %.1f ns of each other",
                  double(spread) / double(ns));
    log().note(text_line);
    unit.write(reg::tick_period, 1000000000u);
    simulation().run_until([] {
        Scoreboard& board = scoreboard();
        return board.sweep_dones[0] >= board.sweep_starts[0] && board.sweep_dones[1] >= board.sweep_starts[1];
    }, 12 * ms, "last sweep pass done");
    unit.finish();
    verdict_times("82-byte headers, six ports together, one bank", budget_long_header);
}

void bad_fcs_greeting()
{
    if (!start({"ftp_vsftpd"}))
        return;
    Probe& unit = probe();

    Flow ftp = tcp_flow(0x0A050001, 45000, 0x0A050101, 21, 0, 1);
    unit.handshake(ftp);
    FrameSpec greeting;
    greeting.source      = ftp.server;
    greeting.destination = ftp.client;
    greeting.payload     = text("220 (vsFTPd 3.0.3)\r\n");
    std::vector<uint8_t> bytes = build_frame(greeting);
    corrupt_fcs(bytes);
    scoreboard().send(ftp.server_port, bytes, 12, false, "greeting with bad FCS");
    unit.wait_verdicts();
    unit.client(ftp, text("USER anonymous\r\n"), 0x18, "USER after the bad greeting");
    unit.wait_verdicts();
    unit.server(ftp, text("220 (vsFTPd 3.0.3)\r\n"), 0x18, "greeting again");
    unit.wait_verdicts();
    unit.client(ftp, text("USER anonymous\r\n"), 0x18, "USER after the good greeting");
    unit.finish();
}

void malformed()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();

    FrameSpec base;
    base.source = Endpoint{0x0A060001, 46000};
    base.destination = Endpoint{0x0A060101, 80};
    base.payload = text("GET /x HTTP/1.1\r\n");

    board.send(0, arp_frame(0x0A060001, 0x0A060101), 12, false, "ARP");
    board.send(0, ipv6_frame(40), 12, false, "IPv6");
    FrameSpec first_fragment = base;
    first_fragment.protocol = 17;
    first_fragment.fragment = 0x2000;
    board.send(1, build_frame(first_fragment), 12, false, "first fragment");
    FrameSpec later_fragment = base;
    later_fragment.protocol = 17;
    later_fragment.fragment = 0x0010;
    board.send(1, build_frame(later_fragment), 12, false, "later fragment");

    std::vector<uint8_t> full = build_frame(base);
    board.send(2, truncate_frame(full, 30), 12, false, "cut in the IPv4 header");
    board.send(2, truncate_frame(full, 40), 12, false, "cut in the TCP header");
    std::vector<uint8_t> runt(full.begin(), full.begin() + 40);
    append_fcs(runt);
    board.send(2, runt, 12, false, "runt");

    FrameSpec vlan = base;
    vlan.vlan = true;
    vlan.ip_options = 3;
    vlan.tcp_options = 2;
    board.send(3, build_frame(vlan), 12, false, "VLAN with options");
    FrameSpec other = base;
    other.protocol = 47;
    board.send(3, build_frame(other), 12, false, "GRE, ports zero");
    std::vector<uint8_t> bad = build_frame(base);
    corrupt_fcs(bad);
    board.send(4, bad, 12, false, "bad FCS");
    board.send(4, build_frame(base), 12, true, "RX_ER");
    FrameSpec big = base;
    big.payload.assign(1400, 0x41);
    board.send(5, build_frame(big), 12, false, "long unmatched");
    unit.finish();
}

void bulk_unmatched()
{
    if (!start({"http_get", "ssh_banner"}))
        return;
    Probe& unit = probe();

    Flow bulk = tcp_flow(0x0A070001, 47000, 0x0A070101, 9000, 0, 1);
    std::vector<uint8_t> payload(1460);
    for (size_t index = 0; index < payload.size(); ++index)
        payload[index] = uint8_t(index * 7 + 3);
    unit.client(bulk, payload, 0x18, "bulk unmatched");
    for (int count = 0; count < 6; ++count) {
        Flow next = tcp_flow(0x0A070002u + uint32_t(count), uint16_t(47100 + count), 0x0A070102, 80, 0, 1);
        unit.client(next, text(count % 2 ? "SSH-2.0-x\r\n" : "GET /after HTTP/1.1"), 0x18, "after the bulk frame", 12);
        unit.client(next, text("second frame"), 0x18, "second frame", 12);
    }
    unit.client(bulk, payload, 0x18, "bulk unmatched again");
    unit.finish();
}

// Resets in mid-traffic, each followed by traffic that must still get verdicts
void reset_case(uint32_t mask, int rxc_port)
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    steady_traffic({0, 1, 2, 3, 4, 5}, 60, 60, int(mask) + rxc_port);
    simulation().run_for(40 * us);

    if (rxc_port >= 0) {
        phy(rxc_port).stop_clock(70 * us);
        simulation().run_for(75 * us);
    } else {
        unit.domain_reset(mask);
        // An access queued straight behind the reset, to a register of the
        // flow manager
        uint64_t command = host().read(reg::theta);
        simulation().run_until([&] { return host().done(command); }, 200 * us, "first command after the reset");
        if (host().done(command) && host().result(command) != 6)
            log().fail("register", "theta " + std::to_string(host().result(command)) + " after the reset, expected 6");
    }
    steady_traffic({0, 1, 2, 3, 4, 5}, 30, 60, 99);
    if (mask & reset_bit::sram)
        simulation().run_until([&] { return (probe().read(reg::status) & 0xC) == 0xC; }, 2 * ms, "banks ready again");
    unit.finish();
}

void short_tick(int ticks)
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    unit.set_theta(2);
    unit.write(reg::tick_period, 1024);
    if (unit.read(reg::tick_period) != 1024)
        log().fail("register", "tick period did not take 1024");
    unit.write(reg::tick_period, 1000);
    if (unit.read(reg::tick_period) != 1024)
        log().fail("register", "a tick period below 1024 was not ignored");

    // One flow refreshed every tick stays; one left alone expires
    Flow live = tcp_flow(0x0A080001, 48000, 0x0A080101, 80, 0, 1);
    Flow idle = tcp_flow(0x0A080002, 48001, 0x0A080101, 80, 2, 3);
    unit.client(live, text("GET /live HTTP/1.1"), 0x18, "live greeting");
    unit.client(idle, text("GET /idle HTTP/1.1"), 0x18, "idle greeting");
    unit.wait_verdicts();
    uint32_t last = unit.read(reg::now);
    for (int tick = 0; tick < ticks; ++tick) {
        simulation().run_until([&] { return probe().read(reg::now) != last; }, 10 * ms, "next tick");
        last = unit.read(reg::now);
        simulation().run_for(50 * us);
        unit.client(live, text("keepalive"), 0x18, "live refresh");
        if (tick == ticks - 1)
            unit.client(idle, text("late"), 0x18, "idle after expiry");
        unit.wait_verdicts();
    }

    // Ticks stop and the running pass ends before the SRAMs are compared
    unit.write(reg::tick_period, 1000000000u);
    simulation().run_until([] {
        Scoreboard& board = scoreboard();
        return board.sweep_dones[0] >= board.sweep_starts[0] && board.sweep_dones[1] >= board.sweep_starts[1];
    }, 6 * ms, "last sweep pass done");
    unit.finish();
}

// Several wraps of the timestamp at the minimum tick period, on the small
// table, where a sweep pass takes about 10 us
void tick_wraps(int ticks)
{
    if (bucket_bits() >= 15) {
        log().fail("case", "short_tick_wraps runs on the small-table build only");
        return;
    }
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();
    constexpr uint8_t theta = 4;
    unit.set_theta(theta);
    unit.write(reg::tick_period, 1024);
    if (unit.read(reg::tick_period) != 1024)
        log().fail("register", "tick period did not take 1024");

    // Expected classes, checked besides the model
    std::vector<std::pair<Frame*, int>> expected;
    auto send = [&](const Flow& flow, const std::string& payload, const std::string& note, int want) {
        Frame& frame = unit.client(flow, text(payload), 0x18, note);
        if (want >= 0)
            expected.emplace_back(&frame, want);
    };
    constexpr int hit = 1, miss = 2;

    Flow live = tcp_flow(0x0A0C0001, 48100, 0x0A0C0101, 80, 0, 1);
    std::vector<Flow> idle;
    for (int index = 0; index < 4; ++index)
        idle.push_back(tcp_flow(0x0A0C0010u + uint32_t(index), uint16_t(48200 + index), 0x0A0C0101, 80,
                                2 + index % 4, 1));
    send(live, "GET /live HTTP/1.1", "live greeting", miss);
    for (const Flow& flow : idle)
        send(flow, "GET /idle HTTP/1.1", "idle greeting", miss);
    unit.wait_verdicts();

    // Flows inserted just before each wrap: A is refreshed after the wrap and
    // B is left to expire across it; both must be gone by now 8
    auto wrap_flow = [](int wrap, int which) {
        return tcp_flow(0x0A0D0000u + uint32_t(wrap * 16 + which), uint16_t(48300 + wrap * 2 + which), 0x0A0C0102,
                        80, 4 + which, 3);
    };
    uint8_t last = board.now;
    int seen = 0, wraps = 0, wrap = 0;
    while (seen < ticks) {
        if (!simulation().run_until([&] { return board.now != last; }, 1 * ms, "next tick"))
            break;
        uint8_t now = board.now;
        if (uint8_t(now - last) != 1)
            log().fail("case", "now went from " + std::to_string(last) + " to " + std::to_string(now));
        seen += uint8_t(now - last);
        if (now < last)
            ++wraps;
        last = now;

        if (now % 2 == 0)
            send(live, "keepalive", "live refresh", seen > 1 ? hit : -1);
        if (now == 254)
            send(wrap_flow(wrap, 0), "GET /a HTTP/1.1", "inserted at now 254", miss);
        if (now == 255)
            send(wrap_flow(wrap, 1), "GET /b HTTP/1.1", "inserted at now 255", miss);
        if (now == 0 && seen > 2)
            send(wrap_flow(wrap, 0), "refresh", "refreshed at now 0", hit);
        if (now == 8 && seen > 8) {
            send(wrap_flow(wrap, 0), "GET /a again", "after its expiry", miss);
            send(wrap_flow(wrap, 1), "GET /b again", "after its expiry", miss);
            ++wrap;
        }
        if (now == 100)
            for (const Flow& flow : idle)
                send(flow, "GET /idle HTTP/1.1", "idle after expiry", miss);
    }
    if (board.inject == "wraps" && !board.injected) {
        board.injected = true;
        --wraps;
    }
    if (wraps < 3)
        log().fail("case", "only " + std::to_string(wraps) + " wraps of now in " + std::to_string(seen) + " ticks");
    log().note(std::to_string(seen) + " ticks, " + std::to_string(wraps) + " wraps");

    // Ticks stop and the running pass ends before the SRAMs are compared
    unit.write(reg::tick_period, 1000000000u);
    simulation().run_until([&] {
        return board.sweep_dones[0] >= board.sweep_starts[0] && board.sweep_dones[1] >= board.sweep_starts[1];
    }, 1 * ms, "last sweep pass done");
    unit.finish();
    if (board.inject == "expected_class" && !board.injected && !expected.empty()) {
        board.injected = true;
        expected.front().second ^= 3;
    }
    for (const auto& [frame, want] : expected)
        if (frame->verdict_seen && frame->verdict_class != want)
            log().fail("verdict", frame->name() + ": class " + std::to_string(frame->verdict_class) +
                                      ", expected " + std::to_string(want));
}

// ----------------------------------------------------------------------------
// First access after a domain reset
// ----------------------------------------------------------------------------
constexpr Time host_period = 10 * ns;

std::string microseconds(Time time)
{
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", double(time) / double(us));
    return text;
}

// Notes of every down period of the ports since the time given. The waiting
// port must have gone down and had a transfer waiting when it came up.
void report_periods(const std::vector<int>& ports, Time since, int waiting_port = -1)
{
    for (int port : ports)
        for (const CrossingPeriod& period : crossings().periods(port, since))
            log().note(crossings().name(port) + ": " + crossings().describe(period));
    if (waiting_port < 0)
        return;
    std::vector<CrossingPeriod> periods = crossings().periods(waiting_port, since);
    if (periods.empty())
        log().fail("first_cycle", crossings().name(waiting_port) + " never went down");
    else if (!periods.front().waiting)
        log().fail("case", crossings().name(waiting_port) + ": no transfer was waiting when the reset ended");
}

// A domain reset write with a read of θ straight behind it and chip_reads
// more reads after that, all answered with θ 6. Returns the time at which the
// first read passed the bridge pins (0 if it never did).
Time reset_with_reads(uint32_t mask, int chip_reads)
{
    Host& bridge = host();
    if (!bridge.wait_all(200 * us))
        return 0;
    if (mask & reset_bit::core)
        probe().core_reset_seen = true;

    // RXF_N stalls are held off, so the read follows the reset write at once
    double stall_rate = bridge.rxf_stall_rate;
    bridge.rxf_stall_rate = 0.0;
    auto read_taken = std::make_shared<Time>(0);
    uint64_t words = bridge.words_sent() + 3;
    simulation().after_step.push_back([read_taken, words] {
        if (*read_taken == 0 && host().words_sent() >= words)
            *read_taken = simulation().now();
    });
    uint64_t reset = bridge.write(reg::domain_reset, mask);
    if (scoreboard().inject == "no_wait" && !scoreboard().injected) {
        scoreboard().injected = true;
        simulation().run_until([&] { return bridge.done(reset); }, 100 * us, "acknowledge of the reset write");
    }
    std::vector<uint64_t> reads;
    for (int count = 0; count <= chip_reads; ++count)
        reads.push_back(bridge.read(reg::theta));
    simulation().run_until([&] { return bridge.done(reads.back()); }, 200 * us, "reads behind the reset");
    bridge.rxf_stall_rate = stall_rate;

    for (uint64_t command : reads)
        if (bridge.done(command) && bridge.result(command) != 6)
            log().fail("register", "theta " + std::to_string(bridge.result(command)) + " after the reset, expected 6");
    return *read_taken;
}

// The read must have reached the bridge before the reset took the command
// FIFO down, and must be pushed into it at the first host_clk edge at which
// both bridge FIFOs are up and the domains reset have left reset
void first_push(Time since, Time read_taken)
{
    Crossings& watch = crossings();
    std::vector<CrossingPeriod> command = watch.periods(crossing::command_write, since);
    std::vector<CrossingPeriod> response = watch.periods(crossing::response_read, since);
    if (command.empty() || response.empty() || command.front().up == 0 || response.front().up == 0) {
        log().fail("first_cycle", "the bridge FIFOs were not seen going down and up again");
        return;
    }
    const CrossingPeriod& write = command.front();
    if (read_taken == 0 || read_taken >= write.down) {
        log().fail("case", "the read behind the reset write was " +
                               (read_taken ? "taken at " + microseconds(read_taken) : std::string("never taken")) +
                               ", not before the command FIFO went down at " + microseconds(write.down));
        return;
    }
    if (write.first_cycles < 0) {
        log().fail("first_cycle", "no command was pushed into the command FIFO after the reset");
        return;
    }

    Time open = std::max(write.up, response.front().up);
    if (write.release >= write.down)
        open = std::max(open, write.release);
    if (write.other_free >= write.down)
        open = std::max(open, write.other_free);
    long edges = std::lround((double(write.first) - double(open)) / double(host_period));
    if (scoreboard().inject == "first_transfer" && !scoreboard().injected) {
        scoreboard().injected = true;
        ++edges;
    }
    if (edges != 0)
        log().fail("first_cycle", "the read behind the reset write was pushed at " + microseconds(write.first) + ", " +
                                      std::to_string(edges) + (edges == 1 ? " edge" : " edges") +
                                      " after the first edge at which the bridge could push (" +
                                      microseconds(open) + ")");
    else
        log().note("read behind the reset write taken at " + microseconds(read_taken) + ", pushed at " +
                   microseconds(write.first) + ", the first edge with both bridge FIFOs up");
}

void first_cycle(uint32_t mask)
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Crossings& watch = crossings();
    Time begin = simulation().now();
    int reset_port = mask < reset_bit::tx ? __builtin_ctz(mask) : -1;

    if (mask & reset_bit::core) {
        Time read_taken = reset_with_reads(mask, 0);
        report_periods({crossing::command_write, crossing::command_read, crossing::response_write,
                        crossing::response_read, crossing::manager_request, crossing::manager_request + 1},
                       begin);
        first_push(begin, read_taken);
        steady_traffic({0, 1, 2, 3, 4, 5}, 20, 60, 7);
    } else if (mask & reset_bit::host) {
        // Six more reads keep RXF_N low through the reset, more than the
        // bridge takes before it stops reading
        Time read_taken = reset_with_reads(mask, 6);
        report_periods({crossing::chip_read}, begin, crossing::chip_read);
        report_periods({crossing::command_write, crossing::command_read, crossing::response_write,
                        crossing::response_read}, begin);
        first_push(begin, read_taken);
        std::vector<CrossingPeriod> chip = watch.periods(crossing::chip_read, begin);
        if (!chip.empty() && chip.front().first_cycles >= 0) {
            char line[120];
            std::snprintf(line, sizeof line, "first chip read %d CLK edges after the bridge left reset",
                          chip.front().first_cycles);
            log().note(line);
        }
        steady_traffic({0, 1, 2, 3, 4, 5}, 20, 60, 7);
    } else if (mask & reset_bit::sram) {
        // The manager answers keys unclassified while a bank is down and
        // sends it nothing, so no request can wait through the reset. The
        // first lookups after it are timed instead.
        steady_traffic({0, 1, 2, 3, 4, 5}, 60, 12, 9);
        simulation().run_for(20 * us);
        unit.domain_reset(mask);
        simulation().run_until([&] {
            return !watch.periods(crossing::manager_request, begin).empty() &&
                   watch.periods(crossing::manager_request, begin).front().up != 0 &&
                   !watch.periods(crossing::manager_request + 1, begin).empty() &&
                   watch.periods(crossing::manager_request + 1, begin).front().up != 0;
        }, 200 * us, "both banks up again");
        steady_traffic({0, 1, 2, 3, 4, 5}, 20, 60, 11);
        simulation().run_for(30 * us);
        report_periods({crossing::manager_request, crossing::manager_request + 1, crossing::manager_response,
                        crossing::manager_response + 1, crossing::engine_request, crossing::engine_request + 1,
                        crossing::engine_response, crossing::engine_response + 1}, begin);
        for (int bank = 0; bank < 2; ++bank) {
            std::vector<CrossingPeriod> periods = watch.periods(crossing::manager_request + bank, begin);
            bool taken = !periods.empty() && periods.front().first_cycles >= 0;
            if (scoreboard().inject == "no_request" && !scoreboard().injected) {
                scoreboard().injected = true;
                taken = false;
            }
            if (!taken)
                log().fail("case", watch.name(crossing::manager_request + bank) + " took no request after the reset");
        }
        simulation().run_until([&] { return (probe().read(reg::status) & 0xC) == 0xC; }, 2 * ms, "banks ready again");
    } else if (mask & reset_bit::tx) {
        // No crossing of the tap takes tx_clk, so nothing may go down
        steady_traffic({0, 1, 2, 3, 4, 5}, 20, 12, 13);
        simulation().run_for(10 * us);
        if (scoreboard().inject == "tx_down") {
            scoreboard().injected = true;
            mask |= 1;
        }
        unit.domain_reset(mask);
        uint64_t command = host().read(reg::theta);
        simulation().run_until([&] { return host().done(command); }, 200 * us, "read behind the transmit reset");
        int went_down = 0;
        for (int port = 0; port < crossing::count; ++port)
            if (!watch.periods(port, begin).empty()) {
                ++went_down;
                log().fail("reset_transfer", watch.name(port) + " went down at a transmit reset: " +
                                                 watch.describe(watch.periods(port, begin).front()));
            }
        if (!went_down)
            log().note("no crossing port went down at the transmit reset");
    } else {
        // Frames back to back on the port through its reset
        steady_traffic({reset_port}, 40, 12, 17);
        simulation().run_for(8 * us);
        unit.domain_reset(mask);
        int write_port = crossing::record_write + reset_port;
        simulation().run_until([&] {
            std::vector<CrossingPeriod> periods = watch.periods(write_port, begin);
            return !periods.empty() && periods.front().up != 0;
        }, 100 * us, "port up again");
        report_periods({write_port, crossing::manager_intake + reset_port}, begin);
        unit.wait_verdicts();

        // The first frame to start after the port is up must be taken
        std::vector<CrossingPeriod> periods = watch.periods(write_port, begin);
        if (!periods.empty() && periods.front().up != 0) {
            Time up = periods.front().up;
            const Frame* first = nullptr;
            Time first_start = 0;
            for (const Frame& frame : scoreboard().frames(reset_port))
                for (const auto& [id, time] : phy(reset_port).frame_starts)
                    if (id == frame.id && time >= up && (!first || time < first_start)) {
                        first = &frame;
                        first_start = time;
                    }
            bool taken = first && first->key_seen;
            if (first && scoreboard().inject == "first_frame") {
                scoreboard().injected = true;
                taken = false;
            }
            if (!first)
                log().fail("case", "no frame started after port " + std::to_string(reset_port) + " came up");
            else if (!taken)
                log().fail("first_cycle", first->name() + " started " +
                                              std::to_string((first_start - up) / ns) +
                                              " ns after the port came up and was not taken");
            else
                log().note(first->name() + " started " + std::to_string((first_start - up) / ns) +
                           " ns after the port came up, key taken " +
                           std::to_string((first->key_time - first_start) / ns) + " ns after its start");
        }
        steady_traffic({0, 1, 2, 3, 4, 5}, 10, 60, 19);
    }
    unit.finish();
}

void generated(const std::string& config_name, int flow_limit)
{
    Probe& unit = probe();
    if (!unit.load_signature_file() || !unit.power_up() || !unit.program_all())
        return;
    std::string path = unit.signature_path.substr(0, unit.signature_path.rfind('/') + 1) + config_name;
    GeneratorSettings settings;
    try {
        settings = read_generator_settings(path);
    } catch (const std::exception& error) {
        log().fail("case", std::string("generator settings not readable: ") + error.what());
        return;
    }
    if (flow_limit > 0)
        settings.flows = std::min(settings.flows, flow_limit);
    Traffic traffic = generate_traffic(settings);
    std::array<uint64_t, port_count> byte_times{};
    for (const TrafficFrame& frame : traffic.frames) {
        scoreboard().send(frame.port, frame.bytes, frame.gap, (frame.flags & traffic_flags::rx_error) != 0,
                          "flow " + std::to_string(frame.flow));
        byte_times[size_t(frame.port)] += frame.gap + 8 + frame.bytes.size();
    }
    log().note(std::to_string(traffic.frames.size()) + " frames of " + std::to_string(traffic.flows.size()) +
               " flows from " + config_name);
    Time longest = *std::max_element(byte_times.begin(), byte_times.end()) * 8 * ns;
    unit.wait_sent(longest + 2 * ms);
    unit.finish();
    if (settings.line_rate)
        for (int port = 0; port < port_count; ++port)
            if (scoreboard().drops_accumulated[size_t(port)] != 0)
                log().fail("line_rate", "port " + std::to_string(port) + " dropped " +
                                            std::to_string(scoreboard().drops_accumulated[size_t(port)]) +
                                            " frames at intake at line rate");
}

// ----------------------------------------------------------------------------
// Split flow manager
// ----------------------------------------------------------------------------
// Minimum DNS frames back to back on every port, a new flow each
void dns_burst(int round, int frames_each, const std::string& note)
{
    for (int port = 0; port < port_count; ++port)
        for (int count = 0; count < frames_each; ++count) {
            Flow flow;
            flow.client = Endpoint{0x0A500000u + uint32_t(round << 16) + uint32_t(port << 12) + uint32_t(count),
                                   uint16_t(6000 + count)};
            flow.server = Endpoint{0x08080404u, 53};
            flow.protocol = 17;
            flow.client_port = port;
            udp(flow, true, dns_query(uint16_t(count)), 12, note);
        }
}

// Drops at intake during two core resets; after the second, the intake-drop
// counter must hold only the drops since each port's crossing came up
void drop_count_core_reset()
{
    if (!start({"dns_query"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();

    for (int reset = 0; reset < 2; ++reset) {
        dns_burst(reset, 40, "through core reset " + std::to_string(reset + 1));
        simulation().run_for(10 * us);
        unit.domain_reset(reset_bit::core);
        uint64_t command = host().read(reg::theta);
        simulation().run_until([&] { return host().done(command); }, 200 * us, "first command after the reset");
        unit.wait_sent();
    }
    steady_traffic({0, 1, 2, 3, 4, 5}, 12, 60, 23);
    unit.finish();

    uint64_t before = 0;
    std::string bases;
    for (int port = 0; port < port_count; ++port) {
        before += board.drops_at_up[size_t(port)];
        bases += " " + std::to_string(board.drops_at_up[size_t(port)]);
    }
    log().note("drop counts when the crossings came up after the second core reset:" + bases);
    if (board.inject == "no_drops" && !board.injected) {
        board.injected = true;
        before = 0;
    }
    if (before == 0)
        log().fail("case", "no frame was dropped at intake before the port counters restarted");
    for (int port = 0; port < port_count; ++port) {
        uint32_t seen = unit.read(reg::port_counters + 16 * uint32_t(port) + 5);
        uint32_t want = uint32_t(board.drops_since_up[size_t(port)]);
        if (board.inject == "drop_count" && !board.injected) {
            board.injected = true;
            want += 1;
        }
        if (seen != want)
            log().fail("drop_count", "port " + std::to_string(port) + " intake drops " + std::to_string(seen) +
                                         " after the core reset, expected " + std::to_string(want) +
                                         " (drop count " + std::to_string(board.drops_at_up[size_t(port)]) +
                                         " when the crossing came up)");
    }
}

// Largest number of frames in progress on the ports given, over the keys
// taken in [from, to)
int most_in_progress(const std::vector<int>& ports, Time from, Time to)
{
    int most = 0;
    for (const Scoreboard::Occupancy& sample : scoreboard().occupancy)
        if (sample.time >= from && sample.time < to &&
            std::find(ports.begin(), ports.end(), sample.port) != ports.end())
            most = std::max(most, sample.frames);
    return most;
}

// Both directions of one unmatched flow, minimum frames at line rate on
// ports 0 and 1. Every key waits on the flow's entry and is handed the
// entry and its image when the frame ahead of it ends.
void unmatched_pair_line_rate()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();
    uint32_t held_before = unit.read(reg::keys_held_aside);
    uint32_t handed_before = unit.read(reg::hand_overs);

    Flow flow = tcp_flow(0x0A110001, 50000, 0x0A110101, 5555, 0, 1);
    constexpr int frames_each = 300;
    for (int count = 0; count < frames_each; ++count) {
        unit.client(flow, text("zzzzzz"), 0x18, "unmatched pair", 12);
        unit.server(flow, text("yyyyyy"), 0x18, "unmatched pair", 12);
    }
    unit.finish();

    for (int port = 0; port < 2; ++port)
        if (board.drops_accumulated[size_t(port)] != 0 || board.skipped_drops()[size_t(port)] != 0)
            log().fail("line_rate", "port " + std::to_string(port) + " dropped " +
                                        std::to_string(board.drops_accumulated[size_t(port)]) + " frames at intake");
    uint32_t held = unit.read(reg::keys_held_aside) - held_before;
    uint32_t handed = unit.read(reg::hand_overs) - handed_before;
    const ManagerCounters& model = board.manager().counters();
    log().note("keys held aside " + std::to_string(held) + ", hand-overs " + std::to_string(handed) +
               " (model " + std::to_string(model.waiting_keys) + " and " + std::to_string(model.hand_overs) +
               "), lookups sent by the model " + std::to_string(model.lookups_sent));
    if (held == 0)
        log().fail("case", "no key was held aside, so no hand-over was needed");
    if (board.inject == "hand_over" && !board.injected) {
        board.injected = true;
        handed += 1;
    }
    if (handed != held)
        log().fail("hand_over", std::to_string(held) + " keys held aside but " + std::to_string(handed) +
                                    " hand-overs; every key of an unmatched flow must take the entry over");

    // The frames in progress stay bounded: at most one more in the last
    // quarter of the traffic than in the first, and never more than the 22
    // of a port's share of the ring (specification, section 13.5)
    Time first = ~Time(0), last = 0;
    for (const Scoreboard::Occupancy& sample : board.occupancy) {
        first = std::min(first, sample.time);
        last = std::max(last, sample.time);
    }
    Time quarter = (last - first) / 4;
    int early = most_in_progress({0, 1}, first, first + quarter);
    int late = most_in_progress({0, 1}, last - quarter, last + 1);
    int most = most_in_progress({0, 1}, first, last + 1);
    log().note("frames in progress on a port: at most " + std::to_string(early) + " in the first quarter, " +
               std::to_string(late) + " in the last, " + std::to_string(most) + " in all");
    if (board.inject == "waiting_keys" && !board.injected) {
        board.injected = true;
        late = early + 2;
    }
    if (late > early + 1 || most > 22)
        log().fail("waiting_keys", "frames in progress grow from " + std::to_string(early) + " to " +
                                       std::to_string(late) + " (largest " + std::to_string(most) + ")");
}

// New flows in bank 0 on every port at line rate until frames are dropped
// at intake, then ordinary traffic, which must be taken
void bank_overload_recovers()
{
    if (!start({"dns_query", "http_get"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();

    auto drops = [&] {
        uint64_t total = 0;
        for (uint64_t count : board.drops_accumulated)
            total += count;
        return total;
    };
    uint32_t trial = 0;
    int chunks = 0, chunks_after_drop = 0;
    while (chunks < 24 && chunks_after_drop < 2) {
        for (int port = 0; port < port_count; ++port)
            for (int count = 0; count < 40; ++count) {
                Flow flow;
                flow.server = Endpoint{0x08080808u, 53};
                flow.protocol = 17;
                flow.client_port = port;
                do {
                    flow.client = Endpoint{0x0A600000u + trial, uint16_t(7000 + trial % 50000)};
                    ++trial;
                } while (flow_split(flow).bank != 0);
                udp(flow, true, dns_query(uint16_t(trial)), 12, "overload");
            }
        ++chunks;
        simulation().run_until([] { return phy(0).queued() < 8; }, 100 * us, "overload chunk sent");
        if (drops() > 0)
            ++chunks_after_drop;
    }
    unit.wait_sent();
    uint64_t overload_drops = drops();
    log().note(std::to_string(chunks * 40) + " new flows a port, " + std::to_string(overload_drops) +
               " frames dropped at intake");
    if (overload_drops == 0)
        log().fail("case", "no frame was dropped at intake, so bank 0 was never overloaded");
    unit.wait_verdicts(2 * ms);

    int first_ordinary = board.frame_count();
    steady_traffic({0, 1, 2, 3, 4, 5}, 30, 60, 29);
    unit.finish();
    int missed = 0;
    if (board.inject == "not_resumed" && !board.injected) {
        board.injected = true;
        log().fail("case", "planted: one frame after the overload counted as never taken");
    }
    for (int port = 0; port < port_count; ++port)
        for (const Frame& frame : board.frames(port))
            if (frame.id >= first_ordinary && !frame.key_seen) {
                if (missed++ < 5)
                    log().fail("case", frame.name() + " sent after the overload was never taken");
            }
    if (drops() != overload_drops)
        log().fail("case", std::to_string(drops() - overload_drops) + " frames dropped after the overload ended");
}

// A receive reset of port 1 while its keys wait on port 0's entry
void reset_rx_waiting_keys()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();

    // Port 0's first frame matches after its tail, 12 us later; port 1's
    // frames of the same flow wait on its entry. Port 1 is idle at its
    // reset, so no frame of it is lost in flight.
    Flow flow = tcp_flow(0x0A120001, 51000, 0x0A120101, 80, 0, 1);
    scoreboard().send(0, longest_frame(flow), 12, false, "1522-byte greeting");
    unit.server(flow, text("ok"), 0x18, "waits on port 0", 40);
    for (int count = 1; count < 6; ++count)
        unit.server(flow, text("ok"), 0x18, "waits on port 0", 12);
    simulation().run_until([] { return frames_waiting(1) >= 6; }, 20 * us, "keys of port 1 waiting");
    host().write(reg::domain_reset, 1u << 1);
    int generation = board.generation(1);
    simulation().run_until([&] { return board.generation(1) != generation; }, 20 * us, "port 1 down");

    int waiting = 0, at_front = 0;
    for (const Frame& frame : board.frames(1))
        if (frame.key_seen && !frame.verdict_seen && frame.generation == generation) {
            ++waiting;
            at_front += frame.front_seen;
        }
    if (board.inject == "no_waiting" && !board.injected) {
        board.injected = true;
        waiting = 0;
    }
    log().note(std::to_string(waiting) + " keys of port 1 without a verdict when it went down, " +
               std::to_string(at_front) + " of them taken by the bank front");
    if (waiting == 0 || (board.split_build && at_front == 0))
        log().fail("case", "no key of port 1 waited on port 0's entry when port 1 was reset");
    unit.wait_verdicts();

    // The flow is known to both sides afterwards
    for (int count = 0; count < 4; ++count) {
        unit.server(flow, text("after the reset"), 0x18, "after the reset", 12);
        unit.client(flow, text("more"), 0x18, "after the reset", 12);
    }
    unit.finish();
    uint32_t unexpected = unit.read(reg::unexpected);
    if (board.inject == "unexpected" && !board.injected) {
        board.injected = true;
        ++unexpected;
    }
    log().note("unexpected answers and results " + std::to_string(unexpected) + ", stale keys " +
               std::to_string(unit.read(reg::stale_keys)));
    if (unexpected != 0)
        log().fail("case", std::to_string(unexpected) + " answers or results no frame could take");
}

// Rounds of six 82-byte frames starting together, all new flows in bank 0,
// each just behind timestamp writes of hits in that bank, with sweep passes
// back to back
void verdict_latency_worst()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    uint32_t trial = 0;
    std::vector<Flow> known;
    for (int index = 0; index < 12; ++index)
        known.push_back(flow_in_bank(0, trial, 0x0A0D0000u, 80, index % port_count, index % port_count));
    for (const Flow& flow : known)
        unit.client(flow, text("GET /known HTTP/1.1"), 0x18, "filler greeting", 60);
    unit.wait_verdicts();
    unit.write(reg::tick_period, 1024);

    for (int round = 0; round < 24; ++round) {
        // One or two hits a port ahead of each 82-byte frame fill the write
        // queue, and the gap after them moves the frames against the burst
        int fillers = 1 + round % 2;
        uint32_t gap = 12 + uint32_t(round / 2) * 8;
        for (int port = 0; port < port_count; ++port) {
            for (int count = 0; count < fillers; ++count)
                unit.client(known[size_t((port + 6 * count) % known.size())], text("hit"), 0x18, "filler hit", 12);
            Flow flow = flow_in_bank(0, trial, 0x0A0E0000u, 80, port, port);
            FrameSpec spec;
            spec.source      = flow.client;
            spec.destination = flow.server;
            spec.vlan        = true;
            spec.ip_options  = 10;
            spec.payload     = text("GET /long HTTP/1.1");
            scoreboard().send(port, build_frame(spec), gap, false, "82-byte header new flow");
        }
        unit.wait_verdicts();
        simulation().run_for(1 * us);
    }
    unit.write(reg::tick_period, 1000000000u);
    simulation().run_until([] {
        Scoreboard& board = scoreboard();
        return board.sweep_dones[0] >= board.sweep_starts[0] && board.sweep_dones[1] >= board.sweep_starts[1];
    }, 12 * ms, "last sweep pass done");
    unit.finish();
    verdict_times("82-byte headers behind timestamp writes and a sweep", budget_long_header,
                  [](const Frame& frame) { return frame.note == "82-byte header new flow"; });
}

// A 1,522-byte greeting on port 0 matches after its tail while minimum
// frames of port 1 wait on its entry; the walk that answers them must not
// hold back the verdicts of ports 2 to 5 in the same bank
void waiting_burst_fairness()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();
    uint32_t trial = 0;
    Flow flow = flow_in_bank(1, trial, 0x0A130000u, 80, 0, 1);
    std::vector<Flow> others;
    for (int port = 2; port < port_count; ++port)
        for (int index = 0; index < 3; ++index)
            others.push_back(flow_in_bank(1, trial, 0x0A140000u, 80, port, port));
    for (const Flow& other : others)
        unit.client(other, text("GET /"), 0x18, "other greeting", 60);
    unit.wait_verdicts();
    uint32_t held_before = unit.read(reg::keys_held_aside);

    scoreboard().send(0, longest_frame(flow), 12, false, "1522-byte greeting");
    unit.server(flow, text("ok"), 0x18, "waits on port 0", 40);
    for (int count = 1; count < 19; ++count)
        unit.server(flow, text("ok"), 0x18, "waits on port 0", 12);
    for (int count = 0; count < 24; ++count)
        for (size_t index = 0; index < others.size(); index += 3)
            unit.client(others[index + size_t(count) % 3], text("zz"), 0x18, "other port", 12);
    unit.finish();

    uint32_t held = unit.read(reg::keys_held_aside) - held_before;
    log().note(std::to_string(held) + " keys held aside");
    if (board.inject == "few_held" && !board.injected) {
        board.injected = true;
        held = 14;
    }
    if (held < 15)
        log().fail("case", "only " + std::to_string(held) + " keys waited on port 0's entry");
    Time latest = 0;
    for (const Frame& frame : board.frames(1))
        if (frame.note == "waits on port 0" && frame.verdict_seen)
            latest = std::max(latest, frame.verdict_time);
    log().note("last verdict of a waiting key at " + std::to_string(latest / ns) + " ns");
    verdict_times("ports 2 to 5 while port 1's keys are answered", budget_short_header,
                  [](const Frame& frame) { return frame.note == "other port"; });
}

// Long hits of one flow on port 1 get their verdicts while still arriving,
// and a receive reset of the port is written so that its crossing goes down
// near the moment a verdict leaves the flow manager, 5 ns later each round.
// The round times come from a hit and a reset taken alone first, so they
// follow the lookup and reset latencies of the build.
void verdict_after_rx_reset()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();

    // Stalls of the bridge chip would move the reset by up to 80 ns
    host().rxf_stall_rate = 0;
    host().txe_stall_rate = 0;

    Flow flow = tcp_flow(0x0A160001, 53000, 0x0A160101, 80, 1, 0);
    unit.client(flow, text("GET /reset HTTP/1.1\r\n"), 0x18, "greeting");
    unit.wait_quiet();

    auto start_of = [](const Frame& frame) -> Time {
        for (const auto& [id, time] : phy(frame.port).frame_starts)
            if (id == frame.id)
                return time;
        return 0;
    };
    auto long_hit = [&](int round) -> size_t {
        Frame& frame = unit.client(flow, std::vector<uint8_t>(1000, uint8_t('a' + round % 26)), 0x18, "long hit");
        size_t index = size_t(frame.index);
        simulation().run_until([&] { return start_of(board.frames(1)[index]) != 0; }, 20 * us, "long hit started");
        return index;
    };

    // Writes the receive reset of port 1 at the given time and returns the
    // edge at which the flow manager saw the port go down
    auto reset_port = [&](Time at) -> Time {
        if (simulation().now() < at)
            simulation().run_for(at - simulation().now());
        int generation = board.generation(1);
        uint64_t command = host().write(reg::domain_reset, 1u << 1);
        simulation().run_until([&] { return host().done(command); }, 50 * us, "receive reset answered");
        simulation().run_until(
            [&] { return board.generation(1) != generation && board.down_intervals(1).back().second != 0; }, 50 * us,
            "port 1 up again");
        simulation().run_for(3 * us);
        return board.generation(1) != generation ? board.down_intervals(1).back().first : 0;
    };

    // Verdict time of a hit and latency of the reset write, each alone
    size_t first = long_hit(0);
    unit.wait_verdicts();
    const Frame& alone = board.frames(1)[first];
    Time written = simulation().now();
    Time down = reset_port(written);
    if (!alone.verdict_seen || down == 0) {
        log().fail("case", "no verdict for the long hit or no port reset seen");
        return;
    }
    Time verdict_after = alone.verdict_time - start_of(alone);
    Time latency = down - written;
    log().note("long hit verdict " + std::to_string(verdict_after / ns) + " ns after its start, port down " +
               std::to_string(latency / ns) + " ns after the reset write");

    // Rounds from 60 ns before to 60 ns after the verdict
    int before = 0, in_flight = 0, after = 0;
    for (int round = 0; round < 25; ++round) {
        size_t index = long_hit(round + 1);
        Time offset = Time(5 * round) * ns;
        down = reset_port(start_of(board.frames(1)[index]) + verdict_after - latency - 60 * ns + offset);
        const Frame& hit = board.frames(1)[index];
        bool answered = hit.response_time != 0 && down != 0 && hit.response_time < down;
        bool released = hit.verdict_seen && hit.verdict_time <= down;
        if (board.inject == "verdict_cover")
            released = released || answered;
        before += released;
        in_flight += answered && !released;
        after += !answered && !released;

        auto from_down = [down](Time time) { return (double(time) - double(down)) / double(ns); };
        char line[160];
        std::snprintf(line, sizeof line, "round %d: from the port going down, lookup result %.0f ns, verdict %s", round,
                      hit.response_time ? from_down(hit.response_time) : 0.0,
                      hit.verdict_seen ? (std::to_string(int(from_down(hit.verdict_time))) + " ns").c_str() : "none");
        log().note(line);
    }
    if (board.inject == "verdict_cover")
        board.injected = true;
    unit.finish();

    log().note(std::to_string(before) + " rounds with the verdict out when the port went down, " +
               std::to_string(in_flight) + " with it in flight, " + std::to_string(after) + " with the lookup result "
               "still to come");
    if (before == 0 || in_flight == 0 || after == 0)
        log().fail("case", "the resets did not span the verdict of the long hit, so a verdict in flight at the "
                           "port reset went untested");
}

}  // namespace

const std::vector<Case>& cases()
{
    static std::vector<Case> list = {
        {"handshake_greeting", "ci", handshake_greeting},
        {"back_to_back", "ci", back_to_back},
        {"bucket_pair", "ci", bucket_pair},
        {"bucket_evict", "ci", bucket_evict},
        {"commit_mid_traffic", "ci", commit_mid_traffic},
        {"line_rate", "ci", line_rate},
        {"bad_fcs_greeting", "ci", bad_fcs_greeting},
        {"malformed", "ci", malformed},
        {"bulk_unmatched", "ci", bulk_unmatched},
        {"reset_rx_clock", "ci", [] { reset_case(0, 2); }},
        {"reset_rx_register", "ci", [] { reset_case(1u << 3, -1); }},
        {"reset_core", "ci", [] { reset_case(reset_bit::core, -1); }},
        {"reset_sram", "ci", [] { reset_case(reset_bit::sram, -1); }},
        {"reset_tx", "ci", [] { reset_case(reset_bit::tx, -1); }},
        {"reset_host", "ci", [] { reset_case(reset_bit::host, -1); }},
        {"short_tick", "ci", [] { short_tick(3); }},
        {"generated_smoke", "ci", [] { generated("traffic_smoke.cfg", 0); }},
        {"first_cycle_rx", "ci", [] { first_cycle(1u << 3); }},
        {"first_cycle_core", "ci", [] { first_cycle(reset_bit::core); }},
        {"first_cycle_sram", "ci", [] { first_cycle(reset_bit::sram); }},
        {"first_cycle_tx", "ci", [] { first_cycle(reset_bit::tx); }},
        {"first_cycle_host", "ci", [] { first_cycle(reset_bit::host); }},
        {"verdict_time_long_header", "ci", verdict_time_long_header},
        {"drop_count_core_reset", "ci", drop_count_core_reset},
        {"unmatched_pair_line_rate", "ci", unmatched_pair_line_rate},
        {"bank_overload_recovers", "ci", bank_overload_recovers},
        {"reset_rx_waiting_keys", "ci", reset_rx_waiting_keys},
        {"verdict_latency_worst", "ci", verdict_latency_worst},
        {"waiting_burst_fairness", "ci", waiting_burst_fairness},
        {"verdict_after_rx_reset", "ci", verdict_after_rx_reset},
        {"short_tick_wraps", "small", [] { tick_wraps(800); }},
        {"generated_mixed", "full", [] { generated("traffic_mixed.cfg", 0); }},
        {"generated_line_rate", "full", [] { generated("traffic_linerate.cfg", 600); }},
    };
    static const bool added = [] {
        for (const Case& entry : tap_cases())
            list.push_back(entry);
        for (const Case& entry : inline_cases())
            list.push_back(entry);
        for (const Case& entry : bridge_reset_cases())
            list.push_back(entry);
        for (const Case& entry : front_cases())
            list.push_back(entry);
        return true;
    }();
    (void)added;
    return list;
}

}  // namespace tb
