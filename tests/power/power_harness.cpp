#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

// value of +NAME=VALUE, or empty
static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
    return match.empty() ? match : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vbench>(context.get(), "bench");

    // activity window in ns; without a file the run only runs
    const std::string file = plusarg(*context, "power_saif");
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(std::atof(plusarg(*context, "power_from_ns").c_str()) * ticks_per_ns);
    const uint64_t to = std::llround(std::atof(plusarg(*context, "power_to_ns").c_str()) * ticks_per_ns);
    if (!file.empty() && to <= from) {
        std::fprintf(stderr, "power window from %llu to %llu ticks is empty\n", (unsigned long long)from,
                     (unsigned long long)to);
        return 2;
    }

    VerilatedSaifC saif;
    bool written = false;

    // the trace counts time from the window's start, so its duration is the window's
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        // The tile blocks are models of their own, made by the first eval, and trace() takes only the models
        // that exist when it is called, so it is called just before the file opens.
        if (!file.empty() && !written && !saif.isOpen() && now >= from) {
            bench->trace(&saif, 99);
            saif.open(file.c_str());
        }
        if (saif.isOpen()) saif.dump(now - from);
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (saif.isOpen() && next > to) {
            if (now < to) saif.dump(to - from);
            saif.close();
            written = true;
        }
        context->time(next);
    }
    bench->final();

    if (!file.empty() && !written) {
        std::fprintf(stderr, "the run ended before the power window closed\n");
        saif.close();
        return 2;
    }
    return 0;
}
