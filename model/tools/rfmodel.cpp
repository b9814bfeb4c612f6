// ============================================================================
// rfmodel.cpp  Reference model run over a traffic file
// ============================================================================
#include <cstdio>
#include <exception>
#include <fstream>
#include <string>
#include <sys/stat.h>

#include "ribbonfish/ribbonfish.hpp"

using namespace ribbonfish;

namespace {

void usage()
{
    std::fprintf(stderr,
                 "usage: rfmodel --traffic traffic.txt --signatures signatures.txt --output directory\n"
                 "               [--theta N] [--tick-period cycles] [--bucket-bits N]\n"
                 "Writes verdicts.txt, events.txt, counters.txt, statistics.txt and table.txt.\n");
}

std::string ip_text(uint32_t address)
{
    return std::to_string(address >> 24) + "." + std::to_string((address >> 16) & 0xFF) + "." +
           std::to_string((address >> 8) & 0xFF) + "." + std::to_string(address & 0xFF);
}

std::string key_text(const FlowKey& key)
{
    return ip_text(key.lo_address) + ":" + std::to_string(key.lo_port) + " " + ip_text(key.hi_address) + ":" +
           std::to_string(key.hi_port) + " " + std::to_string(key.protocol) + " " + std::to_string(key.reverse);
}

std::ofstream open(const std::string& path)
{
    std::ofstream output(path);
    if (!output)
        throw std::runtime_error(path + ": cannot create");
    return output;
}

}  // namespace

