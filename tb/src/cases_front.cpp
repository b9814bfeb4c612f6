// ============================================================================
// cases_front.cpp  Bank front end and response order
// ============================================================================
#include "cases.hpp"

#include <algorithm>
#include <map>
#include <memory>
#include <random>
#include <set>

#include "probe.hpp"
#include "scoreboard.hpp"
#include "sram.hpp"

namespace tb {

using namespace ribbonfish;

namespace {

// ----------------------------------------------------------------------------
// Flows of one bank
// ----------------------------------------------------------------------------
struct FrontFlow {
    Endpoint client;
    Endpoint server;
    bool matched = false;
    HashSplit split;
    int app = 0;
    std::vector<Frame*> frames;
    int flow_starts = 0;
};

// A DNS query that matches dns_query, or bytes that match no signature
std::vector<uint8_t> flow_payload(const FrontFlow& flow, int count, size_t length)
{
    if (!flow.matched)
        return std::vector<uint8_t>(length, uint8_t('z'));
    std::vector<uint8_t> payload = {uint8_t(count >> 8), uint8_t(count), 0x01, 0x00, 0x00, 0x01, 0x00, 0x00};
    while (payload.size() < length)
        payload.push_back(uint8_t(payload.size()));
    return payload;
}

void send_flow(FrontFlow& flow, int port, uint32_t gap, size_t length, const std::string& note)
{
    FrameSpec spec;
    spec.source      = flow.client;
    spec.destination = flow.server;
    spec.protocol    = 17;
    spec.payload     = flow_payload(flow, int(flow.frames.size()), length);
    flow.frames.push_back(&scoreboard().send(port, build_frame(spec), gap, false, note));
}

struct StoredWay {
    uint32_t signature = 0;
    int app = 0;
};

StoredWay stored_way(int bank, uint32_t bucket, int way)
{
    auto byte = [&](int word, int lane) {
        return uint32_t(word_lane(sram_peek(bank, word_address(bucket, word)).value, lane) & 0xFF);
    };
    StoredWay result;
    result.app = int(byte(4 + way / 2, 2 * (way % 2)));
    if (result.app != 0)
        result.signature = byte(way, 3) << 24 | byte(way, 2) << 16 | byte(way, 1) << 8 | byte(way, 0);
    return result;
}

// ----------------------------------------------------------------------------
// Ends at a bank front in back-to-back cycles
// ----------------------------------------------------------------------------
// Every flow is in bank 1 and has a bucket of its own. Each round starts a new
// flow on every port with a 252-byte frame, long enough that an insert end
// leaves with the tail rather than with the lookup result. One port leads and
// two follow it by the same few bytes, which puts an end at the front while
// the one before it is decided and another in the next cycle. Minimum frames
// of earlier flows follow at line rate.
void front_end_refill()
{
    Probe& unit = probe();
    if (!unit.load_signature_file() || !unit.power_up() || !unit.program_named({"dns_query"}))
        return;
    Scoreboard& board = scoreboard();
    constexpr int bank = 1;
    constexpr int rounds = 48;
    constexpr int next_frames = 3;
    constexpr size_t first_payload = 206;
    constexpr size_t next_payload = 18;
    constexpr int fewest_patterns = 4;

    std::mt19937_64 random{0x5eedf00d};
    std::vector<FrontFlow> flows;
    std::set<uint32_t> buckets;
    uint32_t trial = 0;
    auto new_flow = [&](bool matched) {
        for (;; ++trial) {
            FrontFlow flow;
            flow.matched = matched;
            flow.client  = Endpoint{0x0A700000u + trial, uint16_t(20000 + trial % 40000)};
            flow.server  = matched ? Endpoint{0x08080808u, 53} : Endpoint{0x0A7F0001u, 9999};
            Tuple tuple;
            tuple.source_address      = flow.client.address;
            tuple.destination_address = flow.server.address;
            tuple.source_port         = flow.client.port;
            tuple.destination_port    = flow.server.port;
            tuple.protocol            = 17;
            flow.split = split_hash(flow_hash(canonical_key(tuple)), bucket_bits());
            if (flow.split.bank != bank || buckets.count(flow.split.bucket))
                continue;
            buckets.insert(flow.split.bucket);
            ++trial;
            flows.push_back(flow);
            return flows.size() - 1;
        }
    };

    // Core cycles in which the fronts take an end
    auto end_cycles = std::make_shared<std::vector<uint64_t>>();
    auto ends_seen = std::make_shared<uint64_t>(board.front_ends);
    simulation().after_step.push_back([end_cycles, ends_seen] {
        Scoreboard& watched = scoreboard();
        if (watched.front_ends != *ends_seen) {
            *ends_seen = watched.front_ends;
            end_cycles->push_back(watched.core_cycles);
        }
    });

    // Traffic
    for (int round = 0; round < rounds; ++round) {
        unit.wait_sent();
        std::vector<int> order = {0, 1, 2, 3, 4, 5};
        std::shuffle(order.begin(), order.end(), random);
        uint32_t lag = 1 + uint32_t(random() % 5);
        std::vector<uint32_t> offset(port_count);
        offset[size_t(order[1])] = lag;
        offset[size_t(order[2])] = lag;
        for (size_t index = 3; index < order.size(); ++index)
            offset[size_t(order[index])] = lag + 3 + uint32_t(random() % 10);

        size_t known = flows.size();
        for (int port = 0; port < port_count; ++port) {
            size_t index = new_flow(random() % 100 < 80);
            send_flow(flows[index], port, 12 + offset[size_t(port)], first_payload, "first frame");
        }
        for (int count = 0; count < next_frames && known > 0; ++count)
            for (int port = 0; port < port_count; ++port)
                send_flow(flows[random() % known], port, 12, next_payload, "next frame");
    }
    unit.finish();

    // End patterns: an end alone, and two more in the second and third
    // cycles after it
    std::set<uint64_t> cycles(end_cycles->begin(), end_cycles->end());
    int patterns = 0;
    for (uint64_t cycle : cycles)
        if (!cycles.count(cycle - 1) && !cycles.count(cycle + 1) && cycles.count(cycle + 2) && cycles.count(cycle + 3))
            ++patterns;
    if (board.inject == "refill_pattern" && !board.injected) {
        board.injected = true;
        patterns = 0;
    }
    log().note(std::to_string(cycles.size()) + " ends taken, " + std::to_string(patterns) +
               " times an end alone followed by ends in its second and third cycles");
    if (patterns < fewest_patterns)
        log().fail("case", "only " + std::to_string(patterns) + " end patterns at the front, " +
                               std::to_string(fewest_patterns) + " wanted");

    // Applications of the first windows
    for (FrontFlow& flow : flows) {
        const Frame& first = *flow.frames.front();
        MatchResult result = board.committed.match(first.expected.window.window);
        flow.app = result.match ? result.app : 0;
        if (flow.matched != result.match)
            log().fail("case", first.name() + ": the window " + (result.match ? "matches" : "does not match"));
    }

    // One miss a matched flow, then hits with its application; every frame
    // of an unmatched flow a miss
    int hits = 0, misses = 0, unchecked = 0;
    for (const FrontFlow& flow : flows) {
        int flow_misses = 0;
        for (const Frame* frame : flow.frames) {
            if (!frame->key_seen || !frame->verdict_seen) {
                ++unchecked;
                continue;
            }
            bool miss_due = !flow.matched || (frame->verdict_class == 2 && flow_misses == 0);
            int want_class = miss_due ? 2 : 1, want_app = miss_due ? 0 : flow.app;
            if (board.inject == "refill_verdict" && !board.injected && want_class == 1) {
                board.injected = true;
                want_app ^= 1;
            }
            flow_misses += frame->verdict_class == 2;
            misses += frame->verdict_class == 2;
            hits += frame->verdict_class == 1;
            if (frame->verdict_class != want_class || frame->verdict_app != want_app)
                log().fail("flow_verdict", frame->name() + ": class " + std::to_string(frame->verdict_class) + " app " +
                                               std::to_string(frame->verdict_app) + ", expected class " +
                                               std::to_string(want_class) + " app " + std::to_string(want_app) +
                                               " for the flow of bucket " + hex(flow.split.bucket, 4));
        }
        if (flow.matched && flow_misses == 0)
            log().fail("flow_verdict", "no frame of the flow of bucket " + hex(flow.split.bucket, 4) + " was a miss");
    }
    log().note(std::to_string(flows.size()) + " flows in bank 1: " + std::to_string(hits) + " hits, " +
               std::to_string(misses) + " misses");
    if (unchecked)
        log().fail("case", std::to_string(unchecked) + " frames without a key or verdict");

    // At most one flow start a flow, with its own bucket and application
    for (const Scoreboard::StreamRecord& record : board.stream_records) {
        if (record.kind != 1 || record.epoch != board.epoch())
            continue;
        uint32_t signature = record.words[3], bucket = record.words[4] & 0x7FFF;
        int record_bank = int(record.words[4] >> 15 & 1), app = int(record.words[4] >> 24);
        auto owner = std::find_if(flows.begin(), flows.end(), [&](const FrontFlow& flow) {
            return flow.client.address == record.words[0] || flow.client.address == record.words[1];
        });
        if (owner == flows.end()) {
            log().fail("flow_start", "flow start in bucket " + hex(bucket, 4) + " of no flow sent");
            continue;
        }
        owner->flow_starts += 1;
        if (board.inject == "refill_start" && !board.injected) {
            board.injected = true;
            owner->flow_starts += 1;
        }
        if (!owner->matched || record_bank != bank || bucket != owner->split.bucket ||
            signature != owner->split.signature || app != owner->app)
            log().fail("flow_start", "flow start of the flow of bucket " + hex(owner->split.bucket, 4) + " gives bank " +
                                         std::to_string(record_bank) + " bucket " + hex(bucket, 4) + " signature " +
                                         hex(signature, 8) + " app " + std::to_string(app));
    }
    for (const FrontFlow& flow : flows)
        if (flow.flow_starts > 1)
            log().fail("flow_start", "the flow of bucket " + hex(flow.split.bucket, 4) + " started " +
                                         std::to_string(flow.flow_starts) + " times");

    // Every stored way belongs to a matched flow of its bucket, each once
    std::map<std::pair<uint32_t, uint32_t>, const FrontFlow*> by_hash;
    for (const FrontFlow& flow : flows) {
        HashSplit split = flow.split;
        if (board.inject == "refill_image" && !board.injected && flow.matched) {
            board.injected = true;
            split.bucket ^= 1;
        }
        by_hash[{split.bucket, split.signature}] = &flow;
    }
    int stray = 0;
    std::map<const FrontFlow*, int> stored;
    for (int table = 0; table < 2; ++table)
        for (uint32_t bucket = 0; bucket < (1u << bucket_bits()); ++bucket)
            for (int way = 0; way < ways_per_bucket; ++way) {
                StoredWay entry = stored_way(table, bucket, way);
                if (entry.app == 0)
                    continue;
                auto found = by_hash.find({bucket, entry.signature});
                const FrontFlow* flow = table == bank && found != by_hash.end() ? found->second : nullptr;
                if (flow && flow->matched && entry.app == flow->app) {
                    ++stored[flow];
                    continue;
                }
                if (stray++ < 12)
                    log().fail("sram_image", std::string(table ? "SRAM B" : "SRAM A") + " bucket " + hex(bucket, 4) +
                                                 " way " + std::to_string(way) + " holds signature " +
                                                 hex(entry.signature, 8) + " app " + std::to_string(entry.app) +
                                                 " of no matched flow of that bucket");
            }
    for (const FrontFlow& flow : flows)
        if (flow.matched && stored[&flow] != 1)
            log().fail("sram_image", "the flow of bucket " + hex(flow.split.bucket, 4) + " is stored " +
                                         std::to_string(stored[&flow]) + " times");

    // Counters
    uint32_t matched = uint32_t(std::count_if(flows.begin(), flows.end(), [](const FrontFlow& flow) {
        return flow.matched;
    }));
    struct Expected {
        uint32_t address;
        const char* name;
        uint32_t value;
    };
    const Expected counters[] = {
        {0x0113, "unclassified verdicts",             0},
        {0x0114, "pending table full",                0},
        {0x0115, "bank initializing",                 0},
        {0x011D, "parity errors",                     0},
        {0x0121, "stale responses",                   0},
        {0x0124, "unexpected responses or results",   0},
        {0x0129, "ends discarded by the owner check", 0},
        {0x012A, "keys of an older port generation",  0},
        {0x0118, "inserts that created an entry",     matched},
        {0x0119, "inserts into an existing entry",    0},
    };
    for (const Expected& counter : counters) {
        uint32_t value = unit.read(counter.address);
        if (board.inject == "refill_counter" && !board.injected) {
            board.injected = true;
            ++value;
        }
        if (value != counter.value)
            log().fail("manager_counters", std::string(counter.name) + " " + std::to_string(value) + ", expected " +
                                               std::to_string(counter.value));
    }

    // Every parked image inserted or cancelled. A cancel has no response, so
    // the last ones may still wait in the replay.
    for (int table = 0; table < 2; ++table) {
        BankReplay& replay = board.replay(table);
        std::set<int> parked;
        for (int index = 0; index < pending_entries; ++index)
            if (replay.bank.pending_valid(index))
                parked.insert(index);
        for (const Request& request : replay.accepted) {
            auto mapped = replay.pending_map.find(request.pending);
            if ((request.op == RequestOp::insert || request.op == RequestOp::cancel) &&
                mapped != replay.pending_map.end())
                parked.erase(mapped->second);
        }
        if (board.inject == "refill_pending" && !board.injected && table == bank) {
            board.injected = true;
            parked.insert(pending_entries);
        }
        if (!parked.empty())
            log().fail("pending", "bank " + std::to_string(table) + ": " + std::to_string(parked.size()) +
                                      " images still parked at the end");
    }
}

}  // namespace

std::vector<Case> front_cases()
{
    return {
        {"front_end_refill", "ci", front_end_refill},
    };
}

}  // namespace tb
