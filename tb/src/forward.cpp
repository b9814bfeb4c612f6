// ============================================================================
// forward.cpp  Checks of the inline unit's forwarded frames
// ============================================================================
#include "forward.hpp"

#include <algorithm>

#include "scoreboard.hpp"
#include "transmit.hpp"

namespace tb {

using namespace ribbonfish;

namespace {

// Same header walk as apply_policy, which remarks IPv4 behind at most one
// 802.1Q tag when a whole 20-byte header comes before the FCS
bool remark_applies(const std::vector<uint8_t>& frame)
{
    if (frame.size() < 4)
        return false;
    size_t type_offset = 12;
    size_t data = frame.size() - 4;
    if (data < type_offset + 2)
        return false;
    uint16_t type = uint16_t(frame[type_offset] << 8 | frame[type_offset + 1]);
    if (type == 0x8100) {
        type_offset += 4;
        if (data < type_offset + 2)
            return false;
        type = uint16_t(frame[type_offset] << 8 | frame[type_offset + 1]);
    }
    size_t ip = type_offset + 2;
    return type == 0x0800 && data >= ip + 20 && (frame[ip] >> 4) == 4 && (frame[ip] & 0xF) >= 5;
}

struct Outcome {
    bool absent = false;          // dropped by policy
    std::vector<uint8_t> bytes;
    bool late = false;
    bool remark = false;
};

struct Received {
    const Frame* frame = nullptr;
    Time start = 0;
    bool cut = false;
    std::vector<Outcome> outcomes;
    std::vector<size_t> errors;   // positions expected with TX_ER
};

std::string describe(const std::vector<uint8_t>& bytes)
{
    std::string text = std::to_string(bytes.size()) + " bytes";
    if (bytes.size() >= 14)
        text += ", type " + hex(uint64_t(bytes[12]) << 8 | bytes[13], 4);
    return text;
}

// First differing byte of two frames, for a failure line
std::string first_difference(const std::vector<uint8_t>& got, const std::vector<uint8_t>& want)
{
    size_t common = std::min(got.size(), want.size());
    for (size_t index = 0; index < common; ++index)
        if (got[index] != want[index])
            return "byte " + std::to_string(index) + " is " + hex(got[index], 2) + ", expected " + hex(want[index], 2);
    return "length " + std::to_string(got.size()) + ", expected " + std::to_string(want.size());
}

}  // namespace

ForwardCheck& forward_check()
{
    static ForwardCheck check;
    return check;
}

void ForwardCheck::policy_written(int app, const Policy& policy, Time issued, Time answered)
{
    changes.push_back(PolicyChange{issued, answered, app, policy});
}

// Every policy that a verdict released at the given time can have taken
std::vector<Policy> ForwardCheck::policies_at(int app, Time time) const
{
    Policy settled;
    std::vector<Policy> open;
    for (const PolicyChange& change : changes) {
        if (change.app != app)
            continue;
        if (change.answered <= time)
            settled = change.policy;
        else if (change.issued <= time)
            open.push_back(change.policy);
    }
    open.insert(open.begin(), settled);
    return open;
}

void ForwardCheck::check(const std::array<std::array<uint32_t, 8>, direction_count>* counters)
{
    Scoreboard& board = scoreboard();
    epoch_start = board.last_core_reset;
    for (int direction = 0; direction < direction_count; ++direction) {
        int out = direction ^ 1;
        DirectionResult& result = results[size_t(direction)];
        result = DirectionResult{};

        // Received frames of this epoch with every outcome the rules allow
        std::vector<Received> received;
        for (const Frame& frame : board.frames(direction)) {
            Received entry;
            entry.frame = &frame;
            bool started = false;
            for (const auto& [id, time] : phy(direction).frame_starts)
                if (id == frame.id) {
                    entry.start = time;
                    started = true;
                }
            if (!started || entry.start < epoch_start)
                continue;
            const std::vector<int>& cut = phy(direction).cut_frames;
            entry.cut = std::find(cut.begin(), cut.end(), frame.id) != cut.end();
            for (const auto& [from, to] : cut_times[size_t(direction)])
                entry.cut = entry.cut || (entry.start + 13 * us >= from && entry.start <= to);
            if (frame.wire.rx_error && frame.wire.bytes.size() >= 5)
                entry.errors.push_back(frame.wire.bytes.size() - 5);

            Time deadline = entry.start + forward_deadline;
            bool may_be_late = !frame.verdict_seen || frame.verdict_time + deadline_margin >= deadline;
            bool may_be_in_time = frame.verdict_seen && frame.verdict_time <= deadline;
            if (may_be_late)
                entry.outcomes.push_back(Outcome{false, frame.wire.bytes, true, false});
            if (may_be_in_time) {
                if (frame.verdict_class == 1) {
                    for (const Policy& policy : policies_at(frame.verdict_app, frame.verdict_time)) {
                        Forwarded sent = apply_policy(frame.wire.bytes, policy);
                        bool remark = policy.action == PolicyAction::remark && remark_applies(frame.wire.bytes);
                        entry.outcomes.push_back(Outcome{!sent.sent, sent.frame, false, remark});
                    }
                } else {
                    entry.outcomes.push_back(Outcome{false, frame.wire.bytes, false, false});
                }
            }
            if (board.inject == "forward_frame" && !board.injected && !entry.outcomes.empty() &&
                entry.outcomes.front().bytes.size() > 20) {
                board.injected = true;
                for (Outcome& outcome : entry.outcomes)
                    if (outcome.bytes.size() > 20)
                        outcome.bytes[20] ^= 0x01;
            }
            received.push_back(entry);
        }

        // Frames sent on the pair's other port, in order
        std::vector<const SentFrame*> sent;
        for (const SentFrame& frame : transmit(out).frames)
            if (frame.start >= epoch_start)
                sent.push_back(&frame);

        int overflow_skips = 0;
        auto skip = [&](const Received& entry) {
            bool dropped = false, certain = true;
            for (const Outcome& outcome : entry.outcomes) {
                dropped = dropped || outcome.absent;
                certain = certain && outcome.absent;
            }
            if (dropped) {
                ++result.policy_high;
                result.policy_low += certain;
            } else {
                // The verdict of a frame dropped on overflow or cut off finds
                // no frame and may be counted as stray, which the counter's
                // rule leaves open
                overflow_skips += !entry.cut;
                result.stray_high += entry.frame->verdict_seen;
            }
        };

        size_t cursor = 0;
        Time previous_end = 0;
        for (const SentFrame* frame : sent) {
            if (frame->preamble != 7 || !frame->delimiter)
                log().fail("forward_frame", "port " + std::to_string(out) + " frame at " +
                                                std::to_string(double(frame->start) / double(us)) + " us has " +
                                                std::to_string(frame->preamble) + " preamble bytes" +
                                                (frame->delimiter ? "" : " and no start delimiter"));
            uint32_t least_gap = 8;
            if (board.inject == "forward_gap" && previous_end && frame->gap < 13) {
                board.injected = true;
                least_gap = 13;
            }
            if (previous_end && frame->gap < least_gap)
                log().fail("forward_gap", "port " + std::to_string(out) + ": gap of " + std::to_string(frame->gap) +
                                              " bytes before the frame at " +
                                              std::to_string(double(frame->start) / double(us)) + " us");
            if (previous_end && frame->gap < 12)
                ++result.short_gaps;
            previous_end = frame->end;

            size_t found = received.size();
            const Outcome* chosen = nullptr;
            bool late_possible = false, late_certain = true, remark_possible = false, remark_certain = true;
            for (size_t index = cursor; index < received.size() && found == received.size(); ++index)
                for (const Outcome& outcome : received[index].outcomes)
                    if (!outcome.absent && outcome.bytes == frame->bytes) {
                        found = index;
                        chosen = &outcome;
                        late_possible = late_possible || outcome.late;
                        late_certain = late_certain && outcome.late;
                        remark_possible = remark_possible || outcome.remark;
                        remark_certain = remark_certain && outcome.remark;
                    }
            if (!chosen) {
                bool ended_with_error = !frame->errors.empty() && frame->errors.back() + 1 == frame->bytes.size();
                if (ended_with_error)
                    ++result.underruns;
                std::string expected = "nothing left";
                if (cursor < received.size() && !received[cursor].outcomes.empty())
                    expected = received[cursor].frame->name() + " (" +
                               first_difference(frame->bytes, received[cursor].outcomes.front().bytes) + ")";
                log().fail("forward_frame", "port " + std::to_string(out) + " sent a frame at " +
                                                std::to_string(double(frame->start) / double(us)) + " us (" +
                                                describe(frame->bytes) + (ended_with_error ? ", ended with TX_ER" : "") +
                                                ") that matches no frame received on port " + std::to_string(direction) +
                                                "; next expected " + expected);
                continue;
            }
            for (size_t index = cursor; index < found; ++index)
                skip(received[index]);
            const Received& entry = received[found];
            cursor = found + 1;

            ++result.matched;
            result.late_low += late_certain;
            result.late_high += late_possible;
            result.remark_low += remark_certain;
            result.remark_high += remark_possible;
            if (entry.frame->verdict_seen) {
                result.stray_low += late_certain;
                result.stray_high += late_possible;
            }
            if (frame->errors != entry.errors)
                log().fail("forward_frame", entry.frame->name() + ": sent with TX_ER on " +
                                                std::to_string(frame->errors.size()) + " byte(s), received with RX_ER on " +
                                                std::to_string(entry.errors.size()));
            Time latency = frame->start - entry.start;
            result.latencies.push_back(latency);
            if (latency > result.worst_latency) {
                result.worst_latency = latency;
                result.worst_frame = entry.frame->name();
            }
        }
        for (size_t index = cursor; index < received.size(); ++index)
            skip(received[index]);
        result.skipped = overflow_skips;

        if (!counters)
            continue;
        const std::array<uint32_t, 8>& count = (*counters)[size_t(direction)];
        auto within = [&](const char* name, uint32_t value, int low, int high) {
            if (int64_t(value) < low || int64_t(value) > high)
                log().fail("forward_counters", "direction " + std::to_string(direction) + " " + name + " " +
                                                   std::to_string(value) + ", expected " +
                                                   (low == high ? std::to_string(low)
                                                                : std::to_string(low) + " to " + std::to_string(high)));
        };
        within("frames sent", count[forward_word::sent], int(sent.size()), int(sent.size()));
        within("policy drops", count[forward_word::policy_drops], result.policy_low, result.policy_high);
        within("remarked", count[forward_word::remarked], result.remark_low, result.remark_high);
        within("late", count[forward_word::late], result.late_low, result.late_high);
        within("overflows", count[forward_word::overflows], overflow_skips, overflow_skips);
        within("underruns", count[forward_word::underruns], result.underruns, result.underruns);
        within("short gaps", count[forward_word::short_gaps], result.short_gaps, result.short_gaps);
        within("stray verdicts", count[forward_word::stray], result.stray_low, result.stray_high);
    }

    for (int port = 0; port < port_count; ++port) {
        const TransmitPort& pins = transmit(port);
        if (pins.timing_problems)
            log().fail("forward_timing", "port " + std::to_string(port) + ": " + std::to_string(pins.timing_problems) +
                                             " TXD or TX_CTL changes inside the setup or hold window of TXC (worst setup " +
                                             std::to_string(pins.worst_setup) + " ns, hold " +
                                             std::to_string(pins.worst_hold) + " ns)");
        if (pins.error_without_enable)
            log().fail("forward_frame", "port " + std::to_string(port) + ": TX_ER without TX_EN on " +
                                            std::to_string(pins.error_without_enable) + " byte(s)");
    }
}

}  // namespace tb
