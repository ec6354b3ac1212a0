# Top back end

PARTITION_GDS ?= build/mte_pc/final/6_final.gds
TOP_PLATFORM  := $(FLOW_HOME)/platforms/asap7
TOP_BACK       = flow/common/stage.tcl flow/common/clock.tcl flow/mte/helpers.tcl flow/mte/back.tcl \
                 constraints/mte_func.sdc $(TOP_VIEWS)
TOP_LEFS       = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(TOP_PLATFORM)/lef/fakeram_256x64.lef $(abspath $(PARTITION_ABSTRACT))/mte_pc.lef
TOP_GDS        = $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(PARTITION_GDS))

.PHONY: top-cts top-route top-gds top-final top-routed-picture top-grt-skew top-eco

top-cts: $(TOP_BUILD)/cts/4_cts.odb $(TOP_BUILD)/cts/report_SS.log $(TOP_BUILD)/cts/report_FF.log
top-route: $(TOP_BUILD)/route/5_2_route.odb
top-gds: $(TOP_BUILD)/final/6_final.gds
top-final: top-cts top-gds $(TOP_BUILD)/final/report_SS.log $(TOP_BUILD)/final/report_FF.log
top-routed-picture: runs/mte_routed.png

# Report a stage at one corner: $(1) stage, $(2) database, $(3) extra settings
define top_report
	export REPORT_STAGE=$(1) REPORT_CORNER=$* REPORT_DB=$(2) $(3); \
	  $(TOP_OPENROAD) flow/mte/report.tcl > $@.new 2>&1; \
	  status=$$?; mv $@.new $@; grep '^stage\|^clock ' $@; exit $$status
endef

# Input digests
$(TOP_BUILD)/digest/cts_tree: $(TOP_BUILD)/place/3_place.odb FORCE
	$(call top_digest,$< flow/mte/cts.tcl $(TOP_BACK))

$(TOP_BUILD)/digest/cts_repair: $(TOP_BUILD)/cts/4_1_tree.odb FORCE
	$(call top_digest,$< flow/mte/cts_repair.tcl flow/mte/balance.tcl $(TOP_BACK))

$(TOP_BUILD)/digest/cts_shift: $(TOP_BUILD)/cts/4_2_repair.odb FORCE
	$(call top_digest,$< flow/mte/cts_shift.tcl constraints/mte_shift.sdc $(TOP_BACK))

$(TOP_BUILD)/digest/cts: $(TOP_BUILD)/cts/4_3_shift.odb FORCE
	$(call top_digest,$< flow/mte/cts_hold.tcl $(TOP_BACK))

$(TOP_BUILD)/digest/global_route: $(TOP_BUILD)/cts/4_cts.odb FORCE
	$(call top_digest,$< flow/mte/global_route.tcl $(TOP_BACK))

$(TOP_BUILD)/digest/global_route_hold: $(TOP_BUILD)/route/5_1_setup.odb FORCE
	$(call top_digest,$< flow/mte/global_route_hold.tcl flow/mte/eco_check.tcl $(TOP_BACK))

$(TOP_BUILD)/digest/detail_route: $(TOP_BUILD)/route/5_1_grt.odb FORCE
	$(call top_digest,$< flow/mte/detail_route.tcl flow/common/stage.tcl)

$(TOP_BUILD)/digest/final: $(TOP_BUILD)/route/5_3_eco.odb FORCE
	$(call top_digest,$< flow/mte/final.tcl $(TOP_BACK))

$(TOP_BUILD)/digest/gds: $(TOP_BUILD)/final/6_final.odb $(PARTITION_GDS) FORCE
	$(call top_digest,$< $(TOP_BUILD)/final/6_final.def $(PARTITION_GDS) $(TOP_LEFS))

$(TOP_BUILD)/digest/extract: $(TOP_BUILD)/final/6_final.odb FORCE
	$(call top_digest,$< flow/mte/extract.tcl)

# Clock tree, balance and setup repair at SS, the scan clock's balance in
# shift mode, hold repair at FF
$(TOP_BUILD)/cts/4_1_tree.odb: $(TOP_BUILD)/digest/cts_tree
	@mkdir -p $(@D)
	$(TOP_OPENROAD) flow/mte/cts.tcl 2>&1 | tee $(@D)/cts.log

