# Top level, derivative tall: layout constraints of its spare stage, the 875 MHz targets
source constraints/sge.sdc
