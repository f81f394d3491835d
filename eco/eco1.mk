# RELEASE 1.1: THRESHOLD RESETS TO 0x7F
# The frozen 1.0 sources stay as they are. Their copy under $(ECO1)/source takes the patches of eco/ in
# order; the patched RTL is synthesized for equivalence, and the ECO script changes the routed 1.0
# database on spare cells alone.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_RESULTS := $(ECO1)/pnr
ECO1_VIEWS := $(ECO1)/views
ECO1_FROZEN := design.json $(sort $(shell find rtl tb tests model scripts tools constraints flow -type f \
	-not -path '*/__pycache__/*'))
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(RTL))
ECO1_FINAL := $(ECO1_RESULTS)/eco.def $(ECO1_RESULTS)/eco.gds $(ECO1_RESULTS)/eco.v

# PATCHED COPY
$(ECO1)/source.sha: FORCE
	@$(call stamp,$@,$(ECO1_FROZEN) $(ECO1_PATCHES) scripts/prefix_design.py,copy)

# Patches must apply exactly, with no fuzz.
$(ECO1)/design.json: $(ECO1)/source.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	@cp --parents $(ECO1_FROZEN) $(ECO1_SOURCE)/
	@echo "copied $(words $(ECO1_FROZEN)) files of 1.0 to $(ECO1_SOURCE)"
	@for patch in $(ECO1_PATCHES); do \
		echo "patch $$patch"; \
		patch -p1 -F 0 -N --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/prefix_design.py $(ECO1_SOURCE)/design.json $(ECO1_SOURCE) $@

.PHONY: eco1-source eco1-synth eco1-bench eco1-model
eco1-source: $(ECO1)/design.json

eco1-model: $(ECO1)/design.json
	cd $(ECO1_SOURCE) && python3 -m unittest discover -s model

# SYNTHESIS OF THE PATCHED RTL
# The sign-off command proves the 1.1 layout against this netlist.
$(ECO1)/synth/inputs.sha: $(ECO1)/design.json FORCE
	@$(call stamp,$@,$(ECO1_RTL) $(CONSTRAINTS) tools/synth.tcl,$(SYNTH) $(MACROS) MACS=$(MACS))

$(ECO1)/synth/$(TOP).v: $(ECO1)/synth/inputs.sha
	@echo "synthesis of the patched $(TOP) in $(@D)"
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=$(SDC_FUNC) SYNTH_PARAMS=MACS=$(MACS) \
		SYNTH_MACROS="$(MACROS)" SYNTH_THREADS=$(SYNTH_THREADS) \
		$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

eco1-synth: $(ECO1)/synth/$(TOP).v
	@python3 scripts/count_cells.py $<

eco1-bench: $(ECO1)/design.json
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff_eco1_bench

# ECO ON THE ROUTED 1.0 DATABASE
$(ECO1_RESULTS)/8_eco.sha: FORCE $(RESULTS)/8_eco.odb $(RESULTS)/spares.txt
	@$(call stamp,$@,eco/eco1.tcl $(RESULTS)/8_eco.odb $(RESULTS)/spares.txt $(LAYOUT_SETTINGS) $(ROUTE_CONSTRAINTS),$(PNR))

$(ECO1_RESULTS)/8_eco.odb: $(ECO1_RESULTS)/8_eco.sha
	@mkdir -p $(@D)
	@echo "eco1 in $(@D)"
	@start=$$(date +%s); ECO_RESULTS=$(@D) $(PNR) eco/eco1.tcl > $(@D)/eco1.log 2>&1 || { tail -n 30 $(@D)/eco1.log; exit 1; }; \
		echo "eco1 took $$(( $$(date +%s) - start )) s" | tee $(@D)/eco1.time
	@grep "^eco:" $(@D)/eco1.log

$(ECO1_RESULTS)/eco.def $(ECO1_RESULTS)/eco.v $(ECO1_RESULTS)/spares.txt: $(ECO1_RESULTS)/8_eco.odb
	@test -f $@

