# synthesis
SYNTH ?= gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_TOP_RUN = $(SYNTH) tools/synth_top.tcl

# floorplan, power grid and placement
PNR ?= laypnr
PNR_RUN = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -threads $(THREADS) -no_splash -exit

# pictures and the floorplan check, on the written DEF
VIEWER ?= openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit

# router messages that the route stages copy into their congestion reports: edges over the adjusted capacity,
# and the violations left after each pass of detailed routing
LANE_ROUTE_MESSAGES := GRT-9010\|DRT-0199
TOP_ROUTE_MESSAGES := GRT-9038\|GRT-9011\|DRT-0199

# synthesis of an engineering change's logic alone

# pictures that mark cells need the viewer's window, drawn off screen
VIEWER_GUI_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -no_init -no_splash -threads $(THREADS) -exit
