# The slots are computed by scripts/bitslice.py on a copy of the loaded database, and its
# commands are applied to this session, because the Tcl shell has no Python interpreter.
set bitslice_root [file normalize [file join [file dirname [info script]] .. ..]]
set bitslice_dir [file join $::flow_dir bitslice]
file mkdir $bitslice_dir
write_db [file join $bitslice_dir slots_input.odb]
puts [exec openroad -python -exit -no_init -no_splash -threads 1 [file join $bitslice_root scripts bitslice.py] \
  place --odb [file join $bitslice_dir slots_input.odb] --tcl [file join $bitslice_dir slots.tcl] 2>@1]
source [file join $bitslice_dir slots.tcl]
file delete [file join $bitslice_dir slots_input.odb]
