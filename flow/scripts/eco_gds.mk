# ECO GDS

# Merge the ECO's DEF with the cell and macro layouts, the way the flow merges its final GDS
.PHONY: eco-gds
eco-gds: $(OBJECTS_DIR)/klayout.lyt
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_DEF) \
	  -rd in_files="$(GDSOAS_FILES) $(WRAPPED_GDSOAS)" -rd seal_file="$(SEAL_GDSOAS)" \
	  -rd out_file=$(ECO_GDS) -rd tech_file=$(OBJECTS_DIR)/klayout.lyt -rd layer_map=$(GDS_LAYER_MAP) \
	  -r $(UTILS_DIR)/def2stream.py 2>&1 | tee $(LOG_DIR)/7_eco_merge.log
