# IREC routing, fill, final layout and hand-off views

.PHONY: droute eco reroute detour fill final views

# Antenna repair and detailed route
droute: grepair
	$(FLOW_STAGE) droute $(FLOW_BUILD)/5_route.odb \
	  "$(FLOW_BUILD)/5_grepair.odb $(IREC_ROOT)/flow/droute.tcl $(FLOW_SHARED)" \
	  "$(FLOW_OPENROAD) $(IREC_ROOT)/flow/droute.tcl"

# Timing ECO on the routed design: extraction, then port buffers, repair and
# a reroute of the changed nets
eco: droute
	$(FLOW_STAGE) eco $(FLOW_BUILD)/5_eco.odb \
	  "$(FLOW_BUILD)/5_route.odb $(IREC_ROOT)/flow/eco.tcl $(FLOW_SHARED)" \
	  "FLOW_STEP=extract $(FLOW_OPENROAD) $(IREC_ROOT)/flow/eco.tcl && \
	   FLOW_STEP=repair $(FLOW_OPENROAD) $(IREC_ROOT)/flow/eco.tcl"

# Reroute of the nets around the router's last markers
reroute: eco
	$(FLOW_STAGE) reroute $(FLOW_BUILD)/5_reroute.odb \
	  "$(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/reports/eco_drc.rpt $(IREC_ROOT)/flow/reroute.tcl \
	   $(IREC_ROOT)/flow/extraction.tcl $(FLOW_SHARED)" \
	  "$(FLOW_OPENROAD) $(IREC_ROOT)/flow/reroute.tcl"

# Second route of the nets that the reroute lengthened
detour: reroute
	$(FLOW_STAGE) detour $(FLOW_BUILD)/5_detour.odb \
	  "$(FLOW_BUILD)/5_eco.odb $(FLOW_BUILD)/5_reroute.odb $(IREC_ROOT)/flow/detour.tcl \
	   $(IREC_ROOT)/flow/extraction.tcl $(FLOW_SHARED)" \
	  "FLOW_STEP=lengths $(FLOW_OPENROAD) $(IREC_ROOT)/flow/detour.tcl && \
	   FLOW_STEP=misses $(FLOW_OPENROAD) $(IREC_ROOT)/flow/detour.tcl && \
	   FLOW_STEP=route $(FLOW_OPENROAD) $(IREC_ROOT)/flow/detour.tcl"

# Fill cells in the routed rows
fill: detour
	$(FLOW_STAGE) fill $(FLOW_BUILD)/5_fill.odb \
	  "$(FLOW_BUILD)/5_detour.odb $(IREC_ROOT)/flow/final.tcl $(FLOW_SHARED)" \
	  "FLOW_STEP=fill $(FLOW_OPENROAD) $(IREC_ROOT)/flow/final.tcl"

# Final database, DEF and netlist, then the merged GDS and its picture
final: fill
	$(FLOW_STAGE) final $(FLOW_BUILD)/6_final.gds \
	  "$(FLOW_BUILD)/5_fill.odb $(IREC_ROOT)/flow/final.tcl $(IREC_ROOT)/flow/gds.py \
	   $(IREC_ROOT)/flow/route_picture.py $(FLOW_SHARED)" \
	  "FLOW_STEP=final $(FLOW_OPENROAD) $(IREC_ROOT)/flow/final.tcl && \
	   klayout -zz -r $(IREC_ROOT)/flow/gds.py -rd build=$(FLOW_BUILD) && \
	   klayout -zz -r $(IREC_ROOT)/flow/route_picture.py -rd build=$(FLOW_BUILD)"

# Abstract, timing models and parasitics for the chip, one corner a session
views: final
	$(FLOW_STAGE) views $(FLOW_BUILD)/views/irec.lef \
	  "$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.v $(IREC_ROOT)/flow/views.tcl $(FLOW_SHARED) \
	   $(IREC_ROOT)/constraints/irec_shift.sdc $(IREC_ROOT)/constraints/irec_capture.sdc" \
	  "FLOW_CORNER=fast $(FLOW_OPENROAD) $(IREC_ROOT)/flow/views.tcl && \
	   FLOW_CORNER=slow $(FLOW_OPENROAD) $(IREC_ROOT)/flow/views.tcl && \
	   cp $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/views/irec.v && \
	   cp $(IREC_ROOT)/constraints/irec_func.sdc $(IREC_ROOT)/constraints/irec_shift.sdc \
	     $(IREC_ROOT)/constraints/irec_capture.sdc $(FLOW_BUILD)/views"
