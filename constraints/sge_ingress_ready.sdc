# Ingress partition, revision ready: layout constraints of the ECO rounds, the targets of the 1 GHz revision
set ::sdc_revision 1000
source constraints/sge_ingress.sdc
