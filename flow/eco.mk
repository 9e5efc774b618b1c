# ECO on the routed database

# The ECO times the sign-off's main mode rather than the flow's SDC, whose
# free test_mode and scan_en show hold misses that no mode has.
ECO_SDC ?= sdc/dieppe_func.sdc

$(DIGESTS)/5_3_eco.sha: $(RESULTS)/5_2_route.odb FORCE
	$(call digest,$< flow/eco.tcl flow/eco_helpers.tcl flow/eco_parasitics.tcl flow/stage.tcl flow/config.mk $(ECO_SDC) sdc/dieppe_common.sdc sdc/dieppe_ports.sdc)

$(RESULTS)/5_3_eco.odb: $(DIGESTS)/5_3_eco.sha
	$(call stage,flow/eco_parasitics.tcl,5_3_eco_parasitics)
	$(call stage,flow/eco.tcl,5_3_eco) ECO_SDC=$(abspath $(ECO_SDC))

.PHONY: eco
eco: $(RESULTS)/5_3_eco.odb
