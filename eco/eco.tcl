# The result, with the global routes of the changed nets, is written as 6_0_eco_grt.odb of the eco
# variant. eco/eco_route.tcl then routes it in detail and writes the fill stage, so that the flow's
# final report and GDS steps run on it as usual.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join $::env(CSE_ROOT) flow timing_summary.tcl]
set start $::env(CSE_ECO_START)
read_db $start
read_sdc [file rootname $start].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Every net gets an estimate, which the extracted parasitics of the frozen routes then replace. The
# edits leave the estimates stale, so this is done again before the repair.
proc load_parasitics {} {
  estimate_parasitics -placement
  set spef [file rootname $::start].spef
  if {$::routed && [file exists $spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
}

load_parasitics
timing_summary "frozen database"

# Registers, clock gates and macros bound the logic that is compared and copied.
proc is_leaf {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  return NULL
}

# Synthesis of an unchanged module can still differ from the frozen netlist gate by gate. Modules
# whose RTL the patch leaves alone keep their gates, and a net that they drive counts by its name.
set changed_modules $::env(CSE_ECO_MODULES)
proc is_kept {inst} {
  set module [regsub {\$.*} [[$inst getModule] getName] ""]
  return [expr {$module ni $::changed_modules}]
}

# cell function without drive strength and threshold voltage
proc function_of {master_name} {
  regexp {^([A-Za-z0-9]+?)(x[p0-9]+f?)?_ASAP7} $master_name -> function
  return $function
}

# Every net gets a number that depends only on the gates ahead of it, up to registers, clock gates,
# macros and ports, so that nets of two netlists with one number carry the same logic. Buffers pass
# their input's number on. Gate and net names, drive strengths and threshold voltages play no part.
set numbers {}
set net_numbers {}
proc net_number {net} {
  if {$net eq "NULL"} {
    return open
  }
  if {[dict exists $::net_numbers $net]} {
    return [dict get $::net_numbers $net]
  }
  dict set ::net_numbers $net "loop $net"
  set key "open $net"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set key "port [$bterm getName]"
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[is_leaf $master]} {
      set key "pin [$inst getName] $pin"
    } elseif {[is_kept $inst]} {
      dict set ::net_numbers $net "kept [$net getName]"
      return "kept [$net getName]"
    } elseif {[string match TIEHI* [$master getName]]} {
      set key 1
    } elseif {[string match TIELO* [$master getName]]} {
      set key 0
    } elseif {[is_buffer $master]} {
      set number [net_number [[lindex [input_iterms $inst] 0] getNet]]
      dict set ::net_numbers $net $number
      return $number
    } else {
      set function [function_of [$master getName]]
      set key [list $function $pin {*}[input_key $function $inst]]
    }
  }
  if {![dict exists $::numbers $key]} {
    dict set ::numbers $key [dict size $::numbers]
  }
  set number [dict get $::numbers $key]
  dict set ::net_numbers $net $number
  return $number
}

# Inputs that a gate takes in any order are sorted, so that pin swaps play no part: the inputs of
# AND, OR, XOR and majority gates, and in AND-OR and OR-AND gates each group (A1, A2), and groups of
# one size among themselves.
proc input_key {function inst} {
  set symmetric [regexp {^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|AO|OA|AOI|OAI)[0-9]*$} $function]
  set groups {}
  foreach iterm [input_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    set number [net_number [$iterm getNet]]
    if {!$symmetric} {
      lappend groups "$pin=$number"
    } elseif {[regexp {^([A-Z])[0-9]+$} $pin -> letter]} {
      dict lappend members $letter $number
    } else {
      dict lappend members $pin $number
    }
  }
  if {$symmetric} {
    dict for {letter numbers} $members {
      lappend groups "[llength $numbers] [lsort $numbers]"
    }
  }
  return [lsort $groups]
}

# Synthesis also builds unchanged logic from other gates, so each net gets its value over 2048 input
# patterns as well. Registers and ports take random values fixed by their names. Half the patterns
# set each input with odds of one half, the others with odds of 1/8, 7/8, 1/512 and 511/512, so that
# wide AND and OR terms take both values. Nets with one value carry one function with high
# probability. A value with fewer than 32 ones or zeros is too weak a sign and is not matched.
set pattern_mask [expr {(1 << 2048) - 1}]

proc random_bits {count} {
  set value 0
  for {set chunk 0} {$chunk < $count / 16} {incr chunk} {
    set value [expr {($value << 16) | int(rand() * 65536)}]
  }
  return $value
}

