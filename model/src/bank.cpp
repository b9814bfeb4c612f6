// ============================================================================
// bank.cpp  Flow-table bank: SRAM image, pending table, operations
// ============================================================================
#include "ribbonfish/bank.hpp"

#include <stdexcept>

namespace ribbonfish {

// ----------------------------------------------------------------------------
// Lanes and words
// ----------------------------------------------------------------------------
uint16_t lane_encode(uint8_t byte)
{
    uint8_t parity = uint8_t(__builtin_parity(byte));
    return uint16_t(byte | (parity << 8));
}

bool lane_parity_ok(uint16_t lane)
{
    return __builtin_parity(lane & 0x1FF) == 0;
}

uint64_t word_encode(uint8_t lane0, uint8_t lane1, uint8_t lane2, uint8_t lane3)
{
    return uint64_t(lane_encode(lane0)) | (uint64_t(lane_encode(lane1)) << 9) |
           (uint64_t(lane_encode(lane2)) << 18) | (uint64_t(lane_encode(lane3)) << 27);
}

uint16_t word_lane(uint64_t word, int lane)
{
    return uint16_t((word >> (9 * lane)) & 0x1FF);
}

// ----------------------------------------------------------------------------
// Request and response packing
// ----------------------------------------------------------------------------
Request Request::lookup(uint32_t bucket, uint32_t signature, uint8_t now, uint8_t theta)
{
    Request request;
    request.op = RequestOp::lookup;
    request.bucket = uint16_t(bucket);
    request.signature = signature;
    request.now = now;
    request.theta = theta;
    return request;
}

Request Request::insert(int pending, uint32_t signature, uint8_t app, uint8_t now, uint8_t theta)
{
    Request request;
    request.op = RequestOp::insert;
    request.pending = uint8_t(pending);
    request.signature = signature;
    request.app = app;
    request.now = now;
    request.theta = theta;
    return request;
}

Request Request::cancel(int pending)
{
    Request request;
    request.op = RequestOp::cancel;
    request.pending = uint8_t(pending);
    return request;
}

Request Request::sweep_start(uint8_t now, uint8_t theta)
{
    Request request;
    request.op = RequestOp::sweep_start;
    request.now = now;
    request.theta = theta;
    return request;
}

Bits Request::pack() const
{
    Bits bits(request_width);
    bits.set(82, 3, uint8_t(op));
    bits.set(80, 2, epoch);
    bits.set(75, 5, tag);
    bits.set(71, 4, pending);
    bits.set(56, 15, bucket);
    bits.set(24, 32, signature);
    bits.set(16, 8, app);
    bits.set(8, 8, now);
    bits.set(0, 8, theta);
    return bits;
}

Request Request::unpack(const Bits& bits)
{
    if (bits.width() != request_width)
        throw std::invalid_argument("request width");
    Request request;
    request.op = RequestOp(bits.get(82, 3));
    request.epoch = uint8_t(bits.get(80, 2));
    request.tag = uint8_t(bits.get(75, 5));
    request.pending = uint8_t(bits.get(71, 4));
    request.bucket = uint16_t(bits.get(56, 15));
    request.signature = uint32_t(bits.get(24, 32));
    request.app = uint8_t(bits.get(16, 8));
    request.now = uint8_t(bits.get(8, 8));
    request.theta = uint8_t(bits.get(0, 8));
    return request;
}

bool Request::operator==(const Request& other) const
{
    return pack() == other.pack();
}

Bits Response::pack() const
{
    Bits bits(response_width);
    bits.set(84, 3, uint8_t(kind));
    bits.set(82, 2, epoch);
    bits.set(77, 5, tag);
    bits.set(73, 4, pending);
    bits.set(65, 8, flags);
    bits.set(50, 15, bucket);
    bits.set(18, 32, signature);
    bits.set(10, 8, app);
    bits.set(2, 8, timestamp);
    bits.set(0, 2, way);
    return bits;
}

Response Response::unpack(const Bits& bits)
{
    if (bits.width() != response_width)
        throw std::invalid_argument("response width");
    Response response;
    response.kind = ResponseKind(bits.get(84, 3));
    response.epoch = uint8_t(bits.get(82, 2));
    response.tag = uint8_t(bits.get(77, 5));
    response.pending = uint8_t(bits.get(73, 4));
    response.flags = uint8_t(bits.get(65, 8));
    response.bucket = uint16_t(bits.get(50, 15));
    response.signature = uint32_t(bits.get(18, 32));
    response.app = uint8_t(bits.get(10, 8));
    response.timestamp = uint8_t(bits.get(2, 8));
    response.way = uint8_t(bits.get(0, 2));
    return response;
}

bool Response::operator==(const Response& other) const
{
    return pack() == other.pack();
}

// ----------------------------------------------------------------------------
// Bank operations
// ----------------------------------------------------------------------------
namespace {

enum Field : unsigned { field_signature = 1, field_app = 2, field_timestamp = 4 };

BucketImage decode(const uint64_t* words, int* bad_lanes)
{
    BucketImage image;
    int bad = 0;
    for (int way = 0; way < ways_per_bucket; way++) {
        uint64_t state_word = words[4 + way / 2];
        uint16_t app_lane = word_lane(state_word, 2 * (way % 2));
        uint16_t timestamp_lane = word_lane(state_word, 2 * (way % 2) + 1);
        int bad_in_way = !lane_parity_ok(app_lane) + !lane_parity_ok(timestamp_lane);

        // Signature lanes count only under a non-zero application byte,
        // because the init pass leaves words 0 to 3 as they powered up.
        bool in_use = (app_lane & 0xFF) != 0;
        uint32_t signature = 0;
        for (int lane = 0; lane < 4; lane++) {
            uint16_t value = word_lane(words[way], lane);
            if (in_use && !lane_parity_ok(value))
                bad_in_way++;
            signature |= uint32_t(value & 0xFF) << (8 * lane);
        }

        Way& entry = image.ways[way];
        entry.signature = signature;
        entry.app = bad_in_way == 0 ? uint8_t(app_lane) : 0;
        entry.timestamp = uint8_t(timestamp_lane);
        bad += bad_in_way;
    }
    image.parity_error = bad != 0;
    if (bad_lanes)
        *bad_lanes = bad;
    return image;
}

}  // namespace

struct BankAccess {
    Bank& bank;

