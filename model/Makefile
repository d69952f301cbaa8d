# Reference model, generator, statistics and trace checker

BUILD ?= ../build/model
BIN := $(BUILD)/bin
OBJ := $(BUILD)/obj

CXX ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
CXXFLAGS += -MMD -MP

LIBRARY := coding records textfiles parser compressor capture options traffic flow
TOOLS := gen model stats check

LIBRARY_OBJECTS := $(LIBRARY:%=$(OBJ)/%.o)

all: $(TOOLS:%=$(BIN)/%)

$(BIN)/%: $(OBJ)/%_main.o $(LIBRARY_OBJECTS) | $(BIN)
	$(CXX) $(CXXFLAGS) -o $@ $^

$(OBJ)/%.o: src/%.cpp | $(OBJ)
	$(CXX) $(CXXFLAGS) -c -o $@ $<

$(BIN) $(OBJ):
	mkdir -p $@

stats: all
	./run_stats.sh

clean:
	rm -rf $(BIN) $(OBJ)

.PHONY: all clean stats
.PRECIOUS: $(OBJ)/%.o

-include $(wildcard $(OBJ)/*.d)
