# edec implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Thread count of every OpenROAD stage, pinned so that a run repeats exactly
export THREADS := 8
# Thread count of the detailed routes (flow/detail_route.tcl, flow/eco_full_route.tcl), pinned likewise
export ROUTE_THREADS := 12

BUILD := build/edec
LOGS := $(BUILD)/logs
YOSYS := yosys
OPENROAD := openroad -exit -no_splash
RTL := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SETTINGS := flow/settings.tcl

.PHONY: all synth floorplan pdn scan global place cts groute route repair final gds reports clock-reports ci ci-model \
  ci-function ci-flow early check-floorplan check-floorplan-bad picture signoff clean FORCE

all: gds reports clock-reports check-floorplan

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/routed.odb
repair: $(BUILD)/repaired.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
reports: $(BUILD)/reports/placed.done $(BUILD)/reports/final.done
clock-reports: $(BUILD)/reports/clock.done

# Stamps
# A stage's stamp holds the hash of its scripts, its input checkpoint and the tool version, and is rewritten only
# when that hash changes, so a stage runs again on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^) | sha256sum; $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.stamp: flow/synth.tcl $(SETTINGS) $(RTL) FORCE
	$(call stamp,$(YOSYS) -V; echo $(RTL))

$(BUILD)/floorplan.stamp: flow/floorplan.tcl $(SETTINGS) $(BUILD)/synth.v FORCE
	$(call stamp,openroad -version)

$(BUILD)/pdn.stamp: flow/pdn.tcl $(SETTINGS) $(BUILD)/floorplan.odb FORCE
	$(call stamp,openroad -version)

$(BUILD)/scan.stamp: flow/scan.tcl $(SETTINGS) $(BUILD)/pdn.odb FORCE
	$(call stamp,openroad -version)

$(BUILD)/global.stamp: flow/global_place.tcl flow/stitch.tcl $(SETTINGS) constraints/func.sdc $(BUILD)/scan.odb FORCE
	$(call stamp,openroad -version; echo timing_driven=$(or $(PLACE_TIMING_DRIVEN),1))

$(BUILD)/place.stamp: flow/place.tcl $(SETTINGS) constraints/func.sdc $(BUILD)/global.odb FORCE
	$(call stamp,openroad -version)

$(BUILD)/reports.stamp: flow/report.tcl $(SETTINGS) constraints/func.sdc constraints/scan_shift.sdc $(BUILD)/placed.odb FORCE
	$(call stamp,openroad -version)

$(BUILD)/cts.stamp: flow/cts.tcl flow/cts_shift.tcl flow/reorder.tcl flow/clock_slew.tcl $(SETTINGS) constraints/func.sdc constraints/scan_shift.sdc \
  $(BUILD)/placed.odb FORCE
	$(call stamp,openroad -version)

$(BUILD)/groute.stamp: flow/global_route.tcl $(SETTINGS) constraints/func.sdc $(BUILD)/cts.odb FORCE
	$(call stamp,openroad -version)

$(BUILD)/route.stamp: flow/detail_route.tcl $(SETTINGS) $(BUILD)/groute.odb FORCE
	$(call stamp,openroad -version)

$(BUILD)/repair.stamp: flow/route_repair_shift.tcl flow/route_repair.tcl flow/eco_route.tcl flow/eco_reroute.tcl flow/eco_round.tcl \
  flow/eco_zone.tcl flow/eco_full_route.tcl flow/route_swap.tcl \
  flow/extract.tcl $(SETTINGS) constraints/func.sdc constraints/scan_shift.sdc $(BUILD)/routed.odb FORCE
	$(call stamp,openroad -version)

# The routed checkpoints took hours each, so a failed recipe leaves them for inspection rather than deleting them
# (.DELETE_ON_ERROR); the stamp moved aside while a stage runs makes the next make run the stage again.
.PRECIOUS: $(BUILD)/routed.odb $(BUILD)/repaired.odb $(BUILD)/final.odb

# The post-route repair runs between the detailed route and fill; ROUTE_REPAIR=0 leaves it out. The repair's session
# routes nothing. With no cell changed but threshold swaps, which keep every pin, the routed wires stand; otherwise
# flow/eco_full_route.tcl takes up every signal net's wires, keeps the clock nets', and runs the whole detailed route
# again on the repaired placement (ECO_ROUTE=full, the default); if that route leaves violations, up to three rounds
# route the nets at its last markers again with every other wire held (flow/eco_marker_route.tcl, as in B0), since
# the eleventh pass's route stopped at one violation from its fifth pass on. flow/route_swap.tcl then gives the drivers of pins
# that the new route took over the transition limit their threshold twins, on that route's extraction; this moves
# nothing. ECO_ROUTE=zone runs the incremental route of flow/eco_zone.tcl instead, whose held wires the router cannot
# see: no trial of it ended clean in sign-off's routing check (runs/route_repair.rst, runs/seventh_pass.rst).
# The repair stays on, since without it shift-mode hold missed by 13.7 ps at FF on the fourth pass's routed layout.
ROUTE_REPAIR ?= 1
ECO_ROUTE ?= full
ifeq ($(filter $(ECO_ROUTE),full zone),)
$(error ECO_ROUTE must be full or zone, not $(ECO_ROUTE))
endif
# ECO_CHECK=1 gives the zone route further rounds (flow/eco_reroute.tcl), each a check of the die by the router's
# checker in a new session and a route of the nets at its markers; no trial has yet brought them to none.
ECO_CHECK ?= 0
FINISH_FROM := $(if $(filter 1,$(ROUTE_REPAIR)),repaired,routed)
$(BUILD)/final.stamp: flow/finish.tcl $(SETTINGS) $(BUILD)/$(FINISH_FROM).odb FORCE
	$(call stamp,openroad -version)

