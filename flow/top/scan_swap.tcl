# bfc_top scan swap: plain flops become their scan twins in the same region, SE on scan_en,
# SI low until the chains are stitched. Synchronizer stages stay plain.

set level bfc_top
source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/views.tcl
set stage_dir $build_dir/top

read_liberty $bank_lib
open_stage $stage_dir/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

# one tie, split per load below
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low_net]
[$tie findITerm [lindex $tie_low 1]] connect $tie_net

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[regexp {(^|[./])stage[12](\[|\$|$)} $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [[$inst getMaster] getName]"
  }
  set group [$inst getGroup]
  set scan [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set target [$scan findITerm $pin]
    if {$target eq "NULL"} {
      error "scan_swap: [$twin getName] has no pin $pin"
    }
    $target connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  $scan rename $name
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept plain"

repair_tie_fanout -separation 0 [join $tie_low /]

# A tie cell joins the region of its load. The ties of the inner banks' scan
# inputs join the hub, which those pins face. Ties are left unplaced for the
# placer, since those of the bank pins were put on the pins themselves.
set hub [$block findGroup hub]
set grouped 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getName] ne [lindex $tie_low 0]} {
    continue
  }
  set output [$inst findITerm [lindex $tie_low 1]]
  set home $hub
  foreach iterm [[$output getNet] getITerms] {
    set group [[$iterm getInst] getGroup]
    if {$iterm ne $output && $group ne "NULL"} {
      set home $group
      break
    }
  }
  $home addInst $inst
  $inst setPlacementStatus NONE
  incr grouped
}
set ungrouped {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend ungrouped [$inst getName]
  }
}
if {[llength $ungrouped]} {
  error "scan_swap: [llength $ungrouped] movable cells in no region, such as [lindex $ungrouped 0]"
}
puts "scan_swap: $grouped tie cells joined the regions of their loads"

write_db $stage_dir/scan.odb
