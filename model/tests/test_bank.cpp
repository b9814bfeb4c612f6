// ============================================================================
// test_bank.cpp  Hand-worked bucket cases
// ============================================================================
#include "harness.hpp"
#include "ribbonfish/bank.hpp"

using namespace ribbonfish;

namespace {

constexpr int small = 4;   // 16 buckets

// Write one way directly into the SRAM image
void place(Bank& bank, uint32_t bucket, int way, uint32_t signature, uint8_t app, uint8_t timestamp)
{
    bank.set_word(word_address(bucket, way), word_encode(uint8_t(signature), uint8_t(signature >> 8),
                                                         uint8_t(signature >> 16), uint8_t(signature >> 24)));
    uint32_t address = word_address(bucket, 4 + way / 2);
    uint64_t word = bank.word(address);
    int lane = 2 * (way % 2);
    word &= ~(uint64_t(0x3FFFF) << (9 * lane));
    word |= uint64_t(lane_encode(app)) << (9 * lane);
    word |= uint64_t(lane_encode(timestamp)) << (9 * (lane + 1));
    bank.set_word(address, word);
}

Bank ready_bank()
{
    Bank bank(0, small);
    bank.reset();
    bank.initialize();
    return bank;
}

// Bucket 5 full: ways 0-3 with signatures 0x100+way, application 1+way
Bank full_bucket(uint8_t t0, uint8_t t1, uint8_t t2, uint8_t t3)
{
    Bank bank = ready_bank();
    const uint8_t stamps[4] = {t0, t1, t2, t3};
    for (int way = 0; way < 4; way++)
        place(bank, 5, way, 0x100u + uint32_t(way), uint8_t(1 + way), stamps[way]);
    return bank;
}

int park(Bank& bank, uint32_t bucket, uint32_t signature, uint8_t now, uint8_t theta)
{
    std::vector<Response> responses = bank.execute(Request::lookup(bucket, signature, now, theta));
    const Response& result = responses.front();
    return (result.flags & flags::parked) ? result.pending : -1;
}

}  // namespace

TEST(lane_parity_literals)
{
    CHECK_EQUAL(lane_encode(0x00), 0x000);
    CHECK_EQUAL(lane_encode(0x01), 0x101);
    CHECK_EQUAL(lane_encode(0x03), 0x003);
    CHECK_EQUAL(lane_encode(0x07), 0x107);
    CHECK_EQUAL(lane_encode(0xFF), 0x0FF);
    CHECK(lane_parity_ok(0x101));
    CHECK(!lane_parity_ok(0x001));
    CHECK_EQUAL(word_encode(0x07, 0x05, 0x00, 0x00), 0xB07ull);
    CHECK_EQUAL(word_encode(0xEF, 0xBE, 0xAD, 0xDE), 0x6F6B57DEFull);
}

TEST(init_writes_state_words)
{
    Bank bank(1, small);
    bank.set_word(word_address(3, 4), 0x123456789ull);
    bank.reset();
    std::vector<Response> responses = bank.execute(Request::lookup(3, 0x55, 0, 6));
    REQUIRE(responses.size() == size_t(1));
    CHECK_EQUAL(responses[0].flags, flags::initializing);
    CHECK_EQUAL(bank.pending_count(), 0);

    bank.initialize();
    CHECK_EQUAL(bank.word(word_address(3, 4)), 0ull);
    CHECK(bank.written(word_address(3, 4)));
    CHECK(bank.written(word_address(15, 5)));
    CHECK(!bank.written(word_address(3, 0)));
    CHECK(!bank.initializing());
}

TEST(lookup_hit_refreshes_timestamp)
{
    Bank bank = ready_bank();
    place(bank, 3, 2, 0xDEADBEEF, 7, 10);
    std::vector<Response> responses = bank.execute(Request::lookup(3, 0xDEADBEEF, 12, 6));
    REQUIRE(responses.size() == size_t(1));
    CHECK_EQUAL(responses[0].flags, flags::hit);
    CHECK_EQUAL(responses[0].app, 7);
    CHECK_EQUAL(responses[0].way, 2);
    // Word 5: lane 0 application 7 (0x107), lane 1 timestamp 12 (0x00C)
    CHECK_EQUAL(bank.word(word_address(3, 5)), 0x1907ull);
    CHECK_EQUAL(bank.pending_count(), 0);
}

