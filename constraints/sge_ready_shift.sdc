# Top level, revision ready: shift mode for sign-off, the targets of the 1 GHz revision
set ::sdc_mode shift
set ::sdc_revision 1000
source constraints/sge.sdc
