# Two-level test design at 910 MHz
set ::sdc_revision 910
source tests/cases/timing/tiny_top.sdc