TEST(lookup_expiry_at_theta)
{
    // Age 5 hits
    Bank bank = ready_bank();
    place(bank, 3, 0, 0xCAFE, 4, 10);
    CHECK_EQUAL(bank.execute(Request::lookup(3, 0xCAFE, 15, 6)).back().flags, flags::hit);

    // Age exactly 6 is deleted: a parked miss first, then the flow end
    bank = ready_bank();
    place(bank, 3, 0, 0xCAFE, 4, 10);
    std::vector<Response> responses = bank.execute(Request::lookup(3, 0xCAFE, 16, 6));
    REQUIRE(responses.size() == size_t(2));
    CHECK(responses[0].kind == ResponseKind::lookup_result);
    CHECK_EQUAL(responses[0].flags, flags::parked | flags::expired);
    CHECK(responses[1].kind == ResponseKind::flow_end);
    CHECK(responses[1].reason() == EndReason::expiry);
    CHECK_EQUAL(responses[1].app, 4);
    CHECK_EQUAL(responses[1].timestamp, 10);
    CHECK_EQUAL(responses[1].signature, 0xCAFEu);
    // Application lane cleared, timestamp lane 10 (0x00A) kept
    CHECK_EQUAL(bank.word(word_address(3, 4)), 0x1400ull);
    CHECK_EQUAL(bank.pending_image(responses[0].pending).ways[0].app, 0);
}

TEST(lookup_several_matching_ways)
{
    // now 20, theta 6: every way holds 0xAB, ages 10, 2, 6, 1
    Bank bank = ready_bank();
    const uint8_t stamps[4] = {10, 18, 14, 19};
    for (int way = 0; way < 4; way++)
        place(bank, 3, way, 0xAB, uint8_t(4 + way), stamps[way]);
    std::vector<Response> responses = bank.execute(Request::lookup(3, 0xAB, 20, 6));
    REQUIRE(responses.size() == size_t(3));
    CHECK(responses[0].kind == ResponseKind::lookup_result);
    CHECK_EQUAL(responses[0].flags, flags::hit | flags::expired);
    CHECK_EQUAL(responses[0].way, 1);
    CHECK_EQUAL(responses[0].app, 5);
    CHECK(responses[1].kind == ResponseKind::flow_end);
    CHECK_EQUAL(responses[1].way, 0);
    CHECK_EQUAL(responses[1].app, 4);
    CHECK(responses[2].kind == ResponseKind::flow_end);
    CHECK_EQUAL(responses[2].way, 2);
    CHECK_EQUAL(responses[2].app, 6);
    BucketImage image = bank.read_bucket(3);
    CHECK_EQUAL(image.ways[0].app, 0);
    CHECK_EQUAL(image.ways[1].timestamp, 20);
    CHECK_EQUAL(image.ways[2].app, 0);
    CHECK_EQUAL(image.ways[3].app, 7);
    CHECK_EQUAL(image.ways[3].timestamp, 19);

    // Both matching ways aged: both deleted, and the miss parks
    bank = ready_bank();
    place(bank, 4, 0, 0x10, 1, 20);
    place(bank, 4, 1, 0xAB, 2, 12);
    place(bank, 4, 2, 0x11, 3, 20);
    place(bank, 4, 3, 0xAB, 4, 14);
    responses = bank.execute(Request::lookup(4, 0xAB, 20, 6));
    REQUIRE(responses.size() == size_t(3));
    CHECK_EQUAL(responses[0].flags, flags::parked | flags::expired);
    CHECK_EQUAL(responses[0].way, 1);
    CHECK_EQUAL(bank.pending_image(responses[0].pending).ways[3].app, 0);
    CHECK_EQUAL(responses[1].way, 1);
    CHECK_EQUAL(responses[2].way, 3);
    CHECK_EQUAL(bank.occupied_ways(), 2u);
}

TEST(miss_parks_in_lowest_free_entry)
{
    Bank bank = ready_bank();
    for (int i = 0; i < 4; i++)
        CHECK_EQUAL(park(bank, 1, 0x200u + uint32_t(i), 0, 6), i);
    bank.execute(Request::cancel(2));
    bank.execute(Request::cancel(0));
    CHECK_EQUAL(park(bank, 1, 0x300, 0, 6), 0);
    CHECK_EQUAL(park(bank, 1, 0x301, 0, 6), 2);
    CHECK_EQUAL(park(bank, 1, 0x302, 0, 6), 4);
}

