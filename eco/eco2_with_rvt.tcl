# A release script on the ECO 2 layout, with the RVT views read too
# flow/setup.tcl names the L and SL flavours, and the release's scripts stay as
# they are. A write trace on that list adds R each time it is set, so
# read_views and read_corner also read the RVT LEF and Liberty.
trace add variable ::flavours write {apply {{args} {set ::flavours {R L SL}}}}
source $::env(ECO2_SCRIPT)
