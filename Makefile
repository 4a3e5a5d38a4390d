SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

LEVEL ?= coder_part
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS := 4
# Detailed routing is the one stage that scales; its result repeats only at this count. A level's settings
# may set its own: the coder partition and the top take 12. The rate partition takes 3, so that it routes
# beside the coder partition's 12 within the machine's 15 cores.
ROUTE_THREADS := $(if $(filter rate_part,$(LEVEL)),3,8)
# The routed database that fill and stream start from: detailed routing's, the ECO's where the level needs
# one, or the closure round's (closure/6_4_eco) where the ECO's own route leaves misses.
# The top's closure round works on detailed routing's database, without the ECO stage. The ECO routes the
# whole level again, and at the top each detailed route takes hours (3 h 47 min on 8 threads), while the
# closure round keeps every wire that it does not change.
ECO_LEVELS := rate_part coder_part
CLOSURE_LEVELS := coder_part matane_lane
CLOSURE_INPUT = $(if $(filter $(LEVEL),$(ECO_LEVELS)),6_4_eco,6_3_route)
# The top's closure round read +16.4 ps of setup on its estimates and -8.3 ps routed (eighth pass): a
# threshold swap on the routed database (swap/6_4_eco) follows it.
SWAP_LEVELS := matane_lane
# At the top, nets beside the H-tree's wide FIXED wires are routed again at the wide spacing (spacing/6_4_eco_open).
SPACING_LEVELS := matane_lane
FINAL_INPUT = $(if $(filter $(LEVEL),$(SPACING_LEVELS)),spacing/6_4_eco_open,$(if $(filter $(LEVEL),$(SWAP_LEVELS)),swap/6_4_eco,$(if $(filter $(LEVEL),$(CLOSURE_LEVELS)),closure/6_4_eco,$(if $(filter $(LEVEL),$(ECO_LEVELS)),6_4_eco,6_3_route))))
CLOCK_PERIOD_PS := 1111
PICTURE_PIXELS ?= 600
PICTURE_STAGE ?= 5_place
PYTHON_EXE ?= /opt/eda/bin/python3

# LEVEL SETTINGS
# Cleared first, so that a level made from another one's make does not inherit that level's values.
BLACK_BOXES :=
BLOCK_MACROS :=
UTILIZATION :=
ASPECT :=
AREA_GROWTH :=
CHANNEL :=
PIN_CORNER_SPAN :=
FLOORPLAN_INPUTS :=
SCAN_FIRST_CHAIN :=
SCAN_NOT_LAST :=

include flow/kit.mk
include flow/backend.mk
include flow/$(LEVEL).mk

B := build/$(LEVEL)
LOGS := $(B)/logs

# SOURCES
# The file list comes from the level's design description once it exists, and from a local stub before that.
RTL_FILES := $(shell $(PYTHON) flow/sources.py $(LEVEL))
SDC := $(firstword $(wildcard constraints/$(LEVEL).func.sdc) $(B)/local.sdc)
MACRO_LEFS := $(foreach m,$(MACROS),$(call macro_lef,$(m)))
MACRO_LIBS := $(foreach m,$(MACROS),$(call macro_lib,$(m)))
BLOCK_MACRO_LIBS := $(foreach m,$(BLOCK_MACROS),$(call macro_lib,$(m)))
# A top is built on its partitions' routed views, the ones that sign-off reads: abstract, timing models
# and the clock insertion that its own leaves are matched to.
BLOCK_LEFS := $(foreach b,$(BLACK_BOXES),build/$(b)/routed/$(b).lef)
BLOCK_LIBS := $(foreach b,$(BLACK_BOXES),build/$(b)/routed/$(b)_slow.lib)
BLOCK_FAST_LIBS := $(foreach b,$(BLACK_BOXES),build/$(b)/routed/$(b)_fast.lib)
BLOCK_INSERTION := $(foreach b,$(BLACK_BOXES),build/$(b)/routed/$(b)_insertion.txt)
BLOCK_GDS := $(foreach b,$(BLACK_BOXES),build/$(b)/6_final.gds)

