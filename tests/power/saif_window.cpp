#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

static bool plusarg(VerilatedContext* context, const std::string& name, std::string& value) {
    const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
    if (match.empty()) return false;
    value = match.substr(name.size() + 2);
    return true;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "TOP"}};

    // WINDOW
    // +saif_file=NAME +saif_start_ns=T0 +saif_end_ns=T1, or none for a run without activity
    std::string file, start_text, end_text;
    const bool tracing = plusarg(context.get(), "saif_file", file);
    uint64_t start = 0, end = 0;
    if (tracing) {
        if (!plusarg(context.get(), "saif_start_ns", start_text) || !plusarg(context.get(), "saif_end_ns", end_text)) {
            std::fprintf(stderr, "SAIF window needs +saif_start_ns and +saif_end_ns\n");
            return 2;
        }
        const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
        start = static_cast<uint64_t>(std::llround(std::stod(start_text) * ticks_per_ns));
        end = static_cast<uint64_t>(std::llround(std::stod(end_text) * ticks_per_ns));
        if (end <= start) {
            std::fprintf(stderr, "SAIF window is empty\n");
            return 2;
        }
    }

    // RUN
    // The tracer counts high time from zero, so it is given times relative to the
    // window start. It is opened before the first time slot at or after the start,
    // and closed after the first slot at or after the end.
    std::unique_ptr<VerilatedSaifC> trace;
    bool done = false;
    while (!context->gotFinish()) {
        top->eval();
        if (trace) trace->dump(context->time() - start);
        if (trace && context->time() >= end) {
            trace->close();
            trace.reset();
            done = true;
            std::printf("SAIF window %llu to %llu ticks written\n", static_cast<unsigned long long>(start),
                        static_cast<unsigned long long>(context->time()));
        }
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (tracing && !trace && !done && next >= start) {
            context->time(next);
            trace.reset(new VerilatedSaifC);
            top->trace(trace.get(), 99);
            trace->open(file.c_str());
            continue;
        }
        context->time(next);
    }
    if (tracing && !done) {
        std::fprintf(stderr, "SAIF window was not reached, the run ended at %llu ticks\n",
                     static_cast<unsigned long long>(context->time()));
        return 3;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "run stopped with no pending events before $finish\n");
        return 4;
    }
    top->final();
    return 0;
}
