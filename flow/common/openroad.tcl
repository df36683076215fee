# OpenROAD session setup

source flow/common/platform.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the technology and cell views
proc read_views {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

# Read the timing views of the named corners
proc read_corners {corners} {
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [corner_liberty_files $corner] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Find a placement site
proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

# Keep barred cells out of repair
proc apply_dont_use {} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Layer resistance and capacitance for estimates
proc set_layer_parasitics {} {
  global platform_dir min_routing_layer max_routing_layer
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# Time a stage and print its figures
proc stage_done {name start} {
  set seconds [expr {[clock seconds] - $start}]
  puts "STAGE $name done in $seconds s"
}

set_thread_count [env_or TILE_THREADS 8]
