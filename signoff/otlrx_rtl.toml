# The partitions before they are placed: their RTL ports, with no arcs.
[[macro]]
name = "otl_lane"

[[macro]]
name = "otl_xbar"
