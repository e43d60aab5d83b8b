# ============================================================================
# top.mk  Make targets of the l1i_top level
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

TOP_WORK    = $(CURDIR)/build/l1i_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/l1i_top/base
TOP_HOOKS   = $(CURDIR)/flow/l1i_top
TOP_CONFIG  = $(TOP_HOOKS)/config.mk
TOP_CORES   = 8

# The platform sets DONT_USE_CELLS after the design's settings, so the lists
# go on the command line. DFFHQx4 has no scan twin, and synthesis leaves SLVT
# to the later timing repair to keep it under a quarter of the cells.
TOP_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
    NUM_CORES=$(TOP_CORES) TMPDIR=/tmp

TOP_RTL := $(shell python3 -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PARTITION_VIEWS = build/l1i_partition/l1i_partition.lef \
    build/l1i_partition/l1i_partition_slow.lib build/l1i_partition/l1i_partition_fast.lib \
    build/l1i_partition/l1i_partition_typical.lib

TOP_SYNTH  = $(TOP_RESULTS)/1_2_yosys.v
TOP_PLACED = $(TOP_RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
# As for the partition, a stage is redone when the content of its inputs
# changes (content_stamp in the Makefile). Synthesis sees the partition only
# as a black box, so its views enter at the floorplan.
TOP_STAMPS   = $(TOP_WORK)/stamps
TOP_SETTINGS = $(TOP_CORES) $(TOP_DONT_USE) $(TOP_SYNTH_DONT_USE)

$(eval $(call content_stamp,$(TOP_STAMPS)/synth.sha,\
  design.json $(TOP_RTL) $(TOP_CONFIG) constraints/l1i_top_func.sdc,$(TOP_SETTINGS)))

$(eval $(call content_stamp,$(TOP_STAMPS)/floorplan.sha,\
  $(TOP_STAMPS)/synth.sha $(TOP_PARTITION_VIEWS) $(TOP_HOOKS)/pins.tcl \
  $(TOP_HOOKS)/floorplan.tcl $(TOP_HOOKS)/pdn.tcl $(TOP_HOOKS)/pdn_straps.tcl flow/scripts/scan_replace.tcl \
  flow/scripts/tapcell.tcl,))

$(eval $(call content_stamp,$(TOP_STAMPS)/place.sha,\
  $(TOP_STAMPS)/floorplan.sha $(TOP_HOOKS)/pre_gpl.tcl $(TOP_HOOKS)/scan_stitch.tcl $(TOP_HOOKS)/place_repair.tcl \
  $(TOP_HOOKS)/repeaters.tcl,))

$(eval $(call content_stamp,$(TOP_STAMPS)/cts.sha,\
  $(TOP_STAMPS)/place.sha flow/scripts/pre_cts.tcl $(TOP_HOOKS)/pre_cts.tcl $(TOP_HOOKS)/post_cts.tcl \
  $(TOP_HOOKS)/clock_trunk.tcl $(TOP_HOOKS)/tree_centres.tcl $(TOP_HOOKS)/hold_cells.tcl $(TOP_HOOKS)/long_leaves.tcl flow/scripts/bank_clocks.tcl flow/scripts/clock_leaves.tcl \
  build/l1i_partition/clock_insertion_fast.txt,))

$(eval $(call content_stamp,$(TOP_STAMPS)/route.sha,\
  $(TOP_STAMPS)/cts.sha $(TOP_HOOKS)/pre_grt.tcl $(TOP_HOOKS)/trunk_corridors.tcl $(TOP_HOOKS)/post_grt.tcl \
  build/l1i_partition/6_final.gds,))

# Threshold swaps from a list (instance and master a line), last on the
# routed database, with no routing: flow/l1i_top/base_twins.txt, chosen on
# run 46's flat timing (run 49). Its names hold for run 46's database.
TOP_TWINS = flow/l1i_top/base_twins.txt

$(eval $(call content_stamp,$(TOP_STAMPS)/detail_route.sha,\
  $(TOP_STAMPS)/route.sha $(TOP_HOOKS)/pre_drt.tcl flow/scripts/slew_eco.tcl $(TOP_HOOKS)/hold_eco.tcl \
  $(TOP_HOOKS)/twin_eco.tcl $(TOP_HOOKS)/trunk_trim.tcl $(TOP_HOOKS)/port_registers.tcl \
  $(TOP_HOOKS)/repeaters.tcl $(TOP_HOOKS)/flat_eco.tcl scripts/flat_timing.tcl,))

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" \
	    do-yosys-canonicalize do-yosys do-1_synth

# The partition is hardened by its own targets, which run first
$(TOP_PARTITION_VIEWS) build/l1i_partition/clock_insertion_fast.txt:
	@echo "$@ is missing: run make partition-abstract first"; exit 1

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan

$(TOP_PLACED): $(TOP_STAMPS)/place.sha $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha $(TOP_PLACED)
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/route.sha $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_1_grt

# The flat ECO times the routed top with the partition's netlist and
# extraction, and swaps thresholds on the top's cells of the paths that miss
# there (flat_eco.tcl).
TOP_LOGS = $(TOP_WORK)/logs/asap7/l1i_top/base
TOP_FLAT_ECO = FLAT_STAGE_SCRIPT=$(TOP_HOOKS)/flat_eco.tcl FLAT_ECO_DIR=$(TOP_RESULTS) FLAT_MODE=func \
    FLAT_OUT_DIR=$(TOP_RESULTS)/flat_eco FLOW_HOME=$(FLOW_HOME) \
    FLAT_TOP_NETLIST=$(TOP_RESULTS)/5_route_flat.v FLAT_TOP_SPEF=$(TOP_RESULTS)/5_route_flat.spef \
    FLAT_PARTITION_NETLIST=$(abspath $(PARTITION_DIR))/6_final.v \
    FLAT_PARTITION_SPEF=$(abspath $(PARTITION_DIR))/6_final.spef

# The routed top's netlist and extraction (pass), and a step of the flat
# ECO on them (step, corner, pass)
define top_flat_export
	TWIN_ECO_EXPORT=1 $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run \
	    RUN_SCRIPT=$(TOP_HOOKS)/twin_eco.tcl RUN_LOG_NAME_STEM=5_10_flat_export_$(1)
endef
define top_flat_step
	$(TOP_FLAT_ECO) FLAT_ECO_STEP=$(1) FLAT_CORNER=$(2) \
	    sta -no_init -no_splash -threads $(TOP_CORES) -exit scripts/flat_timing.tcl \
	    > $(TOP_LOGS)/5_10_flat_$(1)_$(3).log 2>&1
endef

# Each ECO round routes its changes again. The routed trunk is trimmed to
# balance after it (trunk_trim.tcl), and the nets that come back longer are
# met by SLVT twins (twin_eco.tcl). Each later round takes the hold misses
# and long nets that the round before left (run 40 had four).
TOP_ECO_ROUNDS = 4

# The routed stage takes longer than a working session. Each of its steps
# leaves a mark and a copy of the database (route_marks.sh), and a stage that
# was stopped goes on after its last marked step if its inputs are unchanged.
# The threshold list is a step of its own, named by the list's hash, so that
# a new list starts again from the flat round's database alone.
# 5_route.done is written when the stage ends, so that a database left by a
# stopped stage is never taken as routed.
TOP_ROUTE_DONE  = $(TOP_RESULTS)/5_route.done
TOP_TWINS_STEP  = $(if $(TOP_TWINS),twins-$(shell sha256sum < $(TOP_TWINS) | cut -c1-12))
TOP_ROUTE_STEPS = detail $(addprefix round,$(shell seq 1 $(TOP_ECO_ROUNDS))) \
    $(if $(filter-out 0,$(TOP_FLAT_ROUND)),flat) $(TOP_TWINS_STEP)
TOP_ROUTE_MARKS = bash flow/scripts/route_marks.sh $(TOP_RESULTS)/5_route.marks \
    $(TOP_STAMPS)/detail_route.sha $(TOP_RESULTS)/5_route.odb

$(TOP_ROUTE_DONE): $(TOP_STAMPS)/detail_route.sha $(TOP_RESULTS)/5_1_grt.odb $(TOP_TWINS)
	rm -f $@
	previous=; \
	for step in $(TOP_ROUTE_STEPS); do \
	  if $(TOP_ROUTE_MARKS) held $$step; then previous=$$step; continue; fi; \
	  [ -z "$$previous" ] || $(TOP_ROUTE_MARKS) restore $$previous || exit 1; \
	  case $$step in \
	    round*) $(MAKE) --no-print-directory top-eco-round TOP_ECO_ROUND=$${step#round} ;; \
	    twins*) $(MAKE) --no-print-directory top-twin-list TOP_TWIN_LIST=$(TOP_TWINS) ;; \
	    *)      $(MAKE) --no-print-directory top-route-$$step ;; \
	  esac || exit 1; \
	  $(TOP_ROUTE_MARKS) mark $$step || exit 1; \
	  previous=$$step; \
	done; \
	$(TOP_ROUTE_MARKS) restore $$previous
	touch $@