proc leaf_value {key} {
  expr {srand([zlib crc32 $key] & 0x7fffffff)}
  set value [random_bits 1024]
  foreach {terms operator} {3 & 3 | 9 & 9 |} {
    set block [random_bits 256]
    for {set term 1} {$term < $terms} {incr term} {
      set block [expr "\$block $operator [random_bits 256]"]
    }
    set value [expr {($value << 256) | $block}]
  }
  return $value
}

set expressions {}
proc gate_expression {master pin} {
  set key "[$master getName] $pin"
  if {![dict exists $::expressions $key]} {
    set port [[lindex [get_lib_cells */[$master getName]] 0] find_liberty_port $pin]
    set expression [string map {! ~ * & + |} [$port function]]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$input(&)} expression
    dict set ::expressions $key "($expression) & \$::pattern_mask"
  }
  return [dict get $::expressions $key]
}

set net_values {}
proc net_value {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $::net_values $net]} {
    return [dict get $::net_values $net]
  }
  set driver [$net getFirstOutput]
  set inst [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
  set key "open $net"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set key "port [$bterm getName]"
    }
  }
  if {$inst eq "" || [is_leaf [$inst getMaster]]} {
    if {$inst ne ""} {
      set key "pin [$inst getName] [[$driver getMTerm] getName]"
    }
    set value [leaf_value $key]
  } elseif {[string match TIEHI* [[$inst getMaster] getName]]} {
    set value $::pattern_mask
  } elseif {[string match TIELO* [[$inst getMaster] getName]]} {
    set value 0
  } else {
    foreach iterm [input_iterms $inst] {
      set input([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
    }
    set value [expr [gate_expression [$inst getMaster] [[$driver getMTerm] getName]]]
  }
  dict set ::net_values $net $value
  return $value
}

proc strong {value} {
  set ones [string length [string map {0 "" 1 1 2 1 3 11 4 1 5 11 6 11 7 111 8 1 9 11 a 11 b 111 c 11 d 111 \
    e 111 f 1111} [format %llx $value]]]
  return [expr {$ones >= 32 && $ones <= 2016}]
}

# The frozen synthesis merged each translated register into its raw twin, because the translation
# was the identity, and the merged register kept the raw name. It now takes the translated name, in
# the frozen netlist and in the database, so that it keeps every load and only its input changes.
# The raw twin is then a new register, and only the slot write-back moves over to it.
set merged_registers {
  u_resume_arb/command_raw_unit u_resume_arb/command_unit
  u_resume_arb/row_raw_unit u_resume_arb/row_unit
}

proc registers_named {block prefix} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first "$prefix\\\[" [$inst getName]] == 0 && [is_leaf [$inst getMaster]]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc rename_merged {block} {
  set renamed {}
  foreach {raw translated} $::merged_registers {
    if {[llength [registers_named $block $translated]] > 0} {
      utl::error FLW 1017 "$translated already stands in [$block getName], so it was not merged"
    }
    foreach inst [registers_named $block $raw] {
      set name "$translated[string range [$inst getName] [string length $raw] end]"
      $inst rename $name
      lappend renamed $name
    }
  }
  return $renamed
}

proc read_netlist {path {rename 0}} {
  set netlist_db [odb::dbDatabase_create]
  odb::read_db $netlist_db $path
  set netlist [[$netlist_db getChip] getBlock]
  if {$rename} {
    rename_merged $netlist
  }
  foreach net [$netlist getNets] {
    net_number $net
    net_value $net
  }
  return $netlist
}

set renamed [rename_merged $block]
interp recursionlimit {} 100000
set frozen_netlist [read_netlist $::env(CSE_ECO_FROZEN_SYNTH) 1]
set eco_netlist [read_netlist $::env(RESULTS_DIR)/1_synth.odb]
utl::info FLW 1000 "[dict size $numbers] distinct nets in the frozen and ECO netlists"
foreach {raw translated} $merged_registers {
  set counts [lmap prefix [list $raw $translated] {llength [registers_named $eco_netlist $prefix]}]
  if {[lindex $counts 0] == 0 || [lindex $counts 0] != [lindex $counts 1]} {
    utl::error FLW 1018 "the ECO netlist holds $counts registers of $raw and $translated, where each bit needs one of both"
  }
}
utl::info FLW 1019 "[llength $renamed] merged registers take their translated names"

