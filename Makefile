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
# and SDF and ICG cells are allowed, since scan and the clock gates use them. The flow runs one step at a time
# even under make signoff's parallel jobs, since a list of do- steps has no order of its own.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# Speed grade: 1125 (releases 1.0 and 1.1) or 1250 (flow/config_1250.mk). The 1.25 GHz grade bars further
# thresholds, more of them in synthesis than in the later stages; its configuration names them.
GRADE ?= 1125
CONFIG = $(if $(filter 1250,$(GRADE)),flow/config_1250.mk,flow/config.mk)
config_value = $(shell sed -n 's/^export $(1) *= *//p' $(CONFIG))
STAGE_DONT_USE = $(DONT_USE) $(call config_value,MORESCA_DONT_USE)
SYNTH_DONT_USE = $(DONT_USE) $(call config_value,MORESCA_DONT_USE_SYNTH)

ORFS_BASE = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
	WORK_HOME=$(CURDIR)/$(BUILD) FLOW_VARIANT=$(VARIANT) TAPS=$(TAPS) NUM_CORES=$(NUM_CORES)
ORFS = $(ORFS_BASE) DONT_USE_CELLS="$(STAGE_DONT_USE)"
ORFS_SYNTH = $(ORFS_BASE) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Results are kept by the content of their inputs, not their dates. A stage variable given on make's command
# line counts too.
STAMP_VARIABLES = GPL_TIMING_DRIVEN
STAMP_OVERRIDES = $(foreach v,$(STAMP_VARIABLES),$(if $(filter command line,$(origin $(v))),$(v)=$($(v))))
STAMPS = $(PYTHON) flow/stamps.py --config $(CONFIG) $(RESULTS) TAPS=$(TAPS) $(STAMP_OVERRIDES)

.PHONY: all synth floorplan place cts grt route gds check-floorplan early clean

all: gds

synth:
	$(STAMPS)
	$(ORFS_SYNTH) synth

floorplan:
	$(STAMPS)
	$(ORFS_SYNTH) synth
	$(ORFS) floorplan

CHECK_FLOORPLAN ?= 1
place:
	$(STAMPS)
	$(ORFS_SYNTH) synth
	$(ORFS) place
	if [ "$(CHECK_FLOORPLAN)" = 1 ]; then $(MAKE) --no-print-directory check-floorplan; fi

cts:
	$(STAMPS)
	$(ORFS_SYNTH) synth
	$(ORFS) cts

grt:
	$(STAMPS)
	$(ORFS_SYNTH) synth
	$(ORFS) grt

route:
	$(STAMPS)
	$(ORFS_SYNTH) synth
	$(ORFS) route

gds:
	$(STAMPS)
	$(ORFS_SYNTH) synth
	$(ORFS) finish

# Pins and outline are release 1.0's in every grade (tests/release_1.0_pins.csv)
check-floorplan:
	openroad -python -exit -no_splash tests/check_floorplan.py $(CONFIG) $(PLACED) --synth $(RESULTS)/1_synth.odb
	openroad -python -exit -no_splash -no_init tests/check_pins.py placed $(PLACED) tests/release_1.0_pins.csv

EARLY_CONFIG = $(if $(filter 1250,$(GRADE)),signoff/moresca_dpd_1250.toml,signoff/moresca_dpd.toml)
early:
	signoff run $(EARLY_CONFIG) --early $(PLACED) --out $(BUILD)/../signoff/early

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
		MORESCA_GRADE="$(call config_value,MORESCA_GRADE)" MORESCA_DONT_USE="$(call config_value,MORESCA_DONT_USE)" \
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

