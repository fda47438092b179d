read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
# clock wires run on M5 and above, not at the platform's average layer
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
