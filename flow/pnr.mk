# LAYOUT
OPENROAD ?= openroad
PLACED_DEF := $(RESULTS)/4_place.def
PLACED_NETLIST := $(RESULTS)/4_place.v
# A speed grade adds its settings file (FLOW_GRADE) and the constraints that its own files source
# (SDC_SOURCED).
LAYOUT_SETTINGS := flow/settings.tcl flow/pin_order.txt $(FLOW_GRADE)
LAYOUT_CONSTRAINTS := $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))*.tcl) $(SDC_SOURCED)

define layout_stage
$(RESULTS)/$1.sha: FORCE $2
	@$$(call stamp,$$@,flow/$1.tcl $2 $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS),$$(PNR))

$(RESULTS)/$1.odb: $(RESULTS)/$1.sha
	@mkdir -p $$(@D)
	@echo "$1 in $$(@D)"
	$$(PNR) flow/$1.tcl > $$(@D)/$1.log 2>&1 || { tail -n 30 $$(@D)/$1.log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_scan_swap,$(RESULTS)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,$(RESULTS)/2_scan_swap.odb))
$(eval $(call layout_stage,4_place,$(RESULTS)/3_pdn.odb flow/4_spares.tcl))

# The spare list (instance, master, place) of the spare step, which the ECO stage reads.
$(PLACED_DEF) $(PLACED_NETLIST) $(RESULTS)/spares.txt: $(RESULTS)/4_place.odb
	@test -f $@

.PHONY: floorplan place check-layout ci-place picture
floorplan: $(RESULTS)/1_floorplan.odb

place: $(PLACED_DEF)

check-layout: $(PLACED_DEF)
	python3 scripts/check_layout.py --def $(PLACED_DEF) --netlist $(NETLIST) --settings flow/settings.tcl $(FLOW_GRADE)

ci-place: place check-layout

# Density of the south band, the inside of the U and a grid of tiles.
.PHONY: region-density
region-density: $(PLACED_DEF)
	python3 scripts/region_density.py --def $(PLACED_DEF) --settings flow/settings.tcl $(FLOW_GRADE) \
		--output $(RESULTS)/4_place_regions.txt

picture: $(RESULTS)/placed.png

$(RESULTS)/placed.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(RESULTS)/picture.log 2>&1 \
		|| { tail -n 20 $(RESULTS)/picture.log; exit 1; }

# CLOCK TREE, ROUTING AND ECO
ROUTE_CONSTRAINTS := $(LAYOUT_CONSTRAINTS) $(SDC_SHIFT)
ROUTED_DEF := $(RESULTS)/final.def
ROUTED_NETLIST := $(RESULTS)/final.v

define routing_stage
$(RESULTS)/$1.sha: FORCE $2
	@$$(call stamp,$$@,flow/$1.tcl $2 $(LAYOUT_SETTINGS) $(ROUTE_CONSTRAINTS),$$(PNR) $$(TREE_OPTIONS))

$(RESULTS)/$1.odb: $(RESULTS)/$1.sha
	@echo "$1 in $$(@D)"
	@start=$$$$(date +%s); $$(PNR) flow/$1.tcl > $$(@D)/$1.log 2>&1 || { tail -n 30 $$(@D)/$1.log; exit 1; }; \
		echo "$1 took $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/$1.time
endef

$(eval $(call routing_stage,5_cts,$(RESULTS)/4_place.odb))
$(eval $(call routing_stage,6_route,$(RESULTS)/5_cts.odb))

$(ROUTED_DEF) $(ROUTED_NETLIST): $(RESULTS)/6_route.odb
	@test -f $@

# GDS
# The macros have no layout in the kit, so their cells stay empty.
GDS_CELLS := $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_ALLOW_EMPTY := fake.*
PYTHON_EXE ?= python3

define gds_stream
$2.sha: FORCE $1
	@$$(call stamp,$$@,$1 flow/7_gds.py,$(GDS_LEFS) $(GDS_CELLS))