export LEVEL TOP FLOW_HOME PLATFORM_DIR CLOCK_PERIOD_PS THREADS SDC
export SLOW_LIBS FLOP_LIB DONT_USE TIE_HIGH TIE_LOW MIN_BUFFER ABC_SCRIPT EXTRA_MAP RC_SCRIPT TAP_CELL
export TECH_LEF CELL_LEFS MACROS MACRO_LEFS MACRO_LIBS BLOCK_MACRO_LIBS BLACK_BOXES BLOCK_LEFS BLOCK_LIBS BLOCK_INSERTION RTL_FILES
export UTILIZATION ASPECT AREA_GROWTH MACRO_CHANNEL MACRO_HALO PIN_CORNER_SPAN MIN_LAYER MAX_LAYER
export PDN_STRAP_PITCH PDN_STRAP_OFFSET SCAN_CHAINS SCAN_DOMAINS SCAN_FIRST_CHAIN SCAN_NOT_LAST PLACE_DENSITY CHANNEL
export ROUTE_THREADS FINAL_INPUT VIEW_SOURCE TYPICAL_LIBS FAST_LIBS BLOCK_FAST_LIBS BLOCK_GDS HOLD_CELLS CLOCK_BUFFER CLOCK_INSERTION_PS CELL_GDS KLAYOUT_TECH LAYER_ADJUSTMENT
export BUILD_DIR := $(B)
export TMPDIR := /tmp

OPENROAD := openroad -no_splash -exit -threads $(THREADS)
OPENROAD_PY := openroad -python -no_splash -exit -threads $(THREADS)
LEVEL_SETTINGS := flow/kit.mk flow/$(LEVEL).mk
BACKEND_SETTINGS := $(LEVEL_SETTINGS) flow/backend.mk

# CONTENT STAMPS
# A stage reruns only when the md5 of its inputs changes: the stamp is rewritten, and its date moves, only then.
# An incremental global route that leaves overflow writes its congestion report under a garbled name in
# the working folder (the repository's root; flow/global_route.tcl). Such a file is moved to the stage's
# reports after each stage that routes incrementally.
define stray_reports
@for file in *; do \
  if [ -f "$$file" ] && head -n 1 -- "$$file" | grep -q '^violation type:'; then \
    mv -- "$$file" $(2)/reports/$(1)_incremental_congestion.rpt; \
    echo "router's congestion report '$$file' moved to $(2)/reports/$(1)_incremental_congestion.rpt"; \
  fi; \
done
endef

define stamp
@mkdir -p $(B)/reports $(LOGS)
@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

.PHONY: FORCE views routed-views synth floorplan tapcell pdn place global_place cts grt route eco closure swap spacing final ci-place place-checks check early clean-level picture
FORCE:

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
tapcell: $(B)/3_tapcell.odb
pdn: $(B)/4_pdn.odb
global_place: $(B)/5_2_global_place.odb
place: $(B)/5_place.odb
cts: $(B)/6_1_cts.odb
grt: $(B)/6_2_grt.odb
route: $(B)/6_3_route.odb
eco: $(B)/6_4_eco.odb
final: $(B)/6_final.gds

# SYNTHESIS
$(B)/1_synth.md5: $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS) $(BLOCK_MACRO_LIBS) flow/synth.tcl $(LEVEL_SETTINGS) FORCE
	$(call stamp,$(TOP) $(BLACK_BOXES) $(DONT_USE) $(CLOCK_PERIOD_PS))

$(B)/1_synth.v: $(B)/1_synth.md5
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -A60 "Chip area" $(B)/reports/synth_stat.txt | head -3

# FLOORPLAN
$(B)/2_floorplan.md5: $(B)/1_synth.v flow/floorplan.py $(LEVEL_SETTINGS) $(BLOCK_LEFS) $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,)

$(B)/2_floorplan.odb: $(B)/2_floorplan.md5
	$(OPENROAD_PY) flow/floorplan.py > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

