// ============================================================================
// manager.cpp  Sequential model of the flow manager
// ============================================================================
#include "ribbonfish/manager.hpp"

#include <algorithm>
#include <deque>
#include <list>
#include <stdexcept>
#include <string>

namespace ribbonfish {

// ----------------------------------------------------------------------------
// Records and statistics
// ----------------------------------------------------------------------------
bool Verdict::operator==(const Verdict& other) const
{
    return port == other.port && seq == other.seq && verdict_class == other.verdict_class && app == other.app;
}

namespace {

void pack_tuple(Bits& bits, int lsb, const FlowKey& key)
{
    bits.set(lsb + 72, 32, key.lo_address);
    bits.set(lsb + 56, 16, key.lo_port);
    bits.set(lsb + 24, 32, key.hi_address);
    bits.set(lsb + 8, 16, key.hi_port);
    bits.set(lsb, 8, key.protocol);
}

}  // namespace

Bits FlowStart::pack() const
{
    Bits bits(164);
    bits.set(161, 3, uint64_t(port));
    bits.set(160, 1, key.reverse);
    pack_tuple(bits, 56, key);
    bits.set(55, 1, uint64_t(bank));
    bits.set(40, 15, bucket);
    bits.set(8, 32, signature);
    bits.set(0, 8, app);
    return bits;
}

Bits FlowEnd::pack() const
{
    Bits bits(66);
    bits.set(65, 1, uint64_t(bank));
    bits.set(50, 15, bucket);
    bits.set(18, 32, signature);
    bits.set(10, 8, app);
    bits.set(2, 8, timestamp);
    bits.set(0, 2, uint8_t(reason));
    return bits;
}

Bits Sample::pack() const
{
    Bits bits(386);
    bits.set(383, 3, uint64_t(port));
    bits.set(382, 1, key.reverse);
    pack_tuple(bits, 278, key);
    bits.set(262, 16, payload_length);
    bits.set(256, 6, window_bytes);
    for (int i = 0; i < window_size; i++)
        bits.set(8 * i, 8, window[i]);
    return bits;
}

Statistics::Statistics(int ports) : ports_(ports), packets_(size_t(ports) * 256, 0), bytes_(size_t(ports) * 256, 0) {}

void Statistics::add(int port, uint8_t app, uint16_t bytes)
{
    constexpr uint64_t mask = (uint64_t(1) << 48) - 1;
    size_t at = index(port, app);
    packets_[at] = (packets_[at] + 1) & mask;
    bytes_[at] = (bytes_[at] + bytes) & mask;
}

void Statistics::clear()
{
    std::fill(packets_.begin(), packets_.end(), 0);
    std::fill(bytes_.begin(), bytes_.end(), 0);
}

void ManagerOutputs::clear()
{
    verdicts.clear();
    stat_updates.clear();
    flow_starts.clear();
    flow_ends.clear();
    samples.clear();
}

// ----------------------------------------------------------------------------
// Manager state
// ----------------------------------------------------------------------------
struct FlowManager::State {
    // Frame in a port sequencer's ring
    enum class Stage { offered, asked, parked, matched, inserting, finished };

    struct Frame {
        int          port = 0;
        KeyRecord    key;
        HashSplit    hash;
        WindowRecord window;
        TailRecord   tail;
        bool    has_window = false;
        bool    has_tail = false;
        bool    has_verdict = false;
        bool    counted = false;
        bool    done = false;
        Stage   stage = Stage::finished;
        int     tag = -1;           // entry of its bank front after a parked answer
        uint8_t verdict_app = 0;
        MatchResult match;
    };
    using FrameList = std::list<Frame>;
    using FrameRef = FrameList::iterator;

    struct Sequencer {
        FrameList frames;
        int gen = 0;
        int resets_pending = 0;      // fronts yet to answer reset done
        std::deque<KeyOffer> keys;
        std::deque<EndOffer> ends;
    };

    // Answer of a bank front to a sequencer
    enum class AnswerKind { hit, parked, unclassified, inserted, reset_done };
    struct Answer {
        AnswerKind kind = AnswerKind::hit;
        int     bank = 0;
        int     gen = 0;
        uint8_t seq = 0;
        int     tag = 0;
        uint8_t app = 0;
        bool    created = false;
    };

