# an unconnected grid shape or macro supply pin stops the flow here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
