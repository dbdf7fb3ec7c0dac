# Ingress partition, 1 GHz revision: func mode for sign-off
set ::sdc_mode func
set ::sdc_revision 1000
source constraints/sge_ingress.sdc
