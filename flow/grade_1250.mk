# RELEASE 1.2: THE 1.25 GHZ GRADE
# The function of release 1.1 (the patched copy of eco/) built anew with clk_core at 0.8 ns, in the
# outline, pins and pin order of 1.0. The grade runs this Makefile's own synthesis, layout, view and
# check rules in a make of its own, under $(G1250), with its constraints, its settings file and the
# patched RTL; release 1.0 and 1.1 are built as before.
G1250 := $(BUILD)/g1250
G1250_CONFIG := signoff/$(TOP)_1250.toml
G1250_RESULTS := $(G1250)/pnr
G1250_NETLIST := $(G1250)/synth/$(TOP).v
G1250_VIEWS := $(G1250)/views
G1250_FINAL := $(G1250_RESULTS)/eco.def $(G1250_RESULTS)/eco.gds $(G1250_RESULTS)/eco.v
G1250_PERIOD_NS := 0.8

# Own bounds of the trees at 0.8 ns (implementation notes, Release 1.2).
G1250_SKEW_LIMIT_PS := 40
G1250_LATENCY_LIMIT_PS := 270

# Synthesis may take SLVT cells where a path needs them, but no SLVT register or clock gate.
G1250_MAKE = $(MAKE) --no-print-directory BUILD=$(G1250) NETLIST=$(G1250_NETLIST) RESULTS=$(G1250_RESULTS) \
	RTL="$(ECO1_RTL)" SDC_FUNC=constraints/func_1250.sdc SDC_SHIFT=constraints/shift_1250.sdc \
	SDC_SOURCED="constraints/func.sdc constraints/shift.sdc" FLOW_GRADE=flow/grade_1250.tcl \
	SYNTH_FLAVOURS="LVT SLVT" SYNTH_DONT_USE="*DFF*_ASAP7_75t_SL *SDF*_ASAP7_75t_SL *ICG*_ASAP7_75t_SL" \
	CLOCK_SKEW_LIMIT_PS=$(G1250_SKEW_LIMIT_PS) CLOCK_LATENCY_LIMIT_PS=$(G1250_LATENCY_LIMIT_PS)

# DESIGN DESCRIPTION
# That of 1.1 with clk_core at 0.8 ns; the sign-off bench gives every run this period.
$(G1250)/design.json: $(ECO1)/design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< --clock clk_core --period-ns $(G1250_PERIOD_NS) $@

.PHONY: g1250-design g1250-synth g1250-place g1250-route g1250 g1250-bench g1250-checks
g1250-design: $(G1250)/design.json

# SYNTHESIS AND LAYOUT
g1250-synth: $(ECO1)/design.json
	$(G1250_MAKE) synth

g1250-place: $(ECO1)/design.json
	$(G1250_MAKE) place

g1250-picture: $(ECO1)/design.json
	$(G1250_MAKE) picture routed-picture

g1250-route: $(ECO1)/design.json
	$(G1250_MAKE) $(G1250_RESULTS)/6_route.odb

g1250: $(ECO1)/design.json $(G1250)/design.json
	$(G1250_MAKE) $(G1250_NETLIST) $(G1250_FINAL) views

# HAND-OFF VIEWS
# The grade's LEF and Liberty views are committed in views/g1250/, and its sign-off holds them equal to
# the built ones.
.PHONY: g1250-views g1250-update-views
g1250-views: $(ECO1)/design.json
	$(G1250_MAKE) views

g1250-update-views: g1250-views
	mkdir -p views/g1250
	cp $(G1250_VIEWS)/$(TOP).lef $(G1250_VIEWS)/$(TOP)_*.lib views/g1250/

# LOCK AND DESIGN CHECKS (CI)
g1250-bench: $(G1250)/design.json
	signoff run $(G1250_CONFIG) -j $(SIGNOFF_CORES) --only lock,design --out $(BUILD)/signoff_g1250_design

# OWN CHECKS OF THE GRADE'S LAYOUT
# As for 1.0, on the grade's files. Reset from unknown runs the patched copy's RTL at 0.8 ns; the gather
# bench counts cycles of the patched RTL.
G1250_OWN_CHECKS := g1250-check-layout g1250-scan-shift g1250-reset-x g1250-gather g1250-route-checks g1250-views \
	g1250-lef-check

.PHONY: $(G1250_OWN_CHECKS) g1250-own-checks
g1250-check-layout: $(ECO1)/design.json
	$(G1250_MAKE) check-layout-final

g1250-scan-shift: $(ECO1)/design.json
	$(G1250_MAKE) scan-shift SCAN_NETLIST=$(G1250_RESULTS)/eco.v SCAN_CHAINS=$(G1250_RESULTS)/scan_chains.txt \
		SCAN_OUT=$(G1250)/checks/scan

g1250-reset-x: $(ECO1)/design.json
	SEEDS="$(RESET_X_SEEDS)" SIM_THREADS=$(CHECK_THREADS) RESET_X_OUT=$(CURDIR)/$(G1250)/checks/reset_x \
		bash $(ECO1_SOURCE)/scripts/reset_x.sh +period_ns=$(G1250_PERIOD_NS) $(RESET_X_ARGS)

g1250-gather: $(ECO1)/design.json
	BUILD_DIR=$(CURDIR)/$(G1250)/checks/gather $(ECO1_SOURCE)/tests/gather/run.sh

g1250-route-checks: $(ECO1)/design.json
	$(G1250_MAKE) route-checks CHECKED_DEF=$(G1250_RESULTS)/eco.def CHECKED_NETLIST=$(G1250_RESULTS)/eco.v

# The chip places 1.2 as it places 1.0: the built abstract must keep 1.0's committed outline and pins.
g1250-lef-check: g1250-views
	python3 scripts/compare_lef.py views/$(TOP).lef $(G1250_VIEWS)/$(TOP).lef

# The comparison's own test, on the committed abstracts.
.PHONY: lef-check-test
lef-check-test:
	LEF_TEST_OUT=$(BUILD)/checks/lef_compare tests/layout/lef_compare.sh

g1250-own-checks: $(ECO1)/design.json
	@status=0; for check in $(G1250_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# SIGN-OFF OF THE GRADE
.PHONY: g1250-signoff
g1250-signoff: g1250
	@status=0; signoff run $(G1250_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory g1250-own-checks || status=1; exit $$status

# WORST PATH OF EACH UNIT
# make g1250-path-groups STAGE=4_place
.PHONY: g1250-path-groups
g1250-path-groups: $(ECO1)/design.json
	$(G1250_MAKE) path-groups
