# The initial block of the testbench, which holds every case, becomes one
# coroutine of about 200,000 lines, and optimizing it took most of the CI
# time. Files over 8 MB, which hold only that coroutine, are compiled without
# optimization, and so with the plain header instead of the precompiled one;
# the design is in the other files.
CASE_OBJECTS := $(patsubst %.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +8M))
$(CASE_OBJECTS): OPT_FAST = -O0
$(CASE_OBJECTS): VK_PCH_I_FAST = $(CFG_CXXFLAGS_PCH_I) $(VM_PREFIX)__pch.h
