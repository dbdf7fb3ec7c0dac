# ossett-sge top level: func mode for sign-off
set ::sdc_mode func
source constraints/sge.sdc
