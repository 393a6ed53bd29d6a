source [file join [file dirname [info script]] .. lib flow.tcl]
flow::start 2_place

# placement parasitics of each corner, for flat timing before routing
# The estimate writes one file for each corner, named with the corner after
# the given name.
flow::load 2_place
set dir [flow::results placed]
file delete -force $dir
file mkdir $dir
estimate_parasitics -placement -spef_file $dir/estimate.spef
foreach corner $corners {
  file rename $dir/estimate_$corner.spef $dir/2_place.$corner.spef
}
file copy [flow::results 2_place.v] $dir/2_place.v
