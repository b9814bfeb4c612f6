# ============================================================================
# Makefile  Top-level testbench: build, CI set, full set, self-tests
# ============================================================================

ROOT      := $(abspath ..)
BUILD     ?= $(ROOT)/build/tb
override BUILD := $(abspath $(BUILD))
VERILATOR ?= verilator
JOBS      ?= 2
SEED      ?= 1
# SRAM edge that takes BW_N: 0 with the address, 2 with the write data
SRAM_BW_EDGE ?= 0
# Buckets a bank, log2, of the small-table build that runs the wrap case
SMALL_BUCKET_BITS ?= 7

RTL_DIRECTORY ?= $(ROOT)/rtl

# Instances observed inside probe_top (interface ports only). The flow manager
# is the wrapper flow_control of port sequencers and bank fronts when
# probe_top instantiates one, else the central flow_manager.
MANAGER_FOUND    := $(shell python3 manager_instance.py $(RTL_DIRECTORY)/probe_top.v)
MANAGER_MODULE   := $(word 1,$(MANAGER_FOUND))
MANAGER          := dut.$(word 2,$(MANAGER_FOUND))
FRONTS    := $(if $(filter flow_control,$(MANAGER_MODULE)),+define+PATH_FRONT_A=$(MANAGER).front_a \
             +define+PATH_FRONT_B=$(MANAGER).front_b)
PATHS     ?= +define+PATH_MANAGER=$(MANAGER) +define+PATH_BANK_A=dut.bank_a \
             +define+PATH_BANK_B=dut.bank_b +define+PATH_BRIDGE=dut.bridge $(FRONTS)

# Units of the variants that probe_top instantiates: the inline forwarder,
# the watchdog, the MDIO master and the tap export
UNITS_FOUND := $(shell grep -ow "inline_forward\|bypass_watchdog\|mdio_master\|tap_export" \
                 $(RTL_DIRECTORY)/probe_top.v | sort -u)
FORWARDER := $(shell python3 manager_instance.py $(RTL_DIRECTORY)/probe_top.v inline_forward)
UNITS     := $(if $(filter inline_forward,$(UNITS_FOUND)),+define+HAVE_FORWARD +define+PATH_FORWARD=dut.$(FORWARDER)) \
             $(if $(filter bypass_watchdog,$(UNITS_FOUND)),+define+HAVE_WATCHDOG) \
             $(if $(filter mdio_master,$(UNITS_FOUND)),+define+HAVE_MDIO) \
             $(if $(filter tap_export,$(UNITS_FOUND)),+define+HAVE_EXPORT)