$(ECO1_RESULTS)/scan_chains.txt: $(RESULTS)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call gds_stream,$(ECO1_RESULTS)/eco.def,$(ECO1_RESULTS)/eco.gds))

# Nets and layers that differ between the 1.0 and 1.1 layouts.
$(ECO1_RESULTS)/route_changes.txt: $(RESULTS)/eco.def $(ECO1_RESULTS)/eco.def scripts/route_changes.py
	python3 scripts/route_changes.py $(RESULTS)/eco.def $(ECO1_RESULTS)/eco.def | tee $@

.PHONY: eco1 eco1-picture
eco1: $(ECO1)/synth/$(TOP).v $(ECO1_FINAL) $(ECO1_RESULTS)/scan_chains.txt $(ECO1_RESULTS)/route_changes.txt

eco1-picture: $(ECO1_RESULTS)/routed.png

$(ECO1_RESULTS)/routed.png: $(ECO1_RESULTS)/eco.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
		> $(ECO1_RESULTS)/routed_picture.log 2>&1 || { tail -n 20 $(ECO1_RESULTS)/routed_picture.log; exit 1; }

# HAND-OFF VIEWS OF 1.1
# Written by the 1.0 view script from the 1.1 database, each mode and corner in a session of its own.
define eco1_view
$(ECO1_VIEWS)/$1.sha: FORCE $(ECO1_RESULTS)/8_eco.odb
	@$$(call stamp,$$@,flow/9_views.tcl $(ECO1_RESULTS)/8_eco.odb $(LAYOUT_SETTINGS) $(ROUTE_CONSTRAINTS),$$(PNR) $1)

$(ECO1_VIEWS)/$1.done: $(ECO1_VIEWS)/$1.sha
	RESULTS=$(ECO1_RESULTS) VIEWS=$(ECO1_VIEWS) VIEW=$1 $$(PNR) flow/9_views.tcl > $(ECO1_VIEWS)/$1.log 2>&1 \
		|| { tail -n 20 $(ECO1_VIEWS)/$1.log; exit 1; }
	@grep "^views:" $(ECO1_VIEWS)/$1.log
	@touch $$@
endef

$(foreach name,layout $(TIMING_VIEWS),$(eval $(call eco1_view,$(name))))

$(ECO1_VIEWS)/$(TOP).gds: $(ECO1_RESULTS)/eco.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_VIEWS)/spares.txt: $(ECO1_RESULTS)/spares.txt
	@mkdir -p $(@D)
	cp $< $@

ECO1_VIEW_FILES := $(foreach name,layout $(TIMING_VIEWS),$(ECO1_VIEWS)/$(name).done) $(ECO1_VIEWS)/$(TOP).gds \
	$(ECO1_VIEWS)/pin_order.txt $(ECO1_VIEWS)/spares.txt

.PHONY: eco1-views eco1-update-views
eco1-views: $(ECO1_VIEW_FILES)
	python3 scripts/check_views.py --views $(ECO1_VIEWS) --top $(TOP) --def $(ECO1_RESULTS)/eco.def

# The 1.1 LEF and Liberty views are committed in views/eco1/, and its sign-off holds them equal to the
# built ones.
eco1-update-views: eco1-views
	mkdir -p views/eco1
	cp $(ECO1_VIEWS)/$(TOP).lef $(ECO1_VIEWS)/$(TOP)_*.lib views/eco1/

# OWN CHECKS OF THE 1.1 LAYOUT
# The checks of the 1.0 layout, on the 1.1 files. Reset from unknown and gather latency simulate the
# patched copy's RTL with the copy's own scripts.
ECO1_OWN_CHECKS := eco1-check-layout eco1-spare-list-test eco1-scan-shift eco1-reset-x eco1-gather eco1-route-checks \
	eco1-views

