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

// Reset timing, from the forwarder's reset ports
constexpr Time buffer_span   = 70 * us;    // longest stay in a buffer: 8,192 bytes at line rate and the deadline
constexpr Time crossing_span = 300 * ns;   // a frame starting this close to a buffer going down or up may fall either way
constexpr Time cut_span      = 300 * ns;   // a frame cut by a reset ends this soon after the reset is asserted
constexpr Time pin_span      = 10 * ns;    // pin changes this close to a transmit reset are asynchronous
// The counters drop every event before the end of a core reset, and the
// clearing pass after it takes 64 core_clk cycles. Pin times lead or trail
// the counted pulses by up to 150 ns, and a frame's start at the receive
// pins or its verdict at the flow manager lead them by as much.
constexpr Time counter_lead  = 200 * ns;
constexpr Time counter_trail = 1 * us;

Time before(Time time, Time span) { return time > span ? time - span : 0; }

bool inside(Time time, Time from, Time to) { return time >= from && time <= to; }

Time released_or_now(const ResetPeriod& period)
{
    return period.released ? period.released : simulation().now();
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
    bool cut = false;             // cut on the wire or from the forwarder by the case
    std::vector<Outcome> outcomes;
    std::vector<size_t> errors;   // positions expected with TX_ER

    // Around a reset of its receive port or of tx_clk
    bool exposed = false;         // in its buffer at a reset, so it may be emptied or sent cut
    Time emptied_at = 0;          // the first such reset
    bool overflow_possible = false;
    bool overflow_certain = false;
};

