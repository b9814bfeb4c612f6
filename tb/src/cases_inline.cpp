// ============================================================================
// cases_inline.cpp  Forwarding and watchdog cases of the inline unit
// ============================================================================
#include "cases.hpp"

#include <algorithm>
#include <cstdio>
#include <map>
#include <random>
#include <utility>

#include "forward.hpp"
#include "host.hpp"
#include "phy.hpp"
#include "probe.hpp"
#include "scoreboard.hpp"
#include "transmit.hpp"

namespace tb {

using namespace ribbonfish;

namespace {

// ----------------------------------------------------------------------------
// Helpers
// ----------------------------------------------------------------------------
bool start(const std::vector<std::string>& names)
{
    Probe& unit = probe();
    if (unit.variant != 1 || !has_unit(unit::forwarder)) {
        log().fail("case", "needs the inline unit with its forwarder");
        return false;
    }
    if (!unit.load_signature_file() || !unit.power_up())
        return false;
    return names.empty() ? true : unit.program_named(names);
}

int app_of(const std::string& name)
{
    const SignatureEntry* entry = probe().signature(name);
    if (!entry) {
        log().fail("case", "no signature " + name);
        return 0;
    }
    return entry->value.app;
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

Frame& send_spec(int port, FrameSpec spec, const std::string& note, uint32_t gap = 12, bool bad_fcs = false,
                 bool rx_error = false)
{
    std::vector<uint8_t> bytes = build_frame(spec);
    if (bad_fcs)
        corrupt_fcs(bytes);
    return scoreboard().send(port, bytes, gap, rx_error, note);
}

// Payload that the dns_query signature matches
std::vector<uint8_t> dns_payload(uint16_t id)
{
    std::vector<uint8_t> payload = {uint8_t(id >> 8), uint8_t(id), 0x01, 0x00, 0x00, 0x01, 0x00, 0x00};
    while (payload.size() < 18)
        payload.push_back(uint8_t(payload.size()));
    return payload;
}

FrameSpec client_spec(const Flow& flow, const std::string& payload)
{
    FrameSpec spec;
    spec.source      = flow.client;
    spec.destination = flow.server;
    spec.protocol    = flow.protocol;
    spec.payload     = text_payload(payload);
    return spec;
}

Policy policy(PolicyAction action, uint8_t dscp = 0)
{
    Policy value;
    value.action = action;
    value.dscp = dscp;
    return value;
}

// DSCP of a forwarded IPv4 frame with at most one VLAN tag, -1 for others
int dscp_of(const std::vector<uint8_t>& frame)
{
    size_t type = 12;
    if (frame.size() > 18 && frame[12] == 0x81 && frame[13] == 0x00)
        type = 16;
    if (frame.size() < type + 4 || frame[type] != 0x08 || frame[type + 1] != 0x00)
        return -1;
    return frame[type + 3] >> 2;
}

Time start_of(const Frame& frame)
{
    for (const auto& [id, time] : phy(frame.port).frame_starts)
        if (id == frame.id)
            return time;
    return 0;
}

double in_us(Time time) { return double(time) / double(us); }

// Largest frame-start latency over the given directions, with a failure
// line for every direction above the limit
Time latency_report(const std::vector<int>& directions, Time limit)
{
    Time worst = 0;
    for (int direction : directions) {
        const DirectionResult& result = forward_check().results[size_t(direction)];
        std::vector<Time> sorted = result.latencies;
        std::sort(sorted.begin(), sorted.end());
        if (sorted.empty()) {
            log().fail("forward_latency", "direction " + std::to_string(direction) + " forwarded no frame");
            continue;
        }
        char text[200];
        std::snprintf(text, sizeof text,
                      "direction %d: %zu frames, frame-start latency min %.0f ns, median %.0f ns, max %.0f ns (%s)",
                      direction, sorted.size(), double(sorted.front()) / double(ns),
                      double(sorted[sorted.size() / 2]) / double(ns), double(sorted.back()) / double(ns),
                      result.worst_frame.c_str());
        log().note(text);
        worst = std::max(worst, sorted.back());
        Time planted = sorted.back();
        if (scoreboard().inject == "latency" && !scoreboard().injected) {
            scoreboard().injected = true;
            planted += limit;
        }
        if (planted >= limit)
            log().fail("forward_latency", "direction " + std::to_string(direction) + ": frame-start latency " +
                                              std::to_string(double(planted) / double(ns)) + " ns, limit " +
                                              std::to_string(double(limit) / double(ns)) + " ns");
    }
    return worst;
}

// ----------------------------------------------------------------------------
// Pass, drop and remark
// ----------------------------------------------------------------------------
// HTTP flows are remarked, SSH flows dropped and FTP flows passed. Each flow
// is classified by its greeting and then carries frames that hit, plain,
// tagged, with IPv4 options, with a bad FCS and with RX_ER.
void forward_policy()
{
    if (!start({"http_get", "ssh_banner", "ftp_vsftpd"}))
        return;
    Probe& unit = probe();
    int http = app_of("http_get"), ssh = app_of("ssh_banner");
    unit.set_policy(http, policy(PolicyAction::remark, 46));
    unit.set_policy(ssh, policy(PolicyAction::drop));

    Flow web = tcp(0x0A200001, 41000, 0x0A208001, 80, 0);
    Flow shell = tcp(0x0A200002, 41001, 0x0A208002, 22, 2);
    Flow files = tcp(0x0A200003, 41002, 0x0A208003, 21, 4);
    for (const Flow& flow : {web, shell, files})
        unit.handshake(flow);
    unit.client(web, text_payload("GET /index.html HTTP/1.1\r\n"), 0x18, "web greeting");
    unit.client(shell, text_payload("SSH-2.0-OpenSSH_9.6\r\n"), 0x18, "shell greeting");
    unit.server(files, text_payload("220 (vsFTPd 3.0.3)\r\n"), 0x18, "files greeting");
    unit.wait_verdicts();

    for (int round = 0; round < 3; ++round) {
        for (const Flow& flow : {web, shell, files}) {
            std::string payload = "data " + std::to_string(round);
            send_spec(flow.client_port, client_spec(flow, payload), "hit");
            FrameSpec tagged = client_spec(flow, payload + " tagged");
            tagged.vlan = true;
            send_spec(flow.client_port, tagged, "hit, tagged");
            FrameSpec options = client_spec(flow, payload + " options");
            options.ip_options = 3;
            send_spec(flow.client_port, options, "hit, IPv4 options");
            send_spec(flow.client_port, client_spec(flow, payload + " bad FCS"), "hit, bad FCS", 12, true);
            send_spec(flow.client_port, client_spec(flow, payload + " RX_ER"), "hit, RX_ER", 12, false, true);
            FrameSpec reply;
            reply.source = flow.server;
            reply.destination = flow.client;
            reply.payload = text_payload("reply " + payload);
            send_spec(flow.server_port, reply, "hit, reply");
        }
        unit.wait_verdicts();
    }
    for (int port = 0; port < port_count; ++port) {
        scoreboard().send(port, arp_frame(0x0A200100u + uint32_t(port), 0x0A200001), 12, false, "ARP");
        scoreboard().send(port, ipv6_frame(40), 12, false, "IPv6");
    }
    unit.wait_verdicts();
    unit.finish();

    const auto& results = forward_check().results;
    for (const auto& [direction, least_remarks, least_drops] :
         {std::tuple<int, int, int>{0, 15, 0}, {1, 3, 0}, {2, 0, 15}, {3, 0, 3}}) {
        const DirectionResult& result = results[size_t(direction)];
        if (result.remark_low < least_remarks || result.policy_low < least_drops)
            log().fail("case", "direction " + std::to_string(direction) + ": " + std::to_string(result.remark_low) +
                                   " frames remarked and " + std::to_string(result.policy_low) +
                                   " dropped by policy for certain, expected at least " +
                                   std::to_string(least_remarks) + " and " + std::to_string(least_drops));
    }
    int inverted = 0;
    for (const SentFrame& frame : transmit(1).frames)
        if (dscp_of(frame.bytes) == 46 && !fcs_good(frame.bytes.data(), frame.bytes.size()))
            ++inverted;
    log().note(std::to_string(inverted) + " remarked frames sent on port 1 with an inverted FCS");
    if (inverted < 3)
        log().fail("case", "only " + std::to_string(inverted) + " remarked frames with a bad received FCS were sent "
                                                                "with an inverted FCS, expected 3");
}

// ----------------------------------------------------------------------------
// Policy changed while traffic runs
// ----------------------------------------------------------------------------
void forward_policy_change()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    int http = app_of("http_get");
    Flow web = tcp(0x0A210001, 42000, 0x0A218001, 80, 0);
    unit.handshake(web);
    unit.client(web, text_payload("GET /index.html HTTP/1.1\r\n"), 0x18, "greeting");
    unit.wait_verdicts();

    // A frame every 2.2 us, a policy step every 60 us
    const std::vector<Policy> steps = {policy(PolicyAction::remark, 10), policy(PolicyAction::drop),
                                       policy(PolicyAction::remark, 20), policy(PolicyAction::pass),
                                       policy(PolicyAction::drop), policy(PolicyAction::remark, 30)};
    for (int frame = 0; frame < 30 * int(steps.size() + 1); ++frame)
        send_spec(0, client_spec(web, "stream " + std::to_string(frame)), "stream", 200);
    Time begin = simulation().now();
    for (size_t step = 0; step < steps.size(); ++step) {
        simulation().run_until([&] { return simulation().now() >= begin + Time(step + 1) * 60 * us; }, 200 * us,
                               "next policy step");
        unit.set_policy(http, steps[step]);
    }
    unit.wait_verdicts();
    unit.finish();

    std::map<int, int> by_dscp;
    for (const SentFrame& frame : transmit(1).frames)
        ++by_dscp[dscp_of(frame.bytes)];
    std::string seen;
    for (const auto& [dscp, count] : by_dscp)
        seen += " DSCP " + std::to_string(dscp) + ": " + std::to_string(count) + ";";
    log().note("frames sent on port 1 by DSCP:" + seen + " dropped by policy " +
               std::to_string(forward_check().results[0].policy_low) + " to " +
               std::to_string(forward_check().results[0].policy_high));
    for (int dscp : {10, 20, 30})
        if (by_dscp[dscp] < 5)
            log().fail("case", "only " + std::to_string(by_dscp[dscp]) + " frames sent with DSCP " +
                                   std::to_string(dscp) + ", so that policy step was not seen");
    if (forward_check().results[0].policy_low < 20)
        log().fail("case", "only " + std::to_string(forward_check().results[0].policy_low) +
                               " frames dropped by policy for certain over two drop steps");
}

// ----------------------------------------------------------------------------
// A flow's next frame takes its policy at full load
// ----------------------------------------------------------------------------
// Every port runs at line rate. New flows start with their greeting, and
// the flow's next frame follows at the minimum gap, so its key waits on the
// greeting's entry and takes the insert's application. The next frame must
// get its verdict before its deadline, so it is dropped or remarked.
void forward_next_frame()
{
    if (!start({"http_get", "ssh_banner", "dns_query"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();
    int http = app_of("http_get"), ssh = app_of("ssh_banner");
    unit.set_policy(http, policy(PolicyAction::remark, 40));
    unit.set_policy(ssh, policy(PolicyAction::drop));

    // Known DNS flows for the background, one a port
    std::vector<Flow> background;
    for (int port = 0; port < port_count; ++port) {
        Flow flow;
        flow.client = Endpoint{0x0A220100u + uint32_t(port), uint16_t(5300 + port)};
        flow.server = Endpoint{0x08080808u, 53};
        flow.protocol = 17;
        flow.client_port = port;
        flow.server_port = port ^ 1;
        background.push_back(flow);
    }

    auto background_frame = [&](int port, uint16_t id) {
        FrameSpec spec;
        spec.source = background[size_t(port)].client;
        spec.destination = background[size_t(port)].server;
        spec.protocol = 17;
        spec.payload = dns_payload(id);
        send_spec(port, spec, "background");
    };
    for (int port = 0; port < port_count; ++port)
        background_frame(port, 0);
    unit.wait_verdicts();

    uint32_t trial = 0;
    for (int round = 0; round < 24; ++round) {
        for (int port = 0; port < port_count; ++port) {
            for (int count = 0; count < 3; ++count)
                background_frame(port, uint16_t(round * 3 + count + 1));
            bool shell = (round + port) % 2 == 0;
            Flow flow = tcp(0x0A230000u + trial, uint16_t(20000 + trial), 0x0A238001, shell ? 22 : 80, port);
            ++trial;
            send_spec(port, client_spec(flow, shell ? "SSH-2.0-OpenSSH_9.6\r\n" : "GET /next HTTP/1.1\r\n"),
                      shell ? "first frame, drop" : "first frame, remark");
            send_spec(port, client_spec(flow, "next frame"), shell ? "next frame, drop" : "next frame, remark");
        }
    }
    unit.wait_verdicts();
    unit.finish();

    int next = 0, late = 0;
    for (int port = 0; port < port_count; ++port)
        for (const Frame& frame : board.frames(port)) {
            if (frame.note.compare(0, 10, "next frame") != 0)
                continue;
            ++next;
            Time deadline = start_of(frame) + forward_deadline;
            bool hit = frame.verdict_seen && frame.verdict_class == 1;
            if (!hit || frame.verdict_time + forward_check().deadline_margin >= deadline) {
                ++late;
                if (late <= 5)
                    log().fail("case", frame.name() + ": " +
                                           (hit ? "verdict hit at " + std::to_string(in_us(frame.verdict_time)) +
                                                      " us, deadline " + std::to_string(in_us(deadline)) + " us"
                                                : "class " + std::to_string(frame.verdict_class)));
            }
        }
    log().note(std::to_string(next) + " next frames, " + std::to_string(late) +
               " without a hit well before their deadline");
    for (int direction = 0; direction < direction_count; ++direction)
        if (forward_check().results[size_t(direction)].late_high > 0)
            log().fail("case", "direction " + std::to_string(direction) + ": " +
                                   std::to_string(forward_check().results[size_t(direction)].late_high) +
                                   " frames may have passed late");
}

// ----------------------------------------------------------------------------
// Frame-start latency at full load with the longest headers
// ----------------------------------------------------------------------------
void forward_latency_worst()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    unit.write(reg::tick_period, 1024);

    for (int round = 0; round < 24; ++round) {
        for (int port = 0; port < port_count; ++port) {
            int group = round / 3;
            bool repeat = round % 3 != 0;
            Flow flow = tcp(0x0A240000u + uint32_t(group * 8 + port), uint16_t(21000 + group * 8 + port),
                            0x0A248001, 80, port);
            for (int frame = 0; frame < 4; ++frame) {
                FrameSpec spec = client_spec(flow, repeat || frame ? "more data" : "GET /long HTTP/1.1");
                spec.vlan = true;
                spec.ip_options = 10;
                send_spec(port, spec, "82-byte header");
            }
        }
    }
    unit.wait_verdicts();
    unit.finish();

    Time worst = latency_report({0, 1, 2, 3, 4, 5}, 2 * us);
    log().note("largest frame-start latency " + std::to_string(double(worst) / double(ns)) + " ns");
    for (int direction = 0; direction < direction_count; ++direction)
        if (forward_check().results[size_t(direction)].late_high > 0)
            log().fail("case", "direction " + std::to_string(direction) + ": " +
                                   std::to_string(forward_check().results[size_t(direction)].late_high) +
                                   " frames may have passed late");
}

// ----------------------------------------------------------------------------
// Receive clocks 200 ppm fast and slow, long frames without a lookup
// ----------------------------------------------------------------------------
void forward_drift(int frames)
{
    if (!start({}))
        return;
    Probe& unit = probe();
    // A positive offset lengthens the PHY model's RXC period, so even ports
    // receive 200 ppm faster than tx_clk and odd ports 200 ppm slower
    for (int port = 0; port < port_count; ++port) {
        phy(port).base_ppm = port % 2 == 0 ? -200.0 : 200.0;
        phy(port).amplitude_ppm = 0.0;
    }
    for (int count = 0; count < frames; ++count)
        for (int port = 0; port < port_count; ++port)
            scoreboard().send(port, ipv6_frame(1460), 12, false, "1,518 bytes, no lookup");
    unit.wait_sent(Time(frames) * 14 * us);
    unit.wait_verdicts();
    unit.finish();

    for (int direction = 0; direction < direction_count; ++direction) {
        const DirectionResult& result = forward_check().results[size_t(direction)];
        log().note("direction " + std::to_string(direction) + " (receive clock 200 ppm " +
                   (direction % 2 == 0 ? "fast" : "slow") + "): " + std::to_string(result.matched) + " frames, " + std::to_string(result.short_gaps) +
                   " short gaps, " + std::to_string(result.underruns) + " underruns, " +
                   std::to_string(result.skipped) + " overflows");
        if (result.matched != frames || result.underruns || result.skipped)
            log().fail("case", "direction " + std::to_string(direction) + " forwarded " +
                                   std::to_string(result.matched) + " of " + std::to_string(frames) + " frames");
        if (direction % 2 == 0 && frames >= 800 && result.short_gaps == 0)
            log().fail("case", "direction " + std::to_string(direction) +
                                   " never shortened a gap, so the high-water mark was not reached");
    }
}

// ----------------------------------------------------------------------------
// Overflow
// ----------------------------------------------------------------------------
// Minimum frames without a lookup arrive with a 4-byte gap, faster than the
// transmitter can send them with its 8-byte gap, until the buffer or its
// descriptors run out and whole frames are dropped.
void forward_overflow()
{
    if (!start({}))
        return;
    Probe& unit = probe();
    for (int count = 0; count < 400; ++count)
        scoreboard().send(0, arp_frame(0x0A250000u + uint32_t(count), 0x0A250001), 4, false, "ARP, 4-byte gap");
    unit.wait_verdicts();
    unit.finish();
    const DirectionResult& result = forward_check().results[0];
    log().note("direction 0: " + std::to_string(result.matched) + " frames sent, " + std::to_string(result.skipped) +
               " dropped on overflow");
    if (result.skipped == 0)
        log().fail("case", "no frame was dropped on overflow");
}

// ----------------------------------------------------------------------------
// Frames sent around transmit resets
// ----------------------------------------------------------------------------
// Hits of known flows keep every direction busy while the transmit domain is
// reset again and again. A frame that a reset cuts short at the pins, even in
// its last byte, must not count as sent. The resets fall 7 to 10 us apart at
// random and most frames are minimum frames, so some resets land in the last
// 8 bytes of a frame on some port.
void sent_count_tx_reset()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Scoreboard& board = scoreboard();
    std::mt19937_64 random{0x5E17};

    // Learn
    std::array<std::vector<Flow>, port_count> flows;
    for (int port = 0; port < port_count; ++port)
        for (int index = 0; index < 4; ++index) {
            Flow flow = tcp(0x0A270000u + uint32_t(port << 8 | index), uint16_t(44000 + 8 * port + index),
                            0x0A278001, 80, port);
            unit.client(flow, text_payload("GET /count HTTP/1.1\r\n"), 0x18, "greeting");
            flows[size_t(port)].push_back(flow);
        }
    unit.wait_quiet();
    simulation().run_until(
        [] {
            for (int port = 0; port < port_count; ++port)
                if (transmit(port).in_frame())
                    return false;
            return true;
        },
        20 * us, "transmitters idle before the run");
    std::array<std::array<uint32_t, 8>, direction_count> before{}, after{};
    if (!unit.read_forward_counters(before))
        return;
    Time begin = simulation().now();

    // Hits at line rate, three in four of 64 bytes and the rest of 68 to 164
    constexpr int frames_each = 170;
    for (int count = 0; count < frames_each; ++count)
        for (int port = 0; port < port_count; ++port) {
            size_t length = random() % 4 ? 64 : 64 + 4 * (1 + random() % 25);
            std::vector<uint8_t> payload(length - 58);
            for (size_t index = 0; index < payload.size(); ++index)
                payload[index] = uint8_t(count + index);
            FrameSpec spec = client_spec(flows[size_t(port)][size_t(count % 4)], "");
            spec.payload = payload;
            send_spec(port, spec, "hit");
        }

    // Transmit resets, each written once the previous one is answered
    constexpr int reset_count = 10;
    Time next = simulation().now() + 10 * us;
    for (int index = 0; index < reset_count; ++index) {
        simulation().run_until([next] { return simulation().now() >= next; }, 20 * us, "next reset");
        if (unit.phys_idle())
            log().fail("case", "traffic ended before transmit reset " + std::to_string(index + 1));
        unit.domain_reset(reset_bit::tx);
        next += 7 * us + Time(random() % 3001) * ns;
    }
    unit.wait_verdicts();
    unit.finish();
    if (!unit.forward_checked || !unit.read_forward_counters(after)) {
        log().fail("case", "the forwarded frames or the direction counters were not checked");
        return;
    }

    int transmit_resets = 0;
    for (const ResetPeriod& period : forward_check().transmit_resets)
        transmit_resets += period.asserted >= begin;
    if (transmit_resets != reset_count)
        log().fail("case", std::to_string(transmit_resets) + " transmit resets seen at the forwarder, expected " +
                               std::to_string(reset_count));

    // Counter increase against the frames that left the pins whole
    std::array<int, 10> by_left{};
    for (int direction = 0; direction < direction_count; ++direction) {
        const DirectionResult& result = forward_check().results[size_t(direction)];
        int whole = int(std::count_if(result.whole_ends.begin(), result.whole_ends.end(),
                                      [begin](Time end) { return end >= begin; }));
        if (board.inject == "sent_whole" && !board.injected) {
            board.injected = true;
            --whole;
        }
        uint32_t rise = after[size_t(direction)][forward_word::sent] - before[size_t(direction)][forward_word::sent];
        for (int left : result.transmit_cuts)
            ++by_left[size_t(std::min(left, 9))];
        log().note("direction " + std::to_string(direction) + ": frames sent rose by " + std::to_string(rise) + ", " +
                   std::to_string(whole) + " frames left port " + std::to_string(direction ^ 1) + " whole, " +
                   std::to_string(result.transmit_cuts.size()) + " cut by a transmit reset");
        if (int64_t(rise) != whole)
            log().fail("forward_counters", "direction " + std::to_string(direction) + " frames sent rose by " +
                                               std::to_string(rise) + " over the run, but " + std::to_string(whole) +
                                               " frames left the transmit pins whole");
    }

    // Cuts by the bytes still to send
    if (board.inject == "no_late_cut") {
        board.injected = true;
        for (int left = 1; left <= 8; ++left)
            by_left[9] += std::exchange(by_left[size_t(left)], 0);
    }
    std::string text = "frames cut by a transmit reset, by bytes still to send:";
    int late_cuts = 0;
    for (int left = by_left[0] ? 0 : 1; left <= 8; ++left) {
        text += " " + std::to_string(left) + ": " + std::to_string(by_left[size_t(left)]) + ",";
        late_cuts += left > 0 ? by_left[size_t(left)] : 0;
    }
    log().note(text + " 9 or more: " + std::to_string(by_left[9]));
    if (late_cuts == 0)
        log().fail("case", "no frame was cut by a transmit reset with 1 to 8 bytes still to send, so the count of "
                           "such a frame went untested");
}

// ----------------------------------------------------------------------------
// Watchdog
// ----------------------------------------------------------------------------
// A window is 2,420 cycles of the 310 MHz / 128 oscillator model. A stop is
// found at the latest two windows and three synchronizer cycles after it
// begins, a lock loss or a release command within 1.5 us.
constexpr Time oscillator_period = Time(128.0 / 310.0 * double(us));
constexpr Time watchdog_window   = 2420 * oscillator_period;
constexpr Time stop_detection    = 2 * watchdog_window + 3 * oscillator_period;
constexpr Time fast_detection    = 1500 * ns;
constexpr Time relay_sampling    = 40 * ns;    // RELAY is seen at CLK25 edges

bool wait_relay(int value, Time timeout, const std::string& what)
{
    return simulation().run_until([value] { return scoreboard().relay == value; }, timeout, what);
}

// Arms the watchdog and waits for the relays, which close at the next window
// boundary
bool arm(const std::string& when)
{
    Time issued = simulation().now();
    scoreboard().relay_armed = true;
    if (!probe().write(reg::watchdog, 1))
        return false;
    if (!wait_relay(7, watchdog_window + 20 * us, "relays energized " + when))
        return false;
    Time taken = simulation().now() - issued;
    log().note("relays energized " + std::to_string(in_us(taken)) + " us after the arm " + when);
    uint32_t state = probe().read(reg::watchdog);
    if ((state & 3) != 1)
        log().fail("watchdog", "state " + hex(state, 2) + " after the arm " + when + ", expected armed");
    return true;
}

// Time from a fault to the relays released, against the limits of its kind
Time release_time(Time fault, Time low, Time high, const std::string& what)
{
    Time released = 0;
    for (const auto& [time, value] : scoreboard().relay_changes)
        if (time >= fault && value != 7 && !released)
            released = time;
    if (!released) {
        log().fail("watchdog", what + ": the relays were never released");
        return 0;
    }
    Time taken = released - fault;
    Time planted = taken;
    if (scoreboard().inject == "release_time" && !scoreboard().injected) {
        scoreboard().injected = true;
        planted += high;
    }
    log().note(what + ": relays released " + std::to_string(in_us(taken)) + " us after it, limits " +
               std::to_string(in_us(low)) + " to " + std::to_string(in_us(high)) + " us");
    if (planted < low || planted > high + relay_sampling)
        log().fail("watchdog", what + ": relays released " + std::to_string(in_us(planted)) + " us after it, limits " +
                                   std::to_string(in_us(low)) + " to " + std::to_string(in_us(high)) + " us");
    return taken;
}

void expect_cause(uint32_t bit, const std::string& what)
{
    uint32_t cause = probe().read(reg::watchdog_cause);
    uint32_t state = probe().read(reg::watchdog);
    log().note(what + ": state " + hex(state, 2) + ", cause " + hex(cause, 5));
    if (!(cause >> bit & 1) || (state & 3) != 2)
        log().fail("watchdog", what + ": state " + hex(state, 2) + " and cause " + hex(cause, 5) +
                                   ", expected tripped with cause bit " + std::to_string(bit));
}

void expect_trips(uint32_t count)
{
    uint32_t trips = probe().read(reg::watchdog_trips);
    if (trips != count)
        log().fail("watchdog", "trips " + std::to_string(trips) + ", expected " + std::to_string(count));
}

// A known flow of each port pair sending a frame every period
void pair_traffic(const Flow& flow, int frames, uint32_t gap, const std::string& note)
{
    for (int frame = 0; frame < frames; ++frame)
        send_spec(flow.client_port, client_spec(flow, "data " + std::to_string(frame)), note, gap);
}

Flow known_flow(int port, uint32_t address)
{
    Flow flow = tcp(address, uint16_t(43000 + port), 0x0A268001, 80, port);
    probe().client(flow, text_payload("GET /watch HTTP/1.1\r\n"), 0x18, "greeting");
    return flow;
}

// Release by the host, then a re-arm
void watchdog_host_release()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Flow flow = known_flow(0, 0x0A260001);
    unit.wait_verdicts();
    if (!arm("after power-up"))
        return;
    pair_traffic(flow, 20, 100, "while armed");
    unit.wait_verdicts();

    Time issued = simulation().now();
    unit.write(reg::watchdog, 2);
    Time answered = simulation().now();
    wait_relay(0, 100 * us, "relays released by the host");
    release_time(issued, 0, fast_detection + (answered - issued), "release command");
    expect_cause(0, "release command");
    expect_trips(1);

    if (!arm("after the release"))
        return;
    uint32_t cause = unit.read(reg::watchdog_cause);
    if (cause != 0)
        log().fail("watchdog", "cause " + hex(cause, 5) + " after the re-arm, expected 0");
    pair_traffic(flow, 20, 100, "after the re-arm");
    unit.wait_verdicts();
    expect_trips(1);
    unit.finish();
}

// PLL B unlocked for 3 us
void watchdog_pll()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Flow flow = known_flow(2, 0x0A260002);
    unit.wait_verdicts();
    if (!arm("after power-up"))
        return;
    pair_traffic(flow, 10, 100, "before the unlock");
    unit.wait_verdicts();
    simulation().run_for(20 * us);

