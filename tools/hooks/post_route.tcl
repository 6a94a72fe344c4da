set_deadline none

# mend the router's last markers and check the wiring by metal
set violations [finish_route]
puts "router violations left: $violations"
check_wiring
