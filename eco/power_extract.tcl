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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/6_final.spef
stage_done extract $start
