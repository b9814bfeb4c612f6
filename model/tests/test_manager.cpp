// ============================================================================
// test_manager.cpp  Flow manager rules
// ============================================================================
#include "harness.hpp"
#include "ribbonfish/manager.hpp"

using namespace ribbonfish;

namespace {

constexpr int small = 4;

struct Fixture {
    Bank bank0{0, small};
    Bank bank1{1, small};
    ComparatorArray comparator{64};
    FlowManager manager{bank0, bank1, comparator, 6};

    Fixture()
    {
        Slot slot;
        const char* prefix = "GET /";
        for (int i = 0; prefix[i]; i++) {
            slot.pattern[size_t(i)] = uint8_t(prefix[i]);
            slot.mask[size_t(i)] = 0xFF;
        }
        slot.app = 1;
        slot.enable = true;
        comparator.commit(0, slot);
        for (Bank* bank : {&bank0, &bank1}) {
            bank->reset();
            bank->initialize();
        }
    }

    const std::vector<Verdict>& verdicts() { return manager.outputs().verdicts; }
};

// A flow key whose hash lands in the given bank; index picks among them
FlowKey flow(int bank, int index)
{
    for (uint16_t port = 1000;; port++) {
        Tuple tuple;
        tuple.source_address = 0x0A000001;
        tuple.source_port = port;
        tuple.destination_address = 0x0A000002;
        tuple.destination_port = 80;
        tuple.protocol = 6;
        FlowKey key = canonical_key(tuple);
        if (int(flow_hash(key) & 1) == bank && index-- == 0)
            return key;
    }
}

KeyRecord key(const FlowKey& flow_key, uint8_t seq)
{
    return KeyRecord::from_flow_key(seq, flow_key);
}

WindowRecord window(uint8_t seq, const char* payload)
{
    WindowRecord record;
    record.seq = seq;
    for (int i = 0; payload[i] && i < window_size; i++)
        record.window[size_t(i)] = uint8_t(payload[i]);
    record.window_bytes = uint8_t(std::char_traits<char>::length(payload));
    record.payload_length = record.window_bytes;
    return record;
}

TailRecord tail(uint8_t seq, bool fcs_ok = true, uint16_t length = 100, bool rx_error = false)
{
    TailRecord record;
    record.seq = seq;
    record.fcs_ok = fcs_ok;
    record.rx_error = rx_error;
    record.frame_length = length;
    return record;
}

bool has(const std::vector<Verdict>& verdicts, int port, uint8_t seq, VerdictClass verdict_class, uint8_t app)
{
    for (const Verdict& verdict : verdicts)
        if (verdict.port == port && verdict.seq == seq)
            return verdict.verdict_class == verdict_class && verdict.app == app;
    return false;
}

}  // namespace

TEST(waiting_key_takes_inserted_match)
{
    Fixture f;
    FlowKey a = flow(0, 0);
    f.manager.key(0, key(a, 0));
    f.manager.serve(0);
    CHECK(has(f.verdicts(), 0, 0, VerdictClass::miss, 0));

    // The reverse direction arrives on port 1 while the first frame classifies
    FlowKey reverse = a;
    reverse.reverse = true;
    f.manager.key(1, key(reverse, 0));
    CHECK_EQUAL(f.manager.queued(0), size_t(0));
    CHECK_EQUAL(f.manager.counters().waiting_keys, 1ull);

    f.manager.window(0, window(0, "GET /index.html"));
    f.manager.tail(0, tail(0));
    CHECK_EQUAL(f.manager.queued(0), size_t(1));
    CHECK(f.manager.front(0).op == RequestOp::insert);
    f.manager.serve(0);
    CHECK(has(f.verdicts(), 1, 0, VerdictClass::hit, 1));
    REQUIRE(f.manager.outputs().flow_starts.size() == size_t(1));
    CHECK_EQUAL(f.manager.outputs().flow_starts[0].port, 0);
    CHECK_EQUAL(f.manager.outputs().flow_starts[0].app, 1);

    // The next frame hits in the bank
    f.manager.key(0, key(a, 1));
    f.manager.drain();
    CHECK(has(f.verdicts(), 0, 1, VerdictClass::hit, 1));
}

