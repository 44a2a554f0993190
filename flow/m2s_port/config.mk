# Top level, ORFS synthesis with the partitions as black boxes
export DESIGN_NAME = m2s_port
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(REPOSITORY)/flow/m2s_port/m2s_port.sdc

# Partitions
# The whole RTL is read, and the partitions are kept as black boxes, so the top synthesises without their views.
# Their SRAMs need only their Liberty here.
export SYNTH_BLACKBOXES = m2s_ingress m2s_egress
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
