include $(ROOT)/tools/tools.mk
include $(ROOT)/tools/cell_count.mk