TEST(no_match_hands_entry_over)
{
    Fixture f;
    FlowKey a = flow(1, 0);
    f.manager.key(2, key(a, 5));
    f.manager.key(3, key(a, 9));
    f.manager.key(4, key(a, 1));
    f.manager.serve(1);
    f.manager.window(2, window(5, "HELLO"));
    CHECK_EQUAL(f.manager.outputs().samples.size(), size_t(1));

    // The first waiting key takes the entry and its image; the third waits on
    CHECK_EQUAL(f.manager.queued(1), size_t(0));
    CHECK(has(f.verdicts(), 3, 9, VerdictClass::miss, 0));
    CHECK_EQUAL(f.manager.counters().hand_overs, 1ull);
    CHECK_EQUAL(f.manager.counters().lookups_sent, 1ull);
    CHECK_EQUAL(f.manager.counters().cancels, 0ull);
    CHECK_EQUAL(f.bank1.pending_count(), 1);
    CHECK_EQUAL(f.manager.keys_waiting(1), 1);

    f.manager.window(3, window(9, "GET /x"));
    f.manager.tail(3, tail(9));
    CHECK_EQUAL(f.manager.queued(1), size_t(1));
    CHECK(f.manager.front(1).op == RequestOp::insert);
    f.manager.drain();
    CHECK(has(f.verdicts(), 4, 1, VerdictClass::hit, 1));
    REQUIRE(f.verdicts().size() == size_t(3));
    CHECK_EQUAL(f.bank1.occupied_ways(), 1u);
    CHECK_EQUAL(f.manager.keys_waiting(1), 0);
    CHECK_EQUAL(f.manager.entries_in_use(1), 0);
}

TEST(empty_window_hands_entry_over)
{
    Fixture f;
    FlowKey a = flow(0, 7);
    FlowKey reverse = a;
    reverse.reverse = true;
    f.manager.key(0, key(a, 0));
    f.manager.drain();
    f.manager.key(1, key(reverse, 3));
    f.manager.window(0, window(0, ""));
    CHECK_EQUAL(f.manager.counters().empty_windows, 1ull);
    CHECK_EQUAL(f.manager.counters().hand_overs, 1ull);
    CHECK_EQUAL(f.manager.queued(0), size_t(0));
    CHECK(has(f.verdicts(), 1, 3, VerdictClass::miss, 0));

    // The new owner classifies with the image of the first lookup
    f.manager.window(1, window(3, "GET / HTTP/1.1"));
    f.manager.tail(1, tail(3));
    f.manager.tail(0, tail(0));
    f.manager.drain();
    CHECK_EQUAL(f.manager.counters().lookups_sent, 1ull);
    CHECK_EQUAL(f.manager.counters().inserts, 1ull);
    CHECK_EQUAL(f.bank0.occupied_ways(), 1u);
    CHECK_EQUAL(f.bank0.pending_count(), 0);
    REQUIRE(f.manager.outputs().flow_starts.size() == size_t(1));
    CHECK_EQUAL(f.manager.outputs().flow_starts[0].port, 1);
    CHECK_EQUAL(f.manager.frames_in_progress(), size_t(0));
}

TEST(bad_fcs_hands_entry_over)
{
    Fixture f;
    FlowKey a = flow(1, 8);
    f.manager.key(4, key(a, 2));
    f.manager.drain();
    f.manager.window(4, window(2, "GET /a"));
    f.manager.key(5, key(a, 6));
    f.manager.key(0, key(a, 1));
    f.manager.tail(4, tail(2, false));
    CHECK_EQUAL(f.manager.counters().bad_fcs, 1ull);
    CHECK_EQUAL(f.manager.counters().hand_overs, 1ull);
    CHECK_EQUAL(f.manager.queued(1), size_t(0));
    CHECK(has(f.verdicts(), 5, 6, VerdictClass::miss, 0));
    CHECK(!has(f.verdicts(), 0, 1, VerdictClass::miss, 0));

    // Second hand-over on an empty window, then the last owner inserts
    f.manager.window(5, window(6, ""));
    CHECK_EQUAL(f.manager.counters().hand_overs, 2ull);
    CHECK(has(f.verdicts(), 0, 1, VerdictClass::miss, 0));
    f.manager.window(0, window(1, "GET /b"));
    f.manager.tail(0, tail(1));
    f.manager.drain();
    CHECK_EQUAL(f.manager.counters().lookups_sent, 1ull);
    CHECK_EQUAL(f.manager.counters().cancels, 0ull);
    CHECK_EQUAL(f.bank1.occupied_ways(), 1u);
    CHECK_EQUAL(f.bank1.pending_count(), 0);
}

