# Extraction for the views

# Sign-off extracts the final DEF with OpenROAD's extractor. The layout
# tool's own extractor reads 14% more capacitance at the median net of the
# 1.2 GHz tile from the same rules, and no setting of it closes that, so
# the views of both levels take their SPEF from this session, with the platform's
# rules, one model of them, the kit's via resistances and one thread.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {[info exists ::env(FLOW_MACRO_LEFS)]} {
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(FLOW_DEF)

# The platform's via resistances, in the units of the kit's Liberty
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    lappend cuts "[$layer getName] [format %.1f [$layer getResistance]]"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_SPEF)

# No date in the file, so that a rerun writes the same bytes
set channel [open $::env(FLOW_SPEF)]
set text [read $channel]
close $channel
regsub -line {^\*DATE .*$} $text {*DATE ""} text
set channel [open $::env(FLOW_SPEF) w]
puts -nonewline $channel $text
close $channel
puts "extraction: [file tail $::env(FLOW_SPEF)] from [file tail $::env(FLOW_DEF)], via ohms [join $cuts {, }]"
