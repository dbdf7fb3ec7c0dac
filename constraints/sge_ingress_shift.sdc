# Ingress partition: shift mode for sign-off
set ::sdc_mode shift
source constraints/sge_ingress.sdc