# Detailed route and the slew swap
.PHONY: top-route-detail top-route-flat
top-route-detail:
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/slew_eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_slew_eco
	SLEW_ECO_APPLY=1 $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/slew_eco.tcl RUN_LOG_NAME_STEM=5_5_slew_swap
top-route-flat: top-flat-eco

# TOP_ECO_ROUNDS rounds of the routed ECO on the routed database as it
# stands, each with its trunk trim and SLVT twins
.PHONY: top-eco-rounds top-eco-round
top-eco-rounds:
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory top-eco-round TOP_ECO_ROUND=$$round || exit 1; \
	done

# Round TOP_ECO_ROUND alone
top-eco-round:
	HOLD_ECO_MISSES=1 $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" CORNERS=fast run \
	  RUN_SCRIPT=$(TOP_HOOKS)/hold_eco.tcl RUN_LOG_NAME_STEM=5_6_hold_misses_$(TOP_ECO_ROUND)
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" CORNERS=slow run RUN_SCRIPT=$(TOP_HOOKS)/hold_eco.tcl \
	  RUN_LOG_NAME_STEM=5_6_route_eco_$(TOP_ECO_ROUND)
	$(call top_eco_apply,$(TOP_ECO_ROUND))
	for corner in slow fast; do \
	  TRUNK_TRIM_CORNER=$$corner $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" CORNERS=$$corner run \
	    RUN_SCRIPT=$(TOP_HOOKS)/trunk_trim.tcl RUN_LOG_NAME_STEM=5_8_trunk_$${corner}_$(TOP_ECO_ROUND) || exit 1; \
	done
	TRUNK_TRIM_APPLY=1 $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run \
	  RUN_SCRIPT=$(TOP_HOOKS)/trunk_trim.tcl RUN_LOG_NAME_STEM=5_8_trunk_swap_$(TOP_ECO_ROUND)
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(TOP_HOOKS)/twin_eco.tcl \
	  RUN_LOG_NAME_STEM=5_8_twin_eco_$(TOP_ECO_ROUND)
	TWIN_ECO_APPLY=1 $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run \
	  RUN_SCRIPT=$(TOP_HOOKS)/twin_eco.tcl RUN_LOG_NAME_STEM=5_9_twin_swap_$(TOP_ECO_ROUND)

