# Ingress partition, 910 MHz revision: layout constraints of the ECO rounds
set ::sdc_revision 910
source constraints/sge_ingress.sdc