    // Key as a bank front holds it: its owner or a waiting key
    struct Holder {
        int     port = 0;
        int     gen = 0;
        uint8_t seq = 0;
        bool operator==(const Holder& other) const { return port == other.port && gen == other.gen && seq == other.seq; }
    };

    enum class Phase { lookup, parked, inserting };

    struct Entry {
        bool      valid = false;
        HashSplit hash;
        bool      has_owner = false;
        Holder    owner;
        std::deque<Holder> waiting;
        Phase     phase = Phase::lookup;
        bool      orphan = false;         // lookup outstanding, owner's port reset
        bool      answer_insert = false;  // the owner awaits its inserted answer
        int       pending = 0;
        uint8_t   app = 0;
    };

    // A request a front sent, with the entry its response resolves
    struct Sent {
        Request  request;
        uint64_t serial = 0;
        int      tag = -1;            // -1: no entry (cancel, sweep start)
    };

    struct Front {
        std::array<Entry, in_progress_entries> entries;
        std::array<int, 8> gen = {};
        int      waiting = 0;
        uint8_t  epoch = 0;
        bool     down = false;
        bool     sweep_busy = false;
        std::deque<Sent> queue;
    };

    State(FlowManager& manager, const ComparatorArray& comparator, int ports)
        : manager(manager), comparator(comparator), ports(ports), sequencers(size_t(ports)),
          statistics(ports), port_counters(size_t(ports))
    {
    }

    FlowManager& manager;
    const ComparatorArray& comparator;
    int ports;
    uint8_t theta = 6;
    uint8_t now = 0;
    bool caller_ends = false;
    std::vector<Sequencer> sequencers;
    std::array<Front, 2> fronts;
    uint64_t next_serial = 1;
    std::deque<int> end_order;        // ports in the order their ends were made

    ManagerOutputs outputs;
    Statistics statistics;
    std::vector<PortCounters> port_counters;
    ManagerCounters counters;

    Bank& bank(int index) { return manager.bank(index); }

    // ------------------------------------------------------------------------
    // Sequencer: verdicts and retirement
    // ------------------------------------------------------------------------
    void release(FrameRef frame, VerdictClass verdict_class, uint8_t app)
    {
        if (frame->has_verdict)
            throw std::logic_error("second verdict for one frame");
        frame->has_verdict = true;
        frame->verdict_app = app;
        Verdict verdict;
        verdict.port = frame->port;
        verdict.seq = frame->key.seq;
        verdict.verdict_class = verdict_class;
        verdict.app = app;
        outputs.verdicts.push_back(verdict);
        counters.verdicts[int(verdict_class)]++;
        retire(frame);
    }

    void retire(FrameRef frame)
    {
        if (frame->has_verdict && frame->has_tail && !frame->counted) {
            frame->counted = true;
            StatUpdate update;
            update.port = frame->port;
            update.app = frame->verdict_app;
            update.bytes = frame->tail.frame_length;
            outputs.stat_updates.push_back(update);
            statistics.add(update.port, update.app, update.bytes);
        }
        if (frame->counted && frame->stage == Stage::finished)
            frame->done = true;
    }

    // Retired frames are erased only here, so no caller is left holding one
    void collect()
    {
        for (Sequencer& sequencer : sequencers)
            sequencer.frames.remove_if([](const Frame& frame) { return frame.done; });
    }

    // ------------------------------------------------------------------------
    // Sequencer: ends and classification
    // ------------------------------------------------------------------------
    void make_end(int port, int bank_index, EndKind kind, uint8_t seq, int tag, uint8_t app)
    {
        EndOffer end;
        end.bank = bank_index;
        end.kind = kind;
        end.gen = sequencers[size_t(port)].gen;
        end.port = port;
        end.seq = seq;
        end.tag = tag;
        end.app = app;
        sequencers[size_t(port)].ends.push_back(end);
        if (!caller_ends)
            end_order.push_back(port);
    }

    void end_frame(FrameRef frame, EndKind kind, uint8_t app)
    {
        make_end(frame->port, frame->hash.bank, kind, frame->key.seq, frame->tag, app);
        frame->stage = kind == EndKind::insert ? Stage::inserting : Stage::finished;
        retire(frame);
    }

