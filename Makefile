# ============================================================================
# Makefile  Builds and checks of the Dentil-L1I levels
# ============================================================================

FLOW_HOME        ?= /opt/orfs/flow
PYTHON_EXE       ?= python3

# Each stage is redone only when the content of its inputs changes: a stage
# depends on a stamp holding the hash of those inputs, and the stamp is
# rewritten only when the hash differs.
define content_stamp
$(1): FORCE $(filter %.sha,$(2))
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.list
	@echo '$(3)' >> $$@.list
	@sha256sum < $$@.list > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

PARTITION_DIR     = build/l1i_partition
PARTITION_STAMPS  = $(PARTITION_DIR)/stamps
# Threshold swaps from a list (instance and master a line), on the routed
# database after the slew swap. A swap between thresholds keeps footprint and
# pins, so it needs no routing. The lists were chosen on flat timing: the
# base's on run 46 with run 21's partition (run 49), the final revision's on
# run 47c with run 28's (run 48). Their names hold for those databases.
PARTITION_TWINS   = flow/l1i_partition/base_twins.txt
PARTITION_CONFIG  = flow/l1i_partition/config.mk
PARTITION_CORES   = 8

# The platform overwrites DONT_USE_CELLS in the configuration. DFFHQx4 has no
# scan twin, so synthesis must map to the DFFHQN flops instead. ABC maps
# almost half the logic to SLVT when it may, against a limit of a quarter of
# the cells, so synthesis leaves SLVT to the timing repair of later stages.
PARTITION_DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
PARTITION_SYNTH_DONT_USE = $(PARTITION_DONT_USE) *_ASAP7_75t_SL

PARTITION_DESIGN_JSON ?= designs/l1i_partition.json
PARTITION_RTL     = $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(PARTITION_DESIGN_JSON)'))['files']))")

PARTITION_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    FLOW_HOME=$(FLOW_HOME) \
                    DESIGN_CONFIG=$(PARTITION_CONFIG) \
                    NUM_CORES=$(PARTITION_CORES) \
                    RESULTS_DIR=$(PARTITION_DIR) \
                    LOG_DIR=$(PARTITION_DIR)/logs \
                    REPORTS_DIR=$(PARTITION_DIR)/reports \
                    OBJECTS_DIR=$(PARTITION_DIR)/objects \
                    DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
                    PARTITION_DESIGN_JSON=$(PARTITION_DESIGN_JSON) \
                    $(PARTITION_ORFS_ARGS)

PARTITION_SETTINGS = $(PARTITION_CORES) $(PARTITION_SYNTH_DONT_USE) $(PARTITION_DONT_USE) $(PARTITION_ORFS_ARGS)

$(eval $(call content_stamp,$(PARTITION_STAMPS)/synth.sha,\
  $(PARTITION_DESIGN_JSON) $(PARTITION_RTL) $(PARTITION_CONFIG) \
  constraints/l1i_partition_func.sdc,$(PARTITION_SETTINGS)))

$(eval $(call content_stamp,$(PARTITION_STAMPS)/floorplan.sha,\
  $(PARTITION_STAMPS)/synth.sha flow/scripts/partition_outline.tcl \
  flow/scripts/partition_pins.tcl flow/scripts/scan_replace.tcl \
  flow/scripts/partition_macros.tcl flow/scripts/tapcell.tcl \
  flow/scripts/partition_pdn.tcl,))

$(eval $(call content_stamp,$(PARTITION_STAMPS)/gpl.sha,\
  $(PARTITION_STAMPS)/floorplan.sha flow/scripts/scan_stitch.tcl,))

$(eval $(call content_stamp,$(PARTITION_STAMPS)/place.sha,\
  $(PARTITION_STAMPS)/gpl.sha,))

$(eval $(call content_stamp,$(PARTITION_STAMPS)/cts.sha,\
  $(PARTITION_STAMPS)/place.sha flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl \
  flow/scripts/bank_clocks.tcl flow/scripts/clock_leaves.tcl,))

$(eval $(call content_stamp,$(PARTITION_STAMPS)/route.sha,\
  $(PARTITION_STAMPS)/cts.sha flow/scripts/pre_grt.tcl,))

$(eval $(call content_stamp,$(PARTITION_STAMPS)/detail_route.sha,\
  $(PARTITION_STAMPS)/route.sha flow/scripts/slew_eco.tcl $(PARTITION_TWINS),))

# Stages
$(PARTITION_DIR)/1_synth.odb: $(PARTITION_STAMPS)/synth.sha
	$(PARTITION_ORFS) DONT_USE_CELLS='$(PARTITION_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

