// Clock for the scan shift testbench: 100 MHz, time in ps
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vscan_shift_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vscan_shift_tb>(context.get());

    // The longest run is seven segments of 1,600 cycles, and the limit is
    // 40,000 cycles.
    const uint64_t half_period = 5000;
    const uint64_t limit = 40000ULL * 2 * half_period;

    top->clk = 0;
    top->eval();
    while (!context->gotFinish()) {
        if (context->time() > limit) {
            std::printf("SCAN SHIFT TIMEOUT at %llu ps\n", static_cast<unsigned long long>(context->time()));
            return 1;
        }
        context->timeInc(half_period);
        top->clk = !top->clk;
        top->eval();
    }
    top->final();
    return 0;
}