    void classify(FrameRef frame)
    {
        if (frame->stage != Stage::parked || !frame->has_window)
            return;
        const WindowRecord& window = frame->window;
        if (window.window_bytes == 0) {
            counters.empty_windows++;
            end_frame(frame, EndKind::release, 0);
            return;
        }
        frame->match = comparator.match(window.window);
        if (!frame->match.match) {
            counters.no_matches++;
            Sample sample;
            sample.port = frame->port;
            sample.key = frame->key.flow_key();
            sample.payload_length = window.payload_length;
            sample.window_bytes = window.window_bytes;
            sample.window = window.window;
            outputs.samples.push_back(sample);
            end_frame(frame, EndKind::release, 0);
            return;
        }
        counters.matches++;
        frame->stage = Stage::matched;
        finish(frame);
    }

    void finish(FrameRef frame)
    {
        if (frame->stage != Stage::matched || !frame->has_tail)
            return;
        const TailRecord& tail = frame->tail;
        if (!tail.fcs_ok || tail.rx_error) {
            if (!tail.fcs_ok)
                counters.bad_fcs++;
            else
                counters.rx_error_cancels++;
            end_frame(frame, EndKind::release, 0);
            return;
        }
        end_frame(frame, EndKind::insert, frame->match.app);
    }

    // ------------------------------------------------------------------------
    // Sequencer: answers
    // ------------------------------------------------------------------------
    FrameRef find_frame(int port, uint8_t seq, Stage stage)
    {
        FrameList& list = sequencers[size_t(port)].frames;
        for (FrameRef frame = list.begin(); frame != list.end(); ++frame)
            if (!frame->done && frame->key.seq == seq && frame->stage == stage)
                return frame;
        return list.end();
    }

    void answer(int port, const Answer& answer)
    {
        Sequencer& sequencer = sequencers[size_t(port)];
        if (answer.gen != sequencer.gen) {
            counters.unexpected++;
            return;
        }
        if (answer.kind == AnswerKind::reset_done) {
            if (sequencer.resets_pending == 0)
                counters.unexpected++;
            else
                sequencer.resets_pending--;
            return;
        }
        Stage expected = answer.kind == AnswerKind::inserted ? Stage::inserting : Stage::asked;
        FrameRef frame = find_frame(port, answer.seq, expected);
        if (frame == sequencer.frames.end()) {
            counters.unexpected++;
            return;
        }
        switch (answer.kind) {
        case AnswerKind::hit:
            frame->stage = Stage::finished;
            release(frame, VerdictClass::hit, answer.app);
            break;
        case AnswerKind::unclassified:
            frame->stage = Stage::finished;
            release(frame, VerdictClass::unclassified, 0);
            break;
        case AnswerKind::parked:
            frame->stage = Stage::parked;
            frame->tag = answer.tag;
            release(frame, VerdictClass::miss, 0);
            classify(frame);
            break;
        case AnswerKind::inserted:
            if (answer.created) {
                FlowStart start;
                start.port = port;
                start.key = frame->key.flow_key();
                start.bank = frame->hash.bank;
                start.bucket = frame->hash.bucket;
                start.signature = frame->hash.signature;
                start.app = answer.app;
                outputs.flow_starts.push_back(start);
            }
            frame->stage = Stage::finished;
            retire(frame);
            break;
        case AnswerKind::reset_done:
            break;
        }
    }

    void answer_holder(int bank_index, const Holder& holder, AnswerKind kind, int tag = 0, uint8_t app = 0,
                       bool created = false)
    {
        Answer message;
        message.kind = kind;
        message.bank = bank_index;
        message.gen = holder.gen;
        message.seq = holder.seq;
        message.tag = tag;
        message.app = app;
        message.created = created;
        answer(holder.port, message);
    }

    // ------------------------------------------------------------------------
    // Bank front: requests
    // ------------------------------------------------------------------------
    void send(int bank_index, Request request, int tag)
    {
        Front& front = fronts[size_t(bank_index)];
        if (front.down)
            throw std::logic_error("request to a bank that is down");
        request.epoch = front.epoch;
        request.tag = uint8_t(tag < 0 ? 0 : tag);
        Sent sent;
        sent.request = request;
        sent.serial = next_serial++;
        sent.tag = tag;
        front.queue.push_back(sent);
    }

    void send_lookup(int bank_index, int tag)
    {
        Entry& entry = fronts[size_t(bank_index)].entries[size_t(tag)];
        entry.phase = Phase::lookup;
        send(bank_index, Request::lookup(entry.hash.bucket, entry.hash.signature, now, theta), tag);
        counters.lookups_sent++;
    }

    void send_cancel(int bank_index, int pending)
    {
        send(bank_index, Request::cancel(pending), -1);
        counters.cancels++;
    }

