# ==================================================================
# scan_insert.tcl : plain flops swapped for scan flops
# ==================================================================

source flow/settings.tcl
source flow/measure.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $build_dir/pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Flops to swap
# ------------------------------------------------------------------

# A rising flop becomes SDFH and a falling one SDFL of the same drive and
# threshold. These have QN only, as the plain flops do, so the function
# stays and each chain inverts from flop to flop.
set swaps {}
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      error "flop [$inst getName] of $master_name has no scan twin"
    }
    continue
  }
  set skip 0
  foreach pattern $scan_excluded {
    if {[name_matches $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    lappend excluded [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_${suffix}]
  if {$scan_master eq "NULL"} {
    error "no scan twin of $master_name for [$inst getName]"
  }
  lappend swaps $inst $scan_master
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# The database swaps masters only between cells with the same pins, so
# each flop is made anew under its own name, group and connections.
foreach {inst scan_master} $swaps {
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
}

global_connect
set faults [supply_faults $block]
if {[llength $faults]} {
  error "[llength $faults] supply pins without a net, such as [lrange $faults 0 4]"
}

puts "scan: [expr {[llength $swaps] / 2}] flops swapped for scan flops"
puts "scan: [llength $excluded] synchronizer flops left out"
set record [open $build_dir/scan_excluded.txt w]
puts $record [join [lmap name $excluded { string map {\\ {}} $name }] \n]
close $record

write_db  $build_dir/scan.odb
write_def $build_dir/scan.def
