# SPARES, THEN THE CHAINS
# The spare flops are scan flops, so they are in place before the chains are stitched.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
