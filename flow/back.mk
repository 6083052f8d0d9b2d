# ============================================================================
# back.mk    Back-end stages, hand-off views and the own checks
# ============================================================================

FLOW     ?= build/flow
LOGS     ?= $(FLOW)/logs
SETTINGS ?= flow/settings.tcl
SDC      ?= constraints/rrwc.sdc
OPENROAD ?= openroad -no_init -no_splash -exit -threads 8

BACK      := build/back
VIEWS     := $(FLOW)/views
BACK_TCL  := flow/back.tcl flow/open.tcl $(SETTINGS) $(SDC)
SIGNOFF   := build/signoff/rrwc
MODELS    := $(BACK)/sim/models.v

# Run a stage with its whole output in a log, and stop on its exit status.
back_logged = mkdir -p $(LOGS); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }

.PHONY: cts global-route route finish views signoff-scripts signoff

# ============================================================================
# Stages
# ============================================================================
cts:          $(FLOW)/4_cts.odb
global-route: $(FLOW)/5_1_grt.odb
route:        $(FLOW)/5_2_route.odb
finish:       $(FLOW)/6_final.gds

# Like the front stages, each reruns when the content of its own inputs
# changes (stamps in $(FLOW)/stamps, rule in the Makefile), not their dates.
CTS_INPUTS    := flow/cts.tcl flow/scan_order.tcl $(BACK_TCL)
GRT_INPUTS    := flow/route.tcl $(BACK_TCL)
ROUTE_INPUTS  := flow/route.tcl $(BACK_TCL)
FINISH_INPUTS := flow/finish.tcl $(BACK_TCL)
SLEW_INPUTS   := flow/eco_slew.tcl $(BACK_TCL)
ECO_INPUTS    := flow/eco_swap.tcl $(BACK_TCL)
VIEWS_INPUTS  := flow/views.tcl $(BACK_TCL)

$(FLOW)/4_cts.odb: $(FLOW)/3_place.odb $(FLOW)/stamps/cts.md5
	$(call back_logged,4_cts,$(OPENROAD) flow/cts.tcl)

