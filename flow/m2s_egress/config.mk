# Egress partition, ORFS synthesis
export DESIGN_NAME = m2s_egress
export SDC_FILE = $(REPOSITORY)/flow/m2s_egress/m2s_egress.sdc
MACROS = fakeregfile_64x64
include $(REPOSITORY)/flow/partition_synth.mk
