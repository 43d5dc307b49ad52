# Liberty files of a level at one corner

# Read the level's settings and then the platform's, in the flow's order
include $(LEVEL_CONFIG)
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
include $(PLATFORM_DIR)/config.mk

# Print the list without the slice's own timing views
.PHONY: print
print:
	@echo $(filter-out %/wdb_slice_slow.lib %/wdb_slice_fast.lib %/wdb_slice_typical.lib,$($(VAR)))