$(FLOW)/5_1_grt.odb: $(FLOW)/4_cts.odb $(FLOW)/stamps/grt.md5
	$(call back_logged,5_1_grt,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

$(FLOW)/5_2_route.odb: $(FLOW)/5_1_grt.odb $(FLOW)/stamps/route.md5
	$(call back_logged,5_2_route,ROUTE_STEP=detail $(OPENROAD) flow/route.tcl)

$(FLOW)/6_1_finish.odb $(FLOW)/6_1_finish.def $(FLOW)/6_1_finish.v $(FLOW)/6_1_finish.spef &: \
        $(FLOW)/5_2_route.odb $(FLOW)/stamps/finish.md5
	$(call back_logged,6_finish,$(OPENROAD) flow/finish.tcl)

# Nets over the slew target on the extracted block are split between copies
# of their driver, and only those nets are routed again. A try that stops on
# a pin without an access point lists that pin's net, and the next try routes
# it again too (flow/eco_slew.tcl); each try has its own log.
$(FLOW)/6_2_slew.odb $(FLOW)/6_2_slew.def $(FLOW)/6_2_slew.v $(FLOW)/6_2_slew.spef &: \
        $(FLOW)/6_1_finish.odb $(FLOW)/6_1_finish.spef $(FLOW)/stamps/slew.md5
	mkdir -p $(LOGS); rm -f $(FLOW)/6_2_slew_reroute.txt; \
	for try in 1 2 3; do \
	    $(OPENROAD) flow/eco_slew.tcl > $(LOGS)/6_2_slew_$$try.log 2>&1 && exit 0; \
	    grep -q 'listed in .*6_2_slew_reroute.txt for the next try' $(LOGS)/6_2_slew_$$try.log || break; \
	done; \
	tail -30 $(LOGS)/6_2_slew_$$try.log; exit 1

# Threshold swaps against the last setup and hold misses on the extracted
# block; no wire changes. It writes the final database, netlist and GDS.
$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v $(FLOW)/6_final.gds &: \
        $(FLOW)/6_2_slew.odb $(FLOW)/6_2_slew.spef $(FLOW)/stamps/eco.md5
	$(call back_logged,6_eco,$(OPENROAD) flow/eco_swap.tcl)

# ============================================================================
# Hand-off views
# ============================================================================
# One session for each corner's SPEF and its late and early timing models.
# The GDS is the finish stage's.
VIEW_FILES := $(foreach corner,slow typical fast,$(VIEWS)/rrwc_$(corner).lib $(VIEWS)/rrwc_$(corner)_early.lib \
                $(VIEWS)/rrwc_$(corner).spef) \
              $(VIEWS)/rrwc.lef $(VIEWS)/rrwc.v $(VIEWS)/rrwc_physical.v \
              $(VIEWS)/rrwc_func.sdc $(VIEWS)/rrwc_shift.sdc

.PHONY: view-check

views: $(FLOW)/6_final.gds $(VIEW_FILES)

# rrwc_slow_early.lib also matches rrwc_%.lib; make takes the shorter stem
# (slow), so one session writes all three files of a corner.
$(VIEWS)/rrwc_%.lib $(VIEWS)/rrwc_%_early.lib $(VIEWS)/rrwc_%.spef: $(FLOW)/6_final.odb $(FLOW)/stamps/views.md5
	$(call back_logged,views_$*,VIEW=$* $(OPENROAD) flow/views.tcl)

$(VIEWS)/rrwc.lef $(VIEWS)/rrwc.v $(VIEWS)/rrwc_physical.v &: $(FLOW)/6_final.odb $(FLOW)/stamps/views.md5
	$(call back_logged,views_layout,VIEW=layout $(OPENROAD) flow/views.tcl)

$(VIEWS)/rrwc_func.sdc $(VIEWS)/rrwc_shift.sdc: $(VIEWS)/rrwc_%.sdc: $(VIEWS)/rrwc_typical.spef $(FLOW)/stamps/views.md5
	$(call back_logged,views_$*,VIEW=$* $(OPENROAD) flow/views.tcl)

# The views against the database and against flat timing of the netlist;
# the log ends in a PASS or FAIL line.
view-check: $(FLOW)/6_final.odb $(VIEW_FILES)
	mkdir -p $(LOGS)
	status=0; \
	WORK=$(FLOW)/view_check $(OPENROAD) scripts/view_check.tcl > $(LOGS)/view_check.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(LOGS)/view_check.log || status=1; \
	exit $$status

# ============================================================================
# Own checks on the final layout and netlist
# ============================================================================
# Every check runs; the target fails if any of them does. Their logs are in
# $(BACK)/logs, each ending in a PASS or FAIL line.
OWN_CHECKS := scan_shift reset_x clock_slow clock_typical clock_fast vt_share power_modes ir_drop

check_scan_shift    = python3 scripts/scan_shift.py $(FLOW)/6_final.v $(MODELS) $(BACK)/scan_shift
check_reset_x       = python3 scripts/reset_x.py $(FLOW)/6_final.v $(MODELS) $(BACK)/reset_x
check_clock_slow    = CORNER=slow ODB=$(FLOW)/6_final.odb SPEF=$(VIEWS)/rrwc_slow.spef \
                      $(OPENROAD) scripts/clock_tree.tcl
check_clock_typical = CORNER=typical ODB=$(FLOW)/6_final.odb SPEF=$(VIEWS)/rrwc_typical.spef \
                      $(OPENROAD) scripts/clock_tree.tcl
check_clock_fast    = CORNER=fast ODB=$(FLOW)/6_final.odb SPEF=$(VIEWS)/rrwc_fast.spef \
                      $(OPENROAD) scripts/clock_tree.tcl
check_vt_share      = ODB=$(FLOW)/6_final.odb LIMIT_PCT=28 $(OPENROAD) scripts/vt_share.tcl
check_power_modes   = python3 scripts/power_modes.py --netlist $(FLOW)/6_final.v --models $(MODELS) \
                      --odb $(FLOW)/6_final.odb --spef $(VIEWS)/rrwc_typical.spef --work $(BACK)/power
check_ir_drop       = ODB=$(FLOW)/6_final.odb SPEF=$(VIEWS)/rrwc_typical.spef \
                      SAIF=$(BACK)/power/workload.saif ENABLES=$(BACK)/power/enables_workload.txt \
                      $(OPENROAD) scripts/ir_drop.tcl

signoff-scripts: $(FLOW)/6_final.odb $(FLOW)/6_final.v $(VIEW_FILES)
	mkdir -p $(BACK)/logs
	python3 scripts/sim_models.py $(MODELS)
	failed=""; \
	$(foreach check,$(OWN_CHECKS), \
	    $(check_$(check)) > $(BACK)/logs/$(check).log 2>&1 || failed="$$failed $(check)"; \
	    verdict=$$(grep -E '^(PASS|FAIL)' $(BACK)/logs/$(check).log | tail -1); \
	    echo "$${verdict:-FAIL $(check): no verdict line}";) \
	if [ -n "$$failed" ]; then echo "FAIL signoff-scripts:$$failed"; exit 1; fi; \
	echo "PASS signoff-scripts: $(words $(OWN_CHECKS)) checks"

# ============================================================================
# Sign-off
# ============================================================================
# Every stage from synthesis to the views, then the installed sign-off command
# in both modes at every corner and, side by side with it, the own checks
# (their output in $(LOGS)/signoff_scripts.log, printed after the sign-off
# verdict). Both parts always run; the target fails if either does. SIGNOFF
# OPEN (every failure on signoff/pending) exits 0; only SIGNOFF PASS is
# signed off. SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change
# that moves the figures.
SIGNOFF_FLAGS ?=

signoff: finish views
	status=0; mkdir -p $(LOGS); rm -f $(LOGS)/signoff_scripts.status; \
	{ $(MAKE) signoff-scripts > $(LOGS)/signoff_scripts.log 2>&1; echo $$? > $(LOGS)/signoff_scripts.status; } & \
	signoff run signoff/rrwc.toml $(SIGNOFF_FLAGS) || status=1; \
	wait; \
	cat $(LOGS)/signoff_scripts.log; \
	[ "$$(cat $(LOGS)/signoff_scripts.status 2>/dev/null)" = 0 ] || status=1; \
	exit $$status

# ============================================================================
# Power of a clock-tree stage
# ============================================================================
# The idle and quarter-load ratios and the breakdown of an unrouted database,
# with wires estimated from placement, so the figures are estimates. Both
# scripts always run; the target fails if either does. TREE_REUSE=--reuse
# keeps the activity of an earlier call.
#   make power-tree FLOW=build/flow-n2 TREE_POWER=build/power-tree-n2
TREE_ODB   ?= $(FLOW)/4_1_cts_tree.odb
TREE_POWER ?= build/power-tree
TREE_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: power-tree

power-tree: $(TREE_ODB)
	mkdir -p $(TREE_POWER)
	python3 scripts/sim_models.py $(TREE_POWER)/models.v
	ODB=$(TREE_ODB) OUT=$(TREE_POWER)/rrwc_tree $(TREE_OPENROAD) scripts/stage_netlist.tcl \
	    > $(TREE_POWER)/netlist.log 2>&1 || { tail -20 $(TREE_POWER)/netlist.log; exit 1; }
	status=0; \
	python3 scripts/power_modes.py --parasitics placement --netlist $(TREE_POWER)/rrwc_tree.v \
	    --models $(TREE_POWER)/models.v --odb $(TREE_POWER)/rrwc_tree.odb --work $(TREE_POWER)/power \
	    $(TREE_REUSE) || status=1; \
	python3 scripts/power_breakdown.py --parasitics placement --work $(TREE_POWER)/power \
	    --saif $(TREE_POWER)/power | tee $(TREE_POWER)/breakdown.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status
