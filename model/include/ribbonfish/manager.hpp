// ============================================================================
// manager.hpp  Sequential model of the flow manager
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <memory>
#include <vector>

#include "bank.hpp"
#include "comparator.hpp"
#include "records.hpp"

namespace ribbonfish {

constexpr int in_progress_entries = 32;   // each bank front
constexpr int waiting_key_slots   = 32;   // each bank front

enum class VerdictClass : uint8_t { no_lookup = 0, hit = 1, miss = 2, unclassified = 3 };

struct Verdict {
    int          port = 0;
    uint8_t      seq  = 0;
    VerdictClass verdict_class = VerdictClass::no_lookup;
    uint8_t      app  = 0;
    bool operator==(const Verdict& other) const;
};

// Event records of the tap (bit layouts of the unit interfaces)
struct FlowStart {
    int      port = 0;
    FlowKey  key;
    int      bank = 0;
    uint32_t bucket = 0;
    uint32_t signature = 0;
    uint8_t  app = 0;
    Bits pack() const;   // 164 bits
};

struct FlowEnd {
    int       bank = 0;
    uint32_t  bucket = 0;
    uint32_t  signature = 0;
    uint8_t   app = 0;
    uint8_t   timestamp = 0;
    EndReason reason = EndReason::sweep;
    Bits pack() const;   // 66 bits
};

struct Sample {
    int      port = 0;
    FlowKey  key;
    uint16_t payload_length = 0;
    uint8_t  window_bytes = 0;
    Window   window = {};
    Bits pack() const;   // 386 bits
};

struct StatUpdate {
    int      port  = 0;
    uint8_t  app   = 0;
    uint16_t bytes = 0;
};

// Packet and byte counters per (port, application), 48 bits, wrapping
class Statistics {
public:
    explicit Statistics(int ports = 6);
    void add(int port, uint8_t app, uint16_t bytes);
    uint64_t packets(int port, uint8_t app) const { return packets_[index(port, app)]; }
    uint64_t bytes(int port, uint8_t app) const { return bytes_[index(port, app)]; }
    int ports() const { return ports_; }
    void clear();

private:
    size_t index(int port, uint8_t app) const { return size_t(port) * 256 + app; }
    int ports_;
    std::vector<uint64_t> packets_;
    std::vector<uint64_t> bytes_;
};

// Receive-side counters per port as the model sees the records
struct PortCounters {
    uint64_t frames     = 0;
    uint64_t bytes      = 0;
    uint64_t fcs_errors = 0;
    uint64_t runts      = 0;
    uint64_t rx_errors  = 0;
    uint64_t no_lookup  = 0;
};

struct ManagerCounters {
    uint64_t keys             = 0;
    uint64_t verdicts[4]      = {0, 0, 0, 0};   // by class
    uint64_t waiting_keys     = 0;              // keys held behind an in-progress hash
    uint64_t lookups_sent     = 0;
    uint64_t hand_overs       = 0;              // entry and parked image passed to a waiting key
    uint64_t empty_windows    = 0;              // parked miss ended by window_bytes 0
    uint64_t matches          = 0;
    uint64_t no_matches       = 0;
    uint64_t bad_fcs          = 0;              // matched window ended by a bad FCS
    uint64_t rx_error_cancels = 0;              // matched window ended by RX_ER, FCS good
    uint64_t inserts          = 0;
    uint64_t cancels          = 0;
    uint64_t created          = 0;
    uint64_t evictions        = 0;
    uint64_t stale            = 0;              // responses of an older epoch discarded
    uint64_t stale_keys       = 0;              // keys of an older port generation discarded
    uint64_t owner_mismatches = 0;              // ends discarded by the owner check
    uint64_t unexpected       = 0;              // answers and ends that fit no frame or entry
    uint64_t port_resets      = 0;              // port reset ends taken by a front
    uint64_t ticks            = 0;
};

struct ManagerOutputs {
    std::vector<Verdict>    verdicts;       // in release order
    std::vector<StatUpdate> stat_updates;
    std::vector<FlowStart>  flow_starts;    // one per inserted answer with created set
    std::vector<FlowEnd>    flow_ends;      // in bank response order
    std::vector<Sample>     samples;        // every window offered to the sampler (before decimation)
    void clear();
};

// Lookup offer of a port sequencer, as its bank front takes it
struct KeyOffer {
    int       bank = 0;
    int       gen  = 0;
    int       port = 0;
    uint8_t   seq  = 0;
    HashSplit hash;
};

enum class EndKind : uint8_t { insert = 0, release = 1, port_reset = 2 };

// End offer of a port sequencer. The tag is the model's own entry number,
// which need not equal the design's.
struct EndOffer {
    int     bank = 0;
    EndKind kind = EndKind::release;
    int     gen  = 0;
    int     port = 0;
    uint8_t seq  = 0;
    int     tag  = 0;
    uint8_t app  = 0;
};

// The flow manager's rules for one order of events: six port sequencers and
// two bank fronts. The caller supplies the order: records in the order each
// sequencer took them (key, window and tail of a frame in that order for each
// port, ports interleaved freely), the order in which the bank fronts take
// keys and ends, and the moments at which each bank serves its oldest queued
// request. Requests enter a bank's queue when the rule that sends them fires,
// carrying the now and theta of that moment. Responses are processed as soon
// as a request is served, and answers reach their sequencer at once.
// Capacities only stall intake, so a key that a front could not have taken
// (no free entry or no free waiting slot) throws std::logic_error.
//
// Rules where the specification leaves a choice:
//   - An in-progress entry takes the lowest free tag of its front (0 to 31).
//   - A parked or matched entry of a reset port is ended like a release: a
//     waiting key takes it over with its image, or else the image is
//     cancelled and the entry freed.
//   - A bank going down counts its sweep pass as finished for the tick rule.
class FlowManager {
public:
    FlowManager(Bank& bank0, Bank& bank1, const ComparatorArray& comparator, int ports = 6);

