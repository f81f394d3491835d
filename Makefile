SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

comma := ,

# DESIGN
TOP := nashik_gnn
MACS ?= 32
TEST ?= workload
SEED ?= 1
STATES ?= two
BUILD := build
CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES ?= 4
# make signoff SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(str(x) for x in $1))')
RTL := $(call design,d["files"])
MACROS := $(call design,d["macros"])
CLOCKS := $(call design,[clock["port"] for clock in d["clocks"]])
CORE_PERIOD_NS := $(call design,[d["clocks"][0]["period_ns"]])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH := $(call design,d["bench"]["files"])
MACRO_MODELS := $(wildcard tb/macros/*.sv)
CELL_MODELS := $(wildcard tb/cells/*.sv)
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

# FLOW INTERFACE
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export NETLIST := $(BUILD)/synth/$(TOP).v
export SDC_FUNC := constraints/func.sdc
export SDC_SHIFT := constraints/shift.sdc
export RESULTS := $(BUILD)/pnr

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates. The stamp is rewritten only
# then, so make sees it as new only then. Each make writes its own new stamp, as CI runs several at once.
stamp = mkdir -p $(dir $1) && { sha256sum $2 < /dev/null; echo '$3'; } | sha256sum > $1.$$$$.new \
	&& { if cmp -s $1.$$$$.new $1; then rm $1.$$$$.new; else mv $1.$$$$.new $1; fi; }

.PHONY: FORCE
FORCE:

-include flow/pnr.mk
-include scripts/checks.mk
include eco/eco1.mk
include flow/grade_1250.mk
include bank4/bank4.mk
include lp/lp.mk

PLACED_DEF ?= $(RESULTS)/place.def
PLACED_NETLIST ?= $(RESULTS)/place.v
FINAL_FILES := $(RESULTS)/eco.def $(RESULTS)/eco.gds $(RESULTS)/eco.v

# SYNTHESIS
define synthesis
$(BUILD)/$1/inputs.sha: FORCE
	@$$(call stamp,$$@,$$(RTL) $$(CONSTRAINTS) tools/synth.tcl,$$(strip $$(SYNTH) $$(MACROS) MACS=$2 $$(SYNTH_FLAVOURS) $$(SYNTH_DONT_USE)))

$(BUILD)/$1/$(TOP).v: $(BUILD)/$1/inputs.sha
	@echo "synthesis of $(TOP) with MACS=$2 in $$(@D)"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$$(@D) SYNTH_RTL="$$(RTL)" SYNTH_SDC=$$(SDC_FUNC) SYNTH_PARAMS=MACS=$2 \
		SYNTH_MACROS="$$(MACROS)" SYNTH_THREADS=$$(SYNTH_THREADS) \
		$$(SYNTH) > $$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }
endef

$(eval $(call synthesis,synth,$(MACS)))
$(foreach macs,32 36 40,$(eval $(call synthesis,synth_macs$(macs),$(macs))))

.PHONY: synth count
synth: $(NETLIST)
	@python3 scripts/count_cells.py $<
	@cat $(<D)/summary.txt

count: $(foreach macs,32 36 40,$(BUILD)/synth_macs$(macs)/$(TOP).v)
	@for netlist in $^; do python3 scripts/count_cells.py $$netlist; done

# EQUIVALENCE
EQUIV_ENV = EQUIV_TOP=$(TOP) EQUIV_RTL="$(RTL)" EQUIV_PARAMS=MACS=$(MACS) EQUIV_MACROS="$(MACROS)" \
	EQUIV_CLOCKS="$(CLOCKS)" EQUIV_THREADS=$(EQUIV_THREADS)

define equivalence
$(BUILD)/equiv/$1/inputs.sha: $2 FORCE
	@$$(call stamp,$$@,$$(RTL) $2 tools/equiv.sh,$$(EQUIV) MACS=$$(MACS))

$(BUILD)/equiv/$1/passed: $(BUILD)/equiv/$1/inputs.sha
	@echo "equivalence of $2 with the RTL in $$(@D)"
	$$(EQUIV_ENV) $$(EQUIV) $2 $$(@D) $(BUILD)/synth/hints > $$(@D)/run.log 2>&1 || { tail -n 30 $$(@D)/run.log; exit 1; }
	@tail -n 3 $$(@D)/run.log
	@touch $$@
endef

$(eval $(call equivalence,synth,$(NETLIST)))
$(eval $(call equivalence,place,$(PLACED_NETLIST)))

.PHONY: equiv equiv-place
equiv: $(BUILD)/equiv/synth/passed
equiv-place: $(BUILD)/equiv/place/passed

# SIMULATION
# The design starts from random two-state values, as in the sign-off bench; STATES=four starts it
# from x instead.
.PHONY: sim
sim:
	@mkdir -p $(BUILD)/sim
	$(SIM) $(if $(filter four,$(STATES)),,$(SIM_RANDOM_START)) $(RTL) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH) --top $(BENCH_TOP) \
		+test=$(TEST) $(PLUSARGS) +period_ns=$(CORE_PERIOD_NS) 2>&1 | tee $(BUILD)/sim/$(TEST).log
	@! grep -q "BENCH FAIL" $(BUILD)/sim/$(TEST).log
	@tail -n 1 $(BUILD)/sim/$(TEST).log | grep -q "BENCH PASS"

# SIGN-OFF
.PHONY: bench early signoff ci
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

# OWN CHECKS OF THE FINAL LAYOUT
# Sign-off does not measure these. Every check runs, and make signoff fails if any of them or the
# sign-off command fails.
OWN_CHECKS := check-layout-final scan-shift reset-x gather route-checks views

.PHONY: check-layout-final gather own-checks
# Hold buffers and repair raise the utilization after placement, so the final layout is held to the
# starting figure and a wider band.
check-layout-final: $(FINAL_FILES)
	python3 scripts/check_layout.py --def $(RESULTS)/eco.def --netlist $(NETLIST) --utilization 52 70 \
		--settings flow/settings.tcl $(FLOW_GRADE)

gather:
	BUILD_DIR=$(BUILD)/gather tests/gather/run.sh

own-checks: $(FINAL_FILES)
	@status=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECKED_DEF=$(RESULTS)/eco.def CHECKED_NETLIST=$(RESULTS)/eco.v \
			SCAN_NETLIST=$(RESULTS)/eco.v SCAN_CHAINS=$(RESULTS)/scan_chains.txt || status=1; \
	done; exit $$status

# Release 1.0 is built from the frozen sources, release 1.1 by its ECO on the routed 1.0 database,
# release 1.2, the 1.25 GHz grade, anew from the 1.1 sources, release 1.3, the four-bank derivative,
# and release 1.4, the power recovery, anew from the 1.1 sources with their own patches. The five
# configurations are then judged one after the other, since two runs side by side overran the memory,
# and the own checks of the five layouts follow.
signoff: $(NETLIST) $(FINAL_FILES) $(VIEW_FILES) $(ECO1_SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory g1250
	$(MAKE) --no-print-directory bank4
	$(MAKE) --no-print-directory lp
	@status=0; \
		signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
		signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
		signoff run $(G1250_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
		signoff run $(BANK4_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
		signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory own-checks || status=1; \
		$(MAKE) --no-print-directory eco1-own-checks || status=1; \
		$(MAKE) --no-print-directory g1250-own-checks || status=1; \
		$(MAKE) --no-print-directory bank4-own-checks || status=1; \
		$(MAKE) --no-print-directory lp-own-checks || status=1; \
		$(MAKE) --no-print-directory worst-paths || status=1; exit $$status

# WORST PATHS OF SIGN-OFF
# The worst setup and hold path of each mode and corner in the sign-off runs of the five levels, for the
# release record; the test shows the script failing on cut and broken copies of one level's reports.
SIGNOFF_LEVELS := $(TOP) $(TOP)_eco1 $(TOP)_1250 $(TOP)_4bank $(TOP)_lp

.PHONY: worst-paths worst-paths-test
worst-paths:
	python3 scripts/worst_paths.py $(foreach level,$(SIGNOFF_LEVELS),$(BUILD)/signoff/$(level)) \
		| tee $(BUILD)/signoff/worst_paths.txt

worst-paths-test:
	WORST_PATHS_TEST_OUT=$(BUILD)/checks/worst_paths tests/signoff/worst_paths.sh $(BUILD)/signoff/$(TOP)_4bank

# Release 1.0 alone.
.PHONY: signoff-1.0
signoff-1.0: $(NETLIST) $(FINAL_FILES) $(VIEW_FILES)
	@status=0; signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# The spare check's own test: the layout check must fail on a copy of the placed layout that lacks
# one region's spare group.
.PHONY: spare-check-test
spare-check-test: $(PLACED_DEF)
	tests/layout/spare_region.sh $(PLACED_DEF) $(NETLIST)

# RESET SKEW
# The weight rows across a core reset that reaches the register file's memory port 40 ps after the rest of
# the file, and 40 ps before it, swept over every cycle of a commit, on the sources of each level.
.PHONY: reset-skew
reset-skew: $(ECO1)/design.json $(BANK4)/design.json $(LP)/design.json
	@status=0; for design in design.json $^; do tests/reset/run_skew.sh $$design || status=1; done; exit $$status

# EARLY RUNS OF THE OTHER LEVELS
# 1.1 is an ECO on the routed 1.0 database, so its early run reads its synthesized netlist; the levels
# that are laid out anew are placed and judged on their placed layout.
.PHONY: eco1-early g1250-early bank4-early lp-early lp-equiv-place
eco1-early: $(ECO1)/synth/$(TOP).v
	signoff run $(ECO1_CONFIG) --early $<

g1250-early: $(ECO1)/design.json
	$(G1250_MAKE) early CONFIG=$(G1250_CONFIG)

bank4-early: $(BANK4)/design.json
	$(BANK4_MAKE) early CONFIG=$(BANK4_CONFIG)

lp-early: $(LP)/design.json
	$(LP_MAKE) early CONFIG=$(LP_CONFIG)

lp-equiv-place: $(LP)/design.json
	$(LP_MAKE) equiv-place

# CI
# CI runs these lanes side by side, and the steps of a lane one after the other (.ci/run). The longest
# lane is the 1.0 bench with its coverage and mutants. The derivative's mutants and coverage run in its
# whole sign-off under make signoff.
CI_LANES := bench \
	place,check-layout,spare-check-test,equiv-place,early \
	eco1-bench,g1250-bench,bank4-bench,lp-bench,lef-check-test,eco1-early \
	g1250-early \
	bank4-early \
	lp-runs,reset-skew,lp-equiv-place,lp-early

.PHONY: ci-lanes ci-sources
ci: $(subst $(comma), ,$(CI_LANES))

ci-sources: eco1-source bank4-source lp-source

ci-lanes:
	@for lane in $(CI_LANES); do echo $$lane; done
