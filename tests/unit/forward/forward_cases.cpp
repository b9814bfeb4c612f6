// ============================================================================
// forward_cases.cpp  Forwarding cases with outputs from the reference policy
// ============================================================================
// usage: forward_cases CASE OUTPUT
//
// Writes the script that tb_forward.v reads: port settings, the frames each
// port receives with their verdicts, policy writes, and the frames each
// direction must send, taken from apply_policy of the reference model.

#include <cstdint>
#include <cstdio>
#include <fstream>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "ribbonfish/crc.hpp"
#include "ribbonfish/policy.hpp"

using namespace ribbonfish;

namespace {

using Bytes = std::vector<uint8_t>;

// ----------------------------------------------------------------------------
// Settings shared with the testbench
// ----------------------------------------------------------------------------

constexpr int NO_LOOKUP = 0;
constexpr int HIT = 1;
constexpr int MISS = 2;
constexpr int UNCLASSIFIED = 3;

// A verdict released this long after its key always misses the deadline,
// and one released sooner than IN_TIME always meets it.
constexpr int NEVER = -1;
constexpr int TOO_LATE = 3000;
constexpr int IN_TIME = 400;

// A delay from ABSOLUTE on is a release time after the traffic starts,
// for verdicts held back while the transmit clock is stopped
constexpr int ABSOLUTE = 1000000;

struct Frame {
    int   port = 0;
    int   gap = 12;
    int   lead = 8;
    int   verdict_class = NO_LOOKUP;
    int   app = 0;
    int   delay = 100;
    int   error = -1;
    Bytes bytes;
};

struct Write {
    int before = 0;
    int app = 0;
    int value = 0;
};

struct Stray {
    int port = 0;
    int seq = 0;
    int time = 0;
};

struct Window {
    std::string kind;
    int port = 0;
    int start = 0;
    int end = 0;
};

struct Case {
    std::string        name;
    std::map<int, int> ppm;
    std::map<int, int> policy;
    std::vector<Frame> frames;
    std::vector<Write> writes;
    std::vector<Stray> strays;
    std::vector<Window> windows;
    std::vector<std::string> checks;
    // Frames lost before the policy (overflow), and frames cut by an
    // underrun or a reset, by index
    std::map<int, bool> lost;
    std::map<int, bool> cut;
    std::map<int, int>  overflows;
    std::map<int, int>  underruns;
    std::map<int, int>  lost_strays;
    bool short_gaps_checked = true;
};

// ----------------------------------------------------------------------------
// Frame builders
// ----------------------------------------------------------------------------

uint32_t state = 1;

uint32_t next_random()
{
    state = state * 1103515245u + 12345u;
    return state >> 8;
}

void append_fcs(Bytes& frame)
{
    uint32_t fcs = crc32_ethernet(frame.data(), frame.size());
    for (int i = 0; i < 4; i++)
        frame.push_back(uint8_t(fcs >> (8 * i)));
}

void put16(Bytes& frame, size_t at, uint16_t value)
{
    frame[at] = uint8_t(value >> 8);
    frame[at + 1] = uint8_t(value);
}

// IPv4 frame of total length size (FCS included), with an optional 802.1Q
// tag and options_words words of IPv4 options
Bytes ipv4_frame(int size, bool tagged, int options_words, uint8_t protocol, uint8_t tos)
{
    Bytes frame = {0x00, 0x1B, 0x21, 0x3C, 0x4D, 0x5E, 0x02, 0x00, 0x5E, 0x10, 0x20, uint8_t(next_random())};
    if (tagged)
        frame.insert(frame.end(), {0x81, 0x00, 0x20, uint8_t(next_random() & 0x0F)});
    frame.insert(frame.end(), {0x08, 0x00});
    size_t ip = frame.size();
    int header = 20 + 4 * options_words;
    int total = size - 4 - int(ip);
    frame.resize(size - 4, 0);
    frame[ip] = uint8_t(0x40 | (header / 4));
    frame[ip + 1] = tos;
    put16(frame, ip + 2, uint16_t(total));
    put16(frame, ip + 4, uint16_t(next_random()));
    frame[ip + 8] = 64;
    frame[ip + 9] = protocol;
    for (int i = 12; i < 20; i++)
        frame[ip + i] = uint8_t(next_random());
    for (int i = 20; i < header; i++)
        frame[ip + i] = 1;
    for (size_t i = ip + header; i < frame.size(); i++)
        frame[i] = uint8_t(next_random());
    uint16_t checksum = ipv4_checksum(&frame[ip], header);
    put16(frame, ip + 10, checksum);
    append_fcs(frame);
    return frame;
}

Bytes arp_frame(int size)
{
    Bytes frame = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0x02, 0x00, 0x5E, 0x10, 0x20, 0x30, 0x08, 0x06};
    frame.resize(size - 4, 0);
    for (size_t i = 14; i < frame.size(); i++)
        frame[i] = uint8_t(next_random());
    append_fcs(frame);
    return frame;
}

