# Top level, derivative tall: func mode for sign-off, the 875 MHz targets
set ::sdc_mode func
source constraints/sge.sdc