# TAP CELLS
$(B)/3_tapcell.md5: $(B)/2_floorplan.odb flow/tapcell.tcl $(LEVEL_SETTINGS) FORCE
	$(call stamp,)

$(B)/3_tapcell.odb: $(B)/3_tapcell.md5
	$(OPENROAD) -log $(LOGS)/3_tapcell.log flow/tapcell.tcl > /dev/null

# POWER GRID
$(B)/4_pdn.md5: $(B)/3_tapcell.odb flow/pdn_$(if $(BLACK_BOXES),top,partition).tcl $(LEVEL_SETTINGS) FORCE
	$(call stamp,)

$(B)/4_pdn.odb: $(B)/4_pdn.md5
	$(OPENROAD) -log $(LOGS)/4_pdn.log flow/pdn_$(if $(BLACK_BOXES),top,partition).tcl > /dev/null

# PLACEMENT
# Scan flops go in before placement; chains are stitched on the initial placement, so that the timing-driven
# placement sees every shift path.
$(B)/5_0_scan_swap.md5: $(B)/4_pdn.odb flow/scan.py $(LEVEL_SETTINGS) FORCE
	$(call stamp,$(SCAN_DOMAINS) $(SCAN_CHAINS) $(SCAN_FIRST_CHAIN))

$(B)/5_0_scan_swap.odb: $(B)/5_0_scan_swap.md5
	$(OPENROAD_PY) flow/scan.py swap > $(LOGS)/5_0_scan_swap.log 2>&1 || { tail -20 $(LOGS)/5_0_scan_swap.log; exit 1; }

$(B)/5_1_initial_place.md5: $(B)/5_0_scan_swap.odb flow/initial_place.tcl $(LEVEL_SETTINGS) FORCE
	$(call stamp,)

$(B)/5_1_initial_place.odb: $(B)/5_1_initial_place.md5
	$(OPENROAD) -log $(LOGS)/5_1_initial_place.log flow/initial_place.tcl > /dev/null

$(B)/5_1_scan_stitch.md5: $(B)/5_1_initial_place.odb flow/scan.py $(LEVEL_SETTINGS) FORCE
	$(call stamp,$(SCAN_DOMAINS) $(SCAN_CHAINS) $(SCAN_FIRST_CHAIN))

$(B)/5_1_scan_stitch.odb: $(B)/5_1_scan_stitch.md5
	$(OPENROAD_PY) flow/scan.py stitch > $(LOGS)/5_1_scan_stitch.log 2>&1 || { tail -20 $(LOGS)/5_1_scan_stitch.log; exit 1; }

$(B)/5_2_global_place.md5: $(B)/5_1_scan_stitch.odb $(SDC) flow/open.tcl flow/global_place.tcl $(LEVEL_SETTINGS) $(BLOCK_LIBS) FORCE
	$(call stamp,)

$(B)/5_2_global_place.odb: $(B)/5_2_global_place.md5
	$(OPENROAD) -log $(LOGS)/5_2_global_place.log flow/global_place.tcl > /dev/null

# Each chain then ends on its flop that global placement left nearest the scan-out pin.
$(B)/5_3_scan_tail.md5: $(B)/5_2_global_place.odb flow/scan.py $(LEVEL_SETTINGS) FORCE
	$(call stamp,$(SCAN_FIRST_CHAIN) $(SCAN_NOT_LAST))

$(B)/5_3_scan_tail.odb: $(B)/5_3_scan_tail.md5
	$(OPENROAD_PY) flow/scan.py tail > $(LOGS)/5_3_scan_tail.log 2>&1 || { tail -20 $(LOGS)/5_3_scan_tail.log; exit 1; }

$(B)/5_place.md5: $(B)/5_3_scan_tail.odb $(SDC) flow/open.tcl flow/place.tcl $(LEVEL_SETTINGS) $(BLOCK_LIBS) FORCE
	$(call stamp,)

$(B)/5_place.odb: $(B)/5_place.md5
	$(OPENROAD) -log $(LOGS)/5_place.log flow/place.tcl > /dev/null
	@cat $(B)/reports/5_place_timing.txt