# Sign-off and own checks of all four releases
# Release 1.0 is the routed block after its timing ECO, release 1.1 the clipping-monitor ECO on that database,
# release 2.0 the 1.25 GHz grade, a base of its own, and release 2.1 the swap status ECO on release 2.0's
# database. Every verdict and own check runs whatever came before,
# each leaves its status in build/signoff_logs, and the target fails unless each verdict is SIGNOFF PASS and each
# own check passed. The phases follow the jobs' measured peak memory on a 47 GB machine (runs/README.rst): the two
# bases route side by side (about 20 GB each), no phase holds more than two routers, and release 2.1's ECO
# router (about 19 GB at eight threads) runs after release 2.0's build, alone.
SIGNOFF_LOGS = build/signoff_logs
SIGNOFF_JOBS = 4
define signoff_verdict
mkdir -p $(SIGNOFF_LOGS); signoff run signoff/$(1).toml -D variant=$(2) -j $(SIGNOFF_JOBS) --record \
	> $(SIGNOFF_LOGS)/$(1).log 2>&1; tail -n 30 $(SIGNOFF_LOGS)/$(1).log; \
	tail -n 1 $(SIGNOFF_LOGS)/$(1).log | grep -q '^SIGNOFF PASS'; echo $$? > $(SIGNOFF_LOGS)/$(1).status
endef
SIGNOFF_STEPS = views_1.0 moresca_dpd own_checks_1.0 build_1.1 clip_mutants moresca_dpd_clip own_checks_1.1 \
	build_1250 moresca_dpd_1250 own_checks_1250 build_2.1 moresca_dpd_swap own_checks_2.1

.PHONY: signoff signoff-1.0 build-1.1 clip-mutants signoff-1.1 own-checks own-checks-clip
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory clip-sources
	$(MAKE) --no-print-directory swap-sources
	$(MAKE) --no-print-directory -j4 gds grade-base clip-synth-run swap-synth-run
	$(MAKE) --no-print-directory -j2 eco build-1250
	$(MAKE) --no-print-directory build-2.1
	$(MAKE) --no-print-directory -j3 signoff-1.0 build-1.1 clip-mutants
	$(MAKE) --no-print-directory -j3 signoff-1.1 signoff-1250 signoff-2.1
	failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		status=$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null || echo missing); \
		echo "make signoff: $$step $$status"; \
		[ "$$status" = 0 ] || failed=1; \
	done; \
	exit $$failed

signoff-1.0:
	$(MAKE) --no-print-directory views VARIANT=$(ECO_VARIANT); echo $$? > $(SIGNOFF_LOGS)/views_1.0.status
	$(call signoff_verdict,moresca_dpd,$(ECO_VARIANT))
	$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_LOGS)/own_checks_1.0.status

build-1.1:
	$(MAKE) --no-print-directory clip-route && \
		$(MAKE) --no-print-directory views VARIANT=$(CLIP_ECO_VARIANT) VIEWS_DIR=$(CLIP_VIEWS); \
		echo $$? > $(SIGNOFF_LOGS)/build_1.1.status

clip-mutants:
	$(PYTHON) tests/check_clip_mutants.py --jobs 2 > $(SIGNOFF_LOGS)/clip_mutants.log 2>&1; \
		echo $$? > $(SIGNOFF_LOGS)/clip_mutants.status; tail -n 5 $(SIGNOFF_LOGS)/clip_mutants.log

# make signoff lays out the patched sources once, ahead of every job that reads them
signoff-1.1:
	$(call signoff_verdict,moresca_dpd_clip,$(CLIP_ECO_VARIANT))
	$(MAKE) --no-print-directory own-checks-clip; echo $$? > $(SIGNOFF_LOGS)/own_checks_1.1.status

own-checks:
	bash tests/own_checks.sh $(ECO_VARIANT)

own-checks-clip:
	bash tests/own_checks.sh $(CLIP_ECO_VARIANT) $(CLIP_VIEWS) $(CLIP_SRC)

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