# The frozen database still holds each gate of the frozen netlist under its name, resized or with
# other pins swapped perhaps, unless it was a buffer that repair removed. Its output net carries the
# same logic.
set carried {}
set carried_values {}
foreach net [$frozen_netlist getNets] {
  set number [net_number $net]
  if {[dict exists $carried $number]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict set carried $number [[$block findBTerm [$bterm getName]] getNet]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_buffer [[$driver getInst] getMaster]] || [regexp {^(open|loop)} $number]} {
    continue
  }
  set inst [$block findInst [[$driver getInst] getName]]
  if {$inst eq "NULL"} {
    continue
  }
  set frozen_master [[$driver getInst] getMaster]
  if {![is_leaf $frozen_master] && [function_of [[$inst getMaster] getName]] ne [function_of [$frozen_master getName]]} {
    continue
  }
  set output [$inst findITerm [[$driver getMTerm] getName]]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    dict set carried $number [$output getNet]
    set value [net_value $net]
    if {![dict exists $carried_values $value] && [strong $value]} {
      dict set carried_values $value [$output getNet]
    }
  }
}

# master and nets of every cell, to find what the change touches
proc cell_connections {} {
  set connections {}
  foreach inst [[ord::get_db_block] getInsts] {
    set record [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend record [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set connections [$inst getName] $record
  }
  return $connections
}

remove_fillers
set frozen_connections [cell_connections]
set frozen_locations {}
foreach inst [$block getInsts] {
  dict set frozen_locations [$inst getName] [$inst getLocation]
}

# A pin whose logic reads a new register has changed, however rarely its value differs.
set reads_new_of {}
proc reads_new {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {![dict exists $::reads_new_of $net]} {
    dict set ::reads_new_of $net 0
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_leaf [$inst getMaster]]} {
        dict set ::reads_new_of $net [expr {[$::frozen_netlist findInst [$inst getName]] eq "NULL"}]
      } else {
        foreach iterm [input_iterms $inst] {
          if {[reads_new [$iterm getNet]]} {
            dict set ::reads_new_of $net 1
            break
          }
        }
      }
    }
  }
  return [dict get $::reads_new_of $net]
}

# Inputs of registers, clock gates and macros, and output ports, whose logic differs. A pin whose
# logic reads no new register keeps its frozen logic when the values agree, however rarely the value
# is 1 or 0, because the remap patch changes no function of the frozen registers alone. The grant of
# the resume arbiter, an AND over 40 units, is such a pin. Sign-off's equivalence check proves it.
set changed_pins {}
set new_cells {}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
foreach eco_inst [$eco_netlist getInsts] {
  set master [$eco_inst getMaster]
  if {![is_leaf $master]} {
    continue
  }
  set name [$eco_inst getName]
  set frozen_inst [$frozen_netlist findInst $name]
  foreach iterm [input_iterms $eco_inst] {
    set pin [[$iterm getMTerm] getName]
    set number [net_number [$iterm getNet]]
    if {[string match kept* $number]} {
      continue
    }
    if {$frozen_inst ne "NULL"} {
      set frozen_net [[$frozen_inst findITerm $pin] getNet]
      set value [net_value [$iterm getNet]]
      if {$number eq [net_number $frozen_net] ||
          ($value == [net_value $frozen_net] && ![reads_new [$iterm getNet]])} {
        continue
      }
    }
    lappend changed_pins $name $pin [$iterm getNet]
  }
  if {$frozen_inst ne "NULL"} {
    continue
  }

  # new registers take their scan twin and the name of the ECO netlist
  set master_name [$master getName]
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> function flavour]} {
    set master_name "[dict get $scan_twins $function]_ASAP7_75t_$flavour"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set module [$eco_inst getModule]
  if {[$module getModInst] ne "NULL"} {
    set parent [$block findModInst [[$module getModInst] getHierarchicalName]]
    if {$parent ne "NULL"} {
      [$parent getMaster] addInst $inst
    }
  }
  set output [output_iterm $eco_inst]
  if {[$output getNet] ne "NULL"} {
    set net [odb::dbNet_create $block "[$eco_inst getName]_[[$output getMTerm] getName]"]
    [$inst findITerm [[$output getMTerm] getName]] connect $net
    dict set carried [net_number [$output getNet]] $net
  }
  lappend new_cells $inst
}
foreach eco_bterm [$eco_netlist getBTerms] {
  if {[$eco_bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set frozen_bterm [$frozen_netlist findBTerm [$eco_bterm getName]]
  if {$frozen_bterm eq "NULL"} {
    utl::error FLW 1001 "output [$eco_bterm getName] is new, and the ECO keeps the pins"
  }
  if {[net_number [$eco_bterm getNet]] ne [net_number [$frozen_bterm getNet]]} {
    lappend changed_pins "" [$eco_bterm getName] [$eco_bterm getNet]
  }
}

# Kept modules keep their inputs too. A net into one whose gates differ from the frozen netlist's is
# named here, because only the sign-off equivalence check shows whether its logic differs as well.
set boundary_nets {}
foreach eco_inst [$eco_netlist getInsts] {
  if {[is_leaf [$eco_inst getMaster]] || ![is_kept $eco_inst]} {
    continue
  }
  foreach iterm [input_iterms $eco_inst] {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && ![is_kept [$driver getInst]] && ![dict exists $carried [net_number $net]] &&
        ![dict exists $carried_values [net_value $net]]} {
      dict set boundary_nets [$net getName] [$eco_inst getName]
    }
  }
}
dict for {name inst} $boundary_nets {
  utl::warn FLW 1015 "$name into the kept $inst is driven by gates that the frozen netlist lacks"
}

set removed_registers {}
foreach frozen_inst [$frozen_netlist getInsts] {
  if {[is_leaf [$frozen_inst getMaster]] && [$eco_netlist findInst [$frozen_inst getName]] eq "NULL"} {
    lappend removed_registers [$block findInst [$frozen_inst getName]]
  }
}
utl::info FLW 1002 "[expr {[llength $changed_pins] / 3}] register, macro and output pins with new logic,\
 [llength $new_cells] new registers, [llength $removed_registers] registers removed"
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/eco_changed_pins.rpt w]
foreach {name pin eco_net} $changed_pins {
  puts $report "$name $pin"
}
close $report