// An IPv4 frame under another EtherType, which a remark must leave alone
Bytes other_type(Bytes frame)
{
    frame[12] = 0x88;
    frame[13] = 0xB5;
    frame.resize(frame.size() - 4);
    append_fcs(frame);
    return frame;
}

Bytes bad_fcs(Bytes frame)
{
    frame[frame.size() - 2] ^= 0x41;
    return frame;
}

// The remark conditions of apply_policy, for the remarked counter
bool remarkable(const Bytes& frame)
{
    size_t type_at = 12;
    size_t data = frame.size() - 4;
    if (data < type_at + 2)
        return false;
    uint16_t type = uint16_t(frame[type_at] << 8 | frame[type_at + 1]);
    if (type == 0x8100) {
        type_at += 4;
        if (data < type_at + 2)
            return false;
        type = uint16_t(frame[type_at] << 8 | frame[type_at + 1]);
    }
    size_t ip = type_at + 2;
    return type == 0x0800 && data >= ip + 20 && (frame[ip] >> 4) == 4 && (frame[ip] & 0xF) >= 5;
}

Frame make(int port, Bytes bytes, int verdict_class, int app, int delay = 150)
{
    Frame frame;
    frame.port = port;
    frame.bytes = std::move(bytes);
    frame.verdict_class = verdict_class;
    frame.app = app;
    frame.delay = delay;
    return frame;
}

// ----------------------------------------------------------------------------
// Cases
// ----------------------------------------------------------------------------

Case case_policy()
{
    Case c;
    c.name = "policy";
    c.policy = {{1, 0x00}, {2, 0x01}, {3, (46 << 2) | 2}, {4, 0x03}, {5, (0 << 2) | 2}, {6, (63 << 2) | 2}};
    for (int port = 0; port < 6; port++) {
        int shift = port;
        std::vector<Frame> list = {
            make(port, ipv4_frame(64, false, 0, 6, 0x01), HIT, 3),
            make(port, ipv4_frame(128, true, 0, 17, 0xB9), HIT, 3),
            make(port, ipv4_frame(90 + shift, false, 3, 6, 0x02), HIT, 6),
            make(port, ipv4_frame(64, false, 0, 6, 0x00), HIT, 2),
            make(port, arp_frame(64), HIT, 3),
            make(port, bad_fcs(ipv4_frame(200, false, 0, 17, 0x03)), HIT, 3),
            make(port, ipv4_frame(1518, false, 0, 6, 0xFF), HIT, 5),
            make(port, ipv4_frame(70, false, 0, 47, 0x10), HIT, 6),
            make(port, ipv4_frame(64, false, 0, 6, 0x00), MISS, 0),
            make(port, ipv4_frame(300, true, 2, 6, 0x00), UNCLASSIFIED, 0),
            make(port, arp_frame(80), NO_LOOKUP, 0, 50),
            make(port, ipv4_frame(100, false, 0, 17, 0x04), HIT, 1),
            make(port, ipv4_frame(512, false, 0, 6, 0x05), HIT, 4),
            make(port, bad_fcs(ipv4_frame(64, true, 0, 6, 0x06)), HIT, 6),
            make(port, ipv4_frame(150, false, 0, 6, 0x07), HIT, 3),
            make(port, ipv4_frame(64, false, 0, 6, 0x08), HIT, 2),
            make(port, other_type(ipv4_frame(96, false, 0, 17, 0x09)), HIT, 3),
        };
        // One frame with RX_ER, passed, and one remarked
        list[11].error = 40;
        list[14].error = 60;
        list[(port + 3) % 16].gap = 12 + 17 * port;
        for (Frame& frame : list)
            c.frames.push_back(frame);
    }
    return c;
}

