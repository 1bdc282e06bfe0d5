# elaeagnus-brg build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
export NUM_THREADS

# The detailed router scales with threads where the other stages barely
# do. Both counts are fixed, since a stage repeats exactly only at the
# thread count that it ran with.
ROUTE_THREADS ?= 14

BUILD := build
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
OPENROAD := openroad -threads $(NUM_THREADS) -exit
ROUTER := openroad -threads $(ROUTE_THREADS) -exit
CONFIG := signoff/elaeagnus_brg.toml

RTL_FILES ?= rtl/brg_pkg.sv $(filter-out rtl/brg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

SETTINGS := flow/settings.tcl
COMMON := $(SETTINGS) flow/common.tcl
SDC := constraints/func.sdc constraints/shift.sdc
MACRO_VIEWS := $(FLOW)/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(FLOW)/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef \
	$(FLOW)/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
	$(FLOW)/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lib

.PHONY: all synth floorplan place place-ci report cts route eco gds views scan-shift four-state targets test-targets test-targets-sram signoff check-constraints check-floorplan \
	test-check-constraints test-check-floorplan test-scan-shift test-four-state test-targets-hold test-targets-utilization \
	test-targets-offsets test-targets-clock-slew early ci clean-flow FORCE

all: views

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/pdn.odb
place: $(FLOW)/detail_place.odb
place-ci: $(FLOW)/global_place.odb check-constraints check-floorplan
report: $(FLOW)/reports/timing_detail_place.txt $(FLOW)/reports/layout.png
cts: $(FLOW)/post_cts_shift.odb
route: $(FLOW)/antenna_route.odb
eco: $(FLOW)/eco_antenna.odb
gds: $(FLOW)/final.gds $(FLOW)/reports/final.png
views: $(FLOW)/final.gds $(FLOW)/elaeagnus_brg_ss.lib $(FLOW)/elaeagnus_brg_ff.lib

# A stage's stamp holds the hash of its inputs and is rewritten only when
# that hash changes, so a stage reruns on new content and never on new dates.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $@) inputs changed"; fi
endef

# Run one OpenROAD stage, keep its log, and show its own progress lines.
# A second argument runs it with another thread count.
define openroad_stage
	@echo "flow: $(1)"
	@$(or $(2),$(OPENROAD)) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -E '^(flow|floorplan|scan|pins|pdn|stitch|cts|report):' $(LOGS)/$(1).log || true
endef

# ---------------------------------------------------------------------------
# run-time macro views

$(STAMPS)/macros: flow/macro_views.py FORCE
	$(stamp)

$(MACRO_VIEWS) &: $(STAMPS)/macros
	python3 flow/macro_views.py $(FLOW)/macros

# ---------------------------------------------------------------------------
# synthesis

$(STAMPS)/synth: $(RTL_FILES) flow/synth.tcl flow/abc_delay.script $(SETTINGS) $(MACRO_VIEWS) FORCE
	$(stamp)

$(FLOW)/synth.v: $(STAMPS)/synth
	@echo "flow: synth"
	@yosys -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@grep -E '^synth:' $(LOGS)/synth.log

# ---------------------------------------------------------------------------
# floorplan, scan, pins and power grid

$(STAMPS)/floorplan: flow/floorplan.tcl $(COMMON) constraints/func.sdc $(FLOW)/synth.v $(MACRO_VIEWS) FORCE
	$(stamp)

$(FLOW)/floorplan.odb: $(STAMPS)/floorplan
	$(call openroad_stage,floorplan)

$(STAMPS)/scan: flow/scan.tcl $(COMMON) $(FLOW)/floorplan.odb FORCE
	$(stamp)

$(FLOW)/scan.odb: $(STAMPS)/scan
	$(call openroad_stage,scan)

$(STAMPS)/pins: flow/pins.tcl $(COMMON) $(FLOW)/scan.odb FORCE
	$(stamp)

$(FLOW)/pins.odb: $(STAMPS)/pins
	$(call openroad_stage,pins)

$(STAMPS)/pdn: flow/pdn.tcl $(COMMON) $(FLOW)/pins.odb FORCE
	$(stamp)

$(FLOW)/pdn.odb: $(STAMPS)/pdn
	$(call openroad_stage,pdn)

# ---------------------------------------------------------------------------
# placement

$(STAMPS)/global_place: flow/global_place.tcl $(COMMON) constraints/func.sdc $(FLOW)/pdn.odb FORCE
	$(stamp)

$(FLOW)/global_place.odb: $(STAMPS)/global_place
	$(call openroad_stage,global_place)

$(STAMPS)/stitch: flow/stitch.tcl $(COMMON) constraints/func.sdc $(FLOW)/global_place.odb FORCE
	$(stamp)

$(FLOW)/stitch.odb: $(STAMPS)/stitch
	$(call openroad_stage,stitch)

$(STAMPS)/resize: flow/resize.tcl $(COMMON) constraints/func.sdc $(FLOW)/stitch.odb FORCE
	$(stamp)

$(FLOW)/resize.odb: $(STAMPS)/resize
	$(call openroad_stage,resize)

$(STAMPS)/detail_place: flow/detail_place.tcl flow/legalize.tcl $(COMMON) $(FLOW)/resize.odb FORCE
	$(stamp)

$(FLOW)/detail_place.odb: $(STAMPS)/detail_place
	$(call openroad_stage,detail_place)

# ---------------------------------------------------------------------------
# clock trees, routing and the final views

$(STAMPS)/cts: flow/cts.tcl flow/legalize.tcl flow/clock_wire.tcl $(COMMON) constraints/func.sdc $(FLOW)/detail_place.odb FORCE
	$(stamp)

$(FLOW)/cts.odb: $(STAMPS)/cts
	$(call openroad_stage,cts)

$(STAMPS)/post_cts: flow/post_cts.tcl flow/legalize.tcl flow/clock_wire.tcl $(COMMON) constraints/func.sdc $(FLOW)/cts.odb FORCE
	$(stamp)

$(FLOW)/post_cts.odb: $(STAMPS)/post_cts
	$(call openroad_stage,post_cts)

$(STAMPS)/post_cts_hold: flow/hold.tcl flow/legalize.tcl flow/clock_wire.tcl $(COMMON) constraints/func.sdc $(FLOW)/post_cts.odb FORCE
	$(stamp)

$(FLOW)/post_cts_hold.odb: $(STAMPS)/post_cts_hold
	@echo "flow: hold at ss"
	@HOLD_CORNER=ss $(OPENROAD) flow/hold.tcl > $(LOGS)/hold_ss.log 2>&1 || { tail -30 $(LOGS)/hold_ss.log; exit 1; }
	@echo "flow: hold at ff"
	@HOLD_CORNER=ff $(OPENROAD) flow/hold.tcl > $(LOGS)/hold_ff.log 2>&1 || { tail -30 $(LOGS)/hold_ff.log; exit 1; }

$(STAMPS)/post_cts_shift: flow/post_cts.tcl flow/legalize.tcl flow/clock_wire.tcl $(COMMON) constraints/shift.sdc $(FLOW)/post_cts_hold.odb FORCE
	$(stamp)

$(FLOW)/post_cts_shift.odb: $(STAMPS)/post_cts_shift
	@echo "flow: post_cts in shift mode"
	@MODE=shift $(OPENROAD) flow/post_cts.tcl > $(LOGS)/post_cts_shift.log 2>&1 || { tail -30 $(LOGS)/post_cts_shift.log; exit 1; }

$(STAMPS)/global_route: flow/global_route.tcl flow/legalize.tcl flow/routing.tcl $(COMMON) constraints/func.sdc $(FLOW)/post_cts_shift.odb FORCE
	$(stamp)

$(FLOW)/global_route.odb: $(STAMPS)/global_route
	$(call openroad_stage,global_route)

$(STAMPS)/detail_route: flow/detail_route.tcl $(COMMON) $(FLOW)/global_route.odb FORCE
	$(stamp)

$(FLOW)/detail_route.odb: $(STAMPS)/detail_route
	$(call openroad_stage,detail_route,$(ROUTER))

$(STAMPS)/antenna_route: flow/antenna_route.tcl flow/reroute.tcl $(COMMON) $(FLOW)/detail_route.odb FORCE
	$(stamp)

$(FLOW)/antenna_route.odb: $(STAMPS)/antenna_route
	$(call openroad_stage,antenna_route)
	$(call reroute,antenna_route)

# Route the nets that a repair stripped, each attempt in a session of its
# own. An attempt that stops on a pin without access point strips the wires
# around that pin and leaves with status 3, and the next one starts again,
# at most eight in all, since each attempt finds the failing pins of one
# pass only (runs/route-s11.rst).
define reroute
	@for attempt in 1 2 3 4 5 6 7 8; do \
	  echo "flow: route $(1), attempt $$attempt"; \
	  STAGE=$(1) ATTEMPT=$$attempt $(ROUTER) flow/reroute.tcl > $(LOGS)/$(1)_route_$$attempt.log 2>&1; status=$$?; \
	  grep -E '^flow:' $(LOGS)/$(1)_route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -30 $(LOGS)/$(1)_route_$$attempt.log; exit 1; fi; \
	done; echo "flow: route $(1) stopped eight times without access point"; exit 1
endef

# Extract the routed checkpoint $(1) at each corner of $(2), one session a
# corner: max RC at ss, min RC at ff, nominal at nom.
define extract
	@for corner in $(2); do \
	  echo "flow: extract $(1) at $$corner"; \
	  CHECKPOINT=$(1) CORNER=$$corner $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_$(1)_$$corner.log 2>&1 \
	    || { tail -30 $(LOGS)/extract_$(1)_$$corner.log; exit 1; }; \
	  grep -E '^flow:' $(LOGS)/extract_$(1)_$$corner.log; \
	done
endef

# Repair setup at ss, hold in func at ss and at ff, and hold in shift at
# both corners, each on the routed wires extracted at its corners ($(3))
# and followed by an incremental route.
define eco_stage
	$(call extract,$(2),$(3))
	@echo "flow: eco $(1)"
	@ECO_STEP=$(1) $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_$(1).log 2>&1 || { tail -30 $(LOGS)/eco_$(1).log; exit 1; }
	@grep -E '^flow:' $(LOGS)/eco_$(1).log
	$(call reroute,eco_$(1))
endef

$(STAMPS)/eco_setup: flow/eco.tcl flow/reroute.tcl flow/extract.tcl flow/legalize.tcl $(COMMON) constraints/func.sdc $(FLOW)/antenna_route.odb FORCE
	$(stamp)

$(FLOW)/eco_setup.odb: $(STAMPS)/eco_setup
	$(call eco_stage,setup,antenna_route,ss)

$(STAMPS)/eco_hold_ss: flow/eco.tcl flow/reroute.tcl flow/extract.tcl flow/legalize.tcl $(COMMON) constraints/func.sdc $(FLOW)/eco_setup.odb FORCE
	$(stamp)

$(FLOW)/eco_hold_ss.odb: $(STAMPS)/eco_hold_ss
	$(call eco_stage,hold_ss,eco_setup,ss)

$(STAMPS)/eco_hold_ff: flow/eco.tcl flow/reroute.tcl flow/extract.tcl flow/legalize.tcl $(COMMON) constraints/func.sdc $(FLOW)/eco_hold_ss.odb FORCE
	$(stamp)

$(FLOW)/eco_hold_ff.odb: $(STAMPS)/eco_hold_ff
	$(call eco_stage,hold_ff,eco_hold_ss,ff)

$(STAMPS)/eco_hold_shift: flow/eco.tcl flow/reroute.tcl flow/extract.tcl flow/legalize.tcl $(COMMON) constraints/shift.sdc $(FLOW)/eco_hold_ff.odb FORCE
	$(stamp)

$(FLOW)/eco_hold_shift.odb: $(STAMPS)/eco_hold_shift
	$(call eco_stage,hold_shift,eco_hold_ff,ss ff)

# A last antenna round on the repaired wires
$(STAMPS)/eco_antenna: flow/antenna_route.tcl flow/reroute.tcl $(COMMON) $(FLOW)/eco_hold_shift.odb FORCE
	$(stamp)

$(FLOW)/eco_antenna.odb: $(STAMPS)/eco_antenna
	@echo "flow: eco_antenna"
	@STAGE=eco_antenna $(OPENROAD) flow/antenna_route.tcl > $(LOGS)/eco_antenna.log 2>&1 || { tail -30 $(LOGS)/eco_antenna.log; exit 1; }
	@grep -E '^flow:' $(LOGS)/eco_antenna.log
	$(call reroute,eco_antenna)

$(STAMPS)/final: flow/final.tcl flow/extract.tcl $(COMMON) $(FLOW)/eco_antenna.odb FORCE
	$(stamp)

$(FLOW)/final.odb: $(STAMPS)/final
	$(call openroad_stage,final)
	$(call extract,final,ss ff nom)

$(FLOW)/final.gds: flow/gds.py $(FLOW)/final.odb
	@echo "flow: gds"
	@klayout -zz -r flow/gds.py -rd flow_dir=$(FLOW) > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }
	@grep -E '^gds:' $(LOGS)/gds.log