# CLOCK TREE
# A partition's tree is built from its clock pin. The top's H-tree to the partitions' pins, and the local
# trees of its own registers, are a stage of their own, timed at each corner in a session of its own.
CTS_SCRIPT := flow/cts$(if $(BLACK_BOXES),_top).tcl
CTS_INPUT := $(if $(BLACK_BOXES),6_1_htree,5_place)

$(B)/6_1_htree.md5: $(B)/5_place.odb $(SDC) flow/open.tcl flow/htree.tcl flow/clock_pins.tcl $(BACKEND_SETTINGS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) $(BLOCK_INSERTION) FORCE
	$(call stamp,)

$(B)/6_1_htree.odb: $(B)/6_1_htree.md5
	$(OPENROAD) -log $(LOGS)/6_1_htree.log flow/htree.tcl > $(LOGS)/6_1_htree.out 2>&1 || { tail -5 $(LOGS)/6_1_htree.out; exit 1; }
	HTREE_CORNER=FF BLOCK_LIBS="$(BLOCK_FAST_LIBS)" $(OPENROAD) -log $(LOGS)/6_1_htree_ff.log flow/htree.tcl > $(LOGS)/6_1_htree_ff.out 2>&1 || { tail -5 $(LOGS)/6_1_htree_ff.out; exit 1; }
	@grep -E "corner|spread" $(B)/reports/6_1_htree.txt

$(B)/6_1_cts.md5: $(B)/$(CTS_INPUT).odb $(SDC) flow/open_corners.tcl $(CTS_SCRIPT) $(if $(BLACK_BOXES),flow/htree_parasitics.tcl) $(BACKEND_SETTINGS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) FORCE
	$(call stamp,)

$(B)/6_1_cts.odb: $(B)/6_1_cts.md5
	$(OPENROAD) -log $(LOGS)/6_1_cts.log $(CTS_SCRIPT) > $(LOGS)/6_1_cts.out 2>&1 || { tail -5 $(LOGS)/6_1_cts.out; exit 1; }
	@cat $(B)/reports/6_1_cts_timing.txt

# ROUTING
$(B)/6_2_grt.md5: $(B)/6_1_cts.odb $(SDC) flow/open_corners.tcl flow/global_route.tcl flow/htree_parasitics.tcl flow/fixed_wires.tcl $(BACKEND_SETTINGS) FORCE
	$(call stamp,)

$(B)/6_2_grt.odb: $(B)/6_2_grt.md5
	$(OPENROAD) -log $(LOGS)/6_2_grt.log flow/global_route.tcl > $(LOGS)/6_2_grt.out 2>&1 || { tail -5 $(LOGS)/6_2_grt.out; exit 1; }
	$(call stray_reports,6_2_grt,$(B))
	@cat $(B)/reports/6_2_grt_timing.txt

$(B)/6_3_route.md5: $(B)/6_2_grt.odb flow/route.tcl flow/fixed_wires.tcl $(BACKEND_SETTINGS) FORCE
	$(call stamp,$(ROUTE_THREADS))

$(B)/6_3_route.odb: $(B)/6_3_route.md5
	$(OPENROAD) -log $(LOGS)/6_3_route.log flow/route.tcl > $(LOGS)/6_3_route.out 2>&1 || { tail -5 $(LOGS)/6_3_route.out; exit 1; }

# ECO
# Timing repair on the routed wires' own extraction, and detailed routing of the nets that it changed.
$(B)/6_4_eco.md5: $(B)/6_3_route.odb $(SDC) flow/open_corners.tcl flow/eco_extract.tcl flow/eco.tcl flow/shift_mode.tcl flow/clock_balance.tcl flow/clock_slew.tcl flow/eco_route.tcl flow/fixed_wires.tcl $(BACKEND_SETTINGS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) FORCE
	$(call stamp,$(ROUTE_THREADS))

