[[macro]]
name = "otl_lane"
lef = "build/otl_lane/otl_lane.lef"
gds = "build/otl_lane/6_final.gds"
lib = { slow = "build/otl_lane/otl_lane_SS.lib", typical = "build/otl_lane/otl_lane_TT.lib", fast = "build/otl_lane/otl_lane_FF.lib" }

[[macro]]
name = "otl_xbar"
lef = "build/otl_xbar/otl_xbar.lef"
gds = "build/otl_xbar/6_final.gds"
lib = { slow = "build/otl_xbar/otl_xbar_SS.lib", typical = "build/otl_xbar/otl_xbar_TT.lib", fast = "build/otl_xbar/otl_xbar_FF.lib" }
