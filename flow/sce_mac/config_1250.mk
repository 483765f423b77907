include $(FLOW_ROOT)/sce_mac/config.mk