$(TOP_BUILD)/cts/4_2_repair.odb: $(TOP_BUILD)/digest/cts_repair
	$(TOP_OPENROAD) flow/mte/cts_repair.tcl 2>&1 | tee $(@D)/cts_repair.log

$(TOP_BUILD)/cts/4_3_shift.odb: $(TOP_BUILD)/digest/cts_shift
	$(TOP_OPENROAD) flow/mte/cts_shift.tcl 2>&1 | tee $(@D)/cts_shift.log

$(TOP_BUILD)/cts/4_cts.odb: $(TOP_BUILD)/digest/cts
	$(TOP_OPENROAD) flow/mte/cts_hold.tcl 2>&1 | tee $(@D)/cts_hold.log

$(TOP_BUILD)/cts/report_%.log: $(TOP_BUILD)/cts/4_cts.odb flow/mte/report.tcl
	$(call top_report,cts,$<)

# Global route and setup repair at SS, hold repair at FF and fill, then
# detailed route
$(TOP_BUILD)/route/5_1_setup.odb: $(TOP_BUILD)/digest/global_route
	@mkdir -p $(@D)
	$(TOP_OPENROAD) flow/mte/global_route.tcl 2>&1 | tee $(@D)/global_route.log

$(TOP_BUILD)/route/5_1_grt.odb: $(TOP_BUILD)/digest/global_route_hold
	$(TOP_OPENROAD) flow/mte/global_route_hold.tcl 2>&1 | tee $(@D)/global_route_hold.log

$(TOP_BUILD)/route/5_2_route.odb: $(TOP_BUILD)/digest/detail_route
	$(TOP_OPENROAD) flow/mte/detail_route.tcl 2>&1 | tee $(@D)/detail_route.log

# Final database, DEF, netlist and constraints
$(TOP_BUILD)/final/6_final.odb: $(TOP_BUILD)/digest/final
	@mkdir -p $(@D)
	$(TOP_OPENROAD) flow/mte/final.tcl 2>&1 | tee $(@D)/final.log

# GDS merged by KLayout with the platform's cells and the partition's GDS
# The platform has no GDS for the SRAM. def2stream fails on a cell that no
# GDS fills, so fakeram_256x64 is named as the one cell left empty. The
# technology file names its LEFs relative to the DEF's folder, or the stream
# loses its vias.
$(TOP_BUILD)/final/6_final.gds: $(TOP_BUILD)/digest/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(@D)
	set -o pipefail; GDS_ALLOW_EMPTY='^fakeram_256x64$$' KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz \
	  -rd design_name=mte -rd in_def=$(@D)/6_final.def -rd in_files="$(TOP_GDS)" -rd seal_file="" \
	  -rd out_file=$(@D)/6_1_merged.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log
	mv $(@D)/6_1_merged.gds $@

# Parasitics of the routed database, and the final reports
$(TOP_BUILD)/final/6_final.spef: $(TOP_BUILD)/digest/extract
	$(TOP_OPENROAD) flow/mte/extract.tcl 2>&1 | tee $(@D)/extract.log

$(TOP_BUILD)/final/report_%.log: $(TOP_BUILD)/final/6_final.spef flow/mte/report.tcl
	$(call top_report,final,$(TOP_BUILD)/final/6_final.odb,REPORT_SPEF=$<)

# Picture of the routed top
runs/mte_routed.png: $(TOP_BUILD)/final/6_final.odb flow/mte/routed_image.py
	$(PYTHON_EXE) flow/mte/routed_image.py $(TOP_BUILD)/final/6_final.def $(abspath $(PARTITION_ABSTRACT))/mte_pc.lef $@

# Flat skew on the global route's wires, before detailed routing
# The partitions' netlist and parasitics come from their sign-off run.
top-grt-skew: $(TOP_BUILD)/route/5_1_grt.odb
	mkdir -p $(TOP_BUILD)/route/grt_parasitics
	cp $(TOP_BUILD)/route/grt_SS.spef $(TOP_BUILD)/route/grt_parasitics/SS.spef
	cp $(TOP_BUILD)/route/grt_FF.spef $(TOP_BUILD)/route/grt_parasitics/FF.spef
	TOP_NETLIST=$(TOP_BUILD)/route/grt.v TOP_PARASITICS=$(TOP_BUILD)/route/grt_parasitics \
	  CHECK_BUILD=$(CURDIR)/build/checks/skew_grt bash scripts/check_flat.sh skew

