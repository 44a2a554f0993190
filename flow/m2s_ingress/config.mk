# Ingress partition, ORFS synthesis
export DESIGN_NAME = m2s_ingress
export SDC_FILE = $(REPOSITORY)/flow/m2s_ingress/m2s_ingress.sdc
MACROS = fakeregfile_64x64 fakeregfile_32x46
include $(REPOSITORY)/flow/partition_synth.mk
