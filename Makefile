# elaeagnus-brg build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
export NUM_THREADS

BUILD := build
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
OPENROAD := openroad -threads $(NUM_THREADS) -exit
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

.PHONY: all synth floorplan place place-ci report check-constraints check-floorplan \
	test-check-floorplan early ci clean-flow FORCE

all: place

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/pdn.odb
place: $(FLOW)/detail_place.odb
place-ci: $(FLOW)/global_place.odb check-constraints check-floorplan
report: $(FLOW)/reports/timing_detail_place.txt $(FLOW)/reports/layout.png

# A stage's stamp holds the hash of its inputs and is rewritten only when
# that hash changes, so a stage reruns on new content and never on new dates.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $@) inputs changed"; fi
endef

# Run one OpenROAD stage, keep its log, and show its own progress lines.
define openroad_stage
	@echo "flow: $(1)"
	@$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@grep -E '^(flow|floorplan|scan|pins|pdn|report):' $(LOGS)/$(1).log || true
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

$(STAMPS)/resize: flow/resize.tcl $(COMMON) constraints/func.sdc $(FLOW)/global_place.odb FORCE
	$(stamp)

$(FLOW)/resize.odb: $(STAMPS)/resize
	$(call openroad_stage,resize)

$(STAMPS)/detail_place: flow/detail_place.tcl $(COMMON) $(FLOW)/resize.odb FORCE
	$(stamp)

$(FLOW)/detail_place.odb: $(STAMPS)/detail_place
	$(call openroad_stage,detail_place)

# ---------------------------------------------------------------------------
# reports

$(STAMPS)/report: flow/report.tcl flow/images.py $(COMMON) constraints/func.sdc $(FLOW)/detail_place.odb FORCE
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

ci: place-ci test-check-floorplan early
	signoff run $(CONFIG) -j $(NUM_THREADS) --only lock,design,bench,mutants

clean-flow:
	rm -rf $(FLOW)

include model/Makefile.inc