MODEL_LIB := $(BUILD)/model/libribbonfish.a
RTL       := $(sort $(wildcard $(RTL_DIRECTORY)/*.v))
CELLS     := $(sort $(wildcard $(ROOT)/sim/cells_*.v))
BOARD     := tb_top.v phy_rgmii.v phy_rgmii_tx.v phy_mdio.v sram_zbt.v bridge_chip.v crossing_watch.v
COMMON    := src/bench.cpp src/phy.cpp src/host.cpp src/sram.cpp
BENCH_CPP := $(COMMON) src/sram_access.cpp src/frames.cpp src/scoreboard.cpp src/observe.cpp src/crossings.cpp \
             src/transmit.cpp src/forward.cpp src/mdio.cpp src/probe.cpp src/cases.cpp src/cases_inline.cpp \
             src/cases_tap.cpp src/cases_bridge.cpp src/cases_front.cpp src/main.cpp
HEADERS   := $(wildcard src/*.hpp) $(wildcard $(ROOT)/model/include/ribbonfish/*.hpp)

CXXOPT    := -O2 -std=c++17 -I$(CURDIR)/src -I$(ROOT)/model/include
VFLAGS    := --cc --exe --build --timing -j $(JOBS) --prefix Vtb --top-module tb_top \
             -Wno-fatal -Wno-ZERODLY -Wno-lint -Wno-style \
             -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: all build test full selftest faults coverage clean model manager
all: build

manager:
	@echo "$(MANAGER_MODULE) $(MANAGER) $(FRONTS) $(UNITS)"

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
model: $(MODEL_LIB)
$(MODEL_LIB): $(wildcard $(ROOT)/model/src/*.cpp) $(wildcard $(ROOT)/model/include/ribbonfish/*.hpp)
	$(MAKE) -C $(ROOT)/model BUILD=$(BUILD)/model library

# ----------------------------------------------------------------------------
# Probe testbench: tap, inline, and the tap with a small table
# ----------------------------------------------------------------------------
BINARIES := $(BUILD)/tap/tb_probe $(BUILD)/inline/tb_probe $(BUILD)/small/tb_probe
build: $(BINARIES)

variant_of      = $(if $(filter inline,$(1)),1,0)
bucket_bits_of  = $(if $(filter small,$(1)),$(SMALL_BUCKET_BITS),15)

# The RTL is Verilog-2005, as the lint target reads it, while the board
# models use SystemVerilog, so the RTL enters through a file that sets its
# keywords
.PRECIOUS: $(BUILD)/%/rtl_2005.v
$(BUILD)/%/rtl_2005.v: $(RTL)
	@mkdir -p $(dir $@)
	@( echo '`begin_keywords "1364-2005"'; \
	   for file in $(RTL); do echo "\`include \"$$file\""; done; \
	   echo '`end_keywords' ) > $@

$(BUILD)/%/tb_probe: $(BOARD) $(BENCH_CPP) $(HEADERS) $(RTL) $(CELLS) $(MODEL_LIB) $(BUILD)/%/rtl_2005.v
	@test "$(MANAGER_MODULE)" = flow_control || \
	    (echo "no flow_control instance in $(RTL_DIRECTORY)/probe_top.v, whose record stream the testbench observes"; exit 1)
	@mkdir -p $(BUILD)/$*
	@echo "$*: $(MANAGER_MODULE) $(MANAGER)" > $(BUILD)/$*/manager.txt
	$(VERILATOR) $(VFLAGS) -GVARIANT=$(call variant_of,$*) -GSRAM_BW_EDGE=$(SRAM_BW_EDGE) \
	    -GBUCKET_BITS=$(call bucket_bits_of,$*) $(PATHS) $(UNITS) $(EXTRA_VFLAGS) \
	    -CFLAGS "$(CXXOPT) -DTB_VARIANT=$(call variant_of,$*)" \
	    -LDFLAGS "$(MODEL_LIB)" \
	    -Mdir $(BUILD)/$*/obj -o ../tb_probe $(BOARD) $(BUILD)/$*/rtl_2005.v $(CELLS) \
	    $(addprefix $(CURDIR)/,$(BENCH_CPP)) $(EXTRA_CPP) > $(BUILD)/$*/build.log 2>&1 || \
	    (tail -40 $(BUILD)/$*/build.log; exit 1)

SIGNATURES := --signatures $(ROOT)/tests/cases/signatures.txt

test: $(BINARIES)
	python3 run_cases.py --binary $(BUILD)/tap/tb_probe --set ci --jobs $(JOBS) \
	    --logs $(BUILD)/logs/tap --seed $(SEED) \
	    --binary-inline $(BUILD)/inline/tb_probe --inline-cases handshake_greeting \
	    --binary-small $(BUILD)/small/tb_probe \
	    --misses known_misses.txt -- $(SIGNATURES)

full: $(BINARIES)
	python3 run_cases.py --binary $(BUILD)/tap/tb_probe --set full --jobs $(JOBS) \
	    --logs $(BUILD)/logs/tap-full --seed $(SEED) \
	    --binary-inline $(BUILD)/inline/tb_probe --binary-small $(BUILD)/small/tb_probe \
	    --misses known_misses.txt -- $(SIGNATURES)

# ----------------------------------------------------------------------------
# Self-tests of the board models, and every check seen to fail
# ----------------------------------------------------------------------------
SELFTESTS := phy_loop sram_directed bridge_loop

$(BUILD)/phy_loop/phy_loop: selftest/phy_loop_top.v phy_rgmii.v selftest/phy_loop.cpp $(COMMON) $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VFLAGS) -CFLAGS "$(CXXOPT)" -LDFLAGS "$(MODEL_LIB)" -Mdir $(dir $@)obj -o ../phy_loop \
	    selftest/phy_loop_top.v phy_rgmii.v $(CURDIR)/selftest/phy_loop.cpp $(addprefix $(CURDIR)/,$(COMMON)) \
	    > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

$(BUILD)/sram_directed/sram_directed: selftest/sram_directed_top.v sram_zbt.v selftest/sram_directed.cpp $(COMMON)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VFLAGS) -CFLAGS "$(CXXOPT)" -Mdir $(dir $@)obj -o ../sram_directed \
	    selftest/sram_directed_top.v sram_zbt.v $(CURDIR)/selftest/sram_directed.cpp \
	    $(addprefix $(CURDIR)/,$(COMMON) src/sram_access.cpp) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

$(BUILD)/bridge_loop/bridge_loop: selftest/bridge_loop_top.v bridge_chip.v selftest/bridge_loop.cpp $(COMMON)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VFLAGS) -CFLAGS "$(CXXOPT)" -Mdir $(dir $@)obj -o ../bridge_loop \
	    selftest/bridge_loop_top.v bridge_chip.v $(CURDIR)/selftest/bridge_loop.cpp \
	    $(addprefix $(CURDIR)/,$(COMMON)) > $(dir $@)build.log 2>&1 || (tail -40 $(dir $@)build.log; exit 1)

selftest: $(foreach name,$(SELFTESTS),$(BUILD)/$(name)/$(name))
	python3 selftest/run_selftests.py --build $(BUILD)

# Each check of the probe testbench run once with a planted fault
faults: $(BINARIES)
	python3 run_cases.py --binary $(BUILD)/tap/tb_probe --binary-small $(BUILD)/small/tb_probe \
	    --binary-inline $(BUILD)/inline/tb_probe --faults --jobs $(JOBS) \
	    --logs $(BUILD)/logs/faults -- $(SIGNATURES)

# ----------------------------------------------------------------------------
# Line coverage of the RTL
# ----------------------------------------------------------------------------
COVERAGE_BUILD ?= $(ROOT)/build/coverage
COVERAGE_SET   ?= ci

coverage:
	$(MAKE) build BUILD=$(COVERAGE_BUILD) EXTRA_VFLAGS=--coverage-line
	python3 coverage.py --build $(abspath $(COVERAGE_BUILD)) --rtl $(RTL_DIRECTORY) --set $(COVERAGE_SET) \
	    --jobs $(JOBS) --seed $(SEED) --misses known_misses.txt -- $(SIGNATURES)

clean:
	rm -rf $(BUILD)
