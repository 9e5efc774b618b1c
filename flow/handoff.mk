# Dieppe-MCDI hand-off views

# The views are written from one run's final database (RESULTS) and its
# sign-off folder (SIGNOFF_OUT). Neither is a prerequisite, because a rule on
# the database would rebuild the flow, so the recipe checks that they exist.
HANDOFF_OUT = build/handoff
HANDOFF_THREADS = 4
RUN ?= unnamed
PYTHON_EXE ?= python3
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(shell git diff --quiet HEAD -- . || echo -modified)

export FLOW_HOME
HANDOFF_ENV = HANDOFF_ROOT=$(CURDIR) \
  HANDOFF_OUT=$(abspath $(HANDOFF_OUT)) \
  HANDOFF_ODB=$(abspath $(RESULTS)/6_final.odb) \
  HANDOFF_SIGNOFF=$(abspath $(SIGNOFF_OUT))

# Run one OpenROAD session of the hand-off
# $(1) script, $(2) log name, $(3) further environment
define handoff_session
	@echo "handoff: $(1) $(3), log in $(HANDOFF_OUT)/work/$(2).log"
	$(HANDOFF_ENV) $(3) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff/$(1) \
	  > $(HANDOFF_OUT)/work/$(2).log 2>&1 || { tail -20 $(HANDOFF_OUT)/work/$(2).log; exit 1; }
	@grep '^handoff: ' $(HANDOFF_OUT)/work/$(2).log
endef

# Shift-mode IR of the same database
# It simulates the chains and solves the grid, which takes minutes, so it is
# run again only when its inputs change.
SHIFT_IR_INPUTS = $(RESULTS)/6_final.v $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/SS.spef \
  $(SIGNOFF_OUT)/report.json signoff/dieppe.toml scripts/ir/shift_ir.py scripts/ir/shift_ir.tcl \
  scripts/ir/shift_bench.sv scripts/ir/ICGx1_ASAP7_75t_R.sv