    // ------------------------------------------------------------------------
    // Bank front: ends of entries
    // ------------------------------------------------------------------------
    void free_entry(Entry& entry) { entry = Entry(); }

    // A hit or an inserted match answers every waiting key
    void end_resolved(int bank_index, int tag, uint8_t app)
    {
        Front& front = fronts[size_t(bank_index)];
        Entry& entry = front.entries[size_t(tag)];
        std::deque<Holder> waiting;
        waiting.swap(entry.waiting);
        front.waiting -= int(waiting.size());
        free_entry(entry);
        for (const Holder& holder : waiting)
            answer_holder(bank_index, holder, AnswerKind::hit, 0, app);
    }

    // No image parked: the first waiting key becomes the owner and is looked
    // up, or is answered unclassified while the bank is down
    void end_unclassified(int bank_index, int tag)
    {
        Front& front = fronts[size_t(bank_index)];
        Entry& entry = front.entries[size_t(tag)];
        entry.has_owner = false;
        entry.orphan = false;
        while (!entry.waiting.empty()) {
            Holder next = entry.waiting.front();
            entry.waiting.pop_front();
            front.waiting--;
            if (front.down) {
                answer_holder(bank_index, next, AnswerKind::unclassified);
                continue;
            }
            entry.has_owner = true;
            entry.owner = next;
            send_lookup(bank_index, tag);
            return;
        }
        free_entry(entry);
    }

    // Parked image without an insert: the first waiting key takes the entry
    // and its image over, or else the image is cancelled
    void end_released(int bank_index, int tag)
    {
        Front& front = fronts[size_t(bank_index)];
        Entry& entry = front.entries[size_t(tag)];
        entry.has_owner = false;
        if (!entry.waiting.empty()) {
            Holder next = entry.waiting.front();
            entry.waiting.pop_front();
            front.waiting--;
            entry.has_owner = true;
            entry.owner = next;
            counters.hand_overs++;
            answer_holder(bank_index, next, AnswerKind::parked, tag);
            return;
        }
        send_cancel(bank_index, entry.pending);
        free_entry(entry);
    }

    // ------------------------------------------------------------------------
    // Bank front: intake
    // ------------------------------------------------------------------------
    int entry_of(const Front& front, const HashSplit& hash) const
    {
        for (int tag = 0; tag < in_progress_entries; tag++)
            if (front.entries[size_t(tag)].valid && front.entries[size_t(tag)].hash == hash)
                return tag;
        return -1;
    }

    void take_key(const KeyOffer& offer)
    {
        Front& front = fronts[size_t(offer.bank)];
        Holder holder{offer.port, offer.gen, offer.seq};
        int free_tag = -1;
        for (int tag = 0; tag < in_progress_entries && free_tag < 0; tag++)
            if (!front.entries[size_t(tag)].valid)
                free_tag = tag;
        if (free_tag < 0 || front.waiting >= waiting_key_slots)
            throw std::logic_error("key taken by bank front " + std::to_string(offer.bank) + " with " +
                                   (free_tag < 0 ? "every in-progress entry" : "every waiting slot") + " in use");
        if (offer.gen != front.gen[size_t(offer.port)]) {
            counters.stale_keys++;
            return;
        }
        if (front.down) {
            answer_holder(offer.bank, holder, AnswerKind::unclassified);
            return;
        }
        int tag = entry_of(front, offer.hash);
        if (tag >= 0) {
            front.entries[size_t(tag)].waiting.push_back(holder);
            front.waiting++;
            counters.waiting_keys++;
            return;
        }
        Entry& entry = front.entries[size_t(free_tag)];
        entry = Entry();
        entry.valid = true;
        entry.hash = offer.hash;
        entry.has_owner = true;
        entry.owner = holder;
        send_lookup(offer.bank, free_tag);
    }