int main(int argc, char** argv)
{
    std::string traffic_path, signature_path, directory;
    int theta = 6, bucket_bits = 15;
    unsigned long long tick_period = 1000000000ull;
    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        if (i + 1 >= argc) {
            usage();
            return 2;
        }
        std::string value = argv[++i];
        if (option == "--traffic")
            traffic_path = value;
        else if (option == "--signatures")
            signature_path = value;
        else if (option == "--output")
            directory = value;
        else if (option == "--theta")
            theta = std::stoi(value);
        else if (option == "--tick-period")
            tick_period = std::stoull(value);
        else if (option == "--bucket-bits")
            bucket_bits = std::stoi(value);
        else {
            usage();
            return 2;
        }
    }
    if (traffic_path.empty() || signature_path.empty() || directory.empty() || theta < 1 || theta > 255 ||
        tick_period < 1024) {
        usage();
        return 2;
    }

    try {
        Traffic traffic = read_traffic(traffic_path);
        ComparatorArray comparator(64);
        load_signatures(comparator, read_signature_file(signature_path));
        Bank bank0(0, bucket_bits), bank1(1, bucket_bits);
        for (Bank* bank : {&bank0, &bank1}) {
            bank->reset();
            bank->initialize();
        }
        FlowManager manager(bank0, bank1, comparator, traffic.ports);
        manager.set_theta(uint8_t(theta));
        RunOptions options;
        options.tick_period = tick_period;
        std::vector<FrameResult> results = run_traffic(traffic, manager, options);
        mkdir(directory.c_str(), 0755);

        // Verdicts in frame order, then in release order
        std::ofstream verdicts = open(directory + "/verdicts.txt");
        verdicts << "# frame port seq class app outcome\n";
        size_t missing = 0;
        for (size_t i = 0; i < results.size(); i++) {
            const FrameResult& result = results[i];
            verdicts << i << " " << result.port << " " << int(result.seq) << " ";
            if (result.has_verdict)
                verdicts << int(result.verdict.verdict_class) << " " << int(result.verdict.app);
            else {
                verdicts << "- -";
                missing++;
            }
            verdicts << " " << outcome_name(result.outcome) << "\n";
        }

        const ManagerOutputs& outputs = manager.outputs();
        std::ofstream events = open(directory + "/events.txt");
        events << "# release order\n# verdict port seq class app\n"
                  "# start port lo_addr:port hi_addr:port proto reverse bank bucket signature app\n"
                  "# end bank bucket signature app timestamp reason\n"
                  "# sample port lo_addr:port hi_addr:port proto reverse payload_length window_bytes window\n";
        for (const Verdict& verdict : outputs.verdicts)
            events << "verdict " << verdict.port << " " << int(verdict.seq) << " " << int(verdict.verdict_class) << " "
                   << int(verdict.app) << "\n";
        char text[64];
        for (const FlowStart& start : outputs.flow_starts) {
            std::snprintf(text, sizeof text, "%d %d %08x %d", start.bank, start.bucket, start.signature, start.app);
            events << "start " << start.port << " " << key_text(start.key) << " " << text << "\n";
        }
        for (const FlowEnd& end : outputs.flow_ends) {
            std::snprintf(text, sizeof text, "%d %d %08x %d %d %d", end.bank, end.bucket, end.signature, end.app,
                          end.timestamp, int(end.reason));
            events << "end " << text << "\n";
        }
        for (const Sample& sample : outputs.samples) {
            Bits window(256);
            for (int i = 0; i < window_size; i++)
                window.set(8 * i, 8, sample.window[i]);
            events << "sample " << sample.port << " " << key_text(sample.key) << " " << sample.payload_length << " "
                   << int(sample.window_bytes) << " " << window.hex() << "\n";
        }

        std::ofstream counters = open(directory + "/counters.txt");
        const ManagerCounters& manager_counters = manager.counters();
        counters << "keys " << manager_counters.keys << "\n"
                 << "verdict_no_lookup " << manager_counters.verdicts[0] << "\n"
                 << "verdict_hit " << manager_counters.verdicts[1] << "\n"
                 << "verdict_miss " << manager_counters.verdicts[2] << "\n"
                 << "verdict_unclassified " << manager_counters.verdicts[3] << "\n"
                 << "waiting_keys " << manager_counters.waiting_keys << "\n"
                 << "lookups_sent " << manager_counters.lookups_sent << "\n"
                 << "hand_overs " << manager_counters.hand_overs << "\n"
                 << "empty_windows " << manager_counters.empty_windows << "\n"
                 << "matches " << manager_counters.matches << "\n"
                 << "no_matches " << manager_counters.no_matches << "\n"
                 << "bad_fcs " << manager_counters.bad_fcs << "\n"
                 << "rx_error_cancels " << manager_counters.rx_error_cancels << "\n"
                 << "inserts " << manager_counters.inserts << "\n"
                 << "cancels " << manager_counters.cancels << "\n"
                 << "created " << manager_counters.created << "\n"
                 << "evictions " << manager_counters.evictions << "\n"
                 << "owner_mismatches " << manager_counters.owner_mismatches << "\n"
                 << "stale_keys " << manager_counters.stale_keys << "\n"
                 << "unexpected " << manager_counters.unexpected << "\n"
                 << "ticks " << manager_counters.ticks << "\n"
                 << "missing_verdicts " << missing << "\n";
        for (int b = 0; b < 2; b++) {
            const BankCounters& c = manager.bank(b).counters();
            std::string prefix = "bank" + std::to_string(b) + "_";
            counters << prefix << "lookups " << c.lookups << "\n" << prefix << "hits " << c.hits << "\n"
                     << prefix << "parked " << c.parked << "\n" << prefix << "pending_full " << c.pending_full << "\n"
                     << prefix << "expiry_deletions " << c.expiry_deletions << "\n" << prefix << "inserts " << c.inserts
                     << "\n" << prefix << "created " << c.created << "\n" << prefix << "evictions " << c.evictions << "\n"
                     << prefix << "expired_reuses " << c.expired_reuses << "\n"
                     << prefix << "cancels " << c.cancels << "\n" << prefix << "sweep_deletions " << c.sweep_deletions
                     << "\n" << prefix << "sweep_passes " << c.sweep_passes << "\n" << prefix << "parity_lanes "
                     << c.parity_lanes << "\n" << prefix << "occupied_ways " << manager.bank(b).occupied_ways() << "\n";
        }
        for (int p = 0; p < traffic.ports; p++) {
            const PortCounters& c = manager.port_counters(p);
            std::string prefix = "port" + std::to_string(p) + "_";
            counters << prefix << "frames " << c.frames << "\n" << prefix << "bytes " << c.bytes << "\n" << prefix
                     << "fcs_errors " << c.fcs_errors << "\n" << prefix << "runts " << c.runts << "\n" << prefix
                     << "rx_errors " << c.rx_errors << "\n" << prefix << "no_lookup " << c.no_lookup << "\n";
        }

        std::ofstream statistics = open(directory + "/statistics.txt");
        statistics << "# port app packets bytes\n";
        for (int p = 0; p < traffic.ports; p++)
            for (int a = 0; a < 256; a++)
                if (manager.statistics().packets(p, uint8_t(a)))
                    statistics << p << " " << a << " " << manager.statistics().packets(p, uint8_t(a)) << " "
                               << manager.statistics().bytes(p, uint8_t(a)) << "\n";

        // Every word the engine wrote, as bank, word address and 36-bit value
        std::ofstream table = open(directory + "/table.txt");
        table << "# bank address word (hex), words written since the init pass\n";
        for (int b = 0; b < 2; b++) {
            const Bank& bank = manager.bank(b);
            for (uint32_t address = 0; address < bank.address_count(); address++)
                if (bank.written(address)) {
                    std::snprintf(text, sizeof text, "%d %05x %09llx\n", b, address,
                                  (unsigned long long)bank.word(address));
                    table << text;
                }
        }

        std::printf("rfmodel: %zu frames, %llu hits, %llu misses, %llu no lookup, %llu unclassified, %llu flows "
                    "created, %u ways in use\n",
                    results.size(), (unsigned long long)manager_counters.verdicts[1],
                    (unsigned long long)manager_counters.verdicts[2], (unsigned long long)manager_counters.verdicts[0],
                    (unsigned long long)manager_counters.verdicts[3], (unsigned long long)manager_counters.created,
                    manager.bank(0).occupied_ways() + manager.bank(1).occupied_ways());
        if (missing) {
            std::fprintf(stderr, "rfmodel: %zu frames without a verdict\n", missing);
            return 1;
        }
    } catch (const std::exception& error) {
        std::fprintf(stderr, "rfmodel: %s\n", error.what());
        return 1;
    }
    return 0;
}
