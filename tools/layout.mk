# Place-and-route commands

LAYOUT := laypnr -exit
LAYOUT_HOOK := tools/layout_hook.tcl
LAYOUT_THREADS ?= 8
