# Global routes of the routing stage, alone, to judge a placement draw
# It runs the routing stage up to detailed routing, repairs and antenna repair included, and saves no
# database. The log gives the gcell edges short at each global route.

source [file join [file dirname [info script]] setup.tcl]
set route_name 4_route_probe
source [file join [file dirname [info script]] route_global.tcl]