$(FLOW)/reports/final.png: flow/images.py $(FLOW)/final.gds
	@echo "flow: routed picture"
	@klayout -zz -r flow/images.py -rd flow_dir=$(FLOW) -rd stage=final > $(LOGS)/final_image.log 2>&1 || { tail -30 $(LOGS)/final_image.log; exit 1; }
	@grep -E '^images:' $(LOGS)/final_image.log

# Hand-off timing views, one corner a session on its own SPEF, beside the
# final netlist, nominal SPEF, LEF and GDS.
$(FLOW)/elaeagnus_brg_%.lib: flow/views.tcl $(COMMON) constraints/func.sdc $(FLOW)/final.odb
	@echo "flow: timing view at $*"
	@CORNERS=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -30 $(LOGS)/views_$*.log; exit 1; }

# ---------------------------------------------------------------------------
# the project's own sign-off scripts, on the final netlist and database

scan-shift:
	python3 scripts/scan_shift.py --netlist $(FLOW)/final.v --chains $(FLOW)/reports/chains.txt \
	  --work $(BUILD)/scan_shift --figures $(FLOW)/reports/scan_shift.txt

four-state:
	python3 scripts/four_state.py --netlist $(FLOW)/final.v --work $(BUILD)/four_state \
	  --figures $(FLOW)/reports/four_state.txt