# The gates of the ECO netlist ahead of a changed pin are copied back to the first net whose logic
# the database already carries.
set gate_count 0
set copied_by_module {}
proc realize {eco_net} {
  global block carried new_cells gate_count
  set number [net_number $eco_net]
  if {[dict exists $carried $number]} {
    return [dict get $carried $number]
  }
  # A net is never taken by its value alone. Matched so, a table entry's clock-gate enable took
  # !local_rst_n, and bits 2 and 5 of the read data took terms that differ only at the gang status
  # and local register addresses, which the patterns did not reach.
  set driver [$eco_net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 1003 "[$eco_net getName] of the ECO netlist has no driver that the database holds"
  }
  set eco_inst [$driver getInst]
  if {[is_buffer [$eco_inst getMaster]]} {
    return [realize [[lindex [input_iterms $eco_inst] 0] getNet]]
  }
  set inputs {}
  foreach iterm [input_iterms $eco_inst] {
    lappend inputs [[$iterm getMTerm] getName] [realize [$iterm getNet]]
  }
  incr gate_count
  dict incr ::copied_by_module [regsub {\$.*} [[$eco_inst getModule] getName] ""]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [[$eco_inst getMaster] getName]] eco_gate_$gate_count]
  set net [odb::dbNet_create $block eco_net_$gate_count]
  dict for {pin input} $inputs {
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm [[$driver getMTerm] getName]] connect $net
  lappend new_cells $inst
  dict set carried $number $net
  return $net
}

# changed pins onto their new logic, clock pins aside
set old_nets {}
set clock_pins {}
set frozen_sink_nets {}
set new_sink_nets {}
foreach {name pin eco_net} $changed_pins {
  if {$name eq ""} {
    set sink [$block findBTerm $pin]
    set driver [[$sink getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
      set sink [lindex [input_iterms [$driver getInst]] 0]
    }
  } else {
    set sink [[$block findInst $name] findITerm $pin]
  }
  if {[$sink getNet] ne "NULL"} {
    lappend old_nets [$sink getNet]
  }
  if {$name ne "" && $pin eq "CLK"} {
    $sink disconnect
    lappend clock_pins $sink [dict get $carried [net_number $eco_net]]
    continue
  }
  set net [realize $eco_net]
  $sink disconnect
  $sink connect $net
  if {$name eq "" || [$frozen_netlist findInst $name] ne "NULL"} {
    lappend frozen_sink_nets $net
  } else {
    lappend new_sink_nets $net
  }
}
utl::info FLW 1004 "$gate_count gates copied from the ECO netlist"
dict for {module count} $copied_by_module {
  utl::info FLW 1021 "$count gates copied in $module"
}

# Gates left without loads are removed, back through their inputs, and so are the removed registers.
# A removed register's scan input is passed on to the flop after it.
proc sweep {net} {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[is_leaf [$inst getMaster]]} {
      return
    }
    set inputs [lmap iterm [input_iterms $inst] {$iterm getNet}]
    odb::dbInst_destroy $inst
    incr ::swept
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {$input ne "NULL"} {
      sweep $input
    }
  }
}

