// ============================================================================
// transmit.hpp  Frames seen at the RGMII transmit pins
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "bench.hpp"
#include "phy.hpp"

namespace tb {

struct SentFrame {
    std::vector<uint8_t> bytes;        // destination address through FCS
    std::vector<size_t>  errors;       // positions in bytes sent with TX_ER
    Time     start     = 0;            // rising TXC edge of the first preamble byte
    Time     end       = 0;            // rising TXC edge of the last byte
    int      preamble  = 0;            // bytes before the start delimiter, which must be 7
    bool     delimiter = false;        // 0xD5 seen after 0x55 bytes only
    uint32_t gap       = 0;            // idle byte times since the previous frame
};

// A TXD or TX_CTL change inside the setup or hold window of a TXC edge
struct PinProblem {
    Time   time   = 0;
    bool   hold   = false;
    double margin = 0.0;   // ns
};

class TransmitPort {
public:
    int port = 0;
    std::vector<SentFrame> frames;
    std::vector<PinProblem> problems;
    int  error_without_enable = 0;                    // TX_ER with TX_EN low
    uint64_t bytes_sent = 0;

    void byte(int data, bool enable, bool error);
    void timing(bool hold, double margin);
    bool in_frame() const { return in_frame_; }
    void clear();

private:
    bool      in_frame_ = false;
    bool      body_     = false;
    SentFrame current_;
    Time      last_end_ = 0;
};

TransmitPort& transmit(int port);

}  // namespace tb
