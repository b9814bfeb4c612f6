// ============================================================================
// host.cpp  Host driver of the synchronous FIFO bridge
// ============================================================================
#include "host.hpp"

#include <algorithm>

#include "svdpi.h"

namespace tb {

Host& host()
{
    static Host instance;
    return instance;
}

// ----------------------------------------------------------------------------
// Commands
// ----------------------------------------------------------------------------
uint64_t Host::write(uint32_t address, uint32_t data)
{
    Command command{next_number_++, true, address & 0xFFFF, data};
    outgoing_.push_back(0x10000000u | command.address);
    outgoing_.push_back(data);
    pending_.push_back(command);
    state_.push_back(0);
    values_.push_back(0);
    return command.number;
}

uint64_t Host::read(uint32_t address)
{
    Command command{next_number_++, false, address & 0xFFFF, 0};
    outgoing_.push_back(0x20000000u | command.address);
    pending_.push_back(command);
    state_.push_back(0);
    values_.push_back(0);
    return command.number;
}

bool Host::done(uint64_t command) const { return state_[command] != 0; }
uint32_t Host::result(uint64_t command) const { return values_[command]; }

bool Host::write_wait(uint32_t address, uint32_t data, Time timeout)
{
    uint64_t command = write(address, data);
    return simulation().run_until([&] { return done(command); }, timeout,
                                  "write response for " + hex(address, 4));
}

bool Host::read_wait(uint32_t address, uint32_t& data, Time timeout)
{
    uint64_t command = read(address);
    bool ok = simulation().run_until([&] { return done(command); }, timeout,
                                     "read response for " + hex(address, 4));
    data = ok ? result(command) : 0xDEADDEAD;
    return ok;
}

uint32_t Host::read_value(uint32_t address, Time timeout)
{
    uint32_t data = 0;
    read_wait(address, data, timeout);
    return data;
}

bool Host::wait_all(Time timeout)
{
    return simulation().run_until([&] { return pending_.empty(); }, timeout, "bridge responses");
}

// ----------------------------------------------------------------------------
// Responses
// ----------------------------------------------------------------------------
void Host::receive(uint32_t word)
{
    ++words_received_;

    switch (parse_) {
    case Parse::read_data: {
        Command& command = pending_.front();
        values_[command.number] = word;
        state_[command.number]  = 1;
        pending_.pop_front();
        parse_ = Parse::header;
        return;
    }
    case Parse::record_words:
        record_.words.push_back(word);
        if (--record_left_ == 0) {
            records.push_back(record_);
            parse_ = Parse::header;
        }
        return;
    case Parse::header:
        break;
    }

    uint32_t type = word >> 28;
    if (type == 0x8) {
        if ((word & 0x00FF0000u) != 0)
            log().fail("bridge", "record header " + hex(word, 8) + " has bits 23:16 set");
        record_ = HostRecord{(word >> 24) & 0xF, {}, simulation().now()};
        record_left_ = word & 0xFFFF;
        if (record_left_ == 0)
            records.push_back(record_);
        else
            parse_ = Parse::record_words;
        return;
    }
    if (type != 0x1 && type != 0x2) {
        log().fail("bridge", "unexpected word " + hex(word, 8) + " where a header was due");
        return;
    }
    if (pending_.empty()) {
        log().fail("bridge", "response " + hex(word, 8) + " without a command");
        return;
    }
    Command& command = pending_.front();
    uint32_t expected = (command.write ? 0x10000000u : 0x20000000u) | command.address;
    if (word != expected) {
        log().fail("bridge", "response " + hex(word, 8) + " where " + hex(expected, 8) +
                                 " was due (responses out of order or corrupted)");
    }
    if (command.write) {
        state_[command.number] = 1;
        pending_.pop_front();
    } else {
        parse_ = Parse::read_data;
    }
}

// ----------------------------------------------------------------------------
// One CLK rising edge
// ----------------------------------------------------------------------------
uint64_t Host::cycle(uint32_t control, uint32_t data, uint32_t data_z, uint32_t be, uint32_t be_z)
{
    ++cycles_;
    bool wr_n    = control & 0x01;
    bool rd_n    = control & 0x02;
    bool oe_n    = control & 0x04;
    bool rxf_n   = control & 0x08;
    bool txe_n   = control & 0x10;
    bool reset_n = control & 0x20;
    bool siwu_n  = control & 0x40;

    if (pins_checked && (!reset_n || !siwu_n))
        log().fail("bridge", std::string("RESET_N or SIWU_N low (") + (reset_n ? "1" : "0") + "/" +
                                 (siwu_n ? "1" : "0") + ")");

    // Host to probe
    bool sent = false, received = false;
    if (!oe_n && !rd_n && !rxf_n) {
        if (outgoing_.empty())
            log().fail("bridge", "probe read a word while none was offered");
        else {
            outgoing_.pop_front();
            ++words_sent_;
            sent = true;
        }
    }
    sent_run_ = sent ? sent_run_ + 1 : 0;
    longest_sent_run = std::max(longest_sent_run, sent_run_);

    // Probe to host
    received = !wr_n && !txe_n;
    received_run_ = received ? received_run_ + 1 : 0;
    longest_received_run = std::max(longest_received_run, received_run_);
    if (!wr_n && !txe_n) {
        if (data_z != 0 || be_z != 0)
            log().fail("bridge", "write strobe with DATA or BE not driven (z mask " +
                                     hex(data_z, 8) + " " + hex(be_z, 1) + ")");
        if (be != 0xF)
            log().fail("bridge", "write strobe with BE " + hex(be, 1));
        receive(data);
    }

    // Stalls
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    std::uniform_int_distribution<int> length(1, stall_length);
    if (rxf_stall_ > 0)
        --rxf_stall_;
    else if (chance(random_) < rxf_stall_rate)
        rxf_stall_ = length(random_);
    if (txe_stall_ > 0)
        --txe_stall_;
    else if (chance(random_) < txe_stall_rate)
        txe_stall_ = std::max(2, length(random_));   // TXE_N high two edges at least

    rxf_n_ = outgoing_.empty() || rxf_stall_ > 0;
    bool next_txe_n = txe_stall_ > 0 || hold_txe;
    uint32_t word = outgoing_.empty() ? garbage_++ : outgoing_.front();
    return uint64_t(word) | (uint64_t(rxf_n_) << 32) | (uint64_t(next_txe_n) << 33);
}

void Host::event(int kind, uint32_t detail)
{
    if (kind == 1)
        log().fail("bridge_contention", "probe drives DATA while OE_N is low (bits " + hex(detail, 8) + ")");
    else
        log().fail("bridge_contention", "probe drives DATA in the cycle after OE_N rose (bits " +
                                            hex(detail, 8) + ")");
}

}  // namespace tb

// ----------------------------------------------------------------------------
// DPI
// ----------------------------------------------------------------------------
extern "C" long long tb_bridge_cycle(int control, int data, int data_z, int be, int be_z)
{
    return (long long)tb::host().cycle(uint32_t(control), uint32_t(data), uint32_t(data_z),
                                       uint32_t(be), uint32_t(be_z));
}

extern "C" long long tb_bridge_half_period_fs()
{
    return (long long)(5.0e6 * (1.0 + 1.0e-6 * tb::host().clock_ppm));
}

extern "C" void tb_bridge_event(int kind, int detail)
{
    tb::host().event(kind, uint32_t(detail));
}