    uint32_t count_occupied(uint32_t bucket) const
    {
        BucketImage image = decode(&bank.words_[word_address(bucket, 0)], nullptr);
        uint32_t count = 0;
        for (const Way& way : image.ways)
            count += way.app != 0;
        return count;
    }

    // Every write to a bucket goes through here so that the occupancy count and
    // every parked image of the bucket follow it.
    void write(uint32_t bucket, int way, unsigned fields, const Way& value)
    {
        uint32_t before = count_occupied(bucket);
        if (fields & field_signature) {
            uint32_t address = word_address(bucket, way);
            bank.words_[address] = word_encode(uint8_t(value.signature), uint8_t(value.signature >> 8),
                                               uint8_t(value.signature >> 16), uint8_t(value.signature >> 24));
            bank.written_[address] = true;
        }
        if (fields & (field_app | field_timestamp)) {
            uint32_t address = word_address(bucket, 4 + way / 2);
            uint64_t word = bank.words_[address];
            int app_lane = 2 * (way % 2);
            if (fields & field_app) {
                word &= ~(uint64_t(0x1FF) << (9 * app_lane));
                word |= uint64_t(lane_encode(value.app)) << (9 * app_lane);
            }
            if (fields & field_timestamp) {
                word &= ~(uint64_t(0x1FF) << (9 * (app_lane + 1)));
                word |= uint64_t(lane_encode(value.timestamp)) << (9 * (app_lane + 1));
            }
            bank.words_[address] = word;
            bank.written_[address] = true;
        }
        bank.occupied_ = bank.occupied_ - before + count_occupied(bucket);

        for (Bank::Parked& parked : bank.pending_) {
            if (!parked.valid || parked.bucket != bucket)
                continue;
            Way& entry = parked.image.ways[way];
            if (fields & field_signature)
                entry.signature = value.signature;
            if (fields & field_app)
                entry.app = value.app;
            if (fields & field_timestamp)
                entry.timestamp = value.timestamp;
        }
    }

    BucketImage read(uint32_t bucket)
    {
        int bad = 0;
        BucketImage image = decode(&bank.words_[word_address(bucket, 0)], &bad);
        bank.counters_.parity_lanes += uint64_t(bad);
        return image;
    }

    Response flow_end(const Request& request, uint32_t bucket, int way, const Way& entry, EndReason reason)
    {
        Response response;
        response.kind = ResponseKind::flow_end;
        response.epoch = request.epoch;
        response.tag = request.tag;
        response.flags = uint8_t(reason);
        response.bucket = uint16_t(bucket);
        response.signature = entry.signature;
        response.app = entry.app;
        response.timestamp = entry.timestamp;
        response.way = uint8_t(way);
        return response;
    }