TEST(pending_table_full)
{
    Bank bank = ready_bank();
    for (int i = 0; i < pending_entries; i++)
        CHECK_EQUAL(park(bank, uint32_t(i % 16), 0x1000u + uint32_t(i), 0, 6), i);
    std::vector<Response> responses = bank.execute(Request::lookup(2, 0x9999, 0, 6));
    CHECK_EQUAL(responses.back().flags, flags::pending_full);
    CHECK_EQUAL(bank.pending_count(), pending_entries);
    bank.execute(Request::cancel(7));
    CHECK_EQUAL(park(bank, 2, 0x9999, 0, 6), 7);
}

TEST(insert_existing_signature)
{
    Bank bank = full_bucket(1, 1, 1, 1);
    place(bank, 5, 0, 0x100, 0, 1);   // way 0 empty, so an empty way exists before way 2
    int pending = park(bank, 5, 0x102, 4, 6);   // hits way 2, so force a miss below
    CHECK_EQUAL(pending, -1);
    pending = park(bank, 5, 0x777, 4, 6);
    // The signature of way 2 wins over the empty way 0
    std::vector<Response> responses = bank.execute(Request::insert(pending, 0x102, 9, 4, 6));
    REQUIRE(responses.size() == size_t(1));
    CHECK_EQUAL(responses[0].way, 2);
    CHECK_EQUAL(responses[0].flags, 0);
    CHECK_EQUAL(responses[0].bucket, 5);
    CHECK_EQUAL(bank.read_bucket(5).ways[2].app, 9);
}

TEST(insert_first_empty_way)
{
    Bank bank = full_bucket(1, 1, 1, 1);
    place(bank, 5, 1, 0x101, 0, 1);
    place(bank, 5, 3, 0x103, 0, 1);
    int pending = park(bank, 5, 0xABCD, 2, 6);
    std::vector<Response> responses = bank.execute(Request::insert(pending, 0xABCD, 20, 2, 6));
    REQUIRE(responses.size() == size_t(1));
    CHECK_EQUAL(responses[0].way, 1);
    CHECK_EQUAL(responses[0].flags, flags::created);
    // Word 1 is the signature, word 4 lane 2 application 20 (0x014), lane 3 timestamp 2 (0x102)
    CHECK_EQUAL(bank.word(word_address(5, 1)), word_encode(0xCD, 0xAB, 0x00, 0x00));
    CHECK_EQUAL(bank.word(word_address(5, 4)) >> 18, 0x20414ull);
    CHECK_EQUAL(bank.pending_count(), 0);
}

TEST(insert_first_expired_way)
{
    // now 20, theta 6: ages 5, 6, 2, 9; way 1 is the first at or past theta
    Bank bank = full_bucket(15, 14, 18, 11);
    int pending = park(bank, 5, 0xBEEF, 20, 6);
    std::vector<Response> responses = bank.execute(Request::insert(pending, 0xBEEF, 3, 20, 6));
    CHECK(responses.back().kind == ResponseKind::insert_result);
    CHECK_EQUAL(responses.back().way, 1);
    CHECK_EQUAL(responses.back().flags, flags::created);
}

