# ----------------------------------------------------------------------
# netlist.mk
# Logic netlist of the routed base
# ----------------------------------------------------------------------

# Written beside the database, for the proof against the frozen RTL. The
# rule reads the routed stage as it stands and adds nothing to its inputs.
$(BUILD)/post_route/$(TOP).v: $(BUILD)/post_route/$(TOP).odb scripts/write_netlist.tcl
	@NETLIST_ODB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $(BUILD)/post_route/netlist.log 2>&1 || \
	  { tail $(BUILD)/post_route/netlist.log; exit 1; }
	@grep '^netlist:' $(BUILD)/post_route/netlist.log
