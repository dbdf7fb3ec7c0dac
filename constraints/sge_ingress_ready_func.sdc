# Ingress partition, revision ready: func mode for sign-off, the targets of the 1 GHz revision
set ::sdc_mode func
set ::sdc_revision 1000
source constraints/sge_ingress.sdc
