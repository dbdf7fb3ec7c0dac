# Ingress partition: func mode for sign-off
set ::sdc_mode func
source constraints/sge_ingress.sdc