TEST(insert_expired_way_ends_old_entry)
{
    // Same bucket as above: way 1 (signature 0x101, application 2, age 6) is reused
    Bank bank = full_bucket(15, 14, 18, 11);
    int pending = park(bank, 5, 0xBEEF, 20, 6);
    REQUIRE(pending >= 0);
    Request insert = Request::insert(pending, 0xBEEF, 3, 20, 6);
    insert.epoch = 1;
    insert.tag = 9;
    std::vector<Response> responses = bank.execute(insert);
    REQUIRE(responses.size() == size_t(2));
    CHECK(responses[0].kind == ResponseKind::flow_end);
    CHECK(responses[0].reason() == EndReason::expiry);
    CHECK_EQUAL(responses[0].flags, 1);
    CHECK_EQUAL(responses[0].epoch, 1);
    CHECK_EQUAL(responses[0].tag, 9);
    CHECK_EQUAL(responses[0].pending, 0);
    CHECK_EQUAL(responses[0].bucket, 5);
    CHECK_EQUAL(responses[0].way, 1);
    CHECK_EQUAL(responses[0].signature, 0x101u);
    CHECK_EQUAL(responses[0].app, 2);
    CHECK_EQUAL(responses[0].timestamp, 14);
    CHECK(responses[1].kind == ResponseKind::insert_result);
    CHECK_EQUAL(responses[1].flags, flags::created);
    CHECK_EQUAL(responses[1].way, 1);
    CHECK_EQUAL(bank.counters().expired_reuses, 1ull);
    CHECK_EQUAL(bank.counters().evictions, 0ull);

    // A way that already holds the signature is refreshed, even at or past
    // theta, and ends nothing: two misses of 0xC0DE park the same image, the
    // first insert takes empty way 3 and the second comes 6 ticks later
    bank = full_bucket(20, 20, 20, 20);
    place(bank, 5, 3, 0x103, 0, 20);
    int first = park(bank, 5, 0xC0DE, 20, 6);
    int second = park(bank, 5, 0xC0DE, 20, 6);
    REQUIRE(first >= 0 && second >= 0);
    CHECK_EQUAL(bank.execute(Request::insert(first, 0xC0DE, 4, 20, 6)).back().way, 3);
    responses = bank.execute(Request::insert(second, 0xC0DE, 4, 26, 6));
    REQUIRE(responses.size() == size_t(1));
    CHECK_EQUAL(responses[0].way, 3);
    CHECK_EQUAL(responses[0].flags, 0);
    CHECK_EQUAL(bank.counters().expired_reuses, 0ull);
}

TEST(eviction_largest_age_with_tie)
{
    // now 10, theta 8: ages 3, 5, 5, 1; ways 1 and 2 tie, way 1 goes
    Bank bank = full_bucket(7, 5, 5, 9);
    int pending = park(bank, 5, 0xF00D, 10, 8);
    std::vector<Response> responses = bank.execute(Request::insert(pending, 0xF00D, 12, 10, 8));
    REQUIRE(responses.size() == size_t(2));
    CHECK(responses[0].kind == ResponseKind::flow_end);
    CHECK(responses[0].reason() == EndReason::eviction);
    CHECK_EQUAL(responses[0].way, 1);
    CHECK_EQUAL(responses[0].signature, 0x101u);
    CHECK_EQUAL(responses[0].app, 2);
    CHECK_EQUAL(responses[0].timestamp, 5);
    CHECK(responses[1].kind == ResponseKind::insert_result);
    CHECK_EQUAL(responses[1].flags, flags::created | flags::evicted);
    CHECK_EQUAL(responses[1].way, 1);
    CHECK_EQUAL(bank.read_bucket(5).ways[1].signature, 0xF00Du);
}

TEST(parked_image_follows_other_insert)
{
    // Ways 0-2 used, way 3 empty. Two misses park the same image; the first
    // insert takes way 3, so the second must evict instead of overwriting it.
    Bank bank = full_bucket(4, 2, 3, 0);
    place(bank, 5, 3, 0x103, 0, 0);
    int first = park(bank, 5, 0xAAAA, 5, 6);
    int second = park(bank, 5, 0xBBBB, 5, 6);
    CHECK(first >= 0 && second >= 0);
    if (first < 0 || second < 0)
        return;
    CHECK_EQUAL(bank.execute(Request::insert(first, 0xAAAA, 30, 5, 6)).back().way, 3);
    CHECK_EQUAL(bank.pending_image(second).ways[3].app, 30);
    std::vector<Response> responses = bank.execute(Request::insert(second, 0xBBBB, 31, 5, 6));
    // ages 1, 3, 2, 0: way 1 evicted
    CHECK_EQUAL(responses.back().way, 1);
    CHECK(responses.back().flags & flags::evicted);
    CHECK_EQUAL(bank.read_bucket(5).ways[3].signature, 0xAAAAu);
}

TEST(parked_image_follows_refresh_and_delete)
{
    Bank bank = full_bucket(1, 1, 1, 1);
    int pending = park(bank, 5, 0x5555, 5, 6);
    CHECK(pending >= 0);
    if (pending < 0)
        return;
    bank.execute(Request::lookup(5, 0x100, 5, 6));          // refresh way 0 to 5
    bank.execute(Request::lookup(5, 0x101, 7, 6));          // way 1 at age 6: deleted
    CHECK_EQUAL(bank.pending_image(pending).ways[0].timestamp, 5);
    CHECK_EQUAL(bank.pending_image(pending).ways[1].app, 0);
    CHECK_EQUAL(bank.execute(Request::insert(pending, 0x5555, 2, 7, 6)).back().way, 1);
}

