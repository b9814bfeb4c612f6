# ============================================================================
# Makefile  Lint, unit tests, synthesis, packing and place and route
# ============================================================================
# A stage runs again only when the content hash of its inputs changes
# (flow/stamp.sh), never because of a file date.

BUILD   := build
RTL     := $(sort $(wildcard rtl/*.v))
SIM     := $(sort $(wildcard sim/*.v))
PLAN    := constraints/pin_plan.csv
LPF     := constraints/probe.lpf
DEVICE  := --85k --package CABGA554 --speed 7
SEED    := 1
PLACER  := --placer static --seed $(SEED)

VARIANT_tap    := 0
VARIANT_inline := 1

export TMPDIR := /tmp

.PHONY: all lint unit pin-plan \
        synth-shell synth-tap synth-inline shell-netlist-check pack-tap pack-inline pnr-tap pnr-inline pnr-seeds \
        shell-lock shell-check unit-table netlist-tap netlist-inline FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: lint unit pack-tap pack-inline

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

lint:
	for variant in 0 1; do \
	    verilator --lint-only -Wall --language 1364-2005 --timing --timescale 1ns/1ps --top-module probe_top \
	        -GVARIANT=$$variant $(RTL) $(SIM) || exit 1; \
	done

# Every folder in tests/unit runs through its run.sh or, failing that, the
# test target of its own Makefile. A folder with neither fails.
unit:
	status=0; \
	for suite in tests/unit/*/; do \
	    if [ -x $${suite}run.sh ]; then $${suite}run.sh || status=1; \
	    elif [ -f $${suite}Makefile ]; then $(MAKE) -C $$suite test || status=1; \
	    else echo "$${suite}: no run.sh and no Makefile"; status=1; fi; \
	done; \
	exit $$status

pin-plan:
	python3 flow/pin_plan.py --csv $(PLAN) --lpf $(LPF)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The threaded opt_clean of this Yosys crashed now and then on the inline
# unit (a segmentation fault in one run, a double free in another), so every
# synthesis run keeps Yosys to one thread.
YOSYS_THREADS := YOSYS_MAX_THREADS=1

# Shell modules, mapped once and read unchanged by both variants
SHELL_NETLIST := $(BUILD)/synth-shell/shell.json

$(BUILD)/synth-shell/inputs.sha256: FORCE
	flow/stamp.sh $@ "$$(yosys -V)" $(RTL) flow/shell.tcl

$(SHELL_NETLIST): $(BUILD)/synth-shell/inputs.sha256
	$(YOSYS_THREADS) SHELL_NETLIST=$@ SOURCES="$(RTL)" yosys -q -l $(@D)/synth.log -c flow/shell.tcl

$(BUILD)/synth-%/inputs.sha256: $(SHELL_NETLIST) FORCE
	flow/stamp.sh $@ "$$(yosys -V) VARIANT=$(VARIANT_$*)" $(RTL) flow/synth.tcl $(SHELL_NETLIST)

$(BUILD)/synth-%/probe_top.json: $(BUILD)/synth-%/inputs.sha256
	$(YOSYS_THREADS) VARIANT=$(VARIANT_$*) SHELL_NETLIST=$(SHELL_NETLIST) NETLIST=$@ STATISTICS=$(@D)/stat.txt \
	    SOURCES="$(RTL)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(BUILD)/synth-%/summary.txt: $(BUILD)/synth-%/probe_top.json
	python3 flow/report.py --synth $(@D)/stat.txt --output $@

synth-shell: $(SHELL_NETLIST)
synth-tap: $(BUILD)/synth-tap/summary.txt
synth-inline: $(BUILD)/synth-inline/summary.txt

shell-netlist-check: $(BUILD)/synth-tap/probe_top.json $(BUILD)/synth-inline/probe_top.json
	python3 flow/shell_netlist_check.py --shell $(SHELL_NETLIST) $^

# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

$(BUILD)/pack-%/inputs.sha256: $(BUILD)/synth-%/probe_top.json FORCE
	flow/stamp.sh $@ "$$(nextpnr-ecp5 --version 2>&1) $(DEVICE) $(PLACER) --pack-only" \
	    $(BUILD)/synth-$*/probe_top.json $(PLAN) $(LPF) flow/pin_plan.py

$(BUILD)/pack-%/report.json: $(BUILD)/pack-%/inputs.sha256
	python3 flow/pin_plan.py --quiet --csv $(PLAN) --netlist $(BUILD)/synth-$*/probe_top.json --lpf $(@D)/probe.lpf
	diff $(@D)/probe.lpf $(LPF)
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth-$*/probe_top.json --lpf $(LPF) \
	    $(PLACER) --pack-only --report $@ -l $(@D)/pack.log -q

$(BUILD)/pack-%/summary.txt: $(BUILD)/pack-%/report.json
	python3 flow/report.py --synth $(BUILD)/synth-$*/stat.txt --device $< --output $@

pack-tap: $(BUILD)/pack-tap/summary.txt
pack-inline: $(BUILD)/pack-inline/summary.txt

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# One folder a variant and seed (build/pnr-tap-s1). STRICT=1 drops
# --timing-allow-fail, as a release needs; without it a failing clock is
# reported by report.py and the run still writes its results.
# Every shell cell is bound to its site in the lock file before placement and
# checked there before routing. LOCKED=0 places without the lock, as the
# reference run for a new lock file needs.

STRICT ?= 0
ALLOW  := $(if $(filter 1,$(STRICT)),,--timing-allow-fail)

# With the block RAM floorplan router1 brings the tap down steadily, where
# router2 stops near 29,000 overused wires and then lets them grow.
ROUTER ?= router1
SEEDS  := 1 2 3 4

# Placement and routing threads of one run
THREADS ?= 4

# Every block RAM is bound to the site that the floorplan table gives it
# before placement, ahead of the shell lock.
FLOORPLAN       := constraints/block_ram_floorplan.csv
FLOORPLAN_FILES := $(FLOORPLAN) flow/floorplan.py

SHELL_LOCK := constraints/shell_lock.txt
LOCKED     ?= 1
LOCKING    := --pre-place flow/floorplan.py $(if $(filter 1,$(LOCKED)),--pre-place flow/shell_lock.py --pre-route flow/shell_lock.py)
LOCK_FILES := $(if $(filter 1,$(LOCKED)),$(SHELL_LOCK) flow/shell_lock.py)

.SECONDEXPANSION:
pnr_variant = $(word 1,$(subst -s, ,$*))
pnr_seed    = $(word 2,$(subst -s, ,$*))

$(BUILD)/pnr-%/inputs.sha256: $(BUILD)/synth-$$(word 1,$$(subst -s, ,$$*))/probe_top.json FORCE
	flow/stamp.sh $@ "$$(nextpnr-ecp5 --version 2>&1) $(DEVICE) --placer static --seed $(pnr_seed) --router $(ROUTER) --threads $(THREADS) $(ALLOW) $(LOCKING)" \
	    $< $(PLAN) $(LPF) flow/pin_plan.py $(FLOORPLAN_FILES) $(LOCK_FILES)

$(BUILD)/pnr-%/report.json: $(BUILD)/pnr-%/inputs.sha256
	python3 flow/pin_plan.py --quiet --csv $(PLAN) --netlist $(BUILD)/synth-$(pnr_variant)/probe_top.json --lpf $(@D)/probe.lpf
	diff $(@D)/probe.lpf $(LPF)
	SHELL_LOCK=$(SHELL_LOCK) FLOORPLAN=$(FLOORPLAN) FLOORPLAN_VARIANT=$(pnr_variant) nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth-$(pnr_variant)/probe_top.json \
	    --lpf $(LPF) --placer static --seed $(pnr_seed) --router $(ROUTER) --threads $(THREADS) $(ALLOW) $(LOCKING) --report $@ --detailed-timing-report \
	    --write $(@D)/routed.json --sdf $(@D)/routed.sdf --textcfg $(@D)/probe_top.config -l $(@D)/pnr.log -q \
	    > $(@D)/scripts.log

# figures.txt is kept when a clock fails; summary.txt only when all are met.
$(BUILD)/pnr-%/summary.txt: $(BUILD)/pnr-%/report.json
	python3 flow/report.py --synth $(BUILD)/synth-$(pnr_variant)/stat.txt --device $< --routed --output $(@D)/figures.txt
	cp $(@D)/figures.txt $@

$(BUILD)/pnr-%/crossings.txt: $(BUILD)/pnr-%/report.json
	python3 flow/crossings.py $(@D)/routed.json --timing $< --lpf $(LPF) > $@.new
	mv $@.new $@

$(BUILD)/pnr-%/hold.txt: $(BUILD)/pnr-%/report.json
	python3 flow/hold_check.py $(@D)/routed.sdf > $@.new
	mv $@.new $@

# 36 DQ input registers a bank, captured on the falling edge of sram_clk
# (13.333 ns), retimed on the next rising edge
$(BUILD)/pnr-%/capture.txt: $(BUILD)/pnr-%/report.json
	python3 flow/capture_check.py $(@D)/routed.sdf --count 72 --half-period 6.666 > $@.new
	mv $@.new $@

$(BUILD)/pnr-%/placement.png: $(BUILD)/pnr-%/report.json
	python3 flow/placement_png.py $(@D)/routed.json $@

$(BUILD)/pnr-%/probe_top.bit: $(BUILD)/pnr-%/report.json
	ecppack --compress $(@D)/probe_top.config $@

pnr_outputs = $(addprefix $(BUILD)/pnr-$(1)-s$(2)/,summary.txt crossings.txt hold.txt capture.txt placement.png probe_top.bit)

pnr-tap: $(call pnr_outputs,tap,$(SEED))
pnr-inline: $(call pnr_outputs,inline,$(SEED))
pnr-seeds: $(foreach seed,$(SEEDS),$(call pnr_outputs,tap,$(seed)) $(call pnr_outputs,inline,$(seed)))

# The lock is written from the tap of SEED, placed with LOCKED=0.
shell-lock: $(BUILD)/pnr-tap-s$(SEED)/report.json
	python3 flow/shell_lock.py --reference $(BUILD)/pnr-tap-s$(SEED)/routed.json \
	    --netlist $(BUILD)/synth-tap/probe_top.json --output $(SHELL_LOCK)

shell-check: $(BUILD)/pnr-tap-s$(SEED)/report.json $(BUILD)/pnr-inline-s$(SEED)/report.json
	python3 flow/shell_check.py --netlists $(BUILD)/synth-tap/probe_top.json $(BUILD)/synth-inline/probe_top.json \
	    --routed $(BUILD)/pnr-tap-s$(SEED)/routed.json $(BUILD)/pnr-inline-s$(SEED)/routed.json

# ----------------------------------------------------------------------------
# Cells of each unit, synthesized with the units kept whole
# ----------------------------------------------------------------------------

$(BUILD)/units-%/stat.txt: $(BUILD)/synth-%/inputs.sha256 flow/unit_table.tcl
	mkdir -p $(@D)
	$(YOSYS_THREADS) VARIANT=$(VARIANT_$*) STATISTICS=$@ SOURCES="$(RTL)" yosys -q -l $(@D)/synth.log -c flow/unit_table.tcl

unit-table: $(BUILD)/units-tap/stat.txt $(BUILD)/units-inline/stat.txt
	python3 flow/unit_table.py $(BUILD)/units-tap/stat.txt
	python3 flow/unit_table.py $(BUILD)/units-inline/stat.txt

# ----------------------------------------------------------------------------
# Release checks on the synthesized netlist
# ----------------------------------------------------------------------------

netlist-tap netlist-inline: netlist-%: $(BUILD)/synth-%/probe_top.json
	tests/netlist/run.sh $< $(VARIANT_$*) $(abspath $(BUILD))/netlist-$*

FORCE:

# ----------------------------------------------------------------------------
# Reference model, testbench, planted faults and protocol models
# ----------------------------------------------------------------------------

UNIT_SUITES := $(patsubst tests/unit/%/,%,$(sort $(wildcard tests/unit/*/)))

.PHONY: ci model-test tb-test lpf-check faults model $(UNIT_SUITES:%=unit-%)

model-test:
	$(MAKE) -C model test BUILD=$(abspath $(BUILD))/model

$(UNIT_SUITES:%=unit-%): unit-%:
	test -x tests/unit/$*/run.sh
	tests/unit/$*/run.sh

tb-test:
	$(MAKE) -C tb test BUILD=$(abspath $(BUILD))/tb

lpf-check:
	mkdir -p $(BUILD)/lpf-check
	python3 flow/pin_plan.py --quiet --csv $(PLAN) --lpf $(BUILD)/lpf-check/probe.lpf
	diff $(BUILD)/lpf-check/probe.lpf $(LPF)

faults:
	python3 tests/faults/plant.py run --work $(abspath $(BUILD))/faults --jobs 4

model:
	$(MAKE) -C murphi BUILD=$(abspath $(BUILD))/murphi

ci: lint model-test $(UNIT_SUITES:%=unit-%) tb-test lpf-check pack-tap pack-inline shell-netlist-check faults
