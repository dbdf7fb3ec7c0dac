# Lane partition: shift mode for sign-off
set ::sdc_mode shift
source constraints/sge_lane.sdc
