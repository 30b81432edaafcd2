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

# Results are kept by the content of their inputs, not their dates. A stage variable given on make's command
# line counts too.
STAMP_VARIABLES = GPL_TIMING_DRIVEN
STAMP_OVERRIDES = $(foreach v,$(STAMP_VARIABLES),$(if $(filter command line,$(origin $(v))),$(v)=$($(v))))
STAMPS = $(PYTHON) flow/stamps.py $(RESULTS) TAPS=$(TAPS) $(STAMP_OVERRIDES)

.PHONY: all synth floorplan place cts grt route gds check-floorplan early clean

all: gds

synth floorplan:
	$(STAMPS)
	$(ORFS) $@

CHECK_FLOORPLAN ?= 1
place:
	$(STAMPS)
	$(ORFS) place
	if [ "$(CHECK_FLOORPLAN)" = 1 ]; then $(MAKE) --no-print-directory check-floorplan; fi

cts:
	$(STAMPS)
	$(ORFS) cts

grt:
	$(STAMPS)
	$(ORFS) grt

route:
	$(STAMPS)
	$(ORFS) route

gds:
	$(STAMPS)
	$(ORFS) finish

check-floorplan:
	openroad -python -exit -no_splash tests/check_floorplan.py flow/config.mk $(PLACED) --synth $(RESULTS)/1_synth.odb

early:
	signoff run signoff/moresca_dpd.toml --early $(PLACED) --out $(BUILD)/../signoff/early

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports

# ECO on the routed block
# flow/eco.tcl repairs slew and setup on 5_2_route.odb with the extracted parasitics and routes the touched nets
# again. The result is the variant NAME_eco, which the flow's last steps fill, report and stream.
ECO_VARIANT = $(VARIANT)_eco
ECO_RESULTS = $(BUILD)/results/asap7/moresca_dpd/$(ECO_VARIANT)
ECO_LOGS = $(BUILD)/logs/asap7/moresca_dpd/$(ECO_VARIANT)
.PHONY: eco
eco:
	rm -rf $(ECO_RESULTS) $(BUILD)/logs/asap7/moresca_dpd/$(ECO_VARIANT) $(BUILD)/reports/asap7/moresca_dpd/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(BUILD)/logs/asap7/moresca_dpd/$(ECO_VARIANT)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/clock_period.txt $(ECO_RESULTS)/
	FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		ECO_INPUT=$(RESULTS)/5_2_route.odb ECO_SPEF=$(RESULTS)/6_final.spef ECO_OUTPUT=$(ECO_RESULTS)/5_2_route.odb \
		ECO_REPORT=$(ECO_RESULTS)/eco_report.txt ECO_PLACED=$(ECO_RESULTS)/eco_placed.odb \
		openroad -no_splash -exit -threads $(NUM_CORES) flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 || \
	{ grep -q 'DRT-1231' $(ECO_LOGS)/eco.log && \
	  ECO_PLACED=$(ECO_RESULTS)/eco_placed.odb ECO_LOG=$(ECO_LOGS)/eco.log ECO_OUTPUT=$(ECO_RESULTS)/5_2_route.odb \
		ECO_REPORT=$(ECO_RESULTS)/eco_report.txt \
		openroad -no_splash -exit -threads $(NUM_CORES) flow/eco_route.tcl > $(ECO_LOGS)/eco_route.log 2>&1; }
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Scan checks on a netlist written from a database
SCAN_DB ?= $(PLACED)
.PHONY: scan-check
scan-check:
	ODB=$(SCAN_DB) NETLIST=$(BUILD)/scan_check.v openroad -no_splash -exit flow/write_netlist.tcl
	$(PYTHON) tests/check_scan_arcs.py $(BUILD)/scan_check.v
	$(PYTHON) tests/check_scan.py $(BUILD)/scan_check.v

# Sign-off and own checks on the routed block after its ECO
.PHONY: signoff own-checks
signoff: gds
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views VARIANT=$(ECO_VARIANT)
	-signoff run signoff/moresca_dpd.toml -D variant=$(ECO_VARIANT) -j $(NUM_CORES) --record
	$(MAKE) --no-print-directory own-checks

own-checks:
	bash tests/own_checks.sh $(ECO_VARIANT)

# Checks of every landing
.PHONY: ci picture picture-routed
ci:
	bash tests/ci.sh

picture:
	ODB=$(PLACED) DEF=$(BUILD)/picture.def openroad -no_splash -exit flow/write_def.tcl
	$(PYTHON) flow/layout_picture.py $(BUILD)/picture.def runs/layout_place.png

# The flow's final report renders the routed block itself
picture-routed:
	cp $(BUILD)/reports/asap7/moresca_dpd/$(VARIANT)/final_routing.webp.png runs/layout_routed.png

-include flow/views.mk
