# Hand-off read-back commands

# The netlist is read as written, with no synthesis, and fails on any syntax or link error
HANDOFF_NETLIST_READER := $(SYNTHESIS) tools/read_netlist.tcl
