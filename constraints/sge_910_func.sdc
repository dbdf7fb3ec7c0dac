# ossett-sge top level, 910 MHz revision: func mode for sign-off
set ::sdc_mode func
set ::sdc_revision 910
source constraints/sge.sdc