targets:
	python3 scripts/targets.py --flow-dir $(FLOW) --threads $(NUM_THREADS)

# Build a bad database with the case script $(1), run the targets on it
# and expect them to fail; the caller then greps log $(2) for the misses.
define targets_must_fail
	@echo "flow: targets on $(1), expected to fail"
	@$(OPENROAD) $(1) > $(LOGS)/$(2)_case.log 2>&1 || { tail -30 $(LOGS)/$(2)_case.log; exit 1; }
	$(call targets_fail,$(FLOW)/$(basename $(notdir $(1))).odb,$(2))
endef

# Run the targets on database $(1) with the arguments $(3), logging to $(2),
# and fail if they pass.
define targets_fail
	@if python3 scripts/targets.py --flow-dir $(FLOW) --database $(1) --threads $(NUM_THREADS) \
	    --reports $(FLOW)/$(2) --pending $(FLOW)/$(2)/pending $(3) > $(LOGS)/$(2).log 2>&1; then \
	  cat $(LOGS)/$(2).log; echo "flow: targets passed a bad input"; exit 1; \
	fi
endef

# The targets must fail on a clock tree with one core_clk leaf slowed by a
# chain of delay cells.
test-targets:
	$(call targets_must_fail,tests/cases/slow_clock_leaf.tcl,test_targets)
	@grep -E '^skew_func_core_clk_ss .*FAIL$$' $(LOGS)/test_targets.log
	@grep -E '^insertion_func_core_clk_max_ss .*FAIL$$' $(LOGS)/test_targets.log
	@echo "flow: targets failed as expected"

