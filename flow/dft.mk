# SCAN SHIFT
# The chains are stitched in the flow after global placement. The shift test
# runs on the netlist of a stage's database, 3_place by default, and the top
# is simulated with its partitions' netlists of the same stage.
OPENROAD ?= openroad
SCAN_STAGE ?= 3_place
DFT = build/dft

scan_report = build/$(1)/reports/asap7/$(1)/base/scan_chains.rpt

define scan_netlist_rule
$(DFT)/$(1)/$(SCAN_STAGE).v: build/$(1)/results/asap7/$(1)/base/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $$(@D)
	SCAN_DB_IN=$$< SCAN_NETLIST_OUT=$$@ $(OPENROAD) -no_splash -exit tests/scan/write_netlist.tcl
endef

$(foreach level,cluster lsu array,$(eval $(call scan_netlist_rule,$(level))))

# The shift test expects each chain's output inverted by its length and by
# the inverters between its ports and its ends, counted on the database.
%.inverters: %.odb tests/scan/chain_inverters.tcl
	SCAN_DB_IN=$< SCAN_INVERTERS_OUT=$@ $(OPENROAD) -no_splash -exit tests/scan/chain_inverters.tcl

define scan_inverters_rule
$(DFT)/$(1)/$(SCAN_STAGE).inverters: build/$(1)/results/asap7/$(1)/base/$(SCAN_STAGE).odb tests/scan/chain_inverters.tcl
	@mkdir -p $$(@D)
	SCAN_DB_IN=$$< SCAN_INVERTERS_OUT=$$@ $(OPENROAD) -no_splash -exit tests/scan/chain_inverters.tcl
endef

$(foreach level,cluster lsu array,$(eval $(call scan_inverters_rule,$(level))))

cluster-scan-sim: $(DFT)/cluster/$(SCAN_STAGE).v $(DFT)/cluster/$(SCAN_STAGE).inverters
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl spa_cluster \
	  $(call scan_report,cluster) $(DFT)/cluster/shift $(DFT)/cluster/$(SCAN_STAGE).v

lsu-scan-sim: $(DFT)/lsu/$(SCAN_STAGE).v $(DFT)/lsu/$(SCAN_STAGE).inverters
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl spa_lsu \
	  $(call scan_report,lsu) $(DFT)/lsu/shift $(DFT)/lsu/$(SCAN_STAGE).v

array-scan-sim: $(DFT)/array/$(SCAN_STAGE).v $(DFT)/cluster/$(SCAN_STAGE).v $(DFT)/lsu/$(SCAN_STAGE).v \
    $(DFT)/array/$(SCAN_STAGE).inverters
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl spa_array \
	  $(call scan_report,array) $(DFT)/array/shift $(filter %.v,$^)

# SCAN ON COPIES
# Stitches copies of the placed databases of a flow built without the
# stitching hook, and runs the same shift test on them. The copies and their
# reports stay under build/dft/copy. SCAN_COPY_FROM names another build
# folder to copy from.
COPY = $(DFT)/copy
SCAN_COPY_FROM ?= build

define scan_copy_rule
$(COPY)/$(1)/scan.odb: $(SCAN_COPY_FROM)/$(1)/results/asap7/$(1)/base/3_place.odb flow/scripts/scan_stitch.tcl tests/scan/stitch_copy.tcl
	@mkdir -p $$(@D)
	cp $$< $$(@D)/3_place.odb
	SCAN_DB_IN=$$(@D)/3_place.odb SCAN_DB_OUT=$$@ REPORTS_DIR=$$(@D) \
	  SCAN_REPORT_CLUSTER=$(COPY)/cluster/scan_chains.rpt SCAN_REPORT_LSU=$(COPY)/lsu/scan_chains.rpt \
	  $(OPENROAD) -no_splash -exit tests/scan/stitch_copy.tcl
endef

$(foreach level,cluster lsu array,$(eval $(call scan_copy_rule,$(level))))

$(COPY)/array/scan.odb: $(COPY)/cluster/scan.odb $(COPY)/lsu/scan.odb

$(COPY)/%/scan.v: $(COPY)/%/scan.odb tests/scan/write_netlist.tcl
	SCAN_DB_IN=$< SCAN_NETLIST_OUT=$@ $(OPENROAD) -no_splash -exit tests/scan/write_netlist.tcl

cluster-scan-copy: $(COPY)/cluster/scan.v $(COPY)/cluster/scan.inverters
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl spa_cluster \
	  $(COPY)/cluster/scan_chains.rpt $(COPY)/cluster/shift $(filter %.v,$^)

lsu-scan-copy: $(COPY)/lsu/scan.v $(COPY)/lsu/scan.inverters
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl spa_lsu \
	  $(COPY)/lsu/scan_chains.rpt $(COPY)/lsu/shift $(filter %.v,$^)

array-scan-copy: $(COPY)/array/scan.v $(COPY)/cluster/scan.v $(COPY)/lsu/scan.v $(COPY)/array/scan.inverters
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift.tcl spa_array \
	  $(COPY)/array/scan_chains.rpt $(COPY)/array/shift $(filter %.v,$^)

# RESET
# RESET_XCHECK_FILES may name changed copies of RTL files to try in place of
# the originals.
reset-xcheck:
	tclsh scripts/reset_xcheck.tcl $(DFT)/reset $(RESET_XCHECK_FILES)

.PRECIOUS: $(COPY)/%/scan.v $(COPY)/%/scan.inverters
.PHONY: cluster-scan-sim lsu-scan-sim array-scan-sim cluster-scan-copy lsu-scan-copy array-scan-copy reset-xcheck
