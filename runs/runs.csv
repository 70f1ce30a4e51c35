run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
placement_regions,global placement (failed),,,,,,
repair_wide_nets,placement repair (stopped),,,,0.0997,,
first_placement,placement repair,2.049,0.000,0.005,0.0997,,3354910
leaf_anchor,placement repair,1.938,0.000,0.005,0.0997,,3364772
first_route,global route,-0.489,-0.489,-0.461,0,,3452366
