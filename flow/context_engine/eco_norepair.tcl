# TOP ECO STAGE WITHOUT REPAIR
# The top's ECO stage (eco.tcl) with its repairs left out: no clock driver
# is resized, repair_design and repair_timing do nothing and nothing is
# routed again, so that the routed database is filled and written as it
# was routed. This times and
# signs off the routed top as it stands while the ECO stage's own repairs
# are worked on. It runs in a build folder of its own:
#   make top-final TOP_BUILD=build/context_engine_noeco ECO_REPAIR=0
set ::eco_norepair 1
proc repair_design {args} { puts "repair_design left out (ECO_REPAIR=0)" }
proc repair_timing {args} { puts "repair_timing $args left out (ECO_REPAIR=0)" }
proc replace_cell {args} { puts "replace_cell $args left out (ECO_REPAIR=0)"; return 0 }
# With no net changed there is nothing to route, and a detailed route pass
# over the whole top took half an hour to find that. Its DRC count in the
# stage's summary is then the route stage's (flow/context_engine/route.tcl),
# and sign-off's routing and drc checks judge the result.
proc detailed_route {args} { puts "detailed_route left out (ECO_REPAIR=0): no net changed" }
source flow/context_engine/eco.tcl
