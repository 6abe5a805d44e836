source [file join [file dirname [info script]] gray_regions.tcl]
