// Coverage of a failing run: the generated main writes coverage only on a
// normal finish, so the testbench writes it before it stops with an error.
#include "verilated.h"
#include "svdpi.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

extern "C" void seginus_coverage_flush(const char* path)
{
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write(path);
#else
    (void)path;
#endif
}