    Time fault = simulation().now();
    force_fault(1, true);
    simulation().run_for(3 * us);
    force_fault(1, false);
    wait_relay(0, 100 * us, "relays released on the lock loss");
    release_time(fault, 0, fast_detection, "PLL B unlocked");
    simulation().run_for(200 * us);
    expect_cause(4, "PLL B unlocked");
    expect_trips(1);
    if (!arm("after the lock returned"))
        return;
    pair_traffic(flow, 10, 100, "after the re-arm");
    unit.wait_verdicts();
    unit.finish();
}

// core_clk stopped in mid-traffic for 2.5 ms
void watchdog_core_stop()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    std::vector<Flow> flows;
    for (int port = 0; port < port_count; ++port)
        flows.push_back(known_flow(port, 0x0A260100u + uint32_t(port)));
    unit.wait_verdicts();
    if (!arm("after power-up"))
        return;
    for (const Flow& flow : flows)
        pair_traffic(flow, 60, 150, "before the stop");
    simulation().run_for(50 * us);

    Time fault = simulation().now();
    force_fault(0, true);
    wait_relay(0, stop_detection + 100 * us, "relays released on the core_clk stop");
    simulation().run_until([fault] { return simulation().now() >= fault + stop_detection + 100 * us; },
                           stop_detection + 200 * us, "stop held past its detection");
    force_fault(0, false);
    release_time(fault, watchdog_window, stop_detection, "core_clk stopped");
    unit.wait_verdicts();
    expect_cause(1, "core_clk stopped");
    expect_trips(1);
    if (!arm("after core_clk returned"))
        return;
    unit.finish();
}

