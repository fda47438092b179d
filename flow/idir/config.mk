ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = idir
export DESIGN_NICKNAME = idir
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/*.sv))
export SDC_FILE = $(ROOT)/constraints/idir.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# the partitions are hardened apart and enter as black boxes
export SYNTH_BLACKBOXES = idir_bank

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
# slang still elaborates the black box's body, so the partition's SRAM view
# is named too, although no SRAM is placed at this level
export ADDITIONAL_LIBS = $(ROOT)/build/views/fakeregfile_32x46.lib $(ROOT)/build/views/fakeram_256x64.lib

# slow corner; LVT first gives the flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HIERARCHICAL = 0

# yosys 0.69 crashes in fsm_extract on this RTL (signal 11); state registers
# keep their written encoding
export SYNTH_ARGS = -nofsm

# no adder cells: the platform maps counters to HAxp5 ripple chains, which
# the repair cannot size (the *xp* cells are kept out of its reach), and the
# probe queues' outstanding counters sat at the end of the worst path after
# the tree (-77.0 ps); ABC builds them from plain gates instead
export ADDER_MAP_FILE =

export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/idir/canonicalize.tcl
