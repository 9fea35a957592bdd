# Scan flops in place of plain flops
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/pins/$design.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm $scan_enable_port] getNet]

# Scan inputs tied low until the chains are stitched after global placement
set tie_master [$db findMaster $scan_tie_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block $scan_tie_net]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    [$tie findITerm [$mterm getName]] connect $tie_net
  }
}

# Each flop is rebuilt as its scan twin with the same name and nets
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $enable
  [$twin findITerm SCD] connect $tie_net
  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

# Clock gates take their test enable from the scan enable
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne $enable} {
    puts "scan: [$inst getName] SCE moved to $scan_enable_port"
    $sce disconnect
    $sce connect $enable
  }
  incr gates
}

# No plain flop may be left
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    error "scan: [$inst getName] ($master) has no scan twin"
  }
}
puts "scan: $swapped flops swapped, $gates clock gates on $scan_enable_port"

file mkdir $build_dir/scan
write_db $build_dir/scan/$design.odb
