# SCAN SHIFT
# The routed netlist by default. SCAN_NETLIST=build/pnr/4_place.v takes the placed one.
SCAN_NETLIST ?= $(or $(ROUTED_NETLIST),build/pnr/final.v)
SCAN_CHAINS ?= $(dir $(SCAN_NETLIST))scan_chains.txt
SCAN_OUT ?= build/checks/scan
SCAN_ARGS ?=
CHECK_THREADS ?= 4

.PHONY: scan-shift
scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT) \
		--threads $(CHECK_THREADS) $(SCAN_ARGS)

# RESET FROM UNKNOWN
RESET_X_SEEDS ?= 1 2 3 4
RESET_X_ARGS ?=

.PHONY: reset-x
reset-x:
	SEEDS="$(RESET_X_SEEDS)" SIM_THREADS=$(CHECK_THREADS) RESET_X_OUT=build/checks/reset_x \
		bash scripts/reset_x.sh $(RESET_X_ARGS)
