// Coverage simulation loop
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vtb_top.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);

    // Keep running after $fatal so that a failing case still writes its coverage
    context->fatalOnError(false);

    const std::unique_ptr<Vtb_top> top{new Vtb_top{context.get(), ""}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // Write the data where the runner asked for it
    std::string file = "coverage.dat";
    const char* match = context->commandArgsPlusMatch("coverage_file=");
    if (match && *match) file = match + std::strlen("+coverage_file=");
    context->coveragep()->write(file.c_str());

    return context->gotError() ? 1 : 0;
}