    void take_end(const EndOffer& end)
    {
        Front& front = fronts[size_t(end.bank)];
        if (end.kind == EndKind::port_reset) {
            reset_port(end.bank, end.port, end.gen);
            return;
        }
        if (end.kind != EndKind::insert && end.kind != EndKind::release) {
            counters.unexpected++;
            return;
        }
        Holder sender{end.port, end.gen, end.seq};
        Entry* entry = end.tag >= 0 && end.tag < in_progress_entries ? &front.entries[size_t(end.tag)] : nullptr;
        bool owned = entry && entry->valid && entry->has_owner && !entry->orphan && entry->owner == sender &&
                     entry->phase == Phase::parked;
        if (!owned) {
            counters.owner_mismatches++;
            counters.unexpected++;
            if (end.kind == EndKind::insert)
                answer_holder(end.bank, sender, AnswerKind::inserted);
            return;
        }
        if (end.kind == EndKind::insert) {
            entry->phase = Phase::inserting;
            entry->app = end.app;
            entry->answer_insert = true;
            send(end.bank, Request::insert(entry->pending, entry->hash.signature, end.app, now, theta), end.tag);
            counters.inserts++;
            return;
        }
        end_released(end.bank, end.tag);
    }

    void reset_port(int bank_index, int port, int gen)
    {
        Front& front = fronts[size_t(bank_index)];
        counters.port_resets++;
        front.gen[size_t(port)] = gen;
        for (Entry& entry : front.entries) {
            size_t before = entry.waiting.size();
            entry.waiting.erase(std::remove_if(entry.waiting.begin(), entry.waiting.end(),
                                               [port](const Holder& holder) { return holder.port == port; }),
                                entry.waiting.end());
            front.waiting -= int(before - entry.waiting.size());
        }
        for (int tag = 0; tag < in_progress_entries; tag++) {
            Entry& entry = front.entries[size_t(tag)];
            if (!entry.valid || !entry.has_owner || entry.owner.port != port)
                continue;
            switch (entry.phase) {
            case Phase::lookup:
                entry.has_owner = false;
                entry.orphan = true;
                break;
            case Phase::parked:
                end_released(bank_index, tag);
                break;
            case Phase::inserting:
                entry.answer_insert = false;
                break;
            }
        }
        answer_holder(bank_index, Holder{port, gen, 0}, AnswerKind::reset_done);
    }

    // ------------------------------------------------------------------------
    // Bank front: responses
    // ------------------------------------------------------------------------
    void process(int bank_index, const Sent& sent, const Response& response)
    {
        Front& front = fronts[size_t(bank_index)];
        if (response.epoch != front.epoch) {
            counters.stale++;
            return;
        }
        switch (response.kind) {
        case ResponseKind::flow_end: {
            FlowEnd end;
            end.bank = bank_index;
            end.bucket = response.bucket;
            end.signature = response.signature;
            end.app = response.app;
            end.timestamp = response.timestamp;
            end.reason = response.reason();
            outputs.flow_ends.push_back(end);
            if (end.reason == EndReason::eviction)
                counters.evictions++;
            return;
        }
        case ResponseKind::sweep_done:
            front.sweep_busy = false;
            return;
        case ResponseKind::lookup_result:
            lookup_result(bank_index, sent, response);
            return;
        case ResponseKind::insert_result:
            insert_result(bank_index, sent, response);
            return;
        }
    }

    Entry& entry_for(int bank_index, const Sent& sent, Phase phase, const char* what)
    {
        if (sent.tag < 0)
            throw std::logic_error(std::string(what) + " without an entry");
        Entry& entry = fronts[size_t(bank_index)].entries[size_t(sent.tag)];
        if (!entry.valid || entry.phase != phase)
            throw std::logic_error(std::string(what) + " for an entry not awaiting it");
        return entry;
    }

    void lookup_result(int bank_index, const Sent& sent, const Response& response)
    {
        Entry& entry = entry_for(bank_index, sent, Phase::lookup, "lookup result");
        int tag = sent.tag;
        if (entry.orphan) {
            if (response.flags & flags::hit)
                end_resolved(bank_index, tag, response.app);
            else {
                if (response.flags & flags::parked)
                    send_cancel(bank_index, response.pending);
                end_unclassified(bank_index, tag);
            }
            return;
        }
        Holder owner = entry.owner;
        if (response.flags & flags::hit) {
            answer_holder(bank_index, owner, AnswerKind::hit, 0, response.app);
            end_resolved(bank_index, tag, response.app);
        } else if (response.flags & flags::parked) {
            entry.phase = Phase::parked;
            entry.pending = response.pending;
            answer_holder(bank_index, owner, AnswerKind::parked, tag);
        } else {
            answer_holder(bank_index, owner, AnswerKind::unclassified);
            end_unclassified(bank_index, tag);
        }
    }