set swept 0
foreach net [lsort -unique $old_nets] {
  sweep $net
}
foreach inst $removed_registers {
  set scan_input [$inst findITerm SI]
  set output [$inst findITerm QN]
  if {[$output getNet] ne "NULL" && [$scan_input getNet] ne "NULL"} {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect [$scan_input getNet]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      $bterm connect [$scan_input getNet]
    }
  }
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend names [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      sweep $net
    }
  }
}
utl::info FLW 1005 "$swept gates swept"

# area beside the save-list banks: east of the bank that faces east, as tall as the bank and two
# banks wide
set bank ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && ($bank eq "" || [[$inst getBBox] xMax] > [[$bank getBBox] xMax])} {
    set bank $inst
  }
}
set bank_box [$bank getBBox]
set area_lx [expr {[$bank_box xMax] + round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set area_ux [expr {$area_lx + 2 * [$bank_box getDX]}]
set area_ly [$bank_box yMin]
set area_uy [$bank_box yMax]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# copied gates ahead of a set of nets, back to the first cell that is not new
proc copied_cone {nets} {
  set cone {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![dict exists $::new_gates $inst] || [dict exists $cone $inst]} {
      continue
    }
    dict set cone $inst 1
    foreach iterm [input_iterms $inst] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}

set new_gates {}
set new_leaves {}
foreach inst $new_cells {
  if {[is_leaf [$inst getMaster]]} {
    dict set new_leaves $inst 1
  } else {
    dict set new_gates $inst 1
  }
}
set feeds_frozen [copied_cone $frozen_sink_nets]
set feeds_new [copied_cone $new_sink_nets]

# New cells settle at the mean of what they connect to. The new registers and clock gates, the table
# among them, start at the centre of the area and stay within it. Gates may leave it, so that a
# reduction of frozen signals (the 1,024 live bits of the busy flag) stands beside its sources
# instead of drawing their wires into the area. Nets of more than 30 pins are left out.
# Gates that feed only frozen registers and ports, the read path of the table and the lookups, are
# not drawn by the new registers and settle beside their loads, so that the read data does not
# cross from the register block to the area and back.
proc placement_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= 30} {
      lappend nets $net
    }
  }
  return $nets
}

# Gates start at the mean of the frozen cells on their nets, and gates with none at the mean of the
# gates already started beside them, breadth first. Started in the area, the copied gates of the
# register block stayed there after the passes below, and 410 live bits and 385 unit map and free
# bits ran about 180 um to them.
set position {}
set area_centre [list [expr {($area_lx + $area_ux) / 2}] [expr {($area_ly + $area_uy) / 2}]]
set unstarted {}
foreach inst $new_cells {
  if {[dict exists $new_leaves $inst]} {
    dict set position $inst $area_centre
    continue
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach net [placement_nets $inst] {
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[dict exists $new_gates $other_inst] || [dict exists $new_leaves $other_inst]} {
        continue
      }
      lassign [centre $other_inst] other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {$count > 0} {
    dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
  } else {
    lappend unstarted $inst
  }
}
utl::info FLW 1043 "[expr {[llength $new_cells] - [llength $unstarted]}] new cells started beside frozen cells or in the area"
while {[llength $unstarted] > 0} {
  set started {}
  set waiting {}
  foreach inst $unstarted {
    set x 0.0
    set y 0.0
    set count 0
    foreach net [placement_nets $inst] {
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $position $other_inst] && ![dict exists $new_leaves $other_inst]} {
          lassign [dict get $position $other_inst] other_x other_y
          set x [expr {$x + $other_x}]
          set y [expr {$y + $other_y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      lappend started $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    } else {
      lappend waiting $inst
    }
  }
  if {[llength $started] == 0} {
    break
  }
  foreach {inst place} $started {
    dict set position $inst $place
  }
  set unstarted $waiting
}
foreach inst $unstarted {
  dict set position $inst $area_centre
}
utl::info FLW 1044 "[llength $unstarted] new gates started in the area, with no started gate beside them"
set near_loads {}
dict for {inst flag} $feeds_frozen {
  if {![dict exists $feeds_new $inst]} {
    dict set near_loads $inst 1
  }
}
utl::info FLW 1023 "[dict size $near_loads] copied gates feed only frozen registers and ports"

# A frozen signal that repair buffered on its way to distant loads is taken from the net of its
# buffer tree with the nearest pin, so that a copied gate does not reach back to the source. The
# merge into rsp_rdata[4] had read such a signal at its source, 150 um from the register block.
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          ![dict exists $::new_gates $inst]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}

set taps {}
set trees {}
foreach inst $new_cells {
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    if {[dict exists $new_gates $driver] || [dict exists $new_leaves $driver]} {
      continue
    }
    if {![dict exists $trees $net]} {
      dict set trees $net [buffer_tree $net]
    }
    if {[llength [dict get $trees $net]] > 1} {
      lappend taps $inst $iterm [dict get $trees $net]
    }
  }
}
set taps_of {}
foreach {inst iterm tree} $taps {
  dict lappend taps_of $inst $iterm $tree
}
utl::info FLW 1024 "[expr {[llength $taps] / 3}] inputs of new cells read frozen signals that repair buffered"

