include tools/tools.mk
include flow/corr_slice.mk
