// ============================================================================
// observe.cpp  DPI entry points of the unit-port monitors
// ============================================================================
#include "scoreboard.hpp"
#include "svdpi.h"
#include "Vtb__Dpi.h"

#include <cstdio>
#include <cstdlib>

using namespace ribbonfish;

namespace {

bool trace()
{
    static int enabled = -1;
    if (enabled < 0)
        enabled = std::getenv("TB_TRACE") ? 1 : 0;
    return enabled == 1;
}

Bits bits(int width, const svBitVecVal* data)
{
    return Bits::from_words(width, reinterpret_cast<const uint32_t*>(data));
}

}  // namespace

int tb::bucket_bits()
{
    static int bits = 0;
    if (bits == 0) {
        svSetScope(svGetScopeFromName("TOP.tb_top"));
        bits = tb_bucket_bits();
    }
    return bits;
}

extern "C" {

void tb_key(int port, const svBitVecVal* data)
{
    if (trace())
        std::printf("  trace %.3f key port %d %s\n", tb::simulation().now_us(), port, bits(key_record_width, data).hex().c_str());
    tb::scoreboard().key(port, KeyRecord::unpack(bits(key_record_width, data)));
}

void tb_window(int port, const svBitVecVal* data)
{
    if (trace())
        std::printf("  trace %.3f window port %d seq %d\n", tb::simulation().now_us(), port,
                    int(bits(window_record_width, data).get(278, 8)));
    tb::scoreboard().window(port, WindowRecord::unpack(bits(window_record_width, data)));
}

void tb_tail(int port, const svBitVecVal* data)
{
    if (trace())
        std::printf("  trace %.3f tail port %d %s\n", tb::simulation().now_us(), port, bits(tail_record_width, data).hex().c_str());
    tb::scoreboard().tail(port, TailRecord::unpack(bits(tail_record_width, data)));
}

void tb_verdict(int port, int seq, int verdict_class, int app)
{
    if (trace())
        std::printf("  trace %.3f verdict port %d seq %d class %d app %d\n", tb::simulation().now_us(), port, seq,
                    verdict_class, app);
    tb::scoreboard().verdict(port, seq, verdict_class, app);
}

void tb_stat(int port, int app, int bytes) { tb::scoreboard().stat(port, app, bytes); }

void tb_manager_request(int bank, const svBitVecVal* data)
{
    tb::scoreboard().manager_request(bank, Request::unpack(bits(request_width, data)));
}

void tb_manager_response(int bank, const svBitVecVal* data)
{
    tb::scoreboard().manager_response(bank, Response::unpack(bits(response_width, data)));
}

void tb_bank_request(int bank, const svBitVecVal* data)
{
    if (trace()) {
        Request r = Request::unpack(bits(request_width, data));
        std::printf("  trace %.3f bank %d request op %d epoch %d tag %d pending %d bucket %04x sig %08x app %d now %d theta %d\n",
                    tb::simulation().now_us(), bank, int(r.op), r.epoch, r.tag, r.pending, r.bucket, r.signature, r.app,
                    r.now, r.theta);
    }
    tb::scoreboard().bank_request(bank, Request::unpack(bits(request_width, data)));
}

void tb_bank_response(int bank, const svBitVecVal* data)
{
    if (trace()) {
        Response r = Response::unpack(bits(response_width, data));
        std::printf("  trace %.3f bank %d response kind %d epoch %d tag %d pending %d flags %02x bucket %04x sig %08x app %d ts %d way %d\n",
                    tb::simulation().now_us(), bank, int(r.kind), r.epoch, r.tag, r.pending, r.flags, r.bucket,
                    r.signature, r.app, r.timestamp, r.way);
    }
    tb::scoreboard().bank_response(bank, Response::unpack(bits(response_width, data)));
}

void tb_compare(int tag, const svBitVecVal* data)
{
    Bits window = bits(256, data);
    Window bytes{};
    for (int index = 0; index < window_size; ++index)
        bytes[size_t(index)] = uint8_t(window.get(8 * index, 8));
    tb::scoreboard().compare(tag, bytes);
}

void tb_result(int tag, int match, int slot, int app) { tb::scoreboard().result(tag, match != 0, slot, app); }

void tb_flow_start(const svBitVecVal* data) { tb::scoreboard().flow_start(bits(164, data)); }

void tb_sample(const svBitVecVal* data) { tb::scoreboard().sample(bits(386, data)); }

void tb_levels(int core_reset, int port_down, int bank_down, int bank_ready, int sram_reset,
               const svBitVecVal* drop_count)
{
    if (trace())
        std::printf("  trace %.3f levels core_reset %d port_down %02x bank_down %d bank_ready %d sram_reset %d\n",
                    tb::simulation().now_us(), core_reset, port_down, bank_down, bank_ready, sram_reset);
    tb::scoreboard().levels(core_reset != 0, port_down, bank_down, bank_ready, sram_reset,
                            reinterpret_cast<const uint32_t*>(drop_count));
}

void tb_core_cycle(int key_valid, int key_ready, int window_valid, int window_ready, int tail_valid,
                   int tail_ready, int handshakes)
{
    tb::Scoreboard& board = tb::scoreboard();
    board.intake = {key_valid, key_ready, window_valid, window_ready, tail_valid, tail_ready, handshakes};
    board.core_cycle();
}

void tb_manager_bus(int address, int write) { tb::scoreboard().manager_bus(address, write != 0); }

void tb_pins(int relay, int tx_ctl, int txd, int phy_reset_n)
{
    tb::scoreboard().pins(relay, tx_ctl, txd, phy_reset_n);
}

}  // extern "C"
