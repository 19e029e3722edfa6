# Options of laypnr's own for the layout flow's commands
export LAYOUT_OPTIONS := tools/layout_options.tcl
