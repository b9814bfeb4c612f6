// ============================================================================
// scoreboard.cpp  Checks of the probe against the reference model
// ============================================================================
#include "scoreboard.hpp"

#include <algorithm>
#include <iterator>
#include <cstdio>
#include <cstdlib>
#include <stdexcept>

#include "sram.hpp"
#include "svdpi.h"

namespace tb {

using namespace ribbonfish;

namespace {

std::unique_ptr<Scoreboard> instance;

const char* class_names[4] = {"no_lookup", "hit", "miss", "unclassified"};

std::string verdict_text(int verdict_class, int app)
{
    if (verdict_class < 0 || verdict_class > 3)
        return "none";
    return std::string(class_names[verdict_class]) + "/" + std::to_string(app);
}

std::string key_text(const KeyRecord& key)
{
    char text[160];
    std::snprintf(text, sizeof text, "lookup=%d rev=%d %08x:%u %08x:%u p%u hash=%016llx", key.lookup,
                  key.reverse, key.lo_address, key.lo_port, key.hi_address, key.hi_port, key.protocol,
                  (unsigned long long)key.hash);
    return text;
}

bool same_key(const KeyRecord& a, const KeyRecord& b)
{
    return a.lookup == b.lookup && a.reverse == b.reverse && a.lo_address == b.lo_address &&
           a.lo_port == b.lo_port && a.hi_address == b.hi_address && a.hi_port == b.hi_port &&
           a.protocol == b.protocol && a.hash == b.hash;
}

std::string window_text(const WindowRecord& window)
{
    std::string text = "len=" + std::to_string(window.payload_length) +
                       " bytes=" + std::to_string(window.window_bytes) + " [";
    for (int index = 0; index < window.window_bytes && index < 12; ++index) {
        char digits[4];
        std::snprintf(digits, sizeof digits, "%02x", window.window[index]);
        text += digits;
    }
    return text + (window.window_bytes > 12 ? "..]" : "]");
}

std::string tail_text(const TailRecord& tail)
{
    return "fcs_ok=" + std::to_string(tail.fcs_ok) + " rx_error=" + std::to_string(tail.rx_error) +
           " runt=" + std::to_string(tail.runt) + " length=" + std::to_string(tail.frame_length);
}

}  // namespace

Scoreboard& scoreboard()
{
    if (!instance)
        instance.reset(new Scoreboard);
    return *instance;
}

void reset_scoreboard() { instance.reset(new Scoreboard); }

std::string Frame::name() const
{
    std::string text = "frame " + std::to_string(id) + " (port " + std::to_string(port) + " #" +
                       std::to_string(index);
    if (key_seen)
        text += " seq " + std::to_string(key.seq);
    if (!note.empty())
        text += ", " + note;
    return text + ")";
}

// ============================================================================
// Bank replay
// ============================================================================
BankReplay::BankReplay(int bank_index) : bank(bank_index, bucket_bits()), index(bank_index)
{
    bank.reset();
}

void BankReplay::request(const Request& request)
{
    if (resync_due)
        resync();
    accepted.push_back(request);
}

// Execute the oldest accepted request. Returns false when none is left.
bool BankReplay::execute_front(const Response* observed)
{
    if (accepted.empty())
        return false;
    Request request = accepted.front();
    accepted.pop_front();

    // The first lookup answered as ready ends the init pass
    if (bank.initializing() && observed &&
        (observed->kind != ResponseKind::lookup_result || !(observed->flags & flags::initializing)))
        bank.initialize();

    if (request.op == RequestOp::insert || request.op == RequestOp::cancel) {
        auto mapped = pending_map.find(request.pending);
        if (mapped == pending_map.end()) {
            log().fail("bank_response", "bank " + std::to_string(index) + " " +
                                            (request.op == RequestOp::insert ? "insert" : "cancel") +
                                            " names pending entry " + std::to_string(request.pending) +
                                            " that no parked lookup gave");
            return true;
        }
        request.pending = uint8_t(mapped->second);
        pending_map.erase(mapped);
    }

    if (request.op == RequestOp::lookup) {
        BankReplay::Snapshot snapshot;
        snapshot.time = simulation().now();
        for (int word = 0; word < words_per_bucket; ++word)
            snapshot.words[size_t(word)] = bank.word(word_address(request.bucket, word));
        snapshots[{request.bucket, request.signature}].push_back(snapshot);
    }
    try {
        for (const Response& response : bank.execute(request))
            expected_.push_back(response);
    } catch (const std::exception& error) {
        log().fail("bank_response", "bank " + std::to_string(index) + " model refused a request: " + error.what());
    }
    return true;
}

void BankReplay::compare(const Response& want, const Response& got)
{
    std::string problem;
    auto field = [&](const char* name, uint64_t expected, uint64_t seen) {
        if (expected != seen)
            problem += std::string(" ") + name + " " + std::to_string(seen) + " (expected " +
                       std::to_string(expected) + ")";
    };
    field("kind", uint64_t(want.kind), uint64_t(got.kind));
    if (want.kind == got.kind) {
        switch (want.kind) {
        case ResponseKind::lookup_result:
            field("epoch", want.epoch, got.epoch);
            field("tag", want.tag, got.tag);
            field("flags", want.flags, got.flags);
            field("bucket", want.bucket, got.bucket);
            field("signature", want.signature, got.signature);
            if (want.flags & flags::hit) {
                field("app", want.app, got.app);
                field("way", want.way, got.way);
            }
            break;
        case ResponseKind::insert_result:
            field("epoch", want.epoch, got.epoch);
            field("tag", want.tag, got.tag);
            field("flags", want.flags, got.flags);
            field("bucket", want.bucket, got.bucket);
            field("signature", want.signature, got.signature);
            field("app", want.app, got.app);
            field("way", want.way, got.way);
            break;
        case ResponseKind::flow_end:
            field("reason", want.flags & 3, got.flags & 3);
            if ((want.flags & 3) != 0) {
                field("epoch", want.epoch, got.epoch);
                field("tag", want.tag, got.tag);
            }
            field("bucket", want.bucket, got.bucket);
            field("signature", want.signature, got.signature);
            field("app", want.app, got.app);
            field("timestamp", want.timestamp, got.timestamp);
            field("way", want.way, got.way);
            break;
        case ResponseKind::sweep_done:
            break;
        }
    }
    if (!problem.empty()) {
        ++mismatches;
        static const char* kinds[4] = {"lookup result", "insert result", "flow end", "sweep done"};
        log().fail("bank_response", "bank " + std::to_string(index) + " response " +
                                        std::to_string(responses) + " (" + kinds[int(want.kind) & 3] +
                                        ", bucket " + hex(want.bucket, 4) + "):" + problem);
    }
}

void BankReplay::response(const Response& observed)
{
    ++responses;
    if (resync_due)
        resync();
    bool sweep_kind = observed.kind == ResponseKind::sweep_done ||
                      (observed.kind == ResponseKind::flow_end && (observed.flags & 3) == 0);

    if (expected_.empty() && sweep_kind) {
        // Requests without responses that precede the pass step
        while (!accepted.empty() && (accepted.front().op == RequestOp::cancel ||
                                     accepted.front().op == RequestOp::sweep_start))
            execute_front(&observed);
        if (bank.initializing())
            bank.initialize();
        while (expected_.empty() && bank.sweep_running())
            for (const Response& response : bank.sweep_step())
                expected_.push_back(response);
    }
    while (expected_.empty())
        if (!execute_front(&observed))
            break;
    if (expected_.empty()) {
        ++mismatches;
        log().fail("bank_response", "bank " + std::to_string(index) + " response of kind " +
                                        std::to_string(int(observed.kind)) + " for bucket " +
                                        hex(observed.bucket, 4) + " without a request to answer");
        return;
    }
    Response want = expected_.front();
    expected_.pop_front();
    compare(want, observed);
    if (want.kind == ResponseKind::lookup_result && (want.flags & flags::parked) &&
        observed.kind == want.kind && (observed.flags & flags::parked))
        pending_map[observed.pending] = want.pending;
}

// A reset loses the requests not yet answered. Their buckets are taken
// from the SRAM afterwards, because the engine may have served them.
void BankReplay::link_reset(bool sram_domain)
{
    for (const Request& request : accepted) {
        if (request.op == RequestOp::lookup)
            uncertain.insert(request.bucket);
        else if (request.op == RequestOp::insert) {
            auto mapped = pending_map.find(request.pending);
            if (mapped != pending_map.end() && bank.pending_valid(mapped->second))
                uncertain.insert(bank.pending_bucket(mapped->second));
        }
    }
    accepted.clear();
    expected_.clear();
    pending_map.clear();
    reset_seen = true;
    if (sram_domain)
        bank.reset();
    else
        bank.clear_pending();
    resync_due = !uncertain.empty();
}

void BankReplay::resync()
{
    resync_due = false;
    for (uint32_t bucket : uncertain)
        for (int word = 0; word < words_per_bucket; ++word) {
            SramWord value = sram_peek(index, word_address(bucket, word));
            if (value.written == 0xF) {
                bank.set_word(word_address(bucket, word), value.value);
                resynced.insert(word_address(bucket, word));
            }
        }
}

void BankReplay::finish()
{
    if (resync_due)
        resync();
    if (!expected_.empty())
        log().fail("bank_response", "bank " + std::to_string(index) + ": " + std::to_string(expected_.size()) +
                                        " responses expected but never seen");
    size_t answered = 0;
    for (const Request& request : accepted)
        if (request.op == RequestOp::lookup || request.op == RequestOp::insert)
            ++answered;
    if (answered)
        log().fail("bank_response", "bank " + std::to_string(index) + ": " + std::to_string(answered) +
                                        " accepted requests never answered");
}

// ============================================================================
// Scoreboard
// ============================================================================
Scoreboard::Scoreboard()
{
    model_banks_[0].reset(new Bank(0, bucket_bits()));
    model_banks_[1].reset(new Bank(1, bucket_bits()));
    manager_.reset(new FlowManager(*model_banks_[0], *model_banks_[1], model_comparator_));
    split_build = split_manager();
    manager_->set_caller_ends(split_build);
    for (int bank = 0; bank < 2; ++bank) {
        model_banks_[bank]->reset();
        replay_[bank].reset(new BankReplay(bank));
    }
    Config initial;
    initial.end = 0;
    configs_.push_back(initial);
}

Frame& Scoreboard::send(int port, const std::vector<uint8_t>& bytes, uint32_t gap, bool rx_error,
                        const std::string& note)
{
    Frame frame;
    frame.port  = port;
    frame.index = int(frames_[port].size());
    frame.id    = next_id_++;
    frame.note  = note;
    frame.wire.bytes    = bytes;
    frame.wire.gap      = gap;
    frame.wire.rx_error = rx_error;
    frame.wire.id       = frame.id;
    frame.expected = parse_frame(bytes.data(), bytes.size(), 0, rx_error);
    frame.generation = generation_[port];
    frames_[port].push_back(frame);
    phy(port).send(frame.wire);
    return frames_[port].back();
}

// ----------------------------------------------------------------------------
// Records
// ----------------------------------------------------------------------------
void Scoreboard::key(int port, const KeyRecord& record)
{
    ++keys_seen;
    std::deque<Frame>& list = frames_[port];
    const std::vector<int>& cut = phy(port).cut_frames;

    // The frame whose key this is, skipping frames dropped at intake or cut
    size_t position = key_cursor_[port];
    size_t found = list.size();
    for (size_t index = position; index < list.size() && index < position + 64; ++index) {
        KeyRecord want = list[index].expected.key;
        if (same_key(want, record)) {
            found = index;
            break;
        }
    }
    if (found == list.size()) {
        log().fail("record_key", "port " + std::to_string(port) + " seq " + std::to_string(record.seq) +
                                     ": key matches no frame sent (got " + key_text(record) + ", next expected " +
                                     (position < list.size() ? list[position].name() + " " +
                                                                   key_text(list[position].expected.key)
                                                             : std::string("none")) +
                                     ")");
        return;
    }
    for (size_t index = position; index < found; ++index) {
        Frame& skipped = list[index];
        skipped.skipped = true;
        bool was_cut = std::find(cut.begin(), cut.end(), skipped.id) != cut.end();
        if (was_cut)
            ++lost_to_reset;
        else if (lost_in_reset(port, skipped.id)) {
            ++lost_to_reset;
            ++ambiguous[port];
        } else {
            ++skipped_drops_[port];
            if (first_missing[port].empty())
                first_missing[port] = skipped.name();
        }
    }
    key_cursor_[port] = found + 1;

    if (port_up_time[port] != 0) {
        char text[120];
        std::snprintf(text, sizeof text, "first key of port %d %.0f ns after the port came up", port,
                      double(simulation().now() - port_up_time[port]) / double(ns));
        first_accesses.push_back(text);
        port_up_time[port] = 0;
    }

    Frame& frame = list[found];
    frame.key_seen   = true;
    frame.key        = record;
    frame.key_time   = simulation().now();
    frame.generation = generation_[port];
    frame.port_gen   = port_gen_[port];
    ++in_progress[port];
    occupancy.push_back(Occupancy{frame.key_time, port, in_progress[port]});

    // Sequence numbers count accepted frames, or every frame when a drop
    // consumes one
    if (inject == "seq" && !injected && record.seq > 1) {
        injected = true;
        expected_seq_[port] += 3;
    }
    int expected = expected_seq_[port] & 0xFF;
    int jump = (record.seq - expected) & 0xFF;
    int skipped_here = int(found - position);
    bool ok = jump == 0 || (seq_restart_[port] && record.seq == 0) || (jump <= skipped_here);
    if (!ok)
        log().fail("record_seq", frame.name() + ": key seq " + std::to_string(record.seq) + ", expected " +
                                     std::to_string(expected));
    expected_seq_[port] = record.seq + 1;
    seq_restart_[port] = false;

    if (!record.lookup)
        ++port_totals[port].no_lookup;
    feed_.push_back(Feed{Feed::key, port, &frame, 0, simulation().now()});

    auto& windows = early_windows_[port];
    for (auto it = windows.begin(); it != windows.end(); ++it)
        if (it->seq == record.seq) {
            WindowRecord early = *it;
            windows.erase(it);
            attach_window(frame, early);
            break;
        }
    auto& tails = early_tails_[port];
    for (auto it = tails.begin(); it != tails.end(); ++it)
        if (it->seq == record.seq) {
            TailRecord early = *it;
            tails.erase(it);
            attach_tail(frame, early);
            break;
        }
}

void Scoreboard::window(int port, const WindowRecord& record)
{
    std::deque<Frame>& list = frames_[port];
    Frame* frame = nullptr;
    for (Frame& candidate : list)
        if (candidate.key_seen && !candidate.window_seen && candidate.generation == generation_[port] &&
            candidate.key.seq == record.seq) {
            frame = &candidate;
            break;
        }
    if (!frame) {
        // taken ahead of its key, which the manager holds for round robin
        ++early_records;
        early_windows_[port].push_back(record);
        return;
    }
    attach_window(*frame, record);
}

void Scoreboard::attach_window(Frame& frame, const WindowRecord& record)
{
    frame.window_seen = true;
    frame.window      = record;
    WindowRecord want = frame.expected.window;

    // Frames of one flow share a key, so a key that follows a frame dropped
    // at intake can be given to the dropped one. The window tells them apart.
    auto same_window = [&](const WindowRecord& expected) {
        return record.payload_length == expected.payload_length && record.window_bytes == expected.window_bytes &&
               record.window == expected.window;
    };
    if (!same_window(want)) {
        std::deque<Frame>& list = frames_[frame.port];
        for (size_t index = size_t(frame.index) + 1; index < list.size() && index <= size_t(frame.index) + 16; ++index) {
            Frame& later = list[index];
            if (later.key_seen || !same_key(later.expected.key, frame.expected.key) ||
                !same_window(later.expected.window))
                continue;
            std::swap(frame.expected, later.expected);
            std::swap(frame.wire, later.wire);
            std::swap(frame.id, later.id);
            std::swap(frame.note, later.note);
            want = frame.expected.window;
            break;
        }
    }
    if (record.payload_length != want.payload_length || record.window_bytes != want.window_bytes ||
        record.window != want.window)
        log().fail("record_window", frame.name() + ": window " + window_text(record) + ", expected " +
                                        window_text(want));
    feed_.push_back(Feed{Feed::window, frame.port, &frame, 0, simulation().now()});
    if (frame.tail_waits) {
        frame.tail_waits = false;
        feed_.push_back(Feed{Feed::tail, frame.port, &frame, 0, simulation().now()});
    }
}

void Scoreboard::tail(int port, const TailRecord& record)
{
    std::deque<Frame>& list = frames_[port];
    Frame* frame = nullptr;
    for (Frame& candidate : list)
        if (candidate.key_seen && !candidate.tail_seen && candidate.generation == generation_[port] &&
            candidate.key.seq == record.seq) {
            frame = &candidate;
            break;
        }
    if (!frame) {
        ++early_records;
        early_tails_[port].push_back(record);
        return;
    }
    attach_tail(*frame, record);
}

void Scoreboard::attach_tail(Frame& frame, const TailRecord& record)
{
    frame.tail_seen = true;
    frame.tail      = record;
    TailRecord want = frame.expected.tail;
    if (inject == "record" && !injected) {
        injected = true;
        want.frame_length ^= 1;
    }
    if (record.fcs_ok != want.fcs_ok || record.rx_error != want.rx_error || record.runt != want.runt ||
        record.frame_length != want.frame_length)
        log().fail("record_tail", frame.name() + ": tail " + tail_text(record) + ", expected " + tail_text(want));

    if (frame.verdict_seen)
        frame_done(frame);

    PortTotals& totals = port_totals[frame.port];
    totals.frames++;
    totals.bytes += record.frame_length;
    totals.fcs_errors += !record.fcs_ok;
    totals.runts += record.runt;
    totals.rx_errors += record.rx_error;
    if (!frame.window_seen) {
        ++tails_before_window;
        frame.tail_waits = true;
        return;
    }
    feed_.push_back(Feed{Feed::tail, frame.port, &frame, 0, simulation().now()});
}

// A frame that started while its port was down, or up to 2 us before, is
// lost to the receive reset rather than dropped at intake. So may be a frame
// that started earlier and was still without its key when the port went
// down, because a reset empties the record FIFO.
bool Scoreboard::lost_in_reset(int port, int id) const
{
    Time start = 0;
    for (const auto& [frame_id, time] : phy(port).frame_starts)
        if (frame_id == id)
            start = time;
    for (const auto& [rise, fall] : down_intervals_[port])
        if ((start + 2 * us >= rise && (fall == 0 || start <= fall + 1 * us)) ||
            (start < rise && rise <= simulation().now()))
            return true;
    return false;
}

// ----------------------------------------------------------------------------
// Verdicts and statistics
// ----------------------------------------------------------------------------
Frame* Scoreboard::frame_for_verdict(int port, int seq, bool model)
{
    for (Frame& frame : frames_[port]) {
        if (!frame.key_seen || frame.key.seq != seq)
            continue;
        // the probe releases no verdict for a frame of an earlier port generation
        if (model ? (frame.key_fed && !frame.model_verdict)
                  : (!frame.verdict_seen && frame.generation == generation_[port]))
            return &frame;
    }
    return nullptr;
}

void Scoreboard::verdict(int port, int seq, int verdict_class, int app)
{
    ++verdicts_seen;
    Frame* frame = frame_for_verdict(port, seq, false);
    if (!frame) {
        log().fail("verdict", "verdict " + verdict_text(verdict_class, app) + " for port " + std::to_string(port) +
                                  " seq " + std::to_string(seq) + " with no frame awaiting one");
        return;
    }
    frame->verdict_seen  = true;
    frame->verdict_class = verdict_class;
    frame->verdict_app   = app;
    frame->verdict_time  = simulation().now();
    if (frame->tail_seen)
        frame_done(*frame);
    if ((verdict_class != 1 && app != 0) || (verdict_class == 1 && app == 0))
        log().fail("verdict", frame->name() + ": verdict " + verdict_text(verdict_class, app) +
                                  " pairs class and application wrongly");
    if (frame->model_verdict)
        compare_verdict(*frame);
}

void Scoreboard::frame_done(Frame& frame)
{
    if (frame.generation == generation_[frame.port] && in_progress[frame.port] > 0)
        --in_progress[frame.port];
}

void Scoreboard::compare_verdict(Frame& frame)
{
    int want_class = frame.model_class, want_app = frame.model_app;
    if (inject == "verdict" && !injected && want_class == 1) {
        injected = true;
        want_app ^= 0x40;
    }
    if (frame.verdict_class != want_class || frame.verdict_app != want_app)
        log().fail("verdict", frame.name() + ": got " + verdict_text(frame.verdict_class, frame.verdict_app) +
                                  ", expected " + verdict_text(want_class, want_app));
}

void Scoreboard::stat(int port, int app, int bytes)
{
    ++stats_seen;
    --stat_balance_[{probe_epoch_, port, app, bytes}];
}

// ----------------------------------------------------------------------------
// Banks
// ----------------------------------------------------------------------------
void Scoreboard::manager_request(int bank, const Request& request)
{
    manager_requests_[bank].push_back(request);
    if (request.op == RequestOp::lookup) {
        HashSplit split;
        split.bank = bank;
        split.bucket = request.bucket;
        split.signature = request.signature;
        tag_hash_[request.tag] = split;

        // Of the frames of that hash still without a verdict and a lookup,
        // the one that reached its bank front (or the manager) first owns it
        Frame* owner = nullptr;
        auto arrival = [this](const Frame& frame) { return split_build ? frame.front_time : frame.key_time; };
        for (auto& list : frames_)
            for (Frame& frame : list)
                if (frame.key_seen && frame.key.lookup && !frame.verdict_seen && frame.request_time == 0 &&
                    (frame.front_seen || !split_build) && frame.generation == generation_[frame.port] &&
                    split_hash(frame.key.hash, bucket_bits()) == split && (!owner || arrival(frame) < arrival(*owner)))
                    owner = &frame;
        if (owner)
            owner->request_time = simulation().now();
    }
    if (request.op == RequestOp::sweep_start && request.now != now) {
        now = request.now;
        feed_.push_back(Feed{Feed::tick, 0, nullptr, request.now, simulation().now()});
    }
}

void Scoreboard::manager_response(int bank, const Response& response)
{
    if (response.kind == ResponseKind::lookup_result) {
        HashSplit split;
        split.bank = bank;
        split.bucket = response.bucket;
        split.signature = response.signature;
        Frame* owner = nullptr;
        for (auto& list : frames_)
            for (Frame& frame : list)
                if (frame.request_time != 0 && frame.response_time == 0 &&
                    split_hash(frame.key.hash, bucket_bits()) == split &&
                    (!owner || frame.request_time < owner->request_time))
                    owner = &frame;
        if (owner)
            owner->response_time = simulation().now();
        lookups_.push_back(Lookup{simulation().now(), bank, response.bucket, response.signature, response.flags});
        while (!lookups_.empty() && lookups_.front().time + 20 * ms < simulation().now())
            lookups_.pop_front();
    }
}

void Scoreboard::bank_request(int bank, const Request& request)
{
    if (inject == "bank_link" && !injected && !manager_requests_[bank].empty()) {
        injected = true;
        manager_requests_[bank].front().bucket ^= 1;
    }
    // The bank sees the manager's requests in the same order
    std::deque<Request>& sent = manager_requests_[bank];
    if (sent.empty())
        log().fail("bank_link", "bank " + std::to_string(bank) + " accepted a request the manager never sent");
    else {
        if (!(sent.front() == request))
            log().fail("bank_link", "bank " + std::to_string(bank) + " accepted a request other than the manager's next");
        sent.pop_front();
    }
    if (request.op == RequestOp::sweep_start)
        ++sweep_starts[size_t(bank)];
    replay_[bank]->request(request);
}

void Scoreboard::bank_response(int bank, const Response& response)
{
    if (response.kind == ResponseKind::sweep_done)
        ++sweep_dones[size_t(bank)];
    Response observed = response;
    if (inject == "bank" && !injected && observed.kind == ResponseKind::lookup_result) {
        injected = true;
        observed.flags ^= flags::hit;
    }
    replay_[bank]->response(observed);
}

// ----------------------------------------------------------------------------
// Bank fronts
// ----------------------------------------------------------------------------
// The frame of a key or end at a front: of the port's frames keyed in that
// generation with that seq, the newest not yet taken by the front
Frame* Scoreboard::frame_by_gen(int port, int gen, int seq, bool front)
{
    if (port >= port_count)
        return nullptr;
    for (auto frame = frames_[port].rbegin(); frame != frames_[port].rend(); ++frame)
        if (frame->key_seen && frame->key.lookup && frame->port_gen == gen && frame->key.seq == seq &&
            (!front || !frame->front_seen))
            return &*frame;
    return nullptr;
}

void Scoreboard::front_key(const FrontKey& observed)
{
    ++front_keys;
    FrontKey key = observed;
    if (inject == "front_key" && !injected) {
        injected = true;
        key.bucket ^= 1;
    }
    Frame* frame = frame_by_gen(key.port, key.gen, key.seq, true);
    if (!frame) {
        log().fail("front_link", "bank front " + std::to_string(key.bank) + " took a key of port " +
                                     std::to_string(key.port) + " gen " + std::to_string(key.gen) + " seq " +
                                     std::to_string(key.seq) + " that matches no frame keyed");
        return;
    }
    HashSplit hash = split_hash(frame->key.hash, bucket_bits());
    if (hash.bank != key.bank || hash.bucket != key.bucket || hash.signature != key.signature)
        log().fail("front_link", frame->name() + ": bank front " + std::to_string(key.bank) + " took bucket " +
                                     hex(key.bucket, 4) + " signature " + hex(key.signature, 8) + ", expected bank " +
                                     std::to_string(hash.bank) + " bucket " + hex(hash.bucket, 4) + " signature " +
                                     hex(hash.signature, 8));
    frame->front_seen = true;
    frame->front_time = simulation().now();
    feed_.push_back(Feed{Feed::front_key, key.port, frame, key.seq | key.gen << 8, simulation().now()});
}

void Scoreboard::front_end(const FrontEnd& end)
{
    ++front_ends;
    Frame* frame = nullptr;
    if (end.kind == 2) {
        ++reset_ends;
        port_gen_[size_t(end.port)] = end.gen;
    } else if (end.kind == 0 || end.kind == 1) {
        frame = frame_by_gen(end.port, end.gen, end.seq, false);
        if (!frame)
            log().fail("front_link", "bank front " + std::to_string(end.bank) + " took an end of kind " +
                                         std::to_string(end.kind) + " for port " + std::to_string(end.port) + " gen " +
                                         std::to_string(end.gen) + " seq " + std::to_string(end.seq) +
                                         " that matches no frame keyed");
    } else
        log().fail("front_link", "bank front " + std::to_string(end.bank) + " took an end of kind 3");
    if (end.kind == 2 || frame)
        feed_.push_back(Feed{Feed::front_end, end.port, frame, end.seq | end.kind << 8 | end.bank << 12,
                             simulation().now()});
}

void Scoreboard::front_answer(const FrontAnswer& answer)
{
    ++answers[size_t(answer.bank)][size_t(answer.kind)];
    if (answer.kind > 4)
        log().fail("front_link", "bank front " + std::to_string(answer.bank) + " answered port " +
                                     std::to_string(answer.port) + " with kind " + std::to_string(answer.kind));
}

// ----------------------------------------------------------------------------
// Comparator
// ----------------------------------------------------------------------------
void Scoreboard::commit_started(int slot, const Slot& value)
{
    committed.commit(slot, value);
    Config next;
    next.array = committed;
    next.start = simulation().now();
    configs_.push_back(next);
}

void Scoreboard::commit_finished()
{
    configs_.back().end = simulation().now();
}

void Scoreboard::set_theta(uint8_t theta)
{
    feed_.push_back(Feed{Feed::theta, 0, nullptr, theta, simulation().now()});
}

void Scoreboard::compare(int tag, const Window& window)
{
    // A split manager tags a window with its port and ring index
    // (the newest frame keyed into that slot of the ring)
    if (split_build) {
        if (inject == "compare_tag" && !injected) {
            injected = true;
            tag ^= 1 << 5;
        }
        int port = tag >> 5;
        Frame* owner = nullptr;
        if (port < port_count)
            for (auto frame = frames_[port].rbegin(); frame != frames_[port].rend() && !owner; ++frame)
                if (frame->key_seen && frame->key.lookup && (frame->key.seq & 31) == (tag & 31) &&
                    frame->generation == generation_[port])
                    owner = &*frame;
        if (!owner)
            log().fail("compare_tag", "window offered with tag " + std::to_string(tag) +
                                          ", which names no frame in progress");
        else if (owner->compared || !owner->window_seen || owner->window.window != window)
            log().fail("compare_tag", owner->name() + ": window offered with tag " + std::to_string(tag) + " " +
                                          (owner->compared ? "a second time" : !owner->window_seen
                                                                                   ? "before the window was taken"
                                                                                   : "is not the frame's own"));
        if (owner)
            owner->compared = true;
        compares_.push_back(Compare{tag, window, simulation().now(), owner});
        return;
    }

    // The parked frame whose window this is: of the flow whose lookup went
    // out with this tag, the oldest with that window not yet compared
    Frame* owner = nullptr;
    auto hash = tag_hash_.find(tag);
    for (auto& list : frames_)
        for (Frame& frame : list) {
            if (!frame.window_seen || frame.compared || frame.window.window_bytes == 0 ||
                frame.window.window != window || !frame.key.lookup)
                continue;
            if (hash != tag_hash_.end() && split_hash(frame.key.hash, bucket_bits()) != hash->second)
                continue;
            if (!owner || frame.key_time < owner->key_time)
                owner = &frame;
        }
    if (owner)
        owner->compared = true;
    compares_.push_back(Compare{tag, window, simulation().now(), owner});
}

// The result must equal the array's with the contents of a commit that had
// started before the window and not be older than one that had finished,
// and the contents never go back to older ones
void Scoreboard::result(int tag, bool match, int slot, int app)
{
    if (compares_.empty()) {
        log().fail("comparator", "result for tag " + std::to_string(tag) + " without a window");
        return;
    }
    Compare entry = compares_.front();
    compares_.pop_front();
    if (entry.tag != tag)
        log().fail("comparator", "result tag " + std::to_string(tag) + " where tag " + std::to_string(entry.tag) +
                                     " was due (results out of window order)");

    int lower = 0, upper = 0;
    for (int index = 0; index < int(configs_.size()); ++index) {
        if (configs_[size_t(index)].start <= entry.time)
            upper = index;
        if (configs_[size_t(index)].end <= entry.time)
            lower = index;
    }
    auto agrees = [&](int index) {
        MatchResult want = configs_[size_t(index)].array.match(entry.window);
        return match == want.match && (!match || (slot == want.slot && app == want.app));
    };
    int chosen = -1;
    for (int index = std::max(lower, config_floor_); index <= upper && chosen < 0; ++index)
        if (agrees(index))
            chosen = index;
    bool older = false;
    for (int index = lower; index < config_floor_ && index <= upper; ++index)
        if (agrees(index))
            older = true;
    if (inject == "comparator" && !injected) {
        injected = true;
        chosen = -1;
    }
    if (chosen < 0) {
        MatchResult want = configs_[size_t(upper)].array.match(entry.window);
        log().fail("comparator", std::string(older ? "window compared with older slot contents after newer ones: " : "") +
                                     "match=" + std::to_string(match) + " slot " + std::to_string(slot) + " app " +
                                     std::to_string(app) + ", expected match=" + std::to_string(want.match) + " slot " +
                                     std::to_string(want.slot) + " app " + std::to_string(want.app));
        return;
    }
    if (lower < upper) {
        bool old_ok = agrees(lower), new_ok = agrees(upper);
        if (old_ok && new_ok)
            ++commit_either_results;
        else if (new_ok)
            ++commit_new_results;
        else
            ++commit_old_results;
    }
    if (upper > lower && !(agrees(lower) && agrees(upper)))
        config_floor_ = chosen;
    if (entry.frame)
        entry.frame->compare_config = chosen;
    static const bool tracing = std::getenv("TB_TRACE") != nullptr;
    if (tracing)
        std::printf("  trace %.3f compare result tag %d match %d app %d configs %d..%d chosen %d for %s\n",
                    simulation().now_us(), tag, match, app, lower, upper, chosen,
                    entry.frame ? entry.frame->name().c_str() : "no frame");
}

void Scoreboard::flow_start(const Bits& data) { flow_starts_seen_.insert(std::to_string(probe_epoch_) + " " + data.hex()); }
void Scoreboard::sample(const Bits& data) { samples_seen_.insert(std::to_string(probe_epoch_) + " " + data.hex()); }
void Scoreboard::flow_end(const Bits& data) { flow_ends_seen_.insert(std::to_string(probe_epoch_) + " " + data.hex()); }

// ----------------------------------------------------------------------------
// Record stream
// ----------------------------------------------------------------------------
// Packets are rebuilt into the layouts of the model's FlowStart, FlowEnd and
// Sample packs. After a framing error the words up to the next last word are
// skipped, so one error is reported once.
void Scoreboard::record_word(uint32_t data, bool last)
{
    ++record_words;
    if (inject == "record_word" && !injected && record_packet_.size() == 2) {
        injected = true;
        return;
    }
    if (record_resync_) {
        record_resync_ = !last;
        return;
    }
    static const size_t lengths[4] = {0, 6, 3, 13};
    static const char* const names[4] = {"", "flow start", "flow end", "sample"};
    record_packet_.push_back(data);
    uint32_t header = record_packet_.front();
    int kind = int(header >> 24 & 0xF);
    size_t length = header & 0xFFFF;

    if (record_packet_.size() == 1) {
        bool known = header >> 28 == 0x8 && (header >> 16 & 0xFF) == 0 && kind >= 1 && kind <= 3 &&
                     length == lengths[kind];
        if (!known || last) {
            log().fail("record_stream", "header " + hex(header, 8) +
                                            (known ? " has last set"
                                                   : " is not a flow start (1, 6), flow end (2, 3) or sample (3, 13)"));
            record_packet_.clear();
            record_resync_ = !last;
        }
        return;
    }
    size_t position = record_packet_.size() - 1;
    if (last != (position == length)) {
        log().fail("record_stream", std::string(names[kind]) + " record: last " + (last ? "set" : "clear") +
                                        " on word " + std::to_string(position) + " of " + std::to_string(length));
        record_packet_.clear();
        record_resync_ = !last;
        return;
    }
    if (!last)
        return;

    const uint32_t* word = record_packet_.data() + 1;
    bool reserved = false;
    if (kind == 1) {
        reserved = (word[5] & 0x0FFFFFFF) != 0;
        Bits start(164);
        start.set(160, 4, word[5] >> 28);
        start.set(128, 32, word[0]);
        start.set(112, 16, word[2] >> 16);
        start.set(80, 32, word[1]);
        start.set(64, 16, word[2] & 0xFFFF);
        start.set(40, 24, word[4] & 0xFFFFFF);
        start.set(8, 32, word[3]);
        start.set(0, 8, word[4] >> 24);
        flow_start(start);
    } else if (kind == 2) {
        reserved = (word[2] >> 2) != 0;
        Bits end(66);
        end.set(50, 16, word[1] & 0xFFFF);
        end.set(18, 32, word[0]);
        end.set(2, 16, word[1] >> 16);
        end.set(0, 2, word[2] & 3);
        flow_end(end);
    } else {
        reserved = (word[12] & 0x0FFFFFFF) != 0 || (word[11] >> 6 & 3) != 0;
        Bits taken(386);
        taken.set(382, 4, word[12] >> 28);
        taken.set(350, 32, word[8]);
        taken.set(334, 16, word[10] >> 16);
        taken.set(302, 32, word[9]);
        taken.set(286, 16, word[10] & 0xFFFF);
        taken.set(278, 8, word[11] >> 8 & 0xFF);
        taken.set(262, 16, word[11] >> 16);
        taken.set(256, 6, word[11] & 0x3F);
        for (int index = 0; index < 8; ++index)
            taken.set(32 * index, 32, word[index]);
        sample(taken);
    }
    if (reserved)
        log().fail("record_stream", std::string(names[kind]) + " record with reserved bits set");
    static const bool tracing = std::getenv("TB_TRACE") != nullptr;
    if (tracing)
        std::printf("  trace %.3f record %s\n", simulation().now_us(), names[kind]);
    ++records_seen[size_t(kind)];
    stream_records.push_back(StreamRecord{probe_epoch_, uint32_t(kind),
                                          std::vector<uint32_t>(record_packet_.begin() + 1, record_packet_.end()),
                                          simulation().now()});
    record_packet_.clear();
}

// ----------------------------------------------------------------------------
// Levels
// ----------------------------------------------------------------------------
void Scoreboard::levels(bool core_reset_now, int port_down_now, int bank_down_now, int bank_ready_now,
                        int sram_reset_now, const uint32_t* drop_words)
{
    Time time = simulation().now();
    if (core_reset_now && !core_reset) {
        feed_.push_back(Feed{Feed::core_reset, 0, nullptr, 0, time});
        for (int port = 0; port < port_count; ++port) {
            ++generation_[port];
            seq_restart_[port] = true;
        }
        for (int bank = 0; bank < 2; ++bank) {
            replay_[bank]->link_reset(false);
            manager_requests_[bank].clear();
        }
        compares_.clear();
        for (auto& totals : port_totals)
            totals = PortTotals{};
        skipped_drops_.fill(0);
        drops_accumulated.fill(0);
        drops_since_up.fill(0);
        drop_base_due_.fill(true);
        port_gen_.fill(0);
        in_progress.fill(0);
        if (!record_packet_.empty() || record_resync_)
            ++records_cut;
        record_packet_.clear();
        record_resync_ = false;
        ++probe_epoch_;
        last_core_reset = time;
        now = 0;
    }
    for (int port = 0; port < port_count; ++port) {
        bool was_down = port_down >> port & 1, is_down = port_down_now >> port & 1;
        if (is_down && !was_down) {
            down_intervals_[port].emplace_back(time, 0);
            in_progress[port] = 0;
            if (keys_seen > 0)
                ++downs_after_start[port];
        }
        if (!is_down && was_down && !down_intervals_[port].empty())
            down_intervals_[port].back().second = time;
    }
    for (int port = 0; port < port_count; ++port)
        if ((port_down_now >> port & 1) && !(port_down >> port & 1)) {
            early_windows_[port].clear();
            early_tails_[port].clear();
        }
    for (int port = 0; port < port_count; ++port)
        if ((port_down_now >> port & 1) && !(port_down >> port & 1) && !core_reset_now) {
            ++generation_[port];
            seq_restart_[port] = true;
            feed_.push_back(Feed{Feed::port_down, port, nullptr, 0, time});
        }
    // An SRAM-domain reset loses every request accepted until the core side
    // of the request FIFO goes down, which it may do a few cycles later
    for (int bank = 0; bank < 2; ++bank) {
        if ((sram_reset_now >> bank & 1) && !(sram_reset >> bank & 1))
            sram_reset_pending_[bank] = true;
        bool link_down = (bank_down_now >> bank & 1) != 0;
        if (sram_reset_pending_[bank] && link_down) {
            sram_reset_pending_[bank] = false;
            replay_[bank]->link_reset(true);
            manager_requests_[bank].clear();
            bank_resets_.emplace_back(time, bank);
            feed_.push_back(Feed{Feed::bank_reset, 0, nullptr, bank, time});
            model_bank_down_[size_t(bank)] = true;
        } else if (!link_down && model_bank_down_[size_t(bank)]) {
            model_bank_down_[size_t(bank)] = false;
            bank_ups_.emplace_back(time, bank);
            feed_.push_back(Feed{Feed::bank_up, 0, nullptr, bank, time});
        }
    }
    if (!core_reset_now && core_reset && keys_seen > 0)
        core_reset_end = time;
    for (int port = 0; port < port_count; ++port)
        if (!(port_down_now >> port & 1) && (port_down >> port & 1) && keys_seen > 0)
            port_up_time[port] = time;
    int port_down_before = port_down;
    core_reset = core_reset_now;
    port_down  = port_down_now;
    bank_down  = bank_down_now;
    bank_ready = bank_ready_now;
    sram_reset = sram_reset_now;
    // After a core reset the drop count is taken as a base once the port's
    // crossing is up again
    for (int port = 0; port < port_count; ++port) {
        int bit = 16 * port;
        uint16_t value = uint16_t((drop_words[bit / 32] >> (bit % 32)) & 0xFFFF);
        uint16_t delta = uint16_t(value - drops[port]);
        bool counted = !drop_base_due_[size_t(port)];
        if (counted)
            drops_since_up[size_t(port)] += delta;
        if (counted || (!split_build && !core_reset_now))
            drops_accumulated[size_t(port)] += delta;
        drops[port] = value;
        bool came_up = (port_down_before >> port & 1) && !(port_down_now >> port & 1);
        if (drop_base_due_[size_t(port)] && came_up) {
            drop_base_due_[size_t(port)] = false;
            drops_at_up[size_t(port)] = value;
        }
    }
}

void Scoreboard::pins(int relay_pins, int tx_ctl, int txd, int phy_reset_n)
{
    if (relay_pins != relay) {
        relay_changes.emplace_back(simulation().now(), relay_pins);
        relay = relay_pins;
    }
    if (!pins_checked)
        return;
    int want_relay = variant == 0 ? 7 : 0;
    // An armed watchdog drives the three relays together
    if (variant == 1 && relay_armed && relay_pins == 7)
        want_relay = 7;
    if (inject == "pins" && !injected) {
        injected = true;
        want_relay = relay_pins ^ 1;
    }
    // Each wrong state is reported once, when the pins enter it
    std::string problem;
    if (relay_pins != want_relay)
        problem += "RELAY " + std::to_string(relay_pins) + ", expected " + std::to_string(want_relay) + ". ";
    bool forwarding = variant == 1 && has_unit(unit::forwarder);
    if (tx_ctl != 0 && !forwarding)
        problem += "TX_CTL " + hex(uint64_t(tx_ctl), 2) + " while nothing is forwarded. ";
    if (variant == 0 && txd != 0)
        problem += "TXD " + hex(uint64_t(txd), 6) + " not zero in the tap. ";
    // PHY_RESET_N stays low for 13.5 ms after both PLLs first lock
    if (phy_reset_n && simulation().now() < 13 * ms)
        problem += "PHY_RESET_N high before 13.5 ms after lock. ";
    if (!problem.empty() && problem != last_pin_problem_)
        log().fail("pins", problem);
    last_pin_problem_ = problem;
}

void Scoreboard::manager_bus(int address, bool write)
{
    if (core_reset_end != 0) {
        char text[120];
        std::snprintf(text, sizeof text, "first manager register access (%s %s) %.0f ns after core reset release",
                      write ? "write" : "read", hex(uint64_t(address), 4).c_str(),
                      double(simulation().now() - core_reset_end) / double(ns));
        first_accesses.push_back(text);
        core_reset_end = 0;
    }
}

void Scoreboard::core_cycle()
{
    ++core_cycles;
    if ((core_cycles & 63) == 0 && !feed_.empty())
        feed(false);
}

// ============================================================================
// Reference model, fed behind the probe
// ============================================================================
// The sequential model runs each record through at once. It is fed a key
// only once the probe's verdict for that frame is known, so a verdict that
// depends on events the model does not see (pending table full, bank
// initializing, a bank reset) is recognized first.
bool Scoreboard::explain_unclassified(const Frame& frame) const
{
    HashSplit split = split_hash(frame.key.hash, bucket_bits());
    Time end = frame.verdict_seen ? frame.verdict_time : simulation().now();
    for (const Lookup& lookup : lookups_)
        if (lookup.time >= frame.key_time && lookup.time <= end && lookup.bank == split.bank &&
            lookup.bucket == split.bucket && lookup.signature == split.signature &&
            (lookup.flags & (flags::pending_full | flags::initializing)))
            return true;
    for (const auto& [time, bank] : bank_resets_)
        if (bank == split.bank && time >= frame.key_time && time <= end)
            return true;
    for (const auto& [time, bank] : bank_ups_)
        if (bank == split.bank && time >= frame.key_time && time <= end)
            return true;
    return false;
}

void Scoreboard::feed(bool force)
{
    Time now_time = simulation().now();
    while (!feed_.empty()) {
        const Feed& entry = feed_.front();
        if (entry.kind == Feed::key && !force) {
            const Frame& frame = *entry.frame;
            bool ready = frame.verdict_seen || now_time > entry.time + model_lag ||
                         frame.generation != generation_[frame.port];
            if (!ready)
                break;
        }
        // A parked frame's window waits for the probe's comparator result,
        // which tells the slot contents it was compared with
        if (entry.kind == Feed::window && !force) {
            const Frame& frame = *entry.frame;
            bool compared_later = frame.verdict_seen && frame.verdict_class == 2 && frame.window.window_bytes > 0 &&
                                  !frame.model_skip && frame.compare_config < 0;
            if (compared_later && now_time <= entry.time + model_lag && frame.generation == generation_[frame.port])
                break;
        }
        Feed copy = entry;
        feed_.pop_front();
        feed_one(copy);
    }
}

void Scoreboard::feed_one(const Feed& entry)
{
    FlowManager& model = *manager_;
    try {
        switch (entry.kind) {
        case Feed::key: {
            Frame& frame = *entry.frame;
            // A frame in progress when its port went down gets no verdict
            // from the probe, and so none from the model
            if (!frame.verdict_seen && frame.generation != generation_[frame.port]) {
                frame.model_skip = true;
                return;
            }
            if (frame.key.lookup) {
                HashSplit split = split_hash(frame.key.hash, bucket_bits());
                Bank& bank = model.bank(split.bank);
                if (frame.verdict_seen && frame.verdict_class == 3 && explain_unclassified(frame)) {
                    frame.model_skip = true;
                    ++explained_unclassified;
                    return;
                }
                if (bank.initializing() && frame.verdict_seen && (frame.verdict_class == 1 || frame.verdict_class == 2))
                    bank.initialize();
            }
            frame.key_fed = true;
            static const bool tracing_key = std::getenv("TB_TRACE") != nullptr;
            if (tracing_key)
                std::printf("  trace %.3f model key %s\n", simulation().now_us(), frame.name().c_str());
            if (split_build)
                model.sequencer_key(frame.port, frame.key);
            else
                model.key(frame.port, frame.key);
            break;
        }
        case Feed::window: {
            Frame& frame = *entry.frame;
            if (frame.model_skip || !frame.key_fed)
                return;
            if (inject == "model" && !injected) {
                injected = true;
                WindowRecord stray = frame.window;
                stray.seq = uint8_t(stray.seq + 77);
                model.window(frame.port, stray);
            }
            // The comparator contents the probe used for this window, or
            // else those in force when the window arrived
            int config = frame.compare_config;
            if (config < 0)
                for (int index = 0; index < int(configs_.size()); ++index)
                    if (configs_[size_t(index)].end <= entry.time)
                        config = index;
            if (config >= 0 && config != model_config_) {
                model_comparator_ = configs_[size_t(config)].array;
                model_config_ = config;
            }
            static const bool tracing = std::getenv("TB_TRACE") != nullptr;
            if (tracing)
                std::printf("  trace %.3f model window %s config %d\n", simulation().now_us(), frame.name().c_str(),
                            config);
            frame.window_fed = true;
            model.window(frame.port, frame.window);
            break;
        }
        case Feed::tail: {
            Frame& frame = *entry.frame;
            if (frame.model_skip) {
                if (frame.verdict_seen) {
                    adjustments_.add(frame.port, uint8_t(frame.verdict_app), frame.tail.frame_length);
                    ++stat_balance_[{model_epoch_, frame.port, frame.verdict_app, frame.tail.frame_length}];
                }
                return;
            }
            if (!frame.key_fed)
                return;
            frame.tail_fed = true;
            static const bool tracing_tail = std::getenv("TB_TRACE") != nullptr;
            if (tracing_tail)
                std::printf("  trace %.3f model tail %s\n", simulation().now_us(), frame.name().c_str());
            model.tail(frame.port, frame.tail);
            break;
        }
        case Feed::port_down:
            model.port_down(entry.port);
            break;
        case Feed::core_reset:
            model.core_reset();
            adjustments_.clear();
            ++model_epoch_;
            break;
        case Feed::bank_reset:
            model.bank_down(entry.value);
            break;
        case Feed::tick:
            serve_model();
            while (model.now() != uint8_t(entry.value))
                if (!model.tick()) {
                    log().fail("model", "the model refused a tick");
                    break;
                }
            break;
        case Feed::theta:
            model.set_theta(uint8_t(entry.value));
            break;
        case Feed::front_key: {
            const Frame& frame = *entry.frame;
            if (frame.model_skip || !frame.key_fed)
                return;
            int seq = entry.value & 0xFF, gen = entry.value >> 8;
            if (inject == "front_offer" && !injected) {
                injected = true;
                seq ^= 0x80;
            }
            if (!model.front_key(entry.port, uint8_t(seq), gen))
                log().fail("model", frame.name() + ": taken by its bank front with gen " + std::to_string(gen) +
                                        ", and the model offers no such key");
            break;
        }
        case Feed::front_end: {
            if (entry.frame && (entry.frame->model_skip || !entry.frame->key_fed))
                return;
            int seq = entry.value & 0xFF, kind = entry.value >> 8 & 3, bank = entry.value >> 12;
            if (inject == "front_end" && !injected && kind < 2) {
                injected = true;
                kind ^= 1;
            }
            bool taken = model.front_end(bank, entry.port, EndKind(kind), uint8_t(seq));
            if (!taken && kind == 2) {
                // a port reset the testbench did not see as one, such as a
                // crossing still down after a core reset
                model.port_down(entry.port);
                taken = model.front_end(bank, entry.port, EndKind(kind), uint8_t(seq));
            }
            static const char* end_kinds[3] = {"insert", "release", "port reset"};
            if (!taken)
                log().fail("model", std::string("bank front ") + std::to_string(bank) + " took a " + end_kinds[kind] +
                                        " end of " + (entry.frame ? entry.frame->name()
                                                                  : "port " + std::to_string(entry.port)) +
                                        " that the model has not made");
            break;
        }
        case Feed::bank_up:
            model.bank_up(entry.value);
            break;
        }
        serve_model();
    } catch (const std::exception& error) {
        static const char* kinds[] = {"key", "window", "tail", "port down", "core reset", "bank reset", "tick", "theta",
                                      "front key", "front end", "bank up"};
        log().fail("model", std::string("reference model refused the ") + kinds[entry.kind] +
                                (entry.frame ? " of " + entry.frame->name() : std::string()) + ": " + error.what());
    }
    collect_model();
}

// The model's lookups see the bucket as the probe's lookup of the same frame
// saw it, so the order in which the bank served flows of one bucket decides
// hits and misses as it did in the probe. A hash has at most one lookup
// outstanding, so the probe's lookup of the frame is the one the bank served
// between the frame's request and its result at the manager's ports. A frame
// that had no lookup of its own in the probe sees the model bank as it is.
void Scoreboard::apply_snapshot(int bank, uint32_t bucket, uint32_t signature)
{
    int port = 0;
    uint8_t seq = 0;
    if (!manager_->lookup_owner(bank, port, seq))
        return;
    Frame* owner = frame_for_verdict(port, seq, true);
    if (!owner || owner->request_time == 0)
        return;
    auto found = replay_[bank]->snapshots.find({bucket, signature});
    if (found == replay_[bank]->snapshots.end())
        return;
    Time end = owner->response_time ? owner->response_time : simulation().now();
    auto& list = found->second;
    for (auto snapshot = list.begin(); snapshot != list.end(); ++snapshot)
        if (snapshot->time >= owner->request_time && snapshot->time <= end) {
            for (int word = 0; word < words_per_bucket; ++word)
                manager_->bank(bank).set_word(word_address(bucket, word), snapshot->words[size_t(word)]);
            list.erase(snapshot);
            return;
        }
}

void Scoreboard::serve_model()
{
    FlowManager& model = *manager_;
    for (bool served = true; served;) {
        served = false;
        for (int bank = 0; bank < 2; ++bank)
            while (model.queued(bank) > 0) {
                const Request& front = model.front(bank);
                if (front.op == RequestOp::lookup)
                    apply_snapshot(bank, front.bucket, front.signature);
                model.serve(bank);
                served = true;
            }
    }
    while (model.sweep_step(0) || model.sweep_step(1)) {
    }
}

void Scoreboard::collect_model()
{
    ManagerOutputs& outputs = manager_->outputs();
    for (const Verdict& verdict : outputs.verdicts) {
        Frame* frame = frame_for_verdict(verdict.port, verdict.seq, true);
        if (!frame) {
            log().fail("model", "model verdict for port " + std::to_string(verdict.port) + " seq " +
                                    std::to_string(verdict.seq) + " matches no frame");
            continue;
        }
        frame->model_verdict = true;
        frame->model_class = int(verdict.verdict_class);
        frame->model_app = verdict.app;
        static const bool tracing = std::getenv("TB_TRACE") != nullptr;
        if (tracing)
            std::printf("  trace %.3f model verdict port %d seq %d class %d app %d (config %d)\n",
                        simulation().now_us(), verdict.port, verdict.seq, int(verdict.verdict_class), verdict.app,
                        model_config_);
        if (frame->verdict_seen)
            compare_verdict(*frame);
    }
    for (const StatUpdate& update : outputs.stat_updates)
        ++stat_balance_[{model_epoch_, update.port, update.app, update.bytes}];

    // The inline unit's sequencers make no flow-start or sample records, but
    // its fronts send flow ends into the same stream
    bool events = !(split_build && variant == 1);
    for (const FlowStart& start : outputs.flow_starts)
        if (events)
            flow_starts_expected_.insert(std::to_string(model_epoch_) + " " + start.pack().hex());
    for (const Sample& sample : outputs.samples)
        if (events)
            samples_expected_.insert(std::to_string(model_epoch_) + " " + sample.pack().hex());
    for (const FlowEnd& end : outputs.flow_ends)
        flow_ends_expected_.insert(std::to_string(model_epoch_) + " " + end.pack().hex());
    outputs.clear();
}

// ============================================================================
// End of a case
// ============================================================================
void Scoreboard::settle()
{
    feed(true);
}

void Scoreboard::check_frames()
{
    // Every key and end the model offered must have reached its front
    if (split_build && inject == "model_offer" && !injected) {
        injected = true;
        KeyRecord stray;
        stray.seq = 200;
        stray.lookup = true;
        manager_->sequencer_key(0, stray);
    }
    if (split_build)
        for (int port = 0; port < port_count; ++port) {
            const FlowManager& model = *manager_;
            for (const KeyOffer& offer : model.key_offers(port))
                if (offer.gen == model.generation(port))
                    log().fail("model", "port " + std::to_string(port) + " seq " + std::to_string(offer.seq) +
                                            ": the model's key offer never reached bank front " +
                                            std::to_string(offer.bank));
            for (const EndOffer& end : model.end_offers(port))
                if (end.gen == model.generation(port))
                    log().fail("model", "port " + std::to_string(port) + " seq " + std::to_string(end.seq) +
                                            ": the model's end of kind " + std::to_string(int(end.kind)) +
                                            " never reached bank front " + std::to_string(end.bank));
        }

    for (int port = 0; port < port_count; ++port) {
        for (const WindowRecord& record : early_windows_[port])
            log().fail("record_window", "port " + std::to_string(port) + " window seq " + std::to_string(record.seq) +
                                            " never followed by its key");
        for (const TailRecord& record : early_tails_[port])
            log().fail("record_tail", "port " + std::to_string(port) + " tail seq " + std::to_string(record.seq) +
                                          " never followed by its key");
    }
    for (int port = 0; port < port_count; ++port) {
        const std::vector<int>& cut = phy(port).cut_frames;
        for (Frame& frame : frames_[port]) {
            bool was_cut = std::find(cut.begin(), cut.end(), frame.id) != cut.end();
            bool reset_hit = frame.generation != generation_[port] || frame.verdict_optional;
            if (!frame.key_seen) {
                // Frames after the last key: dropped at intake unless a
                // cut or a reset explains them
                if (!frame.skipped && size_t(frame.index) >= key_cursor_[port]) {
                    frame.skipped = true;
                    if (was_cut)
                        ++lost_to_reset;
                    else if (lost_in_reset(port, frame.id)) {
                        ++lost_to_reset;
                        ++ambiguous[port];
                    } else {
                        ++skipped_drops_[port];
                        if (first_missing[port].empty())
                            first_missing[port] = frame.name();
                    }
                }
                continue;
            }
            if (!was_cut && !reset_hit) {
                if (!frame.window_seen)
                    log().fail("record_window", frame.name() + ": no window record");
                if (!frame.tail_seen)
                    log().fail("record_tail", frame.name() + ": no tail record");
            }
            if (!frame.verdict_seen) {
                if (!reset_hit && !was_cut && !frame.model_skip)
                    log().fail("verdict", frame.name() + ": no verdict (expected " +
                                              verdict_text(frame.model_class, frame.model_app) + ")");
                else
                    ++optional_verdicts;
                continue;
            }
            if (frame.model_skip)
                continue;
            if (!frame.model_verdict && !reset_hit)
                log().fail("verdict", frame.name() + ": got " + verdict_text(frame.verdict_class, frame.verdict_app) +
                                          ", the model released no verdict");
        }
    }
}

void Scoreboard::check_statistics_stream()
{
    if (inject == "stream" && !injected) {
        injected = true;
        ++stat_balance_[{probe_epoch_, 0, 0, 64}];
    }
    if (inject == "flow_start" && !injected) {
        injected = true;
        flow_starts_expected_.insert(std::to_string(probe_epoch_) + " planted");
    }
    if (inject == "flow_end" && !injected) {
        injected = true;
        flow_ends_expected_.insert(std::to_string(probe_epoch_) + " planted");
    }
    int reported = 0;
    // Updates of frames in progress at a core reset may be lost, so only
    // the epoch after the last one is held to the model
    for (const auto& [key, balance] : stat_balance_) {
        auto [epoch, port, app, bytes] = key;
        if (balance == 0 || epoch != probe_epoch_)
            continue;
        if (reported++ < 10)
            log().fail("statistics", "update (port " + std::to_string(port) + ", app " + std::to_string(app) +
                                         ", " + std::to_string(bytes) + " bytes) " +
                                         (balance > 0 ? "missing " : "unexpected ") + std::to_string(std::abs(balance)) +
                                         " time(s)");
    }
    auto last_epoch = [&](const std::multiset<std::string>& all) {
        std::multiset<std::string> kept;
        std::string prefix = std::to_string(probe_epoch_) + " ";
        for (const std::string& entry : all)
            if (entry.compare(0, prefix.size(), prefix) == 0)
                kept.insert(entry);
        return kept;
    };
    // A record whose sequencer still held the previous one is dropped and
    // counted as a tap event drop, so the records missing must equal that
    // count and none may be extra
    struct Difference { std::vector<std::string> extra, missing; size_t seen = 0, expected = 0; };
    auto difference = [](const std::multiset<std::string>& seen, const std::multiset<std::string>& expected) {
        Difference result;
        std::set_difference(seen.begin(), seen.end(), expected.begin(), expected.end(), std::back_inserter(result.extra));
        std::set_difference(expected.begin(), expected.end(), seen.begin(), seen.end(),
                            std::back_inserter(result.missing));
        result.seen = seen.size();
        result.expected = expected.size();
        return result;
    };
    Difference starts = difference(last_epoch(flow_starts_seen_), last_epoch(flow_starts_expected_));
    Difference samples = difference(last_epoch(samples_seen_), last_epoch(samples_expected_));
    size_t missing = starts.missing.size() + samples.missing.size();
    bool counted = starts.extra.empty() && samples.extra.empty() && missing == event_drops;
    if (counted && missing > 0)
        log().note(std::to_string(starts.missing.size()) + " flow-start and " + std::to_string(samples.missing.size()) +
                   " sample records missing, as many as the tap event drops counted");
    auto report = [&](const char* check, const Difference& found) {
        if (counted || (found.extra.empty() && found.missing.empty()))
            return;
        log().fail(check, std::to_string(found.seen) + " events, model " + std::to_string(found.expected) + ": " +
                              std::to_string(found.extra.size()) + " not in the model (first " +
                              (found.extra.empty() ? std::string("none") : found.extra.front()) + "), " +
                              std::to_string(found.missing.size()) + " missing (first " +
                              (found.missing.empty() ? std::string("none") : found.missing.front()) + "), " +
                              std::to_string(event_drops) + " tap event drops counted");
    };
    report("flow_start", starts);
    report("sample", samples);
    if (!counted && missing == 0 && starts.extra.empty() && samples.extra.empty())
        log().fail("flow_start", "no flow-start or sample record missing, but " + std::to_string(event_drops) +
                                     " tap event drops counted");

    // A front holds a flow end until the stream takes it, so none may be missing
    Difference ends = difference(last_epoch(flow_ends_seen_), last_epoch(flow_ends_expected_));
    if (!ends.extra.empty() || !ends.missing.empty())
        log().fail("flow_end", std::to_string(ends.seen) + " flow ends, model " + std::to_string(ends.expected) + ": " +
                                   std::to_string(ends.extra.size()) + " not in the model (first " +
                                   (ends.extra.empty() ? std::string("none") : ends.extra.front()) + "), " +
                                   std::to_string(ends.missing.size()) + " missing (first " +
                                   (ends.missing.empty() ? std::string("none") : ends.missing.front()) + ")");
    log().note("record stream: " + std::to_string(record_words) + " words, " + std::to_string(records_seen[1]) +
               " flow starts, " + std::to_string(records_seen[2]) + " flow ends, " + std::to_string(records_seen[3]) +
               " samples, " + std::to_string(records_cut) + " cut by a core reset; model of the last epoch " +
               std::to_string(starts.expected) + ", " + std::to_string(ends.expected) + ", " +
               std::to_string(samples.expected));
}

Scoreboard::Counts Scoreboard::expected_count(int port, int app) const
{
    constexpr uint64_t mask = (uint64_t(1) << 48) - 1;
    const Statistics& model = manager_->statistics();
    Counts counts;
    counts.packets = (model.packets(port, uint8_t(app)) + adjustments_.packets(port, uint8_t(app))) & mask;
    counts.bytes   = (model.bytes(port, uint8_t(app)) + adjustments_.bytes(port, uint8_t(app))) & mask;
    return counts;
}

std::vector<std::pair<int, int>> Scoreboard::statistics_pairs() const
{
    std::vector<std::pair<int, int>> pairs;
    for (int port = 0; port < port_count; ++port)
        for (int app = 0; app < 256; ++app)
            if (app == 0 || app == 255 || expected_count(port, app).packets != 0)
                pairs.emplace_back(port, app);
    return pairs;
}

void Scoreboard::check_image(int bank)
{
    BankReplay& replay = *replay_[bank];
    replay.finish();
    if (replay.bank.initializing() && (bank_ready >> bank & 1))
        replay.bank.initialize();
    if (inject == "image" && !injected) {
        injected = true;
        SramWord word = sram_peek(bank, word_address(5, 4));
        sram_poke(bank, word_address(5, 4), word.value ^ 0x200, word.written);
    }
    int reported = 0, differences = 0;
    for (uint32_t bucket = 0; bucket < replay.bank.buckets(); ++bucket)
        for (int word = 0; word < 8; ++word) {
            uint32_t address = word_address(bucket, word);
            SramWord seen = sram_peek(bank, address);
            std::string problem;
            if (word >= words_per_bucket) {
                if (seen.written)
                    problem = "written, but no bucket uses word " + std::to_string(word);
            } else {
                bool model_written = replay.bank.written(address) || replay.resynced.count(address);
                uint64_t want = replay.bank.word(address);
                if (model_written && seen.written != 0xF)
                    problem = "never written, expected " + hex(want, 9);
                else if (!model_written && seen.written)
                    problem = "written with " + hex(seen.value, 9) + ", model never wrote it";
                else if (model_written && seen.value != want)
                    problem = hex(seen.value, 9) + ", expected " + hex(want, 9);
            }
            if (!problem.empty()) {
                ++differences;
                if (reported++ < 12)
                    log().fail("sram_image", std::string(bank ? "SRAM B" : "SRAM A") + " bucket " + hex(bucket, 4) +
                                                 " word " + std::to_string(word) + ": " + problem);
            }
        }

    // A small table leaves the rest of the SRAM untouched
    constexpr uint32_t sram_words = 1u << 18;
    if (inject == "image_outside" && !injected && replay.bank.address_count() < sram_words) {
        injected = true;
        sram_poke(bank, sram_words - 8, 0x123456789ull, 0xF);
    }
    for (uint32_t address = replay.bank.address_count(); address < sram_words; ++address) {
        SramWord seen = sram_peek(bank, address);
        if (!seen.written)
            continue;
        ++differences;
        if (reported++ < 12)
            log().fail("sram_image", std::string(bank ? "SRAM B" : "SRAM A") + " address " + hex(address, 5) +
                                         " outside the " + std::to_string(replay.bank.buckets()) +
                                         " buckets written with " + hex(seen.value, 9));
    }
    if (differences > 12)
        log().fail("sram_image", std::to_string(differences) + " words differ in all");
}

}  // namespace tb