.PHONY: $(ECO1_OWN_CHECKS) eco1-own-checks
eco1-check-layout: $(ECO1_RESULTS)/eco.def $(ECO1_RESULTS)/spares.txt $(ECO1)/synth/$(TOP).v
	python3 scripts/check_layout.py --def $(ECO1_RESULTS)/eco.def --netlist $(ECO1)/synth/$(TOP).v --utilization 52 70 \
		--spares $(ECO1_RESULTS)/spares.txt

# The spare item must fail on a list that marks a tied spare used, and on one that leaves a used spare
# unmarked.
eco1-spare-list-test: $(ECO1_RESULTS)/eco.def $(ECO1_RESULTS)/spares.txt $(ECO1)/synth/$(TOP).v
	SPARE_TEST_OUT=$(ECO1)/checks/used_spares tests/layout/used_spares.sh $(ECO1_RESULTS)/eco.def $(ECO1)/synth/$(TOP).v \
		$(ECO1_RESULTS)/spares.txt

eco1-scan-shift: $(ECO1_RESULTS)/eco.v $(ECO1_RESULTS)/scan_chains.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_RESULTS)/eco.v SCAN_CHAINS=$(ECO1_RESULTS)/scan_chains.txt \
		SCAN_OUT=$(ECO1)/checks/scan

eco1-reset-x: $(ECO1)/design.json
	SEEDS="$(RESET_X_SEEDS)" SIM_THREADS=$(CHECK_THREADS) RESET_X_OUT=$(CURDIR)/$(ECO1)/checks/reset_x \
		bash $(ECO1_SOURCE)/scripts/reset_x.sh $(RESET_X_ARGS)

eco1-gather: $(ECO1)/design.json
	BUILD_DIR=$(CURDIR)/$(ECO1)/checks/gather $(ECO1_SOURCE)/tests/gather/run.sh

# Clock trees at SS and FF, side by side, and the SLVT share, as for 1.0.
eco1-route-checks: $(ECO1_RESULTS)/eco.def $(ECO1_RESULTS)/eco.v
	@for corner in SS FF; do \
		CLOCK_DEF=$(ECO1_RESULTS)/eco.def CLOCK_SDC=$(SDC_FUNC) CLOCK_CORNER=$$corner \
		CLOCK_SPEF=$(ECO1_RESULTS)/clock_$$corner.spef CLOCK_MAX_SKEW=$(CLOCK_SKEW_LIMIT_PS) \
		CLOCK_MAX_LATENCY=$(CLOCK_LATENCY_LIMIT_PS) \
		$(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl > $(ECO1_RESULTS)/clock_$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	grep -h "^clock tree" $(ECO1_RESULTS)/clock_SS.log $(ECO1_RESULTS)/clock_FF.log; \
	grep -q "^clock tree: clk_core at SS" $(ECO1_RESULTS)/clock_SS.log \
		&& grep -q "^clock tree: clk_core at FF" $(ECO1_RESULTS)/clock_FF.log \
		|| { tail -n 5 $(ECO1_RESULTS)/clock_SS.log $(ECO1_RESULTS)/clock_FF.log; exit 1; }; \
	python3 scripts/vt_share.py $(ECO1_RESULTS)/eco.v --flavour SL --max-pct $(SLVT_LIMIT_PCT) || failed=1; \
	exit $$failed

eco1-own-checks: $(ECO1_FINAL) $(ECO1_RESULTS)/scan_chains.txt
	@status=0; for check in $(ECO1_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# SIGN-OFF OF 1.1
ECO1_SIGNOFF_INPUTS := $(ECO1)/design.json $(ECO1)/synth/$(TOP).v $(ECO1_FINAL) $(ECO1_VIEW_FILES) \
	$(ECO1_RESULTS)/scan_chains.txt $(ECO1_RESULTS)/route_changes.txt

.PHONY: eco1-signoff
eco1-signoff: $(ECO1_SIGNOFF_INPUTS)
	@status=0; signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
		$(MAKE) --no-print-directory eco1-own-checks || status=1; exit $$status
