# Lane partition, 910 MHz revision: shift mode for sign-off
set ::sdc_mode shift
set ::sdc_revision 910
source constraints/sge_lane.sdc
