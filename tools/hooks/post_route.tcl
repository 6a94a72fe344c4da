set_deadline none

# mend the router's last markers and check the wiring by metal
set ::route_violations [finish_route]
incr ::route_violations [check_wiring]
puts "router violations left: $::route_violations"