// Direction 0's head frame never starts
void watchdog_wedge()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Flow flow = known_flow(0, 0x0A260003);
    unit.wait_verdicts();
    if (!arm("after power-up"))
        return;
    pair_traffic(flow, 200, 300, "stream");
    simulation().run_for(30 * us);

    Time fault = simulation().now();
    force_fault(2, true);
    wait_relay(0, stop_detection + 100 * us, "relays released on the wedged direction");
    force_fault(2, false);
    release_time(fault, watchdog_window, stop_detection, "direction 0 wedged");
    unit.wait_sent(2 * ms);
    unit.wait_verdicts();
    expect_cause(5, "direction 0 wedged");
    expect_trips(1);
    unit.finish();
}

// Port 2's bytes cut from the forwarder while its frames arrive
void watchdog_receive_stall()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    Flow flow = known_flow(2, 0x0A260004);
    unit.wait_verdicts();
    if (!arm("after power-up"))
        return;
    pair_traffic(flow, 900, 400, "stream");
    simulation().run_for(20 * us);

    // The cut starts and ends between frames, in the 3 us gap
    auto between_frames = [] {
        const auto& starts = phy(2).frame_starts;
        Time since = simulation().now() - starts.back().second;
        return since > 1 * us && since < 2 * us;
    };
    simulation().run_until(between_frames, 20 * us, "a gap on port 2");
    Time fault = simulation().now();
    force_fault(10, true);
    wait_relay(0, stop_detection + 100 * us, "relays released on the receive stall");
    simulation().run_until(between_frames, 20 * us, "a gap on port 2");
    force_fault(10, false);
    forward_check().cut_times[2].emplace_back(fault, simulation().now());
    release_time(fault, watchdog_window, stop_detection, "port 2 cut from the forwarder");
    unit.wait_sent(4 * ms);
    unit.wait_verdicts();
    expect_cause(11 + 2, "port 2 cut from the forwarder");
    expect_trips(1);
    unit.finish();
}