# The targets must fail on a tree with one SRAM's read clock taken from
# above its leaf, early against its capture registers.
test-targets-sram:
	$(call targets_must_fail,tests/cases/early_sram_clock.tcl,test_targets_sram)
	@grep -E '^sram_capture_lead_ss .*FAIL .*u_buffer\.u_b0s0\.u_macro/clk1' $(LOGS)/test_targets_sram.log
	@grep -E '^sram_capture_lead_ff .*FAIL .*u_buffer\.u_b0s0\.u_macro/clk1' $(LOGS)/test_targets_sram.log
	@echo "flow: targets failed as expected"

# The targets must fail on a tree padded with hold buffers to 12% of the
# cell area.
test-targets-hold:
	$(call targets_must_fail,tests/cases/hold_heavy.tcl,test_targets_hold)
	@grep -E '^hold_buffer_share .*FAIL$$' $(LOGS)/test_targets_hold.log
	@echo "flow: targets failed as expected"

# The targets must fail on a core cut by a quarter.
test-targets-utilization:
	$(call targets_must_fail,tests/cases/shrunk_core.tcl,test_targets_utilization)
	@grep -E '^utilization .*FAIL$$' $(LOGS)/test_targets_utilization.log
	@echo "flow: targets failed as expected"

# The targets must fail on an offsets file that plans a register 1.8 ns
# early.
test-targets-offsets:
	@echo "flow: targets with tests/cases/wide_offsets.tcl, expected to fail"
	$(call targets_fail,$(FLOW)/cts.odb,test_targets_offsets,--offsets tests/cases/wide_offsets.tcl)
	@grep -E '^offset_planned_func_u_spi4_rx\.u_decode\.port_word\[67\]/CLK .*FAIL$$' $(LOGS)/test_targets_offsets.log
	@echo "flow: targets failed as expected"