$(BUILD)/gds.stamp: flow/stream.py $(BUILD)/final.odb FORCE
	$(call stamp,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(BUILD)/final_reports.stamp: flow/report.tcl $(SETTINGS) constraints/func.sdc constraints/scan_shift.sdc $(BUILD)/final.odb FORCE
	$(call stamp,openroad -version)

$(BUILD)/clock.stamp: scripts/clock_report.tcl $(SETTINGS) constraints/func.sdc $(BUILD)/final.odb FORCE
	$(call stamp,openroad -version)

# Stages
# Each stage's wall time goes to logs/stage_times.txt, for the run records
# A stage whose first prerequisite is its stamp moves the stamp aside while it runs and puts it back when it ends.
# A stage that is cut off (a killed make leaves its half-written checkpoint, newer than the stamp) or that fails
# then has no stamp, and the next make writes a new one and runs the stage again.
define stage_start
	@mkdir -p $(LOGS); echo "$$(date +%s) start $(notdir $@)" >> $(LOGS)/stage_times.txt
	@case "$<" in *.stamp) mv $< $<.held;; esac
endef
define stage_end
	@case "$<" in *.stamp) mv $<.held $<;; esac
	@echo "$$(date +%s) end $(notdir $@)" >> $(LOGS)/stage_times.txt
endef

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null
	@grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$' $(BUILD)/reports/synth_stat.txt || true
	$(call stage_end)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log | { grep -E '^outline|ERROR|Error' || true; }
	$(call stage_end)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log | { grep -E 'PSM-0040|ERROR|Error' || true; }
	$(call stage_end)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log | { grep -E '^scan:|ERROR|Error' || true; }
	$(call stage_end)

$(BUILD)/global.odb: $(BUILD)/global.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global.log | { grep -E '^(global_place|stitch):|GPL-1014|ERROR|Error' || true; }
	$(call stage_end)