$(B)/6_4_eco.odb: $(B)/6_4_eco.md5
	$(OPENROAD) -log $(LOGS)/6_4_eco_extract.log flow/eco_extract.tcl > /dev/null 2>&1 || { tail -5 $(LOGS)/6_4_eco_extract.log; exit 1; }
	$(OPENROAD) -log $(LOGS)/6_4_eco.log flow/eco.tcl > $(LOGS)/6_4_eco.out 2>&1 || { tail -5 $(LOGS)/6_4_eco.out; exit 1; }
	$(call stray_reports,6_4_eco,$(B))
	@rm -f $(B)/6_4_eco_pins.txt
	@for attempt in 1 2 3 4; do \
	  echo "eco route, session $$attempt"; \
	  $(OPENROAD) -log $(LOGS)/6_4_eco_route_$$attempt.log flow/eco_route.tcl > $(LOGS)/6_4_eco_route_$$attempt.out 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ]; then break; fi; \
	  if [ $$code -ne 3 ] || [ $$attempt -eq 4 ]; then tail -5 $(LOGS)/6_4_eco_route_$$attempt.out; exit 1; fi; \
	done
	@cat $(B)/reports/6_4_eco_before.txt

# CLOSURE ECO
# An ECO round that keeps the wires of the nets it leaves alone, on the ECO's routed database (at the top,
# on detailed routing's). It runs in the folder closure/, where 6_3_route.odb is that database, so that the
# ECO's extraction and route scripts serve it unchanged; only its repair (flow/eco_close.tcl) is its own.
closure: $(B)/closure/6_4_eco.odb

$(B)/closure/6_4_eco.md5: $(B)/$(CLOSURE_INPUT).odb $(SDC) flow/open_corners.tcl flow/eco_extract.tcl flow/eco_close.tcl flow/partition_loads.tcl flow/shift_mode.tcl flow/eco_route.tcl flow/fixed_wires.tcl $(BACKEND_SETTINGS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) FORCE
	@mkdir -p $(B)/closure/reports
	$(call stamp,$(ROUTE_THREADS))

$(B)/closure/6_4_eco.odb: $(B)/closure/6_4_eco.md5
	ln -sfn ../$(CLOSURE_INPUT).odb $(B)/closure/6_3_route.odb
	BUILD_DIR=$(B)/closure $(OPENROAD) -log $(LOGS)/6_5_closure_extract.log flow/eco_extract.tcl > /dev/null 2>&1 || { tail -5 $(LOGS)/6_5_closure_extract.log; exit 1; }
	BUILD_DIR=$(B)/closure $(OPENROAD) -log $(LOGS)/6_5_closure.log flow/eco_close.tcl > $(LOGS)/6_5_closure.out 2>&1 || { tail -5 $(LOGS)/6_5_closure.out; exit 1; }
	$(call stray_reports,6_5_closure,$(B)/closure)
	@rm -f $(B)/closure/6_4_eco_pins.txt
	@for attempt in 1 2 3 4; do \
	  echo "closure route, session $$attempt"; \
	  BUILD_DIR=$(B)/closure $(OPENROAD) -log $(LOGS)/6_5_closure_route_$$attempt.log flow/eco_route.tcl > $(LOGS)/6_5_closure_route_$$attempt.out 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ]; then break; fi; \
	  if [ $$code -ne 3 ] || [ $$attempt -eq 4 ]; then tail -5 $(LOGS)/6_5_closure_route_$$attempt.out; exit 1; fi; \
	done
	@cat $(B)/closure/reports/6_5_close.txt

# THRESHOLD SWAP
# Cells of the paths under the setup margin take a faster flavour on the closure round's routed database
# (flow/eco_swap.tcl); no wire changes. It runs in the folder swap/, where 6_3_route.odb is that database.
swap: $(B)/swap/6_4_eco.odb

$(B)/swap/6_4_eco.md5: $(B)/closure/6_4_eco.odb $(SDC) flow/open_corners.tcl flow/eco_extract.tcl flow/eco_swap.tcl flow/shift_mode.tcl $(BACKEND_SETTINGS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) FORCE
	@mkdir -p $(B)/swap/reports
	$(call stamp,)

