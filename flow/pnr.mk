# LAYOUT
OPENROAD ?= openroad
PLACED_DEF := $(RESULTS)/4_place.def
PLACED_NETLIST := $(RESULTS)/4_place.v
LAYOUT_SETTINGS := flow/settings.tcl flow/pin_order.txt
LAYOUT_CONSTRAINTS := $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))*.tcl)

define layout_stage
$(RESULTS)/$1.odb: flow/$1.tcl $2 $(LAYOUT_SETTINGS) $(LAYOUT_CONSTRAINTS)
	@mkdir -p $$(@D)
	@echo "$1 in $$(@D)"
	$$(PNR) $$< > $$(@D)/$1.log 2>&1 || { tail -n 30 $$(@D)/$1.log; exit 1; }
endef

$(eval $(call layout_stage,1_floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_scan_swap,$(RESULTS)/1_floorplan.odb))
$(eval $(call layout_stage,3_pdn,$(RESULTS)/2_scan_swap.odb))
$(eval $(call layout_stage,4_place,$(RESULTS)/3_pdn.odb))

$(PLACED_DEF) $(PLACED_NETLIST): $(RESULTS)/4_place.odb
	@test -f $@

.PHONY: floorplan place check-layout ci-place picture
floorplan: $(RESULTS)/1_floorplan.odb

place: $(PLACED_DEF)

check-layout: $(PLACED_DEF)
	python3 scripts/check_layout.py --def $(PLACED_DEF) --netlist $(NETLIST)

ci-place: place check-layout

picture: $(RESULTS)/placed.png

$(RESULTS)/placed.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl > $(RESULTS)/picture.log 2>&1 \
		|| { tail -n 20 $(RESULTS)/picture.log; exit 1; }