    void remove(const Request& request, uint32_t bucket, int way, const Way& entry, EndReason reason,
                std::vector<Response>& responses)
    {
        responses.push_back(flow_end(request, bucket, way, entry, reason));
        Way cleared = entry;
        cleared.app = 0;
        write(bucket, way, field_app, cleared);
    }

    std::vector<Response> lookup(const Request& request)
    {
        std::vector<Response> responses;
        Response result;
        result.kind = ResponseKind::lookup_result;
        result.epoch = request.epoch;
        result.tag = request.tag;
        result.bucket = request.bucket;
        result.signature = request.signature;
        bank.counters_.lookups++;

        if (bank.initializing_) {
            bank.counters_.initializing++;
            result.flags = flags::initializing;
            responses.push_back(result);
            return responses;
        }

        uint32_t bucket = request.bucket & (bank.buckets() - 1);
        BucketImage image = read(bucket);
        if (image.parity_error)
            result.flags |= flags::parity_error;

        // Every matching way at or past theta is deleted, and the lowest live
        // matching way hits. The result goes ahead of the flow ends.
        std::vector<Response> ends;
        int hit_way = -1;
        int deleted_way = -1;
        for (int way = 0; way < ways_per_bucket; way++) {
            const Way entry = image.ways[way];
            if (entry.app == 0 || entry.signature != request.signature)
                continue;
            if (entry_age(request.now, entry.timestamp) < request.theta) {
                if (hit_way < 0)
                    hit_way = way;
            } else {
                remove(request, bucket, way, entry, EndReason::expiry, ends);
                image.ways[way].app = 0;
                bank.counters_.expiry_deletions++;
                if (deleted_way < 0)
                    deleted_way = way;
                result.flags |= flags::expired;
            }
        }

        if (hit_way >= 0) {
            Way refreshed = image.ways[hit_way];
            refreshed.timestamp = request.now;
            write(bucket, hit_way, field_timestamp, refreshed);
            result.flags |= flags::hit;
            result.app = refreshed.app;
            result.way = uint8_t(hit_way);
            bank.counters_.hits++;
            responses.push_back(result);
            responses.insert(responses.end(), ends.begin(), ends.end());
            return responses;
        }

        if (deleted_way >= 0)
            result.way = uint8_t(deleted_way);
        int index = -1;
        for (int i = 0; i < pending_entries && index < 0; i++)
            if (!bank.pending_[i].valid)
                index = i;
        if (index < 0) {
            result.flags |= flags::pending_full;
            bank.counters_.pending_full++;
        } else {
            Bank::Parked& parked = bank.pending_[index];
            parked.valid = true;
            parked.bucket = bucket;
            parked.image = image;
            result.flags |= flags::parked;
            result.pending = uint8_t(index);
            bank.counters_.parked++;
        }
        responses.push_back(result);
        responses.insert(responses.end(), ends.begin(), ends.end());
        return responses;
    }

    Bank::Parked& parked(const Request& request, const char* operation)
    {
        if (request.pending >= pending_entries || !bank.pending_[request.pending].valid)
            throw std::logic_error(std::string(operation) + " names a free pending entry");
        return bank.pending_[request.pending];
    }

    std::vector<Response> insert(const Request& request)
    {
        std::vector<Response> responses;
        Bank::Parked& entry = parked(request, "insert");
        const BucketImage image = entry.image;
        uint32_t bucket = entry.bucket;
        bank.counters_.inserts++;

        int chosen = -1;
        bool existing = false;
        bool expired = false;
        bool eviction = false;
        for (int way = 0; way < ways_per_bucket && chosen < 0; way++)
            if (image.ways[way].app != 0 && image.ways[way].signature == request.signature) {
                chosen = way;
                existing = true;
            }
        for (int way = 0; way < ways_per_bucket && chosen < 0; way++)
            if (image.ways[way].app == 0)
                chosen = way;
        for (int way = 0; way < ways_per_bucket && chosen < 0; way++)
            if (entry_age(request.now, image.ways[way].timestamp) >= request.theta) {
                chosen = way;
                expired = true;
            }
        if (chosen < 0) {
            eviction = true;
            int oldest = -1;
            for (int way = 0; way < ways_per_bucket; way++)
                if (entry_age(request.now, image.ways[way].timestamp) > oldest) {
                    oldest = entry_age(request.now, image.ways[way].timestamp);
                    chosen = way;
                }
        }

        if (expired) {
            responses.push_back(flow_end(request, bucket, chosen, image.ways[chosen], EndReason::expiry));
            bank.counters_.expired_reuses++;
        }
        if (eviction) {
            responses.push_back(flow_end(request, bucket, chosen, image.ways[chosen], EndReason::eviction));
            bank.counters_.evictions++;
        }

        Way value;
        value.signature = request.signature;
        value.app = request.app;
        value.timestamp = request.now;
        write(bucket, chosen, field_signature | field_app | field_timestamp, value);
        entry.valid = false;

        Response result;
        result.kind = ResponseKind::insert_result;
        result.epoch = request.epoch;
        result.tag = request.tag;
        result.pending = request.pending;
        result.flags = uint8_t((existing ? 0 : flags::created) | (eviction ? flags::evicted : 0) |
                               (image.parity_error ? flags::parity_error : 0));
        result.bucket = uint16_t(bucket);
        result.signature = request.signature;
        result.app = request.app;
        result.timestamp = request.now;
        result.way = uint8_t(chosen);
        if (!existing)
            bank.counters_.created++;
        responses.push_back(result);
        return responses;
    }