TEST(unclassified_end_looks_waiting_key_up)
{
    Fixture f;
    f.bank1.reset();   // initializing: every lookup is answered unclassified
    FlowKey a = flow(1, 9);
    f.manager.key(1, key(a, 0));
    f.manager.key(2, key(a, 4));
    f.manager.key(3, key(a, 7));
    CHECK_EQUAL(f.manager.queued(1), size_t(1));
    f.manager.serve(1);
    CHECK(has(f.verdicts(), 1, 0, VerdictClass::unclassified, 0));

    // No image was parked, so the first waiting key goes to the bank
    CHECK_EQUAL(f.manager.queued(1), size_t(1));
    CHECK(f.manager.front(1).op == RequestOp::lookup);
    CHECK_EQUAL(f.manager.counters().lookups_sent, 2ull);
    CHECK_EQUAL(f.manager.counters().hand_overs, 0ull);
    f.bank1.initialize();
    f.manager.serve(1);
    CHECK(has(f.verdicts(), 2, 4, VerdictClass::miss, 0));
    CHECK_EQUAL(f.manager.keys_waiting(1), 1);
    f.manager.window(2, window(4, "GET /"));
    f.manager.tail(2, tail(4));
    f.manager.drain();
    CHECK(has(f.verdicts(), 3, 7, VerdictClass::hit, 1));
}

// Keys of a port wait on another port's entry when their port is reset
TEST(port_reset_drops_waiting_keys)
{
    Fixture f;
    FlowKey a = flow(0, 11);
    FlowKey reverse = a;
    reverse.reverse = true;
    f.manager.key(0, key(a, 0));
    f.manager.drain();
    f.manager.key(1, key(reverse, 0));
    f.manager.key(1, key(reverse, 1));
    f.manager.key(2, key(a, 0));
    CHECK_EQUAL(f.manager.keys_waiting(0), 3);

    f.manager.port_down(1);
    CHECK_EQUAL(f.manager.keys_waiting(0), 1);
    CHECK_EQUAL(f.manager.generation(1), 1);
    CHECK(!f.manager.port_resetting(1));
    CHECK_EQUAL(f.manager.counters().port_resets, 2ull);

    // The owner's insert answers port 2 only
    f.manager.window(0, window(0, "GET /"));
    f.manager.tail(0, tail(0));
    f.manager.drain();
    CHECK(has(f.verdicts(), 2, 0, VerdictClass::hit, 1));
    CHECK_EQUAL(f.verdicts().size(), size_t(2));
    CHECK_EQUAL(f.manager.counters().unexpected, 0ull);

    // The port restarts with its next key
    f.manager.key(1, key(reverse, 0));
    f.manager.drain();
    CHECK_EQUAL(f.verdicts().size(), size_t(3));
    CHECK(has(f.verdicts(), 1, 0, VerdictClass::hit, 1));
}

// The owner's port is reset while a key of another port waits
TEST(port_reset_hands_parked_entry_over)
{
    Fixture f;
    FlowKey a = flow(1, 12);
    f.manager.key(3, key(a, 8));
    f.manager.drain();
    f.manager.key(4, key(a, 2));
    f.manager.port_down(3);
    CHECK(has(f.verdicts(), 4, 2, VerdictClass::miss, 0));
    CHECK_EQUAL(f.manager.counters().hand_overs, 1ull);
    CHECK_EQUAL(f.manager.queued(1), size_t(0));
    CHECK_EQUAL(f.bank1.pending_count(), 1);
    f.manager.window(4, window(2, "nothing known"));
    f.manager.drain();
    CHECK_EQUAL(f.bank1.pending_count(), 0);
    CHECK_EQUAL(f.manager.entries_in_use(1), 0);
}

