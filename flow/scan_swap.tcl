# Scan flop swap, after the floorplan
source [file join [file dirname [info script]] flow_util.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive and threshold. The kit's
# SDFH has no Q, so the chains shift through QN and invert at every stage.
# Until the chains are stitched after global placement, each SI takes its
# own flop's QN, which keeps every pin driven and timed.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  if {[dict get $nets QN] eq "NULL"} {
    set own [odb::dbNet_create $block ${name}_scan_qn]
    [$scan_inst findITerm QN] connect $own
    dict set nets QN $own
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "Flop without a scan twin: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain} {
  error "$plain flops are left without scan"
}
puts "Scan swap: $swapped flops now SDFH"

write_stage_def 2_1_floorplan
