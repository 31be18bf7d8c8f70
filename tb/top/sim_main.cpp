// Testbench simulation main
#include <memory>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vtop.h"
#include "Vtop__Dpi.h"

static bool run_failed = false;

// failure flag from the testbench
void tb_report_failure() { run_failed = true; }

// Replace the $finish banner, so that the testbench summary stays the last line.
void vl_finish(const char* filename, int linenum, const char* hier) {
    (void)filename;
    (void)linenum;
    (void)hier;
    Verilated::threadContextp()->gotFinish(true);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->quiet(true);

    const std::unique_ptr<Vtop> top{new Vtop{context.get()}};
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

#if VM_COVERAGE
    context->coveragep()->write();
#endif

    // report a run that stopped without $finish as a failure
    if (!context->gotFinish()) {
        VL_PRINTF("sim_main: FAIL, simulation stopped without $finish\n");
        return 1;
    }
    return run_failed || context->gotError() ? 1 : 0;
}
