export DESIGN_NAME = gcd
export DESIGN_NICKNAME = gcd_rc
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(FLOW_HOME)/designs/src/gcd/gcd.v
export SDC_FILE = $(FLOW_HOME)/designs/ihp-sg13g2/gcd/constraint.sdc
export CORNERS = slow fast

# Spread the cells so that some nets run over 200 um.
export CORE_UTILIZATION = 4
export PLACE_DENSITY = 0.15
export SKIP_REPORT_METRICS = 1
