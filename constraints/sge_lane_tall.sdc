# Lane partition, derivative tall: layout constraints of its spare stage, the 875 MHz targets
source constraints/sge_lane.sdc