Case case_policy_write()
{
    Case c;
    c.name = "policy_write";
    c.policy = {{7, 0x00}};
    for (int i = 0; i < 10; i++) {
        Frame frame = make(4, ipv4_frame(i % 2 ? 96 : 600, i % 3 == 0, 0, 6, uint8_t(i)), HIT, 7, 200);
        c.frames.push_back(frame);
    }
    c.writes = {{2, 7, (10 << 2) | 2}, {5, 7, 0x01}, {8, 7, 0x03}};
    return c;
}

Case case_deadline()
{
    Case c;
    c.name = "deadline";
    c.policy = {{2, 0x01}, {3, (12 << 2) | 2}};
    for (int port : {0, 3, 5}) {
        c.frames.push_back(make(port, ipv4_frame(64, false, 0, 6, 0), HIT, 2, NEVER));
        c.frames.push_back(make(port, ipv4_frame(400, false, 0, 6, 0), HIT, 3, TOO_LATE));
        c.frames.push_back(make(port, ipv4_frame(90, false, 0, 6, 0), HIT, 3, 100));
        c.frames.push_back(make(port, arp_frame(64), NO_LOOKUP, 0, NEVER));
        c.frames.push_back(make(port, ipv4_frame(1518, true, 0, 6, 0), HIT, 2, TOO_LATE));
        c.frames.push_back(make(port, ipv4_frame(64, false, 0, 6, 0), HIT, 2, 120));
    }
    // Long gaps keep each late frame alone at the head
    for (Frame& frame : c.frames)
        frame.gap = 400;
    c.checks = {"latency"};
    return c;
}

Case case_stray()
{
    Case c;
    c.name = "stray";
    c.policy = {{9, (33 << 2) | 2}};
    for (int i = 0; i < 6; i++)
        c.frames.push_back(make(1, ipv4_frame(80 + 8 * i, false, 0, 17, 0), HIT, 9, 100));
    for (int i = 0; i < 4; i++)
        c.frames.push_back(make(2, arp_frame(64), NO_LOOKUP, 0, 60));
    // Sequence numbers that no frame of the port has, and a port without
    // traffic
    c.strays = {{1, 200, 300}, {1, 77, 2500}, {2, 5, 1800}, {4, 0, 900}, {4, 1, 901}, {0, 3, 4000}};
    return c;
}

Case case_drift()
{
    Case c;
    c.name = "drift";
    c.ppm = {{0, 200}, {2, -200}};
    for (int i = 0; i < 14; i++) {
        c.frames.push_back(make(0, arp_frame(1518), NO_LOOKUP, 0, 40));
        c.frames.push_back(make(2, arp_frame(1518), NO_LOOKUP, 0, 40));
    }
    for (Frame& frame : c.frames)
        frame.gap = 12;
    c.underruns = {{0, 0}, {2, 0}};
    c.checks = {"bound"};
    return c;
}

