# Dieppe-MCDI build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/dieppe/base
REPORTS := $(WORK_HOME)/reports/asap7/dieppe/base
DIGESTS := $(WORK_HOME)/digests

VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILE ?= sdc/dieppe_flow.sdc

# The platform overwrites DONT_USE_CELLS, so it is set here. DFFHQx4 has
# no scan twin, and synthesis would otherwise map every flop to it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) \
  OPENROAD_EXE=$(shell command -v openroad) \
  YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS="$(DONT_USE)" \
  SDC_FILE=$(abspath $(SDC_FILE))

# Run one of the project's OpenROAD stages in the flow's environment
stage = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# Rewrite a digest only when its inputs' names or content change, so a
# stage is redone for new content and never for a new date alone.
define digest
	@mkdir -p $(DIGESTS)
	@(echo "$(1)"; cat $(1)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $(notdir $(basename $@)) inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
$(DIGESTS)/1_synth.sha: FORCE
	$(call digest,$(VERILOG_FILES) flow/config.mk)

$(RESULTS)/1_synth.odb: $(DIGESTS)/1_synth.sha
	$(ORFS) clean_synth
	$(ORFS) VERILOG_FILES="$(abspath $(VERILOG_FILES))" synth
	grep -E 'cells$$|Chip area' $(REPORTS)/synth_stat.txt | tail -2

# Floorplan, macros and blockages
$(DIGESTS)/2_1_floorplan.sha: $(RESULTS)/1_synth.odb FORCE
	$(call digest,$< flow/floorplan.tcl flow/stage.tcl flow/config.mk $(SDC_FILE))

$(RESULTS)/2_1_floorplan.odb: $(DIGESTS)/2_1_floorplan.sha
	$(call stage,flow/floorplan.tcl,2_1_floorplan)

# Scan flop swap
$(DIGESTS)/2_2_scan.sha: $(RESULTS)/2_1_floorplan.odb FORCE
	$(call digest,$< flow/scan_swap.tcl flow/stage.tcl flow/config.mk $(SDC_FILE))

$(RESULTS)/2_2_scan.odb: $(DIGESTS)/2_2_scan.sha
	$(call stage,flow/scan_swap.tcl,2_2_scan)

# Taps and power grid
$(DIGESTS)/2_floorplan.sha: $(RESULTS)/2_2_scan.odb FORCE
	$(call digest,$< flow/power_grid.tcl flow/stage.tcl flow/config.mk $(SDC_FILE))

$(RESULTS)/2_floorplan.odb: $(DIGESTS)/2_floorplan.sha
	$(call stage,flow/power_grid.tcl,2_3_power_grid)

# Pins and global placement
$(DIGESTS)/3_1_global_place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call digest,$< flow/global_place.tcl flow/stage.tcl flow/config.mk $(SDC_FILE))

$(RESULTS)/3_1_global_place.odb: $(DIGESTS)/3_1_global_place.sha
	$(call stage,flow/global_place.tcl,3_1_global_place)

# Scan phases and chains, stitched by location
$(DIGESTS)/3_1_scan_stitch.sha: $(RESULTS)/3_1_global_place.odb FORCE
	$(call digest,$< flow/scan_stitch.tcl flow/stage.tcl flow/config.mk $(SDC_FILE))

$(RESULTS)/3_1_scan_stitch.odb: $(DIGESTS)/3_1_scan_stitch.sha
	$(call stage,flow/scan_stitch.tcl,3_1_scan_stitch)

# Design repair
$(DIGESTS)/3_2_resize.sha: $(RESULTS)/3_1_scan_stitch.odb FORCE
	$(call digest,$< flow/resize.tcl flow/stage.tcl flow/config.mk $(SDC_FILE))

$(RESULTS)/3_2_resize.odb: $(DIGESTS)/3_2_resize.sha
	$(call stage,flow/resize.tcl,3_2_resize)

# Detailed placement
$(DIGESTS)/3_place.sha: $(RESULTS)/3_2_resize.odb FORCE
	$(call digest,$< flow/detail_place.tcl flow/stage.tcl flow/config.mk $(SDC_FILE))

$(RESULTS)/3_place.odb: $(DIGESTS)/3_place.sha
	$(call stage,flow/detail_place.tcl,3_3_detail_place)

.PHONY: synth floorplan place
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# Checks
CHECK_ODB ?= $(RESULTS)/3_1_scan_stitch.odb

.PHONY: ci-flow check-floorplan power-sources
ci-flow: $(RESULTS)/3_1_scan_stitch.odb
	$(call stage,flow/flow_checks.tcl,ci_flow_checks)

check-floorplan: $(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$(abspath $(CHECK_ODB))

power-sources: $(RESULTS)/2_floorplan.odb
	$(call stage,flow/power_sources.tcl,power_sources)

.PHONY: ci
ci: ci-flow check-floorplan
	python3 model/test_model.py
	tests/xcheck/run.sh
	signoff run signoff/dieppe.toml --only lock,design,bench,mutants --out build/signoff/ci
	signoff run signoff/dieppe.toml --early $(RESULTS)/3_1_scan_stitch.odb --out build/signoff/ci.early

# Later stages
.PHONY: cts route final gds signoff
cts route final gds signoff:
	@echo "make: $@ is not built yet"
	@exit 1

.PHONY: clean
clean:
	rm -rf $(WORK_HOME)
