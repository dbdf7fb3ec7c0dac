# ossett-sge top level, 1 GHz revision: layout constraints of the ECO rounds
set ::sdc_revision 1000
source constraints/sge.sdc