    std::vector<Response> sweep_step()
    {
        std::vector<Response> responses;
        if (!bank.sweep_running_)
            return responses;
        const Request& request = bank.sweep_request_;
        uint32_t bucket = bank.sweep_position_;
        BucketImage image = read(bucket);
        for (int way = 0; way < ways_per_bucket; way++) {
            const Way entry = image.ways[way];
            if (entry.app != 0 && entry_age(request.now, entry.timestamp) >= request.theta) {
                remove(request, bucket, way, entry, EndReason::sweep, responses);
                bank.counters_.sweep_deletions++;
            }
        }
        bank.sweep_position_++;
        if (bank.sweep_position_ == bank.buckets()) {
            bank.sweep_running_ = false;
            bank.counters_.sweep_passes++;
            Response done;
            done.kind = ResponseKind::sweep_done;
            done.epoch = request.epoch;
            done.tag = request.tag;
            responses.push_back(done);
        }
        return responses;
    }
};

Bank::Bank(int index, int bucket_bits)
    : index_(index), bucket_bits_(bucket_bits), words_(size_t(1) << (bucket_bits + 3), 0),
      written_(size_t(1) << (bucket_bits + 3), false)
{
    if (bucket_bits < 1 || bucket_bits > 15)
        throw std::invalid_argument("bucket_bits must be 1 to 15");
}

void Bank::set_word(uint32_t address, uint64_t value)
{
    BankAccess access{*this};
    uint32_t bucket = address >> 3;
    uint32_t before = access.count_occupied(bucket);
    words_[address] = value & ((uint64_t(1) << 36) - 1);
    occupied_ = occupied_ - before + access.count_occupied(bucket);
}

BucketImage Bank::read_bucket(uint32_t bucket, int* bad_lanes) const
{
    return decode(&words_[word_address(bucket, 0)], bad_lanes);
}

void Bank::reset()
{
    for (Parked& parked : pending_)
        parked.valid = false;
    sweep_running_ = false;
    sweep_position_ = 0;
    initializing_ = true;
}

void Bank::clear_pending()
{
    for (Parked& parked : pending_)
        parked.valid = false;
}

void Bank::initialize()
{
    for (uint32_t bucket = 0; bucket < buckets(); bucket++)
        for (int word = 4; word < words_per_bucket; word++) {
            words_[word_address(bucket, word)] = 0;
            written_[word_address(bucket, word)] = true;
        }
    BankAccess access{*this};
    occupied_ = 0;
    for (uint32_t bucket = 0; bucket < buckets(); bucket++)
        occupied_ += access.count_occupied(bucket);
    initializing_ = false;
}

std::vector<Response> Bank::execute(const Request& request)
{
    BankAccess access{*this};
    switch (request.op) {
    case RequestOp::lookup:
        return access.lookup(request);
    case RequestOp::insert:
        return access.insert(request);
    case RequestOp::cancel:
        access.parked(request, "cancel").valid = false;
        counters_.cancels++;
        return {};
    case RequestOp::sweep_start:
        sweep_running_ = true;
        sweep_position_ = 0;
        sweep_request_ = request;
        return {};
    }
    throw std::logic_error("unknown request op");
}

std::vector<Response> Bank::sweep_step()
{
    return BankAccess{*this}.sweep_step();
}

std::vector<Response> Bank::sweep_pass()
{
    std::vector<Response> responses;
    while (sweep_running_) {
        std::vector<Response> step = sweep_step();
        responses.insert(responses.end(), step.begin(), step.end());
    }
    return responses;
}

int Bank::pending_count() const
{
    int count = 0;
    for (const Parked& parked : pending_)
        count += parked.valid;
    return count;
}

}  // namespace ribbonfish
