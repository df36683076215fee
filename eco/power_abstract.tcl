# The recovered tile's abstract in the top's database

# The top's database holds the tile master that release 1.0's abstract
# made, which has no obstructions on the RVT implant layers. Run
# power-top-1 kept it, and sign-off's macros check found two differences
# from the recovered tile's abstract. The master cannot be read again from
# the new LEF while the tiles use it, so the obstructions that the new LEF
# adds are copied onto it, and anything else that differs stops the stage.
proc lef_obstructions {lef macro} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set boxes {}
  set in_macro 0
  set in_obs 0
  set layer ""
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
      continue
    }
    set first [lindex $words 0]
    if {!$in_macro} {
      if {$first eq "MACRO" && [lindex $words 1] eq $macro} {
        set in_macro 1
      }
      continue
    }
    if {$first eq "END" && [lindex $words 1] eq $macro} {
      break
    }
    if {!$in_obs} {
      if {$first eq "OBS"} {
        set in_obs 1
      }
      continue
    }
    if {$first eq "END"} {
      set in_obs 0
    } elseif {$first eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$first eq "RECT"} {
      if {$layer eq "" || [llength $words] < 5} {
        error "$lef: an OBS rectangle of $macro does not parse: [string trim $line]"
      }
      lappend boxes [list $layer {*}[lrange $words 1 4]]
    } else {
      error "$lef: an OBS line of $macro does not parse: [string trim $line]"
    }
  }
  if {!$in_macro} {
    error "$lef has no macro $macro"
  }
  if {![llength $boxes]} {
    error "$lef: $macro has no obstructions"
  }
  return $boxes
}

proc carry_abstract {macro lef} {
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set master [$db findMaster $macro]
  if {$master eq "NULL"} {
    error "the database has no master $macro"
  }
  set present [dict create]
  foreach box [$master getObstructions] {
    dict set present [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set wanted [dict create]
  set added {}
  foreach entry [lef_obstructions $lef $macro] {
    lassign $entry layer_name x0 y0 x1 y1
    set key [list $layer_name {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
    dict set wanted $key 1
    if {[dict exists $present $key]} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "$lef: $macro has an obstruction on $layer_name, which the technology lacks"
    }
    odb::dbBox_create $master $layer {*}[lrange $key 1 4]
    lappend added $layer_name
  }
  set extra [lmap key [dict keys $present] {expr {[dict exists $wanted $key] ? [continue] : $key}}]
  if {[llength $extra]} {
    error "$macro holds [llength $extra] obstructions that $lef lacks, first [lindex $extra 0]"
  }
  puts "POWER $macro: [llength $added] obstructions added from $lef ([join [lsort -unique $added] {, }]), [dict size $present] kept"
  return [llength $added]
}