proc nearest_tap {x y tree} {
  set best ""
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {[dict exists $::new_gates [$iterm getInst]] || [dict exists $::new_leaves [$iterm getInst]]} {
        continue
      }
      lassign [centre [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $net
      }
    }
  }
  return $nearest
}

for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $taps_of $inst]} {
      lassign [dict get $position $inst] here_x here_y
      foreach {iterm tree} [dict get $taps_of $inst] {
        set nearest [nearest_tap $here_x $here_y $tree]
        if {$nearest ne [$iterm getNet]} {
          $iterm disconnect
          $iterm connect $nearest
        }
      }
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 30} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ([dict exists $near_loads $inst] && [dict exists $new_leaves $other_inst])} {
          continue
        }
        if {[dict exists $position $other_inst]} {
          lassign [dict get $position $other_inst] other_x other_y
        } else {
          lassign [centre $other_inst] other_x other_y
        }
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count > 0} {
      set x [expr {$x / $count}]
      set y [expr {$y / $count}]
      if {[is_leaf [$inst getMaster]]} {
        set x [expr {min(max($x, $area_lx), $area_ux)}]
        set y [expr {min(max($y, $area_ly), $area_uy)}]
      }
      dict set position $inst [list $x $y]
    }
  }
}
dict for {inst place} $position {
  $inst setLocation {*}[lmap value $place {expr {round($value)}}]
  $inst setPlacementStatus PLACED
}

# New clock pins hang on the tree, at most 20 to a new leaf buffer in a 20 um tile. Each buffer is a
# copy of the nearest leaf buffer and is fed by the branch that feeds that leaf, as the SRAM clock
# pins are. A clock gate without a tree of its own drives up to 20 pins itself, and buffers that it
# feeds beyond that.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_buffer [$inst getMaster]]} {
      set output [[output_iterm $inst] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_buffers $output]
      }
    } elseif {[is_leaf [$inst getMaster]] && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[is_buffer [$driver getMaster]]} {
        lappend leaves $driver
      }
    }
  }
  return [lsort -unique $leaves]
}

