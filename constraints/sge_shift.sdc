# ossett-sge top level: shift mode for sign-off
set ::sdc_mode shift
source constraints/sge.sdc
