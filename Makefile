# Caracas-SSI build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
WORK_HOME ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
RESULTS = $(WORK_HOME)/results/asap7/ssi/base

# The platform sets DONT_USE_CELLS itself, so our list goes on the command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place place-repair cts route eco final ci-place check-floorplan report-place picture congestion grid-drop clock-spread
.PHONY: wire-budget logic-depth
.PHONY: ci model model-check bench reset-sim early signoff scan-sim views views-commit views-faults

synth floorplan place:
	$(ORFS) $@

# Timing repair on the placed design feeds the clock tree
place-repair: place
	$(ORFS) place_repair_timing
	cp -p $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

cts: place-repair
	$(ORFS) cts

route: cts
	$(ORFS) route

# ECO on the routed database, from the filled route to the database that the
# final stage takes: threshold-voltage swaps (flow/eco.tcl, made by
# flow/eco_apply.tcl), then, with SSI_ECO_REPAIR = 1 (the default from run
# route-18 to route-21), drivers stepped up, nets split and buffers for hold and setup
# (flow/eco_repair.tcl), a detailed route of the nets that the repair changed
# (flow/eco_route.tcl, run again by flow/eco_route.sh where it stops with
# DRT-1231) and a second pass of swaps on the new wires. The clock window step
# of flow/eco.tcl runs in the last pass of swaps only. SSI_ECO_ROUTE_ALL = 1
# routes the whole repaired database from its guides instead (route-15,
# 2 h 12 min). SSI_ECO_REPAIR = 0 gives the swaps alone (route-17).
# SSI_ECO_REPAIR_ROUNDS = 2 repeats the repair, route and swaps on the first
# round's database; its runs (route-19, and route-20 with the buffers at the
# centre) were stopped in their route's first pass with the memory full.
# The default is the swaps alone since route-22, whose incremental route of
# the repair (10 threads) was ended by the kernel at 49 GB in its first pass;
# the repair round last ran whole on route-18 (commit 4a0ae4e).
ECO_REPORTS = $(WORK_HOME)/reports/asap7/ssi/base
SSI_ECO_REPAIR ?= 0
SSI_ECO_ROUTE_ALL ?= 0
SSI_ECO_ROUTE_ATTEMPTS ?= 4
SSI_ECO_REPAIR_ROUNDS ?= 1
SSI_ECO_REPAIR_SPLIT_AT2 ?= 0.5
ECO_ENV = SSI_ECO_IN=5_3_fillcell.odb SSI_ECO_SDC=5_route.sdc SSI_ECO_OUT=$(RESULTS)/5_4_eco.odb \
	SSI_ECO_SWAPS=$(ECO_REPORTS)/5_4_eco_swaps.txt SSI_ECO_REPORT=$(ECO_REPORTS)/5_4_eco.rpt \
	SSI_ECO_REPAIR_IN=5_4_eco.odb SSI_ECO_REPAIR_OUT=$(RESULTS)/5_5_eco_repair.odb \
	SSI_ECO_REPAIR_REPORT=$(ECO_REPORTS)/5_5_eco_repair.rpt \
	SSI_ECO_ROUTE_IN=5_5_eco_repair.odb SSI_ECO_ROUTE_OUT=$(RESULTS)/5_6_eco_route.odb \
	SSI_ECO_ROUTE_DRC=$(ECO_REPORTS)/5_6_eco_route_drc.rpt SSI_ECO_ROUTE_ALL=$(SSI_ECO_ROUTE_ALL) \
	SSI_ECO_ROUTE_STRIP=$(ECO_REPORTS)/5_6_eco_route_strip.txt \
	SSI_ECO_CLOCK=$(if $(filter 1,$(SSI_ECO_REPAIR)),0,1)
ECO2_ENV = SSI_ECO_IN=5_6_eco_route.odb SSI_ECO_SDC=5_route.sdc SSI_ECO_OUT=$(RESULTS)/5_7_eco.odb \
	SSI_ECO_SWAPS=$(ECO_REPORTS)/5_7_eco_swaps.txt SSI_ECO_REPORT=$(ECO_REPORTS)/5_7_eco.rpt SSI_ECO_CLOCK=1
