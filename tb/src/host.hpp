// ============================================================================
// host.hpp  Host driver of the synchronous FIFO bridge
// ============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <random>
#include <vector>

#include "bench.hpp"

namespace tb {

struct HostRecord {
    uint32_t kind = 0;
    std::vector<uint32_t> words;
    Time time = 0;
};

class Host {
public:
    // Random stalls: chance per cycle of starting one, and its longest length
    double rxf_stall_rate = 0.05;
    double txe_stall_rate = 0.05;
    int    stall_length   = 8;
    double clock_ppm      = 30.0;

    // Pin rules are checked once the probe answers
    bool   pins_checked   = false;
    // TXE_N held high, so the probe can send the host nothing
    bool   hold_txe       = false;

    // Commands; the returned number names the command
    uint64_t write(uint32_t address, uint32_t data);
    uint64_t read(uint32_t address);
    bool done(uint64_t command) const;
    uint32_t result(uint64_t command) const;   // read data

    // Blocking forms that run the simulation
    bool write_wait(uint32_t address, uint32_t data, Time timeout = 200 * us);
    bool read_wait(uint32_t address, uint32_t& data, Time timeout = 200 * us);
    uint32_t read_value(uint32_t address, Time timeout = 200 * us);
    bool wait_all(Time timeout = 2 * ms);

    size_t outstanding() const { return pending_.size(); }
    uint64_t words_sent() const { return words_sent_; }
    uint64_t words_received() const { return words_received_; }
    std::vector<HostRecord> records;

    void seed(uint64_t value) { random_.seed(value); }

    // Bridge chip interface: one rising edge of CLK
    uint64_t cycle(uint32_t control, uint32_t data, uint32_t data_z, uint32_t be, uint32_t be_z);
    void event(int kind, uint32_t detail);

    uint64_t cycles() const { return cycles_; }

    // Longest runs of consecutive cycles that each moved a word, by direction
    uint64_t longest_sent_run = 0, longest_received_run = 0;
    void clear_runs() { longest_sent_run = longest_received_run = sent_run_ = received_run_ = 0; }

private:
    struct Command {
        uint64_t number  = 0;
        bool     write   = false;
        uint32_t address = 0;
        uint32_t data    = 0;
    };

    void receive(uint32_t word);

    std::deque<uint32_t> outgoing_;
    std::deque<Command>  pending_;
    std::vector<int8_t>  state_;     // per command: 0 pending, 1 done
    std::vector<uint32_t> values_;
    uint64_t next_number_ = 0;

    // Receive parser
    enum class Parse { header, read_data, record_words } parse_ = Parse::header;
    HostRecord record_;
    uint32_t   record_left_ = 0;

    int rxf_stall_ = 0;
    int txe_stall_ = 0;
    bool rxf_n_ = true;
    uint64_t cycles_ = 0;
    uint64_t words_sent_ = 0;
    uint64_t words_received_ = 0;
    uint64_t sent_run_ = 0, received_run_ = 0;
    uint32_t garbage_ = 0xBAD00000;
    std::mt19937_64 random_{7};
};

Host& host();

}  // namespace tb