# The apply session of the routed ECO, with the list as written and up to
# three tries where the router finds a pin without access point
define top_eco_apply
	for try in 1 2 3; do \
	  HOLD_ECO_APPLY=1 $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run \
	    RUN_SCRIPT=$(TOP_HOOKS)/hold_eco.tcl RUN_LOG_NAME_STEM=5_7_route_eco_apply_$(1)_$$try && break; \
	  [ $$try -lt 3 ] && [ -f $(TOP_RESULTS)/5_6_no_access.txt ] || exit 1; \
	done
endef

# A netlist patch on the routed database (final_eco.tcl): the extraction of
# a misses session, then one apply session whose list holds the partition
# view that the partition instances take (TOP_NETLIST_LEF), the patch
# (TOP_NETLIST_PATCH) and the nets to route again (TOP_NETLIST_REROUTE)
.PHONY: top-netlist-eco
top-netlist-eco:
	HOLD_ECO_MISSES=1 $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" CORNERS=fast run \
	  RUN_SCRIPT=$(TOP_HOOKS)/hold_eco.tcl RUN_LOG_NAME_STEM=5_6_hold_misses_patch
	{ echo "partition $(abspath $(TOP_NETLIST_LEF))"; echo "netlist $(abspath $(TOP_NETLIST_PATCH))"; \
	  cat $(TOP_NETLIST_REROUTE); } > $(TOP_RESULTS)/5_6_hold_eco.txt
	$(call top_eco_apply,patch)

# SLVT twins from a list (TOP_TWIN_LIST: instance and twin master a line),
# swapped on the routed database as it stands; no routing
.PHONY: top-twin-list
top-twin-list:
	TWIN_ECO_APPLY=1 TWIN_ECO_LIST=$(abspath $(TOP_TWIN_LIST)) $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  run RUN_SCRIPT=$(TOP_HOOKS)/twin_eco.tcl RUN_LOG_NAME_STEM=5_11_twin_list

# TOP_TWINS, finish and GDS alone on the routed database as it stands (run 49
# took run 46's so)
.PHONY: top-list
top-list:
	[ -z "$(TOP_TWINS)" ] || $(MAKE) --no-print-directory top-twin-list TOP_TWIN_LIST=$(TOP_TWINS)
	$(MAKE) --no-print-directory top-finish