# The second round of the repair (SSI_ECO_REPAIR_ROUNDS = 2) on the first
# round's swapped database: split buffers part of the way to the far loads
ECO3_ENV = SSI_ECO_SDC=5_route.sdc SSI_ECO_REPAIR_ROUND=2 SSI_ECO_REPAIR_SPLIT_AT=$(SSI_ECO_REPAIR_SPLIT_AT2) \
	SSI_ECO_REPAIR_IN=5_7_eco.odb SSI_ECO_REPAIR_OUT=$(RESULTS)/5_8_eco_repair.odb \
	SSI_ECO_REPAIR_REPORT=$(ECO_REPORTS)/5_8_eco_repair.rpt \
	SSI_ECO_ROUTE_IN=5_8_eco_repair.odb SSI_ECO_ROUTE_OUT=$(RESULTS)/5_9_eco_route.odb \
	SSI_ECO_ROUTE_DRC=$(ECO_REPORTS)/5_9_eco_route_drc.rpt SSI_ECO_ROUTE_ALL=$(SSI_ECO_ROUTE_ALL) \
	SSI_ECO_ROUTE_STRIP=$(ECO_REPORTS)/5_9_eco_route_strip.txt
ECO4_ENV = SSI_ECO_IN=5_9_eco_route.odb SSI_ECO_SDC=5_route.sdc SSI_ECO_OUT=$(RESULTS)/5_10_eco.odb \
	SSI_ECO_SWAPS=$(ECO_REPORTS)/5_10_eco_swaps.txt SSI_ECO_REPORT=$(ECO_REPORTS)/5_10_eco.rpt SSI_ECO_CLOCK=1