    void insert_result(int bank_index, const Sent& sent, const Response& response)
    {
        Entry& entry = entry_for(bank_index, sent, Phase::inserting, "insert result");
        bool created = (response.flags & flags::created) != 0;
        if (created)
            counters.created++;
        if (entry.answer_insert)
            answer_holder(bank_index, entry.owner, AnswerKind::inserted, sent.tag, entry.app, created);
        end_resolved(bank_index, sent.tag, entry.app);
    }

    // ------------------------------------------------------------------------
    // Ends and keys between the units
    // ------------------------------------------------------------------------
    // Ends made while an end is delivered are delivered in turn
    void pump()
    {
        if (caller_ends)
            return;
        while (!end_order.empty()) {
            int port = end_order.front();
            end_order.pop_front();
            std::deque<EndOffer>& ends = sequencers[size_t(port)].ends;
            if (ends.empty())
                continue;
            EndOffer end = ends.front();
            ends.pop_front();
            take_end(end);
        }
    }

    bool deliver_end(int bank_index, int port, const EndKind* kind, uint8_t seq)
    {
        Sequencer& sequencer = sequencers[size_t(port)];
        std::deque<EndOffer>& ends = sequencer.ends;
        auto fits = [&](const EndOffer& end) {
            return end.bank == bank_index &&
                   (!kind || (end.kind == *kind && (end.kind == EndKind::port_reset || end.seq == seq)));
        };
        auto found = std::find_if(ends.begin(), ends.end(), fits);
        if (found == ends.end())
            return false;
        for (auto ahead = ends.begin(); ahead != found; ++ahead)
            if (ahead->bank == bank_index && ahead->gen == sequencer.gen)
                return false;
        EndOffer end = *found;
        ends.erase(std::remove_if(ends.begin(), found, [&](const EndOffer& ahead) { return ahead.bank == bank_index; }),
                   found + 1);
        take_end(end);
        return true;
    }

