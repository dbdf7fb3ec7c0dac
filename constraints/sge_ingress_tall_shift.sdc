# Ingress partition, derivative tall: shift mode for sign-off, the 875 MHz targets
set ::sdc_mode shift
source constraints/sge_ingress.sdc