$(BUILD)/placed.odb: $(BUILD)/place.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log | { grep -E '^place:|RSZ-00(39|38|94)|ERROR|Error' || true; }
	$(call stage_end)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log | { grep -E '^cts:|RSZ-00(32|62|64)|^worst|ERROR|Error' || true; }
	CORNER=FF FROM=cts_func TO=cts_shift_ff $(OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/cts_shift_ff.log \
	  | { grep -E '^cts_shift:|RSZ-00(32|62|64)|^worst|ERROR|Error' || true; }
	CORNER=TT FROM=cts_shift_ff TO=cts_shift_tt $(OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/cts_shift_tt.log \
	  | { grep -E '^cts_shift:|RSZ-00(32|62|64)|^worst|ERROR|Error' || true; }
	CORNER=SS FROM=cts_shift_tt TO=cts $(OPENROAD) flow/cts_shift.tcl 2>&1 | tee $(LOGS)/cts_shift_ss.log \
	  | { grep -E '^cts_shift:|RSZ-00(32|62|64)|^worst|ERROR|Error' || true; }
	$(call stage_end)

$(BUILD)/groute.odb: $(BUILD)/groute.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/groute.log \
	  | { grep -E '^global_route:|GRT-0(096|097|115|116)|RSZ-00(32|62|64)|^worst|ERROR|Error' || true; }
	$(call stage_end)

$(BUILD)/routed.odb: $(BUILD)/route.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/route.log | { grep -E 'DRT-0199|ERROR|Error' || true; }
	$(call stage_end)

$(BUILD)/repaired.odb: $(BUILD)/repair.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	FROM=routed $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_routed.log 2>&1 \
	  || { tail -n 5 $(LOGS)/extract_routed.log; exit 1; }
	CORNER=FF FROM=routed TO=repair_shift_ff $(OPENROAD) flow/route_repair_shift.tcl 2>&1 \
	  | tee $(LOGS)/route_repair_shift_ff.log | { grep -E '^route_repair_shift:|^worst|RSZ-00(32|62|64)|ERROR|Error' || true; }
	CORNER=TT FROM=repair_shift_ff TO=repair_shift_tt $(OPENROAD) flow/route_repair_shift.tcl 2>&1 \
	  | tee $(LOGS)/route_repair_shift_tt.log | { grep -E '^route_repair_shift:|^worst|RSZ-00(32|62|64)|ERROR|Error' || true; }
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/route_repair.log \
	  | { grep -E '^route_repair:|^worst|RSZ-00(32|62|64)|DRT-0199|ERROR|Error' || true; }
ifeq ($(ECO_ROUTE),full)
	FROM=repaired PREFIX=route_repair $(OPENROAD) flow/eco_full_route.tcl 2>&1 | tee $(LOGS)/route_repair_route.log \
	  | { grep -E '^route_repair:|DRT-0199|ERROR|Error' || true; }
	for marker in 1 2 3; do [ "$$(cat $(BUILD)/reports/route_repair_left.txt)" = 0 ] && break; \
	  FROM=repaired PREFIX=route_repair ROUND=$$marker $(OPENROAD) flow/eco_marker_route.tcl 2>&1 \
	    | tee $(LOGS)/route_repair_marker$$marker.log | { grep -E '^route_repair:|ERROR|Error' || true; }; done
	FROM=repaired $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_repaired.log 2>&1 \
	  || { tail -n 5 $(LOGS)/extract_repaired.log; exit 1; }
	FROM=repaired $(OPENROAD) flow/route_swap.tcl 2>&1 | tee $(LOGS)/route_swap.log \
	  | { grep -E '^route_swap:|^worst|ERROR|Error' || true; }
else
	FROM=repaired PREFIX=route_repair ROUND=1 $(OPENROAD) flow/eco_zone.tcl 2>&1 | tee $(LOGS)/route_repair_zone.log
	[ "$(ECO_CHECK)" != 1 ] && [ "$$(cat $(BUILD)/reports/route_repair_left.txt)" = 0 ] \
	  || FROM=repaired PREFIX=route_repair ROUND=6 $(OPENROAD) flow/eco_reroute.tcl 2>&1 \
	    | tee $(LOGS)/route_repair_rounds.log | { grep -E '^route_repair:|DRT-0199|ERROR|Error' || true; }
endif
	@left=$$(cat $(BUILD)/reports/route_repair_left.txt); [ "$$left" = 0 ] \
	  || { echo "route_repair: $$left nets or routing violations left after the last round"; exit 1; }
	$(call stage_end)

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	FROM=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log | { grep -E '^finish:|DPL-|ERROR|Error' || true; }
	$(call stage_end)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb
	@test -f $@

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(call stage_start)
	$(PYTHON_EXE) flow/stream.py $(BUILD)/final.def $@ 2>&1 | tee $(LOGS)/stream.log
	$(call stage_end)

$(BUILD)/reports/final.done: $(BUILD)/final_reports.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	for mode in func scan_shift; do \
	  MODE=$$mode STAGE=final SPEF=$(BUILD)/final.spef $(OPENROAD) flow/report.tcl 2>&1 \
	    | tee $(LOGS)/report_final_$$mode.log | { grep -E '^(check_setup|ss|ff|  )|ERROR|Error' || true; } || exit 1; \
	done
	touch $@
	$(call stage_end)

$(BUILD)/reports/clock.done: $(BUILD)/clock.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	for corner in SS FF; do \
	  DB=$(BUILD)/final.odb CORNER=$$corner SPEF=$(BUILD)/final.spef OUT=$(BUILD)/reports/clock_final_$$corner.rpt \
	    $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_report_$$corner.log 2>&1 \
	    || { tail -n 5 $(LOGS)/clock_report_$$corner.log; exit 1; }; \
	  cat $(BUILD)/reports/clock_final_$$corner.rpt; \
	done
	touch $@
	$(call stage_end)

$(BUILD)/reports/placed.done: $(BUILD)/reports.stamp
	$(call stage_start)
	@mkdir -p $(LOGS)
	for mode in func scan_shift; do \
	  MODE=$$mode STAGE=placed $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/report_placed_$$mode.log \
	    | { grep -E '^(check_setup|ss|ff|  )|ERROR|Error' || true; } || exit 1; \
	done
	touch $@
	$(call stage_end)

# The test command: model self-test, the sign-off tool's function checks, and the flow through global
# placement with its reports, the early sign-off run and the floorplan check. All that needs no placed
# database runs beside the chain of flow stages, and the five checks of the placed database run beside each
# other, so CI waits for little more than synthesis and placement. CI places without the timing-driven mode
# (flow/global_place.tcl), whose repair passes took most of its time, in a build folder of its own, so that its
# placement never stands in for the flow's.
CI_BUILD := build/ci
CI_PLACED_CHECKS := ci-report-func ci-report-scan_shift ci-check-floorplan ci-check-floorplan-bad ci-early
.PHONY: $(CI_PLACED_CHECKS)
ci:
	$(MAKE) --no-print-directory -j8 --output-sync=target ci-model ci-function ci-flow THREADS=4 \
	  BUILD=$(CI_BUILD) BUILD_DIR=$(CI_BUILD) PLACE_TIMING_DRIVEN=0

# The model must pass its self-test and fail it when one bin is corrupted
ci-model:
	@mkdir -p $(LOGS)
	python3 model/edec_model.py --selftest | tee $(LOGS)/selftest.log | tail -n 1
	@if python3 model/edec_model.py --selftest --corrupt-bin 200 > $(LOGS)/selftest_corrupt.log 2>&1; then \
	  echo "ci-model: the self-test passed a corrupted bin"; exit 1; \
	else \
	  echo "ci-model: the self-test failed on a corrupted bin, as it must"; \
	fi

# The function checks end long before the flow, so they run at a lower priority than its chain of stages
ci-function:
	nice -n 10 signoff run signoff/edec.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function

ci-flow: $(CI_PLACED_CHECKS)

ci-report-func ci-report-scan_shift: ci-report-%: $(BUILD)/global.odb
	MODE=$* STAGE=global $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/report_global_$*.log \
	  | { grep -E '^(check_setup|  )|ERROR|Error' || true; }

ci-check-floorplan: $(BUILD)/global.odb
	DB=$< $(OPENROAD) scripts/check_floorplan.tcl

ci-check-floorplan-bad: $(BUILD)/global.odb
	$(MAKE) --no-print-directory check-floorplan-bad DB=$<

ci-early: $(BUILD)/global.odb
	signoff run signoff/edec.toml --early $< --out build/signoff/ci-early

early: $(BUILD)/global.odb
	signoff run signoff/edec.toml --early $< --out build/signoff/early

check-floorplan: $(BUILD)/placed.odb
	DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on settings that break the floorplan and routing rules
DB ?= $(BUILD)/placed.odb
check-floorplan-bad: $(DB)
	@if DB=$(DB) SETTINGS=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed settings that break its rules"; exit 1; \
	else \
	  grep -E '^check_floorplan|FAIL|fail' $(LOGS)/check_floorplan_bad.log | head -n 5; \
	  echo "check-floorplan-bad: the check failed, as it must"; \
	fi

# Layout and gate-level checks
# DB and NETLIST given on the command line replace these defaults. The prerequisites are expanded a second
# time so that each target builds the input it will check.
.PHONY: check-layout check-layout-bad sim-xprop sim-xprop-bad sim-xprop-rtl sim-late-sync sim-scan sim-scan-bad \
  check-hold-buffers check-hold-buffers-bad
.SECONDEXPANSION:
SIM := $(BUILD)/sim
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
SIM_MODELS := $(SIM)/cells.v tb/icg_cells.v $(MACRO_MODELS)
RECORD ?= $(BUILD)/reports/scan_chains.rpt
$(BUILD)/reports/scan_chains.rpt: $(BUILD)/global.odb
	@test -f $@
check-layout check-layout-bad check-hold-buffers check-hold-buffers-bad: DB = $(BUILD)/final.odb
sim-xprop sim-xprop-bad: NETLIST = $(BUILD)/synth.v
sim-scan sim-scan-bad: NETLIST = $(BUILD)/final.v

$(SIM)/cells.v: scripts/cell_models.tcl $(SETTINGS)
	@mkdir -p $(LOGS)
	OUT=$@ $(YOSYS) -c scripts/cell_models.tcl > $(LOGS)/cell_models.log 2>&1

check-layout: $$(DB)
	DB=$(DB) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy with a third of the cells on SLVT, a macro turned by a quarter, a
# reconstruction pin on the west edge and a net drawn along M1, and name each of the four
check-layout-bad: $$(DB)
	@mkdir -p $(LOGS)
	DB=$(DB) OUT=$(BUILD)/layout_bad.odb $(OPENROAD) tests/cases/layout_bad.tcl > $(LOGS)/layout_bad.log 2>&1
	@if DB=$(BUILD)/layout_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_layout_bad.log 2>&1; then \
	  echo "check-layout-bad: the check passed a layout that breaks its rules"; exit 1; \
	fi
	@for rule in 'threshold mix' 'orientation R90' 'pin se_valid: on the west edge' 'drawn on M1'; do \
	  grep -m 1 "^FAIL .*$$rule" $(LOGS)/check_layout_bad.log || { echo "check-layout-bad: no failure for $$rule"; exit 1; }; \
	done
	@echo "check-layout-bad: the check failed on each broken rule, as it must"

# Hold buffers against the standard-cell area, on any database from the clock tree on
HOLD_LIMIT ?= 10
HOLD_REPORT ?= $(BUILD)/reports/hold_buffers.rpt
check-hold-buffers: $$(DB)
	DB=$(DB) LIMIT_PCT=$(HOLD_LIMIT) OUT=$(HOLD_REPORT) $(OPENROAD) scripts/hold_buffers.tcl

# The check must fail on a copy whose hold buffers are swapped to a larger buffer
check-hold-buffers-bad: $$(DB)
	@mkdir -p $(LOGS)
	DB=$(DB) OUT=$(BUILD)/hold_buffers_bad.odb $(OPENROAD) tests/cases/hold_buffers_bad.tcl > $(LOGS)/hold_buffers_bad.log 2>&1
	@if DB=$(BUILD)/hold_buffers_bad.odb LIMIT_PCT=$(HOLD_LIMIT) $(OPENROAD) scripts/hold_buffers.tcl \
	    > $(LOGS)/check_hold_buffers_bad.log 2>&1; then \
	  echo "check-hold-buffers-bad: the check passed hold buffers over $(HOLD_LIMIT)% of the area"; exit 1; \
	fi
	@grep -m 1 '^FAIL hold buffers take' $(LOGS)/check_hold_buffers_bad.log \
	  || { echo "check-hold-buffers-bad: the check failed for another reason"; tail -n 3 $(LOGS)/check_hold_buffers_bad.log; exit 1; }
	DB=$(DB) OUT=$(BUILD)/hold_buffers_eco_bad.odb $(OPENROAD) tests/cases/hold_buffers_eco_bad.tcl \
	  > $(LOGS)/hold_buffers_eco_bad.log 2>&1
	@if DB=$(BUILD)/hold_buffers_eco_bad.odb LIMIT_PCT=$(HOLD_LIMIT) $(OPENROAD) scripts/hold_buffers.tcl \
	    > $(LOGS)/check_hold_buffers_eco_bad.log 2>&1; then \
	  echo "check-hold-buffers-bad: the check passed buffers named hold_<prefix>_<n> over $(HOLD_LIMIT)% of the area"; exit 1; \
	fi
	@grep -m 1 '^FAIL hold buffers take' $(LOGS)/check_hold_buffers_eco_bad.log \
	  || { echo "check-hold-buffers-bad: the check failed for another reason"; tail -n 3 $(LOGS)/check_hold_buffers_eco_bad.log; exit 1; }
	@echo "check-hold-buffers-bad: the check failed on both bad inputs, as it must"

# B0 change on the final A0 database (eco/), into build/edec_b0
# The B0 constraints are written from A0's by eco/constraints/b0_sdc.tcl and committed with it.
B0_BUILD := build/edec_b0
.PRECIOUS: $(B0_BUILD)/final.odb
B0_START ?= $(BUILD)/final.odb
B0_SDC := eco/constraints/func.sdc eco/constraints/scan_shift.sdc
B0_ENV := BUILD_DIR=$(B0_BUILD) A0=$(BUILD)
B0_LOGS := $(B0_BUILD)/logs
.PHONY: b0 b0-reports

b0: $(B0_BUILD)/final.gds b0-reports check-b0

eco/constraints/%.sdc: constraints/%.sdc eco/constraints/b0_sdc.tcl
	tclsh eco/constraints/b0_sdc.tcl $< $@

$(B0_BUILD)/b0.stamp: eco/b0_shift.tcl eco/b0.tcl eco/b0_finish.tcl eco/b0_settings.tcl flow/eco_route.tcl flow/eco_reroute.tcl flow/eco_full_route.tcl \
  flow/eco_zone.tcl flow/route_swap.tcl flow/eco_marker_route.tcl \
  flow/eco_round.tcl flow/extract.tcl $(SETTINGS) $(B0_SDC) $(BUILD)/final.odb FORCE
	$(call stamp,openroad -version; echo rounds $(B0_ROUNDS))

# A round of the change: hold repair in shift mode at FF, TT and SS, one session each; transition, setup and hold
# repair in the functional mode; then the whole detailed route again with the clock wires kept
# (flow/eco_full_route.tcl), and if it leaves violations, up to three rounds that route the nets at its markers
# again with every other wire held (flow/eco_marker_route.tcl); or with ECO_ROUTE=zone the incremental route's first
# round and its zone rounds over the new routes (flow/eco_zone.tcl) and, with ECO_CHECK=1, further rounds of
# routing, each in a session of its own.
# Arguments: round, database it starts from.
define b0_round
	$(B0_ENV) ROUND=$(1) CORNER=FF FIRST=1 FROM=$(2) TO=shift_ff $(OPENROAD) eco/b0_shift.tcl 2>&1 \
	  | tee $(B0_LOGS)/b0_shift_$(1)_ff.log | { grep -E '^b0_shift|^worst|RSZ-00(32|62|64)|ERROR|Error' || true; }
	$(B0_ENV) ROUND=$(1) CORNER=TT FROM=$(B0_BUILD)/shift_ff.odb TO=shift_tt $(OPENROAD) eco/b0_shift.tcl 2>&1 \
	  | tee $(B0_LOGS)/b0_shift_$(1)_tt.log | { grep -E '^b0_shift|^worst|RSZ-00(32|62|64)|ERROR|Error' || true; }
	$(B0_ENV) ROUND=$(1) CORNER=SS FROM=$(B0_BUILD)/shift_tt.odb TO=shift $(OPENROAD) eco/b0_shift.tcl 2>&1 \
	  | tee $(B0_LOGS)/b0_shift_$(1)_ss.log | { grep -E '^b0_shift|^worst|RSZ-00(32|62|64)|ERROR|Error' || true; }
	$(B0_ENV) ROUND=$(1) FROM=shift $(OPENROAD) eco/b0.tcl 2>&1 | tee $(B0_LOGS)/b0_$(1).log \
	  | { grep -E '^(b0|b0_round$(1)|FAIL):|^worst|RSZ-00(32|34|62|64)|DRT-0199|ERROR|Error' || true; }
	$(if $(filter full,$(ECO_ROUTE)),BUILD_DIR=$(B0_BUILD) FROM=round$(1) PREFIX=b0_round$(1) $(OPENROAD) \
	  flow/eco_full_route.tcl 2>&1 | tee $(B0_LOGS)/b0_$(1)_route.log | { grep -E '^b0_round|DRT-0199|ERROR|Error' || true; }; \
	for marker in 1 2 3; do [ "$$(cat $(B0_BUILD)/reports/b0_round$(1)_left.txt)" = 0 ] && break; \
	  BUILD_DIR=$(B0_BUILD) FROM=round$(1) PREFIX=b0_round$(1) ROUND=$$marker $(OPENROAD) flow/eco_marker_route.tcl 2>&1 \
	    | tee $(B0_LOGS)/b0_$(1)_marker$$marker.log | { grep -E '^b0_round|ERROR|Error' || true; }; done,\
	BUILD_DIR=$(B0_BUILD) FROM=round$(1) PREFIX=b0_round$(1) ROUND=1 $(OPENROAD) flow/eco_zone.tcl 2>&1 \
	  | tee $(B0_LOGS)/b0_$(1)_zone.log)
	[ "$(ECO_ROUTE)" = full ] || { [ "$(ECO_CHECK)" != 1 ] && [ "$$(cat $(B0_BUILD)/reports/b0_round$(1)_left.txt)" = 0 ]; } \
	  || BUILD_DIR=$(B0_BUILD) FROM=round$(1) PREFIX=b0_round$(1) ROUND=6 $(OPENROAD) flow/eco_reroute.tcl 2>&1 \
	    | tee $(B0_LOGS)/b0_$(1)_routes.log | { grep -E '^b0_round|DRT-0199|ERROR|Error' || true; }
	@left=$$(cat $(B0_BUILD)/reports/b0_round$(1)_left.txt); [ "$$left" = 0 ] \
	  || { echo "b0: round $(1) left $$left nets or routing violations after its last route"; exit 1; }
endef

# B0_ROUNDS=1 (the default) is one round and its route; B0_ROUNDS=2 adds a second round, which repairs on the
# first one's extraction what the first one's estimates missed, and a second whole route. The threshold swaps of
# flow/route_swap.tcl then mend, on the last round's own extraction, what its route moved. One round keeps a clean
# release run of A0 and B0 near 4.5 hours on the build machine; each whole route of B0 took 69 to 82 min in the
# tenth pass (runs/b0_eco.rst, runs/tenth_pass.rst).
B0_ROUNDS ?= 1
ifeq ($(filter $(B0_ROUNDS),1 2),)
$(error B0_ROUNDS must be 1 or 2, not $(B0_ROUNDS))
endif
$(B0_BUILD)/final.odb: $(B0_BUILD)/b0.stamp
	@mkdir -p $(B0_LOGS); echo "$$(date +%s) start b0" >> $(LOGS)/stage_times.txt; mv $< $<.held
	$(call b0_round,1,$(BUILD)/final.odb)
	BUILD_DIR=$(B0_BUILD) FROM=round1 $(OPENROAD) flow/extract.tcl > $(B0_LOGS)/extract_round1.log 2>&1 \
	  || { tail -n 5 $(B0_LOGS)/extract_round1.log; exit 1; }
ifeq ($(B0_ROUNDS),2)
	$(call b0_round,2,$(B0_BUILD)/round1.odb)
	BUILD_DIR=$(B0_BUILD) FROM=round2 $(OPENROAD) flow/extract.tcl > $(B0_LOGS)/extract_round2.log 2>&1 \
	  || { tail -n 5 $(B0_LOGS)/extract_round2.log; exit 1; }
endif
	BUILD_DIR=$(B0_BUILD) FROM=round$(B0_ROUNDS) SDC=eco/constraints/func.sdc $(OPENROAD) flow/route_swap.tcl 2>&1 \
	  | tee $(B0_LOGS)/b0_swap.log | { grep -E '^route_swap:|^worst|ERROR|Error' || true; }
	BUILD_DIR=$(B0_BUILD) ROUND=$(B0_ROUNDS) $(OPENROAD) eco/b0_finish.tcl 2>&1 | tee $(B0_LOGS)/b0_finish.log \
	  | { grep -E 'DPL-|ERROR|Error' || true; }
	@mv $<.held $<; echo "$$(date +%s) end b0" >> $(LOGS)/stage_times.txt

$(B0_BUILD)/final.def $(B0_BUILD)/final.v $(B0_BUILD)/final_logic.v $(B0_BUILD)/final.spef: $(B0_BUILD)/final.odb
	@test -f $@

$(B0_BUILD)/gds.stamp: flow/stream.py $(B0_BUILD)/final.odb FORCE
	$(call stamp,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(B0_BUILD)/final.gds: $(B0_BUILD)/gds.stamp
	$(PYTHON_EXE) flow/stream.py $(B0_BUILD)/final.def $@ 2>&1 | tee $(B0_LOGS)/stream.log

# Timing in B0's constraints, of A0's layout before the change (stage a0) and of B0's after it (stage final)
b0-reports: $(B0_BUILD)/final.odb $(B0_SDC)
	ln -sfn $(abspath $(BUILD)/final.odb) $(B0_BUILD)/a0.odb
	for mode in func scan_shift; do \
	  for stage in a0 final; do \
	    spef=$$([ $$stage = a0 ] && echo $(BUILD)/final.spef || echo $(B0_BUILD)/final.spef); \
	    BUILD_DIR=$(B0_BUILD) SDC_DIR=eco/constraints MODE=$$mode STAGE=$$stage SPEF=$$spef $(OPENROAD) flow/report.tcl 2>&1 \
	      | tee $(B0_LOGS)/report_$${stage}_$$mode.log | { grep -E '^(check_setup|ss|ff|  )|ERROR|Error' || true; } || exit 1; \
	  done; \
	done

# B0 checks: its limits against the locked A0 limits, and its macros and power grid against the ECO's start
.PHONY: b0-limits check-b0-limits check-b0-limits-bad check-frozen-layout check-frozen-layout-bad check-b0

b0-limits:
	python3 scripts/b0_limits.py

check-b0-limits:
	python3 scripts/b0_limits.py --check

# The comparison must fail on a copy of the B0 limits with one A0 limit raised
check-b0-limits-bad:
	@mkdir -p $(LOGS)
	sed -f tests/cases/b0_limits_bad.sed signoff/edec_b0.limits.toml > $(BUILD)/b0_limits_bad.toml
	@if python3 scripts/b0_limits.py --check --out $(BUILD)/b0_limits_bad.toml > $(LOGS)/b0_limits_bad.log 2>&1; then \
	  echo "check-b0-limits-bad: the comparison passed a raised limit"; exit 1; \
	fi
	@grep -m 1 'ir_drop_pct' $(LOGS)/b0_limits_bad.log || { echo "check-b0-limits-bad: no failure for ir_drop_pct"; exit 1; }
	@echo "check-b0-limits-bad: the comparison failed, as it must"

check-frozen-layout: $(B0_START) $(B0_BUILD)/final.odb
	START=$(B0_START) DB=$(B0_BUILD)/final.odb OUT=$(B0_BUILD)/reports/frozen_layout.rpt $(OPENROAD) scripts/frozen_layout.tcl

# The comparison must fail on a copy of the start with a macro moved and an M9 strap taken out, and name both
check-frozen-layout-bad: $(B0_START)
	@mkdir -p $(LOGS)
	DB=$(B0_START) OUT=$(BUILD)/frozen_layout_bad.odb $(OPENROAD) tests/cases/frozen_layout_bad.tcl > $(LOGS)/frozen_layout_bad.log 2>&1
	@if START=$(B0_START) DB=$(BUILD)/frozen_layout_bad.odb $(OPENROAD) scripts/frozen_layout.tcl \
	    > $(LOGS)/check_frozen_layout_bad.log 2>&1; then \
	  echo "check-frozen-layout-bad: the comparison passed a moved macro and a missing strap"; exit 1; \
	fi
	@for item in 'FAIL macros' 'FAIL power grid'; do \
	  grep -m 1 "^$$item" $(LOGS)/check_frozen_layout_bad.log || { echo "check-frozen-layout-bad: no $$item"; exit 1; }; \
	done
	@echo "check-frozen-layout-bad: the comparison failed on both, as it must"


# B0's own checks, each with its failing input; hold buffers of A0 and B0 together against 10%
check-b0: $(B0_BUILD)/final.odb
	$(MAKE) --no-print-directory check-hold-buffers DB=$(B0_BUILD)/final.odb HOLD_REPORT=$(B0_BUILD)/reports/hold_buffers.rpt
	$(MAKE) --no-print-directory check-hold-buffers-bad DB=$(B0_BUILD)/final.odb
	$(MAKE) --no-print-directory check-frozen-layout check-frozen-layout-bad check-b0-limits check-b0-limits-bad

sim-xprop: $$(NETLIST) $(SIM_MODELS)
	python3 scripts/sim_xprop.py --netlist $(NETLIST) --work $(SIM)/xprop --models $(SIM_MODELS)

sim-xprop-rtl: tb/icg_cells.v $(MACRO_MODELS)
	python3 scripts/sim_xprop.py --rtl --work $(SIM)/xprop_rtl --models $^

# The START trials again with synchronizers whose first stage resolves late. Its top forces flops inside the
# design, which the sign-off bench may not do, so it runs here.
sim-late-sync: tb/kit_cells.sv $(MACRO_MODELS)
	python3 scripts/sim_late_sync.py --work $(SIM)/late_sync --models $^

# The check must find unknown control outputs when either reset is never asserted
sim-xprop-bad: $$(NETLIST) $(SIM_MODELS)
	@mkdir -p $(LOGS)
	@for reset in core fabric; do \
	  log=$(LOGS)/sim_xprop_no_$${reset}_reset.log; \
	  if python3 scripts/sim_xprop.py --netlist $(NETLIST) --work $(SIM)/xprop_no_$${reset}_reset \
	      --models $(SIM_MODELS) --case tests/cases/xprop_no_$${reset}_reset.args > $$log 2>&1; then \
	    echo "sim-xprop-bad: the check passed without the $$reset reset"; exit 1; \
	  fi; \
	  grep -m 1 -E '^FAIL .* on (clk|ahb_hclk):' $$log || { echo "sim-xprop-bad: no unknown output in $$log"; exit 1; }; \
	  echo "sim-xprop-bad: the check failed without the $$reset reset, as it must"; \
	done

sim-scan: $$(NETLIST) $(RECORD) $(SIM_MODELS)
	python3 scripts/sim_scan.py --netlist $(NETLIST) --record $(RECORD) --work $(SIM)/scan --models $(SIM_MODELS)

# The simulation must fail on two swapped chains and on a cut chain
sim-scan-bad: $$(NETLIST) $(RECORD) $(SIM_MODELS)
	@mkdir -p $(LOGS)
	@for fault in swap cut; do \
	  log=$(LOGS)/sim_scan_$$fault.log; \
	  python3 tests/cases/scan_faults.py $$fault $(NETLIST) $(SIM)/scan_$$fault.v || exit 1; \
	  if python3 scripts/sim_scan.py --netlist $(SIM)/scan_$$fault.v --record $(RECORD) --work $(SIM)/scan_$$fault \
	      --models $(SIM_MODELS) > $$log 2>&1; then \
	    echo "sim-scan-bad: the check passed a netlist with a $$fault fault"; exit 1; \
	  fi; \
	  grep -E '^FAIL chain' $$log | head -n 4; \
	  grep -q -E '^FAIL chain [0-9]+: scan_out is' $$log || { echo "sim-scan-bad: the simulation passed the $$fault fault"; exit 1; }; \
	  echo "sim-scan-bad: the check failed on the $$fault fault, as it must"; \
	done

# Sign-off: the layout to GDS with the flow's reports, the project's own checks on the final database and
# netlist, each with its failing input, then the whole sign-off run. Every own check runs even if one fails; the
# list of results is in reports/own_checks.txt, and the target fails if any failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures, after a change that moves them
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-layout check-layout-bad check-hold-buffers check-hold-buffers-bad sim-xprop sim-xprop-bad sim-scan \
  sim-scan-bad
.PHONY: signoff signoff-a0 signoff-b0
# Both revisions: A0 from the RTL, then the B0 change on A0's final database, each with its own checks and its
# whole sign-off run. B0 needs A0's final database, not its sign-off, so with make -j2 A0's checks and sign-off run
# beside the B0 change. A failed own check or sign-off run of A0 does not stop B0; make fails at the end if an own
# check failed or a sign-off run ended with a failure (its exit code, kept in reports/signoff_exit.txt).
signoff: signoff-a0 signoff-b0
	@! grep -q '^FAIL' $(BUILD)/reports/own_checks.txt $(B0_BUILD)/reports/own_checks.txt
	@for file in $(BUILD)/reports/signoff_exit.txt $(B0_BUILD)/reports/signoff_exit.txt; do \
	  [ "$$(cat $$file)" = 0 ] || { echo "signoff: $$file holds $$(cat $$file), not 0"; exit 1; }; \
	done

signoff-a0: $(BUILD)/final.gds $(BUILD)/final.v reports clock-reports
	$(call stage_start)
	@rm -f $(BUILD)/reports/own_checks.txt
	@for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check NETLIST=$(BUILD)/final.v; then \
	    echo "PASS $$check" >> $(BUILD)/reports/own_checks.txt; \
	  else \
	    echo "FAIL $$check" >> $(BUILD)/reports/own_checks.txt; \
	  fi; \
	done
	cat $(BUILD)/reports/own_checks.txt
	signoff run signoff/edec.toml -j 8 --out build/signoff/edec $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log; \
	  echo $$? > $(BUILD)/reports/signoff_exit.txt
	$(call stage_end)

# B0's own checks run on its final database and netlist: the layout check, hold buffers of A0 and B0 together,
# the frozen macros and grid, B0's limits against the locked ones, and the four-state and scan-shift simulations
B0_OWN_CHECKS := check-layout check-hold-buffers check-hold-buffers-bad check-frozen-layout check-frozen-layout-bad \
  check-b0-limits check-b0-limits-bad sim-xprop sim-scan
signoff-b0: $(B0_BUILD)/final.gds $(B0_BUILD)/final.v b0-reports
	$(call stage_start)
	@rm -f $(B0_BUILD)/reports/own_checks.txt
	@for check in $(B0_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check DB=$(B0_BUILD)/final.odb NETLIST=$(B0_BUILD)/final.v \
	      HOLD_REPORT=$(B0_BUILD)/reports/hold_buffers.rpt; then \
	    echo "PASS $$check" >> $(B0_BUILD)/reports/own_checks.txt; \
	  else \
	    echo "FAIL $$check" >> $(B0_BUILD)/reports/own_checks.txt; \
	  fi; \
	done
	cat $(B0_BUILD)/reports/own_checks.txt
	signoff run signoff/edec_b0.toml -j 8 --out build/signoff/edec_b0 $(SIGNOFF_FLAGS) 2>&1 | tee $(B0_LOGS)/signoff.log; \
	  echo $$? > $(B0_BUILD)/reports/signoff_exit.txt
	$(call stage_end)

# The release bars of both revisions, on the databases that make signoff built and signed off; nothing may be open.
# Each revision's release run follows its own sign-off run, so with make -j3 signoff release, A0's runs beside the
# B0 change.
.PHONY: release release-a0 release-b0
release: release-a0 release-b0
release-a0: $(if $(filter signoff,$(MAKECMDGOALS)),signoff-a0)
	signoff run signoff/edec.toml --release -j 8 --out build/signoff/edec_release 2>&1 | tee $(LOGS)/signoff_release.log
release-b0: $(if $(filter signoff,$(MAKECMDGOALS)),signoff-b0)
	signoff run signoff/edec_b0.toml --release -j 8 --out build/signoff/edec_b0_release 2>&1 \
	  | tee $(B0_LOGS)/signoff_release.log

# Hand-off views
# make views writes A0's views to build/views/a0, and B0's to build/views/b0 once build/edec_b0 holds its final
# database, by the same rules. Each revision's timing reports come from its whole sign-off run, which must have
# run first.
VIEWS := build/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func scan_shift
.PHONY: views views-a0 views-b0
views: views-a0 $(if $(wildcard $(B0_BUILD)/final.odb),views-b0)

# Arguments: revision, build folder, SDC folder, sign-off output folder
define view_rules
views-$(1): $(addprefix $(VIEWS)/$(1)/,edec.gds edec.spef edec.lef edec.v edec_physical.v \
  $(foreach mode,$(VIEW_MODES),edec_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),edec_$(corner).lib) timing/done)
	@ls -l $(VIEWS)/$(1)

$(VIEWS)/$(1)/edec.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/edec.spef: $(2)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/edec.lef $(VIEWS)/$(1)/edec.v $(VIEWS)/$(1)/edec_physical.v &: $(2)/final.odb flow/views_physical.tcl
	@mkdir -p $(VIEWS)/$(1)/logs
	DB=$(2)/final.odb OUT_DIR=$(VIEWS)/$(1) $(OPENROAD) flow/views_physical.tcl > $(VIEWS)/$(1)/logs/physical.log 2>&1 \
	  || { tail -n 5 $(VIEWS)/$(1)/logs/physical.log; exit 1; }

$(VIEWS)/$(1)/edec_func.sdc $(VIEWS)/$(1)/work/edec_func_model.sdc &: $(2)/final.odb $(2)/final.spef $(3)/func.sdc \
  flow/views_sdc.tcl
	@mkdir -p $(VIEWS)/$(1)/logs $(VIEWS)/$(1)/work
	DB=$(2)/final.odb SPEF=$(2)/final.spef SDC=$(3)/func.sdc OUT=$(VIEWS)/$(1)/edec_func.sdc \
	  MODEL=$(VIEWS)/$(1)/work/edec_func_model.sdc $(OPENROAD) flow/views_sdc.tcl > $(VIEWS)/$(1)/logs/sdc_func.log 2>&1 \
	  || { tail -n 5 $(VIEWS)/$(1)/logs/sdc_func.log; exit 1; }
	@grep '^views_sdc:' $(VIEWS)/$(1)/logs/sdc_func.log

$(VIEWS)/$(1)/edec_scan_shift.sdc: $(2)/final.odb $(2)/final.spef $(3)/scan_shift.sdc flow/views_sdc.tcl
	@mkdir -p $(VIEWS)/$(1)/logs
	DB=$(2)/final.odb SPEF=$(2)/final.spef SDC=$(3)/scan_shift.sdc OUT=$$@ $(OPENROAD) flow/views_sdc.tcl \
	  > $(VIEWS)/$(1)/logs/sdc_scan_shift.log 2>&1 || { tail -n 5 $(VIEWS)/$(1)/logs/sdc_scan_shift.log; exit 1; }
	@grep '^views_sdc:' $(VIEWS)/$(1)/logs/sdc_scan_shift.log

# One session for each corner
$(VIEWS)/$(1)/edec_%.lib: $(2)/final.odb $(2)/final.spef $(VIEWS)/$(1)/work/edec_func_model.sdc flow/views_liberty.tcl
	@mkdir -p $(VIEWS)/$(1)/logs
	DB=$(2)/final.odb SPEF=$(2)/final.spef SDC=$(VIEWS)/$(1)/work/edec_func_model.sdc CORNER=$$* OUT=$$@ \
	  $(OPENROAD) flow/views_liberty.tcl > $(VIEWS)/$(1)/logs/liberty_$$*.log 2>&1 \
	  || { tail -n 5 $(VIEWS)/$(1)/logs/liberty_$$*.log; exit 1; }

$(VIEWS)/$(1)/timing/done: $(4)/report.json
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  mkdir -p $(VIEWS)/$(1)/timing/$$$$mode/$$$$corner; \
	  cp $(4)/timing/$$$$mode/$$$$corner/*.rpt $(VIEWS)/$(1)/timing/$$$$mode/$$$$corner/ || exit 1; \
	  test -s $(VIEWS)/$(1)/timing/$$$$mode/$$$$corner/setup.rpt -a -s $(VIEWS)/$(1)/timing/$$$$mode/$$$$corner/hold.rpt \
	    || { echo "views: no setup or hold report for $$$$mode at $$$$corner in $(4)"; exit 1; }; \
	done; done
	cp $(4)/report.json $(VIEWS)/$(1)/timing/signoff_report.json
	touch $$@
endef

$(eval $(call view_rules,a0,$(BUILD),constraints,build/signoff/edec))
$(eval $(call view_rules,b0,$(B0_BUILD),eco/constraints,build/signoff/edec_b0))

$(addprefix build/signoff/,edec/report.json edec_b0/report.json):
	@echo "views: $@ is missing; the revision's whole sign-off run (make signoff) writes it"; exit 1

# Generated tables of the integration notes, from A0's final database and Liberty views. DOC_COMMIT names the
# commit that the database was built from.
DOC_COMMIT ?= $(shell git rev-parse --short HEAD)
.PHONY: integration-tables
integration-tables: $(BUILD)/final.odb $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/a0/edec_$(corner).lib)
	DB=$(BUILD)/final.odb OUT=doc/integration_pins.rst COMMIT=$(DOC_COMMIT) $(OPENROAD) scripts/pin_tables.tcl \
	  | grep '^pin_tables:'
	python3 scripts/boundary_table.py --views $(VIEWS)/a0 --commit $(DOC_COMMIT) --out doc/integration_boundary.rst

# B0's boundary table, from B0's Liberty views; DOC_COMMIT names the commit that B0's database was built from
.PHONY: integration-tables-b0
integration-tables-b0: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/b0/edec_$(corner).lib)
	python3 scripts/boundary_table.py --views $(VIEWS)/b0 --commit $(DOC_COMMIT) --out doc/integration_boundary_b0.rst

# The README's layout pictures: placed cells from the placed and final DEF, and routing from the GDS
picture: $(BUILD)/placed.odb $(BUILD)/final.def $(BUILD)/final.gds
	echo "read_db $<; write_def $(BUILD)/placed.def" > $(BUILD)/write_def.tcl
	$(OPENROAD) $(BUILD)/write_def.tcl > $(LOGS)/write_def.log 2>&1
	python3 scripts/layout_picture.py $(BUILD)/placed.def doc/layout_placed.png
	python3 scripts/layout_picture.py $(BUILD)/final.def doc/layout_final.png
	$(PYTHON_EXE) scripts/layout_routed.py $(BUILD)/final.gds doc/layout_routed.png

clean:
	rm -rf $(BUILD)

FORCE:
