# After global placement: the memory read capture flops beside their pins,
# then the region's own steps (port buffers, scan chains by location, port
# nets), so that the chains are stitched with the flops where they stay.
source [file join [file dirname [info script]] capture_flops.tcl]
source [file join [file dirname [info script]] ../rtu_region/global_place.tcl]
