// ============================================================================
// scoreboard.hpp  Checks of the probe against the reference model
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <memory>
#include <optional>
#include <set>
#include <string>
#include <tuple>
#include <vector>

#include "bench.hpp"
#include "phy.hpp"
#include "ribbonfish/ribbonfish.hpp"

namespace tb {

// ----------------------------------------------------------------------------
// One frame sent by a PHY model, with what was seen of it
// ----------------------------------------------------------------------------
struct Frame {
    int         port  = 0;
    int         index = 0;      // within the port
    int         id    = 0;      // within the case
    std::string note;
    WireFrame   wire;
    ribbonfish::ParsedFrame expected;

    // at the flow manager's ports
    bool key_seen = false, window_seen = false, tail_seen = false;
    ribbonfish::KeyRecord    key;
    ribbonfish::WindowRecord window;
    ribbonfish::TailRecord   tail;
    Time key_time = 0;
    int  generation = 0;         // port reset generation at key time
    bool verdict_seen = false;
    int  verdict_class = -1;
    int  verdict_app = 0;
    Time verdict_time = 0;
    bool skipped = false;        // judged dropped at intake or cut before its key

    // reference model
    bool model_skip = false;     // unclassified for a reason the sequential model does not see
    bool key_fed = false, window_fed = false, tail_fed = false;
    bool model_verdict = false;
    int  model_class = -1;
    int  model_app = 0;
    bool verdict_optional = false;
    bool compared = false;        // the probe compared its window
    int  port_gen = 0;            // the port's reset generation as the probe counts it (2 bits)
    bool front_seen = false;      // taken by its bank front
    Time front_time = 0;
    Time request_time = 0;        // its own lookup at the manager's request port
    Time response_time = 0;       // and that lookup's result
    bool tail_waits = false;      // tail taken before the window, fed after it
    int  compare_config = -1;     // comparator contents the probe used for it

    std::string name() const;
};

// ----------------------------------------------------------------------------
// Bank front ports of a split flow manager
// ----------------------------------------------------------------------------
struct FrontKey {
    int bank = 0, gen = 0, port = 0, seq = 0;
    uint32_t bucket = 0, signature = 0;
};

struct FrontEnd {
    int bank = 0, kind = 0, gen = 0, port = 0, seq = 0, tag = 0, app = 0;
};

struct FrontAnswer {
    int bank = 0, port = 0, kind = 0, gen = 0, seq = 0, tag = 0, app = 0;
    bool created = false;
};

// ----------------------------------------------------------------------------
// Replay of one bank's served requests through the model bank
// ----------------------------------------------------------------------------
class BankReplay {
public:
    explicit BankReplay(int index);

    ribbonfish::Bank bank;
    int index;
    std::deque<ribbonfish::Request> accepted;
    std::map<int, int> pending_map;     // probe pending index to model index
    std::set<uint32_t> uncertain;       // buckets with requests lost in a reset
    std::set<uint32_t> resynced;        // word addresses taken from the SRAM after a reset
    bool resync_due = false;
    bool reset_seen = false;

    // Bucket contents each lookup saw, by (bucket, signature), in the order
    // the bank served them
    struct Snapshot { Time time; std::array<uint64_t, 6> words; };
    std::map<std::pair<uint32_t, uint32_t>, std::deque<Snapshot>> snapshots;
    uint64_t responses = 0, mismatches = 0;

    void request(const ribbonfish::Request& request);
    void response(const ribbonfish::Response& response);
    void link_reset(bool sram_domain);
    void resync();
    void finish();

private:
    std::deque<ribbonfish::Response> expected_;
    bool execute_front(const ribbonfish::Response* observed);
    void compare(const ribbonfish::Response& want, const ribbonfish::Response& got);
};

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------
class Scoreboard {
public:
    Scoreboard();

    // Stimulus
    Frame& send(int port, const std::vector<uint8_t>& bytes, uint32_t gap = 12, bool rx_error = false,
                const std::string& note = "");
    std::deque<Frame>& frames(int port) { return frames_[port]; }
    int frame_count() const { return next_id_; }

    // Comparator configuration as committed through the bridge
    ribbonfish::ComparatorArray committed{64};
    void commit_started(int slot, const ribbonfish::Slot& value);
    void commit_finished();
    void set_theta(uint8_t theta);

