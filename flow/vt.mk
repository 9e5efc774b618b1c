# Threshold-voltage recovery on the routed database

# The swap run times func at the slow corner and steps cells down. Each
# check run times one mode at one corner, as sign-off does, and hands the
# list on with the swaps that broke a guard restored. The finish run
# applies the list and reports the power before and after.
vt_run = $(call stage,flow/vt_recovery.tcl,5_4_vt_$(1)_$(2)) VT_MODE=$(1) VT_CORNER=$(2) \
  VT_SDC=$(abspath $(3)) VT_LIST_OUT=5_4_vt_$(1)_$(2).txt

$(DIGESTS)/5_4_vt.sha: $(RESULTS)/5_3_eco.odb FORCE
	$(call digest,$< flow/vt_recovery.tcl flow/eco_helpers.tcl flow/stage.tcl flow/config.mk $(ECO_SDC) $(ECO_SHIFT_SDC) $(ECO_CAPTURE_SDC) sdc/dieppe_common.sdc sdc/dieppe_ports.sdc)

$(RESULTS)/5_4_vt.odb: $(DIGESTS)/5_4_vt.sha
	$(call vt_run,func,slow,$(ECO_SDC)) VT_STEP=swap
	$(call vt_run,func,fast,$(ECO_SDC)) VT_STEP=check VT_LIST_IN=5_4_vt_func_slow.txt
	$(call vt_run,shift,slow,$(ECO_SHIFT_SDC)) VT_STEP=check VT_LIST_IN=5_4_vt_func_fast.txt
	$(call vt_run,shift,fast,$(ECO_SHIFT_SDC)) VT_STEP=check VT_LIST_IN=5_4_vt_shift_slow.txt
	$(call vt_run,capture,slow,$(ECO_CAPTURE_SDC)) VT_STEP=check VT_LIST_IN=5_4_vt_shift_fast.txt
	$(call vt_run,capture,fast,$(ECO_CAPTURE_SDC)) VT_STEP=check VT_LIST_IN=5_4_vt_capture_slow.txt
	$(call stage,flow/vt_recovery.tcl,5_4_vt_finish) VT_STEP=finish VT_SDC=$(abspath $(ECO_SDC)) \
	  VT_LIST_IN=5_4_vt_capture_fast.txt

.PHONY: vt
vt: $(RESULTS)/5_4_vt.odb
