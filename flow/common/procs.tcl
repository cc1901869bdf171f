# Shared procs of the flow

# Return the area in um2 of the placeable cells, with each plain flop
# counted as the scan flop that replaces it
proc cell_area_with_scan {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
      set master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $dbu / $dbu}]
}

# Return the area in um2 of the block instances (macros)
proc macro_area {} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

# Return the area in um2 of the tap and endcap cells
proc tap_area {} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

# Remove the tap and endcap cells
proc remove_taps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      odb::dbInst_destroy $inst
    }
  }
}

# Round up to a whole multiple of step
proc round_up {value step} {
  expr {int(ceil($value / $step - 1e-9)) * $step}
}
