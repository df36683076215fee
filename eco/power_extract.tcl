# Power recovery, extraction of the filled database
# This session writes only the parasitics, since extraction drops the
# detailed router's patches from the database that it runs on. The top's
# straps on M8 and M9 get the extraction rules' resistance, as in the top's
# own final stage (POWER_EXTRACT_TOP set). The top's database is the one
# with the recovered tile's abstract (POWER_EXTRACT_DB).

source flow/common/openroad.tcl
set start [clock seconds]
set eco_build $::env(ECO_BUILD_DIR)
read_db $eco_build/[env_or POWER_EXTRACT_DB 6_filled.odb]
if {[env_or POWER_EXTRACT_TOP 0]} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Give the vias the platform's resistance per cut, which the technology
# LEF leaves out: without it the extraction merges vias into their wires
# and put one path of run power-top-3 8.6 ps above sign-off's own
# extraction, which sets these resistances. The platform's RC script holds
# them in kilohms.
set rc_script [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "the platform's RC script names via layer $via, which the technology lacks"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_script
if {$cuts == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}
puts "EXTRACT $cuts via layers given the platform's resistance per cut"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/6_final.spef
stage_done extract $start