$2: $2.sha
	$$(PYTHON_EXE) flow/7_gds.py --def $1 --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) \
		--cells $(GDS_CELLS) --allow-empty '$(GDS_ALLOW_EMPTY)' --output $2 > $2.log 2>&1 || { tail -n 20 $2.log; exit 1; }
	@tail -n 1 $2.log
endef

$(eval $(call gds_stream,$(ROUTED_DEF),$(RESULTS)/final.gds))

# PICTURE OF THE ROUTED BLOCK
.PHONY: routed-picture
routed-picture: $(RESULTS)/routed.png

$(RESULTS)/routed.png: $(ROUTED_DEF) flow/picture.tcl
	PICTURE_DEF=$(ROUTED_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
		> $(RESULTS)/routed_picture.log 2>&1 || { tail -n 20 $(RESULTS)/routed_picture.log; exit 1; }

# ECO
ECO_DEF := $(RESULTS)/eco.def

$(eval $(call routing_stage,8_eco,$(RESULTS)/6_route.odb $(RESULTS)/spares.txt))

$(ECO_DEF) $(RESULTS)/eco.v: $(RESULTS)/8_eco.odb
	@test -f $@

$(eval $(call gds_stream,$(ECO_DEF),$(RESULTS)/eco.gds))

# OWN CHECKS OF THE ROUTED BLOCK
# Sign-off does not measure these. Each script exits non-zero when its figure is out of bounds.
CLOCK_SKEW_LIMIT_PS ?= 40
CLOCK_LATENCY_LIMIT_PS ?= 360
CLOCK_CORNERS ?= SS FF
# Set, the slew at every macro clock pin is held to it too.
CLOCK_MACRO_SLEW_PS ?=
SLVT_LIMIT_PCT ?= 32
CHECKED_DEF ?= $(ROUTED_DEF)
CHECKED_NETLIST ?= $(ROUTED_NETLIST)

.PHONY: route-checks clock-checks vt-check
route-checks: clock-checks vt-check

clock-checks: $(CHECKED_DEF)
	@for corner in $(CLOCK_CORNERS); do \
		CLOCK_DEF=$(CHECKED_DEF) CLOCK_SDC=$(SDC_FUNC) CLOCK_CORNER=$$corner CLOCK_SPEF=$(RESULTS)/clock_$$corner.spef \
		CLOCK_MAX_SKEW=$(CLOCK_SKEW_LIMIT_PS) CLOCK_MAX_LATENCY=$(CLOCK_LATENCY_LIMIT_PS) CLOCK_MACROS="$(MACROS)" \
		$(if $(CLOCK_MACRO_SLEW_PS),CLOCK_MACRO_SLEW=$(CLOCK_MACRO_SLEW_PS)) $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl > $(RESULTS)/clock_$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for corner in $(CLOCK_CORNERS); do \
		grep -h "^clock tree" $(RESULTS)/clock_$$corner.log; \
		grep -q "^clock tree: clk_core at $$corner" $(RESULTS)/clock_$$corner.log \
			|| { tail -n 5 $(RESULTS)/clock_$$corner.log; exit 1; }; \
	done; \
	exit $$failed

# PORT ALLOWANCE
# Clock-to-output and logic behind each output port's register and the least insertion that the inputs
# ask for, at one corner of the checked layout (implementation notes, Clock trees). PORT_SPEF names
# sign-off's parasitics of that layout; empty, the layout is extracted.
PORT_CORNER ?= SS
PORT_SPEF ?=

.PHONY: port-allowance
port-allowance: $(CHECKED_DEF) $(PORT_SPEF)
	PORT_DEF=$(CHECKED_DEF) PORT_SDC=$(SDC_FUNC) PORT_CORNER=$(PORT_CORNER) PORT_SPEF=$(PORT_SPEF) PORT_MACROS="$(MACROS)" \
		$(PNR) flow/port_allowance.tcl > $(RESULTS)/port_allowance_$(PORT_CORNER).log 2>&1 \
		|| { tail -n 20 $(RESULTS)/port_allowance_$(PORT_CORNER).log; exit 1; }
	@grep "^allowance:" $(RESULTS)/port_allowance_$(PORT_CORNER).log

# LEAKAGE AT EVERY CORNER
# Sign-off reports power at TT alone; the leakage of the checked layout is summed at each corner.
LEAKAGE_CORNERS ?= SS TT FF

.PHONY: leakage
leakage: $(CHECKED_DEF)
	@for corner in $(LEAKAGE_CORNERS); do \
		LEAKAGE_DEF=$(CHECKED_DEF) LEAKAGE_CORNER=$$corner LEAKAGE_MACROS="$(MACROS)" \
		$(OPENROAD) -no_init -no_splash -exit scripts/leakage.tcl > $(RESULTS)/leakage_$$corner.log 2>&1 \
			|| { tail -n 5 $(RESULTS)/leakage_$$corner.log; exit 1; }; \
		grep "^leakage:" $(RESULTS)/leakage_$$corner.log; \
	done

vt-check: $(CHECKED_NETLIST)
	python3 scripts/vt_share.py $(CHECKED_NETLIST) --flavour SL --max-pct $(SLVT_LIMIT_PCT)

# PICTURE FOR THE README
# doc/layout.png is generated by this rule from the routed picture and committed.
doc/layout.png: $(RESULTS)/routed.png
	convert $< -resize 900x -colors 64 $@

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, parasitics, constraints and pin order of the final layout, and a Liberty
# timing view for each mode and corner, each from a session of its own.
VIEWS := $(BUILD)/views
TIMING_VIEWS := func_slow func_fast shift_slow shift_fast
VIEW_INPUTS := flow/9_views.tcl $(RESULTS)/8_eco.odb $(LAYOUT_SETTINGS) $(ROUTE_CONSTRAINTS)

define view
$(VIEWS)/$1.sha: FORCE $(RESULTS)/8_eco.odb
	@$$(call stamp,$$@,$(VIEW_INPUTS),$$(PNR) $1)

$(VIEWS)/$1.done: $(VIEWS)/$1.sha
	VIEWS=$(VIEWS) VIEW=$1 $$(PNR) flow/9_views.tcl > $(VIEWS)/$1.log 2>&1 || { tail -n 20 $(VIEWS)/$1.log; exit 1; }
	@grep "^views:" $(VIEWS)/$1.log
	@touch $$@
endef

$(foreach name,layout $(TIMING_VIEWS),$(eval $(call view,$(name))))

$(VIEWS)/$(TOP).gds: $(RESULTS)/eco.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/spares.txt: $(RESULTS)/spares.txt $(RESULTS)/8_eco.odb
	@mkdir -p $(@D)
	cp $< $@

VIEW_FILES := $(foreach name,layout $(TIMING_VIEWS),$(VIEWS)/$(name).done) $(VIEWS)/$(TOP).gds $(VIEWS)/pin_order.txt \
	$(VIEWS)/spares.txt

.PHONY: views update-views
views: $(VIEW_FILES)
	python3 scripts/check_views.py --views $(VIEWS) --top $(TOP) --def $(RESULTS)/eco.def

# The LEF and Liberty views are committed in views/, and sign-off holds them equal to the built ones.
update-views: views
	cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_*.lib views/

# WORST PATH OF EACH UNIT
# make path-groups STAGE=4_place writes $(RESULTS)/4_place_groups.txt.
STAGE ?= 8_eco
.PHONY: path-groups
path-groups: $(RESULTS)/$(STAGE).odb
	STAGE=$(STAGE) GROUPS_REPORT=$(RESULTS)/$(STAGE)_groups.txt $(PNR) flow/path_groups.tcl > $(RESULTS)/$(STAGE)_groups.log 2>&1 \
		|| { tail -n 20 $(RESULTS)/$(STAGE)_groups.log; exit 1; }
	@cat $(RESULTS)/$(STAGE)_groups.txt
