// ============================================================================
// transmit.cpp  Frames seen at the RGMII transmit pins
// ============================================================================
#include "transmit.hpp"

namespace tb {

TransmitPort& transmit(int port)
{
    static std::array<TransmitPort, port_count> ports;
    static bool numbered = false;
    if (!numbered) {
        for (int index = 0; index < port_count; ++index)
            ports[size_t(index)].port = index;
        numbered = true;
    }
    return ports[size_t(port)];
}

void TransmitPort::clear()
{
    frames.clear();
    in_frame_ = false;
    body_ = false;
}

// Called at the falling TXC edge that completes a byte, so the byte began
// half a period earlier
void TransmitPort::byte(int data, bool enable, bool error)
{
    Time now = simulation().now();
    Time began = now > 4 * ns ? now - 4 * ns : 0;
    if (!enable) {
        if (error)
            ++error_without_enable;
        if (in_frame_) {
            current_.end = began - 8 * ns;
            frames.push_back(current_);
            last_end_ = began;
            in_frame_ = false;
        }
        return;
    }
    ++bytes_sent;

    if (!in_frame_) {
        current_ = SentFrame{};
        current_.start = began;
        current_.gap = last_end_ ? uint32_t((began - last_end_) / (8 * ns)) : 0;
        in_frame_ = true;
        body_ = false;
    }
    if (!body_) {
        if (data == 0x55 && !error) {
            ++current_.preamble;
            return;
        }
        body_ = true;
        current_.delimiter = data == 0xD5 && !error;
        if (current_.delimiter)
            return;
    }
    if (error)
        current_.errors.push_back(current_.bytes.size());
    current_.bytes.push_back(uint8_t(data));
}

void TransmitPort::timing(bool hold, double margin)
{
    problems.push_back(PinProblem{simulation().now(), hold, margin});
}

}  // namespace tb