set clock_tile [expr {20 * $dbu}]
set clock_buffers 0
set clock_groups {}
set leaves_of {}
set sinks_of {}
foreach {sink source} $clock_pins {
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [leaf_buffers $source]
  }
  dict lappend sinks_of $source $sink
}
foreach {sink source} $clock_pins {
  if {[llength [dict get $leaves_of $source]] == 0 && [llength [dict get $sinks_of $source]] <= 20} {
    $sink connect $source
    continue
  }
  lassign [centre [$sink getInst]] x y
  dict lappend clock_groups [list $source [expr {$x / $clock_tile}] [expr {$y / $clock_tile}]] $sink
}
dict for {group sinks} $clock_groups {
  set source [lindex $group 0]
  for {set first 0} {$first < [llength $sinks]} {incr first 20} {
    set members [lrange $sinks $first [expr {$first + 19}]]
    set x 0
    set y 0
    foreach sink $members {
      lassign [centre [$sink getInst]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set input $source
    set best ""
    foreach leaf [dict get $leaves_of $source] {
      lassign [centre $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set master [$leaf getMaster]
        set input [[lindex [input_iterms $leaf] 0] getNet]
      }
    }
    incr clock_buffers
    set buffer [odb::dbInst_create $block $master eco_clock_buffer_$clock_buffers]
    set net [odb::dbNet_create $block eco_clock_net_$clock_buffers]
    $net setSigType CLOCK
    [lindex [input_iterms $buffer] 0] connect $input
    [output_iterm $buffer] connect $net
    foreach sink $members {
      $sink connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
  }
}
utl::info FLW 1006 "[expr {[llength $clock_pins] / 2}] clock pins on $clock_buffers new leaf buffers"

# new cells legalized around the others, which stay where they are
proc legalize {movable} {
  set moving {}
  foreach inst $movable {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# the flow's legalization padding, which this session does not inherit, keeps pin access free
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

legalize $new_cells
set inside 0
foreach inst $new_cells {
  lassign [centre $inst] x y
  if {$x >= $area_lx && $x <= $area_ux && $y >= $area_ly && $y <= $area_uy} {
    incr inside
  }
}
utl::info FLW 1022 "$inside of [llength $new_cells] new cells lie in the area beside the banks"

# New flops join the chains a leaf at a time, ordered by y, between the two neighbours on different
# leaves whose link their run lengthens least. Each leaf then adds one hop between leaves, and no
# chain gets a new end.
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return $inst
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return ""
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [expr {[is_buffer [$inst getMaster]] ? "A" : "CLK"}]] getNet]
  }
  return ""
}

proc distance {first second} {
  lassign [centre $first] first_x first_y
  lassign [centre $second] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

set new_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend new_flops [[$inst findITerm CLK] getNet] $inst
  }
}
set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
}
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $is_new $inst]} {
    continue
  }
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {$source ne "" && [string match SDFH* [[$source getMaster] getName]] &&
      [[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
    lappend links [list $source $inst]
  }
}
set roots {}
dict for {leaf flops} $new_flops {
  set ranked {}
  foreach flop $flops {
    lappend ranked [list [lindex [centre $flop] 1] $flop]
  }
  set order [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
  set first [lindex $order 0]
  set last [lindex $order end]
  set root [clock_root $leaf]
  set best ""
  set index 0
  foreach link $links {
    lassign $link before after
    set after_leaf [[$after findITerm CLK] getNet]
    if {![dict exists $roots $after_leaf]} {
      dict set roots $after_leaf [clock_root $after_leaf]
    }
    if {[dict get $roots $after_leaf] eq $root} {
      set added [expr {[distance $before $first] + [distance $last $after] - [distance $before $after]}]
      if {$best eq "" || $added < $best} {
        set best $added
        set chosen $index
      }
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 1007 "no scan chain runs on the clock of [[$first getName]]"
  }
  lassign [lindex $links $chosen] before after
  set links [lreplace $links $chosen $chosen [list $before $first] [list $last $after]]

  set scan_input [$after findITerm SI]
  set net [$scan_input getNet]
  $scan_input disconnect
  foreach flop $order {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect [[$after findITerm SE] getNet]
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }
  $scan_input connect $net
}
utl::info FLW 1008 "[dict size $new_flops] runs of new flops joined the scan chains"

# The repair works on the change alone. A violating endpoint whose worst path runs through no net
# that the change touched is taken out of it by a false path, which is removed again afterwards, so
# that the frozen design's own misses add no changed cells.
set touched_nets {}
dict for {name record} [cell_connections] {
  if {![dict exists $frozen_connections $name] || [dict get $frozen_connections $name] ne $record} {
    foreach net [lrange $record 1 end] {
      dict set touched_nets $net 1
    }
  }
}

# Clock nets do not count, since new flops join the leaves of frozen registers.
proc untouched_endpoints {delay corner margin} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set touched 0
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" &&
          [dict exists $::touched_nets [$net getName]]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      lappend endpoints [$path_end pin]
    }
  }
  return $endpoints
}

# repair
load_parasitics
timing_summary "logic changed"
set delay_cells [get_lib_cells HB*]

# The slew and capacitance repair, which takes no endpoints, is kept off the untouched nets by
# holding them for its run alone.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design_helper
foreach net $held_nets {
  $net setDoNotTouch 0
}

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set setup_held [untouched_endpoints max slow $setup_margin]
set hold_held [untouched_endpoints min fast $::env(HOLD_SLACK_MARGIN)]
utl::info FLW 1020 "[dict size $touched_nets] nets touched by the change; [llength $setup_held] setup and\
 [llength $hold_held] hold misses of the frozen design left out of the repair"
