# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = tmu
export DESIGN_NICKNAME = tmu
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/tmu_func.sdc
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES
# Setup is judged at the slow corner, so synthesis maps against it. The first Vt gives flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# SYNTHESIS
# The stock full and half adder map gives slow carry chains at 909 ps, so adders stay with the generic mapping.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