    // Observation (DPI)
    void key(int port, const ribbonfish::KeyRecord& record);
    void window(int port, const ribbonfish::WindowRecord& record);
    void tail(int port, const ribbonfish::TailRecord& record);
    void verdict(int port, int seq, int verdict_class, int app);
    void stat(int port, int app, int bytes);
    void manager_request(int bank, const ribbonfish::Request& request);
    void manager_response(int bank, const ribbonfish::Response& response);
    void bank_request(int bank, const ribbonfish::Request& request);
    void bank_response(int bank, const ribbonfish::Response& response);
    void compare(int tag, const ribbonfish::Window& window);
    void result(int tag, bool match, int slot, int app);
    void record_word(uint32_t data, bool last);
    void flow_start(const ribbonfish::Bits& data);
    void sample(const ribbonfish::Bits& data);
    void flow_end(const ribbonfish::Bits& data);
    void levels(bool core_reset, int port_down, int bank_down, int bank_ready, int sram_reset,
                const uint32_t* drop_count);
    void core_cycle();
    void manager_bus(int address, bool write);
    void front_key(const FrontKey& key);
    void front_end(const FrontEnd& end);
    void front_answer(const FrontAnswer& answer);
    std::array<int, 7> intake{};   // key, window, tail valid and ready, other handshakes, last cycle

    // Distance from the end of a reset to the first access behind it
    Time core_reset_end = 0;
    std::array<Time, port_count> port_up_time{};
    std::vector<std::string> first_accesses;
    void pins(int relay, int tx_ctl, int txd, int phy_reset_n);

    // Settings
    int  variant = 0;
    bool split_build = false;      // flow manager of port sequencers and bank fronts
    bool pins_checked = false;
    bool relay_armed = false;      // the inline unit's watchdog has been armed, so RELAY may rise
    int  relay = -1;               // RELAY as last sampled
    std::vector<std::pair<Time, int>> relay_changes;
    Time model_lag = 60 * us;

    // State seen
    int  port_down = 0, bank_ready = 0, bank_down = 0;
    bool core_reset = false;
    Time last_core_reset = 0;
    int  sram_reset = 0;
    uint16_t drops[port_count] = {};
    uint64_t verdicts_seen = 0, keys_seen = 0, stats_seen = 0;
    uint64_t core_cycles = 0;
    uint8_t  now = 0;
    std::array<uint64_t, 2> sweep_starts{}, sweep_dones{};

    // End of a case: feed everything, compare what is left
    void settle();
    void check_frames();
    void check_statistics_stream();
    void check_image(int bank);

    // Expected counter values for the register checks
    struct PortTotals {
        uint64_t frames = 0, bytes = 0, fcs_errors = 0, runts = 0, rx_errors = 0, no_lookup = 0;
    };
    PortTotals port_totals[port_count];
    struct Counts { uint64_t packets = 0, bytes = 0; };
    Counts expected_count(int port, int app) const;
    std::array<int, port_count> skipped_drops() const { return skipped_drops_; }
    int generation(int port) const { return generation_[port]; }
    // Rises and falls of port_down, a fall of 0 while the port is down
    const std::vector<std::pair<Time, Time>>& down_intervals(int port) const { return down_intervals_[port]; }
    // Intake drops since the last core reset, counted from the moment each
    // port's crossing is up again after it (the specification's rule), or
    // from the reset itself for the central manager
    std::array<uint64_t, port_count> drops_accumulated{};
    std::array<uint64_t, port_count> drops_since_up{};      // the specification's rule in every build
    std::array<uint64_t, port_count> drops_at_up{};         // drop count taken as the base

    // Frames between their key and both their verdict and tail, by port
    std::array<int, port_count> in_progress{};
    struct Occupancy { Time time; int port; int frames; };
    std::vector<Occupancy> occupancy;    // at every key taken

    uint32_t event_drops = 0;   // tap event drops counted by the probe since the last core reset

    // Record stream at the flow manager's port
    std::array<uint64_t, 4> records_seen{};   // by kind
    uint64_t record_words = 0;
    int records_cut = 0;                      // packets cut by a core reset
    bool record_valid = false;                // the stream's valid in the last core cycle
    bool record_idle() const { return record_packet_.empty() && !record_valid; }
    struct StreamRecord { int epoch; uint32_t kind; std::vector<uint32_t> words; Time time; };
    std::vector<StreamRecord> stream_records;   // whole packets, header left off
    int epoch() const { return probe_epoch_; }

    // Bank front observation
    std::array<std::array<uint64_t, 8>, 2> answers{};       // by front and kind
    uint64_t front_keys = 0, front_ends = 0, reset_ends = 0;
    std::array<int, port_count> downs_after_start{};        // port-down events after the first key
    int lost_to_reset = 0;
    std::array<int, port_count> ambiguous{};            // started while the port was down
    std::array<std::string, port_count> first_missing;  // first frame never keyed, unexplained
    int early_records = 0;   // windows and tails taken before their key
    int tails_before_window = 0;
    int commit_old_results = 0, commit_new_results = 0, commit_either_results = 0;
    std::vector<std::pair<int, int>> statistics_pairs() const;   // (port, app) worth reading

