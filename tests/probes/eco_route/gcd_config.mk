# Settings for OpenROAD-flow-scripts' own make, which builds the small routed layout of run.sh (gcd, denser than its stock
# settings); not the project's flow
export PLATFORM               = asap7
export DESIGN_NAME            = gcd
export DESIGN_NICKNAME        = gcdprobe
export VERILOG_FILES          = $(sort $(wildcard $(DESIGN_HOME)/src/gcd/*.v))
export SDC_FILE               = $(DESIGN_HOME)/asap7/gcd/constraint.sdc
export CORE_UTILIZATION       = 70
export CORE_ASPECT_RATIO      = 1
export CORE_MARGIN            = 0.5
export PLACE_DENSITY          = 0.75
export SKIP_LAST_GASP ?= 1