$(B)/swap/6_4_eco.odb: $(B)/swap/6_4_eco.md5
	ln -sfn ../closure/6_4_eco.odb $(B)/swap/6_3_route.odb
	BUILD_DIR=$(B)/swap $(OPENROAD) -log $(LOGS)/6_6_swap_extract.log flow/eco_extract.tcl > /dev/null 2>&1 || { tail -5 $(LOGS)/6_6_swap_extract.log; exit 1; }
	BUILD_DIR=$(B)/swap $(OPENROAD) -log $(LOGS)/6_6_swap.log flow/eco_swap.tcl > $(LOGS)/6_6_swap.out 2>&1 || { tail -5 $(LOGS)/6_6_swap.out; exit 1; }
	@cat $(B)/swap/reports/6_6_swap.txt

# H-TREE NEIGHBOURS
# Nets with a wire beside the H-tree's FIXED wires take the wide wires' spacing and are routed again
# (flow/htree_spacing.tcl), on the swap stage's database, in the folder spacing/.
spacing: $(B)/spacing/6_4_eco.odb

$(B)/spacing/6_4_eco.md5: $(B)/swap/6_4_eco.odb $(SDC) flow/open_corners.tcl flow/shift_mode.tcl flow/htree_spacing.tcl flow/leaf_trim.tcl flow/eco_route.tcl flow/fixed_wires.tcl $(BACKEND_SETTINGS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) $(BLOCK_INSERTION) FORCE
	@mkdir -p $(B)/spacing/reports
	$(call stamp,$(ROUTE_THREADS))

$(B)/spacing/6_4_eco.odb: $(B)/spacing/6_4_eco.md5
	ln -sfn ../swap/6_4_eco.odb $(B)/spacing/6_3_route.odb
	BUILD_DIR=$(B)/spacing $(OPENROAD) -log $(LOGS)/6_7_spacing.log flow/htree_spacing.tcl > $(LOGS)/6_7_spacing.out 2>&1 || { tail -5 $(LOGS)/6_7_spacing.out; exit 1; }
	$(call stray_reports,6_7_spacing,$(B)/spacing)
	@rm -f $(B)/spacing/6_4_eco_pins.txt
	@for attempt in 1 2 3 4; do \
	  echo "spacing route, session $$attempt"; \
	  BUILD_DIR=$(B)/spacing $(OPENROAD) -log $(LOGS)/6_7_spacing_route_$$attempt.log flow/eco_route.tcl > $(LOGS)/6_7_spacing_route_$$attempt.out 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ]; then break; fi; \
	  if [ $$code -ne 3 ] || [ $$attempt -eq 4 ]; then tail -5 $(LOGS)/6_7_spacing_route_$$attempt.out; exit 1; fi; \
	done
	@cat $(B)/spacing/reports/6_7_spacing.txt

# Sign-off reads routing obstructions as shapes, so the spacing stage's come off in a step of their own
# (flow/htree_unblock.tcl), which leaves the wires as routed.
$(B)/spacing/6_4_eco_open.md5: $(B)/spacing/6_4_eco.odb flow/htree_unblock.tcl FORCE
	$(call stamp,)

$(B)/spacing/6_4_eco_open.odb: $(B)/spacing/6_4_eco_open.md5
	BUILD_DIR=$(B)/spacing $(OPENROAD) -log $(LOGS)/6_7_unblock.log flow/htree_unblock.tcl > /dev/null 2>&1 || { tail -5 $(LOGS)/6_7_unblock.log; exit 1; }

# FILL, EXTRACTION AND STREAM
$(B)/6_final.md5: $(B)/$(FINAL_INPUT).odb $(SDC) flow/open_corners.tcl flow/final.tcl flow/shift_mode.tcl flow/wires.py flow/gds.py $(BACKEND_SETTINGS) $(BLOCK_GDS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) FORCE
	$(call stamp,)