# Timing ECO on the routed database
# Hold buffers that FF does not need come off the setup misses at SS
# (functional mode at FF), then slew, capacitance and setup in functional
# mode at SS, functional hold at FF and at SS, one corner a round, and
# shift hold at both corners. The first round extracts the routed
# database; the rounds read that extraction over placement estimates for
# what they change, and only the last routes, globally and in detail, every
# net again, since the router routes every net again however small the
# change and an incremental global route detoured the changed nets
# (eco.tcl has the figures). Each round undoes the changes that its
# legalizer moves more than ECO_MAX_MOVE um (10 um by default).
# The final stage reads the chain's database. On the ninth pass B the
# chain, then without that bound, moved cells out of the full channel below
# the SRAM row, and setup at SS fell to -2,985.9 ps (runs/mte_backend.rst).
TOP_ECO = flow/mte/eco.tcl flow/mte/eco_check.tcl flow/mte/extract.tcl constraints/mte_shift.sdc $(TOP_BACK)
TOP_ECO_SPEF = $(TOP_BUILD)/route/5_3_unbuffer_FF_input.spef

top-eco: $(TOP_BUILD)/route/5_3_eco.odb

$(TOP_BUILD)/digest/eco_unbuffer_FF: $(TOP_BUILD)/route/5_2_route.odb FORCE
	$(call top_digest,$< $(TOP_ECO))

$(TOP_BUILD)/digest/eco_setup_SS: $(TOP_BUILD)/route/5_3_unbuffer_FF.odb FORCE
	$(call top_digest,$< $(TOP_ECO))

$(TOP_BUILD)/digest/eco_func_FF: $(TOP_BUILD)/route/5_3_setup_SS.odb FORCE
	$(call top_digest,$< $(TOP_ECO))

$(TOP_BUILD)/digest/eco_func_SS: $(TOP_BUILD)/route/5_3_func_FF.odb FORCE
	$(call top_digest,$< $(TOP_ECO))

$(TOP_BUILD)/digest/eco: $(TOP_BUILD)/route/5_3_func_SS.odb FORCE
	$(call top_digest,$< $(TOP_ECO))

# Run one round: $(1) mode, $(2) corners, $(3) input database, $(4) repair,
# $(5) further settings
define top_eco
	export ECO_MODE=$(1) ECO_CORNERS="$(2)" ECO_INPUT=$(3) ECO_OUTPUT=$@ ECO_REPAIR=$(or $(4),hold) $(5); \
	  $(TOP_OPENROAD) flow/mte/eco.tcl 2>&1 | tee $(basename $@).log
endef

$(TOP_BUILD)/route/5_3_unbuffer_FF.odb: $(TOP_BUILD)/digest/eco_unbuffer_FF
	$(call top_eco,func,FF,$(TOP_BUILD)/route/5_2_route.odb,unbuffer,ECO_ROUTE=0)

$(TOP_BUILD)/route/5_3_setup_SS.odb: $(TOP_BUILD)/digest/eco_setup_SS
	$(call top_eco,func,SS,$(TOP_BUILD)/route/5_3_unbuffer_FF.odb,setup,ECO_ROUTE=0 ECO_SPEF=$(TOP_ECO_SPEF))

$(TOP_BUILD)/route/5_3_func_FF.odb: $(TOP_BUILD)/digest/eco_func_FF
	$(call top_eco,func,FF,$(TOP_BUILD)/route/5_3_setup_SS.odb,hold,ECO_ROUTE=0 ECO_SPEF=$(TOP_ECO_SPEF))

$(TOP_BUILD)/route/5_3_func_SS.odb: $(TOP_BUILD)/digest/eco_func_SS
	$(call top_eco,func,SS,$(TOP_BUILD)/route/5_3_func_FF.odb,hold,ECO_ROUTE=0 ECO_SPEF=$(TOP_ECO_SPEF))

$(TOP_BUILD)/route/5_3_eco.odb: $(TOP_BUILD)/digest/eco
	$(call top_eco,shift,SS FF,$(TOP_BUILD)/route/5_3_func_SS.odb,hold,ECO_ROUTE=1 ECO_SPEF=$(TOP_ECO_SPEF))
