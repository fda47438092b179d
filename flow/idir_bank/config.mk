ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = idir_bank
export DESIGN_NICKNAME = idir_bank
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(ROOT)/rtl/*.sv))
export SDC_FILE = $(ROOT)/constraints/idir_bank.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(ROOT)/build/views/fakeram_256x64.lib

# slow corner; LVT first gives the flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# one flat netlist: the hit path runs from the tag compare through victim
# select into the presence enable, across three units
export SYNTH_HIERARCHICAL = 0

# yosys 0.69 crashes in fsm_extract on this RTL (signal 11); state registers
# keep their written encoding
export SYNTH_ARGS = -nofsm
