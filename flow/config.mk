# SYNTHESIS SETTINGS FOR ORFS
export DESIGN_NAME = dojran_qrd
export DESIGN_NICKNAME = dojran_qrd
export PLATFORM = asap7

export VERILOG_FILES = $(DESIGN_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# Slow corner and LVT for mapping; SLVT is left for timing repair.
export CORNER = WC
export ASAP7_USE_VT = LVT

# Keep every module, so lanes keep their names and equal registers are not merged across units.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock FAx1/HAxp5 adder map gives slow carry chains at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Unpacked arrays stay flat registers. As memories, Yosys drops their constant lanes and widens their
# words, so that the carry-save and pair registers took other bits' names and the register-by-register
# comparison with the RTL paired them wrongly (251 false differences on run route1).
export SYNTH_SLANG_ARGS = --no-implicit-memories
