# Timing repair
# Routed nets came out longer than the estimates before routing, so repair keeps margins on slew,
# capacitance and setup. With 20% on capacitance one SRAM output still carried 64.5 fF against
# 64 (run r11). The hold margin covers the gap between the flow's and the extracted parasitics
# at the fast corner.
export SLEW_MARGIN = 20
export CAP_MARGIN = 30
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05
# The routing stage drops the two slack margins, so its repair takes them under names of its own
export ECO_SETUP_SLACK_MARGIN = $(SETUP_SLACK_MARGIN)
export ECO_HOLD_SLACK_MARGIN = $(HOLD_SLACK_MARGIN)
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/common/eco_repair.tcl
