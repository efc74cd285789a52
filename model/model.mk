# Bit-exact model, run from the repository root (make -f model/model.mk TARGET)

MODEL_BUILD    := build/model
MODEL_CXX      ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Werror -fPIC
MODEL_SOURCES  := model/lfb_units.cpp model/lfb_model.cpp model/lfb_secded.cpp model/lfb_dpi.cpp
MODEL_OBJECTS  := $(patsubst model/%.cpp,$(MODEL_BUILD)/%.o,$(MODEL_SOURCES))
MODEL_LIB      := $(MODEL_BUILD)/liblfbmodel.a
MODEL_SO       := $(MODEL_BUILD)/liblfbmodel.so
MODEL_COEFFS   := tests/cases/coefficients

.PHONY: model-lib model-smoke model-example model-coefficients model-coefficients-check \
        model-dpi-smoke model-mutants model-clean

model-lib: $(MODEL_LIB) $(MODEL_SO)

$(MODEL_BUILD)/%.o: model/%.cpp model/lfb_model.h
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(MODEL_SO): $(MODEL_OBJECTS)
	$(MODEL_CXX) -shared -o $@ $^

$(MODEL_BUILD)/smoke: model/smoke.cpp $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

$(MODEL_BUILD)/worked_example: model/worked_example.cpp $(MODEL_LIB)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $< $(MODEL_LIB) -o $@

model-smoke: $(MODEL_BUILD)/smoke
	$(MODEL_BUILD)/smoke $(MODEL_COEFFS)/default.txt

model-example: $(MODEL_BUILD)/worked_example
	$(MODEL_BUILD)/worked_example $(MODEL_COEFFS)/default.txt

# regenerate the committed sets and compare them
model-coefficients:
	python3 tools/coefficients.py --output $(MODEL_COEFFS)/default.txt
	python3 tools/coefficients.py --corners --output $(MODEL_COEFFS)/corners.txt

model-coefficients-check:
	@mkdir -p $(MODEL_BUILD)/coefficients
	python3 tools/coefficients.py --output $(MODEL_BUILD)/coefficients/default.txt
	python3 tools/coefficients.py --corners --output $(MODEL_BUILD)/coefficients/corners.txt
	diff -u $(MODEL_COEFFS)/default.txt $(MODEL_BUILD)/coefficients/default.txt
	diff -u $(MODEL_COEFFS)/corners.txt $(MODEL_BUILD)/coefficients/corners.txt

# The DPI source is compiled against the prototypes that Verilator generates,
# so a mismatch between the package and the C functions fails the build.
MODEL_DPI_DIR := $(MODEL_BUILD)/dpi_smoke

model-dpi-smoke: $(MODEL_LIB)
	rm -rf $(MODEL_DPI_DIR)
	verilator --binary -Wall -Wno-DECLFILENAME --top-module lfb_model_dpi_smoke \
	    -Mdir $(MODEL_DPI_DIR) -CFLAGS "-std=c++17 -O2" \
	    -CFLAGS "-DLFB_DPI_HEADER='\"Vlfb_model_dpi_smoke__Dpi.h\"' -I$(CURDIR)/model" \
	    sim/model/lfb_model_dpi.sv sim/model/lfb_model_dpi_smoke.sv \
	    $(CURDIR)/model/lfb_units.cpp $(CURDIR)/model/lfb_model.cpp \
	    $(CURDIR)/model/lfb_secded.cpp $(CURDIR)/model/lfb_dpi.cpp
	$(MODEL_DPI_DIR)/Vlfb_model_dpi_smoke +coefficients=$(MODEL_COEFFS)/default.txt

model-clean:
	rm -rf $(MODEL_BUILD)

# every smoke check must fail on a planted fault
model-mutants: $(MODEL_BUILD)/smoke
	model/mutants.sh