    BankReplay& replay(int bank) { return *replay_[bank]; }
    ribbonfish::FlowManager& manager() { return *manager_; }
    int explained_unclassified = 0;
    int optional_verdicts = 0;

    // Fault injection for the demonstrations of every check
    std::string inject;
    bool injected = false;

private:
    struct Feed {
        enum Kind { key, window, tail, port_down, core_reset, bank_reset, tick, theta, front_key, front_end,
                    bank_up } kind;
        int    port  = 0;
        Frame* frame = nullptr;
        int    value = 0;
        Time   time  = 0;
    };

    void feed(bool force);
    void serve_model();
    void apply_snapshot(int bank, uint32_t bucket, uint32_t signature);
    void feed_one(const Feed& entry);
    void collect_model();
    bool explain_unclassified(const Frame& frame) const;
    Frame* frame_for_verdict(int port, int seq, bool model);
    void compare_verdict(Frame& frame);

    std::array<std::deque<Frame>, port_count> frames_;
    std::array<size_t, port_count> key_cursor_{};
    std::array<int, port_count> generation_{};
    std::array<int, port_count> port_gen_{};         // the probe's own 2-bit count
    std::array<bool, port_count> drop_base_due_{};
    std::array<bool, 2> model_bank_down_{};
    std::vector<std::pair<Time, int>> bank_ups_;      // (time, bank)
    void frame_done(Frame& frame);
    Frame* frame_by_gen(int port, int gen, int seq, bool front);
    std::array<int, port_count> expected_seq_{};
    std::array<bool, port_count> seq_restart_{};
    std::array<int, port_count> skipped_drops_{};
    std::array<std::vector<std::pair<Time, Time>>, port_count> down_intervals_;   // port_down high

    // Windows and tails taken before their frame's key
    std::array<std::deque<ribbonfish::WindowRecord>, port_count> early_windows_;
    std::array<std::deque<ribbonfish::TailRecord>, port_count> early_tails_;
    void attach_window(Frame& frame, const ribbonfish::WindowRecord& record);
    void attach_tail(Frame& frame, const ribbonfish::TailRecord& record);
    bool lost_in_reset(int port, int id) const;
    int next_id_ = 0;

    std::deque<Feed> feed_;

    // Model
    ribbonfish::ComparatorArray model_comparator_{64};
    int model_config_ = -1;
    std::unique_ptr<ribbonfish::Bank> model_banks_[2];
    std::unique_ptr<ribbonfish::FlowManager> manager_;
    ribbonfish::Statistics adjustments_{port_count};
    // Statistics updates by core-reset epoch: the probe's count down, the model's up
    std::map<std::tuple<int, int, int, int>, int> stat_balance_;
    int probe_epoch_ = 0, model_epoch_ = 0;
    std::multiset<std::string> flow_starts_expected_, flow_starts_seen_;
    std::multiset<std::string> samples_expected_, samples_seen_;
    std::multiset<std::string> flow_ends_expected_, flow_ends_seen_;
    std::vector<uint32_t> record_packet_;     // header and words of the packet being received
    bool record_resync_ = false;              // skipping to the next last word after a framing error

    // Comparator contents after each commit, with the times each commit
    // started and finished, and windows in flight
    struct Config {
        ribbonfish::ComparatorArray array{64};
        Time start = 0, end = ~Time(0);
    };
    std::vector<Config> configs_;
    int config_floor_ = 0;
    struct Compare {
        int tag;
        ribbonfish::Window window;
        Time time;
        Frame* frame;
    };
    std::deque<Compare> compares_;
    std::map<int, ribbonfish::HashSplit> tag_hash_;   // in-progress tag of the last lookup sent

    // Lookup results seen by the manager, for unclassified verdicts
    struct Lookup { Time time; int bank; uint32_t bucket; uint32_t signature; uint8_t flags; };
    std::deque<Lookup> lookups_;
    std::vector<std::pair<Time, int>> bank_resets_;   // (time, bank)
    std::array<bool, 2> sram_reset_pending_{};

    std::array<std::unique_ptr<BankReplay>, 2> replay_;
    std::array<std::deque<ribbonfish::Request>, 2> manager_requests_;

    std::string last_pin_problem_;
};

Scoreboard& scoreboard();
void reset_scoreboard();

}  // namespace tb
