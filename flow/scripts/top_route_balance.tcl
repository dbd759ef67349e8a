# clock trees balanced again on global-route parasitics: the band's register tree first, then the partition
# trunk against the band's new mean
source [file join [file dirname [info script]] top_band_balance.tcl]
source [file join [file dirname [info script]] top_trunk_balance.tcl]