# Release 1.1: the clipping monitor (revision 0x02) as a functional ECO on release 1.0's routed database
# The frozen RTL, bench and model stay as they are. Patches in eco/clip/ apply to copies under build/clip/src, in
# name order, and the ECO configuration signoff/moresca_dpd_clip.toml reads those copies.
CLIP_SRC = build/clip/src
CLIP_PATCHES = $(sort $(wildcard eco/clip/*.patch))
.PHONY: clip-sources
clip-sources:
	rm -rf $(CLIP_SRC)
	mkdir -p $(CLIP_SRC)/tests
	cp -r rtl tb model $(CLIP_SRC)/
	cp -r tests/cases tests/make_cases.py $(CLIP_SRC)/tests/
	for patch in $(CLIP_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(CLIP_SRC) < $$patch || exit 1; done

# Patched synthesis
# It is kept while the patched RTL and the synthesis settings are unchanged in content.
CLIP_RESULTS = $(BUILD)/results/asap7/moresca_dpd/clip
CLIP_LOGS = $(BUILD)/logs/asap7/moresca_dpd/clip
.PHONY: clip-synth clip-synth-run
clip-synth: clip-sources
	$(MAKE) --no-print-directory clip-synth-run

clip-synth-run:
	key="$$(cat $(CLIP_SRC)/rtl/*.sv flow/config.mk flow/moresca_dpd.sdc | sha256sum) TAPS=$(TAPS)"; \
	if [ -f $(CLIP_RESULTS)/1_synth.odb ] && [ "$$(cat $(CLIP_RESULTS)/synth_key.txt 2>/dev/null)" = "$$key" ]; then \
		echo "clip-synth: the patched synthesis is current"; \
	else \
		rm -rf $(CLIP_RESULTS) $(CLIP_LOGS) $(BUILD)/reports/asap7/moresca_dpd/clip && \
		$(ORFS) FLOW_VARIANT=clip VERILOG_FILES="$$(ls $(CURDIR)/$(CLIP_SRC)/rtl/*.sv | tr '\n' ' ')" synth && \
		echo "$$key" > $(CLIP_RESULTS)/synth_key.txt; \
	fi

# Functional ECO on release 1.0's routed database (the variant NAME_eco)
# flow/clip_patch.py writes the netlist edit, flow/clip_eco.tcl places and routes it, and the flow's last steps
# fill, report and stream the variant clip. make eco then repairs its timing with extracted parasitics, as for
# release 1.0, which gives the variant clip_eco that is signed off.
CLIP_START = $(ECO_RESULTS)
CLIP_ECO_VARIANT = clip_eco
CLIP_VIEWS = $(BUILD)/views_clip
.PHONY: clip-eco clip-route
clip-eco: clip-synth
	$(MAKE) --no-print-directory clip-route

# make signoff synthesizes first and calls this alone, since the mutant check rewrites the patched sources meanwhile
clip-route:
	test -f $(CLIP_RESULTS)/1_synth.odb
	test -f $(CLIP_START)/5_2_route.odb && test -f $(CLIP_START)/6_final.v && test -f $(RESULTS)/scan_chains.txt
	rm -rf $(CLIP_RESULTS)/5_* $(CLIP_RESULTS)/6_* $(CLIP_RESULTS)/eco_* $(CLIP_RESULTS)/clip_* \
		$(CLIP_RESULTS)/scan_chains.txt $(BUILD)/reports/asap7/moresca_dpd/clip
	mkdir -p $(CLIP_LOGS)
	rm -f $(CLIP_LOGS)/[56]_* $(CLIP_LOGS)/clip_eco.log $(CLIP_LOGS)/eco_route.log
	cp $(CLIP_START)/5_1_grt.sdc $(CLIP_RESULTS)/
	$(PYTHON) flow/clip_patch.py $(CLIP_RESULTS)/1_2_yosys.v $(CLIP_START)/6_final.v $(CLIP_RESULTS)/clip_edit.tcl
	FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		ECO_INPUT=$(CLIP_START)/5_2_route.odb ECO_EDIT=$(CLIP_RESULTS)/clip_edit.tcl \
		ECO_CHAINS=$(RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(CLIP_RESULTS)/scan_chains.txt \
		ECO_OUTPUT=$(CLIP_RESULTS)/5_2_route.odb ECO_PLACED=$(CLIP_RESULTS)/eco_placed.odb \
		ECO_REPORT=$(CLIP_RESULTS)/eco_report.txt \
		openroad -no_splash -exit -threads $(NUM_CORES) flow/clip_eco.tcl > $(CLIP_LOGS)/clip_eco.log 2>&1 || \
	{ grep -q 'DRT-1231' $(CLIP_LOGS)/clip_eco.log && \
	  ECO_PLACED=$(CLIP_RESULTS)/eco_placed.odb ECO_LOG=$(CLIP_LOGS)/clip_eco.log \
		ECO_OUTPUT=$(CLIP_RESULTS)/5_2_route.odb ECO_REPORT=$(CLIP_RESULTS)/eco_report.txt \
		openroad -no_splash -exit -threads $(NUM_CORES) flow/eco_route.tcl > $(CLIP_LOGS)/eco_route.log 2>&1; }
	$(ORFS) FLOW_VARIANT=clip do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(MAKE) --no-print-directory eco VARIANT=clip
	CHECK_DB=$(BUILD)/results/asap7/moresca_dpd/$(CLIP_ECO_VARIANT)/6_final.odb \
		openroad -no_splash -exit flow/check_wires.tcl

# Layout picture of release 1.1 with the ECO's new and changed cells marked
.PHONY: picture-clip
picture-clip:
	$(PYTHON) flow/eco_picture.py $(CLIP_START)/6_final.def \
		$(BUILD)/results/asap7/moresca_dpd/$(CLIP_ECO_VARIANT)/6_final.def runs/layout_clip.png

# Release 2.0: the 1.25 GHz grade of revision 0x02
# A new base from the patched sources that make clip-sources lays out, with spare cells, timed at 800 ps. Its
# timing ECO is release 1.0's make eco, and it is signed off as moresca_dpd_1250.
GRADE_VARIANT = g1250
# The grade's runs are pinned to seven threads, so that it routes beside release 1.0's eight.
GRADE_CORES = 7
GRADE_ECO_VARIANT = $(GRADE_VARIANT)_eco
GRADE_RESULTS = $(BUILD)/results/asap7/moresca_dpd/$(GRADE_ECO_VARIANT)
GRADE_VIEWS = $(BUILD)/views_1250
.PHONY: grade-gds grade-base grade-eco build-1250 signoff-1250 own-checks-1250
grade-gds: clip-sources
	$(MAKE) --no-print-directory grade-base

# make signoff lays out the patched sources once, ahead of every job that reads them
grade-base:
	$(MAKE) --no-print-directory gds GRADE=1250 VARIANT=$(GRADE_VARIANT) NUM_CORES=$(GRADE_CORES)

grade-eco:
	$(MAKE) --no-print-directory eco GRADE=1250 VARIANT=$(GRADE_VARIANT) NUM_CORES=$(GRADE_CORES)
	CHECK_DB=$(GRADE_RESULTS)/6_final.odb openroad -no_splash -exit flow/check_wires.tcl

build-1250:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory grade-base && \
		$(MAKE) --no-print-directory grade-eco && \
		$(MAKE) --no-print-directory views GRADE=1250 VARIANT=$(GRADE_ECO_VARIANT) VIEWS_DIR=$(GRADE_VIEWS); \
		echo $$? > $(SIGNOFF_LOGS)/build_1250.status

signoff-1250:
	$(call signoff_verdict,moresca_dpd_1250,$(GRADE_ECO_VARIANT))
	$(MAKE) --no-print-directory own-checks-1250; echo $$? > $(SIGNOFF_LOGS)/own_checks_1250.status

# Layout picture of the grade with its spare cells marked
.PHONY: picture-1250
picture-1250:
	$(PYTHON) flow/eco_picture.py --mark-prefix spare_ $(GRADE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.def \
		runs/layout_1250.png

own-checks-1250:
	bash tests/own_checks.sh $(GRADE_ECO_VARIANT) $(GRADE_VIEWS) $(CLIP_SRC) flow/config_1250.mk

# Threshold mix and worst setup paths by class of a variant's stage databases, for the run records
STAGE_DATABASES = 3_place 4_cts 5_2_route 6_final
.PHONY: vt-stages path-classes
vt-stages:
	for stage in $(STAGE_DATABASES); do \
		if [ -f $(RESULTS)/$$stage.odb ]; then \
			echo "== $$stage"; openroad -python -exit -no_splash tests/check_vt_mix.py $(RESULTS)/$$stage.odb | tail -n 7; \
		fi; \
	done

PATHS_STAGE ?= 4_cts
path-classes:
	mkdir -p $(BUILD)/paths
	MORESCA_GRADE="$(call config_value,MORESCA_GRADE)" FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PATHS_DB=$(RESULTS)/$(PATHS_STAGE).odb \
		PATHS_SPEF=$(if $(filter 6_final,$(PATHS_STAGE)),$(RESULTS)/6_final.spef) \
		PATHS_OUT=$(BUILD)/paths/$(VARIANT)_$(PATHS_STAGE).txt \
		openroad -no_splash -exit -threads 4 flow/path_classes.tcl > $(BUILD)/paths/$(VARIANT)_$(PATHS_STAGE).log 2>&1
	head -n 25 $(BUILD)/paths/$(VARIANT)_$(PATHS_STAGE).txt

# Release 2.1: the swap status mend as a functional ECO on release 2.0's routed database
# The copy is release 1.1's patched sources with the patches in eco/swap/ on top, in name order. It is laid out
# from the frozen files, since release 1.1's mutant check rewrites build/clip/src while make signoff runs.
# The ECO configuration signoff/moresca_dpd_swap.toml reads that copy.
SWAP_SRC = build/swap/src
SWAP_PATCHES = $(sort $(wildcard eco/swap/*.patch))
.PHONY: swap-sources
swap-sources:
	rm -rf $(SWAP_SRC)
	mkdir -p $(SWAP_SRC)/tests
	cp -r rtl tb model $(SWAP_SRC)/
	cp -r tests/cases tests/make_cases.py $(SWAP_SRC)/tests/
	for patch in $(CLIP_PATCHES) $(SWAP_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(SWAP_SRC) < $$patch || exit 1; \
	done

# Mended synthesis at the grade's settings, for the equivalence check
# It is kept while the mended RTL and the synthesis settings are unchanged in content.
SWAP_RESULTS = $(BUILD)/results/asap7/moresca_dpd/swap
SWAP_LOGS = $(BUILD)/logs/asap7/moresca_dpd/swap
.PHONY: swap-synth swap-synth-run swap-synth-flow
swap-synth: swap-sources
	$(MAKE) --no-print-directory swap-synth-run

swap-synth-run:
	key="$$(cat $(SWAP_SRC)/rtl/*.sv flow/config.mk flow/config_1250.mk flow/moresca_dpd.sdc | sha256sum) TAPS=$(TAPS)"; \
	if [ -f $(SWAP_RESULTS)/1_synth.odb ] && [ "$$(cat $(SWAP_RESULTS)/synth_key.txt 2>/dev/null)" = "$$key" ]; then \
		echo "swap-synth: the mended synthesis is current"; \
	else \
		rm -rf $(SWAP_RESULTS) $(SWAP_LOGS) $(BUILD)/reports/asap7/moresca_dpd/swap && \
		$(MAKE) --no-print-directory swap-synth-flow && \
		echo "$$key" > $(SWAP_RESULTS)/synth_key.txt; \
	fi

swap-synth-flow: GRADE = 1250
swap-synth-flow:
	$(ORFS_SYNTH) FLOW_VARIANT=swap VERILOG_FILES="$$(ls $(CURDIR)/$(SWAP_SRC)/rtl/*.sv | tr '\n' ' ')" \
		MORESCA_RTL_DIR=$(SWAP_SRC)/rtl synth

# Metal-only ECO on release 2.0's routed database
# flow/swap_eco.tcl moves the status flag's load to a spare inverter and routes the touched nets, the flow's last
# steps fill, report and stream the variant swap, and make eco then repairs its timing with extracted parasitics,
# which gives the variant swap_eco that is signed off. Its runs are pinned to eight threads.
SWAP_START = $(GRADE_RESULTS)
SWAP_ECO_VARIANT = swap_eco
SWAP_VIEWS = $(BUILD)/views_swap
SWAP_CORES = 8
.PHONY: swap-eco swap-route build-2.1 signoff-2.1 own-checks-swap picture-swap
swap-eco: swap-synth
	$(MAKE) --no-print-directory swap-route

swap-route: GRADE = 1250
swap-route: NUM_CORES = $(SWAP_CORES)
swap-route:
	test -f $(SWAP_RESULTS)/1_synth.odb
	test -f $(SWAP_START)/5_2_route.odb && test -f $(SWAP_START)/6_final.odb
	rm -rf $(SWAP_RESULTS)/5_* $(SWAP_RESULTS)/6_* $(SWAP_RESULTS)/eco_* $(SWAP_RESULTS)/spares_used.txt \
		$(BUILD)/reports/asap7/moresca_dpd/swap
	mkdir -p $(SWAP_LOGS)
	rm -f $(SWAP_LOGS)/[56]_* $(SWAP_LOGS)/swap_eco.log $(SWAP_LOGS)/eco_route.log
	cp $(SWAP_START)/5_1_grt.sdc $(SWAP_RESULTS)/
	FLOW_DIR=$(CURDIR)/flow ECO_INPUT=$(SWAP_START)/5_2_route.odb ECO_OUTPUT=$(SWAP_RESULTS)/5_2_route.odb \
		ECO_PLACED=$(SWAP_RESULTS)/eco_placed.odb ECO_REPORT=$(SWAP_RESULTS)/eco_report.txt \
		ECO_SPARES=$(SWAP_RESULTS)/spares_used.txt \
		openroad -no_splash -exit -threads $(NUM_CORES) flow/swap_eco.tcl > $(SWAP_LOGS)/swap_eco.log 2>&1 || \
	{ grep -q 'DRT-1231' $(SWAP_LOGS)/swap_eco.log && \
	  ECO_PLACED=$(SWAP_RESULTS)/eco_placed.odb ECO_LOG=$(SWAP_LOGS)/swap_eco.log \
		ECO_OUTPUT=$(SWAP_RESULTS)/5_2_route.odb ECO_REPORT=$(SWAP_RESULTS)/eco_report.txt \
		openroad -no_splash -exit -threads $(NUM_CORES) flow/eco_route.tcl > $(SWAP_LOGS)/eco_route.log 2>&1; }
	$(ORFS) FLOW_VARIANT=swap do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	$(MAKE) --no-print-directory eco GRADE=1250 VARIANT=swap NUM_CORES=$(SWAP_CORES)
	CHECK_DB=$(BUILD)/results/asap7/moresca_dpd/$(SWAP_ECO_VARIANT)/6_final.odb \
		openroad -no_splash -exit flow/check_wires.tcl

build-2.1:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory swap-route && \
		$(MAKE) --no-print-directory views GRADE=1250 VARIANT=$(SWAP_ECO_VARIANT) VIEWS_DIR=$(SWAP_VIEWS); \
		echo $$? > $(SIGNOFF_LOGS)/build_2.1.status

signoff-2.1:
	$(call signoff_verdict,moresca_dpd_swap,$(SWAP_ECO_VARIANT))
	$(MAKE) --no-print-directory own-checks-swap; echo $$? > $(SIGNOFF_LOGS)/own_checks_2.1.status

own-checks-swap:
	bash tests/own_checks.sh $(SWAP_ECO_VARIANT) $(SWAP_VIEWS) $(SWAP_SRC) flow/config_1250.mk \
		$(SWAP_RESULTS)/spares_used.txt

# Layout picture of release 2.1 with the spare cells that the ECO took marked
picture-swap:
	$(PYTHON) flow/eco_picture.py --mark-prefix "$$(head -n 1 $(SWAP_RESULTS)/spares_used.txt)" \
		$(GRADE_RESULTS)/6_final.def $(BUILD)/results/asap7/moresca_dpd/$(SWAP_ECO_VARIANT)/6_final.def \
		runs/layout_swap.png

# Worst setup and hold paths through the output of the spare cell that release 2.1's ECO took
.PHONY: swap-paths
swap-paths:
	mkdir -p $(BUILD)/paths
	MORESCA_GRADE=1250 FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		PATHS_DB=$(BUILD)/results/asap7/moresca_dpd/$(SWAP_ECO_VARIANT)/6_final.odb \
		PATHS_SPEF=$(BUILD)/results/asap7/moresca_dpd/$(SWAP_ECO_VARIANT)/6_final.spef \
		PATHS_THROUGH="$$(head -n 1 $(SWAP_RESULTS)/spares_used.txt)/Y" PATHS_OUT=$(BUILD)/paths/swap_eco_through.txt \
		openroad -no_splash -exit -threads 4 flow/through_paths.tcl > $(BUILD)/paths/swap_eco_through.log 2>&1
	grep slack $(BUILD)/paths/swap_eco_through.txt