    ~FlowManager();
    FlowManager(const FlowManager&) = delete;
    FlowManager& operator=(const FlowManager&) = delete;

    Bank& bank(int index) { return *banks_[index]; }
    int ports() const;

    // Registers
    void set_theta(uint8_t theta);   // a write of 0 is ignored
    uint8_t theta() const;
    uint8_t now() const;

    // Tick: now + 1 and a sweep start queued to every bank that is up.
    // Refused (false) while a bank has not finished the pass of the previous
    // tick.
    bool tick();

    // Intake in one step: the sequencer takes the key and, for a lookup, its
    // bank front takes it at once
    void key(int port, const KeyRecord& record);
    void window(int port, const WindowRecord& record);
    void tail(int port, const TailRecord& record);

    // Intake in two steps. The sequencer's intake orders a port's frames and
    // gives a no-lookup key its verdict; a lookup key is then offered. The
    // front's intake orders the keys of all ports at one bank; front_key()
    // takes the port's offered key with that seq and generation (-1: the
    // current one), false when none is offered. A port reset keeps the offers
    // of the generation it ends, which a front then discards as stale.
    void sequencer_key(int port, const KeyRecord& record);
    bool front_key(int port, uint8_t seq, int gen = -1);
    const std::deque<KeyOffer>& key_offers(int port) const;

    // Ends reach their front as soon as a sequencer makes them, unless
    // set_caller_ends(true). Ends then wait in end_offers() until front_end()
    // hands one to its front: the port's oldest end to that bank, or the
    // oldest with the given kind and seq (seq ignored for a port reset), in
    // which case ends ahead of it that were made before the port's last reset
    // are withdrawn. false when no such end waits, or a current end is ahead.
    void set_caller_ends(bool caller);
    const std::deque<EndOffer>& end_offers(int port) const;
    bool front_end(int bank, int port);
    bool front_end(int bank, int port, EndKind kind, uint8_t seq);

    // Bank service
    size_t queued(int bank) const;
    const Request& front(int bank) const;   // the queue must not be empty
    bool lookup_owner(int bank, int& port, uint8_t& seq) const;   // of the front request, false for other requests
    bool serve(int bank);        // false when the queue is empty
    bool sweep_step(int bank);   // false when no pass runs
    void drain();                // serve both queues empty, then finish the sweep passes

    // Resets
    void port_down(int port);    // frames dropped without verdicts, generation + 1, reset ends made
    void bank_down(int bank);    // queue lost, Bank::reset(), epoch + 1, entries ended; keys answered unclassified until bank_up()
    void bank_up(int bank);      // link up again; call Bank::initialize() when the bank is ready
    void core_reset();           // manager state, statistics and pending tables cleared, now 0, theta 6

    ManagerOutputs& outputs();
    const Statistics& statistics() const;
    const PortCounters& port_counters(int port) const;
    const ManagerCounters& counters() const;
    uint8_t epoch(int bank) const;
    int generation(int port) const;
    bool port_resetting(int port) const;     // reset done not yet answered by both fronts
    int entries_in_use(int bank) const;
    int keys_waiting(int bank) const;

    // Frames taken but not yet retired (verdict, tail and every end answered)
    size_t frames_in_progress() const;

private:
    struct State;
    std::unique_ptr<State> state_;
    std::array<Bank*, 2> banks_;
};

}  // namespace ribbonfish