TEST(orphan_hit_answers_waiting_keys)
{
    Fixture f;
    FlowKey a = flow(0, 13);
    f.manager.key(0, key(a, 0));
    f.manager.drain();
    f.manager.window(0, window(0, "GET /"));
    f.manager.tail(0, tail(0));
    f.manager.drain();

    // Port 3's lookup is outstanding when port 3 is reset
    f.manager.key(3, key(a, 5));
    f.manager.key(4, key(a, 6));
    f.manager.port_down(3);
    CHECK_EQUAL(f.manager.queued(0), size_t(1));
    f.manager.drain();
    CHECK(has(f.verdicts(), 4, 6, VerdictClass::hit, 1));
    CHECK_EQUAL(f.manager.counters().lookups_sent, 2ull);
    CHECK_EQUAL(f.manager.counters().unexpected, 0ull);
    CHECK_EQUAL(f.manager.entries_in_use(0), 0);
}

TEST(stale_key_discarded)
{
    Fixture f;
    FlowKey a = flow(0, 14);
    f.manager.sequencer_key(2, key(a, 3));
    REQUIRE(f.manager.key_offers(2).size() == size_t(1));
    f.manager.port_down(2);

    // The offer of the old generation reaches the front after the reset
    CHECK(!f.manager.front_key(2, 3));
    CHECK(f.manager.front_key(2, 3, 0));
    CHECK_EQUAL(f.manager.counters().stale_keys, 1ull);
    CHECK_EQUAL(f.manager.entries_in_use(0), 0);
    CHECK_EQUAL(f.manager.queued(0), size_t(0));
    CHECK_EQUAL(f.verdicts().size(), size_t(0));
}

// Keys and ends reach the fronts in the order the caller gives
TEST(caller_orders_keys_and_ends)
{
    Fixture f;
    f.manager.set_caller_ends(true);
    FlowKey a = flow(1, 15);
    f.manager.sequencer_key(0, key(a, 0));
    f.manager.sequencer_key(1, key(a, 0));
    CHECK(f.manager.front_key(1, 0));
    CHECK(f.manager.front_key(0, 0));
    f.manager.drain();
    CHECK(has(f.verdicts(), 1, 0, VerdictClass::miss, 0));

    // The release waits; a key that reaches the front first waits on the entry
    f.manager.window(1, window(0, "unknown"));
    REQUIRE(f.manager.end_offers(1).size() == size_t(1));
    CHECK(f.manager.end_offers(1).front().kind == EndKind::release);
    CHECK_EQUAL(f.manager.counters().hand_overs, 0ull);
    CHECK(!f.manager.front_end(0, 1));
    CHECK(f.manager.front_end(1, 1, EndKind::release, 0));
    CHECK(has(f.verdicts(), 0, 0, VerdictClass::miss, 0));
    CHECK_EQUAL(f.manager.counters().hand_overs, 1ull);

    // A port reset: no key until both fronts have answered
    f.manager.port_down(2);
    CHECK(f.manager.port_resetting(2));
    bool refused = false;
    try {
        f.manager.sequencer_key(2, key(a, 9));
    } catch (const std::logic_error&) {
        refused = true;
    }
    CHECK(refused);
    CHECK(f.manager.front_end(1, 2, EndKind::port_reset, 0));
    CHECK(f.manager.front_end(0, 2));
    CHECK(!f.manager.port_resetting(2));
}

// An insert end that the owner check discards is still answered
TEST(insert_end_after_bank_reset_answered)
{
    Fixture f;
    f.manager.set_caller_ends(true);
    FlowKey a = flow(0, 16);
    f.manager.key(5, key(a, 1));
    f.manager.drain();
    f.manager.window(5, window(1, "GET /"));
    f.manager.tail(5, tail(1));
    REQUIRE(f.manager.end_offers(5).size() == size_t(1));
    CHECK_EQUAL(f.manager.frames_in_progress(), size_t(1));

    f.manager.bank_down(0);
    f.manager.bank_up(0);
    f.bank0.initialize();

    // Another flow now owns the entry the end names
    f.manager.key(2, key(flow(0, 17), 4));
    f.manager.drain();
    CHECK(has(f.verdicts(), 2, 4, VerdictClass::miss, 0));
    CHECK(f.manager.front_end(0, 5, EndKind::insert, 1));
    CHECK_EQUAL(f.manager.counters().owner_mismatches, 1ull);
    CHECK_EQUAL(f.manager.counters().inserts, 0ull);
    CHECK_EQUAL(f.manager.frames_in_progress(), size_t(1));
    CHECK_EQUAL(f.manager.outputs().flow_starts.size(), size_t(0));
    CHECK_EQUAL(f.manager.queued(0), size_t(0));
}

