# moresca_dpd build targets
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/flow
VARIANT ?= base
TAPS ?= 2
NUM_CORES ?= 8
PYTHON ?= python3

RESULTS = $(BUILD)/results/asap7/moresca_dpd/$(VARIANT)
PLACED = $(RESULTS)/3_place.odb
ROUTED = $(RESULTS)/6_final.odb

# The platform sets DONT_USE_CELLS itself, so ours goes on make's command line. DFFHQx4 has no scan twin,
# and SDF and ICG cells are allowed, since scan and the clock gates use them.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=$(VARIANT) TAPS=$(TAPS) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

# Results are kept by the content of their inputs, not their dates
STAMPS = $(PYTHON) flow/stamps.py $(RESULTS) TAPS=$(TAPS)

.PHONY: all synth floorplan place cts route gds check-floorplan early clean

all: gds

synth floorplan:
	$(STAMPS)
	$(ORFS) $@

place:
	$(STAMPS)
	$(ORFS) place
	$(MAKE) --no-print-directory check-floorplan

cts:
	$(STAMPS)
	$(ORFS) cts

route:
	$(STAMPS)
	$(ORFS) route

gds:
	$(STAMPS)
	$(ORFS) finish

check-floorplan:
	openroad -python -exit -no_splash tests/check_floorplan.py flow/config.mk $(PLACED) --synth $(RESULTS)/1_synth.odb

early: place
	signoff run signoff/moresca_dpd.toml --early $(PLACED)

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports

# Scan checks on a netlist written from a database
SCAN_DB ?= $(PLACED)
.PHONY: scan-check
scan-check:
	ODB=$(SCAN_DB) NETLIST=$(BUILD)/scan_check.v openroad -no_splash -exit flow/write_netlist.tcl
	$(PYTHON) tests/check_scan_arcs.py $(BUILD)/scan_check.v
	$(PYTHON) tests/check_scan.py $(BUILD)/scan_check.v

# Sign-off and own checks on the routed block
.PHONY: signoff own-checks
signoff: gds views
	-signoff run signoff/moresca_dpd.toml -j $(NUM_CORES)
	$(MAKE) --no-print-directory own-checks

own-checks:
	bash tests/own_checks.sh $(VARIANT)

# Checks of every landing
.PHONY: ci picture picture-routed
ci:
	bash tests/ci.sh

picture:
	ODB=$(PLACED) DEF=$(BUILD)/picture.def openroad -no_splash -exit flow/write_def.tcl
	$(PYTHON) flow/layout_picture.py $(BUILD)/picture.def runs/layout_place.png

picture-routed:
	ODB=$(ROUTED) DEF=$(BUILD)/picture_routed.def openroad -no_splash -exit flow/write_def.tcl
	$(PYTHON) flow/layout_picture.py $(BUILD)/picture_routed.def runs/layout_routed.png

-include flow/views.mk