// Counts that a counter may hold, lowest and highest
struct Range {
    int low = 0, high = 0;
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

void ForwardCheck::reset_levels(int receive, bool transmit, bool core)
{
    Time now = simulation().now();
    auto follow = [&](std::vector<ResetPeriod>& periods, bool level) {
        bool held = !periods.empty() && periods.back().released == 0;
        if (level && !held)
            periods.push_back(ResetPeriod{now, 0});
        else if (!level && held)
            periods.back().released = now;
    };
    for (int direction = 0; direction < direction_count; ++direction)
        follow(receive_resets[size_t(direction)], receive >> direction & 1);
    follow(transmit_resets, transmit);
    follow(core_resets, core);
    resets_seen = true;
}

// Every policy that a verdict released at the given time can have taken. A
// core reset returns the table to its defaults.
std::vector<Policy> ForwardCheck::policies_at(int app, Time time) const
{
    Time cleared = 0;
    for (const ResetPeriod& period : core_resets)
        if (period.asserted <= time)
            cleared = period.asserted;
    Policy settled;
    std::vector<Policy> open;
    for (const PolicyChange& change : changes) {
        if (change.app != app || change.issued < cleared)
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
    if (!resets_seen)
        log().fail("forward_frame", "the reset ports of the forwarder were never observed");
    if (board.inject == "fwd_reset_late")
        for (ResetPeriod& period : transmit_resets)
            if (period.asserted > 0) {
                board.injected = true;
                period.asserted += 1 * us;
                period.released += 1 * us;
            }

    // Counters hold the events after the last core reset
    ResetPeriod cleared;
    if (!core_resets.empty())
        cleared = core_resets.back();
    if (board.inject == "fwd_core_reset" && core_resets.size() > 1) {
        board.injected = true;
        cleared = core_resets.front();
    }
    auto counted = [&](Time early, Time late) {
        if (!cleared.released)
            return 0;
        if (late + counter_lead < cleared.released)
            return 0;
        if (early > cleared.released + counter_trail)
            return 2;
        return 1;
    };

    for (int direction = 0; direction < direction_count; ++direction) {
        int out = direction ^ 1;
        DirectionResult& result = results[size_t(direction)];
        result = DirectionResult{};
        const std::vector<ResetPeriod>& receive_down = receive_resets[size_t(direction)];

        // Events of the direction: every count the rules allow, over the whole
        // case and as the counters hold them
        std::array<Range, 8> total{}, expected{};
        auto event = [&](int word, bool possible, bool certain, Time early, Time late) {
            total[size_t(word)].high += possible;
            total[size_t(word)].low += possible && certain;
            int kept = counted(early, late);
            expected[size_t(word)].high += possible && kept > 0;
            expected[size_t(word)].low += possible && certain && kept == 2;
        };

        // Received frames with every outcome the rules allow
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
            if (!started)
                continue;
            const std::vector<int>& cut = phy(direction).cut_frames;
            entry.cut = std::find(cut.begin(), cut.end(), frame.id) != cut.end();
            for (const auto& [from, to] : cut_times[size_t(direction)])
                entry.cut = entry.cut || (entry.start + 13 * us >= from && entry.start <= to);
            if (frame.wire.rx_error && frame.wire.bytes.size() >= 5)
                entry.errors.push_back(frame.wire.bytes.size() - 5);

            // A receive reset empties the buffer and loses the frames that
            // start while the port is down. A transmit reset empties the
            // buffer and drops the frames that start meanwhile as overflows.
            // Resets can follow each other within a buffer's span, and the
            // first one after the frame's start is the one that empties it.
            auto emptied_by = [&entry](Time asserted) {
                entry.emptied_at = entry.exposed ? std::min(entry.emptied_at, asserted) : asserted;
                entry.exposed = true;
            };
            for (const ResetPeriod& period : receive_down) {
                Time up = released_or_now(period);
                if (inside(entry.start, before(period.asserted, buffer_span), up + crossing_span)) {
                    emptied_by(period.asserted);
                    entry.overflow_possible = entry.overflow_possible || entry.start + crossing_span >= up;
                }
            }
            for (const ResetPeriod& period : transmit_resets) {
                Time up = released_or_now(period);
                if (inside(entry.start, before(period.asserted, buffer_span), period.asserted + crossing_span))
                    emptied_by(period.asserted);
                if (inside(entry.start, before(period.asserted, crossing_span), up + crossing_span))
                    entry.overflow_possible = true;
                if (inside(entry.start, period.asserted + crossing_span, before(up, crossing_span)))
                    entry.overflow_certain = true;
            }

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

        // A frame sent cut ends with TX_ER, or with the pins going idle at a
        // transmit reset
        auto reset_near = [](const std::vector<ResetPeriod>& periods, Time time) {
            for (const ResetPeriod& period : periods)
                if (inside(time, before(period.asserted, 50 * ns), period.asserted + cut_span))
                    return true;
            return false;
        };
        auto ends_with_error = [](const SentFrame& frame) {
            return !frame.errors.empty() && frame.errors.back() + 1 == frame.bytes.size();
        };

        // Frames sent on the pair's other port, in order
        std::vector<SentFrame> sent = transmit(out).frames;
        if (board.inject == "fwd_after_reset" && !board.injected) {
            Time up = 0;
            for (const ResetPeriod& period : receive_down)
                if (period.asserted > 0)
                    up = std::max(up, period.released);
            for (const ResetPeriod& period : transmit_resets)
                if (period.asserted > 0)
                    up = std::max(up, period.released);
            for (size_t position = 0; up && position < sent.size(); ++position)
                if (sent[position].start > up + 2 * us && !ends_with_error(sent[position])) {
                    board.injected = true;
                    sent.erase(sent.begin() + long(position));
                    break;
                }
        }
        std::vector<size_t> matched_to(sent.size(), received.size());
        std::vector<bool> cut_short(sent.size(), false);

        size_t cursor = 0;
        Time previous_end = 0;
        for (size_t position = 0; position < sent.size(); ++position) {
            const SentFrame* frame = &sent[position];
            bool at_transmit_reset = reset_near(transmit_resets, frame->end);
            bool cut_candidate = ends_with_error(*frame) || at_transmit_reset;
            // The last byte of a frame cut with TX_ER is not a frame byte
            size_t kept = ends_with_error(*frame) ? frame->bytes.size() - 1 : frame->bytes.size();
            auto prefix_of = [&](const std::vector<uint8_t>& bytes) {
                return kept <= bytes.size() && std::equal(frame->bytes.begin(), frame->bytes.begin() + long(kept),
                                                          bytes.begin());
            };

            // A reset between the two edges of the last byte leaves it with
            // TX_ER, and its high nibble may still match, so such a frame is
            // never whole
            size_t found = received.size();
            bool partial = false;
            size_t left = 0;
            for (size_t index = cursor; index < received.size() && found == received.size(); ++index) {
                for (const Outcome& outcome : received[index].outcomes)
                    if (!outcome.absent && outcome.bytes == frame->bytes && !ends_with_error(*frame))
                        found = index;
                if (found == received.size() && cut_candidate && (received[index].exposed || received[index].cut))
                    for (const Outcome& outcome : received[index].outcomes)
                        if (!outcome.absent && prefix_of(outcome.bytes) && !partial) {
                            found = index;
                            partial = true;
                            left = outcome.bytes.size() - kept;
                        }
            }
            cut_short[position] = partial || (found == received.size() && cut_candidate);

            if (!(partial && at_transmit_reset) && (frame->preamble != 7 || !frame->delimiter))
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
            if (previous_end && frame->gap < 12) {
                ++result.short_gaps;
                event(forward_word::short_gaps, true, true, previous_end, previous_end);
            }
            previous_end = frame->end;

            if (found == received.size()) {
                if (ends_with_error(*frame))
                    event(forward_word::underruns, true, true, frame->end, frame->end);
                std::string expected_text = "nothing left";
                if (cursor < received.size() && !received[cursor].outcomes.empty())
                    expected_text = received[cursor].frame->name() + " (" +
                                    first_difference(frame->bytes, received[cursor].outcomes.front().bytes) + ")";
                log().fail("forward_frame", "port " + std::to_string(out) + " sent a frame at " +
                                                std::to_string(double(frame->start) / double(us)) + " us (" +
                                                describe(frame->bytes) +
                                                (ends_with_error(*frame) ? ", ended with TX_ER" : "") +
                                                ") that matches no frame received on port " + std::to_string(direction) +
                                                "; next expected " + expected_text);
                continue;
            }
            matched_to[position] = found;
            cursor = found + 1;
            const Received& entry = received[found];

            bool late_possible = false, late_certain = true, remark_possible = false, remark_certain = true;
            for (const Outcome& outcome : entry.outcomes)
                if (!outcome.absent && (partial ? prefix_of(outcome.bytes) : outcome.bytes == frame->bytes)) {
                    late_possible = late_possible || outcome.late;
                    late_certain = late_certain && outcome.late;
                    remark_possible = remark_possible || outcome.remark;
                    remark_certain = remark_certain && outcome.remark;
                }

            // A cut caused by a reset is no underrun, though a receive reset
            // may let the buffer run empty first
            bool at_receive_reset = reset_near(receive_down, frame->end);
            if (partial && at_transmit_reset)
                result.transmit_cuts.push_back(int(left));
            if (partial && !at_transmit_reset)
                event(forward_word::underruns, true, !at_receive_reset, frame->end, frame->end);
            if (partial && !at_transmit_reset && !at_receive_reset && !entry.cut)
                log().fail("forward_frame", entry.frame->name() + ": sent cut at " +
                                                std::to_string(double(frame->end) / double(us)) +
                                                " us with no reset or cut on the wire to explain it");

            ++result.matched;
            event(forward_word::late, late_possible, late_certain, frame->start, frame->start);
            event(forward_word::remarked, remark_possible, remark_certain && !partial, frame->start, frame->end);
            if (entry.frame->verdict_seen)
                event(forward_word::stray, late_possible, late_certain, entry.frame->verdict_time,
                      entry.frame->verdict_time);
            std::vector<size_t> errors = frame->errors;
            std::vector<size_t> want;
            if (partial && ends_with_error(*frame))
                errors.pop_back();
            for (size_t error : entry.errors)
                if (!partial || error < kept)
                    want.push_back(error);
            if (errors != want)
                log().fail("forward_frame", entry.frame->name() + ": sent with TX_ER on " +
                                                std::to_string(errors.size()) + " byte(s), received with RX_ER on " +
                                                std::to_string(want.size()));
            Time latency = frame->start - entry.start;
            result.latencies.push_back(latency);
            if (latency > result.worst_latency) {
                result.worst_latency = latency;
                result.worst_frame = entry.frame->name();
            }
        }

        // Frames not sent: dropped by policy, cut on the wire, emptied from
        // the buffer by a reset before any later frame was sent, or dropped
        // on overflow. The verdict of a frame not sent finds no frame and
        // may be counted as stray, which the counter's rule leaves open.
        constexpr Time never = ~Time(0);
        std::vector<Time> sent_from(received.size() + 1, never);
        std::vector<bool> taken(received.size(), false);
        for (size_t position = 0; position < sent.size(); ++position)
            if (matched_to[position] < received.size()) {
                taken[matched_to[position]] = true;
                sent_from[matched_to[position]] = sent[position].start;
            }
        for (size_t index = received.size(); index-- > 0;)
            sent_from[index] = std::min(sent_from[index], sent_from[index + 1]);
        for (size_t index = 0; index < received.size(); ++index) {
            if (taken[index])
                continue;
            const Received& entry = received[index];
            Time next_sent = sent_from[index + 1];
            bool dropped = false, certain = true;
            for (const Outcome& outcome : entry.outcomes) {
                dropped = dropped || outcome.absent;
                certain = certain && outcome.absent;
            }
            Time decided = std::max(entry.start, entry.frame->verdict_time);
            bool emptied = entry.exposed && next_sent >= entry.emptied_at;
            if (dropped)
                event(forward_word::policy_drops, true, certain && !emptied, decided, decided + buffer_span);
            else if (entry.overflow_certain)
                event(forward_word::overflows, true, true, entry.start, entry.start);
            else if (emptied)
                event(forward_word::overflows, entry.overflow_possible, false, entry.start, entry.start);
            else if (!entry.cut)
                event(forward_word::overflows, true, true, entry.start, entry.start);
            if (!dropped && entry.frame->verdict_seen)
                event(forward_word::stray, true, false, entry.frame->verdict_time,
                      entry.frame->verdict_time);
        }

        for (size_t position = 0; position < sent.size(); ++position)
            if (!cut_short[position]) {
                event(forward_word::sent, true, true, sent[position].end, sent[position].end);
                if (matched_to[position] < received.size())
                    result.whole_ends.push_back(sent[position].end);
            }

        result.policy_low = total[forward_word::policy_drops].low;
        result.policy_high = total[forward_word::policy_drops].high;
        result.remark_low = total[forward_word::remarked].low;
        result.remark_high = total[forward_word::remarked].high;
        result.late_low = total[forward_word::late].low;
        result.late_high = total[forward_word::late].high;
        result.stray_low = total[forward_word::stray].low;
        result.stray_high = total[forward_word::stray].high;
        result.underruns = total[forward_word::underruns].high;
        result.skipped = total[forward_word::overflows].low;

        if (!counters)
            continue;
        const std::array<uint32_t, 8>& count = (*counters)[size_t(direction)];
        static const char* names[8] = {"frames sent", "policy drops", "remarked", "late",
                                       "overflows", "underruns", "short gaps", "stray verdicts"};
        for (int word = 0; word < 8; ++word) {
            uint32_t value = count[size_t(word)];
            int low = expected[size_t(word)].low, high = expected[size_t(word)].high;
            if (int64_t(value) < low || int64_t(value) > high)
                log().fail("forward_counters", "direction " + std::to_string(direction) + " " + names[word] + " " +
                                                   std::to_string(value) + ", expected " +
                                                   (low == high ? std::to_string(low)
                                                                : std::to_string(low) + " to " + std::to_string(high)));
        }
    }

    // Pin timing, except for the asynchronous change at a transmit reset
    for (int port = 0; port < port_count; ++port) {
        const TransmitPort& pins = transmit(port);
        int problems = 0;
        double worst_setup = 1.0e9, worst_hold = 1.0e9;
        for (const PinProblem& problem : pins.problems) {
            bool at_reset = false;
            for (const ResetPeriod& period : transmit_resets)
                at_reset = at_reset || inside(problem.time, before(period.asserted, pin_span),
                                              period.asserted + pin_span);
            if (at_reset)
                continue;
            ++problems;
            (problem.hold ? worst_hold : worst_setup) =
                std::min(problem.hold ? worst_hold : worst_setup, problem.margin);
        }
        if (problems)
            log().fail("forward_timing", "port " + std::to_string(port) + ": " + std::to_string(problems) +
                                             " TXD or TX_CTL changes inside the setup or hold window of TXC (worst setup " +
                                             std::to_string(worst_setup) + " ns, hold " + std::to_string(worst_hold) +
                                             " ns)");
        if (pins.error_without_enable)
            log().fail("forward_frame", "port " + std::to_string(port) + ": TX_ER without TX_EN on " +
                                            std::to_string(pins.error_without_enable) + " byte(s)");
    }
}

}  // namespace tb

// ----------------------------------------------------------------------------
// DPI
// ----------------------------------------------------------------------------
extern "C" void tb_forward_resets(int rx_reset, int tx_reset, int core_reset)
{
    tb::forward_check().reset_levels(rx_reset, tx_reset != 0, core_reset != 0);
}