TEST(parity_error_reads_empty)
{
    Bank bank = full_bucket(1, 1, 1, 1);
    // Flip bit 3 of signature lane 2 of way 1
    bank.set_word(word_address(5, 1), bank.word(word_address(5, 1)) ^ (uint64_t(1) << 21));
    int bad = 0;
    BucketImage image = bank.read_bucket(5, &bad);
    CHECK_EQUAL(bad, 1);
    CHECK_EQUAL(image.ways[1].app, 0);
    CHECK_EQUAL(image.ways[0].app, 1);

    std::vector<Response> responses = bank.execute(Request::lookup(5, 0x101, 2, 6));
    CHECK_EQUAL(responses.back().flags, flags::parked | flags::parity_error);
    CHECK_EQUAL(bank.counters().parity_lanes, 1ull);
    responses = bank.execute(Request::insert(responses.back().pending, 0x101, 2, 2, 6));
    CHECK_EQUAL(responses.back().way, 1);
    CHECK_EQUAL(responses.back().flags, flags::created | flags::parity_error);
    CHECK(lane_parity_ok(word_lane(bank.word(word_address(5, 1)), 2)));

    // A bad timestamp lane empties its way too
    bank.set_word(word_address(5, 5), bank.word(word_address(5, 5)) ^ (uint64_t(1) << 35));
    CHECK_EQUAL(bank.read_bucket(5).ways[3].app, 0);
    CHECK_EQUAL(bank.read_bucket(5).ways[2].app, 3);
}

TEST(parity_checks_signature_of_used_ways)
{
    // Lanes 1, 2, 4 and 8 without their parity bits: all four lanes bad
    const uint64_t garbage = 0x001ull | (0x002ull << 9) | (0x004ull << 18) | (0x008ull << 27);

    // Bucket 6 after the init pass with garbage in words 0 to 3: nothing counted
    Bank bank = ready_bank();
    for (int way = 0; way < 4; way++)
        bank.set_word(word_address(6, way), garbage);
    int bad = -1;
    bank.read_bucket(6, &bad);
    CHECK_EQUAL(bad, 0);
    std::vector<Response> responses = bank.execute(Request::lookup(6, 0x55, 0, 6));
    CHECK_EQUAL(responses.back().flags, flags::parked);
    CHECK_EQUAL(bank.counters().parity_lanes, 0ull);

    // Bucket 5: way 0 empty with a garbage signature, way 1 live, way 2 live
    // with one bad signature lane, way 3 with application 0 and a bad parity
    // bit and a garbage signature. Counted: way 2's signature lane and way 3's
    // application lane.
    bank = full_bucket(1, 1, 1, 1);
    place(bank, 5, 0, 0x100, 0, 1);
    bank.set_word(word_address(5, 0), garbage);
    bank.set_word(word_address(5, 2), bank.word(word_address(5, 2)) ^ (uint64_t(1) << 3));
    bank.set_word(word_address(5, 3), garbage);
    bank.set_word(word_address(5, 5), bank.word(word_address(5, 5)) & ~(uint64_t(0x1FF) << 18));
    bank.set_word(word_address(5, 5), bank.word(word_address(5, 5)) | (uint64_t(0x100) << 18));
    BucketImage image = bank.read_bucket(5, &bad);
    CHECK_EQUAL(bad, 2);
    CHECK_EQUAL(image.ways[0].app, 0);
    CHECK_EQUAL(image.ways[1].app, 2);
    CHECK_EQUAL(image.ways[2].app, 0);
    CHECK_EQUAL(image.ways[3].app, 0);
    responses = bank.execute(Request::lookup(5, 0x101, 2, 6));
    CHECK_EQUAL(responses.back().flags, flags::hit | flags::parity_error);
    CHECK_EQUAL(bank.counters().parity_lanes, 2ull);

    // Application 5 with a bad parity bit checks its signature lanes too
    bank = ready_bank();
    bank.set_word(word_address(7, 0), garbage);
    bank.set_word(word_address(7, 4), 0x105);
    bank.read_bucket(7, &bad);
    CHECK_EQUAL(bad, 5);
    CHECK_EQUAL(bank.read_bucket(7).ways[0].app, 0);
}