Case case_overflow()
{
    Case c;
    c.name = "overflow";
    // Ten frames arrive while the transmit clock is stopped: five fit and
    // five overflow, and the verdicts of those five find no frame. Three more
    // arrive in a transmit reset, which drops them and their verdicts, and
    // three after it pass.
    for (int i = 0; i < 16; i++) {
        Frame frame = make(1, arp_frame(1518), NO_LOOKUP, 0, i < 10 ? ABSOLUTE + 132500 : 40);
        frame.gap = i == 10 ? 10000 : i == 13 ? 3000 : 12;
        c.frames.push_back(frame);
        if ((i >= 5 && i < 10) || (i >= 10 && i < 13))
            c.lost[int(c.frames.size()) - 1] = true;
    }
    c.windows.push_back({"stall", 0, 0, 132000});
    c.windows.push_back({"txreset", 0, 200000, 232000});
    c.overflows = {{1, 8}};
    c.lost_strays = {{1, 5}};
    c.short_gaps_checked = false;
    return c;
}

Case case_cut()
{
    Case c;
    c.name = "cut";
    // While the transmit clock is stopped, three 3,000-byte frames are
    // admitted and the third finds the buffer full after 2,192 bytes. It is
    // sent up to there and ended with TX_ER. The fourth overflows.
    for (int i = 0; i < 4; i++) {
        Frame frame = make(3, arp_frame(3000), NO_LOOKUP, 0, ABSOLUTE + 110500);
        c.frames.push_back(frame);
    }
    c.cut[2] = true;
    c.lost[3] = true;
    c.windows.push_back({"stall", 0, 0, 110000});
    c.overflows = {{3, 2}};
    c.lost_strays = {{3, 1}};
    c.short_gaps_checked = false;
    return c;
}

Case case_gap()
{
    Case c;
    c.name = "gap";
    c.policy = {{8, 0x00}};
    // The late first frame leaves about 200 bytes behind it. Five frames
    // with 6-byte gaps raise the level, ten with 12-byte gaps let the short
    // gaps bring it back under the mark.
    c.frames.push_back(make(0, ipv4_frame(300, false, 0, 6, 0), HIT, 8, NEVER));
    for (int i = 0; i < 15; i++) {
        c.frames.push_back(make(0, arp_frame(300), NO_LOOKUP, 0, 40));
        c.frames.back().gap = i < 5 ? 6 : 12;
    }
    c.checks = {"gaps"};
    c.short_gaps_checked = false;
    return c;
}

Case case_underrun()
{
    Case c;
    c.name = "underrun";
    c.ppm = {{5, -200000}};
    for (int i = 0; i < 4; i++)
        c.frames.push_back(make(5, arp_frame(1518), NO_LOOKUP, 0, 40));
    for (int i = 0; i < 4; i++)
        c.cut[i] = true;
    c.underruns = {{5, 4}};
    return c;
}

Case case_reset()
{
    Case c;
    c.name = "reset";
    c.frames.push_back(make(2, arp_frame(1518), NO_LOOKUP, 0, 40));
    c.frames.push_back(make(2, arp_frame(300), NO_LOOKUP, 0, 40));
    c.frames.push_back(make(2, ipv4_frame(200, false, 0, 6, 0), NO_LOOKUP, 0, 40));
    c.frames[1].gap = 1200;
    c.cut[0] = true;
    c.windows.push_back({"rxreset", 2, 6000, 7300});
    return c;
}

// ----------------------------------------------------------------------------
// Script
// ----------------------------------------------------------------------------

int frame_late(const Frame& frame)
{
    return frame.delay == NEVER || (frame.delay >= TOO_LATE && frame.delay < ABSOLUTE);
}

void write_bytes(std::ofstream& out, const Bytes& bytes)
{
    out << " " << bytes.size();
    char text[4];
    for (uint8_t byte : bytes) {
        std::snprintf(text, sizeof text, " %02x", byte);
        out << text;
    }
}