# The targets must fail on functional constraints that limit every clock
# transition to 0.05 ns.
test-targets-clock-slew:
	@echo "flow: targets with tests/cases/clock_slew_func.sdc, expected to fail"
	$(call targets_fail,$(FLOW)/cts.odb,test_targets_clock_slew,--func-sdc tests/cases/clock_slew_func.sdc)
	@grep -E '^clock_slew_func_core_clk_ss .*FAIL$$' $(LOGS)/test_targets_clock_slew.log
	@grep -E '^clock_slew_func_core_clk_ff .*FAIL$$' $(LOGS)/test_targets_clock_slew.log
	@echo "flow: targets failed as expected"

# The scan shift simulation must fail on chains 0 and 1 when their heads
# take each other's scan input.
CASE_NETLIST ?= $(FLOW)/final.v
test-scan-shift:
	@echo "flow: scan shift with tests/cases/swap_scan_heads.py, expected to fail"
	@mkdir -p $(BUILD)/test_scan_shift
	@python3 tests/cases/swap_scan_heads.py $(CASE_NETLIST) $(BUILD)/test_scan_shift/swapped.v
	@if python3 scripts/scan_shift.py --netlist $(BUILD)/test_scan_shift/swapped.v --chains $(FLOW)/reports/chains.txt \
	    --work $(BUILD)/test_scan_shift --figures $(BUILD)/test_scan_shift/figures.txt > $(LOGS)/test_scan_shift.log 2>&1; then \
	  cat $(LOGS)/test_scan_shift.log; echo "flow: scan_shift passed a bad input"; exit 1; \
	fi
	@grep -E '^scan_shift: chain 0: .*FAIL$$' $(LOGS)/test_scan_shift.log
	@grep -E '^scan_shift: chain 1: .*FAIL$$' $(LOGS)/test_scan_shift.log
	@echo "flow: scan_shift failed as expected"

# The four-state reset simulation must fail on ilk_tx_valid when its flop
# loses its reset.
test-four-state:
	@echo "flow: four-state reset with tests/cases/cut_output_reset.py, expected to fail"
	@mkdir -p $(BUILD)/test_four_state
	@python3 tests/cases/cut_output_reset.py $(CASE_NETLIST) $(BUILD)/test_four_state/cut.v
	@if python3 scripts/four_state.py --netlist $(BUILD)/test_four_state/cut.v --work $(BUILD)/test_four_state \
	    --figures $(BUILD)/test_four_state/figures.txt > $(LOGS)/test_four_state.log 2>&1; then \
	  cat $(LOGS)/test_four_state.log; echo "flow: four_state passed a bad input"; exit 1; \
	fi
	@grep -E '^four_state: ilk_tx_valid: X or Z in' $(LOGS)/test_four_state.log
	@grep -E '^four_state: FAIL, unknown after reset: .*ilk_tx_valid' $(LOGS)/test_four_state.log
	@echo "flow: four_state failed as expected"