    // Frame lookup by port order
    FrameRef next_without(int port, bool window_needed, uint8_t seq, const char* record)
    {
        FrameList& list = sequencers[size_t(port)].frames;
        for (FrameRef frame = list.begin(); frame != list.end(); ++frame) {
            bool missing = window_needed ? !frame->has_window : !frame->has_tail;
            if (!missing)
                continue;
            if (!window_needed && !frame->has_window)
                break;
            if (frame->key.seq != seq)
                throw std::logic_error(std::string(record) + " seq " + std::to_string(seq) + " on port " +
                                       std::to_string(port) + " does not follow key seq " +
                                       std::to_string(frame->key.seq));
            return frame;
        }
        throw std::logic_error(std::string(record) + " on port " + std::to_string(port) + " without its key");
    }
};

// ----------------------------------------------------------------------------
// Public interface
// ----------------------------------------------------------------------------
FlowManager::FlowManager(Bank& bank0, Bank& bank1, const ComparatorArray& comparator, int ports)
    : state_(), banks_{&bank0, &bank1}
{
    if (ports < 1 || ports > 8)
        throw std::invalid_argument("ports must be 1 to 8");
    state_.reset(new State(*this, comparator, ports));
}

FlowManager::~FlowManager() = default;

int FlowManager::ports() const { return state_->ports; }
uint8_t FlowManager::theta() const { return state_->theta; }
uint8_t FlowManager::now() const { return state_->now; }
size_t FlowManager::queued(int bank) const { return state_->fronts[size_t(bank)].queue.size(); }
const Request& FlowManager::front(int bank) const { return state_->fronts[size_t(bank)].queue.front().request; }
ManagerOutputs& FlowManager::outputs() { return state_->outputs; }
const Statistics& FlowManager::statistics() const { return state_->statistics; }
const PortCounters& FlowManager::port_counters(int port) const { return state_->port_counters[size_t(port)]; }
const ManagerCounters& FlowManager::counters() const { return state_->counters; }
uint8_t FlowManager::epoch(int bank) const { return state_->fronts[size_t(bank)].epoch; }
int FlowManager::generation(int port) const { return state_->sequencers[size_t(port)].gen; }
bool FlowManager::port_resetting(int port) const { return state_->sequencers[size_t(port)].resets_pending > 0; }
int FlowManager::keys_waiting(int bank) const { return state_->fronts[size_t(bank)].waiting; }
const std::deque<KeyOffer>& FlowManager::key_offers(int port) const { return state_->sequencers[size_t(port)].keys; }
const std::deque<EndOffer>& FlowManager::end_offers(int port) const { return state_->sequencers[size_t(port)].ends; }

bool FlowManager::lookup_owner(int bank, int& port, uint8_t& seq) const
{
    const State::Front& front = state_->fronts[size_t(bank)];
    if (front.queue.empty() || front.queue.front().request.op != RequestOp::lookup || front.queue.front().tag < 0)
        return false;
    const State::Entry& entry = front.entries[size_t(front.queue.front().tag)];
    if (!entry.valid || !entry.has_owner)
        return false;
    port = entry.owner.port;
    seq = entry.owner.seq;
    return true;
}

int FlowManager::entries_in_use(int bank) const
{
    int count = 0;
    for (const auto& entry : state_->fronts[size_t(bank)].entries)
        count += entry.valid;
    return count;
}

void FlowManager::set_theta(uint8_t theta)
{
    if (theta != 0)
        state_->theta = theta;
}

bool FlowManager::tick()
{
    State& s = *state_;
    if (s.fronts[0].sweep_busy || s.fronts[1].sweep_busy)
        return false;
    s.now++;
    s.counters.ticks++;
    for (int b = 0; b < 2; b++) {
        if (s.fronts[size_t(b)].down)
            continue;
        s.send(b, Request::sweep_start(s.now, s.theta), -1);
        s.fronts[size_t(b)].sweep_busy = true;
    }
    return true;
}

void FlowManager::key(int port, const KeyRecord& record)
{
    sequencer_key(port, record);
    if (record.lookup)
        front_key(port, record.seq);
}

void FlowManager::sequencer_key(int port, const KeyRecord& record)
{
    State& s = *state_;
    State::Sequencer& sequencer = s.sequencers[size_t(port)];
    if (sequencer.resets_pending > 0)
        throw std::logic_error("key taken on port " + std::to_string(port) +
                               " before both bank fronts answered its reset");
    sequencer.frames.emplace_back();
    State::FrameRef frame = std::prev(sequencer.frames.end());
    frame->port = port;
    frame->key = record;
    s.counters.keys++;

    if (!record.lookup) {
        s.port_counters[size_t(port)].no_lookup++;
        s.release(frame, VerdictClass::no_lookup, 0);
        s.collect();
        return;
    }
    int bank_index = int(record.hash & 1);
    frame->hash = split_hash(record.hash, bank(bank_index).bucket_bits());
    frame->stage = State::Stage::offered;
    KeyOffer offer;
    offer.bank = bank_index;
    offer.gen = sequencer.gen;
    offer.port = port;
    offer.seq = record.seq;
    offer.hash = frame->hash;
    sequencer.keys.push_back(offer);
}

bool FlowManager::front_key(int port, uint8_t seq, int gen)
{
    State& s = *state_;
    State::Sequencer& sequencer = s.sequencers[size_t(port)];
    if (gen < 0)
        gen = sequencer.gen;
    auto offer = std::find_if(sequencer.keys.begin(), sequencer.keys.end(), [&](const KeyOffer& candidate) {
        return candidate.seq == seq && candidate.gen == gen;
    });
    if (offer == sequencer.keys.end())
        return false;
    KeyOffer taken = *offer;
    sequencer.keys.erase(offer);
    State::FrameRef frame = s.find_frame(port, seq, State::Stage::offered);
    if (frame != sequencer.frames.end() && taken.gen == sequencer.gen)
        frame->stage = State::Stage::asked;
    s.take_key(taken);
    s.pump();
    s.collect();
    return true;
}

void FlowManager::set_caller_ends(bool caller)
{
    State& s = *state_;
    s.caller_ends = caller;
    s.end_order.clear();
    for (int port = 0; port < s.ports && !caller; port++)
        for (size_t index = 0; index < s.sequencers[size_t(port)].ends.size(); index++)
            s.end_order.push_back(port);
    state_->pump();
    state_->collect();
}

bool FlowManager::front_end(int bank, int port)
{
    bool taken = state_->deliver_end(bank, port, nullptr, 0);
    state_->pump();
    state_->collect();
    return taken;
}

bool FlowManager::front_end(int bank, int port, EndKind kind, uint8_t seq)
{
    bool taken = state_->deliver_end(bank, port, &kind, seq);
    state_->pump();
    state_->collect();
    return taken;
}

void FlowManager::window(int port, const WindowRecord& record)
{
    State& s = *state_;
    State::FrameRef frame = s.next_without(port, true, record.seq, "window");
    frame->window = record;
    frame->has_window = true;
    s.classify(frame);
    s.pump();
    s.collect();
}

void FlowManager::tail(int port, const TailRecord& record)
{
    State& s = *state_;
    State::FrameRef frame = s.next_without(port, false, record.seq, "tail");
    frame->tail = record;
    frame->has_tail = true;

    PortCounters& counters = s.port_counters[size_t(port)];
    counters.frames++;
    counters.bytes += record.frame_length;
    counters.fcs_errors += !record.fcs_ok;
    counters.runts += record.runt;
    counters.rx_errors += record.rx_error;

    s.retire(frame);
    s.finish(frame);
    s.pump();
    s.collect();
}

bool FlowManager::serve(int bank_index)
{
    State& s = *state_;
    auto& queue = s.fronts[size_t(bank_index)].queue;
    if (queue.empty())
        return false;
    State::Sent sent = queue.front();
    queue.pop_front();
    std::vector<Response> responses = bank(bank_index).execute(sent.request);
    for (const Response& response : responses)
        s.process(bank_index, sent, response);
    s.pump();
    s.collect();
    return true;
}

bool FlowManager::sweep_step(int bank_index)
{
    State& s = *state_;
    if (!bank(bank_index).sweep_running())
        return false;
    State::Sent none;
    for (const Response& response : bank(bank_index).sweep_step())
        s.process(bank_index, none, response);
    s.pump();
    s.collect();
    return true;
}

void FlowManager::drain()
{
    State& s = *state_;
    for (;;) {
        bool queued0 = !s.fronts[0].queue.empty(), queued1 = !s.fronts[1].queue.empty();
        if (queued0 || queued1) {
            int next = !queued1 || (queued0 && s.fronts[0].queue.front().serial < s.fronts[1].queue.front().serial)
                           ? 0 : 1;
            serve(next);
            continue;
        }
        if (sweep_step(0) || sweep_step(1))
            continue;
        break;
    }
}

void FlowManager::port_down(int port)
{
    State& s = *state_;
    State::Sequencer& sequencer = s.sequencers[size_t(port)];
    sequencer.frames.clear();
    sequencer.keys.erase(std::remove_if(sequencer.keys.begin(), sequencer.keys.end(),
                                        [&](const KeyOffer& offer) { return offer.gen != sequencer.gen; }),
                         sequencer.keys.end());
    sequencer.gen = (sequencer.gen + 1) & 3;
    sequencer.resets_pending = 2;
    for (int b = 0; b < 2; b++)
        s.make_end(port, b, EndKind::port_reset, 0, 0, 0);
    s.pump();
    s.collect();
}

void FlowManager::bank_down(int bank_index)
{
    State& s = *state_;
    State::Front& front = s.fronts[size_t(bank_index)];
    front.queue.clear();
    bank(bank_index).reset();
    front.epoch = uint8_t((front.epoch + 1) & 3);
    front.sweep_busy = false;
    front.down = true;

    for (int tag = 0; tag < in_progress_entries; tag++) {
        State::Entry& entry = front.entries[size_t(tag)];
        if (!entry.valid)
            continue;
        if (entry.has_owner && entry.phase == State::Phase::lookup)
            s.answer_holder(bank_index, entry.owner, State::AnswerKind::unclassified);
        if (entry.phase == State::Phase::inserting && entry.answer_insert)
            s.answer_holder(bank_index, entry.owner, State::AnswerKind::inserted);
        s.end_unclassified(bank_index, tag);
    }
    s.pump();
    s.collect();
}

void FlowManager::bank_up(int bank_index)
{
    state_->fronts[size_t(bank_index)].down = false;
}

void FlowManager::core_reset()
{
    State& s = *state_;
    for (int b = 0; b < 2; b++) {
        State::Front& front = s.fronts[size_t(b)];
        bool down = front.down;
        front = State::Front();
        front.down = down;
        bank(b).clear_pending();
    }
    for (auto& sequencer : s.sequencers)
        sequencer = State::Sequencer();
    s.end_order.clear();
    s.theta = 6;
    s.now = 0;
    s.statistics.clear();
}

size_t FlowManager::frames_in_progress() const
{
    size_t count = 0;
    for (const auto& sequencer : state_->sequencers)
        count += sequencer.frames.size();
    return count;
}

}  // namespace ribbonfish
