#!/bin/sh
# OpenROAD for release scripts on recovered databases

# Run a Tcl script through the recovery's wrapper, anything else as it is
if [ "$#" -eq 2 ] && [ "$1" = "-exit" ] && [ "${2%.tcl}" != "$2" ]; then
  RELEASE_SCRIPT=$2 exec openroad -exit eco/power_release_script.tcl
fi
exec openroad "$@"
