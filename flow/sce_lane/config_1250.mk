include $(FLOW_ROOT)/sce_lane/config.mk
