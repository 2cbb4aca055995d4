# Power grid
source flow/stages/load.tcl

source flow/$level/power.tcl
pdngen

# Supply pins on the planned layer only
# Where the rails end on the die edge, as they do at the partition's west
# and east edges, the grid makes pins of their ends as well. The level
# above joins the supplies on the pin layer alone.
set dropped 0
foreach net_name {VDD VSS} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $power_pin_layer} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr dropped
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      if {[llength $kept] > 0} {
        set pin [odb::dbBPin_create $bterm]
        foreach shape $kept {
          odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
      }
    }
  }
}
puts "power: $dropped supply pin shapes off $power_pin_layer removed"

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_power
