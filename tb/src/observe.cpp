// ============================================================================
// observe.cpp  DPI entry points of the unit-port monitors
// ============================================================================
#include "scoreboard.hpp"
#include "transmit.hpp"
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

bool tb::split_manager()
{
    static int split = -1;
    if (split < 0) {
        svSetScope(svGetScopeFromName("TOP.tb_top"));
        split = tb_split();
    }
    return split == 1;
}

bool tb::has_unit(int unit_bit)
{
    static int units = -1;
    if (units < 0) {
        svSetScope(svGetScopeFromName("TOP.tb_top"));
        units = tb_units();
    }
    return (units & unit_bit) != 0;
}

void tb::force_fault(int what, bool on)
{
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    tb_force(what, on ? 1 : 0);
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

void tb_record_word(int data, int last) { tb::scoreboard().record_word(uint32_t(data), last != 0); }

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
    board.record_valid = (handshakes >> 13 & 1) != 0;
    board.core_cycle();
}

void tb_manager_bus(int address, int write) { tb::scoreboard().manager_bus(address, write != 0); }

// Front key {gen 2, port 3, seq 8, bucket 15, signature 32}
void tb_front_key(int bank, const svBitVecVal* data)
{
    Bits key = bits(60, data);
    tb::FrontKey observed;
    observed.bank = bank;
    observed.gen = int(key.get(58, 2));
    observed.port = int(key.get(55, 3));
    observed.seq = int(key.get(47, 8));
    observed.bucket = uint32_t(key.get(32, 15));
    observed.signature = uint32_t(key.get(0, 32));
    if (trace())
        std::printf("  trace %.3f front %d key port %d gen %d seq %d bucket %04x sig %08x\n", tb::simulation().now_us(),
                    bank, observed.port, observed.gen, observed.seq, observed.bucket, observed.signature);
    tb::scoreboard().front_key(observed);
}

// Front end {kind 2, gen 2, port 3, seq 8, tag 5, app 8}
void tb_front_end(int bank, const svBitVecVal* data)
{
    Bits end = bits(28, data);
    tb::FrontEnd observed;
    observed.bank = bank;
    observed.kind = int(end.get(26, 2));
    observed.gen = int(end.get(24, 2));
    observed.port = int(end.get(21, 3));
    observed.seq = int(end.get(13, 8));
    observed.tag = int(end.get(8, 5));
    observed.app = int(end.get(0, 8));
    if (trace())
        std::printf("  trace %.3f front %d end kind %d port %d gen %d seq %d tag %d app %d\n", tb::simulation().now_us(),
                    bank, observed.kind, observed.port, observed.gen, observed.seq, observed.tag, observed.app);
    tb::scoreboard().front_end(observed);
}

// Answer {kind 3, gen 2, seq 8, tag 5, app 8, created 1}
void tb_front_answer(int bank, int port, const svBitVecVal* data)
{
    Bits answer = bits(27, data);
    tb::FrontAnswer observed;
    observed.bank = bank;
    observed.port = port;
    observed.kind = int(answer.get(24, 3));
    observed.gen = int(answer.get(22, 2));
    observed.seq = int(answer.get(14, 8));
    observed.tag = int(answer.get(9, 5));
    observed.app = int(answer.get(1, 8));
    observed.created = answer.get(0, 1) != 0;
    if (trace())
        std::printf("  trace %.3f front %d answer port %d kind %d gen %d seq %d tag %d app %d created %d\n",
                    tb::simulation().now_us(), bank, port, observed.kind, observed.gen, observed.seq, observed.tag,
                    observed.app, int(observed.created));
    tb::scoreboard().front_answer(observed);
}

void tb_tx_byte(int port, int data, int enable, int error) { tb::transmit(port).byte(data, enable != 0, error != 0); }

void tb_tx_timing(int port, int hold, double margin) { tb::transmit(port).timing(hold != 0, margin); }

double tb_tx_window()
{
    tb::Scoreboard& board = tb::scoreboard();
    if (board.inject != "forward_timing")
        return 1.0;
    board.injected = true;
    return 2.5;
}

void tb_pins(int relay, int tx_ctl, int txd, int phy_reset_n)
{
    tb::scoreboard().pins(relay, tx_ctl, txd, phy_reset_n);
}

}  // extern "C"
