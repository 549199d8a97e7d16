ifndef BUILD
$(error BUILD must name a build folder, for example make -C model BUILD=/tmp/snn-model)
endif

MODEL_FLAGS := -std=c++17 -O2 -Wall -Wextra -I.

LIBRARY_SOURCES := snn_model.cpp float_reference.cpp scene.cpp issue_sim.cpp
LIBRARY_OBJECTS := $(LIBRARY_SOURCES:%.cpp=$(BUILD)/%.o)
HEADERS := $(wildcard *.h)

.PHONY: all test clean
all: $(BUILD)/snn_model $(BUILD)/snn_figures $(BUILD)/model_tests

$(BUILD):
	mkdir -p $@

$(BUILD)/%.o: %.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(MODEL_FLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/model_tests.o: tests/model_tests.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(MODEL_FLAGS) $(CXXFLAGS) -c $< -o $@

$(BUILD)/snn_model: $(BUILD)/snn_model_main.o $(LIBRARY_OBJECTS)
	$(CXX) $(MODEL_FLAGS) $(CXXFLAGS) $^ -o $@

$(BUILD)/snn_figures: $(BUILD)/snn_figures.o $(LIBRARY_OBJECTS)
	$(CXX) $(MODEL_FLAGS) $(CXXFLAGS) $^ -o $@

$(BUILD)/model_tests: $(BUILD)/model_tests.o $(LIBRARY_OBJECTS)
	$(CXX) $(MODEL_FLAGS) $(CXXFLAGS) $^ -o $@

test: $(BUILD)/model_tests $(BUILD)/snn_model
	printf 'W 0 c200\nW 2 0000\n' > $(BUILD)/malformed.txt
	$(BUILD)/snn_model --image mono --in $(BUILD)/malformed.txt --out $(BUILD)/malformed.out \
	  2> $(BUILD)/malformed.err; test $$? -eq 2 && grep -q 'malformed.txt:2:' $(BUILD)/malformed.err
	$(BUILD)/model_tests

clean:
	rm -f $(BUILD)/*.o $(BUILD)/snn_model $(BUILD)/snn_figures $(BUILD)/model_tests $(BUILD)/malformed.*
