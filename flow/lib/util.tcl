proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Instances whose master name matches a glob pattern, sorted by name.
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Port names that begin with one of the prefixes, in the order of the prefixes.
proc ports_with_prefix {prefixes} {
  set found {}
  foreach prefix $prefixes {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $prefix* [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

# The scan twin of a flop master, which the scan swap puts in its place.
proc scan_master_name {name} {
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} $name -> base]} {
    return sg13g2_s$base
  }
  return ""
}

# Standard-cell area in square microns, each flop counted as its scan twin.
proc cell_area_with_scan {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_master_name [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

# Rounds a length up to a whole number of steps.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Global routing with the given options; its report goes to the log, and the
# total overflow, in tracks, is returned.
proc route_globally {args} {
  sta::with_output_to_variable text {global_route -verbose {*}$args}
  puts $text
  if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "no congestion report in the output of global_route"
  }
  return $overflow
}

# Extracted parasitics for the timer, at each corner. Sign-off scales the
# capacitance of the kit's nominal rules by 1.12 at the slow corner and 0.88
# at the fast one, and so does this.
proc read_extracted_parasitics {stage} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set nominal $::build/parasitics/$stage.spef
  file mkdir [file dirname $nominal]
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  foreach corner $::corners {
    set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
    set spef $::build/parasitics/${stage}_$corner.spef
    set channel [open $spef w]
    puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $channel
    read_spef -corner $corner $spef
  }
}

# Places every signal pin where a DEF of the same block has it, on the same
# layer and with the same shape. Each pin in that DEF must be read, and each
# signal port of the design placed.
proc place_pins_as {def} {
  set channel [open $def]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "no units or pins in $def"
  }
  set placed {}
  foreach entry [lrange [split [string map {"\n    - " \x01} $pins] \x01] 1 end] {
    if {![regexp {^(\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
      $entry -> name layer x1 y1 x2 y2 x y]} {
      error "unread pin entry in $def: [string range $entry 0 80]"
    }
    set size [list [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}]]
    set centre [list [expr {double($x + ($x1 + $x2) / 2) / $def_units}] [expr {double($y + ($y1 + $y2) / 2) / $def_units}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    lappend placed $name
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
      error "port [$bterm getName] has no pin in $def"
    }
  }
  puts "Pins: [llength $placed] placed as in $def"
}

# Fill cells, widest first. The 150 MHz grade fills with decap cells where
# they fit and with plain fill cells in the gaps that are narrower. Filler
# placement after routing puts a decap only where its Metal1 clears the
# routed wires (run 12).
proc fill_masters {} {
  if {$::grade == 150} {
    return {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  }
  return {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}