int write_case(const Case& c, const std::string& path)
{
    std::ofstream out(path);
    if (!out)
        return 1;
    out << "case " << c.name << "\n";
    for (const auto& item : c.ppm)
        out << "ppm " << item.first << " " << item.second << "\n";
    for (const auto& item : c.policy)
        out << "policy " << item.first << " " << item.second << "\n";
    for (const Window& window : c.windows)
        out << window.kind << " " << window.port << " " << window.start << " " << window.end << "\n";
    for (const std::string& check : c.checks)
        out << "check " << check << "\n";

    PolicyTable table{};
    for (const auto& item : c.policy) {
        table[item.first].action = PolicyAction(item.second & 3);
        table[item.first].dscp = uint8_t(item.second >> 2);
    }

    int counts[6][8] = {};
    for (size_t i = 0; i < c.frames.size(); i++) {
        const Frame& frame = c.frames[i];
        out << "frame " << i << " " << frame.port << " " << frame.gap << " " << frame.lead << " "
            << frame.verdict_class << " " << frame.app << " " << frame.delay << " " << frame.error;
        write_bytes(out, frame.bytes);
        out << "\n";

        for (const Write& write : c.writes)
            if (write.before == int(i)) {
                out << "write " << write.before << " " << write.app << " " << write.value << "\n";
                table[write.app].action = PolicyAction(write.value & 3);
                table[write.app].dscp = uint8_t(write.value >> 2);
            }

        int direction = frame.port;
        if (c.lost.count(int(i)))
            continue;
        bool late = frame_late(frame);
        Policy policy;
        if (!late && frame.verdict_class == HIT)
            policy = table[frame.app];
        // Action 3 passes like 0, which the model's enum does not name
        if (int(policy.action) == 3)
            policy.action = PolicyAction::pass;
        Forwarded result = apply_policy(frame.bytes, policy);
        if (late) {
            counts[direction][3]++;
            if (frame.delay != NEVER)
                counts[direction][7]++;
        }
        if (!result.sent) {
            counts[direction][1]++;
            continue;
        }
        if (policy.action == PolicyAction::remark && remarkable(frame.bytes))
            counts[direction][2]++;
        bool cut = c.cut.count(int(i)) > 0;
        if (!cut)
            counts[direction][0]++;
        out << "expect " << direction << " " << i << " " << (cut ? 1 : 0) << " " << frame.error;
        write_bytes(out, result.frame);
        out << "\n";
    }
    for (const Stray& stray : c.strays) {
        out << "stray " << stray.port << " " << stray.seq << " " << stray.time << "\n";
        counts[stray.port][7]++;
    }
    for (int direction = 0; direction < 6; direction++) {
        counts[direction][4] = c.overflows.count(direction) ? c.overflows.at(direction) : 0;
        counts[direction][5] = c.underruns.count(direction) ? c.underruns.at(direction) : 0;
        if (c.lost_strays.count(direction))
            counts[direction][7] += c.lost_strays.at(direction);
        bool traffic = false;
        for (const Frame& frame : c.frames)
            traffic = traffic || frame.port == direction;
        if (!c.short_gaps_checked && traffic)
            counts[direction][6] = -1;
        for (int word = 0; word < 8; word++)
            out << "count " << direction << " " << word << " " << counts[direction][word] << "\n";
        int kept = 0;
        for (size_t i = 0; i < c.frames.size(); i++)
            kept += c.frames[i].port == direction && !c.lost.count(int(i));
        out << "retires " << direction << " " << kept << "\n";
    }
    out << "end\n";
    return out ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc != 3) {
        std::fprintf(stderr, "usage: forward_cases CASE OUTPUT\n");
        return 2;
    }
    std::map<std::string, std::function<Case()>> cases = {
        {"policy", case_policy},     {"policy_write", case_policy_write}, {"deadline", case_deadline},
        {"stray", case_stray},       {"drift", case_drift},               {"overflow", case_overflow},
        {"gap", case_gap},           {"underrun", case_underrun},         {"reset", case_reset},
        {"cut", case_cut},
    };
    auto found = cases.find(argv[1]);
    if (found == cases.end()) {
        std::fprintf(stderr, "forward_cases: unknown case %s\n", argv[1]);
        return 2;
    }
    state = 1;
    for (char letter : std::string(argv[1]))
        state = state * 31 + uint8_t(letter);
    return write_case(found->second(), argv[2]);
}
