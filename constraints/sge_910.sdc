# ossett-sge top level, 910 MHz revision: layout constraints of the ECO rounds
set ::sdc_revision 910
source constraints/sge.sdc