TEST(timestamp_wrap_modulo)
{
    // now 2 after the counter wrapped: timestamp 253 is age 5, 252 is age 6
    Bank bank = ready_bank();
    place(bank, 9, 0, 0x42, 5, 253);
    place(bank, 9, 1, 0x43, 5, 252);
    CHECK_EQUAL(bank.execute(Request::lookup(9, 0x42, 2, 6)).back().flags, flags::hit);
    CHECK_EQUAL(bank.read_bucket(9).ways[0].timestamp, 2);
    std::vector<Response> responses = bank.execute(Request::lookup(9, 0x43, 2, 6));
    CHECK(responses.front().flags & flags::expired);
    CHECK(responses.back().kind == ResponseKind::flow_end);

    // A timestamp just ahead of now is age 255
    place(bank, 9, 2, 0x44, 5, 3);
    CHECK_EQUAL(entry_age(2, 3), 255);
    CHECK(!(bank.execute(Request::lookup(9, 0x44, 2, 200)).front().flags & flags::hit));
}

TEST(sweep_pass_deletes_expired)
{
    Bank bank = ready_bank();
    place(bank, 0, 1, 0x10, 3, 250);   // age 6 at now 0: deleted
    place(bank, 7, 0, 0x11, 3, 251);   // age 5: kept
    place(bank, 7, 3, 0x12, 4, 100);   // deleted
    int pending = park(bank, 7, 0x99, 0, 6);
    CHECK(pending >= 0);
    if (pending < 0)
        return;
    bank.execute(Request::sweep_start(0, 6));
    CHECK(bank.sweep_running());
    std::vector<Response> responses = bank.sweep_pass();
    REQUIRE(responses.size() == size_t(3));
    CHECK_EQUAL(responses[0].bucket, 0);
    CHECK_EQUAL(responses[0].way, 1);
    CHECK(responses[0].reason() == EndReason::sweep);
    CHECK_EQUAL(responses[1].bucket, 7);
    CHECK_EQUAL(responses[1].way, 3);
    CHECK(responses[2].kind == ResponseKind::sweep_done);
    CHECK(!bank.sweep_running());
    CHECK_EQUAL(bank.read_bucket(7).ways[0].app, 3);
    CHECK_EQUAL(bank.pending_image(pending).ways[3].app, 0);
    CHECK_EQUAL(bank.occupied_ways(), 1u);
}

TEST(cancel_frees_pending)
{
    Bank bank = ready_bank();
    int pending = park(bank, 1, 0x77, 0, 6);
    CHECK_EQUAL(bank.pending_count(), 1);
    CHECK(bank.execute(Request::cancel(pending)).empty());
    CHECK_EQUAL(bank.pending_count(), 0);
    bool threw = false;
    try {
        bank.execute(Request::insert(pending, 0x77, 1, 0, 6));
    } catch (const std::logic_error&) {
        threw = true;
    }
    CHECK(threw);
    CHECK_EQUAL(bank.occupied_ways(), 0u);
}

TEST(request_response_layout)
{
    Request request = Request::insert(0xA, 0x89ABCDEF, 0x42, 0x17, 0x06);
    request.epoch = 2;
    request.tag = 0x13;
    Bits bits = request.pack();
    CHECK_EQUAL(bits.get(82, 3), 1ull);
    CHECK_EQUAL(bits.get(80, 2), 2ull);
    CHECK_EQUAL(bits.get(75, 5), 0x13ull);
    CHECK_EQUAL(bits.get(71, 4), 0xAull);
    CHECK_EQUAL(bits.get(24, 32), 0x89ABCDEFull);
    CHECK_EQUAL(bits.get(0, 24), 0x421706ull);
    CHECK(Request::unpack(bits) == request);

    Response response;
    response.kind = ResponseKind::flow_end;
    response.epoch = 3;
    response.tag = 1;
    response.pending = 5;
    response.flags = 2;
    response.bucket = 0x7FFF;
    response.signature = 0x01020304;
    response.app = 0x55;
    response.timestamp = 0xAA;
    response.way = 3;
    bits = response.pack();
    CHECK_EQUAL(bits.hex(), std::string("2c2a05fffc04080c1156ab"));
    CHECK(Response::unpack(bits) == response);
}