# Finish and GDS of the routed database as it stands
.PHONY: top-finish
top-finish:
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-finish
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-gds

# The flat round alone, on the routed database as it stands
TOP_FLAT_ROUND = 1

.PHONY: top-flat-eco
top-flat-eco:
	$(call top_flat_export,1)
	$(call top_flat_step,sizes,slow,1)
	$(call top_flat_step,holds,fast,1)
	if [ -s $(TOP_RESULTS)/5_10_flat_misses.txt ] || [ -s $(TOP_RESULTS)/5_10_flat_sizes.txt ]; then \
	  HOLD_ECO_FLAT_MISSES=$(TOP_RESULTS)/5_10_flat_misses.txt HOLD_ECO_MISSES=1 $(TOP_FLOW) \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" CORNERS=fast run RUN_SCRIPT=$(TOP_HOOKS)/hold_eco.tcl \
	    RUN_LOG_NAME_STEM=5_6_hold_misses_flat || exit 1; \
	  HOLD_ECO_FLAT_SIZES=$(TOP_RESULTS)/5_10_flat_sizes.txt $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    CORNERS=slow run RUN_SCRIPT=$(TOP_HOOKS)/hold_eco.tcl RUN_LOG_NAME_STEM=5_6_route_eco_flat || exit 1; \
	  for try in 1 2 3; do \
	    HOLD_ECO_APPLY=1 $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run \
	      RUN_SCRIPT=$(TOP_HOOKS)/hold_eco.tcl RUN_LOG_NAME_STEM=5_7_route_eco_apply_flat_$$try && break; \
	    [ $$try -lt 3 ] && [ -f $(TOP_RESULTS)/5_6_no_access.txt ] || exit 1; \
	  done; \
	  $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=$(TOP_HOOKS)/twin_eco.tcl \
	    RUN_LOG_NAME_STEM=5_8_twin_eco_flat || exit 1; \
	  TWIN_ECO_APPLY=1 $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run \
	    RUN_SCRIPT=$(TOP_HOOKS)/twin_eco.tcl RUN_LOG_NAME_STEM=5_9_twin_swap_flat || exit 1; \
	fi
	$(call top_flat_export,2)
	$(call top_flat_step,holds,fast,2)
	$(call top_flat_step,choose,slow,2)
	$(call top_flat_step,settle,fast,2)
	TWIN_ECO_APPLY=1 TWIN_ECO_LIST=$(TOP_RESULTS)/5_10_flat_eco.txt $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    run RUN_SCRIPT=$(TOP_HOOKS)/twin_eco.tcl RUN_LOG_NAME_STEM=5_10_flat_swap

$(TOP_RESULTS)/6_final.odb: $(TOP_ROUTE_DONE)
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" do-gds

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-synth:     $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_PLACED)
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-grt:       $(TOP_RESULTS)/5_1_grt.odb
top-route:     $(TOP_ROUTE_DONE)
top-final:     $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------
# Constraints and taps on the placed database, or on the netlist before that
# Placed timing at the slow corner in mode func, with placement parasitics
.PHONY: top-timing
top-timing: $(TOP_PLACED)
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run CORNERS=slow \
	    TIMING_SDC=$(CURDIR)/constraints/l1i_top_func.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

.PHONY: top-early top-check top-image
top-early:
	@if [ -f $(TOP_PLACED) ]; then database=$(TOP_PLACED); \
	elif [ -f $(TOP_SYNTH) ]; then database=$(TOP_SYNTH); \
	else echo "neither $(TOP_PLACED) nor $(TOP_SYNTH) exists: run make top-synth"; exit 1; fi; \
	signoff run signoff/l1i_top.toml -j $(TOP_CORES) --early $$database --out build/signoff/l1i_top.early

top-check: $(TOP_PLACED)
	openroad -no_init -threads $(TOP_CORES) -exit -db $(TOP_PLACED) scripts/check_floorplan.tcl

# Layout picture, of the routed top unless another stage is named
TOP_PICTURE_SOURCE ?= 6_final

top-image: $(TOP_RESULTS)/$(TOP_PICTURE_SOURCE).odb
	TOP_IMAGE=$(TOP_WORK)/l1i_top_$(TOP_PICTURE_SOURCE).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -threads $(TOP_CORES) -exit -db $< $(TOP_HOOKS)/layout_image.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# LEF and Liberty of the routed top, one corner a session
.PHONY: top-abstract
top-abstract: $(TOP_RESULTS)/6_final.odb
	for corner in slow fast typical; do \
	  $(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" run CORNERS=$$corner \
	    RUN_SCRIPT=$(TOP_HOOKS)/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