TEST(bank_down_answers_outstanding_insert)
{
    Fixture f;
    FlowKey a = flow(1, 18);
    f.manager.key(3, key(a, 2));
    f.manager.drain();
    f.manager.window(3, window(2, "GET /"));
    f.manager.tail(3, tail(2));
    CHECK_EQUAL(f.manager.queued(1), size_t(1));
    CHECK_EQUAL(f.manager.frames_in_progress(), size_t(1));
    f.manager.bank_down(1);
    CHECK_EQUAL(f.manager.frames_in_progress(), size_t(0));
    CHECK_EQUAL(f.manager.outputs().flow_starts.size(), size_t(0));
    CHECK_EQUAL(f.manager.counters().unexpected, 0ull);
}

// The owner's port is reset while its insert is outstanding
TEST(port_reset_keeps_outstanding_insert)
{
    Fixture f;
    FlowKey a = flow(0, 19);
    f.manager.key(0, key(a, 0));
    f.manager.drain();
    f.manager.window(0, window(0, "GET /"));
    f.manager.tail(0, tail(0));
    f.manager.key(1, key(a, 3));
    f.manager.port_down(0);
    CHECK_EQUAL(f.manager.entries_in_use(0), 1);
    f.manager.drain();
    CHECK(has(f.verdicts(), 1, 3, VerdictClass::hit, 1));
    CHECK_EQUAL(f.manager.outputs().flow_starts.size(), size_t(0));
    CHECK_EQUAL(f.manager.counters().unexpected, 0ull);
    CHECK_EQUAL(f.bank0.occupied_ways(), 1u);
}

TEST(bad_fcs_and_empty_window_cancel)
{
    Fixture f;
    FlowKey a = flow(0, 1);
    // Empty window (a SYN) cancels at once
    f.manager.key(0, key(a, 0));
    f.manager.drain();
    f.manager.window(0, window(0, ""));
    f.manager.drain();
    CHECK_EQUAL(f.bank0.pending_count(), 0);
    CHECK_EQUAL(f.manager.counters().empty_windows, 1ull);
    f.manager.tail(0, tail(0));

    // A matching greeting with a bad FCS does not insert
    f.manager.key(0, key(a, 1));
    f.manager.drain();
    f.manager.window(0, window(1, "GET / HTTP/1.1"));
    f.manager.tail(0, tail(1, false));
    f.manager.drain();
    CHECK_EQUAL(f.manager.counters().bad_fcs, 1ull);
    CHECK_EQUAL(f.bank0.occupied_ways(), 0u);
    CHECK_EQUAL(f.bank0.pending_count(), 0);

    // The retransmission classifies
    f.manager.key(0, key(a, 2));
    f.manager.drain();
    f.manager.window(0, window(2, "GET / HTTP/1.1"));
    f.manager.tail(0, tail(2));
    f.manager.drain();
    CHECK_EQUAL(f.bank0.occupied_ways(), 1u);
    CHECK(has(f.verdicts(), 0, 2, VerdictClass::miss, 0));
}

