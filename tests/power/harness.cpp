#include "Vsse_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static double plusarg_ns(VerilatedContext* context, const char* name) {
    std::string key = std::string(name) + "=";
    std::string match = context->commandArgsPlusMatch(key.c_str());
    if (match.empty()) {
        std::fprintf(stderr, "power: +%s is missing\n", key.c_str());
        std::exit(2);
    }
    return std::atof(match.c_str() + key.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    double start_ns = plusarg_ns(context.get(), "power_start_ns");
    double end_ns = plusarg_ns(context.get(), "power_end_ns");
    std::string prefix = context->commandArgsPlusMatch("power_saif=");
    if (prefix.empty() || end_ns <= start_ns) {
        std::fprintf(stderr, "power: needs +power_saif=PREFIX and a window with its end after its start\n");
        return 2;
    }
    prefix = prefix.substr(std::string("+power_saif=").size());

    // ticks of the time precision
    double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    uint64_t start = static_cast<uint64_t>(std::llround(start_ns * ticks_per_ns));
    uint64_t end = static_cast<uint64_t>(std::llround(end_ns * ticks_per_ns));
    uint64_t lead = static_cast<uint64_t>(std::llround(10.0 * ticks_per_ns));
    uint64_t open_at = start > lead ? start - lead : 0;

    // Both traces open together and the window is their difference, because a trace counts one toggle
    // for every bit that is high when it opens.
    auto top = std::make_unique<Vsse_tb>(context.get());
    auto before = std::make_unique<VerilatedSaifC>();
    auto through = std::make_unique<VerilatedSaifC>();
    top->trace(before.get(), 99);
    top->trace(through.get(), 99);

    int state = 0;
    uint64_t opened = 0, start_close = 0, end_close = 0;
    while (!context->gotFinish()) {
        top->eval();
        uint64_t now = context->time();
        if (state == 0 && now >= open_at) {
            before->open((prefix + ".before.saif").c_str());
            through->open((prefix + ".through.saif").c_str());
            opened = now;
            state = 1;
        }
        if (state == 1 || state == 2) through->dump(now);
        if (state == 1) before->dump(now);
        if (state == 1 && now >= start) {
            before->close();
            start_close = now;
            state = 2;
        }
        if (state == 2 && now >= end) {
            through->close();
            end_close = now;
            state = 3;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    if (state != 3) {
        std::fprintf(stderr, "power: the run ended at %.3f ns, inside its window\n", context->time() / ticks_per_ns);
        return 3;
    }
    std::printf("POWER window opened %.3f start %.3f end %.3f ns\n", opened / ticks_per_ns,
                start_close / ticks_per_ns, end_close / ticks_per_ns);
    return 0;
}
