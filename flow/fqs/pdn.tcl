source flow/common/platform.tcl
read_db $::env(INPUT)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# one VSS and one VDD strap on M6 stand either side of the spine's middle, 2.7 um apart, so that both
# lie over the spine's rows
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set spine [lindex [[$block findRegion spine] getBoundaries] 0]
set spine_middle [expr {([$spine yMin] + [$spine yMax]) / 2.0 / $micron}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($micron)}]
set m6_pitch 5.4
set m6_width 0.288
set m6_offset [expr {fmod($spine_middle - $core_bottom - $m6_pitch / 4, $m6_pitch)}]
set m7_pitch 5.4
set m7_width 0.544

# rails and M5 straps in the top's rows, the M6 and M7 mesh over the whole die
# The M7 straps are the top's supply pins, on which the chip's grid feeds it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own via arrays between M6 and M7 stand closer than the V6 spacing rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# the partitions' M5 straps are their supply pins, joined to the M6 straps that cross them
# The halo is 0.27 um above and below, so that the top's M5 straps still reach a row of the spine that
# starts at the partitions' 0.54 um row halo.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fqs_bank -orient {R0 MX} \
  -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# M1-M2 arrays of the strips' rail pieces
# In the spine's rows a rail runs on from a strip into the spine in two pieces. pdngen keeps only the
# longer of two M1-M2 arrays that touch, so the strip's piece gets the array of a strip row here.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set arrays [dict create]
  set rails {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M1"} {
          dict lappend arrays [$box yMin] [$box xMin] [$box xMax] $via
        }
      } elseif {[[$box getTechLayer] getName] eq "M1"} {
        lappend rails $wire $box
      }
    }
  }
  set by_length [dict create]
  set bare {}
  foreach {wire box} $rails {
    set array ""
    if {[dict exists $arrays [$box yMin]]} {
      foreach {x0 x1 via} [dict get $arrays [$box yMin]] {
        if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
          set array $via
        }
      }
    }
    if {$array ne ""} {
      dict set by_length [$box getDX] $array
    } else {
      lappend bare $wire $box
    }
  }
  foreach {wire box} $bare {
    if {![dict exists $by_length [$box getDX]]} {
      error "pdn: no M1-M2 array for a $net_name rail of [expr {[$box getDX] / double($micron)}] um"
    }
    odb::dbSBox_create $wire [dict get $by_length [$box getDX]] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] FOLLOWPIN
  }
  puts "pdn: [expr {[llength $bare] / 2}] $net_name rail pieces given their M1-M2 array"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