TEST(rx_error_tail_cancels)
{
    Fixture f;
    FlowKey a = flow(0, 6);
    FlowKey reverse = a;
    reverse.reverse = true;
    f.manager.key(0, key(a, 0));
    f.manager.drain();
    f.manager.window(0, window(0, "GET / HTTP/1.1"));
    f.manager.key(1, key(reverse, 0));

    // A good FCS with RX_ER does not insert; the waiting key takes the entry over
    f.manager.tail(0, tail(0, true, 100, true));
    CHECK_EQUAL(f.manager.queued(0), size_t(0));
    f.manager.drain();
    CHECK_EQUAL(f.manager.counters().inserts, 0ull);
    CHECK_EQUAL(f.manager.counters().bad_fcs, 0ull);
    CHECK_EQUAL(f.manager.counters().rx_error_cancels, 1ull);
    CHECK_EQUAL(f.bank0.occupied_ways(), 0u);
    CHECK(has(f.verdicts(), 1, 0, VerdictClass::miss, 0));
    CHECK_EQUAL(f.bank0.pending_count(), 1);

    // A bad FCS with RX_ER cancels the image
    f.manager.window(1, window(0, "GET /a"));
    f.manager.tail(1, tail(0, false, 100, true));
    CHECK_EQUAL(f.manager.queued(0), size_t(1));
    CHECK(f.manager.front(0).op == RequestOp::cancel);
    f.manager.drain();
    CHECK_EQUAL(f.manager.counters().inserts, 0ull);
    CHECK_EQUAL(f.manager.counters().bad_fcs, 1ull);
    CHECK_EQUAL(f.manager.counters().rx_error_cancels, 1ull);
    CHECK_EQUAL(f.bank0.pending_count(), 0);

    // A clean tail inserts
    f.manager.key(0, key(a, 1));
    f.manager.drain();
    f.manager.window(0, window(1, "GET /b"));
    f.manager.tail(0, tail(1));
    f.manager.drain();
    CHECK_EQUAL(f.manager.counters().inserts, 1ull);
    CHECK_EQUAL(f.bank0.occupied_ways(), 1u);
}

TEST(statistics_by_verdict_application)
{
    Fixture f;
    FlowKey a = flow(0, 2);
    f.manager.key(5, key(a, 0));
    f.manager.drain();
    f.manager.window(5, window(0, "GET /"));
    f.manager.tail(5, tail(0, true, 200));
    f.manager.drain();
    f.manager.key(5, key(a, 1));
    f.manager.drain();
    f.manager.window(5, window(1, "more"));
    f.manager.tail(5, tail(1, true, 1000));
    KeyRecord none;
    none.seq = 2;
    f.manager.key(5, none);
    f.manager.window(5, window(2, ""));
    f.manager.tail(5, tail(2, false, 64));
    CHECK_EQUAL(f.manager.statistics().packets(5, 0), 2ull);
    CHECK_EQUAL(f.manager.statistics().bytes(5, 0), 264ull);
    CHECK_EQUAL(f.manager.statistics().packets(5, 1), 1ull);
    CHECK_EQUAL(f.manager.statistics().bytes(5, 1), 1000ull);
    CHECK(has(f.verdicts(), 5, 2, VerdictClass::no_lookup, 0));
    CHECK_EQUAL(f.manager.port_counters(5).fcs_errors, 1ull);
    CHECK_EQUAL(f.manager.frames_in_progress(), size_t(0));
}

TEST(pending_full_gives_unclassified)
{
    Fixture f;
    for (int i = 0; i <= pending_entries; i++) {
        f.manager.key(i % 6, key(flow(0, 10 + i), uint8_t(i / 6)));
        f.manager.drain();
    }
    CHECK_EQUAL(f.bank0.pending_count(), pending_entries);
    CHECK(has(f.verdicts(), pending_entries % 6, pending_entries / 6, VerdictClass::unclassified, 0));
    CHECK_EQUAL(f.manager.counters().verdicts[2], uint64_t(pending_entries));
}

TEST(port_down_cancels_parked)
{
    Fixture f;
    FlowKey a = flow(0, 3);
    f.manager.key(2, key(a, 0));
    f.manager.drain();
    FlowKey b = flow(1, 3);
    f.manager.key(2, key(b, 1));   // lookup still queued
    f.manager.key(0, key(b, 0));   // waits behind it
    CHECK_EQUAL(f.bank0.pending_count(), 1);
    size_t before = f.verdicts().size();
    f.manager.port_down(2);
    f.manager.drain();
    CHECK_EQUAL(f.bank0.pending_count(), 0);
    // Port 0's waiting key took the entry; the dropped lookup's park was cancelled
    CHECK_EQUAL(f.bank1.pending_count(), 1);
    CHECK(has(f.verdicts(), 0, 0, VerdictClass::miss, 0));
    CHECK_EQUAL(f.verdicts().size(), before + 1);
    CHECK_EQUAL(f.manager.frames_in_progress(), size_t(1));
}

