# PLACE AND ROUTE
PLACE_ROUTE ?= laypnr
TOOL_THREADS ?= 4
PNR = $(PLACE_ROUTE) -exit -no_init -no_splash -threads $(TOOL_THREADS)
# The router's settings for the timing models, which flow/views.tcl sources
PNR_MODEL_SETTINGS = tools/timing_model.tcl