$(HANDOFF_OUT)/work/shift_ir.sha: FORCE
	@mkdir -p $(@D)
	@(echo "$(abspath $(SHIFT_IR_INPUTS))"; cat $(SHIFT_IR_INPUTS)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: shift IR inputs changed"; fi

$(HANDOFF_OUT)/work/shift_ir/shift_ir.rpt: $(HANDOFF_OUT)/work/shift_ir.sha
	python3 scripts/ir/shift_ir.py $(RESULTS)/6_final.v $(RESULTS)/6_final.odb $(SIGNOFF_OUT)/parasitics/SS.spef \
	  --signoff-report $(SIGNOFF_OUT)/report.json --threads $(HANDOFF_THREADS) --out $(@D) --report $@ \
	  || [ $$? -eq 1 ]

.PHONY: handoff
handoff: $(HANDOFF_OUT)/work/shift_ir/shift_ir.rpt
	@for file in $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/3_1_scan_chains.json \
	  $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/TT.spef \
	  $(SIGNOFF_OUT)/parasitics/FF.spef; do \
	  [ -f $$file ] || { echo "handoff: FAIL, no $$file"; exit 1; }; \
	done
	@echo "handoff: run $(RUN), database $(RESULTS), sign-off $(SIGNOFF_OUT), commit $(HANDOFF_COMMIT)"
	find $(HANDOFF_OUT) -mindepth 1 -maxdepth 1 ! -name work -exec rm -rf {} +
	mkdir -p $(HANDOFF_OUT)/sdc $(HANDOFF_OUT)/lib $(HANDOFF_OUT)/spef $(HANDOFF_OUT)/work

# Copy the layout and the parasitics that sign-off read
# The kit has one set of RC rules, so sign-off's three extractions must be
# the same file, and one SPEF serves every corner.
	cp $(RESULTS)/6_final.gds $(HANDOFF_OUT)/dieppe.gds
	for corner in TT FF; do \
	  cmp -s $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/$$corner.spef || \
	    { echo "handoff: FAIL, sign-off's $$corner parasitics differ from its SS parasitics"; exit 1; }; \
	done
	@echo "handoff: sign-off's SS, TT and FF parasitics are one extraction"
	cp $(SIGNOFF_OUT)/parasitics/SS.spef $(HANDOFF_OUT)/spef/dieppe.spef

# Write the abstract and the netlists
	$(call handoff_session,abstract.tcl,abstract)

# Write each mode's constraints flat, one corner a session
	$(call handoff_session,mode_sdc.tcl,sdc_func_SS,HANDOFF_MODE=func HANDOFF_CORNER=SS)
	$(call handoff_session,mode_sdc.tcl,sdc_func_TT,HANDOFF_MODE=func HANDOFF_CORNER=TT)
	$(call handoff_session,mode_sdc.tcl,sdc_func_FF,HANDOFF_MODE=func HANDOFF_CORNER=FF)
	$(call handoff_session,mode_sdc.tcl,sdc_shift_SS,HANDOFF_MODE=shift HANDOFF_CORNER=SS)
	$(call handoff_session,mode_sdc.tcl,sdc_shift_TT,HANDOFF_MODE=shift HANDOFF_CORNER=TT)
	$(call handoff_session,mode_sdc.tcl,sdc_shift_FF,HANDOFF_MODE=shift HANDOFF_CORNER=FF)
	$(call handoff_session,mode_sdc.tcl,sdc_capture_SS,HANDOFF_MODE=capture HANDOFF_CORNER=SS)
	$(call handoff_session,mode_sdc.tcl,sdc_capture_TT,HANDOFF_MODE=capture HANDOFF_CORNER=TT)
	$(call handoff_session,mode_sdc.tcl,sdc_capture_FF,HANDOFF_MODE=capture HANDOFF_CORNER=FF)

# Write the timing models, one corner a session
	$(call handoff_session,timing_model.tcl,lib_SS,HANDOFF_CORNER=SS)
	$(call handoff_session,timing_model.tcl,lib_TT,HANDOFF_CORNER=TT)
	$(call handoff_session,timing_model.tcl,lib_FF,HANDOFF_CORNER=FF)

# Write the chains and both IR reports
	python3 scripts/handoff/chains.py $(RESULTS)/3_1_scan_chains.json $(HANDOFF_OUT)/dieppe_logic.v $(HANDOFF_OUT)/dieppe_chains.txt
	cp $(RESULTS)/3_1_scan_chains.json $(HANDOFF_OUT)/dieppe_chains.json
	python3 scripts/handoff/ir_report.py $(SIGNOFF_OUT) $(HANDOFF_OUT)/dieppe_ir_func.rpt --run $(RUN) || [ $$? -eq 1 ]
	(echo "run $(RUN)"; cat $(HANDOFF_OUT)/work/shift_ir/shift_ir.rpt) > $(HANDOFF_OUT)/dieppe_ir_shift.rpt

# Read every view back
	$(PYTHON_EXE) scripts/handoff/readback.py $(HANDOFF_OUT) --signoff $(SIGNOFF_OUT) \
	  --database $(RESULTS)/6_final.odb --threads $(HANDOFF_THREADS)

# List the files with their hashes
	cd $(HANDOFF_OUT) && { printf 'file\tsha256\tcommit\trun\n'; \
	  find . -path ./work -prune -o -type f ! -name manifest.tsv -printf '%P\n' | sort | \
	  while read -r file; do printf '%s\t%s\t%s\t%s\n' "$$file" "$$(sha256sum "$$file" | cut -d' ' -f1)" "$(HANDOFF_COMMIT)" "$(RUN)"; done; \
	} > manifest.tsv
	@echo "handoff: wrote $(HANDOFF_OUT), $$(($$(wc -l < $(HANDOFF_OUT)/manifest.tsv) - 1)) files in manifest.tsv"

# Read-back test on a finished hand-off
# It needs the views of make handoff and the same SIGNOFF_OUT, and times
# func at FF four times, so it takes about two minutes.
.PHONY: handoff-test
handoff-test:
	tests/handoff/run.sh $(HANDOFF_OUT) $(SIGNOFF_OUT) $(RESULTS)/6_final.odb
