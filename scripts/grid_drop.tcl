read_db $::env(CSE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# typical views, as the sign-off's power
set library_folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach library [glob $library_folder/asap7sc7p5t_*_${vt}VT_TT_nldm_*.lib*] {
    read_liberty $library
  }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $library_folder/$macro.lib
}
read_sdc $::env(CSE_SDC)

# grid rebuilt from the script under test
if {[info exists ::env(CSE_PDN)] && $::env(CSE_PDN) ne ""} {
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach port [[$block findNet $net] getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source $::env(CSE_PDN)
  pdngen
}

# Resistances as the sign-off reads them: the platform's RC settings for M1 to M7 and their cuts,
# and M7's sheet resistance for M8 and M9, which the platform leaves at zero.
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# Each macro draws its own Liberty power at the default activity plus its locked power from the
# limits file. The cells draw their Liberty power at the default activity.
set supply 0.7
set stream [open $::env(CSE_LIMITS)]
set limits [read $stream]
close $stream
set locked_mw [dict create]
set macro_power [dict create]
foreach {line master milliwatts} [regexp -all -inline -line {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set locked_mw $master $milliwatts
  dict set macro_power $master {0 0 0}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $locked_mw $master]} {
    continue
  }
  set own [expr {[lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3] * 1e3}]
  set total [expr {$own + [dict get $locked_mw $master]}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$total * 1e-3}]
  lassign [dict get $macro_power $master] count own_sum total_sum
  dict set macro_power $master [list [incr count] [expr {$own_sum + $own}] [expr {$total_sum + $total}]]
}
report_power
dict for {master entry} $macro_power {
  lassign $entry count own_sum total_sum
  utl::info FLW 960 [format "%2d x %-19s %.2f mW Liberty, %.2f mW with the locked power, %.1f mA each" \
    $count $master [expr {$own_sum / $count}] [expr {$total_sum / $count}] [expr {$total_sum / $count / $supply}]]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(CSE_REPORTS)
foreach net {VDD VSS} {
  set voltage_file $::env(CSE_REPORTS)/$net.voltage.csv
  analyze_power_grid -net $net -voltage_file $voltage_file

  # worst instance pin, as the sign-off judges it
  set stream [open $voltage_file]
  gets $stream
  set worst_drop 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $instance $x $y]
    }
  }
  close $stream
  utl::info FLW 961 [format "%s worst drop %.2f mV (%.2f%%) at %s (%s, %s)" $net \
    [expr {$worst_drop * 1e3}] [expr {100 * $worst_drop / $supply}] {*}$worst]
}

# M6 and M7 tracks that the grid takes over each staging slice, counting every track whose wire
# would stand closer than the minimum spacing to a supply shape
proc tracks_taken {spans low high} {
  set pitch 64
  set origin 16
  set reach [expr {32 + 16 - 1}]
  set taken {}
  foreach span $spans {
    lassign $span from to
    set first [expr {int(ceil(double(max($low, $from - $reach) - $origin) / $pitch))}]
    set last [expr {int(floor(double(min($high, $to + $reach) - $origin) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
      dict set taken $track 1
    }
  }
  return [dict size $taken]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set slice [$inst getBBox]
  set spans [dict create M6 {} M7 {}]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= [$slice xMin] || [$box xMin] >= [$slice xMax] ||
            [$box yMax] <= [$slice yMin] || [$box yMin] >= [$slice yMax]} {
          continue
        }
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set shapes [lmap shape [[$box getBlockVia] getBoxes] {
            list [[$shape getTechLayer] getName] [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
              [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]
          }]
        } else {
          set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer eq "M6"} {
            dict lappend spans M6 [list $y0 $y1]
          } elseif {$layer eq "M7"} {
            dict lappend spans M7 [list $x0 $x1]
          }
        }
      }
    }
  }
  utl::info FLW 962 [format "%s M6 %d of %d tracks, M7 %d of %d" [$inst getName] \
    [tracks_taken [dict get $spans M6] [$slice yMin] [$slice yMax]] [expr {[$slice getDY] / 64}] \
    [tracks_taken [dict get $spans M7] [$slice xMin] [$slice xMax]] [expr {[$slice getDX] / 64}]]
}
