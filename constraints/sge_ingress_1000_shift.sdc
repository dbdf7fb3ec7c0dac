# Ingress partition, 1 GHz revision: shift mode for sign-off
set ::sdc_mode shift
set ::sdc_revision 1000
source constraints/sge_ingress.sdc
