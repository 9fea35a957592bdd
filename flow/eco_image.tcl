# Picture of ECO 1's corner of the layout: the reconnected spare groups and
# trigger registers, with the nets that the ECO routed highlighted
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/final/$design.def

# New nets in the first colour, older nets that gained or lost a pin in
# the second: those on the used spare cells and the trigger registers
set block [ord::get_db_block]
set new_nets {}
set old_nets [dict create]
foreach net [$block getNets] {
  if {[string match "eco1_*" [$net getName]]} {
    lappend new_nets [$net getName]
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set net_other [$other getNet]
        if {$net_other ne "NULL" && [$net_other getSigType] eq "SIGNAL" && ![string match "eco1_*" [$net_other getName]]
            && [[$other getMTerm] getName] ni {CLK}} {
          dict set old_nets [$net_other getName] 1
        }
      }
    }
  }
}
foreach name $new_nets {
  select -type Net -name $name -highlight 0
}
foreach name [dict keys $old_nets] {
  select -type Net -name $name -highlight 1
}
save_image -area {960 1060 1300 1560} -width 600 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $build_dir/final/${design}_eco1.png
puts "eco_image: [llength $new_nets] new and [dict size $old_nets] changed nets highlighted"