$(B)/6_final.odb: $(B)/6_final.md5
	$(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl > $(LOGS)/6_final.out 2>&1 || { tail -5 $(LOGS)/6_final.out; exit 1; }
	@cat $(B)/reports/6_final_timing.txt

$(B)/6_final.gds: $(B)/6_final.odb
	$(OPENROAD_PY) flow/wires.py > $(LOGS)/6_final_wires.log 2>&1 || { tail -20 $(LOGS)/6_final_wires.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py > $(LOGS)/6_final_gds.log 2>&1 || { tail -20 $(LOGS)/6_final_gds.log; exit 1; }

# PARTITION VIEWS
# Abstract and timing models of a partition after its clock tree, one corner a session, for the levels above it.
views: $(B)/$(TOP).lef

$(B)/6_views.md5: $(B)/$(VIEW_SOURCE).odb $(SDC) flow/views.tcl $(BACKEND_SETTINGS) FORCE
	$(call stamp,$(VIEW_SOURCE))

$(B)/$(TOP).lef: $(B)/6_views.md5
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) -log $(LOGS)/6_views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

$(B)/$(TOP)_slow.lib $(B)/$(TOP)_typical.lib $(B)/$(TOP)_fast.lib: $(B)/$(TOP).lef

# The routed partition's own views, in a folder of their own, are what the top is built on and what
# sign-off reads there. The post-tree views above give an early look at a partition's boundary; no level is
# built on them.
routed-views: $(B)/routed/$(TOP).lef

$(B)/routed/$(TOP).lef: $(B)/6_final.odb flow/views.tcl
	mkdir -p $(B)/routed
	ln -sf ../6_final.odb ../6_final.spef $(B)/routed/
	for corner in slow typical fast; do \
	  BUILD_DIR=$(B)/routed VIEW_SOURCE=6_final VIEW_CORNER=$$corner $(OPENROAD) -log $(LOGS)/routed_views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	done

$(B)/routed/$(TOP)_slow.lib $(B)/routed/$(TOP)_typical.lib $(B)/routed/$(TOP)_fast.lib $(B)/routed/$(TOP)_insertion.txt: $(B)/routed/$(TOP).lef

# A level's blocks are brought up to date by their own make, which rebuilds only what changed.
$(FLOORPLAN_INPUTS): FORCE
	$(MAKE) --no-print-directory LEVEL=$(word 2,$(subst /, ,$@)) floorplan

$(BLOCK_LEFS) $(BLOCK_LIBS) $(BLOCK_FAST_LIBS) $(BLOCK_INSERTION): FORCE
	$(MAKE) --no-print-directory LEVEL=$(word 2,$(subst /, ,$@)) routed-views

# CHECKS
# CI takes the coder partition through global placement and stops on any flaw in its constraints, macros or supplies.
ci-place:
	$(MAKE) --no-print-directory LEVEL=coder_part global_place place-checks

place-checks: $(B)/5_2_global_place.odb
	$(OPENROAD) -log $(LOGS)/place_checks.log flow/place_checks.tcl > /dev/null || { grep -E "FAIL|ERROR" $(LOGS)/place_checks.log; exit 1; }
	@! grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(LOGS)/place_checks.log || { echo "FAIL constraints that match nothing"; exit 1; }

check:
	$(PYTHON) scripts/check_floorplan.py $(LEVEL) $(B)/5_place.odb

early: $(B)/5_place.odb
	signoff run signoff/$(LEVEL).toml --early $(B)/5_place.odb --out build/signoff_early_$(LEVEL)

picture:
	PYTHON_EXE=$(PYTHON_EXE) PICTURE_PIXELS=$(PICTURE_PIXELS) $(OPENROAD_PY) flow/picture.py dump $(B)/$(PICTURE_STAGE).odb runs/$(LEVEL)_$(lastword $(subst _, ,$(PICTURE_STAGE))).png > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }

clean-level:
	rm -rf $(B)/*.odb $(B)/*.md5 $(B)/1_synth.v

-include mk/ci.mk
-include mk/checks.mk
-include mk/handoff.mk
