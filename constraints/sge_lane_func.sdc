# Lane partition: func mode for sign-off
set ::sdc_mode func
source constraints/sge_lane.sdc