TEST(bank_down_gives_unclassified)
{
    Fixture f;
    FlowKey a = flow(1, 4);
    f.manager.key(1, key(a, 0));
    f.manager.key(2, key(a, 0));
    f.manager.bank_down(1);
    CHECK(has(f.verdicts(), 1, 0, VerdictClass::unclassified, 0));
    CHECK_EQUAL(f.manager.epoch(1), 1);

    // While the link is down the waiting key and every new key are answered at once
    CHECK(has(f.verdicts(), 2, 0, VerdictClass::unclassified, 0));
    f.manager.key(4, key(a, 3));
    CHECK(has(f.verdicts(), 4, 3, VerdictClass::unclassified, 0));
    CHECK_EQUAL(f.manager.queued(1), size_t(0));
    CHECK(f.manager.tick());   // a bank that is down counts its pass as finished
    CHECK_EQUAL(f.manager.queued(1), size_t(0));
    CHECK_EQUAL(f.manager.queued(0), size_t(1));

    f.manager.bank_up(1);
    f.bank1.initialize();
    f.manager.drain();
    f.manager.key(3, key(a, 0));
    CHECK_EQUAL(f.manager.front(1).epoch, 1);
    f.manager.drain();
    CHECK(has(f.verdicts(), 3, 0, VerdictClass::miss, 0));
}

TEST(tick_sweeps_and_ages)
{
    Fixture f;
    f.manager.set_theta(0);
    CHECK_EQUAL(f.manager.theta(), 6);
    f.manager.set_theta(2);
    FlowKey a = flow(0, 5);
    f.manager.key(0, key(a, 0));
    f.manager.drain();
    f.manager.window(0, window(0, "GET /"));
    f.manager.tail(0, tail(0));
    f.manager.drain();
    CHECK_EQUAL(f.bank0.occupied_ways(), 1u);

    CHECK(f.manager.tick());
    CHECK(!f.manager.tick());   // previous pass unfinished
    f.manager.drain();
    CHECK_EQUAL(f.bank0.occupied_ways(), 1u);
    CHECK(f.manager.tick());
    f.manager.drain();
    CHECK_EQUAL(f.manager.now(), 2);
    CHECK_EQUAL(f.bank0.occupied_ways(), 0u);
    const std::vector<FlowEnd>& ends = f.manager.outputs().flow_ends;
    REQUIRE(ends.size() == size_t(1));
    CHECK(ends[0].reason == EndReason::sweep);
    CHECK_EQUAL(ends[0].app, 1);
    CHECK_EQUAL(ends[0].timestamp, 0);
}

TEST(event_record_layout)
{
    FlowStart start;
    start.port = 5;
    start.key.reverse = true;
    start.key.lo_address = 0x01020304;
    start.key.lo_port = 0x0506;
    start.key.hi_address = 0x0708090A;
    start.key.hi_port = 0x0B0C;
    start.key.protocol = 0x11;
    start.bank = 1;
    start.bucket = 0x1234;
    start.signature = 0xCAFEF00D;
    start.app = 0x42;
    CHECK_EQUAL(start.pack().hex(), std::string("b0102030405060708090a0b0c119234cafef00d42"));
    Bits bits = start.pack();
    CHECK_EQUAL(bits.get(161, 3), 5ull);
    CHECK_EQUAL(bits.get(160, 1), 1ull);
    CHECK_EQUAL(bits.get(128, 32), 0x01020304ull);
    CHECK_EQUAL(bits.get(56, 8), 0x11ull);
    CHECK_EQUAL(bits.get(55, 1), 1ull);
    CHECK_EQUAL(bits.get(40, 15), 0x1234ull);
    CHECK_EQUAL(bits.get(0, 40), 0xCAFEF00D42ull);

    FlowEnd end;
    end.bank = 1;
    end.bucket = 3;
    end.signature = 0x11223344;
    end.app = 9;
    end.timestamp = 0xFE;
    end.reason = EndReason::eviction;
    CHECK_EQUAL(end.pack().hex(), std::string("2000c4488cd1027fa"));
}
