# ============================================================================
# final.mk  Make targets of the top's final revision
# ============================================================================

FINAL_TOP_WORK    = build/l1i_top_final
FINAL_TOP_RESULTS = $(FINAL_TOP_WORK)/results/asap7/l1i_top/base
FINAL_HANDOFF_DIR = build/handoff/final

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# partition-abstract on the final partition's folder, written from the routed
# database as it stands, which is the one its sign-off judged. -o keeps the
# stage chain from rebuilding that database. The stamps of the folder predate
# the bench patch and SLEW_ECO_CLOCK_PS, and would start the partition again
# from synthesis.
FINAL_PARTITION_VIEWS = $(addprefix $(FINAL_PARTITION_DIR)/,l1i_partition.lef \
    l1i_partition_slow.lib l1i_partition_fast.lib l1i_partition_typical.lib \
    clock_insertion_fast.txt)

.PHONY: final-partition-views
final-partition-views: eco-source
	@for file in 6_final.odb 6_final.gds; do \
	  [ -f $(FINAL_PARTITION_DIR)/$$file ] || \
	    { echo "$(FINAL_PARTITION_DIR)/$$file is missing: run make final-partition first"; exit 1; }; \
	done
	@stale=0; \
	for view in $(FINAL_PARTITION_VIEWS); do \
	  [ $$view -nt $(FINAL_PARTITION_DIR)/6_final.odb ] || stale=1; \
	done; \
	if [ $$stale -eq 1 ]; then \
	  $(MAKE) --no-print-directory partition-abstract $(FINAL_PARTITION_ARGS) \
	    -o $(FINAL_PARTITION_DIR)/6_final.odb || exit 1; \
	fi

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------
# The base top's targets, pointed at the patched copy, the final partition
# and a work folder of their own. Pins, outline, macro places and grid come
# from the base's hooks unchanged. The flow config lists the base's RTL and
# SDC, so the copy's are given on the command line, with the partition's RTL
# left out as its Liberty cell stands for it. The stamps of top.mk hash the
# base's design.json and SDC by name, so the copy's are added to TOP_RTL, and
# the final views to the floorplan's stamp. The tree and route stamps still
# hash the base partition's insertion delay and GDS, so a new base abstract
# redoes those stages here too.
final_json_files = $(shell $(PYTHON_EXE) -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

FINAL_TOP_RTL = $(call final_json_files,$(ECO_SRC)/design.json)
FINAL_TOP_SDC = $(ECO_SRC)/constraints/l1i_top_func.sdc
FINAL_TOP_VERILOG = $(addprefix $(CURDIR)/,$(filter-out \
    $(filter-out %/l1i_clock_gate.sv,$(call final_json_files,$(ECO_SRC)/designs/l1i_partition.json)), \
    $(FINAL_TOP_RTL)))

FINAL_TOP_ARGS = TOP_WORK=$(CURDIR)/$(FINAL_TOP_WORK) \
    PARTITION_DIR=$(CURDIR)/$(FINAL_PARTITION_DIR) \
    TOP_PARTITION_VIEWS='$(FINAL_PARTITION_VIEWS) $(FINAL_PARTITION_DIR)/6_final.gds' \
    TOP_RTL='$(ECO_SRC)/design.json $(FINAL_TOP_RTL) $(FINAL_TOP_SDC)' \
    VERILOG_FILES='$(FINAL_TOP_VERILOG)' \
    SDC_FILE=$(CURDIR)/$(FINAL_TOP_SDC) \
    TOP_SDC_FILE=$(CURDIR)/$(FINAL_TOP_SDC)

# The final top is the base top's routed database with the drop's netlist
# patch (final_patch.py, final_eco.tcl), which keeps the outline, the pins,
# the macros, the grid and every untouched cell and wire. Synthesis of the
# patched sources gives the patch and the netlist that sign-off simulates.
# The copy of the base's routed database gets the final partition's views,
# the base's routed SDC without the case analysis on miss_tag[2] and
# miss_type[0] (the change of eco/20_prefetch_top.patch), the patch, and
# then FINAL_ECO_ROUNDS rounds of the routed ECO and the finish. The work is
# redone when the content of its inputs changes.
BASE_TOP_RESULTS = build/l1i_top/results/asap7/l1i_top/base
# One round, as run 47 took, and no flat round (run 45's broke the slew
# limit on the base)
FINAL_ECO_ROUNDS = 1
FINAL_FLAT_ROUND = 0
# Threshold swaps last, with no routing. The first nine are SLVT twins
# chosen on run 47's sign-off extraction after its round: the launch leaf of
# u_filter.sweep_active (setup -4.7 ps into five upload table registers) and
# the eight RVT and LVT patch gates in front of u_miss_arbiter.blocked[1][8]
# (-1.0 ps). The last four go the other way, to RVT, on run 47c's flat
# timing: the cells in front of u_upload_table.launch_span_1[2] and [9] that
# no other near-critical path shares, whose flat hold read -2.5 and -2.1 ps
# at FF with 44 ps or more of setup slack at SS (run 48). Its names hold for
# a patch of run 46's database; on another base the list is chosen again
# (empty: none).
FINAL_TWINS = flow/l1i_top/final_twins.txt
FINAL_PATCH_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib* \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) \
    $(FINAL_PARTITION_DIR)/l1i_partition_slow.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
