# the layout stages of one part, each saving its database, each stamp following the content of the stage's inputs
# $(call layout_stages,folder,netlist,settings files,stage that the clock trees start from,flow constraints)
layout_env = OUT=$(1) NETLIST=$(2) FLOW_SDC="$(4)" LAYOUT_SETTINGS="$(3)"

define layout_stages
$(1)/floorplan.stamp: FORCE
	@scripts/stamp.sh $$@ flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(3)
$(1)/scan.stamp: FORCE
	@scripts/stamp.sh $$@ flow/scan_swap.tcl $(FLOW_COMMON) $(3)
$(1)/pdn.stamp: FORCE
	@scripts/stamp.sh $$@ flow/pdn.tcl $(FLOW_COMMON) $(3)
$(1)/gplace.stamp: FORCE
	@scripts/stamp.sh $$@ flow/gplace.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(3)
$(1)/stitch.stamp: FORCE
	@scripts/stamp.sh $$@ flow/scan_stitch.tcl $(FLOW_COMMON) $(3)
$(1)/place.stamp: FORCE
	@scripts/stamp.sh $$@ flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(3)
$(1)/congestion.stamp: FORCE
	@scripts/stamp.sh $$@ flow/congestion.tcl $(FLOW_COMMON) $(3)
$(1)/cts.stamp: FORCE
	@scripts/stamp.sh $$@ flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(3)
$(1)/repair.stamp: FORCE
	@scripts/stamp.sh $$@ flow/repair.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(3)
$(1)/route.stamp: FORCE
	@scripts/stamp.sh $$@ flow/route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(3)
$(1)/eco.stamp: FORCE
	@scripts/stamp.sh $$@ flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(3)
$(1)/eco_design.stamp: FORCE
	@scripts/stamp.sh $$@ flow/eco_design.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(3)
$(1)/finish.stamp: FORCE
	@scripts/stamp.sh $$@ flow/finish.tcl $(FLOW_COMMON) $(3)

$(1)/1_floorplan.odb: $(2) $(1)/floorplan.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/floorplan.tcl,$(1)/1_floorplan.log)
$(1)/2_scan.odb: $(1)/1_floorplan.odb $(1)/scan.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/scan_swap.tcl,$(1)/2_scan.log)
$(1)/3_pdn.odb: $(1)/2_scan.odb $(1)/pdn.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/pdn.tcl,$(1)/3_pdn.log)
$(1)/4_gplace.odb: $(1)/3_pdn.odb $(1)/gplace.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/gplace.tcl,$(1)/4_gplace.log)
$(1)/5_stitch.odb: $(1)/4_gplace.odb $(1)/stitch.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/scan_stitch.tcl,$(1)/5_stitch.log)
$(1)/6_place.odb: $(1)/5_stitch.odb $(1)/place.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/place.tcl,$(1)/6_place.log)
$(1)/6_place.def $(1)/6_place.v: $(1)/6_place.odb ;
$(1)/6_congestion.rpt: $(1)/6_place.odb $(1)/congestion.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/congestion.tcl,$(1)/6_congestion.log)
$(1)/7_cts.odb: $(1)/$(4).odb $(1)/cts.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/cts.tcl,$(1)/7_cts.log)
$(1)/7_repair.odb: $(1)/7_cts.odb $(1)/repair.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/repair.tcl,$(1)/7_repair.log)
$(1)/8_route.odb: $(1)/7_repair.odb $(1)/route.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/route.tcl,$(1)/8_route.log)
$(1)/8_route.def: $(1)/8_route.odb ;
$(eval $(call extraction_stamps,$(addprefix $(1)/,8_route 8_eco_hold 8_eco_design final)))

# the last hold misses, mended on the routed database at the fast corner, then the slew and capacitance
# misses at the slow corner, then hold once more
$(1)/8_eco_hold.def: $(1)/8_eco_hold.odb ;
$(1)/8_eco_hold.odb: $(1)/8_route.odb $(1)/8_route_slow.spef $(1)/8_route_fast.spef $(1)/eco.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) FROM=8_route TO=8_eco_hold SPEF_slow=$(1)/8_route_slow.spef \
	  SPEF_fast=$(1)/8_route_fast.spef $(call place_route,flow/eco.tcl,$(1)/8_eco_hold.log)
$(1)/8_eco_design.def: $(1)/8_eco_design.odb ;
$(1)/8_eco_design.odb: $(1)/8_eco_hold.odb $(1)/8_eco_hold_slow.spef $(1)/eco_design.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) FROM=8_eco_hold TO=8_eco_design SPEF=$(1)/8_eco_hold_slow.spef \
	  $(call place_route,flow/eco_design.tcl,$(1)/8_eco_design.log)
$(1)/8_eco.odb: $(1)/8_eco_design.odb $(1)/8_eco_design_slow.spef $(1)/8_eco_design_fast.spef $(1)/eco.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) FROM=8_eco_design TO=8_eco SPEF_slow=$(1)/8_eco_design_slow.spef \
	  SPEF_fast=$(1)/8_eco_design_fast.spef $(call place_route,flow/eco.tcl,$(1)/8_eco.log)

$(1)/final.def: $(1)/8_eco.odb $(1)/finish.stamp
	$(call layout_env,$(1),$(2),$(3),$(5)) $(call place_route,flow/finish.tcl,$(1)/9_finish.log)
$(1)/final.v $(1)/9_final.odb: $(1)/final.def ;
$(1)/final.gds: $(1)/gds.stamp
	$$(call layout_gds,$(1))
endef