# One round of the repair: $(1) its repair and route settings, $(2) the
# settings of the swap pass after it, $(3), $(4) and $(5) the log stems of the
# repair, the route and the swap pass
define eco_repair_round
	$(1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=$(3)
	flow/eco_route.sh flow/eco_route_strip.txt $(ECO_REPORTS)/$(4)_strip.txt \
		$(WORK_HOME)/logs/asap7/ssi/base/$(4).log $(SSI_ECO_ROUTE_ATTEMPTS) \
		env $(1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=$(4)
	$(2) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(5)
	$(2) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=$(5)_apply
endef

eco: route
	$(ECO_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ECO_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
ifeq ($(SSI_ECO_REPAIR),1)
	$(call eco_repair_round,$(ECO_ENV),$(ECO2_ENV),5_5_eco_repair,5_6_eco_route,5_7_eco)
ifeq ($(SSI_ECO_REPAIR_ROUNDS),2)
	$(call eco_repair_round,$(ECO3_ENV),$(ECO4_ENV),5_8_eco_repair,5_9_eco_route,5_10_eco)
	cp -p $(RESULTS)/5_10_eco.odb $(RESULTS)/5_route.odb
else
	cp -p $(RESULTS)/5_7_eco.odb $(RESULTS)/5_route.odb
endif
else
	cp -p $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
endif

final: eco
	$(ORFS) finish

# CI places without the routability-driven passes (twelve rounds of congestion
# estimates in run route-5) and without the timing-driven ones (578 of the 762 s
# of the global placement step in CI on a clean clone of b6a6b73), which none of
# the placement checks need: they judge constraints, macros, supplies, taps and
# the placed utilization (at most 60%). With the 10,356 synthesis buffers that
# only the timing-driven mode takes out, a clone of commit 8f9d6e0 placed at
# 38.05% in 495 s at 4 threads, and its checks passed.
ci-place:
	$(ORFS) GPL_ROUTABILITY_DRIVEN=0 GPL_TIMING_DRIVEN=0 $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place

CHECK_ODB ?= 3_place.odb
check-floorplan:
	SSI_CHECK_ODB=$(RESULTS)/$(CHECK_ODB) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

ODB ?= 3_6_place_repair_timing.odb
PNG ?= $(CURDIR)/runs/place.png
picture:
	SSI_PICTURE_ODB=$(ODB) SSI_PICTURE_PNG=$(abspath $(PNG)) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/picture.tcl RUN_LOG_NAME_STEM=picture

STAGE ?= 3_place
report-place:
	SSI_REPORT_STAGE=$(STAGE) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Verification

ci:
	scripts/ci.sh

model:
	$(MAKE) -C model/murphi model

model-check:
	python3 -m unittest tests/test_model.py
	python3 model/ssi_model.py ring
	python3 tests/grant_terms.py summary

bench:
	signoff run signoff/ssi.toml --only lock,design,bench,coverage,mutants

reset-sim: $(RESULTS)/1_synth.odb
	tests/reset/run.sh $(RESULTS)/1_2_yosys.v $(WORK_HOME)/reset

$(RESULTS)/1_synth.odb:
	$(ORFS) synth

early:
	signoff run signoff/ssi.toml --early $(RESULTS)/3_3_place_gp.odb

# Everything from the RTL to GDS, then the signoff command and our own checks
signoff: final
	$(MAKE) views
	scripts/signoff.sh

congestion:
	SSI_PICTURE_ODB=$(ODB) SSI_PICTURE_PNG=$(abspath $(PNG)) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/congestion.tcl RUN_LOG_NAME_STEM=congestion

# Wire demand by class of net against the free tracks at the centre cut and the inner bank pairs
WIRE_ODB ?= $(RESULTS)/3_place.odb
WIRE_CSV ?= $(WORK_HOME)/wire_budget.csv
wire-budget:
	SSI_WIRE_ODB=$(abspath $(WIRE_ODB)) SSI_WIRE_CSV=$(abspath $(WIRE_CSV)) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/wire_budget.py RUN_LOG_NAME_STEM=wire_budget

# Zero-wire timing of the synthesized netlist at an ideal clock, by start and
# end register, with the endpoints under DEPTH_SLACK (ps)
DEPTH_ODB ?= $(RESULTS)/1_synth.odb
DEPTH_SLACK ?= 300
DEPTH_PATHS ?= 3
logic-depth:
	SSI_DEPTH_ODB=$(abspath $(DEPTH_ODB)) SSI_DEPTH_SLACK=$(DEPTH_SLACK) SSI_DEPTH_PATHS=$(DEPTH_PATHS) \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/logic_depth.tcl RUN_LOG_NAME_STEM=logic_depth

# Drop at VDD for a grid script on an existing database, cells at a uniform activity
GRID ?= $(CURDIR)/flow/pdn.tcl
GRID_ODB ?= 6_final
GRID_ACTIVITY ?= 0.2
grid-drop:
	SSI_GRID_ODB=$(GRID_ODB).odb SSI_GRID_SDC=$(GRID_ODB).sdc SSI_GRID_PDN=$(GRID) \
		SSI_GRID_ACTIVITY=$(GRID_ACTIVITY) SSI_GRID_OUT=$(WORK_HOME)/grid_drop.csv \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/grid_drop.tcl RUN_LOG_NAME_STEM=grid_drop

# Port register clock arrivals from the mean, extracted against estimated
SPREAD_ODB ?= 5_4_eco.odb
SPREAD_SDC ?= 5_route.sdc
SPREAD_SPEF ?= $(WORK_HOME)/reports/asap7/ssi/base/5_4_eco.spef
clock-spread:
	SSI_SPREAD_ODB=$(SPREAD_ODB) SSI_SPREAD_SDC=$(SPREAD_SDC) SSI_SPREAD_SPEF=$(SPREAD_SPEF) \
		SSI_SPREAD_OUT=$(WORK_HOME)/clock_spread.tsv \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_spread.tcl RUN_LOG_NAME_STEM=clock_spread

NETLIST ?= $(RESULTS)/6_final.v
scan-sim:
	tests/scan/run.sh $(NETLIST) $(WORK_HOME)/scan

# Hand-off views of a routed database: an abstract session, then one session
# for each corner's timing model
VIEWS_ODB ?= $(RESULTS)/6_final.odb
VIEWS_RUN ?=
VIEWS_THREADS ?= 2
VIEWS = $(CURDIR)/build/views
VIEWS_BASE = $(basename $(abspath $(VIEWS_ODB)))
VIEWS_ENV = SSI_VIEWS_ODB=$(VIEWS_BASE).odb SSI_VIEWS_SDC=$(VIEWS_BASE).sdc SSI_VIEWS_OUT=$(VIEWS) \
	SSI_VIEWS_PINS=$(CURDIR)/flow/pins.tcl \
	SSI_VIEWS_NOTE="$(patsubst $(CURDIR)/%,%,$(VIEWS_BASE)).odb$(if $(VIEWS_RUN),$(comma) run $(VIEWS_RUN))$(comma) not signed off"
VIEWS_TOOL = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) NUM_CORES=$(VIEWS_THREADS) DONT_USE_CELLS="$(DONT_USE)"
VIEWS_ORFS = $(VIEWS_ENV) $(VIEWS_TOOL)
comma = ,
views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(VIEWS_BASE).gds $(VIEWS)/ssi.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	if [ -f $(VIEWS_BASE).spef ]; then cp $(VIEWS_BASE).spef $(VIEWS)/ssi.spef; fi
	$(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views/abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	for corner in ss tt ff; do \
		ln -s ssi.spef $(VIEWS)/ssi_$$corner.spef; \
		SSI_VIEWS_CORNER=$$corner $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views/model.tcl \
			RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	python3 scripts/views/check_model.py $(VIEWS) signoff/ssi.toml

# Built views that are committed, for the signoff command to compare
views-commit:
	mkdir -p views
	cp $(VIEWS)/ssi.lef $(VIEWS)/ssi_ss.lib $(VIEWS)/ssi_tt.lib $(VIEWS)/ssi_ff.lib $(VIEWS)/ssi_pins.csv views/

# Each generator must stop on a bad copy of its input: a pin off the edge,
# two pins swapped, a flop taken into another chain, an arc dropped from a model
VIEWS_FAULTS = $(CURDIR)/build/views_faults
views-faults:
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/dropped_arc
	SSI_VIEWS_FAULTS=$(VIEWS_FAULTS) $(VIEWS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/views/faults.tcl \
		RUN_LOG_NAME_STEM=views_faults
	for fault in moved_pin:off.the.south.edge swapped_pins:the.pin.script.puts broken_chain:chain.5.reaches.0.SI; do \
		name=$${fault%%:*}; mkdir -p $(VIEWS_FAULTS)/$$name; \
		if $(VIEWS_ENV) SSI_VIEWS_ODB=$(VIEWS_FAULTS)/$$name.odb SSI_VIEWS_OUT=$(VIEWS_FAULTS)/$$name \
			$(VIEWS_TOOL) run RUN_SCRIPT=$(CURDIR)/scripts/views/abstract.tcl \
			RUN_LOG_NAME_STEM=views_fault_$$name > $(VIEWS_FAULTS)/$$name.log 2>&1; then \
			echo "FAIL: abstract.tcl passed $$name"; exit 1; fi; \
		grep -E "$${fault#*:}" $(VIEWS_FAULTS)/$$name.log || { echo "FAIL: $$name stopped for another reason"; exit 1; }; \
		test ! -e $(VIEWS_FAULTS)/$$name/ssi.lef || { echo "FAIL: $$name left an abstract"; exit 1; }; \
	done
	python3 scripts/views/drop_arc.py $(VIEWS) $(VIEWS_FAULTS)/dropped_arc rb_valid
	if python3 scripts/views/check_model.py $(VIEWS_FAULTS)/dropped_arc signoff/ssi.toml \
		> $(VIEWS_FAULTS)/dropped_arc.log 2>&1; then echo "FAIL: check_model.py passed dropped_arc"; exit 1; fi
	grep "FAIL: tt: input rb_valid" $(VIEWS_FAULTS)/dropped_arc.log
	@echo "Every view generator stopped on its bad input"