FINAL_ECO_INPUTS = $(addprefix $(BASE_TOP_RESULTS)/,5_route.odb 5_route.sdc 6_final.def 1_2_yosys.v) \
    $(FINAL_TOP_RESULTS)/1_2_yosys.v $(FINAL_PARTITION_VIEWS) $(PARTITION_DIR)/l1i_partition.lef \
    $(addprefix flow/l1i_top/,final_patch.py final_strips.py final_eco.tcl hold_eco.tcl twin_eco.tcl \
    trunk_trim.tcl port_registers.tcl repeaters.tcl top.mk final.mk final_twins.txt)
FINAL_ECO_STAMP = $(FINAL_TOP_WORK)/stamps/eco.sha

.PHONY: final-top final-top-synth final-top-eco final-top-abstract
final-top-synth: final-partition-views
	$(MAKE) --no-print-directory top-synth $(FINAL_TOP_ARGS)

# -o names the database as the sub-make's targets do, with the full path:
# with the relative one, run 47c's views started the top again from synthesis.
final-top-abstract: final-partition-views
	$(MAKE) --no-print-directory top-abstract $(FINAL_TOP_ARGS) -o $(CURDIR)/$(FINAL_TOP_RESULTS)/6_final.odb

final-top: final-top-eco

final-top-eco: final-top-synth
	@for file in $(addprefix $(BASE_TOP_RESULTS)/,5_route.odb 5_route.sdc 6_final.def 1_2_yosys.v); do \
	  [ -f $$file ] || { echo "$$file is missing: run make top-final first"; exit 1; }; \
	done
	@mkdir -p $(dir $(FINAL_ECO_STAMP))
	@{ sha256sum $(FINAL_ECO_INPUTS); echo '$(FINAL_ECO_ROUNDS) $(FINAL_FLAT_ROUND)'; } | sha256sum > $(FINAL_ECO_STAMP).new
	@if cmp -s $(FINAL_ECO_STAMP).new $(FINAL_ECO_STAMP) && [ -f $(FINAL_TOP_RESULTS)/6_final.gds ]; then \
	  echo "final-top-eco: up to date"; rm $(FINAL_ECO_STAMP).new; \
	else \
	  $(MAKE) --no-print-directory final-top-eco-run && mv $(FINAL_ECO_STAMP).new $(FINAL_ECO_STAMP); \
	fi

.PHONY: final-top-eco-run
final-top-eco-run:
	cp $(BASE_TOP_RESULTS)/5_route.odb $(FINAL_TOP_RESULTS)/5_route.odb
	grep -v -E 'set_case_analysis 0 \[get_pins \{u_cluster[0-7]/(miss_tag\[2\]|miss_type\[0\])\}\]' \
	  $(BASE_TOP_RESULTS)/5_route.sdc > $(FINAL_TOP_RESULTS)/5_route.sdc
	@removed=$$(( $$(wc -l < $(BASE_TOP_RESULTS)/5_route.sdc) - $$(wc -l < $(FINAL_TOP_RESULTS)/5_route.sdc) )); \
	[ $$removed -eq 16 ] || { echo "FAIL final-top-eco: $$removed case analysis lines removed, not 16"; exit 1; }
	$(PYTHON_EXE) flow/l1i_top/final_patch.py --libs '$(FINAL_PATCH_LIBS)' \
	  --final $(FINAL_TOP_RESULTS)/1_2_yosys.v --base $(BASE_TOP_RESULTS)/1_2_yosys.v \
	  --out $(FINAL_TOP_RESULTS)/5_6_final_patch.txt
	$(PYTHON_EXE) flow/l1i_top/final_strips.py $(PARTITION_DIR)/l1i_partition.lef \
	  $(FINAL_PARTITION_DIR)/l1i_partition.lef $(BASE_TOP_RESULTS)/6_final.def > $(FINAL_TOP_RESULTS)/5_6_final_reroute.txt
	$(MAKE) --no-print-directory top-netlist-eco $(FINAL_TOP_ARGS) \
	  TOP_NETLIST_PATCH=$(FINAL_TOP_RESULTS)/5_6_final_patch.txt \
	  TOP_NETLIST_LEF=$(FINAL_PARTITION_DIR)/l1i_partition.lef \
	  TOP_NETLIST_REROUTE=$(FINAL_TOP_RESULTS)/5_6_final_reroute.txt
	$(MAKE) --no-print-directory top-eco-rounds $(FINAL_TOP_ARGS) TOP_ECO_ROUNDS=$(FINAL_ECO_ROUNDS)
	[ $(FINAL_FLAT_ROUND) = 0 ] || $(MAKE) --no-print-directory top-flat-eco $(FINAL_TOP_ARGS)
	[ -z "$(FINAL_TWINS)" ] || $(MAKE) --no-print-directory top-twin-list $(FINAL_TOP_ARGS) TOP_TWIN_LIST=$(FINAL_TWINS)
	$(MAKE) --no-print-directory top-finish $(FINAL_TOP_ARGS)