$(PARTITION_DIR)/2_floorplan.odb: $(PARTITION_STAMPS)/floorplan.sha $(PARTITION_DIR)/1_synth.odb
	$(PARTITION_ORFS) do-floorplan

$(PARTITION_DIR)/3_3_place_gp.odb: $(PARTITION_STAMPS)/gpl.sha $(PARTITION_DIR)/2_floorplan.odb
	$(PARTITION_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PARTITION_DIR)/3_place.odb: $(PARTITION_STAMPS)/place.sha $(PARTITION_DIR)/3_3_place_gp.odb
	$(PARTITION_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PARTITION_DIR)/4_cts.odb: $(PARTITION_STAMPS)/cts.sha $(PARTITION_DIR)/3_place.odb
	$(PARTITION_ORFS) do-cts

$(PARTITION_DIR)/5_1_grt.odb: $(PARTITION_STAMPS)/route.sha $(PARTITION_DIR)/4_cts.odb
	$(PARTITION_ORFS) do-5_1_grt

# The routed database is mended in place by an SLVT swap of slow drivers.
$(PARTITION_DIR)/5_route.odb: $(PARTITION_STAMPS)/detail_route.sha $(PARTITION_DIR)/5_1_grt.odb
	$(PARTITION_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(PARTITION_ORFS) run RUN_SCRIPT=flow/scripts/slew_eco.tcl RUN_LOG_NAME_STEM=5_4_slew_eco
	SLEW_ECO_APPLY=1 $(PARTITION_ORFS) run RUN_SCRIPT=flow/scripts/slew_eco.tcl RUN_LOG_NAME_STEM=5_5_slew_swap
	$(if $(PARTITION_TWINS),$(partition_twin_list))

$(PARTITION_DIR)/6_final.odb: $(PARTITION_DIR)/5_route.odb
	$(PARTITION_ORFS) do-finish

$(PARTITION_DIR)/6_final.gds: $(PARTITION_DIR)/6_final.odb
	$(PARTITION_ORFS) do-gds

.PHONY: partition-synth partition-floorplan partition-gpl partition-place partition-cts
.PHONY: partition-grt partition-route partition-final
partition-synth:     $(PARTITION_DIR)/1_synth.odb
partition-floorplan: $(PARTITION_DIR)/2_floorplan.odb
partition-gpl:       $(PARTITION_DIR)/3_3_place_gp.odb
partition-place:     $(PARTITION_DIR)/3_place.odb
partition-cts:       $(PARTITION_DIR)/4_cts.odb
partition-grt:       $(PARTITION_DIR)/5_1_grt.odb
partition-route:     $(PARTITION_DIR)/5_route.odb
partition-final:     $(PARTITION_DIR)/6_final.odb $(PARTITION_DIR)/6_final.gds

# The list of threshold swaps (PARTITION_TWINS, defined above) after the slew
# swap
define partition_twin_list
TWIN_ECO_APPLY=1 TWIN_ECO_LIST=$(abspath $(PARTITION_TWINS)) $(PARTITION_ORFS) run \
	  RUN_SCRIPT=flow/l1i_top/twin_eco.tcl RUN_LOG_NAME_STEM=5_5_twin_list
endef

# The list alone on the routed database as it stands, and the finish and GDS
# after it, without the stage chain
.PHONY: partition-twin-list partition-finish
partition-twin-list:
	$(partition_twin_list)
partition-finish:
	$(PARTITION_ORFS) do-finish
	$(PARTITION_ORFS) do-gds

# Constraints and taps of the placed partition
PARTITION_EARLY_ODB ?= $(PARTITION_DIR)/3_place.odb

.PHONY: partition-early
partition-early: $(PARTITION_EARLY_ODB)
	signoff run signoff/l1i_partition.toml --early $(PARTITION_EARLY_ODB) \
	  --out build/signoff/l1i_partition.early

# Abstract views for the top: one corner a session, from constraints without
# drivers, since the top's own buffers drive these pins. Their inputs are held
# to INPUT_SLEW_LIMIT_PS (ps) at the top.
PARTITION_ABSTRACT_SOURCE ?= 6_final
INPUT_SLEW_LIMIT_PS       ?= 150

.PHONY: partition-abstract
partition-abstract: $(PARTITION_DIR)/$(PARTITION_ABSTRACT_SOURCE).odb
	for corner in slow fast typical; do \
	  NO_DRIVING_CELL=1 ABSTRACT_SOURCE=$(PARTITION_ABSTRACT_SOURCE) INPUT_SLEW_LIMIT_PS=$(INPUT_SLEW_LIMIT_PS) \
	    $(PARTITION_ORFS) run CORNERS=$$corner \
	    RUN_SCRIPT=flow/scripts/partition_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    || exit 1; \
	done
	[ "$(ABSTRACT_OBS_TRIM)" != 1 ] || $(PYTHON_EXE) flow/scripts/abstract_obs.py \
	  $(PARTITION_DIR)/l1i_partition.lef $(PARTITION_DIR)/$(PARTITION_ABSTRACT_SOURCE).def

# Placed timing at the slow corner in mode func, with placement parasitics
.PHONY: partition-timing
partition-timing: $(PARTITION_DIR)/3_place.odb
	$(PARTITION_ORFS) run CORNERS=slow TIMING_SDC=constraints/l1i_partition_func.sdc \
	  RUN_SCRIPT=flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

# Layout picture, of the routed partition unless another stage is named
PARTITION_PICTURE_SOURCE ?= 6_final

.PHONY: partition-picture
partition-picture: $(PARTITION_DIR)/$(PARTITION_PICTURE_SOURCE).odb
	QT_QPA_PLATFORM=offscreen $(PARTITION_ORFS) run RUN_SCRIPT=flow/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_SOURCE=$(PARTITION_PICTURE_SOURCE)

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
# Sources, bench and mutants of both levels; the partition through placement
# with its abstract, held to its floorplan and judged early; the top's
# synthesised netlist judged early.
CI_CORES = 8

.PHONY: ci ci-function ci-partition ci-top
ci: ci-function xcheck ci-partition ci-top

ci-function:
	signoff run signoff/l1i_partition.toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/ci/l1i_partition
	signoff run signoff/l1i_top.toml -j $(CI_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/ci/l1i_top

ci-partition: $(PARTITION_DIR)/3_place.odb
	openroad -no_init -threads $(CI_CORES) -exit -db $(PARTITION_DIR)/3_place.odb \
	  scripts/check_floorplan.tcl
	signoff run signoff/l1i_partition.toml -j $(CI_CORES) --early $(PARTITION_DIR)/3_place.odb \
	  --out build/signoff/ci/l1i_partition.early

# The top is synthesised on views of the placed partition, which serve as a
# black box there, so that the landing checks never route the partition.
ci-top:
	$(MAKE) --no-print-directory partition-abstract PARTITION_ABSTRACT_SOURCE=3_place
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/l1i_top.toml -j $(CI_CORES) --early $(TOP_SYNTH) \
	  --out build/signoff/ci/l1i_top.early

# Four-state reset check of the control outputs (Icarus)
.PHONY: xcheck
xcheck:
	FLOW_HOME=$(FLOW_HOME) bash scripts/xcheck.sh

# Scan shift through every chain of both placed levels (Icarus). The
# databases are not prerequisites, so that this never starts a flow stage.
.PHONY: scan-shift
scan-shift:
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh

# Flat timing of the top and the eight partitions, from the netlists and
# parasitics of each level's sign-off run, one sta session a mode and corner.
# The sign-off outputs are not prerequisites, so that this never starts a run.
.PHONY: flat-timing
flat-timing:
	FLOW_HOME=$(FLOW_HOME) bash scripts/flat_timing.sh

# Specification targets that sign-off does not measure, on each level's
# routed database. The databases are not prerequisites, so that this never
# starts a flow stage.
.PHONY: targets
targets:
	FLOW_HOME=$(FLOW_HOME) bash scripts/check_targets.sh

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Rebuilds both levels to GDS, then runs the sign-off command on each and the
# project's own checks on the final databases. Every step runs even when an
# earlier one fails, and the target fails if any did. Hours, outside CI.
SIGNOFF_CORES = 8
TOP_FINAL_ODB = build/l1i_top/results/asap7/l1i_top/base/6_final.odb

.PHONY: signoff signoff-build signoff-checks
signoff: signoff-build
	$(MAKE) --no-print-directory signoff-checks

signoff-build:
	$(MAKE) --no-print-directory partition-final
	$(MAKE) --no-print-directory partition-abstract
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory final-partition
	$(MAKE) --no-print-directory final-top

signoff-checks:
	@status=0; \
	signoff run signoff/l1i_partition.toml -j $(SIGNOFF_CORES) --out build/signoff/l1i_partition || status=1; \
	signoff run signoff/l1i_top.toml -j $(SIGNOFF_CORES) --out build/signoff/l1i_top || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory targets || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh partition --odb $(PARTITION_DIR)/6_final.odb \
	  --out build/scan_shift/final || status=1; \
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh top --odb $(TOP_FINAL_ODB) \
	  --out build/scan_shift/final || status=1; \
	$(MAKE) --no-print-directory final-signoff || status=1; \
	$(MAKE) --no-print-directory final-top-signoff || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Final revision: the prefetcher of the final RTL drop as an ECO
# ----------------------------------------------------------------------------
# The frozen RTL and scripts stay as they are. eco/*.patch is applied to a
# copy of the sources, and each final level is built from that copy with the
# base's frozen outline, pin, macro and grid scripts, in a folder of its own.
# signoff/l1i_partition_final.toml and signoff/l1i_top_final.toml hold them
# to the base's pins, pin order and outline. The top's targets are in
# flow/l1i_top/final.mk.
ECO_SRC             = build/eco/src
FINAL_PARTITION_DIR = build/l1i_partition_final

# Routed clock leaves are judged again in the final revision only, so that
# the base partition's scripts give the base database unchanged. A register
# clock pin still above SLEW_ECO_CLOCK_PS after the slew swap is moved to a
# sibling leaf before the final database is written (final_clock_leaf.tcl).
# The final partition's LEF gets obstructions per layer (abstract_obs.py):
# its blanket ones met the top's M6 grid at the partitions' west edge (run
# 47). The base's stays as run 46 was built on it.
FINAL_PARTITION_ARGS = ABSTRACT_OBS_TRIM=1 PARTITION_DIR=$(FINAL_PARTITION_DIR) \
                       PARTITION_TWINS=flow/l1i_partition/final_twins.txt \
                       PARTITION_DESIGN_JSON=$(ECO_SRC)/designs/l1i_partition.json \
                       PARTITION_ORFS_ARGS='SLEW_ECO_CLOCK_PS=60 PRE_FINAL_REPORT_TCL=flow/scripts/final_clock_leaf.tcl'

.PHONY: eco-source final-partition final-signoff
eco-source:
	PYTHON_EXE=$(PYTHON_EXE) bash scripts/eco_source.sh $(ECO_SRC)

final-partition: eco-source
	$(MAKE) --no-print-directory partition-final $(FINAL_PARTITION_ARGS)

# The final partition's threshold swaps (PARTITION_TWINS of
# FINAL_PARTITION_ARGS), its finish, GDS and views alone, on its routed
# database as it stands (run 48 took run 28's so)
.PHONY: final-partition-list
final-partition-list:
	$(MAKE) --no-print-directory partition-twin-list $(FINAL_PARTITION_ARGS)
	$(MAKE) --no-print-directory partition-finish $(FINAL_PARTITION_ARGS)
	$(MAKE) --no-print-directory partition-abstract $(FINAL_PARTITION_ARGS) -o $(FINAL_PARTITION_DIR)/6_final.odb

final-signoff:
	signoff run signoff/l1i_partition_final.toml -j $(SIGNOFF_CORES) --out build/signoff/l1i_partition_final

include flow/l1i_top/final.mk

# ----------------------------------------------------------------------------
# Hand-off views of the base revision
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty at each corner, final netlist, SPEF of each corner from
# the level's sign-off run, and the SDC of each mode, gathered for chip
# integration. Built, never committed.
HANDOFF_DIR = build/handoff/base

.PHONY: handoff handoff-views
handoff: partition-final partition-abstract top-final top-abstract
	$(MAKE) --no-print-directory handoff-views

# Gathering alone, from the folders that PARTITION_DIR and TOP_WORK name and
# the sign-off runs in build/signoff/LEVEL
handoff-views:
	@status=0; \
	for level in l1i_partition l1i_top; do \
	  if [ $$level = l1i_partition ]; then results=$(PARTITION_DIR); else results=$(TOP_RESULTS); fi; \
	  out=$(HANDOFF_DIR)/$$level; mkdir -p $$out; \
	  for file in 6_final.gds 6_final.v $$level.lef $${level}_slow.lib $${level}_fast.lib $${level}_typical.lib; do \
	    cp $$results/$$file $$out/ || status=1; \
	  done; \
	  for corner in SS FF TT; do \
	    cp build/signoff/$$level/parasitics/$$corner.spef $$out/$$level.$$corner.spef || status=1; \
	  done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $$out/ || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL handoff: a view is missing (run make signoff first)"; fi; \
	[ $$status -ne 0 ] || (cd $(HANDOFF_DIR) && sha256sum */* > MANIFEST.sha256) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Protocol models (outside the landing checks)
# ----------------------------------------------------------------------------
.PHONY: model
model:
	$(MAKE) -C model all

-include flow/l1i_top/top.mk
