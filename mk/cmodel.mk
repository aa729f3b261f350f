CMODEL_BUILD ?= build/model
CMODEL_CXX ?= g++
CMODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Werror
CMODEL_CPPFLAGS = -Imodel/include

CMODEL_LIB_SOURCES = model/src/stages.cpp model/src/config.cpp model/src/model.cpp model/src/capi.cpp
CMODEL_APP_SOURCES = model/app/seginus_model.cpp model/app/text_io.cpp
CMODEL_TEST_SOURCES = model/tests/test_model.cpp
CMODEL_HEADERS = $(wildcard model/include/seginus/*.h model/include/seginus/*.hpp) model/app/text_io.hpp

CMODEL_OBJECTS = $(patsubst model/%.cpp,$(CMODEL_BUILD)/%.o,$(CMODEL_LIB_SOURCES))
CMODEL_APP_OBJECTS = $(patsubst model/%.cpp,$(CMODEL_BUILD)/%.o,$(CMODEL_APP_SOURCES))
CMODEL_TEST_OBJECTS = $(patsubst model/%.cpp,$(CMODEL_BUILD)/%.o,$(CMODEL_TEST_SOURCES))

CMODEL_LIBRARY = $(CMODEL_BUILD)/libseginus_model.a
CMODEL_RUNNER = $(CMODEL_BUILD)/seginus-model
CMODEL_TESTS = $(CMODEL_BUILD)/test_model

.PHONY: cmodel cmodel-test

cmodel: $(CMODEL_LIBRARY) $(CMODEL_RUNNER)

cmodel-test: $(CMODEL_TESTS) $(CMODEL_RUNNER)
	$(CMODEL_TESTS)
	python3 model/tests/runner_test.py $(CMODEL_RUNNER) $(CMODEL_BUILD)/runner_test

$(CMODEL_BUILD)/%.o: model/%.cpp $(CMODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(CMODEL_CXX) $(CMODEL_CPPFLAGS) $(CMODEL_CXXFLAGS) -c $< -o $@

$(CMODEL_LIBRARY): $(CMODEL_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(CMODEL_RUNNER): $(CMODEL_APP_OBJECTS) $(CMODEL_LIBRARY)
	$(CMODEL_CXX) $(CMODEL_CXXFLAGS) $^ -o $@

$(CMODEL_TESTS): $(CMODEL_TEST_OBJECTS) $(CMODEL_LIBRARY)
	$(CMODEL_CXX) $(CMODEL_CXXFLAGS) $^ -o $@

CI_DEPS += cmodel-test
