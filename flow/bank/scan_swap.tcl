# bfc_bank scan swap: every plain flop becomes its scan twin, SE on scan_en, SI low
# until the chains are stitched after a first placement. Synchronizer stages stay plain.

set level bfc_bank
source [file dirname [info script]]/../common.tcl
set stage_dir $build_dir/bank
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
set tie_net [odb::dbNet_create $block scan_tie_low]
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
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept plain"

repair_tie_fanout -separation 0 [join $tie_low /]

write_db $stage_dir/scan.odb
