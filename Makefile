# Sandhill-SIC build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
NODE_BUILD ?= build/sic_node
NODE_FLOW := flow/node
NODE_RTL := rtl/sic_pkg.sv $(filter-out rtl/sic_pkg.sv,$(sort $(wildcard rtl/*.sv)))

export THREADS FLOW_HOME
export BUILD_DIR := $(NODE_BUILD)

.PHONY: node-synth node-floorplan node-pdn node-place node-cts node-shift node-route node-final node-eco node-gds node-views \
  node-spares force

# Largest distance from a register to the nearest spare of each kind, in um
SPARE_DISTANCE := 25

# The node's final database: the ECO's once that stage has run or is asked for, else the finish stage's
NODE_FINAL := $(if $(or $(filter node-eco,$(MAKECMDGOALS)),$(wildcard $(NODE_BUILD)/6_eco.odb)),6_eco,6_final)

# Stage stamps
# A stamp holds the hash of a stage's inputs and thread counts and is rewritten only when that
# hash changes, so a stage reruns when its inputs' content changes and not when only their dates
# do. The constraints source the sign-off command's port budget procedures, which count too.
ROUTE_THREADS := 8
SDC_PROCS := $(wildcard /opt/signoff/sdc.tcl)
define stamp
	@mkdir -p $(dir $@)
	@hash=$$({ cat $(filter-out force,$^); echo "threads $(THREADS) $(ROUTE_THREADS)"; } | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo $$hash > $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(NODE_BUILD)/synth.hash: $(NODE_RTL) $(NODE_FLOW)/synth.tcl force
	$(stamp)

$(NODE_BUILD)/floorplan.hash: $(NODE_BUILD)/synth.v $(NODE_FLOW)/floorplan.tcl $(NODE_FLOW)/scan.tcl force
	$(stamp)

$(NODE_BUILD)/pdn.hash: $(NODE_BUILD)/2_floorplan.odb $(NODE_FLOW)/pdn.tcl force
	$(stamp)

$(NODE_BUILD)/place.hash: $(NODE_BUILD)/2_pdn.odb $(NODE_FLOW)/place.tcl $(NODE_FLOW)/scan.tcl \
  flow/spares.tcl flow/spare_mix.tsv constraints/sic_node.func.sdc $(SDC_PROCS) force
	$(stamp)

$(NODE_BUILD)/cts.hash: $(NODE_BUILD)/3_place.odb $(NODE_FLOW)/cts.tcl constraints/sic_node.func.sdc $(SDC_PROCS) force
	$(stamp)

$(NODE_BUILD)/shift.hash: $(NODE_BUILD)/4_cts.odb $(NODE_FLOW)/shift_repair.tcl constraints/sic_node.shift.sdc $(SDC_PROCS) force
	$(stamp)

$(NODE_BUILD)/route.hash: $(NODE_BUILD)/4_shift.odb $(NODE_FLOW)/route.tcl constraints/sic_node.func.sdc $(SDC_PROCS) force
	$(stamp)

$(NODE_BUILD)/final.hash: $(NODE_BUILD)/5_route.odb $(NODE_FLOW)/finish.tcl force
	$(stamp)

$(NODE_BUILD)/eco.hash: $(NODE_BUILD)/6_final.odb $(NODE_FLOW)/eco.tcl flow/eco_procs.tcl $(NODE_FLOW)/shift_hold.tcl \
  constraints/sic_node.func.sdc constraints/sic_node.shift.sdc $(SDC_PROCS) force
	$(stamp)

$(NODE_BUILD)/gds.hash: $(NODE_BUILD)/$(NODE_FINAL).def flow/gds_merge.py force
	$(stamp)

$(NODE_BUILD)/views.hash: $(NODE_BUILD)/$(NODE_FINAL).odb $(NODE_BUILD)/$(NODE_FINAL).spef $(NODE_FLOW)/abstract.tcl \
  $(NODE_FLOW)/merge_views.py constraints/sic_node.func.sdc constraints/sic_node.shift.sdc $(SDC_PROCS) force
	$(stamp)

force: ;

# Node stages
$(NODE_BUILD)/synth.v: $(NODE_BUILD)/synth.hash
	@mkdir -p $(NODE_BUILD)/logs
	yosys -c $(NODE_FLOW)/synth.tcl 2>&1 | tee $(NODE_BUILD)/logs/1_synth.log > /dev/null
	@grep -A3 'Chip area' $(NODE_BUILD)/reports/synth_stat.txt

$(NODE_BUILD)/2_floorplan.odb: $(NODE_BUILD)/floorplan.hash
	@mkdir -p $(NODE_BUILD)/logs
	openroad -no_init -exit $(NODE_FLOW)/floorplan.tcl 2>&1 | tee $(NODE_BUILD)/logs/2_floorplan.log > /dev/null
	@cat $(NODE_BUILD)/reports/floorplan.txt

$(NODE_BUILD)/2_pdn.odb: $(NODE_BUILD)/pdn.hash
	@mkdir -p $(NODE_BUILD)/logs
	openroad -no_init -exit $(NODE_FLOW)/pdn.tcl 2>&1 | tee $(NODE_BUILD)/logs/2_pdn.log > /dev/null

$(NODE_BUILD)/3_place.odb: $(NODE_BUILD)/place.hash
	@mkdir -p $(NODE_BUILD)/logs
	openroad -no_init -exit $(NODE_FLOW)/place.tcl 2>&1 | tee $(NODE_BUILD)/logs/3_place.log > /dev/null
	@cat $(NODE_BUILD)/reports/place_timing.txt

$(NODE_BUILD)/4_cts.odb: $(NODE_BUILD)/cts.hash
	@mkdir -p $(NODE_BUILD)/logs
	openroad -no_init -exit $(NODE_FLOW)/cts.tcl 2>&1 | tee $(NODE_BUILD)/logs/4_cts.log > /dev/null
	@cat $(NODE_BUILD)/reports/cts_timing.txt

# Hold repair in scan shift, on the tree's placement
$(NODE_BUILD)/4_shift.odb: $(NODE_BUILD)/shift.hash
	@mkdir -p $(NODE_BUILD)/logs
	openroad -no_init -exit $(NODE_FLOW)/shift_repair.tcl 2>&1 | tee $(NODE_BUILD)/logs/4_shift.log | grep '^shift_repair:'
	@cat $(NODE_BUILD)/reports/shift_repair.txt

# Detailed routing runs on 8 threads, the rest of the stage on THREADS
$(NODE_BUILD)/5_route.odb: $(NODE_BUILD)/route.hash
	@mkdir -p $(NODE_BUILD)/logs
	ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -exit $(NODE_FLOW)/route.tcl 2>&1 | tee $(NODE_BUILD)/logs/5_route.log > /dev/null
	@cat $(NODE_BUILD)/reports/grt_timing.txt

$(NODE_BUILD)/6_final.odb: $(NODE_BUILD)/final.hash
	@mkdir -p $(NODE_BUILD)/logs
	openroad -no_init -exit $(NODE_FLOW)/finish.tcl 2>&1 | tee $(NODE_BUILD)/logs/6_final.log > /dev/null
	@cat $(NODE_BUILD)/reports/final_timing.txt

$(NODE_BUILD)/6_final.def $(NODE_BUILD)/6_final.v $(NODE_BUILD)/6_final.spef: $(NODE_BUILD)/6_final.odb
	@test -f $@

# Timing ECO on the filled database, detailed route on 8 threads
# The shift-mode hold misses are listed before the ECO, which mends them, and again after it.
$(NODE_BUILD)/6_eco.odb: $(NODE_BUILD)/eco.hash
	@mkdir -p $(NODE_BUILD)/logs
	SOURCE=6_final openroad -no_init -exit $(NODE_FLOW)/shift_hold.tcl 2>&1 | tee $(NODE_BUILD)/logs/6_shift_hold.log \
	  | grep '^shift_hold:'
	ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -exit $(NODE_FLOW)/eco.tcl 2>&1 | tee $(NODE_BUILD)/logs/6_eco.log | grep '^eco:'
	SOURCE=6_eco openroad -no_init -exit $(NODE_FLOW)/shift_hold.tcl 2>&1 | tee $(NODE_BUILD)/logs/6_eco_shift_hold.log \
	  | grep '^shift_hold:'
	@cat $(NODE_BUILD)/reports/eco_timing_before.txt $(NODE_BUILD)/reports/eco_timing.txt

$(NODE_BUILD)/6_eco.def $(NODE_BUILD)/6_eco.v $(NODE_BUILD)/6_eco.spef: $(NODE_BUILD)/6_eco.odb
	@test -f $@

# The fake memories have no layout in the kit and stay empty cells in the GDS
$(NODE_BUILD)/$(NODE_FINAL).gds: $(NODE_BUILD)/gds.hash
	@mkdir -p $(NODE_BUILD)/logs
	$(PYTHON_EXE) flow/gds_merge.py --def $(NODE_BUILD)/$(NODE_FINAL).def --top sic_node --out $@ \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  2>&1 | tee $(NODE_BUILD)/logs/6_gds.log | grep '^gds:'

# Hand-off views of the routed node, one corner per session, in a folder of their own
# The top reads them with NODE_VIEWS=$(NODE_BUILD)/views; node-abstract keeps the placed views.
# A second session per corner writes the shift-mode view, whose clk_scan arcs on every port but
# the clocks join the functional view, so that the top times its chains and capture paths
# through the nodes in shift.
NODE_FINAL_VIEWS := $(NODE_BUILD)/views
$(NODE_FINAL_VIEWS)/sic_node_%.lib: $(NODE_BUILD)/views.hash
	@mkdir -p $(NODE_BUILD)/logs $(NODE_FINAL_VIEWS)
	CORNER=$* VIEW_MODE=shift VIEW_SOURCE=$(NODE_FINAL) VIEW_DIR=$(NODE_FINAL_VIEWS) openroad -no_init -exit \
	  $(NODE_FLOW)/abstract.tcl 2>&1 | tee $(NODE_BUILD)/logs/7_views_$*_shift.log | grep '^abstract:'
	CORNER=$* VIEW_SOURCE=$(NODE_FINAL) VIEW_DIR=$(NODE_FINAL_VIEWS) openroad -no_init -exit $(NODE_FLOW)/abstract.tcl 2>&1 \
	  | tee $(NODE_BUILD)/logs/7_views_$*.log | grep '^abstract:'
	$(PYTHON_EXE) $(NODE_FLOW)/merge_views.py --func $@ --shift $(NODE_FINAL_VIEWS)/sic_node_$*_shift.lib \
	  --pins '*' --skip 'clk_*' scan_mode VDD VSS

$(NODE_FINAL_VIEWS)/sic_node.lef: $(NODE_FINAL_VIEWS)/sic_node_SS.lib
	@test -f $@

# Table of the spare cells in the node's final layout, for later metal-only changes
$(NODE_BUILD)/spares.csv: $(NODE_BUILD)/gds.hash scripts/spare_check.py flow/spare_mix.tsv
	python3 scripts/spare_check.py --def $(NODE_BUILD)/$(NODE_FINAL).def --level node --mix flow/spare_mix.tsv \
	  --max-distance $(SPARE_DISTANCE) --table $@ 2>&1 | tee $(NODE_BUILD)/logs/spares.log | grep 'spare_check: \(PASS\|FAIL\)'

node-synth: $(NODE_BUILD)/synth.v
node-floorplan: $(NODE_BUILD)/2_floorplan.odb
node-pdn: $(NODE_BUILD)/2_pdn.odb
node-place: $(NODE_BUILD)/3_place.odb
node-cts: $(NODE_BUILD)/4_cts.odb
node-shift: $(NODE_BUILD)/4_shift.odb
node-route: $(NODE_BUILD)/5_route.odb
node-final: $(NODE_BUILD)/6_final.odb
node-eco: $(NODE_BUILD)/6_eco.odb
node-gds: $(NODE_BUILD)/$(NODE_FINAL).gds
node-spares: $(NODE_BUILD)/spares.csv
node-views: $(NODE_FINAL_VIEWS)/sic_node.lef $(NODE_FINAL_VIEWS)/sic_node_SS.lib $(NODE_FINAL_VIEWS)/sic_node_TT.lib \
  $(NODE_FINAL_VIEWS)/sic_node_FF.lib

# ================================================================ node views and top level
# The top's targets. NODE_VIEWS may point the top at another set of node views, and TOP_BUILD
# at another build folder.

TOP_BUILD ?= build/sic_top
TOP_FLOW := flow/top
NODE_VIEWS ?= $(NODE_BUILD)
TOP_SETTINGS := $(TOP_FLOW)/settings.tcl
NODE_VIEW_FILES := $(NODE_VIEWS)/sic_node.lef $(NODE_VIEWS)/sic_node_SS.lib $(NODE_VIEWS)/sic_node_FF.lib
TOP_ENV := NODE_DIR=$(NODE_VIEWS) TOP_DIR=$(TOP_BUILD)

.PHONY: node-abstract top-synth top-floorplan top-pdn top-place top-picture

# Node abstract and timing views, one corner per session, from the placed node
$(NODE_BUILD)/sic_node_%.lib: $(NODE_BUILD)/3_place.odb flow/node/abstract.tcl constraints/sic_node.func.sdc
	@mkdir -p $(NODE_BUILD)/logs
	CORNER=$* openroad -no_init -exit flow/node/abstract.tcl 2>&1 | tee $(NODE_BUILD)/logs/4_abstract_$*.log | grep '^abstract:'

$(NODE_BUILD)/sic_node.lef: $(NODE_BUILD)/sic_node_SS.lib
	@test -f $@

node-abstract: $(NODE_BUILD)/sic_node.lef $(NODE_BUILD)/sic_node_SS.lib $(NODE_BUILD)/sic_node_TT.lib $(NODE_BUILD)/sic_node_FF.lib

# Top stage stamps, as the node's
$(TOP_BUILD)/synth.hash: $(NODE_RTL) $(TOP_FLOW)/synth.tcl $(TOP_SETTINGS) $(NODE_VIEWS)/sic_node_SS.lib force
	$(stamp)

$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan.tcl $(TOP_SETTINGS) \
  constraints/sic_top.func.sdc $(NODE_VIEW_FILES) force
	$(stamp)

$(TOP_BUILD)/pdn.hash: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_SETTINGS) force
	$(stamp)

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/2_pdn.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/fanout.tcl $(TOP_SETTINGS) \
  flow/backend.tcl flow/spares.tcl flow/spare_mix.tsv $(SDC_PROCS) \
  constraints/sic_top.func.sdc $(NODE_VIEW_FILES) force
	$(stamp)

# Top stages
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) yosys -c $(TOP_FLOW)/synth.tcl 2>&1 | tee $(TOP_BUILD)/logs/1_synth.log > /dev/null
	@grep -A2 'Chip area for top module' $(TOP_BUILD)/reports/synth_stat.txt

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/floorplan.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/2_floorplan.log | grep -E '^(die|fence|scan:)'

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/pdn.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/pdn.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/2_pdn.log | grep -E 'PSM-0040|PDN-0001'

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/place.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/place.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/3_place.log | grep -E '^(fence|scan:)'
	@cat $(TOP_BUILD)/reports/place_timing.txt

$(TOP_BUILD)/reports/place.png: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/picture.py
	klayout -b -zz -rd def_file=$(TOP_BUILD)/3_place.def -rd png=$@ \
	  -rd lefs="$$(cd $(FLOW_HOME)/platforms/asap7/lef && ls $$PWD/asap7_tech_1x_201209.lef $$PWD/asap7sc7p5t_28_[RL]_1x_220121a.lef $$PWD/fakeram_256x64.lef) $(abspath $(NODE_VIEWS))/sic_node.lef" \
	  -r $(TOP_FLOW)/picture.py

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/2_pdn.odb
top-place: $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/reports/place.png
top-picture: $(TOP_BUILD)/reports/place.png

# ---------------------------------------------------------------- top back end
# Clock trees, routing, fill and GDS of the top. NODE_GDS names the node's layout, its ECO'd
# one when that exists.

NODE_GDS ?= $(firstword $(wildcard $(NODE_BUILD)/6_eco.gds) $(NODE_BUILD)/6_final.gds)
TOP_BACKEND := flow/backend.tcl $(TOP_SETTINGS) constraints/sic_top.func.sdc $(SDC_PROCS) $(NODE_VIEW_FILES)

.PHONY: top-cts top-shift top-route top-final top-eco top-gds

# The tree balances against the node's register arrivals, which only the routed node's views carry
NODE_ARRIVALS = $(wildcard $(NODE_VIEWS)/sic_node_SS.arrivals $(NODE_VIEWS)/sic_node_SS_shift.arrivals \
  $(NODE_VIEWS)/sic_node_FF.arrivals $(NODE_VIEWS)/sic_node_FF_shift.arrivals)
$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/cts.tcl $(TOP_BACKEND) $(NODE_ARRIVALS) force
	$(stamp)

$(TOP_BUILD)/shift.hash: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/shift_repair.tcl $(TOP_BACKEND) \
  constraints/sic_top.shift.sdc force
	$(stamp)

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/4_shift.odb $(TOP_FLOW)/route.tcl $(TOP_FLOW)/swaps.tcl $(TOP_BACKEND) force
	$(stamp)

$(TOP_BUILD)/final.hash: $(TOP_BUILD)/5_route.odb $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/dump_masters.tcl $(TOP_BACKEND) force
	$(stamp)

$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/shift_hold.tcl flow/eco_procs.tcl \
  $(TOP_FLOW)/flat_hold.tcl scripts/flat_timing.tcl $(NODE_BUILD)/$(NODE_FINAL).v $(NODE_BUILD)/$(NODE_FINAL).spef \
  $(TOP_BACKEND) constraints/sic_top.shift.sdc force
	$(stamp)

$(TOP_BUILD)/gds.hash: $(TOP_BUILD)/6_eco.def flow/gds_merge.py $(NODE_VIEWS)/sic_node.lef $(NODE_GDS) force
	$(stamp)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/cts.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/cts.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/4_cts.log | grep -E '^(clock port|balance|cts:)'
	@cat $(TOP_BUILD)/reports/cts_timing.txt

# Hold repair in scan shift, on the tree's placement
$(TOP_BUILD)/4_shift.odb: $(TOP_BUILD)/shift.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/shift_repair.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/4_shift.log | grep -E '^shift_repair:'
	@cat $(TOP_BUILD)/reports/shift_repair.txt

# Detailed routing runs on 8 threads, the rest of the stage on THREADS
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/route.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/route.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/5_route.log | grep -E '^route:'
	@cat $(TOP_BUILD)/reports/grt_timing.txt $(TOP_BUILD)/reports/route_timing.txt

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/final.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/finish.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_final.log | grep -E '^finish:'
	@cat $(TOP_BUILD)/reports/final_timing.txt

# Timing ECO on the routed wires: the shift-mode misses on the views and the hold misses of the
# flat design (each node's netlist and parasitics under its instance) in both modes are listed
# first, since the ECO times the functional mode on the views, and listed again after it
FLAT_HOLD = MODE=$(2) MARGIN=$(3) LIST=$(TOP_BUILD)/reports/flat_hold_$(1)_$(2).txt \
	  NODE_NETLIST=$(NODE_BUILD)/$(NODE_FINAL).v NODE_SPEF=$(NODE_BUILD)/$(NODE_FINAL).spef \
	  TOP_NETLIST=$(TOP_BUILD)/$(1).v TOP_SPEF=$(TOP_BUILD)/$(1).spef \
	  sta -no_init -no_splash -threads $(THREADS) -exit $(TOP_FLOW)/flat_hold.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/$(1)_flat_hold_$(2).log | grep -E '^flat_hold: (func|shift|FAIL)'
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/eco.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) SOURCE=6_final openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/shift_hold.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_shift_hold.log | grep '^shift_hold:'
	$(call FLAT_HOLD,6_final,func,8.0)
	$(call FLAT_HOLD,6_final,shift,8.0)
	$(TOP_ENV) ROUTE_THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/eco.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_eco.log | grep -E '^eco:'
	$(TOP_ENV) SOURCE=6_eco openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/shift_hold.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/6_eco_shift_hold.log | grep '^shift_hold:'
	$(call FLAT_HOLD,6_eco,func,6.0)
	$(call FLAT_HOLD,6_eco,shift,6.0)
	@cat $(TOP_BUILD)/reports/eco_timing.txt

$(TOP_BUILD)/6_eco.def $(TOP_BUILD)/6_eco.v $(TOP_BUILD)/6_eco.spef: $(TOP_BUILD)/6_eco.odb
	@test -f $@

# The four node copies take the node's layout; the fake memories stay empty cells
$(TOP_BUILD)/6_eco.gds: $(TOP_BUILD)/gds.hash
	@mkdir -p $(TOP_BUILD)/logs
	$(PYTHON_EXE) flow/gds_merge.py --def $(TOP_BUILD)/6_eco.def --top sic_top --out $@ \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(NODE_VIEWS)/sic_node.lef \
	  --block sic_node=$(NODE_GDS) 2>&1 | tee $(TOP_BUILD)/logs/6_gds.log | grep '^gds:'

# Hand-off views of the routed top, one corner per session
TOP_VIEWS := $(TOP_BUILD)/views
$(TOP_BUILD)/views.hash: $(TOP_BUILD)/6_eco.odb $(TOP_BUILD)/6_eco.spef $(TOP_FLOW)/abstract.tcl $(TOP_BACKEND) \
  flow/sort_liberty.py $(NODE_VIEWS)/sic_node_TT.lib force
	$(stamp)

$(TOP_VIEWS)/sic_top_%.lib: $(TOP_BUILD)/views.hash
	@mkdir -p $(TOP_BUILD)/logs $(TOP_VIEWS)
	$(TOP_ENV) CORNER=$* openroad -no_init -threads $(THREADS) -exit $(TOP_FLOW)/abstract.tcl 2>&1 \
	  | tee $(TOP_BUILD)/logs/7_views_$*.log | grep '^abstract:'
	python3 flow/sort_liberty.py $@

$(TOP_VIEWS)/sic_top.lef: $(TOP_VIEWS)/sic_top_SS.lib
	@test -f $@

$(TOP_BUILD)/spares.csv: $(TOP_BUILD)/gds.hash scripts/spare_check.py flow/spare_mix.tsv
	python3 scripts/spare_check.py --def $(TOP_BUILD)/6_eco.def --level top --mix flow/spare_mix.tsv \
	  --max-distance $(SPARE_DISTANCE) --table $@ 2>&1 | tee $(TOP_BUILD)/logs/spares.log | grep 'spare_check: \(PASS\|FAIL\)'

.PHONY: top-views top-spares
top-spares: $(TOP_BUILD)/spares.csv
top-views: $(TOP_VIEWS)/sic_top.lef $(TOP_VIEWS)/sic_top_SS.lib $(TOP_VIEWS)/sic_top_TT.lib $(TOP_VIEWS)/sic_top_FF.lib

top-cts: $(TOP_BUILD)/4_cts.odb
top-shift: $(TOP_BUILD)/4_shift.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.odb
top-eco: $(TOP_BUILD)/6_eco.odb
top-gds: $(TOP_BUILD)/6_eco.gds

# ---------------------------------------------------------------- build manifests
# Checksums of each level's netlist, DEF, SPEF and GDS, which sign-off holds to the committed
# copies under views/. The OpenROAD databases are left out, since they do not always repeat.
$(NODE_BUILD)/manifest.txt: $(NODE_BUILD)/$(NODE_FINAL).gds scripts/build_manifest.py
	python3 scripts/build_manifest.py --level node --netlist $(NODE_BUILD)/$(NODE_FINAL).v \
	  --def $(NODE_BUILD)/$(NODE_FINAL).def --spef $(NODE_BUILD)/$(NODE_FINAL).spef --gds $(NODE_BUILD)/$(NODE_FINAL).gds --out $@

$(TOP_BUILD)/manifest.txt: $(TOP_BUILD)/6_eco.gds scripts/build_manifest.py
	python3 scripts/build_manifest.py --level top --netlist $(TOP_BUILD)/6_eco.v --def $(TOP_BUILD)/6_eco.def \
	  --spef $(TOP_BUILD)/6_eco.spef --gds $(TOP_BUILD)/6_eco.gds --out $@

.PHONY: node-manifest top-manifest
node-manifest: $(NODE_BUILD)/manifest.txt
top-manifest: $(TOP_BUILD)/manifest.txt

# ---------------------------------------------------------------- sample FIFO reset on gates

# The front-end reset swept across the core edge that stores an RE's beat 3, on the node's
# synthesized netlist with TT cell delays (scripts/ingest_reset_gatesim.py gives what it leaves
# out). It fails if any offset gives an outcome that the plan does not allow.
.PHONY: node-ingest-gatesim
node-ingest-gatesim: $(NODE_BUILD)/synth.v
	@mkdir -p $(NODE_BUILD)/logs
	python3 scripts/ingest_reset_gatesim.py --netlist $(NODE_BUILD)/synth.v --work $(NODE_BUILD)/ingest_gatesim \
	  --jobs 4 2>&1 | tee $(NODE_BUILD)/logs/ingest_gatesim.log

# ---------------------------------------------------------------- checks

# The checks of every landing: model and script tests, sign-off of the sources and the
# bench at both levels, the node through global placement and the early sign-off
.PHONY: ci
ci:
	bash scripts/ci_checks.sh

# ---------------------------------------------------------------- sign-off and hand-off

# Both levels from their sources to GDS, the sign-off command on the node and the top, then the
# own checks on both. The top is built on the routed node's views while the node's sign-off runs;
# the top's sign-off follows the node's, whose result it reads. Every step runs even when an
# earlier one fails, and the target fails if any did. Each run writes its figures to
# runs/signoff.csv.
SIGNOFF_CORES ?= 8
SIGNOFF_OUT ?= build/signoff
ROUTED_VIEWS := $(NODE_BUILD)/views
FAILED := build/signoff.failed

.PHONY: signoff handoff signoff-node-build signoff-top-build signoff-node-run signoff-top-run \
  signoff-own-node signoff-own-top
# A level whose build failed is not signed off or checked; the target then fails.
BUILD_FAILED = build/$(1)_build.failed
signoff:
	@mkdir -p build && rm -f $(FAILED) $(call BUILD_FAILED,node) $(call BUILD_FAILED,top)
	$(MAKE) -j 4 signoff-own-node signoff-own-top
	@test ! -f $(FAILED)

# The node's timing ECO mends the slew and hold misses on its routed wires. Should the ECO
# fail, the node goes on from the finish stage's database, and the target fails.
NODE_ECO_FAILED := build/node_eco.failed
signoff-node-build:
	@rm -f $(NODE_ECO_FAILED)
	$(MAKE) node-final THREADS=$(THREADS) || touch $(FAILED) $(call BUILD_FAILED,node)
	@if [ ! -f $(call BUILD_FAILED,node) ]; then \
	  $(MAKE) node-eco THREADS=$(THREADS) || { echo "signoff: the node's ECO failed, the node goes on from 6_final"; \
	    rm -f $(NODE_BUILD)/6_eco.odb; touch $(FAILED) $(NODE_ECO_FAILED); }; fi
	$(MAKE) node-gds node-views THREADS=$(THREADS) || touch $(FAILED) $(call BUILD_FAILED,node)
	$(MAKE) node-spares || touch $(FAILED)
	$(MAKE) node-manifest || touch $(FAILED)

signoff-top-build: signoff-node-build
	$(MAKE) top-gds top-views THREADS=$(THREADS) NODE_VIEWS=$(ROUTED_VIEWS) || touch $(FAILED) $(call BUILD_FAILED,top)
	$(MAKE) top-spares NODE_VIEWS=$(ROUTED_VIEWS) || touch $(FAILED)
	$(MAKE) top-manifest NODE_VIEWS=$(ROUTED_VIEWS) || touch $(FAILED)

# Run a level's step unless its build (or the node's) failed
define unless_failed
	@if [ -f $(call BUILD_FAILED,$(1)) ] || [ -f $(call BUILD_FAILED,node) ]; then \
	  echo "signoff: a build that the $(1) needs failed, so its $(2) not run"; touch $(FAILED); \
	else \
	  echo "$(3)"; $(3) || touch $(FAILED); \
	fi
endef

# The node's final database as the build left it, read when the recipe runs
NODE_FINAL_NOW := $$(test -f $(NODE_BUILD)/6_eco.odb && echo 6_eco || echo 6_final)
NODE_SIGNOFF_VARS := -D node_views=$(ROUTED_VIEWS) -D node_gds=$(NODE_BUILD)/$(NODE_FINAL_NOW).gds

signoff-node-run: signoff-node-build
	$(call unless_failed,node,sign-off is,signoff run signoff/sic_node.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sic_node -D node_final=$(NODE_FINAL_NOW))

signoff-top-run: signoff-top-build signoff-node-run
	$(call unless_failed,top,sign-off is,signoff run signoff/sic_top.toml --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/sic_top $(NODE_SIGNOFF_VARS))

signoff-own-node: signoff-node-run
	$(call unless_failed,node,own checks are,NODE_OUT=$(SIGNOFF_OUT)/sic_node bash scripts/own_checks.sh node)

signoff-own-top: signoff-top-run
	$(call unless_failed,top,own checks are,NODE_OUT=$(SIGNOFF_OUT)/sic_node TOP_OUT=$(SIGNOFF_OUT)/sic_top bash scripts/own_checks.sh top)

# The views, GDS, netlists, parasitics, constraints and skew schedule of the node and the top,
# from the sign-off runs, each read back in plain OpenSTA. RUN names the run in the manifests.
handoff:
	$(MAKE) top-views THREADS=$(THREADS) NODE_VIEWS=$(ROUTED_VIEWS)
	NODE_VIEWS=$(ROUTED_VIEWS) NODE_GDS=$(NODE_BUILD)/$(NODE_FINAL).gds NODE_OUT=$(SIGNOFF_OUT)/sic_node \
	  TOP_OUT=$(SIGNOFF_OUT)/sic_top RUN="$(RUN)" bash scripts/handoff.sh all