# Run every own script, each failing case and the sign-off command, each
# whatever the others gave, and fail if any failed. The sign-off run writes
# its figures to runs/signoff.csv, which is committed with the layout.
SIGNOFF_SCRIPTS := scan-shift four-state targets test-scan-shift test-four-state test-targets test-targets-sram \
	test-targets-hold test-targets-utilization test-targets-offsets test-targets-clock-slew
signoff: $(FLOW)/final.gds
	@status=0; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || status=1; \
	done; \
	signoff run $(CONFIG) -j $(NUM_THREADS) --record || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# reports

$(STAMPS)/report: flow/report.tcl flow/routing.tcl flow/images.py $(COMMON) constraints/func.sdc $(FLOW)/detail_place.odb FORCE
	$(stamp)

$(FLOW)/reports/timing_detail_place.txt: $(STAMPS)/report
	$(call openroad_stage,report)

$(FLOW)/reports/layout.png: $(FLOW)/reports/timing_detail_place.txt
	@echo "flow: images"
	@klayout -zz -r flow/images.py -rd flow_dir=$(FLOW) > $(LOGS)/images.log 2>&1 || { tail -30 $(LOGS)/images.log; exit 1; }
	@grep -E '^images:' $(LOGS)/images.log

# ---------------------------------------------------------------------------
# checks

check-constraints: $(FLOW)/global_place.odb
	@for mode in func shift; do \
	  echo "flow: constraints of $$mode"; \
	  MODE=$$mode CHECKPOINT=global_place $(OPENROAD) flow/check_constraints.tcl > $(LOGS)/check_$$mode.log 2>&1 \
	    || { tail -30 $(LOGS)/check_$$mode.log; exit 1; }; \
	  grep -E '^flow:' $(LOGS)/check_$$mode.log; \
	done

check-floorplan: $(FLOW)/global_place.odb
	python3 scripts/check_floorplan.py --settings $(SETTINGS) \
	  --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/global_place.def

# The constraint check must fail when scan_en is left free in func.
test-check-constraints: $(FLOW)/global_place.odb
	@echo "flow: constraints of func with tests/cases/func_scan_free.sdc, expected to fail"
	@if MODE=func SDC=tests/cases/func_scan_free.sdc CHECKPOINT=global_place $(OPENROAD) flow/check_constraints.tcl \
	    > $(LOGS)/test_check_constraints.log 2>&1; then \
	  tail -5 $(LOGS)/test_check_constraints.log; echo "flow: check_constraints passed a bad input"; exit 1; \
	fi
	@grep -E 'scan enable pins are not held low' $(LOGS)/test_check_constraints.log
	@echo "flow: check_constraints failed as expected"

# The checker must fail on a port that the settings put on the south edge.
test-check-floorplan: $(FLOW)/global_place.odb
	@echo "flow: check_floorplan on tests/cases/south_pin_settings.tcl, expected to fail"
	@if python3 scripts/check_floorplan.py --settings tests/cases/south_pin_settings.tcl \
	    --floorplan $(FLOW)/floorplan.def --placed $(FLOW)/global_place.def > $(LOGS)/test_check_floorplan.log 2>&1; then \
	  cat $(LOGS)/test_check_floorplan.log; echo "flow: check_floorplan passed a bad input"; exit 1; \
	fi
	@grep -E 'FAIL.*south' $(LOGS)/test_check_floorplan.log
	@echo "flow: check_floorplan failed as expected"

early: $(FLOW)/global_place.odb
	signoff run $(CONFIG) --early $(FLOW)/global_place.odb

ci: place-ci test-check-constraints test-check-floorplan early
	signoff run $(CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants

clean-flow:
	rm -rf $(FLOW)

include model/Makefile.inc
