# Tool commands of the flow

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Place and route, pinned to 8 threads
PNR_TOOL = laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads 8 -exit

# Steps of the layout flow that have no OpenROAD command
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Pictures and DEF reading
VIEW_TOOL = openroad
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -threads 8 -exit

# Routed-wire extraction, one RC corner a process
# The layout tool's own extractor read 10% more capacitance than sign-off's on the same layout (up to four times as
# much on short clock nets), so the flow's stages extract in the open tool, as sign-off does.
EXTRACT_RUN = $(VIEW_TOOL) -no_init -no_splash -threads 1 -exit
export EXTRACT_RUN

# Plain Tcl
TCL_RUN = tclsh

# Version lines for the record
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(VIEW_TOOL) -version