// Every frame dropped by policy for 4.5 ms, past two windows many times
void watchdog_drop_traffic()
{
    if (!start({"http_get"}))
        return;
    Probe& unit = probe();
    unit.set_policy(app_of("http_get"), policy(PolicyAction::drop));
    Flow flow = known_flow(0, 0x0A260005);
    unit.wait_verdicts();
    if (!arm("after power-up"))
        return;
    size_t changes = scoreboard().relay_changes.size();
    Time begin = simulation().now();
    pair_traffic(flow, 1500, 300, "dropped by policy");
    unit.wait_sent(6 * ms);
    unit.wait_verdicts();
    log().note("frames dropped by policy from " + std::to_string(in_us(begin)) + " to " +
               std::to_string(in_us(simulation().now())) + " us");
    if (scoreboard().relay_changes.size() != changes || scoreboard().relay != 7)
        log().fail("watchdog", "the relays moved while every frame was dropped by policy");
    uint32_t state = unit.read(reg::watchdog);
    if ((state & 3) != 1)
        log().fail("watchdog", "state " + hex(state, 2) + " after the drop traffic, expected armed");
    expect_trips(0);
    unit.finish();
    if (forward_check().results[0].policy_low < 1500)
        log().fail("case", "only " + std::to_string(forward_check().results[0].policy_low) + " frames dropped by policy");
}

}  // namespace

std::vector<Case> inline_cases()
{
    return {
        {"forward_policy", "inline", forward_policy},
        {"forward_policy_change", "inline", forward_policy_change},
        {"forward_next_frame", "inline", forward_next_frame},
        {"forward_latency_worst", "inline", forward_latency_worst},
        {"forward_overflow", "inline", forward_overflow},
        {"sent_count_tx_reset", "inline", sent_count_tx_reset},
        {"forward_drift", "inline_full", [] { forward_drift(900); }},
        {"watchdog_host_release", "inline", watchdog_host_release},
        {"watchdog_pll", "inline", watchdog_pll},
        {"watchdog_core_stop", "inline_full", watchdog_core_stop},
        {"watchdog_wedge", "inline_full", watchdog_wedge},
        {"watchdog_receive_stall", "inline_full", watchdog_receive_stall},
        {"watchdog_drop_traffic", "inline_full", watchdog_drop_traffic},
    };
}

}  // namespace tb