if {[llength $setup_held] > 0} {
  set_false_path -setup -to $setup_held
}
if {[llength $hold_held] > 0} {
  set_false_path -hold -to $hold_held
}
timing_summary "change alone"
repair_timing_helper -setup
unset_dont_use $delay_cells
if {[catch {repair_timing_helper -hold -max_passes 2 -max_buffer_percent $::env(CSE_HOLD_BUFFER_PERCENT)} message]} {
  utl::warn FLW 1016 "hold repair stopped: $message"
}
set_dont_use $delay_cells
if {[llength $setup_held] > 0} {
  unset_path_exceptions -setup -to $setup_held
}
if {[llength $hold_held] > 0} {
  unset_path_exceptions -hold -to $hold_held
}

# cells that the change or the repair added or resized are legalized again, and every net whose
# connections changed is routed again
set connections [cell_connections]
set movable {}
set nets {}
dict for {name record} $connections {
  if {![dict exists $frozen_connections $name]} {
    lappend movable [$block findInst $name]
    lappend nets {*}[lrange $record 1 end]
  } elseif {[dict get $frozen_connections $name] ne $record} {
    set old [dict get $frozen_connections $name]
    if {[lindex $old 0] ne [lindex $record 0]} {
      lappend movable [$block findInst $name]
    }
    lappend nets {*}[lrange $old 1 end] {*}[lrange $record 1 end]
  }
}
dict for {name record} $frozen_connections {
  if {![dict exists $connections $name]} {
    lappend nets {*}[lrange $record 1 end]
  }
}
legalize $movable

set changed_nets {}
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
    lappend changed_nets $net
  }
}

utl::info FLW 1009 "[llength $changed_nets] nets with changed connections"

# changed instances against the frozen database's placed cells
set added 0
set resized 0
set moved 0
set placed 0
dict for {name record} $frozen_connections {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAP* [$master getName]]} {
    continue
  }
  incr placed
  if {[lindex $record 0] ne [$master getName]} {
    incr resized
  }
  if {[dict get $frozen_locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name record} $connections {
  if {![dict exists $frozen_connections $name]} {
    incr added
  }
}
set removed [expr {[dict size $frozen_connections] - ([dict size $connections] - $added)}]

# A renamed register counts as removed and added, as a comparison by name sees it.
incr added [llength $renamed]
incr removed [llength $renamed]
incr placed -[llength $renamed]
set changed [expr {$added + $removed + $resized + $moved}]
utl::info FLW 1013 [format "%d added, %d removed, %d resized, %d moved: %d of %d placed cells (%.2f%%, limit 5%%)" \
  $added $removed $resized $moved $changed [expr {$placed + $removed}] [expr {100.0 * $changed / ($placed + $removed)}]]

# both translation points
foreach point {demand_unit command_unit} {
  set pins [get_pins -quiet "u_resume_arb/${point}*/D"]
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner] 0]
    utl::info FLW 1014 [format "%s, %d bits: worst %s slack at the %s corner %.1f ps" $point [llength $pins] \
      [expr {$delay eq "max" ? "setup" : "hold"}] $corner [sta::time_sta_ui [$path slack]]]
  }
}
timing_summary "ECO"

# The incremental global route is started only after the edits and the repair, because the resizer
# works on the global routes that it holds. Started ahead of the edits, it made the setup repair stop
# with GRT-0703 (no route segment at a pin) on closure3's final database. The router then only takes
# up nets that change once it has started, so every changed net is built again, without its wires.
proc renew_net {net} {
  set name [$net getName]
  set fresh [odb::dbNet_create [ord::get_db_block] "${name}_renewed"]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm connect $fresh
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  $fresh rename $name
}

# CSE_ECO_ROUTE=0 leaves the changed nets without routes, for the count and the equivalence check
# while the machine has no room for the router.
set route_changes [expr {$routed && (![info exists ::env(CSE_ECO_ROUTE)] || $::env(CSE_ECO_ROUTE))}]
if {$route_changes} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental -congestion_iterations 15
  foreach net $changed_nets {
    renew_net $net
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} else {
  utl::warn FLW 1012 "the start database has no routes or CSE_ECO_ROUTE is 0, so no net was routed"
}

# The global routes of every net are the guides of eco/eco_route.tcl, which runs the detailed
# router in a session of its own on this database.
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_grt.sdc