# The list and the finish alone, on the final top's routed database as it
# stands (run 48 took run 47c's so, with the final partition of run 48)
.PHONY: final-top-list
final-top-list:
	[ -z "$(FINAL_TWINS)" ] || $(MAKE) --no-print-directory top-twin-list $(FINAL_TOP_ARGS) TOP_TWIN_LIST=$(FINAL_TWINS)
	$(MAKE) --no-print-directory top-finish $(FINAL_TOP_ARGS)

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------
.PHONY: final-top-signoff final-checks final-handoff final-handoff-views
final-top-signoff:
	signoff run signoff/l1i_top_final.toml -j $(SIGNOFF_CORES) --out build/signoff/l1i_top_final

# The project's own checks on the final revision: flat timing from both
# final levels' sign-off runs with the patched constraints, the targets and
# the scan shift through every chain of both final layouts
final-checks:
	@status=0; \
	FLAT_TOP_OUT=build/signoff/l1i_top_final FLAT_PARTITION_OUT=build/signoff/l1i_partition_final \
	  FLAT_SDC_DIR=$(ECO_SRC)/constraints FLAT_OUT_DIR=build/flat_timing_final FLOW_HOME=$(FLOW_HOME) \
	  bash scripts/flat_timing.sh || status=1; \
	TOP_ODB=$(FINAL_TOP_RESULTS)/6_final.odb PARTITION_ODB=$(FINAL_PARTITION_DIR)/6_final.odb \
	  PARTITION_VIEWS=$(FINAL_PARTITION_DIR) TARGETS_SDC_DIR=$(ECO_SRC)/constraints \
	  TARGETS_OUT=build/targets_final FLOW_HOME=$(FLOW_HOME) bash scripts/check_targets.sh || status=1; \
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh partition --odb $(FINAL_PARTITION_DIR)/6_final.odb \
	  --out build/scan_shift/final_revision || status=1; \
	FLOW_HOME=$(FLOW_HOME) bash scripts/scan_shift.sh top --odb $(FINAL_TOP_RESULTS)/6_final.odb \
	  --out build/scan_shift/final_revision || status=1; \
	exit $$status

# The view set of the base's handoff, from both final levels, their final
# sign-off runs and the patched copy's SDC
final-handoff: final-top final-top-abstract
	$(MAKE) --no-print-directory final-handoff-views

final-handoff-views:
	@status=0; \
	for level in l1i_partition l1i_top; do \
	  if [ $$level = l1i_partition ]; then results=$(FINAL_PARTITION_DIR); else results=$(FINAL_TOP_RESULTS); fi; \
	  out=$(FINAL_HANDOFF_DIR)/$$level; mkdir -p $$out; \
	  for file in 6_final.gds 6_final.v $$level.lef $${level}_slow.lib $${level}_fast.lib $${level}_typical.lib; do \
	    cp $$results/$$file $$out/ || status=1; \
	  done; \
	  for corner in SS FF TT; do \
	    cp build/signoff/$${level}_final/parasitics/$$corner.spef $$out/$$level.$$corner.spef || status=1; \
	  done; \
	  cp $(ECO_SRC)/constraints/$${level}_func.sdc $(ECO_SRC)/constraints/$${level}_shift.sdc $$out/ || status=1; \
	done; \
	if [ $$status -ne 0 ]; then \
	  echo "FAIL final-handoff: a view is missing (run make final-signoff and final-top-signoff first)"; \
	fi; \
	[ $$status -ne 0 ] || (cd $(FINAL_HANDOFF_DIR) && sha256sum */* > MANIFEST.sha256) || status=1; \
	exit $$status
